Release 1.2
===========

Release 1.2 is commit ``5a3c9b9``. ``make release`` ran in a clean clone of
it, with ``build/`` linked to an empty cache folder and the locked folder
(limits and testbench) beside the clone, so that both revisions' ``lock``
checks ran inside the run. Every flow stage ran on 8 threads, the base
sign-off run on 6 jobs beside the ECO stage and the ECO sign-off run on 8,
as in releases 1.0 and 1.1. Nothing else ran on the machine but a few file
comparisons of finished checkpoints. The run started
at 15:31 and ended at 18:00, after 2 hours 28 minutes (release 1.1: 3 hours
50 minutes).

Both revisions gave SIGNOFF PASS under ``--release``. Every project check
and every hand-off view of both passed. The base revision's netlist freeze
is ``7e0abba`` (clock gates and leaf buffers sized to their loads, Area and
hold-cell recovery record); the commits after it change records and
documents only, among them ``runs/signoff.csv``, which holds the figures of
the development builds of both revisions.

.. image:: base_1_2_power.png

The base revision's final layout. The run's ``6_1_finish.png``, scaled down
as the record's picture was, is pixel for pixel the picture of the
development build (``base_1_2_power.png``), since the database is the same
file (below).

.. image:: release_1_2_eco.png

The ECO revision with its 48 new cells outlined, from the ECO stage's picture
(``reports/eco_revision.png``), scaled down with ImageMagick.

Steps
-----

From ``build/checks/steps/signoff/summary.txt``:

.. code-block:: text

   branch     step         result   time     last line
   flow       finish       pass     5662 s  flow: finish
   eco-synth  eco-synth    pass       55 s  flow: synth
   base       signoff-run  pass      909 s  SIGNOFF PASS fbt_slice: 29 passed; not applicable: frozen, antenna, re
   base       scan-shift   pass       86 s  scan_shift: PASS, 16 chains
   base       reset-sim    pass       19 s  reset_sim: PASS, build/fbt_slice/final.v
   base       targets      pass        4 s  check_targets: PASS
   base       compare      pass      112 s  compare: PASS, 12 runs in 112 s
   base       clock-skew   pass       76 s  clock skew: pass at every corner, see build/fbt_slice/reports/clock_sk
   base       mutant-proofs pass      262 s  mutant_equiv: PASS, the mutant is different at the ports, as expected:
   base       handoff-base pass      180 s  handoff: lib_ff
   eco        eco-finish   pass     2122 s  flow: eco_revision
   eco        eco-signoff-run pass      706 s  SIGNOFF PASS fbt_slice_eco: 30 passed; not applicable: antenna, rebuil
   eco        eco-count    pass        3 s  eco_count: PASS, 40 gates, 0 buffers and 8 flops added
   eco        eco-count-fails pass        3 s  eco-count-fails: the count fails on an extra flop in one bank, as it m
   eco        eco-splice   pass        3 s  eco-splice: PASS, 8 new flops spliced within their clock-gate leaves
   eco        eco-splice-fails pass        4 s  eco-splice-fails: the check fails on a new flop moved off its clock-ga
   eco        eco-scan-shift pass       80 s  scan_shift: PASS, 16 chains
   eco        eco-reset-sim pass       16 s  reset_sim: PASS, build/fbt_slice_eco/final.v
   eco        eco-targets  pass        4 s  check_targets: PASS
   eco        compare-eco  pass       61 s  compare: PASS, 12 runs in 60 s
   eco        eco-clock-skew pass       68 s  clock skew: pass at every corner, see build/fbt_slice_eco/reports/cloc
   eco        handoff-eco  pass      167 s  cp eco/rtl.patch eco/bench.patch flow/eco_revision.tcl build/handoff/e
   signoff: PASS

Seconds per base stage (``logs/runtimes.txt``), to GDS in 94 minutes:

.. code-block:: text

   synth 54, modes 19, floorplan 15, scan 13, tap 11, pdn 13, global_place 315,
   scan_stitch 24, repair 38, detail_place 58, cts 255, cts_repair 135,
   global_route 345, detail_route 1969, eco 2237, finish 160

