# rpb_partition, timing views, without driving cells
set sdc_mode views
source [file join [file dirname [info script]] rpb_partition.sdc]
