# ------------------------------------------------------------------
# Makefile
# Build, implementation and checks of warp_engine
# ------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

FLOW_HOME      ?= /opt/orfs/flow
export FLOW_HOME

VARIANT        ?= rtl
RTL_FILES      ?= rtl/warp_pkg.sv $(filter-out rtl/warp_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Runs repeat exactly only at a fixed thread count.
NUM_CORES      := 8

FLOW_DIR       := build/flow/$(VARIANT)
ORFS_WORK      := build/flow/orfs
ORFS_RESULTS   := $(ORFS_WORK)/results/asap7/warp_engine/$(VARIANT)
ORFS_REPORTS   := $(ORFS_WORK)/reports/asap7/warp_engine/$(VARIANT)

# The platform overwrites DONT_USE_CELLS, so it is given on the command
# line. DFFHQx4 has no scan twin. RVT is barred so that synthesis maps to
# LVT, which took the unplaced netlist from -381 to -139 ns of TNS.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

OPENROAD       := BUILD_DIR=$(FLOW_DIR) openroad -no_init -exit -threads $(NUM_CORES)
SIGNOFF_CONFIG := signoff/warp_engine.toml

.PHONY: FORCE
FORCE:

# A stage reruns when the content of its inputs changes, not their dates:
# its stamp holds their hashes and is rewritten only when these differ.
define stamp
	@mkdir -p $(dir $@) $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

.PHONY: synth
synth: $(FLOW_DIR)/synth.v

$(FLOW_DIR)/stamps/synth: FORCE
	$(call stamp,$(RTL_FILES) flow/config.mk,$(RTL_FILES) $(DONT_USE_CELLS))

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/stamps/synth
	rm -rf $(ORFS_WORK)/{results,logs,reports,objects}/asap7/warp_engine/$(VARIANT)
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ORFS_WORK) \
	  FLOW_VARIANT=$(VARIANT) VERILOG_FILES="$(abspath $(RTL_FILES))" \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(NUM_CORES) \
	  $(CURDIR)/$(ORFS_RESULTS)/1_2_yosys.v > $(FLOW_DIR)/logs/1_synth.log 2>&1
	cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW_DIR)/reports/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# ------------------------------------------------------------------
# Floorplan and placement
# ------------------------------------------------------------------

# stage NAME, SCRIPT, INPUT
define stage
$(FLOW_DIR)/stamps/$(1): $(3) FORCE
	$$(call stamp,$(3) flow/$(2).tcl flow/settings.tcl $(4))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/stamps/$(1)
	$$(OPENROAD) flow/$(2).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1
endef

TIMED := flow/load.tcl constraints/*.sdc

$(eval $(call stage,2_1_floorplan,floorplan,$(FLOW_DIR)/synth.v))
$(eval $(call stage,2_2_macro_place,macro_place,$(FLOW_DIR)/2_1_floorplan.odb))
$(eval $(call stage,2_3_pins,pins,$(FLOW_DIR)/2_2_macro_place.odb))
$(eval $(call stage,2_4_pdn,pdn,$(FLOW_DIR)/2_3_pins.odb))
$(eval $(call stage,2_5_tapcell,tapcell,$(FLOW_DIR)/2_4_pdn.odb))
$(eval $(call stage,2_6_scan,scan,$(FLOW_DIR)/2_5_tapcell.odb))
$(eval $(call stage,3_1_global_place,global_place,$(FLOW_DIR)/2_6_scan.odb,$(TIMED)))
$(eval $(call stage,3_2_scan_stitch,scan_stitch,$(FLOW_DIR)/3_1_global_place.odb))
$(eval $(call stage,3_3_repair,repair,$(FLOW_DIR)/3_2_scan_stitch.odb,$(TIMED)))
$(eval $(call stage,3_4_detail_place,detail_place,$(FLOW_DIR)/3_3_repair.odb,$(TIMED)))

.PHONY: floorplan global-place scan-stitch place
floorplan:    $(FLOW_DIR)/2_6_scan.odb
global-place: $(FLOW_DIR)/3_1_global_place.odb
scan-stitch:  $(FLOW_DIR)/3_2_scan_stitch.odb
place:        $(FLOW_DIR)/3_4_detail_place.odb

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

CHECK_MODES := func func_aged shift

# Constraints, macros and supplies of the placed design in every mode,
# then signoff's early checks and the floorplan targets.
.PHONY: ci-place
ci-place: $(FLOW_DIR)/3_2_scan_stitch.odb
	for mode in $(CHECK_MODES); do \
	  CHECK_MODE=$$mode CHECK_DB=3_2_scan_stitch.odb $(OPENROAD) flow/check_place.tcl \
	    > $(FLOW_DIR)/logs/check_place_$$mode.log 2>&1 \
	    || { grep -h "^FAIL\|^check_place\|^Error" $(FLOW_DIR)/logs/check_place_$$mode.log; exit 1; }; \
	  tail -1 $(FLOW_DIR)/logs/check_place_$$mode.log; \
	done
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_2_scan_stitch.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/3_2_scan_stitch.def \
	  --settings flow/settings.tcl --chains 12

# The same targets after detailed placement, with the placed timing.
.PHONY: check-place
check-place: $(FLOW_DIR)/3_4_detail_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/3_4_detail_place.def \
	  --settings flow/settings.tcl --chains 12
	cat $(FLOW_DIR)/reports/cells.txt $(FLOW_DIR)/reports/setup_summary.rpt

# Random bits through every chain of the stitched netlist
.PHONY: scan-shift
scan-shift: $(FLOW_DIR)/3_2_scan_stitch.odb
	python3 scripts/scan_shift.py --netlist $(FLOW_DIR)/3_2_scan_stitch.v \
	  --work $(FLOW_DIR)/scan_shift > $(FLOW_DIR)/logs/scan_shift.log 2>&1 \
	  || { tail -14 $(FLOW_DIR)/logs/scan_shift.log; exit 1; }
	tail -1 $(FLOW_DIR)/logs/scan_shift.log

# ------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------

# The test command of the README, which CI runs.
.PHONY: test test-model test-function test-coverage xcheck
test: test-model test-function test-coverage xcheck ci-place

# Model tests, and the committed cases equal to freshly generated ones
test-model:
	python3 -m pytest -q model/test_model.py
	rm -rf build/cases && mkdir -p build/cases
	python3 model/gen_cases.py --out build/cases
	diff -r build/cases tests/cases

test-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function

# RTL line and branch coverage over every bench run
test-coverage:
	python3 scripts/coverage.py --out build/coverage

xcheck:
	XCHECK_OUT=build/xcheck scripts/reset_xcheck.sh

# ------------------------------------------------------------------
# Housekeeping
# ------------------------------------------------------------------

.PHONY: clean-flow
clean-flow:
	rm -rf build/flow
