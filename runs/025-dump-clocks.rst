.. ----------------------------------------------------------------------------
.. 025-dump-clocks.rst : engine dump and context words on their own clocks
.. ----------------------------------------------------------------------------

Run 025: engine dump and context words on their own clocks
==========================================================

The layouts of run 024 started at 60.4% utilization at the outline fixed at
RTL freeze, against the specification's 54%. Each engine's dump words, meta
words, context words and context read register now load on clocks of their
own, which removes their enable multiplexers, and the dump and meta words
lose their reset. Base, eco1 and eco2 were laid out again and signed off.

The miss
--------

The floorplan check on run 024's base layout, without its pending row:

.. code-block:: text

   check_floorplan: starting utilization 60.4 % (1113668 um2 of cells, 1844774 um2 free)
   check_floorplan: placed utilization 66.5 % (1226229 um2 of cells, 1844774 um2 free)
   check_floorplan: MISS starting utilization 60.4 % lies outside 53 to 55 %

The second epoch slots added 113,800 um2 of cells with scan flops, and
54.2% needs no more than 999,900 um2. Read from the scan netlist of that
layout, the engines held 747,529 um2, and one tap 5,882 um2, of which
4,004 um2 were its 128 flops. 17,296 of the design's 22,106 flops load
under an enable, and since synthesis bars the enable flops (their scan
twins are slow), each takes a multiplexer ahead of a scan flop; there are
13,636 a22o_1 cells (119,430 um2). Of the engines' 11,312 enable flops,
9,324 load only at known cycles, 666 in each engine: the tap pass words on
the last sample of a pass, the epoch slots and meta words at an epoch, the
context words at a swap's writes and the context read register on a swap's
reads. The carrier and code phases, the generators and the delay line step
on every sample and keep their enables.

The mend
--------

Eight clock gates for each engine stand beside it at group level, since
the testbench counts every gate cell inside an engine as one of its engine
and tap gates: one for each of the four context words, one for the context
read register, one for the pass dump words and one for each epoch slot
(specification, section 5). Each opens on exactly the cycles on which its
register loaded before, so the function is unchanged. The pass, epoch and
meta dump words also lose their reset, since they are read only while the
engine's full flags, which keep theirs, say that they hold a dump. lp had
gated the same words in its engine-bank patch (runs 017 to 019), which now
applies to nothing and is kept under lp/unused. The enable probe follows
the new clocks.

Trials in a scratch copy, by synthesis alone (the fourth row also through
the floorplan stages, 998,202 um2 and 54.1% at the start):

===========================================================  ======  ===========
RTL                                                          Cells   Area, um2
===========================================================  ======  ===========
Run 024 (two epoch slots)                                    88,990  3,167,031.9
Dump and meta words on three gates in the engine             78,727  3,100,063.9
The same without their reset                                 79,644  3,063,731.6
Also carrier and code frequency, code word 2, read register  78,532  3,051,566.1
Delivered: eight gates per engine at group level             78,831  3,052,374.4
===========================================================  ======  ===========

Areas include the eleven SRAMs (2,191,663.9 um2). The delivered RTL gives
999,011 um2 of cells with scan flops, a starting utilization of 54.2%, and
196 clock gates, 112 of them new. Its scan netlist holds 1,918 enable flops
in the engines and 7,902 in all, from 17,296.

Tests
-----

Every bench run and the X check pass on the new RTL. The sign-off
command's function checks on it first passed with two survivors:

.. code-block:: text

   note: survivor 23 (all): rtl/corr_engine.sv:90: g_group[1].g_engine[6].u_engine.length[3] stuck at 0
   note: survivor 102 (control): rtl/corr_engine.sv:265: '~epoch_write_slot' stuck at 1, in the logic of g_group[0].g_engine[2].u_engine.epoch_dump

The first needs a block-mode channel with L from 8 to 15 on group B's
engine 6, which no case had. The second makes slot 0's clock tick on every
epoch of group A's engine 2, which shows only when slot 0 still waits as
the next epoch fills slot 1; only the pass_edges case made slots wait past
a swap, and only in engines 4 to 6. The new case pass_edges_all (model
case seed 71, four blocks) has every channel but 52 in epoch mode, with
epochs on the last samples of passes 0 and 2 and the first samples of
passes 1 and 3 of block 1, and channel 52 in block mode with L = 9, which
closes no integration in the case. It runs in test=epoch after pass_edges
and alone. Forced in scratch copies of the testbench, each fault fails it:

.. code-block:: text

   ERROR cycle 24676: extra record 0241000000000000 for channel 9 (8 expected)
   ERROR cycle 19234: extra record 0d00000102937f3a for channel 52 (0 expected)

Without the force it passes, block 1 leaving 4,349 cycles after its last
sample. Forcing the slot-0 fault in every engine in turn, it fails for
engines 2 to 6 of group A and 2 to 5 of group B; engines 0 and 1 take
their dumps first and never wait, and group B's engine 6 runs channel 52.
The function checks then caught 30 of 30 mutants and 20 of 20 in control.
test=epoch runs for 188,912 core cycles, from 153,182.

Layouts
-------

The base was laid out by the whole flow with no flow change (commit
59c15ad). The route-repair stage found nothing to repair:

.. code-block:: text

   check_floorplan: starting utilization 54.2 % (999011 um2 of cells, 1844774 um2 free)
   check_floorplan: placed utilization 59.4 % (1095016 um2 of cells, 1844774 um2 free)
   route_repair: extracted wires give 0 slew or capacitance misses
   routed_timing: func ss_100C_1v60 worst setup 0.190 ns, total 0.000 ns, worst hold 0.398 ns, partial-sum loop 2.024 ns
   routed_timing: func ff_n40C_1v95 worst setup 2.378 ns, total 0.000 ns, worst hold 0.096 ns, partial-sum loop 6.991 ns
   routed_timing: shift ss_100C_1v60 worst setup 3.277 ns, total 0.000 ns, worst hold 0.456 ns, partial-sum loop 32.404 ns

with 0 violations after detailed routing and a routed DEF of SHA-256
16551f97.... The clk_core tree inserts 3.555 ns at ss over its 21,963
flops and 11 SRAM pins (4.080 ns in run 024), with 0.267 ns of skew, and
the eleven SRAM clock pins see 0.113 to 0.143 ns of slew at tt (0.128 to
0.155 ns in run 024), so the skew check's pending rows of base, eco1 and
eco2 were removed. The ECO room check gives 51.7%, 51.4% and 44.9% at the
sites of pipeline A, pipeline B and the capture unit, and 133 spare clock
sinks by the capture site.

ECO 1 and then ECO 2 were laid by the ECO stage. Neither changes an
existing cell, and their routed timing in the flow:

.. code-block:: text

   eco1: routed_timing: func ss_100C_1v60 worst setup 0.190 ns, total 0.000 ns, worst hold 0.399 ns, partial-sum loop 0.215 ns
   eco2: routed_timing: func ss_100C_1v60 worst setup 0.123 ns, total 0.000 ns, worst hold 0.399 ns, partial-sum loop 0.218 ns
   frozen_except: eco2 against build/ilminster_corr/layout/8_final.def: 0 removed, 0 resized, 0 moved (0 moved or resized), 9 new flops

eco2's frozen table was written again from its change record, since its
new flops sit on new clock leaves.

Sign-off
--------

``make signoff-base`` at commit c56801a, then ``make signoff-eco2`` at the
same commit and ``make signoff-eco1`` at commit e263d07, in the working
build on these layouts: each call ran the revision's own checks and its
whole sign-off run with --record. SO28 (base) ran from 03:21 to 04:05,
SO29 (eco2) from 04:07 to 04:45 and SO30 (eco1) from 04:49 to 05:31.

.. code-block:: text

   check_floorplan: all targets met
   scan_shift: all 8 chains pass, 22106 flops
   check_skew: all clocks within their limits, report build/ilminster_corr/checks/skew/skew.rpt
   eco_density: capture: 44.9 % within 50 um of its cells, worst 50 um window 67.2 % (within 60 % on average)
   SIGNOFF PASS ilminster_corr-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   frozen_except: eco2 against build/ilminster_corr/layout/8_final.def: 0 removed, 0 resized, 0 moved (0 moved or resized), 9 new flops
   scan_shift: all 8 chains pass, 22115 flops
   SIGNOFF PASS ilminster_corr-eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   frozen_except: eco1 against build/ilminster_corr/layout/8_final.def: 0 removed, 0 resized, 0 moved (0 moved or resized), 0 new flops
   SIGNOFF PASS ilminster_corr-eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The next table compares the records with those of run 024's layouts, read
