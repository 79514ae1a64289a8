# HAND-OFF: PHYSICAL VIEWS
HANDOFF_DIR ?= build/handoff
HANDOFF_DATABASE = $(FLOW_DIR)/6_final.odb
HANDOFF_PHYSICAL = $(addprefix $(HANDOFF_DIR)/,rtg.gds rtg.lef rtg.v rtg_physical.v rtg_scan_chains.txt rtg_pins.txt)

.PHONY: handoff-physical handoff-physical-checks handoff-physical-faults \
	handoff-gds-check handoff-lef-check handoff-netlist-check handoff-pins-check \
	handoff-lef-fault handoff-netlist-fault handoff-pins-fault

handoff-physical: $(HANDOFF_PHYSICAL)

define run_handoff_view
	mkdir -p $(HANDOFF_DIR) $(FLOW_DIR)/logs
	$(STAGE_ENV) HANDOFF_DIR=$(HANDOFF_DIR) $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) \
		-log $(FLOW_DIR)/logs/$(1).log flow/$(1).tcl
endef

# GDS
$(HANDOFF_DIR)/rtg.gds: $(FLOW_DIR)/6_final.gds
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# LEF ABSTRACT
$(HANDOFF_DIR)/rtg.lef: $(HANDOFF_DATABASE) flow/handoff_abstract.tcl
	$(call run_handoff_view,handoff_abstract)

# NETLISTS AND SCAN CHAINS
$(HANDOFF_DIR)/rtg.v $(HANDOFF_DIR)/rtg_physical.v $(HANDOFF_DIR)/rtg_scan_chains.txt &: \
		$(HANDOFF_DATABASE) $(FLOW_DIR)/scan_order.txt flow/handoff_netlist.tcl
	$(call run_handoff_view,handoff_netlist)

# The scan check traces the chains of the final database and writes their order. An
# order written by a failing check is left as .partial, so that make runs it again.
$(FLOW_DIR)/scan_order.txt: $(HANDOFF_DATABASE) scripts/check_scan.tcl
	mkdir -p $(FLOW_DIR)/reports
	CHECK_DATABASE=$(HANDOFF_DATABASE) SCAN_ORDER=$@.partial $(OPENROAD) -no_init -no_splash -exit \
		scripts/check_scan.tcl | tee $(FLOW_DIR)/reports/check_scan_order.txt
	grep -q "^CHECK SCAN PASS" $(FLOW_DIR)/reports/check_scan_order.txt
	mv $@.partial $@

# PIN ORDER
$(HANDOFF_DIR)/rtg_pins.txt: $(HANDOFF_DATABASE) flow/handoff_pins.tcl
	$(call run_handoff_view,handoff_pins)

# CHECKS
HANDOFF_REPORTS = $(FLOW_DIR)/reports
HANDOFF_TECH_LEF = $(TECH_DIR)/lef/asap7_tech_m7_overlap.lef
HANDOFF_NETLIST_CHECK = python3 scripts/check_handoff_netlist.py --parameter NUM_BANKS=$(NUM_BANKS) --cell-lef $(CELL_LEFS)

handoff-physical-checks: handoff-gds-check handoff-lef-check handoff-netlist-check handoff-pins-check

# The abstract's outline is an OBS on layer OVERLAP, which the kit's technology LEF
# has commented out. The abstract is read back beside a copy of the M1 to M7
# technology LEF with that layer restored, as the chip's technology LEF must have it.
$(HANDOFF_TECH_LEF): $(TECH_DIR)/lef/asap7_tech_m7.lef
	sed 's/^#\(LAYER OVERLAP\|  TYPE OVERLAP ;\|END OVERLAP\)$$/\1/' $< > $@.partial
	[ "$$(grep -c -x 'LAYER OVERLAP\|  TYPE OVERLAP ;\|END OVERLAP' $@.partial)" = 3 ]
	mv $@.partial $@

handoff-gds-check: $(HANDOFF_DIR)/rtg.gds
	mkdir -p $(HANDOFF_REPORTS)
	$(PYTHON_EXE) scripts/check_gds_layers.py $< | tee $(HANDOFF_REPORTS)/handoff_gds.txt
	grep -q "^PASS gds_layers" $(HANDOFF_REPORTS)/handoff_gds.txt

