SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
THREADS ?= 8
export THREADS

BANK := tag_bank
TOP := slc_tag_engine
ORFS_RESULTS = build/$(1)/orfs/results/asap7/$(1)/base
# The flow scripts' own make decides by file dates, so a synthesis stage that runs again
# (its inputs' content changed) first removes what they made for that level.
ORFS_CLEAN = rm -rf $(foreach d,logs objects reports results,build/$(1)/orfs/$(d)/asap7/$(1)/base)

BANK_RTL := rtl/slc_pkg.sv rtl/sram_256x128.sv rtl/sram_32x46.sv rtl/clock_gate.sv rtl/sync_2ff.sv \
            $(sort $(wildcard rtl/bank_*.sv)) rtl/tag_bank.sv
TOP_RTL := $(sort $(wildcard rtl/*.sv))
STAGE_SCRIPTS := flow/scripts/setup.tcl

.PHONY: all test function early ci-place ci-top-synth floorplan-check model bank top place views \
        scan-sim reset-check clean-build bank-final final bumps signoff own-checks flat-timing budget-table clock-report vt-share

all: place

# TESTS RUN BY CI
# CI places the bank without the timing-driven passes in build/tag_bank/ci, writes its
# slow view there, and synthesizes the top against it for the early constraint check.
CI_BANK := build/$(BANK)/ci
CI_TOP := build/$(TOP)/ci

# Seven steps: the function run of each level, the CI placement, the early run of each level and the
# floorplan check of both levels; make stops at the first that fails.
test: function ci-place early floorplan-check
	@echo "test: 7 passed, 0 failed"

function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/ci/$(TOP)_function
	signoff run signoff/$(BANK).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/ci/$(BANK)_function

ci-place:
	flow/ci_place.sh

ci-top-synth: ci-place
	for corner in SS TT FF; do \
	  LEVEL=$(BANK) BUILD_DIR=$(CURDIR)/$(CI_BANK) CORNER=$$corner openroad -no_splash -exit -threads $(THREADS) \
	    -log $(CI_BANK)/logs/abstract_$$corner.log flow/scripts/abstract.tcl > /dev/null || exit 1; \
	done
	mkdir -p $(CI_TOP)/logs
	make -C $$FLOW_HOME DESIGN_CONFIG=$(CURDIR)/flow/$(TOP)/config.mk NUM_CORES=$(THREADS) \
	  WORK_HOME=$(CURDIR)/$(CI_TOP)/orfs BANK_VIEWS=$(CURDIR)/$(CI_BANK)/views synth > $(CI_TOP)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(CI_TOP)/logs/1_synth.log; exit 1; }
	cp $(CI_TOP)/orfs/results/asap7/$(TOP)/base/1_2_yosys.v $(CI_TOP)/1_synth.v

early: ci-place ci-top-synth
	signoff run signoff/$(BANK).toml --early $(CI_BANK)/4_place.odb -j $(THREADS) --out build/ci/$(BANK)_early
	signoff run signoff/$(TOP).toml --early $(CI_TOP)/1_synth.v -D bank=$(CI_BANK) -j $(THREADS) --out build/ci/$(TOP)_early

# The top is floorplanned, not placed, in CI: its outline, keep-out, macros and pins are checked there.
floorplan-check: ci-place ci-top-synth
	LEVEL=$(BANK) ODB=$(CI_BANK)/4_place.odb openroad -no_splash -exit -threads $(THREADS) \
	  -log $(CI_BANK)/logs/check_floorplan.log scripts/check_floorplan.tcl
	LEVEL=$(TOP) BUILD_DIR=$(CURDIR)/$(CI_TOP) BANK_VIEWS=$(CURDIR)/$(CI_BANK)/views \
	  SYNTH_ODB=$(CURDIR)/$(CI_TOP)/orfs/results/asap7/$(TOP)/base/1_synth.odb \
	  openroad -no_splash -exit -threads $(THREADS) -log $(CI_TOP)/logs/floorplan.log flow/scripts/floorplan.tcl > /dev/null
	LEVEL=$(TOP) STAGE=floorplan ODB=$(CI_TOP)/2_floorplan.odb BANK_VIEWS=$(CURDIR)/$(CI_BANK)/views openroad -no_splash -exit -threads $(THREADS) \
	  -log $(CI_TOP)/logs/check_floorplan.log scripts/check_floorplan.tcl

model:
	$(MAKE) -C formal

# PARTITION
bank: build/$(BANK)/4_place.odb

build/$(BANK)/1_synth.v: $(BANK_RTL) flow/$(BANK)/config.mk constraints/$(BANK).sdc
	STAGE_INPUTS="$^" scripts/stage.sh $(BANK) synth $@ -- bash -c '\
	  $(call ORFS_CLEAN,$(BANK)) && make -C $$FLOW_HOME DESIGN_CONFIG=$(CURDIR)/flow/$(BANK)/config.mk NUM_CORES=$(THREADS) synth && \
	  cp $(call ORFS_RESULTS,$(BANK))/1_2_yosys.v $@'

build/$(BANK)/2_floorplan.odb: build/$(BANK)/1_synth.v $(STAGE_SCRIPTS) flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl \
                               flow/$(BANK)/settings.tcl flow/$(BANK)/floorplan.tcl
	STAGE_INPUTS="$^" scripts/stage.sh $(BANK) floorplan $@ -- env LEVEL=$(BANK) \
	  openroad -no_splash -exit -threads $(THREADS) -log build/$(BANK)/logs/floorplan.log flow/scripts/floorplan.tcl

build/$(BANK)/3_pdn.odb: build/$(BANK)/2_floorplan.odb flow/scripts/pdn.tcl flow/$(BANK)/pdn.tcl
	STAGE_INPUTS="build/$(BANK)/stamps/floorplan.sum $(filter-out %.odb,$^)" scripts/stage.sh $(BANK) pdn $@ -- env LEVEL=$(BANK) \
	  openroad -no_splash -exit -threads $(THREADS) -log build/$(BANK)/logs/pdn.log flow/scripts/pdn.tcl

build/$(BANK)/4_place.odb: build/$(BANK)/3_pdn.odb flow/scripts/place.tcl flow/scripts/scan_stitch.tcl flow/$(BANK)/pins.tcl \
                           constraints/$(BANK)_budget.sdc
	STAGE_INPUTS="build/$(BANK)/stamps/pdn.sum $(filter-out %.odb,$^)" scripts/stage.sh $(BANK) place $@ -- env LEVEL=$(BANK) \
	  openroad -no_splash -exit -threads $(THREADS) -log build/$(BANK)/logs/place.log flow/scripts/place.tcl

build/$(BANK)/5_cts.odb: build/$(BANK)/4_place.odb flow/scripts/cts.tcl flow/scripts/balance_leaves.tcl flow/$(BANK)/route_settings.tcl
	STAGE_INPUTS="build/$(BANK)/stamps/place.sum $(filter-out %.odb,$^)" scripts/stage.sh $(BANK) cts $@ -- env LEVEL=$(BANK) \
	  openroad -no_splash -exit -threads $(THREADS) -log build/$(BANK)/logs/cts.log flow/scripts/cts.tcl

build/$(BANK)/6_route.odb: build/$(BANK)/5_cts.odb flow/scripts/route.tcl flow/$(BANK)/route_settings.tcl
	STAGE_INPUTS="build/$(BANK)/stamps/cts.sum $(filter-out %.odb,$^)" scripts/stage.sh $(BANK) route $@ -- env LEVEL=$(BANK) \
	  openroad -no_splash -exit -threads $(THREADS) -log build/$(BANK)/logs/route.log flow/scripts/route.tcl

# Repair of the last misses on the routed database, with vias in the extraction.
build/$(BANK)/6_eco.odb: build/$(BANK)/6_route.odb flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/eco_attempts.sh
	STAGE_INPUTS="build/$(BANK)/stamps/route.sum $(filter-out %.odb,$^)" scripts/stage.sh $(BANK) eco $@ -- env LEVEL=$(BANK) ECO_EXTRA_NETS=build/$(BANK)/eco_extra_nets.txt \
	  flow/scripts/eco_attempts.sh openroad -no_splash -exit -threads $(THREADS) -log build/$(BANK)/logs/eco.log flow/scripts/eco.tcl

# The final stage takes the routed database (6_route) or the ECO stage's (6_eco), for each level
# apart. The bank's ECO stage mends the last slew and hold misses of its routed database (run P14:
# 20 pins 0.5 to 6.7 ps over the slew limit at FF); its router pass takes as long as a whole
# detailed route. The top's takes its routed database's hold misses at the scan, AXI and request
# inputs (run P16: -14.3 ps at FF) and 12 slew misses to -3.4 ps and 9, and the drive stage below
# the last 9. The bank's ECO stage stalled at 79 router markers after a DRT-1231 retry in run P17
# (M5 straps clear of the SRAM pin edges), so runs P18 to P23 took the threshold stage below. In
# run P24 that stage left -1.2 ps of hold at FF on an input path whose gates were already of the
# slowest flavour, and the routed bank held 17 scan-enable pins 7 to 12 ps over the slew limit,
# which only the ECO stage mends; its reroute reached 0 markers there.
BANK_FINAL_SOURCE ?= 6_eco
TOP_FINAL_SOURCE ?= 6_budget
export BANK_FINAL_SOURCE TOP_FINAL_SOURCE
final_stage = $(if $(filter 6_eco,$(1)),eco,$(if $(filter 6_drive,$(1)),drive,$(if $(filter 6_budget,$(1)),budget,$(if $(filter 6_vt,$(1)),vt,route))))

# The last hold misses of the routed bank, mended by threshold swaps without new wiring (run P18's
# routed bank: -2.0 ps at FF on two scan-shift paths, 29 endpoints under the 6 ps that flat timing
# needs).
build/$(BANK)/6_vt.odb: build/$(BANK)/6_route.odb flow/scripts/eco_vt.tcl
	STAGE_INPUTS="build/$(BANK)/stamps/route.sum $(filter-out %.odb,$^)" scripts/stage.sh $(BANK) vt $@ -- env LEVEL=$(BANK) \
	  openroad -no_splash -exit -threads $(THREADS) -log build/$(BANK)/logs/vt.log flow/scripts/eco_vt.tcl

build/$(BANK)/6_final.odb: build/$(BANK)/$(BANK_FINAL_SOURCE).odb flow/scripts/final.tcl
	STAGE_INPUTS="build/$(BANK)/stamps/$(call final_stage,$(BANK_FINAL_SOURCE)).sum $(filter-out %.odb,$^)" scripts/stage.sh $(BANK) final $@ -- env LEVEL=$(BANK) FINAL_SOURCE=$(BANK_FINAL_SOURCE) \
	  openroad -no_splash -exit -threads $(THREADS) -log build/$(BANK)/logs/final.log flow/scripts/final.tcl

bank-final: build/$(BANK)/6_final.odb

# Each corner's timing view is written in a session of its own, from the routed bank.
views: build/$(BANK)/views/$(BANK).lef

build/$(BANK)/views/$(BANK).lef: build/$(BANK)/6_final.odb flow/scripts/abstract.tcl
	STAGE_INPUTS="build/$(BANK)/stamps/final.sum $(filter-out %.odb,$^)" scripts/stage.sh $(BANK) views $@ -- bash -c '\
	  for corner in SS TT FF; do \
	    LEVEL=$(BANK) CORNER=$$corner ABSTRACT_SOURCE=6_final FINAL_SOURCE=$(BANK_FINAL_SOURCE) openroad -no_splash -exit -threads $(THREADS) \
	      -log build/$(BANK)/logs/abstract_$$corner.log flow/scripts/abstract.tcl || exit 1; \
	  done'

# The top is laid out against the bank's committed hand-off views (handoff/tag_bank, written by
# make handoff-bank and committed by make handoff-commit: LEF, Liberty and the mean clock arrival
# at the bank's registers, a corner each), under the names that the flow reads, so
# that it starts at once and does not wait for the bank's route. The top's final stage stops
# unless the routed bank's views of this build equal them byte for byte; after a change of the bank,
# commit its new views first (make handoff-bank handoff-commit HANDOFF_LEVELS=tag_bank). The copies
# drop the line that make handoff puts at the head of each committed view.
BANK_HANDOFF_VIEWS := handoff/$(BANK)/$(BANK).lef $(foreach c,SS TT FF,handoff/$(BANK)/$(BANK)_$(c).lib handoff/$(BANK)/$(BANK)_$(c).latency)
TOP_BANK_VIEWS := $(CURDIR)/build/$(BANK)/views_committed

build/$(BANK)/views_committed/$(BANK).lef: $(BANK_HANDOFF_VIEWS)
	rm -rf $(@D) && mkdir -p $(@D)
	for pair in $(HANDOFF_CORNERS); do \
	  tail -n +2 handoff/$(BANK)/$(BANK)_$${pair%:*}.lib > $(@D)/$(BANK)_$${pair#*:}.lib; \
	  tail -n +2 handoff/$(BANK)/$(BANK)_$${pair%:*}.latency > $(@D)/$(BANK)_$${pair#*:}.latency; \
	done
	tail -n +2 handoff/$(BANK)/$(BANK).lef > $@

# TOP LEVEL
top: build/$(TOP)/4_place.odb

build/$(TOP)/1_synth.v: $(TOP_RTL) flow/$(TOP)/config.mk constraints/$(TOP).sdc build/$(BANK)/views_committed/$(BANK).lef
	STAGE_INPUTS="$(BANK_HANDOFF_VIEWS) $(filter-out build/%,$^)" scripts/stage.sh $(TOP) synth $@ -- bash -c '\
	  $(call ORFS_CLEAN,$(TOP)) && make -C $$FLOW_HOME DESIGN_CONFIG=$(CURDIR)/flow/$(TOP)/config.mk NUM_CORES=$(THREADS) BANK_VIEWS=$(TOP_BANK_VIEWS) synth && \
	  cp $(call ORFS_RESULTS,$(TOP))/1_2_yosys.v $@'

build/$(TOP)/2_floorplan.odb: build/$(TOP)/1_synth.v $(STAGE_SCRIPTS) flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl \
                              flow/$(TOP)/settings.tcl flow/$(TOP)/floorplan.tcl
	STAGE_INPUTS="build/$(TOP)/stamps/synth.sum $(filter-out build/%,$^)" scripts/stage.sh $(TOP) floorplan $@ -- env LEVEL=$(TOP) \
	  BANK_VIEWS=$(TOP_BANK_VIEWS) openroad -no_splash -exit -threads $(THREADS) -log build/$(TOP)/logs/floorplan.log flow/scripts/floorplan.tcl

build/$(TOP)/3_pdn.odb: build/$(TOP)/2_floorplan.odb flow/scripts/pdn.tcl flow/$(TOP)/pdn.tcl
	STAGE_INPUTS="build/$(TOP)/stamps/floorplan.sum $(filter-out %.odb,$^)" scripts/stage.sh $(TOP) pdn $@ -- env LEVEL=$(TOP) \
	  BANK_VIEWS=$(TOP_BANK_VIEWS) openroad -no_splash -exit -threads $(THREADS) -log build/$(TOP)/logs/pdn.log flow/scripts/pdn.tcl

build/$(TOP)/4_place.odb: build/$(TOP)/3_pdn.odb flow/scripts/place.tcl flow/scripts/scan_stitch.tcl flow/$(TOP)/pins.tcl
	STAGE_INPUTS="build/$(TOP)/stamps/pdn.sum $(filter-out %.odb,$^)" scripts/stage.sh $(TOP) place $@ -- env LEVEL=$(TOP) \
	  BANK_VIEWS=$(TOP_BANK_VIEWS) openroad -no_splash -exit -threads $(THREADS) -log build/$(TOP)/logs/place.log flow/scripts/place.tcl

build/$(TOP)/5_cts.odb: build/$(TOP)/4_place.odb flow/scripts/cts.tcl flow/scripts/balance_leaves.tcl flow/$(TOP)/route_settings.tcl \
                         flow/$(TOP)/clock_tree.tcl
	STAGE_INPUTS="build/$(TOP)/stamps/place.sum $(filter-out build/%,$^)" scripts/stage.sh $(TOP) cts $@ -- env LEVEL=$(TOP) \
	  BANK_VIEWS=$(TOP_BANK_VIEWS) openroad -no_splash -exit -threads $(THREADS) -log build/$(TOP)/logs/cts.log flow/scripts/cts.tcl

build/$(TOP)/6_route.odb: build/$(TOP)/5_cts.odb flow/scripts/route.tcl flow/$(TOP)/route_settings.tcl
	STAGE_INPUTS="build/$(TOP)/stamps/cts.sum $(filter-out %.odb,$^)" scripts/stage.sh $(TOP) route $@ -- env LEVEL=$(TOP) \
	  BANK_VIEWS=$(TOP_BANK_VIEWS) openroad -no_splash -exit -threads $(THREADS) -log build/$(TOP)/logs/route.log flow/scripts/route.tcl

build/$(TOP)/6_eco.odb: build/$(TOP)/6_route.odb flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/eco_attempts.sh
	STAGE_INPUTS="build/$(TOP)/stamps/route.sum $(filter-out %.odb,$^)" scripts/stage.sh $(TOP) eco $@ -- env LEVEL=$(TOP) BANK_VIEWS=$(TOP_BANK_VIEWS) ECO_EXTRA_NETS=build/$(TOP)/eco_extra_nets.txt \
	  flow/scripts/eco_attempts.sh openroad -no_splash -exit -threads $(THREADS) -log build/$(TOP)/logs/eco.log flow/scripts/eco.tcl

# A second repair on the ECO stage's database: stronger drivers for nets whose slew still reads
# over the limit on the routed parasitics (run P16: 9 single-load nets to bank pins after the ECO
# stage, up to 339.1 ps at SS).
build/$(TOP)/6_drive.odb: build/$(TOP)/6_eco.odb flow/scripts/eco_drive.tcl flow/scripts/eco_route.tcl flow/scripts/eco_attempts.sh flow/scripts/budget_ports.tcl \
                           constraints/tag_bank_budget.sdc constraints/tag_bank.sdc constraints/slc_tag_engine.sdc
	STAGE_INPUTS="build/$(TOP)/stamps/eco.sum $(filter-out %.odb,$^)" scripts/stage.sh $(TOP) drive $@ -- env LEVEL=$(TOP) BANK_VIEWS=$(TOP_BANK_VIEWS) ECO_EXTRA_NETS=build/$(TOP)/drive_extra_nets.txt \
	  flow/scripts/eco_attempts.sh openroad -no_splash -exit -threads $(THREADS) -log build/$(TOP)/logs/drive.log flow/scripts/eco_drive.tcl

# The last repair, on the drive stage's database: a buffer halfway along each long wire of the paths
# through bank ports still over, or within 10 ps of, their budget (run P25: rsp_valid at u_bank3,
# 667.3 ps against 660 after the drive stage, 671.4 ps in flat timing).
build/$(TOP)/6_budget.odb: build/$(TOP)/6_drive.odb flow/scripts/eco_budget.tcl flow/scripts/eco_route.tcl flow/scripts/eco_attempts.sh \
                            flow/scripts/budget_ports.tcl constraints/tag_bank_budget.sdc constraints/tag_bank.sdc constraints/slc_tag_engine.sdc
	STAGE_INPUTS="build/$(TOP)/stamps/drive.sum $(filter-out %.odb,$^)" scripts/stage.sh $(TOP) budget $@ -- env LEVEL=$(TOP) BANK_VIEWS=$(TOP_BANK_VIEWS) ECO_EXTRA_NETS=build/$(TOP)/budget_extra_nets.txt \
	  flow/scripts/eco_attempts.sh openroad -no_splash -exit -threads $(THREADS) -log build/$(TOP)/logs/budget.log flow/scripts/eco_budget.tcl

# The top was laid out against the committed bank views; they must be the routed bank's.
build/$(TOP)/6_final.odb: build/$(TOP)/$(TOP_FINAL_SOURCE).odb flow/scripts/final.tcl build/$(BANK)/6_final.odb \
                          build/$(BANK)/views/$(BANK).lef build/$(BANK)/views_committed/$(BANK).lef
	for view in $(BANK).lef $(foreach r,slow typical fast,$(BANK)_$(r).lib $(BANK)_$(r).latency); do \
	  cmp build/$(BANK)/views/$$view build/$(BANK)/views_committed/$$view || { \
	    echo "final: the routed bank's $$view differs from the committed view that the top was laid out against;" \
	         "commit the bank's views (make handoff-bank handoff-commit HANDOFF_LEVELS=$(BANK)) and lay out the top again"; exit 1; }; \
	done
	STAGE_INPUTS="build/$(TOP)/stamps/$(call final_stage,$(TOP_FINAL_SOURCE)).sum build/$(BANK)/stamps/final.sum flow/scripts/final.tcl" \
	  scripts/stage.sh $(TOP) final $@ -- env LEVEL=$(TOP) FINAL_SOURCE=$(TOP_FINAL_SOURCE) BANK_VIEWS=$(TOP_BANK_VIEWS) \
	  openroad -no_splash -exit -threads $(THREADS) -log build/$(TOP)/logs/final.log flow/scripts/final.tcl

place: build/$(BANK)/4_place.odb build/$(TOP)/4_place.odb

# GDS of both levels
final: build/$(BANK)/6_final.odb build/$(TOP)/6_final.odb

# The top's bump pattern, for the static IR analysis: a generated file, committed.
bumps: build/$(TOP)/3_pdn.odb
	{ echo "# Generated by 'make bumps' from the top's power grid (flow/scripts/pdn.tcl). Do not edit."; \
	  echo "[power]"; cat build/$(TOP)/reports/bumps.toml; } > signoff/$(TOP).bumps.toml

# SIGN-OFF
# The hand-off views first, since sign-off's rebuilt check compares them with the committed
# ones; then the sign-off command at each level, the bank first, since the top's levels check
# reads its report; then the project's own checks of what the command does not measure. Every
# step runs, and the target fails if any of them failed.
# RECORD=1 writes the runs' main figures into runs/signoff.csv (sign-off's record check then
# has nothing to compare); RELEASE=1 runs the release bars.
SIGNOFF_FLAGS := $(if $(RECORD),--record) $(if $(RELEASE),--release)
SIGNOFF_OUT := build/signoff$(if $(RELEASE),_release)
signoff: final
	status=0; failed=""; \
	step() { local name=$$1; shift; echo "signoff step: $$name"; "$$@" || { status=1; failed="$$failed $$name"; }; }; \
	step handoff $(MAKE) --no-print-directory handoff; \
	step signoff-$(BANK) signoff run signoff/$(BANK).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(BANK); \
	step signoff-$(TOP) signoff run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP); \
	step own-checks $(MAKE) --no-print-directory own-checks; \
	if (( status )); then echo "make signoff: FAIL:$$failed"; else echo "make signoff: PASS"; fi; \
	exit $$status

# OWN CHECKS
# What the sign-off command does not measure, on the final layouts: the four-state reset
# simulation, the scan shift simulation through every chain, the floorplan targets of the
# routed levels, flat timing with the partition budget table, skew, and the SLVT share and
# utilization. Every check runs, and the target fails if any of them failed.
own-checks: final
	status=0; failed=""; \
	step() { local name=$$1; shift; echo "own check: $$name"; "$$@" || { status=1; failed="$$failed $$name"; }; }; \
	step reset-check scripts/reset_xcheck.sh; \
	step scan-sim-$(BANK) scripts/scan_shift_sim.sh $(BANK) build/$(BANK)/6_final.odb; \
	step scan-sim-$(TOP) scripts/scan_shift_sim.sh $(TOP) build/$(TOP)/6_final.odb; \
	step floorplan-$(BANK) env LEVEL=$(BANK) ODB=build/$(BANK)/6_final.odb openroad -no_splash -exit -threads $(THREADS) \
	  -log build/$(BANK)/logs/check_floorplan_final.log scripts/check_floorplan.tcl; \
	step floorplan-$(TOP) env LEVEL=$(TOP) ODB=build/$(TOP)/6_final.odb openroad -no_splash -exit -threads $(THREADS) \
	  -log build/$(TOP)/logs/check_floorplan_final.log scripts/check_floorplan.tcl; \
	step flat-timing scripts/flat_timing.sh; \
	step budget-table python3 scripts/handover_budget_table.py --flat-dir build/flat_timing --runs "make own-checks" \
	  --out build/flat_timing/budget_table.rst --require-held; \
	step clock-report-$(BANK) env ODB=build/$(BANK)/6_final.odb SPEF=build/$(BANK)/$(BANK_FINAL_SOURCE).spef \
	  openroad -no_splash -exit -threads $(THREADS) scripts/clock_report.tcl; \
	step clock-report-$(TOP) env ODB=build/$(TOP)/6_final.odb SPEF=build/$(TOP)/$(TOP_FINAL_SOURCE).spef \
	  openroad -no_splash -exit -threads $(THREADS) scripts/clock_report.tcl; \
	step vt-share-$(BANK) env ODB=build/$(BANK)/6_final.odb openroad -no_splash -exit scripts/vt_share.tcl; \
	step vt-share-$(TOP) env ODB=build/$(TOP)/6_final.odb openroad -no_splash -exit scripts/vt_share.tcl; \
	if (( status )); then echo "own checks: FAIL:$$failed"; else echo "own checks: PASS"; fi; \
	exit $$status

# The same checks one by one.
scan-sim: final
	scripts/scan_shift_sim.sh $(BANK) build/$(BANK)/6_final.odb
	scripts/scan_shift_sim.sh $(TOP) build/$(TOP)/6_final.odb

reset-check:
	scripts/reset_xcheck.sh

# Flat timing of the routed levels in sta (both modes, SS and FF) with the partition budget table.
flat-timing: final
	scripts/flat_timing.sh

# The hand-over budget table (doc/budget_table.rst), generated from the last flat timing; RUNS names
# the runs behind the layouts, e.g. make budget-table RUNS="run P18, commit ...".
budget-table:
	@test -n "$(RUNS)" || { echo "budget-table: name the runs behind the layouts with RUNS=..."; exit 1; }
	python3 scripts/handover_budget_table.py --flat-dir build/flat_timing --runs "$(RUNS)" --out doc/budget_table.rst

# Clock arrival and skew of each routed level, the top's with each bank placement from flat timing.
clock-report: flat-timing
	ODB=build/$(BANK)/6_final.odb SPEF=build/$(BANK)/$(BANK_FINAL_SOURCE).spef openroad -no_splash -exit -threads $(THREADS) scripts/clock_report.tcl
	ODB=build/$(TOP)/6_final.odb SPEF=build/$(TOP)/$(TOP_FINAL_SOURCE).spef openroad -no_splash -exit -threads $(THREADS) scripts/clock_report.tcl

# SLVT share of cells and utilization of each routed level.
vt-share: final
	ODB=build/$(BANK)/6_final.odb openroad -no_splash -exit scripts/vt_share.tcl
	ODB=build/$(TOP)/6_final.odb openroad -no_splash -exit scripts/vt_share.tcl

clean-build:
	rm -rf build/$(BANK) build/$(TOP) build/ci build/handoff

# HAND-OFF VIEWS
include flow/handoff.mk
