# ============================================================================
# Makefile : banchory-bfd build entry points
# ============================================================================

.DEFAULT_GOAL := place

include flow/Makefile
include flow/ci.mk
include flow/checks.mk
include flow/signoff.mk
include flow/ir.mk
include flow/em.mk
include flow/power.mk
include flow/bench.mk
include flow/units.mk
