# ----------------------------------------------------------------------------
# setup.tcl : views and stage files of every layout step
# ----------------------------------------------------------------------------

set layout_dir   $::env(LAYOUT_DIR)
set platform_dir $::env(PLATFORM_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}

read_liberty $::env(SLOW_LIB)
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Stage files
# ----------------------------------------------------------------------------

proc load_stage {name} {
  read_db $::layout_dir/$name.odb
}

# Each stage leaves an .odb for the next one and a DEF for the open tools.
proc save_stage {name} {
  write_db  $::layout_dir/$name.odb
  write_def $::layout_dir/$name.def
}

# ----------------------------------------------------------------------------
# Unit fences
# ----------------------------------------------------------------------------

# Fences the cells whose instance paths begin with one of the prefixes of
# each {name boxes prefixes} entry, and returns the new regions.
proc fence_units {entries} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  set paths {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} continue
    lappend paths [string map {\\ ""} [$inst getName]] $inst
  }

  set regions {}
  foreach entry $entries {
    lassign $entry name boxes prefixes
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    }
    set group [odb::dbGroup_create $region $name]

    set members 0
    foreach {path inst} $paths {
      foreach prefix $prefixes {
        if {[string equal -length [string length $prefix] $prefix $path]} {
          $group addInst $inst
          incr members
          break
        }
      }
    }
    if {$members == 0} {
      error "fence_units: $name holds no instance ($prefixes)"
    }
    puts "fence: $name, $members instances"
    lappend regions $region
  }
  return $regions
}

proc release_fences {regions} {
  foreach region $regions {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}

# ----------------------------------------------------------------------------
# Layout settings
# ----------------------------------------------------------------------------

# Wire values of the kit's platform, signal layers and barred cells.
proc layout_settings {} {
  source $::platform_dir/setRC.tcl
  set_routing_layers -signal met1-met4 -clock met3-met4
  set_dont_use {
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edfxtp_*
    sky130_fd_sc_hd__edfxbp_*
  }
}

# ----------------------------------------------------------------------------
# ECO sites
# ----------------------------------------------------------------------------

# Room for the two ECOs: the add loop of each partial-sum pipeline (the sum
# registers and their fan-in back to the first register or SRAM output) and
# the capture unit's blanking logic (the blank flag register and its fan-out
# up to the next registers).
# Each entry gives the site's kind, its register prefix and the free sites
# kept beside each cell around it. The capture unit sits among the front-end
# input buffers and group A's engine 0 at the west edge and needs the widest
# padding, four sites since the engines took their second epoch dump slots.
set eco_sites {
  pipeline_a {loop   u_partial_sum.u_pipeline_a.ps_wdata_ 1}
  pipeline_b {loop   u_partial_sum.u_pipeline_b.ps_wdata_ 1}
  capture    {fanout u_capture.fe_blank_q                4}
}
set eco_window 50.0
set eco_bin    10.0

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [regexp {__(s?df|s?dl|dlx|sdlclkp|dlclkp|conb)} [$master getName]]
}

# Combinational fan-in of a pin, up to registers, SRAM outputs and ports
proc fan_in_cells {iterm seen_name} {
  upvar 1 $seen_name seen
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    if {[info exists seen([$inst getName])] || [is_register $inst]} continue
    set seen([$inst getName]) $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        fan_in_cells $input seen
      }
    }
  }
}

# Combinational fan-out of a pin, up to registers, SRAM inputs and ports
proc fan_out_cells {iterm seen_name} {
  upvar 1 $seen_name seen
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[info exists seen([$inst getName])] || [is_register $inst]} continue
    set seen([$inst getName]) $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        fan_out_cells $output seen
      }
    }
  }
}

# Cells of each ECO site, as a dict of site name to instances
proc eco_site_cells {} {
  set block [ord::get_db_block]
  set sites [dict create]
  foreach {site entry} $::eco_sites {
    lassign $entry kind prefix
    array unset seen
    foreach inst [$block getInsts] {
      set name [plain_name $inst]
      if {[string first $prefix $name] != 0} continue
      set seen([$inst getName]) $inst
      if {$kind eq "loop"} {
        fan_in_cells [$inst findITerm D] seen
      } else {
        fan_out_cells [$inst findITerm Q] seen
      }
    }
    if {[array size seen] == 0} {
      error "eco_site_cells: no cell of $site"
    }
    dict set sites $site [lmap {key inst} [array get seen] {set inst}]
  }
  return $sites
}

# Keeps placement density low around the ECO sites: every movable cell in a
# bin within the window of a site cell gets one free site on each side, so
# that legalization spreads that area and later buffers cannot refill it.
proc pad_eco_sites {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set bin   [expr {int($::eco_bin * $dbu)}]
  set reach [expr {int($::eco_window / $::eco_bin)}]
  array set region {}
  dict for {site cells} [eco_site_cells] {
    set pad [lindex [dict get $::eco_sites $site] 2]
    foreach inst $cells {
      lassign [$inst getLocation] x y
      set column [expr {$x / $bin}]
      set row    [expr {$y / $bin}]
      for {set r [expr {$row - $reach}]} {$r <= $row + $reach} {incr r} {
        for {set c [expr {$column - $reach}]} {$c <= $column + $reach} {incr c} {
          if {![info exists region($r,$c)] || $region($r,$c) < $pad} {
            set region($r,$c) $pad
          }
        }
      }
    }
  }
  set padded [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    set key [expr {$y / $bin}],[expr {$x / $bin}]
    if {[info exists region($key)]} {
      dict lappend padded $region($key) [$inst getName]
    }
  }
  dict for {pad names} $padded {
    set_placement_padding -instances [get_cells $names] -left $pad -right $pad
    puts "pad_eco_sites: [llength $names] cells padded by $pad sites"
  }
}

# Site cells by name, for the density check
proc write_eco_sites {path} {
  set out [open $path w]
  dict for {site cells} [eco_site_cells] {
    foreach inst $cells {
      puts $out "$site [plain_name $inst]"
    }
  }
  close $out
}
