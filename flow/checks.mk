# ============================================================================
# checks.mk : the project's own checks and their bad inputs
# ============================================================================

FLOW_BUILD     ?= build/flow
CHECK_DIR      ?= build/checks
CHECK_BAD_DIR  ?= build/checks-bad
CHECK_THREADS  ?= 2
CHECK_ODB      ?= $(FLOW_BUILD)/6_final.odb
SYNTH_NETLIST  ?= $(FLOW_BUILD)/1_synth.v
# Until the final netlist exists, SCAN_NETLIST=$(FLOW_BUILD)/3_2_stitch.v
# flushes the chains of the stitched placement.
SCAN_NETLIST   ?= $(FLOW_BUILD)/6_final.v
SCAN_CHAINS    ?= $(FLOW_BUILD)/reports/scan_chains.rpt
CLOCK_IR_DIR   ?= build/ir
EM_CHECK_IR    ?= $(CLOCK_IR_DIR)
VIEWS_BUILD    ?= build/views

CHECK_OPENROAD  = openroad -exit -no_init -no_splash -threads $(CHECK_THREADS)
CHECK_NAMES    := scan_shift reset_xprop clock_skew hold_share utilization clock_ir route_layers pinout views em

export CHECK_DIR CHECK_THREADS

# The check-bad-NAME targets come from a pattern rule, which make does not
# search for a phony target, so they are left off this list.
.PHONY: checks checks-bad eco-bad $(addprefix check-,$(CHECK_NAMES))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every check runs and prints its line, so one failure hides no other.
checks:
	@failed=0; \
	for name in $(CHECK_NAMES); do \
	  $(MAKE) --no-print-directory check-$$name || failed=$$((failed + 1)); \
	done; \
	echo "checks: $$failed of $(words $(CHECK_NAMES)) failed, reports in $(CHECK_DIR)"; \
	test $$failed -eq 0

# $(1) check, $(2) command. The tool's output goes to the check's log, and
# only its PASS or FAIL line is shown; a run that gives neither fails.
define run_check
	@mkdir -p $(CHECK_DIR)
	@$(2) > $(CHECK_DIR)/$(1).log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL) $(1):" $(CHECK_DIR)/$(1).log \
	  || { echo "FAIL $(1): no result (status $$status), see $(CHECK_DIR)/$(1).log"; exit 1; }; \
	exit $$status
endef

check-scan_shift:
	$(call run_check,scan_shift,checks/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS))

check-reset_xprop:
	$(call run_check,reset_xprop,checks/reset_xprop.sh $(SYNTH_NETLIST))

check-clock_skew:
	$(call run_check,clock_skew,CHECK_ODB=$(CHECK_ODB) $(CHECK_OPENROAD) checks/clock_skew.tcl)

check-hold_share:
	$(call run_check,hold_share,CHECK_ODB=$(CHECK_ODB) $(CHECK_OPENROAD) checks/hold_share.tcl)

check-utilization:
	$(call run_check,utilization,CHECK_ODB=$(CHECK_ODB) $(CHECK_OPENROAD) checks/utilization.tcl)

check-clock_ir:
	$(call run_check,clock_ir,CHECK_ODB=$(CHECK_ODB) CLOCK_IR_DIR=$(CLOCK_IR_DIR) $(CHECK_OPENROAD) checks/clock_ir.tcl)

check-route_layers:
	$(call run_check,route_layers,CHECK_ODB=$(CHECK_ODB) $(CHECK_OPENROAD) checks/route_layers.tcl)

check-pinout:
	$(call run_check,pinout,CHECK_ODB=$(CHECK_ODB) $(CHECK_OPENROAD) checks/pinout.tcl)

check-views:
	$(call run_check,views,VIEWS_DIR=$(VIEWS_BUILD) $(CHECK_OPENROAD) checks/views.tcl)

# $(1) database, $(2) folder of the IR stage's currents, $(3) instance
# power, $(4) folder for the metal and the report
em_check = $(PYTHON_EXE) flow/em.py --extract --lef $(EM_TECH_LEF) --ir-dir $(2) --power $(3) \
  --database $(1) --em-dir $(4) --out $(4)/em.rpt

