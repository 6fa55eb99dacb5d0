Closure: hold repair at its cause and pins on their tracks
==========================================================

The first full pass met timing with 8,881 hold buffers and placed ``clk`` and
``hclk`` off their tracks. These runs took the hold repair back to its cause,
moved every pin placement into the floorplan script, and closed the base
revision again. All runs are on 8 threads in a build folder of their own,
from the commit named in each section.

Hold paths by class
-------------------

``scripts/hold_classes.tcl`` (a design aid, not a check) times one corner per
session on a checkpoint, counts the endpoints whose hold slack is below the
repair margin by class, and follows every inserted hold cell through buffers
to the endpoints that it delays. On the first pass's ``4_1_cts`` with the
margin of 15 ps:

.. code-block:: text

   corner ff margin_ps 15
   functional   short    388  worst    -37.8 ps
   port         short      0  worst     43.6 ps
   scan_SI      short   4384  worst    -40.0 ps
   sram         short    471  worst    -49.9 ps

The scan flop's own arcs do not explain the scan class. At FF its clock to
``QN`` is 27 to 36 ps and its ``SI`` hold requirement -16 to +13 ps, so a
direct hop between two flops on one clock branch meets hold with 8 ps of
uncertainty. At SS the clock to ``QN`` is 52 to 69 ps. The failing hops
crossed between branches of the tree. The worst one launched from a drained
flag behind its group's clock gate and captured in the bank's read stage on
the ungated register tree:

.. code-block:: text

   g_bank[5].u_bank.g_flag_group[13].value[12]$_SDFFE_PP1P_/CLK   195.60   (gated branch)
   g_bank[6].u_bank.read_epoch[0]$_DFF_P_/CLK                     254.65   (ungated register tree)
   slack (VIOLATED)                                               -40.02

The chains were ordered by location alone, so within one band they stepped
back and forth between flops of the gated groups and of the register tree,
whose arrivals lie up to 60 ps apart at FF. The SRAM inputs need about 50 ps
at every corner, which the kit's register file view asks for, and the
functional class is mostly input ports and queue entries between branches.

Every repair cell was a ``BUFx2``, because the platform's dont-use pattern
``*xp*`` also bars the kit's delay cells ``HB1xp67`` to ``HB4xp67``. At FF an
``HB4xp67`` gives 28.5 ps for 0.102 um2 where a ``BUFx2`` gives 11 ps for
0.073 um2.

Fixes, all in one run:

- The chain order keeps the flops behind one clock gate together, where the
  chain meets the first of them (``flow/scan_stitch.tcl``). A chain then
  crosses between branches once per group. A synchronizer's first stage is
  still checked to stand directly ahead of its second.
- The delay cells are freed for hold repair alone and barred again at once
  (``repair_hold`` in ``flow/timing.tcl``), so no setup or electrical repair
  can pick them.
- The hold margin at placement and global route falls from 15 to 10 ps. The
  first pass left +9.9 ps at FF in sign-off with 15 ps at placement, so the
  estimate runs about 5 ps optimistic.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints short at FF, first pass (15 ps / 10 ps margin)
     - Endpoints short at FF, this run (10 ps)
     - Hold cells, first pass
     - Hold cells, this run
     - Cell area, first pass / this run (um2)
   * - scan input
     - 4,384 / 3,478
     - 695
     - 5,794
     - 659
     - 422.4 / 67.3
   * - functional
     - 388 / 352
     - 353
     - 1,882
     - 760
     - 137.2 / 77.6
   * - SRAM input
     - 471 / 433
     - 408
     - 222
     - 112
     - 16.2 / 11.4
   * - port output
     - 0 / 0
     - 0
     - 0
     - 0
     - 0 / 0
   * - more than one class
     - 
     - 
     - 983
     - 59
     - 71.7 / 6.0
   * - total
     - 5,243 / 4,263
     - 1,456
     - 8,881 (``BUFx2``)
     - 1,590 (1,589 ``HB4xp67``)
     - 647.4 / 162.3

