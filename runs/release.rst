Release 1.0
===========

``make release`` in a clean clone of commit ``fa9e851``, with ``build/``
linked to an empty cache folder, started at 21:06 and ended at 02:04 the next
day, after 4 hours 58 minutes. The
command is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_HANDOFF=1``: both
sign-off runs in release mode, and each revision's hand-off views as the last
step of its branch. Every flow stage ran on 8 threads, as in the freeze and
ECO runs. Both revisions gave SIGNOFF PASS under ``--release``, and every
project check of each revision passed.

.. image:: release_base.png

.. image:: release_eco.png

Base revision (top) and ECO revision with its new cells outlined (bottom),
from the finish stage's and the ECO stage's pictures, scaled down with
ImageMagick.

Steps
-----

The base flow ran beside the ECO revision's reference synthesis. Then the
base revision's sign-off run (6 jobs), checks and views ran beside the ECO
stage, which reads only the base final database. The ECO revision's sign-off
run (8 jobs), checks and views followed the ECO stage. From
``build/checks/steps/signoff/summary.txt``:

.. code-block:: text

   branch     step         result   time     last line
   flow       finish       pass     5844 s  flow: finish
   eco-synth  eco-synth    pass       75 s  flow: synth
   base       signoff-run  pass      950 s  SIGNOFF PASS fbt_slice: 29 passed; not applicable: frozen, antenna, re
   base       scan-shift   pass       95 s  scan_shift: PASS, 16 chains
   base       reset-sim    pass       20 s  reset_sim: PASS, build/fbt_slice/final.v
   base       targets      pass        4 s  check_targets: PASS
   base       compare      pass      107 s  compare: PASS, 12 runs in 106 s
   base       clock-skew   pass       74 s  clock skew: pass at every corner, see build/fbt_slice/reports/clock_sk
   base       handoff-base pass      202 s  handoff: lib_ff
   eco        eco-finish   pass    10918 s  flow: eco_revision
   eco        eco-signoff-run pass      693 s  SIGNOFF PASS fbt_slice_eco: 30 passed; not applicable: antenna, rebuil
   eco        eco-count    pass        2 s  eco_count: PASS, 40 gates, 1 buffers and 8 flops added
   eco        eco-count-fails pass        3 s  eco-count-fails: the count fails on an extra flop in one bank, as it m
   eco        eco-scan-shift pass       91 s  scan_shift: PASS, 16 chains
   eco        eco-reset-sim pass       16 s  reset_sim: PASS, build/fbt_slice_eco/final.v
   eco        eco-targets  pass        4 s  check_targets: PASS
   eco        compare-eco  pass       53 s  compare: PASS, 12 runs in 53 s
   eco        eco-clock-skew pass       69 s  clock skew: pass at every corner, see build/fbt_slice_eco/reports/cloc
   eco        handoff-eco  pass      174 s  cp eco/rtl.patch eco/bench.patch flow/eco_revision.tcl build/handoff/e
   signoff: PASS

Base revision
-------------

Seconds per stage (``logs/runtimes.txt``), to GDS in 97 minutes:

.. code-block:: text

   synth 76, modes 23, floorplan 16, scan 19, tap 14, pdn 14, global_place 389,
   scan_stitch 33, repair 48, detail_place 69, cts 142, cts_repair 169,
   global_route 358, detail_route 4053, eco 243, finish 177

The stage reports repeat the freeze run's figures exactly: 50,598 instances
after repair, 53,637 after the tree's repair and 53,771 from global route on;
setup at SS +21.0, +11.1, +10.8 and +31.7 ps at those stages and after
detailed route; hold +18.9 ps at SS and +6.5 ps at FF after detailed route.
The detailed router took 7 passes (16,281, 2,431, 1,549, 29, 1, 1 and 0
violations). The freeze record gives 4; its log was not kept, so whether that
count left out the "guides tiles" and "stubborn tiles" passes, as the ECO
record's did, cannot be checked. The base ECO stage changed no cell (added 0, resized 0, moved 0,
removed 0). The stages took 13 minutes longer than in the freeze run, 6 of
them in detailed routing (4,053 s against 3,693). Only the 75 s of the ECO
reference synthesis ran beside them, so the difference lies with the machine,
a new one of the same kind, and not with the work, whose results repeat.

``SIGNOFF PASS fbt_slice: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`` (``--release``, 950 s; the ``record`` check held
the main figures against ``runs/signoff.csv``, 22 of 22).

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

Each of these equals the freeze run's figure.

Project checks of the base revision, all passing:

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

ECO revision
------------

The ECO stage (``flow/eco_revision.tcl``) on the base final database that
this run built, with the synthesized patched RTL as the reference, took
10,918 s (10,156 s in the ECO record). From its reports:

