# ============================================================================
# em.mk : supply current density at 1.25 times virus power
# ============================================================================

EM_DIR      ?= build/em
EM_ODB      ?= $(IR_ODB)
# Currents of the IR stage's solve, which must be of the same database
EM_IR_DIR   ?= $(IR_DIR)
# Instance power only names cells and gives the clock trunk's estimate.
# The currents come from the IR stage's solve with IR_POWER.
EM_POWER    ?= $(IR_POWER)
EM_TECH_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
EM_RAILS    := VDD VSS

.PHONY: em

# The judge runs every time and fails on a ratio above 1, a layer without
# a segment, a segment on no metal of the database or an unreadable input.
em: $(EM_DIR)/shapes.done $(foreach rail,$(EM_RAILS),$(EM_IR_DIR)/$(rail).current.csv $(EM_IR_DIR)/$(rail).rpt)
	$(PYTHON_EXE) flow/em.py --lef $(EM_TECH_LEF) --ir-dir $(EM_IR_DIR) --em-dir $(EM_DIR) \
	  --power $(EM_POWER) --database $(EM_ODB) --out $(EM_DIR)/em.rpt

# One session writes both rails' metal and the clock trunk's wires.
$(EM_DIR)/shapes.done: $(EM_ODB) flow/em.tcl
	@mkdir -p $(EM_DIR)
	@echo "em shapes: started $$(date +%T)"
	@EM_ODB=$(EM_ODB) EM_DIR=$(EM_DIR) nice -n 10 openroad -exit -no_init -no_splash -threads 1 flow/em.tcl \
	  > $(EM_DIR)/shapes.log 2>&1 || { tail -n 20 $(EM_DIR)/shapes.log; exit 1; }
	@touch $@
