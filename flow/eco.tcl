# ----------------------------------------------------------------------------
# eco.tcl : functional change on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set base_dir $::env(ECO_BASE_DIR)
read_db $base_dir/8_final.odb
layout_settings
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_thread_count $::env(ROUTE_THREADS)

set reports $layout_dir/reports/eco
file mkdir $reports $layout_dir/reports/route

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_sequential {inst} {
  return [regexp {__(s?e?df|dl|sdl|sdlclkp|dlclkp)[a-z]*_[0-9]+$} [master_of $inst]]
}

proc is_buffer {inst} {
  return [regexp {__(clk)?buf_[0-9]+$} [master_of $inst]]
}

# Cells of one input that the tree builder and repair use
proc is_repeater {inst} {
  return [regexp {__(clk)?(buf|inv|bufbuf|bufinv|invlp)(lp)?_[0-9]+$} [master_of $inst]]
}

proc is_inverter {inst} {
  return [regexp {__(clk)?(inv|bufinv|invlp)(lp)?_[0-9]+$} [master_of $inst]]
}

proc is_flop {inst} {
  return [regexp {__s?e?df[a-z]*_[0-9]+$} [master_of $inst]]
}

# Loads other than antenna diodes
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match *__diode_* [master_of [$iterm getInst]]]} continue
    lappend loads $iterm
  }
  return $loads
}

# Nets of the same polarity below a net, through buffers and inverter pairs,
# the net itself first
proc buffer_tree {net} {
  set nets [list [list $net 0]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    lassign [lindex $nets $index] current parity
    foreach iterm [loads_of $current] {
      set inst [$iterm getInst]
      if {![is_repeater $inst]} continue
      set flip [expr {$parity ^ [is_inverter $inst]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] $flip]
        }
      }
    }
  }
  set result {}
  foreach item $nets {
    if {[lindex $item 1] == 0} {
      lappend result [lindex $item 0]
    }
  }
  return $result
}

# Port or clock gate at the top of a clock net, through buffers and inverters
proc clock_root {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Registers, macros, taps, fill, diodes and the clock tree are never swept,
# whatever they drive.
proc sweepable {inst} {
  set master [master_of $inst]
  if {[[$inst getMaster] isBlock] || [is_sequential $inst] || [$inst isDoNotTouch]} {
    return 0
  }
  if {[regexp {__(tapvpwrvgnd|fill|decap|diode|clk)} $master]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK" || [llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

# ----------------------------------------------------------------------------
# Patch commands
# ----------------------------------------------------------------------------

set eco_new       {}
set eco_registers {}
set eco_roles     {}
set eco_touched   [dict create]
set eco_replaced  [dict create]
set eco_driven    [dict create]

proc touch {net} {
  if {$net ne "NULL" && $net ne ""} {
    dict set ::eco_touched [$net getName] 1
  }
}

proc eco_net {name pin} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the routed database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }

  # An output that drove nothing lost its net in the flow.
  if {[$iterm getNet] eq "NULL"} {
    if {![$iterm isOutputSignal]} {
      error "eco: $name/$pin has no net"
    }
    set net [odb::dbNet_create $::block [$inst getName]_$pin]
    $iterm connect $net
  }
  return [$iterm getNet]
}

proc eco_port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc eco_create {name master} {
  if {[$::block findInst $name] ne "NULL"} {
    error "eco: instance $name exists already"
  }
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  lappend ::eco_new $name
  return $inst
}

proc eco_output {inst pin name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists already"
  }
  [$inst findITerm $pin] connect $net
  return $net
}

proc eco_tie {name value} {
  set inst [eco_create $name sky130_fd_sc_hd__conb_1]
  return [eco_output $inst [expr {$value ? "HI" : "LO"}] ${name}_net]
}

proc eco_connect {inst pin net {role data}} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
  touch $net
  if {$role ne "data"} {
    lappend ::eco_roles [list [$inst getName] $pin $role]
  }
}

