.. ----------------------------------------------------------------------------
.. 022-lp-record.rst : recorded sign-off of the low-power revision
.. ----------------------------------------------------------------------------

Run 022: recorded sign-off of the low-power revision
====================================================

``make signoff-lp`` at commit a68a9c7, on lp's layout L5 of run 019
(commit 6fd0dc1's flow, which the later commits do not change), ran every
own check of lp and its whole sign-off run with --record, SO20. It started
at 00:15 and ended SIGNOFF PASS at 01:30, the DRC deck taking 70 minutes.

.. code-block:: text

   check_floorplan: starting utilization 49.2 % (907243 um2 of cells, 1844774 um2 free)
   route check: routed design clean, 0 pending
   scan_shift: all 8 chains pass, 19596 flops
   check_skew: all clocks within their limits, report build/lp/ilminster_corr/checks/skew/skew.rpt
   SIGNOFF PASS ilminster_corr-lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goal of at most 190 mW on power_mw passes at 113.29 mW, against
220.7 mW in SO18 and SO19. The next table compares SO20 with SO19, the
record of eco2's current layout, whose power and hold equal SO18's; both
columns are read from the runs' report.json. The clock figures are the
sign-off command's own; the skew check's figures are in run 019.

=============================  ===============  ===============
Figure                         eco2, SO19       lp, SO20
=============================  ===============  ===============
Setup / hold, func, ss, ns     +0.175 / +0.371  +0.406 / +0.301
Setup / hold, func, tt, ns     +1.920 / +0.182  +2.033 / +0.166
Setup / hold, func, ff, ns     +2.335 / +0.095  +2.426 / +0.076
Setup / hold, shift, ss, ns    +3.771 / +0.414  +4.224 / +0.406
Setup / hold, shift, tt, ns    +6.371 / +0.182  +6.681 / +0.170
Setup / hold, shift, ff, ns    +7.488 / +0.095  +7.711 / +0.076
Power, mW                      220.68           113.29
Clock network, mW              44.40            23.05
Registers, mW                  67.18            25.16
Combinational, mW              8.37             8.22
SRAMs with 5 mW each, mW       100.74           56.85
IR drop, % (mV)                0.51 (9.2)       0.25 (4.6)
Clock latency, sign-off, ns    5.128            3.775
Clock skew, sign-off, ns       0.285            0.348
Clock-pin slew at tt, ps       141.8            106.1
Synthesized cells              82,102           68,336
Placed cells                   105,316          92,223
Utilization, sign-off, %       75.5             73.3
Coverage, lines / branches, %  99.08 / 98.60    99.23 / 98.44
Mutants / in control, %        100 / 100        97 / 95
=============================  ===============  ===============

lp has 19,596 flops, 17,759 of them behind 361 clock gates (eco2: 11,718
behind 84), and its tree 3,495 clk_core buffers (eco2: 2,333). Power by
unit was not split for lp, because the enable probe follows eco2's RTL and
does not compile on lp's. No release run of lp has been made.
