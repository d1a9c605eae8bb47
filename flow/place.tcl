# ----------------------------------------------------------------------------
# place.tcl : global placement and electrical repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $layout_dir/floorplan_plan.tcl
load_stage 3_pdn
read_sdc constraints/func.sdc
read_sdc constraints/margins.sdc
layout_settings

# conb_1 beside some cells breaks npc.2, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] read_registers.tcl]
source [file join [file dirname [info script]] guides.tcl]
pad_eco_sites
global_placement -timing_driven -incremental -density 0.60
save_stage 4_global

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# Every switching port gets a buffer of its own beside its pin.
buffer_ports

estimate_parasitics -placement
repair_design
detailed_placement
check_placement

save_stage 4_place
write_def $layout_dir/placed.def
