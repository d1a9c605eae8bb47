# ----------------------------------------------------------------------------
# read_registers.tcl : read register bits in front of their SRAM pins
# ----------------------------------------------------------------------------

# dout0 allows 27.56 fF, about 100 um of route with the register's pin. Each
# rdata_q bit, with the cell that loads it, is fixed in one of the first rows
# beyond the halo, in line with its own dout0 pin, so the read net stays a
# few tens of um long. The read nets are kept from repair, whose buffers
# could not stand in the fence.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set site_w [expr {round(0.46 * $dbu)}]
set row_h  [expr {round(2.72 * $dbu)}]
set halo   [expr {round($plan(halo) * $dbu)}]
lassign $plan(core) core_x0 core_y0
set core_x0 [expr {round($core_x0 * $dbu)}]
set core_y0 [expr {round($core_y0 * $dbu)}]

# Cells already fixed in the rows, as {x0 x1} spans per row bottom.
set taken [dict create]
proc take {y x0 x1} {
  dict lappend ::taken $y [list $x0 $x1]
}
proc free_at {y x0 x1} {
  if {![dict exists $::taken $y]} {
    return 1
  }
  foreach span [dict get $::taken $y] {
    lassign $span a b
    if {$x0 < $b && $x1 > $a} {
      return 0
    }
  }
  return 1
}

set bits [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    take [$box yMin] [$box xMin] [$box xMax]
  }
  set path [string map {\\ ""} [$inst getName]]
  if {[regexp {^(.*)\.rdata_q\[([0-9]+)\]} $path -> wrapper bit]} {
    dict set bits $wrapper $bit $inst
  }
}

set placed 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set wrapper [regsub {\.u_macro$} [string map {\\ ""} [$macro getName]] ""]
  set box     [$macro getBBox]
  set below   [expr {[$macro getOrient] in {R0 MY}}]

  foreach iterm [$macro getITerms] {
    if {![regexp {^dout0\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
    if {![dict exists $bits $wrapper $bit]} {
      error "read_registers: no rdata_q\[$bit\] in $wrapper"
    }
    set flop [dict get $bits $wrapper $bit]
    [$iterm getNet] setDoNotTouch 1

    # The register's data comes through a hold mux that only it reads, or
    # straight from the SRAM pin where a clock gate holds the register.
    set cells [list $flop]
    set data [[$flop findITerm D] getNet]
    foreach term [$data getITerms] {
      set driver [$term getInst]
      if {[$term isOutputSignal] && $driver ne $flop && ![[$driver getMaster] isBlock]
          && [llength [$data getITerms]] == 2} {
        set cells [list $driver $flop]
      }
    }
    set width 0
    foreach cell $cells {
      incr width [[$cell getMaster] getWidth]
    }
    set pin    [$iterm getBBox]
    set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]

    # Rows beyond the halo, one of four by bit, so that neighbours fit.
    set depth [expr {$bit % 4}]
    if {$below} {
      set edge [expr {[$box yMin] - $halo}]
      set y [expr {$core_y0 + (($edge - $core_y0) / $row_h - 1 - $depth) * $row_h}]
    } else {
      set edge [expr {[$box yMax] + $halo}]
      set y [expr {$core_y0 + (($edge - $core_y0 + $row_h - 1) / $row_h + $depth) * $row_h}]
    }
    set x [expr {$core_x0 + round(($centre - $width / 2.0 - $core_x0) / double($site_w)) * $site_w}]
    for {set step 0} {![free_at $y $x [expr {$x + $width}]]} {incr step} {
      set x [expr {$x + ($step % 2 ? 1 : -1) * $step * $site_w}]
    }

    set row    [expr {($y - $core_y0) / $row_h}]
    set orient [expr {$row % 2 ? "MX" : "R0"}]
    take $y $x [expr {$x + $width}]
    foreach cell $cells {
      $cell setOrient $orient
      $cell setLocation $x $y
      $cell setPlacementStatus FIRM
      incr x [[$cell getMaster] getWidth]
    }
    incr placed
  }
}
puts "read_registers: $placed bits fixed beside their SRAM pins"
