# ----------------------------------------------------------------------------
# scan_stitch.tcl : eight scan chains stitched by placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_stage 4_place
read_sdc constraints/shift.sdc
layout_settings
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
pad_eco_sites

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set chains    8
set reg_chain 7

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

proc plain {name} {
  return [string map {\\ ""} $name]
}

set reg_names [dict create]
foreach cell [all_registers -clock clk_reg -edge_triggered -cells] {
  dict set reg_names [plain [get_full_name $cell]] 1
}

# A synchronizer's two stages stay together, first stage ahead, so that no
# chain ends on a first stage.
set items {core {} reg {}}
set stages [dict create]
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
  set name [plain [$inst getName]]
  if {[regexp {^(.*)\.stage([12])\$} $name -> owner stage]} {
    dict set stages $owner $stage $inst
    continue
  }
  set domain [expr {[dict exists $reg_names $name] ? "reg" : "core"}]
  set box [$inst getBBox]
  dict lappend items $domain [list [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] [list $inst]]
}
dict for {owner pair} $stages {
  if {![dict exists $pair 1] || ![dict exists $pair 2]} {
    error "scan_stitch: synchronizer $owner lacks a stage"
  }
  set first  [dict get $pair 1]
  set domain [expr {[dict exists $reg_names [plain [$first getName]]] ? "reg" : "core"}]
  set box [$first getBBox]
  dict lappend items $domain [list [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] [list $first [dict get $pair 2]]]
}

proc weight {items} {
  set count 0
  foreach item $items {
    incr count [llength [lindex $item 2]]
  }
  return $count
}

set reg_count [weight [dict get $items reg]]
set total     [expr {[weight [dict get $items core]] + $reg_count}]
puts "scan_stitch: $total flops, $reg_count on clk_reg, [dict size $stages] synchronizers"

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Items in bands of the given height, bottom to top (or top to bottom), each
# band walked in the opposite direction to the one before.
proc serpentine {items band upward} {
  set rows [dict create]
  foreach item $items {
    dict lappend rows [expr {[lindex $item 1] / $band}] $item
  }
  set keys [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $rows $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

# A strip goes up its west half and down its east half, so that a chain
# starts and ends near the south edge, where the scan ports are.
proc loop_order {items band} {
  set sorted [lsort -integer -index 0 $items]
  set half   [expr {[weight $sorted] / 2}]
  set west {}
  set east {}
  set count 0
  foreach item $sorted {
    if {$count < $half} {
      lappend west $item
    } else {
      lappend east $item
    }
    incr count [llength [lindex $item 2]]
  }
  return [concat [serpentine $west $band 1] [serpentine $east $band 0]]
}

# clk_core flops in strips from west to east, of equal flop counts once the
# clk_reg head is counted into the last chain. Bands of 20 um keep the walk
# across a strip and the steps within a band about equally long.
set band [expr {round(20.0 * $dbu)}]
set goal [expr {double($total) / $chains}]
set strips [lrepeat $chains {}]
set index 0
set filled 0
set passed 0.0
foreach item [lsort -integer -index 0 [dict get $items core]] {
  set bound [expr {($index + 1) * $goal - ($index == $reg_chain ? $reg_count : 0)}]
  if {$index < $chains - 1 && $passed + $filled >= $bound} {
    set passed [expr {$passed + $filled}]
    set filled 0
    incr index
  }
  lset strips $index [concat [lindex $strips $index] [list $item]]
  incr filled [llength [lindex $item 2]]
}

set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lindex $strips $chain]
  if {$chain == $reg_chain} {
    set head [serpentine [dict get $items reg] $band 0]
    lappend order [concat $head [serpentine $strip $band 0]]
  } else {
    lappend order [loop_order $strip $band]
  }
}

# ----------------------------------------------------------------------------
# Lockup latch
# ----------------------------------------------------------------------------

# The latch is open while clk_reg is low, so the bit that the last clk_reg
# flop launches waits half a cycle before the first clk_core flop can take
# it, whatever the skew between the two trees.
set last_reg  [lindex [lindex [lindex $order $reg_chain] [expr {[llength [dict get $items reg]] - 1}]] 2 end]
set lockup    [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__dlxtn_1] scan_lockup_$reg_chain]
set clock_reg [[$block findBTerm clk_reg] getNet]
[$lockup findITerm GATE_N] connect $clock_reg
set lockup_q  [odb::dbNet_create $block scan_lockup_${reg_chain}_q]
[$lockup findITerm Q] connect $lockup_q
set box [$last_reg getBBox]
$lockup setLocation [$box xMax] [$box yMin]
$lockup setPlacementStatus PLACED

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    error "scan_stitch: [$inst getName] has no output net"
  }
  return $net
}

set listing [open $layout_dir/scan_chains.txt w]
puts $listing "# chain position instance"
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [[$block findBTerm scan_in\[$chain\]] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in\[$chain\]]
    [$block findBTerm scan_in\[$chain\]] connect $previous
  }
  set position 0
  set flops    0
  foreach item [lindex $order $chain] {
    foreach flop [lindex $item 2] {
      if {$chain == $reg_chain && $flops == $reg_count} {
        [$lockup findITerm D] connect $previous
        set previous $lockup_q
        puts $listing "$chain $position [$lockup getName]"
        incr position
      }
      set scan_data [$flop findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [output_net $flop]
      puts $listing "$chain $position [plain [$flop getName]]"
      incr position
      incr flops
    }
  }
  lappend lengths $flops

  # The port keeps its own output buffer, which took a tie cell until now.
  set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {__(clk)?buf_[0-9]+$} [[$driver getMaster] getName]]} {
    error "scan_stitch: scan_out\[$chain\] is not driven by a buffer"
  }
  set input [$driver findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
    set used 0
    foreach iterm [$tie getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
}
close $listing
puts "scan_stitch: chain lengths $lengths, lockup latch [$lockup getName] after $reg_count clk_reg flops"

set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.05 * $shortest} {
  error "scan_stitch: chains from $shortest to $longest flops are not balanced within 5%"
}

# ----------------------------------------------------------------------------
# Scan enable tree and chain wires
# ----------------------------------------------------------------------------

# scan_en is free in shift mode, so repair builds its tree here and buffers
# the long chain wires.
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

save_stage 5_stitch
