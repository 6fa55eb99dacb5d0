# SETTINGS
FLOW_DESIGN ?= fbt_slice
FLOW_BUILD ?= build/$(FLOW_DESIGN)
OPENROAD ?= openroad
HANDOFF ?= build/handoff
HANDOFF_DB ?= $(FLOW_BUILD)/final.odb
HANDOFF_GDS ?= $(FLOW_BUILD)/final.gds
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := ss tt ff
# Libraries loaded while the SDC is written
HANDOFF_SDC_CORNER ?= ss
# 0 for a database without its clock tree, where clocks stay ideal
HANDOFF_CLOCK_TREE ?= 1
# spef on a routed database, estimate on a placed one
HANDOFF_PARASITICS ?= spef
# Sign-off runs whose timing reports go with the views, one for each grade. The drop reports are the
# 1.0 GHz run's.
HANDOFF_SIGNOFF ?= build/signoff/$(FLOW_DESIGN)
HANDOFF_SIGNOFF_1GHZ ?= build/signoff/$(FLOW_DESIGN)_1ghz
HANDOFF_MODES := func shift
HANDOFF_REPORT_CORNERS := SS TT FF

handoff_spef_file := $(if $(filter spef,$(HANDOFF_PARASITICS)),$(HANDOFF)/$(FLOW_DESIGN).spef)

# Runs one view's session with its log, and fails on an error or a missing output
define handoff_run
	@mkdir -p $(HANDOFF)/logs
	@echo "handoff: $(1)"
	@FLOW_BUILD=$(FLOW_BUILD) HANDOFF_DIR=$(HANDOFF) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_THREADS=$(HANDOFF_THREADS) \
	  HANDOFF_CLOCK_TREE=$(HANDOFF_CLOCK_TREE) HANDOFF_SPEF=$(handoff_spef_file) $(3) \
	  $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(2) > $(HANDOFF)/logs/$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/$(1).log; echo "handoff: $(1) failed, log in $(HANDOFF)/logs/$(1).log"; exit 1; }
	@! grep -E "^\[ERROR" $(HANDOFF)/logs/$(1).log || { echo "handoff: $(1) logged errors"; exit 1; }
endef

# VIEWS
$(HANDOFF)/$(FLOW_DESIGN).gds: $(HANDOFF_GDS)
	@mkdir -p $(HANDOFF)
	cp $< $@.tmp
	mv $@.tmp $@

$(HANDOFF)/$(FLOW_DESIGN).lef: $(HANDOFF_DB) flow/handoff_lef.tcl
	$(call handoff_run,lef,flow/handoff_lef.tcl)
	@test -s $@

$(HANDOFF)/$(FLOW_DESIGN).v $(HANDOFF)/$(FLOW_DESIGN).pg.v &: $(HANDOFF_DB) flow/handoff_netlist.tcl
	$(call handoff_run,netlist,flow/handoff_netlist.tcl)
	@test -s $(HANDOFF)/$(FLOW_DESIGN).v && test -s $(HANDOFF)/$(FLOW_DESIGN).pg.v

$(HANDOFF)/$(FLOW_DESIGN).spef: $(HANDOFF_DB) flow/handoff_spef.tcl
	$(call handoff_run,spef,flow/handoff_spef.tcl)
	@test -s $@

$(HANDOFF)/$(FLOW_DESIGN)_%.lib: $(HANDOFF_DB) $(handoff_spef_file) constraints/$(FLOW_DESIGN).func.sdc \
  flow/handoff_load.tcl flow/handoff_lib.tcl
	$(call handoff_run,lib_$*,flow/handoff_lib.tcl,HANDOFF_CORNER=$*)
	@test -s $@

$(HANDOFF)/$(FLOW_DESIGN).%.sdc: $(HANDOFF_DB) $(handoff_spef_file) constraints/$(FLOW_DESIGN).%.sdc \
  flow/handoff_load.tcl flow/handoff_sdc.tcl
	$(call handoff_run,sdc_$*,flow/handoff_sdc.tcl,HANDOFF_CORNER=$(HANDOFF_SDC_CORNER) HANDOFF_MODE=$* HANDOFF_SDC=$@)
	@test -s $@

