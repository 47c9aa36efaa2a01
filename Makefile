FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= build
# Every stage runs at this thread count: the placer, repair and router give the same result
# again only at the same count.
THREADS := 8
PYTHON ?= python3

DESIGN := strsort
OUT := $(abspath $(BUILD_DIR))/$(DESIGN)
ORFS_WORK := $(OUT)/orfs
RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/base
REPORTS := $(ORFS_WORK)/reports/asap7/$(DESIGN)/base

# The platform sets its own list, which a command-line value replaces, so the whole list is
# repeated here. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=$(THREADS) 'DONT_USE_CELLS=$(DONT_USE_CELLS)'

SETTINGS := flow/config.mk
SYNTH_INPUTS := $(sort $(wildcard rtl/*.sv)) constraints/func.sdc constraints/flow.sdc flow/synth.tcl $(SETTINGS)
FLOORPLAN_INPUTS := $(RESULTS)/1_synth.hash flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl $(SETTINGS)
PLACE_INPUTS := $(RESULTS)/2_floorplan.hash flow/scan_stitch.tcl flow/pins.tcl flow/pin_plan.toml scripts/pin_plan.py flow/bank_gates.tcl flow/supplies.tcl $(SETTINGS)
CTS_INPUTS := $(RESULTS)/3_place.hash flow/cts_pre.tcl flow/clock_tree.tcl flow/cts_post.tcl flow/clock_balance.tcl flow/clock_memory.tcl flow/port_taps.tcl flow/scan_order.tcl flow/scan_stitch.tcl flow/route.mk
GRT_INPUTS := $(RESULTS)/4_cts.hash flow/grt_pre.tcl flow/grt_post.tcl flow/route.mk
ROUTE_INPUTS := $(RESULTS)/5_1_grt.hash flow/route.mk
ECO_INPUTS := $(RESULTS)/5_3_route.hash flow/eco.mk scripts/clock_slew.tcl
FINAL_INPUTS := $(RESULTS)/5_route.hash flow/final_pre.tcl flow/route.mk flow/eco.mk

# A stage reruns when the hash of its inputs' content differs from the one stored beside its
# database. The names are left out, so that a build folder can move.
# $(1) stage, $(2) inputs, $(3) database, $(4) ORFS steps
define stage
	@mkdir -p $(RESULTS)
	@for file in $(2); do test -f $$file || { echo "$(1): missing input $$file"; exit 1; }; done; \
	hash=$$( { for file in $(2); do sha256sum < $$file; done; echo '$(DONT_USE_CELLS)'; } | sha256sum | cut -c1-64); \
	if [ -f $(RESULTS)/$(3) ] && [ "$$hash" = "$$(cat $(RESULTS)/$(1).hash 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(RESULTS)/$(1).hash && \
	  $(ORFS) $(4) && \
	  echo $$hash > $(RESULTS)/$(1).hash; \
	fi
endef

# A stage's result is copied to build/strsort only when its content differs, and through a
# temporary file, since sign-off, the DRC draws and the own checks read these copies while later
# targets that depend on the stage run. A plain cp would truncate final.gds under a running sign-off.
# $(1) result, $(2) copy
define publish
	@cmp -s $(1) $(2) || { cp -p $(1) $(2).part && mv -f $(2).part $(2); }
endef

.PHONY: pin-check reset-path-check pin-table bump-check drc-draws drc-windows synth floorplan global-place place cts grt route eco final report stage-report check grid early image final-image signoff own-checks scan-shift four-state bist bist-fault power-ratio stage-power power-windows clock-report layout-figures fetch-check crossing-check gating-check handoff ci clean

synth:
	$(call stage,1_synth,$(SYNTH_INPUTS),1_synth.odb,do-yosys do-1_synth)
	$(call publish,$(RESULTS)/1_2_yosys.v,$(OUT)/synth.v)
	@grep -E " cells$$|Chip area" $(REPORTS)/synth_stat.txt

floorplan: synth
	$(call stage,2_floorplan,$(FLOORPLAN_INPUTS),2_floorplan.odb,do-floorplan)

place: floorplan
	$(call stage,3_place,$(PLACE_INPUTS),3_place.odb,do-place)
	$(call publish,$(RESULTS)/3_place.odb,$(OUT)/placed.odb)
	$(call publish,$(RESULTS)/3_3_place_gp.odb,$(OUT)/global_placed.odb)

cts: place
	$(call stage,4_cts,$(CTS_INPUTS),4_cts.odb,do-cts)

grt: cts
	$(call stage,5_1_grt,$(GRT_INPUTS),5_1_grt.odb,do-5_1_grt)

# The router runs with jemalloc (Debian's libjemalloc2). On full-2's global routes at 8 threads it
# held 12.3 GB at a tenth of the first pass against 13.9 GB with glibc's allocator, and got there
# in 80 s instead of 134 s.
JEMALLOC := /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
route: grt
	@test -f $(JEMALLOC) || { echo "route: $(JEMALLOC) is missing (apt-get install libjemalloc2)"; exit 1; }
	$(call stage,5_3_route,$(ROUTE_INPUTS),5_3_fillcell.odb,LD_PRELOAD=$(JEMALLOC) do-5_2_route do-5_3_fillcell)

# The ECO stage (flow/eco.mk sets ECO):
#   vt     threshold-voltage swaps on the routed database, timed on its extracted wires
#          (flow/eco_vt.tcl); no cell moves and no wire changes, so no router runs.
#   vt-hold the swaps, then delay chains at the load pins of endpoints still under the hold
#          target (flow/eco_hold.tcl), whose nets are routed in a cropped copy of the block and
#          copied back (flow/eco_hold_route.py) before fill and timing (flow/eco_hold_finish.tcl).
#          With no endpoint left the first of those changes nothing and the other two do not run.
#   route  the last repairs with buffers and sizing, the chain ends and the port registers'
#          clocks, then the router in a process of its own (flow/eco.tcl, flow/eco_route.tcl).
#          On this machine (47 GB) that router's first pass on the repaired database grew past
#          the memory and was killed, in full-2 at 49 GB after six minutes at 8 threads.
#   off    the routed database goes to the final stage as it is, as the stock flow does.
# From this stage on the flow reads the SLVT views as well.
include flow/eco.mk
LATE_VT := 'ASAP7_USE_VT=$(ECO_VT)' 'CORNERS=$(ECO_CORNERS)' ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) ECO_HOLD_TARGET=$(ECO_HOLD_TARGET)
ECO_HOLD_SCRIPTS := flow/eco_hold.tcl flow/eco_hold_route.py flow/eco_hold_finish.tcl
eco: route
ifeq ($(ECO),vt)
	$(call stage,5_route,$(ECO_INPUTS) flow/eco_extract.tcl flow/eco_vt.tcl,5_route.odb,run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	  && $(ORFS) $(LATE_VT) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_eco_vt)
else ifeq ($(ECO),vt-hold)
	$(call stage,5_route,$(ECO_INPUTS) flow/eco_extract.tcl flow/eco_vt.tcl $(ECO_HOLD_SCRIPTS),5_route.odb,run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	  && $(ORFS) $(LATE_VT) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_eco_vt \
	  && $(ORFS) $(LATE_VT) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_5_eco_hold \
	  && { test ! -f $(RESULTS)/5_5_eco_hold.nets || { $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold_route.py RUN_LOG_NAME_STEM=5_5_eco_hold_route \
	  && $(ORFS) $(LATE_VT) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold_finish.tcl RUN_LOG_NAME_STEM=5_5_eco_hold_finish; }; })
else ifeq ($(ECO),route)
	$(call stage,5_route,$(ECO_INPUTS) flow/eco.tcl flow/eco_route.tcl flow/bank_gates.tcl flow/port_taps.tcl,5_route.odb,run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  && $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route)
else
	$(call stage,5_route,$(ECO_INPUTS),5_route.odb,do-5_route do-5_route.sdc)
endif

final: eco
	$(call stage,6_final,$(FINAL_INPUTS),6_final.gds,$(LATE_VT) do-finish do-gds)
	$(call publish,$(RESULTS)/6_final.odb,$(OUT)/final.odb)
	$(call publish,$(RESULTS)/6_final.gds,$(OUT)/final.gds)

# CI's flow: global placement only, then legalization without repair (flow/ci_legalize.tcl)
# CI's checks on the copy run side by side and each one comes through here (see publish).
GLOBAL_PLACE_INPUTS := $(RESULTS)/2_floorplan.hash flow/scan_stitch.tcl flow/pins.tcl flow/pin_plan.toml scripts/pin_plan.py $(SETTINGS)
global-place: floorplan
	$(call stage,3_3_place_gp,$(GLOBAL_PLACE_INPUTS),3_3_place_gp.odb,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(call stage,3_ci_legal,$(RESULTS)/3_3_place_gp.hash flow/ci_legalize.tcl flow/bank_gates.tcl flow/supplies.tcl,3_ci_legal.odb,run RUN_SCRIPT=$(CURDIR)/flow/ci_legalize.tcl RUN_LOG_NAME_STEM=3_ci_legal)
	$(call publish,$(RESULTS)/3_ci_legal.odb,$(OUT)/ci_placed.odb)

report: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report REPORT_DB=3_3_place_gp.odb

# the floorplan, grid and early checks read the placed database, or CI's with CHECK_DB=ci_placed.odb
CHECK_DB ?= placed.odb
CHECK_STAGE := $(if $(filter ci_placed.odb,$(CHECK_DB)),global-place,place)
check: $(CHECK_STAGE)
	cd $(OUT) && openroad -no_splash -python -exit $(CURDIR)/scripts/check_floorplan.py \
	  $(OUT)/$(CHECK_DB) $(CURDIR)/flow/config.mk

# the supply grid's connectivity on both rails
grid: $(CHECK_STAGE)
	GRID_DB=$(OUT)/$(CHECK_DB) openroad -no_splash -exit scripts/grid_check.tcl

early: $(CHECK_STAGE)
	signoff run signoff/$(DESIGN).toml --early $(OUT)/$(CHECK_DB)

image: place
	cd $(OUT) && IMAGE_DB=$(OUT)/placed.odb IMAGE_SHAPES=$(OUT)/placed_shapes.txt \
	  openroad -no_splash -exit $(CURDIR)/flow/image.tcl
	$(PYTHON) flow/image.py $(OUT)/placed_shapes.txt $(OUT)/placed.png

final-image: final
	cd $(OUT) && IMAGE_DB=$(OUT)/final.odb IMAGE_SHAPES=$(OUT)/final_shapes.txt \
	  openroad -no_splash -exit $(CURDIR)/flow/image.tcl
	$(PYTHON) flow/image.py $(OUT)/final_shapes.txt $(OUT)/final.png

# timing of a stage's database in the functional mode, for example STAGE_DB=4_cts.odb
STAGE_DB ?= 6_final.odb
stage-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=$(basename $(STAGE_DB))_report \
	  REPORT_DB=$(STAGE_DB) REPORT_SDC=$(patsubst %.odb,%.sdc,$(STAGE_DB))

# the project's own checks on the final netlist (the chain list as the clock tree stage orders it, or as the route ECO leaves it)
scan-shift: final
	$(PYTHON) scripts/scan_shift.py $(RESULTS)/6_final.v $(REPORTS)/$(if $(filter route,$(ECO)),5_eco_scan_chains.txt,4_scan_chains.txt) \
	  --work $(OUT)/scan_shift --jobs $(THREADS)

four-state: final
	$(PYTHON) scripts/four_state.py $(RESULTS)/6_final.v --work $(OUT)/four_state

bist: final
	$(PYTHON) scripts/bist_netlist.py $(RESULTS)/6_final.v --work $(OUT)/bist --jobs $(THREADS)

# a stuck-at bit in bank b1's read data, which only bank b1 may report
bist-fault: final
	$(PYTHON) scripts/bist_netlist.py $(RESULTS)/6_final.v --work $(OUT)/bist --jobs $(THREADS) --fault bank_b1

# the placed pins against flow/pin_plan.toml, on the final database or CI's with CHECK_DB=ci_placed.odb
PIN_CHECK_DB ?= $(if $(filter ci_placed.odb,$(CHECK_DB)),$(OUT)/ci_placed.odb,$(OUT)/final.odb)
pin-check: $(if $(filter ci_placed.odb,$(CHECK_DB)),global-place)
	openroad -no_splash -python -exit scripts/pin_plan.py check flow/pin_plan.toml --database $(PIN_CHECK_DB)

# hresetn's fan-out into clk, which the multicycle from hresetn relies on, on the same databases
reset-path-check: $(if $(filter ci_placed.odb,$(CHECK_DB)),global-place)
	openroad -no_splash -python -exit scripts/reset_path_check.py $(PIN_CHECK_DB)

# the pin table of the integration notes
pin-table:
	$(PYTHON) scripts/pin_plan.py table flow/pin_plan.toml --output doc/pin_table.rst --csv doc/pins.csv

# sign-off's bump sources against those that the flow generated from the final database
BUMPS ?= signoff/bumps.toml
bump-check:
	@test -f $(RESULTS)/6_final.odb || { echo "bump-check: no final database $(RESULTS)/6_final.odb"; exit 1; }
	openroad -no_splash -python -exit scripts/bumps.py $(RESULTS)/6_final.odb $(OUT)/bumps.toml
	@if cmp -s $(BUMPS) $(OUT)/bumps.toml; then \
	  echo "bump-check: $(BUMPS) equals the bump sources of the final database"; \
	else \
	  diff $(BUMPS) $(OUT)/bumps.toml | head -8; \
	  echo "bump-check: $(BUMPS) differs from $(OUT)/bumps.toml, generated from the final database"; \
	  exit 1; \
	fi

# more draws of sign-off's drc windows on the final database, two runs at a time, then the windows
# that the full run and the draws covered together
DRC_SEEDS ?= 2 3 4 5 6 7 8 9 10 11 12 13 14
DRC_JOBS ?= 2
drc-draws:
	@test -f $(OUT)/final.gds || { echo "drc-draws: no final GDS in $(OUT)"; exit 1; }
	printf '%s\n' $(DRC_SEEDS) | xargs -P $(DRC_JOBS) -I SEED sh -c \
	  'signoff run signoff/$(DESIGN).toml --only drc --seed SEED -j 4 --out build/signoff/drc-SEED > build/signoff/drc-SEED.log 2>&1; tail -n 1 build/signoff/drc-SEED.log'

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python)
drc-windows:
	$(KLAYOUT_PYTHON) scripts/drc_windows.py build/signoff/$(DESIGN) $(foreach seed,$(DRC_SEEDS),build/signoff/drc-$(seed))

# the whole sign-off: every check of the sign-off command in both modes, then the project's own
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=
signoff: final
	@status=0; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --out build/signoff/$(DESIGN) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

own-checks: final
	@steps=0; failed=0; \
	for step in scan-shift four-state bist power-ratio clock-report layout-figures pin-check bump-check reset-path-check gating-check; do \
	  steps=$$((steps + 1)); \
	  echo "own-checks: $$step"; \
	  if ! $(MAKE) --no-print-directory $$step; then failed=$$((failed + 1)); echo "own-checks: failed: $$step"; fi; \
	done; \
	echo "own-checks: $$((steps - failed)) passed, $$failed failed"; \
	test $$failed -eq 0

# POWER_RUN names the run in the power table, for example POWER_RUN=full-6
POWER_RUN ?=
power-ratio: final
	$(PYTHON) scripts/power_ratio.py --netlist $(RESULTS)/6_final.v --spef $(RESULTS)/6_final.spef \
	  --work $(OUT)/power_ratio $(if $(POWER_RUN),--run '$(POWER_RUN)')

# power ratios of a placed or clock tree database, with parasitics estimated from placement, for
# example STAGE_DB=4_cts.odb; figures for comparing flow or RTL changes before routing
stage-power:
	@test -f $(RESULTS)/$(STAGE_DB) || { echo "stage-power: no $(RESULTS)/$(STAGE_DB)"; exit 1; }
	rm -rf $(OUT)/stage_power && mkdir -p $(OUT)/stage_power
	STAGE_POWER_DB=$(RESULTS)/$(STAGE_DB) STAGE_POWER_OUT=$(OUT)/stage_power \
	  openroad -no_splash -threads 4 -exit scripts/stage_parasitics.tcl > $(OUT)/stage_power/parasitics.log 2>&1
	$(PYTHON) scripts/power_ratio.py --netlist $(OUT)/stage_power/netlist.v --spef $(OUT)/stage_power/estimated.spef \
	  --work $(OUT)/stage_power/power $(if $(POWER_RUN),--run '$(POWER_RUN)')

# the bench's power windows against the engine's state, on the RTL alone
power-windows:
	$(PYTHON) scripts/power_ratio.py --windows-only --work $(OUT)/power_windows

clock-report: final
	CLOCK_DB=$(OUT)/final.odb CLOCK_SPEF=$(RESULTS)/6_final.spef \
	  openroad -no_splash -exit scripts/clock_report.tcl

layout-figures: final
	cd $(OUT) && LAYOUT_DB=$(OUT)/final.odb openroad -no_splash -exit $(CURDIR)/scripts/layout_figures.tcl

# the bench with the fetch table check bound into the fetch unit, which sign-off's bench may not hold
fetch-check:
	$(PYTHON) scripts/fetch_check.py --work $(OUT)/fetch_check --jobs $(THREADS)

# the bench with checks bound into the design, for changes that no port shows: the crossings' data
# registers and acknowledges, the data gate in LOAD and REFETCH, the lanes' loads, records and
# classes, the datapath's commands at gated edges, every clock gate, the reset state of the BIST
# engine, fetch unit and write compactor, the class counts and every macro word; the bist run again
# from a random start; then the proof that BIST's go never meets a busy engine
.PHONY: bound-checks
bound-checks:
	$(PYTHON) scripts/bound_checks.py --work $(OUT)/bound_checks --jobs $(THREADS)

# the bench with the crossing path check bound into every pulse_sync and reset_sync, again outside
# sign-off's bench
crossing-check:
	$(PYTHON) scripts/crossing_check.py --work $(OUT)/crossing_check --jobs $(THREADS)

# the bench twice for the clock gates added after the RTL freeze: beside the frozen RTL, every
# output compared in every cycle, and with the new gates held open, no register behind them
# changing at an edge whose enable is low. The frozen RTL comes from the repository's history at
# the RTL freeze, or from GATING_REFERENCE, a copy of the project at the freeze. GATING_MENDED
# names the files changed after the freeze by a mend that is no clock gate, which the reference
# takes as the design has them: handshake.sv, whose held data has no reset.
GATING_FREEZE := 927e77baf11b9fc7500370d7819221688b45078a
GATING_REFERENCE ?=
GATING_MENDED := rtl/handshake.sv
gating-check:
	$(PYTHON) scripts/gating_check.py $(if $(GATING_REFERENCE),--reference $(GATING_REFERENCE),--freeze $(GATING_FREEZE)) \
	  $(foreach file,$(GATING_MENDED),--mended $(file)) \
	  --work $(OUT)/gating_check --jobs $(THREADS)

# views of the block for the accelerator's integrators, from a finished results folder
HANDOFF_DB ?= build/strsort/orfs/results/asap7/strsort/base
HANDOFF_OUT ?= build/strsort/handoff
# sign-off's report on the same database, in the build folder that holds it
HANDOFF_SIGNOFF_REPORT ?= $(abspath $(HANDOFF_DB)/../../../../../..)/signoff/$(DESIGN)/report.json
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/asap7
HANDOFF_WORK = $(abspath $(HANDOFF_OUT))/work
HANDOFF_ENV = HANDOFF_DB=$(abspath $(HANDOFF_DB)) HANDOFF_OUT=$(abspath $(HANDOFF_OUT)) HANDOFF_ROOT=$(CURDIR) \
	HANDOFF_LIB_DIR=$(HANDOFF_PLATFORM)/lib/NLDM HANDOFF_LEF_DIR=$(HANDOFF_PLATFORM)/lef \
	HANDOFF_RCX_RULES=$(HANDOFF_PLATFORM)/rcx_patterns.rules HANDOFF_CORNERS='SS TT FF'
# One tool session at a time, as each on the final database holds several GB.
HANDOFF_OPENROAD = openroad -no_splash -threads 4 -exit
HANDOFF_STA = sta -no_splash -threads 4 -exit
handoff:
	@test -f $(HANDOFF_DB)/6_final.odb -a -f $(HANDOFF_DB)/6_final.gds || { echo "handoff: no 6_final.odb or 6_final.gds in $(HANDOFF_DB)"; exit 1; }
	rm -rf $(HANDOFF_OUT) && mkdir -p $(HANDOFF_WORK)
	cp -p $(HANDOFF_DB)/6_final.gds $(HANDOFF_OUT)/strsort.gds
	$(HANDOFF_ENV) $(HANDOFF_OPENROAD) flow/handoff/netlist_abstract.tcl > $(HANDOFF_WORK)/netlist_abstract.log 2>&1
	$(PYTHON) flow/handoff/abstract_lef.py $(HANDOFF_WORK)/strsort_raw.lef $(HANDOFF_WORK) $(HANDOFF_OUT)/strsort.lef
	$(HANDOFF_ENV) $(HANDOFF_OPENROAD) flow/handoff/spef.tcl > $(HANDOFF_WORK)/spef.log 2>&1
	for pair in SS:slow TT:typical FF:fast; do \
	  $(PYTHON) flow/handoff/output_spef.py $(HANDOFF_OUT)/strsort_$${pair%:*}.spef $(HANDOFF_WORK)/outputs_$${pair%:*}.spef || exit 1; \
	  $(HANDOFF_ENV) HANDOFF_CORNER=$${pair%:*} HANDOFF_ROLE=$${pair#*:} $(HANDOFF_STA) flow/handoff/timing_model.tcl \
	    > $(HANDOFF_WORK)/timing_model_$${pair%:*}.log 2>&1 || { tail -5 $(HANDOFF_WORK)/timing_model_$${pair%:*}.log; exit 1; }; \
	  for set in func:strsort shift:strsort_shift; do \
	    $(PYTHON) flow/handoff/liberty.py $(HANDOFF_WORK)/characterization_$${set%:*}_$${pair%:*}.tsv --corner $${pair%:*} \
	      --lef $(HANDOFF_OUT)/strsort.lef --prefix $${set#*:} --output $(HANDOFF_OUT) || exit 1; \
	  done; \
	done
	for mode in func shift; do \
	  $(HANDOFF_ENV) HANDOFF_MODE=$$mode HANDOFF_CORNER=SS HANDOFF_ROLE=slow $(HANDOFF_OPENROAD) flow/handoff/mode_sdc.tcl \
	    > $(HANDOFF_WORK)/mode_sdc_$$mode.log 2>&1 || exit 1; \
	done
	$(PYTHON) flow/handoff/sdc_references.py $(HANDOFF_SIGNOFF_REPORT) $(abspath $(HANDOFF_DB)) --corner SS --root $(CURDIR) $(HANDOFF_OUT)/strsort_*.sdc \
	  > $(HANDOFF_WORK)/sdc_references.log 2>&1; status=$$?; cat $(HANDOFF_WORK)/sdc_references.log; exit $$status
	$(PYTHON) flow/handoff/top_netlist.py $(HANDOFF_WORK)/ports.txt $(HANDOFF_WORK)/top.v
	$(HANDOFF_ENV) HANDOFF_CORNER=TT $(HANDOFF_OPENROAD) flow/handoff/readback.tcl > $(HANDOFF_WORK)/readback.log 2>&1
	for corner in SS TT FF; do \
	  for set in func shift; do \
	    $(HANDOFF_ENV) HANDOFF_CORNER=$$corner HANDOFF_SET=$$set HANDOFF_MODELS=$(abspath $(HANDOFF_OUT)) $(HANDOFF_STA) \
	      flow/handoff/readback_sta.tcl > $(HANDOFF_WORK)/readback_sta_$${set}_$$corner.log 2>&1 || exit 1; \
	  done; \
	done
	$(PYTHON) flow/handoff/compare.py $(HANDOFF_WORK) --corners SS TT FF --sets func shift --output $(HANDOFF_WORK)/comparison.tsv

# continuous integration: model self-test, bench, mutants, fetch table check, power windows, flow
# through placement, early sign-off
# The bench lane runs beside the flow lane at the cores that the flow's THREADS leave. Once the
# flow has passed, its database's checks run in two lanes. After a failed flow they fail unrun,
# since each one would start the flow again in the same folder.
CI_BENCH_THREADS = $(shell cores=$$(nproc); echo $$(( cores > $(THREADS) ? cores - $(THREADS) : 1 )))
CI_STEP_LIMIT ?= 2400
ci:
	@$(PYTHON) scripts/ci_lanes.py --logs $(OUT)/ci --limit $(CI_STEP_LIMIT) \
	  --step bench model "$(PYTHON) model/strsort_model.py check" \
	  --step bench signoff "signoff run signoff/$(DESIGN).toml -j $(CI_BENCH_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci" \
	  --step bench fetch-check "$(MAKE) fetch-check THREADS=$(CI_BENCH_THREADS)" \
	  --step bench bound-checks "$(MAKE) bound-checks THREADS=$(CI_BENCH_THREADS)" \
	  --step bench crossing-check "$(MAKE) crossing-check THREADS=$(CI_BENCH_THREADS)" \
	  --step bench power-windows "$(MAKE) power-windows" \
	  --step bench gating-check "$(MAKE) gating-check THREADS=$(CI_BENCH_THREADS)" \
	  --step flow check "$(MAKE) check CHECK_DB=ci_placed.odb" \
	  --step database pin-check "$(MAKE) pin-check CHECK_DB=ci_placed.odb" \
	  --step database reset-path-check "$(MAKE) reset-path-check CHECK_DB=ci_placed.odb" \
	  --step flow grid "$(MAKE) grid CHECK_DB=ci_placed.odb" \
	  --step database early "$(MAKE) early CHECK_DB=ci_placed.odb" \
	  --after pin-check check --after reset-path-check check --after grid check --after early check

clean:
	rm -rf $(OUT)
