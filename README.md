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

![Placed slice at 56 fence entries](runs/place_56_entries.png)

The design is **not signed off**. The RTL, testbench, constraints and flow
through detailed placement are in place. Clock tree, routing, GDS and the
full sign-off run come next.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) | setup WNS +70.4 ps at SS, 5% OCV, ideal clocks, after detailed placement | `60ef04f`, FENCE_ENTRIES 64, [placement record](runs/place_full_rtl.rst) |
| Core clock, restructured RTL | 900 MHz (1.111 ns) | setup WNS +81.4 ps at SS, +360.4 ps at FF, after global placement, 49,995 instances | `def125c`, 56 entries, CI run, [restructuring record](runs/rtl_restructure.rst) |
| Hold at SS and FF | 0 ps | not measured, no clock tree yet | |
| Latency, last acknowledgment to completion | 9 cycles | 8 cycles | `c27a90b`, `+test=latency`, sign-off bench |
| Updates per cycle, four banks | 4.0 | 4.0 | `c27a90b`, `+test=workload` |
| Updates per cycle, one counter | 1.0 | 1.0 | `c27a90b`, `+test=counter` |
| Fences and arrivals per cycle | 1.0 | 1.0 | `c27a90b`, `+test=arrivals` |
| SLVT share of cells | 25% | 13.2% after global placement | `60ef04f`, [placement record](runs/place_full_rtl.rst) |
| Starting utilization | 47% | 46.9% | `60ef04f`, [placement record](runs/place_full_rtl.rst) |
| Placed instances | about 50,000 | 50,536 at 56 fence entries after detailed placement (53,282 at 64) | `c7d645f`, [placement record at 56 entries](runs/place_56_entries.rst) |
| Core clock at 56 entries | 900 MHz (1.111 ns) | setup WNS +67.9 ps at SS, +345.0 ps at FF, after detailed placement | `c7d645f`, [placement record at 56 entries](runs/place_56_entries.rst) |
| Static IR drop per rail | 2% | not measured | |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | `c5af60d`, CI run |

The SRAM paths rest on the kit's typical-only Liberty of the register files
with a 10% derate, so their slack is an estimate.

## Tools

The sign-off command `signoff` (installed on the machine) is the project's
sign-off, and only its SIGNOFF PASS signs the design off. The flow uses Yosys
(with `read_slang`), OpenROAD, Verilator and Python 3, and the ASAP7 platform
of OpenROAD-flow-scripts in place under `$FLOW_HOME/platforms/asap7`.
`make model` also needs the Debian package `rumur`.

## Use

The test command, which CI runs through `.ci/run`:

    make -j2 ci

It runs `signoff run --only lock,design,bench,mutants`, the flow through
global placement with its stage checks and `scripts/check_floorplan.py`, and
`signoff run --early` on the placed database.

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of the RTL |
| `make synth`, `floorplan`, `place` | flow stages into `build/fbt_slice/` |
| `make function` | sign-off of lock, design, bench and mutants |
| `make early` | early sign-off run on the placed database |
| `make model` | the Murphi models of the ordering protocol |
| `make bench-build` | own Verilator build of the testbench, for port traces |
| `make signoff` | full sign-off run (needs the routed database, not yet built) |

`build/` is best made a link to a cache folder. A stage is redone when the
content of its inputs changes.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the slice, one module per file |
| `sim/` | simulation models of the two register-file macros with the LEF's pins |
| `tb/` | self-checking testbench; `tb/runs.txt` lists its runs and the trace format |
| `model/` | Python reference model, trace comparison and Murphi models |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `scripts/` | floorplan and scan target check |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, microarchitecture, design review, integration notes |
| `runs/` | run table and records |
| `tests/cases/` | hand-written port traces for the reference model |

`runs/first_rtl_revision.txt` names the first RTL revision that passed the full
testbench, which the cycle-trace comparison of restructured RTL runs against.
`model/compare_trace.py` replays a port trace printed by the testbench with
`+trace` into the reference model and compares every output cycle for cycle.

## Open items

- Clock tree, routing, GDS, and the full sign-off in both modes are not built
  or run yet.
- Scan chains are replaced but not stitched. The scan shift simulation and the
  four-state reset simulation are not written yet.
- Coverage is not yet part of CI.
- Mutant survivors of the CI run still need sharper tests: one input of the
  fence table's completion group select, its eligible update, and the ingress
  slot-3 term of the lanes' oldest stamp. The bank's forward select survivor
  is believed equivalent at the ports, which is not proved.
