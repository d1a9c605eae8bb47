Ilminster-CORR
==============

Ilminster-CORR is the correlator and post-correlation block of a GNSS timing
receiver's baseband, in sky130hd at 104 MHz. Fourteen correlator engines in two
groups replay each 1,024-sample block of 4-bit complex samples four times, one
channel per pass, and serve 56 channels of GPS L1 C/A, BeiDou B1I, QZSS and
SBAS. A partial-sum unit rotates the engines' sums by each channel's carrier
phase, integrates them coherently and emits tap powers and prompt dot and cross
products as 64-bit records on a valid/ready stream. The block holds 78,820
cells after synthesis and eleven SRAM macros, and is implemented flat as the
level `ilminster_corr`.

![Routed layout](doc/images/layout.png)

The picture (written by flow/picture.py from the routed GDS of the base
revision's layout of run 025, commit 59c15ad, routed DEF 16551f97...,
which both ECOs are laid on) shows group A's five SRAMs in the
north row,
group B's in the south row, the result buffer at the east end of the middle
band, and the routed logic between them.

The low-power revision lp keeps eco2's function, outline, pins, SRAMs and
constraints, and gates the clocks of its enable registers and SRAMs. Its
layout L5 (run 019) drew 113.29 mW on the workload against eco2's 220.68 mW,
and its recorded sign-off run SO20 passed (run 022). Both are of the RTL
before the repairs of runs 023 to 025 and have not been made again since. The
picture below was written by flow/picture.py from the routed GDS of L5
(commit 6fd0dc1).

![Routed layout of lp](doc/images/layout_lp.png)

Targets and results
-------------------

The table compares the specification's targets with the measured figures of
the layouts of run 025. The base figures come from its recorded sign-off run
SO28 and the eco2 figures from SO29, both at commit c56801a. The flow's own
figures come from the same layouts but from the router's extraction, which
gives about 10% more wire capacitance than the sign-off command's, so the
flow reads long-wire paths as slower (run 013).

| Target | Specification | Base | Run | eco2 | Run |
|---|---|---|---|---|---|
| Setup at ss 1.60 V 100 C, 5% OCV | 9.62 ns, 0.29 ns uncertainty | met; worst +0.400 ns | SO28 slack | met; worst +0.222 ns | SO29 slack |
| Hold at ss and ff | 50 ps uncertainty | met; worst +0.091 ns | SO28 slack | met; worst +0.091 ns | SO29 slack |
| Scan shift | 25 MHz (40 ns) | met; worst +3.426 ns | SO28 slack | met; worst +3.425 ns | SO29 slack |
| Port budgets | fe 6.25, res 4.3, reg 8, tm 5.0 ns | constrained and met | SO28 sdc, clocks, slack | same constraints | SO29 sdc |
| Utilization at the fixed outline | 54% | met: 54.2% at start, 59.4% placed | floorplan and utilization checks, run 025 | same outline and pins | utilization check; SO29 frozen |
| Static IR drop per rail | 3% | 0.44% (8.0 mV) at 196 mW | SO28 ir | 0.44% (8.0 mV) at 196 mW | SO29 ir |
| Throughput, block-ready to last record | at most 5,205 cycles | 4,987 cycles, 56 channels | SO28 bench | 4,987 cycles | SO29 bench |
| Size | about 83,000 cells, ENGINES 6 to 14 | 78,711 cells at ENGINES = 14 | SO28 size | 77,601 cells | SO29 size |
| Partial-sum loop slack kept for ECO 1 | 1.5 ns | 2.024 ns at ss | flow, run 025 | 0.218 ns left in the flow after both ECOs | run 025 |
| ECO room: density within 50 um of the sites | below 60% | 51.7%, 51.4%, 44.9% | `make eco-density`, run 025 | | |
| ECO room: spare clock sinks by the blanking logic | at least 10 | 133 | `make eco-density`, run 025 | ECO 2's four counter flops use its leaves; its field and status bit sit by the register port | run 025 |
| ECO size | about 80 gates (ECO 1); about 50 gates and 9 flops (ECO 2) | | | ECO 1: 151 gates, 220 cells added with buffers; ECO 2: 46 cells placed by the change, 9 of them flops, 211 cells added with buffers | run 025 |
| Cells moved or resized by each ECO | at most 300 | | | none by ECO 1 or ECO 2 | SO29 frozen, run 025 |
| Coverage | 90% of lines and branches | 99.2% lines, 98.7% branches | SO28 coverage | 99.2% lines, 98.8% branches | SO29 coverage |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | SO28 mutants | 30 of 30, 20 of 20 in control | SO29 mutants |

