# Floorplan of one level

source $::env(FLOW_DIR)/setup.tcl
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/parasitics.tcl

proc macros_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return $names
}

proc registers_matching {patterns} {
  set names {}
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Registers of the column are held in it by an inclusive region; other cells may use it too.
proc register_column {name box registers} {
  if {[llength $registers] == 0} {
    puts "$name: no registers, no region"
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach register $registers {
    $group addInst [$block findInst $register]
  }
  puts "$name: [llength $registers] registers"
}

# A channel gets no rows, so neither taps nor cells can land in it.
proc channel_blockage {box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  set low [expr {round($y0 * $dbu)}]
  set high [expr {round($y1 * $dbu)}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $high && [$row_box yMax] > $low} {
      odb::dbRow_destroy $row
    }
  }
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] $low [expr {round($x1 * $dbu)}] $high
}

# A strip keeps its rows, so that port buffers can be legalized there, but global placement
# puts no cell in it.
proc strip_blockage {box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

if {[info exists ::env(INGRESS_REGISTERS)]} {
  set ingress_registers [registers_matching $::env(INGRESS_REGISTERS)]
  set egress_registers [registers_matching $::env(EGRESS_REGISTERS)]
}

# outline, macros and columns from the derived plan
source $::env(FLOORPLAN_PLAN)

# south output registers
# Their wires to the top's south region carry 60 fF and keep only 200 ps inside the level, and
# placement left them up to 150 ps of repeaters away from their pins, so a strip along the south
# edge, west of the egress column, holds them.
if {[info exists ::env(SOUTH_REGISTERS)] && $::env(SOUTH_REGISTERS) ne ""} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set east [$core xMax]
  set egress_region [$block findRegion egress_column]
  if {$egress_region ne "NULL"} {
    set east [[lindex [$egress_region getBoundaries] 0] xMin]
  }
  set bottom [expr {[$core yMin] / double($dbu)}]
  register_column south_row [list [expr {[$core xMin] / double($dbu)}] $bottom [expr {$east / double($dbu)}] \
    [expr {$bottom + $::env(SOUTH_ROW_HEIGHT)}]] [registers_matching $::env(SOUTH_REGISTERS)]
}
source $platform/openRoad/make_tracks.tcl

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 1.08

# Every row piece, short ones beside macros too, needs a tap on each of its two wells within
# the kit's 30 um: its own, or taps in both neighbouring rows, which share one well each.
set block [ord::get_db_block]
set reach [expr {30 * [$block getDbUnitsPerMicron]}]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [$box xMin]
  }
}
proc tap_near {taps_by_row y low high} {
  if {![dict exists $taps_by_row $y]} {
    return 0
  }
  foreach x [dict get $taps_by_row $y] {
    if {$x >= $low && $x <= $high} {
      return 1
    }
  }
  return 0
}
set bare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set low [expr {[$box xMin] - $reach}]
  set high [expr {[$box xMax] + $reach}]
  set height [$box dy]
  if {[tap_near $taps_by_row $y [$box xMin] [$box xMax]]} { continue }
  if {[tap_near $taps_by_row [expr {$y - $height}] $low $high] \
      && [tap_near $taps_by_row [expr {$y + $height}] $low $high]} { continue }
  lappend bare_rows $row
}
if {[llength $bare_rows] > 0} {
  error "[llength $bare_rows] row pieces have a well without a tap, first [[lindex $bare_rows 0] getName]"
}

# power grid
source $::env(PDN_SCRIPT)

# pins
source $::env(PIN_SCRIPT)

# scan flops
source $::env(FLOW_DIR)/scan_swap.tcl

write_db $::env(OUT_DIR)/floorplan.odb
write_def $::env(OUT_DIR)/floorplan.def
