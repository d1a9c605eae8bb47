# ----------------------------------------------------------------------------
# lp_settings.tcl : layout settings of the low-power revision
# ----------------------------------------------------------------------------

# Clock tree step
set cts_step [file join [file dirname [info script]] cts_lp.tcl]
