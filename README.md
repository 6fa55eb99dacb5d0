# Bochumo-FBT slice

`fbt_slice` is the fence and barrier completion tracker of one coherent-home
slice of a 512-core accelerator, in ASAP7 at 900 MHz. Four event lanes bring
signed count updates for write completion, which are steered by source to
eight counter banks, each a 64x64 SRAM with a read-modify-write loop. The
2,048 drained flags are reduced per cluster and across the device, a fence
table completes fences when every epoch up to the fenced one has drained, and
a barrier unit counts arrivals for 256 groups in two 128x64 SRAMs.
Completions and releases leave on two credit lanes. Configuration and error
status are on an AHB-Lite slave in the 450 MHz fabric clock domain.

![Routed slice, first full pass](runs/route_first_pass.png)

The first full pass is signed off: `make signoff` gave SIGNOFF PASS in both
modes at every corner, and every one of the project's own checks passed
([record](runs/route_first_pass.rst)). A second `make signoff` from a fresh clone of
commit `1c6ff3a`, with an empty build folder, rebuilt every stage to GDS in
82 minutes, wrote identical stage reports, and again gave SIGNOFF PASS (29
checks, the record check against `runs/signoff.csv` among them) with every
project check passing.

The closure work since then repairs hold at its cause and places every pin
on its track in the floorplan ([record](runs/closure.rst)). Its routed run
(commit `60ec95e`) has 1,590 hold cells where the first pass had 8,881, and
passes every sign-off check but two in a diagnostic run: slew on one select
net of 138 loads after extraction, and the record of the first pass's
figures. That revision is not signed off, and the netlist freeze is not yet
declared. The ECO revision's RTL and bench patches, models, specification and
review are in place and pass on the patched copy, and its ECO stage on the
routed database does not yet complete.

## Targets and results

Figures are from the sign-off run of the first full pass, commit `1c6ff3a`
([record](runs/route_first_pass.rst)), which is the signed-off state, and from
the diagnostic sign-off of the closure run, commit `60ec95e`
([record](runs/closure.rst)), which is not signed off.

| Target | Limit | First pass (signed off) | Closure run (diagnostic) |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | 1.111 ns | +27.4 ps (`func`) | +23.5 ps |
| Hold at SS and FF, 8 ps uncertainty | 0 ps | +24.7 ps SS, +9.9 ps FF | +20.1 ps SS, +5.0 ps FF |
| Scan shift at 100 MHz | 10 ns | +647.6 ps setup at SS | +653.6 ps |
| Port skew at the port registers and SRAM clock pins | 5% of the period from the mean | 14.1 ps; worst +32.3 ps against 55.6 (`make clock-skew`) | 21.9 ps; worst +25.0 ps |
| Slew, capacitance, fanout | Liberty and SDC | met | 40 pins over on one net (356 ps against 320) |
| Latency, last acknowledgment to completion | 9 cycles | 8 cycles | 8 cycles |
| Updates per cycle, four banks | 4.0 | 4.0 | 4.0 |
| Updates per cycle, one counter | 1.0 | 1.0 | 1.0 |
| Fences and arrivals per cycle | 1.0 | 1.0 | 1.0 |
| SLVT share of cells | 25% | 11.8% of 58,048 | 13.8% of 50,697 |
| Starting utilization | 47% | 46.9% | 46.95% |
| Static IR drop per rail, SRAMs at 2 mW | 2% | 1.43% (10.0 mV), estimate | 1.43% (10.0 mV), estimate |
| Outline | 1.5:1 | 172.53 x 115.02 um, 19,844.4 um2 | the same |
| Router and DRC violations | 0 | 0 and 0 | 0 and 0 |
| Placed instances | about 50,000 | 60,877 without fillers, 8,881 of them hold buffers | 53,526 without fillers, 1,590 of them hold cells |
| Lines and branches covered | 90% | 98.9% and 99.1% | the same RTL |
| Mutants caught, all and control | 85%, 70% | 100% (30 of 30), 95% (19 of 20) | 100%, 95% (19 of 20) |

The closure run places 53,526 instances against about 50,000 in the
requirements, 7% over. Of its 1,590 hold cells (1,589 `HB4xp67`), 659 serve
scan inputs at hops between clock branches, 760 functional paths (mostly
event and request inputs and queue entries between branches), 112 the
register files' inputs, which ask for about 50 ps of hold, and 59 more than
one class.

The SRAM paths rest on the kit's typical-only Liberty of the register files
with a 10% derate, so their slack, the SRAM power and the IR drop are
estimates.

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
sign-off, and only its SIGNOFF PASS signs the design off. The flow uses Yosys
(with `read_slang`), OpenROAD, KLayout, Verilator, Icarus Verilog and
Python 3, and the ASAP7 platform of OpenROAD-flow-scripts in place under
`$FLOW_HOME/platforms/asap7`. `make model` also needs the Debian package
`rumur`.

