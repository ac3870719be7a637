# rpb_top, at-speed capture
set sdc_mode capture
source [file join [file dirname [info script]] rpb_top.sdc]

