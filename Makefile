FLOW_HOME ?= /opt/orfs/flow
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
BUILD := $(CURDIR)/build
ORFS_WORK := $(BUILD)/orfs
comma := ,

# Yosys would map every flop to DFFHQx4, which has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# ORFS names dependent steps as separate goals, so it runs with -j1 whatever the caller's -j.
# The flow's stages read the wire estimates from LAYER_PARASITICS_FILE, or else from the platform's setRC.tcl; they
# do not read SET_RC_TCL, which the partition's stage commands still name. The partition was built, and signed off,
# on the platform's estimates (clock wires at 51 ohm/um); its commands stay as they were, so that it is not rebuilt.
# The top reads the project's flow/common/set_rc.tcl (clock wires as M5, 19 ohm/um), the layer that its tree is
# routed on: on the platform's figure the top's clock tree was balanced, and its scan chains ordered, on merge
# arrivals up to 80 ps later than the M5 estimate and global routing gave (run r12).
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(ORFS_WORK) NUM_CORES=4 DONT_USE_CELLS='$(DONT_USE)' \
	SET_RC_TCL=$(CURDIR)/flow/common/set_rc.tcl
OPENROAD = openroad -no_init -threads 4 -exit
# The clock tree and routing stages run on 8 threads, and the router's result follows the thread count. The
# partition's run on 10, beside the top's placement on 4.
BACKEND = NUM_CORES=8
PART_BACKEND = NUM_CORES=10

design_files = $(shell flow/common/design_files designs/$(1).json)
results = $(ORFS_WORK)/results/asap7/$(1)/base
logs = $(ORFS_WORK)/logs/asap7/$(1)/base
stamp = $(BUILD)/stamps/$(1)

# CI's sign-off checks of each level, each group in a run of its own so that they run side by side: mutants since the
# bench first passed, coverage since RTL freeze
CI_GROUPS = bench mutants coverage
CI_RUNS = $(foreach level,$(PART) $(TOP),$(addprefix ci-$(level)-,$(CI_GROUPS)))
ci_only = $(if $(filter bench,$(1)),lock$(comma)design$(comma)bench,$(1))

.PHONY: synth-partition floorplan-partition place-partition cts-partition grt-partition route-partition final-partition eco-partition abstract-partition
.PHONY: interface-partition views-partition partition-insertion synth-top floorplan-top place-top cts-top grt-top route-top final-top eco-top abstract-top handoff bump-sources
.PHONY: bench-case merge-gate-case pin-clearance-case reset-sim shift-sim vt-mix utilization flat-timing power-table ir-map ir-map-cases own-checks signoff check-floorplan report-partition report-top model bench early ci rates rates-starvation write-back-turns

# arw_partition
PART := arw_partition
PART_RESULTS = $(call results,$(PART))
PART_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(PART)/config.mk
PART_SETTINGS = flow/$(PART)/config.mk flow/$(PART)/flow.sdc constraints/$(PART).func.sdc flow/common/set_rc.tcl
SCAN_SCRIPTS = scripts/scan/swap_flops.tcl scripts/scan/stitch_chains.tcl
CTS_SCRIPTS = flow/common/cts_detach_srams.tcl flow/common/cts_finish.tcl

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
		$(PART_RESULTS)/2_floorplan.odb $(PART_SETTINGS) $(SCAN_SCRIPTS) -- \
		$(PART_ORFS) do-place
	scripts/check_flow_log $(call logs,$(PART))/3_*.log

cts-partition: place-partition
	scripts/stage $(call stamp,$(PART)/cts) $(PART_RESULTS)/4_cts.odb \
		$(PART_RESULTS)/3_place.odb $(PART_SETTINGS) $(CTS_SCRIPTS) -- \
		$(PART_ORFS) $(PART_BACKEND) do-cts
	scripts/check_flow_log $(call logs,$(PART))/4_*.log

# Global and detailed routing are stages of their own, so that the partition's views at global routing let the top
# be placed while the partition's detailed routing runs.
grt-partition: cts-partition
	scripts/stage $(call stamp,$(PART)/grt) $(PART_RESULTS)/5_1_grt.odb \
		$(PART_RESULTS)/4_cts.odb $(PART_SETTINGS) -- \
		$(PART_ORFS) $(PART_BACKEND) do-5_1_grt
	scripts/check_flow_log $(call logs,$(PART))/5_1_*.log

route-partition: grt-partition
	scripts/stage $(call stamp,$(PART)/route) $(PART_RESULTS)/5_route.odb \
		$(PART_RESULTS)/5_1_grt.odb $(PART_SETTINGS) -- \
		$(PART_ORFS) $(PART_BACKEND) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	scripts/check_flow_log $(call logs,$(PART))/5_*.log

