Bochumo-FBT slice microarchitecture
===================================

The core of the slice is one pipeline from the event lanes to the completion
lane ``cpl0``. Updates wait in the lane slots of ``fbt_ingress``, pass through
one ``fbt_bank_queue`` per bank into the read-modify-write loop of
``fbt_bank``, and set or clear a drained flag. The flags are reduced to
cluster bits in the bank and to epoch windows and device bits in
``fbt_reduce``, and ``fbt_fence_table`` compares its entries against them. A
6-bit stamp travels with every update, and the oldest stamp still in flight,
the horizon, tells the fence table which updates the reduced bits already
show.

This note gives the timing of every register in these units, so that a
reference model can follow the ports cycle by cycle.

Conventions
-----------

We number the rising edges of ``clk``. A signal *in cycle n* is the value that
edge n samples, and a register loaded at edge n shows its new value in cycle
n + 1. A valid and ready pair *hands over at edge n* when both are high in
cycle n. Every register with a reset value takes it at every edge at which
``rst`` (the output of the core reset synchronizer) is high. Registers
without a reset value are refilled before anything reads them.

The stamp counter ``now`` is 6 bits wide. It is zero in the cycle after an
edge with ``rst`` high and otherwise counts up by one at every edge, modulo
64. An update that hands over at edge n carries the stamp now(n). Stamps are
compared by age, ``age(x) = (now - x) mod 64`` taken in the cycle of the
compare, and the stamp with the larger age is the older one.

Core reset
----------

``core_in_reset`` is a flop with
``core_in_reset(n + 1) = rst(n) or sweep_busy of any bank(n) or sweep_busy of the barrier unit(n)``.
``evt0_ready`` to ``evt3_ready`` and ``req_ready`` are flops that reset to
zero and are loaded with zero at every edge at which ``core_in_reset`` is
high.

Each bank sets ``sweep_busy`` under ``rst``. At the k-th edge at which ``rst``
is low (k = 1 to 64) the bank writes zero into word k - 1 of its SRAM with all
mask bits set, and its ``sweep_busy`` is low from the cycle after the 64th
such edge. The barrier unit sweeps 128 words in the same way, so it sets the
length of the core reset. With r the first edge at which ``rst`` is low:

=========  =========================================================
Edge       Event
=========  =========================================================
r          word 0 of every bank and of both group memories written
r + 63     bank word 63 written, bank ``sweep_busy`` low from cycle
           r + 64
r + 127    group word 127 written, barrier ``sweep_busy`` low from
           cycle r + 128
r + 128    ``core_in_reset`` loaded low
r + 129    ``evtN_ready`` and ``req_ready`` loaded high
r + 130    first possible handover
=========  =========================================================

Since the reset synchronizer holds ``rst`` for two more edges after ``rst_n``
rises, the first handover can take place at the 133rd edge after ``rst_n``
rises. The ready flops fall at the first edge at which ``rst`` is high, so a
handover at that edge is lost with the rest of the core state.

Ingress
-------

Lane slots
~~~~~~~~~~

Every lane owns two slots. A slot holds one update with its bank
(``source[8:6]``), word (``source[5:0]``), epoch, op, amount and stamp. At a
handover on lane l the update is written into slot 0 of the lane if that slot
is empty in the cycle of the handover, and into slot 1 otherwise. An event
with op 3 hands over like any other, is not stored, and
``reserved_op_error`` is high in the next cycle. Bits 31:23 are ignored.

A slot empties at the edge at which its update is admitted to its bank queue.
``evtN_ready`` is loaded at every edge with
``not core_in_reset and not (both slots of the lane full after this edge)``,
counting the slot written and the slot admitted at that edge. A lane whose
updates are admitted at once keeps ``ready`` high and takes one event every
cycle, using its two slots in turn.

Admission
~~~~~~~~~

In every cycle the ingress orders the full slots by age. Slot j is older than
slot i when ``age(stamp_j) > age(stamp_i)``, or when the ages are equal and j
belongs to a lower lane. Two slots of one lane never hold the same stamp.

For each full slot i, let A(i) be the number of full slots that are older than
i and bound for the same bank. The queue of that bank is *full* when it holds
eight entries in that cycle. Slot i is admitted at the next edge when

- A(i) = 0, or
- A(i) = 1 and the queue is not full.

A bank queue therefore takes up to two updates at an edge, the oldest first,
and never takes an update while an older one for the same bank is still in a
slot. A full queue passes its head to the bank at the same edge, which is why
one update always fits. Each queue receives its updates in acceptance order,
and updates that handed over at one edge in lane order. The slot with A(i) = 0
goes to the tail entry and the slot with A(i) = 1 to the entry behind it.

