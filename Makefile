# ----------------------------------------------------------------------------
# Makefile : synthesis and layout of ilminster_corr
# ----------------------------------------------------------------------------

include tools/tools.mk

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# ENGINES follows the top's parameter unless it is given.
export DESIGN_TOP := ilminster_corr
export ENGINES    ?= $(shell sed -n 's/.*parameter int ENGINES *= *\([0-9]*\).*/\1/p' rtl/$(DESIGN_TOP).sv)
export THREADS    ?= 4
export BUILD      ?= build

export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

B := $(BUILD)/$(DESIGN_TOP)

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

export PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
export TECH_LEF     := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export CELL_LEF     := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export SLOW_LIB     := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export TYPICAL_LIB  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
export FAST_LIB     ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

SRAM_KIT    := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_NAMES  := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_ORIGIN := $(foreach name,$(SRAM_NAMES),$(SRAM_KIT)/lib/$(name)_TT_1p8V_25C.lib $(SRAM_KIT)/lef/$(name).lef)

export VIEW_DIR  := $(B)/views
export SRAM_LIBS := $(foreach name,$(SRAM_NAMES),$(VIEW_DIR)/$(name)_TT_1p8V_25C.lib)
export SRAM_LEFS := $(foreach name,$(SRAM_NAMES),$(VIEW_DIR)/$(name).lef)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

export RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
export SYNTH_SDC := constraints/func.sdc
SDC_FILES        := constraints/func.sdc constraints/shift.sdc constraints/common.sdc
MARGIN_SDC       := constraints/margins.sdc

# Port budgets come from the sign-off command's sdc.tcl, which lies in the
# folder above the command's own bin folder.
SIGNOFF_COMMAND        := $(realpath $(shell command -v signoff))
export SIGNOFF_SDC_DIR ?= $(if $(SIGNOFF_COMMAND),$(abspath $(dir $(SIGNOFF_COMMAND))..))

export SYNTH_DIR  := $(B)/synth
export LAYOUT_DIR := $(B)/layout

# A stage runs again when the content of its inputs or these settings change.
STAMP          := python3 flow/stamp.py
STAGE_SETTINGS := ENGINES=$(ENGINES) SLOW_LIB=$(SLOW_LIB) PLATFORM_DIR=$(PLATFORM_DIR)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: flow views synth floorplan place check-floorplan early test-floorplan-check

flow: synth floorplan place check-floorplan early check-route

views:
	@$(STAMP) $(B)/stamps/views.stamp \
	  --inputs flow/macro_views.py $(SRAM_ORIGIN) \
	  -- python3 flow/macro_views.py --kit $(SRAM_KIT) --out $(VIEW_DIR)

synth: views
	@mkdir -p $(SYNTH_DIR)
	@$(STAMP) $(B)/stamps/synth.stamp \
	  --inputs $(B)/stamps/views.stamp tools/synth.tcl $(RTL_FILES) $(SDC_FILES) \
	  --settings $(STAGE_SETTINGS) \
	  -- $(SYNTH_RUN) '>' $(SYNTH_DIR)/synth.log '2>&1'

# ----------------------------------------------------------------------------
# Floorplan, scan flops and power grid
# ----------------------------------------------------------------------------

FLOORPLAN_INPUTS := scripts/floorplan.py flow/setup.tcl flow/floorplan.tcl flow/pins.tcl flow/regions.tcl

# The outline was frozen with the RTL: the core that the floorplan script
# derived at 14 engines from the measured cell area (54.0% utilization, 1.6:1).
# Other engine counts still derive their own, for trial floorplans.
FROZEN_ENGINES := 14
FROZEN_CORE    := 2678.12 1678.24
CORE_SIZE      ?= $(if $(filter $(FROZEN_ENGINES),$(ENGINES)),$(FROZEN_CORE))

floorplan: synth
	@mkdir -p $(LAYOUT_DIR)
	@$(STAMP) $(B)/stamps/floorplan.stamp \
	  --inputs $(B)/stamps/synth.stamp $(FLOORPLAN_INPUTS) $(SDC_FILES) \
	  --settings $(STAGE_SETTINGS) CORE_SIZE="$(CORE_SIZE)" \
	  -- python3 scripts/floorplan.py --engines $(ENGINES) $(if $(CORE_SIZE),--core $(CORE_SIZE)) \
	       --netlist $(SYNTH_DIR)/synth.v --liberty $(SLOW_LIB) --lef $(SRAM_LEFS) \
	       --out $(LAYOUT_DIR)/floorplan_plan.tcl --report $(LAYOUT_DIR)/floorplan_plan.rpt \
	     '&&' $(LAYOUT_RUN) -log $(LAYOUT_DIR)/1_floorplan.log flow/floorplan.tcl
	@$(STAMP) $(B)/stamps/scan.stamp \
	  --inputs $(B)/stamps/floorplan.stamp flow/setup.tcl flow/scan_swap.tcl --settings $(STAGE_SETTINGS) \
	  -- $(LAYOUT_RUN) -log $(LAYOUT_DIR)/2_scan.log flow/scan_swap.tcl
	@$(STAMP) $(B)/stamps/pdn.stamp \
	  --inputs $(B)/stamps/scan.stamp flow/setup.tcl flow/pdn.tcl --settings $(STAGE_SETTINGS) \
	  -- $(LAYOUT_RUN) -log $(LAYOUT_DIR)/3_pdn.log flow/pdn.tcl

# ----------------------------------------------------------------------------
# Global placement and timing at the slow corner
# ----------------------------------------------------------------------------

place: floorplan
	@$(STAMP) $(B)/stamps/place.stamp \
	  --inputs $(B)/stamps/pdn.stamp flow/setup.tcl flow/read_registers.tcl flow/guides.tcl flow/place.tcl $(SDC_FILES) $(MARGIN_SDC) \
	  --settings $(STAGE_SETTINGS) \
	  -- $(LAYOUT_RUN) -log $(LAYOUT_DIR)/4_place.log flow/place.tcl
	@$(STAMP) $(B)/stamps/timing.stamp \
	  --inputs $(B)/stamps/place.stamp flow/setup.tcl flow/timing.tcl $(SDC_FILES) --settings $(STAGE_SETTINGS) \
	  -- TIMING_MODE=func $(LAYOUT_RUN) -log $(LAYOUT_DIR)/5_timing_func.log flow/timing.tcl \
	     '&&' TIMING_MODE=shift $(LAYOUT_RUN) -log $(LAYOUT_DIR)/5_timing_shift.log flow/timing.tcl

# ----------------------------------------------------------------------------
# Scan chains, clock trees and routing
# ----------------------------------------------------------------------------

# The router's result depends on its thread count, so that is fixed here and
# kept out of THREADS.
export ROUTE_THREADS ?= 8

export RCX_RULES_MAX := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export RCX_RULES_NOM := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
export RCX_RULES_MIN := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

CORNER_SETTINGS := $(STAGE_SETTINGS) FAST_LIB=$(FAST_LIB)

# A revision's own layout settings, a Tcl file that flow/cts.tcl sources
# before the clock trees are built. The base revision has none.
export LAYOUT_SETTINGS ?=

.PHONY: layout stitch cts route route-repair finish routed-timing gds picture check-route test-route-check

layout: gds routed-timing picture

stitch: place
	@$(STAMP) $(B)/stamps/stitch.stamp \
	  --inputs $(B)/stamps/place.stamp flow/setup.tcl flow/scan_stitch.tcl $(SDC_FILES) \
	  --settings $(STAGE_SETTINGS) \
	  -- $(LAYOUT_RUN) -log $(LAYOUT_DIR)/5_stitch.log flow/scan_stitch.tcl

cts: stitch
	@$(STAMP) $(B)/stamps/cts.stamp \
	  --inputs $(B)/stamps/stitch.stamp flow/setup.tcl flow/cts.tcl flow/cts_base.tcl $(SDC_FILES) $(MARGIN_SDC) $(LAYOUT_SETTINGS) $(LAYOUT_INPUTS) \
	  --settings $(CORNER_SETTINGS) $(if $(LAYOUT_SETTINGS),LAYOUT_SETTINGS=$(LAYOUT_SETTINGS)) \
	  -- $(LAYOUT_RUN) -log $(LAYOUT_DIR)/6_cts.log flow/cts.tcl

