.. ----------------------------------------------------------------------------
.. 018-clock-tree-lp.rst : clock tree settings for the low-power revision
.. ----------------------------------------------------------------------------

Run 018: clock tree of the low-power revision
=============================================

The low-power revision lp keeps the base's outline, pins, SRAMs and
constraints, and adds several hundred clock gates (361 in the netlist placed
here), up to three deep. Each SRAM's clk0 is driven by a gate of its own in
the wrapper, and clk1 is tied off. Its tree is held to 3.5 ns of clk_core insertion at ss over flops
and SRAM clock pins, 0.48 ns of skew, 0.08 ns of slew at the SRAM clock pins
at tt, and the sign-off limit of 150 ps of clock-pin slew at tt on every
flop, with less clock power than the base.

The tree step of ``flow/cts.tcl`` was run again, once per setting, on two
stitched placements: the base's (stage 5_stitch, flow of commit e3d8ef8)
and one of the lp netlist, laid out by ``make stitch`` in a build folder of
its own. The router ran at four threads. A script outside the repository
loaded the stage, read the modes and corners as the flow does, built the
trees, and reported before timing repair. The skew check then timed the
written DEF at ss, tt and ff on placement estimates, with the lp limits
above. The SRAM clk0 pins stayed on the clock net as sinks of the tree
builder. On the base netlist, clk1 was taken off the net in every try
except A and B0, to stand in for lp.

1 Settings
==========

The following table lists the tries on the base placement. A is the base's
tree step as committed, with its 0.15 ns skew bound and the clk0 pins
joined to leaves after the tree.

============  =========================================================================
Try           Setting
============  =========================================================================
A             base step: skew bound 0.15 ns, clk0 pins off the net for the tree
B0            ``clock_tree_synthesis`` with no option, clk0 and clk1 on the net
C             B0, clk1 tied off
D             C with ``set_max_transition -clock_path 0.140`` on both modes
E_before      C with a clkbuf_4 inserted at each clk0 pin before the tree
E_after       C with a clkbuf_4 inserted at each clk0 pin after the tree
F1            E_after with ``set_max_transition -clock_path 0.195``
G             ``-buf_list`` of clkbuf_4/8/16 and clkinv_4/8/16, clkbuf_8 at clk0
H             ``-sink_clustering_size 24 -sink_clustering_max_diameter 80``, clkbuf_8 at clk0
LP_base       C with a clkbuf_8 inserted at each clk0 pin after the tree
FINAL_base    ``flow/cts_lp.tcl``: C, then each clk0 leaf moved to the pin, made clkbuf_8
============  =========================================================================

The tries on the lp placement follow.

============  =========================================================================
Try           Setting
============  =========================================================================
lpA           base skew bound 0.15 ns, no SRAM step
LP_lp         plain tree, clkbuf_8 inserted at each clk0 pin after the tree
LP_lp_before  the same buffers inserted before the tree
L1            LP_lp_before with the clusters of H
LP_move       plain tree, each clk0 leaf moved to the pin, kept at size 2
LP_move2      LP_move with the leaf made clkinv_8
LP_move3      ``flow/cts_lp.tcl``: LP_move2 with the inv_1 that feeds it made clkinv_4
============  =========================================================================

2 Figures
=========

The following table gives the skew check's figures. Insertion is the latest
arrival over flops and SRAM clock pins, counted from the edge at the port
with 0.15 ns of input slew and no derate. Skew is taken over the same pins.
Flop slew is the worst transition at a flop clock pin at tt, with the count
over 150 ps where there are any.

============  ==========  ==========  ==========  ===============  ===============
Try           Insertion   Skew ss     Skew ff     Flop slew tt     SRAM slew tt
              ss, ns      ns          ns          ns               ns
