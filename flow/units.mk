# ============================================================================
# units.mk : unit benches of single blocks
# ============================================================================

UNIT_DIR   ?= build/units
UNIT_RTL   ?= rtl
UNIT_SEEDS ?= 1 2 3 4
UNIT_BURST ?= 1000000

UNIT_VERILATOR = verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style

.PHONY: units unit-records unit-records-order unit-fifo

units: unit-records unit-fifo

# ----------------------------------------------------------------------------
# Record merge pipeline
# ----------------------------------------------------------------------------

# UNIT_RTL may name another copy of rtl/, such as an older commit's
unit-records:
	@mkdir -p $(UNIT_DIR)
	$(UNIT_VERILATOR) --top-module bfd_label_records_tb --Mdir $(UNIT_DIR)/records -o records_tb \
	  tests/units/sg13g2_slgcp_1.sv $(UNIT_RTL)/bfd_clock_gate.sv $(UNIT_RTL)/bfd_label_translate.sv \
	  $(UNIT_RTL)/bfd_label_records.sv tests/units/bfd_label_records_tb.sv > $(UNIT_DIR)/records.build.log 2>&1
	@failed=0; \
	for seed in $(UNIT_SEEDS); do \
	  $(UNIT_DIR)/records/records_tb +seed=$$seed > $(UNIT_DIR)/records.seed$$seed.log 2>&1 || failed=$$((failed + 1)); \
	  grep -h "^directed\|^field" $(UNIT_DIR)/records.seed$$seed.log; \
	  grep -h -o "UNIT .*" $(UNIT_DIR)/records.seed$$seed.log | head -1 || echo "seed $$seed: no result"; \
	done; \
	echo "unit-records: $$failed of $(words $(UNIT_SEEDS)) seeds failed"; \
	test $$failed -eq 0

# A merged record moved again in the same row, with more than 65,535 pixels,
# differs from specification 8.6; this run shows the difference and fails
# while it stands.
unit-records-order: unit-records
	$(UNIT_DIR)/records/records_tb +order > $(UNIT_DIR)/records.order.log 2>&1; \
	status=$$?; grep -h "^MISS\|^field" $(UNIT_DIR)/records.order.log; \
	grep -h -o "UNIT .*" $(UNIT_DIR)/records.order.log | head -1; exit $$status

# ----------------------------------------------------------------------------
# Detector FIFO framing through overflow
# ----------------------------------------------------------------------------

# Mixed runs count lines of other lengths without failing on them. The burst
# runs send UNIT_BURST one-pixel lines between full lines, with the window
# taking a line ended early in six or seven cycles, and fail on any line
# out of place or of another length.

unit-fifo:
	@mkdir -p $(UNIT_DIR)
	$(UNIT_VERILATOR) --assert --top-module bfd_det_if_tb --Mdir $(UNIT_DIR)/fifo -o fifo_tb \
	  tests/units/sg13g2_slgcp_1.sv $(UNIT_RTL)/bfd_clock_gate.sv $(UNIT_RTL)/bfd_sync.sv \
	  $(UNIT_RTL)/bfd_det_if.sv tests/units/bfd_det_if_tb.sv > $(UNIT_DIR)/fifo.build.log 2>&1
	@failed=0; \
	for seed in $(UNIT_SEEDS); do for mode in uniform mixed; do \
	  log=$(UNIT_DIR)/fifo.$$mode.seed$$seed.log; \
	  $(UNIT_DIR)/fifo/fifo_tb +seed=$$seed +$$mode > $$log 2>&1 || failed=$$((failed + 1)); \
	  grep -h "^line\|^pixel" $$log | head -5; \
	  grep -h -o "UNIT .*" $$log | head -1 || echo "seed $$seed: no result"; \
	done; done; \
	for pace in 6 7; do \
	  log=$(UNIT_DIR)/fifo.burst.pace$$pace.log; \
	  $(UNIT_DIR)/fifo/fifo_tb +burst=$(UNIT_BURST) +pace=$$pace > $$log 2>&1 || failed=$$((failed + 1)); \
	  grep -h "^line\|^pixel" $$log | head -5; \
	  grep -h -o "UNIT .*" $$log | head -1 || echo "burst, pace $$pace: no result"; \
	done; \
	echo "unit-fifo: $$failed of $$(( 2 * $(words $(UNIT_SEEDS)) + 2 )) runs failed"; \
	test $$failed -eq 0
