# ----------------------------------------------------------------------------
# handoff_sdc_check.tcl : read written constraints in a plain session
# ----------------------------------------------------------------------------

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN_TOP)

read_sdc $::env(CHECK_SDC)

set clocks [all_clocks]
if {[llength $clocks] == 0} {
  error "handoff_sdc_check: $::env(CHECK_SDC) defines no clock"
}
foreach clock $clocks {
  puts [format "handoff_sdc_check: clock %s period %.3f" [get_name $clock] [get_property $clock period]]
}
report_checks -path_delay max -format end -group_path_count 1
puts "handoff_sdc_check: read [llength $clocks] clocks"
