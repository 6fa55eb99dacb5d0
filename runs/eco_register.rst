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
       write ports and the latest clock leaf within 20 um (``03f7f0a``)
     - 8 flops, 216 gates, 64 buffers, 3 inverters
     - no miss, +14.5 ps at the end of the stage
     - ``equiv`` and ``rtl`` failed on the 2,048 drained flags
   * - The same, with the flags' load term selected by ``read_valid``
       (``8d01060``)
     - 8 flops, 216 gates, 64 buffers, 5 inverters
     - one slew miss, 2.2 ps over the 320 ps limit; none after one repair
       round (2 buffers)
     - final database, SIGNOFF PASS at both ECO levels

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

That build met timing, but the sign-off command's ``equiv`` found the next
states of all 2,048 drained flags different from the patched RTL's, and
``rtl`` failed on the same registers; every other item of both ECO levels
passed. Its gates formed ``read_forward && epoch equal || !read_valid &&
head_valid`` where the RTL has ``read_valid ? read_forward && epoch equal :
head_valid``. The two differ only where ``read_forward`` is set with
``read_valid`` low, which no reachable state has, but the check compares
register by register from any state. The fifth build selects the term with
an AO22 on both polarities of ``read_valid``. Its first timing round found
one slew miss, on bank 7's ``head_valid`` where it reaches the new gate in
the bank (322.2 ps against 320), and the repair round buffered it.

Final build
-----------

From ``reports/eco_revision.summary.txt`` and ``eco_revision.txt`` of the
fifth build:

.. code-block:: text

   cells_eco 293
   cells_repair 2
   cells_resized 0
   cells_moved 0
   cells_removed 0
   eco_revision.repair1 router_pass_violations 17284,1910,1009,31,7,7,0
   eco_revision.repair1 router_seconds 2490
   repair_rounds 1
     round 1 added 2 resized 0 removed 0
   misses none
   setup_wns_ps_ss 12.0
   setup_wns_ps_ff 232.1
   hold_wns_ps_ss 16.8
   hold_wns_ps_ff 6.5

The worst setup paths are the base revision's own (``fence_ready`` to
``free_pointer[55]``, +12.0 ps, against +13.8 ps on the base layout); no new
register is among the five worst endpoints. The stage took 94 minutes, two
full routes of 40 and 41 minutes among them.

.. image:: eco_register.png

The ECO revision with its 293 new cells outlined (the two repair buffers
are not marked), the ECO stage's own
picture (``reports/eco_revision.png``). The clusters in the middle rows are
the register gates at the eight queues' write ports, and the single cells
beside the SRAM columns are the read-stage buffers and the flag gates.

Gate count
----------

``make eco-count`` (``scripts/eco_count.py`` against the base ``final.v``):

.. code-block:: text

   bank       flops gates buffers  cells
   g_bank[0]      1    27       8  SDFH 1, AND5 2, AO21 1, AO22 9, AOI22 2, AOI31 1, NOR3 2, XOR2 10, BUF 8
   g_bank[2]      1    28       8  SDFH 1, AND5 2, AO21 1, AO22 9, AOI22 2, AOI31 1, INV 1, NOR3 2, XOR2 10, BUF 8
   g_bank[7]      1    27      10  SDFH 1, AND5 2, AO21 1, AO22 9, AOI22 2, AOI31 1, NOR3 2, XOR2 10, BUF 10
   total          8   221      66
   eco_count: FAIL, 287 new gates and buffers, the budget is under 100

One flop a bank is within its limit, and 295 added cells with none moved
are within the 400 of the specification. The gate budget is missed by every
build. Deciding one edge ahead needs, in every bank, the entering update
selected from the queue's two write ports by the tail's low bit and
compared in its 6 word and 2 epoch bits, 18 gates before any are joined,
so eight banks need 144 gates at the least. The builds took 120, 205, 219,
283 and 287 gates. Compared at the flag write, the
rule cannot meet setup. ``signoff/pending`` lists ``eco-count`` with the
figure, and the function was not narrowed.

Checks
------

``signoff run --record`` gave SIGNOFF PASS for ``fbt_slice_1ghz_eco`` and
``fbt_slice_eco`` on the fifth build (29 checks passed; ``equiv`` and
``frozen`` among them), with setup +12.0 ps at 1.0 GHz and +123.0 ps at
900 MHz, hold +6.5 ps at FF, 295 cells touched against 400, and the
latency 9 cycles; the rows of ``runs/signoff.csv`` for both levels come from
these runs.

``make eco-checks`` on the fifth build: ``eco-count`` open (above), and
``eco-count-fails``, ``eco-splice``, ``eco-splice-fails``,
``eco-scan-shift``, ``eco-reset-sim``, ``eco-targets``, ``compare-eco``,
``compare-eco-1ghz``, ``eco-clock-skew``, ``eco-clock-skew-900`` and
``eco-mutant-proofs`` passed. Each new register is spliced between two
registers of the ungated tree.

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

The mend is of timing, not of function, so no bench case changed. The check
that failed before it is the ECO stage's own final timing (``make
eco-finish``), which stopped on the build of the Repairs record and passes
on the fifth build, and the sign-off of the two ECO levels, which could not
run before.

Release run
-----------

A ``make release`` of ``03f7f0a`` (the fourth build) in a clean clone, with
``build/`` linked to an empty cache folder and the locked folder beside it,
was started at 20:03 and stopped at 21:25 in the base revision's own ECO
stage, once ``equiv`` had failed on that commit's ECO netlist in the
development build. No release run of the fifth build was made. The design
is not signed off, since that needs a clean-checkout run and ``eco-count``
is open.
