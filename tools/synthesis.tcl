# Synthesis of one level with gatesyn, settings from the environment set by tools/flow.mk

set platform $::env(PLATFORM_DIR)
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# libraries: slow corner, LVT then SLVT, macros last
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
# The clock gate and the TAP's asynchronous flop are instantiated as RVT cells, whose Verilog
# models the simulators read. Only those two come from the RVT library.
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach lib $::env(SYNTH_EXTRA_LIBS) {
  read_liberty $lib
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# DFFHQx4 and DFFLQx4 have no scan twin, and the small drive strengths crowd the pins
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* *_ASAP7_75t_R}

# registers stay as written, so the layout keeps the RTL's names for scan and sign-off
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(SYNTH_THREADS)

# sources
set options [list -top $top]
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend options -parameter $parameter
}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Vt mix: SLVT is priced up so that it stays well under the limit of 28% of cells
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

synthesize -effort $::env(SYNTH_EFFORT) -goal $::env(SYNTH_GOAL) -stages $out/stages -removed $out/removed_registers.txt

report_results > $out/synth_results.rpt
report_cell_usage > $out/synth_cells.rpt
report_checks -path_count 20 > $out/synth_paths.rpt
write_netlist $out/synth.v
