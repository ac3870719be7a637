# Both levels linked flat in sta for one corner (CORNER), with each level's parasitics

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

foreach name {PARTITION_NETLIST TOP_NETLIST PARTITION_SPEF TOP_SPEF} {
  if {![file exists $::env($name)]} {
    puts "FAIL $session: $::env($name) is missing"
    exit 1
  }
}

# cell and macro views
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_2*.lib.gz]] 0]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_*.lib]
}
foreach macro {fakeram_256x128 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# netlists, the partition linked under the top
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design rpb_top

set partitions [get_cells -filter "ref_name == rpb_partition" *]
if {[llength $partitions] != 4} {
  puts "FAIL $session: [llength $partitions] rpb_partition instances at the top, 4 expected"
  exit 1
}

# A cell without a timing view would leave its paths out, so only taps and fill may lack one.
set unknown {}
foreach instance [get_cells -hierarchical *] {
  if {[$instance liberty_cell] eq "NULL" && ![get_property $instance is_hierarchical]
      && ![regexp {^(TAPCELL|FILLER|DECAP)} [get_property $instance ref_name]]} {
    lappend unknown [get_full_name $instance]
  }
}
if {[llength $unknown]} {
  puts "FAIL $session: [llength $unknown] instances have no timing view, first [lindex $unknown 0]"
  exit 1
}

# parasitics, the partition's once for each instance
read_spef $::env(TOP_SPEF)
foreach instance $partitions {
  read_spef -path [get_full_name $instance] $::env(PARTITION_SPEF)
}
report_parasitic_annotation
