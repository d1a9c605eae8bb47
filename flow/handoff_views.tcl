# ----------------------------------------------------------------------------
# handoff_views.tcl : abstract and netlists of the routed block
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_stage 8_final

set out  $::env(HANDOFF_DIR)
set name $::env(DESIGN_TOP)
file mkdir $out

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every layer up to met4 is blocked over the whole die. The met5 blockage is
# taken out again, because met5 carries only the grid straps, which stay in
# as VPWR and VGND pins, and is otherwise left to the chip.
write_abstract_lef -bloat_occupied_layers $out/$name.lef

set handle [open $out/$name.lef]
set lines  [split [read $handle] \n]
close $handle

set kept {}
set section ""
set removed 0
foreach line $lines {
  switch -regexp -- $line {
    {^\s*OBS\s*$}         { set section obstruction }
    {^\s*END\s*$}         { set section "" }
    {^\s*LAYER met5 ;}    { if {$section ne ""} { set section met5; incr removed; continue } }
    {^\s*LAYER }          { if {$section ne ""} { set section obstruction } }
  }
  if {$section ne "met5"} {
    lappend kept $line
  }
}
if {$removed != 1} {
  error "handoff_views: expected one met5 blockage in the abstract, found $removed"
}

set handle [open $out/$name.lef w]
puts -nonewline $handle [join $kept \n]
close $handle

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Fill, decap and tap cells carry no logic and stay out of the plain netlist.
# The netlist with supplies keeps them, for layout-versus-schematic at the
# chip.
set fill_cells {
  sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4  sky130_fd_sc_hd__decap_3
  sky130_fd_sc_hd__fill_2   sky130_fd_sc_hd__fill_1
  sky130_fd_sc_hd__tapvpwrvgnd_1
}
write_verilog -remove_cells $fill_cells $out/$name.v
write_verilog -include_pwr_gnd $out/${name}_pg.v
