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

# Extra arguments of the sign-off run, such as -j 14 or --record
SIGNOFF_FLAGS  :=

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
$(eval $(call stage,3_4_detail_place,detail_place,$(FLOW_DIR)/3_3_repair.odb,$(TIMED) flow/slack_summary.tcl))

.PHONY: floorplan global-place scan-stitch place
floorplan:    $(FLOW_DIR)/2_6_scan.odb
global-place: $(FLOW_DIR)/3_1_global_place.odb
scan-stitch:  $(FLOW_DIR)/3_2_scan_stitch.odb
place:        $(FLOW_DIR)/3_4_detail_place.odb

# ------------------------------------------------------------------
# Clock trees, routing and finishing
# ------------------------------------------------------------------

# These stages run at eight threads and detailed routing at fourteen, and
# each repeats exactly at its count. At eight threads, R07's detailed
# routing took 94 minutes and peaked at 33 GB, and at twelve R13's took 99
# minutes and peaked at 35.4 GB.
ROUTE_CORES    := 8
DRT_CORES      := 14
OPENROAD_ROUTE := BUILD_DIR=$(FLOW_DIR) openroad -no_init -exit -threads

# route_stage NAME, SCRIPT, INPUT, MORE INPUTS, THREADS
define route_stage
$(FLOW_DIR)/stamps/$(1): $(3) FORCE
	$$(call stamp,$(3) flow/$(2).tcl flow/settings.tcl $(4))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/stamps/$(1)
	$$(OPENROAD_ROUTE) $(or $(5),$(ROUTE_CORES)) flow/$(2).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1
endef

$(eval $(call route_stage,4_1_cts,cts,$(FLOW_DIR)/3_4_detail_place.odb,$(TIMED) flow/slack_summary.tcl flow/pclk_balance.tcl))
$(eval $(call route_stage,5_1_grt_route,global_route,$(FLOW_DIR)/4_1_cts.odb,$(TIMED) flow/clock_nets.tcl))
GRT_SESSION := flow/grt_session.tcl flow/clock_nets.tcl flow/slack_summary.tcl flow/pclk_balance.tcl
$(eval $(call route_stage,5_1_grt_setup,grt_repair,$(FLOW_DIR)/5_1_grt_route.odb,$(TIMED) $(GRT_SESSION)))
$(eval $(call route_stage,5_1_grt_skew,grt_skew,$(FLOW_DIR)/5_1_grt_setup.odb,$(TIMED) $(GRT_SESSION) flow/useful_skew.tcl))
$(eval $(call route_stage,5_1_grt,grt_hold,$(FLOW_DIR)/5_1_grt_skew.odb,$(TIMED) $(GRT_SESSION)))
$(eval $(call route_stage,5_2_route,detail_route,$(FLOW_DIR)/5_1_grt.odb,,$(DRT_CORES)))

# The threshold swaps read parasitics that extract.tcl writes from a
# session of its own, since extraction rewrites the wires it reads.
$(FLOW_DIR)/stamps/5_3_eco: $(FLOW_DIR)/5_2_route.odb FORCE
	$(call stamp,$(FLOW_DIR)/5_2_route.odb flow/extract.tcl flow/eco.tcl flow/settings.tcl $(TIMED) flow/slack_summary.tcl)

$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/stamps/5_3_eco
	$(OPENROAD_ROUTE) $(ROUTE_CORES) flow/extract.tcl > $(FLOW_DIR)/logs/5_3_extract.log 2>&1
	$(OPENROAD_ROUTE) $(ROUTE_CORES) flow/eco.tcl > $(FLOW_DIR)/logs/5_3_eco.log 2>&1

