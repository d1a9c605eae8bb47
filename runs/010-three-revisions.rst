.. ----------------------------------------------------------------------------
.. 010-three-revisions.rst : base, eco1 and eco2 from one make signoff call
.. ----------------------------------------------------------------------------

Run 010: the three revisions from one make signoff call
=======================================================

One call, ``make -k signoff SIGNOFF_MODE_base=--release``, ran in a fresh
clone of commit b8427df with an empty build folder. The clone stood where
the locked limits lie beside the project, so the lock check compared them
in every run. The call rebuilt the base layout to GDS with eight pinned
threads, ran the base revision's own checks and its whole sign-off run as a
release run against the figures that SO5 recorded, and then, for eco1 and
eco2 in turn, laid the change onto the routed database before it, ran the
revision's own checks and its whole sign-off run with --record. The -k flag
lets the revisions go on if an earlier revision's sign-off run fails; none
did. The call ended with status 0 after 4 h 29 min of wall time, with a
peak of 13.6 GB:

.. code-block:: text

   SIGNOFF PASS ilminster_corr-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ilminster_corr-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ilminster_corr-eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   Elapsed (wall clock) time (h:mm:ss or m:ss): 4:28:43
   Maximum resident set size (kbytes): 13620524

The recorded figures of eco1 and eco2 that the clone wrote to
runs/signoff.csv are committed; the base rows are SO5's, which the release
run compared and does not rewrite.

Base: release run SO8
---------------------

The rebuilt base layout is the one that SO5 signed off: the routed DEF's
SHA-256 (89ddb201...) equals that of the working build, which SO5's flow
wrote. The release run compared all sixteen recorded items with SO5's
figures and passed them, and the lock check passed both of its items.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 5066 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_block_cycles=4987 synth_cells=81706 ... power_mw=220.5 period_ns=9.62 setup_slack_ns=0.38228 hold_slack_ns=0.095874 ...
   SIGNOFF PASS ilminster_corr-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

The layout and own checks took 13 minutes and the sign-off run 85, of which
the DRC deck took 84 while a local CI run shared the machine for its first
half.

eco1: SO9
---------

``make eco REV=eco1`` wrote the same routed DEF as in the working build
(SHA-256 77297a57...), proved it equivalent to the eco1 synthesis (12 s),
which was proved against the eco1 RTL (36 s), and passed the scan shift
(19,584 flops), the frozen table, the partial-sum unit testbench on the
eco1 sources in both simulators and its failure on the wrapping add, and
the X, skew and utilization checks (63.4% routed). 32 existing cells were
moved or resized. The whole sign-off run with --record passed every check
it could judge; this is eco1's first whole run.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 1050 s
           note: placement: frozen.except allows 218 changes
   PASS  drc          3 of 3 items passed, 4891 s
   SIGNOFF PASS ilminster_corr-eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures: worst setup +0.382 ns, worst hold +0.096 ns, shift-mode
worst +3.673 ns (recovery of the core reset), 81,961 cells, 220.6 mW, IR
drop 0.51%, coverage 99.07% of lines and 98.40% of branches, mutants 28 of
30 and 19 of 20 in control, with the same three survivors as base. The
run took 82 minutes, 81 of them in the DRC deck.

eco2: SO10
----------

``make eco REV=eco2`` laid ECO 2 onto the eco1 layout with its new
registers in the room by the capture unit and wrote the same routed DEF as
the working build had at commit 4e2d74b (SHA-256 1cb2b9b3...). It proved
the layout equivalent to the eco2 synthesis (10 s), which was proved
against the eco2 RTL (27 s), and passed the scan shift (19,593 flops, chain
0 at 2,457), the frozen table, the partial-sum unit testbench on the eco2
sources and the X, skew and utilization checks (63.6% routed). 44 existing
cells were moved or resized.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 904 s
           note: placement: frozen.except allows 415 changes
           note: clock_tree: frozen.except allows 9 changes
   PASS  drc          3 of 3 items passed, 4110 s
   SIGNOFF PASS ilminster_corr-eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures: worst setup +0.377 ns, worst hold +0.095 ns, shift-mode worst
+3.669 ns (reset recovery), 82,009 cells, 221 mW, IR drop 0.51% (9.2 mV),
coverage 99.1% of lines and 98.4% of branches, mutants 29 of 30 and 19 of
20 in control. The run took 69 minutes. SO7, on the first eco2 layout, had
given setup +0.254 ns and hold +0.097 ns.

What failed on the way
----------------------

- The first call of this run was made in a clone that had no copy of the
  locked limits beside it, so its lock check would have had nothing to
  compare, as in SO5. It was stopped while the base sign-off run was in its
  first checks and made again from an empty build folder in a clone beside
  the limits.
- The pattern that stopped that first call also matched the sign-off
  command of a local CI run's function step, which then failed with signal
  15. That step was run again alone in the same clone and passed (lock not
  applicable there, design, bench, coverage and mutants passed); the CI
  run's other nineteen steps had passed.
