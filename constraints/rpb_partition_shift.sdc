# rpb_partition, scan shift
set sdc_mode shift
source [file join [file dirname [info script]] rpb_partition.sdc]

# scan chain ends
# Every chain ends on a lockup latch that opens at the falling edge, so scan_out moves half a
# period after the rising edge. We leave the latch 1 ns of that half period and the top 4 ns.
set_output_delay {*}$core -max 4000 [get_ports scan_out*]
