Ilminster-CORR
==============

Ilminster-CORR is the correlator and post-correlation block of a GNSS timing
receiver's baseband, in sky130hd at 104 MHz. Fourteen correlator engines in two
groups replay each 1,024-sample block of 4-bit complex samples four times, one
channel per pass, and serve 56 channels of GPS L1 C/A, BeiDou B1I, QZSS and
SBAS. A partial-sum unit rotates the engines' sums by each channel's carrier
phase, integrates them coherently and emits tap powers and prompt dot and cross
products as 64-bit records on a valid/ready stream. The block holds 88,979
cells after synthesis and eleven SRAM macros, and is implemented flat as the
level `ilminster_corr`.

![Routed layout](doc/images/layout.png)

The picture (written by flow/picture.py from the routed GDS of the base
revision's layout L5 of run 024, commit fad9e22's flow, routed DEF
5fef73a9..., which both ECOs are laid on) shows group A's five SRAMs in the
north row,
group B's in the south row, the result buffer at the east end of the middle
band, and the routed logic between them.

The low-power revision lp keeps eco2's function, outline, pins, SRAMs and
constraints, and gates the clocks of its enable registers and SRAMs. Its
layout L5 (run 019) drew 113.29 mW on the workload against eco2's 220.68 mW,
and its recorded sign-off run SO20 passed (run 022). Both are of the RTL
before the repairs of runs 023 and 024 and have not been made again since. The
picture below was written by flow/picture.py from the routed GDS of L5
(commit 6fd0dc1).

![Routed layout of lp](doc/images/layout_lp.png)

Targets and results
-------------------

The table compares the specification's targets with the measured figures of
the layouts of run 024, which carry the mended RTL. The base figures come
from its recorded sign-off run SO25 and the eco2 figures from SO26, both at
commit 6f8d548. The flow's own figures come from the same
layouts but from the router's extraction, which gives about 10% more wire
capacitance than the sign-off command's, so the flow reads long-wire paths
as slower (run 013).

| Target | Specification | Base | Run | eco2 | Run |
|---|---|---|---|---|---|
| Setup at ss 1.60 V 100 C, 5% OCV | 9.62 ns, 0.29 ns uncertainty | met; worst +0.472 ns | SO25 slack | met; worst +0.253 ns | SO26 slack |
| Hold at ss and ff | 50 ps uncertainty | met; worst +0.087 ns | SO25 slack | met; worst +0.086 ns | SO26 slack |
| Scan shift | 25 MHz (40 ns) | met; worst +2.629 ns | SO25 slack | met; worst +2.623 ns | SO26 slack |
| Port budgets | fe 6.25, res 4.3, reg 8, tm 5.0 ns | constrained and met | SO25 sdc, clocks, slack | same constraints | SO26 sdc |
| Utilization at the fixed outline | 54% | not met: 60.4% at start, 66.5% placed (open) | floorplan and utilization checks | same outline and pins | utilization check; SO26 frozen |
| Static IR drop per rail | 3% | 0.54% (9.8 mV) at 230 mW | SO25 ir | 0.54% (9.8 mV) at 230 mW | SO26 ir |
| Throughput, block-ready to last record | at most 5,205 cycles | 4,987 cycles, 56 channels | SO25 bench | 4,987 cycles | SO26 bench |
| Size | about 83,000 cells, ENGINES 6 to 14 | 88,890 cells at ENGINES = 14 | SO25 size | 89,417 cells | SO26 size |
| Partial-sum loop slack kept for ECO 1 | 1.5 ns | 2.104 ns at ss | flow, run 024 | 0.201 ns left in the flow after both ECOs | run 024 |
| ECO room: density within 50 um of the sites | below 60% | 49.1%, 58.8%, 58.2% | `make eco-density` in SO25's call | | |
| ECO room: spare clock sinks by the blanking logic | at least 10 | 103 | `make eco-density` in SO25's call | ECO 2's four counter flops use its leaves; its field and status bit sit by the register port | run 024 |
| ECO size | about 80 gates (ECO 1); about 50 gates and 9 flops (ECO 2) | | | ECO 1: 152 gates, 192 cells with buffers; ECO 2: 46 cells placed by the change, 9 of them flops, 136 cells with buffers | run 024 |
| Cells moved or resized by each ECO | at most 300 | | | none by ECO 1 or ECO 2 | SO26 frozen, run 024 |
| Coverage | 90% of lines and branches | 99.2% lines, 98.8% branches | SO25 coverage | 99.3% lines, 98.8% branches | SO26 coverage |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | SO25 mutants | 30 of 30, 20 of 20 in control | SO26 mutants |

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
drop, and the SRAM clock pins see 0.104 to 0.254 ns of slew over the three
corners in the skew check on the base layout of run 023, beyond the view's
0.04 ns tables. The locked limits' 166,000 cells are a ceiling at twice the
planned size, because synthesis settings alone move the count by about half,
and the size row still reports against the specification's planned 83,000.