# Slew, capacitance and hold repair on the routed database, with
# extracted parasitics, then a detailed route of only the nets that the
# repair changed, in a session of its own. Both always run, and change
# nothing where nothing fails. The router takes as much memory as the main
# detailed route at any thread count, so it runs at fourteen threads.
ECO_CORES      := 6
$(eval $(call route_stage,5_4_eco_repair,eco_repair,$(FLOW_DIR)/5_3_eco.odb,$(TIMED) flow/slack_summary.tcl flow/clock_nets.tcl,$(ECO_CORES)))
$(eval $(call route_stage,5_5_eco_route,eco_route,$(FLOW_DIR)/5_4_eco_repair.odb,,$(DRT_CORES)))
$(eval $(call route_stage,5_6_fill,fill,$(FLOW_DIR)/5_5_eco_route.odb))
$(eval $(call route_stage,6_final,report,$(FLOW_DIR)/5_6_fill.odb,$(TIMED)))

.PHONY: cts global-route route route-eco final
cts:          $(FLOW_DIR)/4_1_cts.odb
global-route: $(FLOW_DIR)/5_1_grt.odb
route:        $(FLOW_DIR)/5_2_route.odb
route-eco:    $(FLOW_DIR)/5_5_eco_route.odb
final:        $(FLOW_DIR)/6_final.odb

# The GDS is streamed from the final DEF with the kit's layer map, LEFs
# and cell GDS, all read in place. The generated layer properties name
# the LEFs relative to the DEF's folder, so both stay in the flow folder.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
KIT_GDS      := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: gds
gds: $(FLOW_DIR)/6_final.gds

# The kit has no GDS of the SRAMs, which stay empty cells.
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(FLOW_DIR)/klayout.lyt \
	  --lef-files $(KIT_LEFS) --reference-dir $(FLOW_DIR)
	cd $(FLOW_DIR) && GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz -rd design_name=warp_engine \
	  -rd in_def=6_final.def -rd in_files="$(KIT_GDS)" -rd seal_file= -rd layer_map= \
	  -rd out_file=6_final.gds -rd tech_file=klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > logs/6_gds.log 2>&1

# Views in one session a corner
VIEW_CORNERS := SS TT FF

define view
$(FLOW_DIR)/views/$(1)/warp_engine_$(1).lib: $(FLOW_DIR)/6_final.odb flow/views.tcl flow/settings.tcl
	VIEW_CORNER=$(1) $$(OPENROAD_ROUTE) $(ROUTE_CORES) flow/views.tcl > $(FLOW_DIR)/logs/views_$(1).log 2>&1
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view,$(corner))))

.PHONY: views
views: $(foreach corner,$(VIEW_CORNERS),$(FLOW_DIR)/views/$(corner)/warp_engine_$(corner).lib)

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
	  --settings flow/settings.tcl --chains 12 --planned

# The same targets after detailed placement, with the placed timing.
.PHONY: check-place
check-place: $(FLOW_DIR)/3_4_detail_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/3_4_detail_place.def \
	  --settings flow/settings.tcl --chains 12 --planned
	cat $(FLOW_DIR)/reports/cells.txt $(FLOW_DIR)/reports/setup_summary.rpt

# Random bits through every chain of the stitched netlist
.PHONY: scan-shift
scan-shift: $(FLOW_DIR)/3_2_scan_stitch.odb
	python3 scripts/scan_shift.py --netlist $(FLOW_DIR)/3_2_scan_stitch.v \
	  --work $(FLOW_DIR)/scan_shift > $(FLOW_DIR)/logs/scan_shift.log 2>&1 \
	  || { tail -14 $(FLOW_DIR)/logs/scan_shift.log; exit 1; }
	tail -1 $(FLOW_DIR)/logs/scan_shift.log

# Sign-off of the final layout and the project's own checks. The own checks
# read only the final layout and the RTL, so they run beside the sign-off
# run, with four of the cores. Every check runs, and the target fails if any
# of them failed.
OWN_CHECKS    := build/own_checks
SIGNOFF_CORES := 11

