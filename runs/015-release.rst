.. ----------------------------------------------------------------------------
.. 015-release.rst : release runs of base, eco1 and eco2, and the hand-off views
.. ----------------------------------------------------------------------------

Run 015: release 1.1, commit 058e7a1
====================================

One call, ``make -k signoff SIGNOFF_MODE=--release``, ran in a fresh clone
of commit 058e7a1 with an empty build folder, beside the locked limits so
that the lock check compared them in every run. It rebuilt the base layout
to GDS, ran the base revision's own checks and its whole sign-off run, and
then, for eco1 and eco2 in turn, laid the reworked patch onto the routed
database before it, ran the revision's own checks and its whole sign-off
run. Every sign-off run was a release run: it compared its figures with
those that the committed record holds (SO5 for base, SO14 for eco1, SO15
for eco2) and did not write the record. The call ended with status 0
after 4 h 37 min of wall time, with a peak of 13.8 GB:

.. code-block:: text

   SIGNOFF PASS ilminster_corr-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ilminster_corr-eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ilminster_corr-eco2: 31 passed; not applicable: rebuilt, levels, faults
   Elapsed (wall clock) time (h:mm:ss or m:ss): 4:37:26
   Maximum resident set size (kbytes): 13765180

The routed DEFs that the clone wrote have the same SHA-256 as those that
the records hold: base 89ddb201... (runs 008 to 011), eco1 889d9231... and
eco2 e130d4cc... (run 014). Commit 058e7a1 is release 1.1. It differs from
commit 4e8d371 of SO15 only in documents, the records of run 014 and
``make handoff-hold``, which reads the hand-off views and changes no design,
constraint or layout file.

Base: SO16
----------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 4944 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ilminster_corr-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

The layout reached the routed DEF in 9 minutes and GDS in 12. The own
checks (X check, scan shift through all eight chains of 2,448 flops, skew,
utilization, ECO room and the partial-sum unit testbench) passed in 4
minutes, and the sign-off run took 82 minutes, nearly all of it in the DRC
deck: 4,944 s against 4,022 s in run 011. The hand-off clone and a CI run
shared the machine with it for its first hour, but eco1's deck took
4,853 s with the machine to itself, so most of the difference is the
machine, which was replaced after run 011. Its figures equal SO11's:
worst setup +0.382 ns (+0.382282), worst hold +0.096 ns (+0.095874),
shift-mode worst +4.576 ns (reset recovery), 81,615 cells (81,706 after
synthesis), 220.5 mW, IR drop 0.51% (9.2 mV), coverage 99.07% of lines and
98.58% of branches, mutants 30 of 30 and 20 of 20 in control, and 4,987
cycles from block-ready to the last record. The SRAM ``clk0`` pins see
0.198 to 0.312 ns of rising slew at ss, 0.122 to 0.190 ns at tt and 0.089
to 0.139 ns at ff, as in SO11. The flow's routed timing of the same layout
gives +0.342 ns setup at ss, +0.098 ns hold at ff and 1.924 ns on the
partial-sum loop.

eco1: SO17
----------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 970 s
   PASS  drc          3 of 3 items passed, 4853 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ilminster_corr-eco1: 31 passed; not applicable: rebuilt, levels, faults

``make eco REV=eco1`` laid ECO 1's added logic (152 cells as
synthesized, of which the patch created 151) onto the base
database and wrote the same routed DEF as run 014 (889d9231...): 209 cells
created with the repair's buffers, and no existing cell moved, resized or
removed (limit 300). It proved the routed netlist equivalent to the eco1
synthesis (10 s), which was proved against the eco1 RTL (29 s), and passed
the scan shift (19,584 flops), the frozen table against the change records
and the layouts (no exception), the partial-sum unit testbench on the eco1
sources in both simulators, its failure on the wrapping add before it (12
missed clamps, as required), and the X, skew and utilization checks (63.3%
routed), in 9 minutes. The release run compared sixteen figures with
SO14's record and passed them. Its figures
equal SO14's: worst setup +0.382 ns (+0.382227), worst hold +0.096 ns
(+0.095814), shift-mode worst +4.576 ns (reset recovery), 81,961 cells
(82,052 after synthesis), 220.5 mW, IR drop 0.51% (9.2 mV), coverage
99.07% of lines and 98.58% of branches, mutants 30 of 30 and 20 of 20 in
control. The SRAM ``clk0`` slews equal the base's. The run took 81
minutes.

eco2: SO18
----------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 1055 s
           note: placement: frozen.except allows 4 changes
           note: clock_tree: frozen.except allows 9 changes
   PASS  drc          3 of 3 items passed, 4594 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ilminster_corr-eco2: 31 passed; not applicable: rebuilt, levels, faults

