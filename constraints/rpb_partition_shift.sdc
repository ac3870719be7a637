# rpb_partition, scan shift
set sdc_mode shift
source [file join [file dirname [info script]] rpb_partition.sdc]