The order of each pair of slots is kept in a flop, set when the younger of the
two is written, so admission does not wait for the age compares. The stored
order equals the age compare while no update stays 64 cycles, and the stay
bound of 28 cycles is asserted.

Request register
~~~~~~~~~~~~~~~~

The request register holds two entries in order. A request of kind 2 or 3
hands over, is not stored, and ``reserved_kind_error`` is high in the next
cycle. A fence keeps bits 19:0 of the request and an arrival keeps its group
(bits 19:12). The head entry is offered in every cycle in which it is full,
to the fence table (``fence_valid``) for a fence and to the barrier unit
(``arrive_valid``) for an arrival, and it leaves at the edge at which the
offer hands over. The entry behind it then becomes the head.
``req_ready`` is loaded at every edge with
``not core_in_reset and not (both entries full after this edge)``.

A request that hands over at edge n into an empty register is offered in
cycle n + 1. The fence table takes a fence at any edge at which it has a free
entry in that cycle. The barrier unit takes an arrival when its
``arrive_ready`` is high, which it is not while the release queue is full or
in a cycle in which a ``GROUP`` register access uses the group memories
(``group_valid`` high). A head that is not taken holds back the entry behind
it, whatever its kind.

Lane report
~~~~~~~~~~~

``lanes_oldest_stamp`` is the stamp of the oldest full slot and
``lanes_pending`` is high when any slot is full. Both are formed from the slot
registers of the same cycle, and ``fbt_reduce`` registers them (see
Reduction).

Bank queue
----------

Each of the eight queues is a circular buffer of eight entries with head and
tail pointers and a free count. At an edge a queue writes the admitted slots
at its tail, advances the tail by their number, and passes its head entry to
the bank whenever it holds one, advancing the head. The bank takes the head
at every edge at which the queue is not empty, so a queue never stalls. An
update admitted at edge n into an empty queue is taken by the bank at edge
n + 1.

Entries alternate between two write ports by the low bit of their position,
and each entry sits behind its own clock gate, which opens only at an edge at
which the entry is written. Entries have no reset.

Counter bank
------------

The bank keeps the four 16-bit counters of a source in one 64-bit SRAM word,
counter e in bits 16e + 15 to 16e. The table gives the stages for an update
that the bank takes at edge m.

=====  ================  =====================================================
Edge   Stage             Work
=====  ================  =====================================================
m      read              update taken from the queue head into the read stage,
                         SRAM read issued, forward select registered
m + 1  loop and result   counter selected, delta added, zero and overflow
                         found, merged word and zero bit registered, SRAM
                         written under the counter's mask
m + 2  flag              drained flag of the source and epoch loaded with the
                         zero bit
m + 3  cluster           cluster bits and the bank's oldest stamp registered
=====  ================  =====================================================

Read stage
~~~~~~~~~~

At edge m the read stage is loaded with the head's word, epoch, stamp and
delta. The delta is +1 for op 0, the amount (zero-extended) for op 1 and -1
for op 2. The SRAM read of the head's word is issued at the same edge, except
when the read stage of cycle m holds an update to the same word. That update
writes the word at edge m, so the read is dropped and the forward bit is set
instead. A word is therefore never read at the edge at which it is written.

Loop
~~~~

In cycle m + 1 the loop takes the result register (when the forward bit is
set) or the SRAM read data as the current word. It selects the counter of the
epoch, adds the delta in 16 bits, and forms the merged word with the new
count in place of the old. Zero is found from the two operands beside the
carry chain (``a + b = 0`` exactly when ``a ^ b = (a | b) << 1``, in 16
bits). Overflow is a carry into the sign, which is when the old count and the
delta share a sign and the sum has the other. At edge m + 1 the merged word,
the zero bit, word, epoch and stamp are registered in the result stage, the
SRAM is written with the merged word under a mask that covers only the
counter of the epoch, and ``overflow_error`` is loaded high when the update
overflowed. ``overflow_error`` is therefore high in cycle m + 2.

Back-to-back updates to one source, in any epochs, forward the merged word at
full rate, so a burst to one counter runs at one update a cycle.

Flags and cluster bits
~~~~~~~~~~~~~~~~~~~~~~

The bank holds 256 drained flags, one per source and epoch, which reset to
one. At edge m + 2 the flag of the result stage's source and epoch is loaded
with its zero bit. The flags sit in 16 groups of four sources, each behind a
clock gate that opens for a write to the group and during reset.

At every edge the bank registers 16 cluster bits, bit 4c + e being the AND of
the flags of epoch e of the 16 sources of its local cluster c (global cluster
4b + c for bank b). At the same edge it registers its oldest stamp: the stamp
of the result stage if that holds an update, else that of the read stage if
that holds one, else that of the queue head if the queue is not empty, else
``now``, all as they stand in the cycle that the edge samples. Updates of one
bank are in acceptance order along this path, so the update furthest down is
the oldest.

