# rpb_top, scan shift
set sdc_mode shift
source [file join [file dirname [info script]] rpb_top.sdc]
