Release 1.3
===========

Release 1.3 is commit ``aa47fc6``, the commit that holds the record of the
1.0 GHz build (Speed grade record). ``make release`` ran in a clean clone of
it, with ``build/`` linked to an empty cache folder and the locked folder
(limits and testbench) beside the clone, so that every level's ``lock``
check ran inside the run. Every flow stage ran on 8 threads, the base
revision's two sign-off runs on 6 jobs each beside the ECO stage and the ECO
revision's two on 8, as in the earlier releases. Nothing else ran on the
machine but file comparisons of finished checkpoints. The run started at
21:29 and ended at 23:34, after 2 hours 5 minutes (release 1.2: 2 hours 28
minutes).

The run did not pass. Both 900 MHz levels gave SIGNOFF PASS under
``--release``, and both 1.0 GHz levels gave SIGNOFF FAIL, on exactly the
items that the record lists as open: two runs of the locked testbench, the
gate simulation of the same two runs, and coverage and the mutant draw,
which cannot start while a bench run fails. Under ``--release`` nothing may
be open, so what the development builds reported as SIGNOFF OPEN is a
failure here. The run itself repeated the development builds exactly (see
below). The fault lies in the record that the run repeats, whose 1.0 GHz
levels were never signed off, and not in the run. Its cause is the locked
testbench's reset timing at a 1.000 ns ``clk`` (Speed grade record, section
on the open items), which the project cannot change.

.. image:: base_1_3_1ghz.png

The base revision's final layout. The run's ``6_1_finish.png`` is the same
file as the development build's, so this is the record's picture.

.. image:: release_1_3_eco.png

The ECO revision with its 48 new cells outlined, from the ECO stage's picture
(``reports/eco_revision.png``), scaled to 640 pixels with ImageMagick.

Steps
-----

From ``build/checks/steps/signoff/summary.txt``:

.. code-block:: text

   branch     step                   result      time  last line
   flow       finish                 pass     3373 s  flow: finish
   eco-synth  eco-synth              pass       49 s  flow: synth
   base       signoff-run            pass      863 s  SIGNOFF PASS fbt_slice: 29 passed; not applicable: frozen, antenna, re
   base       signoff-run-1ghz       FAIL      818 s  SIGNOFF FAIL fbt_slice_1ghz (not signed off): 25 passed; failed: bench
   base       scan-shift             pass       76 s  scan_shift: PASS, 16 chains
   base       reset-sim              pass       17 s  reset_sim: PASS, build/fbt_slice/final.v
   base       targets                pass        3 s  check_targets: PASS
   base       compare                pass       97 s  compare: PASS, 12 runs in 97 s
   base       compare-1ghz           open      101 s  compare: FAIL, 3 of 12 runs in 101 s: test=core_reset test=fabric_rese
   base       clock-skew             pass      134 s  clock skew: pass at every corner, see build/fbt_slice/reports/clock_sk
   base       clock-skew-900         pass      131 s  clock skew: pass at every corner, see build/fbt_slice/reports/clock_sk
   base       mutant-proofs          pass      409 s  mutant_equiv: PASS, the mutant is different at the ports, as expected:
   base       handoff-base           pass      195 s  handoff: lib_ff
   eco        eco-finish             pass     2024 s  flow: eco_revision
   eco        eco-signoff-run        pass      692 s  SIGNOFF PASS fbt_slice_eco: 30 passed; not applicable: antenna, rebuil
   eco        eco-signoff-run-1ghz   FAIL      691 s  SIGNOFF FAIL fbt_slice_1ghz_eco (not signed off): 26 passed; failed: b
   eco        eco-count              pass        3 s  eco_count: PASS, 40 gates, 0 buffers and 8 flops added
   eco        eco-count-fails        pass        3 s  eco-count-fails: the count fails on an extra flop in one bank, as it m
   eco        eco-splice             pass        3 s  eco-splice: PASS, 8 new flops spliced within their clock-gate leaves
   eco        eco-splice-fails       pass        3 s  eco-splice-fails: the check fails on a new flop moved off its clock-ga
   eco        eco-scan-shift         pass       88 s  scan_shift: PASS, 16 chains
   eco        eco-reset-sim          pass       19 s  reset_sim: PASS, build/fbt_slice_eco/final.v
   eco        eco-targets            pass        3 s  check_targets: PASS
   eco        compare-eco            pass       62 s  compare: PASS, 12 runs in 61 s
   eco        compare-eco-1ghz       open       63 s  compare: FAIL, 3 of 12 runs in 62 s: test=core_reset test=fabric_reset
   eco        eco-clock-skew         pass      138 s  clock skew: pass at every corner, see build/fbt_slice_eco/reports/cloc
   eco        eco-clock-skew-900     pass      137 s  clock skew: pass at every corner, see build/fbt_slice_eco/reports/cloc
   eco        handoff-eco            pass      191 s  cp eco/rtl.patch eco/bench.patch flow/eco_revision.tcl build/handoff/e
   signoff: FAIL, base:signoff-run-1ghz eco:eco-signoff-run-1ghz

