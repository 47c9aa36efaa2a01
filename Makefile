FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= build
THREADS ?= 4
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
SYNTH_INPUTS := $(sort $(wildcard rtl/*.sv)) constraints/func.sdc flow/synth.tcl $(SETTINGS)
FLOORPLAN_INPUTS := $(RESULTS)/1_synth.hash flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl $(SETTINGS)
PLACE_INPUTS := $(RESULTS)/2_floorplan.hash flow/scan_stitch.tcl flow/pins.tcl flow/supplies.tcl $(SETTINGS)

# A stage reruns when the hash of its inputs differs from the one stored beside its database.
# $(1) stage, $(2) inputs, $(3) database, $(4) ORFS steps
define stage
	@mkdir -p $(RESULTS)
	@hash=$$( { sha256sum $(2); echo '$(DONT_USE_CELLS)'; } | sha256sum | cut -c1-64); \
	if [ -f $(RESULTS)/$(3) ] && [ "$$hash" = "$$(cat $(RESULTS)/$(1).hash 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(RESULTS)/$(1).hash && \
	  $(ORFS) $(4) && \
	  echo $$hash > $(RESULTS)/$(1).hash; \
	fi
endef

.PHONY: synth floorplan place report check early image ci clean

synth:
	$(call stage,1_synth,$(SYNTH_INPUTS),1_synth.odb,do-yosys do-1_synth)
	@cp -p $(RESULTS)/1_2_yosys.v $(OUT)/synth.v
	@grep -E " cells$$|Chip area" $(REPORTS)/synth_stat.txt

floorplan: synth
	$(call stage,2_floorplan,$(FLOORPLAN_INPUTS),2_floorplan.odb,do-floorplan)

place: floorplan
	$(call stage,3_place,$(PLACE_INPUTS),3_place.odb,do-place)
	@cp -p $(RESULTS)/3_place.odb $(OUT)/placed.odb
	@cp -p $(RESULTS)/3_3_place_gp.odb $(OUT)/global_placed.odb

report: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report REPORT_DB=3_3_place_gp.odb

check: place
	cd $(OUT) && openroad -no_splash -python -exit $(CURDIR)/scripts/check_floorplan.py \
	  $(OUT)/placed.odb $(CURDIR)/flow/config.mk

early: place
	signoff run signoff/$(DESIGN).toml --early $(OUT)/placed.odb

image: place
	cd $(OUT) && IMAGE_DB=$(OUT)/placed.odb IMAGE_SHAPES=$(OUT)/placed_shapes.txt \
	  openroad -no_splash -exit $(CURDIR)/flow/image.tcl
	$(PYTHON) flow/image.py $(OUT)/placed_shapes.txt $(OUT)/placed.png

# continuous integration: model self-test, bench, mutants, flow through placement, early sign-off
ci:
	@steps=0; failed=0; \
	for step in "$(PYTHON) model/strsort_model.py check" \
	            "signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci" \
	            "$(MAKE) check" \
	            "$(MAKE) early"; do \
	  steps=$$((steps + 1)); \
	  echo "ci: $$step"; \
	  if ! sh -c "$$step"; then failed=$$((failed + 1)); echo "ci: failed: $$step"; fi; \
	done; \
	echo "ci: $$((steps - failed)) passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(OUT)