route: cts
	@$(STAMP) $(B)/stamps/route.stamp \
	  --inputs $(B)/stamps/cts.stamp flow/setup.tcl flow/route.tcl $(SDC_FILES) $(MARGIN_SDC) $(LAYOUT_SETTINGS) $(LAYOUT_INPUTS) \
	  --settings $(CORNER_SETTINGS) ROUTE_THREADS=$(ROUTE_THREADS) $(if $(LAYOUT_SETTINGS),LAYOUT_SETTINGS=$(LAYOUT_SETTINGS)) \
	  -- $(LAYOUT_RUN) -log $(LAYOUT_DIR)/7_route.log flow/route.tcl

# Slew repair on the extracted wires, where the detailed routes broke the
# limit that the route stage kept on global routes
route-repair: route
	@$(STAMP) $(B)/stamps/route_repair.stamp \
	  --inputs $(B)/stamps/route.stamp flow/setup.tcl flow/route_repair.tcl $(SDC_FILES) $(MARGIN_SDC) $(LAYOUT_SETTINGS) $(LAYOUT_INPUTS) \
	  --settings $(CORNER_SETTINGS) ROUTE_THREADS=$(ROUTE_THREADS) RCX_RULES_MAX=$(RCX_RULES_MAX) \
	       $(if $(LAYOUT_SETTINGS),LAYOUT_SETTINGS=$(LAYOUT_SETTINGS)) \
	  -- $(LAYOUT_RUN) -log $(LAYOUT_DIR)/7_repair.log flow/route_repair.tcl

finish: route-repair
	@$(STAMP) $(B)/stamps/finish.stamp \
	  --inputs $(B)/stamps/route_repair.stamp flow/setup.tcl flow/finish.tcl $(WIRING_CHECK) \
	  --settings $(STAGE_SETTINGS) FINISH_FROM=7_repair \
	  -- FINISH_FROM=7_repair $(LAYOUT_RUN) -log $(LAYOUT_DIR)/8_final.log flow/finish.tcl

# Sign-off holds scan_en at 1 in shift mode, and so does this timing. The
# typical corner is timed in func mode only, for its parasitics, which the
# skew check reads.
routed-timing: finish
	@$(STAMP) $(B)/stamps/routed_timing.stamp \
	  --inputs $(B)/stamps/finish.stamp flow/setup.tcl flow/routed_timing.tcl $(SDC_FILES) \
	  --settings $(CORNER_SETTINGS) RCX_RULES_MAX=$(RCX_RULES_MAX) RCX_RULES_MIN=$(RCX_RULES_MIN) \
	       TYPICAL_LIB=$(TYPICAL_LIB) RCX_RULES_NOM=$(RCX_RULES_NOM) \
	  -- TIMING_MODE=func TIMING_CORNER=ss_100C_1v60 \
	       $(LAYOUT_RUN) -log $(LAYOUT_DIR)/9_timing_func_ss_100C_1v60.log flow/routed_timing.tcl \
	     '&&' TIMING_MODE=func TIMING_CORNER=tt_025C_1v80 \
	       $(LAYOUT_RUN) -log $(LAYOUT_DIR)/9_timing_func_tt_025C_1v80.log flow/routed_timing.tcl \
	     '&&' TIMING_MODE=func TIMING_CORNER=ff_n40C_1v95 \
	       $(LAYOUT_RUN) -log $(LAYOUT_DIR)/9_timing_func_ff_n40C_1v95.log flow/routed_timing.tcl \
	     '&&' TIMING_MODE=shift TIMING_CORNER=ss_100C_1v60 SCAN_EN_LEVEL=1 \
	       $(LAYOUT_RUN) -log $(LAYOUT_DIR)/9_timing_shift_ss_100C_1v60.log flow/routed_timing.tcl \
	     '&&' TIMING_MODE=shift TIMING_CORNER=ff_n40C_1v95 SCAN_EN_LEVEL=1 \
	       $(LAYOUT_RUN) -log $(LAYOUT_DIR)/9_timing_shift_ff_n40C_1v95.log flow/routed_timing.tcl

# ----------------------------------------------------------------------------
# GDS and pictures
# ----------------------------------------------------------------------------

KLAYOUT      ?= klayout
KLAYOUT_TECH := $(PLATFORM_DIR)/sky130hd.lyt
CELL_GDS     := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
SRAM_GDS     := $(foreach name,$(SRAM_NAMES),$(SRAM_KIT)/gds/$(name).gds)

gds: finish
	@$(STAMP) $(B)/stamps/gds.stamp \
	  --inputs $(B)/stamps/finish.stamp flow/merge_gds.py $(KLAYOUT_TECH) $(CELL_GDS) $(SRAM_GDS) \
	  -- $(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(LAYOUT_DIR)/8_final.def \
	       -rd "'lefs=$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)'" -rd "'gds_files=$(CELL_GDS) $(SRAM_GDS)'" -rd "'blocks=$(SRAM_NAMES)'" \
	       -rd tech=$(KLAYOUT_TECH) -rd top=$(DESIGN_TOP) -rd out=$(LAYOUT_DIR)/8_final.gds \
	       '>' $(LAYOUT_DIR)/8_gds.log '2>&1'

picture: gds
	@$(STAMP) $(B)/stamps/picture.stamp \
	  --inputs $(B)/stamps/gds.stamp flow/picture.py \
	  -- $(KLAYOUT) -zz -r flow/picture.py -rd gds=$(LAYOUT_DIR)/8_final.gds -rd lyp=$(PLATFORM_DIR)/sky130hd.lyp \
	       -rd out=$(LAYOUT_DIR)/layout.png -rd congestion=$(LAYOUT_DIR)/reports/route/congestion-1.rpt \
	       -rd congestion_map=$(LAYOUT_DIR)/congestion.png

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# A miss that the pending list holds leaves the check open (status 3), as
# for the skew check.
check-floorplan: place
	@python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/placed.def --start-def $(LAYOUT_DIR)/2_scan.def \
	  --plan $(LAYOUT_DIR)/floorplan_plan.tcl --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) \
	  --pending signoff/pending $(FLOORPLAN_CHECK_ARGS); \
	status=$$?; \
	if [ $$status -eq 3 ]; then echo "check-floorplan: OPEN (listed in signoff/pending)"; \
	else exit $$status; fi

test-floorplan-check:
	python3 -m unittest discover -s tests -p 'test_check_floorplan.py'

check-route: routed-timing
	python3 scripts/check_route.py --reports $(LAYOUT_DIR)/reports --pending signoff/pending --name $(DESIGN_TOP) \
	  --asynchronous rst_core_n,rst_reg_n $(ROUTE_CHECK_ARGS)

test-route-check:
	python3 -m unittest discover -s tests -p 'test_check_route.py'

EARLY_DIR ?= $(BUILD)/signoff/early

early: place
	signoff run signoff/$(DESIGN_TOP).toml --early $(LAYOUT_DIR)/placed.def --out $(EARLY_DIR)

# ----------------------------------------------------------------------------
# Function, model and integration
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG   := signoff/$(DESIGN_TOP).toml
FUNCTION_CHECKS  ?= lock,design,bench,coverage,mutants

.PHONY: model-test docs cases function ci power-sources signoff eco-room eco-density

model-test:
	python3 -m unittest discover -s model