At SS the first pass had 1,368 scan, 223 functional and 24 SRAM endpoints
short at 15 ps, and this run 136, 227 and 0 at 10 ps. After the repair
(``4_2_cts_repair``) the run placed 53,385 instances at 53.5% utilization,
against 60,577 and 56.0%, with setup at +7.4 ps at SS on placement
parasitics (first pass +24.6). The worst setup path after the repair is an
event input through two delay cells: they give 106 and 91 ps at SS for the
29 ps that each needs at FF, so delay cells cost more setup per picosecond of
hold than buffers on the few paths that have both tight. Global route
restored +13.1 ps.

The chains grew from about 700 um of wire each to between 1,400 and 2,500 um, which
shift mode at 100 MHz does not notice.

Pins
----

``flow/floorplan.tcl`` now places ``clk`` at the middle of the west edge and
``hclk`` at the middle of the north edge, each centred on a track of its
layer and inside the die. The event and request pins are spread over the
free part of the west edge in bus order, lanes 0 and 1 and ``rst_n`` north of
``clk`` and lanes 2 and 3 and the request port south of it, 5 to 8 tracks
apart (they stood 2 apart). The north pins keep 0.5 um from ``hclk``. The
detailed-route stage no longer moves pins, and the port nets keep the tree's
double-spacing rule. ``scripts/check_floorplan.py`` holds every signal pin on
a track of its layer and inside the die. On the first pass's placed DEF it
fails:

.. code-block:: text

   FAIL: placed: 370 signal pins on the tracks of their layers: clk at 57.510; hclk at 86.265
   FAIL: placed: 370 signal pins inside the die: clk; hclk

Routed run
----------

The run went from synthesis to the detailed-route stage on the commit that
adds the fixes above, with global route at the margin given below (commit
``60ec95e``).

.. image:: closure.png

The picture is the finish stage's own, reduced to 640 pixels and 64 colours.
It was made on the diagnostic database described under Sign-off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Instances
     - Utilization
     - Setup WNS SS (ps)
     - Hold WNS SS / FF (ps)
     - Time (s)
   * - 4_2_cts_repair
     - 53,385
     - 53.5%
     - +7.4
     - +19.4 / +10.0
     - 145
   * - 5_1_global_route
     - 53,526
     - 53.6%
     - +13.1
     - +22.7 / +10.0
     - about 420
   * - 5_2_detail_route
     - 53,526
     - 53.6%
     - +23.7
     - +20.1 / +5.0
     - about 3,800

Global route left no overflow (M2 50%, M3 43%, M4 32%, M5 10% used).
Detailed routing ended with 0 violations, 352,686 um of wire (first pass
343,072) and 598,160 vias (623,605).

The ECO stage of the base flow did not finish
---------------------------------------------

The stage that fixes the last violations on the extracted database found a
net of one ``BUFx10`` with 138 loads over the slew limit at every corner
(356 ps against 320 at FF), and a hold endpoint at exactly its 5 ps margin.
It inserted two cells and routed again. Reloaded from the database, the
routed design showed the router violations that its own last pass had not:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1332.
   [INFO DRT-0199]   Number of violations = 1242.
   Viol/Layer          M1     M2     M3
   Metal Spacing      447    793      0
   Short                0      1      1

Two optimization iterations took 19 minutes each and removed 90 of them, so
the run was stopped. In the first attempt the net over the limit had 172
loads (378 ps). The 25% slew margin at global route, added for the second
attempt, split that net, but the next one of 138 loads (a select of the bank
queues) was still 11% over once extracted. The global route's estimate for
these nets is too low by more than the margin.

Next: limit fanout in the flow's repair (``set_max_fanout``), so that no
select or enable net reaches a hundred loads behind one buffer, and find why a
reloaded database shows the router more than a thousand spacing violations
before the ECO stage has to route anything again. The ECO revision's stage
meets the same reload effect.

Sign-off (diagnostic)
---------------------

To see every other check on this layout, the finish stage was run by hand on
the detailed-route database, without the ECO stage, and then
``signoff run`` on it. This is not a run of the flow and is not signed off:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 208 s
           fail slew/func/FF: 40 pins over; worst _57371_/A 0.3559 ns (at most 0.32)
   FAIL  record       20 of 22 items passed, 0 s
           fail cell_area_um2: 7465.1, recorded as 7939.4 (within 159)
           fail wire_length_um: 3.5272e+05, recorded as 3.4307e+05 (within 6.86e+03)
   SIGNOFF FAIL fbt_slice (not signed off): 27 passed; failed: electrical, record