ECO revision
~~~~~~~~~~~~

In the ECO revision the flag of the result stage is loaded with ``flag_value``
in place of ``result_zero``. The bank gains one register, and its queue gains
three outputs that feed it.

===================  ============  ============================================================
Name                 Kind          Value
===================  ============  ============================================================
``enter_word``       queue output  word of the update that enters the tail entry at this edge
                                   (from ``first_data``), zero when none enters
``enter_epoch``      queue output  epoch of that update, zero when none enters
``enter_op``         queue output  op of that update, zero when none enters
``no_issue_next``    flop          with ``head_valid``, ``head_op != 0``, else
                                   ``!(enter_op == 0 && enter_word == read_word &&
                                   enter_epoch == read_epoch)``, loaded at every edge, no reset
``issue_follows``    gates         ``!no_issue_next && (read_valid ? read_forward &&
                                   read_epoch == result_epoch : head_valid)``
``flag_value``       gate          ``result_zero && !issue_follows``
===================  ============  ============================================================

For an update U taken at edge m, ``no_issue_next`` is loaded at edge m + 1,
while U is in the read stage, and U's flag at edge m + 2. The flag is held
clear when the next update that the bank takes after U is a write issue of
U's source and epoch. Within one bank the word is the source.

If the queue holds a head V in cycle m + 1, the bank takes V at m + 1, and the
register records only whether V's op is other than a write issue. V's word and
epoch are tested in cycle m + 2, when V is in the read stage and U in the
result stage. ``read_forward`` was loaded with ``head_collides`` at m + 1, so
it is set exactly when V's word equals U's, and ``read_epoch`` is compared
with ``result_epoch``.

If the queue is empty in cycle m + 1, the bank takes nothing at m + 1. The next
update is then the one that enters the tail entry at m + 1, which is the head
in cycle m + 2 and is taken at m + 2. It stands in neither stage at the flag
write, so its word, epoch and op are all compared with the read stage one edge
ahead, into the register.

At the flag write ``read_valid`` tells the two cases apart. With it high the
register was loaded from V. With it low the register was loaded from the
entering update, and ``head_valid`` is high in cycle m + 2 exactly when one
entered, so the zero fields of an edge at which nothing enters never hold a
flag. With both low no update follows, and the flag takes the zero bit.

``read_valid`` and ``read_forward`` are reset and are loaded with ``take`` and
``take && head_collides``, and ``head_valid`` is decoded from the queue's reset
``space`` register, so stale contents of ``no_issue_next`` or of the
read-stage data registers never hold a flag. ``no_issue_next`` therefore needs
no reset, and the flags stay known after reset in a four-state simulation.

The flag's load value reads ``head_valid`` and register outputs alone:
``result_zero`` and ``result_epoch`` of the result stage, ``read_valid``,
``read_forward`` and ``read_epoch`` of the read stage, and ``no_issue_next``.
They drive the data inputs of the bank's 256 flags, which ``result_zero``
drove before. No field of the queue head is compared at the flag write,
because the head's fields come through the queue's head select late in the
cycle. Its word ends at ``read_forward`` through ``head_collides``, its epoch
at ``read_epoch`` and its op at ``no_issue_next``, where the entering update's
fields from the admission select end as well. The zero detect ends at the
``result_zero`` register at edge m + 1, one edge before the flag is loaded, so
the new gates follow that register and not the zero detect. The SRAM-to-result
loop and its depth are unchanged, which answers finding V4 of the Design
review (section ECO review). The clock gates of the flag groups keep their
enables.

Without contention, an acknowledgment that hands over at edge n is taken at
n + 2, and a write issue that hands over at n + 1 is the queue head in cycle
n + 3 and is taken at n + 3, directly after it. ``no_issue_next`` is loaded
from the issue's op at n + 3. The issue's flag is loaded at n + 5 and ``cpl0``
is registered at n + 9. This is the first row of the table in Latencies, with
the issue as the last update. A write issue that hands over at n + 2 enters
the empty queue at n + 3 and is compared in full as the entering update. It
is the queue head in cycle n + 4, when the acknowledgment's flag is loaded
with ``read_valid`` low and ``head_valid`` high.

Reduction
---------

``fbt_reduce`` holds two register stages.

- At the edge at which the banks register their cluster bits, it registers
  the lane report: ``lanes_oldest_stamp`` if ``lanes_pending`` is high, else
  ``now``.
- At the next edge, the centre edge, it registers from these ten registers:

  - the window of every cluster c and epoch e, the AND of the cluster bits of
    epochs e and e - 1 (modulo 4),
  - the device window of epoch e, the AND over all clusters c of
    ``window[c][e] or not scope_mask[c]``, with the mask of the cycle that
    the edge samples,
  - the horizon, the oldest of the eight bank stamps and the lane stamp by
    age in that cycle.