.PHONY: signoff
signoff: $(FLOW_DIR)/6_final.gds views
	rm -rf $(OWN_CHECKS) && mkdir -p $(OWN_CHECKS)
	failed=0; \
	python3 scripts/check_clock_tree.py --db $(FLOW_DIR)/6_final.odb --def $(FLOW_DIR)/6_final.def \
	  --out build/check_clock_tree --threads 4 > $(OWN_CHECKS)/clock_tree.log 2>&1 & clock_tree=$$!; \
	( status=0; \
	  python3 scripts/check_floorplan.py --def $(FLOW_DIR)/6_final.def \
	    --settings flow/settings.tcl --chains 12 > $(OWN_CHECKS)/floorplan.log 2>&1 || status=1; \
	  python3 scripts/scan_shift.py --netlist $(FLOW_DIR)/6_final.v \
	    --work $(FLOW_DIR)/scan_shift_final > $(OWN_CHECKS)/scan_shift.log 2>&1 || status=1; \
	  XCHECK_OUT=build/xcheck scripts/reset_xcheck.sh > $(OWN_CHECKS)/xcheck.log 2>&1 || status=1; \
	  exit $$status ) & others=$$!; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(VARIANT) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || failed=1; \
	wait $$clock_tree || failed=1; \
	wait $$others || failed=1; \
	for log in clock_tree floorplan scan_shift xcheck; do \
	  echo "== $$log"; cat $(OWN_CHECKS)/$$log.log 2>/dev/null || { echo "no log"; failed=1; }; \
	done; \
	exit $$failed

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
# Hand-off
# ------------------------------------------------------------------

# Every hand-off view and the final run's reports, from the final layout
# in $(FLOW_DIR), into $(FLOW_DIR)/handoff. The layout's five files are
# hashed and never made, so a final layout copied from another run builds
# no stage of the flow, and a changed one builds the hand-off again. Each
# openroad session loads one corner at three threads, and every step
# holds one lock, so that even make -j runs one step at a time.
HANDOFF          := $(FLOW_DIR)/handoff
HANDOFF_LAYOUT   := $(addprefix $(FLOW_DIR)/6_final.,odb def v spef gds)
HANDOFF_CORES    := 3
HANDOFF_SDC      := $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl
HANDOFF_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
HANDOFF_LOCK     := flock $(FLOW_DIR)/stamps/handoff.lock
# handoff_run NAME: a step under the lock, its time and peak memory kept in work/NAME.time
handoff_run      = $(HANDOFF_LOCK) /usr/bin/time -f "%e s %M kB" -o $(HANDOFF)/work/$(1).time nice
handoff_openroad = BUILD_DIR=$(FLOW_DIR) $(call handoff_run,$(1)) openroad -no_init -exit -threads $(HANDOFF_CORES)
HANDOFF_CHECK_LEF = python3 scripts/handoff_check_lef.py --def $(FLOW_DIR)/6_final.def \
                    --settings flow/settings.tcl --ports $(HANDOFF)/work/ports.txt --lef

$(FLOW_DIR)/stamps/handoff_layout: FORCE
	$(call stamp,$(HANDOFF_LAYOUT))
	@mkdir -p $(HANDOFF)/work $(HANDOFF)/checks

# Netlists, write_abstract_lef's output, the ports and the supply straps
$(FLOW_DIR)/stamps/handoff_abstract: $(FLOW_DIR)/stamps/handoff_layout FORCE
	$(call stamp,$< flow/handoff_abstract.tcl flow/settings.tcl)

$(HANDOFF)/work/abstract.done: $(FLOW_DIR)/stamps/handoff_abstract
	$(call handoff_openroad,abstract) flow/handoff_abstract.tcl > $(FLOW_DIR)/logs/handoff_abstract.log 2>&1
	touch $@

# The abstract from write_abstract_lef's, checked. The check must also
# fail on write_abstract_lef's own output, whose obstructions close the
# notch and which has no OVERLAP outline.
$(HANDOFF)/lef/warp_engine.lef: $(HANDOFF)/work/abstract.done scripts/handoff_lef.py scripts/handoff_check_lef.py
	@mkdir -p $(dir $@)
	$(call handoff_run,lef) python3 scripts/handoff_lef.py --raw $(HANDOFF)/work/warp_engine.raw.lef \
	  --def $(FLOW_DIR)/6_final.def --tech $(HANDOFF_TECH_LEF) --ports $(HANDOFF)/work/ports.txt \
	  --supply $(HANDOFF)/work/supply.txt --out $(HANDOFF)/work/warp_engine.lef
	if $(HANDOFF_CHECK_LEF) $(HANDOFF)/work/warp_engine.raw.lef > $(HANDOFF)/checks/lef_raw.log 2>&1; then \
	  echo "handoff: the LEF check passed write_abstract_lef's output"; exit 1; fi
	$(HANDOFF_CHECK_LEF) $(HANDOFF)/work/warp_engine.lef > $(HANDOFF)/checks/lef.log 2>&1 \
	  || { cat $(HANDOFF)/checks/lef.log; exit 1; }
	cp $(HANDOFF)/work/warp_engine.lef $@

