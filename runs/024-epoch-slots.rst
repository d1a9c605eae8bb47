.. ----------------------------------------------------------------------------
.. 024-epoch-slots.rst : two epoch dump slots per engine, laid out and signed off
.. ----------------------------------------------------------------------------

Run 024: two epoch dump slots per engine
========================================

The repair of run 023 for dumps overwritten under time marks held the
broadcast while an engine's epoch dump waited and its next epoch was near.
The overwrite did not need time marks, and the hold made it cost blocks.
Each engine now holds two epoch dump slots, and base, eco1 and eco2 were
laid out again and signed off.

The defect
----------

Each engine had one epoch dump register. The partial-sum pipeline takes the
dumps lowest engine first, and an integration end waits until the records
of the one before have left, about 64 cycles with both groups closing. At
the end of a pass an engine's epoch dump could wait behind six integration
ends, 300 to 400 cycles, while the engine's next channel needs the register
within its first samples, 97 cycles after the last one. With ENGINES = 14 at
the nominal rate, res_ready held at 1 and no time mark, every channel of
engines 0 to 4 and passes 0 and 3 of engine 5 in block mode with L = 1, and
the other channels of engines 5 and 6 in epoch mode with epochs on samples
1023 and 0 of alternate passes of one block, the scheduler held the
broadcast 341, 272 and 272 cycles at the starts of passes 1 to 3, and both
groups skipped the next block (OVERRUN 0x00010001). Taking epoch dumps
ahead of pass dumps mends that input only: seven engines each with epochs
on samples 1023 and 0 would need seven integration ends in a row, about 450
cycles, at each pass start.

The mend: two slots, written in turn and read in the same order. Each tap
keeps two epoch words, the engine two epoch meta words, a write and a read
pointer and a full flag per slot. ``epoch_full``, which the pipeline and
the drain read, is either slot full, and the scheduler's epoch hold waits
for both. The pipeline is unchanged. While f_k keeps within its epoch-mode
limit (interface specification, Table 7), a pass holds at most one epoch.
The pipeline takes an engine's epoch dumps before its pass dump, and that
leaves before the last sample of the next pass, so a new epoch finds at
most the previous pass's epoch waiting and the hold never acts. The
specification's sections 2.2 to 2.4 and 4 say so, and that a slow result
stream holds nothing: the result buffer takes records from the merge
whatever ``res_ready`` does and drops those it has no room for. Synthesis
gives 88,979 cells, from 81,658.

Test
----

The testbench's pass_edges test (case pass_edges of model/gen_cases.py),
run inside test=epoch and alone as +test=pass_edges, feeds that input with
epoch channels on engines 4, 5 and 6 of both groups, four blocks at the
nominal rate. It polls OVERRUN while the samples go in and checks every
record. On the RTL before the mend, in a scratch copy of the tree:

.. code-block:: text

   pass_edges: block 0 out 4849 cycles after its last sample, block 1 5665, so the broadcast was held about 816 cycles
   BENCH FAIL 317 errors, first at: pass_edges: OVERRUN reads 00010001 as block 2 comes in, so it is skipped: the epoch dumps at the pass edges of block 1 held the broadcast too long

