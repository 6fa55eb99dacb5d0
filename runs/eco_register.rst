ECO revision: the flag rule decided one edge ahead
==================================================

The ECO revision's flag rule holds a zero's flag when the next update that
the bank takes is a write issue of the same source and epoch, either the
update in the read stage or, with the read stage empty, the queue head. In
its first build the queue-head case compared the head's fields with the
result stage at the flag write. Those fields come through the queue's head
select late in the cycle and the compare drove the 256 flags' load tree, so
the ECO stage missed setup by 226.2 ps at SS and had no routed database
(Repairs record, section ECO revision).

The rule is now decided one edge ahead, into the one register that a bank
may gain, ``no_issue_next`` in ``eco/rtl.patch``. While the zeroing update
is in the read stage, the register records the queue head's op if the queue
holds a head, or, if the queue is empty, whether the update entering it at
that edge is a write issue with the read stage's word and epoch. The queue
gives the entering update's fields (``enter_word``, ``enter_epoch``,
``enter_op``). At the flag write the register counts when the read stage
holds a forwarded update of the same epoch, or when the read stage is
empty and the queue holds the update that entered. The flags' load value
reads register outputs only. The function is unchanged: the port traces of
every bench run equal the model's ECO setting (``make compare-eco``, 12 of
12 at both grades), and the locked cases ``eco_model_late_after_gap`` and
``eco_model_late_after_two_gaps`` and the ECO bench's
``zero_held_after_gap`` keep their expectations.

All figures below are from development builds on the base database of
commit ``85b57c7`` at 8 threads, timed at 1.000 ns.

Builds of the rule
------------------

The ECO stage (``flow/eco_revision.tcl``) adds the register and its gates
by netlist edits, places them in the fill without moving a frozen cell,
routes every signal net again and repairs in up to two rounds.

.. list-table::
   :header-rows: 1

   * - Build
     - Cells added
     - First timing round at SS
     - Outcome
   * - Compare of the queue head at the flag write (Repairs record)
     - 8 flops, 120 gates
     - -226.2 ps on 791 drained flags
     - repair round stopped at DPL-0036
   * - Register with the head's full compare, its word compare taken from
       the SRAM read enable, gates placed between their nets
     - 8 flops, 200 gates, 5 inverters
     - -260.5 ps at ``no_issue_next``, 16 slew misses
     - stopped after the first round
   * - Register with the head's op only, gates at the queue's write ports,
       clock leaf of the nearest register
     - 8 flops, 216 gates, 3 inverters
     - -33.4 ps, 35 slew misses; -4.7 ps after one repair round (12
       buffers)
     - failed its final timing
   * - The same, with a buffer on each read-stage field that crosses to the
       write ports and the latest clock leaf within 20 um
     - 8 flops, 216 gates, 64 buffers, 3 inverters
     - no miss
     - final database, signed off

In the second build the SRAM read enable, which carries the head's word
compare, is driven at the bank's macro, 60 um from the queue, so the
register's input gate sat between the two and drove a 10.9 fF wire into the
flop (170 ps, 358 ps of slew). The third build records only the head's op,
so the head's word and epoch are tested in the flag cycle by
``read_forward`` and the read stage's epoch compare, and the register's
input gates all sit at the queue's write ports, where the entering update
arrives about 1,060 ps after the clock. Two faults were left. The read
stage's word and epoch registers (SDFHx1) now also drove the 60 um
crossing, which raised their slew to 350 ps and brought their own paths
into the SRAM write data to -33.4 ps. After the repair round's buffers, bank
7's register still missed by 4.7 ps on the clock leaf of ``head[1]``, whose
clock arrives at 245.3 ps, early among the queue's registers. The fourth
build buffers the eight crossing fields beside their registers and takes,
among the bank's registers within 20 um, the ungated leaf with the latest
clock arrival in the frozen database (254.4 to 267.2 ps).

Final build
-----------

From ``reports/eco_revision.summary.txt`` and ``eco_revision.txt``:

.. code-block:: text

   cells_eco 291
   cells_repair 0
   cells_resized 0
   cells_moved 0
   cells_removed 0
   eco_revision.route router_pass_violations 16803,1933,1112,21,0
   eco_revision.route router_seconds 2299
   repair_rounds 0
   misses none
   setup_wns_ps_ss 14.5
   setup_wns_ps_ff 232.8
   hold_wns_ps_ss 16.4
   hold_wns_ps_ff 6.7

The worst setup path is the base revision's own (``fence_ready`` to
``free_pointer[55]``, +14.5 ps); the worst new register is bank 5's at
+18.0 ps, from the ingress slot through the queue's write port:

.. code-block:: text

   Startpoint: u_ingress.g_slot[3].bank[1]$_DFFE_PP_
   Endpoint: g_bank[5].u_bank.no_issue_next$_DFF_P_

.. image:: eco_register.png

The ECO revision with its 291 new cells outlined, the ECO stage's own
picture (``reports/eco_revision.png``). The clusters in the middle rows are
the register gates at the eight queues' write ports, and the single cells
beside the SRAM columns are the read-stage buffers and the flag gates.

Gate count
----------

``make eco-count`` (``scripts/eco_count.py`` against the base ``final.v``):

.. code-block:: text

   bank       flops gates buffers  cells
   g_bank[0]      1    27       8  SDFH 1, AND5 2, AO21 2, AO22 8, AOI22 2, AOI31 1, NOR3 2, XOR2 10, BUF 8
   g_bank[3]      1    28       8  SDFH 1, AND5 2, AO21 2, AO22 8, AOI22 2, AOI31 1, INV 1, NOR3 2, XOR2 10, BUF 8
   total          8   219      64
   eco_count: FAIL, 283 new gates and buffers, the budget is under 100

One flop a bank is within its limit, and 291 added cells with none moved
are within the 400 of the specification. The gate budget is missed by every
build. Deciding one edge ahead needs, in every bank, the entering update
selected from the queue's two write ports by the tail's low bit and
compared in its 6 word and 2 epoch bits, 18 gates before any are joined,
so eight banks need 144 gates at the least. Compared at the flag write, the
rule cannot meet setup. ``signoff/pending`` lists ``eco-count`` with the
figure, and the function was not narrowed.

Checks
------

``make eco-checks`` on the final build: ``eco-count`` open (above), and
``eco-count-fails``, ``eco-splice``, ``eco-splice-fails``,
``eco-scan-shift``, ``eco-reset-sim``, ``eco-targets``, ``compare-eco``,
``compare-eco-1ghz``, ``eco-clock-skew`` and ``eco-clock-skew-900`` passed.
Each new register is spliced between two registers of the ungated tree.

The RTL-level sign-off items of the patched copy (``signoff run --only
lock,design,bench,coverage,mutants`` with ``signoff/fbt_slice_eco.toml``)
passed: lines 98.90% (538 of 544), branches 99.20%, mutants 30 of 30 and,
in control, 19 of 20. The survivor is ``take`` stuck at 1 in ``take &&
head_collides``, the input of ``read_forward``. With ``take`` low the read
stage is empty at the next edge, and ``read_forward`` is then read by
nothing that reaches a port: the loop's forwarded word goes only into
``result_data``, which the next forward never reads, since no update was
taken, and the flag rule reads ``read_forward`` only with ``read_valid``.
``make eco-mutant-proofs`` proves the mutant equal at the patched bank's
ports with ``scan_en`` and ``test_mode`` low, as ``make mutant-proofs``
does for the base bank, and finds the control mutant (``head_collides``
stuck at 1) different. The sign-off command does not read that proof, so
its control figure stays at 95%.
