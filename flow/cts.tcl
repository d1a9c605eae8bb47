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
# SRAM clock pins
# ----------------------------------------------------------------------------

# A macro sink would get a tree of its own, balanced apart from the flops.
# Each SRAM's port 0 clock pin leaves the net for the tree and joins the leaf
# of its own read register afterwards. Port 1 is never selected and carries
# no timed path, so its clock pins stay on the net and the tree builder gives
# them a macro tree of their own, away from the flops' leaves. A port 0
# clock that a clock gate of the SRAM wrapper drives stays on its gate, and
# the tree builder takes the pin as a sink behind it.
proc driven_by_clock_gate {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sky130_fd_sc_hd__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
set sram_clocks {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set wrapper [regsub {\.u_macro$} [string map {\\ ""} [$macro getName]] ""]
  set pin [$macro findITerm clk0]
  if {[driven_by_clock_gate [$pin getNet]]} continue
  lappend sram_clocks $pin $wrapper
  $pin disconnect
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The skew bound keeps the tree builder from spending skew on timing. At
# 0.40 ns the builder pads less and inserts 1.1 ns less at ss, but its leaves
# then broke sign-off's clock slew limit of 150 ps at tt, also when aimed at
# 150 ps at ss (run 007).
set cts_options {-max_skew 0.15}

# A revision's own layout settings may replace the options.
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}
clock_tree_synthesis {*}$cts_options

set registers [dict create]
foreach inst [$block getInsts] {
  set path [string map {\\ ""} [$inst getName]]
  if {[regexp {^(.*)\.rdata_q\[0\]} $path -> wrapper]} {
    dict set registers $wrapper $inst
  }
}
foreach {pin wrapper} $sram_clocks {
  if {![dict exists $registers $wrapper]} {
    error "cts: no rdata_q\[0\] in $wrapper"
  }
  set leaf [[[dict get $registers $wrapper] findITerm CLK] getNet]
  $pin connect $leaf
  puts "cts: [[$pin getInst] getName] clocked from [$leaf getName]"
}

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
