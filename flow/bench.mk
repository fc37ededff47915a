# ============================================================================
# bench.mk : testbench runs outside the sign-off list
# ============================================================================

BENCH_BUILD   ?= build/bench
BENCH_THREADS ?= 4

BENCH_TOP    := $(shell python3 -c "import json; print(json.load(open('design.json'))['bench']['top'])")
BENCH_SIM    := $(BENCH_BUILD)/sim/bench
BENCH_MODELS := $(CELL_MODELS) $(SRAM_MODELS) views/bfd_pmon.v

BENCH_VERILATOR = nice -n 10 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique -j $(BENCH_THREADS) --top-module $(BENCH_TOP) -o bench

.PHONY: check-burst_recovery

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

# The cell, memory and monitor models of the sign-off bench, then the RTL
# and bench files of design.json
$(BENCH_SIM): $(BENCH_MODELS) $(DESIGN_RTL) $(DESIGN_BENCH)
	@mkdir -p $(@D)
	$(BENCH_VERILATOR) --Mdir $(@D) $^ > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# ----------------------------------------------------------------------------
# Recovery after a burst that overflows the FIFO
# ----------------------------------------------------------------------------

# Every line that lost pixels keeps its values and window steps, so the
# backlog of 107 one-pixel lines outlasts the 48 full lines of the run, and
# this target fails while that stands.
check-burst_recovery: $(BENCH_SIM)
	@$(BENCH_SIM) +verilator+seed+1 +test=burst_recovery +period_ns=8.333 > $(BENCH_BUILD)/burst_recovery.log 2>&1; \
	figure=$$(grep -o "RECOVERY .*" $(BENCH_BUILD)/burst_recovery.log | sed 's/^RECOVERY //'); \
	if grep -q "^BENCH PASS" $(BENCH_BUILD)/burst_recovery.log; then \
	  echo "PASS burst_recovery"; \
	else \
	  echo "FAIL burst_recovery: $${figure:-no figure, see $(BENCH_BUILD)/burst_recovery.log}"; \
	  exit 1; \
	fi
