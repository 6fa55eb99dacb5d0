Repairs: completion rounds, AHB reset, ECO queue-head rule, shift-mode timing
==============================================================================

Five faults were mended in one change, laid out once: two in the base RTL,
one in the ECO revision's flag rule, one in the shift-mode constraints and
one in the lint rule. The base RTL changed, so the block was built again
from synthesis with the flow of release 1.3 at 1.000 ns, and both base
levels were signed off again. The ECO stage, taken on the new routed
database, missed setup, so the ECO levels were not signed off.

Causes and fixes
----------------

Completion select
   The fence table offered the lowest valid done entry in every cycle, and a
   new fence takes the lowest free entry and can be done three cycles later.
   With one fence a cycle arriving, the entries below a waiting done fence
   were refilled and done again before it was ever the lowest. Under a
   stream of 464 fences on drained counters behind eleven waiting fences,
   with a four-cycle credit loop, the done fences of sources 21 to 26 and
   33, and the stream's own from source 48 on, waited longer than the
   bench's bound of 118 cycles. Done entries now leave in rounds (``round`` in
   ``rtl/fbt_fence_table.sv``): when the lane sends with no round open,
   every entry done at that moment forms a round, which leaves lowest entry
   first, and entries done meanwhile wait for the next round. A done fence
   waits for at most 2 x 55 other completions. The model and the first RTL
   revision got the same order.

AHB slave in reset
   At every edge of its synchronized reset the slave registered an address
   phase as pending with ``hreadyout`` low. That was meant for the two
   release edges after ``hresetn`` rises, but the synchronized reset is
   asserted just as well while ``hresetn`` is still low, and the unreset
   ``taken_in_reset`` flop pulled ``hreadyout`` low at power-up. The slave
   now tells the release edges from the reset edges by the level of
   ``hresetn`` itself, which is released after an ``hclk`` edge as
   AHB-Lite requires, and ``taken_in_reset`` is gone. The path from
   ``hresetn`` to the response state is listed under ``[[crossing]]`` as
   ``other`` with that reason, and Verilator's ``SYNCASYNCNET`` warning on
   the port is switched off where it is declared.

ECO flag rule
   The ECO revision held a zero's flag only for a write issue in the read
   stage. With the read stage empty, a write issue one gap cycle behind its
   acknowledgment sits at the head of the bank queue, the bank's next
   update, and the flag set at the transient zero. The rule now also
   compares the queue head (``head_follows`` in ``eco/rtl.patch``), in the
   model's ECO setting, the Murphi pipeline model and the ECO stage.

Shift mode
   ``constraints/fbt_slice.shift.sdc`` held the ``scan_en`` port at 1. That
   port is the test enable of every clock gate, and OpenSTA passes no clock
   edge through an ICG whose test enable is held at 1, so 5,200 of 7,478
   registers had no clock in shift mode and 5,328 endpoints were
   unconstrained (measured on a rebuild of release 1.3's database). Scan
   enable is now held at the scan flops' own SE pins, and the flow's modes
   check runs on shift mode as well, on the scan-replaced database.

Lint
   ``make lint`` ignored Verilator's exit status and looked only for coded
   messages, so ``assign scan_out = ;`` passed as clean. It now fails on the
   exit status and on any ``%Error`` or ``%Warning`` line, and the kit's cell
   model is silenced in ``flow/lint.vlt``. On the broken input it printed
   ``%Error: rtl/fbt_slice.sv:61:21: syntax error`` and ``lint: failed,
   verilator exit status 1``. CI now runs it first.

Tests that fail before and pass after
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Test
     - Before the fix
     - After
   * - Completion select
     - ``+test=ordering``, stream case: every one of 475 fences must leave
       within 118 cycles (2 x 55 plus the 8-cycle latency) of its last
       acknowledgment or of its acceptance on drained counters
     - ``118 cycles from the last acknowledgment or acceptance passed without
       cpl0 for sources 21, 22, 23, 24, 25, 26``, then 33 and 48 on
     - pass, worst fence 30 cycles
   * - AHB slave in reset
     - ``+test=fabric_reset``: STATUS, ERROR and SCOPE_MASK reads and a
       SCOPE_MASK write cut off by ``hresetn`` in their address phase, and a
       write on the bus at the first edge of the power-up reset; the idle
       check now holds from the first edge with ``hresetn`` low in every run
     - ``AHB response not idle at hclk edge 1 with hresetn low`` and at
       edge 2, in all five cases (10 failures)
     - pass
   * - ECO flag rule
     - locked case ``eco_model_late_after_gap`` in ``+test=cases``, and the
       new ``zero_held_after_gap`` case of the ECO bench's ``+test=ordering``
     - ``cpl0 with tag 1 in cycle 29, expected none by cycle 39``;
       ``zero held after a gap: fence completed with a write outstanding``
     - pass, ``cpl0`` in cycle 49
   * - Shift mode
     - the flow's ``modes_shift`` check (``check_setup`` and a count of scan
       flops whose SE is held)
     - ``There are 5328 unconstrained endpoints``
     - clean, SE held on all 7,464 scan flops of the rebuild
   * - Lint
     - ``make lint`` on the broken RTL above
     - ``lint: clean``, exit 0
     - ``lint: failed``, exit 1

