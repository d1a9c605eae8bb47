Ilminster-CORR
==============

Ilminster-CORR is the correlator and post-correlation block of a GNSS timing
receiver's baseband, in sky130hd at 104 MHz. Fourteen correlator engines in two
groups replay each 1,024-sample block of 4-bit complex samples four times, one
channel per pass, and serve 56 channels of GPS L1 C/A, BeiDou B1I, QZSS and
SBAS. A partial-sum unit rotates the engines' sums by each channel's carrier
phase, integrates them coherently and emits tap powers and prompt dot and cross
products as 64-bit records on a valid/ready stream. The block holds 81,615
synthesized cells and eleven SRAM macros, and is implemented flat as the level
`ilminster_corr`.

![Routed layout](doc/images/layout.png)

The picture (written by flow/picture.py from the routed GDS of commit ab21cff)
shows group A's five SRAMs in the north row, group B's in the south row, the
result buffer at the east end of the middle band, and the routed logic between
them.

Targets and results
-------------------

The table compares the specification's targets with the measured figures. The
sign-off figures come from the sign-off command's whole run SO3 (run 006) on
the layout of commit ab21cff; the flow's own figures from the same layout.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at ss 1.60 V 100 C, 5% OCV | 9.62 ns, 0.29 ns uncertainty | met in func and shift; worst +0.362 ns | SO3 slack |
| Hold at ss and ff | 50 ps uncertainty | met; worst +0.094 ns | SO3 slack |
| Scan shift | 25 MHz (40 ns) | met; worst setup +2.971 ns in the flow's own timing | SO3 slack; flow, ab21cff |
| Port budgets | fe 6.25, res 4.3, reg 8, tm 5.0 ns | constrained and met | SO3 sdc, clocks, slack |
| Utilization at the fixed outline | 54% | 54.0% at start, 59.8% placed | floorplan and utilization checks, ab21cff |
| Static IR drop per rail | 3% | 0.52% (9.4 mV) at 225 mW | SO3 ir |
| Throughput, block-ready to last record | at most 5,205 cycles | 4,987 cycles, 56 channels | bench workload, 2d45e1a |
| Size | about 83,000 cells, ENGINES 6 to 14 | 81,615 cells at ENGINES = 14 | SO3 size |
| Partial-sum loop slack kept for ECO 1 | 1.5 ns | 2.233 ns at ss | flow, ab21cff |
| Coverage | 90% of lines and branches | 99.1% lines, 98.4% branches | SO3 coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | SO3 mutants |
| Cells moved or resized by each ECO | at most 300 | not started | |

The frozen outline is core 2,678.12 x 1,678.24 um and die 2,689.16 x
1,689.12 um (4.542 mm2), derived at commit 742492f from the measured cell
area at 54% starting utilization and 1.6:1. Figures that involve the SRAMs
rest on the kit's typical-only view and are estimates, as are power and IR
drop.

What is closed and what is open
-------------------------------

The design is signed off at the specification's targets in the base
revision: SO3 ended SIGNOFF PASS, with 29 checks passed and frozen, rebuilt,
levels, faults and record not applicable (runs 004 to 006 record the three
whole runs and what failed on the way). No sign-off item is pending.
The locked limits' 166,000 cells are a ceiling at twice the planned size,
because synthesis settings alone move the count by about half, and the size
row above still reports against the specification's planned 83,000.
signoff/pending holds rows of the project's own for the ECO provisions
below.

Own checks, which the sign-off command does not make, pass on the layout of
ab21cff, but for the ECO density check below: the X check after reset, the
scan shift through all eight chains of 2,448 flops, skew and insertion delay
over every flop and SRAM clock pin (clk_core 0.262 ns and 4.32 ns at ss),
utilization, the floorplan check and the routed-design gate. Their skew and
insertion limits are the project's own, since the specification sets none.

Open: the two ECOs are not started. The ECO provision of 60% placement density
within 50 um of the partial-sum pipelines and the capture unit is missed on
the signed-off layout (61.3%, 65.8% and 67.8%, `make eco-density`), because
the placement has no density screen over those sites yet; the spare room on
the capture unit's leaf clock nets is not yet counted. Both stand in
signoff/pending. Three mutants survive; each changes only clock-gate enables
or a sample-buffer word that is always rewritten before it is read, which no
test at the pins can show. The partial-sum bypass never fires in the chosen
item order, so its path is not exercised. The equivalence check treats
unknowns of the RTL as free (tools/README.rst says why).

Building and testing
--------------------

The test command is

    make ci

which runs the model's unit tests, the document build, the own checks' unit
tests, the X check, the sign-off command's function checks (lock, design,
bench, coverage, mutants), the full-size flow through detailed routing with
its gates and the early sign-off run, equivalence of the routed netlist with
the RTL, and the scan shift, skew and utilization checks, and ends with a
count of passed and failed steps. `make signoff` rebuilds the layout to GDS,
runs the own checks and then the sign-off command whole. Other targets:
`make flow`, `make layout` (GDS and pictures), `make function`, `make cases`
(regenerates the test cases from the model).

The project needs the installed sign-off command `signoff`, OpenROAD,
Verilator, KLayout and Python 3, and the synthesis, layout, simulation and
equivalence tools that tools/README.rst lists with their versions and the
step each runs. The PDK is sky130A with the sky130hd cells and the kit's
sky130_sram_macros. `.ci/run` installs what the machine lacks and runs the
test command.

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
| signoff/ | sign-off configuration, feed points and locked limits |
| doc/ | specification, interface and design review |
| runs/ | run table, run records and the sign-off record |
