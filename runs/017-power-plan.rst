.. ----------------------------------------------------------------------------
.. 017-power-plan.rst : measured power of eco2 and the lp plan
.. ----------------------------------------------------------------------------

Run 017: power of eco2 by part, for the lp revision
===================================================

The lp revision must bring eco2's 220.7 mW on the workload at the typical
corner (SO18) to at most 190 mW. This run measured where eco2's power goes,
so that the plan in section 9.2 of the Ilminster-CORR specification rests on
measurement. It ran the sign-off command's power group alone on eco2's
layout of run 014 (routed DEF e130d4cc..., the DEF of SO18), copied into a
build folder of its own with its netlists, synthesis netlist, revision tree
and SRAM views, at commit 11531bb. The probe and the tables came from the
scripts of commit 4da7fb7, which changed no file that the power group reads.

Power run
---------

The power group ran as ``signoff run signoff/ilminster_corr_eco2.toml
--only power --out build/signoff/eco2-power``, the command of ``make
power-signoff REV=eco2``. It took 9 min 11 s of wall time, with a peak of
1.7 GB:

.. code-block:: text

   PASS  power        4 of 4 items passed, 548 s
         figures: power_mw=220.68
   SIGNOFF PARTIAL ilminster_corr-eco2 (not signed off): 1 passed; not run: lock, design, ...

Its figures equal those of SO18's report to the last digit:

======================  ===========  ===========
Figure                  SO18         Run 017
======================  ===========  ===========
power_mw                220.6848     220.6848
clock_power_mw          44.4076      44.4076
sequential_power_mw     67.1785      67.1785
combinational_power_mw  8.3617       8.3617
macro_power_mw          100.7370     100.7370
internal_power_mw       130.0621     130.0621
switching_power_mw      35.5091      35.5091
workload_ns             474,413.3    474,413.3
======================  ===========  ===========

Probe and tables
----------------

``make power-breakdown REV=eco2`` ran the eco2 RTL on the testbench's
workload run, with the power run's plusargs, in the simulator, with a
probe bound into every module that holds enable registers. For each
register and load condition it counts the edges of the clock that reaches
the register and the edges at which it loads, and for each SRAM the cycles
with csb0 and web0 low, up to the power run's end (6 s, BENCH PASS,
49,315 core and 23,721 register cycles). The tables then split the power
run's instance table by group, unit and clock level, and gave every enable
register its clock-pin power and the saving of a gate. They form the
document Run 017: power tables of eco2, generated with ``POWER_NAME="run
017" POWER_TITLE="Run 017: power tables of eco2"
POWER_FILE=017-power-tables.rst``.

The tables' own checks passed. The group sums equal the run's figures
within 0.05 mW, every one of the 14,826 enable flops has a probe row, and
every bank's clock edges in the probe match, within 0.5%, those that the
power run's activity gives at its flops' clock pins (29,042 edges for the
engine gates of group A, 23,908 for tap 0 of engine A0, 49,315 for the
free clock).
The probe's conditions were written from the RTL. Their counts match what
the workload implies, such as 24 context-word writes per engine in six
blocks of four passes and 24,600 sample steps per group.

.. code-block:: text

   SRAM clk1 tied off                                              22.83    197.85
   SRAM clk0 gated by the select                                   21.05    176.80
   Enable registers gated, 678 gates on 14707 bits                 49.79    127.01
   Registers given an enable and gated, 14 gates on 448 bits        2.44    124.57
   Clock leaves no longer needed, 1085 of 1468                     13.02    111.55
   Chain cells of the clk_core tree removed, 434                    3.85    107.70

What failed on the way
----------------------

The probe first counted the whole RTL run, 525,387 ns or 54,614 cycles,
against the power run's 474,413 ns. The gate-level run takes the clock gate
from the kit, so the testbench skips its gate edge counts and the idle
window before them, and ends 5,299 cycles earlier. The power run's
``workload_ns`` showed the difference, and the probe now stops counting
there, which the tables check. The final netlist leaves out the 129,824 fill, tap and
decap cells that the power table holds (0.0002 mW), and the tables accept
only those. The delay line first counted as 40 one-bit banks, which no gate
pays for, and now counts as the two banks that its two context words load.

Not checked
-----------

No measure was built. The savings of the gates are estimates from eco2's
activity and the typical Liberty at 0.1 ns of slew. They leave out the
gates' enable logic and the hold logic that gating removes. The clock tree's
savings assume that the leaves shrink with their sinks and that a designed
tree needs none of the chain cells. The probe ran in the simulator only,
not in Verilator. SRAM power rests on their typical view and 5 mW each.