Port traces
-----------

The reference model and the first RTL revision were given the same two base
changes, and ``make compare`` and ``make compare-1ghz`` pass 12 of 12 runs.
Against the former RTL's traces only ``cpl0_data`` changed, in nine runs at
1.111 ns, by the order of completions that leave in the same cycles as
before (counter, ordering, workload, errors, fabric_reset, core_reset and
both random runs). No ``H`` line changed. ``make compare-eco`` passes 12 of
12 against the model's ECO setting.

The locked hand-written trace ``tests/cases/ahb_status.trace`` still gives
``hreadyout`` low at ``hclk`` cycles 12 and 13, after ``hresetn`` falls
with a transfer on the bus, which was the former behaviour. The model now
disagrees with those two lines. No make target or sign-off run replays that
file, and it was left as locked.

Base revision
-------------

Synthesis gave the fence table 21,077 cells against 20,228 (56 more flops),
and the starting utilization rose from 47.21% to 47.72%, inside 47 ± 1%.
The flow's own figures at 1.000 ns, by stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold at FF (ps)
     - Release 1.3's build, setup
   * - clock tree repair
     - +10.4
     - +10.1
     - +9.8
   * - global route
     - +10.9
     - +10.0
     - +11.1
   * - detailed route
     - +4.7
     - +3.4
     - +25.6 (after its ECO stage, which changed nothing)
   * - ECO stage (7 hold buffers, every signal net routed again)
     - +13.8
     - +6.5
     -

Global route had no overflow, and detailed route ended with no violation.
The ECO stage of the base flow took 2,420 s: its hold margin of 6 ps
added seven hold buffers (11 endpoints under the margin, the worst at
``g_bank[7].u_bank.u_ram.u_macro/wdata_in[62]`` with +3.4 ps), and a
changed cell makes it route every signal net again. The worst
setup path at sign-off is the new select, feeding the allocation pointer:

.. code-block:: text

   Startpoint: u_fence_table.fence_ready$_SDFF_PP1_
   Endpoint: u_fence_table.free_pointer[55]$_SDFF_PP0_
                                           1.1848   data required time
                                          -1.1710   data arrival time
                                           0.0138   slack (MET)

Sign-off, ``signoff run --record`` on 5 jobs each, two at a time:

.. code-block:: text

   SIGNOFF PASS fbt_slice_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fbt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``crossings`` passed 7 of 7 with the note ``listed with a reason, and not
verified: other/hresetn``. ``make checks`` passed every step:
``scan-shift`` (16 chains), ``reset-sim``, ``targets``, ``compare`` and
``compare-1ghz`` (12 of 12 each), ``clock-skew`` at both periods and
``mutant-proofs``.

.. list-table::
   :header-rows: 1

   * - Figure
     - This build
     - Release 1.3's build
   * - Setup at SS, 1.000 / 1.111 ns
     - +13.8 / +124.8 ps
     - +25.6 / +121.2 ps
   * - Hold at SS and FF, both modes
     - +15.4 and +6.5 ps
     - +19.7 and +7.5 ps
   * - Shift setup at SS (every register timed now)
     - +628.6 ps
     - +646.7 ps (gated registers untimed)
   * - Port registers from the mean at SS, 1.000 ns
     - worst -43.4 ps against 50
     - -42.0 ps
   * - Clock pin slew at TT
     - 55.8 ps against 60
     - 49.0 ps
   * - Placed instances, hold cells, clock tree cells
     - 53,137, 615, 753
     - 52,332, 643, 748
   * - SLVT share
     - 14.3% of 50,308
     - 14.6% of 49,503
   * - Power at TT, 1.000 / 1.111 ns (estimate)
     - 87.25 / 80.71 mW
     - 87.22 / 80.69 mW
   * - Static IR drop, 1.000 ns (estimate)
     - 1.54% (10.8 mV)
     - 1.54%
   * - Lines and branches covered
     - 98.89% (533 of 539), 99.19% (245 of 247)
     - 98.88% (528 of 534), 99.17%
   * - Mutants, all and control
     - 100% and 95%
     - 100% and 95%

The control survivor is the known ``take`` stuck at 1 in bank 2, which
``make mutant-proofs`` proves equal at the bank's ports.

.. image:: repairs_base.png