final-partition: route-partition
	scripts/stage $(call stamp,$(PART)/final) $(PART_RESULTS)/6_final.gds \
		$(PART_RESULTS)/5_route.odb $(PART_SETTINGS) -- \
		bash -c "$(PART_ORFS) $(PART_BACKEND) do-finish && $(PART_ORFS) do-gds"
	scripts/check_flow_log $(call logs,$(PART))/6_*.log

# The last violations are fixed on the routed database by a scripted ECO, whose result is the partition's final layout.
PART_FINAL = $(ORFS_WORK)/results/asap7/$(PART)/eco
PART_ECO = $(PART_ORFS) FLOW_VARIANT=eco

# The ECO edits and routes the partition again (eco.tcl), the final report extracts it, hold misses on the extracted
# layout are mended by swapping LVT cells to RVT (eco_vt.tcl), and the final report and GDS are made again.
eco-partition: final-partition
	scripts/stage $(call stamp,$(PART)/eco) $(PART_FINAL)/6_final.gds \
		$(PART_RESULTS)/5_route.odb $(PART_RESULTS)/6_final.spef flow/$(PART)/eco.tcl flow/$(PART)/eco_vt.tcl \
		flow/$(TOP)/eco_nets.tcl flow/$(TOP)/eco_route.sh flow/$(PART)/eco_access.txt $(PART_SETTINGS) -- \
		bash -c "mkdir -p $(PART_FINAL) && cp $(PART_RESULTS)/5_route.odb $(PART_RESULTS)/5_route.sdc $(PART_FINAL)/ && \
		cp $(PART_RESULTS)/6_final.spef $(PART_FINAL)/5_route.spef && \
		ECO_ACCESS_SEED=flow/$(PART)/eco_access.txt \
		flow/$(TOP)/eco_route.sh $(ORFS_WORK)/logs/asap7/$(PART)/eco/6_eco.log $(PART_FINAL) 3 \
			$(PART_ECO) $(PART_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/$(PART)/eco.tcl RUN_LOG_NAME_STEM=6_eco && \
		$(PART_ECO) $(PART_BACKEND) do-6_final.sdc do-6_report && \
		$(PART_ECO) run RUN_SCRIPT=$(CURDIR)/flow/$(PART)/eco_vt.tcl RUN_LOG_NAME_STEM=6_eco_vt && \
		$(PART_ECO) $(PART_BACKEND) do-6_final.sdc do-6_report && $(PART_ECO) do-gds"
	scripts/check_flow_log $(ORFS_WORK)/logs/asap7/$(PART)/eco/6_*.log

# Each timing view is written in a session of its own, since with several corners loaded every view gets the slow clock-to-output.
# The views come from a copy of the final SDC without its driving cells, which write_timing_model would fold into the
# arcs of every input (3 to 4 ps at FF); the top drives those pins with its own cells.
PART_VIEW_SOURCE = $(PART_ECO) ABSTRACT_SOURCE=6_abstract
abstract-partition: eco-partition
	scripts/stage $(call stamp,$(PART)/abstract) $(PART_FINAL)/$(PART)_typ.lib \
		$(PART_FINAL)/6_final.odb $(PART_FINAL)/6_final.gds $(PART_FINAL)/6_final.sdc $(PART_SETTINGS) -- \
		bash -c "cp $(PART_FINAL)/6_final.odb $(PART_FINAL)/6_abstract.odb && \
		cp $(PART_FINAL)/6_final.spef $(PART_FINAL)/6_abstract.spef && \
		sed '/^set_driving_cell /d' $(PART_FINAL)/6_final.sdc > $(PART_FINAL)/6_abstract.sdc && \
		$(PART_VIEW_SOURCE) CORNERS=slow do-generate_abstract && \
		$(PART_VIEW_SOURCE) CORNERS=fast do-generate_abstract && \
		$(PART_VIEW_SOURCE) CORNERS=typ do-generate_abstract"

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
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(TOP)/config.mk LAYER_PARASITICS_FILE=$(CURDIR)/flow/common/set_rc.tcl
TOP_BUILD = $(TOP_ORFS) PARTITION_VIEWS=$(TOP_VIEWS)
TOP_SETTINGS = flow/$(TOP)/config.mk flow/$(TOP)/flow.sdc constraints/$(TOP).func.sdc flow/common/set_rc.tcl