# The GDS of the gds rule less the layer of no mask that its DEF reader
# draws the placement blockages on, one of which covers the notch; then
# checked: outline, notch and fill
$(FLOW_DIR)/stamps/handoff_gds: $(FLOW_DIR)/stamps/handoff_layout FORCE
	$(call stamp,$< $(FLOW_DIR)/klayout.lyt scripts/handoff_gds.py scripts/handoff_lef.py)

$(HANDOFF)/gds/warp_engine.gds: $(FLOW_DIR)/stamps/handoff_gds $(HANDOFF)/work/abstract.done
	@mkdir -p $(dir $@)
	$(call handoff_run,gds) python3 scripts/handoff_gds.py --gds $(FLOW_DIR)/6_final.gds --out $@ \
	  --lyt $(FLOW_DIR)/klayout.lyt --def $(FLOW_DIR)/6_final.def --counts $(HANDOFF)/work/netlist_counts.txt \
	  > $(HANDOFF)/checks/gds.log 2>&1 || { cat $(HANDOFF)/checks/gds.log; exit 1; }

# The final extraction for each sign-off corner: the kit has one set of
# rules, and sign-off's own extraction of R16 equalled it.
$(HANDOFF)/spef/warp_engine_SS.spef.gz: $(FLOW_DIR)/stamps/handoff_layout
	@mkdir -p $(dir $@)
	$(call handoff_run,spef) gzip -c $(FLOW_DIR)/6_final.spef > $@.tmp
	mv $@.tmp $@
	cp $@ $(HANDOFF)/spef/warp_engine_TT.spef.gz
	cp $@ $(HANDOFF)/spef/warp_engine_FF.spef.gz

# Timing models (handoff_model.tcl) and reports (handoff_report.tcl),
# one session a corner and mode
# handoff_session TASK, CORNER, MODE
define handoff_session
$(FLOW_DIR)/stamps/handoff_$(1)_$(2)_$(3): $(FLOW_DIR)/stamps/handoff_layout FORCE
	$$(call stamp,$$< flow/handoff_load.tcl flow/handoff_$(1).tcl flow/settings.tcl scripts/handoff_liberty.py \
	  $(HANDOFF_SDC))

$(HANDOFF)/work/$(1)_$(2)_$(3).done: $(FLOW_DIR)/stamps/handoff_$(1)_$(2)_$(3)
	HANDOFF_CORNER=$(2) HANDOFF_MODE=$(3) $$(call handoff_openroad,$(1)_$(2)_$(3)) flow/handoff_$(1).tcl \
	  > $(FLOW_DIR)/logs/handoff_$(1)_$(2)_$(3).log 2>&1
	touch $$@
endef

$(eval $(call handoff_session,model,SS,func))
$(eval $(call handoff_session,model,TT,func))
$(eval $(call handoff_session,model,FF,func))
$(eval $(call handoff_session,model,SS,func_aged))
$(eval $(call handoff_session,report,SS,func_aged))
$(eval $(call handoff_session,report,SS,func))
$(eval $(call handoff_session,report,TT,func))
$(eval $(call handoff_session,report,FF,func))
$(eval $(call handoff_session,report,FF,func_aged))
$(eval $(call handoff_session,report,FF,shift))

HANDOFF_MODELS  := $(foreach s,SS_func TT_func FF_func SS_func_aged,$(HANDOFF)/work/model_$(s).done)
HANDOFF_REPORTS := $(foreach s,SS_func_aged SS_func TT_func FF_func FF_func_aged FF_shift,$(HANDOFF)/work/report_$(s).done)
HANDOFF_MODES   := func func_aged shift