What is closed and what is open
-------------------------------

Three function defects of the RTL that every revision shares were repaired
(run 023, specification sections 2.3 to 2.5, interface specification Table
8): lowering a channel's integration length during an open integration left
the channel without records, a write that the core performed just before a
core reset could be acknowledged with the core in reset and lost, and
sustained time marks let the engines load pass and epoch dumps over ones
that the partial-sum pipeline had not taken. The testbench holds a test of
each, which fails on the RTL before its repair, and the reference model
holds one of the length rule. The ECO margin file is now an input of every
stage that reads it.

The repair of sustained time marks held the broadcast while an engine's
epoch dump waited and its next epoch was near. The dump register was also
needed again without time marks, when integrations end at the first and
last samples of passes, and the hold then made both groups skip a block at
the nominal rate. Each engine now holds two epoch dump slots, written in
turn and taken in the same order (run 024, specification sections 2.2 to
2.4 and 4). While f_k keeps within its epoch-mode limit the epoch hold
never acts, and time marks can still hold the last sample of a pass. A
slow result stream holds nothing, since the result buffer drops what it
has no room for. The testbench's pass_edges test, in the epoch run, fails
on the RTL before the mend with the skipped block and passes after it. The
slots add 7,321 cells after synthesis inside the fixed outline.

The mend was taken into a new layout of every delivered revision (run
024): the base was laid out again by the whole flow, with three flow
changes that the new layout needed. The route stage's setup repair may
spend more area on failing paths, the capture site's ECO room is padded by
four sites instead of two, and a new stage, route-repair, repairs slew on
the extracted wires of the routed base as the ECO stage already did for
the ECOs. ECO 1 and ECO 2 were laid onto it by the ECO stage from their
added logic, as before, and now change no existing cell. The recorded
sign-off runs of the new layouts give SIGNOFF PASS for base (SO25), eco2
(SO26) and eco1 (SO27) (run 024). Their hand-off views were built in the
working build and pass the abstract, constraint and pin-order checks. No
script or patch of the earlier layouts became unused: eco1's and eco2's
bench patches and lp's engine-bank patch were brought onto the new
sources.

Release 1.1 is commit 058e7a1 (release 1.0 was commit 549bbf5), with the
layouts before the repairs; its base routed DEF was 89ddb201... and its
eco2 DEF e130d4cc.... The eco2 layout of run 016 (DEF 11422433..., SO19)
and lp's layout L5 (SO20) are of the same RTL. The layouts of run 023
(SO22 to SO24) carried the repairs of that run but not the epoch slots.

Open:

- The specification's starting utilization of 54% at the fixed outline is
  not met: the epoch slots bring it to 60.4% (placed 66.5%). The outline
  stays as fixed at RTL freeze, the layouts route clean and meet timing,
  and the floorplan check lists the miss in signoff/pending, so CI and
  `make flow` report that check as open.
- No release has been made of the mended RTL: its layouts have recorded
  sign-off runs only, and its hand-off views come from the working build,
  not a clean clone.
- lp's RTL carries the repairs of runs 023 and 024 through its patches, and
  its function checks run in CI, but its layout and sign-off (L5, SO20) are
  of the RTL before them. A trial layout of lp on the RTL of run 023, by
  the unchanged lp flow, missed lp's own clock aims: clk_core insertion
  3.764 ns at ss against 3.5 ns, SRAM clock-pin slew up to 0.119 ns at tt
  against 0.08 ns, and clk_reg insertion 0.857 ns at tt against 0.81 ns. lp
  was not laid out on the RTL of run 024.
- The skew check stands open in base, eco1 and eco2: 1 of the 11 SRAM
  clock pins is slower at the typical corner than the check allows (first
  weakness below). It is listed in signoff/pending, so `make signoff`
  reports the skew check as open and goes on. lp's layout L5 met it.

The weaknesses below stay.

