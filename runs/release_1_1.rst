Release 1.1
===========

Release 1.1 is commit ``fa70a62``. ``make release`` ran in a clean clone of
it, with ``build/`` linked to an empty cache folder and the locked limits'
folder beside the clone, so that the base revision's ``lock`` check ran
inside the run. It started at 20:26 and ended at 00:16, after 3 hours 50
minutes, with every flow stage on 8 threads and the base sign-off run on 6
jobs beside the ECO stage, as in release 1.0 and in the first run of this
release (below). Nothing that it read changed while it ran. Other work ran
beside it on the same machine (mutant draws and proofs of the bench, on 2 to
6 cores from 20:35 to 00:00), so its run times are not comparable with the
earlier runs'; its figures are.

Both revisions gave SIGNOFF PASS under ``--release``, and every project check
and every hand-off view of both passed. The files that differ from the first
run's commit ``bc40125`` are ``runs/signoff.csv``, which holds the ECO
figures recorded from the first run's build (``24a7171``), and records,
documents and a picture that the run does not read.

Steps
-----

From ``build/checks/steps/signoff/summary.txt``:

.. code-block:: text

   branch     step         result   time     last line
   flow       finish       pass     5852 s  flow: finish
   eco-synth  eco-synth    pass       62 s  flow: synth
   base       signoff-run  pass     1206 s  SIGNOFF PASS fbt_slice: 29 passed; not applicable: frozen, antenna, re
   base       scan-shift   pass      144 s  scan_shift: PASS, 16 chains
   base       reset-sim    pass       26 s  reset_sim: PASS, build/fbt_slice/final.v
   base       targets      pass        4 s  check_targets: PASS
   base       compare      pass      132 s  compare: PASS, 12 runs in 131 s
   base       clock-skew   pass      101 s  clock skew: pass at every corner, see build/fbt_slice/reports/clock_sk
   base       handoff-base pass      285 s  handoff: lib_ff
   eco        eco-finish   pass     6588 s  flow: eco_revision
   eco        eco-signoff-run pass      803 s  SIGNOFF PASS fbt_slice_eco: 30 passed; not applicable: antenna, rebuil
   eco        eco-count    pass        4 s  eco_count: PASS, 40 gates, 0 buffers and 8 flops added
   eco        eco-count-fails pass        4 s  eco-count-fails: the count fails on an extra flop in one bank, as it m
   eco        eco-splice   pass        3 s  eco-splice: PASS, 8 new flops spliced within their clock-gate leaves
   eco        eco-splice-fails pass        7 s  eco-splice-fails: the check fails on a new flop moved off its clock-ga
   eco        eco-scan-shift pass      116 s  scan_shift: PASS, 16 chains
   eco        eco-reset-sim pass       22 s  reset_sim: PASS, build/fbt_slice_eco/final.v
   eco        eco-targets  pass        5 s  check_targets: PASS
   eco        compare-eco  pass       70 s  compare: PASS, 12 runs in 70 s
   eco        eco-clock-skew pass       95 s  clock skew: pass at every corner, see build/fbt_slice_eco/reports/cloc
   eco        handoff-eco  pass      218 s  cp eco/rtl.patch eco/bench.patch flow/eco_revision.tcl build/handoff/e
   signoff: PASS

Verdicts
--------

- Base: ``SIGNOFF PASS fbt_slice: 29 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults`` (1,206 s). ``lock`` 2 of 2 (0 of 1
  locked files missing or changed), ``record`` 22 of 22.
- ECO: ``SIGNOFF PASS fbt_slice_eco: 30 passed; not applicable: antenna,
  rebuilt, levels, faults`` (803 s). ``record`` 23 of 23, ``frozen`` 7 of 7,
  ``equiv`` 6 of 6, ``eco_cells_touched`` 48 (goal at most 400).

Against the first run
---------------------

Every figure of both revisions equals the ``bc40125`` run's (listed below)
except the RTL simulation's run time, which the sign-off command reports and
does not record (base 3.34 s against 4.49 s, ECO 5.06 s against 7.58 s).

- Base: ``final.odb``, ``final.def`` and ``final.v`` are the same files.
  Every stage report is byte for byte the same but the global router's
  run-time line. The detailed router took the same 7 passes (16,281, 2,431,
  1,549, 29, 1, 1, 0), in 4,154 s against 4,442 s. The base ECO stage changed
  no cell again.