# The top's synthesis reads the partition as a black box, so the views of the placed partition serve and CI needs no routing.
PLACED_VIEWS = $(ORFS_WORK)/results/asap7/$(PART)/placed

interface-partition: place-partition
	scripts/stage $(call stamp,$(PART)/interface) $(PLACED_VIEWS)/$(PART)_slow.lib \
		$(PART_RESULTS)/3_place.odb $(PART_SETTINGS) -- \
		bash -c "mkdir -p $(PLACED_VIEWS) && cp $(PART_RESULTS)/3_place.odb $(PART_RESULTS)/3_place.sdc $(PLACED_VIEWS)/ && \
		$(PART_ORFS) FLOW_VARIANT=placed ABSTRACT_SOURCE=3_place CORNERS=slow do-generate_abstract"

synth-top: interface-partition
	scripts/stage $(call stamp,$(TOP)/synth) $(TOP_RESULTS)/1_2_yosys.v \
		$(call design_files,$(TOP)) designs/$(TOP).json flow/common/synth.tcl $(TOP_SETTINGS) \
		$(PLACED_VIEWS)/$(PART)_slow.lib -- \
		$(TOP_ORFS) PARTITION_VIEWS=$(PLACED_VIEWS) do-yosys-canonicalize do-yosys

# The top's floorplan and placement read the views of the globally routed partition, so that they run while the
# partition's detailed routing and ECO run. Its clock tree and every later stage read the views of the final
# partition, as sign-off times it: a top balanced to earlier views is balanced to another clock latency than the
# partition's own. The two LEFs must be equal, since the placed top keeps the first.
GRT_VIEWS = $(ORFS_WORK)/results/asap7/$(PART)/grt
TOP_VIEWS = $(PART_FINAL)

views-partition: grt-partition
	scripts/stage $(call stamp,$(PART)/views) $(GRT_VIEWS)/$(PART)_typ.lib \
		$(PART_RESULTS)/5_1_grt.odb $(PART_SETTINGS) -- \
		bash -c "mkdir -p $(GRT_VIEWS) && cp $(PART_RESULTS)/5_1_grt.odb $(PART_RESULTS)/5_1_grt.sdc $(GRT_VIEWS)/ && \
		$(PART_ORFS) FLOW_VARIANT=grt ABSTRACT_SOURCE=5_1_grt CORNERS=slow do-generate_abstract && \
		$(PART_ORFS) FLOW_VARIANT=grt ABSTRACT_SOURCE=5_1_grt CORNERS=fast do-generate_abstract && \
		$(PART_ORFS) FLOW_VARIANT=grt ABSTRACT_SOURCE=5_1_grt CORNERS=typ do-generate_abstract"

floorplan-top: synth-top views-partition
	scripts/stage $(call stamp,$(TOP)/floorplan) $(TOP_RESULTS)/2_floorplan.odb \
		$(TOP_RESULTS)/1_2_yosys.v $(TOP_SETTINGS) $(GRT_VIEWS)/$(PART).lef $(GRT_VIEWS)/$(PART)_slow.lib \
		flow/$(TOP)/macros.tcl flow/$(TOP)/bank_edges.tcl flow/$(TOP)/pins.tcl flow/$(TOP)/pdn.tcl flow/$(TOP)/pin_clearance.tcl flow/common/check_macros.tcl \
		flow/common/check_supply.tcl flow/common/check_constraints.tcl -- \
		$(TOP_ORFS) PARTITION_VIEWS=$(GRT_VIEWS) do-1_synth do-floorplan
	scripts/check_flow_log $(call logs,$(TOP))/2_*.log

TOP_PLACE_BUILD = $(TOP_ORFS) PARTITION_VIEWS=$(GRT_VIEWS)
place-top: floorplan-top
	scripts/stage $(call stamp,$(TOP)/place) $(TOP_RESULTS)/3_place.odb \
		$(TOP_RESULTS)/2_floorplan.odb $(TOP_SETTINGS) $(GRT_VIEWS)/$(PART)_fast.lib $(SCAN_SCRIPTS) \
		flow/$(TOP)/global_place.tcl -- \
		bash -c "$(TOP_PLACE_BUILD) do-place && $(TOP_PLACE_BUILD) do-3_6_place_repair_timing && \
		cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb"
	scripts/check_flow_log $(call logs,$(TOP))/3_*.log

