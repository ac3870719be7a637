# Scan chains stitched by placement

set block [ord::get_db_block]
set db [ord::get_db]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set link_gate_master [$db findMaster AO21x1_ASAP7_75t_L]
set end_buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set first_stage_pattern {*sync.capture*}
set domain_order {clk ring_clk tck}

# The clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set inputs {}
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
          lappend inputs $candidate
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set clock_pin [lindex $inputs 0]
    }
    set net [$clock_pin getNet]
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  return $net
}

# A partition's scan input behind a port, through the buffers that timing-driven placement adds
proc block_pin_behind {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        return $iterm
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  return NULL
}

# Flops along stripes of the given width, north and south in turn, west to east
proc stripe_order {insts width} {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set stripe [expr {$x / $width}]
    set key [expr {$stripe % 2 ? -$y : $y}]
    lappend keyed [list $stripe $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Flops of one piece from a start point, each to the nearest one left
proc nearest_order {items start} {
  set left {}
  foreach item $items {
    lappend left [list {*}[location $item] $item]
  }
  lassign $start here_x here_y
  set ordered {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach entry $left {
      lassign $entry x y
      set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    lassign [lindex $left $best] here_x here_y item
    set left [lreplace $left $best $best]
    lappend ordered $item
  }
  return $ordered
}

# A synchronizer's first stage may feed only its second stage and scan inputs, so it never
# sits just before a lockup latch, the TAP's chain or a port. The last other flop of the run
# takes its place.
proc settle_end {piece start end pattern} {
  set last [lindex $piece $end]
  if {[llength $last] > 1 || ![string match $pattern [$last getName]]} {
    return $piece
  }
  for {set index [expr {$end - 1}]} {$index >= $start} {incr index -1} {
    set item [lindex $piece $index]
    if {[llength $item] == 1 && ![string match $pattern [$item getName]]} {
      set piece [lreplace $piece $index $index]
      return [linsert $piece $end $item]
    }
  }
  error "chain run ends only on synchronizer first stages"
}

# scan flops by domain
set domains [dict create]
set tap_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master_name]} {
    lappend tap_flops $inst
    continue
  }
  if {![string match SDF* $master_name]} {
    continue
  }
  set domain [clock_port [$inst findITerm CLK]]
  if {$domain ni $domain_order} {
    error "scan flop [$inst getName] is clocked from '$domain'"
  }
  dict lappend domains $domain $inst
}
foreach domain $domain_order {
  if {[dict exists $domains $domain]} {
    puts "scan stitch: [llength [dict get $domains $domain]] $domain flops"
  }
}

# The TAP's asynchronous flops already form a chain in the RTL, behind their own scan
# multiplexers, and enter it as one piece at the end of the tck flops. The RTL ties that
# chain's input low, so its first flop's D is low in shift and an AO21 adds the chain link.
set tap_piece {}
if {[llength $tap_flops] > 0} {
  set keyed {}
  foreach inst $tap_flops {
    set name [$inst getName]
    if {![regexp {g_state\\?\[(\d)\\?\]\.u_(state|instruction)\.} $name -> index kind]} {
      set index 0
      set kind [lindex [regexp -inline {u_(armed|request|tdo)\.} $name] 1]
    }
    set rank [dict get {state 0 instruction 1 armed 2 request 3 tdo 4} $kind]
    lappend keyed [list [expr {$rank * 10 + $index}] $inst]
  }
  foreach item [lsort -integer -index 0 $keyed] {
    lappend tap_piece [lindex $item 1]
  }
  puts "scan stitch: [llength $tap_piece] TAP flops chained in the RTL"
}

# Stripes two flop pitches wide keep each link short. The pitch comes from the box that the
# flops fill, since at the top they crowd into the shared logic at the south end.
set core [$block getCoreArea]
set flop_count [llength $tap_piece]
set xs {}
set ys {}
dict for {domain insts} $domains {
  incr flop_count [llength $insts]
  foreach inst $insts {
    lassign [location $inst] x y
    lappend xs $x
    lappend ys $y
  }
}
set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
set pitch [expr {sqrt(double($width) * $height / $flop_count)}]
set stripe [expr {max(1, int(2 * $pitch))}]

set sequence {}
foreach domain $domain_order {
  if {[dict exists $domains $domain]} {
    lappend sequence {*}[stripe_order [dict get $domains $domain] $stripe]
  }
}
if {[llength $tap_piece] > 0} {
  set sequence [settle_end $sequence 0 [expr {[llength $sequence] - 1}] $first_stage_pattern]
  lappend sequence $tap_piece
}

# chains: scan_in[i] to scan_out[i], partitions first where the level has them
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  error "no scan_in ports"
}
set chain_start {}
set chain_block {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set block_pin [block_pin_behind [$port getNet]]
  if {$block_pin ne "NULL"} {
    set pin_name [string map {scan_in scan_out} [[$block_pin getMTerm] getName]]
    set exit_pin [[$block_pin getInst] findITerm $pin_name]
    lappend chain_block $exit_pin
    set box [$exit_pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    lappend chain_block NULL
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lappend chain_start [list $chain $x $y]
}

# Pieces of the sequence, balanced to one flop, go to the chains from west to east.
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set chain_order {}
foreach item [lsort -integer -index 1 [lsort -integer -index 2 $chain_start]] {
  lappend chain_order [lindex $item 0]
}
set pieces [dict create]
set position 0
set rank 0
foreach chain $chain_order {
  set size [expr {$base + ($rank < $extra ? 1 : 0)}]
  set piece {}
  set taken 0
  while {$taken < $size && $position < [llength $sequence]} {
    set item [lindex $sequence $position]
    lappend piece $item
    incr taken [llength $item]
    incr position
  }
  dict set pieces $chain $piece
  incr rank
}
if {$position != [llength $sequence]} {
  error "scan stitch left [expr {[llength $sequence] - $position}] flops over"
}

proc flop_clock {item} {
  set inst [lindex $item end]
  return [[$inst findITerm CLK] getNet]
}

proc domain_of {item} {
  return [clock_port [[lindex $item 0] findITerm CLK]]
}

# A latch sits where its output goes, so that the long wire, if any, is the flop's to repair.
proc add_latch {name clock_net data_net point} {
  global block latch_master
  set latch [odb::dbInst_create $block $latch_master $name]
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm D] connect $data_net
  lassign $point x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  lappend ::scan_cells $latch
  return $latch
}

# Output of a chain item: QN of a scan flop, or of the TAP's last flop
proc item_output {item chain index} {
  set iterm [[lindex $item end] findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "scan_${chain}_$index"]
    $iterm connect $net
  }
  return $net
}

