# ============================================================================
# Makefile : flow stages from RTL to the routed database
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

FLOW_BUILD    ?= build/flow
RTL_LIST      ?= flow/rtl_files.f
SDC_FILE      ?= sdc/bfd_chip_flow.sdc
# Placement and routing repeat exactly only at one thread count. The
# reference run of the README (run 53) used six, as do the defaults here;
# runs up to 52 used eight unless their record names another count.
NUM_THREADS   ?= 6
# Global route, detailed route and the ECO may run at another count, to
# show that the result does not rest on the router's thread count.
ROUTE_THREADS ?= $(NUM_THREADS)
ABC_PERIOD_PS ?= 8333
PLACE_TIMING  ?= 0
PLACE_REPAIR  ?= 1
# Placement fences (flow/fence.tcl, set in flow/place.tcl)
FENCES        ?= correction reads

PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IO_DIR        ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io

YOSYS         ?= yosys
OPENROAD      ?= openroad

# save_image draws without a display
QT_QPA_PLATFORM ?= offscreen

export FLOW_BUILD RTL_LIST SDC_FILE NUM_THREADS ABC_PERIOD_PS PLACE_TIMING PLACE_REPAIR FENCES PLATFORM_DIR SRAM_DIR IO_DIR QT_QPA_PLATFORM
export FLOW_RTL_LIST = $(RTL_LIST)

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c

RTL_FILES     := $(shell sed -e 's/\#.*//' -e '/^[[:space:]]*$$/d' $(RTL_LIST) 2>/dev/null)
PMON_VIEWS    := views/bfd_pmon.lef $(wildcard views/bfd_pmon_*.lib)
TECH_SCRIPT   := flow/tech.tcl
SDC_PARTS     := $(filter-out $(SDC_FILE),$(wildcard $(dir $(SDC_FILE))*.sdc))

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage's stamp holds the hash of its inputs and settings, and is rewritten
# only when that hash changes. Stages depend on stamps, so a stage is redone
# when the content of an input changes, whatever the file dates say.
define update_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@echo "$(1): started $$(date +%T)"
	@start=$$(date +%s); \
	$(2) > $(FLOW_BUILD)/logs/$(1).log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/$(1).log; exit 1; }; \
	echo "$(1): done in $$(( $$(date +%s) - start )) s, log $(FLOW_BUILD)/logs/$(1).log"
	@for file in $@ $(basename $@).v $(basename $@).def; do \
	  if test -f $$file; then echo "$$(sha256sum < $$file | cut -c1-64)  $$(basename $$file)"; fi; \
	done | sort -u -k2 | tee -a $(FLOW_BUILD)/fingerprints.txt | sed 's/^/$(1): sha256 /'
endef

OPENROAD_RUN = $(OPENROAD) -exit -no_init -no_splash -threads $(NUM_THREADS)
ROUTE_RUN    = NUM_THREADS=$(ROUTE_THREADS) $(OPENROAD) -exit -no_init -no_splash -threads $(ROUTE_THREADS)

.PHONY: synth floorplan scan pdn place stitch cts repair grt route eco close final flow-clean FORCE
.DELETE_ON_ERROR:

synth:     $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_1_floorplan.odb
scan:      $(FLOW_BUILD)/2_2_scan.odb
pdn:       $(FLOW_BUILD)/2_3_pdn.odb
place:     $(FLOW_BUILD)/3_place.odb
stitch:    $(FLOW_BUILD)/3_2_stitch.odb
cts:       $(FLOW_BUILD)/4_1_cts.odb
repair:    $(FLOW_BUILD)/4_4_hold_capture.odb
grt:       $(FLOW_BUILD)/5_1_grt.odb
route:     $(FLOW_BUILD)/5_2_route.odb
eco:       $(FLOW_BUILD)/5_3_eco.odb
close:     $(FLOW_BUILD)/5_5_close.odb
final:     $(FLOW_BUILD)/6_final.odb

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(FLOW_BUILD)/1_synth.sha: FORCE
	@for file in $(RTL_FILES); do \
	  test -f $$file || { echo "synth: $$file is listed in $(RTL_LIST) but missing"; exit 1; }; \
	done
	@for file in rtl/*.sv; do \
	  grep -qx "$$file" $(RTL_LIST) || [ "$(RTL_LIST)" != flow/rtl_files.f ] || \
	    { echo "synth: $$file is not listed in $(RTL_LIST)"; exit 1; }; \
	done
	$(call update_stamp,$(RTL_LIST) $(RTL_FILES) flow/synth.tcl,$(ABC_PERIOD_PS))

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/1_synth.sha
	$(call run_stage,1_synth,$(YOSYS) -c flow/synth.tcl)

# ----------------------------------------------------------------------------
# Floorplan, scan replacement and power grid
# ----------------------------------------------------------------------------

$(FLOW_BUILD)/2_1_floorplan.sha: $(FLOW_BUILD)/1_synth.v FORCE
	$(call update_stamp,$< flow/floorplan.tcl $(TECH_SCRIPT) $(PMON_VIEWS),)

$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/2_1_floorplan.sha
	$(call run_stage,2_1_floorplan,$(OPENROAD_RUN) flow/floorplan.tcl)

$(FLOW_BUILD)/2_2_scan.sha: $(FLOW_BUILD)/2_1_floorplan.odb FORCE
	$(call update_stamp,$< flow/scan.tcl $(TECH_SCRIPT),)

$(FLOW_BUILD)/2_2_scan.odb: $(FLOW_BUILD)/2_2_scan.sha
	$(call run_stage,2_2_scan,$(OPENROAD_RUN) flow/scan.tcl)

$(FLOW_BUILD)/2_3_pdn.sha: $(FLOW_BUILD)/2_2_scan.odb FORCE
	$(call update_stamp,$< flow/pdn.tcl $(TECH_SCRIPT),)

$(FLOW_BUILD)/2_3_pdn.odb: $(FLOW_BUILD)/2_3_pdn.sha
	$(call run_stage,2_3_pdn,$(OPENROAD_RUN) flow/pdn.tcl)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

$(FLOW_BUILD)/3_place.sha: $(FLOW_BUILD)/2_3_pdn.odb FORCE
	@test -f $(SDC_FILE) || { echo "place: constraints $(SDC_FILE) missing"; exit 1; }
	$(call update_stamp,$< flow/place.tcl flow/fence.tcl $(TECH_SCRIPT) $(SDC_FILE) $(SDC_PARTS),$(NUM_THREADS) $(PLACE_TIMING) $(PLACE_REPAIR) $(FENCES))

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_place.sha
	$(call run_stage,3_place,$(OPENROAD_RUN) flow/place.tcl)

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

$(FLOW_BUILD)/3_2_stitch.sha: $(FLOW_BUILD)/3_place.odb FORCE
	$(call update_stamp,$< flow/stitch.tcl $(TECH_SCRIPT) $(SDC_FILE) $(SDC_PARTS),)

$(FLOW_BUILD)/3_2_stitch.odb: $(FLOW_BUILD)/3_2_stitch.sha
	$(call run_stage,3_2_stitch,$(OPENROAD_RUN) flow/stitch.tcl)

# ----------------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------------

$(FLOW_BUILD)/4_1_cts.sha: $(FLOW_BUILD)/3_2_stitch.odb FORCE
	$(call update_stamp,$< flow/cts.tcl $(TECH_SCRIPT) $(SDC_FILE) $(SDC_PARTS),)

$(FLOW_BUILD)/4_1_cts.odb: $(FLOW_BUILD)/4_1_cts.sha
	$(call run_stage,4_1_cts,$(OPENROAD_RUN) flow/cts.tcl)

# Setup and hold under the flow constraints, then hold under each test mode's
$(FLOW_BUILD)/4_2_repair.sha: $(FLOW_BUILD)/4_1_cts.odb FORCE
	$(call update_stamp,$< flow/repair.tcl $(TECH_SCRIPT) $(SDC_FILE) $(SDC_PARTS),)

$(FLOW_BUILD)/4_2_repair.odb: $(FLOW_BUILD)/4_2_repair.sha
	$(call run_stage,4_2_repair,REPAIR_MODE=func $(OPENROAD_RUN) flow/repair.tcl)

$(FLOW_BUILD)/4_3_hold_shift.sha: $(FLOW_BUILD)/4_2_repair.odb FORCE
	$(call update_stamp,$< flow/repair.tcl $(TECH_SCRIPT) $(SDC_PARTS),)

$(FLOW_BUILD)/4_3_hold_shift.odb: $(FLOW_BUILD)/4_3_hold_shift.sha
	$(call run_stage,4_3_hold_shift,REPAIR_MODE=shift $(OPENROAD_RUN) flow/repair.tcl)

$(FLOW_BUILD)/4_4_hold_capture.sha: $(FLOW_BUILD)/4_3_hold_shift.odb FORCE
	$(call update_stamp,$< flow/repair.tcl $(TECH_SCRIPT) $(SDC_PARTS),)

$(FLOW_BUILD)/4_4_hold_capture.odb: $(FLOW_BUILD)/4_4_hold_capture.sha
	$(call run_stage,4_4_hold_capture,REPAIR_MODE=capture $(OPENROAD_RUN) flow/repair.tcl)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

$(FLOW_BUILD)/5_1_grt.sha: $(FLOW_BUILD)/4_4_hold_capture.odb FORCE
	$(call update_stamp,$< flow/global_route.tcl flow/trunk_balance.tcl flow/hold_relief.tcl $(TECH_SCRIPT) $(SDC_FILE) $(SDC_PARTS),$(ROUTE_THREADS))

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/5_1_grt.sha
	$(call run_stage,5_1_grt,$(ROUTE_RUN) flow/global_route.tcl)

# The router's result depends on its thread count, so the count is stamped.
$(FLOW_BUILD)/5_2_route.sha: $(FLOW_BUILD)/5_1_grt.odb FORCE
	$(call update_stamp,$< flow/route.tcl $(TECH_SCRIPT) $(SDC_FILE) $(SDC_PARTS),$(ROUTE_THREADS))

$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/5_2_route.sha
	$(call run_stage,5_2_route,$(ROUTE_RUN) flow/route.tcl)

$(FLOW_BUILD)/5_3_eco.sha: $(FLOW_BUILD)/5_2_route.odb FORCE
	$(call update_stamp,$< flow/eco.tcl flow/hold_relief.tcl $(TECH_SCRIPT) $(SDC_FILE) $(SDC_PARTS),$(ROUTE_THREADS))

$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/5_3_eco.sha
	$(call run_stage,5_3_eco,$(ROUTE_RUN) flow/eco.tcl)

# Two closing rounds, each on the extracted parasitics of the stage before
# it, with the ECO's extraction settings (flow/close.tcl).
$(FLOW_BUILD)/5_4_close.sha: $(FLOW_BUILD)/5_3_eco.odb FORCE
	$(call update_stamp,$< flow/close.tcl flow/eco.tcl $(TECH_SCRIPT) $(SDC_FILE) $(SDC_PARTS),$(ROUTE_THREADS))

$(FLOW_BUILD)/5_4_close.odb: $(FLOW_BUILD)/5_4_close.sha
	$(call run_stage,5_4_close,CLOSE_FROM=5_3_eco CLOSE_TO=5_4_close CLOSE_ROUND=1 $(ROUTE_RUN) flow/close.tcl)

$(FLOW_BUILD)/5_5_close.sha: $(FLOW_BUILD)/5_4_close.odb FORCE
	$(call update_stamp,$< flow/close.tcl flow/eco.tcl $(TECH_SCRIPT) $(SDC_FILE) $(SDC_PARTS),$(ROUTE_THREADS))

$(FLOW_BUILD)/5_5_close.odb: $(FLOW_BUILD)/5_5_close.sha
	$(call run_stage,5_5_close,CLOSE_FROM=5_4_close CLOSE_TO=5_5_close CLOSE_ROUND=2 $(ROUTE_RUN) flow/close.tcl)

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

$(FLOW_BUILD)/6_final.sha: $(FLOW_BUILD)/5_5_close.odb FORCE
	$(call update_stamp,$< flow/final.tcl $(TECH_SCRIPT),)

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/6_final.sha
	$(call run_stage,6_final,$(OPENROAD_RUN) flow/final.tcl)

$(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/6_final.def: $(FLOW_BUILD)/6_final.odb

flow-clean:
	rm -rf $(FLOW_BUILD)