# The partition's clock insertion at SS, TT and FF against the slew at its clock pin, from its final layout, for the
# top's clock balance. ASAP7 has one set of extraction rules, so the one SPEF serves every corner.
PART_INSERTION = $(BUILD)/partition_insertion.txt
PART_INSERTION_SPEF = $(BUILD)/partition_insertion/parasitics
partition-insertion: eco-partition
	scripts/stage $(call stamp,$(PART)/insertion) $(PART_INSERTION) \
		$(PART_FINAL)/6_final.v $(PART_FINAL)/6_final.spef scripts/partition_insertion.tcl constraints/$(PART).func.sdc -- \
		bash -c "mkdir -p $(PART_INSERTION_SPEF) && for rc in SS TT FF; do \
		ln -sf $(PART_FINAL)/6_final.spef $(PART_INSERTION_SPEF)/\$$rc.spef; done && \
		INSERTION_NETLIST=$(PART_FINAL)/6_final.v INSERTION_PARASITICS=$(PART_INSERTION_SPEF) INSERTION_OUT=$(PART_INSERTION) \
		sta -no_init -no_splash -exit scripts/partition_insertion.tcl"
	if CASE=tests/cases/partition_insertion_root_unextracted.tcl INSERTION_CORNERS=slow \
		INSERTION_NETLIST=$(PART_FINAL)/6_final.v INSERTION_PARASITICS=$(PART_INSERTION_SPEF) \
		INSERTION_OUT=$(BUILD)/partition_insertion_case/table.txt \
		sta -no_init -no_splash -exit scripts/partition_insertion.tcl > $(BUILD)/partition_insertion_case.log 2>&1; then \
		echo "partition_insertion passed a clock root without parasitics"; exit 1; \
	fi
	grep '^partition_insertion: FAIL' $(BUILD)/partition_insertion_case.log

cts-top: place-top partition-insertion abstract-partition
	diff $(GRT_VIEWS)/$(PART).lef $(TOP_VIEWS)/$(PART).lef
	scripts/stage $(call stamp,$(TOP)/cts) $(TOP_RESULTS)/4_cts.odb \
		$(TOP_RESULTS)/3_place.odb $(TOP_SETTINGS) $(CTS_SCRIPTS) flow/$(TOP)/cts_trunk.tcl flow/$(TOP)/cts_balance.tcl \
		flow/$(TOP)/cts_restitch.tcl $(PART_INSERTION) $(TOP_VIEWS)/$(PART)_slow.lib $(TOP_VIEWS)/$(PART)_fast.lib -- \
		$(TOP_BUILD) $(BACKEND) do-cts
	scripts/check_flow_log $(call logs,$(TOP))/4_*.log

# Global and detailed routing are stages of their own, so that the globally routed top is judged (overflow, timing)
# before detailed routing starts.
grt-top: cts-top
	scripts/stage $(call stamp,$(TOP)/grt) $(TOP_RESULTS)/5_1_grt.odb \
		$(TOP_RESULTS)/4_cts.odb $(TOP_SETTINGS) flow/$(TOP)/grt_layers.tcl flow/$(TOP)/grt_repair.tcl flow/$(TOP)/scan_hold.tcl -- \
		$(TOP_BUILD) $(BACKEND) do-5_1_grt
	scripts/check_flow_log $(call logs,$(TOP))/5_1_*.log

