# ----------------------------------------------------------------------------
# common.sdc : ports, derates and macro pins of every mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Uncertainty
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 0.29 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so their own delays get twice the
# standard derate.
set sram_masters [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -early 0.90 -cell_delay $sram_masters
set_timing_derate -late  1.10 -cell_delay $sram_masters

# ----------------------------------------------------------------------------
# Transition limit
# ----------------------------------------------------------------------------

# The SRAM views limit address and mask transitions to 0.04 ns, which no cell
# meets. Those pins are held to this limit instead. The layout's copy of the
# views leaves them at the views' default of 0.5 ns, which repair meets.
set_max_transition 0.75 [current_design]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The sign-off command loads its sdc.tcl before it reads these files. Every
# other reader finds that file in SIGNOFF_SDC_DIR, which the Makefile exports.
if {[info commands at_mean_arrival] eq ""} {
  source [file join $::env(SIGNOFF_SDC_DIR) sdc.tcl]
}

set core_outside [at_mean_arrival clk_core]
set reg_outside  [at_mean_arrival clk_reg]

# Front end, west edge
set front_inputs  [get_ports {fe_i[*] fe_q[*] fe_valid fe_blank}]
set front_outputs [get_ports {fe_gain[*] fe_gain_strobe}]
set_input_delay  {*}$core_outside -min 0.0  $front_inputs
set_input_delay  {*}$core_outside -max 6.25 $front_inputs
set_output_delay {*}$core_outside -min 0.0  $front_outputs
set_output_delay {*}$core_outside -max 6.25 $front_outputs

# Result stream, east edge
set stream_inputs  [get_ports res_ready]
set stream_outputs [get_ports {res_data[*] res_valid}]
set_input_delay  {*}$core_outside -min 0.0 $stream_inputs
set_input_delay  {*}$core_outside -max 4.3 $stream_inputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs
set_output_delay {*}$core_outside -max 4.3 $stream_outputs

# Register port, east edge
set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$reg_outside -min 0.0 $register_inputs
set_input_delay  {*}$reg_outside -max 8.0 $register_inputs
set_output_delay {*}$reg_outside -min 0.0 $register_outputs
set_output_delay {*}$reg_outside -max 8.0 $register_outputs

# Time mark, south edge
set_input_delay {*}$core_outside -min 0.0 [get_ports tm_strobe]
set_input_delay {*}$core_outside -max 5.0 [get_ports tm_strobe]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Each reset asserts asynchronously and is released through its own
# synchronizer, or straight from the pin in test mode. One core period bounds
# the reset wires to every recovery check, and hold does not apply.
set_max_delay 9.62 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
