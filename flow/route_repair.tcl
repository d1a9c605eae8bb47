# ----------------------------------------------------------------------------
# route_repair.tcl : slew repair on the extracted wires of the routed design
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_stage 7_route

set reports $layout_dir/reports/route_repair
file mkdir $reports

read_liberty $::env(FAST_LIB)
set ::clock_tree_built 1
read_sdc -mode func  constraints/func.sdc
read_sdc -mode func  constraints/margins.sdc
read_sdc -mode shift constraints/shift.sdc
foreach mode {func shift} {
  define_scene ${mode}_ss_100C_1v60 -mode $mode -liberty [concat $::env(SLOW_LIB) $::env(SRAM_LIBS)]
  define_scene ${mode}_ff_n40C_1v95 -mode $mode -liberty [concat $::env(FAST_LIB) $::env(SRAM_LIBS)]
}
layout_settings
set_thread_count $::env(ROUTE_THREADS)

set db    [ord::get_db]
set block [ord::get_db_block]

proc slew_misses {path} {
  report_check_types -max_slew -max_capacitance -violators > $path
  set file [open $path]
  set count [regexp -all {VIOLATED} [read $file]]
  close $file
  return $count
}

proc report_slack {stage} {
  foreach scene {func_ss_100C_1v60 shift_ss_100C_1v60} {
    puts [format "route_repair: %-6s %-18s setup %7.3f ns" $stage $scene \
      [worst_slack -max -scene [get_scenes $scene]]]
  }
}

# Detailed routes can break the slew limit where the global routes kept it,
# on long nets in sparse areas, which only extraction shows. The drivers of
# those nets are sized or buffered, the new and sized cells are legalized
# with every other cell locked, and their nets are routed again, as in the
# ECO stage's routed round. A clean layout passes through unchanged.
extract_parasitics -ext_model_file $::env(RCX_RULES_MAX) -for_timing
report_slack before
set misses [slew_misses $reports/electrical_before.rpt]
puts "route_repair: extracted wires give $misses slew or capacitance misses"

if {$misses > 0} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  check_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # Cells added, sized or moved lose the wires of their nets.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend touched $inst
      continue
    }
    lassign [dict get $before $name] master location orient
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      lappend touched $inst
    }
  }
  set rewire [dict create]
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set rewire [$net getName] $net
      }
    }
  }
  dict for {name net} $rewire {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1

  # Rerouted nets can break antenna rules again.
  for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $reports/antenna_$round.rpt]
    puts "route_repair: antenna round $round, $violations violations"
    if {$violations == 0} break
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  }

  extract_parasitics -ext_model_file $::env(RCX_RULES_MAX) -for_timing
  report_slack after
  puts "route_repair: [llength $touched] cells added, sized or moved, [dict size $rewire] nets routed again,\
    [slew_misses $reports/electrical_after.rpt] slew or capacitance misses left"
}

save_stage 7_repair
