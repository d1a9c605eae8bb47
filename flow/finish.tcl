# ----------------------------------------------------------------------------
# finish.tcl : fill, checks and the final views
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
# The route repair stage's database in the full flow, the ECO stage's in an
# ECO build
load_stage $::env(FINISH_FROM)
layout_settings

set reports $layout_dir/reports/final
file mkdir $reports

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

set fill_cells {
  sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4  sky130_fd_sc_hd__decap_3
  sky130_fd_sc_hd__fill_2   sky130_fd_sc_hd__fill_1
}
filler_placement $fill_cells
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The tools' own reports stay empty on a clean design, so each check also
# leaves a line of its own.
set placement [open $reports/placement.rpt w]
if {[catch {check_placement -verbose -report_file_name $reports/placement_faults.rpt} message]} {
  puts $placement "placement fail $message"
} else {
  puts $placement "placement pass"
}
close $placement

set antenna [open $reports/antenna.rpt w]
puts $antenna "antenna violations [check_antennas -report_file $reports/antenna_nets.rpt]"
close $antenna

drt::check_drc -output_file $reports/drc.rpt

foreach net {VPWR VGND} {
  set grid [open $reports/grid_$net.rpt w]
  if {[catch {check_power_grid -net $net -error_file $reports/grid_${net}_faults.rpt} message]} {
    puts $grid "grid $net fail $message"
  } else {
    puts $grid "grid $net pass"
  }
  close $grid
}

# Supply pins that reach no net
set supply [open $reports/supply.rpt w]
set missing 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      puts $supply "unconnected [$inst getName]/[[$iterm getMTerm] getName]"
      incr missing
    }
  }
}
puts $supply "supply pins unconnected $missing"
close $supply

# Signal nets with pins on two or more ends and no wire
set unrouted [open $reports/unrouted.rpt w]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    puts $unrouted "unrouted [$net getName]"
    incr count
  }
}
puts $unrouted "nets unrouted $count"
close $unrouted

# Macros, die and manufacturing grid
set macros [open $reports/macros.rpt w]
set die [$block getDieArea]
puts $macros [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
puts $macros [format "grid %.3f" [expr {[[ord::get_db_tech] getManufacturingGrid] / double($dbu)}]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $macros [format "macro %s %s %s %s %.3f %.3f %.3f %.3f" [string map {\\ ""} [$inst getName]] \
    [[$inst getMaster] getName] [$inst getOrient] [$inst getPlacementStatus] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $macros

# Opens by metal, from the layout tool's own check
source $::env(WIRING_CHECK)

report_design_area
report_cell_usage -file $reports/cells.json

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

save_stage 8_final
write_verilog -remove_cells [concat $fill_cells sky130_fd_sc_hd__tapvpwrvgnd_1] $layout_dir/8_final.v