# A changed endpoint keeps the buffers that stand in front of it alone, hold
# buffers among them, and their first input takes the new net.
proc eco_reconnect {name pin net} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the routed database"
  }
  set iterm [$inst findITerm $pin]
  while {1} {
    set old [$iterm getNet]
    if {$old eq "NULL"} break
    set driver [driver_of $old]
    if {$driver eq "" || [llength [loads_of $old]] != 1 || [llength [$old getBTerms]] > 0} break
    set buffer [$driver getInst]
    if {![regexp {__(buf|dlygate[a-z0-9]*|dlymetal[a-z0-9]*|clkdlybuf[a-z0-9]*)_[0-9]+$} [master_of $buffer]]} break
    set iterm [$buffer findITerm A]
  }
  touch [$iterm getNet]
  dict set ::eco_replaced [[$iterm getNet] getName] [$net getName]
  dict lappend ::eco_driven [$net getName] [$iterm getInst]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# Every load of a net but scan data inputs and antenna diodes moves to
# another net. Cells of the patch keep what the patch gave them.
proc eco_take_loads {name pin net} {
  set old [eco_net $name $pin]
  set patch_cells [dict create]
  foreach cell $::eco_new {
    dict set patch_cells $cell 1
  }
  set moved 0
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $patch_cells [$inst getName]]} continue
    if {[[$iterm getMTerm] getName] eq "SCD" || [string match *__diode_* [master_of $inst]]} continue
    $iterm disconnect
    $iterm connect $net
    dict lappend ::eco_driven [$net getName] $inst
    incr moved
  }
  if {$moved == 0} {
    error "eco: the net of $name/$pin has no load to move"
  }
  dict set ::eco_replaced [$old getName] [$net getName]
  touch $old
  touch $net
}

proc eco_drive_port {name net} {
  set bterm [$::block findBTerm $name]
  set old [$bterm getNet]
  set driver [driver_of $old]
  if {$driver ne "" && [llength [loads_of $old]] == 0 && [is_buffer [$driver getInst]]} {
    set input [[$driver getInst] findITerm A]
    touch [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    touch $old
    $bterm disconnect
    $bterm connect $net
  }
  touch $net
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

# Decaps went in with the fill, as cells of the core, so they go out with it.
remove_fillers
set fill_removed 0
foreach inst [$block getInsts] {
  if {[regexp {__(decap|fill)_[0-9]+$} [master_of $inst]]} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "eco: $fill_removed decap cells removed with the fill"

# Every existing cell as it stands, to tell later what moved or changed
set status [dict create]
foreach inst [$block getInsts] {
  dict set status [$inst getName] [list [master_of $inst] [$inst getLocation] [$inst getOrient] [$inst getId]]
}

global_route -start_incremental

# Cells that drove nothing before the change, antenna load gates among them,
# stay as they are.
set idle [dict create]
foreach inst [$block getInsts] {
  if {[sweepable $inst]} {
    dict set idle [$inst getName] 1
  }
}

source $::env(ECO_PATCH)
puts "eco: patch made [llength $eco_new] cells, [llength $eco_registers] of them registers"

# ----------------------------------------------------------------------------
# Scan twins of new registers
# ----------------------------------------------------------------------------

set scan_enable [$block findNet scan_en]
set twins {}
foreach inst $eco_registers {
  set name   [$inst getName]
  set master [master_of $inst]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master -> base]} {
    error "eco: register $name is a $master, which has no scan twin"
  }
  set twin [$db findMaster sky130_fd_sc_hd__s$base]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  lappend twins $scan
}
set eco_registers $twins

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------

set swept 0
set dead_diodes 0
set swept_cells [dict create]
set dead_list [open $reports/swept.txt w]
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    if {[sweepable $inst] && ![dict exists $idle [$inst getName]]} {
      lappend dead $inst
    }
  }
  if {[llength $dead] == 0} break
  foreach inst $dead {
    puts $dead_list "[plain [$inst getName]] [master_of $inst]"
    set replacement -
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && [dict exists $eco_replaced [$net getName]]} {
        set replacement [dict get $eco_replaced [$net getName]]
      }
    }
    dict set swept_cells [$inst getName] $replacement
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        foreach other [$net getITerms] {
          if {$other ne $iterm} {
            odb::dbInst_destroy [$other getInst]
            incr dead_diodes
          }
        }
        dict unset ::eco_touched [$net getName]
        odb::dbNet_destroy $net
      } else {
        touch $net
      }
    }
    odb::dbInst_destroy $inst
    incr swept
  }
}
close $dead_list
puts "eco: $swept dead cells swept, with $dead_diodes antenna diodes"

# ----------------------------------------------------------------------------
# Placement of new cells
# ----------------------------------------------------------------------------

set new_insts {}
foreach name $eco_new {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend new_insts $inst
  }
}