``make release`` exited with status 2. The two comparisons at 1.0 GHz are
listed in ``signoff/pending`` by name, so make reports them as open; they
fail the same three runs as in the development builds (``core_reset``,
``cases`` and ``fabric_reset``), and all 12 runs pass at 1.111 ns.

Seconds per base stage (``logs/runtimes.txt``), to GDS in 56 minutes:

.. code-block:: text

   synth 48, modes 14, floorplan 13, scan 11, tap 11, pdn 11, global_place 395,
   scan_stitch 22, repair 37, detail_place 62, cts 243, cts_repair 136,
   global_route 339, detail_route 1672, eco 198, finish 161

The base revision's ECO stage changed no cell, since the routed database's
hold at FF (+7.5 ps) is above its 6 ps margin, so it routed nothing again
(release 1.2: six hold cells and a route of 1,999 s). This and the shorter
detailed route (1,672 s against 1,969 s) make up most of the 38 minutes
that the flow gained on release 1.2. The ECO revision's stage took 2,024 s,
of which its route in place took 1,750 s (7 passes, 0 violations at the
end).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict under ``--release``
     - Checks passed
     - Failed
     - ``lock``, ``record``
   * - ``fbt_slice_1ghz``
     - SIGNOFF FAIL
     - 25
     - ``bench`` 14 of 16 (``core_reset``, ``cases``), ``gatesim`` 20 of 24 (the same two runs on both netlists), ``coverage`` and ``mutants`` not run
     - 3 of 3, 22 of 22
   * - ``fbt_slice``
     - SIGNOFF PASS
     - 29
     - none
     - 3 of 3, 22 of 22
   * - ``fbt_slice_1ghz_eco``
     - SIGNOFF FAIL
     - 26
     - the same items as ``fbt_slice_1ghz``
     - 2 of 2, 23 of 23
   * - ``fbt_slice_eco``
     - SIGNOFF PASS
     - 30
     - none
     - 2 of 2, 23 of 23

Not applicable in every run: ``antenna``, ``rebuilt``, ``levels`` and
``faults``, and ``frozen`` on the base levels. On both ECO levels ``frozen``
passed 7 of 7 (no change to the clock tree, pins, pin order, outline, ports
or placement), ``equiv`` 6 of 6 and ``eco_cells_touched`` was 48 against at
most 400. Every timing, physical, equivalence and crossing check passed at
both grades.

The failing bench items print ``FAIL cycle 12424: ready high while the core
is in reset`` (``core_reset``) and ``FAIL cycle 152`` (``cases``), the lines
of the development builds. Coverage and the mutant draw stop with ``run
test=core_reset of fbt_slice_tb does not pass``.

Against the development builds
------------------------------

The development builds are ``make finish`` at ``e11097d`` and the ECO stage
on its result (Speed grade record). The flow's scripts, RTL, constraints and
settings are the same at ``aa47fc6``; the later commits changed the
Makefile's check and sign-off targets, the hand-off SDC step, the
configuration of ``fbt_slice_1ghz_eco``, ``signoff/pending`` and documents.
Compared file for file with this run's build:

- Every base checkpoint from ``1_synth.v`` to ``6_1_finish.odb``, every
  stage's input hash, and ``final.odb``, ``final.def`` and ``final.v`` are
  the same files. The three SPEF files differ only in their date line.
- The ECO revision's ``1_synth.v``, ``eco_revision.round1.odb``,
  ``final.odb``, ``final.def`` and ``final.v`` are the same files, and its
  SPEF files differ only in their date line.
- Each ``final.gds`` has the same records as the development build's but
  for the dates of ``BGNLIB`` and ``BGNSTR`` (185 and 186 dated records,
  9,977,786 and 9,824,452 records in all).
- Every stage report of the base revision is the same file. Of the ECO
  stage's reports, only its run times differ (``router_seconds`` 1,750
  against 1,730, and the step times of ``eco_revision.summary.txt``), with
  the router's time and memory lines.
- Every item of the four sign-off reports (``report.json``) is the same
  but for the folder names, the RTL simulation's run time (4.2 to 7.2 s),
  the GDS hashes, the release flag, the ``record`` items, which the
  development runs made as recording runs, and the status of the four
  failing checks at 1.0 GHz, which is open in a development run and failed
  or an error under ``--release``. The 1.0 GHz runs' copy of the design
  description (``build/grade/design_1ghz.json``) differs from the
  development build's only by a newline at its end.
- The project checks printed the same lines but for folder names and run
  times. The development build's 1.0 GHz clock skew report of the base
  revision also lists every port register and SRAM clock pin (it was run
  with ``CLOCK_SKEW_LIST=1``); without those lines it is the same file, and
  the other three clock skew reports are the same files.

No difference was found beyond dates, run times, memory figures, folder
names and the recording runs' own items.

Figures against release 1.2
---------------------------

