# Every flop becomes its scan twin, with SE on scan_enable and SI left for stitching

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_enable]
if {$scan_enable eq "NULL"} {
  error "no scan_enable net in [$block getName]"
}

# The twin keeps QN, clock and data, so the swap needs no inverter and the function with
# scan_enable low is unchanged. Only the chains see the inversion.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive flavor]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_$flavor]
  if {$twin eq "NULL"} {
    error "no scan twin for $master_name"
  }

  set name [$inst getName]
  set group [$inst getGroup]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}_unscanned"
  set scan_inst [odb::dbInst_create $block $twin $name]
  odb::dbInst_destroy $inst
  foreach {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}

puts "scan swap: $swapped flops now scan flops"
foreach name $kept {
  puts "scan swap: kept $name, which has no scan twin"
}
