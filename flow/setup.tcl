# Libraries and views for one corner

set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}

foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib.gz]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_*.lib]
}

# RVT only for the instantiated clock gates and the TAP's asynchronous flops
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner_tag}_nldm_*.lib]

# The macros have one view, used at every corner.
foreach macro {fakeram_256x128 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# partition views, at the top only
if {[info exists ::env(PARTITION_ABSTRACT)]} {
  read_lef $::env(PARTITION_ABSTRACT)/rpb_partition.lef
  read_liberty $::env(PARTITION_ABSTRACT)/rpb_partition_${corner}.lib
}

# cells kept out of repair, as in synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* *_ASAP7_75t_R}