# Every document builds without a warning.
docs:
	@for file in doc/*.rst runs/*.rst tools/README.rst; do \
	  python3 -m docutils --halt=warning $$file /dev/null || exit 1; \
	done
	@echo "docs: all documents build"

cases:
	python3 model/gen_cases.py

function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function

ci:
	bash scripts/ci.sh

# The whole sign-off reads the layout under build/, as its configuration
# names it, so these targets run with the default BUILD. Each revision's
# figures are recorded in runs/signoff.csv. The sign-off command compares a
# release run with that record and will not write it in the same run, so
# the release runs are made with SIGNOFF_MODE=--release after a recorded one.
# A revision whose figures are already recorded can take its release run in
# the same call as the others' recorded ones (SIGNOFF_MODE_base=--release).
SIGNOFF_MODE      ?= --record
SIGNOFF_MODE_base ?= $(SIGNOFF_MODE)
SIGNOFF_MODE_eco1 ?= $(SIGNOFF_MODE)
SIGNOFF_MODE_eco2 ?= $(SIGNOFF_MODE)
SIGNOFF_MODE_lp   ?= $(SIGNOFF_MODE)

.PHONY: signoff-base signoff-eco1 signoff-eco2 signoff-lp

signoff: signoff-base signoff-eco1 signoff-eco2 signoff-lp

signoff-base: layout check-route xcheck
	$(MAKE) -s scan-shift SCAN_NETLIST=$(LAYOUT_DIR)/8_final.v
	$(MAKE) -s skew SKEW_STAGE=8_final
	$(MAKE) -s utilization
	$(MAKE) -s eco-density
	$(MAKE) -s psum-unit
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_MODE_base) --out $(BUILD)/signoff/$(DESIGN_TOP)-base

# An ECO revision is laid onto the routed database of the one before it, and
# its own checks run on its patched sources and routed netlist.
signoff-eco1 signoff-eco2: signoff-%:
	$(MAKE) eco REV=$*
	$(MAKE) -s frozen-except-check REV=$*
	$(MAKE) -s eco-psum-unit REV=$*
	$(MAKE) -s xcheck BUILD=$(BUILD)/$* RTL_FILES="$$(ls $(BUILD)/rev/$*/rtl/*.sv | tr '\n' ' ')"
	$(MAKE) -s skew BUILD=$(BUILD)/$* SKEW_STAGE=8_final SKEW_REV=$*
	$(MAKE) -s utilization BUILD=$(BUILD)/$* UTILIZATION_DEF=$(BUILD)/$*/$(DESIGN_TOP)/layout/8_final.def \
	  UTILIZATION_PLAN=$(LAYOUT_DIR)/floorplan_plan.tcl
	signoff run signoff/$(DESIGN_TOP)_$*.toml $(SIGNOFF_MODE_$*) --out $(BUILD)/signoff/$(DESIGN_TOP)-$*

# lp has a layout of its own, and runs the base revision's own checks on it.
signoff-lp:
	$(MAKE) lp-layout lp-check-floorplan lp-check-route lp-xcheck
	$(MAKE) -s lp-scan-shift
	$(MAKE) -s lp-skew
	$(MAKE) -s lp-utilization
	$(MAKE) -s lp-eco-density
	$(MAKE) -s lp-psum-unit
	signoff run signoff/$(DESIGN_TOP)_lp.toml $(SIGNOFF_MODE_lp) --out $(BUILD)/signoff/$(DESIGN_TOP)-lp

# Room kept for the ECOs on the routed database: placement density within
# 50 um of each ECO site, and spare sinks on the clk_core leaves within reach
# of the capture unit's blanking logic, timed at the typical corner.
eco-room: finish
	@$(STAMP) $(B)/stamps/eco_room.stamp \
	  --inputs $(B)/stamps/finish.stamp flow/setup.tcl flow/eco_room.tcl constraints/func.sdc constraints/common.sdc \
	  --settings $(STAGE_SETTINGS) TYPICAL_LIB=$(TYPICAL_LIB) RCX_RULES_NOM=$(RCX_RULES_NOM) \
	  -- $(LAYOUT_RUN) -log $(LAYOUT_DIR)/9_eco_room.log flow/eco_room.tcl

eco-density: eco-room
	python3 scripts/eco_density.py --def $(LAYOUT_DIR)/8_final.def --sites $(LAYOUT_DIR)/eco_sites.txt \
	  --leaves $(LAYOUT_DIR)/reports/eco_room/leaves.txt --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)

# The feed points follow the frozen outline's straps; the file is committed.
power-sources: finish
	python3 scripts/power_sources.py --def $(LAYOUT_DIR)/8_final.def --out signoff/power_sources.toml

# ----------------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------------

# A revision's tree holds the base sources with its own ECO patches and those
# of the revisions before it, and its RTL synthesizes into a build folder of
# its own (revision-synth runs make synth BUILD=$(REV_BUILD) RTL_FILES="the
# tree's rtl/*.sv").
REV       ?= eco1
REV_DIR   := $(BUILD)/rev/$(REV)
REV_BUILD ?= $(BUILD)/$(REV)
REV_SIM   := $(BUILD)/rev/sim/$(REV)

# The parent tree has only the revision's test patches, on the RTL before it.
PARENT_DIR := $(REV_DIR)-parent-rtl

REV_SOURCES = design.json $(shell find rtl tb model tests/cases eco -type f ! -path '*/__pycache__/*' | sort)
REV_BENCH   = tb/models/*.sv tb/register_host.sv tb/ilminster_corr_tb.sv

# Each revision's own run, and the failure that it must show on the parent
ECO_RUN_eco1     := +test=saturate +seed=10
ECO_SYMPTOM_eco1 := ^BENCH FAIL .*first at: channel [0-9]+ record [0-9]+: got
ECO_RUN_eco2     := +test=holdoff +seed=10
ECO_SYMPTOM_eco2 := ^BENCH FAIL .*first at: CONTROL before block [0-9]+: register 0001 read

# Whether repair may rebuild the cones of a revision's added logic. ECO 1's
# clamp is 128 like gates beside the partial-sum registers, and rebuilding
# turned 91 of them into 214 for 0.3 ns that the loop does not need. ECO 2's
# read select lengthens the base's worst path, the register read, which
# needs what the rebuild gains there.
ECO_REBUILD_eco1 := off
ECO_REBUILD_eco2 := on

# RTL under the revision's own run in eco-test-on-base
ECO_TEST_RTL ?= $(PARENT_DIR)/rtl

.PHONY: revision revision-parent revision-synth eco-bench eco-test-on-base test-revision

# lp implements eco2's function anew: eco2's tree with the RTL patches under
# lp/. Its tree is built after eco2's, and the build fails where a patch
# reaches outside rtl/ or where the testbench, models, cases, reference model
# or bench entry differ from those of eco2's tree.
REV_FROM_lp    := eco2
REV_INPUTS_lp   = $(sort $(wildcard lp/*.patch)) $(BUILD)/rev/$(REV_FROM_lp)/revision.stamp
REV_LOCKED_lp   = --locked-from $(BUILD)/rev/$(REV_FROM_lp)

revision:
	$(if $(REV_FROM_$(REV)),@$(MAKE) -s revision REV=$(REV_FROM_$(REV)))
	@$(STAMP) $(REV_DIR)/revision.stamp --inputs scripts/make_revision.py $(REV_SOURCES) $(REV_INPUTS_$(REV)) \
	  --settings REV=$(REV) \
	  -- python3 scripts/make_revision.py --rev $(REV) --out $(REV_DIR) $(REV_LOCKED_$(REV))

revision-parent:
	@$(STAMP) $(PARENT_DIR)/revision-parent.stamp --inputs scripts/make_revision.py $(REV_SOURCES) --settings REV=$(REV) \
	  -- python3 scripts/make_revision.py --rev $(REV) --parent-rtl --out $(PARENT_DIR)

revision-synth: revision
	$(MAKE) synth BUILD=$(REV_BUILD) RTL_FILES="$$(ls $(REV_DIR)/rtl/*.sv | tr '\n' ' ')"

# Every run of the tree's bench, with the plusargs of its design.json
eco-bench: revision
	@mkdir -p $(REV_SIM)
	@python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["bench"]["plusargs"], sep="\n")' \
	  $(REV_DIR)/design.json > $(REV_SIM)/runs.txt
	@status=0; while read -r run; do \
	  name=$$(echo "$$run" | sed 's/.*+test=\([a-z0-9_]*\).*/\1/'); \
	  echo "=== $$name"; \
	  python3 scripts/run_simulation.py --sources $(REV_DIR)/rtl/*.sv $(addprefix $(REV_DIR)/,$(REV_BENCH)) \
	    --file-list $(REV_SIM)/files.f --log $(REV_SIM)/$$name.log --pass-line '^BENCH PASS' \
	    -- $(call SIM_FOUR_STATE,$(REV_SIM)/files.f,ilminster_corr_tb) $$run < /dev/null || status=1; \
	done < $(REV_SIM)/runs.txt; \
	exit $$status

