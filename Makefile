# SETTINGS
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/fbt_slice.toml
CONFIG_1GHZ := signoff/fbt_slice_1ghz.toml
STDCELL_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RTL := $(sort $(wildcard rtl/*.sv))
SIM_MODELS := $(sort $(wildcard sim/*.sv))
BENCH := $(sort $(wildcard tb/*.sv))
BENCH_BUILD := build/bench

.PHONY: all lint bench-build function early early-1ghz ci signoff signoff-run signoff-run-1ghz checks scan-shift reset-sim \
  targets compare compare-1ghz mutant-proofs clock-skew clock-skew-900 compare-eco compare-eco-1ghz eco-signoff-run \
  eco-signoff-run-1ghz eco-reset-sim eco-targets eco-clock-skew eco-clock-skew-900 eco-mutant-proofs eco-checks

all: place

include flow/flow.mk
include flow/handoff.mk
include eco/eco.mk
-include model/model.mk

# RTL
# The kit's cell model brings a timescale that the RTL does not declare, so the RTL takes the bench's
# by default. The model's own warnings are turned off in flow/lint.vlt.
lint:
	@mkdir -p build
	@verilator --lint-only -Wall --timescale 1ns/1ps --top-module fbt_slice flow/lint.vlt \
	  $(RTL) $(SIM_MODELS) $(STDCELL_MODEL) > build/lint.log 2>&1; status=$$?; \
	if [ $$status != 0 ] || grep -q -E "^%(Warning|Error)" build/lint.log; then \
	  grep -E "^%(Warning|Error)" build/lint.log | head -40; \
	  grep -q -E "^%(Warning|Error)" build/lint.log || tail -20 build/lint.log; \
	  echo "lint: failed, verilator exit status $$status, log in build/lint.log"; exit 1; \
	fi
	@echo "lint: clean"

# SPEED GRADES
# One build at 1.0 GHz is signed off at 1.0 GHz and at 900 MHz. The 1.0 GHz levels read a copy of
# design.json with the core clock at 1.0 ns.
grade_design = $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]; \
  clocks or sys.exit("no clk clock in " + sys.argv[1]); \
  clocks[0].update(period_ns=1.0, target_ns=1.0); \
  open(sys.argv[2], "w").write(json.dumps(design, indent=2) + "\n")' $(1) $(2)

build/grade/design_1ghz.json: design.json
	@mkdir -p $(dir $@)
	$(call grade_design,$<,$@.tmp)
	@mv $@.tmp $@

# TESTBENCH
# Own build of the bench for traces; the sign-off command builds its own.
$(BENCH_BUILD)/Vfbt_slice_tb: $(RTL) $(SIM_MODELS) $(BENCH)
	@mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 8 --timescale 1ns/1ps \
	  --top-module fbt_slice_tb -Mdir $(BENCH_BUILD) -o Vfbt_slice_tb \
	  $(BENCH) $(RTL) $(SIM_MODELS) $(STDCELL_MODEL) > $(BENCH_BUILD)/build.log 2>&1 \
	  || { tail -30 $(BENCH_BUILD)/build.log; exit 1; }

bench-build: $(BENCH_BUILD)/Vfbt_slice_tb

# SIGN-OFF
# Each partial run gets its own folder, since a run empties the one it writes.
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

early: $(FLOW_BUILD)/3_2_scan_stitch.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/3_2_scan_stitch.odb --out build/signoff/early

early-1ghz: $(FLOW_BUILD)/3_2_scan_stitch.odb build/grade/design_1ghz.json
	$(SIGNOFF) run $(CONFIG_1GHZ) --early $(FLOW_BUILD)/3_2_scan_stitch.odb --out build/signoff/early_1ghz

ci: lint function eco-function flow-ci early early-1ghz compare

# PROJECT CHECKS
# What the sign-off command does not measure. Each check reads what the flow has built and fails when
# that is missing, so none of them starts the flow.
FINAL_DB ?= $(FLOW_BUILD)/final.odb
FINAL_NETLIST ?= $(FLOW_BUILD)/final.v
SCAN_REPORT ?= $(FLOW_BUILD)/reports/4_1_cts.scan.txt
CHECK_JOBS ?= 4

scan-shift:
	$(PYTHON) scripts/scan_shift.py $(FINAL_NETLIST) --report $(SCAN_REPORT)

RESET_SIM_RTL ?= rtl
RESET_SIM_BUILD ?= build/checks/reset_sim

reset-sim:
	status=0; \
	RESET_SIM_RTL=$(RESET_SIM_RTL) scripts/reset_sim.sh rtl $(RESET_SIM_BUILD)/rtl || status=1; \
	scripts/reset_sim.sh $(FINAL_NETLIST) $(RESET_SIM_BUILD)/final || status=1; \
	exit $$status

targets:
	CHECK_DB=$(FINAL_DB) $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/check_targets.tcl

compare:
	$(PYTHON) scripts/compare_revisions.py --jobs $(CHECK_JOBS)

compare-1ghz: build/grade/design_1ghz.json
	$(PYTHON) scripts/compare_revisions.py --design $< --build build/compare_1ghz --jobs $(CHECK_JOBS)

clock-skew:
	CLOCK_SKEW_DB=$(FINAL_DB) $(OPENROAD) -no_init -no_splash -exit scripts/clock_skew.tcl

clock-skew-900:
	CLOCK_SKEW_DB=$(FINAL_DB) CLOCK_SKEW_PERIOD=1111 $(OPENROAD) -no_init -no_splash -exit scripts/clock_skew.tcl

# MUTANT PROOFS
# Bench survivors that change no output with scan_en and test_mode low are proved so at their
# module's ports. The last proof is of a mutant that does change the outputs, and must find it.
MUTANT_PROOF := $(PYTHON) scripts/mutant_equiv.py --out build/mutant_equiv

mutant-proofs:
	$(MUTANT_PROOF)/take --expect equal --file rtl/fbt_bank.sv \
	  --find 'read_forward <= take && head_collides;' --replace "read_forward <= 1'b1 && head_collides;"
	$(MUTANT_PROOF)/barrier_group --expect equal --file rtl/fbt_barrier.sv \
	  --find '      a_group <= group_valid ? group_index : arrive_group;\n      a_size <= group_size;\n    end\n  end' \
	  --replace '      a_size <= group_size;\n    end\n    a_group <= group_valid ? group_index : arrive_group;\n  end'
	$(MUTANT_PROOF)/barrier_size --expect equal --file rtl/fbt_barrier.sv \
	  --find '      b_size <= a_size;\n      b_forward <= same_group;\n    end\n  end' \
	  --replace '      b_forward <= same_group;\n    end\n    b_size <= a_size;\n  end'
	$(MUTANT_PROOF)/collides --expect differ --file rtl/fbt_bank.sv \
	  --find 'read_forward <= take && head_collides;' --replace "read_forward <= take && 1'b1;"

# The ECO revision's bank keeps the same survivor, proved on the patched copy
eco-mutant-proofs: eco-src
	$(MUTANT_PROOF)/take_eco --expect equal --file $(ECO_SRC)/rtl/fbt_bank.sv \
	  --find 'read_forward <= take && head_collides;' --replace "read_forward <= 1'b1 && head_collides;"
	$(MUTANT_PROOF)/collides_eco --expect differ --file $(ECO_SRC)/rtl/fbt_bank.sv \
	  --find 'read_forward <= take && head_collides;' --replace "read_forward <= take && 1'b1;"

# FULL RUN
SIGNOFF_JOBS ?= 8
# --record renews runs/signoff.csv, against which later runs' main figures are held
SIGNOFF_FLAGS ?=

signoff-run:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/$(FLOW_DESIGN) $(SIGNOFF_FLAGS)

signoff-run-1ghz: build/grade/design_1ghz.json
	$(SIGNOFF) run $(CONFIG_1GHZ) -j $(SIGNOFF_JOBS) --out build/signoff/$(FLOW_DESIGN)_1ghz $(SIGNOFF_FLAGS)

CHECK_STEPS := scan-shift reset-sim targets compare compare-1ghz clock-skew clock-skew-900 mutant-proofs

# Every step runs even when an earlier one has failed, and the summary gives each one's time and result.
# A failing step that signoff/pending lists by its name is open, not failed, as in the sign-off verdict.
define run_steps
	@rm -rf build/checks/steps/$(2); mkdir -p build/checks/steps/$(2)
	@for step in $(1); do \
	  echo "== $$step"; \
	  start=$$(date +%s); \
	  { $(MAKE) --no-print-directory $$step; echo $$? > build/checks/steps/$(2)/$$step.status; } 2>&1 | tee build/checks/steps/$(2)/$$step.log; \
	  seconds=$$(( $$(date +%s) - start )); \
	  result=$$(if [ "$$(cat build/checks/steps/$(2)/$$step.status)" = 0 ]; then echo pass; \
	    elif grep -q "^$$step " signoff/pending; then echo open; else echo FAIL; fi); \
	  last=$$(grep -v -e '^\s*$$' -e '^make' build/checks/steps/$(2)/$$step.log | tail -1 | cut -c1-70); \
	  printf '%-22s %-5s %7s s  %s\n' $$step $$result $$seconds "$$last" >> build/checks/steps/$(2)/summary.txt; \
	  echo "== $$step: $$result in $$seconds s"; \
	done
	@echo; printf '%-22s %-5s %9s  %s\n' step result time "last line"; cat build/checks/steps/$(2)/summary.txt
	@failed=$$(awk '$$2 == "FAIL" {print $$1}' build/checks/steps/$(2)/summary.txt | xargs); \
	open=$$(awk '$$2 == "open" {print $$1}' build/checks/steps/$(2)/summary.txt | xargs); \
	if [ -n "$$failed" ]; then echo "$(2): FAIL, $$failed"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "$(2): OPEN, listed in signoff/pending: $$open"; exit 0; fi; \
	echo "$(2): PASS"
endef

# The project's own checks on whatever FINAL_DB and FINAL_NETLIST name
checks:
	$(call run_steps,$(CHECK_STEPS),checks)

# ECO REVISION
# The same checks on the ECO revision's database, netlist and patched RTL
ECO_CHECK_STEPS := eco-count eco-count-fails eco-splice eco-splice-fails eco-scan-shift eco-reset-sim eco-targets \
  compare-eco compare-eco-1ghz eco-clock-skew eco-clock-skew-900 eco-mutant-proofs

# The ECO revision's bench traces against the reference model's ECO setting
compare-eco: eco-src
	$(PYTHON) scripts/compare_revisions.py --eco --build build/compare_eco --jobs $(CHECK_JOBS)

compare-eco-1ghz: eco-src
	$(PYTHON) scripts/compare_revisions.py --eco --design $(ECO_SRC)/design_1ghz.json --build build/compare_eco_1ghz \
	  --jobs $(CHECK_JOBS)

eco-signoff-run:
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/fbt_slice_eco $(SIGNOFF_FLAGS)

eco-signoff-run-1ghz: eco-src
	$(SIGNOFF) run $(ECO_CONFIG_1GHZ) -j $(SIGNOFF_JOBS) --out build/signoff/fbt_slice_1ghz_eco $(SIGNOFF_FLAGS)

eco-reset-sim: eco-src
	$(MAKE) --no-print-directory reset-sim FINAL_NETLIST=$(ECO_BUILD)/final.v RESET_SIM_RTL=$(ECO_SRC)/rtl \
	  RESET_SIM_BUILD=build/checks/reset_sim_eco

# Starting utilization is the frozen floorplan's
eco-targets:
	CHECK_FLOORPLAN_DB=$(FLOW_BUILD)/2_1_floorplan.odb $(MAKE) --no-print-directory targets FINAL_DB=$(ECO_BUILD)/final.odb

eco-clock-skew:
	$(MAKE) --no-print-directory clock-skew FINAL_DB=$(ECO_BUILD)/final.odb

eco-clock-skew-900:
	$(MAKE) --no-print-directory clock-skew-900 FINAL_DB=$(ECO_BUILD)/final.odb

eco-checks:
	$(call run_steps,$(ECO_CHECK_STEPS),eco-checks)

# From a clean checkout: both revisions to their final databases, each signed off at both speed grades
# and through the project's checks. The ECO revision starts from the base database that the same run
# built. The base flow runs beside the ECO revision's reference synthesis; then the base revision's
# sign-off runs, checks and views run beside the ECO stage, which needs only the base final database.
# Flow stages keep FLOW_THREADS; the base sign-off runs take SIGNOFF_BESIDE_JOBS, one after the other,
# so that the two branches together stay within the machine's cores. Every step keeps its time and
# result in its branch's summary, and the whole run's summary lists them all.
SIGNOFF_BESIDE_JOBS ?= 6
# 1 adds the hand-off views of each revision as its branch's last step
SIGNOFF_HANDOFF ?=
SIGNOFF_BASE_STEPS = signoff-run signoff-run-1ghz $(CHECK_STEPS) $(if $(SIGNOFF_HANDOFF),handoff-base)
SIGNOFF_ECO_STEPS = eco-finish eco-signoff-run eco-signoff-run-1ghz $(ECO_CHECK_STEPS) $(if $(SIGNOFF_HANDOFF),handoff-eco)
SIGNOFF_ALL_STEPS = flow:finish eco-synth:eco-synth $(SIGNOFF_BASE_STEPS:%=base:%) $(SIGNOFF_ECO_STEPS:%=eco:%)
STEPS := build/checks/steps

.PHONY: signoff-flow signoff-eco-synth signoff-base signoff-eco release

signoff-flow:
	$(call run_steps,finish,signoff-flow)

signoff-eco-synth:
	$(call run_steps,eco-synth,signoff-eco-synth)

signoff-base:
	$(call run_steps,$(SIGNOFF_BASE_STEPS),signoff-base)

signoff-eco:
	$(call run_steps,$(SIGNOFF_ECO_STEPS),signoff-eco)

# A step missing from its branch's summary, because the base flow failed or a branch stopped, is
# listed as not run and fails the whole run
signoff:
	@rm -rf $(STEPS)/signoff $(STEPS)/signoff-*; mkdir -p $(STEPS)/signoff
	@echo "signoff: base flow and ECO reference synthesis side by side, logs in $(STEPS)/signoff"
	@$(MAKE) --no-print-directory signoff-eco-synth > $(STEPS)/signoff/eco-synth.log 2>&1 & synth=$$!; \
	$(MAKE) --no-print-directory signoff-flow; flow=$$?; wait $$synth; \
	if [ $$flow != 0 ]; then \
	  echo "signoff: the base flow failed, nothing else runs"; \
	else \
	  echo "signoff: base sign-off, checks and views beside the ECO stage, base log in $(STEPS)/signoff/base.log"; \
	  $(MAKE) --no-print-directory signoff-base SIGNOFF_JOBS=$(SIGNOFF_BESIDE_JOBS) > $(STEPS)/signoff/base.log 2>&1 & base=$$!; \
	  $(MAKE) --no-print-directory signoff-eco; wait $$base; \
	fi; true
	@echo; printf '%-10s %-22s %-5s %9s  %s\n' branch step result time "last line"
	@for entry in $(SIGNOFF_ALL_STEPS); do \
	  branch=$${entry%%:*}; step=$${entry#*:}; \
	  line=$$(awk -v step=$$step '$$1 == step' $(STEPS)/signoff-$$branch/summary.txt 2>/dev/null); \
	  if [ -n "$$line" ]; then printf '%-10s %s\n' $$branch "$$line"; \
	  else printf '%-10s %-22s %-5s %9s  %s\n' $$branch $$step FAIL - "not run"; fi; \
	done | tee $(STEPS)/signoff/summary.txt
	@failed=$$(awk '$$3 != "pass" && $$3 != "open" {print $$1 ":" $$2}' $(STEPS)/signoff/summary.txt | xargs); \
	open=$$(awk '$$3 == "open" {print $$1 ":" $$2}' $(STEPS)/signoff/summary.txt | xargs); \
	if [ -n "$$failed" ]; then echo "signoff: FAIL, $$failed"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "signoff: OPEN, listed in signoff/pending: $$open"; exit 0; fi; \
	echo "signoff: PASS"

# Release: all four sign-off runs in release mode, and the hand-off views of both revisions
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release SIGNOFF_HANDOFF=1