# A new register goes where its paths are shortest: to the median, in x and
# in y, of the existing cells and ports that its data input and output reach
# through the change's own gates. Other new registers end a walk.
proc reached_cells {inst} {
  set work {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    switch [[$iterm getMTerm] getName] {
      D - DE {
        lappend work [list $net 0]
      }
      Q - Q_N {
        lappend work [list $net 1]
      }
    }
  }
  set found [dict create]
  set seen  [dict create]
  for {set index 0} {$index < [llength $work]} {incr index} {
    lassign [lindex $work $index] net forward
    set key "[$net getName] $forward"
    if {[dict exists $seen $key]} continue
    dict set seen $key 1
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      dict set found port:[$bterm getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {$forward} {
      set others [loads_of $net]
    } else {
      set others [driver_of $net]
    }
    foreach other $others {
      set cell [$other getInst]
      if {[dict exists $::status [$cell getName]]} {
        dict set found [$cell getName] [center $cell]
        continue
      }
      if {[is_sequential $cell]} continue
      foreach iterm [$cell getITerms] {
        set next [$iterm getNet]
        if {$next ne "NULL" && [$next getSigType] eq "SIGNAL" && [$iterm isOutputSignal] == $forward} {
          lappend work [list $next $forward]
        }
      }
    }
  }
  return $found
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set spot   [dict create]
set anchor [dict create]
foreach inst $new_insts {
  if {![is_sequential $inst]} continue
  set reached [reached_cells $inst]
  if {[dict size $reached] == 0} continue
  set xs {}
  set ys {}
  dict for {name place} $reached {
    lappend xs [lindex $place 0]
    lappend ys [lindex $place 1]
  }
  set place [list [median $xs] [median $ys]]
  dict set spot [$inst getName] $place
  dict set anchor [$inst getName] 1
  puts [format "eco: %s goes to (%.1f, %.1f) um, the median of %d existing cells and ports on its paths" \
    [plain [$inst getName]] [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}] \
    [dict size $reached]]
}

# A new cell that drives existing pins stands among them, so that the path
# that the change lengthens gains a gate and no wire.
foreach inst $new_insts {
  if {[dict exists $anchor [$inst getName]]} continue
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [dict exists $eco_driven [[$iterm getNet] getName]]} {
      lappend loads {*}[dict get $eco_driven [[$iterm getNet] getName]]
    }
  }
  if {[llength $loads] == 0} continue
  set xs 0
  set ys 0
  foreach load $loads {
    lassign [center $load] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  dict set spot [$inst getName] [list [expr {$xs / [llength $loads]}] [expr {$ys / [llength $loads]}]]
  dict set anchor [$inst getName] 1
}