# The top's detailed routing runs on 14 threads, alone on the machine: at 8 its first passes took 22 to 25 minutes
# each and 17 passes three hours (run r12), and it needs about 23 GB (r21's first try was killed out of memory
# beside a CI run). Its violations fell to 34 by the 15th pass and no further in the next
# two, so the router stops after its 24th; what is left goes to an ECO on the routed database.
TOP_ROUTE = NUM_CORES=14 DETAILED_ROUTE_END_ITERATION=24
route-top: grt-top
	scripts/stage $(call stamp,$(TOP)/route) $(TOP_RESULTS)/5_route.odb \
		$(TOP_RESULTS)/5_1_grt.odb $(TOP_SETTINGS) -- \
		$(TOP_BUILD) $(TOP_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	scripts/check_flow_log $(call logs,$(TOP))/5_*.log

final-top: route-top eco-partition
	scripts/stage $(call stamp,$(TOP)/final) $(TOP_RESULTS)/6_final.gds \
		$(TOP_RESULTS)/5_route.odb $(TOP_SETTINGS) $(PART_FINAL)/6_final.gds -- \
		bash -c "$(TOP_BUILD) $(BACKEND) do-finish && $(TOP_BUILD) do-gds"
	scripts/check_flow_log $(call logs,$(TOP))/6_*.log

# One scripted ECO mends the last violations of the top's routed database, on the parasitics that the final report
# extracted, in runs of its own: repair (eco.tcl), the copy of its edits onto the routed database inside global
# routing's incremental bracket (eco_replay.tcl), then detailed routing (eco_route.sh); the final report and GDS are
# then made again in a variant of their own. Its router runs on 12 threads and stops
# after 24 passes. In run r15, without the copy, global routing of the whole netlist after repair made the rerouted
# nets detour (-3,688.9 ps of setup); with it (r17) 10 nets came out over 1.5 times their size.
TOP_FINAL = $(ORFS_WORK)/results/asap7/$(TOP)/eco
TOP_ECO = $(TOP_BUILD) FLOW_VARIANT=eco
ECO_SCRIPTS = $(addprefix flow/$(TOP)/,eco.tcl eco_replay.tcl eco_nets.tcl eco_route.tcl eco_route.sh \
	eco_vt.tcl eco_port_window.tcl scan_hold.tcl grt_layers.tcl)
eco-top: final-top
	scripts/stage $(call stamp,$(TOP)/eco) $(TOP_FINAL)/6_final.gds \
		$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_final.spef \
		$(ORFS_WORK)/reports/asap7/$(TOP)/base/5_route_drc.rpt $(ECO_SCRIPTS) $(TOP_SETTINGS) $(PART_FINAL)/6_final.gds -- \
		bash -c "mkdir -p $(TOP_FINAL) && cp $(TOP_RESULTS)/6_final.odb $(TOP_FINAL)/5_route.odb && \
		cp $(TOP_RESULTS)/6_final.sdc $(TOP_FINAL)/5_route.sdc && \
		cp $(TOP_RESULTS)/6_final.spef $(TOP_FINAL)/5_route.spef && \
		cp $(ORFS_WORK)/reports/asap7/$(TOP)/base/5_route_drc.rpt $(TOP_FINAL)/5_route_drc.rpt && \
		$(TOP_ECO) $(BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/$(TOP)/eco.tcl RUN_LOG_NAME_STEM=6_eco && \
		$(TOP_ECO) $(BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/$(TOP)/eco_replay.tcl RUN_LOG_NAME_STEM=6_eco_replay && \
		flow/$(TOP)/eco_route.sh $(ORFS_WORK)/logs/asap7/$(TOP)/eco/6_eco_route.log $(TOP_FINAL) 3 \
			$(TOP_ECO) NUM_CORES=12 ECO_ROUTE_END_ITERATION=24 run RUN_SCRIPT=$(CURDIR)/flow/$(TOP)/eco_route.tcl \
			RUN_LOG_NAME_STEM=6_eco_route && \
		$(TOP_ECO) $(BACKEND) do-6_final.sdc do-6_report && \
		$(TOP_ECO) $(BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/$(TOP)/eco_vt.tcl RUN_LOG_NAME_STEM=6_eco_vt && \
		$(TOP_ECO) $(BACKEND) do-6_final.sdc do-6_report && $(TOP_ECO) do-gds"
	scripts/check_flow_log $(ORFS_WORK)/logs/asap7/$(TOP)/eco/6_*.log

abstract-top: eco-top
	scripts/stage $(call stamp,$(TOP)/abstract) $(TOP_FINAL)/$(TOP)_typ.lib \
		$(TOP_FINAL)/6_final.odb $(TOP_FINAL)/6_final.gds $(TOP_SETTINGS) -- \
		bash -c "$(TOP_ECO) CORNERS=slow do-generate_abstract && \
		$(TOP_ECO) CORNERS=fast do-generate_abstract && \
		$(TOP_ECO) CORNERS=typ do-generate_abstract"

# views for chip integration
HANDOFF := $(BUILD)/handoff
handoff: abstract-partition abstract-top
	scripts/handoff.sh $(PART) $(PART_FINAL) $(HANDOFF)/$(PART)
	scripts/handoff.sh $(TOP) $(TOP_FINAL) $(HANDOFF)/$(TOP)

# The north pins' clearance from the straps fails on a strap that spans every pin.
pin-clearance-case: floorplan-top
	if PROJECT_DIR=$(CURDIR) $(OPENROAD) <(printf 'read_db %s\nsource %s\nsource %s\n' $(TOP_RESULTS)/2_floorplan.odb \
		tests/cases/pin_clearance_strap_span.tcl flow/$(TOP)/pin_clearance.tcl) > $(BUILD)/pin_clearance_case.log 2>&1; then \
		echo "pin_clearance passed a strap over every north pin"; exit 1; \
	fi
	grep 'pin_clearance: no free track' $(BUILD)/pin_clearance_case.log

bump-sources: floorplan-top
	TOP_ODB=$(TOP_RESULTS)/2_floorplan.odb $(OPENROAD) scripts/bump_sources.tcl

# checks
reset-sim:
	scripts/reset_sim.sh
	if scripts/reset_sim.sh tests/cases/reset_unknown.sed > $(BUILD)/reset_unknown.log 2>&1; then \
		echo "reset_sim passed an RTL with a control register left without reset"; exit 1; \
	fi
	grep '^reset_sim: FAIL top s_axi_bvalid unknown' $(BUILD)/reset_unknown.log

# scan shift through every chain of the final layouts, and once through a chain that skips a flop
SCAN_STAGE ?= 6_final
# each level's final database is its ECO's
SCAN_PART_VARIANT ?= eco
SCAN_TOP_VARIANT ?= eco
shift-sim:
	SCAN_STAGE=$(SCAN_STAGE) SCAN_PART_VARIANT=$(SCAN_PART_VARIANT) scripts/scan/shift_sim.sh $(PART)
	SCAN_STAGE=$(SCAN_STAGE) SCAN_PART_VARIANT=$(SCAN_PART_VARIANT) SCAN_TOP_VARIANT=$(SCAN_TOP_VARIANT) scripts/scan/shift_sim.sh $(TOP)
	if SCAN_STAGE=$(SCAN_STAGE) SCAN_PART_VARIANT=$(SCAN_PART_VARIANT) scripts/scan/shift_sim.sh $(PART) tests/cases/scan_chain_bypass.tcl \
		> $(BUILD)/scan_chain_bypass.log 2>&1; then \
		echo "shift_sim passed a chain that skips a flop"; exit 1; \
	fi
	grep '^SCAN SHIFT FAIL' $(BUILD)/scan_chain_bypass.log

# the project's own checks on the final layouts of both levels, each also run once on a bad input that must fail
vt-mix:
	$(OPENROAD) scripts/vt_mix.tcl
	if CASE=tests/cases/vt_mix_slvt_swap.tcl $(OPENROAD) scripts/vt_mix.tcl > $(BUILD)/vt_mix_slvt_swap.log 2>&1; then \
		echo "vt_mix passed a partition swapped to SLVT"; exit 1; \
	fi
	grep '^vt_mix: FAIL' $(BUILD)/vt_mix_slvt_swap.log

utilization:
	$(OPENROAD) scripts/utilization.tcl
	if CASE=tests/cases/utilization_unplaced.tcl $(OPENROAD) scripts/utilization.tcl > $(BUILD)/utilization_unplaced.log 2>&1; then \
		echo "utilization passed an unplaced cell"; exit 1; \
	fi
	grep '^utilization: FAIL' $(BUILD)/utilization_unplaced.log

flat-timing:
	scripts/flat_timing.sh
	if FLAT_OUT=$(BUILD)/flat/cases/spef FLAT_MODES=func FLAT_CORNERS=slow FLAT_LEVELS=0 \
		scripts/flat_timing.sh tests/cases/flat_spef_copy_missing.tcl > $(BUILD)/flat_spef_copy_missing.log 2>&1; then \
		echo "flat_timing passed with one partition copy's parasitics left out"; exit 1; \
	fi
	grep '^flat_timing: FAIL' $(BUILD)/flat_spef_copy_missing.log

power-table:
	scripts/power_table.sh
	if scripts/power_table.sh --reuse --case tests/cases/power_no_clock_gates.awk idle line_rate \
		> $(BUILD)/power_no_clock_gates.log 2>&1; then \
		echo "power_table passed an activity file without the clock gates"; exit 1; \
	fi
	grep '^power_table: FAIL' $(BUILD)/power_no_clock_gates.log

# Power-virus IR map of each level: sign-off's power and ir checks on the virus run of the bench, then the drop of
# each rail at 1.25 times that power against the specification's 3%, at the typical corner's 0.7 V. The sign-off run
# may fail its own ir limit, which is set at the workload's power; the map then reads the voltage files it left,
# and fails where they are missing. The top's run counts each partition copy at the partition's own virus power,
# where sign-off would take its workload power, and the design's figure of each rail adds the partition's own drop
# to the top's drop at the copies' pins.
IR_FACTOR = 1.25
IR_LIMIT_PCT = 3
IR_SUPPLY_V = 0.7
IR_VIRUS = $(BUILD)/signoff/virus
ir-map-$(PART):
	signoff run signoff/$(PART).toml --only power,ir -D workload=+test=virus --out $(IR_VIRUS)/$(PART) || true
	mkdir -p $(BUILD)/ir_map
	python3 scripts/ir_map.py $(IR_VIRUS)/$(PART)/ir $(IR_SUPPLY_V) $(IR_FACTOR) $(IR_LIMIT_PCT) $(BUILD)/ir_map/$(PART)

ir-map-$(TOP): ir-map-$(PART)
	partition_mw=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
		$(IR_VIRUS)/$(PART)/report.json) && \
	printf 'include = "signoff/%s.toml"\nname = "%s"\n[power]\nmacro_mw.%s = %s\n' \
		$(TOP) $(TOP) $(PART) $$partition_mw > $(IR_VIRUS)/$(TOP).toml
	signoff run $(IR_VIRUS)/$(TOP).toml --only power,ir -D workload=+test=virus --out $(IR_VIRUS)/$(TOP) || true
	python3 scripts/ir_map.py $(IR_VIRUS)/$(TOP)/ir $(IR_SUPPLY_V) $(IR_FACTOR) $(IR_LIMIT_PCT) $(BUILD)/ir_map/$(TOP)
	python3 scripts/ir_design.py $(IR_VIRUS)/$(TOP)/ir $(IR_VIRUS)/$(PART)/ir u_part $(IR_SUPPLY_V) $(IR_FACTOR) \
		$(IR_LIMIT_PCT) $(BUILD)/ir_map/design.txt