.. list-table::
   :header-rows: 1

   * - Step
     - Release run
     - ECO record
   * - Edits
     - 48 cells (the same); 312 fillers removed; 1 load of ``result_zero`` moved and 256 drained flags reached in each bank
     - 48 cells: a ``read_issue`` scan flop and five gates in each bank
   * - First route in place
     - 49,882 nets, 7 passes (18,302, 3,082, 2,319, 43, 3, 3, 0), 5,618 s
     - 49,882 nets, 7 passes (18,302, 3,082, 2,319, 43, 3, 3, 0), 5,233 s
   * - Hold repair
     - misses of -0.4 ps at SS and -5.5 ps at FF; one ``BUFx2`` (``hold7520``) added, none resized or removed
     - one ``BUFx2`` (``hold7520``) on the ``g_bank[3]`` scan hop
   * - Second route in place
     - 50,007 nets, 7 passes (16,887, 1,725, 1,079, 19, 1, 1, 0), 4,829 s
     - 50,007 nets, 7 passes (16,887, 1,725, 1,079, 19, 1, 1, 0), 4,491 s

``SIGNOFF PASS fbt_slice_eco: 30 passed; not applicable: antenna, rebuilt,
levels, faults`` (``--release``, 693 s; ``record`` 23 of 23 against
``runs/signoff.csv``).

.. code-block:: text

   frozen   7 of 7: clock_tree, pins, pin_order, outline, ports, placement kept
            from build/fbt_slice/final.odb; cells_added 49, cells_moved 0,
            cells_removed 0, cells_resized 0, nets_rerouted 38,194;
            eco_cells_touched 49 (goal <= 400); the clock tree's 8 new sinks
            are the changes that the exception g_bank[*].u_bank.read_issue* allows
   equiv    6 of 6 against the synthesized patched RTL: 105 outputs, 7,476
            registers' next states, clocks and resets, 1,444 macro inputs
   setup    func  SS +33.0  TT +202.1  FF +263.7 ps
   setup    shift SS +655.7 TT +752.1  FF +804.0 ps
   hold     func and shift  SS +17.2  TT +10.9  FF +2.7 ps
   port skew 21.7 ps, clock skew 40.6 ps; IR drop 1.43% (10.0 mV, estimate);
   power 81.9 mW (estimate)
   bench    latency 9 cycles (goal <= 9), 4.0 updates per cycle, 1.0 per counter,
            1.0 arrivals per cycle
   placed cells 50,991; wire 354,688 um; DRC 0; router violations 0
   coverage lines 98.9%, branches 99.2%; mutants 100%, control 100%

Each of these that the ECO record gives is equal to it, and so are the stage's slacks
(setup +33.2 ps at SS and +262.2 ps at FF, hold +17.2 and +2.7 ps, from
``eco_revision.summary.txt``), its scan splices (chains 0, 1, 3, 4, 7, 10, 11
and 13 take one flop each) and its fill (315 fillers removed, 8 added). The
stage took 762 s longer than in the ECO record, 723 s of it in the two routes,
whose passes and violation counts repeat exactly. The base revision's
sign-off run, checks and views shared the machine with the stage's first 25
minutes.

Project checks of the ECO revision, all passing:

.. code-block:: text

   eco-count        8 flops (one per bank), 40 gates, 1 buffer added; resized 0,
                    removed 0
   eco-count-fails  the count fails on the ECO netlist with one more read_issue
                    flop: "g_bank[0] gains 2 flops, at most 1 allowed"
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
--------------

``make handoff-base`` and ``make handoff-eco`` wrote, for each revision, into
``build/handoff/base`` and ``build/handoff/eco``:

.. code-block:: text

   fbt_slice.gds  fbt_slice.lef  fbt_slice.v  fbt_slice.pg.v  fbt_slice.spef
   fbt_slice_ss.lib  fbt_slice_tt.lib  fbt_slice_ff.lib
   fbt_slice.func.sdc  fbt_slice.shift.sdc
   reports/timing_{func,shift}_{SS,TT,FF}_{setup,hold}.rpt  reports/ir_VDD.rpt  reports/ir_VSS.rpt

and, for the ECO revision, ``eco/`` with the two patches and the ECO stage
script. Each view's session logged no error and no warning. As a spot check
of the one-corner sessions, the base views give ``cpl0_valid`` a clock to
output of 381.7 ps at SS, 286.1 at TT and 231.1 at FF (smallest load).

What failed or was not checked
------------------------------

Nothing in the run failed. Not part of it:

- The integration notes were brought up to both revisions' views in the
  commit after ``fa9e851``; no file that the run reads changed.
- The hand-off views were checked for presence, size and a clean log, and
  the three Liberty views for distinct clock-to-output arcs; none was read
  into a chip-level run.
- The ECO weaknesses stay as listed: new flops spliced by wire length (the
  worst hold is such a hop), and each route in place takes over an hour.
