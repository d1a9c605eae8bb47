# ----------------------------------------------------------------------------
# handoff_sdc.tcl : constraints of both modes for chip integration
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_stage 8_final

set out $::env(HANDOFF_DIR)
file mkdir $out

# ----------------------------------------------------------------------------
# Modes at the slow corner
# ----------------------------------------------------------------------------

set libraries [concat $::env(SLOW_LIB) $::env(SRAM_LIBS)]
foreach mode {func shift} {
  set_mode $mode
  define_scene ss_100C_1v60_$mode -mode $mode -liberty $libraries
}

# Port budgets count from the mean arrival of the routed tree, so the
# reference pins are chosen on extracted wires.
extract_parasitics -ext_model_file $::env(RCX_RULES_MAX) -for_timing

set ::clock_tree_built 1
foreach mode {func shift} {
  read_sdc -mode $mode constraints/$mode.sdc
}

# ----------------------------------------------------------------------------
# Written constraints
# ----------------------------------------------------------------------------

foreach mode {func shift} {
  set_mode $mode
  write_sdc $out/$::env(DESIGN_TOP)_$mode.sdc
}
