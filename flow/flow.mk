# SETTINGS
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
NUM_BANKS ?= 2
FLOW_VARIANT ?= banks$(NUM_BANKS)
FLOW_DIR ?= build/flow
TECH_DIR = build/tech/asap7
OPENROAD ?= openroad

ORFS_WORK = $(CURDIR)/build/flow/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/rtg/$(FLOW_VARIANT)
SYNTH_NETLIST = $(ORFS_RESULTS)/1_2_yosys.v
PLACED_ODB = $(FLOW_DIR)/5_2_detail_place.odb

# DFFHQx4 has no scan twin, so it is barred here; the platform overwrites a value set in config.mk.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS_MAKE = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ORFS_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_BANKS=$(NUM_BANKS) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

STAGE_ENV = PLATFORM_DIR=$(CURDIR)/$(TECH_DIR) FLOW_DIR=$(FLOW_DIR) SYNTH_NETLIST=$(SYNTH_NETLIST)

# CONTENT STAMPS
# A stage depends on a stamp of each script it reads, rewritten only when the
# script's content changes. A new checkout over a kept build folder then reruns
# only the stages whose scripts changed, whatever the files' dates.
STAMP_DIR = build/stamps
stamp = $(patsubst %,$(STAMP_DIR)/%.sha,$(1))

$(STAMP_DIR)/%.sha: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@

.PHONY: FORCE
FORCE:

define run_stage
	mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(STAGE_ENV) $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) \
		-log $(FLOW_DIR)/logs/$(1).log flow/$(1).tcl
endef

.PHONY: tech synth synth-count floorplan pdn scan place timing-place floorplan-check \
	flow-place floorplan-check-fault detail-route-stacks-fault stitch cts global-route route eco final gds reports-final clean-flow

# TECHNOLOGY
tech: $(TECH_DIR)/lef/asap7_tech_m7.lef