After it, both blocks leave 4,849 cycles after their last sample and the
run passes. The first version of the case had engines 5 and 6 only, as the
input above (block 1 held about 885 cycles before the mend). The sign-off
command's function checks on that version passed, but left one survivor:
``epoch_meta0`` loaded on every edge but the epoch's, in engine 4 of group
A, which no test read after the engine had swapped channels. With engine
4's four channels also on epochs at the pass edges, its slot 0 dump waits
behind engines 0 to 3 past the swap, and that mutant, made by hand in a
scratch copy, fails with 150 errors (channel 17's first record). The test
takes its own watchdog allowance, since the run's two earlier tests use
most of the global one.

A probe in a scratch copy of the scheduler counted, in every run of the
testbench on the mended RTL, the cycles of a pass with each hold: the last
sample waited 627 and 635 cycles (groups A and B) in test=time_marks, and
the epoch hold never acted, though both slots of some engine were full for
559 to 873 cycles in test=time_marks and test=epoch. No test reaches the
epoch hold, as the reasoning above says none within the f_k limit can.

The eco1, eco2 and lp trees' whole testbenches pass after their bench
patches and lp's engine-bank patch were brought onto the new sources, and
the power probe counts the new registers (``make power-probe REV=eco2``).

Layouts
-------

L1, the previous flow (commit 90afae2): the detailed routes missed setup at
ss by 0.267 ns (total -1.721 ns) on the product unit of pipeline B, from
``multiplicand_q[12]`` to ``partial_low[30]``, a 25-stage path whose launch
leaf arrives 0.56 ns after its capture leaf. The route stage's repair on
global routes had left +0.086 ns after hold repair; by default it spends at
most 3 % of area for 1 % of the period, and it stopped short of its 0.2 ns
margin there. Trials on L1's routed database, in scratch folders, with
extracted wires at ss: sizing the failing paths' cells gained 0.09 ns
(-0.176 ns); sizing with their logic rebuilt gave -0.044 ns in one round,
and a second round moved cells up to 207 um for want of room in pipeline
B's area and lost 5 ns. Putting the moved cells back gave -0.144 and
-0.168 ns. None was taken into the flow.

Trials of the route stage from L1's tree: with
``set_opt_config -area_per_period 20`` before its setup repair and the
margin at 0.2 ns, the routed layout read +0.180 ns at ss; with a margin of
0.3 ns, -0.112 ns. L2 (commit 9e90498) takes the first: the repair on
global routes ends at +0.259 ns after hold repair, and the flow's routed
timing gave +0.171 ns at ss and +0.048 ns hold at ff. Its ECO layouts and
skew check went well, but its own checks in the recorded sign-off call
stopped at the ECO room check:

.. code-block:: text

   eco_density: capture: 66.4 % within 50 um of its cells, worst 50 um window 82.4 % (MISS, over 60 % on average)

Group A's engine 0 stands beside the capture unit, and its cells, 1,666 of
them within 50 um of the capture site's, grew with the slots. A local CI
run on commit 89d6be6 failed one step of 30, the floorplan check:

.. code-block:: text

   check_floorplan: MISS starting utilization 60.4 % lies outside 53 to 55 %

The slots add 7,321 cells after synthesis, 114,000 um2, inside the outline
fixed at RTL freeze, so the specification's 54 % cannot be kept without
taking the mend out. The floorplan check now holds a miss open when
signoff/pending lists it (commit 1211b15, with four unit tests), and the
starting utilization is listed there. The capture site's padding was
raised: three sites (L3) gave 63.1 % and +0.037 ns at ss, five sites (a
trial in a scratch copy) -0.336 ns at ss, and four sites (L4, commit
fcd1884) give 58.2 %, with pipeline A's site at 49.1 % and pipeline B's at
58.8 %. L4's routed timing in the flow:

.. code-block:: text

   routed_timing: func ss_100C_1v60 worst setup 0.117 ns, total 0.000 ns, worst hold 0.402 ns, partial-sum loop 2.104 ns
   routed_timing: func tt_025C_1v80 worst setup 1.882 ns, total 0.000 ns, worst hold 0.193 ns, partial-sum loop 5.653 ns
   routed_timing: func ff_n40C_1v95 worst setup 2.358 ns, total 0.000 ns, worst hold 0.092 ns, partial-sum loop 7.003 ns
   routed_timing: shift ss_100C_1v60 worst setup 2.760 ns, total 0.000 ns, worst hold 0.433 ns, partial-sum loop 32.484 ns

with 0 violations after detailed routing, but the route check failed on
15 pins over the slew limit at ss, 0.78 ns against 0.75 ns, in the tap 4
logic of group A's engine 0, which the padding spreads further:

.. code-block:: text

   ilminster_corr:electrical:func/ss_100C_1v60  15 pins over a limit, first g_group[0].g_engine[0].u_engine._2457_/C

The ECO layouts on L4 were clean, since the ECO stage's routed round
repairs slew on extracted wires. A new stage, route-repair (commit
fad9e22), does the same for the base between route and finish: on L4 it
found 13 slew or capacitance misses, changed 17 cells and routed 37 nets
again, and left none. That is L5, the delivered base. Its routed timing in
the flow is L4's in func mode, and shift mode at ss goes from +2.760 to
+2.426 ns. The route check passes, and the ECO room check gives 49.1 %,
58.8 % and 58.2 % at the three sites and 103 spare clock sinks by the
capture site. Its starting utilization is 60.4 % and its placed
utilization 66.5 %.

ECO 1 and ECO 2 were laid on L5 by the ECO stage (``make eco REV=eco1``,
then ``REV=eco2``). ECO 1's patch makes 152 cells and its repair brings
that to 192 with buffers; its routed round is no longer needed, it changes
no existing cell, and it leaves the partial-sum loop +0.201 ns at ss in
the flow. ECO 2's patch makes 46 cells, 9 of them flops, 136 with buffers,
and changes no existing cell. Both routed netlists are proved equal to
their revision's synthesis, which is proved equal to its RTL, and both pass
the scan shift (22,106 and 22,115 flops). The flow's routed timing gives
+0.116 ns at ss and +0.092 ns hold at ff in both. The frozen tables were
written again from the change records (commit 6f8d548).

The skew check on the three layouts gives the eleven SRAM clk0 pins 0.128
to 0.155 ns of slew at tt, one pin over the own limit of 0.150 ns (3 or 4
pins in run 023), and the pending rows of base, eco1 and eco2 hold it open.
On L2 the same check had given 0.097 to 0.136 ns.

lp's tree carries the mend through its engine-bank patch, and its whole
testbench passes, but lp was not laid out again: its layout and sign-off
(L5, SO20) stay of the RTL before run 023.

Sign-off
--------

``make signoff-base``, then ``make signoff-eco2`` and ``make signoff-eco1``,
at commit 6f8d548 in the working build, on L5 and its ECO layouts: each
call ran the revision's own checks and its whole sign-off run with
--record. SO25 (base) ran from 23:09 to 23:48, SO26 (eco2) to 00:28 and
SO27 (eco1) to 01:07.

.. code-block:: text

   scan_shift: all 8 chains pass, 22106 flops
   check_skew: OPEN, 1 misses listed as pending (skew-base:sram_slew/tt_025C_1v80)
   eco_density: capture: 58.2 % within 50 um of its cells, worst 50 um window 80.2 % (within 60 % on average)
   SIGNOFF PASS ilminster_corr-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   frozen_except: eco2 against build/ilminster_corr/layout/8_final.def: 0 removed, 0 resized, 0 moved (0 moved or resized), 9 new flops
   scan_shift: all 8 chains pass, 22115 flops
   SIGNOFF PASS ilminster_corr-eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   frozen_except: eco1 against build/ilminster_corr/layout/8_final.def: 0 removed, 0 resized, 0 moved (0 moved or resized), 0 new flops
   SIGNOFF PASS ilminster_corr-eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The next table compares the records with those of run 023's layouts, SO22
(base) and SO23 (eco2), read from ``runs/signoff.csv`` and the runs'
report.json.

=============================  ==========  ==========  ==========  ==========
Figure                         base SO22   base SO25   eco2 SO23   eco2 SO26
=============================  ==========  ==========  ==========  ==========
Setup, func, ss, ns            +0.274      +0.472      +0.199      +0.253
Hold, ff, ns                   +0.077      +0.087      +0.078      +0.086
Setup, shift, ss, ns           +2.468      +2.629      +2.458      +2.623
Power, mW                      220.66      229.57      220.81      229.73
IR drop                        0.52%       0.54%       0.52%       0.54%
Cells after synthesis          81,658      88,979      82,040      89,506
Cell area, um2                 1,172,100   1,293,930   1,175,030   1,297,190
Wire length, um                4,986,800   5,447,650   5,037,470   5,501,090
Block time, cycles             4,987       4,987       4,987       4,987
Mutants, all / control         30 / 20     30 / 20     30 / 20     30 / 20
=============================  ==========  ==========  ==========  ==========

Coverage is 99.24% of lines and 98.80% of branches in base, 99.25% and
98.82% in eco2. The mutants check caught all 50 in both. The bench
group's runs took 55 s together in base, over the 40 s that the sign-off
command's help asks for, though the check passed. The workload's block time stays 4,987
cycles, since the workload closes no integration at a pass edge.
SO27 gives eco1 setup +0.428 ns at ss, hold +0.087 ns at ff and
229.59 mW.

The hand-off views of base and eco2 were built in the working build after
the ECO layouts (``make handoff``, ``make handoff HANDOFF_REV=eco2
HANDOFF_LAYOUT=build/eco2/ilminster_corr/layout``, ``make handoff-hold``
for both, ``make check-pin-order``). Both abstracts pass with 191 pins and
are byte for byte the same, and the pin order matches:

.. code-block:: text

   check_abstract: pass, SIZE 2689.160 BY 1689.120, 191 pins on their edges
   handoff_hold: from reg_addr[4]        0.0262 ns to u_reg_port.u_front_end.addr_q[4]$_DFF_PP0_/D
   handoff_hold: worst hold of the design 0.0262 ns
   handoff_hold: worst hold of the design 0.0261 ns
   pin_order: doc/pin_order.txt matches build/ilminster_corr/layout/8_final.def

Each corner's timing model is written in a session of its own, with that
corner's libraries alone, so the fast view carries fast delays.

A local CI run (``.ci/run`` on a clean clone of commit 6f8d548 with an
empty HOME) passed 28 steps with the flow and skew steps open as listed,
and its flow rebuilt the base routed DEF byte for byte (5fef73a9...). An
earlier one on commit 89d6be6 had failed the flow step on the starting
utilization, before the floorplan check could list it. No release run was
made of these layouts.
