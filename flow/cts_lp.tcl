# ----------------------------------------------------------------------------
# cts_lp.tcl : clock tree step of the low-power revision
# ----------------------------------------------------------------------------

# Clock trees. Left to choose, the builder roots clk_core in a buf_2, which
# takes 0.62 ns at ss to drive the trunk from the port's 0.62 ns slew.
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16

# ----------------------------------------------------------------------------
# SRAM clock leaves
# ----------------------------------------------------------------------------

# Rows stop 30 um short of each macro, so the tree's leaf for a clk0 pin is
# a size 2 buffer or inverter some 40 um off, and the pin sees 0.09 to 0.12
# ns at tt, over its 0.08 ns. The leaf is moved to the nearest row by the pin
# and made a size 8 clock cell, so it keeps its place in the balanced tree.
# An inverter leaf passes on the slew at its input, so the stages that feed
# only this leaf become size 4 clock cells too. A leaf that drives other pins
# as well gets a clkbuf_8 inserted instead. set_dont_touch keeps repair from
# sizing them back.
set block   [ord::get_db_block]
set db      [ord::get_db]
set dbu     [$block getDbUnitsPerMicron]
set outside [expr {2 * $dbu}]

set sram_leaves {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set clock_pin [$macro findITerm clk0]
  set pin_box   [$clock_pin getBBox]
  set outline   [$macro getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # Just outside the macro edge nearest the pin
  set edges [list \
    [list [expr {$x - [$outline xMin]}] [expr {[$outline xMin] - $outside}] $y] \
    [list [expr {[$outline xMax] - $x}] [expr {[$outline xMax] + $outside}] $y] \
    [list [expr {$y - [$outline yMin]}] $x [expr {[$outline yMin] - $outside}]] \
    [list [expr {[$outline yMax] - $y}] $x [expr {[$outline yMax] + $outside}]]]
  lassign [lindex [lsort -real -index 0 $edges] 0] -> leaf_x leaf_y

  set driver ""
  set loads  0
  foreach term [[$clock_pin getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } else {
      incr loads
    }
  }
  if {$driver eq ""} {
    error "cts_lp: clk0 of [$macro getName] has no driver"
  }

  if {$loads == 1} {
    set master   [[$driver getMaster] getName]
    set repeater 1
    if {[regexp {__(clk)?buf_[0-9]+$} $master]} {
      $driver swapMaster [$db findMaster sky130_fd_sc_hd__clkbuf_8]
    } elseif {[regexp {__(clk)?inv_[0-9]+$} $master]} {
      $driver swapMaster [$db findMaster sky130_fd_sc_hd__clkinv_8]
    } else {
      set repeater 0
    }
    $driver setLocation [expr {round($leaf_x)}] [expr {round($leaf_y)}]
    $driver setPlacementStatus PLACED
    lappend sram_leaves [get_cells [$driver getName]]

    # Stages that feed only this leaf now drive the wire to it. A gate that
    # drives the pin itself is only moved, and its enable logic left alone.
    set stage $driver
    while {$repeater} {
      set input [lindex [lmap term [$stage getITerms] {
        expr {[$term isInputSignal] ? $term : [continue]}
      }] 0]
      set feed [$input getNet]
      set drivers [lmap term [$feed getITerms] {expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}]
      if {[llength $drivers] != 1 || [llength [$feed getITerms]] != 2} break
      set stage  [lindex $drivers 0]
      set master [[$stage getMaster] getName]
      if {[regexp {__(clk)?buf_[0-9]+$} $master]} {
        $stage swapMaster [$db findMaster sky130_fd_sc_hd__clkbuf_4]
      } elseif {[regexp {__(clk)?inv_[0-9]+$} $master]} {
        $stage swapMaster [$db findMaster sky130_fd_sc_hd__clkinv_4]
      } else {
        break
      }
      lappend sram_leaves [get_cells [$stage getName]]
    }
  } else {
    set load [get_pins -of_objects [get_cells [$macro getName]] -filter "lib_pin_name == clk0"]
    lappend sram_leaves [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins $load \
      -buffer_name sram_clock_leaf -location [list [expr {double($leaf_x) / $dbu}] [expr {double($leaf_y) / $dbu}]]]
  }
}
if {[llength $sram_leaves] < 11} {
  error "cts_lp: [llength $sram_leaves] SRAM clock leaves, at least 11 expected"
}
set_dont_touch $sram_leaves
detailed_placement
