# ----------------------------------------------------------------------------
# routed_timing.tcl : extracted timing in one mode and corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_stage 8_final

set mode    $::env(TIMING_MODE)
set corner  $::env(TIMING_CORNER)
set reports $layout_dir/reports/timing/${mode}_$corner
file mkdir $reports

# ----------------------------------------------------------------------------
# Corner, constraints and parasitics
# ----------------------------------------------------------------------------

# Slow cells with maximum RC, typical with nominal, fast with minimum. The
# SRAMs have a typical view only.
switch $corner {
  ss_100C_1v60 {
    set cells $::env(SLOW_LIB)
    set rules $::env(RCX_RULES_MAX)
  }
  tt_025C_1v80 {
    read_liberty $::env(TYPICAL_LIB)
    set cells $::env(TYPICAL_LIB)
    set rules $::env(RCX_RULES_NOM)
  }
  ff_n40C_1v95 {
    read_liberty $::env(FAST_LIB)
    set cells $::env(FAST_LIB)
    set rules $::env(RCX_RULES_MIN)
  }
  default {
    error "routed_timing: no corner $corner"
  }
}
set_mode $mode
define_scene $corner -mode $mode -liberty [concat $cells $::env(SRAM_LIBS)]

set ::clock_tree_built 1
puts "routed_timing: constraints begin"
read_sdc -mode $mode constraints/$mode.sdc
puts "routed_timing: constraints end"
layout_settings

extract_parasitics -ext_model_file $rules -for_timing
if {$mode eq "func"} {
  write_spef $layout_dir/8_final_$corner.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack > $reports/hold.rpt
report_checks -unconstrained -format end -group_path_count 100 > $reports/unconstrained.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
check_setup -verbose > $reports/check_setup.rpt

# Worst paths with the stage that takes most of each: the largest step of
# arrival along the data path, a cell arc or the wire into a pin.
# A path that ends at an output port takes its last step from the port's wire.
set output_ports [dict create]
foreach port [all_outputs] {
  dict set output_ports [get_full_name $port] 1
}

proc write_worst_paths {path_delay count file} {
  set ends [find_timing_paths -path_delay $path_delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set ends [lrange [lsort -real -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
  }}} $ends] 0 [expr {$count - 1}]]
  set out [open $file w]
  puts $out "# slack_ns startpoint endpoint dominant_stage stage_ns data_cells_ns data_wires_ns"
  foreach end $ends {
    set points [get_property $end points]
    set previous ""
    set cells 0.0
    set wires 0.0
    set worst 0.0
    set stage ""
    foreach point $points {
      set arrival [get_property $point arrival]
      set pin [get_property $point pin]
      if {$previous ne ""} {
        set step [expr {$arrival - $previous}]
        if {[get_property $pin direction] eq "input"} {
          set wires [expr {$wires + $step}]
          set name "wire:[get_full_name $pin]"
        } elseif {[dict exists $::output_ports [get_full_name $pin]]} {
          set wires [expr {$wires + $step}]
          set name "port:[get_full_name $pin]"
        } else {
          set cells [expr {$cells + $step}]
          set instance [get_property $pin instance]
          set name "cell:[get_property [get_property $instance liberty_cell] name]:[get_full_name $instance]"
        }
        if {$step > $worst} {
          set worst $step
          set stage $name
        }
      }
      set previous $arrival
    }
    puts $out [format "%.3f %s %s %s %.3f %.3f %.3f" [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
      $stage $worst $cells $wires]
  }
  close $out
}

write_worst_paths max 10 $reports/worst_setup.txt
write_worst_paths min 5  $reports/worst_hold.txt

set wns  [worst_slack -max]
set tns  [total_negative_slack -max]
set hold [worst_slack -min]
set htns [total_negative_slack -min]

# Partial-sum add loop, which keeps 1.5 ns for the first ECO's saturation
set loop_ends [get_pins {u_partial_sum.u_pipeline_*.ps_wdata_*/D}]
report_checks -path_delay max -to $loop_ends -format full_clock_expanded > $reports/psum_loop.rpt
set loop_slack [get_property [lindex [find_timing_paths -path_delay max -to $loop_ends] 0] slack]
set summary [open $reports/summary.txt w]
puts $summary [format "mode          %s" $mode]
puts $summary [format "corner        %s" $corner]
puts $summary [format "setup_wns_ns  %.3f" [expr {min($wns, 0.0)}]]
puts $summary [format "setup_tns_ns  %.3f" $tns]
puts $summary [format "worst_setup   %.3f" $wns]
puts $summary [format "worst_hold    %.3f" $hold]
puts $summary [format "hold_tns_ns   %.3f" $htns]
puts $summary [format "psum_loop_ns  %.3f" $loop_slack]
close $summary
puts [format "routed_timing: %s %s worst setup %.3f ns, total %.3f ns, worst hold %.3f ns, partial-sum loop %.3f ns" \
  $mode $corner $wns $tns $hold $loop_slack]
