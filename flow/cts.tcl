# ----------------------------------------------------------------------------
# cts.tcl : clock trees and timing repair at both corners
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_stage 5_stitch

set reports $layout_dir/reports/cts
file mkdir $reports

# ----------------------------------------------------------------------------
# Modes and corners
# ----------------------------------------------------------------------------

# The SRAMs have a typical view only, which serves both corners.
read_liberty $::env(FAST_LIB)
read_sdc -mode func  constraints/func.sdc
read_sdc -mode func  constraints/margins.sdc
read_sdc -mode shift constraints/shift.sdc
foreach mode {func shift} {
  define_scene ${mode}_ss_100C_1v60 -mode $mode -liberty [concat $::env(SLOW_LIB) $::env(SRAM_LIBS)]
  define_scene ${mode}_ff_n40C_1v95 -mode $mode -liberty [concat $::env(FAST_LIB) $::env(SRAM_LIBS)]
}
layout_settings
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
pad_eco_sites

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# A revision's own layout settings may replace the tree's options, or the
# whole tree step with a script of its own.
set cts_options {-max_skew 0.15}
set cts_step    [file join [file dirname [info script]] cts_base.tcl]
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}

source $cts_step

report_cts -out_file $reports/cts.rpt

# Port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc -mode func  constraints/func.sdc
read_sdc -mode func  constraints/margins.sdc
read_sdc -mode shift constraints/shift.sdc
estimate_parasitics -placement

foreach mode {func shift} {
  foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    set scene ${mode}_${corner}
    report_clock_skew -scenes $scene -digits 3 > $reports/skew_$scene.rpt
    report_clock_latency -scenes $scene -digits 3 > $reports/latency_$scene.rpt
  }
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_timing -setup
repair_timing -hold -hold_margin 0.10
detailed_placement
check_placement

foreach mode {func shift} {
  foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    set scene [get_scenes ${mode}_${corner}]
    puts [format "cts: %-22s setup %7.3f ns  hold %7.3f ns" ${mode}_${corner} \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
}

save_stage 6_cts
