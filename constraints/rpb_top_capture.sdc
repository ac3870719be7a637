# rpb_top, at-speed capture
set sdc_mode capture
source [file join [file dirname [info script]] rpb_top.sdc]

# scan chain ends
# The tester reads scan_out only while shifting at 10 ns, and one chain ends on the TAP's
# falling-edge TDO flop, so at-speed capture drops the setup check and keeps hold.
set_false_path -setup -to [get_ports scan_out*]