The routed base revision, the flow's ``6_1_finish.png`` scaled to 640
pixels with ImageMagick.

ECO revision
------------

The patched RTL holds a zero's flag for a write issue at the bank queue
head when the read stage is empty (``head_follows``). On the RTL level the
ECO revision passes: ``make compare-eco`` matches the model's ECO setting on
12 of 12 runs, and the sign-off command's ``lock``, ``design``, ``bench``,
``coverage`` and ``mutants`` pass on the patched copy (``make
eco-function``). The ECO bench's ``+test=ordering`` gained
``zero_held_after_gap``, and its model of the rule settles a zero on the
queue head when the bank takes nothing at the next edge. On the patched
copy, lines are covered at 98.89% (534 of 540) and branches at 99.19%, and
the mutant draw catches 30 of 30 and 20 of 20 in control, at both grades
(``signoff run --only lock,design,bench,coverage,mutants`` with each ECO
configuration).

The ECO stage (``flow/eco_revision.tcl``) builds the new term from kit
cells in each bank: eight XOR2 compares of the head's word and epoch with
the result stage's, two AND5 and an AO331 in place of the AO31 that loaded
the flags. On the new base database ``make eco-finish`` placed the 128 new
cells in the fill, routed every signal net again (7 router passes, 0
violations, 2,161 s) and then missed setup:

.. code-block:: text

   setup_wns_ps_ss -226.2
   setup_tns_ps_ss -78114.7
   eco: round 1 misses: setup_ss -226.2139373756149 ps, hold_ff 5.937778070753299 ps
   [INFO RSZ-0094] Found 791 endpoints with setup violations.

The 791 endpoints are drained flags. On the worst path the queue's head
pointer register drives the head select through four fanout buffers, so
the head's epoch bit arrives 721 ps after the launch clock. The compare,
the AND5 and the AO331 add 130 ps, and the flags' own load tree adds
another 327 ps:

.. code-block:: text

   Startpoint: g_bank[0].u_queue.head[1]$_SDFF_PP0_
   Endpoint: g_bank[0].u_bank.g_flag_group[12].value[8]$_SDFFE_PP1P_
      987.5 v _48362_/Y (OA21x2_ASAP7_75t_SL)
     1025.5 v g_bank[0].u_bank.eco_head_epoch_match1/Y (XOR2x1_ASAP7_75t_L)
     1068.6 v g_bank[0].u_bank.eco_head_match_high/Y (AND5x1_ASAP7_75t_L)
     1117.0 v g_bank[0].u_bank.eco_flag_value/Y (AO331x2_ASAP7_75t_L)
     1443.9 ^ g_bank[0].u_bank.g_flag_group[12].value[8]$_SDFFE_PP1P_/D
     1217.7   data required time
     -226.2   slack (VIOLATED)

The stage's repair round resized 41 cells and inserted 3 buffers and a hold
buffer, and then stopped, because four of the upsized cells (the head
pointer's fanout buffers ``fanout6089``, ``fanout6289`` and ``fanout6313``
and the flag tree's ``_47554_``) find no room in the fill without moving a
frozen cell:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 4 instances:
   [ERROR DPL-0036] Detailed placement failed.
   Error: eco_revision.tcl, 673 DPL-0036

The miss is a fault of the rule's placement in the cycle, not of the
routing: the read-stage term compares registers only, while the head's
fields come from the end of a long select. At 1.111 ns the same path would
still miss by about 115 ps, by arithmetic on the path above (not timed). The ECO revision therefore has no routed
database in this build, and its two sign-off levels were not run. The ways
out that remain are a structural change of the rule's logic, such as
deciding the follow a cycle earlier from the queue's write port into the
one flop a bank allows, or gating the flag groups' clock enables instead of
the flags' load value; neither was built.

With the new gates at no delay at all the path would still miss by about
96 ps. On the database of the stage's first timing round (written before
the repair round, without fill or GDS), the sign-off command's ``frozen``
passed 7 of 7 and ``equiv`` 6 of 6, and ``make eco-splice`` found every new
flop spliced within its clock-gate leaf, so the netlist edits themselves are
right. These were run once on that database, in a separate build at 4
threads, and are not a sign-off of the revision.

The gate count of the change, from the netlist of the stage's first timing
round (``scripts/eco_count.py`` against the base ``final.v``):

.. code-block:: text

   bank       flops gates buffers  cells
   g_bank[0]      1    15       0  SDFH 1, AND5 2, AO331 1, NOR2 2, XNOR2 2, XOR2 8
   ...
   total          8   120       0
   eco_count: FAIL, 120 new gates and buffers, the budget is under 100

That is 15 gates a bank against the former 5, and 120 in all against the
specification's budget of under 100 gates; one flop a bank stays within its
limit.
