# ----------------------------------------------------------------------------
# route.tcl : global route, antennas, repair and detailed route
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $layout_dir/floorplan_plan.tcl
load_stage 6_cts

set reports $layout_dir/reports/route
file mkdir $reports

# ----------------------------------------------------------------------------
# Modes and corners
# ----------------------------------------------------------------------------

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
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
pad_eco_sites
set_thread_count $::env(ROUTE_THREADS)

# ----------------------------------------------------------------------------
# SRAM tie-offs
# ----------------------------------------------------------------------------

# A tied net that joins neighbouring SRAM pins can't be routed, because the
# met4 pins stand 0.68 um apart on a 0.92 um track pitch. Every tied SRAM
# input gets a tie cell of its own, in the first row past the halo. So does a
# tied clock pin, and a pin at the end of a buffered constant, or repair
# spreads one tie cell over the die through a tree of buffers whose long legs
# break the slew limit at ss.
set db    [ord::get_db]
set block [ord::get_db_block]
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Constant value of a net through buffers and inverters, or "" if none.
proc constant_of {net} {
  set inverted 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    set pin    [[$driver getMTerm] getName]
    if {[$master getName] eq "sky130_fd_sc_hd__conb_1"} {
      return [expr {($pin eq "HI") ^ $inverted}]
    }
    if {![regexp {__(clk)?(buf|inv|bufinv)_[0-9]+$} [$master getName] -> clock kind]} {
      return ""
    }
    if {[string match *inv $kind]} {
      set inverted [expr {!$inverted}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
}

# Buffers, inverters and tie cells that drive nothing any more.
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return
    }
    set inst  [$driver getInst]
    set input [$inst findITerm A]
    set next  [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# A spot past the halo in front of the pin, on the macro edge nearest to it.
proc beyond_halo {macro iterm} {
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set away [expr {round(($::plan(halo) + 3.0) * $dbu)}]
  set box  [$macro getBBox]
  set pin  [$iterm getBBox]
  set x    [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y    [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set edges [list \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $away}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $away}]] \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $away}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $away}] $y]]
  return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}

# The macros are listed first, since the loop removes dead buffers.
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set ties 0
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set value [constant_of $net]
    if {$value eq ""} continue

    # A pin alone on its tie cell's net is done already.
    set driver [driver_of $net]
    if {[llength [$net getITerms]] <= 2 && [[[$driver getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} continue

    set name [string map {\\ "" [ _ ] ""} [$macro getName]]_tie_[string map {[ _ ] ""} [[$iterm getMTerm] getName]]
    set tie  [odb::dbInst_create $block $tie_master $name]
    $tie setLocation {*}[beyond_halo $macro $iterm]
    $tie setPlacementStatus PLACED
    $iterm disconnect
    set tied [odb::dbNet_create $block ${name}_net]
    [$tie findITerm [expr {$value ? "HI" : "LO"}]] connect $tied
    $iterm connect $tied
    remove_dead_driver $net

    # Repair would otherwise join neighbouring tie cells again.
    set_dont_touch $name
    incr ties
  }
}
puts "route: $ties tied SRAM pins given their own tie cells"

# ----------------------------------------------------------------------------
# Repeaters around the result buffer
# ----------------------------------------------------------------------------

# The result buffer stands flush with the east core edge and blocks met1 to
# met4, so a net from above it to below it must go round its west side.
# Repair buffers such a net on the straight line across the macro, which
# leaves the detour unbuffered. Each crossing net gets a repeater at both
# west corners of the macro's halo, so that every leg runs through rows.
set result_buffer [$block findInst u_rb.u_macro]
set box    [$result_buffer getBBox]
set dbu    [$block getDbUnitsPerMicron]
set halo   [expr {round($plan(halo) * $dbu)}]
set clear  [expr {round(5.0 * $dbu)}]
set west   [expr {[$box xMin] - $halo - $clear}]
set above  [expr {[$box yMax] + $halo + $clear}]
set below  [expr {[$box yMin] - $halo - $clear}]

proc side_of {iterm} {
  global box west
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return ""
  }
  lassign [$inst getLocation] x y
  if {$x < $west} {
    return ""
  }
  if {$y >= [$box yMax]} {
    return north
  }
  if {$y < [$box yMin]} {
    return south
  }
  return ""
}

