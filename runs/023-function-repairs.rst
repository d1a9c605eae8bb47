.. ----------------------------------------------------------------------------
.. 023-function-repairs.rst : repaired RTL laid out and signed off
.. ----------------------------------------------------------------------------

Run 023: repaired RTL laid out and signed off
=============================================

Three function defects of the RTL that every revision shares, and one of the
flow, were repaired, and base, eco1 and eco2 were laid out again from the
repaired RTL and signed off. The defects and their tests:

- Integration length. A pass dump closed a block-mode integration only when
  nb + 1 equalled L, so lowering L during an open integration left the
  channel without records until it was disabled. The partial-sum pipeline,
  the reference model, the unit testbench's model and the specification now
  close it when nb + 1 is L or more. The model test of a lowered length
  failed 4 subtests on the old rule; the testbench's lower_length test, run
  inside test=epoch, failed with "channel 0: 0 records from the first dump
  at length 3, expected 8" on the old RTL.
- Acknowledge across a core reset. The clk_reg side saw the core reset only
  through the synchronizers of ack_level and core_alive, so an acknowledge
  already in the first stage arrived ahead of the fall of the alive level
  and reg_ack rose with the core in reset. The two reset pins are now joined
  in front of a third reset synchronizer on clk_reg, which clears both
  synchronizers at once. The reset_ack test, run inside test=reset_core,
  failed 20 of 20 trials on the old RTL and passes 20 of 20.
- Dumps overwritten under time marks. The scheduler went on to the next
  pass without looking at the dump flags, so a partial-sum pipeline that
  fell more than a pass behind lost pass and epoch dumps or gave them to
  the wrong channel. The last sample of a pass now waits while any pass
  dump waits, and the samples wait while an engine with a waiting epoch
  dump nears its next epoch. The mark_burst test, run inside test=time_marks,
  failed with 151 errors on the old RTL (channel 4 given engine 1's pass 1
  dump, 12 channels without records). The workload's block time stays 4,987
  cycles.
- The ECO margin file was not an input of the place, tree and route stages.
  It is now, and scripts/check_stage_inputs.py, which failed on the old
  Makefile naming the three stages, checks every stamped stage.

The function checks of the sign-off command on the repaired RTL left one
surviving mutant, tm_lost stuck at 0 in the time-mark queue, because no test
lost a mark. The mark_lost test, run inside test=time_marks, loses marks 8,
10, 12 and 14 of a burst two cycles apart and fails on that mutant; the
mutants check then caught 30 of 30 and 20 of 20.

Layouts
-------

The base was laid out three times, each judged at routed timing and the own
checks before any sign-off run. Both ECOs were laid on each by the ECO stage.

L1, commit ac19cc5. The flow gave +0.206 ns setup at ss and +0.093 ns hold
at ff, but the skew check missed the clk_reg insertion limit at tt: 0.812 ns
against 0.81 ns, where the layout before the repairs gave 0.677 ns. The two
new register-port flops made the tree builder cluster clk_reg's 144 sinks
into 22 drivers with a clkinv_4 at the first level (16 drivers before). On
L1, eco2's routed timing gave -0.106 ns at ``u_reg_port.read_hold[27]``
while the ECO stage's own routed check read +0.276 ns. The stage had that
register under a false path, since only the registers that the change
reached when it was patched in are timed in its rounds, and repair had then
buffered ``cmd_addr[3]``, which also feeds the read select. The routed check
now times every register (commit ff4b831); it reads -0.085 ns, as a fresh
session does, and its routed round gave eco2 +0.168 ns.

L2, commit 8aa3477, sizes every clk_reg tree driver to the largest of its
kind: clk_reg inserts 0.747 ns at tt, the flow gives +0.294 ns setup. Its
recorded sign-off run SO21 failed the clocks group alone, 28 passed:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 382 s
           fail slew/func/tt_025C_1v80: 163.42 ps (at most 150), u_rb.rdata_q[0]$_DFFE_PP_/CLK; 17 of 19615 pins over

The flops that share a leaf with an SRAM clock pin were over the limit. L3,
commit f79f1ae, also sizes each such leaf's driver up. A --only clocks run
on it passed 16 of 16, and the SRAM clock pins see 0.136 to 0.167 ns at tt
(0.139 to 0.218 ns on L2). L3 is the delivered base.