The next table gives the figures of lp's layout L5 (run 019, commit
6fd0dc1), on the RTL before the repairs: timing from the flow's routed
timing, power from the sign-off command's power group alone, and the clock
tree from the skew check. Its recorded sign-off run SO20 gave SIGNOFF PASS
with 113.29 mW, setup +0.406 ns at ss and hold +0.076 ns at ff (run 022).
The eco2 column is eco2's layout of run 016, also before the repairs.

| Figure | Aim | lp, layout L5 | eco2, run 016 |
|---|---|---|---|
| Workload power at tt | at most 190 mW | 113.29 mW | 220.68 mW (SO19) |
| Setup at ss, flow | met | +0.200 ns | +0.152 ns (run 016) |
| Hold at ff, flow | met | +0.069 ns | +0.098 ns (run 016) |
| clk_core insertion at ss | at most 3.5 ns | 3.324 ns | 4.640 ns (run 016) |
| clk_core skew at ss | at most 0.48 ns | 0.333 ns | 0.277 ns (run 016) |
| SRAM clock-pin slew at tt | at most 0.08 ns | 0.035 to 0.048 ns | 0.127 to 0.194 ns (base, commit dcaae64) |
| Cells after synthesis | | 68,347 | 82,102 (SO19) |
| Flops behind clock gates | | 17,759 of 19,596, 361 gates | 11,718 of 19,593, 84 gates |
| Starting utilization at the outline | | 49.2% | 54.0% |

The frozen outline is core 2,678.12 x 1,678.24 um and die 2,689.16 x
1,689.12 um (4.542 mm2), derived at commit 742492f from the measured cell
area at 54% starting utilization and 1.6:1. Figures that involve the SRAMs
rest on the kit's typical-only view and are estimates, as are power and IR
drop, and the SRAM clock pins see 0.083 to 0.227 ns of slew over the three
corners in the skew check on the base layout of run 025, beyond the view's
0.04 ns tables. The locked limits' 166,000 cells are a ceiling at twice the
planned size, because synthesis settings alone move the count by about half,
and the size row still reports against the specification's planned 83,000.

What is closed and what is open
-------------------------------

The RTL that every revision shares holds the repairs of runs 023 to 025
(specification sections 2.2 to 2.5 and 5, interface specification Table
8). Each engine holds two epoch dump slots, written in turn and taken in
the same order, so integrations that end at the first and last samples of
passes cost no block. While f_k keeps within its epoch-mode limit the
scheduler's epoch hold never acts, and time marks can still hold the last
sample of a pass. A slow result stream holds nothing, since the result
buffer drops what it has no room for. The engines' dump words, their meta
words, their four context words and their context read register load on
clocks of their own, from eight gates per engine beside it at group level,
and need no enable multiplexers. The starting utilization at the fixed
outline is 54.2%, and 59.4% after placement.

The base is laid out from that RTL by the whole flow, and ECO 1 and ECO 2
are laid by the ECO stage onto the routed database of the revision before
each, changing no existing cell (run 025). The recorded sign-off runs SO28
(base), SO29 (eco2) and SO30 (eco1) give SIGNOFF PASS, and every own check
in their calls passes: X, scan shift, skew, utilization, floorplan, route,
ECO room, frozen table and partial-sum unit. The hand-off views of base
and eco2 were built in the working build and pass the abstract,
constraint and pin-order checks.