- ECO: ``final.odb``, ``final.def`` and ``final.v`` are the same files. The
  stage's reports differ only in their times: one route in place of 49,882
  nets in the same 7 passes (18,087, 2,991, 2,422, 51, 2, 2, 0), router time
  6,219 s against 6,364 s, stage 6,588 s against 6,758 s. No hold miss, no
  repair, the same splice and the same route classes.
- Project checks: the same results in both revisions (latency 8 and 9 cycles
  against 9, equivalence 6 of 6, frozen 7 of 7, 16 chains shifted, clock
  skew worst +25.0 ps at SS against 55.6, SLVT 13.79% and 13.77%).
- Hand-off views: the netlists, LEF and Liberty views of both revisions and
  the base SDCs are byte for byte the same; each SPEF differs only in its
  date line, each GDS only in its time stamps, and the ECO revision's two
  SDC files hold the same lines with the two ``set_timing_derate`` lines of
  the 64 by 64 register file in another place. No view's session logged an
  error or a warning.

The main figures of this release, for both revisions, are therefore those of
the first run, below: setup at SS +31.7 ps (base) and +36.5 ps (ECO), hold
at FF +6.5 and +7.3 ps, the worst ECO hold at FF from
``g_bank[6].u_bank.read_word[1]`` into bank 6's register file read enable
(an estimate on the typical-only view), 50,942 and 50,990 placed cells.

What was not checked
--------------------

The list of the first run below holds for this one too. The hand-off views
were compared with the first run's and checked for a clean session log; none
was read into a chip-level run.

The first run, of ``bc40125``
-----------------------------

This run failed on the ECO revision's ``record`` check only. It is kept as
it was written, with the cause and the fix, which the release above
confirms.

``make release`` in a clean clone of commit ``bc40125``, with ``build/``
linked to an empty cache folder and the locked limits' folder beside the
clone, so that the base revision's ``lock`` check ran inside the run. It
started at 14:49 and ended at 18:47, after 3 hours 59 minutes. The command is ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_HANDOFF=1``, as for release 1.0
(``runs/release.rst``): both sign-off runs in release mode, and each
revision's hand-off views as the last step of its branch. Every flow stage
ran on 8 threads, and the base sign-off run on 6 jobs beside the ECO stage,
as in release 1.0.