# The revision's own run passes only where it fails on its records.
eco-test-on-base: revision-parent
	@test -n "$(ECO_RUN_$(REV))" || { echo "eco-test-on-base: no run is listed for $(REV)"; exit 1; }
	@mkdir -p $(REV_SIM)
	python3 scripts/run_simulation.py --sources $(ECO_TEST_RTL)/*.sv $(addprefix $(PARENT_DIR)/,$(REV_BENCH)) \
	  --file-list $(REV_SIM)/parent.f --log $(REV_SIM)/on-parent.log \
	  --pass-line '$(ECO_SYMPTOM_$(REV))' --fail-line '^BENCH PASS|watchdog' \
	  -- $(call SIM_FOUR_STATE,$(REV_SIM)/parent.f,ilminster_corr_tb) $(ECO_RUN_$(REV)) +cases=$(PARENT_DIR)/tests/cases/

test-revision:
	python3 -m unittest discover -s tests -p 'test_make_revision.py'

# ----------------------------------------------------------------------------
# Equivalence with the RTL
# ----------------------------------------------------------------------------

# The last netlist of the flow is checked by default. EQUIV_STAGE names a
# layout stage whose netlist is written from its database instead, and a
# netlist that is named on the command line is checked as it is.
EQUIV_DIR := $(B)/equiv

# Flow target that leaves each numbered stage
EQUIV_FLOW ?= $(if $(EQUIV_STAGE),$(word $(firstword $(subst _, ,$(EQUIV_STAGE))),floorplan floorplan floorplan place stitch cts route finish))

ifeq ($(origin EQUIV_NETLIST),undefined)
ifdef EQUIV_STAGE
EQUIV_NETLIST := $(LAYOUT_DIR)/$(EQUIV_STAGE).v
EQUIV_WRITE   := equiv-netlist
else
EQUIV_NETLIST := $(LAYOUT_DIR)/8_final.v
EQUIV_WRITE   := finish
endif
endif

EQUIV_NAME ?= $(basename $(notdir $(EQUIV_NETLIST)))

# Scan is held off, and its outputs are compared in neither design, in every
# netlist but that of synthesis.
EQUIV_SCAN    ?= $(if $(filter $(abspath $(SYNTH_DIR)/synth.v),$(abspath $(EQUIV_NETLIST))),no,yes)
EQUIV_CLOCKS  := clk_core clk_reg
EQUIV_HOLD    := scan_en=0 test_mode=0
EQUIV_OUTPUTS := scan_out

# Wall budget in seconds
EQUIV_BUDGET ?= 900

.PHONY: equiv equiv-netlist test-equiv

equiv-netlist: $(EQUIV_FLOW)
	@test -n "$(EQUIV_STAGE)" || { echo "equiv-netlist: no EQUIV_STAGE"; exit 1; }
	@$(STAMP) $(B)/stamps/netlist_$(EQUIV_STAGE).stamp \
	  --inputs $(LAYOUT_DIR)/$(EQUIV_STAGE).odb flow/setup.tcl flow/write_netlist.tcl --settings $(STAGE_SETTINGS) \
	  -- NETLIST_STAGE=$(EQUIV_STAGE) $(LAYOUT_RUN) -log $(LAYOUT_DIR)/netlist_$(EQUIV_STAGE).log flow/write_netlist.tcl

equiv: synth $(EQUIV_WRITE)
	$(EQUIV_RUN) --top $(DESIGN_TOP) --parameter ENGINES=$(ENGINES) \
	  --netlist $(EQUIV_NETLIST) --run $(EQUIV_DIR)/$(EQUIV_NAME) \
	  --rtl $(RTL_FILES) --liberty $(SLOW_LIB) $(SRAM_LIBS) --hints $(SYNTH_DIR)/stages \
	  --clock $(EQUIV_CLOCKS) \
	  $(if $(filter yes,$(EQUIV_SCAN)),--hold $(EQUIV_HOLD) --remove-port $(EQUIV_OUTPUTS)) \
	  --threads $(THREADS) --budget $(EQUIV_BUDGET)

test-equiv:
	python3 -m unittest discover -s tests -p 'test_equiv_fault.py'

# ----------------------------------------------------------------------------
# Own checks: X after reset, scan shift, clock skew and utilization
# ----------------------------------------------------------------------------

CHECK_DIR   ?= $(B)/checks
KIT_MODELS  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# The models keep their counts in a package, which is compiled first.
MODEL_COUNTS := tb/models/model_counts.sv
SRAM_MODELS  := $(foreach name,$(SRAM_NAMES),tb/models/$(name).sv)

# X after reset, on the RTL
XCHECK_DIR     := $(CHECK_DIR)/xcheck
XCHECK_SOURCES ?= $(MODEL_COUNTS) $(RTL_FILES) tb/models/sky130_fd_sc_hd__sdlclkp_4.sv $(SRAM_MODELS) tests/xcheck/xcheck_tb.sv
XCHECK_ARGS    ?=

# Shift through every chain of the stitched netlist
SCAN_STAGE   ?= 5_stitch
SCAN_CHAINS  ?= $(LAYOUT_DIR)/scan_chains.txt
SCAN_DIR     := $(CHECK_DIR)/scan_shift
SCAN_SOURCES := $(MODEL_COUNTS) $(KIT_MODELS)/primitives.v $(KIT_MODELS)/sky130_fd_sc_hd.v $(SRAM_MODELS) tests/scan_shift/scan_shift_tb.sv

ifeq ($(origin SCAN_NETLIST),undefined)
SCAN_NETLIST := $(LAYOUT_DIR)/$(SCAN_STAGE).v
SCAN_WRITE   := scan-netlist
endif

# Clock arrival over every sink and SRAM clock-pin slew, at all three corners
SKEW_STAGE   ?= 6_cts
SKEW_DEF     ?= $(LAYOUT_DIR)/$(SKEW_STAGE).def
SKEW_DIR     := $(CHECK_DIR)/skew
SKEW_SRAMS   ?= 11
SKEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# Extracted parasitics of the stage serve where they exist, and wires are
# estimated from placement otherwise.
SKEW_SPEF ?= $(foreach corner,$(SKEW_CORNERS),$(if $(wildcard $(LAYOUT_DIR)/$(SKEW_STAGE)_$(corner).spef),\
               $(corner)=$(LAYOUT_DIR)/$(SKEW_STAGE)_$(corner).spef))

# The specification sets neither figure, so these limits are the project's
# own. Skew over the flops and SRAM clock pins is held to 5% of the clk_core
# period, the margin that the plan keeps between placement and routing; the
# routed tree of run 003 shows 0.375 ns at ss with extracted wires. Insertion
# is held about a fifth above that tree (5.07 ns ss, 1.86 ns ff for clk_core;
# 1.57 and 0.60 ns for clk_reg), so that a growing tree shows. Run 003 did
# not time tt, so there insertion is held a fifth above the routed base
# layout of release 1.1 (2.55 ns for clk_core, 0.68 ns for clk_reg). Clock-gate
# pins sit one level up and arrive early by design, so they are reported but
# not judged for skew.
SKEW_LIMITS ?= --max-skew clk_core=0.48 --max-skew clk_reg=0.48 \
               --max-insertion clk_core@ss_100C_1v60=6.00 --max-insertion clk_core@tt_025C_1v80=3.05 \
               --max-insertion clk_core@ff_n40C_1v95=2.20 \
               --max-insertion clk_reg@ss_100C_1v60=1.90  --max-insertion clk_reg@tt_025C_1v80=0.81 \
               --max-insertion clk_reg@ff_n40C_1v95=0.72

# SRAM clock-pin slew at tt, per revision. Base and both ECOs are held to the
# 150 ps that sign-off sets for flop clock pins, the low-power revision to
# 0.08 ns. Every corner reports the slew against the end of the SRAM view's
# tables (0.04 ns) too, beyond which the view is extrapolated.
SKEW_REV                ?= base
SKEW_SRAM_SLEW_MAX_base ?= 0.150
SKEW_SRAM_SLEW_MAX_eco1 ?= 0.150
SKEW_SRAM_SLEW_MAX_eco2 ?= 0.150
SKEW_SRAM_SLEW_MAX_lp   ?= 0.080
SKEW_SRAM_SLEW_MAX      ?= $(SKEW_SRAM_SLEW_MAX_$(SKEW_REV))

# Rows named skew-REV there leave a revision's listed misses open.
SKEW_PENDING ?= signoff/pending

# Utilization of any placed or routed DEF
UTILIZATION_DEF   ?= $(LAYOUT_DIR)/placed.def
UTILIZATION_PLAN  ?= $(LAYOUT_DIR)/floorplan_plan.tcl
UTILIZATION_LEFS  ?= $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)
UTILIZATION_RANGE ?= 0 100

.PHONY: xcheck scan-shift scan-netlist skew utilization test-checks test-stage-inputs

xcheck:
	python3 scripts/run_simulation.py --sources $(XCHECK_SOURCES) --file-list $(XCHECK_DIR)/files.f \
	  --log $(XCHECK_DIR)/xcheck.log --pass-line '^xcheck: pass' \
	  -- $(call SIM_FOUR_STATE,$(XCHECK_DIR)/files.f,xcheck_tb) $(XCHECK_ARGS)

scan-netlist:
	@$(STAMP) $(B)/stamps/netlist_$(SCAN_STAGE).stamp \
	  --inputs $(LAYOUT_DIR)/$(SCAN_STAGE).odb flow/setup.tcl flow/write_netlist.tcl --settings $(STAGE_SETTINGS) \
	  -- NETLIST_STAGE=$(SCAN_STAGE) $(LAYOUT_RUN) -log $(LAYOUT_DIR)/netlist_$(SCAN_STAGE).log flow/write_netlist.tcl

scan-shift: $(SCAN_WRITE)
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --sources $(SCAN_SOURCES) \
	  --file-list $(SCAN_DIR)/files.f --work $(SCAN_DIR) \
	  -- $(call SIM_GATE_FOUR_STATE,$(SCAN_DIR)/files.f,scan_shift_tb)

# A miss that the pending list holds leaves the check open (status 3): the
# target says so and succeeds, so that make signoff goes on to the next step.
skew:
	@python3 scripts/check_skew.py --def $(SKEW_DEF) \
	  --corner ss_100C_1v60 $(SLOW_LIB) $(SRAM_LIBS) --corner tt_025C_1v80 $(TYPICAL_LIB) $(SRAM_LIBS) \
	  --corner ff_n40C_1v95 $(FAST_LIB) $(SRAM_LIBS) $(foreach entry,$(SKEW_SPEF),--spef $(entry)) \
	  --srams $(SKEW_SRAMS) $(SKEW_LIMITS) --max-sram-slew tt_025C_1v80=$(SKEW_SRAM_SLEW_MAX) \
	  --pending $(SKEW_PENDING) --name skew-$(SKEW_REV) --work $(SKEW_DIR) -- $(TIMING_RUN); \
	status=$$?; \
	if [ $$status -eq 3 ]; then echo "skew: OPEN (listed in $(SKEW_PENDING): $$(cat $(SKEW_DIR)/open.txt))"; \
	else exit $$status; fi

utilization:
	python3 scripts/check_floorplan.py --utilization-only --def $(UTILIZATION_DEF) --plan $(UTILIZATION_PLAN) \
	  --lef $(UTILIZATION_LEFS) --placed-utilization $(UTILIZATION_RANGE)

test-checks:
	python3 -m unittest discover -s tests -p 'test_own_checks.py'

# Every file that a stage's scripts read is one of its stamp's inputs.
test-stage-inputs:
	python3 scripts/check_stage_inputs.py
	python3 scripts/check_stage_inputs.py --target lp-layout
	python3 -m unittest discover -s tests -p 'test_stage_inputs.py'

# ----------------------------------------------------------------------------
# Partial-sum pipeline unit bench
# ----------------------------------------------------------------------------

# PSUM_UNIT_RTL names the pipeline source, so that a changed copy can be run,
# and PSUM_UNIT_ARGS passes plusargs such as +seed=N.
# PSUM_UNIT_ROOT names another source tree, such as a revision's.
PSUM_UNIT_DIR     ?= $(CHECK_DIR)/psum_unit
PSUM_UNIT_ROOT    ?=
PSUM_UNIT_RTL     ?= $(PSUM_UNIT_ROOT)rtl/psum_pipeline.sv
PSUM_UNIT_SOURCES  = $(addprefix $(PSUM_UNIT_ROOT),rtl/sine_table.sv rtl/phase_rotator.sv rtl/product_unit.sv \
                       rtl/record_queue.sv rtl/clock_gate.sv) \
                     $(PSUM_UNIT_RTL) $(addprefix $(PSUM_UNIT_ROOT),rtl/sram_256x32.sv tb/models/model_counts.sv \
                       tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv tb/models/sky130_fd_sc_hd__sdlclkp_4.sv \
                       tb/psum_pipeline_tb.sv)

.PHONY: psum-unit psum-unit-verilator test-psum-unit

psum-unit:
	python3 scripts/run_simulation.py --sources $(PSUM_UNIT_SOURCES) --file-list $(PSUM_UNIT_DIR)/files.f \
	  --log $(PSUM_UNIT_DIR)/psum_unit.log --pass-line '^BENCH PASS' \
	  -- $(call SIM_FOUR_STATE,$(PSUM_UNIT_DIR)/files.f,psum_pipeline_tb) $(PSUM_UNIT_ARGS)

# Two-state, as the sign-off command runs benches
psum-unit-verilator:
	python3 scripts/run_simulation.py --sources $(PSUM_UNIT_SOURCES) --file-list $(PSUM_UNIT_DIR)/verilator/files.f \
	  --log $(PSUM_UNIT_DIR)/verilator/psum_unit.log --pass-line '^BENCH PASS' \
	  -- sh -c 'verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(THREADS) --top-module psum_pipeline_tb \
	       --Mdir $(PSUM_UNIT_DIR)/verilator/obj -f $(PSUM_UNIT_DIR)/verilator/files.f \
	       && $(PSUM_UNIT_DIR)/verilator/obj/Vpsum_pipeline_tb $(PSUM_UNIT_ARGS)'

test-psum-unit:
	python3 -m unittest discover -s tests -p 'test_psum_unit.py'

# The unit bench on a revision's tree. ECO 1 patches the bench's add to
# saturate, and it must then fail on the RTL before the change, whose add
# wraps; eco2 leaves the pipeline as eco1 has it.
ECO_PSUM_ON_PARENT_eco1 := fails
ECO_PSUM_SYMPTOM_eco1   := miss: word [0-9]+: wrote .*, expected (7fffffff|80000000)

.PHONY: eco-psum-unit eco-psum-unit-on-parent

eco-psum-unit: revision
	$(MAKE) -s psum-unit PSUM_UNIT_ROOT=$(REV_DIR)/ PSUM_UNIT_DIR=$(REV_SIM)/psum_unit
	$(MAKE) -s psum-unit-verilator PSUM_UNIT_ROOT=$(REV_DIR)/ PSUM_UNIT_DIR=$(REV_SIM)/psum_unit
	$(if $(ECO_PSUM_ON_PARENT_$(REV)),$(MAKE) -s eco-psum-unit-on-parent)

eco-psum-unit-on-parent: revision-parent
	@if $(MAKE) -s psum-unit PSUM_UNIT_ROOT=$(PARENT_DIR)/ PSUM_UNIT_DIR=$(REV_SIM)/psum_unit_parent; then \
	  echo "eco-psum-unit-on-parent: FAIL, the $(REV) unit bench passed on the RTL before $(REV)"; exit 1; fi
	@grep -Eq '$(ECO_PSUM_SYMPTOM_$(REV))' $(REV_SIM)/psum_unit_parent/psum_unit.log || \
	  { echo "eco-psum-unit-on-parent: FAIL, the bench failed without a missed clamp"; exit 1; }
	@echo "eco-psum-unit-on-parent: the $(REV) unit bench fails on the RTL before $(REV), with missed clamps"

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# Views for chip integration, written from the routed database of one
# revision. Another revision's layout folder is given as HANDOFF_LAYOUT, and
# the base layout is brought up to date first only when it is the source.
HANDOFF_REV    ?= base
HANDOFF_LAYOUT ?= $(LAYOUT_DIR)
HANDOFF_DIR    ?= $(B)/handoff/$(HANDOFF_REV)
HANDOFF_FIRST  := $(if $(filter $(abspath $(LAYOUT_DIR)),$(abspath $(HANDOFF_LAYOUT))),gds)

HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES   := func shift
HANDOFF_RUN      = LAYOUT_DIR=$(HANDOFF_LAYOUT) HANDOFF_DIR=$(HANDOFF_DIR) $(LAYOUT_RUN)

# Plain timing session that reads the written constraints
OPENSTA ?= sta

# The committed pin order follows the base layout.
PIN_ORDER     := doc/pin_order.txt
PIN_ORDER_DEF ?= $(LAYOUT_DIR)/8_final.def

.PHONY: handoff pin-order check-pin-order test-handoff-checks

handoff: $(HANDOFF_FIRST)
	@test -f $(HANDOFF_LAYOUT)/8_final.odb || { echo "handoff: no routed database in $(HANDOFF_LAYOUT)"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/srams
	$(HANDOFF_RUN) -log $(HANDOFF_DIR)/logs/views.log flow/handoff_views.tcl
	SCAN_EN_LEVEL=1 $(HANDOFF_RUN) -log $(HANDOFF_DIR)/logs/sdc.log flow/handoff_sdc.tcl
	$(foreach corner,$(HANDOFF_CORNERS),HANDOFF_CORNER=$(corner) \
	  $(HANDOFF_RUN) -log $(HANDOFF_DIR)/logs/corner_$(corner).log flow/handoff_corner.tcl &&) true
	cp $(HANDOFF_LAYOUT)/8_final.gds $(HANDOFF_DIR)/$(DESIGN_TOP).gds
	cp $(SRAM_LEFS) $(SRAM_LIBS) $(HANDOFF_DIR)/srams/
	python3 scripts/pin_order.py --def $(HANDOFF_LAYOUT)/8_final.def --out $(HANDOFF_DIR)/$(DESIGN_TOP)_pins.txt
	python3 scripts/check_abstract.py --lef $(HANDOFF_DIR)/$(DESIGN_TOP).lef --def $(HANDOFF_LAYOUT)/8_final.def
	python3 scripts/check_sdc.py --sdc $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(mode).sdc) \
	  --netlist $(HANDOFF_DIR)/$(DESIGN_TOP).v --liberty $(SLOW_LIB) $(SRAM_LIBS) --work $(HANDOFF_DIR)/logs \
	  -- $(OPENSTA) -no_init -no_splash -threads $(THREADS) -exit

pin-order: finish
	python3 scripts/pin_order.py --def $(PIN_ORDER_DEF) --out $(PIN_ORDER)

check-pin-order:
	python3 scripts/pin_order.py --check --def $(PIN_ORDER_DEF) --out $(PIN_ORDER)

test-handoff-checks:
	python3 -m unittest discover -s tests -p 'test_check_abstract.py'

# Hold from every data input at ff on the written views, as chip integration
# would time them: netlist, ff parasitics and the model's constraints.
HOLD_CORNER ?= ff_n40C_1v95
HOLD_LIB    ?= $(FAST_LIB)
HOLD_REPORT  = $(HANDOFF_DIR)/logs/hold_$(HOLD_CORNER).log

.PHONY: handoff-hold
handoff-hold:
	HOLD_LIBS="$(HOLD_LIB) $(SRAM_LIBS)" HOLD_NETLIST=$(HANDOFF_DIR)/$(DESIGN_TOP).v \
	  HOLD_SDC=$(HANDOFF_DIR)/work/$(DESIGN_TOP)_func_$(HOLD_CORNER)_model.sdc \
	  HOLD_SPEF=$(HANDOFF_DIR)/$(DESIGN_TOP)_$(HOLD_CORNER).spef \
	  $(OPENSTA) -no_init -no_splash -threads $(THREADS) -exit flow/handoff_hold.tcl > $(HOLD_REPORT) 2>&1 \
	  || { echo "handoff-hold: timing session failed, see $(HOLD_REPORT)"; exit 1; }
	@grep -q '^handoff_hold: [0-9]* inputs timed' $(HOLD_REPORT) \
	  || { echo "handoff-hold: session did not finish, see $(HOLD_REPORT)"; exit 1; }
	@grep '^handoff_hold: ' $(HOLD_REPORT) | head -6
	@grep '^handoff_hold: \(worst\|[0-9]\)' $(HOLD_REPORT)

# ----------------------------------------------------------------------------
# ECO layout
# ----------------------------------------------------------------------------

# A revision's RTL is laid onto the routed database of the revision before
# it (eco1 onto the base, eco2 onto eco1), in a build folder of its own.
ECO_FROM       ?= $(if $(filter eco2,$(REV)),eco1,base)
ECO_TREE       ?= $(REV_DIR)
ECO_RTL_FILES   = $(sort $(wildcard $(ECO_TREE)/rtl/*.sv))
ECO_BUILD      ?= $(BUILD)/$(REV)
ECO_FROM_DIR   ?= $(if $(filter base,$(ECO_FROM)),$(BUILD),$(BUILD)/$(ECO_FROM))/$(DESIGN_TOP)
ECO_ORIGIN_DIR ?= $(BUILD)/$(DESIGN_TOP)
ECO_LIMIT      ?= 300

.PHONY: eco eco-stages eco-changes test-eco-changes test-eco-patch

ECO_LAYOUT_DIR = $(ECO_BUILD)/$(DESIGN_TOP)/layout

eco: revision
	@test -n "$(ECO_RTL_FILES)" || { echo "eco: no RTL in $(ECO_TREE)/rtl"; exit 1; }
	$(MAKE) eco-stages BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" ECO_FROM_DIR=$(ECO_FROM_DIR) ECO_ORIGIN_DIR=$(ECO_ORIGIN_DIR)
	$(MAKE) eco-equiv BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)"
	$(MAKE) scan-shift BUILD=$(ECO_BUILD) SCAN_NETLIST=$(ECO_LAYOUT_DIR)/8_final.v SCAN_CHAINS=$(ECO_LAYOUT_DIR)/scan_chains.txt

# The revision's added logic, synthesized alone, and its patch against the
# routed database before it, then the layout change and the final views. The
# revision's own synthesis is the reference of its equivalence proof. Run
# with BUILD set to the revision's folder, as the eco target does.
ECO_LOGIC       = $(wildcard eco/$(REV)/layout/*.sv)
ECO_LOGIC_TOP   = $(basename $(notdir $(ECO_LOGIC)))
ECO_CONNECTIONS = eco/$(REV)/layout/connections.txt

eco-stages: synth
	@test $(words $(ECO_LOGIC)) -eq 1 || { echo "eco-stages: eco/$(REV)/layout must hold one module"; exit 1; }
	@mkdir -p $(LAYOUT_DIR) $(B)/eco_logic
	@$(STAMP) $(B)/stamps/eco_logic.stamp \
	  --inputs $(B)/stamps/views.stamp $(ECO_LOGIC) --settings $(STAGE_SETTINGS) REV=$(REV) \
	  -- $(call PATCH_SYNTH_RUN,$(ECO_LOGIC_TOP),$(B)/eco_logic/$(ECO_LOGIC_TOP).v,$(ECO_LOGIC)) \
	     '>' $(B)/eco_logic/synth.log '2>&1'
	@$(STAMP) $(B)/stamps/eco_patch.stamp \
	  --inputs $(B)/stamps/eco_logic.stamp scripts/eco_patch.py scripts/eco_cones.py $(ECO_CONNECTIONS) \
	       $(ECO_FROM_DIR)/layout/8_final.v \
	  --settings $(STAGE_SETTINGS) REV=$(REV) \
	  -- python3 scripts/eco_patch.py --logic $(B)/eco_logic/$(ECO_LOGIC_TOP).v --connections $(ECO_CONNECTIONS) \
	       --routed $(ECO_FROM_DIR)/layout/8_final.v --liberty $(SLOW_LIB) $(SRAM_LIBS) --revision $(REV) \
	       --patch $(LAYOUT_DIR)/eco_patch.tcl --report $(LAYOUT_DIR)/eco_patch.rpt
	@$(STAMP) $(B)/stamps/eco.stamp \
	  --inputs $(B)/stamps/eco_patch.stamp $(LAYOUT_DIR)/eco_patch.tcl flow/setup.tcl flow/eco.tcl scripts/eco_rounds.py \
	       $(ECO_FROM_DIR)/layout/8_final.odb $(ECO_FROM_DIR)/layout/scan_chains.txt $(SDC_FILES) \
	  --settings $(CORNER_SETTINGS) ROUTE_THREADS=$(ROUTE_THREADS) REV=$(REV) ECO_REBUILD=$(ECO_REBUILD_$(REV)) \
	       ECO_REACH=$(FROZEN_REACH) \
	  -- ECO_BASE_DIR=$(ECO_FROM_DIR)/layout ECO_PATCH=$(LAYOUT_DIR)/eco_patch.tcl ECO_REVISION=$(REV) \
	       ECO_REBUILD=$(ECO_REBUILD_$(REV)) ECO_REACH=$(FROZEN_REACH) \
	       $(LAYOUT_RUN) -log $(LAYOUT_DIR)/7_eco.log flow/eco.tcl
	@$(STAMP) $(B)/stamps/finish.stamp \
	  --inputs $(B)/stamps/eco.stamp flow/setup.tcl flow/finish.tcl $(WIRING_CHECK) \
	  --settings $(STAGE_SETTINGS) FINISH_FROM=7_route \
	  -- FINISH_FROM=7_route $(LAYOUT_RUN) -log $(LAYOUT_DIR)/8_final.log flow/finish.tcl
	$(MAKE) -o finish gds routed-timing check-route picture
	$(MAKE) eco-changes

# Existing cells that the change moved, resized or removed, against the
# limit. A change laid on another is also counted against the base layout.
ECO_BASE_DEF       ?= $(ECO_FROM_DIR)/layout/8_final.def
ECO_ORIGIN_DEF     ?= $(if $(filter base,$(ECO_FROM)),,$(ECO_ORIGIN_DIR)/layout/8_final.def)
ECO_DEF            ?= $(LAYOUT_DIR)/8_final.def
ECO_CHANGES_REPORT ?= $(LAYOUT_DIR)/eco_changes.rpt

eco-changes:
	python3 scripts/eco_changes.py --base $(ECO_BASE_DEF) --eco $(ECO_DEF) \
	  $(if $(ECO_ORIGIN_DEF),--origin $(ECO_ORIGIN_DEF)) --limit $(ECO_LIMIT) --report $(ECO_CHANGES_REPORT)

test-eco-changes:
	python3 -m unittest discover -s tests -p 'test_eco_changes.py'

test-eco-patch:
	python3 -m unittest discover -s tests -p 'test_eco_patch.py'

# Worst setup paths into one endpoint of two routed layouts, stage by stage,
# the start before the revision's. Each layout is timed in a session of its
# own with the flow's extraction.
PATH_END    ?= u_reg_port.read_hold[9]$$_DFFE_PP_/D
PATH_CORNER ?= ss_100C_1v60
PATH_START  ?= $(BUILD)/$(DESIGN_TOP)/layout
PATH_LAYOUT ?= $(BUILD)/$(REV)/$(DESIGN_TOP)/layout
PATH_DIR    ?= $(BUILD)/$(REV)/paths
PATH_NAMES  ?= base $(REV)

.PHONY: path-stages test-path-stages

path-stages:
	@mkdir -p $(PATH_DIR)
	PATH_END='$(PATH_END)' PATH_CORNER=$(PATH_CORNER) PATH_REPORT=$(PATH_DIR)/start.rpt LAYOUT_DIR=$(PATH_START) \
	  $(LAYOUT_RUN) -log $(PATH_DIR)/start.log flow/path_stages.tcl
	PATH_END='$(PATH_END)' PATH_CORNER=$(PATH_CORNER) PATH_REPORT=$(PATH_DIR)/layout.rpt LAYOUT_DIR=$(PATH_LAYOUT) \
	  $(LAYOUT_RUN) -log $(PATH_DIR)/layout.log flow/path_stages.tcl
	python3 scripts/path_stages.py --start $(PATH_DIR)/start.rpt --layout $(PATH_DIR)/layout.rpt \
	  --names $(PATH_NAMES) > $(PATH_DIR)/stages.txt
	@cat $(PATH_DIR)/stages.txt

test-path-stages:
	python3 -m unittest discover -s tests -p 'test_path_stages.py'

# The frozen table that each revision's sign-off configuration includes is
# generated from the change records that the layout stage writes, and holds
# the start cells that the changes remove, resize or move and the new flops.
# Its start is the base revision's routed database for both revisions, since
# that is the design that was frozen, so eco2 takes the records of eco1 and
# eco2 together. The generator fails where the layouts differ from the
# records, and frozen-except-check also where the committed table does.
FROZEN_TABLE       = signoff/$(DESIGN_TOP)_$(REV)_frozen.toml
FROZEN_START       = $(BUILD)/$(DESIGN_TOP)/layout/8_final.def
FROZEN_FINAL       = $(BUILD)/$(REV)/$(DESIGN_TOP)/layout/8_final.def
FROZEN_RECORD_eco1 = $(BUILD)/eco1/$(DESIGN_TOP)/layout/reports/eco/changes.txt
FROZEN_RECORD_eco2 = $(BUILD)/eco2/$(DESIGN_TOP)/layout/reports/eco/changes.txt
FROZEN_CHANGES     = $(if $(filter eco2,$(REV)),eco1 eco2,$(REV))
FROZEN_LEFS        = $(CELL_LEF)

# Farthest that legalization may leave a moved cell from a new cell of its
# change, or a resized cell from its own place, in um, as |dx| + |dy| between
# centers. The Ilminster-CORR specification, section 10, derives it, and the
# ECO stage takes back a resize that legalization moves farther.
FROZEN_REACH       = 15.6

FROZEN_ARGS = --start $(FROZEN_START) --final $(FROZEN_FINAL) \
  $(foreach change,$(FROZEN_CHANGES),--record $(change) $(FROZEN_RECORD_$(change))) \
  --lef $(FROZEN_LEFS) --reach $(FROZEN_REACH) --revision $(REV) --out $(FROZEN_TABLE)

.PHONY: frozen-except frozen-except-check test-frozen-except

frozen-except:
	python3 scripts/frozen_except.py $(FROZEN_ARGS)

frozen-except-check:
	python3 scripts/frozen_except.py --check $(FROZEN_ARGS)

test-frozen-except:
	python3 -m unittest discover -s tests -p 'test_frozen_except.py'

# Existing cells that an ECO repair round changed outside its open set;
# flow/eco.tcl runs the check after every round.
.PHONY: test-eco-rounds
test-eco-rounds:
	python3 -m unittest discover -s tests -p 'test_eco_rounds.py'

# Equivalence of a revision in two steps: its synthesis against its RTL, as
# for the base, then the layout change against that synthesis. Run with BUILD
# set to the revision's folder.
ECO_EQUIV_NETLIST ?= $(LAYOUT_DIR)/8_final.v

.PHONY: eco-equiv

eco-equiv:
	$(MAKE) equiv EQUIV_NETLIST=$(SYNTH_DIR)/synth.v
	$(EQUIV_NETLIST_RUN) --top $(DESIGN_TOP) --golden $(SYNTH_DIR)/synth.v --netlist $(ECO_EQUIV_NETLIST) \
	  --run $(EQUIV_DIR)/$(basename $(notdir $(ECO_EQUIV_NETLIST)))_netlist --liberty $(SLOW_LIB) $(SRAM_LIBS) \
	  --clock $(EQUIV_CLOCKS) --hold $(EQUIV_HOLD) --remove-port $(EQUIV_OUTPUTS) \
	  --threads $(THREADS) --budget $(EQUIV_BUDGET)

# ----------------------------------------------------------------------------
# Low-power revision
# ----------------------------------------------------------------------------

# lp is laid out by the whole flow from its own tree, in build/lp, at eco2's
# outline and pins: the frozen core at 14 engines, placed by the same
# scripts. make lp-TARGET runs one flow target or own check there, such as
# lp-layout or lp-skew.
LP_TREE       := $(BUILD)/rev/lp
LP_BUILD      := $(BUILD)/lp
LP_LAYOUT_DIR := $(LP_BUILD)/$(DESIGN_TOP)/layout

LAYOUT_SETTINGS_lp ?= flow/lp_settings.tcl

# Files that the settings source, which the stages take as inputs too
LAYOUT_INPUTS_lp ?= flow/cts_lp.tcl

# Aims of lp's clock tree: clk_core reaches every flop and SRAM clock pin
# within 3.5 ns at ss, with the base revision's skew limit. The other limits
# are the base revision's, and the SRAM clock-pin slew limit at tt is
# SKEW_SRAM_SLEW_MAX_lp.
SKEW_MAX_lp           := 0.48
SKEW_INSERTION_MAX_lp := 3.50
SKEW_LIMITS_lp         = --max-skew clk_core=$(SKEW_MAX_lp) --max-skew clk_reg=0.48 \
                         --max-insertion clk_core@ss_100C_1v60=$(SKEW_INSERTION_MAX_lp) \
                         --max-insertion clk_core@tt_025C_1v80=3.05 --max-insertion clk_core@ff_n40C_1v95=2.20 \
                         --max-insertion clk_reg@ss_100C_1v60=1.90 --max-insertion clk_reg@tt_025C_1v80=0.81 \
                         --max-insertion clk_reg@ff_n40C_1v95=0.72

LP_TARGETS := synth floorplan place stitch cts route finish layout routed-timing gds picture equiv \
              check-floorplan check-route xcheck scan-shift skew utilization eco-density psum-unit

# Checks that read the routed or placed layout build it first.
LP_FIRST_scan-shift  := finish
LP_FIRST_skew        := routed-timing
LP_FIRST_utilization := place
LP_ARGS_scan-shift    = SCAN_NETLIST=$(LP_LAYOUT_DIR)/8_final.v
LP_ARGS_skew          = SKEW_STAGE=8_final SKEW_LIMITS="$(SKEW_LIMITS_lp)" SKEW_REV=lp
LP_ARGS_psum-unit     = PSUM_UNIT_ROOT=$(LP_TREE)/

# lp ties its SRAMs' port 1 clocks low, so the timer finds those pins
# unclocked. It keeps eco2's outline with fewer cells, since the clock gates
# take the place of 10,777 hold muxes: its starting utilization is what its
# cells give at that outline (49.2%, run 019), held between 47% and the
# base's upper bound of 55%.
LP_ARGS_check-route     = ROUTE_CHECK_ARGS="--tied-clocks *.u_macro/clk1"
LP_ARGS_check-floorplan = FLOORPLAN_CHECK_ARGS="--start-utilization 47 55 --name floorplan-lp"

.PHONY: $(addprefix lp-,$(LP_TARGETS)) lp-function lp-handoff check-lp-abstract

$(addprefix lp-,$(LP_TARGETS)): lp-%:
	$(MAKE) -s revision REV=lp
	$(MAKE) $(LP_FIRST_$*) $* BUILD=$(LP_BUILD) ENGINES=$(FROZEN_ENGINES) LAYOUT_SETTINGS=$(LAYOUT_SETTINGS_lp) LAYOUT_INPUTS="$(LAYOUT_INPUTS_lp)" \
	  RTL_FILES="$$(ls $(LP_TREE)/rtl/*.sv | tr '\n' ' ')" $(LP_ARGS_$*)

lp-function:
	$(MAKE) -s revision REV=lp
	signoff run signoff/$(DESIGN_TOP)_lp.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function-lp

# lp keeps eco2's abstract and pin order. The check reads the hand-off views
# of both, written by make lp-handoff and by make handoff HANDOFF_REV=eco2
# HANDOFF_LAYOUT=build/eco2/ilminster_corr/layout.
LP_HANDOFF_DIR   ?= $(B)/handoff/lp
LP_HANDOFF_FROM  ?= $(B)/handoff/eco2

lp-handoff: lp-gds
	$(MAKE) views handoff HANDOFF_REV=lp HANDOFF_LAYOUT=$(LP_LAYOUT_DIR)

check-lp-abstract:
	python3 scripts/check_abstract.py --lef $(LP_HANDOFF_DIR)/$(DESIGN_TOP).lef \
	  --against $(LP_HANDOFF_FROM)/$(DESIGN_TOP).lef
	python3 scripts/pin_order.py --check --def $(LP_LAYOUT_DIR)/8_final.def --out $(LP_HANDOFF_FROM)/$(DESIGN_TOP)_pins.txt

# ----------------------------------------------------------------------------
# Power plan
# ----------------------------------------------------------------------------

# Load counts of the enable registers and the SRAM selects, on the workload
# run of the revision's testbench with the probe bound into its RTL. The run
# takes the plusargs that the sign-off power run takes, and POWER_WINDOW_NS
# ends the counts where that run ends.
POWER_PROBE     := scripts/power/enable_probe.sv
POWER_PROBE_LOG := $(REV_SIM)/power_probe.log

# The sign-off command adds the first clock's period to the run's plusargs.
WORKLOAD_ARGS := import json, sys; design = json.load(open(sys.argv[1])); \
  runs = [run for run in design["bench"]["plusargs"] if "test=workload" in run]; \
  print(runs[0], "+period_ns=%g" % design["clocks"][0]["period_ns"])

.PHONY: power-probe power-signoff power-breakdown test-power-breakdown

power-probe: revision
	@mkdir -p $(REV_SIM)
	python3 -c '$(WORKLOAD_ARGS)' $(REV_DIR)/design.json > $(REV_SIM)/workload_args.txt
	python3 scripts/run_simulation.py --sources $(REV_DIR)/rtl/*.sv $(addprefix $(REV_DIR)/,$(REV_BENCH)) $(POWER_PROBE) \
	  --file-list $(REV_SIM)/power_probe.f --log $(POWER_PROBE_LOG) --pass-line '^BENCH PASS' \
	  -- $(call SIM_FOUR_STATE,$(REV_SIM)/power_probe.f,ilminster_corr_tb) $$(cat $(REV_SIM)/workload_args.txt) \
	  $(if $(POWER_WINDOW_NS),+window_ns=$(POWER_WINDOW_NS))

# The power group alone, in a folder of its own, and its tables by group,
# unit, clock level and enable register
POWER_RUN     ?= $(BUILD)/signoff/$(REV)-power
POWER_NETLIST ?= $(BUILD)/$(REV)/$(DESIGN_TOP)/layout/8_final.v
POWER_OUT     ?= $(BUILD)/power/$(REV)
POWER_NAME    ?= $(REV)
POWER_TITLE   ?= Power tables of $(REV)
POWER_FILE    ?= power_tables.rst
SRAM_TYPICAL  := $(foreach name,$(SRAM_NAMES),$(SRAM_KIT)/lib/$(name)_TT_1p8V_25C.lib)

power-signoff:
	signoff run signoff/$(DESIGN_TOP)_$(REV).toml --only power --out $(POWER_RUN)

WORKLOAD_NS := import json, sys; print(json.load(open(sys.argv[1]))["figures"]["workload_ns"])

power-breakdown:
	$(MAKE) -s power-probe POWER_WINDOW_NS=$$(python3 -c '$(WORKLOAD_NS)' $(POWER_RUN)/report.json)
	python3 scripts/power_breakdown.py --run $(POWER_RUN) --netlist $(POWER_NETLIST) \
	  --liberty $(TYPICAL_LIB) $(SRAM_TYPICAL) --limits signoff/$(DESIGN_TOP).limits.toml \
	  --probe $(POWER_PROBE_LOG) --name "$(POWER_NAME)" --title "$(POWER_TITLE)" \
	  --file-name $(POWER_FILE) --out $(POWER_OUT)

test-power-breakdown:
	python3 -m unittest discover -s tests -p 'test_power_breakdown.py'