The run is 82 minutes shorter than release 1.1's, nearly all of it in
routing: the detailed route took 1,969 s against 4,154 s and the ECO stage's
route in place 1,850 s against 6,219 s. Release 1.1 ran beside other work,
so its times are not comparable in detail, and the cause of the shorter
routes was not studied. The base
revision's ECO stage (``flow/eco.tcl``) added the same six hold cells as in
the development build (``5_3_eco.changes.txt``: ``hold6456`` to
``hold6461``, all ``HB4xp67``), so it routed every signal net again (8
passes, 0 violations at the end, 1,999 s).

Verdicts
--------

- Base: ``SIGNOFF PASS fbt_slice: 29 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults`` (909 s). ``lock`` 3 of 3, ``record``
  22 of 22.
- ECO: ``SIGNOFF PASS fbt_slice_eco: 30 passed; not applicable: antenna,
  rebuilt, levels, faults`` (706 s). ``lock`` 2 of 2, ``record`` 23 of 23,
  ``frozen`` 7 of 7 (no change to the clock tree, pins, pin order, outline,
  ports or placement), ``equiv`` 6 of 6 (105 outputs, 7,476 registers, 1,444
  macro inputs, with ``scan_en`` and ``test_mode`` low), ``eco_cells_touched``
  48 against at most 400.

Against the development builds
------------------------------

The development builds are ``make finish`` at ``7e0abba`` from the release
1.1 placement checkpoint, and the ECO stage on its result (Area and
hold-cell recovery record, section Release 1.2 base: clock power). Compared
file for file with this run's build:

- Every base checkpoint from ``1_synth.v`` to ``6_1_finish.odb`` is the same
  file, and so are ``final.odb``, ``final.def``, ``final.v`` and the stages'
  input hashes. Every checkpoint up to ``3_4_detail_place`` is also the same
  file as release 1.1's, which confirms that the development build could
  start from that checkpoint. The three SPEF files differ only in their date
  line, and ``final.lyt`` only in the relative depth of its LEF paths, which
  follows the build folder.
- The ECO revision's ``1_synth.v``, ``eco_revision.round1.odb``,
  ``final.odb``, ``final.def`` and ``final.v`` are the same files, and its
  SPEF files differ only in their date line.
- Each ``final.gds`` has the same records as the development build's but
  for the library and structure dates (``BGNLIB`` and ``BGNSTR``), and
  KLayout's layout comparison finds the same cells and shapes.
- Every stage report is the same but for run times and the router's
  memory lines: the global router's
  runtime line (12 s against 13), ``router_seconds`` of the base ECO stage
  (1,999 against 2,067) and of the ECO route in place (1,850 against
  1,870), and the ECO stage's step times.
- Every item of both sign-off reports (``report.json``) is the same but the
  check times, the RTL simulation's run time (base 5.5 s against 4.8, ECO
  6.9 s against 7.7), the GDS hash, the release flag and the ``record``
  items, which the development runs made as recording runs.
- The project checks gave the same results (``clock_skew.final.txt`` of both
  revisions the same file; scan shift, reset simulation, eco-count and
  eco-splice outputs the same but for the folder names).

