# Libraries and views for one corner, or for several in a repair session

set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

# Liberty of one corner, tagged with it where several are loaded
proc read_corner_liberty {corner file} {
  if {[llength $::corners] > 1} {
    read_liberty -corner $corner $file
  } else {
    read_liberty $file
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}

foreach corner_name $corners {
  set tag [dict get {slow SS typical TT fast FF} $corner_name]
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_corner_liberty $corner_name [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]
    }
    read_corner_liberty $corner_name [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
  }

  # RVT only for the instantiated clock gates and the TAP's asynchronous flops
  read_corner_liberty $corner_name [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${tag}_nldm_*.lib]

  # The macros have one view, used at every corner.
  foreach macro {fakeram_256x128 fakeram7_256x32} {
    read_corner_liberty $corner_name $platform/lib/NLDM/$macro.lib
  }

  # partition views, at the top only
  if {[info exists ::env(PARTITION_ABSTRACT)]} {
    read_corner_liberty $corner_name $::env(PARTITION_ABSTRACT)/rpb_partition_${corner_name}.lib
  }
}
if {[info exists ::env(PARTITION_ABSTRACT)]} {
  read_lef $::env(PARTITION_ABSTRACT)/rpb_partition.lef
}

# cells kept out of repair, as in synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* *_ASAP7_75t_R}
