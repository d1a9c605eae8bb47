# ----------------------------------------------------------------------------
# cts_base.tcl : clock tree step of base and the ECO revisions
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# A macro sink would get a tree of its own, balanced apart from the flops.
# Each SRAM's port 0 clock pin leaves the net for the tree and joins the leaf
# of its own read register afterwards. Port 1 is never selected and carries
# no timed path, so its clock pins stay on the net and the tree builder gives
# them a macro tree of their own, away from the flops' leaves.
set block [ord::get_db_block]
set sram_clocks {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set wrapper [regsub {\.u_macro$} [string map {\\ ""} [$macro getName]] ""]
  set pin [$macro findITerm clk0]
  lappend sram_clocks $pin $wrapper
  $pin disconnect
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The skew bound keeps the tree builder from spending skew on timing. At
# 0.40 ns the builder pads less and inserts 1.1 ns less at ss, but its leaves
# then broke sign-off's clock slew limit of 150 ps at tt, also when aimed at
# 150 ps at ss (run 007).
clock_tree_synthesis {*}$cts_options

proc size_up {inst} {
  set master [[$inst getMaster] getName]
  set strong [regsub {_[0-9]+$} $master _16]
  if {$strong ne $master && [[ord::get_db] findMaster $strong] ne "NULL"} {
    replace_cell $inst $strong
  }
}

# The clk_reg tree drives the register port alone, 144 sinks in one corner,
# and the builder's clustering may leave weak inverters at its top levels.
# Its drivers take the largest size of their kind, so that its insertion
# does not hang on that clustering.
foreach inst [$block getInsts] {
  if {[string match clkbuf_*_clk_reg [$inst getName]]} {
    size_up $inst
  }
}

set registers [dict create]
foreach inst [$block getInsts] {
  set path [string map {\\ ""} [$inst getName]]
  if {[regexp {^(.*)\.rdata_q\[0\]} $path -> wrapper]} {
    dict set registers $wrapper $inst
  }
}
foreach {pin wrapper} $sram_clocks {
  if {![dict exists $registers $wrapper]} {
    error "cts: no rdata_q\[0\] in $wrapper"
  }
  set leaf [[[dict get $registers $wrapper] findITerm CLK] getNet]
  $pin connect $leaf
  puts "cts: [[$pin getInst] getName] clocked from [$leaf getName]"
}

# The SRAM clock pin loads its leaf beyond what the builder sized it for, and
# the leaf's flops then saw up to 163 ps of clock slew at tt. Each such leaf's
# driver takes the largest size of its kind.
foreach {pin wrapper} $sram_clocks {
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      size_up [$iterm getInst]
    }
  }
}