# Standalone constraints of each mode, from constraints/ and the
# registers that the report sessions measured
$(HANDOFF)/sdc/warp_engine_%.sdc: $(HANDOFF_REPORTS) scripts/handoff_sdc.py $(HANDOFF_SDC)
	@mkdir -p $(dir $@)
	$(call handoff_run,sdc_$*) python3 scripts/handoff_sdc.py --mode $* --work $(HANDOFF)/work --out $@ \
	  --references $(HANDOFF)/work/references_$*.txt --source-id "$$(git describe --always --dirty)"

# Each view read back by the tools
# handoff_check NAME, CHECK, MODE, INPUTS
define handoff_check
$(HANDOFF)/work/check_$(1).done: $(4) $(HANDOFF)/work/abstract.done flow/handoff_check.tcl
	HANDOFF_CHECK=$(2) HANDOFF_MODE=$(3) $$(call handoff_openroad,check_$(1)) flow/handoff_check.tcl \
	  > $(HANDOFF)/checks/$(1).log 2>&1 || { grep "^CHECK FAIL\|Error" $(HANDOFF)/checks/$(1).log; exit 1; }
	touch $$@
endef

$(eval $(call handoff_check,lef_overlap,lef_overlap,,$(HANDOFF)/lef/warp_engine.lef))
$(eval $(call handoff_check,lef_kit,lef_kit,,$(HANDOFF)/lef/warp_engine.lef))
$(eval $(call handoff_check,lib,lib,,$(HANDOFF_MODELS)))
$(eval $(call handoff_check,pg_netlist,pg_netlist,,))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_check,sdc_$(mode),sdc,$(mode),\
  $(HANDOFF)/sdc/warp_engine_$(mode).sdc $(HANDOFF)/spef/warp_engine_SS.spef.gz)))

# The clock tree check of make signoff (scripts/check_clock_tree.py),
# which the hand-off quotes and does not run again
HANDOFF_CLOCK_TREE := $(OWN_CHECKS)/clock_tree.log

$(HANDOFF)/reports/clock_tree_check.log: $(FLOW_DIR)/stamps/handoff_layout FORCE
	@mkdir -p $(dir $@)
	@test -s $(HANDOFF_CLOCK_TREE) || { echo "handoff: no $(HANDOFF_CLOCK_TREE); make signoff writes it"; exit 1; }
	@test $(HANDOFF_CLOCK_TREE) -nt $(FLOW_DIR)/6_final.odb \
	  || { echo "handoff: $(HANDOFF_CLOCK_TREE) is older than the final layout"; exit 1; }
	cp -p $(HANDOFF_CLOCK_TREE) $@

HANDOFF_VIEWS := $(HANDOFF)/gds/warp_engine.gds $(HANDOFF)/lef/warp_engine.lef \
                 $(HANDOFF)/spef/warp_engine_SS.spef.gz $(HANDOFF_MODELS) $(HANDOFF_REPORTS) \
                 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/warp_engine_$(mode).sdc) \
                 $(foreach check,lef_overlap lef_kit lib pg_netlist $(addprefix sdc_,$(HANDOFF_MODES)),$(HANDOFF)/work/check_$(check).done)

# The one-page summary, with the checks that compare views
$(HANDOFF)/work/summary.done: $(HANDOFF)/reports/clock_tree_check.log $(HANDOFF_VIEWS) scripts/handoff_summary.py
	$(call handoff_run,summary) python3 scripts/handoff_summary.py --handoff $(HANDOFF) --flow $(FLOW_DIR) \
	  --out $(HANDOFF)/summary.txt
	touch $@

.PHONY: handoff
handoff: $(HANDOFF)/reports/clock_tree_check.log $(HANDOFF)/work/summary.done
	@cat $(HANDOFF)/summary.txt

# ------------------------------------------------------------------
# Housekeeping
# ------------------------------------------------------------------

.PHONY: clean-flow
clean-flow:
	rm -rf build/flow
