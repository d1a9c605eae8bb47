.. ----------------------------------------------------------------------------
.. integration.rst : hard block views and rules for the chip
.. ----------------------------------------------------------------------------

=================================
Ilminster-CORR integration guide
=================================

1 Block
=======

Ilminster-CORR is delivered to the chip as one hard block, ``ilminster_corr``,
in sky130hd. It runs on ``clk_core`` at 104 MHz (9.62 ns) and on an
asynchronous register clock ``clk_reg`` at 50 MHz, takes one supply pair
(VPWR, VGND) at 1.8 V, and holds eleven SRAM macros inside its outline. The
function, ports and registers are given in the Ilminster-CORR specification
and the Ilminster-CORR interface specification. This guide gives what the
chip needs to place, connect and time the block.

``make handoff`` writes the views of one revision from its routed database
into ``build/ilminster_corr/handoff/REV``, where ``REV`` is ``HANDOFF_REV``, ``base`` unless
it is given. Another revision's layout folder is given as
``HANDOFF_LAYOUT``. Table 1 lists the files.

.. list-table:: Table 1. Hand-off views
   :header-rows: 1
   :widths: 38 62

   * - File
     - Contents
   * - ``ilminster_corr.gds``
     - merged layout with the standard cells and SRAMs
   * - ``ilminster_corr.lef``
     - abstract with size, pins and blockages (section 4)
   * - ``ilminster_corr.v``
     - gate-level netlist without supplies, fill, decap and tap cells
   * - ``ilminster_corr_pg.v``
     - gate-level netlist with supply connections and every cell, for LVS
   * - ``ilminster_corr_CORNER.lib``
     - timing model in func mode at ss_100C_1v60, tt_025C_1v80 and
       ff_n40C_1v95
   * - ``ilminster_corr_CORNER.spef``
     - extracted parasitics at the same corners
   * - ``ilminster_corr_func.sdc``, ``ilminster_corr_shift.sdc``
     - constraints of each mode (section 7)
   * - ``ilminster_corr_pins.txt``
     - pin order (section 3)
   * - ``srams/``
     - LEF and typical Liberty of both SRAMs as the layout used them
       (section 9)

Each corner's parasitics and timing model are written in a session that has
read only that corner's cells. With several corners loaded, the fast model
would carry the slow corner's delays. The extraction takes the kit's
maximum rules at ss, nominal rules at tt and minimum rules at ff. The models
are written from the func constraints less their ``set_driving_cell`` lines, so
that the chip's own drivers are not counted twice, and they contain the
clock tree delays of both clocks. The models leave out the path exceptions
given with ``-to`` or ``-through`` (the bounds between clk_core and
clk_reg), which can make them tighter than the block's own timing.

The target fails unless the abstract matches the routed DEF in size, pin
names, directions and shapes, with each signal pin on its edge, and unless
both written constraint files read alone in a plain OpenSTA session without
a warning.

2 Outline
=========

The outline was frozen with the RTL and is the same in every revision.
Table 2 gives its figures. The core sits 5.52 um inside the die on the west
and east edges and 5.44 um inside on the south and north edges.

.. list-table:: Table 2. Outline
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Width x height
     - Area
   * - Die, LEF SIZE
     - 2,689.16 x 1,689.12 um
     - 4.542 mm2
   * - Core
     - 2,678.12 x 1,678.24 um
     - 4.495 mm2

The die's lower left corner is the block's origin. The SRAMs lie in a row
along the north core edge, a row along the south core edge, and one macro at
the east end of the middle band (Ilminster-CORR specification, section 7).

3 Pins
======

The block has 189 signal pins and the two supply pins. Signal pins sit on the
die edge, on met3 (0.8 x 0.3 um) on the west and east edges and on met2
(0.14 x 0.49 um) on the south edge. The north edge has no pin. The pin order
is committed as ``doc/pin_order.txt``, generated from the routed DEF, with
each pin's edge, order along the edge, layer and centre. Pins are counted
from west to east on the south edge and from south to north on the west and
east edges. ``make check-pin-order`` fails when a rebuilt layout moves a pin.
Table 3 summarizes the order.

