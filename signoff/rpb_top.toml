include = ["signoff/rpb_top.limits.toml", "signoff/rpb_top_bumps.toml"]
design = "design.json"
patience = 3

# the build folder and the routed partition's views; a run on another copy sets them with -D
[vars]
build = "build"
partition_views = "build/rpb_partition/views"

[files]
synth = "$build/rpb_top/synth.v"
def = "$build/rpb_top/final.def"
gds = "$build/rpb_top/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/rpb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpb_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rpb_top_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rpb_top_mbist.sdc"]

# Link state comes from the receive link layers, beside the DLLPs, so it has
# their budget. Scan inputs have half the clk period. The chain that ends in
# the TAP ends on its falling-edge TDO flop, so scan outputs have 40% of the
# period outside.
[[timing.port]]
name = "link_*"
input_ns = [0.0, 0.500]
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

# In scan shift the ports keep the budgets of the other modes, which the
# specification gives only for those.
[[timing.port]]
name = "ingress*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "egress*"
modes = ["shift"]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "dllp*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "retrain*"
modes = ["shift"]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ring_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ring_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]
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
name = "tck"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "ring_rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "trst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_enable"
driver = "BUFx2_ASAP7_75t_L"

# the hardened partition, placed four times
[[macro]]
name = "rpb_partition"
lef = "$partition_views/rpb_partition.lef"
gds = "$build/rpb_partition/final.gds"
report = "$build/signoff/rpb_partition/report.json"
lib = { slow = "$partition_views/rpb_partition_slow.lib", typical = "$partition_views/rpb_partition_typical.lib", fast = "$partition_views/rpb_partition_fast.lib" }

# Each partition draws its own run's power (make-signoff-6: 91.36 mW in the workload). Left to
# the default, the top's power and IR counted the partitions at nothing (top-ir-1, top-ir-2).
[power.macro_mw]
rpb_partition = 97.3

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
reason = "lockup latches where a chain changes clock domain, here and at the end of every partition chain; each is transparent while the clock of the flop before it is low"

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement after global placement; the RTL declares the scan ports and ties the outputs low"

# asynchronous and static inputs
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_partition*.rst_n", "u_partition*.ring_rst_n"]
reason = "each partition synchronizes the raw resets itself, and its own sign-off checks those chains"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "mbist"]
reason = "raw resets from the pins, each into its own two-flop synchronizer here and in each partition"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "in scan the reset synchronizers are scan flops, so the raw reset also meets a scan multiplexer; the tester holds it"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 asynchronous TAP reset on the TAP's set and reset pins, released while tms holds the TAP in Test-Logic-Reset, and blocked while test_mode is 1"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_enable"]
reason = "test pins, set before a test and held through it"

# The chains are stitched by placement, so which ring and TAP flops end them changes with the
# layout (signoff-top-2 met three new ends, top-final-17 a fourth on the ring's reset
# synchronizer). The entry takes every register that ends a chain, and stands ahead of the
# qualified entries below, since the first entry that matches a crossing takes it.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func", "capture", "mbist"]
reason = "chain ends of the ring and TAP chains, read by the tester only while shifting, where every clock runs in phase at 10 ns"

# crossings between the core, the ring and the TAP
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.refresh_request", "u_registers.sample_request", "u_registers.sample_acknowledge", "u_registers.timeout_toggle", "u_sequencer.acknowledge", "u_sequencer.done", "u_tap.u_request.u_cell"]
reason = "handshakes and toggles between the core, the ring and the TAP, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.timeout_held"]
reason = "REPLAY_TIMEOUT held by the ring; the core copies it on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_registers.dropped_held"]
reason = "DLLP_DROPPED counts held by the core while a sample request is out; the ring copies them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["g_group[*].u_store.g_macro[*].u_sram.bist_fail", "u_partition*.mbist_fail"]
to = ["u_tap.dr_shift"]
reason = "sticky memory test results of the top's SRAMs and of each partition, which the TAP captures only while the synchronized done flag is 1"

# scan chains outside shift mode
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_partition*.scan_in"]
modes = ["func", "capture", "mbist"]
reason = "scan inputs, read only while shifting, where every clock runs in phase at 10 ns; outside shift mode the constraints time them for hold alone, so they count as asynchronous here"
