FLOW_HOME ?= /opt/orfs/flow
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
BUILD := $(CURDIR)/build
ORFS_WORK := $(BUILD)/orfs
comma := ,

# Yosys would map every flop to DFFHQx4, which has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# ORFS names dependent steps as separate goals, so it runs with -j1 whatever the caller's -j.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(ORFS_WORK) NUM_CORES=4 DONT_USE_CELLS='$(DONT_USE)'
OPENROAD = openroad -no_init -threads 4 -exit

design_files = $(shell flow/common/design_files designs/$(1).json)
results = $(ORFS_WORK)/results/asap7/$(1)/base
logs = $(ORFS_WORK)/logs/asap7/$(1)/base
stamp = $(BUILD)/stamps/$(1)

# mutants join the CI checks once the bench passes
CI_MUTANTS ?= 1
CI_CHECKS = lock,design,bench$(if $(filter 1,$(CI_MUTANTS)),$(comma)mutants)

.PHONY: synth-partition floorplan-partition place-partition abstract-partition
.PHONY: synth-top floorplan-top place-top bump-sources
.PHONY: check-floorplan report-partition report-top model bench early ci ci-arw_partition ci-mouhoun_arw

# arw_partition
PART := arw_partition
PART_RESULTS = $(call results,$(PART))
PART_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(PART)/config.mk
PART_SETTINGS = flow/$(PART)/config.mk flow/$(PART)/flow.sdc constraints/$(PART).func.sdc

synth-partition:
	scripts/stage $(call stamp,$(PART)/synth) $(PART_RESULTS)/1_synth.odb \
		$(call design_files,$(PART)) designs/$(PART).json flow/common/synth.tcl $(PART_SETTINGS) -- \
		$(PART_ORFS) do-yosys-canonicalize do-yosys do-1_synth

floorplan-partition: synth-partition
	scripts/stage $(call stamp,$(PART)/floorplan) $(PART_RESULTS)/2_floorplan.odb \
		$(PART_RESULTS)/1_synth.odb $(PART_SETTINGS) flow/$(PART)/macros.tcl flow/$(PART)/pins.tcl \
		flow/$(PART)/pdn.tcl flow/common/check_macros.tcl flow/common/check_supply.tcl flow/common/check_constraints.tcl -- \
		$(PART_ORFS) do-floorplan
	scripts/check_flow_log $(call logs,$(PART))/2_*.log

place-partition: floorplan-partition
	scripts/stage $(call stamp,$(PART)/place) $(PART_RESULTS)/3_place.odb \
		$(PART_RESULTS)/2_floorplan.odb $(PART_SETTINGS) -- \
		$(PART_ORFS) do-place
	scripts/check_flow_log $(call logs,$(PART))/3_*.log

# Each timing view is written in a session of its own, since with several corners loaded every view gets the slow clock-to-output.
abstract-partition: place-partition
	scripts/stage $(call stamp,$(PART)/abstract) $(PART_RESULTS)/$(PART)_typ.lib \
		$(PART_RESULTS)/3_place.odb $(PART_SETTINGS) -- \
		bash -c "$(PART_ORFS) ABSTRACT_SOURCE=3_place CORNERS=slow do-generate_abstract && \
		$(PART_ORFS) ABSTRACT_SOURCE=3_place CORNERS=fast do-generate_abstract && \
		$(PART_ORFS) ABSTRACT_SOURCE=3_place CORNERS=typ do-generate_abstract"

check-floorplan: place-partition
	PARTITION_ODB=$(PART_RESULTS)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl
	if CASE=tests/cases/floorplan_damaged.tcl PARTITION_ODB=$(PART_RESULTS)/3_place.odb \
		$(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/floorplan_damaged.log 2>&1; then \
		echo "check_floorplan passed a damaged floorplan"; exit 1; \
	fi
	grep -E '^FAIL +(pins|orientation|keep-out) ' $(BUILD)/floorplan_damaged.log

# mouhoun_arw
TOP := mouhoun_arw
TOP_RESULTS = $(call results,$(TOP))
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(TOP)/config.mk
TOP_SETTINGS = flow/$(TOP)/config.mk flow/$(TOP)/flow.sdc constraints/$(TOP).func.sdc

synth-top: abstract-partition
	scripts/stage $(call stamp,$(TOP)/synth) $(TOP_RESULTS)/1_synth.odb \
		$(call design_files,$(TOP)) designs/$(TOP).json flow/common/synth.tcl $(TOP_SETTINGS) \
		$(PART_RESULTS)/$(PART)_slow.lib -- \
		$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

floorplan-top: synth-top
	scripts/stage $(call stamp,$(TOP)/floorplan) $(TOP_RESULTS)/2_floorplan.odb \
		$(TOP_RESULTS)/1_synth.odb $(TOP_SETTINGS) $(PART_RESULTS)/$(PART).lef flow/$(TOP)/macros.tcl \
		flow/$(TOP)/pins.tcl flow/$(TOP)/pdn.tcl flow/common/check_macros.tcl flow/common/check_supply.tcl \
		flow/common/check_constraints.tcl -- \
		$(TOP_ORFS) do-floorplan
	scripts/check_flow_log $(call logs,$(TOP))/2_*.log

place-top: floorplan-top
	scripts/stage $(call stamp,$(TOP)/place) $(TOP_RESULTS)/3_place.odb \
		$(TOP_RESULTS)/2_floorplan.odb $(TOP_SETTINGS) $(PART_RESULTS)/$(PART)_fast.lib -- \
		bash -c "$(TOP_ORFS) do-place && $(TOP_ORFS) do-3_6_place_repair_timing && \
		cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb"
	scripts/check_flow_log $(call logs,$(TOP))/3_*.log

bump-sources: floorplan-top
	TOP_ODB=$(TOP_RESULTS)/2_floorplan.odb $(OPENROAD) scripts/bump_sources.tcl

# checks
model:
	$(MAKE) -C model/protocol

bench:
	signoff run signoff/$(TOP).toml --only design,bench --out $(BUILD)/signoff/bench

early: place-partition synth-top
	signoff run signoff/$(PART).toml --early $(PART_RESULTS)/3_place.odb --out $(BUILD)/signoff/early/$(PART)
	signoff run signoff/$(TOP).toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(BUILD)/signoff/early/$(TOP)

# the bench runs beside the flow, to keep CI near 20 minutes
ci:
	$(MAKE) -j3 ci-$(PART) ci-$(TOP) check-floorplan
	$(MAKE) early

ci-$(PART) ci-$(TOP): ci-%:
	signoff run signoff/$*.toml --only $(CI_CHECKS) --out $(BUILD)/ci/$*

report-partition: place-partition
	$(PART_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_placement.tcl RUN_LOG_NAME_STEM=3_report_placement

report-top: place-top
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_placement.tcl RUN_LOG_NAME_STEM=3_report_placement
