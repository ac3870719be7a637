include = "signoff/rpb_partition.limits.toml"
design = "designs/rpb_partition.json"
patience = 2

# the build folder; a run on another copy sets it with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/rpb_partition/synth.v"
def = "$build/rpb_partition/final.def"
gds = "$build/rpb_partition/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/rpb_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpb_partition_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rpb_partition_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rpb_partition_mbist.sdc"]

# Port budgets of the partition, counted from the mean clock arrival. The top's
# wire from its west and east ports to the partition's edge takes 50 ps (one
# port buffer and about 10 um of wire), so the partition's ingress and egress
# delays are the top's specified ones plus 50 ps. On the south edge, each end
# of a partition-to-top path keeps 200 ps of the 1 ns period and the wire gets
# the other 600 ps, so these ports see 800 ps outside, except that the south
# inputs keep 240 ps inside and arrive at least 20 ps after the mean, from the
# top's slack on those paths; the ring, at 10 ns,
# keeps 2 ns at each end. Scan inputs have half the clk period. Every
# chain ends on a lockup latch that opens at the falling edge, so a scan
# output keeps 1 ns after that edge inside and 40% of the period outside.
[[timing.port]]
name = "ingress*"
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "egress*"
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "descriptor*"
output_ns = [0.0, 0.800]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "tlp_stored*"
output_ns = [0.0, 0.800]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "purge*"
input_ns = [0.020, 0.760]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "replay*"
input_ns = [0.020, 0.760]
output_ns = [0.0, 0.800]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "port_enable*"
input_ns = [0.020, 0.760]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "link_reset*"
input_ns = [0.020, 0.760]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "configuration*"
output_ns = [0.0, 0.800]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "initializing"
output_ns = [0.0, 0.800]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "mbist*"
input_ns = [0.020, 0.760]
output_ns = [0.0, 0.800]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ring_in*"
input_ns = [0.0, 8.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ring_out*"
output_ns = [0.0, 8.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
input_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# clocks, resets and static inputs, driven like the other ports
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "ring_clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "ring_rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "partition_id*"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_enable"
driver = "BUFx2_ASAP7_75t_L"

# SRAM macros, with models that replace the word on a write
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# scan
[[allow]]
what = "latch"
names = ["*scan_lockup_*"]
reason = "every chain ends on a lockup latch before its scan_out, and a chain that changes clock domain has one at the change; each is transparent while the clock of the flop before it is low"

[[allow]]
what = "unread_input"
names = ["purge_descriptor[0]", "purge_descriptor[1]"]
reason = "a purge needs only the word of the TLP's last DW (bits 4:2); the descriptor carries the DW within the word for its own format"

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement after global placement; the RTL declares the scan ports and ties the outputs low"

# asynchronous and static inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "mbist"]
reason = "raw resets from the top's pins, each into its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "in scan the reset synchronizers are scan flops, so the raw reset also meets a scan multiplexer; the tester holds it"

[[crossing]]
scheme = "static"
from = ["partition_id"]
reason = "tied to a constant by the top for each partition"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_enable"]
reason = "test pins, set before a test and held through it"

# crossings between the ring and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.transfer_request", "u_registers.request_taken", "u_registers.snapshot_toggle"]
reason = "the configuration handshake and the snapshot toggle, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.waiting"]
reason = "the core's wish to take a configuration change, into a two-flop synchronizer of the ring"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*_end"]
to = ["scan_out"]
reason = "a chain whose last flops are in the ring domain ends on a latch of ring_clk; scan_out moves only while shifting, when clk and ring_clk run in phase at 10 ns, and the next segment takes it only through scan inputs"

[[crossing]]
scheme = "qualified"
from = ["u_registers.configuration_transfer"]
reason = "held while the transfer request is out; the core takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.snapshot_status", "u_registers.snapshot_malformed", "u_registers.snapshot_free"]
reason = "read-only values held for 64 core cycles; the ring samples them on the synchronized snapshot toggle"