.. list-table:: Table 3. Pins by edge
   :header-rows: 1
   :widths: 10 10 50 30

   * - Edge
     - Order
     - Pins
     - Span along the edge
   * - South
     - 1 to 8
     - ``scan_in[0]`` to ``scan_in[7]``
     - x 497.95 to 532.91 um
   * - South
     - 9 to 12
     - ``tm_strobe``, ``rst_core_n``, ``test_mode``, ``scan_en``
     - x 1,040.29 to 1,070.65 um
   * - South
     - 13
     - ``clk_core``
     - x 1,595.51 um
   * - South
     - 14 to 21
     - ``scan_out[0]`` to ``scan_out[7]``
     - x 2,118.07 to 2,153.03 um
   * - West
     - 1 to 17
     - ``fe_i``, ``fe_q``, ``fe_valid``, ``fe_blank``, ``fe_gain``,
       ``fe_gain_strobe``
     - y 721.82 to 967.98 um
   * - East
     - 1 to 66
     - ``res_data[0]`` to ``res_data[63]``, ``res_ready``, ``res_valid``
     - y 439.62 to 636.14 um
   * - East
     - 67 to 151
     - ``clk_reg``, ``rst_reg_n``, ``reg_ack``, ``reg_addr``,
       ``reg_rdata``, ``reg_req``, ``reg_wdata``, ``reg_we``
     - y 1,074.74 to 1,250.18 um

In func mode the chip must tie ``test_mode``, ``scan_en`` and ``scan_in`` to 0, as
the func constraints assume.

4 Abstract and metal use
========================

Inside the block, signals route on met1 to met4, and met4 and met5 carry the
power grid. The abstract therefore blocks li1 and met1 to met4 over the
whole die. met5 holds only the grid's horizontal straps, which the abstract
gives as the VPWR and VGND pins, and the rest of met5 over the block is free
for the chip. Table 4 gives the straps.

.. list-table:: Table 4. met5 straps
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Width
     - 1.60 um
   * - Pitch of each net
     - 27.20 um
   * - Distance between a VPWR and a VGND strap, centre to centre
     - 13.60 um
   * - Free gap between neighbouring straps
     - 12.00 um
   * - Extent in x
     - 5.52 to 2,683.64 um
   * - Count
     - 61 VPWR, 62 VGND

Note that chip wires on met5 between the straps run over the block's met4
signals and grid, and their coupling is not in the block's parasitics.

5 Supplies and power
====================

VPWR and VGND supply the standard cells and, through their vccd1 and vssd1
pins, the SRAMs. The grid has met1 rails along the cell rows, met4 stripes
1.60 um wide at a pitch of 27.14 um for each net, and the met5 straps of Table 4, which
pass over the SRAMs and join their met4 supply stripes. The block is fed at
both ends of every met5 strap, on the west and east edges, and the chip must
connect each strap end to its own supply on met5. The feed points, 0.8 um
inside each strap end, are listed in ``signoff/power_sources.toml``, which is
generated from the routed DEF and gives the sources of the block's IR-drop
analysis. The grid itself is built by ``flow/pdn.tcl``.

Static IR drop inside the block is limited to 3% (54 mV) on each rail,
counted from these feed points. The drop of the chip's grid up to the strap
ends comes on top and belongs to the chip's own budget. Table 5 gives the
measured figures of the base revision's recorded run SO28 (run 025, commit
c56801a) on the workload at the typical corner. The current is the power
over 1.8 V.

.. list-table:: Table 5. Power and IR drop
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Measured
     - Limit
   * - Power, workload, typical corner
     - 195.7 mW
     -
   * - Current per rail at 1.8 V
     - 108.7 mA
     -
   * - Worst static drop, VPWR and VGND
     - 8.0 mV (0.44%)
     - 54 mV (3%)

Both figures count each SRAM at 5 mW from its typical view, so they are
estimates.

6 Clocks
========

``clk_core`` enters on the south edge and ``clk_reg`` on the east edge. Both
trees are built inside the block and are propagated in the hand-off
constraints. Table 6 gives the insertion delay from the clock pin to the
21,963 register and 11 SRAM clock pins of clk_core and the 144 registers of
clk_reg, measured by the skew check on the routed base layout of run 025
(``make skew SKEW_STAGE=8_final`` in the call of SO28, commit c56801a).
Means are over the registers, skew is the latest less the earliest arrival
over registers and SRAM pins.