# Each other new cell goes to the mean of the pins that share its nets, new
# cells by their last spot, so that a chain of new cells spreads evenly
# between its ends. Wide nets pull nowhere. A register is pulled by its data
# input alone: the logic in front of it holds the tighter path, as a write
# decode does, and its output has the whole cycle to travel.
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_insts {
    if {[dict exists $anchor [$inst getName]]} continue
    set xs 0
    set ys 0
    set count 0
    set register [is_sequential $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
      if {$register && [[$iterm getMTerm] getName] ne "D"} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $status [$neighbour getName]]} {
          lassign [center $neighbour] x y
        } elseif {[dict exists $spot [$neighbour getName]]} {
          lassign [dict get $spot [$neighbour getName]] x y
        } else {
          continue
        }
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2}]
        set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      dict set spot [$inst getName] [list [expr {$xs / $count}] [expr {$ys / $count}]]
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $spot [$inst getName]]} {
    error "eco: [$inst getName] connects to nothing placed"
  }
  lassign [dict get $spot [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Existing cells stay locked until the final placement, so that only new
# ones move into free sites. Repair legalizes as it goes and would otherwise
# push neighbours aside.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
detailed_placement

set moves {}
foreach inst $new_insts {
  lassign [dict get $spot [$inst getName]] x y
  lappend moves [expr {[distance [list $x $y] [center $inst]] / double($dbu)}]
}
puts [format "eco: %d new cells placed, farthest %.1f um from its spot" [llength $new_insts] \
  [tcl::mathfunc::max 0 {*}$moves]]

# ----------------------------------------------------------------------------
# Clock, reset and scan enable of new registers
# ----------------------------------------------------------------------------

# Leaf nets of a clock tree: nets below the root that reach register clocks
proc clock_leaves {root} {
  set leaves {}
  foreach net [buffer_tree $root] {
    foreach iterm [loads_of $net] {
      if {[is_flop [$iterm getInst]]} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

proc sink_count {net} {
  return [llength [loads_of $net]]
}

# The leaf with the fewest sinks within reach of the register takes it, up to
# the largest cluster that the tree builder made on that root.
proc choose_leaf {root inst} {
  set leaves [clock_leaves $root]
  if {[llength $leaves] == 0} {
    error "eco: clock net [$root getName] has no leaves"
  }
  set cluster 0
  foreach net $leaves {
    set cluster [expr {max($cluster, [sink_count $net])}]
  }
  set here [center $inst]
  foreach reach {60 120 240 480 960} {
    set limit [expr {$reach * $::dbu}]
    set best ""
    foreach net $leaves {
      set driver [driver_of $net]
      if {$driver eq "" || [distance $here [center [$driver getInst]]] > $limit} continue
      set sinks [sink_count $net]
      if {$sinks >= $cluster} continue
      set near [distance $here [center [$driver getInst]]]
      if {$best eq "" || $sinks < [lindex $best 1] || ($sinks == [lindex $best 1] && $near < [lindex $best 2])} {
        set best [list $net $sinks $near]
      }
    }
    if {$best ne ""} {
      return [lindex $best 0]
    }
  }
  error "eco: no leaf of [$root getName] has room for [$inst getName]"
}

# Highest net of the buffered tree above a net that has its polarity,
# through buffers and inverter pairs
proc tree_top {net} {
  set top $net
  set parity 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} break
    set inst [$driver getInst]
    set parity [expr {$parity ^ [is_inverter $inst]}]
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} break
    if {$parity == 0} {
      set top $net
    }
  }
  return $top
}

# The nearest net of a buffered tree
proc nearest_branch {root inst} {
  set here [center $inst]
  set best $root
  set best_distance ""
  foreach net [buffer_tree $root] {
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set far [distance $here [center [$driver getInst]]]
    if {$best_distance eq "" || $far < $best_distance} {
      set best $net
      set best_distance $far
    }
  }
  return $best
}

set leaves [open $reports/clock_leaves.txt w]
foreach entry $eco_roles {
  lassign $entry name pin role
  set inst  [$block findInst $name]
  set iterm [$inst findITerm $pin]
  set root  [$iterm getNet]
  switch $role {
    clock {
      set net [choose_leaf $root $inst]
      set far [expr {[distance [center $inst] [center [[driver_of $net] getInst]]] / double($dbu)}]
      set line [format "%s %s %d sinks before, driver %.1f um away" [plain $name] [plain [$net getName]] \
        [sink_count $net] $far]
      if {[dict exists $spot $name]} {
        append line [format ", register %.1f um from its spot" \
          [expr {[distance [center $inst] [dict get $spot $name]] / double($dbu)}]]
      }
      puts $leaves $line
    }
    reset {
      # The patch names the reset net of one register of the change. A new
      # register far from it takes the nearest branch of the whole tree, as
      # a long wire from that net missed recovery at the register port.
      set net [nearest_branch [tree_top $root] $inst]
    }
    default {
      continue
    }
  }
  $iterm disconnect
  $iterm connect $net
  touch $net
}
close $leaves

foreach inst $eco_registers {
  set iterm [$inst findITerm SCE]
  set net [nearest_branch $scan_enable $inst]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains as the stitching listed them, by plain instance name
set chains [dict create]
set chain_file [open $base_dir/scan_chains.txt r]
while {[gets $chain_file line] >= 0} {
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line eq ""} continue
  lassign $line chain position name
  dict lappend chains $chain $name
}
close $chain_file

set where [dict create]
dict for {chain names} $chains {
  set position 0
  foreach name $names {
    dict set where $name [list $chain $position]
    incr position
  }
}

set flops {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[dict exists $where $name] && [$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}

# A new register goes into the chain ahead of the nearest chain flop of its
# own clock, but never between a synchronizer's two stages.
foreach inst $eco_registers {
  set here [center $inst]
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  set ranked {}
  foreach flop $flops {
    lappend ranked [list [distance $here [center $flop]] $flop]
  }
  set next ""
  foreach item [lsort -integer -index 0 $ranked] {
    set flop [lindex $item 1]
    if {[regexp {\.stage2\$} [plain [$flop getName]]]} continue
    if {[clock_root [[$flop findITerm CLK] getNet]] ne $domain} continue
    set next $flop
    break
  }
  if {$next eq ""} {
    error "eco: no chain flop on the clock of [$inst getName]"
  }

  set scan_data [$next findITerm SCD]
  set previous [$scan_data getNet]
  set output [[$inst findITerm Q] getNet]
  $scan_data disconnect
  $scan_data connect $output
  [$inst findITerm SCD] disconnect
  [$inst findITerm SCD] connect $previous
  touch $previous
  touch $output

  lassign [dict get $where [plain [$next getName]]] chain position
  set names [dict get $chains $chain]
  dict set chains $chain [linsert $names $position [plain [$inst getName]]]
  dict set where [plain [$inst getName]] [list $chain $position]
  set index 0
  foreach name [dict get $chains $chain] {
    dict set where $name [list $chain $index]
    incr index
  }
  lappend flops $inst
  puts "eco: [plain [$inst getName]] stitched into chain $chain at $position, ahead of [plain [$next getName]]"
}

set listing [open $layout_dir/scan_chains.txt w]
puts $listing "# chain position instance"
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach name [dict get $chains $chain] {
    puts $listing "$chain $position $name"
    incr position
  }
}
close $listing

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

# Each repair round names the existing cells that it may change. Every other
# existing cell is held, and a round that changes one fails the stage.

proc existing {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::status $name] && [lindex [dict get $::status $name] 3] == [$inst getId]}]
}