$(TECH_DIR)/lef/asap7_tech_m7.lef: $(call stamp,scripts/tech_setup.py)
	FLOW_HOME=$(FLOW_HOME) python3 scripts/tech_setup.py --out build/tech

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(TECH_DIR)/lef/asap7_tech_m7.lef \
		$(call stamp,flow/config.mk flow/synth_canonicalize.tcl flow/rtg_func.sdc $(wildcard rtl/*.sv))
	$(ORFS_MAKE) synth
	python3 scripts/count_cells.py $(ORFS_WORK)/reports/asap7/rtg/$(FLOW_VARIANT)/synth_stat.txt \
		| tee $(ORFS_WORK)/reports/asap7/rtg/$(FLOW_VARIANT)/cell_count.txt

synth-count:
	$(MAKE) -f flow/flow.mk synth NUM_BANKS=4
	$(MAKE) -f flow/flow.mk synth NUM_BANKS=2

# LAYOUT STAGES
# ORFS stops at synthesis. Each later stage reads the previous stage's database and
# writes its own, so any stage can be run again alone.
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
scan: $(FLOW_DIR)/4_scan.odb
place: $(FLOW_DIR)/5_2_detail_place.odb

$(FLOW_DIR)/2_floorplan.odb: $(SYNTH_NETLIST) \
		$(call stamp,flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/bumps.tcl flow/setup.tcl)
	$(call run_stage,floorplan)

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/2_floorplan.odb $(call stamp,flow/pdn.tcl flow/bumps.tcl)
	$(call run_stage,pdn)

$(FLOW_DIR)/4_scan.odb: $(FLOW_DIR)/3_pdn.odb $(call stamp,flow/scan.tcl)
	$(call run_stage,scan)

$(FLOW_DIR)/5_1_global_place.odb: $(FLOW_DIR)/4_scan.odb $(call stamp,flow/global_place.tcl)
	$(call run_stage,global_place)

$(FLOW_DIR)/5_2_detail_place.odb: $(FLOW_DIR)/5_1_global_place.odb $(call stamp,flow/detail_place.tcl)
	$(call run_stage,detail_place)

timing-place: $(FLOW_DIR)/5_2_detail_place.odb
	$(call run_stage,report_timing)

stitch: $(FLOW_DIR)/5_3_scan_stitch.odb
cts: $(FLOW_DIR)/6_3_cts_repair.odb
global-route: $(FLOW_DIR)/7_1_global_route.odb
route: $(FLOW_DIR)/7_2_detail_route.odb
eco: $(FLOW_DIR)/7_3_eco.odb
final: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds

$(FLOW_DIR)/5_3_scan_stitch.odb: $(FLOW_DIR)/5_2_detail_place.odb $(call stamp,flow/scan_stitch.tcl)
	$(call run_stage,scan_stitch)

$(FLOW_DIR)/6_1_clock_tree.odb: $(FLOW_DIR)/5_3_scan_stitch.odb $(call stamp,flow/cts.tcl flow/cts_far_sinks.tcl)
	$(call run_stage,cts)

$(FLOW_DIR)/6_2_cts_setup.odb: $(FLOW_DIR)/6_1_clock_tree.odb $(call stamp,flow/cts_setup.tcl)
	$(call run_stage,cts_setup)

$(FLOW_DIR)/6_3_cts_repair.odb: $(FLOW_DIR)/6_2_cts_setup.odb $(call stamp,flow/cts_repair.tcl)
	$(call run_stage,cts_repair)

$(FLOW_DIR)/7_1_global_route.odb: $(FLOW_DIR)/6_3_cts_repair.odb $(call stamp,flow/global_route.tcl flow/grid_end_caps.tcl flow/scheduler_mask_clocks.tcl)
	$(call run_stage,global_route)

$(FLOW_DIR)/7_2_detail_route.odb: $(FLOW_DIR)/7_1_global_route.odb \
		$(call stamp,flow/detail_route.tcl flow/detail_route_stacks.tcl)
	$(call run_stage,detail_route)
	$(call run_stage,detail_route_stacks)

# The stack check must fail on the routed database from before the removal. With
# no stack removed, there is neither a check nor a bad input, and the case says so.
detail-route-stacks-fault: $(FLOW_DIR)/7_2_detail_route.odb
	if [ -s $(FLOW_DIR)/reports/detail_route_stacks.txt ]; then \
		! CHECK_DATABASE=$(FLOW_DIR)/7_2_routed.odb $(STAGE_ENV) $(OPENROAD) -no_init -no_splash -exit \
			-threads $(NUM_CORES) flow/detail_route_stacks.tcl > $(FLOW_DIR)/reports/detail_route_stacks_fault.txt 2>&1 \
		&& grep -q "the check shows" $(FLOW_DIR)/reports/detail_route_stacks_fault.txt; \
	else \
		echo "SKIPPED detail route stacks: no stack removed in this run"; \
	fi

# The ECO session chooses threshold swaps; a second session makes them on the
# routed database.
$(FLOW_DIR)/eco_swaps.txt: $(FLOW_DIR)/7_2_detail_route.odb $(call stamp,flow/eco.tcl)
	$(call run_stage,eco)

$(FLOW_DIR)/7_3_eco.odb: $(FLOW_DIR)/eco_swaps.txt $(call stamp,flow/eco_apply.tcl)
	$(call run_stage,eco_apply)

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/7_3_eco.odb $(call stamp,flow/final.tcl)
	$(call run_stage,final)

# FINAL REPORTS
# One session for each mode and corner: timing, clock trees and clock-path slew.
FINAL_REPORTS = $(foreach mode,func shift,$(foreach corner,ss tt ff,$(FLOW_DIR)/reports/final_$(mode)_$(corner).txt))

reports-final: $(FINAL_REPORTS)

$(FLOW_DIR)/reports/final_%.txt: $(FLOW_DIR)/6_final.odb $(call stamp,flow/report_final.tcl)
	REPORT_MODE=$(word 1,$(subst _, ,$*)) REPORT_CORNER=$(shell echo $(word 2,$(subst _, ,$*)) | tr a-z A-Z) \
		$(STAGE_ENV) $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) \
		-log $(FLOW_DIR)/logs/report_final_$*.log flow/report_final.tcl

# GDS
# KLayout reads the DEF with the M1 to M7 technology LEF and the cell LEFs, and merges
# the cells' GDS. The register file macros have no GDS and stay empty cells, which
# GDS_ALLOW_EMPTY lets through.
PLATFORM_HOME = $(FLOW_HOME)/platforms/asap7
CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_HOME)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_HOME)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_DIR)/klayout.lyt: $(TECH_DIR)/lef/asap7_tech_m7.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM_HOME)/KLayout/asap7.lyt --output $@ \
		--lef-files $(CURDIR)/$(TECH_DIR)/lef/asap7_tech_m7.lef $(CELL_LEFS) \
		$(PLATFORM_HOME)/lef/fakeregfile_128x64.lef \
		--reference-dir $(CURDIR)/$(FLOW_DIR)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeregfile_128x64' klayout -zz -rd design_name=rtg \
		-rd in_def=$(CURDIR)/$(FLOW_DIR)/6_final.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
		-rd out_file=$(CURDIR)/$@ -rd tech_file=$(CURDIR)/$(FLOW_DIR)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_DIR)/logs/gds.log
	! grep -q "^\[ERROR\]" $(FLOW_DIR)/logs/gds.log

# CHECKS
CHECK_ODB ?= $(PLACED_ODB)

floorplan-check: $(CHECK_ODB)
	CHECK_DATABASE=$(CHECK_ODB) $(OPENROAD) -no_init -no_splash -exit \
		scripts/check_floorplan.tcl | tee $(FLOW_DIR)/reports/check_floorplan.txt
	grep -q "^CHECK FLOORPLAN PASS" $(FLOW_DIR)/reports/check_floorplan.txt

# The floorplan check must fail on a database with one macro moved out of its row,
# on one with every RVT cell swapped to SLVT, on one with a signal wire in the
# keep-out, and on one with the grid faults of tests/cases/floorplan/grid_faults.tcl.
floorplan-check-fault: $(FLOW_DIR)/5_2_detail_place.odb
	mkdir -p $(FLOW_DIR)/cases
	SOURCE_DATABASE=$(FLOW_DIR)/5_2_detail_place.odb TARGET_DATABASE=$(FLOW_DIR)/cases/moved_macro.odb \
		$(OPENROAD) -no_init -no_splash -exit tests/cases/floorplan/moved_macro.tcl
	! CHECK_DATABASE=$(FLOW_DIR)/cases/moved_macro.odb $(OPENROAD) -no_init -no_splash -exit \
		scripts/check_floorplan.tcl > $(FLOW_DIR)/cases/moved_macro.txt
	grep -q "^FAIL macro_rows" $(FLOW_DIR)/cases/moved_macro.txt
	grep -q "^FAIL macro_pairs" $(FLOW_DIR)/cases/moved_macro.txt
	SOURCE_DATABASE=$(FLOW_DIR)/5_2_detail_place.odb TARGET_DATABASE=$(FLOW_DIR)/cases/slvt_swap.odb \
		$(OPENROAD) -no_init -no_splash -exit tests/cases/floorplan/slvt_swap.tcl
	! CHECK_DATABASE=$(FLOW_DIR)/cases/slvt_swap.odb $(OPENROAD) -no_init -no_splash -exit \
		scripts/check_floorplan.tcl > $(FLOW_DIR)/cases/slvt_swap.txt
	grep -q "^FAIL slvt_share" $(FLOW_DIR)/cases/slvt_swap.txt
	SOURCE_DATABASE=$(FLOW_DIR)/5_2_detail_place.odb TARGET_DATABASE=$(FLOW_DIR)/cases/keepout_wire.odb \
		$(OPENROAD) -no_init -no_splash -exit tests/cases/floorplan/keepout_wire.tcl
	! CHECK_DATABASE=$(FLOW_DIR)/cases/keepout_wire.odb $(OPENROAD) -no_init -no_splash -exit \
		scripts/check_floorplan.tcl > $(FLOW_DIR)/cases/keepout_wire.txt
	grep -q "^FAIL keepout_wires" $(FLOW_DIR)/cases/keepout_wire.txt
	SOURCE_DATABASE=$(FLOW_DIR)/5_2_detail_place.odb TARGET_DATABASE=$(FLOW_DIR)/cases/grid_faults.odb \
		$(OPENROAD) -no_init -no_splash -exit tests/cases/floorplan/grid_faults.tcl
	! CHECK_DATABASE=$(FLOW_DIR)/cases/grid_faults.odb $(OPENROAD) -no_init -no_splash -exit \
		scripts/check_floorplan.tcl > $(FLOW_DIR)/cases/grid_faults.txt
	grep -q "^FAIL macro_channels" $(FLOW_DIR)/cases/grid_faults.txt
	grep -q "^FAIL pad_landings" $(FLOW_DIR)/cases/grid_faults.txt
	grep -q "^FAIL bump_map" $(FLOW_DIR)/cases/grid_faults.txt
	grep -q "^FAIL grid_stacks" $(FLOW_DIR)/cases/grid_faults.txt
	grep -q "^FAIL rail_ends" $(FLOW_DIR)/cases/grid_faults.txt
	grep -q "^FAIL end_strap_joins" $(FLOW_DIR)/cases/grid_faults.txt
	grep -q "^FAIL straps_M7" $(FLOW_DIR)/cases/grid_faults.txt
	grep -q "^FAIL supply_shorts" $(FLOW_DIR)/cases/grid_faults.txt

flow-place: place timing-place floorplan-check floorplan-check-fault

clean-flow:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(ORFS_WORK)