ir-map-cases:
	mkdir -p $(BUILD)/ir_map
	python3 scripts/ir_map.py tests/cases/ir_within_limit $(IR_SUPPLY_V) $(IR_FACTOR) $(IR_LIMIT_PCT) $(BUILD)/ir_map/within_limit
	for case in over_limit unparsed; do \
		if python3 scripts/ir_map.py tests/cases/ir_$$case $(IR_SUPPLY_V) $(IR_FACTOR) $(IR_LIMIT_PCT) $(BUILD)/ir_map/$$case \
			> $(BUILD)/ir_map/$$case.log 2>&1; then echo "ir_map passed the case $$case"; exit 1; fi; \
		grep '^ir_map: FAIL' $(BUILD)/ir_map/$$case.log; \
	done
	python3 scripts/ir_design.py tests/cases/ir_design_within/top tests/cases/ir_design_within/partition u_part \
		$(IR_SUPPLY_V) $(IR_FACTOR) $(IR_LIMIT_PCT) $(BUILD)/ir_map/design_within.txt
	if python3 scripts/ir_design.py tests/cases/ir_design_sum_over/top tests/cases/ir_design_sum_over/partition u_part \
		$(IR_SUPPLY_V) $(IR_FACTOR) $(IR_LIMIT_PCT) $(BUILD)/ir_map/design_sum_over.txt > $(BUILD)/ir_map/design_sum_over.log 2>&1; then \
		echo "ir_design passed a partition whose drop and the top's add up over the limit"; exit 1; \
	fi
	grep '^ir_design: FAIL' $(BUILD)/ir_map/design_sum_over.log

