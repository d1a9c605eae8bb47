# ----------------------------------------------------------------------------
# lp_settings.tcl : layout settings of the low-power revision
# ----------------------------------------------------------------------------

# Clock tree step
set cts_step [file join [file dirname [info script]] cts_lp.tcl]

# Loads of input ports beside antenna diodes
set port_load_cell sky130_fd_sc_hd__buf_2
