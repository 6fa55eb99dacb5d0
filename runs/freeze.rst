Base revision at the netlist freeze
===================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``981b0a2``, with an empty build folder, on 8 threads. The run was stopped
once during detailed placement, the clone moved to commit ``9a3c9de``, whose
changes touch only the base ECO stage and its settings, and ``make signoff``
started again: it kept the stages up to scan stitching and repair, whose
inputs were unchanged, and built every later stage. Sign-off and every
project check of the base revision passed. The same command then went on to
the ECO revision's stage; that part of the run is recorded with the ECO
revision.

.. image:: freeze.png

Stages
------

Seconds per stage (``logs/runtimes.txt``), to GDS in 84 minutes:

.. code-block:: text

   synth 43, modes 14, floorplan 13, scan 11, tap 11, pdn 11, global_place 367,
   scan_stitch 24, repair 36, detail_place 56, cts 133, cts_repair 173,
   global_route 348, detail_route 3693, eco 201, finish 152

.. list-table::
   :header-rows: 1

   * - Stage
     - Instances
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Notes
   * - ``3_3_repair``
     - 50,598
     - +21.0 (ideal clocks)
     - not judged
     - 297 more than the closure run: buffer trees of the fanout limit
   * - ``4_2_cts_repair``
     - 53,637
     - +11.1
     - +19.4 / +9.9
     -
   * - ``5_1_global_route``
     - 53,771
     - +10.8
     - +23.0 / +9.4
     - no overflow
   * - ``5_2_detail_route``
     - 53,771
     - +31.7 (extracted)
     - +18.9 / +6.5
     - 0 violations after 4 passes; no slew, capacitance or fanout miss
   * - ``5_3_eco``
     - 53,771
     - +31.7
     - +18.9 / +6.5
     - 0 cells added, resized, moved or removed; routing kept as it was

Fanout and slew
---------------

The flow's repair limits the logic to 40 loads a driver (``max_fanout`` in
``flow/config.tcl``; the sign-off SDC sets no fanout limit). In the closure
run, select nets of 99 to 131 loads behind one ``BUFx10`` read 1.3 to 2.1
times the global route's slew estimate once extracted (``net4954``: 169 ps at
global route, 356 ps extracted, limit 320), while the nets of 40 loads or
fewer among the twenty worst read within 12% of it. The global route's
repair therefore aims 20% under the limit. In this run the five nets of
worst extracted slew (``reports/5_1_global_route.net_slews.txt`` and
``5_2_detail_route.net_slews.txt``):

.. list-table::
   :header-rows: 1

   * - Net
     - Loads, driver
     - Global route (ps)
     - Extracted (ps)
   * - ``cluster_window[122]``
     - 5, ``INVx1``
     - 255.6
     - 264.6
   * - ``_36509_``
     - 9, ``INVx1``
     - 252.1
     - 259.6
   * - ``net5634``
     - 40, ``BUFx2``
     - 242.6
     - 250.6
   * - ``net5739``
     - 40, ``BUFx2``
     - 251.1
     - 247.7
   * - ``cluster_window[78]``
     - 6, ``INVx1``
     - 253.3
     - 245.9

Extraction now reads within -3% to +4% of the global route, and the worst
load slew is 264.6 ps against 320. The base ECO stage, which repairs on the
extracted parasitics, found nothing to do.

Sign-off
--------

``SIGNOFF PASS fbt_slice: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``. The record check wrote
``runs/signoff.csv`` (``--record``), which later runs are held to.

.. code-block:: text

   setup  func  SS +31.7  TT +201.0  FF +263.5 ps
   setup  shift SS +649.7 TT +746.9  FF +799.3 ps
   hold   func and shift  SS +18.9  TT +13.4  FF +6.5 ps
   port skew 21.8 ps, clock skew 40.5 ps, clock latency 325.8 ps
   IR drop 1.43% (10.0 mV, estimate), power 81.8 mW (estimate)
   placed cells 50,942, cell area 7,484.7 um2, utilization 53.7%
   wire 354,711 um, DRC 0 (deck on 44 of 216 windows), routing rules 0
   synthesized cells 49,202, bench latency 8 cycles

Project checks, all passing: ``scan-shift`` (16 chains), ``reset-sim`` (RTL
and final netlist), ``targets`` (SLVT 13.79% of 50,942 cells, starting
utilization 46.95%, die 172.53 x 115.02 um, aspect 1.5000), ``compare`` (12
runs against the model and the first RTL revision), ``clock-skew`` (``clk``
at SS: insertion 217.7 ps mean, skew 30.7 ps, worst port register +25.0 ps
against the limit of 55.6 ps; at FF worst +16.3 ps).

Worst paths
-----------

From this run's sign-off reports. Setup at SS in ``func``, the five worst,
all in the ``clk`` group:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start, end
     - Where the time goes
     - Next
   * - +31.7
     - ``u_ingress.slot_valid[4]`` to the clock gate of
       ``g_bank[3].u_queue.g_entry[1]``
     - Lane slot to queue admission: a fanout buffer of 40 loads (69 ps,
       147 ps slew), then about 625 ps of stamp compare, free space and
       entry select into the gate's enable
     - Decode the slot's bank once at the slot and send one line per bank
   * - +35.0
     - ``evt1_data[11]`` to ``u_ingress.event_ready[1]``
     - Port budget (500 ps after the reference register's 352 ps), then the
       lane's ready logic through two fanout buffers of 23 and 40 loads
     - Register the lane's ready decision a cycle earlier from the credit
       count, or larger fanout buffers on that select
   * - +35.4
     - ``evt3_data[11]`` to ``u_ingress.g_slot[6].stamp[4]``
     - Port budget, then the slot write select of lane 3
     - As above
   * - +35.9
     - ``req_data[31]`` to ``u_ingress.request_ready``
     - Port budget and the request decode into the ready flop
     - As above
   * - +36.2
     - ``evt3_data[11]`` to ``u_ingress.g_slot[6].stamp[0]``
     - As the third
     - As above

No hold cell lies on these paths any more; in the closure run the worst one
crossed an ``HB4xp67`` on the input (+23.5).

Hold at FF, the five worst, the same in ``func`` and ``shift``:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start, end
     - Where the time goes
     - Next
   * - +6.5
     - ``g_bank[7].u_bank.result_data[63]`` to the bank 7 SRAM
     - SRAM write data through five gates, 85 ps from the launching flop's
       clock pin, against the register file view's 50 ps hold requirement
       and an SRAM clock 30 ps later than the flop's; no hold cell on it
     - None needed; a larger hold margin, or an earlier SRAM clock branch,
       if the SRAM view changes
   * - +6.8
     - ``g_bank[6].u_bank.read_word[1]`` to the bank 6 SRAM
     - Write address, as above
     - As above
   * - +7.2
     - ``g_bank[6].u_bank.result_data[34]`` to the bank 6 SRAM
     - Write data, as above
     - As above
   * - +7.3
     - ``g_bank[3].u_bank.result_data[28]`` to the bank 3 SRAM
     - Write data, as above
     - As above
   * - +7.4
     - ``g_bank[6].u_bank.result_data[1]`` to the bank 6 SRAM
     - Write data, as above
     - As above

The SRAM paths rest on the typical-only register file views with a 10% derate,
so their slacks are estimates.

Netlist freeze
--------------

The base revision's netlist is frozen at commit ``9a3c9de``: ``make finish``
at that commit builds the database from which the ECO revision starts. Its
RTL, flow scripts and settings stay as they are from then on.
