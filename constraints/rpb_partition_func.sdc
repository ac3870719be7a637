# rpb_partition, functional mode
set sdc_mode func
source [file join [file dirname [info script]] rpb_partition.sdc]
