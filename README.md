# Bochumo-FBT slice

`fbt_slice` is the fence and barrier completion tracker of one coherent-home
slice of a 512-core accelerator, in ASAP7 at 1.0 GHz and 900 MHz. Four event lanes bring
signed count updates for write completion, which are steered by source to
eight counter banks, each a 64x64 SRAM with a read-modify-write loop. The
2,048 drained flags are reduced per cluster and across the device, a fence
table completes fences when every epoch up to the fenced one has drained, and
a barrier unit counts arrivals for 256 groups in two 128x64 SRAMs.
Completions and releases leave on two credit lanes. Configuration and error
status are on an AHB-Lite slave in the 450 MHz fabric clock domain.

![Routed slice, base revision](runs/repairs_base.png)

The block is built once with the core clock `clk` at 1.000 ns and that one
database is checked by the sign-off command at two speed grades of the same
silicon: 1.0 GHz (levels `fbt_slice_1ghz` and `fbt_slice_1ghz_eco`) and
900 MHz (levels
`fbt_slice` and `fbt_slice_eco`). The base revision's netlist of commit
`85b57c7` closes timing at 1.0 GHz with +13.8 ps of setup slack at SS, and
both base levels give SIGNOFF PASS on the development build, recorded by
`signoff run --record` ([record](runs/repairs.rst)). That commit's RTL sends
done fences on `cpl0` in rounds, so that no done fence waits without bound,
and keeps the AHB slave idle from the first `hclk` edge with `hresetn` low.

The ECO revision holds a zero's flag when the next update that the bank
takes is a write issue of the same source and epoch, in the read stage or,
with the read stage empty, at the queue head, so that a write issue one gap
cycle behind its acknowledgment holds the flag. Each bank decides it one edge
ahead, into the register `no_issue_next`, from the queue head's op or from
the update entering an empty queue, so no field of the queue head lies on
the flags' load path. On the base database of `85b57c7` its ECO stage
routes clean and meets timing (+12.0 ps at SS at 1.0 GHz), and the sign-off
command gives SIGNOFF PASS at both ECO levels on the development build,
recorded by `signoff run --record` ([record](runs/eco_register.rst)). The
ECO revision, and so the design, is not signed off, because its change
exceeds the specification's gate budget (see Open items).

The faster grade's own RTL change is in the ingress: the lane slots' fields
load while the slot is empty, and each lane's ready is selected by its own
update from two outcomes formed from registered state. It left every port
trace unchanged.

Release 1.3 is commit `aa47fc6`, and it is not signed off at 1.0 GHz. From
a clean checkout of it, `make release` built both revisions in 2 hours 5
minutes and repeated the development builds file for file. Under `signoff
run --release` both 900 MHz levels gave SIGNOFF PASS and both 1.0 GHz
levels SIGNOFF FAIL, on the former testbench's two reset runs alone and on
the gate simulation, coverage and mutant draw that need them, and the trace
comparison at 1.0 GHz failed the same runs. The hand-off views of both
revisions were written ([record](runs/release_1_3.rst)).

Release 1.2 is commit `5a3c9b9`, built at 900 MHz. From a clean checkout of
it, `make release` built both revisions, gave SIGNOFF PASS under `signoff run
--release` for each, passed every one of the project's own checks on each and
wrote the hand-off views of both, in 2 hours 28 minutes
([record](runs/release_1_2.rst)). Its clock tree hangs the clock gates on
the register tree, sizes each gate and leaf buffer to its registers' slew and
orders the scan chains along the built tree
([record](runs/area_recovery.rst)).

