# rpb_top, memory test under TAP control
set sdc_mode mbist
source [file join [file dirname [info script]] rpb_top.sdc]
