.. ----------------------------------------------------------------------------
.. 020-eco2-record.rst : recorded sign-off of the re-laid eco2
.. ----------------------------------------------------------------------------

Run 020: recorded sign-off of the re-laid eco2
==============================================

``make signoff-eco2`` at commit 2ac4783, in a build folder whose base layout
had been rebuilt to its routed DEF 89ddb201..., laid eco1 (889d9231...) and
eco2 (11422433..., the layout of run 016) with the flow of that commit, ran
eco2's own checks and made its whole sign-off run with --record, SO19. The
call started at 22:32 and the run ended SIGNOFF PASS at 00:08, with the DRC
deck taking most of the time.

.. code-block:: text

   frozen_except: eco2 against build/ilminster_corr/layout/8_final.def: 0 removed, 4 resized, 0 moved (4 moved or resized), 9 new flops
   scan_shift: all 8 chains pass, 19593 flops
   xcheck: pass, 3165 core edges, 1522 register edges, 32 records, 2 gain strobes, 34 accesses
   skew: OPEN (listed in signoff/pending: skew-eco2:sram_slew/tt_025C_1v80)
   check_floorplan: 8_final utilization 63.3 % (1168379 um2 of cells, 1844774 um2 free)
   SIGNOFF PASS ilminster_corr-eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The skew check stands open only on the SRAM clock-pin slew at tt (0.194 ns
at ``u_rb.u_macro/clk0``, 9 of 11 pins over 0.150 ns), as its pending row
says, and passes skew and insertion. The record in ``runs/signoff.csv``
changes against SO15 as follows.

=========================  ==============  ==============
Figure                     SO15 (run 014)  SO19
=========================  ==============  ==============
Setup slack, ns            +0.094          +0.175
Hold slack, ns             +0.095          +0.095
Power, mW                  220.685         220.684
Cell area, um2             1,168,880       1,168,380
Wire length, um            5,018,670       5,006,610
=========================  ==============  ==============

Shift-mode setup at ss is +3.771 ns, IR drop 0.51% (9.2 mV), coverage
99.08% of lines and 98.60% of branches, and the mutants 30 of 30 and 20 of
20 in control. eco2 has had no release run on this layout, and its hand-off
views were not rebuilt.
