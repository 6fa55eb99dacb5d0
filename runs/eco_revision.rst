ECO revision on the frozen database
===================================

``make eco-finish`` in the fresh clone of the freeze run (``runs/freeze.rst``),
at commit ``26c2560``, on the base revision's final database that the same
clone had just built and signed off, with the synthesized patched RTL as the
reference. 8 threads. The stage (``flow/eco_revision.tcl``) took 10,156 s,
almost all of it in two routes of every signal net.

.. image:: eco_revision.png

The new cells outlined (red), over the die and close up on bank 0:

.. image:: eco_revision_bank0.png

What the stage did
------------------

From the stage's own reports (``reports/eco_revision.summary.txt``,
``eco_revision.changes.txt``, ``eco_revision.*.route_summary.txt`` and
the router logs ``eco_revision.*.route.txt``):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Edits
     - In each of the 8 banks a ``read_issue`` scan flop (``SDFHx1``, the
       master of the bank's ``read_forward``) on that register's clock leaf,
       and five gates (``NOR2x1`` twice, ``XNOR2x1`` twice, ``AO31x2``, LVT)
       on the flag write of the update loop; one functional load of
       ``result_zero`` moved behind the new gate; the new flag value reaches
       all 256 drained flags of its bank and nothing else. 48 cells.
   * - Placement
     - Each new cell in the nearest run of filler wide enough; 312 fillers
       removed, every other cell held. No cell of the frozen database moved.
   * - Scan
     - Each new flop spliced into the chain of its clock where it adds least
       wire, no chain taking two: chains 0, 1, 3, 4, 7, 10, 11 and 13 went
       from 491 to 492 flops (the others stay at 491; the ``hclk`` chain at 99).
   * - Route
     - Global route of the changed nets, then ``route_in_place``: wires of
       49,882 signal nets removed and routed again, clock and supply wires
       kept; 7 router passes (18,302, 3,082, 2,319, 43, 3, 3, 0 violations),
       5,233 s. No antenna violation.
   * - Timing, round 1
     - Extracted at both corners: one hold miss, -5.5 ps at FF and -0.4 ps at
       SS, on the scan hop from ``g_bank[3].u_bank.read_issue`` (clock at
       175.5 ps, ungated register tree) into a drained flag behind its group's
       clock gate (212.5 ps)
   * - Repair, round 1
     - ``repair_timing -hold`` added one cell (``hold7520``, ``BUFx2``, RVT),
       placed in the fill (3 more fillers removed); route in place
       again: 50,007 nets, 7 passes (16,887, 1,725, 1,079, 19, 1, 1, 0), 4,491 s
   * - Timing, round 2
     - No miss at either corner
   * - Finish
     - Fill (8 fillers added where the fill had gaps; 315 removed in all),
       GDS, extraction, final timing; checks: no cell of the frozen
       database moved or removed, macros unmoved, SLVT share within limit

The stage's summary counts router passes by the router's "optimization
iteration" lines only and gives 4 for each route; the logs show 7, the last
three being its "guides tiles" and "stubborn tiles" passes.

Slack at each corner, from the stage's reports (extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Corner
     - Frozen database
     - After the first route
     - Final
   * - Setup SS
     - +31.7 ps
     - +31.5 ps
     - +33.2 ps
   * - Setup FF
     - +263.5 ps
     - +262.9 ps
     - +262.2 ps
   * - Hold SS
     - +18.9 ps
     - -0.4 ps
     - +17.2 ps
   * - Hold FF
     - +6.5 ps
     - -5.5 ps
     - +2.7 ps

The worst hold path of the final database is again a scan hop out of a new
flop into a gated branch (``g_bank[2].u_bank.read_issue`` into
``u_fence_table.g_entry[34].data[9]``, +2.7 ps at FF). Splicing each new flop
next to a flop of its own clock branch would remove that class; the stage
does not yet do so.

Size of the change
------------------

``make eco-count`` (``scripts/eco_count.py``) counts, from the base and ECO
netlists, what the change adds:

.. code-block:: text

   bank       flops gates buffers  cells
   g_bank[0]      1     5       0  SDFH 1, AO31 1, NOR2 2, XNOR2 2
   ... the same for g_bank[1] to g_bank[7]; g_bank[3] also has the hold buffer (BUF 1)
   total          8    40       1
   resized 0, removed 0
   eco_count: PASS, 40 gates, 1 buffers and 8 flops added

``make eco-count-fails`` copies the ECO netlist with one more ``read_issue``
flop, and the count fails on it: ``eco_count: FAIL, g_bank[0] gains 2 flops,
at most 1 allowed``.

Sign-off
--------

``make eco-signoff-run SIGNOFF_FLAGS=--record`` in the same clone at commit
``a46d532``: ``SIGNOFF PASS fbt_slice_eco: 29 passed; not applicable:
antenna, rebuilt, levels, faults, record``. A first run at ``26c2560`` failed
only ``frozen``, because the exception ``FILLER_*`` matched no change (the
check does not count fillers); the entry was dropped and the run repeated.

.. code-block:: text

   frozen   7 of 7: clock_tree, pins, pin_order, outline, ports, placement kept
            from build/fbt_slice/final.odb; cells_added 49, cells_moved 0,
            cells_removed 0, cells_resized 0; eco_cells_touched 49 (goal <= 400);
            the one exception, g_bank[*].u_bank.read_issue*, covers the
            clock tree's 8 new sinks
   equiv    6 of 6 against the synthesized patched RTL (scan_en = 0, test_mode = 0)
   setup    func  SS +33.0  TT +202.1  FF +263.7 ps
   setup    shift SS +655.7 TT +752.1  FF +804.0 ps
   hold     func and shift  SS +17.2  TT +10.9  FF +2.7 ps
   port skew 21.7 ps, clock skew 40.6 ps; IR drop 1.43% (estimate); power 81.9 mW
   bench    latency 9 cycles (goal <= 9), 4.0 updates per cycle, 1.0 per counter
   placed cells 50,991; wire 354,688 um; DRC 0; routing rules 0

The project's checks on the ECO revision (``make eco-checks``), all passing:
``eco-count`` (above), ``eco-count-fails``, ``eco-scan-shift`` (16 chains),
``eco-reset-sim`` (patched RTL and final netlist), ``eco-targets`` (SLVT
13.77%, starting utilization 46.95%), ``compare-eco`` (12 runs of the
patched bench against the model's ECO setting), ``eco-clock-skew`` (worst
port register +25.0 ps at SS against 55.6).

Hand-off views of both revisions were built in the clone with ``make
handoff-revision`` (base, and ECO with its reports from this run) and the
ECO folder's patches and script; the combined ``make handoff`` target was not
run as one command.

What is open
------------

- Release 1.0: no ``make signoff`` from a clean checkout of one release
  commit has yet run both revisions through in one command. ``signoff run
  --release`` passed on the base configuration in the clone at ``a46d532``
  (29 passed, record compared) and was not run on the ECO configuration.
- New flops are spliced by wire length alone, so a hop can cross from the
  ungated register tree into a gated branch; one such hop needed a hold
  buffer and the final worst hold is another (+2.7 ps at FF).
- Each repair round routes every signal net again (about 75 minutes).
