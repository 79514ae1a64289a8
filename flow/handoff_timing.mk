# HAND-OFF TIMING VIEWS
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK = $(FLOW_DIR)/handoff_timing
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift
HANDOFF_ENV = $(STAGE_ENV) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK)
HANDOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rtg_$(corner).spef)
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/rtg_$(mode).sdc)
HANDOFF_LIBERTY = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rtg_$(corner).lib $(HANDOFF_DIR)/rtg_$(corner)_min.lib)
STA ?= sta
upper = $(shell echo $(1) | tr a-z A-Z)

.PHONY: handoff-timing handoff-timing-checks handoff-timing-faults handoff-liberty-check handoff-liberty-fault \
	handoff-spef-fault handoff-sdc-fault

handoff-timing: $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_LIBERTY)

$(HANDOFF_DIR)/rtg_%.spef: $(FLOW_DIR)/6_final.odb flow/handoff_spef.tcl
	mkdir -p $(HANDOFF_DIR) $(FLOW_DIR)/logs
	HANDOFF_CORNER=$(call upper,$*) $(HANDOFF_ENV) $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) \
		-log $(FLOW_DIR)/logs/handoff_spef_$*.log flow/handoff_spef.tcl

# The SDC measures the tree's arrivals at SS for its port budgets.
$(HANDOFF_DIR)/rtg_%.sdc: $(HANDOFF_DIR)/rtg_ss.spef flow/rtg_%.sdc flow/handoff_sdc.tcl
	HANDOFF_MODE=$* $(HANDOFF_ENV) $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) \
		-log $(FLOW_DIR)/logs/handoff_sdc_$*.log flow/handoff_sdc.tcl

# One session writes both libraries of a corner: the latest and the earliest
# clock-to-output.
$(HANDOFF_DIR)/rtg_%_min.lib: $(HANDOFF_DIR)/rtg_%.lib
	test -s $@

$(HANDOFF_DIR)/rtg_%.lib: $(HANDOFF_DIR)/rtg_%.spef $(HANDOFF_DIR)/rtg_func.sdc flow/handoff_liberty.tcl
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_CORNER=$(call upper,$*) $(HANDOFF_ENV) $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) \
		-log $(FLOW_DIR)/logs/handoff_liberty_$*.log flow/handoff_liberty.tcl

# CHECKS
HANDOFF_SPEF_CHECKS = $(addprefix handoff-spef-check-,$(HANDOFF_CORNERS))
HANDOFF_SDC_CHECKS = $(addprefix handoff-sdc-check-,$(HANDOFF_MODES))
.PHONY: $(HANDOFF_SPEF_CHECKS) $(HANDOFF_SDC_CHECKS)

handoff-timing-checks: $(HANDOFF_SPEF_CHECKS) $(HANDOFF_SDC_CHECKS) handoff-liberty-check

# Each corner's SPEF read back: no unannotated driver with a wire or a load.
$(HANDOFF_SPEF_CHECKS): handoff-spef-check-%: $(HANDOFF_DIR)/rtg_%.spef scripts/check_handoff_spef.tcl
	mkdir -p $(HANDOFF_WORK) $(FLOW_DIR)/reports
	CHECK_CORNER=$(call upper,$*) CHECK_SPEF=$< CHECK_LIST=$(HANDOFF_WORK)/spef_left_out_$*.txt \
		$(STAGE_ENV) $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) scripts/check_handoff_spef.tcl \
		| tee $(FLOW_DIR)/reports/handoff_spef_$*.txt
	grep -q "^CHECK HANDOFF SPEF $(call upper,$*) PASS" $(FLOW_DIR)/reports/handoff_spef_$*.txt

# Slack at SS with the project SDC and with the hand-off SDC, each in its own session.
$(HANDOFF_WORK)/sdc_project_%.txt: $(HANDOFF_DIR)/rtg_ss.spef flow/rtg_%.sdc scripts/handoff_sdc_slack.tcl \
		scripts/port_slacks.tcl
	mkdir -p $(HANDOFF_WORK)
	CHECK_SDC=flow/rtg_$*.sdc CHECK_SPEF=$(HANDOFF_DIR)/rtg_ss.spef CHECK_FIGURES=$@.partial \
		$(STAGE_ENV) $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) \
		-log $(FLOW_DIR)/logs/handoff_sdc_project_$*.log scripts/handoff_sdc_slack.tcl
	mv $@.partial $@