The base revision's own checks are the X check after reset, the scan shift
through all eight chains of 2,763 or 2,764 flops, skew and insertion delay over every
flop and SRAM clock pin (with the project's own limits, since the
specification sets none, and the SRAM clock-pin slew held to 0.150 ns at tt
and reported at every corner), the utilization, floorplan and routed-design
checks, the ECO room check and the partial-sum pipeline's unit testbench,
which fires the same-address bypass that the block's own item order never
reaches. The clock tree stays the tree builder's (run 007): trees with less
insertion delay and clock power broke the sign-off command's 150 ps
clock-pin slew at the typical corner. The tree step then sizes up the
clk_reg tree's drivers and the drivers of the leaves that take an SRAM clock
pin (run 023).

ECO revisions: both ECOs are patches under eco/ with their specification,
model and testbench runs, and an added-logic module with its connections to
the routed database. `make eco` lays each onto the routed database of the
revision before it. Both route clean, meet setup and hold in both modes at
all three corners, are proved equivalent to their patched RTL, and pass the
scan shift, X, utilization, frozen-table and partial-sum unit checks, and
the skew check but for the SRAM clock-pin slew at tt.
ECO 2's four counter flops sit in the room kept by the capture unit's
blanking logic, on the clk_core leaves there, and its field and status bit
beside the register port (runs 016 and 023).

Known weaknesses, written down and not hidden:

- The SRAM clock pins miss the skew check's own limit of 0.150 ns at the
  typical corner in base, eco1 and eco2. The skew check at tt on the
  layouts of run 024 gives 0.128 to 0.155 ns at the eleven `clk0` pins,
  1 of them over the limit in each. The sign-off command's own 150 ps
  limit counts flop and latch pins only, so its runs pass.
- ECO 1's clamp needs one gate for each of the 128 partial-sum register
  inputs, so it is 152 gates against the estimate of 80, which is about
  what one of the two pipelines takes. On the layouts of run 024 it
  changes no existing cell and leaves that loop +0.201 ns at ss in the
  flow.
- The worst setup paths at ss are thin in the flow's routed timing:
  +0.117 ns in base and +0.116 ns in eco1 and eco2 (run 024), on pipeline
  B's product multiplier, against +0.472 ns in base's sign-off (SO25).
  Pipeline B's guide shrank when the engines grew, and the route stage's
  repair needs more area than its default to keep its margin there.
- lp's engine bank gates stand beside the engines at group level, because
  the testbench counts every clock-gate cell inside an engine as one of its
  14 engine and 70 tap gates. A hand-made change that drops `enable_rise`
  from a partial-sum channel gate's enable passed the testbench, so that
  term is not tested. Repair sized 165 of lp's 361 gates below
  sdlclkp_4, and lp's clk_reg tree inserts 0.808 ns at tt against the skew
  check's 0.81 ns (run 019).
- The tree step of base and the ECOs bounds skew with an option of the
  router's own (`-max_skew`), which OpenROAD's tree builder lacks. It was
  kept when the base was laid out again in run 023, so that the tree
  differs from the signed-off one only by the driver sizes; lp's tree step
  uses OpenROAD's options only.
- The sign-off command's mutants cannot reach the partial-sum unit
  testbench, which stands in for the bypass (`make test-psum-unit`). The
  clock-gate edge counts that catch two of the former survivors run on the
  RTL only, since gate-level simulation takes the clock gate from its
  library (run 012).
- The ports' minimum input delays of 0 leave little hold slack at ff:
  the hand-off views of the layouts of run 024 give 0.026 ns from
  `reg_addr[4]` in base and in eco2 (`make handoff-hold`), and
  the chip must not let an input change before the block's mean clock
  arrival.
- The mark_lost test expects exactly which marks of a burst two cycles
  apart are lost, from this design's merge taking one mark every four
  cycles while the result buffer is read. A merge that took marks faster,
  within the specification, would fail it until its list is changed. The
  testbench's global check fails on `reg_ack` at 1 at any time of a core
  reset, which is stricter than the interface specification's Table 8.
- The scheduler holds the samples while both of an engine's epoch slots
  wait and its next epoch is within four chips. No testbench test reaches
  this hold, since none can while f_k keeps within its epoch-mode limit
  (specification, section 2.3), so its four-chip lookahead is not measured
  on the slots. From the cases' timing, read and not measured, only the
  pass_edges test makes slot dumps wait past an engine's swap, and only in
  engines 4 to 6 of each group, so a fault of the slot logic of engines 0
  to 3 that shows only then would pass every test.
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