The base revision gave SIGNOFF PASS under ``--release`` and repeated release
1.0 exactly. The ECO revision's sign-off run gave SIGNOFF FAIL on one
recorded figure, ``eco_cells_touched`` (48 against release 1.0's 49); every
other sign-off check and every project check of both revisions passed, and
the views of both were written. Release 1.1 is therefore not signed off as a
whole (see "The failed step, its cause and the fix" below).

What changed since release 1.0 (``fa9e851``) in the files that the run reads:

- ``flow/eco_revision.tcl``: each new ``read_issue`` flop is spliced into a
  scan chain only between two flops of its own clock-gate leaf; the routes
  in place go through ``route_detailed`` in ``flow/route.tcl`` (full route of
  every signal net, the default ``ECO_ROUTE=full``); the summary gains the
  classes of the nets whose wires changed (``scripts/eco_route_diff.py``).
- ``flow/route.tcl``: ``route_detailed``, with the router's DRT-1231 retry and
  marker rounds, which only the local ECO route uses, and which
  ``route_in_place`` now calls. The base revision's ECO stage
  (``flow/eco.tcl``) reads this file.
- ``make eco-checks`` gains ``eco-splice`` and ``eco-splice-fails``.

No RTL, constraint, sign-off configuration or other flow stage changed.

Steps
~~~~~

From ``build/checks/steps/signoff/summary.txt``:

.. code-block:: text

   branch     step         result   time     last line
   flow       finish       pass     6169 s  flow: finish
   eco-synth  eco-synth    pass       74 s  flow: synth
   base       signoff-run  pass     1057 s  SIGNOFF PASS fbt_slice: 29 passed; not applicable: frozen, antenna, re
   base       scan-shift   pass      161 s  scan_shift: PASS, 16 chains
   base       reset-sim    pass       27 s  reset_sim: PASS, build/fbt_slice/final.v
   base       targets      pass        6 s  check_targets: PASS
   base       compare      pass      127 s  compare: PASS, 12 runs in 127 s
   base       clock-skew   pass       99 s  clock skew: pass at every corner, see build/fbt_slice/reports/clock_sk
   base       handoff-base pass      268 s  handoff: lib_ff
   eco        eco-finish   pass     6758 s  flow: eco_revision
   eco        eco-signoff-run FAIL      832 s  SIGNOFF FAIL fbt_slice_eco (not signed off): 29 passed; failed: record
   eco        eco-count    pass        4 s  eco_count: PASS, 40 gates, 0 buffers and 8 flops added
   eco        eco-count-fails pass        5 s  eco-count-fails: the count fails on an extra flop in one bank, as it m
   eco        eco-splice   pass        4 s  eco-splice: PASS, 8 new flops spliced within their clock-gate leaves
   eco        eco-splice-fails pass        5 s  eco-splice-fails: the check fails on a new flop moved off its clock-ga
   eco        eco-scan-shift pass      114 s  scan_shift: PASS, 16 chains
   eco        eco-reset-sim pass       19 s  reset_sim: PASS, build/fbt_slice_eco/final.v
   eco        eco-targets  pass        3 s  check_targets: PASS
   eco        compare-eco  pass       66 s  compare: PASS, 12 runs in 66 s
   eco        eco-clock-skew pass       81 s  clock skew: pass at every corner, see build/fbt_slice_eco/reports/cloc
   eco        handoff-eco  pass      255 s  cp eco/rtl.patch eco/bench.patch flow/eco_revision.tcl build/handoff/e
   signoff: FAIL, eco:eco-signoff-run

Base revision
~~~~~~~~~~~~~

Seconds per stage (``logs/runtimes.txt``), to GDS in 103 minutes:

.. code-block:: text

   synth 72, modes 18, floorplan 15, scan 14, tap 15, pdn 17, global_place 382,
   scan_stitch 24, repair 41, detail_place 63, cts 145, cts_repair 151,
   global_route 333, detail_route 4442, eco 255, finish 182

The base revision repeats release 1.0 exactly. Every stage report of the flow
(``build/fbt_slice/reports``) is byte for byte the same as release 1.0's but
for the global router's run time line; ``final.odb`` and ``final.def`` are the
same files, and ``final.gds`` differs only in the library's time stamp. The
detailed router took the same 7 passes (16,281, 2,431, 1,549, 29, 1, 1 and 0
violations), 389 s longer than in release 1.0 (4,442 s against 4,053); only
the 74 s of the ECO reference synthesis ran beside it.

The base revision's ECO stage (``flow/eco.tcl``, stage ``eco``) ran again,
since the build began empty and it reads ``flow/route.tcl``, which changed
since release 1.0. It changed no cell (``5_3_eco.changes.txt``: added 0,
resized 0, moved 0, removed 0), so it routed nothing, and its reports equal
release 1.0's.

``SIGNOFF PASS fbt_slice: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`` (``--release``, 1,057 s, 6 jobs beside the ECO
stage). The ``lock`` check compared the locked limits file with the locked
copy beside the clone (0 of 1 missing or changed); ``record`` held the main
figures against ``runs/signoff.csv``, 22 of 22. Every figure in
``report.json`` equals release 1.0's but the RTL simulation's run time
(4.49 s against 4.52 s):

.. code-block:: text

   setup    func  SS +31.7  TT +201.0  FF +263.5 ps
   setup    shift SS +649.7 TT +746.9  FF +799.3 ps
   hold     func and shift  SS +18.9  TT +13.4  FF +6.5 ps
   port skew 21.8 ps, clock skew 40.5 ps; IR drop 1.43% (10.0 mV, estimate);
   power 81.8 mW (estimate)
   bench    latency 8 cycles (goal <= 9), 4.0 updates per cycle, 1.0 per counter,
            1.0 arrivals per cycle
   placed cells 50,942; wire 354,711 um; DRC 0; router violations 0
   coverage lines 98.9%, branches 99.2%; mutants 100%, control 95%
   drc      the deck on 44 of the die's 216 windows (the run's seed);
            26,836 markers in 16 rules that stock blocks also break, not judged
   equiv    with scan_en = 0 and test_mode = 0 only; the 16 scan_out ports
            not compared

Project checks of the base revision, all passing, with the same results as
in release 1.0:

.. code-block:: text

   scan-shift   16 chains shifted through the final netlist
   reset-sim    RTL and final netlist: 9 control outputs known over 281 clk
                cycles from the release of rst_n
   targets      SLVT 13.79% (<= 25), aspect 1.500, starting utilization 46.95%
   compare      12 runs, every clk cycle equal to the first RTL revision and
                the model
   clock-skew   clk at SS: 7,367 registers, skew 30.7 ps, port registers and
                SRAM clock pins within +25.0 ps of the mean (limit 55.6);
                hclk within 0.1 ps; at FF clk within +16.3 ps
                (``clock_skew.final.txt`` equal to release 1.0's)

The base hand-off views equal release 1.0's: the netlists, LEF, Liberty
views, func SDC and the timing and IR reports byte for byte, the SPEF but
for its date line, the shift SDC with two lines of ``set_timing_derate``
in another order, and the GDS but for its time stamp.

ECO revision
~~~~~~~~~~~~

.. image:: release_1_1_eco.png

The ECO revision with its new cells outlined, from the ECO stage's picture
(``reports/eco_revision.png``), scaled down with ImageMagick. The base
revision's picture is release 1.0's (``release_base.png``), since its
database is the same file.

The ECO stage (``flow/eco_revision.tcl``) on the base final database that
this run built, with the synthesized patched RTL as the reference, took
6,758 s (10,918 s in release 1.0): one route in place instead of two, since
no hold repair was needed. From its reports (``eco_revision.summary.txt``,
``eco_revision.round1.txt``, ``eco_revision.route.route.txt``):

.. list-table::
   :header-rows: 1

   * - Step
     - Release 1.1
     - Release 1.0
   * - Edits
     - 48 cells (a ``read_issue`` scan flop and five gates in each bank);
       312 fillers removed
     - the same 48 cells; 312 fillers removed
   * - Scan splice
     - each new flop between two flops of its own clock-gate leaf (below)
     - by wire length; banks 2 and 3 between flops of gated branches
   * - Route in place
     - 49,882 nets, 7 passes (18,087, 2,991, 2,422, 51, 2, 2, 0),
       6,364 s; no pin without an access point
     - 49,882 nets, 7 passes (18,302, 3,082, 2,319, 43, 3, 3, 0), 5,618 s
   * - Timing after the route (extracted)
     - setup +33.0 ps at SS and +262.3 at FF; hold +18.7 ps at SS and
       +7.3 at FF; no miss
     - hold misses of -0.4 ps at SS and -5.5 ps at FF on the bank 3 scan hop
   * - Hold repair
     - none needed (0 rounds, 0 cells)
     - one ``BUFx2`` (``hold7520``) on the bank 3 scan hop, then a second
       route in place (50,007 nets, 4,829 s)
   * - Fill
     - 7 fillers added, 312 removed in all
     - 8 added, 315 removed in all

No cell was added on any scan hop: ``hold7520`` is not needed, and the stage
added no hold cell at all (``cells_repair 0``; ``make eco-count``: 40 gates,
0 buffers and 8 flops). The route ran 746 s longer than release 1.0's first
route, with other violation counts; the nets that it routed were the same
49,882, but the splice joins other scan pins.

The splice of each new flop, from the stage's summary and ``make
eco-splice`` (which follows the clock of each flop and of its two neighbours
back to the first clock gate, or to the port for the ungated tree):

.. code-block:: text

   flop                        chain  from                                to                                   leaf          wire
   g_bank[0].u_bank.read_issue   3    g_bank[0].u_bank.read_valid         g_bank[1].u_bank.result_word[2]      ungated clk   +0.0 um
   g_bank[1].u_bank.read_issue   4    g_bank[1].u_bank.read_valid         g_bank[1].u_bank.result_epoch[0]     ungated clk   +1.7 um
   g_bank[2].u_bank.read_issue   7    g_bank[2].u_bank.cluster_drained[10] g_bank[2].u_bank.cluster_drained[3] ungated clk   +0.5 um
   g_bank[3].u_bank.read_issue   9    g_bank[3].u_bank.read_word[4]       g_bank[3].u_bank.read_forward        ungated clk   +0.9 um
   g_bank[4].u_bank.read_issue   0    g_bank[4].u_bank.read_forward       g_bank[4].u_bank.result_data[36]     ungated clk   +0.0 um
   g_bank[5].u_bank.read_issue   1    g_bank[5].u_bank.result_zero        g_bank[5].u_bank.sweep_word[0]       ungated clk   +0.0 um
   g_bank[6].u_bank.read_issue  10    g_bank[6].u_bank.result_valid       u_fence_table.entry_done[35]         ungated clk   +0.0 um
   g_bank[7].u_bank.read_issue  13    g_bank[6].u_bank.result_data[25]    u_fence_table.entry_eligible[24]     ungated clk   +0.0 um

Against release 1.0, the flops of banks 2 and 3 moved off their gated
neighbours (bank 2 to another place in chain 7, bank 3 from chain 10 to
chain 9), and bank 6's flop moved from chain 11 to a place in chain 10 that
adds no wire either: the stage takes the cheapest places first and gives each
chain one new flop, and chain 10 was no longer taken by bank 3. The other
five kept their places, whose neighbours were already on the ungated tree. The worst hold at FF of the 16 scan hops
into and out of the new flops is +10.6 ps (``g_bank[6].u_bank.result_valid``
into ``g_bank[6].u_bank.read_issue``/SI), the same in both modes, from the
sign-off run's endpoint table (``timing/{func,shift}/FF/sta.tsv``).

The ECO sign-off run gave ``SIGNOFF FAIL fbt_slice_eco (not signed off): 29
passed; failed: record; not applicable: antenna, rebuilt, levels, faults``
(``--release``, 832 s). The one failed item is ``eco_cells_touched: 48,
recorded as 49 (within 0.98)``: ``runs/signoff.csv`` held release 1.0's
count, which included ``hold7520``, and the record allows 2%, less than one
cell. The 22 other recorded figures were within their bounds. Every other
check passed:

.. code-block:: text

   frozen   7 of 7: clock_tree, pins, pin_order, outline, ports, placement kept
            from build/fbt_slice/final.odb; cells_added 48, cells_moved 0,
            cells_removed 0, cells_resized 0, nets_rerouted 38,138;
            eco_cells_touched 48 (goal <= 400); the clock tree's 8 new sinks
            are the changes that the exception g_bank[*].u_bank.read_issue* allows
   equiv    6 of 6 against the synthesized patched RTL: 105 outputs, 7,476
            registers' next states, clocks and resets, 1,444 macro inputs;
            with scan_en = 0 and test_mode = 0 only, the 16 scan_out ports
            not compared
   setup    func  SS +36.5  TT +202.1  FF +263.8 ps
   setup    shift SS +655.2 TT +751.7  FF +803.8 ps
   hold     func and shift  SS +18.7  TT +13.3  FF +7.3 ps
   port skew 22.3 ps, clock skew 40.9 ps; IR drop 1.43% (10.0 mV, estimate);
   power 81.9 mW (estimate)
   bench    latency 9 cycles (goal <= 9), 4.0 updates per cycle, 1.0 per counter,
            1.0 arrivals per cycle
   placed cells 50,990; wire 354,438 um; DRC 0; router violations 0
   coverage lines 98.9%, branches 99.2%; mutants 100%, control 100%
   drc      the deck on 44 of the die's 216 windows (the run's seed);
            26,573 markers in 16 rules that stock blocks also break, not judged