proc item_input {item net} {
  global block link_gate_master
  set head [lindex $item 0]
  set si [$head findITerm SI]
  if {$si ne "NULL"} {
    $si connect $net
    return
  }
  # TAP piece: D becomes (scan_enable and chain) or D
  set d [$head findITerm D]
  set gate [odb::dbInst_create $block $link_gate_master "[$head getName]_scan_link"]
  set old [$d getNet]
  set new [new_net "[$head getName]_scan_d"]
  $d disconnect
  $d connect $new
  [$gate findITerm Y] connect $new
  [$gate findITerm B] connect $old
  [$gate findITerm A1] connect [$block findNet scan_enable]
  [$gate findITerm A2] connect $net
  lassign [location $head] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lappend ::scan_cells $gate
}

# The RTL ties a partition's scan outputs low, through buffers. The tie goes, and the
# cells that only served it.
proc free_port_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      $iterm disconnect
      continue
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
        set driver [lindex [$input getITerms] 0]
        if {[$driver isOutputSignal]} {
          free_port_net $input
          odb::dbNet_destroy $input
        }
      }
    }
  }
}

# stitching
set scan_cells {}
set latches 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set piece [dict get $pieces $chain]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  set exit_pin [lindex $chain_block $chain]
  free_port_net $out_net

  # runs of one domain, each ending on a flop that may drive a latch
  set runs {}
  set start 0
  for {set index 1} {$index <= [llength $piece]} {incr index} {
    if {$index == [llength $piece] || \
        [domain_of [lindex $piece $index]] ne [domain_of [lindex $piece [expr {$index - 1}]]]} {
      lappend runs [list $start [expr {$index - 1}]]
      set start $index
    }
  }
  # Stripes keep the pieces compact, and within a piece each run of one domain goes from
  # flop to nearest flop, from the chain's entry on. The TAP's piece stays at its run's end.
  set point [lrange [lindex $chain_start [lsearch -index 0 $chain_start $chain]] 1 2]
  set ordered {}
  foreach run $runs {
    lassign $run start end
    set singles {}
    set fixed {}
    foreach item [lrange $piece $start $end] {
      if {[llength $item] == 1} {
        lappend singles $item
      } else {
        lappend fixed $item
      }
    }
    set singles [nearest_order $singles $point]
    lappend ordered {*}$singles {*}$fixed
    set point [location [lindex $ordered end end]]
  }
  set piece $ordered
  foreach run $runs {
    set piece [settle_end $piece {*}$run $first_stage_pattern]
  }

  # chain head: the partition's exit, or the port
  if {$exit_pin ne "NULL"} {
    set net [new_net "scan_exit_$chain"]
    $exit_pin connect $net
  } else {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  }

  set run_ends {}
  foreach run $runs {
    lappend run_ends [lindex $run 1]
  }
  set flops 0
  for {set index 0} {$index < [llength $piece]} {incr index} {
    set item [lindex $piece $index]
    item_input $item $net
    incr flops [llength $item]
    set net [item_output $item $chain $index]
    set last [expr {$index == [llength $piece] - 1}]
    if {$last} {
      break
    }
    if {$index in $run_ends} {
      set point [location [lindex $piece [expr {$index + 1}] 0]]
      set latch [add_latch "scan_lockup_${chain}_$index" [flop_clock $item] $net $point]
      set net [new_net "scan_lockup_${chain}_${index}_q"]
      [$latch findITerm Q] connect $net
      incr latches
    }
  }

  # A partition ends every chain on a latch. The top, whose chains end at its own pins, gets
  # a buffer there so that the last flop's functional loads stay apart from the port.
  if {$exit_pin eq "NULL"} {
    set box [[lindex [$out_port getBPins] 0] getBBox]
    set point [list [$box xMin] [expr {max([$box yMin], [$core yMin])}]]
    set latch [add_latch "scan_lockup_${chain}_end" [flop_clock $item] $net $point]
    set end_pin [$latch findITerm Q]
    incr latches
  } else {
    set end [odb::dbInst_create $block $end_buffer_master "scan_end_buffer_$chain"]
    [$end findITerm A] connect $net
    lassign [location [lindex $item end]] x y
    $end setLocation $x $y
    $end setPlacementStatus PLACED
    set end_pin [$end findITerm Y]
  }
  $end_pin connect $out_net
  lappend lengths $flops
}

# Repair leaves the latches and chain links alone once they are wired.
foreach inst $scan_cells {
  $inst setDoNotTouch 1
}

puts "scan stitch: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to\
  [tcl::mathfunc::max {*}$lengths] flops, $latches lockup latches"