proc write_cells {path} {
  set out [open $path w]
  foreach inst [$::block getInsts] {
    if {![existing $inst]} continue
    lassign [$inst getLocation] x y
    puts $out "[plain [$inst getName]] [master_of $inst] $x $y [$inst getOrient]"
  }
  close $out
}

proc open_round {round cells} {
  set out [open $::reports/round_${round}_open.txt w]
  puts $out "# Existing cells that the $round repair round may change, written by flow/eco.tcl"
  foreach name [lsort [dict keys $cells]] {
    puts $out [plain $name]
  }
  close $out
  write_cells $::reports/round_${round}_before.txt
  puts "eco: $round round may change [dict size $cells] existing cells"
}

proc close_round {round} {
  set files {}
  foreach part {open before after} {
    lappend files $::reports/round_${round}_$part.txt
  }
  lassign $files open before after
  write_cells $after
  set failed [catch {exec python3 scripts/eco_rounds.py --round $round --open $open --before $before \
    --after $after 2>@1} output]
  puts $output
  if {$failed} {
    error "eco: the $round round changed existing cells that it had to leave"
  }
  file delete $before $after
}

# Legalizes the cells that a round added or sized, with every other cell
# locked where it stands
proc legalize_sized {before} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [master_of $inst]} {
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  check_placement
}

# Pins that a timing path passes: data pins of registers, every signal pin
# of other cells
proc path_pins {inst} {
  set pins {}
  set register [is_sequential $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {$register && [[$iterm getMTerm] getName] ni {D DE Q Q_N}} continue
    lappend pins $iterm
  }
  return $pins
}

proc stops_paths {inst} {
  return [expr {[[$inst getMaster] isBlock] || [is_sequential $inst]}]
}

# Existing cells on timing paths through the new cells: the combinational
# fan-in of every new cell's inputs and the fan-out of its outputs, each up
# to the next register, macro or port. New cells start walks of their own.
proc path_cells {} {
  set work {}
  foreach inst [$::block getInsts] {
    if {![existing $inst]} {
      lappend work [list $inst 0] [list $inst 1]
    }
  }
  set cells [dict create]
  set seen  [dict create]
  for {set index 0} {$index < [llength $work]} {incr index} {
    lassign [lindex $work $index] inst forward
    foreach iterm [path_pins $inst] {
      if {[$iterm isOutputSignal] != $forward} continue
      set net [$iterm getNet]
      if {$forward} {
        set others [loads_of $net]
      } else {
        set others [driver_of $net]
      }
      foreach other $others {
        set cell [$other getInst]
        if {![existing $cell] || [stops_paths $cell]} continue
        set key "[$cell getName] $forward"
        if {[dict exists $seen $key]} continue
        dict set seen $key 1
        dict set cells [$cell getName] 1
        lappend work [list $cell $forward]
      }
    }
  }
  return $cells
}

