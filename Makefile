# SETTINGS
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/fbt_slice.toml
STDCELL_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RTL := $(sort $(wildcard rtl/*.sv))
SIM_MODELS := $(sort $(wildcard sim/*.sv))
BENCH := $(sort $(wildcard tb/*.sv))
BENCH_BUILD := build/bench

.PHONY: all lint bench-build function early ci signoff

all: place

include flow/flow.mk
-include model/model.mk

# RTL
# The kit's cell model is read only for the clock gate, so its own warnings are left out.
lint:
	@mkdir -p build
	-verilator --lint-only -Wall -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --top-module fbt_slice \
	  $(RTL) $(SIM_MODELS) $(STDCELL_MODEL) > build/lint.log 2>&1
	@! grep -E "^%(Warning|Error)-" build/lint.log | grep -v "$(notdir $(STDCELL_MODEL))"
	@echo "lint: clean"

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
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/function

early: $(FLOW_BUILD)/3_1_global_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/3_1_global_place.odb --out build/signoff/early

ci: function flow-ci early

signoff: place
	$(SIGNOFF) run $(CONFIG)
