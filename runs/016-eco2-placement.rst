.. ----------------------------------------------------------------------------
.. 016-eco2-placement.rst : ECO 2's registers by their paths, repair rounds held
.. ----------------------------------------------------------------------------

Run 016: ECO 2's registers by their paths, with held repair rounds
==================================================================

This run lays both ECOs again on the unchanged base database (routed DEF
89ddb201...) with the layout flow of commit 929bf8f, eight router threads and
four for the rest. The ECO stage now places each new register by its paths,
names before each repair round the existing cells that the round may change
and fails on a change outside them. ECO 1's routed DEF stays 889d9231..., byte
for byte as in runs 014 and 015, and no repair round of it changed an existing
cell. ECO 2's routed DEF becomes 11422433....

Cause
-----

``make path-stages REV=eco2`` times the base layout and the eco2 layout of
run 014 (e130d4cc...) with the flow's extraction and lines up the worst path
into one endpoint stage by stage. The worst setup path of eco2 is the
register read select from ``cmd_addr[10]`` into ``read_hold[9]``, the base's
own worst path, and not a path of the new registers: those keep 0.60 ns
(the counter into the blanking gate) to 1.61 ns. Its rising edge lost
0.521 ns to the base (``build/eco2/paths/record/stages.txt``)::

   stage                                 base cell   wire    arc  load pF   um   eco2 cell   wire    arc  load pF   um  change
   remap32282                             nand3_2v  0.000  0.152    0.007    8    nand3_2v  0.000  0.191    0.010    8  +0.039
   remap23330                               inv_2^  0.000  0.191    0.020    8      inv_4^  0.000  0.232    0.039    8  +0.041
   remap30047                             a221o_1^  0.003  0.255    0.006  114    a221o_1^  0.003  0.331    0.013  114  +0.076
   remap25694                               inv_2v  0.000  0.155    0.025    3   clkinv_4v  0.000  0.195    0.026    5  +0.040
   u_reg_port._1122_                      o21ai_2^  0.010  0.177    0.003  207    o21ai_4^  0.014  0.276    0.014  194  +0.103
   remap35313                                                                    clkinv_2v  0.001  0.172    0.006   20  +0.173
   remap35315                                                                     nand2_2^  0.000  0.087    0.003    8  +0.087
   slack              0.542     0.021    -0.521

ECO 2 ORs the new field and status bit into ``read_select[11:8]`` at the last
gate of the read select, so its two gates (0.26 ns) and the load that they
put on ``u_reg_port._1122_`` stand at the end of the base's tightest paths.
The routed repair round, which then freed every cell of the block, sized 7
cells on the path, and on its rising edge ``remap23330``, ``remap25694`` and
``_1122_`` with their drivers became 0.30 ns slower. Legalization moved four
of the sized cells by 3.18 to 46.38 um, which the frozen table did not
measure. The distance of the new registers from the register port shows in
the buffers (174 of the 221 new cells are buffers and inverters), but it
costs no slack on this path.

Changes
-------

The ECO stage places a new register at the median, in x and in y, of the
existing cells and ports that its data input and output reach through the
change's own gates. The ECO site rule goes. The spots that the stage printed
are given in Table 1.

.. list-table:: Table 1. Spots of ECO 2's registers
   :header-rows: 1
   :widths: 40 30 30

   * - Registers
     - Spot, um
     - Existing cells on their paths
   * - ``hold_count[3:0]``
     - (51.5, 850.0)
     - 12 to 13, the blank flag's loads
   * - ``hold_off[3:0]``
     - (2306.9 to 2318.6, 1124.7 to 1132.9)
     - 18, the command and read select
   * - ``sticky[6]``
     - (2287.8, 1119.3)
     - 21

Each repair round writes ``reports/eco/round_NAME_open.txt``. The placement,
global-route and antenna rounds list no existing cell. The routed round
lists the combinational fan-in and fan-out of the new cells up to the next
register, 1,706 cells on eco2, and holds and locks every other cell.
``scripts/eco_rounds.py`` compares every existing cell before and after each
round.

Three faults came out on the way, each in a layout that was not kept:

- The routed slew repair legalized its buffers by pushing a held cell of
  engine 4 (``g_group[1].g_engine[4].u_engine._2465_``) aside by 0.46 um, and
  the round check failed the stage. Every existing cell is now locked
  through that repair.
- The field's reset came from the nearest branch below the capture unit's
  reset net, 2.3 mm away, and missed recovery by 0.047 ns. A new register
  now takes the nearest branch of the whole reset tree.