# ----------------------------------------------------------------------------
# Timing of the new logic
# ----------------------------------------------------------------------------

read_liberty $::env(FAST_LIB)
set ::clock_tree_built 1
# The base's margin on the partial-sum loop was kept for ECO 1's clamp, which
# takes it up, so the change is timed against the block's own constraints.
read_sdc -mode func  constraints/func.sdc
read_sdc -mode shift constraints/shift.sdc
foreach mode {func shift} {
  define_scene ${mode}_ss_100C_1v60 -mode $mode -liberty [concat $::env(SLOW_LIB) $::env(SRAM_LIBS)]
  define_scene ${mode}_ff_n40C_1v95 -mode $mode -liberty [concat $::env(FAST_LIB) $::env(SRAM_LIBS)]
}
global_connect
estimate_parasitics -placement

proc report_slack {stage} {
  foreach mode {func shift} {
    foreach corner {ss_100C_1v60 ff_n40C_1v95} {
      set scene [get_scenes ${mode}_${corner}]
      puts [format "eco: %-8s %-22s setup %7.3f ns  hold %7.3f ns" $stage ${mode}_${corner} \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
  }
}
report_slack patched

# Repair may size and buffer the new cells alone, and buffer the nets that
# they share with existing cells. The existing drivers stay as they are:
# ECO 2's read select reads the base's worst path, and sizing its drivers
# for the new loads took 30 resizes and slowed that path by 0.4 ns.
set free [dict create]
foreach inst $new_insts {
  dict set free [$inst getName] 1
}
set free_nets [dict create]
foreach name [dict keys $free] {
  set nets {}
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  dict set free_nets $name $nets
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $free [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set open_nets [dict create]
dict for {name nets} $free_nets {
  foreach net $nets {
    dict set open_nets $net 1
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
foreach name [dict keys $free] {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco: repair may change [dict size $free] cells on [dict size $open_nets] nets"

# Registers that no new or freed cell reaches are taken out of the repair,
# since repair works from the worst end and would stop at a held path. The
# reached registers are found forward through the logic from the free cells.
set reached [dict create]
set front [dict keys $free]
set seen [dict create]
while {[llength $front] > 0} {
  set next {}
  foreach name $front {
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [loads_of [$iterm getNet]] {
        set target [$load getInst]
        if {[is_sequential $target] || [[$target getMaster] isBlock]} {
          dict set reached [$target getName] 1
        } else {
          lappend next [$target getName]
        }
      }
    }
  }
  set front $next
}
set unreached {}
foreach cell [get_cells *] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst ne "NULL" && [is_sequential $inst] && ![dict exists $reached [$inst getName]]} {
    lappend unreached $cell
  }
}
foreach mode {func shift} {
  set_mode $mode
  set_false_path -to $unreached
}
puts "eco: repair looks at [dict size $reached] registers and macros, [llength $unreached] registers left out"

# The added logic sits beside the pins that it drives, so the margin is the
# one of the global-route round. Routed timing is checked again below.
# A revision with ECO_REBUILD off keeps the gates of its added logic: repair
# sizes and buffers them but rebuilds no cone and copies no gate.
set setup_moves {}
if {$::env(ECO_REBUILD) eq "off"} {
  set setup_moves {-skip_pin_swap -skip_gate_cloning}
}
open_round placement [dict create]
repair_design -slew_margin 30 -cap_margin 20 -max_wire_length 600
repair_timing -setup -setup_margin 0.3 {*}$setup_moves
repair_timing -hold -hold_margin 0.05
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# A cell that repair made may carry the name of one that the sweep or repair
# took out, and is renamed, so that a name always means the same cell.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name] && [lindex [dict get $status $name] 3] != [$inst getId]} {
    $inst rename ${name}_$::env(ECO_REVISION)
    incr renamed
  }
}
puts "eco: $renamed new cells renamed off old names"

detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement
close_round placement
report_slack repaired

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

global_connect

# Nets of new, resized or moved cells lose their wires, with those that the
# patch touched.
set added   0
set resized 0
set moved   0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $status $name]} {
    incr added
  } else {
    lassign [dict get $status $name] master location orient
    if {$master ne [master_of $inst]} {
      incr resized
    } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      incr moved
    } else {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
puts "eco: $added cells added, $resized resized, $moved moved"

# A free cell that repair took out leaves its nets changed too.
dict for {name nets} $free_nets {
  if {[$block findInst $name] eq "NULL"} {
    foreach net $nets {
      dict set eco_touched $net 1
    }
  }
}

set rerouted 0
foreach name [dict keys $eco_touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: wires of $rerouted touched nets removed"

global_route -end_incremental

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# Global routes show the detours and slews that the placement estimate
# missed. Repair takes one more round on them, with the same cells free and
# the same registers left out, before the detailed route.
estimate_parasitics -global_routing
report_slack routed

# Cells that repair may touch, with their nets
set open_cells [dict create]
set held_names [dict create]
foreach inst $held {
  dict set held_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {[dict exists $held_names [$inst getName]] || [$inst isDoNotTouch]} continue
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  dict set open_cells [$inst getName] [list [master_of $inst] [$inst getLocation] [$inst getId] $nets]
}

global_route -start_incremental
foreach inst $held {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && ![dict exists $free $name]} {
    $inst setPlacementStatus LOCKED
  }
}
open_round global [dict create]
repair_design -slew_margin 30 -cap_margin 20 -max_wire_length 600
repair_timing -setup -setup_margin 0.3 {*}$setup_moves
repair_timing -hold -hold_margin 0.05
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement
close_round global

# Nets of cells that this round added, changed or took out lose their wires.
set rewire [dict create]
set changed 0
dict for {name entry} $open_cells {
  lassign $entry master location id nets
  set inst [$block findInst $name]
  if {$inst ne "NULL" && $id == [$inst getId] && $master eq [master_of $inst] && $location eq [$inst getLocation]} continue
  incr changed
  foreach net $nets {
    dict set rewire $net 1
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $open_cells $name] || [dict exists $held_names $name] || [$inst isDoNotTouch]} continue
  if {[dict exists $status $name] && [lindex [dict get $status $name] 3] == [$inst getId]} continue
  if {[dict exists $status $name]} {
    $inst rename ${name}_$::env(ECO_REVISION)
  }
  incr changed
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set rewire [[$iterm getNet] getName] 1
    }
  }
}
foreach name [dict keys $rewire] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
report_slack final
puts "eco: second round changed $changed cells"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $layout_dir/reports/route/route_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Setup on extracted wires
# ----------------------------------------------------------------------------