The record check fails because the hold repair changed the cell area by 6%
and the chains added 3% of wire, and the file is renewed only from a run
that passes. Every other check passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (signed off)
     - This run (diagnostic)
   * - setup slack, func, SS / TT / FF (ps)
     - +27.4 / +185.3 / +252.1
     - +23.5 / +200.6 / +263.7
   * - hold slack, func and shift, SS / TT / FF (ps)
     - +24.7 / +19.4 / +9.9
     - +20.1 / +15.1 / +5.0
   * - setup slack, shift, SS (ps)
     - +647.6
     - +653.6
   * - cells placed (without taps and fillers)
     - 58,048
     - 50,697
   * - cell area, utilization
     - 7,939.4 um2, 56.2%
     - 7,465.1 um2, 53.6%
   * - port skew, clock skew (ps)
     - 14.1, 27
     - 21.9, 42.1
   * - static IR drop (estimate)
     - 1.43%
     - 1.43% (10.0 mV)
   * - power at the workload (estimate)
     - 81.7 mW
     - 81.8 mW

Worst paths
-----------

From the diagnostic run's reports. Setup at SS in ``func``, the five worst
paths of the ``clk`` group:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start, end
     - Where the time goes
     - Next
   * - +23.5
     - ``evt1_data[11]`` to ``u_ingress.event_ready[1]``
     - Port budget 500 ps after the mean port register arrival (353 ps), a
       hold cell ``HB4xp67`` on the input (103 ps at SS), then the lane's
       ready logic with a select of 62 loads
     - Keep delay cells off port inputs, where a buffer costs less setup
   * - +34.5
     - ``req_data[31]`` to ``u_ingress.request_ready``
     - Port budget and the request decode into the ready flop
     - As above
   * - +37.7
     - ``evt2_data[11]`` to ``u_ingress.event_ready[2]``
     - As the first, with two hold cells (106 and 91 ps at SS)
     - As above
   * - +43.4
     - ``u_ingress.g_slot[3].bank[0]`` to the clock gate of
       ``g_bank[5].u_queue.g_entry[4]``
     - Lane slot's bank to queue admission: stamp compare, free space and
       entry select, about 690 ps of logic to the gate's enable
     - Place the lane slots nearer the queues
   * - +43.5
     - ``g_bank[4].u_queue.space[2]`` to the clock gate of
       ``g_bank[1].u_queue.g_entry[0]``
     - Queue free space across the die (bank 4 south to bank 1 north) into
       admission
     - Duplicate the space flags at the lane slots

Hold at FF, the five worst, which are the same in ``func`` and ``shift``:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start, end
     - Where the time goes
     - Next
   * - +5.0
     - ``g_bank[7].u_bank.result_data[63]`` to the bank 7 SRAM
     - SRAM write data, the register file's 50 ps hold requirement met by
       hold cells to the 5 ps margin of the last repair
     - None needed; a larger final margin if the SRAM view changes
   * - +6.8
     - ``g_bank[6].u_bank.read_word[1]`` to the bank 6 SRAM
     - Write address, as above
     - As above
   * - +7.2
     - ``g_bank[6].u_bank.result_data[1]`` to the bank 6 SRAM
     - Write data, as above
     - As above
   * - +7.9
     - ``g_bank[6].u_bank.result_data[34]`` to the bank 6 SRAM
     - Write data, as above
     - As above
   * - +8.3
     - ``g_bank[1].u_queue.g_entry[3].value[24]`` to ``g_entry[7].value[20]``
     - Scan hop between two queue entries behind different clock gates
     - Order the groups of a chain by their branch's arrival

What is open
------------

- The base revision of these fixes is not signed off: the slew of high-fanout
  selects after extraction, and the reroute after reload, are the next work.
  The netlist freeze is therefore not declared, and the fresh-clone run that
  started from ``53cc066`` was stopped with it.
- The project's own checks on the diagnostic database are in the README.