set crossing {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  set driver [driver_of $net]
  if {$driver eq ""} continue
  set from [side_of $driver]
  if {$from eq ""} continue
  set far {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} continue
    set to [side_of $iterm]
    if {$to ne "" && $to ne $from} {
      lappend far $iterm
    }
  }
  if {[llength $far] > 0} {
    lappend crossing [list $net $from $far]
  }
}

# Each repeater stands level with its driver or its loads, so that the
# repeaters spread along the west side instead of crowding a corner.
set index 0
foreach entry $crossing {
  lassign $entry net from far
  set pins {}
  set far_y 0
  foreach iterm $far {
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set far_y [expr {$far_y + [lindex [[$iterm getInst] getLocation] 1]}]
  }
  set far_y  [expr {$far_y / [llength $far]}]
  set near_y [lindex [[[driver_of $net] getInst] getLocation] 1]
  if {$from eq "north"} {
    set near_y [expr {max($near_y, $above)}]
    set far_y  [expr {min($far_y, $below)}]
  } else {
    set near_y [expr {min($near_y, $below)}]
    set far_y  [expr {max($far_y, $above)}]
  }
  set last [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $pins \
    -location [list [expr {$west / double($dbu)}] [expr {$far_y / double($dbu)}]] \
    -buffer_name detour_far_$index -net_name detour_far_$index]
  set first [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins [get_pins [get_full_name $last]/A] \
    -location [list [expr {$west / double($dbu)}] [expr {$near_y / double($dbu)}]] \
    -buffer_name detour_near_$index -net_name detour_near_$index]
  set_dont_touch [list $first $last]
  incr index
}
puts "route: [llength $crossing] nets across the result buffer given repeaters at its west corners"

global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# A congestion report after each round of the router's overflow repair,
# for the congestion map.
global_route -congestion_report_file $reports/congestion.rpt -congestion_report_iter_step 1 -verbose

# ----------------------------------------------------------------------------
# Timing repair on global routes
# ----------------------------------------------------------------------------

# Detailed routes came out up to 0.2 ns slower and a third worse in slew
# than the global routes, so repair keeps that much in hand. By default
# repair spends at most 3 % of area for 1 % of the period, and it stopped
# short of the margin on the product unit's multiplier, whose detailed
# routes then missed by 0.26 ns at ss. Up to 20 % lets it keep the margin.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 20 -max_wire_length 600
set_opt_config -area_per_period 20
repair_timing -setup -setup_margin 0.2
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30

# Antenna repair can hang a diode and a repeater on a long net after the
# slew repair, which left three pins 16 ps over the limit. One more round of
# electrical repair follows it.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 20 -max_wire_length 600
detailed_placement
global_route -end_incremental

# A revision's settings may name a small buffer for the loads of input ports
# that antenna repair gave a diode. The port's net runs from the die edge to
# the first row past a macro, and only its loads can ease its slew, since
# its driver stands outside the block.
set port_load_cell ""
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}
if {$port_load_cell ne ""} {
  set resized 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set loads [[$bterm getNet] getITerms]
    set masters [lmap iterm $loads {[[$iterm getInst] getMaster] getName}]
    if {[lsearch -glob $masters sky130_fd_sc_hd__diode_*] < 0} continue
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {[regexp {__buf_([0-9]+)$} [[$inst getMaster] getName] -> size] && $size > 2} {
        $inst swapMaster [$db findMaster $port_load_cell]
        incr resized
      }
    }
  }
  puts "route: $resized port loads beside antenna diodes made $port_load_cell"
}

check_placement
check_antennas -report_file $reports/antenna_global.rpt

foreach mode {func shift} {
  foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    set scene [get_scenes ${mode}_${corner}]
    puts [format "route: global %-22s setup %7.3f ns  hold %7.3f ns" ${mode}_${corner} \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports/route_drc.rpt -verbose 1

save_stage 7_route