check-em:
	$(call run_check,em,$(call em_check,$(CHECK_ODB),$(EM_CHECK_IR),$(EM_POWER),$(CHECK_DIR)/em))

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each case in tests/cases damages a copy of a real input. The check must
# fail on it with the message given here, which the real input cannot give,
# so that a case proves something even while the real input fails.
BAD_MESSAGE_scan_shift  := ^FAIL scan_shift: (.*; )?chain 2 has [0-9]+ of [0-9]+ bits wrong \(0 unknown\), its pattern arrives after [0-9]+ shifts
BAD_MESSAGE_reset_xprop := ^FAIL reset_xprop: .*irq from
BAD_MESSAGE_clock_skew  := ^FAIL clock_skew: .*insertion [0-9.]+ ns at u_core/u_spi_regs/irq
BAD_MESSAGE_hold_share  := ^FAIL hold_share: [5-9][0-9]\.[0-9]+% of standard-cell area
BAD_MESSAGE_utilization := ^FAIL utilization: [0-9]{3,}\.[0-9]% \(cells
BAD_MESSAGE_clock_ir    := ^FAIL clock_ir: VDD 20.00 mV at [^ ]+
BAD_MESSAGE_route_layers := ^FAIL route_layers: .*first: case_wire_on_topmetal on TopMetal1
BAD_MESSAGE_pinout      := ^FAIL pinout: .*det_clk is pad 2 of 15 in its group, not in the middle
BAD_MESSAGE_views       := ^FAIL views: cannot read .*bfd_chip_slow_1p08V_125C.lib
BAD_MESSAGE_em          := ^FAIL em: VDD Metal1 ratio 1\.[0-9]{3} at \([0-9.]+, [0-9.]+\)

checks-bad:
	@failed=0; \
	for name in $(CHECK_NAMES); do \
	  $(MAKE) --no-print-directory check-bad-$$name || failed=$$((failed + 1)); \
	done; \
	echo "checks-bad: $$failed of $(words $(CHECK_NAMES)) cases not caught, logs in $(CHECK_BAD_DIR)"; \
	test $$failed -eq 0

# Case inputs and the check runs on them
CASE_DIR                = $(CHECK_BAD_DIR)/$*
CASE_BUILD_scan_shift   = tests/cases/scan_shift_flop_skipped.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(CASE_DIR)/netlist.v
CASE_CHECK_scan_shift   = checks/scan_shift.sh $(CASE_DIR)/netlist.v $(SCAN_CHAINS)
CASE_BUILD_reset_xprop  = tests/cases/reset_xprop_irq_unreset.sh $(SYNTH_NETLIST) $(CASE_DIR)/netlist.v
CASE_CHECK_reset_xprop  = checks/reset_xprop.sh $(CASE_DIR)/netlist.v
CASE_BUILD_clock_skew   = CASE_ODB=$(CASE_DIR)/case.odb $(CHECK_OPENROAD) tests/cases/clock_skew_late_register.tcl
CASE_CHECK_clock_skew   = CHECK_ODB=$(CASE_DIR)/case.odb $(CHECK_OPENROAD) checks/clock_skew.tcl
CASE_BUILD_hold_share   = CASE_ODB=$(CASE_DIR)/case.odb $(CHECK_OPENROAD) tests/cases/hold_share_delay_cells.tcl
CASE_CHECK_hold_share   = CHECK_ODB=$(CASE_DIR)/case.odb $(CHECK_OPENROAD) checks/hold_share.tcl
CASE_BUILD_utilization  = CASE_ODB=$(CASE_DIR)/case.odb $(CHECK_OPENROAD) tests/cases/utilization_core_shrunk.tcl
CASE_CHECK_utilization  = CHECK_ODB=$(CASE_DIR)/case.odb $(CHECK_OPENROAD) checks/utilization.tcl
CASE_BUILD_clock_ir     = CASE_IR_DIR=$(CASE_DIR)/ir $(CHECK_OPENROAD) tests/cases/clock_ir_buffer_drop.tcl
CASE_CHECK_clock_ir     = CLOCK_IR_DIR=$(CASE_DIR)/ir $(CHECK_OPENROAD) checks/clock_ir.tcl
CASE_BUILD_route_layers = CASE_ODB=$(CASE_DIR)/case.odb $(CHECK_OPENROAD) tests/cases/route_layers_wire_on_topmetal.tcl
CASE_CHECK_route_layers = CHECK_ODB=$(CASE_DIR)/case.odb $(CHECK_OPENROAD) checks/route_layers.tcl
CASE_BUILD_pinout       = CASE_ODB=$(CASE_DIR)/case.odb $(CHECK_OPENROAD) tests/cases/pinout_pad_swapped.tcl
CASE_CHECK_pinout       = CHECK_ODB=$(CASE_DIR)/case.odb $(CHECK_OPENROAD) checks/pinout.tcl
CASE_BUILD_views        = tests/cases/views_liberty_truncated.sh $(VIEWS_BUILD) $(CASE_DIR)/views
CASE_CHECK_views        = VIEWS_DIR=$(CASE_DIR)/views $(CHECK_OPENROAD) checks/views.tcl
CASE_BUILD_em           = tests/cases/em_power_scaled.sh $(EM_POWER) $(CHECK_ODB) $(CASE_DIR)
CASE_CHECK_em           = $(call em_check,$(CHECK_ODB),$(CASE_DIR)/ir,$(CASE_DIR)/power.tsv,$(CASE_DIR)/em)

# The case is built from the real input, and the check must then fail on it
# with the message above.
check-bad-%:
	@mkdir -p $(CASE_DIR)
	@CHECK_ODB=$(CHECK_ODB) $(CASE_BUILD_$*) > $(CASE_DIR)/case.log 2>&1 \
	  || { echo "FAIL case $*: the bad input was not built, see $(CASE_DIR)/case.log"; exit 1; }
	@if CHECK_DIR=$(CASE_DIR) CHECK_ODB=$(CHECK_ODB) $(CASE_CHECK_$*) > $(CASE_DIR)/check.log 2>&1; then \
	  echo "FAIL case $*: the check passed its bad input"; exit 1; \
	elif ! grep -Eq '$(BAD_MESSAGE_$*)' $(CASE_DIR)/check.log; then \
	  echo "FAIL case $*: the check failed, but not with '$(BAD_MESSAGE_$*)':"; \
	  grep "^FAIL" $(CASE_DIR)/check.log; exit 1; \
	else \
	  echo "PASS case $*: $$(grep -E '$(BAD_MESSAGE_$*)' $(CASE_DIR)/check.log)"; \
	fi

# ----------------------------------------------------------------------------
# Bad input of the ECO's closing electrical check
# ----------------------------------------------------------------------------

# The ECO runs on the routed database in a copy of the project whose mode
# constraints cap fanout at 6, and must fail on fanout in its closing
# check. It takes as long as the ECO, so checks-bad leaves it out.
ECO_BAD_DIR ?= $(CHECK_BAD_DIR)/eco

eco-bad:
	@mkdir -p $(ECO_BAD_DIR)/logs $(ECO_BAD_DIR)/reports
	@cp $(FLOW_BUILD)/4_4_hold_capture.odb $(FLOW_BUILD)/5_2_route.odb $(ECO_BAD_DIR)/
	@tests/cases/eco_fanout_limit.sh . $(ECO_BAD_DIR)/tree > $(ECO_BAD_DIR)/case.log 2>&1 \
	  || { echo "FAIL case eco: the bad input was not built, see $(ECO_BAD_DIR)/case.log"; exit 1; }
	@if (cd $(ECO_BAD_DIR)/tree && FLOW_BUILD=$(abspath $(ECO_BAD_DIR)) $(OPENROAD_RUN) flow/eco.tcl) \
	    > $(ECO_BAD_DIR)/eco.log 2>&1; then \
	  echo "FAIL case eco: the ECO passed its bad input"; exit 1; \
	elif ! grep -q "FLW-0095" $(ECO_BAD_DIR)/eco.log || ! grep -q " fanout " $(ECO_BAD_DIR)/reports/eco_electrical.txt; then \
	  echo "FAIL case eco: the ECO failed, but not on fanout"; tail -n 5 $(ECO_BAD_DIR)/eco.log; exit 1; \
	else \
	  echo "PASS case eco: $$(grep FLW-0095 $(ECO_BAD_DIR)/eco.log)"; \
	fi