============  ==========  ==========  ==========  ===============  ===============
A             4.795       0.309       0.184       0.165, 22 over   0.150 to 0.220
B0            3.447       0.241       0.126       0.110            0.054 to 0.107
C             3.108       0.240       0.113       0.109            0.100 to 0.119
D             5.184       0.730       0.256       0.074            0.050 to 0.067
E_before      3.418       0.290       0.145       0.112            0.072 to 0.078
E_after       3.191       0.323       0.133       0.109            0.071 to 0.075
F1            4.826       0.608       0.221       0.103            0.071 to 0.076
G             3.872       0.470       0.202       0.110            0.054 to 0.056
H             3.211       0.466       0.187       0.109            0.054 to 0.056
LP_base       3.177       0.310       0.129       0.109            0.054 to 0.056
FINAL_base    3.108       0.240       0.113       0.109            0.055 to 0.058
lpA           4.230       0.351       0.150       0.133            0.132 to 0.147
LP_lp         3.558       0.417       0.168       0.112            0.054 to 0.056
LP_lp_before  3.551       0.326       0.155       0.111            0.055 to 0.056
L1            3.775       0.533       0.251       0.108            0.055 to 0.056
LP_move       3.390       0.249       0.107       0.112            0.092 to 0.102
LP_move2      3.458       0.317       0.125       0.112            0.087 to 0.102
LP_move3      3.374       0.233       0.109       0.112            0.043 to 0.055
============  ==========  ==========  ==========  ===============  ===============

The next table gives the cost of each tree on clk_core. Buffers counts the
buffers and inverters from the port to the sinks, with their cell area.
Wire is the half-perimeter sum over the clock nets. Clock power is the
clock group of ``report_power`` at tt, with the clocks toggling on every
cycle through every gate and the data at the default activity of 0.1 per
cycle. Slack is the worst func setup and hold slack at ss before repair.

============  =======  ==========  =======  ==========  =========  ================
Try           Buffers  Area, um2   Levels   Wire, mm    Clock, mW  Setup / hold, ns
============  =======  ==========  =======  ==========  =========  ================
A             2,333    35,119      15-20    241.0       25.5       -0.087 / -0.054
B0            2,039    29,412      11-15    228.6       23.9       -0.006 / +0.109
C             2,543    27,737      10-14    230.7       22.0       -0.073 / +0.139
D             4,378    73,292      17-26    287.3       49.6       -0.273 / -0.083
E_before      2,354    28,464      11-16    230.5       23.3       -0.044 / +0.067
E_after       2,554    27,819      10-14    230.7       22.1       -0.073 / +0.139
F1            2,348    38,466      12-18    233.4       30.0       -0.140 / -0.022
G             2,310    29,169      9-11     213.4       22.6       -0.167 / +0.069
H             3,539    27,853      8-12     245.0       21.7       -0.023 / +0.042
LP_base       2,554    27,888      10-14    230.8       22.1       -0.073 / +0.139
FINAL_base    2,543    27,833      10-14    230.7       22.1       -0.073 / +0.139
lpA           2,102    31,974      12-15    321.1       19.2       -3.458 / +0.021
LP_lp         3,430    34,004      11-15    355.2       20.1       -3.248 / +0.168
LP_lp_before  3,242    33,610      11-16    346.2       19.7       -3.160 / +0.166
L1            5,412    32,855      10-13    372.0       19.1       -2.920 / +0.041
LP_move       3,419    33,852      11-15    355.1       20.0       -3.248 / +0.168
LP_move2      3,419    33,990      11-15    355.1       20.1       -3.248 / +0.168
LP_move3      3,419    34,045      11-15    355.1       20.1       -3.248 / +0.168
============  =======  ==========  =======  ==========  =========  ================

The lp netlist misses the clock by about 3.2 ns at ss before repair, in
every try, so its slack says nothing about the tree.

3 What binds
============

Skew bound. Without a bound of its own, the tree builder builds the tree
that run 007 got with 0.40 ns. It no longer pads every branch to the depth
of the tap accumulators, and the insertion falls by 1.35 ns (B0 against A)
with 12% fewer buffers of 16% less area. The gates reach their pins 1.44 to
2.13 ns after the port edge in C, and the flops 2.87 to 3.11 ns. On lp, with
359 gates on clk_core, the gates reach theirs up to 2.89 ns and the flops
3.14 to 3.33 ns (LP_lp). The base's bound on lp inserts 4.23 ns (lpA).

SRAM clock pins. Left on the net, each clk0 pin gets a leaf of its own from
the builder, 35 to 47 um away, since rows stop 30 um short of each macro. On
the base netlist that leaf is a buf_2 or clkbuf_2, and in C the worst pin
sees 0.119 ns at tt: the clkbuf_2 takes 0.185 ns at its input and gives
0.089 ns at its output. On lp it is an inv_2 behind the wrapper's gate.