.. list-table:: Table 6. Insertion delay and skew
   :header-rows: 1
   :widths: 16 18 16 16 16 18

   * - Clock
     - Corner
     - Earliest
     - Mean
     - Latest
     - Skew
   * - clk_core
     - ss_100C_1v60
     - 3.288 ns
     - 3.437 ns
     - 3.555 ns
     - 0.267 ns
   * - clk_core
     - tt_025C_1v80
     - 1.802 ns
     - 1.883 ns
     - 1.960 ns
     - 0.158 ns
   * - clk_core
     - ff_n40C_1v95
     - 1.181 ns
     - 1.247 ns
     - 1.301 ns
     - 0.119 ns
   * - clk_reg
     - ss_100C_1v60
     - 1.140 ns
     - 1.203 ns
     - 1.227 ns
     - 0.087 ns
   * - clk_reg
     - tt_025C_1v80
     - 0.649 ns
     - 0.697 ns
     - 0.712 ns
     - 0.063 ns
   * - clk_reg
     - ff_n40C_1v95
     - 0.436 ns
     - 0.475 ns
     - 0.484 ns
     - 0.048 ns

The 196 clock gates of clk_core sit higher in the tree and arrive earlier,
at 1.581 to 3.002 ns (2.628 ns on average) at ss and 0.582 to 1.109 ns
(0.959 ns) at ff, in the same skew report. The chip must balance its own registers that
exchange data with the block against the mean arrival of Table 6 at each
corner. In shift mode both clocks come from the tester at 40 ns.

7 Port budgets
==============

Every external delay counts from the mean arrival of its clock at the
block's registers, not from the clock pin. A budget is therefore the time
that the chip may take outside the block when its own registers are clocked
at that mean arrival. The constraints of each mode (``constraints/func.sdc``
and ``constraints/shift.sdc``, with the shared ``constraints/common.sdc``)
set this through the sign-off command's sdc.tcl. The written hand-off files
need no sdc.tcl, because each delay names as ``-reference_pin`` the register
clock pin nearest the mean, chosen on the extracted ss layout. Table 7 gives
the budgets in func mode.

.. list-table:: Table 7. Port budgets, func mode
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Ports
     - Clock
     - Max delay
     - Min delay
     - Period
   * - ``fe_i``, ``fe_q``, ``fe_valid``, ``fe_blank`` in, ``fe_gain``,
       ``fe_gain_strobe`` out
     - clk_core
     - 6.25 ns
     - 0 ns
     - 9.62 ns
   * - ``res_ready`` in, ``res_data``, ``res_valid`` out
     - clk_core
     - 4.3 ns
     - 0 ns
     - 9.62 ns
   * - ``tm_strobe`` in
     - clk_core
     - 5.0 ns
     - 0 ns
     - 9.62 ns
   * - ``reg_`` inputs and outputs
     - clk_reg
     - 8.0 ns
     - 0 ns
     - 20 ns
   * - ``scan_out`` out
     - clk_core
     - 4.8 ns
     - 0 ns
     - 9.62 ns

The budgets leave at least 0.25 ns inside the block for the spread of the
registers around the mean and the derate on their clock (Ilminster-CORR
specification, section 8). Both resets are bounded by a maximum delay of
9.62 ns from the pin to every recovery check, with no hold check. In shift
mode ``scan_en`` and ``scan_in`` have 10 ns at their inputs and
``scan_out`` 10 ns at its outputs, against clk_core at 40 ns, and
``scan_en`` is held at 1, as in sign-off. The setup uncertainty is 0.29 ns
and the hold uncertainty 0.05 ns, with a 5% derate on cells and nets (10% on
the SRAMs). Each input is driven by a ``sky130_fd_sc_hd__buf_2`` and each
port loaded with 20 fF.

The minimum delays of 0 are tight at the fast corner. ``make
handoff-hold`` times the written views in a plain OpenSTA session with the
netlist, the ff parasitics and the timing model's constraints, which have
no drivers on the ports, and prints the worst hold path from every data
input. On the hand-off views of the layouts of run 025 (working build,
commit c56801a) the smallest hold slack of any path is on an input,
0.035 ns at ``reg_addr[1]`` in base and in eco2, followed by
``reg_wdata[19]`` at 0.037 ns in base and 0.038 ns in eco2.
``reg_addr[4]`` has 0.055 ns, ``reg_wdata[9]`` 0.092 ns and ``tm_strobe``
0.187 ns in base and 0.188 ns in eco2. The resets, ``test_mode``, ``scan_en`` and
``scan_in`` have no hold check in func mode. The chip must not let an
input change before the block's mean clock arrival.