$(HANDOFF_WORK)/sdc_handoff_%.txt: $(HANDOFF_DIR)/rtg_ss.spef $(HANDOFF_DIR)/rtg_%.sdc scripts/handoff_sdc_slack.tcl \
		scripts/port_slacks.tcl
	mkdir -p $(HANDOFF_WORK)
	CHECK_SDC=$(HANDOFF_DIR)/rtg_$*.sdc CHECK_SPEF=$(HANDOFF_DIR)/rtg_ss.spef CHECK_FIGURES=$@.partial \
		$(STAGE_ENV) $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) \
		-log $(FLOW_DIR)/logs/handoff_sdc_handoff_$*.log scripts/handoff_sdc_slack.tcl
	mv $@.partial $@

$(HANDOFF_SDC_CHECKS): handoff-sdc-check-%: $(HANDOFF_WORK)/sdc_project_%.txt $(HANDOFF_WORK)/sdc_handoff_%.txt \
		scripts/check_handoff_sdc.py scripts/slack_figures.py
	mkdir -p $(FLOW_DIR)/reports
	python3 scripts/check_handoff_sdc.py $* $(HANDOFF_DIR)/rtg_$*.sdc $(HANDOFF_WORK)/sdc_project_$*.txt \
		$(HANDOFF_WORK)/sdc_handoff_$*.txt | tee $(FLOW_DIR)/reports/handoff_sdc_$*.txt
	grep -q "^CHECK HANDOFF SDC $* PASS" $(FLOW_DIR)/reports/handoff_sdc_$*.txt

# The timing model against the flat block at SS: without port drivers, as the model
# was written, and with the SDC's drivers; both sides read the same port delays and
# loads.
$(HANDOFF_WORK)/flat_%.txt: $(HANDOFF_DIR)/rtg_func.sdc $(HANDOFF_DIR)/rtg_ss.spef scripts/check_timing_model_flat.tcl \
		scripts/port_slacks.tcl
	mkdir -p $(HANDOFF_WORK)
	CHECK_DRIVERS=$* CHECK_SDC=$(HANDOFF_DIR)/rtg_func.sdc CHECK_SPEF=$(HANDOFF_DIR)/rtg_ss.spef \
		CHECK_WORK=$(HANDOFF_WORK) CHECK_FIGURES=$@.partial $(STAGE_ENV) $(OPENROAD) -no_init -no_splash -exit \
		-threads $(NUM_CORES) -log $(FLOW_DIR)/logs/handoff_flat_$*.log scripts/check_timing_model_flat.tcl
	mv $@.partial $@

define model_figures
	CHECK_MODEL=$(1) CHECK_MODEL_MIN=$(2) CHECK_WORK=$(HANDOFF_WORK) CHECK_DRIVERS=$(3) CHECK_FIGURES=$(4) \
		$(STAGE_ENV) $(STA) -no_init -exit scripts/check_timing_model.tcl
endef

handoff-liberty-check: $(HANDOFF_WORK)/flat_none.txt $(HANDOFF_WORK)/flat_sdc.txt $(HANDOFF_DIR)/rtg_ss.lib \
		$(HANDOFF_DIR)/rtg_ss_min.lib scripts/check_timing_model.tcl scripts/check_timing_model.py
	mkdir -p $(FLOW_DIR)/reports
	$(call model_figures,$(HANDOFF_DIR)/rtg_ss.lib,$(HANDOFF_DIR)/rtg_ss_min.lib,none,$(HANDOFF_WORK)/model_none.txt)
	$(call model_figures,$(HANDOFF_DIR)/rtg_ss.lib,$(HANDOFF_DIR)/rtg_ss_min.lib,sdc,$(HANDOFF_WORK)/model_sdc.txt)
	python3 scripts/check_timing_model.py $(HANDOFF_WORK)/flat_none.txt $(HANDOFF_WORK)/model_none.txt \
		$(HANDOFF_WORK)/flat_sdc.txt $(HANDOFF_WORK)/model_sdc.txt | tee $(FLOW_DIR)/reports/handoff_liberty.txt
	grep -q "^CHECK TIMING MODEL PASS" $(FLOW_DIR)/reports/handoff_liberty.txt

# BAD INPUTS
# Each check must fail on a view with a known fault.
HANDOFF_CASES = $(FLOW_DIR)/cases/handoff

handoff-timing-faults: handoff-spef-fault handoff-sdc-fault handoff-liberty-fault