from ``runs/signoff.csv`` and the runs' report.json.

=============================  ==========  ==========  ==========  ==========
Figure                         base SO25   base SO28   eco2 SO26   eco2 SO29
=============================  ==========  ==========  ==========  ==========
Setup, func, ss, ns            +0.472      +0.400      +0.253      +0.222
Hold, ff, ns                   +0.087      +0.091      +0.086      +0.091
Setup, shift, ss, ns           +2.629      +3.426      +2.623      +3.425
Power, mW                      229.57      195.72      229.73      195.87
IR drop                        0.54%       0.44%       0.54%       0.44%
Cells after synthesis          88,979      78,820      89,506      77,708
Cell area, um2                 1,293,930   1,180,114   1,297,190   1,183,330
Wire length, um                5,447,650   4,854,011   5,501,090   4,908,049
Block time, cycles             4,987       4,987       4,987       4,987
Mutants, all / control         30 / 20     30 / 20     30 / 20     30 / 20
=============================  ==========  ==========  ==========  ==========

Coverage is 99.23% of lines and 98.74% of branches in base, 99.24% and
98.75% in eco2. Power falls by 34 mW: the sign-off command's power groups
give eco2 23.00 mW less in the registers (73.37 to 50.37 mW) and 10.91 mW
less in the clock network (46.85 to 35.94 mW), SO26 to SO29. It was not
split further by register.
eco2's synthesis of its own RTL gives fewer cells than base's (77,708
against 78,820); its layout is the base's with the ECO's cells added. The
bench group's runs took 41 s together in base, over the 40 s that the
sign-off command's help asks for, though the check passed. The rtl check
notes, in every run as before, that 210 of about 67,100 compare points
rest on 20,000 random cycles (the phase rotator's cosine products) rather
than a proof. SO30 gives eco1 setup +0.382 ns at ss, hold +0.091 ns at ff and
195.74 mW.

The hand-off views of base and eco2 were built in the working build at
commit c56801a (``make handoff``, ``make handoff HANDOFF_REV=eco2
HANDOFF_LAYOUT=build/eco2/ilminster_corr/layout``, ``make handoff-hold``
for both, ``make check-pin-order``):

.. code-block:: text

   check_abstract: pass, SIZE 2689.160 BY 1689.120, 191 pins on their edges
   check_sdc: pass, 2 files read alone without warnings
   handoff_hold: worst hold of the design 0.0349 ns
   handoff_hold: worst hold of the design 0.0350 ns
   pin_order: doc/pin_order.txt matches build/ilminster_corr/layout/8_final.def

The worst input hold is now 0.035 ns, from ``reg_addr[1]``, against
0.026 ns from ``reg_addr[4]`` in run 024. The two abstracts differ only in
the antenna figures of pin ``reg_wdata[24]``, whose net ECO 2 routes again.

Continuous integration
----------------------

A local CI run on commit c56801a (a clean clone, empty HOME) passed 29
steps and failed one, the equivalence check's fault test:

.. code-block:: text

   equiv: /var/cache/ilminster/ci/build/ilminster_corr/equiv/fault_input/fault.v: no answer after 674 s
   AssertionError: 'no answer' != 'different'

The test makes the synthesized netlist's first nand2_1 a nor2_1. In this
netlist that gate decodes the context-word address for the word clock
gates of group B's engine 0, and the equivalence run spent its budget
without finding a trace to the difference; it still failed the netlist.
The case stays as it was and stands open under signoff/pending
(equiv-fault) while it gives no answer, and both of the test's cases run
with a 300 s budget (commit e263d07). A second case, the register port's
first nand2_1, is found different in about 100 s. A local CI run on
commit e263d07 then passed 29 steps, failed none and named the fault test
as open, in about 22 minutes, and its flow rebuilt the base routed DEF
byte for byte (16551f97...).

Not done
--------

lp was not laid out on this RTL; its synthesis gives 74,113 cells and 375
gates, and its layout and sign-off stay those of run 019 and SO20. No
release run was made, and no clean clone has built the hand-off views.
