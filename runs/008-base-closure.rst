.. ----------------------------------------------------------------------------
.. 008-base-closure.rst : ECO room, worst paths, make signoff from a clone
.. ----------------------------------------------------------------------------

Run 008: closure of the base revision, SO4 and SO5
==================================================

The base revision was rebuilt with the ECO room kept in placement and signed
off twice. SO4 ran the sign-off command whole with --record at commit
6d612a0, on the layout that the flow files of commit a26ece5 built in the
working build. SO5 is one call
of ``make signoff`` in a fresh clone of commit 0541c58 with an empty build
folder: it rebuilt the layout to GDS with eight pinned threads, ran every own
check and then the whole sign-off run with --record. Both ended SIGNOFF
PASS, and SO5 wrote the same fourteen figures that SO4 had recorded.

.. code-block:: text

   SIGNOFF PASS ilminster_corr-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   Elapsed (wall clock) time (h:mm:ss or m:ss): 1:31:38
   Maximum resident set size (kbytes): 11663176

The lock check had nothing to compare in the clone, which has no copy of the
locked limits beside it; SO4, run in the working tree, passed it. The sign-off
run took 82 minutes of the 92, of which the DRC deck took 34.

ECO room
--------

The first signed-off layout (commit ab21cff) missed the density that the
specification keeps for the ECOs near the partial-sum pipelines and the
capture unit. The cause was that placement had nothing holding that room:
timing-driven placement packs the pipelines, and the later repair and clock
buffers fill what is left. The flow now finds the add loop of each pipeline
and the blanking logic by query after the first placement and pads every
movable cell within 50 um of them, in every stage that legalizes. A partial
placement blockage over the same boxes was tried first and stopped the
detailed placer (DPL-0036). Padding applied after global placement alone
changed nothing, since the legalizer only filled the free sites with it.

==================================  ===============  ===============
Routed figure                       ab21cff          SO5
==================================  ===============  ===============
Density near pipeline A's add loop  54.1%            50.5%
Density near pipeline B's add loop  57.2%            51.9%
Density near the blanking logic     70.2%            56.1%
Spare clk_core sinks, 100 um        not counted      262
Partial-sum loop slack at ss        2.233 ns         1.924 ns
clk_core insertion and skew at ss   4.322, 0.262 ns  4.623, 0.261 ns
==================================  ===============  ===============

The ab21cff column is measured on a rebuild of that layout at commit
9cfa5df, whose flow files are the same, with the new sites (the pipelines'
add loops rather than the whole pipelines, which the first check used and
which read 61.3% and 65.8%). The spare sinks count the ungated clk_core
leaves whose driver lies within 100 um of the blanking logic, each against
the tree's largest leaf of 32 sinks and the 150 ps clock-pin slew at the
typical corner. The padding spreads the band's logic, so the tree grew by
0.3 ns of insertion, within the skew check's limits.

Worst paths
-----------

The routed timing of the SO5 layout lists these ten worst setup paths in func
at ss. The stage named is the largest single step of arrival along the data
path.

=====  ==============================================  =============================================  =========================================
Slack  Start                                           End                                            Largest stage
=====  ==============================================  =============================================  =========================================
0.342  u_reg_port.cmd_addr[10]                         u_reg_port.read_hold[9]                        a221o_1 of the read select, 0.567 ns
0.387  u_pipeline_b.u_product_unit.multiplicand_q[6]   u_pipeline_b.u_product_unit.partial_low[31]    fa_2 of the product tree, 1.123 ns
0.405  u_pipeline_a.u_product_unit.partial_kind[0]     u_pipeline_a.u_record_queue.entry[0][43]       maj3_2 of the record adder, 0.758 ns
0.420  u_pipeline_a.u_product_unit.partial_kind[0]     u_pipeline_a.u_record_queue.entry[3][43]       maj3_2, 0.758 ns
0.427  u_pipeline_a.u_product_unit.partial_kind[0]     u_pipeline_a.u_record_queue.entry[5][43]       maj3_2, 0.758 ns
0.464  u_pipeline_b.u_product_unit.multiplicand_q[8]   u_pipeline_b.u_product_unit.partial_low[27]    xor2_1 of the product tree, 0.569 ns
0.475  u_pipeline_a.u_product_unit.partial_low[13]     u_pipeline_a.u_record_queue.entry[7][26]       a22o_1 of the queue write, 0.458 ns
0.486  g_group[1].g_engine[6].sample_first             g_engine[6].carrier_phase[31]                  fa_2 of the carrier NCO add, 0.748 ns
0.494  g_group[0].g_engine[1].tap_epoch                g_engine[1].g_tap[0].u_tap.pass_word[15]       fa_2 of the tap accumulator, 0.912 ns
0.497  g_group[0].g_engine[1].tap_epoch                g_engine[1].g_tap[1].u_tap.pass_word[15]       fa_1 of the tap accumulator, 1.100 ns
=====  ==============================================  =============================================  =========================================

Every one of them is logic, not wire: the data cells take 7.1 to 7.5 ns and
the wires 0.01 to 0.22 ns. Four families limit the block. The register
port's read select is one AND-OR level for each register behind a
sixteen-bit address compare. The product units' 24 x 24 partial products and
the record adder that follows them take a full-adder chain each. The engines'
carrier NCO add and the tap accumulators' sixteen-bit adds are ripple adders
as synthesis mapped them. ECO 1's path through the partial-sum loop is none
of these and kept 1.924 ns; ECO 2 adds to the read select, the tightest
family.

The five worst hold paths in func at ff are the register port's input
flops behind their input buffers (``reg_addr[4]``, ``reg_wdata[6]``,
``reg_addr[11]``, ``reg_addr[12]``, +0.098 to +0.107 ns), limited by the
zero minimum input delay of the port budget, and one scan path from an
engine's dump register into a neighbour's scan input (+0.100 ns), limited by
the two flops' clock skew on one leaf.

What failed on the way
----------------------

The first call of ``make signoff`` in the clone stopped at the sign-off
command, which refuses to write the record in a release run ("CI and releases
compare figures with the record; write it in a run of your own"). The
target now records, and the release runs take ``SIGNOFF_MODE=--release``; the
clone's build was then emptied and the call made again from the start. Not
run: the release runs, which compare with the record that SO5 wrote.
