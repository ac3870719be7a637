# rpb_top, functional mode
set sdc_mode func
source [file join [file dirname [info script]] rpb_top.sdc]