handoff-lef-check: $(HANDOFF_DIR)/rtg.lef $(HANDOFF_DATABASE) $(HANDOFF_TECH_LEF)
	mkdir -p $(HANDOFF_REPORTS)
	CHECK_DATABASE=$(HANDOFF_DATABASE) TECH_LEF=$(HANDOFF_TECH_LEF) ABSTRACT_LEF=$< $(OPENROAD) -no_init -no_splash -exit \
		scripts/check_abstract_lef.tcl | tee $(HANDOFF_REPORTS)/handoff_lef.txt
	grep -q "^CHECK ABSTRACT LEF PASS" $(HANDOFF_REPORTS)/handoff_lef.txt

handoff-netlist-check: $(HANDOFF_DIR)/rtg.v $(HANDOFF_DIR)/rtg_physical.v $(HANDOFF_DIR)/rtg_scan_chains.txt
	mkdir -p $(HANDOFF_REPORTS)
	$(HANDOFF_NETLIST_CHECK) --logical $(HANDOFF_DIR)/rtg.v --physical $(HANDOFF_DIR)/rtg_physical.v \
		--scan-chains $(HANDOFF_DIR)/rtg_scan_chains.txt --work $(HANDOFF_REPORTS)/handoff_netlist_rtl \
		| tee $(HANDOFF_REPORTS)/handoff_netlist.txt
	grep -q "^CHECK HANDOFF NETLIST PASS" $(HANDOFF_REPORTS)/handoff_netlist.txt

# The pin table of the interface document is generated from the pin order, and is
# compared with it here so that a stale table fails.
handoff-pins-check: $(HANDOFF_DIR)/rtg_pins.txt $(HANDOFF_DATABASE)
	mkdir -p $(HANDOFF_REPORTS)
	CHECK_DATABASE=$(HANDOFF_DATABASE) PIN_ORDER=$< $(OPENROAD) -no_init -no_splash -exit \
		scripts/check_pin_order.tcl | tee $(HANDOFF_REPORTS)/handoff_pins.txt
	grep -q "^CHECK PIN ORDER PASS" $(HANDOFF_REPORTS)/handoff_pins.txt
	python3 scripts/pin_table.py --check $< doc/interface.rst | tee $(HANDOFF_REPORTS)/handoff_pin_table.txt
	grep -q "^PASS pin_table" $(HANDOFF_REPORTS)/handoff_pin_table.txt

# FAULTS
# Each check must fail on a bad copy of its view. The GDS check's case is the M8
# case of gds-layers-fault. The abstract's check also fails on the good abstract read
# beside the technology LEF without OVERLAP.
HANDOFF_CASES = $(FLOW_DIR)/cases/handoff

handoff-physical-faults: gds-layers-fault handoff-lef-fault handoff-netlist-fault handoff-pins-fault

handoff-lef-fault: $(HANDOFF_DIR)/rtg.lef $(HANDOFF_DATABASE) $(HANDOFF_TECH_LEF)
	python3 tests/cases/handoff/make_abstract_cases.py $< $(HANDOFF_CASES)
	! CHECK_DATABASE=$(HANDOFF_DATABASE) TECH_LEF=$(HANDOFF_TECH_LEF) ABSTRACT_LEF=$(HANDOFF_CASES)/wrong_size.lef \
		$(OPENROAD) -no_init -no_splash -exit scripts/check_abstract_lef.tcl > $(HANDOFF_CASES)/wrong_size.txt
	grep -q "^FAIL size" $(HANDOFF_CASES)/wrong_size.txt
	! CHECK_DATABASE=$(HANDOFF_DATABASE) TECH_LEF=$(HANDOFF_TECH_LEF) ABSTRACT_LEF=$(HANDOFF_CASES)/broken_pins.lef \
		$(OPENROAD) -no_init -no_splash -exit scripts/check_abstract_lef.tcl > $(HANDOFF_CASES)/broken_pins.txt
	grep -q "^FAIL ports:.*missing: scan_en" $(HANDOFF_CASES)/broken_pins.txt
	grep -q "^FAIL sides:.*irq west" $(HANDOFF_CASES)/broken_pins.txt
	grep -q "^FAIL layers:.*rx_axis_tdata\[5\] M5" $(HANDOFF_CASES)/broken_pins.txt
	grep -q "^FAIL supply:.*VSS" $(HANDOFF_CASES)/broken_pins.txt
	grep -q "^FAIL obstructions:.*M3" $(HANDOFF_CASES)/broken_pins.txt
	! CHECK_DATABASE=$(HANDOFF_DATABASE) TECH_LEF=$(HANDOFF_TECH_LEF) ABSTRACT_LEF=$(HANDOFF_CASES)/fully_blocked.lef \
		$(OPENROAD) -no_init -no_splash -exit scripts/check_abstract_lef.tcl > $(HANDOFF_CASES)/fully_blocked.txt
	grep -q "^FAIL keepout_open:.*M1, M2, M3, M4, M5, M6" $(HANDOFF_CASES)/fully_blocked.txt
	grep -q "^FAIL outline: 0 shapes" $(HANDOFF_CASES)/fully_blocked.txt
	! CHECK_DATABASE=$(HANDOFF_DATABASE) TECH_LEF=$(HANDOFF_TECH_LEF) ABSTRACT_LEF=$(HANDOFF_CASES)/open_band.lef \
		$(OPENROAD) -no_init -no_splash -exit scripts/check_abstract_lef.tcl > $(HANDOFF_CASES)/open_band.txt
	grep -q "^FAIL obstructions:.*M1 at" $(HANDOFF_CASES)/open_band.txt
	grep -q "^FAIL outline:.*uncovered at ([0-9]" $(HANDOFF_CASES)/open_band.txt
	! CHECK_DATABASE=$(HANDOFF_DATABASE) TECH_LEF=$(TECH_DIR)/lef/asap7_tech_m7.lef ABSTRACT_LEF=$< \
		$(OPENROAD) -no_init -no_splash -exit scripts/check_abstract_lef.tcl > $(HANDOFF_CASES)/no_overlap_layer.txt
	grep -q "^FAIL obstructions_read:.*OVERLAP" $(HANDOFF_CASES)/no_overlap_layer.txt
	grep -q "^FAIL outline: 0 shapes" $(HANDOFF_CASES)/no_overlap_layer.txt

