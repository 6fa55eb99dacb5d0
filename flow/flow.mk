# SETTINGS
FLOW_DESIGN ?= fbt_slice
FLOW_BUILD ?= build/$(FLOW_DESIGN)
FLOW_RTL ?= $(sort $(wildcard rtl/*.sv))
FLOW_THREADS := 8
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3

flow_openroad = $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit
flow_tools := $(shell $(YOSYS) -V 2>&1; $(OPENROAD) -version 2>&1) $(FLOW_HOME)

# INPUT HASHES
# A stage reruns when the content of its inputs from the checkout changes, whatever their dates,
# because a later session gets the build folder back with a freshly laid checkout. Each stage hashes
# the settings up to its own section, and sees its upstream checkpoint by date inside the build folder.
flow_settings = awk '/^\# $(1)$$/ {exit} {print}' flow/config.tcl
flow_hash = $(firstword $(shell ($(if $(2),$(call flow_settings,$(2)),cat flow/config.tcl); \
  cat $(1); echo '$(1) $(flow_tools)') | sha256sum))
flow_recorded = $(shell cat $(FLOW_BUILD)/$(1).inputs.sha 2>/dev/null)
flow_changed = $(if $(filter $(flow_sha_$(1)),$(call flow_recorded,$(1))),,flow-force)

# Stages read the functional SDC alone; the modes check reads both
flow_common := flow/common.tcl constraints/$(FLOW_DESIGN).func.sdc
flow_sha_synth := $(call flow_hash,$(FLOW_RTL) flow/synth.tcl flow/abc.script,FLOORPLAN)
flow_sha_modes := $(call flow_hash,$(flow_common) flow/checks.tcl flow/check_modes.tcl,FLOORPLAN)
flow_sha_modes_shift := $(call flow_hash,$(flow_common) constraints/$(FLOW_DESIGN).shift.sdc flow/checks.tcl \
  flow/check_modes.tcl,TAPS)
flow_sha_floorplan := $(call flow_hash,$(flow_common) flow/floorplan.tcl,SCAN)
flow_sha_scan := $(call flow_hash,$(flow_common) flow/scan_replace.tcl,TAPS)
flow_sha_tap := $(call flow_hash,$(flow_common) flow/tapcell.tcl,POWER GRID)
flow_sha_pdn := $(call flow_hash,$(flow_common) flow/pdn.tcl,PLACEMENT)
flow_sha_global_place := $(call flow_hash,$(flow_common) flow/checks.tcl flow/global_place.tcl,CLOCK TREE)
flow_sha_scan_stitch := $(call flow_hash,$(flow_common) flow/checks.tcl flow/scan_stitch.tcl,CLOCK TREE)
flow_sha_repair := $(call flow_hash,$(flow_common) flow/repair.tcl,CLOCK TREE)
flow_sha_detail_place := $(call flow_hash,$(flow_common) flow/checks.tcl flow/detail_place.tcl,CLOCK TREE)
flow_sha_cts := $(call flow_hash,$(flow_common) flow/checks.tcl flow/timing.tcl flow/scan_chains.tcl flow/cts.tcl,ROUTING)
flow_sha_cts_repair := $(call flow_hash,$(flow_common) flow/checks.tcl flow/timing.tcl flow/cts_repair.tcl,ROUTING)
flow_sha_global_route := $(call flow_hash,$(flow_common) flow/checks.tcl flow/timing.tcl flow/global_route.tcl,ECO)
flow_sha_detail_route := $(call flow_hash,$(flow_common) flow/checks.tcl flow/timing.tcl flow/detail_route.tcl,ECO)
flow_sha_eco := $(call flow_hash,$(flow_common) flow/checks.tcl flow/timing.tcl flow/route.tcl flow/eco.tcl,FINISH)
flow_sha_finish := $(call flow_hash,$(flow_common) flow/checks.tcl flow/timing.tcl flow/finish.tcl)

# Runs one stage with its log, and records its input hash once it has passed
define flow_run
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "flow: $(1)"
	@start=$$(date +%s); \
	( export FLOW_BUILD=$(FLOW_BUILD) FLOW_RTL="$(FLOW_RTL)"; $(2) ) > $(FLOW_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -40 $(FLOW_BUILD)/logs/$(1).log; echo "flow: $(1) failed, log in $(FLOW_BUILD)/logs/$(1).log"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start ))" >> $(FLOW_BUILD)/logs/runtimes.txt
	@echo $(flow_sha_$(1)) > $(FLOW_BUILD)/$(1).inputs.sha
endef

# STAGES
$(FLOW_BUILD)/1_synth.v: $(call flow_changed,synth)
	$(call flow_run,synth,$(YOSYS) -c flow/synth.tcl)

# The functional SDC against the netlist, before any placement time is spent
$(FLOW_BUILD)/modes.checked: $(FLOW_BUILD)/1_synth.v $(call flow_changed,modes)
	$(call flow_run,modes,FLOW_MODE=func $(flow_openroad) flow/check_modes.tcl)
	@touch $@

# The shift SDC names the scan flops, so it is checked once they are in. The tap stage waits for the
# check but does not read its result.
$(FLOW_BUILD)/modes_shift.checked: $(FLOW_BUILD)/2_2_scan.odb $(call flow_changed,modes_shift)
	$(call flow_run,modes_shift,FLOW_MODE=shift $(flow_openroad) flow/check_modes.tcl)
	@touch $@

$(FLOW_BUILD)/2_3_tap.odb: | $(FLOW_BUILD)/modes_shift.checked

# The modes check must pass first, but the floorplan does not read its result
$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/1_synth.v $(call flow_changed,floorplan) | $(FLOW_BUILD)/modes.checked
	$(call flow_run,floorplan,$(flow_openroad) flow/floorplan.tcl)

$(FLOW_BUILD)/2_2_scan.odb: $(FLOW_BUILD)/2_1_floorplan.odb $(call flow_changed,scan)
	$(call flow_run,scan,$(flow_openroad) flow/scan_replace.tcl)

$(FLOW_BUILD)/2_3_tap.odb: $(FLOW_BUILD)/2_2_scan.odb $(call flow_changed,tap)
	$(call flow_run,tap,$(flow_openroad) flow/tapcell.tcl)

$(FLOW_BUILD)/2_4_pdn.odb: $(FLOW_BUILD)/2_3_tap.odb $(call flow_changed,pdn)
	$(call flow_run,pdn,$(flow_openroad) flow/pdn.tcl)

$(FLOW_BUILD)/3_1_global_place.odb: $(FLOW_BUILD)/2_4_pdn.odb $(call flow_changed,global_place)
	$(call flow_run,global_place,$(flow_openroad) flow/global_place.tcl)

# Chains are stitched by location once the cells have settled
$(FLOW_BUILD)/3_2_scan_stitch.odb: $(FLOW_BUILD)/3_1_global_place.odb $(call flow_changed,scan_stitch)
	$(call flow_run,scan_stitch,$(flow_openroad) flow/scan_stitch.tcl)

$(FLOW_BUILD)/3_3_repair.odb: $(FLOW_BUILD)/3_2_scan_stitch.odb $(call flow_changed,repair)
	$(call flow_run,repair,$(flow_openroad) flow/repair.tcl)

$(FLOW_BUILD)/3_4_detail_place.odb: $(FLOW_BUILD)/3_3_repair.odb $(call flow_changed,detail_place)
	$(call flow_run,detail_place,$(flow_openroad) flow/detail_place.tcl)

$(FLOW_BUILD)/4_1_cts.odb: $(FLOW_BUILD)/3_4_detail_place.odb $(call flow_changed,cts)
	$(call flow_run,cts,$(flow_openroad) flow/cts.tcl)

$(FLOW_BUILD)/4_2_cts_repair.odb: $(FLOW_BUILD)/4_1_cts.odb $(call flow_changed,cts_repair)
	$(call flow_run,cts_repair,$(flow_openroad) flow/cts_repair.tcl)

$(FLOW_BUILD)/5_1_global_route.odb: $(FLOW_BUILD)/4_2_cts_repair.odb $(call flow_changed,global_route)
	$(call flow_run,global_route,$(flow_openroad) flow/global_route.tcl)

$(FLOW_BUILD)/5_2_detail_route.odb: $(FLOW_BUILD)/5_1_global_route.odb $(call flow_changed,detail_route)
	$(call flow_run,detail_route,$(flow_openroad) flow/detail_route.tcl)

# Last violations of the routed database, fixed in place
$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/5_2_detail_route.odb $(call flow_changed,eco)
	$(call flow_run,eco,$(flow_openroad) flow/eco.tcl)

$(FLOW_BUILD)/6_1_finish.odb: $(FLOW_BUILD)/5_3_eco.odb $(call flow_changed,finish)
	$(call flow_run,finish,$(flow_openroad) flow/finish.tcl)

# TARGETS
.PHONY: synth floorplan place route finish flow-ci flow-force
flow-force:

synth: $(FLOW_BUILD)/1_synth.v

floorplan: $(FLOW_BUILD)/2_4_pdn.odb

place: $(FLOW_BUILD)/3_4_detail_place.odb
	$(PYTHON) scripts/check_floorplan.py --floorplan $(FLOW_BUILD)/2_1_floorplan.def \
	  --placed $(FLOW_BUILD)/3_4_detail_place.def

route: $(FLOW_BUILD)/5_3_eco.odb

finish: $(FLOW_BUILD)/6_1_finish.odb

# Synthesis through global placement, with the stage checks and the floorplan check
flow-ci: $(FLOW_BUILD)/3_2_scan_stitch.odb
	$(PYTHON) scripts/check_floorplan.py --floorplan $(FLOW_BUILD)/2_1_floorplan.def \
	  --placed $(FLOW_BUILD)/3_2_scan_stitch.def --global-placement

# DESIGN AIDS
# Instances and cell area by kind at each checkpoint of a build, and hold endpoints and hold cells by
# class with the clock arrival of each branch at one checkpoint and corner
CENSUS_STAGES ?= 2_1_floorplan 2_2_scan 2_3_tap 2_4_pdn 3_1_global_place 3_2_scan_stitch 3_3_repair \
  3_4_detail_place 4_1_cts 4_2_cts_repair 5_1_global_route 5_2_detail_route 5_3_eco 6_1_finish
CENSUS_OUT ?= $(FLOW_BUILD)/reports/census

.PHONY: census hold-classes clock-slews
census:
	@mkdir -p $(CENSUS_OUT)
	@for stage in $(CENSUS_STAGES); do \
	  test -f $(FLOW_BUILD)/$$stage.odb || { echo "census: no $(FLOW_BUILD)/$$stage.odb"; exit 1; }; \
	  CENSUS_DB=$(FLOW_BUILD)/$$stage.odb CENSUS_SYNTH=$(FLOW_BUILD)/1_synth.v CENSUS_REPORT=$(CENSUS_OUT)/$$stage.txt \
	    $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/instance_kinds.tcl > $(CENSUS_OUT)/$$stage.log 2>&1 \
	    || { tail -5 $(CENSUS_OUT)/$$stage.log; exit 1; }; \
	done
	$(PYTHON) scripts/census_table.py $(foreach stage,$(CENSUS_STAGES),$(CENSUS_OUT)/$(stage).txt) | tee $(CENSUS_OUT)/table.txt

# Worst clock pin slews and the clock gates' nets of one checkpoint, a corner a session; the final one
# is timed with its extracted parasitics
SLEW_STAGE ?= final
SLEW_CORNERS ?= ss tt
# A clock gate cell that every gate takes for the measurement, such as ICGx3; empty keeps each gate's own
SLEW_GATE ?=
clock-slews:
	@mkdir -p $(FLOW_BUILD)/reports/slew
	@for corner in $(SLEW_CORNERS); do \
	  spef=$$(test $(SLEW_STAGE) = final && echo $(FLOW_BUILD)/final.spef); \
	  report=$(FLOW_BUILD)/reports/slew/$(SLEW_STAGE).$$corner$(if $(SLEW_GATE),.$(SLEW_GATE)); \
	  env FLOW_BUILD=$(FLOW_BUILD) CLOCK_SLEW_DB=$(FLOW_BUILD)/$(SLEW_STAGE).odb $${spef:+CLOCK_SLEW_SPEF=$$spef} \
	    $(if $(SLEW_GATE),CLOCK_SLEW_GATE=$(SLEW_GATE)) CLOCK_SLEW_CORNER=$$corner CLOCK_SLEW_REPORT=$$report.txt \
	    $(OPENROAD) -no_init -no_splash -threads 2 -exit scripts/clock_pin_slews.tcl > $$report.log 2>&1 \
	    || { tail -5 $$report.log; exit 1; }; \
	  head -25 $$report.txt; \
	done

# HOLD_STAGE names a checkpoint; the final one is timed with its extracted parasitics
HOLD_STAGE ?= 4_1_cts
HOLD_CORNERS ?= ss ff
hold-classes:
	@mkdir -p $(FLOW_BUILD)/reports/hold
	@for corner in $(HOLD_CORNERS); do \
	  spef=$$(test $(HOLD_STAGE) = final && echo $(FLOW_BUILD)/final.spef); \
	  env FLOW_BUILD=$(FLOW_BUILD) HOLD_DB=$(FLOW_BUILD)/$(HOLD_STAGE).odb $${spef:+HOLD_SPEF=$$spef} HOLD_CORNER=$$corner \
	    HOLD_MARGIN=10 HOLD_REPORT=$(FLOW_BUILD)/reports/hold/$(HOLD_STAGE).$$corner.txt \
	    $(OPENROAD) -no_init -no_splash -threads 2 -exit scripts/hold_classes.tcl > $(FLOW_BUILD)/reports/hold/$(HOLD_STAGE).$$corner.log 2>&1 \
	    || { tail -5 $(FLOW_BUILD)/reports/hold/$(HOLD_STAGE).$$corner.log; exit 1; }; \
	  env FLOW_BUILD=$(FLOW_BUILD) BRANCH_DB=$(FLOW_BUILD)/$(HOLD_STAGE).odb $${spef:+BRANCH_SPEF=$$spef} BRANCH_CORNER=$$corner \
	    BRANCH_REPORT=$(FLOW_BUILD)/reports/hold/$(HOLD_STAGE).$$corner.branches.txt \
	    $(OPENROAD) -no_init -no_splash -threads 2 -exit scripts/clock_branches.tcl > $(FLOW_BUILD)/reports/hold/$(HOLD_STAGE).$$corner.branches.log 2>&1 \
	    || { tail -5 $(FLOW_BUILD)/reports/hold/$(HOLD_STAGE).$$corner.branches.log; exit 1; }; \
	done
	@for corner in $(HOLD_CORNERS); do head -9 $(FLOW_BUILD)/reports/hold/$(HOLD_STAGE).$$corner.txt; \
	  sed -n '/^hold cells by class/,$$p' $(FLOW_BUILD)/reports/hold/$(HOLD_STAGE).$$corner.txt; \
	  head -5 $(FLOW_BUILD)/reports/hold/$(HOLD_STAGE).$$corner.branches.txt; done
