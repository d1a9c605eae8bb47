# ----------------------------------------------------------------------------
# handoff_hold.tcl : hold slack from each input on one corner's hand-off views
# ----------------------------------------------------------------------------

# A plain timing session reads what chip integration receives: the netlist,
# one corner's cells and parasitics and the timing model's constraints,
# which have no port drivers. It prints the worst hold path from every data
# input, smallest slack first, and the worst hold slack of the whole design.

foreach name {HOLD_LIBS HOLD_NETLIST HOLD_SDC HOLD_SPEF DESIGN_TOP} {
  if {![info exists ::env($name)]} {
    error "handoff_hold: $name is not set"
  }
}
foreach path [concat $::env(HOLD_LIBS) [list $::env(HOLD_NETLIST) $::env(HOLD_SDC) $::env(HOLD_SPEF)]] {
  if {![file readable $path]} {
    error "handoff_hold: cannot read $path"
  }
}

foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HOLD_NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(HOLD_SDC)
read_spef $::env(HOLD_SPEF)
report_parasitic_annotation

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set rows {}
set untimed {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[lsearch -exact $clock_ports $name] >= 0} {
    continue
  }
  set paths [find_timing_paths -from $port -path_delay min -group_path_count 1]
  if {[llength $paths] == 0} {
    lappend untimed $name
    continue
  }
  set path [lindex $paths 0]
  lappend rows [list [get_property $path slack] $name [get_full_name [get_property $path endpoint]]]
}
if {[llength $rows] == 0} {
  error "handoff_hold: no hold path from any input"
}

foreach row [lsort -real -index 0 $rows] {
  lassign $row slack name endpoint
  puts [format "handoff_hold: from %-16s %8.4f ns to %s" $name $slack $endpoint]
}
foreach name $untimed {
  puts "handoff_hold: from $name no hold path"
}
puts [format "handoff_hold: worst hold of the design %.4f ns" [worst_slack -min]]
puts "handoff_hold: [llength $rows] inputs timed, [llength $untimed] without a hold path"