The ECO revision (late write issue tolerated, 9-cycle latency) is built on
the base revision's frozen database by `flow/eco_revision.tcl`: in each bank
one flop and 27 gates, with a buffer on each of the 8 read-stage fields that
cross to the queue's write ports, each new flop spliced into a scan chain
between two flops of its own clock-gate leaf, no cell of the frozen database
moved ([record](runs/eco_register.rst)). A routed layout read back
into the router shows it about 1,250 violations that its last pass did not
count (release 1.0's layout); every one names a clock net with one of clock
tree synthesis's double-spacing rules, and with those rules set aside the
router finds none. A route of only the changed nets among the kept wires
still ends at 223 violations, so every ECO route routes all signal nets
again in place ([record](runs/route_reload.rst)).

Earlier releases: release 1.0 is commit `fa9e851` ([record](runs/release.rst))
and release 1.1 is commit `fa70a62` ([record](runs/release_1_1.rst)), each
made by `make release` from a clean checkout with SIGNOFF PASS for both
revisions. Release 1.1 repeated release 1.0's base revision exactly and took
the ECO splice within each flop's clock-gate leaf, which removed the ECO
revision's hold buffer.

Each release is built again by `make release` in a clean checkout of its
commit, with `build/` empty and a locked folder beside the checkout that
holds what was locked at that release. Release 1.3 (`aa47fc6`) needs both
limits files and a locked testbench equal to its own, or none: its bench
predates the reset sampling fix, so a locked folder with the fixed bench
fails its `lock` check. Release 1.2 (`5a3c9b9`) needs the locked folder
without `signoff/fbt_slice_1ghz.limits.toml`, which was locked after it:
with that file present, its `lock` check fails, since release 1.2 has no
copy of it (seen with `signoff lock` in a checkout of `5a3c9b9`). Release
1.1 (`fa70a62`) needs a locked folder that holds
`signoff/fbt_slice.limits.toml` alone, as at that release: its bench
predates the locked bench (`tb/fbt_slice_tb.sv` and `tb/runs.txt` differ).

## Targets and results

The figures at both grades are from the development build of commit
`85b57c7`, one database checked at both grades by `signoff run --record`
([record](runs/repairs.rst)), and its ECO revision, built on that database
by the ECO stage of this commit and checked the same way
([record](runs/eco_register.rst)).
The release 1.2 figures are from its release run (`make release` in a clean
checkout of `5a3c9b9`, [record](runs/release_1_2.rst)), built and signed off
at 900 MHz only.

| Target | Limit | Base at 1.0 GHz | ECO at 1.0 GHz | Base at 900 MHz | ECO at 900 MHz | Base, release 1.2 | ECO, release 1.2 |
|---|---|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS (`--record`) | PASS (`--record`); not signed off: gate budget (`eco-count`) open | PASS (`--record`) | PASS (`--record`); not signed off: gate budget (`eco-count`) open | PASS under `--release` | PASS under `--release` |
| Core clock, setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | 1.000 ns or 1.111 ns | +13.8 ps (`func`) | +12.0 ps | +124.8 ps | +123.0 ps | +27.7 ps | +30.8 ps |
| Hold at SS and FF, 8 ps uncertainty | 0 ps | +15.4 ps SS, +6.5 ps FF, both modes | +16.8 ps SS, +6.5 ps FF, both modes | the same as at 1.0 GHz | the same as at 1.0 GHz | +14.8 ps SS, +6.3 ps FF | +14.8 ps SS, +6.2 ps FF |
| Scan shift at 100 MHz, every register clocked | 10 ns | +628.6 ps setup at SS | +628.8 ps | +628.6 ps | +628.8 ps | +649.6 ps, gated registers untimed | +646.4 ps, the same |
| Port skew at the port registers and SRAM clock pins | 5% of the period from the mean | worst -43.4 ps against 50.0 at SS (`make clock-skew`) | worst -43.6 ps against 50.0 at SS (`make eco-clock-skew`) | -43.4 ps against 55.6 | worst -43.6 ps against 55.6 | 44.5 ps; worst -44.5 ps against 55.6 | 44.4 ps |
| Slew, capacitance, fanout | Liberty and SDC | met; worst load slew 284.3 ps against 320, worst clock pin slew at TT 55.8 ps against 60 | met; clock pin slew 58.0 ps | met, the same | met, the same | met; 259.5 ps, 53.9 ps | met; 255.6 ps, 52.9 ps |
| Latency, last acknowledgment to completion | 9 cycles | 8 cycles | 9 cycles | 8 cycles | 9 cycles | 8 cycles | 9 cycles |
| Updates per cycle, four banks | 4.0 | 4.0 | 4.0 | 4.0 | 4.0 | 4.0 | 4.0 |
| Updates per cycle, one counter | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 |
| Fences and arrivals per cycle | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 |
| ECO change | under 100 gates, at most one flop a bank | | 287 gates and 8 flops (missed, see Open items) | | the same netlist | | 40 gates and 8 flops |
| SLVT share of cells | 25% | 14.3% of 50,308 | 14.5% of 50,603 | the same | the same | 13.8% of 48,886 | 13.8% of 48,934 |
| Starting utilization | 47% | 47.72% | the same floorplan | the same | the same | 46.95% | 46.95% |
| Power on the bench's sustained workload at TT, SRAMs at 2 mW | no limit; release 1.2 is the reference | 87.25 mW, estimate | 87.51 mW, estimate | 80.71 mW, estimate | 80.94 mW, estimate | 80.53 mW, estimate | 80.56 mW, estimate |
| Static IR drop per rail, SRAMs at 2 mW | 2% | 1.54% (10.8 mV), estimate | 1.54% (10.8 mV), estimate | 1.43% (10.0 mV), estimate | 1.43% (10.0 mV), estimate | 1.43% (10.0 mV), estimate | 1.43% (10.0 mV), estimate |
| Outline | 1.5:1 | 172.53 x 115.02 um, 19,844.4 um2 | the same | the same | the same | the same | the same |
| Router and DRC violations | 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 |
| Placed instances | about 50,000 | 53,137 without fillers, 615 of them hold cells, 753 clock tree cells | 295 added, none moved | the same database | the same | 51,715, 563 hold cells, 740 clock tree cells | 48 added, none moved |
| Lines and branches covered | 90% | 98.9% and 99.2% | 98.9% and 99.2% | 98.9% and 99.2% | 98.9% and 99.2% | 98.9% and 99.2% | 98.9% and 99.2% |
| Mutants caught, all and control | 85%, 70% | 100%, 95% | 100%, 95% | 100%, 95% | 100%, 95% | 100%, 95% | 100%, 100% |

The base revision places 53,137 instances against about 50,000 in the
requirements, 6% over: 615 hold cells, 753 clock tree cells and the buffer
trees of the fanout limit come on top of the logic (release 1.3: 52,332,
release 1.2: 51,715). The completion rounds added 56 flops and about 850
cells to the fence table at synthesis.

The SRAM paths rest on the kit's typical-only Liberty of the register files
with a 10% derate, so their slack, the SRAM power and the IR drop are
estimates.

## Netlist freeze

The base revision's netlist is frozen at commit `9a3c9de`: `make finish` at
that commit builds the routed database from which the ECO revision starts.
From then on the base revision's RTL, flow scripts and settings stay as they
are.

For the 1.0 GHz grade the base revision's netlist is frozen at commit
`e11097d`: the flow of release 1.2 with `core_period` at 1000 ps and the
restructured ingress. The ECO revision starts from the database that
`make finish` builds at that commit, and the same database serves both
grades.

The base revision's RTL then took two repairs: done fences leave `cpl0` in
rounds, and the AHB slave is idle while `hresetn` is low. A changed base
RTL needs a new layout, so the netlist is frozen again at commit `85b57c7`,
with the flow of `e11097d` unchanged: `make finish` builds the routed
database from which the ECO revision starts, and the same database serves
both grades. The former database had no ECO script or metal change of its
own beyond the flow's stages, so nothing was kept aside for it.

For release 1.2 the base revision's netlist is frozen at commit `7e0abba`,
with the same RTL and a new clock tree stage; the ECO revision of release
1.2 starts from the database that `make finish` builds at that commit. An
earlier freeze of release 1.2, `d3b1244`, gave SIGNOFF PASS but used more
power than release 1.1 and is replaced.

## RTL freeze

The RTL is frozen at commit `dc96dd4`, after the first full pass to GDS and
sign-off in both modes. That pass fixed the outline at a die of 172.53 by
115.02 um (`die_area_um2` 19,844.4), with a core of 168.21 by 110.70 um, and
`flow/config.tcl` now gives that core size. Later RTL changes need a reason
from a report, a review or a failing test.

The one-hot assertion of the horizon pick in `rtl/fbt_reduce.sv` now holds only
out of reset, with the core reset as a new input that only the assertion reads
(reason: the four-state reset simulation, `runs/closure.rst`). Synthesis of
the closure run counted 49,202 cells against 49,181. Both RTL revisions were
synthesized again with `flow/synth.tcl` and their unit reports
(`synth_units.txt`) compared: every unit has the same cells and flops but
`u_reduce`, 1,788 cells before and 1,809 after, the same 144 flops. Synthesis
reads the RTL with assertions ignored, so in the netlist the change is one
unread input of `u_reduce`, which leaves a different mapping of the same
logic as the cause; equivalence of the two netlists was not run to confirm
it.

## Tools

The sign-off command `signoff` (installed on the machine) is the project's
sign-off. The design is signed off when one `make signoff` from a clean
checkout gives SIGNOFF PASS at every level and the project's own checks
pass. The flow uses Yosys (with `read_slang`), OpenROAD, KLayout, Verilator, Icarus Verilog and
Python 3, and the ASAP7 platform of OpenROAD-flow-scripts in place under
`$FLOW_HOME/platforms/asap7`. `make mutant-proofs` also needs SBY with ABC. `make model` also needs the Debian package
`rumur`.

## Use

The test command, which CI runs through `.ci/run`:

    make -j2 ci

It runs `make lint`, then `signoff run --only lock,design,bench,coverage,mutants` on the base
revision and on the ECO revision's patched copy, the flow
through scan stitching with its stage checks and `scripts/check_floorplan.py`,
`signoff run --early` on the stitched database at both speed grades, and the
cycle-trace comparison.

The flow builds each revision once, with `clk` at 1.0 ns, and each build has
a sign-off run at 1.0 GHz and one at 900 MHz. The base revision's levels are
`fbt_slice_1ghz` and `fbt_slice`, and the ECO revision's are
`fbt_slice_1ghz_eco` and `fbt_slice_eco`. The 1.0 GHz levels read a copy of
`design.json` with `clk` at 1.0 ns, written by make to
`build/grade/design_1ghz.json` and by `make eco-src` to
`build/eco/src/design_1ghz.json`.

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of the RTL, failing on its exit status and on any error or warning; the kit's cell model is quiet through `flow/lint.vlt` |
| `make synth`, `floorplan`, `place`, `route`, `finish` | flow stages into `build/fbt_slice/`, `finish` to `final.odb` and `final.gds`; the functional SDC is checked on the synthesized netlist and the shift SDC on the scan-replaced database, each with `check_setup` clean |
| `make function` | sign-off of lock, design, bench, coverage and mutants |
| `make early`, `early-1ghz` | early sign-off run on the stitched database at 900 MHz and at 1.0 GHz |
| `make signoff-run`, `signoff-run-1ghz` | whole sign-off run of the base revision at 900 MHz or 1.0 GHz, into `build/signoff/fbt_slice` or `build/signoff/fbt_slice_1ghz`, with `SIGNOFF_JOBS` jobs and `SIGNOFF_FLAGS` |
| `make eco-signoff-run`, `eco-signoff-run-1ghz` | the same for the ECO revision, into `build/signoff/fbt_slice_eco` or `build/signoff/fbt_slice_1ghz_eco` |
| `make signoff` | both revisions: the flow to GDS (beside the ECO revision's reference synthesis), then the base revision's two sign-off runs, one after the other, and its project checks beside the ECO stage on that database, then the ECO revision's two sign-off runs and the same checks. Each step's time and result go to `build/checks/steps/signoff/summary.txt`, where a step that did not run is listed as failed and a failing step that `signoff/pending` lists by its name as open, so that the whole run is open rather than failed, as a sign-off verdict is. `SIGNOFF_FLAGS=--release` passes the release mode to all four sign-off runs |
| `make release` | `make signoff` with all four sign-off runs under `--release` and the hand-off views of each revision as its branch's last step: the command that makes a release from a clean checkout |
| `make checks` | the project's own checks on the final database: `scan-shift`, `reset-sim`, `targets`, the trace comparison at 900 MHz and 1.0 GHz (`compare`, `compare-1ghz`), the clock skew at 1.0 GHz and 900 MHz (`clock-skew`, `clock-skew-900`), and `mutant-proofs`, which needs only the RTL |
| `make handoff` | for each revision, into `build/handoff/base` and `build/handoff/eco`: GDS, LEF, netlist, SPEF, Liberty (ss, tt, ff, each in its own session), the SDC of both modes at 1.0 GHz with `fbt_slice_900mhz.func.sdc` at 900 MHz, the timing reports of both grades' sign-off runs (`timing_1ghz_*` for 1.0 GHz) and the IR drop reports of the 1.0 GHz run. The ECO folder also takes the patches and the ECO stage script |
| `make eco-src`, `eco-synth` | the patched RTL and bench copy in `build/eco/src`, and its synthesis (the reference for equivalence) |
| `make eco-function` | sign-off of lock, design, bench, coverage and mutants on the patched copy |
| `make eco-finish` | the ECO stage on the base revision's final database, into `build/fbt_slice_eco/` |
| `make eco-checks` | the project's own checks on the ECO revision, with the gate count of the change (`eco-count`), the scan splice of each new flop within its clock-gate leaf (`eco-splice`), the trace comparison against the model's ECO setting at both grades (`compare-eco`, `compare-eco-1ghz`), the clock skew at both grades (`eco-clock-skew`, `eco-clock-skew-900`) and the proof of the bank's mutant survivor on the patched copy (`eco-mutant-proofs`) |
| `make census`, `hold-classes`, `clock-slews` | design aids on a build: instances by kind at each checkpoint, hold endpoints, hold cells and clock branches at `HOLD_STAGE` for `HOLD_CORNERS`, and the worst clock pins and every clock gate's net at `SLEW_STAGE` for `SLEW_CORNERS`, with every gate given the cell `SLEW_GATE` if set |
| `make model` | the Murphi models of the ordering protocol |
| `make bench-build` | own Verilator build of the testbench, for port traces |

`build/` is best made a link to a cache folder. A stage is redone when the
content of its inputs changes.

The project's own checks cover what the sign-off command does not measure:
`scripts/scan_shift.py` shifts a pseudo-random pattern through each of the 16
chains of the final netlist in Icarus, `scripts/reset_sim.sh` runs a short
four-state simulation of the RTL and of the final netlist in which no control
output may be unknown after reset, `scripts/check_targets.tcl` measures the
SLVT share, starting utilization and outline, `scripts/clock_skew.tcl`
measures insertion delay and skew of the port registers and SRAM clock pins
at each corner into a report named after the database and the period
(`clock_skew.final.1000ps.txt`), and `scripts/compare_revisions.py` compares
the bench's port trace on every run, cycle for cycle, with the reference
model and with the first RTL revision named in `runs/first_rtl_revision.txt`,
with `clk` at the period of the design description that `--design` names. Each was seen to
fail on a deliberately broken input; `make eco-count-fails` shows the gate
count of the ECO failing on a netlist with one more flop in a bank, and
`make eco-splice-fails` shows `scripts/check_eco_splice.py`, which follows the
scan hops into and out of each new flop and the clock tree back to the first
clock gate, failing on a netlist with one new flop clocked from another
gate's branch (`scripts/eco_splice_mutant.py`); it also failed on release
1.0's ECO netlist, whose splice by wire length put the new flops of banks 2
and 3 between flops of gated branches.
`scripts/mutant_equiv.py` proves a mutant of one module equal to the module
at its ports, with the register files reduced to their pins
(`formal/ram_ports.sv`) and the kit's clock gate by its function
(`formal/clock_gate_cell.sv`); `make mutant-proofs` runs it on three bench
survivors and on a mutant that changes the outputs, which must fail.
`scripts/ir_estimate.tcl` is a design aid for sizing the grid, not a check,
and so are `scripts/net_slews.tcl` (nets of worst slew at one stage),
`scripts/route_reload.tcl` and `scripts/classify_markers.py` (the reload
experiments), `scripts/eco_route_diff.py` (the classes of nets whose wires an
ECO changed, against the frozen layout), `scripts/eco_picture.py` (the ECO
layout picture), `scripts/hold_classes.tcl` (hold endpoints and hold cells by
class), `scripts/clock_branches.tcl` (the clock arrival of each clock-gate
branch and register file clock pin) and `scripts/instance_kinds.tcl` with
`scripts/census_table.py` (instances and cell area by kind at each
checkpoint) and `scripts/clock_pin_slews.tcl` (the worst clock pins and the
slew of every clock gate's net against its reach and registers, for the
gates as built or all at one size); `make hold-classes`,
`make census` and `make clock-slews` run the last four on a build.
`scripts/endpoint_groups.tcl` lists the setup endpoints under a margin at
one corner by group (ports in and out, clock gating checks, SRAM paths,
crossing bounds and each unit), with count, WNS and TNS, on a database with
its SPEF or placement parasitics:

    ENDPOINT_DB=build/fbt_slice/final.odb ENDPOINT_SPEF=build/fbt_slice/final.spef \
      ENDPOINT_REPORT=build/endpoints.txt ENDPOINT_PERIOD=1000 ENDPOINT_MARGIN=40 \
      openroad -no_init -no_splash -exit scripts/endpoint_groups.tcl

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the slice, one module per file |
| `sim/` | simulation models of the two register-file macros with the LEF's pins |
| `tb/` | self-checking testbench; `tb/runs.txt` lists its runs and the trace format |
| `model/` | Python reference model, trace replay and Murphi models |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, their settings, and the hand-off views |
| `scripts/` | the project's own checks |
| `formal/` | models of the register file pins and the clock gate for the mutant proofs |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, microarchitecture, models, design review, integration notes |
| `runs/` | run table, records and `signoff.csv` |
| `eco/` | the ECO revision's RTL and bench patches and its make rules |
| `tests/cases/` | hand-written port traces, the reset simulation bench, the Murphi counterexamples replayed by `+test=cases` (`eco_model_*` by the ECO bench), and the patch that brings the first RTL revision up to the later specification changes |

## Open items and known weaknesses

On the development builds the sign-off command gives SIGNOFF PASS at all
four levels, and the project's own checks pass on both revisions except the
ECO's gate count. Open, and listed here:

- The ECO revision, and so the design, is not signed off. Its change is
  287 gates and 8 flops (27 gates and 8 buffers a bank, 5 inverters and 2
  repair buffers), against the specification's budget of under 100 gates
  and at most one flop per bank. The sign-off command itself gives SIGNOFF
  PASS at both ECO levels.
  Deciding the rule one edge ahead needs the update entering an empty queue
  selected from the queue's two write ports and compared in 8 bits in every
  bank, at least 144 gates in all, and compared at the flag write the rule
  misses setup. Five builds took 120 to 287 gates
  ([record](runs/eco_register.rst)). `make eco-count` fails on it, and
  `signoff/pending` lists `eco-count` with the figure, so `make signoff`
  ends open. The function was not narrowed to fit.
- No clean-checkout `make signoff` or `make release` of the current
  commit has been run, and signing off needs one. The figures above and
  the rows of `runs/signoff.csv` are those of the development builds, and
  no hand-off views of the current revisions have come from a release run.
  The latest release run is release 1.3 (`aa47fc6`), which failed at
  1.0 GHz.
- The AHB slave reads the level of `hresetn` at the edges of its
  synchronized reset, to tell the release edges from the reset edges. That
  rests on `hresetn` being released after an `hclk` edge, as AHB-Lite and
  the interface require; a release that races an edge leaves the slave's
  response flops unsynchronized for that edge. The sign-off crossing check
  takes the path on its listed reason (`other`) and does not verify it.
- The comment on the flow's free `scan_en` in
  `constraints/fbt_slice.func.sdc` is corrected, but the base layout of
  record was built with the former comment, since no base layout has been
  built since. Every flow stage hashes that file, so the next `make` builds
  the base revision again.
- The bench's result still depends on the phase of the two clocks through
  its own stimulus at a period at which the slice is not signed off. At
  0.95 ns the Murphi case `model_mask_set_in_flight` writes `SCOPE_MASK`
  one `clk` cycle after the core leaves reset, while the fabric side still
  sees the core in reset, and gets the ERROR that the interface allows
  there; the case replay does not wait for `STATUS`. With the current bench
  and RTL, `cases`, `core_reset` and `fabric_reset` were run at 0.95, 1.05
  and 1.25 ns, and only that case failed. `fabric_reset` at 1.05 ns, which
  failed on a race of the bench's own `hresetn` drive with the bench of
  `61bc9ec` ([record](runs/speed_grade.rst)), passes with the current
  bench, whose added cases shift the later drives; the drives' phases were
  not listed again, so another period may still hit the race.
- The four-state reset simulation runs at the 1.111 ns clock that its bench
  in `tests/cases` fixes, so it has no 1.0 GHz run.
- Hold at FF is +6.5 ps on the base revision, near the flow's repair
  margin, with 615 hold cells (release 1.3: +7.5 ps and 643, release 1.2:
  563).
- The base revision places 53,137 instances, 6% over the requirements'
  estimate (release 1.3: 52,332, release 1.2: 51,715).
- The project's clock skew check read the insertion delay without the
  wires' load until this grade's work (161.3 ps at SS for release 1.2's
  mean instead of 274.5 ps); release 1.2's recorded port skew figures
  (-33.3 ps) are therefore low, and its worst port register lies -44.5 ps
  from the mean at SS, inside 55.6 ps. The check now reads its SPEF.
- Every ECO route still routes all signal nets again: in release 1.3
  it routed 49,436 nets in 1,750 s, and 37,476 of them came out with changed
  wires (release 1.2: 48,827 nets, 1,850 s, 31,417 changed). The cause of the violations on a read-back layout is
  found (the clock nets' non-default rules), but a local route of the changed
  nets with those rules set aside ends at 223 violations around the rerouted
  nets, whose cause was not found, and the router has no access point for a
  kept net's pin that it must move (DRT-1231); four attempts are recorded
  (`runs/route_reload.rst`). The local route stays in the scripts
  (`ECO_ROUTE=local`), off by default.
- The base revision's ECO stage (`flow/eco.tcl`) routes every signal net
  again when its repair changes a cell. In the freeze and release runs of
  releases 1.0 and 1.1 it changed none; in release 1.2 its hold margin of
  6 ps added six hold cells, and that route took 1,999 s; in release 1.3
  it changed none; in the build of `85b57c7` it added seven hold cells, and
  the stage took 2,420 s.
- The sign-off command's DRC deck ran on 44 of the die's 216 windows in each
  run, drawn by the run's seed, and did not judge the markers in 16 rules
  that stock blocks also break (26,478 on the base layout of `85b57c7`;
  27,124 on the base layout and 26,486 on the ECO layout of release 1.3, in
  17 rules; 26,497 and 26,524 in 16 rules in the release 1.2 run). Its equivalence check compared each final
  netlist with its synthesized netlist with `scan_en` and `test_mode` low
  only, and not the 16 `scan_out` ports.
- The base revision's sign-off mutant draw keeps one control survivor,
  `take` stuck at 1 in the bank's forward bit (`rtl/fbt_bank.sv`).
  `make mutant-proofs` proves it equal to the bank at the bank's ports with
  `scan_en` and `test_mode` low; the sign-off command does not read that
  proof, so its figure stays at 95% of control. The ECO revision's draw
  keeps the same survivor, since its flag rule reads `read_forward` only
  with `read_valid`, and `make eco-mutant-proofs` proves it equal at the
  patched bank's ports.
- In three extra draws of each copy and three more of the ECO copy, the
  survivors that remain are listed in `runs/bench_mutants.rst`, two with a
  proof and the rest with the reason that no port sequence shows them, which
  was worked out by hand and not proved. One of them shows only with `hclk`
  faster than specified (`core_done` given early for a group access).
- With `hclk` stopped across a core reset, an AHB access still waiting for the
  crossing to go idle when `rst_n` falls is carried out after the reset and
  ends with OKAY, as the interface states. The bench does not test that
  case.
- The Murphi message model has no late write issue; the pipeline model
  carries it, with device fences only and one held issue at a time.
- The replayed Murphi counterexamples use few sources, and two of their
  completions are expected exactly at the 9-cycle bound.
- The trace comparison marks clk and hclk edges that fall in one time step
  through a monitor that it binds into the bench; it relies on the bench
  counting each clock's cycles from time 0.
- The SRAM timing, power and IR figures rest on typical-only views and are
  estimates.
- The hand-off Liberty views and SDC rest on one extraction with the
  platform's rules, read at all three corners; they were not compared with
  the sign-off run's extraction for each corner.
