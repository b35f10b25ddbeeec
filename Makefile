# ------------------------------------------------------------------
# Makefile : implementation flow of cholesky_precoder
# ------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME     ?= /opt/orfs/flow
BUILD         ?= build/flow
THREADS       ?= 8
VERILOG_FILES ?= $(sort $(wildcard rtl/*.v))
# Routing of the routed ECO stage: full or changed (flow/eco_route.tcl)
ECO_ROUTE_MODE ?= full
# Routed stage that the flavour swaps start from: 9_eco, after the
# routed ECO (the signed-off layout, runs/eco_6.rst), or 8_final, to
# swap on the first route without the ECO
VT_FROM ?= 9_eco

PROJECT_ROOT := $(CURDIR)
FLOW_BUILD   := $(abspath $(BUILD))
export PROJECT_ROOT FLOW_HOME FLOW_BUILD THREADS ECO_ROUTE_MODE VT_FROM

OPENROAD := openroad -exit -no_init -threads $(THREADS)
LOGS     := $(BUILD)/logs

# ------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------
# A stage runs again when the content of its inputs changes. Each
# stamp holds a hash of the inputs and is rewritten only when that
# hash differs, so dates alone never trigger a rerun.

FLOW_COMMON := flow/open.tcl flow/settings.tcl
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/common.tcl

SYNTH_INPUTS     := $(VERILOG_FILES) flow/config.mk flow/synth.tcl
FLOORPLAN_INPUTS := $(BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON)
PDN_INPUTS       := $(BUILD)/2_floorplan.odb $(BUILD)/outline.tcl flow/pdn.tcl flow/rail_vias.tcl $(FLOW_COMMON)
SCAN_INPUTS      := $(BUILD)/3_pdn.odb flow/scan.tcl $(FLOW_COMMON) $(CONSTRAINTS)
PLACE_INPUTS     := $(BUILD)/4_scan.odb flow/place.tcl flow/bus_loads.tcl $(FLOW_COMMON) $(CONSTRAINTS)
CTS_INPUTS       := $(BUILD)/5_place.odb flow/cts.tcl flow/clock_balance.tcl flow/cts_shift.tcl $(FLOW_COMMON) $(CONSTRAINTS)
FIX_INPUTS       := $(BUILD)/6_cts.odb flow/eco.tcl flow/bus_loads.tcl flow/clock_paths.tcl flow/rail_vias.tcl $(FLOW_COMMON) $(CONSTRAINTS)
GROUTE_INPUTS    := $(BUILD)/6_3_fix.odb flow/route.tcl flow/bus_loads.tcl $(FLOW_COMMON) $(CONSTRAINTS)
ROUTE_INPUTS     := $(BUILD)/7_1_groute.odb flow/route_detail.tcl $(FLOW_COMMON) $(CONSTRAINTS)
FINISH_INPUTS    := $(BUILD)/7_route.odb flow/finish.tcl flow/views.tcl $(FLOW_COMMON) $(CONSTRAINTS)
ECO_INPUTS       := $(BUILD)/8_final.odb flow/eco_routed.tcl flow/bus_loads.tcl flow/eco.tcl flow/clock_paths.tcl flow/rail_vias.tcl $(FLOW_COMMON) $(CONSTRAINTS)
ECO_ROUTE_INPUTS := $(BUILD)/9_1_eco.odb flow/eco_route.tcl flow/views.tcl $(FLOW_COMMON) $(CONSTRAINTS)
VT_INPUTS        := $(BUILD)/$(VT_FROM).odb flow/eco_vt.tcl flow/clock_paths.tcl flow/views.tcl $(FLOW_COMMON) $(CONSTRAINTS)

# stamp(inputs, settings): hash of the files' content and of the settings
define stamp
	@mkdir -p $(BUILD) $(LOGS)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

.PHONY: FORCE
FORCE:

# A stage that fails after writing its database must not leave it
# behind as if it were finished
.DELETE_ON_ERROR:

# ------------------------------------------------------------------
# Synthesis (ORFS)
# ------------------------------------------------------------------
# The platform assigns DONT_USE_CELLS unconditionally, so the list is
# given on the command line: scan flops and clock gates are allowed, and
# DFFHQx4 is barred because it has no scan twin.

ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*
ORFS_RESULTS  := $(FLOW_BUILD)/orfs/results/asap7/cholesky_precoder/base
ORFS_REPORTS  := $(FLOW_BUILD)/orfs/reports/asap7/cholesky_precoder/base

$(BUILD)/1_synth.hash: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(VERILOG_FILES) $(ORFS_DONT_USE))

$(BUILD)/1_synth.v: $(BUILD)/1_synth.hash
	rm -rf $(BUILD)/orfs
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	  WORK_HOME=$(FLOW_BUILD)/orfs \
	  VERILOG_FILES="$(abspath $(VERILOG_FILES))" \
	  DONT_USE_CELLS="$(ORFS_DONT_USE)" \
	  $(ORFS_RESULTS)/1_2_yosys.v 2>&1 | tee $(LOGS)/1_synth.log
	mkdir -p $(BUILD)/reports
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD)/reports/1_synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	@awk '$$3 ~ /_ASAP7_75t_/ { n[$$3 ~ /_SL$$/ ? "SLVT" : $$3 ~ /_L$$/ ? "LVT" : "RVT"] += $$1; total += $$1 } \
	  END { for (vt in n) printf "SYNTH %-4s %6d cells %5.1f%%\n", vt, n[vt], 100 * n[vt] / total }' \
	  $(BUILD)/reports/1_synth_stat.txt | sort | tee $(BUILD)/reports/1_synth_vt.txt

# ------------------------------------------------------------------
# OpenROAD stages
# ------------------------------------------------------------------

# stage(name, script)
define stage
	$(OPENROAD) $(2) 2>&1 | tee $(LOGS)/$(1).log
	@test -f $@ || { echo "$(1) wrote no $(@F)"; exit 1; }
endef

$(BUILD)/2_floorplan.hash: $(BUILD)/1_synth.v FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))
$(BUILD)/2_floorplan.odb $(BUILD)/outline.tcl &: $(BUILD)/2_floorplan.hash
	rm -f $(BUILD)/2_floorplan.odb
	$(call stage,2_floorplan,flow/floorplan.tcl)

$(BUILD)/3_pdn.hash: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(PDN_INPUTS))
$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.hash
	rm -f $@
	$(call stage,3_pdn,flow/pdn.tcl)

$(BUILD)/4_scan.hash: $(BUILD)/3_pdn.odb FORCE
	$(call stamp,$(SCAN_INPUTS))
$(BUILD)/4_scan.odb: $(BUILD)/4_scan.hash
	rm -f $@
	$(call stage,4_scan,flow/scan.tcl)

$(BUILD)/5_place.hash: $(BUILD)/4_scan.odb FORCE
	$(call stamp,$(PLACE_INPUTS))
$(BUILD)/5_place.odb: $(BUILD)/5_place.hash
	rm -f $@
	$(call stage,5_place,flow/place.tcl)

$(BUILD)/6_cts.hash: $(BUILD)/5_place.odb FORCE
	$(call stamp,$(CTS_INPUTS))
$(BUILD)/6_cts.odb: $(BUILD)/6_cts.hash
	rm -f $@ $(BUILD)/6_1_cts.odb
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/6_1_cts.log
	$(call stage,6_2_cts_shift,flow/cts_shift.tcl)

# The repairs of eco.tcl, timed with placement wires, ahead of routing
$(BUILD)/6_3_fix.hash: $(BUILD)/6_cts.odb FORCE
	$(call stamp,$(FIX_INPUTS))
$(BUILD)/6_3_fix.odb: $(BUILD)/6_3_fix.hash
	rm -f $@
	ECO_AT=cts $(call stage,6_3_fix,flow/eco.tcl)

$(BUILD)/7_1_groute.hash: $(BUILD)/6_3_fix.odb FORCE
	$(call stamp,$(GROUTE_INPUTS))
$(BUILD)/7_1_groute.odb: $(BUILD)/7_1_groute.hash
	rm -f $@
	$(call stage,7_1_groute,flow/route.tcl)

$(BUILD)/7_route.hash: $(BUILD)/7_1_groute.odb FORCE
	$(call stamp,$(ROUTE_INPUTS))
$(BUILD)/7_route.odb: $(BUILD)/7_route.hash
	rm -f $@
	$(call stage,7_route,flow/route_detail.tcl)

$(BUILD)/8_final.hash: $(BUILD)/7_route.odb FORCE
	$(call stamp,$(FINISH_INPUTS))
$(BUILD)/8_final.odb: $(BUILD)/8_final.hash
	rm -f $@
	$(call stage,8_final,flow/finish.tcl)

$(BUILD)/9_1_eco.hash: $(BUILD)/8_final.odb FORCE
	$(call stamp,$(ECO_INPUTS))
$(BUILD)/9_1_eco.odb: $(BUILD)/9_1_eco.hash
	rm -f $@
	ECO_AT=routed $(call stage,9_1_eco,flow/eco_routed.tcl)

$(BUILD)/9_eco.hash: $(BUILD)/9_1_eco.odb FORCE
	$(call stamp,$(ECO_ROUTE_INPUTS),$(ECO_ROUTE_MODE))
$(BUILD)/9_eco.odb: $(BUILD)/9_eco.hash
	rm -f $@
	$(call stage,9_eco,flow/eco_route.tcl)

$(BUILD)/10_final.hash: $(BUILD)/$(VT_FROM).odb FORCE
	$(call stamp,$(VT_INPUTS),$(VT_FROM))
$(BUILD)/10_final.odb: $(BUILD)/10_final.hash
	rm -f $@
	$(call stage,10_final,flow/eco_vt.tcl)

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

.PHONY: synth floorplan place cts route finish eco final check-floorplan ci-flow clean-flow

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/3_pdn.odb
place:     $(BUILD)/5_place.odb
cts:       $(BUILD)/6_cts.odb
route:     $(BUILD)/7_route.odb
finish:    $(BUILD)/8_final.odb
eco:       $(BUILD)/9_eco.odb
final:     $(BUILD)/10_final.odb

check-floorplan: $(BUILD)/5_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# Flow through placement for CI. place.tcl stops on unconstrained
# endpoints, unplaced or overlapping macros and loose supply pins. A
# name in the constraints that matches nothing is only a warning in
# OpenSTA, so the logs of every stage that read them are searched.
ci-flow: check-floorplan
	@if grep -E "\[WARNING STA-[0-9]+\] (.*' not found\.|no valid objects)" \
	    $(LOGS)/4_scan.log $(LOGS)/5_place.log; then \
	  echo "ci-flow: a constraint matches nothing"; exit 1; fi
	@echo "ci-flow: passed"

clean-flow:
	rm -rf $(BUILD)

# ------------------------------------------------------------------
# Model, vectors and bench
# ------------------------------------------------------------------
# The vectors are committed with their generator, so they are built
# again into a scratch folder and must come out identical.

SIGNOFF_CONFIG := signoff/cholesky_precoder.toml

.PHONY: test test-model test-vectors test-bench test-early four-state merged-sign-bits
test: test-model test-vectors test-bench four-state merged-sign-bits

test-model:
	python3 model/test_model.py

test-vectors:
	rm -rf build/vectors
	mkdir -p build/vectors
	cp -r model build/vectors/model
	cd build/vectors && mkdir -p rtl tests/cases && python3 model/gen_rsqrt_table.py && python3 model/gen_cases.py
	diff -r build/vectors/tests/cases tests/cases
	diff build/vectors/rtl/rsqrt_table.v rtl/rsqrt_table.v

test-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 12 --out build/signoff_function

four-state:
	scripts/four_state_sim.sh

# Proof that the top tree bits which the substitution MAC drops before
# its registers equal the sign bit it keeps
merged-sign-bits:
	scripts/merged_sign_bits.sh

# Constraints and taps on the placed database
test-early: $(BUILD)/5_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/5_place.odb --out build/signoff_early

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------
# Rebuilds the layout to GDS through the ECO stages, runs the project's
# own checks on those views, then the whole sign-off run. Every check
# runs even when an earlier one fails, and the target fails if any of
# them did.

FINAL := $(BUILD)/10_final
# Extra arguments of the sign-off run, such as -j 10 --record
SIGNOFF_FLAGS ?=

.PHONY: signoff own-checks feed-points

feed-points: $(BUILD)/3_pdn.odb
	ODB=$(BUILD)/3_pdn.odb OUT=build/feed_points.toml $(OPENROAD) scripts/feed_points.tcl
	diff build/feed_points.toml signoff/cholesky_precoder.feed.toml

own-checks: $(FINAL).odb
	@status=0; \
	CHECK_INPUT=$(FINAL).odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_final.log || status=1; \
	ODB=$(FINAL).odb $(OPENROAD) scripts/check_slvt.tcl 2>&1 | tee $(LOGS)/check_slvt.log || status=1; \
	ODB=$(FINAL).odb BUS_BITS=1 $(OPENROAD) scripts/check_bus_length.tcl 2>&1 | tee $(LOGS)/check_bus_length.log || status=1; \
	scripts/scan_flush.sh $(FINAL).v $(BUILD)/scan_chains.txt 2>&1 | tee $(LOGS)/scan_flush.log || status=1; \
	scripts/four_state_sim.sh 2>&1 | tee $(LOGS)/four_state.log || status=1; \
	$(MAKE) --no-print-directory feed-points 2>&1 | tee $(LOGS)/feed_points.log || status=1; \
	exit $$status

# Hand-off views: a Liberty timing view at each corner, each written in
# a session of its own, and the abstract LEF (flow/handoff.tcl)
.PHONY: views
views: $(FINAL).odb
	VIEW_STAGE=10_final VIEW_CORNER=slow $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(LOGS)/handoff_slow.log
	VIEW_STAGE=10_final VIEW_CORNER=fast $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(LOGS)/handoff_fast.log
	python3 scripts/check_views.py $(BUILD)/handoff/cholesky_precoder_slow.lib \
	  $(BUILD)/handoff/cholesky_precoder_fast.lib $(BUILD)/handoff/cholesky_precoder.lef 2>&1 | tee $(LOGS)/check_views.log

signoff: $(FINAL).odb
	@status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(BUILD) -D stage=10_final $(SIGNOFF_FLAGS) --out build/signoff || status=1; \
	exit $$status
