# ----------------------------------------------------------------------------
# path_stages.tcl : worst paths into one endpoint, with cell places
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

foreach name {PATH_END PATH_REPORT} {
  if {![info exists ::env($name)]} {
    error "path_stages: $name is not set"
  }
}
load_stage 8_final

# ----------------------------------------------------------------------------
# Corner and parasitics
# ----------------------------------------------------------------------------

set mode   func
set corner ss_100C_1v60
if {[info exists ::env(PATH_CORNER)] && $::env(PATH_CORNER) ne ""} {
  set corner $::env(PATH_CORNER)
}
switch $corner {
  ss_100C_1v60 {
    set cells $::env(SLOW_LIB)
    set rules $::env(RCX_RULES_MAX)
  }
  ff_n40C_1v95 {
    read_liberty $::env(FAST_LIB)
    set cells $::env(FAST_LIB)
    set rules $::env(RCX_RULES_MIN)
  }
  default {
    error "path_stages: no corner $corner"
  }
}
set_mode $mode
define_scene $corner -mode $mode -liberty [concat $cells $::env(SRAM_LIBS)]
set ::clock_tree_built 1
read_sdc -mode $mode constraints/$mode.sdc
layout_settings
extract_parasitics -ext_model_file $rules -for_timing

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

set endpoint [get_pins -quiet $::env(PATH_END)]
if {[llength $endpoint] != 1} {
  error "path_stages: no single pin $::env(PATH_END)"
}

# The worst path for each edge at the endpoint, then the place of every cell
# on either, so that the comparison can give wire lengths.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out [open $::env(PATH_REPORT) w]
puts $out "# Worst setup paths into $::env(PATH_END), $mode $corner, layout $layout_dir"
close $out
set places [dict create]
foreach edge {rise fall} {
  set paths [find_timing_paths -path_delay max -${edge}_to $endpoint -group_path_count 1]
  if {[llength $paths] == 0} {
    error "path_stages: no $edge path into $::env(PATH_END)"
  }
  set out [open $::env(PATH_REPORT) a]
  puts $out "\n# edge $edge"
  close $out
  report_checks -path_delay max -${edge}_to $endpoint -format full -fields {input_pin slew cap fanout} \
    -digits 3 >> $::env(PATH_REPORT)
  foreach point [get_property [lindex $paths 0] points] {
    set instance [get_property [get_property $point pin] instance]
    if {$instance eq ""} continue
    set inst [$block findInst [get_full_name $instance]]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    dict set places [get_full_name $instance] [list \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}

set out [open $::env(PATH_REPORT) a]
puts $out ""
dict for {name place} $places {
  puts $out [format "# place %s %.3f %.3f" $name {*}$place]
}
close $out
puts "path_stages: wrote $::env(PATH_REPORT)"