ir-map: ir-map-cases ir-map-$(PART) ir-map-$(TOP)

own-checks: reset-sim shift-sim vt-mix utilization flat-timing power-table ir-map

# Sign-off of both levels from a clean checkout, then the project's own checks. It takes hours.
signoff: abstract-partition eco-top
	status=0; \
	signoff run signoff/$(PART).toml || status=1; \
	signoff run signoff/$(TOP).toml || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

model:
	$(MAKE) -C model/protocol

bench:
	signoff run signoff/$(TOP).toml --only design,bench --out $(BUILD)/signoff/bench

early: place-partition synth-top
	signoff run signoff/$(PART).toml --early $(PART_RESULTS)/3_place.odb --out $(BUILD)/signoff/early/$(PART)
	signoff run signoff/$(TOP).toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(BUILD)/signoff/early/$(TOP)

# checks per kcycle of nine SAs of one association bank, at the delivered and the largest PENDING_ENTRIES
rates:
	BUILD_DIR=$(BUILD)/unit/rates tests/unit/rates/run.sh 12
	BUILD_DIR=$(BUILD)/unit/rates tests/unit/rates/run.sh 20

# credits of one stripe coming back one at a time while three groups keep it busy: no head descriptor may wait at its
# port for 2,000 cycles
rates-starvation:
	PROGRAMS="twelve:360,case1,case2,twelve:360,case3,case4" BUILD_DIR=$(BUILD)/unit/rates tests/unit/rates/run.sh 12

# A listed miss: the write buffer's write-back pick passes over a word that the read bank holds back, so that one
# word can be passed by the same other word without bound. The target fails until the partition's pick is mended.
write-back-turns:
	BUILD_DIR=$(BUILD)/unit/write_back tests/unit/write_back/run.sh