8 Resets and firmware
=====================

``rst_core_n`` resets the core logic and ``rst_reg_n`` the clk_reg logic,
and each domain can be reset alone. Both are active low, assert
asynchronously and are released through a two-flop synchronizer in their
own domain, so the clock must run for the release. An assertion sets the
domain's outputs to their reset values at once (interface specification,
Table 8). Each reset pin is therefore asserted in step with its own clock, or
the chip ignores that domain's outputs of the block from the assertion until
the domain leaves reset. The core logic leaves
reset at the third rising edge of clk_core after ``rst_core_n`` rises, and
the clk_reg logic at the third rising edge of clk_reg after ``rst_reg_n``
rises. ``test_mode`` bypasses the synchronizers, which is why it must be 0
in func mode. The following rules for firmware follow from the resets and
from the interface specification, sections 7 to 9:

- After a core reset the SRAM contents are undefined, because the reset can
  hit a write in progress. Firmware must write all eight context words of
  each channel that it uses before setting the channel's enable bit and
  CONTROL.run.
- ``reg_ack`` is not raised while the core is in reset. An access raised
  during a core reset completes after the core leaves it, and one in flight
  may be performed twice. Writes are idempotent, so this is harmless.
- A clk_reg reset drops the access in flight, performed or not. Firmware
  repeats that access after the reset.
- A channel must stay disabled for a whole block before it is enabled
  again.
- SAMPLES_HI, SAMPLES_LO and SAMPLES_HI are read in that order, and again
  while the high word changes. TM_LAST_LO is read before and after
  TM_LAST_HI, and again while it changes.

9 SRAM views
============

The kit gives the two SRAMs (``sky130_sram_1kbyte_1rw1r_32x256_8`` and
``sky130_sram_2kbyte_1rw1r_32x512_8``) a typical view only, at 1.8 V and
25 C. That view is used at every corner, in the timing models too, with a
derate of 10% in place of 5%, so every path and figure that involves an
SRAM is an estimate.

