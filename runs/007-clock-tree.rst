.. ----------------------------------------------------------------------------
.. 007-clock-tree.rst : clk_core tree, own trunk against the tree builder
.. ----------------------------------------------------------------------------

Run 007: clock tree of clk_core
===============================

The routed layout of commit 9cfa5df (tree A) was compared with two layouts
rebuilt from its stitched placement, with the skew bound of commit 6c231d3
(tree B) and with that bound and the leaf slew aim of commit 7d5e703 (tree F),
each with eight router threads. The sign-off command's power group ran on
all three routed layouts and its clocks group on B and F, and the skew check
ran at the tree stage and after routing. Both shorter trees failed sign-off's
clock slew limit, so commit b954b34 keeps tree A.

Where the insertion delay went
------------------------------

The old tree inserted 4.42 to 4.50 ns at ss on clk_core through 19 levels and
2,143 buffers. The path to a tap accumulator flop of engine A6, traced at ss
with placement estimates, passes 18 cells. The root buffer stands 443 um north
of the south pin, and five inverter stages on nets of 450 to 740 um bring the
edge to the engine columns at 1.3 ns. Every branch then passes three or four
cells on nets shorter than 60 um (bufbuf_16, buf_6, buf_16, buf_12), which
add 0.75 to 0.9 ns and do nothing but delay. The engine gate is reached at
2.31 ns, three more such cells (0.56 ns) lead to the tap gate at 3.07 ns, and
three levels below it the flop sees 3.93 ns. Ungated branches (partial-sum
pipelines, schedulers, capture unit) take their padding at the same depth and
then three levels with nets of 390 to 750 um.

The padding balances every branch against the tap accumulators, which sit
behind two gates. The tree builder said why it padded that far:

.. code-block:: text

   [INFO CTS-0911] The tree is balanced: 318 ps are kept back for what cells,
   legalizing and routing may add to a tree with skew on purpose (they mostly
   add less), which takes up the limit of 150 ps. A limit of about 389 ps
   leaves room.
   [INFO CTS-0017]     Max level of the clock tree: 19.

The 2,143 buffers were mostly large, with 286 clkbuf_16, 286 buf_12, 262
bufbuf_8 and 159 clkinv_16 among them.

Own trunk
---------

A trunk was then built by hand. A root buffer stood at the pin's x just
inside the band, a centre buffer on the spine halfway between the macro rows
(844.8 um), two half buffers at a quarter and three quarters of the core
width, and seven stations along the spine, all clkbuf_16 and held with
set_dont_touch. Each of the 7,750 sinks on the clk_core net moved to the
station nearest in x, so the gates of each engine column and each partial-sum
pipeline hung on the station beside them. The positions came from the macros
and the pin in the database.

With the station nets, the 84 gate outputs and clk_reg listed in -clk_nets,
the tree builder balanced each listed net on its own. Flops behind the two
gates then arrived up to 2.5 ns after the ungated flops (TRUNK1 below), far
over the skew check's 0.48 ns. The trunk itself was slow as well. Its nets
of 400 to 1,340 um gave slews up to 0.44 ns, and the edge left the
stations 2.1 to 2.5 ns after it reached the root buffer. Without the list the
builder buffered the trunk again, ahead of the root buffer and between the
halves and the stations, and ended later than its own tree (TRUNK2). To
balance the own trunk, each station would need a delay chain sized for its
gated and ungated sinks, which is what the builder already does. The own trunk
was dropped.

Settings of the tree builder
----------------------------

Each setting was judged at the tree stage on placement estimates, before
timing repair. The following table gives the earliest and latest clock
arrival over the clk_core flops at ss, counted from the edge at the port with
the constraints' port driver and 5% derate, the cells added to both trees and
the clock network's power at ss with the default activity.

=======  ================================================  ============  ======  =====  =======
Try      Setting                                           Arrival, ns   Spread  Cells  Clock
=======  ================================================  ============  ======  =====  =======
A        -max_skew 0.15 (old)                              4.83 to 4.94  0.11    2,143  22.9 mW
B        -max_skew 0.40                                    3.73 to 3.85  0.12    1,942  18.2 mW
C        -max_skew 0.45                                    as B          as B    as B   as B
D        B with -sink_clustering_size 32, diameter 100 um  4.12 to 4.41  0.30    2,617  16.0 mW
E        B with clkbuf_8 and clkbuf_16 only, no inverters  4.98 to 5.17  0.19    1,407  16.6 mW
TRUNK1   own trunk, -clk_nets                              3.39 to 5.96  2.57    1,829  18.6 mW
TRUNK2   own trunk, no list, B                             4.43 to 4.57  0.14    1,781  16.9 mW
=======  ================================================  ============  ======  =====  =======