A buffer inserted after the tree sharpens the pin (0.054 to 0.056 ns with a
clkbuf_8) but adds a stage that the tree never balanced. On the base that
stage stays inside the limit (LP_base, 3.177 ns), while on lp it makes the
SRAM pins the latest sinks and the insertion 3.558 ns (LP_lp). Inserted
before the tree, the buffer leads the builder to another tree, 0.23 ns
later on the base (E_before) and 3.551 ns on lp (LP_lp_before). Moving the
builder's own leaf to the nearest row by the pin keeps the balance and cuts
the insertion to 3.390 ns on lp (LP_move), but an inv_2 there still gives
0.092 to 0.102 ns. On the base, a leaf made clkbuf_8 meets both limits
(FINAL_base). On lp, a leaf made clkinv_8 still gives up to 0.102 ns
(LP_move2), because an inverter passes on the slew at its input, and the
inv_1 that feeds it from the gate drives 130 um of wire with 0.41 ns. Made
clkinv_4, it brings the pins to 0.043 to 0.055 ns (LP_move3).

Slew aim. ``set_max_transition -clock_path`` limits every net of the clock
network, not only the leaves. At 0.140 ns (D) the tree grew to 4,378
buffers and 26 levels, and its power doubled. At 0.195 ns (F1) it inserted
4.83 ns with 0.61 ns of skew. The builder's own leaf aim gave 0.108 to
0.112 ns at tt on the worst flop in every try from B0 on without such a
limit.

Cells and clusters. Clock cells alone (G) build fewer buffers and 7% less
wire, but insert 3.87 ns. Leaves of 24 sinks within 80 um (H) take 3,539
buffers for 2% less power and leave 0.014 ns of skew margin on the base,
and fail both insertion and skew on lp (L1).

4 Result
========

``flow/cts_lp.tcl`` holds the plain tree and the SRAM leaf step. On the lp
placement it meets every limit of the skew check at the tree stage, as its
report for LP_move3 shows at ss and tt:

.. code-block:: text

   clk_core  skew 0.233 ns over register and sram pins (limit 0.480), insertion 3.374 ns (limit 3.500)
   sram      clock pin slew 0.043 to 0.055 ns over 11 pins, worst u_rb.u_macro/clk0 (limit 0.080); the view's tables end at 0.040 ns, 11 of 11 pins beyond
   check_skew: all clocks within their limits

On the base placement (FINAL_base) it inserts 1.69 ns less than A at ss,
and its clock network draws 13% less at tt with 21% less buffer area,
though with 9% more buffers. On lp its network draws 20.1 mW, against
19.2 mW for the base's skew bound (lpA), which misses the insertion by
0.73 ns and the SRAM slew by up to 0.067 ns.

The file takes the place of the tree step of ``flow/cts.tcl`` for lp. The
step that takes the clk0 pins off the net and joins them to a leaf
afterwards must not run for lp, whose pins are driven by their wrappers'
gates.

5 Not checked
=============

- No try was routed or repaired. The flop slew at tt comes from placement
  estimates and does not foretell the sign-off figure: tree A shows
  0.165 ns on 22 pins here, yet the base layout passes the sign-off clocks
  group (SO16, run 015), while a tree like B0 failed it at 150.85 ps in
  run 007.
- The lp placement was made with one change to the flow that is not in
  the repository. The read-register placement takes the cell that drives a
  register's D pin along with the register, which on lp is the macro
  itself, since lp has no hold mux, and placement stopped there. The change
  skips a driver that is a macro.
- Every clk0 leaf drove its pin alone in these tries, so the step's other
  branch, a clkbuf_8 inserted at a pin whose leaf drives more, ran only in
  its first form (LP_base, LP_lp).
- Building gated subtrees apart with ``-clk_nets`` and the non-default rule
  settings were not tried. Run 007 found flops behind two gates arriving
  2.5 ns late when the gate outputs were balanced on their own.
- Clock power uses the default activity, not the sign-off workload, and
  includes no routed wire.
- The base flow does not source ``flow/cts_lp.tcl``, so the base layout is
  unchanged by this run.
