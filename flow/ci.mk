# ============================================================================
# ci.mk : continuous integration and floorplan check targets
# ============================================================================

FLOW_BUILD      ?= build/flow
SIGNOFF_CONFIG  ?= signoff/bfd_chip.toml
CI_THREADS      ?= 4
FLOORPLAN_ODB   ?= $(FLOW_BUILD)/3_place.odb
FLOORPLAN_BAD   ?= build/signoff-floorplan
CHECK_FLOORPLAN  = openroad -exit -no_init -no_splash flow/check_floorplan.tcl

# Bad inputs of the floorplan check, each with the item that it must fail
FLOORPLAN_CASES := floorplan_flipped_macro:macro_orientation floorplan_cell_in_keep_out:keep_out

.PHONY: ci ci-function ci-bursts ci-place ci-early ci-floorplan check-floorplan check-floorplan-bad

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

# Every step runs and prints its result, so one failure hides no other. The
# steps after placement judge its database and fail without it.
ci:
	@failed=0; \
	step() { \
	  if $(MAKE) --no-print-directory $$1; then echo "ci: PASS $$1"; \
	  else echo "ci: FAIL $$1"; failed=$$((failed + 1)); return 1; fi; \
	}; \
	step ci-function; \
	step ci-bursts; \
	if step ci-place; then \
	  step ci-early; \
	  step ci-floorplan; \
	else \
	  echo "ci: FAIL ci-early (no placed database)"; \
	  echo "ci: FAIL ci-floorplan (no placed database)"; \
	  failed=$$((failed + 2)); \
	fi; \
	test $$failed -eq 0

# Mutants repeat every bench run once for each of 50 mutants (about ten
# minutes at four threads); coverage runs the bench once more.
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out build/signoff-ci

# Bench runs too long for the sign-off list, and the FIFO's unit bench
ci-bursts:
	$(MAKE) --no-print-directory check-bursts
	$(MAKE) --no-print-directory unit-fifo

# CI judges constraints, macros and supplies on the placed database, not
# slack, so it skips the setup repair that takes half the placement time.
ci-place:
	$(MAKE) --no-print-directory place PLACE_REPAIR=0

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/3_place.odb -j $(CI_THREADS) --out build/signoff-early

ci-floorplan: check-floorplan

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

check-floorplan:
	FLOORPLAN_ODB=$(FLOORPLAN_ODB) $(CHECK_FLOORPLAN)

# Each case damages a copy of the placed database. The check must pass the
# case's item on the clean database, fail it on the copy, and exit non-zero.
check-floorplan-bad:
	@mkdir -p $(FLOORPLAN_BAD)
	@test -f $(FLOORPLAN_ODB) || { echo "check-floorplan-bad: $(FLOORPLAN_ODB) missing"; exit 1; }
	@FLOORPLAN_ODB=$(FLOORPLAN_ODB) $(CHECK_FLOORPLAN) > $(FLOORPLAN_BAD)/clean.log 2>&1 || true
	@failed=0; \
	for entry in $(FLOORPLAN_CASES); do \
	  case_name=$${entry%%:*}; check_item=$${entry#*:}; \
	  bad_odb=$(FLOORPLAN_BAD)/$$case_name.odb; log=$(FLOORPLAN_BAD)/$$case_name.log; \
	  FLOORPLAN_ODB=$(FLOORPLAN_ODB) FLOORPLAN_BAD_ODB=$$bad_odb \
	    openroad -exit -no_init -no_splash tests/cases/$$case_name.tcl > $$log.make 2>&1 \
	    || { echo "FAIL $$case_name: the case did not build, see $$log.make"; failed=1; continue; }; \
	  if FLOORPLAN_ODB=$$bad_odb $(CHECK_FLOORPLAN) > $$log 2>&1; then \
	    echo "FAIL $$case_name: the check passed the damaged database"; failed=1; \
	  elif ! grep -q "^PASS $$check_item " $(FLOORPLAN_BAD)/clean.log; then \
	    echo "FAIL $$case_name: $$check_item does not pass on the clean database, so the case proves nothing"; failed=1; \
	  elif ! grep -q "^FAIL $$check_item " $$log; then \
	    echo "FAIL $$case_name: the check failed, but not on $$check_item"; failed=1; \
	  else \
	    echo "PASS $$case_name: $$(grep "^FAIL $$check_item " $$log)"; \
	  fi; \
	done; \
	test $$failed -eq 0