The worst hold at FF, in both modes, is +7.3 ps from
``g_bank[6].u_bank.read_word[1]`` through three gates into the read enable
(``ren_in``) of bank 6's register file (``timing/{func,shift}/FF/hold.rpt``);
it rests on the macro's typical-only view with its derate, so it is an
estimate. In release 1.0 the worst was +2.7 ps on the scan hop from
``g_bank[2].u_bank.read_issue`` into a fence-table flop behind its entry's
clock gate, which this splice removed.

The nets whose wires changed, against the frozen layout
(``scripts/eco_route_diff.py``, base ``final.def`` against the ECO
``final.def``): 48 new, 86 cut (a kept net with a new or moved pin), 38,009
neighbours (unchanged pins, wires routed again), 0 removed: 38,143 in all,
with 13,348 nets' wires kept. The sign-off ``frozen`` check counts 38,138
nets rerouted; the difference of 5 between the two counts was not traced.

Project checks of the ECO revision, all passing:

.. code-block:: text

   eco-count        8 flops (one per bank), 40 gates, 0 buffers added; resized 0,
                    removed 0
   eco-count-fails  the count fails on the ECO netlist with one more read_issue
                    flop: "g_bank[0] gains 2 flops, at most 1 allowed"
   eco-splice       8 of 8 new flops and both neighbours of each on the same
                    clock-gate leaf (the ungated clk tree)
   eco-splice-fails the check fails on the ECO netlist with bank 0's new flop
                    moved to a flag group's gated clock: "1 of 8 new flops
                    leave their clock-gate leaf"
   eco-scan-shift   16 chains shifted through the final netlist
   eco-reset-sim    patched RTL and final netlist: 9 control outputs known over
                    281 clk cycles from the release of rst_n
   eco-targets      SLVT 13.77% (<= 25), aspect 1.500, starting utilization 46.95%
   compare-eco      12 runs of the patched bench, every clk cycle equal to the
                    model's ECO setting
   eco-clock-skew   clk at SS: 7,375 registers, skew 30.7 ps, port registers and
                    SRAM clock pins within +25.0 ps of the mean (limit 55.6);
                    hclk within 0.1 ps; at FF clk within +16.3 ps