handoff-netlist-fault: $(HANDOFF_DIR)/rtg.v $(HANDOFF_DIR)/rtg_physical.v $(HANDOFF_DIR)/rtg_scan_chains.txt
	python3 tests/cases/handoff/make_netlist_cases.py $(HANDOFF_DIR)/rtg.v $(HANDOFF_DIR)/rtg_scan_chains.txt \
		$(HANDOFF_CASES)
	! $(HANDOFF_NETLIST_CHECK) --logical $(HANDOFF_CASES)/broken_netlist.v --physical $(HANDOFF_DIR)/rtg_physical.v \
		--scan-chains $(HANDOFF_CASES)/broken_scan_chains.txt --work $(HANDOFF_CASES)/netlist_rtl \
		> $(HANDOFF_CASES)/broken_netlist.txt
	grep -q "^FAIL ports:.*irq missing.*test_mode is not a port" $(HANDOFF_CASES)/broken_netlist.txt
	grep -q "^FAIL physical_only:.*FILLER_case" $(HANDOFF_CASES)/broken_netlist.txt
	grep -q "^FAIL scan_chains:.*_renamed" $(HANDOFF_CASES)/broken_netlist.txt

handoff-pins-fault: $(HANDOFF_DIR)/rtg_pins.txt $(HANDOFF_DATABASE)
	python3 tests/cases/handoff/make_pin_order_cases.py $< $(HANDOFF_CASES)
	! CHECK_DATABASE=$(HANDOFF_DATABASE) PIN_ORDER=$(HANDOFF_CASES)/swapped.txt $(OPENROAD) -no_init -no_splash -exit \
		scripts/check_pin_order.tcl > $(HANDOFF_CASES)/swapped_check.txt
	grep -q "^FAIL order:.*west pin 1" $(HANDOFF_CASES)/swapped_check.txt
	! python3 scripts/pin_table.py --check $(HANDOFF_CASES)/swapped.txt doc/interface.rst \
		> $(HANDOFF_CASES)/swapped_table.txt
	grep -q "^FAIL pin_table:.*row 1 " $(HANDOFF_CASES)/swapped_table.txt
	! CHECK_DATABASE=$(HANDOFF_DATABASE) PIN_ORDER=$(HANDOFF_CASES)/broken.txt $(OPENROAD) -no_init -no_splash -exit \
		scripts/check_pin_order.tcl > $(HANDOFF_CASES)/broken_check.txt
	grep -q "^FAIL parse" $(HANDOFF_CASES)/broken_check.txt
	grep -q "^FAIL names:.*missing: scan_en" $(HANDOFF_CASES)/broken_check.txt
	grep -q "^FAIL layers:.*irq M7" $(HANDOFF_CASES)/broken_check.txt
