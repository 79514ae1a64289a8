SHELL := /bin/bash
THREADS ?= 8
UNIT_TESTS := $(sort $(wildcard tests/unit/*/run))
GLOBAL_PLACED_ODB = build/flow/5_1_global_place.odb
# The Python that has the klayout module.
PYTHON_EXE ?= python3

.PHONY: test test-rtl test-flow unit bench function early-global model checks \
	check-faults signoff clean bump-sources bump-sources-check bump-sources-fault handoff handoff-faults \
	signoff-run signoff-own release power-split power-split-fault held-registers held-registers-fault

# CI
# Two lanes side by side: the RTL checks on 4 threads and the flow on the rest.
test:
	$(MAKE) -j2 test-rtl test-flow THREADS=$(THREADS)

test-rtl:
	$(MAKE) unit
	$(MAKE) function SIGNOFF_JOBS=4
	$(MAKE) reset-x gds-layers-fault

# The floorplan check reads the legalized placement: global placement may leave a
# few cells over the keep-out's placement blockage (3 on the synthesis of commit
# 4aee620), which detailed placement moves out. The early sign-off and detailed
# placement both read the global placement alone, so they run side by side.
test-flow: $(GLOBAL_PLACED_ODB)
	$(MAKE) -j2 early-global floorplan-check CHECK_ODB=$(PLACED_ODB) NUM_CORES=$(THREADS)

unit:
	@status=0; for t in $(UNIT_TESTS); do echo "== $$t"; $$t || status=1; done; exit $$status

SIGNOFF_JOBS ?= $(THREADS)

bench:
	signoff run signoff/rtg.toml --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_JOBS)

# Bench, coverage and mutants in one run, so that the bench is built once.
function:
	signoff run signoff/rtg.toml --only lock,design,bench,coverage,mutants --out build/signoff/function \
		-j $(SIGNOFF_JOBS)

early-global: $(GLOBAL_PLACED_ODB)
	signoff run signoff/rtg.toml --early $(GLOBAL_PLACED_ODB) --out build/signoff/early -j $(THREADS)

# MODEL CHECKING
model:
	model/murphi/run

# OWN CHECKS
# What the sign-off does not measure, on the final database, netlist and GDS, and
# each check once on a bad input.
FINAL_ODB = build/flow/6_final.odb

reset-x:
	scripts/reset_x/run

gds-layers: build/flow/6_final.gds
	$(PYTHON_EXE) scripts/check_gds_layers.py build/flow/6_final.gds

gds-layers-fault:
	python3 tests/cases/gds/make_m8_case.py
	! $(PYTHON_EXE) scripts/check_gds_layers.py build/cases/gds/m8_case.gds > build/cases/gds/m8_case.txt
	grep -q "^FAIL gds_layers:.*M8" build/cases/gds/m8_case.txt

scan-check: $(FINAL_ODB)
	CHECK_DATABASE=$(FINAL_ODB) SCAN_ORDER=build/flow/scan_order.txt $(OPENROAD) -no_init -no_splash -exit \
		scripts/check_scan.tcl | tee build/flow/reports/check_scan.txt
	grep -q "^CHECK SCAN PASS" build/flow/reports/check_scan.txt

scan-shift: scan-check
	scripts/scan_shift/run build/flow/6_final.v build/flow/scan_order.txt build/scan_shift/final

scan-fault: $(FINAL_ODB)
	mkdir -p build/flow/cases
	SOURCE_DATABASE=$(FINAL_ODB) TARGET_DATABASE=build/flow/cases/broken_chain.odb \
		$(OPENROAD) -no_init -no_splash -exit tests/cases/scan/broken_chain.tcl
	! CHECK_DATABASE=build/flow/cases/broken_chain.odb SCAN_ORDER=build/flow/cases/broken_order.txt \
		$(OPENROAD) -no_init -no_splash -exit scripts/check_scan.tcl > build/flow/cases/broken_chain.txt
	grep -q "^FAIL" build/flow/cases/broken_chain.txt

# BUMP FEED POINTS
# signoff/rtg.bumps.toml is generated from the grid. The check writes it again from
# the final database and compares all but the first line, which names the database.
bump-sources: $(FLOW_DIR)/3_pdn.odb
	SOURCE_DATABASE=$< SOURCE_FILE=signoff/rtg.bumps.toml $(OPENROAD) -no_init -no_splash -exit \
		scripts/bump_sources.tcl

bump-sources-check: $(FINAL_ODB)
	mkdir -p $(FLOW_DIR)/reports
	SOURCE_DATABASE=$(FINAL_ODB) SOURCE_FILE=$(FLOW_DIR)/reports/rtg.bumps.toml $(OPENROAD) -no_init -no_splash \
		-exit scripts/bump_sources.tcl > $(FLOW_DIR)/reports/bump_sources.txt
	diff <(tail -n +2 signoff/rtg.bumps.toml) <(tail -n +2 $(FLOW_DIR)/reports/rtg.bumps.toml)

# The comparison must fail on a copy with one feed point moved.
bump-sources-fault: $(FLOW_DIR)/reports/rtg.bumps.toml
	mkdir -p $(FLOW_DIR)/cases
	sed '5s/, [0-9.]*\]/, 0.000]/' signoff/rtg.bumps.toml > $(FLOW_DIR)/cases/moved_source.toml
	! diff <(tail -n +2 $(FLOW_DIR)/cases/moved_source.toml) <(tail -n +2 $(FLOW_DIR)/reports/rtg.bumps.toml) \
		> $(FLOW_DIR)/cases/moved_source.txt

$(FLOW_DIR)/reports/rtg.bumps.toml: bump-sources-check

checks: reset-x gds-layers scan-check scan-shift bump-sources-check
	$(MAKE) floorplan-check CHECK_ODB=$(FINAL_ODB) NUM_CORES=$(NUM_CORES)

check-faults: gds-layers-fault scan-fault floorplan-check-fault bump-sources-fault detail-route-stacks-fault

# HAND-OFF
# The views for chip integration, each with its own check, and each check once on
# a bad input.
handoff: handoff-physical handoff-timing
	$(MAKE) handoff-physical-checks handoff-timing-checks NUM_CORES=$(NUM_CORES)

handoff-faults: handoff-physical-faults handoff-timing-faults

# SIGN-OFF
# The sign-off run reads the synthesized netlist, the final database and the GDS
# only, so it runs beside the own checks and the hand-off views once the GDS is
# built. A sub-make starts it first: with both sets as prerequisites of one rule,
# make -j2 gave both slots to the final reports (run R9). It keeps going past a
# failed verdict, which stopped the own checks in run R10; make still exits with
# the failure. The own checks take the other three slots, at OWN_CORES threads
# each, since most of them are single-threaded timing sessions. On a copy of
# R14's build the whole own part took 82 minutes so, on a shared machine.
OWN_CORES ?= 2

signoff: gds
	$(MAKE) -k -j4 signoff-run signoff-own THREADS=$(THREADS)

# The failing cases of the hand-off checks start once the views and their checks
# are done. Side by side, both built the SDC slack figures at once, and one lost
# its file.
signoff-own: override NUM_CORES = $(OWN_CORES)
signoff-own: reports-final checks check-faults handoff
	$(MAKE) handoff-faults NUM_CORES=$(NUM_CORES)

signoff-run: gds
	signoff run signoff/rtg.toml --record --out build/signoff/rtg -j $(THREADS)
	$(MAKE) power-split power-split-fault

# POWER BY UNIT
# From the sign-off's per-instance power; each register file macro must draw at
# least the specification's 3 mW. The check must fail on a copy of the table with
# one macro at 2 mW.
POWER_TABLE = build/signoff/rtg/power/instances.tsv

power-split:
	python3 scripts/power_split.py $(POWER_TABLE) | tee build/signoff/power_split.txt

power-split-fault:
	mkdir -p build/cases/power
	awk -F'\t' 'BEGIN { OFS = "\t" } $$2 == "fakeregfile_128x64" && !done { $$6 = 0.002; done = 1 } { print }' \
		$(POWER_TABLE) > build/cases/power/low_macro.tsv
	! python3 scripts/power_split.py build/cases/power/low_macro.tsv > build/cases/power/low_macro.txt 2>&1
	grep -q "FAIL power_split: 12 macros, 1 under 3 mW" build/cases/power/low_macro.txt

# HELD REGISTERS
# Registers that hold under an RTL enable behind no clock gate, how often their
# enables are high on the sign-off's workload, what a gate on each would save at
# TT, and the enable timing at SS on the final database. Neither target is part
# of the sign-off or CI. The inputs are not prerequisites, because make would
# then start the flow stages that build them. The script fails on a missing
# input instead.
HELD_DIR = build/held_registers
ACTIVITY_DIR = build/signoff/rtg/activity

held-registers:
	scripts/held_registers/run $(FLOW_DIR)/6_final.v $(FINAL_ODB) $(FLOW_DIR)/final_func_ss.spef $(POWER_TABLE) \
		$(ACTIVITY_DIR) $(TECH_DIR) $(HELD_DIR)

# On copies of the counts of the last held-registers run, the activity check must
# fail with one skid entry's toggles doubled, and the hold check with that entry
# changed once while its enable was low.
HELD_CASES = build/cases/held_registers

held-registers-fault:
	mkdir -p $(HELD_CASES)
	for file in hold_counts.txt registers.tsv flop_clock.tsv gates.tsv; do \
		[ -s $(HELD_DIR)/$$file ] || { echo "FAIL held_registers: no $(HELD_DIR)/$$file, run make held-registers"; exit 1; }; \
	done
	awk '$$2 == "builder_skid" && $$4 == "0" { $$8 = 2 * $$8 } { print }' $(HELD_DIR)/hold_counts.txt \
		> $(HELD_CASES)/doubled_toggles.txt
	! python3 scripts/held_registers/activity_check.py scripts/held_registers/groups.tsv $(HELD_DIR)/registers.tsv \
		$(HELD_DIR)/flop_clock.tsv $(HELD_DIR)/gates.tsv $(HELD_CASES)/doubled_toggles.txt $(ACTIVITY_DIR) \
		$(HELD_CASES)/doubled_toggles.tsv > $(HELD_CASES)/doubled_toggles.out 2>&1
	grep -q "^FAIL activity_check: register toggles differ" $(HELD_CASES)/doubled_toggles.out
	awk '$$2 == "builder_skid" && $$4 == "0" { $$10 = 1 } { print }' $(HELD_DIR)/hold_counts.txt \
		> $(HELD_CASES)/enable_low.txt
	! python3 scripts/held_registers/hold_check.py $(HELD_CASES)/enable_low.txt > $(HELD_CASES)/enable_low.out 2>&1
	grep -q "^FAIL hold_check: failing entries 1, the first in builder_skid" $(HELD_CASES)/enable_low.out
	tail -n 1 $(HELD_CASES)/doubled_toggles.out $(HELD_CASES)/enable_low.out

# The release bars on the same build, after the recorded run: its record check
# compares the figures with runs/signoff.csv as that run wrote it.
release: gds
	signoff run signoff/rtg.toml --release --out build/signoff/release -j $(THREADS)

clean:
	rm -rf build/*

include flow/flow.mk
include flow/handoff.mk
include flow/handoff_timing.mk