## Use

The test command, which CI runs through `.ci/run`:

    make -j2 ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on the base
revision and on the ECO revision's patched copy, the flow
through scan stitching with its stage checks and `scripts/check_floorplan.py`,
`signoff run --early` on the stitched database, and the cycle-trace
comparison.

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of the RTL |
| `make synth`, `floorplan`, `place`, `route`, `finish` | flow stages into `build/fbt_slice/`, `finish` to `final.odb` and `final.gds` |
| `make function` | sign-off of lock, design, bench, coverage and mutants |
| `make early` | early sign-off run on the stitched database |
| `make signoff` | both revisions: the flow to GDS, the whole sign-off run and the project's own checks, then the ECO stage on that database, its sign-off run and the same checks on the ECO revision |
| `make checks` | the project's own checks on the final database: `scan-shift`, `reset-sim`, `targets`, `compare`, `clock-skew` |
| `make handoff` | for each revision, into `build/handoff/base` and `build/handoff/eco`: GDS, LEF, netlist, SPEF, SDC of both modes, Liberty (ss, tt, ff, each in its own session), and the sign-off run's timing and IR drop reports; the ECO folder also takes the patches and the ECO stage script |
| `make eco-src`, `eco-synth` | the patched RTL and bench copy in `build/eco/src`, and its synthesis (the reference for equivalence) |
| `make eco-function` | sign-off of lock, design, bench, coverage and mutants on the patched copy |
| `make eco-finish` | the ECO stage on the base revision's final database, into `build/fbt_slice_eco/` |
| `make eco-checks` | the project's own checks on the ECO revision, with the gate count of the change (`eco-count`) and the trace comparison against the model's ECO setting (`compare-eco`) |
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
at each corner, and `scripts/compare_revisions.py` compares the bench's port
trace on every run, cycle for cycle, with the reference model and with the
first RTL revision named in `runs/first_rtl_revision.txt`. Each was seen to
fail on a deliberately broken input. `scripts/ir_estimate.tcl` is a design aid
for sizing the grid, not a check, and so is `scripts/hold_classes.tcl`, which
counts hold endpoints and hold cells by class.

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
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, microarchitecture, models, design review, integration notes |
| `runs/` | run table, records and `signoff.csv` |
| `eco/` | the ECO revision's RTL and bench patches and its make rules |
| `tests/cases/` | hand-written port traces, the reset simulation bench, the Murphi counterexamples replayed by `+test=cases` (`eco_model_*` by the ECO bench), and the patch that brings the first RTL revision up to the later specification changes |

## Open items and known weaknesses

- The closure run is not signed off. After extraction one select net of 138
  loads behind a `BUFx10` is 11% over the slew limit, and the base flow's ECO
  stage, which repairs it, then routes again from the reloaded database,
  where the router sees 1,242 spacing violations on M1 and M2 and does not
  converge (`runs/closure.rst`). Until that is closed no netlist freeze is
  declared, and the fresh-clone sign-off of the closure is not run.
- The ECO revision's stage (`flow/eco_revision.tcl`) has not yet produced a
  final database. Its development runs on the first pass's routed database
  got through the edits, the placement and the incremental route (one stopped
  in the router with DRT-0218), and none has yet finished, so
  `signoff/fbt_slice_eco.toml` has not been run beyond its function checks,
  and neither revision's release run, hand-off of the ECO revision or gate
  count from netlists exists yet.
- The closure run places 53,526 instances, 7% over the requirements' estimate.
- One control mutant survives: `take` stuck at 1 in the bank's forward bit
  (`rtl/fbt_bank.sv`). It changes the result register only in a cycle without
  a read, which reaches the ports only with `scan_en` high, and no run of the
  bench drives `scan_en` in functional operation. No proof of that is held
  in the repository.
- In extra mutant draws of the ECO copy (other seeds than the sign-off's),
  six survivors remain in logic that the ECO does not touch: barrier
  `same_group`, a queue entry's data bit 20, the group RAM write clock,
  ingress `younger`, `core_done` in the registers and `held_error` in the
  crossing.
- The Murphi message model has no late write issue; the pipeline model
  carries it, with device fences only and one held issue at a time.
- The replayed Murphi counterexamples use few sources, and two of their
  completions are expected exactly at the 9-cycle bound.
- The trace comparison marks clk and hclk edges that fall in one time step
  through a monitor that it binds into the bench; it relies on the bench
  counting each clock's cycles from time 0.
- The SRAM timing, power and IR figures rest on typical-only views and are
  estimates.