The ECOs on L3 (commit 389b7aa's flow): ECO 1 creates 183 cells, 152 of
them its gates, and its routed round, at -0.251 ns on the partial-sum loop
before it, resizes 31 start cells and moves 2, leaving the loop +0.155 ns
in the flow. ECO 2 creates 157 cells, 9 of them flops, and resizes 2 more.
The flow's routed timing at ss gives +0.058 ns (base), +0.058 ns (eco1)
and +0.066 ns (eco2), and hold at ff +0.098, +0.098 and +0.098 ns. The
frozen tables were written again from the change records.

lp's tree on the repaired RTL was laid out once by the unchanged lp flow,
as a trial in the working build. It meets timing in the flow (+0.267 ns
setup at ss, +0.108 ns hold at ff) and passes the floorplan, route, X,
scan shift, utilization, ECO room, partial-sum unit and equivalence checks,
but its skew check misses lp's own aims:

.. code-block:: text

   clk_core  skew 0.384 ns over register and sram pins (limit 0.480), insertion 3.764 ns (limit 3.500)
   clk_reg   skew 0.027 ns over register and sram pins (limit 0.480), insertion 0.857 ns (limit 0.810)
   sram      clock pin slew 0.057 to 0.119 ns over 11 pins, worst g_group[1].u_sb1.u_macro/clk0 (limit 0.080)

lp was not signed off on it, and lp's record stays SO20 of layout L5.

Sign-off
--------

``make signoff-base``, then ``make signoff-eco2`` and ``make signoff-eco1``,
at commit 389b7aa in the working build, on L3 and its ECO layouts: each
call ran the revision's own checks and its whole sign-off run with
--record. SO22 (base) ran from 16:02 to 16:37, SO23 (eco2) to 17:10 and SO24 (eco1)
to 17:47.

.. code-block:: text

   scan_shift: all 8 chains pass, 19614 flops
   check_skew: OPEN tt_025C_1v80: SRAM clock-pin slew 0.167 ns at g_group[1].u_sb0.u_macro/clk0 exceeds 0.150 ns, 3 of 11 pins over (pending skew-base:sram_slew/tt_025C_1v80)
   eco_density: 18 ungated clk_core leaves within 100 um of the capture site, cluster size 32, slew limit 0.150 ns: 216 spare sinks (within 10 needed)
   SIGNOFF PASS ilminster_corr-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   frozen_except: eco2 against build/ilminster_corr/layout/8_final.def: 0 removed, 33 resized, 2 moved (35 moved or resized), 9 new flops
   scan_shift: all 8 chains pass, 19623 flops
   SIGNOFF PASS ilminster_corr-eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   frozen_except: eco1 against build/ilminster_corr/layout/8_final.def: 0 removed, 31 resized, 2 moved (33 moved or resized), 0 new flops
   SIGNOFF PASS ilminster_corr-eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The next table compares the records with those of the layouts before the
repairs: SO16 (base, release 1.1) and SO19 (eco2 of run 016), read from
``runs/signoff.csv`` and the runs' report.json.

=============================  ==========  ==========  ==========  ==========
Figure                         base SO16   base SO22   eco2 SO19   eco2 SO23
=============================  ==========  ==========  ==========  ==========
Setup, func, ss, ns            +0.382      +0.274      +0.175      +0.199
Hold, ff, ns                   +0.096      +0.077      +0.095      +0.078
Setup, shift, ss, ns           +4.576      +2.468      +3.771      +2.458
Power, mW                      220.50      220.66      220.68      220.81
IR drop                        0.51%       0.52%       0.51%       0.52%
Cells after synthesis          81,706      81,658      82,102      82,040
Cell area, um2                 1,165,230   1,172,100   1,168,380   1,175,030
Wire length, um                4,959,210   4,986,800   5,006,610   5,037,470
Block time, cycles             4,987       4,987       4,987       4,987
Mutants, all / control         30 / 20     30 / 20     30 / 20     30 / 20
=============================  ==========  ==========  ==========  ==========

Coverage is 99.23% of lines and 98.77% of branches in base, 99.24% and
98.79% in eco2. SO24 gives eco1 setup +0.274 ns at ss, hold +0.077 ns at
ff and 220.67 mW. The worst setup path in shift mode is now the recovery from
``rst_core_n`` at an engine's tap accumulator, +2.468 ns against 40 ns.
IR drop is 9.3 mV on VPWR in both.

The hand-off views of base and eco2 were built in the working build after
L3's ECO layouts (``make handoff``, ``make handoff HANDOFF_REV=eco2
HANDOFF_LAYOUT=build/eco2/ilminster_corr/layout``, ``make handoff-hold``
for both, ``make check-pin-order`` and ``make test-handoff-checks``). Both
abstracts pass with 191 pins, and the pin order matches:

.. code-block:: text

   check_abstract: pass, SIZE 2689.160 BY 1689.120, 191 pins on their edges
   handoff_hold: from reg_wdata[9]       0.0132 ns to u_reg_port.u_front_end.wdata_q[9]$_DFF_PP0_/D
   handoff_hold: worst hold of the design 0.0132 ns
   handoff_hold: worst hold of the design 0.0143 ns
   pin_order: doc/pin_order.txt matches build/ilminster_corr/layout/8_final.def

A local CI run (``.ci/run`` on a clean clone of commit 389b7aa with an empty
HOME) passed 29 steps with the skew step open as listed, and its flow
rebuilt the base routed DEF byte for byte (ba05a31f...). No release run was
made of these layouts.