The view's tables also end at an input transition of 0.04 ns, and the
SRAM clock pins see about three to six times that, so every arc of ``clk0`` (the
checks of the SRAM inputs and the read data's clock-to-output) is
extrapolated beyond its table. Table 9 gives the slew at the eleven
``clk0`` pins, the larger of the rising and falling transition, from the
skew check on the layouts of run 025 (in the calls of SO28 and SO29). The
sign-off command's clock-pin slew limit of 150 ps at the typical corner
counts flop and latch pins only. The skew check reports the slew at every
corner and holds it to 0.150 ns at the typical corner, which every pin
meets in base and in eco2. The worst pin is ``g_group[0].u_sb0.u_macro/clk0``. The
ECOs leave the clock tree and the SRAMs as they are.

.. list-table:: Table 9. SRAM clock-pin slew, skew check, run 025
   :header-rows: 1
   :widths: 28 36 36

   * - Corner
     - base
     - eco2
   * - ss_100C_1v60
     - 0.179 to 0.227 ns
     - 0.179 to 0.227 ns
   * - tt_025C_1v80
     - 0.113 to 0.143 ns
     - 0.113 to 0.143 ns
   * - ff_n40C_1v95
     - 0.083 to 0.106 ns
     - 0.083 to 0.106 ns

The ``srams/`` views are the run-time copies that the layout read, and
differ from the kit's in two ways. The Liberty copies drop
the 0.04 ns transition limit of the address and mask pins, which no cell
meets, so those pins fall back to the library default of 0.5 ns, and the
constraints hold the block to 0.75 ns. The LEF copies give each SRAM input
an antenna gate area of 0.06 um2, which the kit's views lack. The chip must
read these copies, not the kit's, when it times or checks the block flat.

10 Differences between base and eco2
====================================

Both revisions keep the same pins, outline, grid and clock trees. ECO 1 makes
the partial-sum add saturate, which changes no port or register. ECO 2 makes
CONTROL[11:8] a read-write blanking hold-off count and STATUS[8] a sticky
write-1-to-clear blanking bit, both of which read 0 in base (Ilminster-CORR
specification, section 10, and the Ilminster-CORR interface specification).
Firmware that writes CONTROL for the run bit alone sets the hold-off to 0 in
eco2, which is the base behaviour.

Table 10 gives the figures of the base and eco2 layouts of run 025 (ECO 1
and ECO 2 laid from their added logic onto the base, each new flop where
its paths are shortest). Slack is given twice. The sign-off figures come
from the recorded runs SO28 of base and SO29 of eco2, and bind. The flow's
routed timing extracts the wires with the router's own extraction, which
gives about 10% more wire capacitance than the sign-off command's, and so
reads lower slack on long wires (run 013).

.. list-table:: Table 10. Base and eco2 layouts, run 025
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - base
     - eco2
   * - Worst setup, func, ss, sign-off (SO28, SO29)
     - +0.400 ns
     - +0.222 ns
   * - Worst setup, func, ss, flow
     - +0.190 ns
     - +0.123 ns
   * - Worst hold, func, ff, sign-off (SO28, SO29)
     - +0.091 ns
     - +0.091 ns
   * - Worst hold, func, ff, flow
     - +0.096 ns
     - +0.095 ns
   * - Worst setup, shift, ss, sign-off (SO28, SO29)
     - +3.426 ns
     - +3.425 ns
   * - Flops and scan chain lengths
     - 22,106, 2,763 to 2,764
     - 22,115, 2,763 to 2,768
   * - clk_core insertion and skew at ss, skew check
     - 3.555 and 0.267 ns
     - 3.564 and 0.274 ns
   * - res_valid clock-to-output, smallest table entry, ss / tt / ff
     - 4.40 / 2.37 / 1.56 ns
     - 4.40 / 2.37 / 1.56 ns

The eco2 views are written by ``make handoff HANDOFF_REV=eco2
HANDOFF_LAYOUT=build/eco2/ilminster_corr/layout`` after ``make eco
REV=eco2``. Their timing models and netlists differ from base, and so do
the antenna figures of the abstract's pin ``reg_wdata[24]``, whose net ECO
2 routes again. The size, pins, pin order and SRAM views are the same. The
views of both layouts of run 025 were built in the working build, where
the abstract, constraint and pin-order checks pass. No clean clone has built them yet.

11 The lp revision
==================

The lp revision keeps eco2's function, pins, pin order, outline, SRAMs,
constraints and port budgets, and gates the clocks of its enable registers
and SRAMs (Ilminster-CORR specification, sections 9.2 and 9.3). Firmware
and the testbench see no difference. Its layout L5 is signed off by the
recorded run SO20 (run 022), but on the RTL before the repairs of runs 023
to 025, and it has not been laid out again since. Its views come from the
working build and no release, so they are for trial integration only, and Table 11
compares them with the eco2 layout of run 016, which is of the same RTL.

The lp views are written by ``make lp-handoff``, and ``make
check-lp-abstract`` compares them with eco2's. On the lp layout L5 of run
019 and the eco2 layout of run 016 (run 021), the LEF abstracts are equal
in size and in all 191 pins with their shapes and layers, the pin order is
the same, and both constraint files of each read alone without warnings.
Table 11 gives what changes for chip integration.

.. list-table:: Table 11. eco2 (run 016) and lp (L5) views, run 021
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - eco2
     - lp
   * - Workload power at tt (runs 017, 019)
     - 220.68 mW
     - 113.29 mW
   * - res_valid clock-to-output, smallest table entry, ss / tt / ff
     - 5.62 / 3.02 / 1.97 ns
     - 4.20 / 2.25 / 1.47 ns
   * - Worst input hold at ff (make handoff-hold)
     - 0.014 ns, reg_addr[4]
     - 0.017 ns, reg_addr[1]
   * - Flops and scan chain lengths
     - 19,593, 2,448 to 2,454
     - 19,596, 2,449 to 2,450
   * - Clock gates, all with test enable on scan_en
     - 84
     - 361

The clock-to-output times fall because lp's clock tree inserts about
1.3 ns less at ss. In shift mode every clock gate passes its clock, as in
eco2. The SRAMs' port 1 clocks are tied low inside the block, and nothing
outside it reaches them.
