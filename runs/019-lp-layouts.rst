.. ----------------------------------------------------------------------------
.. 019-lp-layouts.rst : first layouts of the low-power revision
.. ----------------------------------------------------------------------------

Run 019: first layouts of the low-power revision
================================================

The low-power revision lp is eco2's RTL with the five patches under ``lp/``:
the SRAM clocks (port 0 gated by its select, port 1 tied low), and clock
gates in front of the enable banks of the read registers and schedulers,
the partial-sum pipelines, the capture, result and register-port units and
the engines. ``make lp-layout`` builds it by the whole flow in
``build/lp`` at eco2's outline and pins, with eight router threads and four
for the rest. Each layout below ran from the stage that its change touched,
and each figure names the layout that gave it.

Synthesis gives 68,347 cells (eco2 82,102) with 19,596 flops, of which
17,759 sit behind 361 clock gates (eco2 11,718 behind 84). The starting
utilization at the frozen outline is 49.2% against eco2's 54.0%, since the
gates take the place of 10,777 hold multiplexers.

1 Layouts
---------

The following table gives each layout and its figures. Insertion, skew and
SRAM clock-pin slew come from the skew check on the routed layout, timing
from the flow's routed timing, and power from the sign-off command's power
group alone (``make power-signoff REV=lp``).

======  ==============================================  =============  =========  =============  ================  ========
Layout  Change                                          Insertion ss   Skew ss    SRAM slew tt   Setup ss/hold ff  Power
                                                        ns             ns         ns             ns                mW
======  ==============================================  =============  =========  =============  ================  ========
L1      base's tree step (skew bound 0.15 ns)           4.153          not kept   0.104-0.136    +0.150 / +0.092   111.15
L2      lp's tree step (run 018)                        3.266          0.291      0.037-0.049    +0.487 / +0.094   111.90
L3      own tie cells for tied clock pins and           3.538          0.307      0.037-0.051    +0.347 / +0.093
        buffered constants, buf_2 port loads
L4      L3 with a wide, spaced rule on all levels       3.631          0.390      0.037-0.046
        but the leaves
L5      L3 with a clkbuf_16 root                        3.324          0.333      0.035-0.048    +0.200 / +0.069   113.29
======  ==============================================  =============  =========  =============  ================  ========

L1 (commit 242cbc2) already brings the power from eco2's 220.68 mW to
111.15 mW, with clock network 20.91, registers 25.15 and SRAMs 56.85 mW, but
its tree inserts 4.153 ns at ss and hangs the SRAM clock pins on small
leaves. Its skew line at ss was not kept.

L2 (commit abaf1c1) takes the tree step of run 018. A sign-off run of
selected groups on it (``build/signoff/lp-pre``) passed size, grid,
structure, macros, crossings, equivalence, placement, antennas, slack,
gate-level simulation, exceptions, constraints, clocks, SDC and routing,
and failed electrical on eight pins at ss:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 382 s
         fail slew/func/ss_100C_1v60: 8 pins over; worst max_length23373/A 1.189 ns (at most 0.75)

Five of them lay on a tree of buffers and inverters that repair had grown
from one tie cell to the port 1 clock pins of eight SRAMs and the
``addr1[7]`` pins of five, the leaves of which the tie step did not reach:
it gave a tie cell only to a tied SRAM signal pin on a shared net. The other
three lay on ``scan_in[2]``, whose 446 um net from the die edge to the first
row past a macro drove a diode and a buf_6 that antenna repair had hung on
it (0.766 ns).

L3 (commits 2ac4783 and f3b64db) gives every tied SRAM input, clock
pins and pins behind a buffered constant included, a tie cell of its own
(87 pins), and lp's settings make the buf_6 a buf_2. The flow's electrical
reports are then empty, and a second selected run (``build/signoff/lp-pre2``)
passed structure, equivalence, placement, antennas, electrical, slack, power
and clocks. The routed tree of L3 however inserts 3.538 ns at ss, over the
aim of 3.5 ns. The latest flops' clock path, read with the sign-off
extraction at ss, starts like this:

.. code-block:: text

     3    0.08    0.62    0.42   10.04 ^ clk_core (in)
     1    0.05    0.39    0.62   10.66 ^ clkbuf_0_clk_core/X (sky130_fd_sc_hd__buf_2)
     1    0.11    0.17    0.25   10.91 v clkbuf_1_0_0_clk_core/Y (sky130_fd_sc_hd__clkinv_16)

The tree builder rooted clk_core in a buf_2, which takes 0.62 ns from the
port's 0.62 ns slew. L4 (not committed) tried a wide, spaced rule on the
clock nets instead and inserted more. L5 (commit 6fd0dc1) roots the tree in
a clkbuf_16 and inserts 3.324 ns, with every own check of lp passing:

.. code-block:: text

   clk_core  skew 0.333 ns over register and sram pins (limit 0.480), insertion 3.324 ns (limit 3.500)
   sram      clock pin slew 0.035 to 0.048 ns over 11 pins, worst u_rb.u_macro/clk0 (limit 0.080)
   check_floorplan: starting utilization 49.2 % (907243 um2 of cells, 1844774 um2 free)
   route check: routed design clean, 0 pending
   scan_shift: all 8 chains pass, 19596 flops
   eco_density: 25 ungated clk_core leaves within 100 um of the capture site ... 166 spare sinks

``make lp-equiv`` then proved L5's routed netlist equal to lp's RTL, with
scan_en and test_mode held at 0 and the clock gates compared as the cells
that the RTL instantiates:

.. code-block:: text

   equiv: build/lp/ilminster_corr/layout/8_final.v: equal after 33 s

The power of L5 by group, against eco2's in run 017, is given below.

==========================  ===========  ===========
Group                       eco2, mW     lp L5, mW
==========================  ===========  ===========
Clock network               44.41        23.05
Registers                   67.18        25.16
Combinational logic         8.36         8.22
SRAMs with 5 mW each        100.74       56.85
Total                       220.68       113.29
==========================  ===========  ===========

2 Not done
----------

- No whole sign-off run of lp has been made, so DRC, LVS, the mutants on the
  layout's netlist and the record are not judged on it. The function checks
  ran on the lp RTL before layout (bench, coverage 99.2% lines and 98.4%
  branches, mutants 29 of 30 and 95% in control) in a working tree, not in a
  recorded run.
- The clk_reg tree of L5 inserts 0.808 ns at tt against the skew check's
  0.81 ns, since its root is a clkbuf_16 too.
- Repair sized 165 of the 361 clock gates down to sdlclkp_1 and sdlclkp_2.
- The hand-off views of lp were not built, so its abstract has not been
  compared with eco2's.