Release 1.1 is commit 058e7a1 (release 1.0 was commit 549bbf5), with the
layouts before the repairs; its base routed DEF was 89ddb201... and its
eco2 DEF e130d4cc.... lp's layout L5 (SO20) is of the same RTL.

lp's former engine-bank patch, which the current RTL holds in every
revision, stays under lp/unused, outside the build and CI. It applies to
lp's tree at commit 1c8c8c2.

Open:

- No release has been made of the current RTL: its layouts have recorded
  sign-off runs only, and its hand-off views come from the working build,
  not a clean clone.
- lp's tree carries the repairs through its patches, and its function
  checks run in CI, but its layout and sign-off (L5, SO20) are of the RTL
  before them. A trial layout of lp on the RTL of run 023, by the
  unchanged lp flow, missed lp's own clock aims: clk_core insertion
  3.764 ns at ss against 3.5 ns, SRAM clock-pin slew up to 0.119 ns at tt
  against 0.08 ns, and clk_reg insertion 0.857 ns at tt against 0.81 ns.
  lp has not been laid out on the current RTL.
- The equivalence check's fault test changes the synthesized netlist's
  first nand2_1 to a nor2_1. On the current RTL that gate drives the
  enables of the context-word clock gates of group B's engine 0, and the
  equivalence run ends with no answer within its budget instead of finding
  the difference, though it still fails that netlist. The test stands open
  under signoff/pending (equiv-fault), so CI names its step as open. The
  same test's second case, a gate of the register port, fails with a
  difference (run 025).

The base revision's own checks are the X check after reset, the scan shift
through all eight chains of 2,763 or 2,764 flops, skew and insertion delay
over every flop and SRAM clock pin (with the project's own limits, since
the specification sets none, and the SRAM clock-pin slew held to 0.150 ns
at tt and reported at every corner), the utilization, floorplan and
routed-design checks, the ECO room check and the partial-sum pipeline's
unit testbench, which fires the same-address bypass that the block's own
item order never reaches. The clock tree stays the tree builder's (run
007): trees with less insertion delay and clock power broke the sign-off
command's 150 ps clock-pin slew at the typical corner. The tree step then
sizes up the clk_reg tree's drivers and the drivers of the leaves that
take an SRAM clock pin (run 023).

ECO revisions: both ECOs are patches under eco/ with their specification,
model and testbench runs, and an added-logic module with its connections to
the routed database. `make eco` lays each onto the routed database of the
revision before it. Both route clean, meet setup and hold in both modes at
all three corners, are proved equivalent to their patched RTL, and pass the
scan shift, X, skew, utilization, frozen-table and partial-sum unit checks.
ECO 2's four counter flops sit in the room kept by the capture unit's
blanking logic, on the clk_core leaves there, and its field and status bit
beside the register port.

Known weaknesses, written down and not hidden:

- The SRAM clock pins see 0.113 to 0.143 ns of slew at tt on the layouts
  of run 025, within the skew check's own limit of 0.150 ns by 7 ps at
  the worst pin, and 0.179 to 0.227 ns at ss. The view's tables end at
  0.04 ns.
- ECO 1's clamp needs one gate for each of the 128 partial-sum register
  inputs, so it is 151 gates against the estimate of 80, which is about
  what one of the two pipelines takes. On the layouts of run 025 it
  changes no existing cell and leaves that loop +0.215 ns at ss in
  the flow.
- The worst setup paths at ss are thin in the flow's routed timing:
  +0.190 ns in base and eco1 and +0.123 ns in eco2 (run 025), against
  +0.400 ns in base's sign-off (SO28). The flow's extraction reads
  long wires about 10% slower than the sign-off command's (run 013).