``make eco REV=eco2`` laid ECO 2's added logic (47 cells as synthesized,
9 of them flops; the patch created 36 gates and the 9 flops) onto the eco1
database and wrote the same routed DEF as run 014 (e130d4cc...): 221 cells
created with the repair's buffers, the 9 flops in the capture unit's room
(farthest 86.8 um from its spot) and stitched into chain 0, and, against the
base, 7 existing cells resized, none moved and none removed (limit 300).
It proved the routed netlist equivalent to the eco2 synthesis (12 s), which
was proved against the eco2 RTL (35 s), and passed the scan shift (19,593
flops, chain 0 at 2,457), the frozen table against the change records and
the layouts (7 resized, 9 new flops), the partial-sum unit testbench on the
eco2 sources in both simulators and the X, skew and utilization checks
(63.4% routed), in 12 minutes. The flow's routed timing of the layout gives
+0.021 ns setup at ss on the register read select and 0.302 ns on the
partial-sum loop, as in run 014. The release run compared sixteen figures
with SO15's record and passed them. Its figures
equal SO15's: worst setup +0.094 ns (+0.094237, the register read select
through ECO 2's new gate), worst hold +0.095 ns (+0.094514), shift-mode
worst +3.499 ns (reset recovery), 82,009 cells (82,102 after synthesis),
220.7 mW, IR drop 0.51% (9.2 mV), coverage 99.08% of lines and 98.60% of
branches, mutants 30 of 30 and 20 of 20 in control. The SRAM ``clk0``
slews equal the base's. The run took 77 minutes.

Hand-off views
--------------

A second fresh clone of commit 058e7a1, with an empty build folder of its
own, ran ``make handoff``, ``make eco REV=eco1``, ``make eco REV=eco2`` and
``make handoff HANDOFF_REV=eco2
HANDOFF_LAYOUT=build/eco2/ilminster_corr/layout`` with status 0 in 34
minutes (peak 5.9 GB), beside the first call's base layout and sign-off
run. Its three routed DEFs have the SHA-256 given above, and the eco2
layout stage counted 7 existing cells resized, none moved and none removed,
as in run 014. Both sets of views were written (GDS, LEF abstract, Liberty
models and SPEF at ss, tt and ff, netlists with and without supplies, func
and shift SDC, pin order, SRAM views; 439 MB for base and 441 MB for eco2).
The abstract check passed for both (2,689.160 x 1,689.120 um, 191 pins on
their edges) and the SDC check read both written constraint files alone
without warnings. The two abstracts, pin orders and SRAM views are equal,
and the pin order equals the committed one. Each corner's model was written
in a session of its own; the first entry of ``res_valid``'s rising
clock-to-output table and the corner sessions' worst slacks with the
model's constraints are:

.. list-table:: Table 1. Hand-off timing models, run 015
   :header-rows: 1
   :widths: 22 26 26 26

   * - Corner
     - res_valid, base and eco2
     - Worst setup, base and eco2
     - Worst hold, base and eco2
   * - ss_100C_1v60
     - 5.6235 and 5.6236 ns
     - 0.342 and 0.021 ns
     - 0.194 ns, both
   * - tt_025C_1v80
     - 3.0176 ns, both
     - 1.984 and 2.075 ns
     - 0.060 ns, both
   * - ff_n40C_1v95
     - 1.9715 ns, both
     - 2.365 and 2.442 ns
     - 0.014 ns, both

The corner sessions time the routed database with the layout tool's own
extraction, whose SPEF they write, as the flow's routed timing does, so
their setup figures are close to the flow's and below the sign-off runs'
(run 013 gives the cause). ``make handoff-hold`` then timed
each set of views in a plain session (netlist, ff parasitics, the model's
constraints; 638 drivers without parasitics, the same in both). Of 62
inputs, 50 have a hold path and 12 have none in func mode (the two resets,
``test_mode``, ``scan_en`` and ``scan_in[7:0]``). The smallest slacks are
the same in base and eco2, except ``tm_strobe``:

.. code-block:: text

   handoff_hold: from reg_addr[4]        0.0142 ns to u_reg_port.u_front_end.addr_q[4]$_DFF_PP0_/D
   handoff_hold: from reg_wdata[6]       0.0197 ns to u_reg_port.u_front_end.wdata_q[6]$_DFF_PP0_/D
   handoff_hold: from reg_addr[0]        0.0311 ns to u_reg_port.u_front_end.addr_q[0]$_DFF_PP0_/D
   handoff_hold: from reg_wdata[10]      0.0632 ns to u_reg_port.u_front_end.wdata_q[10]$_DFF_PP0_/D
   handoff_hold: from tm_strobe          0.1605 ns (base), 0.0925 ns (eco2)
   handoff_hold: worst hold of the design 0.0142 ns

What failed on the way
----------------------

A first release call, in a clean clone of commit 69591d8 (the commit
before ``make handoff-hold``), rebuilt the base layout with the routed DEF
given above, gave SIGNOFF PASS in the base revision's release run with the
figures of SO11, and laid eco1 with the routed DEF given above. The machine
was shut down during eco1's sign-off run, which ended that call, its hand-off
clone's build folder and their reports and logs; no figure of it stands in
this record beyond these. The call was made again from commit 058e7a1, so
that the release commit holds every target that this record uses.

A CI run of the test command in a fresh clone of commit 058e7a1, with an
empty home folder, ran beside the base sign-off run and passed 22 of 22
steps. A second, on a commit of these documents before their last figures,
ran beside the eco2 sign-off run and passed 22 of 22 steps as well.
