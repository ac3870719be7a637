# Grid vias at the SRAMs' pin edge
#
# The M5 straps of the grid cross each SRAM and drop onto its M4 supply stripes, which begin
# 48 nm from the pin edge. Where a strap crosses a stripe right at that edge, the via's M4
# enclosure stands 37 nm from the router's wire on the neighbouring signal pin. The router's
# rules accept that; the kit's deck wants 40 nm (M4.S.2). Such a via is removed: every stripe
# is still reached by the straps that cross it further in, at the grid's 5.4 um pitch.
#
# Sourced after read_db, before the database is written; prints what it removed.

proc macro_vias_trim {{x_gap 0.050} {y_gap 0.040}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gx [expr {round($x_gap * $dbu)}]
  set gy [expr {round($y_gap * $dbu)}]
  set removed 0
  set macros 0
  foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} { continue }
    incr macros
    set mbox [$inst getBBox]
    # signal pin boxes on M4, in the design's coordinates
    set pins {}
    foreach iterm [$inst getITerms] {
      set sig [[$iterm getMTerm] getSigType]
      if {$sig eq "POWER" || $sig eq "GROUND"} { continue }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geom [$mpin getGeometry] {
          set layer [$geom getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ne "M4"} { continue }
          set box [odb::Rect]
          $box init [$geom xMin] [$geom yMin] [$geom xMax] [$geom yMax]
          [$inst getTransform] apply $box
          lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {[llength $pins] == 0} { continue }
    set px0 [tcl::mathfunc::min {*}[lmap p $pins {lindex $p 0}]]
    set px1 [tcl::mathfunc::max {*}[lmap p $pins {lindex $p 2}]]
    foreach net_name {VDD VSS} {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} { continue }
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia]} { continue }
          set via [$sbox getTechVia]
          if {$via eq "NULL"} { set via [$sbox getBlockVia] }
          if {[[$via getBottomLayer] getName] ne "M4"} { continue }
          set x0 [$sbox xMin]; set y0 [$sbox yMin]; set x1 [$sbox xMax]; set y1 [$sbox yMax]
          if {$x0 < [$mbox xMin] || $x1 > [$mbox xMax] || $y0 < [$mbox yMin] || $y1 > [$mbox yMax]} { continue }
          if {$x0 > $px1 + $gx || $x1 < $px0 - $gx} { continue }
          foreach p $pins {
            lassign $p a0 b0 a1 b1
            set dx [expr {max($a0 - $x1, $x0 - $a1)}]
            set dy [expr {max($b0 - $y1, $y0 - $b1)}]
            if {$dx < $gx && $dy < $gy} {
              odb::dbSBox_destroy $sbox
              incr removed
              break
            }
          }
        }
      }
    }
  }
  puts "macro_vias: removed $removed M4-M5 grid vias within [expr {$x_gap * 1000}] nm of a signal pin in $macros SRAMs"
  return $removed
}

macro_vias_trim