# The bench's SA index case fails on a front end that holds bit 5 of the SA field, and the power virus on a stimulus
# that leaves out an ICV lane.
BENCH_CASE = $(BUILD)/bench_case
bench-case:
	rm -rf $(BENCH_CASE) && mkdir -p $(BENCH_CASE)
	cp -r rtl model tb $(BENCH_CASE)/
	sed -i -f tests/cases/front_end_sa_bit_hold.sed $(BENCH_CASE)/rtl/arw_front_end.sv
	! grep -q 'out_sa <= in_desc\[32 +: SA_BITS\];' $(BENCH_CASE)/rtl/arw_front_end.sv
	if (cd $(BENCH_CASE) && BUILD=$(BENCH_CASE)/build tb/run.sh inference) > $(BENCH_CASE)/inference.log 2>&1; then \
		echo "the bench passed a front end that holds an SA index bit"; exit 1; \
	fi
	grep 'sa_index_bits_per_group' $(BENCH_CASE)/inference.log | grep -i fail
	rm -rf $(BENCH_CASE)/write_back && mkdir -p $(BENCH_CASE)/write_back
	cp -r rtl model tb $(BENCH_CASE)/write_back/
	sed -i -f tests/cases/merge_write_back_holds_read.sed $(BENCH_CASE)/write_back/rtl/arw_merge.sv
	! grep -q 'write_stay = alloc_state == ALLOC_WRITE && !mb_gnt;' $(BENCH_CASE)/write_back/rtl/arw_merge.sv
	if (cd $(BENCH_CASE)/write_back && BUILD=$(BENCH_CASE)/write_back/build tb/run.sh idle) > $(BENCH_CASE)/write_back/idle.log 2>&1; then \
		echo "the bench passed a merge that answers an SA read with the written-back entry"; exit 1; \
	fi
	grep 'sa_read_behind_write_back' $(BENCH_CASE)/write_back/idle.log | grep -i fail
	rm -rf $(BENCH_CASE)/virus && mkdir -p $(BENCH_CASE)/virus
	cp -r rtl model tb $(BENCH_CASE)/virus/
	sed -i -f tests/cases/virus_icv_lane_skipped.sed $(BENCH_CASE)/virus/tb/arw_tb.sv
	! grep -q 'item.icv_lane = j % 4;' $(BENCH_CASE)/virus/tb/arw_tb.sv
	if (cd $(BENCH_CASE)/virus && BUILD=$(BENCH_CASE)/virus/build tb/run.sh virus) > $(BENCH_CASE)/virus/virus.log 2>&1; then \
		echo "the bench passed a power virus that returns no ICV result on lane 3"; exit 1; \
	fi
	grep 'BENCH FAIL.*ICV lane 3 into partition' $(BENCH_CASE)/virus/build/virus.log

# The top's assertion on the merge gate fails on an RTL whose merge gate misses the partitions' busy.
MERGE_GATE_CASE = $(BUILD)/merge_gate_case
merge-gate-case:
	rm -rf $(MERGE_GATE_CASE) && mkdir -p $(MERGE_GATE_CASE)
	cp -r rtl model tb designs signoff constraints $(MERGE_GATE_CASE)/
	sed -i -f tests/cases/merge_gate_commit_unannounced.sed $(MERGE_GATE_CASE)/rtl/mouhoun_arw.sv
	! grep -q 'merge_busy | (|part_busy)' $(MERGE_GATE_CASE)/rtl/mouhoun_arw.sv
	if (cd $(MERGE_GATE_CASE) && signoff run signoff/$(TOP).toml --only bench --out $(MERGE_GATE_CASE)/out) \
		> $(MERGE_GATE_CASE).log 2>&1; then \
		echo "the bench passed a merge gate that misses the partitions' commits"; exit 1; \
	fi
	grep -q 'mouhoun_arw.sv:[0-9]*: Assertion failed' $(MERGE_GATE_CASE).log

# the sign-off checks run beside the flow, to keep CI near 20 minutes
ci:
	$(MAKE) -j9 $(CI_RUNS) check-floorplan reset-sim bench-case
	$(MAKE) early

.PHONY: $(CI_RUNS)
$(CI_RUNS): ci-%:
	signoff run signoff/$(firstword $(subst -, ,$*)).toml --only $(call ci_only,$(lastword $(subst -, ,$*))) \
		--out $(BUILD)/ci/$*

report-partition: place-partition
	$(PART_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_placement.tcl RUN_LOG_NAME_STEM=3_report_placement

report-top: place-top
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_placement.tcl RUN_LOG_NAME_STEM=3_report_placement
