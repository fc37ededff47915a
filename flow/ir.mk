# ============================================================================
# ir.mk : static drop per rail at 1.25 times virus power
# ============================================================================

IR_DIR      ?= build/ir
IR_ODB      ?= $(FLOW_BUILD)/6_final.odb
# Instance power of the virus window, as the sign-off power check writes it
IR_POWER    ?= $(SIGNOFF_OUT)/power/instances.tsv
IR_THREADS  ?= 2
IR_RAILS    := VDD VSS

.PHONY: ir

IR_OUTPUTS  := $(foreach rail,$(IR_RAILS),$(IR_DIR)/$(rail).rpt $(IR_DIR)/$(rail).voltage.csv $(IR_DIR)/$(rail).png)

IR_CURRENTS := $(foreach rail,$(IR_RAILS),$(IR_DIR)/$(rail).current.csv)

ir: $(IR_OUTPUTS) $(IR_CURRENTS)

# The clock IR and EM checks read the reports, maps and segment currents,
# so make keeps them.
.SECONDARY: $(IR_OUTPUTS) $(IR_CURRENTS)

# The solver holds one rail at a time, so each rail has its own session.
$(IR_DIR)/%.rpt $(IR_DIR)/%.voltage.csv $(IR_DIR)/%.current.csv: $(IR_ODB) $(IR_POWER) flow/ir.tcl flow/clock_cells.tcl
	@mkdir -p $(IR_DIR)
	@echo "ir $*: started $$(date +%T)"
	@start=$$(date +%s); \
	IR_NET=$* IR_ODB=$(IR_ODB) IR_POWER=$(IR_POWER) IR_DIR=$(IR_DIR) IR_THREADS=$(IR_THREADS) \
	  nice -n 10 openroad -exit -no_init -no_splash -threads $(IR_THREADS) flow/ir.tcl \
	  > $(IR_DIR)/$*.log 2>&1 || { tail -n 20 $(IR_DIR)/$*.log; rm -f $(IR_DIR)/$*.rpt; exit 1; }; \
	echo "ir $*: done in $$(( $$(date +%s) - start )) s, report $(IR_DIR)/$*.rpt"

$(IR_DIR)/%.png: $(IR_DIR)/%.rpt $(IR_DIR)/%.voltage.csv flow/ir_map.py
	$(PYTHON_EXE) flow/ir_map.py --rail $* --report $(IR_DIR)/$*.rpt \
	  --voltage $(IR_DIR)/$*.voltage.csv --out $@