# The global-route estimate can still fall short of the routed delay on the
# long nets of the change. Where extracted wires show a miss at ss, repair
# sizes the cells of the failing paths alone, those cells are legalized with
# all others locked, and their nets are routed again.
# The rounds above time only the registers that the change reached when it
# was patched in. Buffers that repair puts on nets shared with existing cells
# carry the change further, so the routed check times every register.
foreach mode {func shift} {
  set_mode $mode
  unset_path_exceptions -to $unreached
}
set_mode func
extract_parasitics -ext_model_file $::env(RCX_RULES_MAX) -for_timing
report_slack routed
set routed_setup [worst_slack -max -scene [get_scenes func_ss_100C_1v60]]
# A new load can also push an existing driver over the slew limit on its
# routed wire, which only extraction shows.
report_check_types -max_slew -violators > $reports/slew_routed.rpt
set slew_file [open $reports/slew_routed.rpt]
set slew_misses [regexp -all {VIOLATED} [read $slew_file]]
close $slew_file
puts "eco: routed wires give $slew_misses slew misses"

# The stage's own extraction read up to 50 ps better than the routed timing
# after fill, so repair aims 0.15 ns inside the period. Cells held for the
# earlier rounds stay held for the slew repair. Setup repair may then size
# the existing cells on paths through the new ones, and every other existing
# cell stays held and locked.
if {$routed_setup < 0.15 || $slew_misses > 0} {
  set open [path_cells]
  open_round routed $open
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [master_of $inst] [$inst getLocation] [$inst getOrient]]
  }
  global_route -start_incremental
  foreach inst $held {
    $inst setDoNotTouch 1
  }

  # Existing cells stay locked too, since repair legalizes its buffers as it
  # goes and pushed a held neighbour aside by one site.
  foreach inst [$block getInsts] {
    if {[existing $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  repair_design -slew_margin 10 -cap_margin 10
  foreach inst $held {
    if {[dict exists $open [$inst getName]]} {
      $inst setDoNotTouch 0
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
    }
  }

  # Repair makes no cell moves of its own, but it legalizes a cell that it
  # sized and took one 33 um where the room beside it ran out. A sized cell
  # that ends farther than the frozen table's reach from its place gets its
  # size and place back and is held from then on, and repair takes another
  # pass.
  set reach [expr {round($::env(ECO_REACH) * $dbu)}]
  set kept {}
  for {set pass 1} {$pass <= 3} {incr pass} {
    foreach inst [$block getInsts] {
      if {![existing $inst] || [$inst getPlacementStatus] ni {PLACED LOCKED}} continue
      if {[dict exists $open [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setPlacementStatus PLACED
      } else {
        $inst setPlacementStatus LOCKED
      }
    }
    if {$routed_setup < 0.15} {
      repair_timing -setup -setup_margin 0.15 -few_cells -skip_cell_moves
    }
    legalize_sized $before
    set far {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $before $name]} continue
      lassign [dict get $before $name] master location
      if {$master eq [master_of $inst]} continue
      lassign $location x y
      lassign [$inst getLocation] new_x new_y
      if {abs($new_x - $x) + abs($new_y - $y) > $reach} {
        lappend far $inst
      }
    }
    if {[llength $far] == 0} break
    foreach inst $far {
      lassign [dict get $before [$inst getName]] master location orient
      $inst swapMaster [$db findMaster $master]
      $inst setOrient $orient
      $inst setLocation {*}$location
      $inst setDoNotTouch 1
      lappend kept $inst
    }
    legalize_sized $before
    puts "eco: routed pass $pass gave [llength $far] sized cells their size and place back"
  }
  foreach inst [concat $held $kept] {
    $inst setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  set touched $kept
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [master_of $inst]} {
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
  detailed_route -output_drc $layout_dir/reports/route/route_drc.rpt -verbose 1
  close_round routed
  puts "eco: routed setup [format %.3f $routed_setup] ns, [llength $touched] cells sized or added on failing paths"
}

# Rerouted long nets can break antenna rules again.
open_round antenna [dict create]
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $reports/antenna_$round.rpt]
  puts "eco: antenna round $round, $violations violations"
  if {$violations == 0} break
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
  detailed_route -output_drc $layout_dir/reports/route/route_drc.rpt -verbose 1
}
close_round antenna

# ----------------------------------------------------------------------------
# Change record
# ----------------------------------------------------------------------------

# Every cell that the change added, removed, resized or moved against the
# database before it, for the frozen table and the change count.
proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

set record [open $reports/changes.txt w]
puts $record "# Cells that the $::env(ECO_REVISION) change added, removed, resized or moved, written by flow/eco.tcl"
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name [$inst getId]
  if {[dict exists $status $name] && [lindex [dict get $status $name] 3] == [$inst getId]} {
    lassign [dict get $status $name] master location orient
    lassign $location x y
    lassign [$inst getLocation] new_x new_y
    set places "[microns $x] [microns $y] [microns $new_x] [microns $new_y]"
    if {$master ne [master_of $inst]} {
      puts $record "resized [plain $name] $master [master_of $inst] $places"
    } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      puts $record "moved [plain $name] $master $places"
    }
    continue
  }
  lassign [center $inst] x y
  if {[is_flop $inst]} {
    puts $record "flop [plain $name] [master_of $inst] [microns $x] [microns $y] [plain [[[$inst findITerm CLK] getNet] getName]]"
  } else {
    puts $record "added [plain $name] [master_of $inst] [microns $x] [microns $y]"
  }
}
dict for {name entry} $status {
  if {[dict exists $present $name] && [dict get $present $name] == [lindex $entry 3]} continue
  if {[dict exists $swept_cells $name]} {
    puts $record "removed [plain $name] [lindex $entry 0] patch [plain [dict get $swept_cells $name]]"
    continue
  }

  # A cell that repair took out left its output net to the cell that took its
  # place, or to the driver of the buffer that it was.
  set replacement -
  set nets {}
  if {[dict exists $free_nets $name]} {
    set nets [dict get $free_nets $name]
  } elseif {[dict exists $open_cells $name]} {
    set nets [lindex [dict get $open_cells $name] 3]
  }
  foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    set driver [driver_of $net]
    if {$driver ne "" && ![dict exists $status [[$driver getInst] getName]]} {
      set replacement [[$driver getInst] getName]
      break
    }
  }
  puts $record "removed [plain $name] [lindex $entry 0] repair [plain $replacement]"
}
close $record

save_stage 7_route
