# rpb_top, scan shift
set sdc_mode shift
source [file join [file dirname [info script]] rpb_top.sdc]

# scan chain ends
# The chain that ends in the TAP ends on its falling-edge TDO flop, so that scan_out moves half a
# period after the rising edge. We leave it 1 ns of that half period and the tester 4 ns.
set_output_delay {*}$core -max 4000 [get_ports scan_out*]