An update that leaves the result stage at edge m + 2 is no longer in any
report registered at m + 3, and the cluster bits registered at m + 3 include
its flag. Every update accepted earlier than the horizon is therefore shown in
the windows registered beside it.

Fence table
-----------

The table holds ``FENCE_ENTRIES`` entries (56). Each entry keeps a valid bit,
bits 19:0 of the fence request (source, epoch, scope, tag), a stamp, an
eligible bit and a done bit.

Write
~~~~~

At an edge at which ``fence_valid`` is high and some entry is invalid in that
cycle, the head fence is written into the lowest invalid entry. An entry that
completes at that same edge is still valid and is not reused until the next
edge. The new entry's stamp is ``now - 1``, with ``now`` taken in the cycle
of the write, which is the stamp of an update that handed over one edge
earlier. Without a wait in the request register that is the fence's own
handover edge, so the stamp of every update that handed over at the same edge
as the fence, or earlier, is at least as old as the fence's. A fence that
waited for a free entry also counts the updates that handed over while it
waited.

The lowest invalid entry is kept as a one-hot pointer register, computed a
cycle ahead from the entries that stay valid, so the write does not wait for a
priority search. Only an entry released at the same edge is compared against
it at the write.

At the write, the source of the fence is compared with the source of every
entry that is valid in the cycle of the write, including one that completes at
that edge. On a match ``second_fence_error`` is high in the next cycle.

Compare
~~~~~~~

At every edge, for every entry that is valid and not done in the cycle that
the edge samples:

- ``passed`` is ``age(stamp) > age(horizon)``, with the horizon of that cycle,
- the entry becomes eligible when it was eligible or ``passed`` is true,
- the entry becomes done when it becomes or stays eligible and its window is
  set: the device window of its epoch for a device fence, else the window of
  cluster ``source[8:4]`` and its epoch.

A done entry stays done until it leaves. An entry written at edge w is first
compared at edge w + 1.

Completion select
~~~~~~~~~~~~~~~~~

Done entries leave in rounds. The register ``round`` holds one bit per entry
and is empty after reset. While it is empty the offered set is every entry
that is valid and done, and otherwise it is ``round`` alone. In every cycle
the table offers the lowest entry of the offered set to the completion lane
(``fence_valid`` of ``fbt_completion``, with the entry's bits 19:0 as data).
The entry leaves the table at the edge at which the completion lane takes
it, and ``cpl0_valid`` is high in the next cycle. At that edge ``round`` is
loaded with the offered set less the entry sent.

A send with no round open therefore makes every other entry done at that
moment a round, which leaves lowest entry first, one a cycle. Entries that
become done while the round is open wait for the next one, so a done entry
leaves after at most 2 × (``FENCE_ENTRIES`` - 1) = 110 other completions.
We do not always send the lowest done entry, because new fences written into
low entries while one fence a cycle arrives could then hold an older done
fence back without bound. Without contention the rounds change nothing, and
the table sends one completion a cycle.

The offered set is a 2:1 select between ``round`` and the valid done entries,
placed ahead of the two-level priority select, whose group select and
selects inside each group are found in parallel.

Latencies
---------

=======================================================  ======================
Event                                                    ``cpl0`` registered at
=======================================================  ======================
last update a drained fence waited for hands over at n   edge n + 8
fence hands over at n, counters drained, no other        edge n + 4
traffic
scope mask written at edge w, pending device fence       edge w + 3
held only by the removed clusters
=======================================================  ======================

For an update that hands over at edge n with no contention, the edges are:
n + 1 admitted to the bank queue, n + 2 taken into the read stage with the
SRAM read, n + 3 loop result and SRAM write, n + 4 flag, n + 5 cluster bits
and stamp reports, n + 6 centre, n + 7 compare (done), n + 8 completion lane.
A lone fence hands over at n, is written into the table at n + 1, the reports
registered at n + 1 carry ``now`` = its stamp + 1, the horizon registered at
n + 2 has passed its stamp, and it is done at n + 3.

Error pulses
------------

=================  ==================================================
Error set bit      High in the cycle after
=================  ==================================================
0, reserved op     the handover of an event with op 3
1, reserved kind   the handover of a request of kind 2 or 3
2, overflow        the loop edge (m + 1) of the overflowing update,
                   ORed over the banks
6, second fence    the table write of the fence
=================  ==================================================

Assertions
----------

The RTL asserts in simulation that no lane slot holds an update older than 28
cycles and that every flag write comes at most 28 edges after the update
handed over (``now - stamp`` of the result stage at most 28). The bound is
derived in the specification.
