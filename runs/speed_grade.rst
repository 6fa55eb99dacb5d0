Speed grade: the core clock at 1.0 GHz
======================================

The slice is built once with ``clk`` at 1.000 ns and that one database is
signed off twice: at 1.0 GHz (level ``fbt_slice_1ghz``) and at 900 MHz
(level ``fbt_slice``). The functional SDC takes the core clock's period from
``FBT_CORE_PERIOD``, which the flow sets from ``core_period`` in
``flow/config.tcl`` (1000 ps) and each sign-off level sets in its ``func``
mode. Every other budget is the same in absolute terms at both grades.

Measurement on release 1.2
--------------------------

Release 1.2's final database (the release run's ``final.odb``, built at
1.111 ns) was timed at 1.000 ns by ``signoff run --only timing`` on a copy of
``signoff/fbt_slice_1ghz.toml`` pointing at it, and at 1.111 ns the same way
with the new SDC, which gave the recorded +27.7 ps again:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 90 s
         fail setup/func/SS: -0.083303 ns (at least 0), evt1_data[11] to u_ingress.event_ready[1]$_SDFF_PP0_/D; 173 of 16468 endpoints miss, by 4.497 ns in all

``scripts/endpoint_groups.tcl`` split the failing endpoints by group on the
same database with the sign-off run's SS parasitics. It found the same 173
endpoints and the same total:

.. list-table::
   :header-rows: 1

   * - Group at SS, ``func``
     - Endpoints
     - WNS (ps)
     - TNS (ps)
     - Cause
   * - Port paths in (event lanes)
     - 142
     - -83.3
     - -3,881.3
     - fanout: each lane's op decode drives its slots' field enables through
       two buffer trees (23 and 40 loads), and ``event_ready`` behind them
   * - Fence table
     - 27
     - -61.5
     - -504.5
     - logic depth: an entry's gated epoch bit selects its drained flag out of
       128 cluster windows; the request head's valid bit runs through the
       64-entry allocation priority
   * - SRAM paths
     - 3
     - -43.0
     - -110.2
     - bank 5's forward select into the register file's write data, with the
       10% derate of the typical-only view (estimate)
   * - Clock gating checks
     - 1
     - -0.9
     - -0.9
     - a queue's space flag into another bank queue entry's gate enable
   * - Port paths out, ingress and bank queues, update loop, reduction,
       barrier, completion, AHB crossing bounds
     - 0
     - 
     - 
     - 

No path out of the block fails: an output register launches at most 45 ps
after the mean and has over 400 ps to spare.

The worst path at 1.0 ns, as the sign-off run reported it:

.. code-block:: text

      0.2958 ^ u_fence_table.g_entry[16].data[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.5000    0.7958 v input external delay
      0.0281    0.8264 v input5311/Y (BUFx2_ASAP7_75t_L)
      0.0208    0.8472 ^ _83589_/Y (NAND2x1_ASAP7_75t_R)
      0.0486    0.8958 ^ _83590_/Y (AND3x1_ASAP7_75t_R)
      0.0298    0.9256 ^ place3336/Y (BUFx5_ASAP7_75t_L)
      0.0662    0.9918 ^ fanout5585/Y (BUFx2_ASAP7_75t_L)
      0.0629    1.0547 ^ fanout5584/Y (BUFx3_ASAP7_75t_SL)
      0.0492    1.1040 v _83725_/Y (NAND2x1_ASAP7_75t_R)
      0.0673    1.1713 v place3088/Y (BUFx2_ASAP7_75t_L)
      0.0587    1.2300 v _84059_/Y (AND2x2_ASAP7_75t_R)
      0.0333    1.2633 v _84061_/Y (AO32x1_ASAP7_75t_SL)
      1.2636   data arrival time
      1.2334 ^ u_ingress.event_ready[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
     -0.0350    clock uncertainty
     -0.0182    library setup time
     -0.0833   slack (VIOLATED)

Clock offsets of the port registers
-----------------------------------

The port budgets count from the mean of every ``clk`` register's clock
arrival, each taken midway between its early and late arrival. The SDC's
``at_mean_arrival`` stands for that mean by the register nearest it, here
``u_fence_table.g_entry[16].data[2]``, and the timer starts the input delay
at that register's late arrival (295.8 ps at SS, with the 5% derate). The
mean itself was 274.5 ps, so of the 62 ps by which the capture register
(233.4 ps early) trailed the reference, 21.3 ps is the derate on the
reference's late arrival and 41.1 ps the capture register's own distance
from the mean, 22.5 ps of it its offset and 18.6 ps its early derate.

The integration notes gave 161.3 ps at SS and 92.4 ps at FF as the mean
insertion delay. Those figures came from ``scripts/clock_skew.tcl``, which
extracted the parasitics in its own session but did not read them back, so
the timer ran without the wires' load: the clock port's own stage read
8.7 ps against 55.2 ps with the SPEF, and every tree stage 6 to 12 ps short.
The script now writes the SPEF and reads it, and on the same database it
reads what the sign-off session reads:

.. code-block:: text

   clk ss: 7367 registers, insertion delay mean 274.5 ps, from 230.0 to 307.9, skew 77.9 ps, limit +-50.0 ps
     78 port registers and SRAM clock pins, worst -44.5 ps from the mean, 0 beyond the limit
   clk ff: 7367 registers, insertion delay mean 154.9 ps, from 129.4 to 171.2, skew 41.9 ps, limit +-50.0 ps
     78 port registers and SRAM clock pins, worst -25.5 ps from the mean, 0 beyond the limit

The 900 MHz check passed on the wrong figures too, but its margin was
smaller than recorded: the worst ``clk`` port register or SRAM clock pin of
release 1.2 lies -44.5 ps from the mean at SS, not -33.3 ps, against the
900 MHz limit of 55.6 ps and the 1.0 GHz limit of 50 ps. The late arrival at
FF is 0.56 of that at SS (154.9 over 274.5 ps).

Every ``clk`` register that ``scripts/clock_skew.tcl`` counts as a port
register (a port reaches its input, or its output a port, through buffers
and inverters only, which takes in the scan chain ends) and every SRAM clock
pin, by kind (``CLOCK_SKEW_LIST=1``):

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Offset at SS (ps)
     - Offset at FF (ps)
   * - ``u_ingress.event_ready``
     - 4
     - -23.3 to -1.0
     - -10.8 to +0.7
   * - ``u_ingress.request_ready``
     - 1
     - -2.5
     - -0.2
   * - ``u_completion`` valid and message registers
     - 38
     - -14.6 to -3.9
     - -8.7 to -1.7
   * - Scan chain ends in banks, queues, reduction, fence table, barrier
     - 15
     - -44.5 to -26.4
     - -25.5 to -12.5
   * - Bank register file clock pins
     - 16
     - -39.3 to -14.0
     - -24.2 to -4.4
   * - Group register file clock pins
     - 4
     - -31.4 to -29.7
     - -18.4 to -17.3

Causes and levers
-----------------

The levers were sized on the measured paths before the flow was changed.

- Port paths in. The lane's op decode (NAND2 and AND3, 69 ps) feeds every
  field enable of both of the lane's slots through two buffer trees (129 ps),
  and the ready register sits behind a third buffer and its select (209 ps).
  The fields need no acceptance: a slot that is empty may load the lane's
  bus at every edge, since only ``slot_valid`` says whether it holds an
  update. That takes every field register off the port's decode and its
  trees. Ready is formed from the slots' own state for both outcomes and the
  lane's kept update only selects one. Sized on the worst path: 338 ps lie
  between the decode and the ready register's input, against about 100 ps
  for one buffer and a select, so about +240 ps; the field paths lose the
  decode and both trees, 198 ps, against -64 ps of slack. A later
  clock on the ready registers (+25 to +45 ps at SS) was held back for the
  case that this falls short, since each late register costs hold on its
  scan input at FF.
- Fence table and SRAM paths. Logic depth and the typical-only view's
  derate, 43 to 62 ps short. The placement and tree repairs at 1.0 ns size
  them, as they sized them at 1.111 ns; no RTL change was planned.
- Clock gating. 0.9 ps, left to repair.

Attempt 1: ingress restructured, the flow at 1.0 ns
---------------------------------------------------

Commit ``e11097d`` (``rtl/fbt_ingress.sv``) with the flow of release 1.2 and
``core_period`` at 1000 ps, run with ``make finish`` from an empty build
folder on 8 threads. Nothing else of the flow changed: the same synthesis
settings, floorplan, tree, repair margins and routing settings.

Before the flow ran, the change was held to the port traces: ``make compare``
passed all 12 runs against the model and the first RTL revision, and
``signoff run --only lock,design,bench,coverage,mutants`` on ``fbt_slice``
passed with the one control survivor known from release 1.1 (``take``
stuck at 1 in the bank's forward bit), so no new survivor is listed.

Synthesis gave 49,744 cells against release 1.2's 49,212 (ingress 2,204
against 2,197; the banks and the fence table came out of ABC with a few
percent more or fewer cells, with their RTL unchanged), and the starting
utilization is 47.21% (``make targets`` on ``3_4_detail_place.odb``),
within 47 ± 1%.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Setup TNS (ps)
     - Hold SS / FF (ps)
     - Instances
     - Release 1.2 at 1.111 ns
   * - detail placement, ideal clocks
     - 0.0
     - 0
     -
     - 51,109
     - +17.8
   * - clock tree, before repair
     - -130.5
     - -1,884.4
     -
     - 51,608
     - -49.8
   * - clock tree repair
     - +9.8
     - 0
     - +15.8 / +10.0
     - 52,250
     - +18.0
   * - global route, before repair
     - -21.7
     - -58.5
     - +9.4 / +4.7
     - 52,250
     - -25.1
   * - global route
     - +11.1
     - 0
     - +17.8 / +8.2
     - 52,332
     - +11.2
   * - detailed route, extracted
     - +25.6
     - 0
     - +19.7 / +7.5
     - 52,332
     - +28.4

Global route left no overflow, and detailed routing ended with no
violation after 1,731 s. The routed database's hold at FF (+7.5 ps) was
above the ECO stage's 6 ps margin, so that stage changed no cell and routed
nothing again.

The routed base revision (the flow's ``6_1_finish.png``, scaled to 640
pixels) and its clock nets alone (``scripts/clock_picture.tcl``, scaled the
same way):

.. image:: base_1_3_1ghz.png
   :alt: Routed base revision of the 1.0 GHz build

.. image:: base_1_3_1ghz_clock.png
   :alt: Clock nets of the 1.0 GHz build

Base revision at both grades
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --record`` on the development build, 6 jobs each, one grade
after the other:

.. code-block:: text

   SIGNOFF OPEN fbt_slice_1ghz (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
   cell_area_um2=7139.3 power_mw=87.223 period_ns=1 setup_slack_ns=0.025564 hold_slack_ns=0.007544

   SIGNOFF PASS fbt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   cell_area_um2=7139.3 power_mw=80.694 period_ns=1.111 setup_slack_ns=0.12124 hold_slack_ns=0.007544

At 1.0 GHz every physical and timing check passed: slack (42 items), clocks,
electrical, constrained, exceptions, sdc, equivalence, crossings, placement,
routing, grid, drop, DRC and LVS. What stays open is the locked bench, which
fails two of its runs at a 1.000 ns clock on both RTL revisions alike
(below), so the bench, gate simulation, coverage and mutant checks cannot
pass at that period. They pass at 1.111 ns on the same RTL and netlists.

The failing endpoints by group, before and after, at SS in ``func``
(``scripts/endpoint_groups.tcl`` with each sign-off run's SS parasitics):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.2 at 1.0 ns: endpoints, WNS (ps)
     - Attempt 1: worst slack (ps)
   * - Port paths in
     - 142, -83.3
     - +30.9 (an age order flop of lane 2); ``event_ready[1]`` +37.4
   * - Fence table
     - 27, -61.5
     - +30.8
   * - SRAM paths
     - 3, -43.0
     - +56.9 (estimate)
   * - Clock gating checks
     - 1, -0.9
     - +25.6
   * - Ingress and bank queues, update loop, reduction, reset bounds
     - none
     - +90.7 or more
   * - Port paths out
     - none
     - none under +150

The worst setup path at SS (+25.6 ps) runs from ``u_ingress.slot_valid[7]``
through the admission logic of the lane slots into the enable of bank 2's
queue entry 0 clock gate, where the gate's own setup takes 116 ps. Its
limit is the admission logic's depth (thirteen cells after the flop, one of
them a buffer). The
worst hold path at FF (+7.5 ps, both modes) runs from
``g_bank[1].u_bank.read_word[1]`` into bank 1's register file, against the
view's 50 ps of hold with the 10% derate (estimate); at SS it is
``g_bank[4].u_bank.result_word[0]`` into a drained flag register of bank 6
(+19.7 ps).

Project checks at both grades: ``targets`` (SLVT 14.57%, utilization
47.21%), ``scan-shift`` (16 chains), ``reset-sim``, ``compare`` (12 runs at
1.111 ns), ``clock-skew`` at 1000 ps and ``clock-skew-900`` at 1111 ps and
``mutant-proofs`` passed; ``compare-1ghz`` fails 3 of 12 runs for the bench's
reset sampling and is listed in ``signoff/pending``. ``scan-shift``
(zero-delay shifts), ``targets`` (the layout) and ``mutant-proofs`` (proofs
without a period) take no period and ran once for both grades.
``reset-sim`` ran once, at the 1.111 ns clock that its locked bench
(``tests/cases/reset_sim_tb.sv``) fixes; it was not run at 1.000 ns.

.. list-table::
   :header-rows: 1

   * - Figure (base revision)
     - Attempt 1
     - Release 1.2
   * - Setup at SS, 1.0 GHz / 900 MHz (ps)
     - +25.6 / +121.2
     - -83.3 / +27.7
   * - Hold at SS / FF, both modes (ps)
     - +19.7 / +7.5
     - +14.8 / +6.3
   * - Worst ``clk`` port register or SRAM clock pin from the mean, SS / FF (ps)
     - -42.0 / -23.8
     - -44.5 / -25.5
   * - Mean ``clk`` insertion delay, SS / FF (ps)
     - 273.9 / 155.2
     - 274.5 / 154.9
   * - Worst clock pin slew at TT (ps)
     - 49.0
     - 53.9
   * - Placed instances without fillers
     - 52,332
     - 51,715
   * - Hold cells (port, register file, scan, between, within)
     - 643 (128, 275, 217, 9, 14)
     - 563 (139, 202, 198, 18, 6)
   * - Clock tree cells (buffers and gates)
     - 748 (431 and 317)
     - 740 (428 and 312)
   * - Cell area (um2)
     - 7,139.3
     - 7,070.1
   * - SLVT share
     - 14.6% of 49,503 cells
     - 13.8% of 48,886
   * - Static IR drop, 1.0 GHz (estimate)
     - 1.54% (10.8 mV)
     - 1.43% (10.0 mV) at 900 MHz
   * - Power, bench workload at TT (estimate)
     - 87.22 mW at 1.0 GHz, 80.69 mW at 900 MHz
     - 80.53 mW at 900 MHz

Power at 1.0 GHz is 8.1% over the same database at 900 MHz, against the
11% of a part that scales with the clock; leakage does not scale. The power
check's split by kind (estimates), in mW:

.. list-table::
   :header-rows: 1

   * - Kind
     - Attempt 1, 1.0 GHz
     - Attempt 1, 900 MHz
     - Release 1.2, 900 MHz
   * - register files (macros)
     - 75.26
     - 69.86
     - 69.87
   * - combinational
     - 4.63
     - 4.21
     - 4.09
   * - sequential
     - 3.86
     - 3.49
     - 3.48
   * - clock
     - 3.47
     - 3.13
     - 3.09
   * - total
     - 87.22
     - 80.69
     - 80.53
   * - of it leakage
     - 1.40
     - 1.40
     - 1.39

At 900 MHz the new database takes 0.17 mW more than release 1.2, mostly
in combinational logic (+0.12 mW), where the placement repair at 1.0 ns
sized cells up. The static drop at 1.0 GHz is 1.54% against 2%.

Hold cells rose by 80,
almost all in the register file class (202 to 275): the repair at 1.0 ns
sped up the logic in front of the register files, whose inputs need 50 ps
of hold.

ECO revision at both grades
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``eco/rtl.patch`` changes only ``rtl/fbt_bank.sv``, which the speed grade
left alone, so it was not rebased. The ECO stage (``make eco-finish``,
unchanged) ran on the attempt's final database: 48 cells added (8
``read_issue`` flops, 40 gates), none moved or resized, each new flop
spliced between two flops of its own ungated leaf, every signal net routed
again in place (49,436 nets, 7 router passes from 16,445 to 0 violations,
1,730 s), and no repair round needed.

.. code-block:: text

   SIGNOFF OPEN fbt_slice_1ghz_eco (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record
   cell_area_um2=7148.3 power_mw=87.254 period_ns=1 setup_slack_ns=0.02952 hold_slack_ns=0.007547 eco_cells_touched=48

   SIGNOFF PASS fbt_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   cell_area_um2=7148.3 power_mw=80.722 period_ns=1.111 setup_slack_ns=0.11567 hold_slack_ns=0.007547 eco_cells_touched=48

Equivalence 6 of 6 (7,476 registers), frozen 7 of 7 with no change to the
clock tree, pins, outline, ports or placement, latency 9 cycles. ``make
eco-checks`` passed ``eco-count`` (40 gates, 0 buffers, 8 flops),
``eco-count-fails``, ``eco-splice`` (8 of 8 within their leaves),
``eco-splice-fails``, ``eco-scan-shift``, ``eco-reset-sim``,
``eco-targets``, ``compare-eco`` and ``eco-clock-skew`` at both periods
(worst port register -42.2 ps at SS); ``compare-eco-1ghz`` fails the same 3
of 12 runs as the base and is listed in ``signoff/pending``.

The ECO revision's worst setup path at 1.0 GHz is a port path, from
``evt2_data[11]`` into an age order flop of lane 2 (+29.5 ps); its worst hold
at FF is a scan hop between two queue entry registers of bank 0 (+7.5 ps).
The two revisions' port paths were compared endpoint by endpoint at SS with
each revision's own sign-off parasitics (``scripts/endpoint_groups.tcl`` at
1000 ps, every endpoint under +150 ps):

.. list-table::
   :header-rows: 1

   * - Port endpoint
     - From
     - Base (ps)
     - ECO (ps)
   * - ``u_ingress.g_age[5].g_pair[3].order``
     - ``evt2_data[11]``
     - +30.9
     - +29.5
   * - ``u_ingress.g_age[5].g_pair[0].order``
     - ``evt2_data[11]``
     - +32.3
     - +30.8
   * - ``u_ingress.g_age[3].g_pair[0].order``
     - ``evt1_valid``
     - +31.2
     - +37.2
   * - ``u_ingress.request_entry_data[36]``
     - ``req_valid``
     - +33.0
     - +35.0
   * - ``u_ingress.event_ready[1]``
     - ``evt1_valid``
     - +37.4
     - +41.7

Both revisions have the same 84 input endpoints under +150 ps and no output
endpoint there. Per endpoint the ECO revision reads -2.5 to +6.2 ps from the
base (mean +0.8 ps): its routing differs everywhere, as G4 expected, but by
less than the margin.

Reset sampling in the bench
---------------------------

The bench read ``rst_n`` and ``hresetn`` 0.1 ns after the edges of their
own clocks, where it models and checks each domain. Several runs drive one
reset from the other clock's process: ``rst_n`` 0.1 ns after an ``hclk``
edge, ``hresetn`` 0.1 ns after a ``clk`` edge, and ``rst_n`` once 50 ps
before an ``hclk`` edge. At 1.111 ns the clocks keep a fixed phase (each
``clk`` edge 185 ps after an ``hclk`` edge, or 1,296 ps after it), so no
such drive lands between an edge and the bench's read. At 1.000 ns the
phase moves by 222 ps per ``hclk`` cycle, and drives landed in that
window in three runs. The bench then took the reset one edge before the
design's flops did, and failed at the drives at 151.567 ns (``cases``) and
12,423.523 ns (``core_reset``); the trace comparison failed at
3,975.600 ns (``fabric_reset``). The trace had the same fault:
an ``H`` line is printed 0.2 ns after its edge, so when a ``clk`` edge fell
in between, the line carried ``rst_n`` as changed after that edge while it
stands before it in the file, and the reference model, which takes a reset
from the latest line, applied it one edge early.

The fix is commit ``61bc9ec``, in ``tb/fbt_slice_tb.sv`` alone (109 lines
added, 8 removed):

- Each clock's process reads its reset at the edge, before any delay, and
  the bench's model and checks use that value.
- A trace line is held until the next edge of either clock. While it is
  the last line before an edge of a reset's own clock, its field for that
  reset takes the value sampled there, and a line printed after an edge of
  the other clock takes the value sampled at that edge. Every reset field
  therefore gives the value sampled at the reset's first edge after the
  line's own edge.
- A reset that changes in the time step of an edge of its own clock fails
  the run (``rst_n driven in the time step of a clk edge, a race with the
  reset flops``, and the same for ``hresetn``).

No stimulus time, check, tolerance, watchdog, run or figure changed.
``eco/bench.patch`` applies as before (its hunk 15 with fuzz 1, as on the
former bench), and the patched bench equals the former patched bench with
the same change, line for line.

Trace identity, before and after the fix, on the RTL of ``aa47fc6``
(``scripts/compare_revisions.py`` into separate build folders, then the
``T`` and ``H`` lines of each trace compared):

.. list-table::
   :header-rows: 1

   * - ``clk``
     - Traces (first RTL revision, current, ECO revision)
     - Byte-identical
     - ``compare``, ``compare-eco`` before
     - after
   * - 1.111 ns
     - 36
     - 36, with the lines in the same order
     - 12 and 12 of 12
     - 12 and 12 of 12
   * - 1.000 ns
     - 36
     - the 27 of the 9 runs that passed before
     - 9 and 9 of 12
     - 12 and 12 of 12

The 9 traces that changed at 1.000 ns are those of ``cases``,
``core_reset`` and ``fabric_reset``, alike in all three revisions:

- ``cases``: one ``H`` line, ``rst_n`` 0 to 1 at ``hclk`` cycle 69, whose
  line precedes the ``clk`` edge at 151.5 ns at which the design still
  samples 1.
- ``core_reset``: ``hresetn`` on one ``T`` line (cycle 8420) and ``rst_n``
  on two ``H`` lines (``hclk`` cycles 5285 and 5488).
- ``fabric_reset``: ``hresetn`` on ten ``T`` lines, and ``hwdata`` 0x17 in
  place of 0 at ``hclk`` cycle 1790. The bench now sees ``hresetn`` fall
  at the edge after 3,975.600 ns, as the slave does, so it still drives
  the data phase of the write that the slave is in.

All 16 bench items and all 12 runs pass at 1.000 ns on both revisions
(sign-off runs below).

Other periods
~~~~~~~~~~~~~

``core_reset``, ``fabric_reset`` and ``cases`` were run on the RTL of both
revisions at three more periods, with the bench builds of the trace
comparison and every trace replayed through the reference model:

.. list-table::
   :header-rows: 1

   * - Run
     - 0.95 ns
     - 1.05 ns
     - 1.25 ns
   * - ``core_reset``, former bench
     - FAIL, ready high while the core is in reset
     - FAIL, the same
     - FAIL, the same
   * - ``core_reset``, fixed bench
     - PASS
     - PASS
     - PASS
   * - ``fabric_reset``, former bench
     - PASS
     - PASS
     - PASS
   * - ``fabric_reset``, fixed bench
     - PASS
     - FAIL, ``hresetn`` driven in the time step of an ``hclk`` edge
     - PASS
   * - ``cases``, former bench
     - FAIL, ready high while the core is in reset, and the mask case
     - PASS
     - PASS
   * - ``cases``, fixed bench
     - FAIL, the mask case
     - PASS
     - PASS

Both revisions gave the same verdicts, and every trace of the fixed bench
equals the model. Two failures remain, both listed as bench weaknesses and
neither a design fault:

- ``fabric_reset`` at 1.05 ns: one of the bench's own ``hresetn`` drives,
  0.1 ns after a ``clk`` edge, falls on the ``hclk`` edge at 6,181.975 ns
  (cycle 5888), a true race that the former bench resolved silently.
- ``cases`` at 0.95 ns: ``FAIL cycle 1401: case
  tests/cases/model_mask_set_in_flight.txt line 6: AHB access not answered
  with OKAY``. The case writes ``SCOPE_MASK`` one ``clk`` cycle after the
  core leaves reset, and at this phase the write reaches the slave within
  the two to three ``hclk`` cycles in which the fabric side still sees the
  core in reset, where the interface specification (Resets) allows ERROR.
  The model gives ERROR too. The case replay does not wait for ``STATUS``
  to show the core up. The former bench fails the same case at 0.95 ns.

No drive fell on an edge in any run at 1.000 or 1.111 ns.

The fixed bench still catches a late reset. On scratch copies of the RTL
(not committed) ``rst_n`` and then ``hresetn`` passed through one more flop
of their own clock before the synchronizer:

.. list-table::
   :header-rows: 1

   * - Probe
     - ``clk``
     - First messages
   * - core reset one ``clk`` edge late, ``core_reset``
     - 1.000 ns
     - ``FAIL cycle 635: completion sent while the core is in reset``, ``FAIL cycle 635: ready high while the core is in reset (evt 1111 req 1)``, ``BENCH FAIL 12 failures``
   * - the same
     - 1.111 ns
     - ``FAIL cycle 630: completion sent while the core is in reset``, ``FAIL cycle 630: ready high while the core is in reset (evt 1111 req 1)``, ``BENCH FAIL 12 failures``
   * - ``hresetn`` one ``hclk`` edge late, ``fabric_reset``
     - 1.000 ns
     - ``FAIL cycle 1154: first-cycle SCOPE_MASK read returned 00000000``, ``FAIL cycle 1185: SCOPE_MASK reads 3c3ca5a5, expected 0ff01234``, ``BENCH FAIL 12 failures``
   * - the same
     - 1.111 ns
     - ``FAIL cycle 1142: first-cycle SCOPE_MASK read returned 00000000``, ``FAIL cycle 1170: SCOPE_MASK reads 3c3ca5a5, expected 0ff01234``, ``BENCH FAIL 12 failures``

The late ``hresetn`` also fails ``core_reset`` (``STATUS core-in-reset bit
reads 0``), and the late core reset passes ``fabric_reset``. The race check
was seen to fail on a scratch copy of the bench with one drive moved onto an
edge: ``rst_n`` after ``@(posedge clk)`` in ``core_reset`` gave ``FAIL cycle
629: rst_n driven in the time step of a clk edge, a race with the reset
flops``, and ``hresetn`` after ``@(posedge hclk)`` in ``fabric_reset`` gave
``FAIL cycle 534: hresetn driven in the time step of an hclk edge, a race
with the reset flops``. The check's first form, ``always @(rst_n)``, never
fired under Verilator, which this probe showed; it now waits on both edges
of each reset.

Sign-off of the four levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL and flow are those of ``aa47fc6``, so the development builds in
``build/`` were reused (``make -n finish`` and ``eco-finish`` had nothing to
do). ``signoff/pending`` is empty, and the four runs used ``--record`` on
7 jobs each, two at a time:

.. code-block:: text

   SIGNOFF PASS fbt_slice_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fbt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fbt_slice_1ghz_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fbt_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS is +25.6 and +121.2 ps on the base revision and +29.5 and
+115.7 ps on the ECO revision, hold +7.5 ps at FF, and both ECO levels pass
``frozen`` 7 of 7 and ``equiv`` 6 of 6 with 48 cells touched. The recorded
figures are the same as before, so ``runs/signoff.csv`` is unchanged. Coverage and the mutant draw, against release 1.3's:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
     - Release 1.3
   * - ``fbt_slice_1ghz``
     - 98.88% (528 of 534)
     - 99.17% (239 of 241)
     - 100% (30 of 30)
     - 95% (19 of 20)
     - not measured, bench failing
   * - ``fbt_slice``
     - 98.88%
     - 99.17%
     - 100%
     - 95%
     - the same
   * - ``fbt_slice_1ghz_eco``
     - 98.88% (529 of 535)
     - 99.17%
     - 100% (30 of 30)
     - 100% (20 of 20)
     - not measured, bench failing
   * - ``fbt_slice_eco``
     - 98.88%
     - 99.17%
     - 100%
     - 100%
     - the same

``make checks`` and ``make eco-checks`` then passed every step on the same
builds: ``scan-shift``, ``reset-sim``, ``targets``, ``compare`` and
``compare-1ghz`` (12 of 12 each), ``clock-skew`` at both periods and
``mutant-proofs`` on the base revision, and ``eco-count``,
``eco-count-fails``, ``eco-splice``, ``eco-splice-fails``,
``eco-scan-shift``, ``eco-reset-sim``, ``eco-targets``, ``compare-eco``
and ``compare-eco-1ghz`` (12 of 12 each) and ``eco-clock-skew`` at both
periods on the ECO revision.

A whole ``make signoff`` on the same builds, without ``--record``, then
passed every step in 39 minutes 38 seconds, nothing listed as open: all four
sign-off runs gave SIGNOFF PASS with ``record`` judged (29 passed on each
base level, 30 on each ECO level, every main figure within 2% of
``runs/signoff.csv``), and every project check of both revisions passed.

.. code-block:: text

   base       signoff-run            pass      888 s  SIGNOFF PASS fbt_slice: 29 passed
   base       signoff-run-1ghz       pass      876 s  SIGNOFF PASS fbt_slice_1ghz: 29 passed
   eco        eco-signoff-run        pass      707 s  SIGNOFF PASS fbt_slice_eco: 30 passed
   eco        eco-signoff-run-1ghz   pass      709 s  SIGNOFF PASS fbt_slice_1ghz_eco: 30 passed
   signoff: PASS

The base draws keep the one control survivor listed before, ``take``
stuck at 1 in bank 2's forward term (``rtl/fbt_bank.sv``), which ``make
mutant-proofs`` proves equal to the bank at its ports. Both grades drew
the same 52 mutants with the same verdicts (the two ``mutants.csv`` files
compared by number, draw, verdict and change); only the run that first
caught a mutant differs.

Not checked
-----------

- The four-state reset simulation ran at 1.111 ns only, the clock that its
  bench in ``tests/cases`` fixes.
- The clock offset lever (ready registers clocked late) was sized but not
  built, since the restructured logic closed the port paths without it; its
  hold cost at FF was therefore not measured. No placement constraint was
  added to hold the ingress and lane registers against the west pins, and
  where the placer put them was not measured.
- One attempt was built. The second and third that the plan allowed were
  not needed for timing, and none would have changed the open bench items.
- No clean-checkout ``make release`` of this commit was run; the figures are
  from development builds. ``make handoff`` on those builds wrote every view
  of both revisions (the functional SDC at 1000 ps with
  ``fbt_slice_900mhz.func.sdc`` at 1111 ps beside it, and the timing
  reports of both grades) in 6 minutes 43 seconds, with no error or warning
  in any session. The views were not read into a chip-level run.
- The DRC deck ran on 44 of the 216 windows in each run and did not judge
  27,124 (base) and 26,486 (ECO) markers in 17 rules that stock blocks also
  break.
- The SRAM paths, power and drop rest on the register files' typical-only
  views and are estimates.