No difference was found beyond dates, run times, memory figures and folder
names.

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, release 1.1
     - Base, release 1.2
     - ECO, release 1.1
     - ECO, release 1.2
   * - Placed instances without fillers
     - 53,771
     - 51,715
     - 53,819
     - 51,763
   * - Hold cells
     - 1,651
     - 563
     - 1,651
     - 563
   * - Clock tree cells (buffers and gates)
     - 1,742
     - 740 (428 and 312)
     - 1,742
     - 740
   * - Cell area (um2, ``cell_area_um2``)
     - 7,484.7
     - 7,070.1
     - 7,493.7
     - 7,079.1
   * - Power on the workload at TT (mW, estimate)
     - 81.83
     - 80.53
     - 81.86
     - 80.56
   * - Setup at SS, ``func`` (ps)
     - +31.7
     - +27.7
     - +36.5
     - +30.8
   * - Hold at SS and FF (ps), both modes
     - +18.9, +6.5
     - +14.8, +6.3
     - +18.7, +7.3
     - +14.8, +6.2
   * - Setup at SS, ``shift`` (ps)
     - +649.7
     - +649.6
     - +655.2
     - +646.4
   * - Wire length (um)
     - 354,711
     - 358,233
     - 354,438
     - 358,922
   * - IR drop, VDD (estimate)
     - 1.43%
     - 1.43%
     - 1.43%
     - 1.43%
   * - Latency (cycles, at most 9)
     - 8
     - 8
     - 9
     - 9
   * - Worst ``clk`` port register or SRAM clock pin from the mean at SS
     - +25.0 ps
     - -33.3 ps
     - +25.0 ps
     - -33.3 ps
   * - SLVT share
     - 13.79%
     - 13.77%
     - 13.77%
     - 13.75%

Slack, power, cell area, wire, IR drop and latency are from the sign-off
runs of each release; the port register figures from ``make clock-skew``,
the SLVT share from ``make targets``. Instances, hold cells and clock tree
cells of release 1.2 were counted by ``make census`` and ``make
hold-classes`` on the development build, whose final database is the same
file as this run's; the ECO revision adds 48 cells (8 flops, 40 gates) and
no hold or clock cell.

The ECO stage routed 48,827 nets again in place (7 passes: 16,367, 2,014,
1,229, 23, 1, 1, 0 violations) and needed no hold repair. The sign-off
``frozen`` check counts 31,417 nets rerouted against the frozen layout, and
``scripts/eco_route_diff.py`` 31,420 (48 new, 87 cut, 31,285 neighbours);
the difference of 3 was not traced, as in release 1.1. The ECO's worst hold at FF is +6.2 ps on a scan hop
(``g_bank[4].u_bank.cluster_drained[14]`` into ``u_regs.scope_mask[30]``/SI,
the base revision's worst too). The worst of the scan hops into and out of
the eight new flops is +13.4 ps at FF (``g_bank[5].u_bank.read_issue`` into
``g_bank[5].u_bank.sweep_word[1]``/SI), from the run's endpoint table
(``timing/{func,shift}/FF/sta.tsv``).

The setup loss against release 1.1 (-4.0 ps on the base) and the port skew
are the trade of the clock power work, stated in its record: the worst path
is ``evt1_data[11]`` into ``u_ingress.event_ready[1]``, whose register sits
on a ``BUFx4f`` leaf, 62 ps ahead of the clock arrival that the port budget
is counted from (Area and hold-cell recovery record).

Hand-off views
--------------

``make handoff-base`` and ``make handoff-eco`` wrote the same set of views as
in release 1.1 into ``build/handoff/base`` and ``build/handoff/eco``: GDS,
LEF, netlist and power netlist, SPEF, both modes' SDC, the SS, TT and FF
Liberty views each from its own session, and the sign-off run's timing and
IR reports, with the two patches and the ECO stage script for the ECO
revision. No view's session logged an error or a warning. Because every Liberty view is
written with only its own corner loaded, the clock-to-output of the views
differs by corner as it should (``cpl0_valid`` first table entry: 325.7 ps at
SS, 240.4 at TT, 190.8 at FF). No hand-off view was written by the
development builds, so these views were compared with nothing.

What was not checked
--------------------

- None of the hand-off views was read into a chip-level run.
- The sign-off command's DRC deck ran on 44 of the die's 216 windows in each
  run and did not judge 26,497 (base) and 26,524 (ECO) markers in 16 rules
  that stock blocks also break. Equivalence was proved with ``scan_en`` and
  ``test_mode`` low only, without the 16 ``scan_out`` ports.
- The base revision's mutant draw keeps its one control survivor (95% of
  control, ``take`` stuck at 1 in ``rtl/fbt_bank.sv``), as in every release;
  ``make mutant-proofs`` proves it equal at the bank's ports.
- The register file timing, power and IR figures rest on typical-only views
  and are estimates. The other weaknesses listed in the README stay.