- The router's setup repair, with no cell moves asked for, still legalizes
  each cell that it sizes, and took ``u_reg_port._0843_`` 33.34 um and
  ``remap29652`` 19.66 um from their places. A sized cell that ends farther
  than the frozen table's reach (15.6 um) now gets its old size, orientation
  and place back and is held, and repair takes another pass. The frozen
  table measures a resized cell that moved from its own place. On the kept
  layout the first pass gave both sizes back and the second sized
  ``remap29653`` instead.

Results
-------

Table 2 compares the eco2 layouts. Slack in the flow comes from
``reports/timing`` of each layout, sign-off slack from SO18 and from
``signoff run signoff/ilminster_corr_eco2.toml --only slack,electrical,frozen``
(``build/signoff/eco2-only``), and cell counts from the change records.

.. list-table:: Table 2. eco2 layouts, run 014 and this run
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - run 014 (e130d4cc)
     - run 016 (11422433)
   * - Worst setup, func, ss, sign-off
     - +0.094 ns (SO18)
     - +0.175 ns, ``read_hold[9]``
   * - Worst hold, func, ff, sign-off
     - +0.095 ns (SO18)
     - +0.095 ns
   * - Worst setup, shift, ss, sign-off
     - +3.499 ns (SO18)
     - +3.771 ns
   * - Worst setup / hold, func, ss, flow
     - +0.021 / +0.390 ns
     - +0.152 / +0.390 ns
   * - Worst setup / hold, func, ff, flow
     - +2.319 / +0.098 ns
     - +2.318 / +0.098 ns
   * - Worst setup / hold, shift, ss, flow
     - +3.297 / +0.423 ns
     - +3.607 / +0.423 ns
   * - Worst setup / hold, shift, ff, flow
     - +7.388 / +0.098 ns
     - +7.470 / +0.098 ns
   * - Partial-sum loop at ss, flow
     - 0.302 ns
     - 0.302 ns
   * - Cells created
     - 221
     - 190
   * - Buffers and inverters among them
     - 174 (109 buffers)
     - 140 (82 buffers)
   * - Gates and flops among them
     - 38 and 9
     - 41 and 9
   * - Existing cells resized, and moved by legalization
     - 7, 4 of them moved 3.18 to 46.38 um
     - 4, none moved
   * - Cells that the routed round may change
     - every cell
     - 1,706
   * - Scan chains
     - chain 0 2,457, others 2,448
     - chain 0 2,452, chain 7 2,454, others 2,448
   * - clk_core skew and insertion at ss, skew check
     - not read
     - 0.277 and 4.640 ns

In the flow's timing the worst paths are now ``cmd_addr[7]`` into
``read_hold[11]`` (+0.152 ns) and into ``read_hold[9]`` (+0.155 ns). The
first still pays for ECO 2's read (``build/eco2/paths/placed-bit11``)::

   stage                                base cell   wire    arc  load pF   um   eco2 cell   wire    arc  load pF   um  change
   remap32227                             nor2_2^  0.000  0.252    0.011    4     nor2_2^  0.000  0.419    0.024    4  +0.167
   u_reg_port._1145_                     o21ai_1^  0.006  0.222    0.003  229    o21ai_1^  0.006  0.261    0.004  229  +0.039
   remap35349                                                                      inv_1v  0.000  0.171    0.008    6  +0.171
   remap35350                                                                    nand2_2^  0.000  0.118    0.007   13  +0.118
   slack              0.751     0.152    -0.599

``remap32227`` drives an existing decode net that the patch took for ECO 2's
own address decode, whose two new loads cost 0.17 ns there. The eco2 stage
met its own 0.15 ns target in the flow, and the sign-off setup is 0.21 ns
below the base's +0.382 ns.

The same layout passed ``make frozen-except-check REV=eco2`` (regenerated
table: 4 cells resized where they stood, 9 new flops), ``make eco-psum-unit
REV=eco2`` in both simulators, the skew check (``make skew BUILD=build/eco2
SKEW_STAGE=8_final``; SRAM clock pins 0.207 to 0.323 ns at ss, as before),
equivalence with the eco2 synthesis (11 s), the scan shift (19,593 flops) and
the routed-design check. The sign-off run passed frozen (7 of 7), electrical
(19 of 19) and slack (45 of 45).

What was not checked
--------------------

No whole sign-off run was made of the new eco2 layout, so its power, IR drop,
DRC, LVS, antenna, bench and mutant checks are not repeated, and the
hand-off views of eco2 (run 015) are not rebuilt from it. The skew of the
run 014 layout was not read. The four counter flops still use the capture
unit's clock leaves, but the field and the status bit now join five leaves
by the register port that had 7 to 12 sinks. The read OR itself still costs
about 0.3 ns on the read select. Keeping its gates off the path would need
the new term at an early input of the last existing gate, which changes
ECO 2's added logic and its connections, and was not tried.
