# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of the flat block
# ----------------------------------------------------------------------------

set top      $::env(DESIGN_TOP)
set engines  $::env(ENGINES)
set out      $::env(SYNTH_DIR)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set_thread_count $::env(THREADS)

# The slow corner comes first, since it sets the units. The SRAM views are the
# run-time copies without the 0.04 ns pin limit.
read_liberty $::env(SLOW_LIB)
read_liberty {*}$::env(SRAM_LIBS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef {*}$::env(SRAM_LEFS)

# Enable flops are barred, since their scan twins (sedfxtp) are twice as slow
# as a plain scan flop behind a mux.
set_dont_use {
  sky130_fd_sc_hd__probe_p_*
  sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_*
  sky130_fd_sc_hd__edfxbp_*
}

set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top $top -parameter ENGINES=$engines {*}$::env(RTL_FILES)

# Registers keep their names and polarity, and none is joined or dropped for
# being constant or equal, so the register-level checks can follow them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Cells are grouped into their modules after optimisation across the borders,
# so that every flattened name starts with its instance path (placement
# guides and reports select units by that path).
set_keep_hierarchy -all -across

link_design $top

# Instantiated clock gates stay, also where an enable is constant.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# An SDC file may read only below a few folders, so the folder of the
# sign-off command's sdc.tcl is opened to it. Without that file each port
# budget would only give a warning there.
set sdc_dir $::env(SIGNOFF_SDC_DIR)
if {![file isfile [file join $sdc_dir sdc.tcl]]} {
  error "synth: no sdc.tcl in SIGNOFF_SDC_DIR '$sdc_dir'"
}
read_sdc -read_dir $sdc_dir $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

file mkdir $out/stages
synthesize -stages $out/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist -flat -paths $out/synth.v

report_results               > $out/results.rpt
report_design_area           > $out/area.rpt
report_cell_usage -flat      > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