# The SS SPEF without the parasitics of the net that tx_axis_tvalid's driver routes.
handoff-spef-fault: $(HANDOFF_DIR)/rtg_ss.spef
	mkdir -p $(HANDOFF_CASES)
	python3 tests/cases/handoff/drop_spef_net.py $(HANDOFF_DIR)/rtg_ss.spef tx_axis_tvalid \
		$(HANDOFF_CASES)/dropped_net_ss.spef
	! CHECK_CORNER=SS CHECK_SPEF=$(HANDOFF_CASES)/dropped_net_ss.spef \
		CHECK_LIST=$(HANDOFF_CASES)/dropped_net_left_out.txt $(STAGE_ENV) $(OPENROAD) -no_init -no_splash -exit \
		-threads $(NUM_CORES) scripts/check_handoff_spef.tcl > $(HANDOFF_CASES)/dropped_net_ss.txt
	grep -q "^FAIL wired_drivers: 1 unannotated" $(HANDOFF_CASES)/dropped_net_ss.txt

# The project's own SDC, which sources the sign-off helper, and the hand-off SDC
# with every reference pin dropped, so that budgets count from the clock port.
handoff-sdc-fault: $(HANDOFF_DIR)/rtg_func.sdc $(HANDOFF_DIR)/rtg_ss.spef $(HANDOFF_WORK)/sdc_project_func.txt
	mkdir -p $(HANDOFF_CASES)
	! python3 scripts/check_handoff_sdc.py func flow/rtg_func.sdc $(HANDOFF_WORK)/sdc_project_func.txt \
		$(HANDOFF_WORK)/sdc_project_func.txt > $(HANDOFF_CASES)/project_sdc.txt
	grep -q "^FAIL no_source" $(HANDOFF_CASES)/project_sdc.txt
	sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(HANDOFF_DIR)/rtg_func.sdc > $(HANDOFF_CASES)/no_reference_pin.sdc
	CHECK_SDC=$(HANDOFF_CASES)/no_reference_pin.sdc CHECK_SPEF=$(HANDOFF_DIR)/rtg_ss.spef \
		CHECK_FIGURES=$(HANDOFF_CASES)/no_reference_pin.figures $(STAGE_ENV) $(OPENROAD) -no_init -no_splash \
		-exit -threads $(NUM_CORES) scripts/handoff_sdc_slack.tcl
	! python3 scripts/check_handoff_sdc.py func $(HANDOFF_CASES)/no_reference_pin.sdc \
		$(HANDOFF_WORK)/sdc_project_func.txt $(HANDOFF_CASES)/no_reference_pin.figures \
		> $(HANDOFF_CASES)/no_reference_pin.txt
	grep -q "^PASS no_outside_reference" $(HANDOFF_CASES)/no_reference_pin.txt
	grep -q "^FAIL wns_hold" $(HANDOFF_CASES)/no_reference_pin.txt

# SS libraries written with the SDC's set_driving_cell kept, so that the clock
# port's driver is counted into every arc.
DRIVEN = $(HANDOFF_CASES)/driven

handoff-liberty-fault: $(HANDOFF_WORK)/flat_none.txt $(HANDOFF_WORK)/flat_sdc.txt $(HANDOFF_DIR)/rtg_ss.spef \
		$(HANDOFF_DIR)/rtg_func.sdc flow/handoff_liberty.tcl
	mkdir -p $(HANDOFF_CASES)
	CASE_DIR=$(DRIVEN) HANDOFF_DIR=$(HANDOFF_DIR) $(STAGE_ENV) $(OPENROAD) -no_init -no_splash -exit \
		-threads $(NUM_CORES) -log $(FLOW_DIR)/logs/handoff_liberty_fault.log tests/cases/handoff/driven_model.tcl
	$(call model_figures,$(DRIVEN)/rtg_ss.lib,$(DRIVEN)/rtg_ss_min.lib,none,$(DRIVEN)/model_none.txt)
	$(call model_figures,$(DRIVEN)/rtg_ss.lib,$(DRIVEN)/rtg_ss_min.lib,sdc,$(DRIVEN)/model_sdc.txt)
	! python3 scripts/check_timing_model.py $(HANDOFF_WORK)/flat_none.txt $(DRIVEN)/model_none.txt \
		$(HANDOFF_WORK)/flat_sdc.txt $(DRIVEN)/model_sdc.txt > $(DRIVEN)/check.txt
	grep -q "^FAIL drivers_none" $(DRIVEN)/check.txt
