.. ----------------------------------------------------------------------------
.. 021-handoff-views.rst : hand-off views of the new eco2 and of lp
.. ----------------------------------------------------------------------------

Run 021: hand-off views of the new eco2 and of lp
=================================================

In the working build of commit 5ace38d, ``make handoff HANDOFF_REV=eco2
HANDOFF_LAYOUT=build/eco2/ilminster_corr/layout`` wrote the views of the
eco2 layout of run 016 (routed DEF 11422433...), ``make lp-handoff`` those
of lp's layout L5 of run 019, and ``make check-lp-abstract`` compared them.
``make handoff-hold`` then timed every input's hold at ff on each. No clean
clone was used, so these are not release views.

.. code-block:: text

   check_abstract: pass, SIZE 2689.160 BY 1689.120, 191 pins on their edges
   check_sdc: pass, 2 files read alone without warnings
   check_abstract: pass, build/ilminster_corr/handoff/lp/ilminster_corr.lef equals
     build/ilminster_corr/handoff/eco2/ilminster_corr.lef: SIZE 2689.160 BY 1689.120,
     191 pins with the same shapes and layer
   pin_order: build/ilminster_corr/handoff/eco2/ilminster_corr_pins.txt matches build/lp/ilminster_corr/layout/8_final.def
   handoff_hold: from reg_addr[4]        0.0142 ns to u_reg_port.u_front_end.addr_q[4]$_DFF_PP0_/D   (eco2)
   handoff_hold: from reg_addr[1]        0.0168 ns to u_reg_port.u_front_end.addr_q[1]$_DFF_PP0_/D   (lp)

The abstract and constraint checks pass for both revisions. ``res_valid``'s
clock-to-output in the smallest table entry is 5.62, 3.02 and 1.97 ns at
ss, tt and ff for eco2, and 4.20, 2.25 and 1.47 ns for lp, whose tree
inserts about 1.3 ns less at ss.