- In lp, a hand-made change that drops `enable_rise` from a partial-sum
  channel gate's enable passed the testbench, so that term is not tested.
  Repair sized 165 of lp's 361 gates below sdlclkp_4, and lp's clk_reg
  tree inserts 0.808 ns at tt against the skew check's 0.81 ns (run 019).
- The tree step of base and the ECOs bounds skew with an option of the
  router's own (`-max_skew`), which OpenROAD's tree builder lacks; lp's
  tree step uses OpenROAD's options only.
- The sign-off command's mutants cannot reach the partial-sum unit
  testbench, which stands in for the bypass (`make test-psum-unit`). The
  clock-gate edge counts that catch two of the former survivors run on the
  RTL only, since gate-level simulation takes the clock gate from its
  library (run 012).
- The ports' minimum input delays of 0 leave little hold slack at ff:
  the hand-off views of the layouts of run 025 give 0.035 ns from
  `reg_addr[1]` in base and in eco2
  (`make handoff-hold`), and the chip must not let an input change before
  the block's mean clock arrival.
- The mark_lost test expects exactly which marks of a burst two cycles
  apart are lost, from this design's merge taking one mark every four
  cycles while the result buffer is read. A merge that took marks faster,
  within the specification, would fail it until its list is changed. The
  testbench's global check fails on `reg_ack` at 1 at any time of a core
  reset, which is stricter than the interface specification's Table 8.
- The scheduler holds the samples while both of an engine's epoch slots
  wait and its next epoch is within four chips. No testbench test reaches
  this hold, since none can while f_k keeps within its epoch-mode limit
  (specification, section 2.3), so its four-chip lookahead is not
  measured on the slots. Slot dumps wait past an engine's next epoch only
  in the pass_edges and pass_edges_all tests. In pass_edges_all every
  engine takes its epochs on the last and first samples of alternate
  passes, and a hand-made slot clock that also ticks for the other slot
  fails it for slot 0 in engines 2 to 6 of group A and 2 to 5 of group B,
  and for slot 1 in group B's engine 6, whose first pass runs in block
  mode. The pipeline takes the dumps of engines 0 and 1 first, so they
  leave before the engine's next epoch, and a fault of their slot logic
  that shows only on a waiting dump would pass every test.
- The bench group's runs took 41 s together in SO28, over the 40 s
  that the sign-off command's help asks for, though the check passed.
- The equivalence check treats unknowns of the RTL as free, and proves the
  ECO netlists against their revision's synthesis, which is proved against
  the RTL (tools/README.rst).

Building and testing
--------------------

The test command is

    make ci

which runs the model's unit tests, the document build, the own checks' unit
tests (floorplan, route, X, scan, skew, utilization, ECO room, ECO change
count, ECO patch and frozen table, revision tree, power breakdown, abstract
and constraint checks, and the check that every flow stage's stamp lists the
files its scripts read), the X check, the partial-sum unit testbench in both
simulators with its bypass mutants, the sign-off command's function checks
(lock, design, bench, coverage, mutants), the function steps of both ECO
revisions (each revision's own testbench run fails on the RTL before it, the
whole testbench passes on its patched sources, and the partial-sum unit
testbench passes on them in both simulators and, for eco1, fails on the
wrapping add before it), the enable probe on the eco2 RTL, the lp revision's
tree, eco2's whole testbench and the partial-sum unit testbench on it, and
the sign-off command's function checks on its configuration, the full-size
flow through detailed routing with its gates and the early sign-off run,
equivalence of the routed netlist with the RTL, the scan shift, skew and
utilization checks and the pin-order check, and ends with a count of passed
and failed steps. A step whose check stands open on signoff/pending counts
in neither and is named before the count.