# The database is built at 1.0 GHz; the 900 MHz grade takes the same views with its own functional SDC
$(HANDOFF)/$(FLOW_DESIGN)_900mhz.func.sdc: $(HANDOFF_DB) $(handoff_spef_file) constraints/$(FLOW_DESIGN).func.sdc \
  flow/handoff_load.tcl flow/handoff_sdc.tcl
	$(call handoff_run,sdc_func_900mhz,flow/handoff_sdc.tcl,HANDOFF_CORNER=$(HANDOFF_SDC_CORNER) HANDOFF_MODE=func \
	  HANDOFF_PERIOD=1111 HANDOFF_SDC=$@)
	@test -s $@

# REPORTS
# The sign-off runs' own setup, hold and drop reports, copied under names that give grade, mode and
# corner. A timing report without a grade in its name is the 900 MHz run's.
handoff_timing_reports := $(foreach grade,_ _1ghz_,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_REPORT_CORNERS),\
  $(foreach check,setup hold,$(HANDOFF)/reports/timing$(grade)$(mode)_$(corner)_$(check).rpt))))
handoff_ir_reports := $(HANDOFF)/reports/ir_VDD.rpt $(HANDOFF)/reports/ir_VSS.rpt

$(HANDOFF)/reports/timing_%.rpt: FORCE
	@mkdir -p $(HANDOFF)/reports
	@source=$(if $(filter 1ghz_%,$*),$(HANDOFF_SIGNOFF_1GHZ),$(HANDOFF_SIGNOFF))/timing/$$(echo $(patsubst 1ghz_%,%,$*) \
	  | awk -F_ '{print $$1 "/" $$2 "/" $$3}').rpt; \
	test -s $$source || { echo "handoff: no sign-off report $$source"; exit 1; }; \
	cp $$source $@

$(HANDOFF)/reports/ir_%.rpt: FORCE
	@mkdir -p $(HANDOFF)/reports
	@test -s $(HANDOFF_SIGNOFF_1GHZ)/ir/$*.log || { echo "handoff: no sign-off drop report $(HANDOFF_SIGNOFF_1GHZ)/ir/$*.log"; exit 1; }
	@grep -q "Percentage drop" $(HANDOFF_SIGNOFF_1GHZ)/ir/$*.log || { echo "handoff: $(HANDOFF_SIGNOFF_1GHZ)/ir/$*.log has no drop figure"; exit 1; }
	@cp $(HANDOFF_SIGNOFF_1GHZ)/ir/$*.log $@

# TARGETS
.PHONY: handoff handoff-revision handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef handoff-sdc \
  handoff-reports FORCE
FORCE:

handoff-gds: $(HANDOFF)/$(FLOW_DESIGN).gds

handoff-lef: $(HANDOFF)/$(FLOW_DESIGN).lef

# Each corner is written in its own session
handoff-lib: $(HANDOFF_CORNERS:%=$(HANDOFF)/$(FLOW_DESIGN)_%.lib)

handoff-netlist: $(HANDOFF)/$(FLOW_DESIGN).v

handoff-spef: $(HANDOFF)/$(FLOW_DESIGN).spef

handoff-sdc: $(HANDOFF)/$(FLOW_DESIGN).func.sdc $(HANDOFF)/$(FLOW_DESIGN)_900mhz.func.sdc $(HANDOFF)/$(FLOW_DESIGN).shift.sdc

handoff-reports: $(handoff_timing_reports) $(handoff_ir_reports)

handoff-revision: handoff-gds handoff-lef handoff-netlist handoff-spef handoff-sdc handoff-lib handoff-reports

# Both revisions, each in a folder of its own, the ECO revision with its script and patches
.PHONY: handoff-base handoff-eco
handoff-base:
	$(MAKE) --no-print-directory handoff-revision HANDOFF=build/handoff/base

handoff-eco:
	$(MAKE) --no-print-directory handoff-revision HANDOFF=build/handoff/eco FLOW_BUILD=build/fbt_slice_eco \
	  HANDOFF_SIGNOFF=build/signoff/fbt_slice_eco HANDOFF_SIGNOFF_1GHZ=build/signoff/fbt_slice_1ghz_eco
	@mkdir -p build/handoff/eco/eco
	cp eco/rtl.patch eco/bench.patch flow/eco_revision.tcl build/handoff/eco/eco/

handoff: handoff-base handoff-eco