Setting B lowers both latency and power and keeps the builder's own balance,
so it went through routing. Smaller clusters (D) save more clock power but end
0.56 ns later and more than double the spread. Clock buffers alone (E) end 1.3
ns later. A bound above 0.40 ns builds the same tree, since the builder asks
for no more. At the tree stage the skew check gave 4.42 ns of insertion and
0.21 ns of skew at ss for A, and 3.31 and 0.19 ns for B. With the sign-off
run's activity read into a session of the flow at the tree stage, the clock
network drew 49.9 mW with A and 41.9 mW with B at the typical corner.

Clock slew at sign-off
----------------------

Setting B routed clean and met the flow's timing and the skew check, but the
sign-off command's clocks group failed it at the typical corner:

.. code-block:: text

   fail slew/func/tt_025C_1v80: 150.85 ps (at most 150),
        u_partial_sum.u_pipeline_a.u_record_queue.entry[3][36]$_DFFE_PP_/CLK; 13 of 19585 pins over

The builder aims its leaves at 163 ps at ss by default, which leaves almost
no room at tt. Setting F adds -max_slew 0.150 to B, so that the leaves aim at
150 ps at ss. It builds 2,560 buffers on clk_core instead of 1,920, with
1,965 leaf buffers against 1,453, and inserts 3.73 to 3.83 ns in the builder's own
measure. With the sign-off activity its clock network drew 43.3 mW at the
tree stage.

Result
------

The following table compares the routed layouts. Insertion and skew come
from the skew check on the extracted wires, over the flops and SRAM clock
pins. Slack comes from the flow's routed timing, and power from the sign-off
command's power group on the workload at the typical corner, with the SRAMs
at 5 mW each on top of their Liberty power.

=======================================  ===============  ===============  ===============
Figure                                   A, old           B                F, new
=======================================  ===============  ===============  ===============
clk_core levels                          19               15               15
Clock buffers, both trees                2,143            1,942            2,587
clk_core insertion, ss / ff              4.322 / 1.540    3.194 / 1.164    3.670 / 1.320
clk_core skew, ss / ff                   0.262 / 0.110    0.206 / 0.101    0.282 / 0.119
clk_reg insertion, ss / ff               1.190 / 0.479    1.091 / 0.412    1.330 / 0.499
Hold buffers at the tree stage           235              167              165
func ss worst setup / hold               +0.343 / +0.413  +0.397 / +0.451  +0.461 / +0.352
func ff worst setup / hold               +2.227 / +0.086  +2.345 / +0.093  +2.313 / +0.096
shift ss worst setup / hold              +2.971 / +0.452  +2.374 / +0.451  +3.099 / +0.444
shift ff worst setup / hold              +7.273 / +0.086  +7.096 / +0.093  +7.329 / +0.098
Partial-sum loop slack, func ss          2.233            1.760            2.108
Clock slew at tt, sign-off               not run          150.85 ps, fail  182.83 ps, fail
Power, clock network                     48.5 mW          40.5 mW          42.0 mW
Power, registers                         67.1 mW          67.1 mW          67.1 mW
Power, combinational                     8.4 mW           8.3 mW           8.5 mW
Power, SRAMs                             100.7 mW         100.7 mW         100.7 mW
Power, total                             224.8 mW         216.6 mW         218.3 mW
=======================================  ===============  ===============  ===============

Tree B inserts 1.13 ns less than A at ss and its network draws 16% less,
and F 0.65 ns and 13% less. Both pass the flow's timing at both corners in
both modes, the skew check and the routed design gate, but the clocks group
failed F as well:

.. code-block:: text

   fail slew/func/tt_025C_1v80: 182.83 ps (at most 150),
        u_rb.rdata_q[0]$_DFFE_PP_/CLK; 15 of 19585 pins over

The worst pin of F is the read register of the result buffer, whose leaf
also takes the 32x512 SRAM's clock pin after the tree is built, so the
builder never sees that load. Tree A stays until the leaves are mended,
for example by sizing each leaf that takes an SRAM clock pin after the pin
joins it, and by a slew aim that holds at tt. A is not near what the
floorplan allows, since B shows 1.1 ns of padding that a tree without it
saves.

Traced as before, tree B reaches engine A6's gate at 1.53 ns and its tap gate
right behind it at 1.96 ns, with no cells between them, and the tap flop sees
2.89 ns instead of 3.93. The padding sits on the ungated branches only. The
trunk from the pin to the engine columns still takes 1.0 to 1.3 ns in six
inverter stages.

The partial-sum loop kept 1.76 ns with B and 2.11 ns with F, against the
1.5 ns kept for ECO 1. Its launch and capture clocks move together, and the
difference lies in the data path, which the timing repair after the tree
builds anew each time.

Not checked here: DRC, LVS, IR drop, equivalence and the scan shift on the new
layout, and the sign-off command's slack group, which the whole run covers.
Tree A's clock slew at tt was not measured again here. It passed in run 006,
whose layout came from the same flow and sources. Power and the SRAM paths
rest on the SRAMs' typical view and 5 mW each.