`make signoff` rebuilds the base layout to GDS, runs the own checks and the
base revision's whole sign-off run with --record, and then, for eco1 and
eco2 in turn, lays the change onto the routed database before it, proves it
equivalent, runs the scan shift, frozen-table, partial-sum unit, X, skew and
utilization checks and the revision's whole sign-off run. Last, it lays out
lp by the whole flow and runs the base revision's own checks and the whole
sign-off run on it. The ECO and lp layouts and their sign-off runs are too
long for CI and run only there. `make signoff SIGNOFF_MODE=--release` makes
the release runs, which compare with the record; SIGNOFF_MODE_base,
SIGNOFF_MODE_eco1, SIGNOFF_MODE_eco2 and SIGNOFF_MODE_lp set one revision's
mode alone. Other targets: `make flow`, `make layout` (GDS and pictures),
`make eco REV=eco1` (or eco2), `make revision REV=...` (a revision's patched
sources under build/rev), `make eco-density`, `make handoff` (views for chip
integration, see the Ilminster-CORR integration guide), `make handoff-hold`
(hold slack from every input on the written views at ff), `make function`,
`make cases` (regenerates the test cases from the model), `make power-signoff
power-breakdown REV=eco2` (the power group alone, and its split by group,
unit, clock level and enable register with the enable duties of the
workload, run 017).

The low-power revision lp is eco2's function in a new implementation
(clock-gated enable registers, gated SRAM clocks and a clock tree of its
own) at eco2's outline, pins, SRAMs, constraints and port budgets. It is not
an ECO. Its tree is eco2's with the RTL patches under lp/, and `make
lp-layout` (or any other flow target or own check behind `lp-`, such as
`lp-cts` or `lp-skew`) runs the whole flow on it in build/lp. Its testbench,
models, cases, reference model and bench entry are eco2's, and `make
revision REV=lp` fails where they differ or where an lp patch changes
anything outside rtl/. The clock tree and route stages source the Tcl file
that LAYOUT_SETTINGS_lp names (flow/lp_settings.tcl), which gives lp's tree
step (flow/cts_lp.tcl) and the cell for port loads beside antenna diodes,
and the skew check takes lp's aims from SKEW_MAX_lp, SKEW_INSERTION_MAX_lp
and SKEW_SRAM_SLEW_MAX_lp. `make lp-equiv` proves lp's routed netlist equal
to its RTL. `make
lp-function` runs the sign-off command's function checks on
signoff/ilminster_corr_lp.toml, and `make check-lp-abstract` compares lp's
hand-off abstract and pin order with eco2's (`make lp-handoff` writes lp's
views).

The project needs the installed sign-off command `signoff`, OpenROAD,
Verilator, KLayout, Python 3 and, for the ECO patch's proofs, Z3, and the
synthesis, layout, simulation and equivalence tools that tools/README.rst
lists with their versions and the step each runs. The PDK is sky130A with
the sky130hd cells and the kit's sky130_sram_macros, found under PDK_ROOT.
The constraints source the sign-off command's sdc.tcl from SIGNOFF_SDC_DIR,
which the Makefile takes from the folder above the bin folder of the
`signoff` that PATH finds. `.ci/run` installs what the machine lacks and
runs the test command.

Repository
----------

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking testbench and its memory and clock-gate models |
| model/ | bit-exact Python reference model and the case generator |
| tests/ | generated test cases and the own checks' tests |
| constraints/ | SDC by mode, and the layout-only ECO margin |
| flow/ | floorplan, scan, power grid, placement, clock tree, routing, GDS |
| scripts/ | floorplan generation and own checks |
| tools/ | tool command lines, synthesis and equivalence scripts, versions |
| eco/ | RTL and test patches of the two ECO revisions |
| lp/ | RTL patches of the low-power revision |
| signoff/ | sign-off configurations of the four revisions, frozen tables, feed points and locked limits |
| doc/ | specification, interface, design review, integration guide and pin order |
| runs/ | run table, run records and the sign-off record |
