# rpb_partition, placement and routing, with the test pins left free
set sdc_mode flow
source [file join [file dirname [info script]] rpb_partition.sdc]
