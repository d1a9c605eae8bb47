# ----------------------------------------------------------------------------
# eco_room.tcl : clock leaves and ECO sites of the routed layout
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_stage 8_final

set reports $layout_dir/reports/eco_room
file mkdir $reports

# ----------------------------------------------------------------------------
# Typical corner
# ----------------------------------------------------------------------------

# Sign-off judges clock-pin slew at the typical corner, so the leaves are
# timed there, with nominal extracted RC.
read_liberty $::env(TYPICAL_LIB)
set_mode func
define_scene tt_025C_1v80 -mode func -liberty [concat $::env(TYPICAL_LIB) $::env(SRAM_LIBS)]
set ::clock_tree_built 1
read_sdc -mode func constraints/func.sdc
layout_settings
extract_parasitics -ext_model_file $::env(RCX_RULES_NOM) -for_timing

write_eco_sites $layout_dir/eco_sites.txt

# ----------------------------------------------------------------------------
# Leaf nets
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock of a leaf, and whether a clock gate lies between it and the root
proc leaf_source {net} {
  set gated 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      if {[llength $bterms] == 0} {
        return [list none $gated]
      }
      return [list [[lindex $bterms 0] getName] $gated]
    }
    set inst [$driver getInst]
    if {[regexp {sdlclkp|dlclkp} [[$inst getMaster] getName]]} {
      set gated 1
      set input [$inst findITerm CLK]
    } else {
      set input ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set input $iterm
          break
        }
      }
    }
    if {$input eq ""} {
      return [list none $gated]
    }
    set net [$input getNet]
  }
}

set leaves [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {__s?df} [$master getName]]} continue
  set clock [$inst findITerm CLK]
  set net [$clock getNet]
  if {$net ne "NULL"} {
    dict lappend leaves [$net getName] $clock
  }
}

set out [open $reports/leaves.txt w]
puts $out "# net clock gated driver_x_um driver_y_um sinks worst_slew_ns"
dict for {name clocks} $leaves {
  set net [$block findNet $name]
  lassign [leaf_source $net] source gated
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} continue
  lassign [[$driver getInst] getLocation] x y
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  set sinks [expr {[llength [$net getITerms]] - 1}]
  puts $out [format "%s %s %d %.2f %.2f %d %.4f" $name $source $gated \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $sinks $worst]
}
close $out
puts "eco_room: [dict size $leaves] leaf nets written"
