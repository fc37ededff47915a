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

.PHONY: check-bursts check-burst_recovery

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

# The cell, memory and monitor models of the sign-off bench, then the RTL
# and bench files of design.json
$(BENCH_SIM): $(BENCH_MODELS) $(DESIGN_RTL) $(DESIGN_BENCH)
	@mkdir -p $(@D)
	$(BENCH_VERILATOR) --Mdir $(@D) $^ > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# ----------------------------------------------------------------------------
# Bursts of lines ended early
# ----------------------------------------------------------------------------

# Runs too long for the sign-off list, each printed as PASS or FAIL with its
# wall time. A run that times out or ends without BENCH PASS fails.
BURST_RUNS    ?= burst_recovery burst_lost_lines burst_lost_lengths
BURST_TIMEOUT ?= 300

check-bursts: $(BENCH_SIM)
	@failed=0; \
	for run in $(BURST_RUNS); do \
	  log=$(BENCH_BUILD)/$$run.log; \
	  start=$$(date +%s.%N); \
	  timeout $(BURST_TIMEOUT) $(BENCH_SIM) +verilator+seed+1 +test=$$run +period_ns=8.333 > $$log 2>&1; \
	  seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	  figure=$$(grep -o "RECOVERY .*" $$log | sed 's/^RECOVERY /, /'); \
	  if grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL\|%Error" $$log; then \
	    echo "PASS $$run ($$seconds s$$figure)"; \
	  else \
	    echo "FAIL $$run ($$seconds s): $$(grep -m1 "ERROR\|%Error" $$log || echo "no verdict, see $$log")"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

check-burst_recovery:
	@$(MAKE) --no-print-directory check-bursts BURST_RUNS=burst_recovery
