# ECO REVISION
# The patched RTL and bench are a copy under build/, laid afresh on every call. rsync keeps the dates
# of files whose content is unchanged, so later steps redo only what a changed patch touches.
ECO_SRC := build/eco/src
ECO_BUILD := build/fbt_slice_eco
ECO_CONFIG := signoff/fbt_slice_eco.toml
ECO_CONFIG_1GHZ := signoff/fbt_slice_1ghz_eco.toml

.PHONY: eco-src eco-synth eco-function eco-finish eco-scan-shift eco-count eco-count-fails eco-splice \
  eco-splice-fails

eco-src:
	@rm -rf build/eco/src.new
	@mkdir -p build/eco/src.new $(ECO_SRC)
	@cp -r rtl sim tb design.json build/eco/src.new/
	@patch -s -p1 -d build/eco/src.new < eco/rtl.patch
	@if [ -s eco/bench.patch ]; then patch -s -p1 -d build/eco/src.new < eco/bench.patch; fi
	@sed -i -e 's#"\(rtl\|sim\|tb\)/#"$(ECO_SRC)/\1/#' build/eco/src.new/design.json
	@$(call grade_design,build/eco/src.new/design.json,build/eco/src.new/design_1ghz.json)
	@rsync -rc --delete build/eco/src.new/ $(ECO_SRC)/
	@rm -rf build/eco/src.new
	@echo "eco-src: patched copy in $(ECO_SRC)"

# The reference for equivalence: the patched RTL through the base revision's own synthesis script
eco-synth: eco-src
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) FLOW_RTL="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))" \
	  $(ECO_BUILD)/1_synth.v

eco-function: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/eco_function

# ECO STAGE
# The change goes into the frozen routed database by netlist edits. The stage hashes the content of
# the frozen database and of the reference netlist with its scripts, so it reruns when either changes.
# The reference is hashed but not a prerequisite, since this build's synthesis rule would read the
# unpatched RTL.
ECO_BASE := build/fbt_slice
ECO_SCAN_REPORT := $(ECO_BUILD)/reports/eco_revision.scan.txt

ifeq ($(FLOW_BUILD),$(ECO_BUILD))
flow_sha_eco_revision := $(call flow_hash,$(flow_common) flow/checks.tcl flow/timing.tcl flow/route.tcl flow/scan_chains.tcl flow/eco_revision.tcl \
  $(ECO_BASE)/final.odb $(ECO_BUILD)/1_synth.v)

$(ECO_BUILD)/final.odb: $(call flow_changed,eco_revision)
	$(call flow_run,eco_revision,ECO_BASE=$(ECO_BASE) ECO_REFERENCE=$(ECO_BUILD)/1_synth.v \
	  $(flow_openroad) flow/eco_revision.tcl)
endif

# The frozen database is taken as built: a missing one stops the target, and none is rebuilt here
eco-finish: eco-synth $(ECO_BASE)/final.odb
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) $(ECO_BUILD)/final.odb

# Checks of the built revision, which never start the stage
eco-scan-shift:
	$(PYTHON) scripts/scan_shift.py $(ECO_BUILD)/final.v --report $(ECO_SCAN_REPORT) --work $(ECO_BUILD)/scan_shift

eco-count:
	$(PYTHON) scripts/eco_count.py $(ECO_BASE)/final.v $(ECO_BUILD)/final.v

# The count must fail on the ECO netlist with one more flop in one bank: a copy of the first
# no_issue_next flop under another name. The flop's own reason must be given, since a gate count over
# the budget fails the netlist as well.
ECO_COUNT_BAD := build/checks/eco_count/extra_flop.v
eco-count-fails:
	@mkdir -p $(dir $(ECO_COUNT_BAD))
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  m = re.search(r"^\s*\w+\s+\\(g_bank\[\d+\]\.u_bank\.no_issue_next\S*)\s*\(.*?\);", text, re.M | re.S); \
	  m or sys.exit("no no_issue_next flop in " + sys.argv[1]); \
	  extra = m.group(0).replace(m.group(1), m.group(1) + "_extra"); \
	  open(sys.argv[2], "w").write(text[:m.end()] + "\n" + extra + text[m.end():])' $(ECO_BUILD)/final.v $(ECO_COUNT_BAD)
	@if $(PYTHON) scripts/eco_count.py $(ECO_BASE)/final.v $(ECO_COUNT_BAD) > $(ECO_COUNT_BAD).txt; then \
	  cat $(ECO_COUNT_BAD).txt; echo "eco-count-fails: the count passed a netlist with an extra flop"; exit 1; fi
	@grep "FAIL" $(ECO_COUNT_BAD).txt | grep -E "g_bank\[[0-9]+\] gains [0-9]+ flops" || { \
	  cat $(ECO_COUNT_BAD).txt; echo "eco-count-fails: the count did not name the bank with the extra flop"; exit 1; }
	@echo "eco-count-fails: the count fails on an extra flop in one bank, as it must"

eco-splice:
	$(PYTHON) scripts/check_eco_splice.py $(ECO_BUILD)/final.v

# The splice check must fail on the ECO netlist with the first no_issue_next flop clocked from another
# clock-gate leaf (scripts/eco_splice_mutant.py). The moved flop's own line must read FAIL.
ECO_SPLICE_BAD := build/checks/eco_splice/other_leaf.v
eco-splice-fails:
	@mkdir -p $(dir $(ECO_SPLICE_BAD))
	$(PYTHON) scripts/eco_splice_mutant.py $(ECO_BUILD)/final.v $(ECO_SPLICE_BAD)
	@if $(PYTHON) scripts/check_eco_splice.py $(ECO_SPLICE_BAD) > $(ECO_SPLICE_BAD).txt; then \
	  cat $(ECO_SPLICE_BAD).txt; echo "eco-splice-fails: the check passed a new flop moved off its clock-gate leaf"; exit 1; fi
	@grep -F "  $$(cat $(ECO_SPLICE_BAD).flop) on " $(ECO_SPLICE_BAD).txt | grep ": FAIL$$" || { \
	  cat $(ECO_SPLICE_BAD).txt; echo "eco-splice-fails: no FAIL line for the moved flop"; exit 1; }
	@grep "^eco-splice: FAIL" $(ECO_SPLICE_BAD).txt || { \
	  cat $(ECO_SPLICE_BAD).txt; echo "eco-splice-fails: the check gave no verdict"; exit 1; }
	@echo "eco-splice-fails: the check fails on a new flop moved off its clock-gate leaf, as it must"