Release 1.2 was built and signed off at 900 MHz only. The release 1.3
columns are one database per revision, timed at each grade.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, release 1.2
     - Base, release 1.3, 1.0 GHz
     - Base, release 1.3, 900 MHz
     - ECO, release 1.2
     - ECO, release 1.3, 1.0 GHz
     - ECO, release 1.3, 900 MHz
   * - Setup at SS, ``func`` (ps)
     - +27.7
     - +25.6
     - +121.2
     - +30.8
     - +29.5
     - +115.7
   * - Hold at SS and FF (ps), both modes
     - +14.8, +6.3
     - +19.7, +7.5
     - +19.7, +7.5
     - +14.8, +6.2
     - +19.9, +7.5
     - +19.9, +7.5
   * - Setup at SS, ``shift`` (ps)
     - +649.6
     - +646.7
     - +646.7
     - +646.4
     - +652.8
     - +652.8
   * - Placed instances without fillers
     - 51,715
     - 52,332
     - the same database
     - 51,763
     - 52,380
     - the same database
   * - Hold cells
     - 563
     - 643
     - the same
     - 563
     - 643
     - the same
   * - Clock tree cells (buffers and gates)
     - 740 (428 and 312)
     - 748 (431 and 317)
     - the same
     - 740
     - 748
     - the same
   * - Cell area (um2, ``cell_area_um2``)
     - 7,070.1
     - 7,139.3
     - 7,139.3
     - 7,079.1
     - 7,148.3
     - 7,148.3
   * - Power on the workload at TT (mW, estimate)
     - 80.53
     - 87.22
     - 80.69
     - 80.56
     - 87.25
     - 80.72
   * - IR drop, VDD (estimate)
     - 1.43%
     - 1.54%
     - 1.43%
     - 1.43%
     - 1.54%
     - 1.43%
   * - Wire length (um)
     - 358,233
     - 370,670
     - 370,670
     - 358,922
     - 370,558
     - 370,558
   * - Worst ``clk`` port register or SRAM clock pin from the mean, SS and FF (ps)
     - -44.5, -25.5
     - -42.0, -23.8 (limit 50.0)
     - -42.0, -23.8 (limit 55.6)
     - not read again
     - -42.2, -23.8 (limit 50.0)
     - -42.2, -23.8 (limit 55.6)
   * - SLVT share
     - 13.77%
     - 14.57%
     - 14.57%
     - 13.75%
     - 14.56%
     - 14.56%
   * - Latency (cycles, at most 9)
     - 8
     - 8
     - 8
     - 9
     - 9
     - 9

Slack, power, cell area, wire length, IR drop and latency are from this
run's sign-off reports, the port register figures from ``make clock-skew``
and ``make clock-skew-900``, the SLVT share from ``make targets``.
Instances, hold cells and clock tree cells were counted by ``make census``
and ``make hold-classes`` on the development build, whose final database is
the same file as this run's; the ECO revision adds 48 cells (8 flops and 40
gates) and no hold or clock cell. Release 1.2's port register figure is the
corrected reading of its base database (Speed grade record); its release
record gave -33.3 ps for each revision from the clock skew check before the
check read its parasitics, and the ECO database of release 1.2 was not read
again.

Against release 1.2 the base revision has 617 more instances, 80 more hold
cells (73 of them in front of the register files) and 69.2 um2 more cell
area, and uses 6.69 mW more at 1.0 GHz. At 900 MHz it uses 0.16 mW more
than release 1.2, with the same IR drop.

Hand-off views
--------------

``make handoff-base`` and ``make handoff-eco`` wrote into
``build/handoff/base`` and ``build/handoff/eco``: GDS, LEF, netlist and power
netlist, SPEF, both modes' SDC at 1.0 GHz with ``fbt_slice_900mhz.func.sdc``
beside them, the SS, TT and FF Liberty views each written in its own
session, the timing reports of both grades' sign-off runs and the IR reports
of the 1.0 GHz run, with the two patches and the ECO stage script for the
ECO revision. No view's session logged an error or a warning. Against the
views that ``make handoff`` wrote from the development builds, every file is
the same but the GDS (dates only, as above), the SPEF (date line), and the
ECO revision's shift SDC and 900 MHz functional SDC, in which the two
``set_timing_derate`` lines of the 128x64 register file come in another
order; sorted, those files are the same. The clock-to-output of
``cpl0_valid`` (first table entry) is 368.3 ps at SS, 268.8 at TT and 210.2
at FF on the base revision, and 369.8, 270.0 and 211.2 ps on the ECO
revision.

What was not checked
--------------------

- The two 1.0 GHz levels are not signed off. Their open items stand in
  ``signoff/pending`` with their cause, and only a corrected locked
  testbench can close them.
- The four-state reset simulation ran only at the 1.111 ns clock that its
  locked bench fixes.
- None of the hand-off views was read into a chip-level run.
- The sign-off command's DRC deck ran on 44 of the die's 216 windows in each
  run and did not judge the markers in the rules that stock blocks also
  break. Equivalence was proved with ``scan_en`` and ``test_mode`` low only,
  without the 16 ``scan_out`` ports.
- The base revision's mutant draw at 900 MHz keeps its one control survivor
  (95% of control, ``take`` stuck at 1 in ``rtl/fbt_bank.sv``);
  ``make mutant-proofs`` proves it equal at the bank's ports.
- The register file timing, power and IR figures rest on typical-only views
  and are estimates. The other weaknesses listed in the README stay.