Hand-off views
~~~~~~~~~~~~~~

``make handoff-base`` and ``make handoff-eco`` wrote the same set of views as
in release 1.0 into ``build/handoff/base`` and ``build/handoff/eco`` (GDS,
LEF, netlist and power netlist, SPEF, both modes' SDC, the SS, TT and FF
Liberty views each from its own session, and the sign-off run's timing and
IR reports), and for the ECO revision its two patches and the ECO stage
script. No view's session logged an error or a warning. The ECO folder's
timing reports are those of the ECO sign-off run that failed on ``record``.

What moved against release 1.0, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base revision moved in nothing but run times. In the ECO revision the
splice put the new flops of banks 2, 3 and 6 between flops of the ungated
tree, so no scan hop crosses between the ungated tree and a gated branch.
That removed the hold miss for which release 1.0 added ``hold7520`` and with
it the second route in place (the stage took 70 minutes less), and it raised
the worst hold at FF from +2.7 to +7.3 ps. The other ECO figures moved
within the routing's noise: setup at SS +36.5 against +33.0 ps, 250 um less
wire, 18 fewer unjudged stock-rule markers, one placed cell fewer.
``eco_cells_touched`` fell from 49 to 48, which the record check does not
allow for.

The failed step, its cause and the fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO sign-off run failed on one recorded figure that the change had
moved as intended (``eco_cells_touched`` 48 against 49). The fix is to record
the ECO revision's figures from this run's build, which is the sign-off
command's own procedure for a change that moves them. ``signoff run
signoff/fbt_slice_eco.toml --record`` (the command refuses ``--record``
together with ``--release``) was run afterwards in the release clone on this
run's build, and ``runs/signoff.csv`` was committed with its figures
(``24a7171``: ``eco_cells_touched`` 48, setup 0.036482 ns, hold 0.007261 ns,
cell area, power and wire length). That run itself gave SIGNOFF PASS with
``record`` not applicable, as a recording run does.

With the release clone checked out at ``24a7171`` and the same build, the ECO
revision's sign-off run alone under ``--release`` (8 jobs, 869 s, its own
``--out``) then gave ``SIGNOFF PASS fbt_slice_eco: 30 passed; not
applicable: antenna, rebuilt, levels, faults``, with ``record`` 23 of 23.
Every figure of that run equals the failed run's but the RTL simulation's run
time. Its record check passes because its figures were recorded from the
same build; it shows that nothing but the record stood in the way, and is no
substitute for a clean-checkout release.

A clean-checkout ``make release`` of a commit with the new record, which is
what a release needs, takes about four hours now that the ECO stage has one
route. It was run in the next session, of ``fa70a62``, and is the release
above.

What else was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~

- The hand-off views were checked for presence and a clean session log, and
  the base views compared with release 1.0's; none was read into a
  chip-level run.
- The weaknesses listed in the README stay: every ECO route routes all
  signal nets again (6,364 s here), one control mutant survives the bench,
  and the register file timing, power and IR figures rest on typical-only
  views and are estimates.
- Equivalence was proved with ``scan_en`` and ``test_mode`` low only, without
  the 16 ``scan_out`` ports; the new scan hops are covered by the shift
  simulation of each chain (``eco-scan-shift``), not by a proof.
