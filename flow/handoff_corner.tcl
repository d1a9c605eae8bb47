# ----------------------------------------------------------------------------
# handoff_corner.tcl : parasitics and timing model at one corner
# ----------------------------------------------------------------------------

set corner $::env(HANDOFF_CORNER)
set out    $::env(HANDOFF_DIR)
set name   $::env(DESIGN_TOP)

switch $corner {
  ss_100C_1v60 {
    set cells $::env(SLOW_LIB)
    set rules $::env(RCX_RULES_MAX)
  }
  tt_025C_1v80 {
    set cells $::env(TYPICAL_LIB)
    set rules $::env(RCX_RULES_NOM)
  }
  ff_n40C_1v95 {
    set cells $::env(FAST_LIB)
    set rules $::env(RCX_RULES_MIN)
  }
  default {
    error "handoff_corner: no corner $corner"
  }
}

# ----------------------------------------------------------------------------
# Views of this corner only
# ----------------------------------------------------------------------------

# The session reads one corner's cells. With several corners loaded, the
# timing model takes the slow corner's delays into the fast view. The SRAMs
# have a typical view only, which serves at every corner.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_liberty $cells
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DIR)/8_final.odb

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rules -for_timing
write_spef $out/${name}_$corner.spef

# ----------------------------------------------------------------------------
# Constraints without port drivers
# ----------------------------------------------------------------------------

# The model is read from the written func constraints less their
# set_driving_cell lines. A driving cell on the clock port would be counted
# into every arc of the model, and the chip drives the ports itself.
set handle [open $out/${name}_func.sdc]
set lines  [split [read $handle] \n]
close $handle

set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set dropped [expr {[llength $lines] - [llength $kept]}]
if {$dropped == 0} {
  error "handoff_corner: no set_driving_cell line in ${name}_func.sdc"
}
file mkdir $out/work
set model_sdc $out/work/${name}_func_${corner}_model.sdc
set handle [open $model_sdc w]
puts $handle [join $kept \n]
close $handle
puts "handoff_corner: $dropped set_driving_cell lines left out of the model's constraints"

read_sdc $model_sdc

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name ${name}_$corner -cell_name $name $out/${name}_$corner.lib
