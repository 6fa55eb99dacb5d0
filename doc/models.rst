Bochumo-FBT slice protocol models
=================================

The ordering rules of the slice are checked by two Murphi models before and
beside the RTL. The message model (``model/fbt_messages.m``) applies every
count update, fence and barrier arrival as one atomic step and checks the fence
rule against the writes that are really outstanding. The pipeline model
(``model/fbt_pipeline.m``) fires one rule per ``clk`` edge and holds every
register from the lane slots to the completion select, so it checks that the
pipeline shows a fence every update it must count before the fence compares.
Both are run by Rumur 2025.02.02 (Debian package ``rumur``) through
``make model``, which is not part of CI. The pipeline model also carries the
drained-flag rule of the ECO revision and a network that delivers a write issue
late, and the message model can take a third source for the wait between
cluster and device fences.

Message model
-------------

The model holds two sources in two clusters, up to two writes in flight, each
with an invalidation fan-out of 0 or 1, the counters of both sources in all
four epochs, a fence table of three entries, the scope mask, and one barrier
group of both sources. Every write is followed through its messages: the write
issue (+1), the fan-out (+N) and N + 1 acknowledgments (-1), which the network
may deliver in any order that the duties below allow. A fence for epoch *e*
reads the counters of epochs *e* and *e* - 1 of every source in its scope, and
completes in any step in which they are all zero, so the model covers every
pipeline timing. The constant ``CHECKED_EPOCHS`` = 3 brings back the earlier
check, which also read *e* - 2.

Each source has a ghost epoch that counts its fences without wrapping. A fence
must wait for every write of its scope that was issued (its +1 accepted)
before the fence and belongs to an epoch up to the fenced one. A completion
that misses such a write sets the ghost flag *early*.

The sources, the network and software must keep these duties:

- a source keeps at most one fence in flight,
- a source fences epoch *e* only once every other source of the fence's scope
  has opened epoch *e*, and only after its own write issues are accepted,
- the network delivers every acknowledgment of a write after that write's
  issue and after its fan-out,
- a source issues a device fence only while its own cluster is in the scope
  mask, and software clears the bit of a cluster only while no source of that
  cluster has a device fence in flight,
- software sets a scope mask bit only while no device fence is in flight.

Each duty has a constant that breaks it, and each break gives a
counterexample (see below), except the order of a source's own write issues
ahead of its fence, which the model always keeps.

Checked properties:

- *early* never becomes true, and in any case only once the second-fence error
  bit is set ("an early completion is flagged"),
- a fence waits only for its own epochs: once no write of its scope in an
  epoch up to the fenced one is left, its window reads drained ("fences wait
  only for their own epochs"),
- every counter equals the sum of the updates accepted for it, and no
  acknowledgment reaches a counter at zero while the network keeps its duty,
- a barrier release comes only after both arrivals, and no arrival comes
  before the release has reached both sources,
- the slice drains: a rule "sources stop" ends all new writes, fences, mask
  writes and arrivals, after which every step delivers a message or completes a
  fence, and the deadlock check reports any state with pending work and no
  step left.

The third property stands for freedom from a wait between fences. Two fences
can hold each other only while their sources keep writing, so no state is
stuck for good. The drain check cannot see such a wait, and neither can a
Rumur ``liveness`` property, which asks only that a completion stays reachable
from every state, because in the model any source may stop writing at any
step. A fence that waits for a write newer than its own epoch is the cause of
every such wait, so we check for that directly, in the first state in which it
occurs.

The property excuses a fence while a source of its scope has opened an epoch
more than two past the fenced one (``FAR_AHEAD_EXCUSED``). The skew duty binds
a cluster fence only to the fencing source's own cluster, so a cluster can run
ahead of a device fence of another cluster on its own cluster fences, and its
writes in *e* + 3 and later land in the slots that the fence reads. The
*messages_cluster_ahead* run drops the excuse and shows this wait. It is not a
wait between fences in the two-source model, because the cluster that runs
ahead depends on no other source, and the wait ends once it opens an epoch two
past *e*. With a third source it is a real wait cycle (see Open points). The
*messages_device_skew* run holds every fence of either scope to the skew
against every other source, mask or not (``DEVICE_SKEW``), and then the
property holds without the excuse.

Three sources
~~~~~~~~~~~~~

With ``SOURCES`` = 3 the third source joins the second cluster, so a cluster
fence covers two sources and the skew duty binds it to the other source of
its cluster. Source 0 stands for A of the wait under Open points, sources 1
and 2 for C and D. ``WAIT_CYCLE_CHECKED`` adds the property "fences never hold
each other in a cycle". A fence holds on source *y* when *y* is in its scope,
*y* has its own fence in flight, and the fence reads *y*'s open epoch. Such a
source cannot fence again, so it stays in its open epoch and may keep writing
there, and a cycle of these holds lasts for as long as every source in it
writes. The property does not ask for a write to be out at that moment, so it
fails in the first state from which the sources can keep a cycle going. Three
sources allow cycles of two and of three, and both are checked.

The three-source runs leave out the barrier (``BARRIER``) and the fan-out to
stay within five minutes. The scope mask is written as in the other runs.

Pipeline model
--------------

The pipeline model has two lanes, two sources in two banks (source *s* in bank
*s* and cluster *s*), two-entry lane and request skids, bank queues of two
entries, three fence entries, one ``cpl0`` credit with a registered credit
port, and 4-bit stamps. An update moves along these edges when nothing waits,
counted from its acceptance:

====  =========================================================================
Edge  Registered at that edge
====  =========================================================================
0     lane slot, stamp = ``now``
1     bank queue, admitted oldest stamp first from both slots of every lane
2     read stage and SRAM read, or the forward bit when the loop writes the
      same word at this edge
3     result stage (merged word and zero bit), SRAM write
4     drained flag
5     cluster bits, bank and lane horizon reports
6     centre bits, scope mask, device AND, horizon
7     fence compare: eligible and done
8     completion select, ``cpl0``
====  =========================================================================

The horizon is built as the microarchitecture describes it. At edge 5 each
bank registers the oldest stamp in its queue, read stage and result stage, and
the ingress the oldest stamp in the lane slots, or ``now`` when they are
empty. At edge 6 the centre keeps the oldest of these. An entry is stamped
``now`` - 1 when it is written into the table, becomes eligible when the age
of its stamp exceeds the age of the horizon, stays eligible, and is done when
it is eligible and its window is drained in the centre bits. Ages are
``(now - stamp) mod 16`` and the compare wraps as the 6-bit compare of the RTL
does.

Every update carries a ghost set of the fences that must count it: the fences
accepted at its own edge or later while it is still missing from the centre
bits. The ghost follows the update through the flag and cluster registers and
is renamed when a fence moves from the request skid into the table.

Checked properties:

- when an entry becomes done, no update that it must count is missing from the
  centre bits of that compare (design review R2),
- the update loop always starts from the current word, and no SRAM word is read
  at the edge at which it is written (R4),
- each flag equals the zero test of its counter once the result stage has
  written it, and no acknowledgment finds its counter at zero,
- at admission, no update is still waiting in a lane slot while a younger update
  to the same counter, or from the same lane to the same bank, enters the queue,
  and each bank holds its updates in acceptance order from the result stage back
  to the queue tail,
- every update writes its flag within 6 edges of its acceptance (the invariant
  is set at 7), which keeps every live age below half the stamp range,
- the slice drains: after "sources stop" the network acknowledges every write
  at once and returns every credit, and at most seven edges in a row pass
  without a completion, a table write, an eligible bit set, a flag write or an
  accepted update.

Bounds and reductions
~~~~~~~~~~~~~~~~~~~~~

Free traffic on two lanes gives far more states than five minutes allow, so
each run bounds the updates and the fences in the slice at once. Counters hold
0 or 1, updates name counter (0, 0), (0, 1) or (1, 0), and every fence is for
epoch 1, whose window covers both update epochs. The pipeline is checked in
three configurations:

- *pipeline*: three updates and one fence in flight, cluster fences of source 0
  and device fences, the credit loop and the drain check,
- *pipeline_full_table*: one update and five fences in flight, so that the
  table fills and a fence waits in the request skid, device fences only,
- *pipeline_hot_bank*: five updates and no fence, bank queues of one entry, no
  credit loop, to reach queues full and lanes backed up.

We hold stamps relative to ``now``, so that the stamp counter is zero in every
state and each held stamp steps back by one at an edge. This is a renaming of
states, it keeps the wrap of the compare, and it takes the 16 values of the
counter out of the state count.
Every register that holds nothing is undefined, and so are the stamp of an
eligible entry and all fields of a done entry. An edge fires as two rules, one
that moves every register and one that adds what the ports accepted, so the
pipeline is computed once for all 64 input choices.

ECO revision
------------

The ECO revision changes one rule (Bochumo-FBT slice specification, section
ECO revision). A drained flag is held clear when the next update that the bank
takes after the zeroing update is a write issue of the same word and epoch. At
the flag write that update is in the read stage, or, when the read stage is
empty, at the head of the bank queue, to be taken at that same edge.

Part of the test is made one edge ahead, while the zeroing update is in the
read stage, into the register ``no_issue_next`` (no reset). When the queue
holds a head, which the bank takes at that edge, the register records only the
head's op. When the queue is empty, the update entering its tail entry at that
edge is compared with the read stage on word, epoch and op, and its fields read
zero when none enters. The rest is tested at the flag write, where
``issue_follows`` is set when ``no_issue_next`` is clear and the term of the
table below holds, and the flag is loaded with ``result_zero`` and not
``issue_follows``.

.. list-table::
   :header-rows: 1

   * - Read stage at the flag write
     - ``no_issue_next`` loaded one edge ahead
     - Term tested at the flag write
   * - valid
     - ``head_op != 0``
     - ``read_forward && read_epoch == result_epoch``
   * - empty
     - ``!(enter_op == 0 && enter_word == read_word && enter_epoch == read_epoch)``
     - ``head_valid``

``read_forward`` is set exactly when the update taken after the zeroing one has
its word, so with the read stage full both the word and the epoch are tested
in the flag cycle. With the read stage empty, ``head_valid`` masks the zero
fields of an empty admission, which would otherwise match word 0 in epoch 0.
The reference model and the pipeline model build the rule in the same way.

Reference model and trace comparison
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``Slice(eco=True)`` in ``model/fbt_ref.py`` applies the rule as built. The
default is the base setting, which is unchanged. ``model/compare_trace.py
--eco`` replays a trace in the ECO setting.

With the rule as now built, ``make compare-eco`` and ``make compare-eco-1ghz``
each passed 12 of 12 runs, and ``make compare`` still passed 12 of 12 for the
base revision. With the ``read_epoch == result_epoch`` term left out of the
model, ``make compare-eco`` failed 5 of 12 runs (ordering, fabric_reset, both
random seeds and cases), each on a ``cpl0`` that the trace sends and the model
holds back.

``scripts/compare_revisions.py --eco`` builds the bench of the patched copy
that ``make eco-src`` lays out in ``build/eco/src`` (its ``rtl``, ``sim`` and
``tb``), runs every run that the copy's ``design.json`` lists, and compares
each trace with the ECO setting. ``--setting base`` compares the same traces
with the base setting, and ``--runs`` replaces the list. Without ``--eco`` the
script compares the base revision as before.

Late write issue in the pipeline model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ECO_RULE`` applies the rule as built. With one source per bank every update
of a bank has the same word, so ``read_forward`` is set whenever the read stage
follows the zeroing update, the word compare of the entering update always
matches, and an empty admission is taken as a write issue of epoch 0 to the
bank's own word. ``ECO_EPOCH_COMPARE`` = false leaves out both epoch compares,
the one at the flag write and the one on the entering update.
``ECO_QUEUE_HEAD`` = false leaves out the entering update, which brings back
the earlier rule that looked at the read stage only.
In a scratch copy with only the read stage's epoch term left out of the flag
write, the *pipeline_eco_late_issue* configuration failed "flags follow the
counters" after 15,813 states.

A flag held from the read stage reads undrained at a zero count for one edge,
while the result stage holds the issue of that counter. A flag held from the
queue head does the same while the issue is in the read stage and the result
stage is empty. "Flags follow the counters" allows exactly these two states:
in the second, only a clear flag at a zero count with a write issue of that
epoch in the read stage.

``LATE_ISSUE`` adds the network order that the revision is for. While an
earlier write of a counter is out (count 1), the network may hold back the
issue of a later write W and deliver an acknowledgment first, so the count
goes 1, 0, 1. Acknowledgments of one counter cannot be told apart, so the
model lets one be accepted while the counter is full, and the held issue
follows. A ghost record keeps one such issue while the network holds it.
Fences of its scope accepted meanwhile must count it. The issue is not in the
slice, so the horizon cannot make them wait for it, and only the drained flag
can. The check is R2 as before: a fence that completes while the issue is
held, or before it reaches the centre bits, fails "fence compared before its
updates reached the centre".

The ghost also records how the bank takes the issue. Once the bank has taken
the acknowledgment, it counts the edges at which the bank takes nothing (up to
two, which stands for two or more), and an edge at which it takes another
update sets *after other*. An issue taken at the very next edge, or after one
edge without a take, is in the tolerated order. ``LATE_GAPS`` limits the count
and ``LATE_AFTER_OTHER`` = false excludes the other update. Both act through a
Rumur ``assume`` that drops every state beyond the limit, so a run checks
exactly the orders it allows.

The message model applies each message in one step and has neither banks nor
cycles. It cannot tell the next update of a bank in the next cycle from one
after a gap or after another update, which is what the rule turns on, so the
late issue is modelled in the pipeline model only.

.. list-table::
   :header-rows: 1

   * - Run
     - Rule and orders
     - Shows
   * - pipeline_eco_late_issue
     - ECO rule, the issue at the next edge or after one edge without a take
     - Passes. Every fence that must count the late issue waits for it.
   * - pipeline_base_late_issue
     - base rule, the issue at the next edge
     - Fails. The flag is set at the transient zero and the fence completes
       with the issue held.
   * - pipeline_eco_late_after_other
     - ECO rule, another update may come between (E1)
     - Fails. The read stage holds the other update at the flag write.
   * - pipeline_eco_late_after_gap
     - ECO rule, any number of edges without a take may come between (E2)
     - Fails after two such edges. The read stage and the queue are empty at
       the flag write.
   * - pipeline_eco_read_stage_only
     - ECO rule on the read stage only, one edge without a take
     - Fails. The read stage is empty at the flag write, and the issue at the
       queue head is not seen.
   * - pipeline_eco_any_epoch
     - ECO rule without the epoch compare, no late issue (E5)
     - Fails "flags follow the counters". The last acknowledgment of epoch 0
       with the source's write of epoch 1 behind it leaves the flag of epoch 0
       clear at zero.

The late-issue runs have device fences only (``FENCE_KINDS`` = 1) and no
credit loop, which keeps the run in the tolerated order below five minutes.
The other bounds are those of *pipeline*.

Results
-------

Measured with one ``make model`` run of all 24 configurations on four threads
(``MODEL_THREADS``) of the 15-core build machine, made after the pipeline
model took the ECO rule as now built, with only the head's op in
``no_issue_next`` and the forward bit and epoch of the read stage tested at the
flag write. Other jobs kept the load average near 10. Times are the verifier's
own. The target passed, its list checks included, and every run ended as
expected. It took 25 minutes. The verifiers account for 19.5 of them, and
most of the rest went to generating and compiling the twelve pipeline
verifiers anew. The passing pipeline runs explored exactly the states
that they explored with the earlier build of the register and before the
register was added, because where the register is defined it follows from the
queue, read and result stages. The failing runs stopped at other counts, as
explained after the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Change from the model as written
     - States
     - Rules fired
     - Time (s)
   * - messages
     - none, expected to pass
     - 8,194,656
     - 43,886,500
     - 113
   * - messages_three_epochs
     - ``CHECKED_EPOCHS`` = 3
     - 48,096
     - 146,058
     - 0
   * - messages_cluster_ahead
     - ``FAR_AHEAD_EXCUSED`` = false
     - 31,035
     - 83,611
     - 0
   * - messages_device_skew
     - as above, ``DEVICE_SKEW`` = true, expected to pass
     - 2,494,464
     - 13,096,044
     - 34
   * - messages_two_fences
     - ``FENCES_PER_SOURCE`` = 2
     - 418,272
     - 1,217,001
     - 4
   * - messages_skew_two
     - ``SKEW`` = 2
     - 86,132
     - 275,576
     - 0
   * - messages_ack_overtakes
     - ``NETWORK_ORDERED`` = false
     - 4,905
     - 11,435
     - 0
   * - messages_ack_before_issue
     - as above, ``MAX_FANOUT`` = 0
     - 9,010
     - 26,318
     - 0
   * - messages_own_bit_cleared
     - ``OWN_BIT_KEPT`` = false
     - 42,440
     - 123,245
     - 1
   * - messages_mask_set_in_flight
     - ``MASK_SET_IN_FLIGHT`` = true
     - 82,686
     - 279,620
     - 1
   * - messages_three_sources
     - three sources, no barrier, no fan-out, cycle check
     - 262,032
     - 846,421
     - 4
   * - messages_three_sources_device_skew
     - as above, ``DEVICE_SKEW`` = true, ``FAR_AHEAD_EXCUSED`` = false, expected to pass
     - 2,395,936
     - 11,326,908
     - 60
   * - pipeline
     - none, expected to pass
     - 18,722,849
     - 35,168,804
     - 242
   * - pipeline_full_table
     - budgets 1 and 5, device fences only
     - 6,724,833
     - 11,974,218
     - 71
   * - pipeline_hot_bank
     - budgets 5 and 0, queue depth 1, no credit loop
     - 15,624,604
     - 29,107,764
     - 193
   * - pipeline_lane_heads_only
     - as hot bank, ``ADMIT_FROM_WHOLE_SKID`` = false
     - 955
     - 1,035
     - 0
   * - pipeline_no_ingress_horizon
     - ``INGRESS_IN_HORIZON`` = false
     - 1,197
     - 1,368
     - 0
   * - pipeline_forward_on_epoch
     - ``FORWARD_ON_WORD`` = false
     - 1,076
     - 1,381
     - 0
   * - pipeline_eco_late_issue
     - ECO rule, late issue at the next edge or after one edge without a take, device fences, no credit loop, expected to pass
     - 21,288,314
     - 40,463,607
     - 249
   * - pipeline_base_late_issue
     - base rule, late issue at the next edge, device fences, no credit loop
     - 4,899,299
     - 6,865,543
     - 33
   * - pipeline_eco_late_after_other
     - ECO rule, late issue, other update between
     - 8,099,750
     - 12,603,861
     - 70
   * - pipeline_eco_late_after_gap
     - ECO rule, late issue, any number of edges without a take between
     - 9,792,075
     - 15,205,596
     - 86
   * - pipeline_eco_read_stage_only
     - ``ECO_QUEUE_HEAD`` = false, late issue after one edge without a take
     - 1,282,297
     - 1,664,953
     - 9
   * - pipeline_eco_any_epoch
     - ECO rule, ``ECO_EPOCH_COMPARE`` = false
     - 7,211
     - 8,473
     - 0

The threads of a verifier race to the first error, so a failing run stops at a
different state count each time. The passing runs explore the same states on
every run, and only their times vary with the load. Two runs come closest to
the limit on four threads: *pipeline* at 242 s in the run above (between
202 s and 234 s in earlier runs of all configurations) and
*pipeline_eco_late_issue* at 249 s (between 222 s and 244 s). The latter grew
from 18,317,900 to 21,288,314 states when the issue after an edge without a
take joined the tolerated order. The make target fails a run that finds an error
where none is expected, that ends on any other property than the expected one,
or that has no result within 300 s. The messages_two_fences
run must also show the second-fence error bit set in its trace.

Decisions
---------

The models fixed these points:

- The SRAM is written at edge 3 straight from the loop, so one forward from the
  result stage suffices. The read is suppressed and the forward bit set when the
  queue head has the word of the update in the read stage, compared on the
  word, not on source and epoch.
- A bank queue admits from both slots of every lane, oldest stamp first and in
  lane order between equal stamps. Admitting lane heads only breaks the order
  on one counter (counterexample below).
- An empty stage reports ``now``. The bank report needs no flag stage, because
  the cluster bits registered at the same edge already hold the flag written
  one edge earlier. The lane report is registered at the same edge as the bank
  reports.
- ``passed`` is strict: an update with the same stamp as the fence may still be
  missing.
- A fence is stamped ``now`` - 1 at the table write rather than at acceptance.
  That is the acceptance stamp when it did not wait, and a younger, safe stamp
  when it waited for a free entry, which keeps a long wait from wrapping it.
- Done is sticky, and the eligible bit is kept, because a pending entry's stamp
  wraps after 64 cycles.
- A lone fence completes 4 edges after acceptance, so the latency rule is
  ``cpl0`` at the later of 8 edges after the last update it waited for and 4
  edges after the fence.
- The duties of the network and of software on the scope mask listed under the
  message model.
- A fence reads epochs *e* and *e* - 1 only, and a source fences *e* only once
  every other source of the scope has opened *e*. With *e* - 2 in the check, a
  source one epoch ahead writes into a slot that the fence reads, and two
  fences can then wait on each other (*messages_three_epochs*). With a skew of
  two, a fence misses a write of *e* - 2 (*messages_skew_two*).

Counterexamples
---------------

Every counterexample is kept as a run of ``make model`` and as a test in
``tests/cases``, which the testbench replays (see Test files). The ECO runs'
tests are replayed by the ECO revision's bench. The three-source wait has no
test of its own, because *model_cluster_ahead.txt* already shows its first
link on the bench.

.. list-table::
   :header-rows: 1

   * - Run
     - Failing case
     - Outcome
     - Test
   * - messages_three_epochs
     - Source A fences epoch 0 by device scope and opens 1. Source C, which
       opened 1 earlier, fences 1 and writes in epoch 2, whose slot the
       earlier check reads as *e* - 2 of A's fence.
     - A's fence waits for C's newer write. When C's fence of epoch 1 is a
       device fence, it waits in turn for A's writes in epoch 1, and neither
       completes while both sources keep writing. The test runs the device
       form, in which the fence completes once A's own write is acknowledged.
     - ``model_three_epoch_wait.txt``
   * - messages_cluster_ahead
     - Source A fences epoch 0 by device scope with its own write out. Source
       C fences epochs 0 to 2 in its own cluster and writes in epoch 3.
     - A's fence waits for C's write of epoch 3 after its own write drained.
       Delay only in the two-source model (see Open points).
     - ``model_cluster_ahead.txt``
   * - messages_two_fences
     - One source keeps two fences in flight while its write of epoch 0 is
       out. The other source fences epochs 0 and 1 in its cluster and then a
       device fence of epoch 2, whose window (2, 1) misses epoch 0.
     - Completes early, with error bit 6 set (R3).
     - ``model_two_fences.txt``
   * - messages_skew_two
     - A source fences epoch 2 while the other has opened only epoch 1 and has
       a write of epoch 0 out.
     - Completes early, no error bit. The skew duty is needed as written.
     - ``model_skew_two.txt``
   * - messages_ack_overtakes
     - An acknowledgment is accepted after the write issue but before the
       fan-out of the same write.
     - The count passes through zero and a fence completes with the
       invalidation out. The fan-out must precede every acknowledgment.
     - ``model_ack_overtakes.txt``
   * - messages_ack_before_issue
     - An acknowledgment overtakes its own write issue while another write of
       the same source and epoch is out.
     - A device fence of another source completes early.
     - ``model_ack_before_issue.txt``
   * - messages_own_bit_cleared
     - A source's cluster leaves the mask while its device fence waits for its
       own write. Its device fences then skip its own cluster, and its cluster
       fence of epoch 2 misses its write of epoch 0.
     - Completes early. A source fences by device scope only while its own bit
       is set.
     - ``model_own_bit_cleared.txt``
   * - messages_mask_set_in_flight
     - A cluster rejoins the mask while a device fence is in flight, after the
       fencing source ran two epochs ahead of it.
     - Completes early. Mask bits are set only while no device fence is in
       flight.
     - ``model_mask_set_in_flight.txt``
   * - pipeline_no_ingress_horizon
     - Two writes and a device fence accepted at one edge, horizon taken from
       the banks only.
     - The fence is done before the writes reach the centre bits (R2).
     - ``model_write_and_fence.txt``
   * - pipeline_forward_on_epoch
     - Two epochs of one word at back-to-back edges, forward compared on
       source and epoch.
     - The second update reads the word at the edge at which it is written
       (R4).
     - ``model_forward_on_epoch.txt``
   * - pipeline_lane_heads_only
     - A lane head waits for a full bank queue, a write to counter C sits in
       its second slot, and another lane takes the acknowledgment of an older
       write to C at the same edge.
     - The acknowledgment enters its queue first and the count of C passes
       through zero, against acceptance order.
     - ``model_lane_heads_only.txt``
   * - messages_three_sources
     - The five steps under Open points, with sources 0, 1 and 2 for A, C and
       D. No write needs to be out for the cycle to form.
     - A's device fence holds on C, C's cluster fence on D and D's device
       fence on A, and none completes while the three keep writing.
     - none
   * - pipeline_base_late_issue
     - Source 1 has a write out. An acknowledgment and a device fence are
       accepted at one edge, and the held issue follows at the next edge,
       the tolerated order.
     - The base rule sets the flag at the transient zero, and the fence
       completes before the issue reaches the centre bits.
     - ``eco_model_late_issue.txt``
   * - pipeline_eco_late_after_other
     - As above on counter (0, 1), with the source's write issue of epoch 0
       taken by the bank between the acknowledgment and the late issue.
     - Completes early under the ECO rule (E1).
     - ``eco_model_late_after_other.txt``
   * - pipeline_eco_late_after_gap
     - Source 1 has a write out and its acknowledgment of a later write is
       accepted. The bank takes nothing at the two following edges, and a
       device fence is accepted with the issue still held.
     - The flag is set at the zero, and the fence completes with the issue
       held (E2, two cycles).
     - ``eco_model_late_after_two_gaps.txt``
   * - pipeline_eco_read_stage_only
     - As pipeline_base_late_issue, with the late issue accepted one edge
       later.
     - Completes early under the read-stage rule. The ECO revision holds the
       flag from the queue head and passes the test.
     - ``eco_model_late_after_gap.txt``
   * - pipeline_eco_any_epoch
     - The last acknowledgment of counter (0, 0), with the source's write
       issue of epoch 1 taken at the next edge.
     - Without the epoch compare the flag of epoch 0 stays clear at zero, and
       a fence for epoch 0 or 1 waits until the next update of that counter
       (E5).
     - ``eco_model_epoch_change.txt``

Test files
~~~~~~~~~~

Each line of a test file is one step at a ``clk`` cycle counted from the first
cycle in which the slice takes events after reset. Lines starting with ``#``
are comments.

=============================================================  ===============================================
Line                                                           Meaning
=============================================================  ===============================================
``C evtL source=S epoch=E op=write|fanout|ack [amount=N]``     offer the event on lane L from cycle C, held
                                                               until accepted, in file order per lane
``C..D evtL ...``                                              one such event offered in every cycle C to D
``C evtL ... with=evtK``                                       offer it in the cycle in which lane K accepts
                                                               its event of the same cycle C
``C req fence source=S epoch=E scope=cluster|device tag=T``    offer the fence from cycle C
``C ahb write SCOPE_MASK=X``                                   start the AHB write at the first ``hclk`` edge
                                                               after cycle C
``C expect cpl0 tag=T``                                        a ``cpl0`` message with tag T was sent in
                                                               cycle C or earlier
``C expect no cpl0 tag=T``                                     no such message up to and including cycle C
``C expect error bit=B set|clear``                             ``ERROR`` bit B read after cycle C
=============================================================  ===============================================

The sources are 0 (cluster 0, bank 0) and 64 (cluster 4, bank 1), as the
models' two sources. The cycles of the expectations allow the 9-cycle bound
after the last event that a fence waits for.

The testbench run ``+test=cases`` replays every file, each from its own
``rst_n`` pulse, and ``+test=cases +case=PATH`` replays one. Cycle 0 is the
cycle that ends at the first edge at which ``evtN_ready`` is high after the
sweep, so an event of cycle C is accepted at the end of cycle C at the
earliest. The bench's own scoreboard checks every completion against the
fence rule as well. A run fails on any expectation that is missed, and
also on a file that cannot be read, a line outside the format above, a file
without an expectation, a ``with`` event that never meets its partner at one
edge, and an AHB access not answered with OKAY. The bench names its files in a
list, and ``make model`` fails when a ``model_*.txt`` file is missing from it.

Every expectation held in the last replay. A completion that waited for a late
acknowledgment came 9 cycles after the cycle of that acknowledgment, except
for the fence of epoch 1 in ``model_three_epoch_wait.txt`` and the second of
two fences done together in ``model_two_fences.txt``, which came 10 cycles
after it, in the cycle of their expectation. Changing one expectation makes
the run fail, for example ``32 expect error bit=6 set`` in
``model_skew_two.txt`` ("ERROR bit 6 reads 0") or ``33 expect no cpl0
tag=12`` in ``model_two_fences.txt`` ("cpl0 with tag 12 in cycle 28, expected
none by cycle 33"). The replay also fails on two faults put into a scratch copy
of ``fbt_reduce``. With the lane report left out of the horizon it fails in
``model_write_and_fence.txt``, where the fence completes in cycle 5, and with
the window widened back to *e* - 2 it fails in the five files in which a fence
must complete while its slot of *e* - 2 is not zero.

Four files were cut down when the fence compare was narrowed to *e* and
*e* - 1. They show the same broken duty one epoch earlier, and each says so in
its comment lines.

ECO test files
~~~~~~~~~~~~~~

The ECO revision's test files are named ``eco_model_*.txt`` and have the same
format. Its bench replays them from a list in its patch, and ``make model``
fails while that list misses one of them. Five files come from the
counterexamples above. Three more give the specified outcome of cases that
the pipeline model leaves out: the acknowledgment ahead of its own issue (E3),
a new write right after the zero (E4), and a fan-out of one behind the zero
(E5). They use source 64 in bank 1 for the counter and a device fence of
source 0.

We replayed each file with ``+test=cases +case=PATH`` on a bench built from
the patched copy and on the base revision's bench. The cycle is that of the
``cpl0`` of tag 1.

.. list-table::
   :header-rows: 1

   * - File
     - Case
     - ECO revision
     - Base revision
   * - ``eco_model_late_issue.txt``
     - tolerated late issue
     - cycle 49, passes
     - cycle 29, fails ("expected none by cycle 39")
   * - ``eco_model_new_write.txt``
     - E4
     - cycle 49, passes
     - cycle 29, fails ("expected none by cycle 39")
   * - ``eco_model_late_after_other.txt``
     - E1
     - cycle 30, passes
     - cycle 30, passes
   * - ``eco_model_late_after_gap.txt``
     - issue after one gap cycle
     - cycle 49, passes
     - cycle 29, fails ("expected none by cycle 39")
   * - ``eco_model_late_after_two_gaps.txt``
     - E2, two gap cycles
     - cycle 29, passes
     - cycle 29, passes
   * - ``eco_model_ack_first.txt``
     - E3
     - cycle 30, passes
     - cycle 30, passes
   * - ``eco_model_epoch_change.txt``
     - E5, epoch
     - cycle 29, passes
     - cycle 29, passes
   * - ``eco_model_fanout_one.txt``
     - E5, fan-out
     - cycle 29, passes
     - cycle 29, passes

In these files a completion after a last acknowledgment comes 9 cycles after
the cycle of that acknowledgment, as in the base files. In
``eco_model_ack_first.txt`` it comes in cycle 30, 9 cycles after the issue and
10 after the acknowledgment, which is the one extra cycle that the
specification gives for this order.

Under the earlier read-stage rule every file also replayed through the ECO
trace comparison without a mismatch against the ECO setting, and two faults in
a scratch copy of the ECO bank made one file fail each: without the epoch
compare ``eco_model_epoch_change.txt`` failed ("no cpl0 with tag 1 by cycle
30"), and with a fan-out of one taken for a write issue
``eco_model_fanout_one.txt`` failed in the same way. The read-stage rule
itself fails ``eco_model_late_after_gap.txt``, with ``cpl0`` by cycle 29. The
two faults have not been repeated with the queue-head term. With the rule as
now built, the cases run of ``make compare-eco`` replayed every file through
the trace comparison without a mismatch.

What the models leave out
-------------------------

- Sizes: two sources, two lanes, two banks, queues of one or two entries, three
  fence entries and 4-bit stamps, against 512 sources, four lanes, eight banks,
  eight-entry queues, 56 entries and 6-bit stamps. A stay of at most 6 edges in
  the model stands for the 28 cycles of the specification.
- Traffic is bounded in every run, and no run has more than three updates
  together with a fence, or more than one update together with a full table.
- One source per bank, so the forward compare always matches and a forward
  between two words of one bank is not exercised. One cluster per bank, so the
  cluster AND is a copy of the flags.
- Counters hold 0 or 1 and deltas are +1 and -1 in the pipeline model, so
  overflow and the fan-out amount are not exercised there.
- Fences of one epoch only in the pipeline model, and the scope mask is
  constant there. The epoch window and the mask are checked in the message
  model. The pipeline model reads epochs 1 and 0 for a fence of epoch 1, as
  the RTL does, and with updates in epochs 0 and 1 only, dropping the third
  slot changed no state (the same 18,722,849 states as with three).
- In the two-source runs each source forms its own cluster, so a cluster
  fence involves one source. The three-source runs have two sources in one
  cluster but no barrier, no fan-out and at most two writes in flight, and
  their cycle property asks only that the sources can keep a cycle going,
  not that writes are out. Cycles through a second fence of one source are
  not covered, because each source keeps one fence in flight.
- Freedom from waits between fences is checked through its cause, a fence held
  by a write newer than its epoch, and the excuse for a source more than two
  epochs ahead leaves that case to the argument under Open points. No run
  forces sources to keep writing or fences to complete, so no run checks
  liveness as such.
- The post-reset sweep, resets, reserved ops and kinds, the barrier pipeline,
  the ``cpl1`` lane and the AHB crossing are not modelled.
- The ghost epochs of the two sources stay within seven of each other, which
  is more than the four that the 2-bit epochs can tell apart.
- The message model completes fences at any time, so it says nothing about
  latency. The second-fence error bit is modelled, the other error bits are
  not.
- The ECO rule and the late issue are in the pipeline model only, with device
  fences, no credit loop and one held issue at a time. Counters of 0 and 1
  mean that the late issue always comes with an earlier write out, so the
  acknowledgment ahead of its own issue at a count of 0 (E3) and the fan-out
  of one (E5) are covered by the test files only. With one source per bank,
  the update that comes between in *after other* is the same source's other
  epoch, not another source of the bank as in the test file.
- The ECO runs check the rule with its queue-head term, but with one source
  per bank ``read_forward`` and the entering update's word compare always
  match. The late issue after one edge without a take is checked, and the one
  after two or more only as a failing run.

Open points
-----------

The skew duty bounds the open epochs of one scope, but cluster fences let
different clusters drift apart, so a cluster can be three or more epochs ahead
of a device fence. Its new writes then land in the slots that the fence reads.
With three sources this closes into a wait cycle that lasts while they keep
writing. Sources C and D are in one cluster and A in another, and all start in
epoch 0.

1. A writes W in epoch 0, fences 0 by device scope and opens 1. A keeps
   writing in epoch 1.
2. C and D fence 0 by cluster scope and open 1.
3. D fences 1 by device scope (A and C have opened 1) and opens 2. D keeps
   writing in epoch 2. Its fence waits for A's writes in epoch 1.
4. C fences 1 and then 2 by cluster scope (D has opened 2) and opens 3. Its
   fence of epoch 2 waits for D's writes in epoch 2. C keeps writing in
   epoch 3.
5. W is acknowledged. A's fence now waits only for C's writes in epoch 3,
   whose slot is that of epoch -1.

None of the three sources may fence again, and no fence completes while they
keep writing. Every step keeps the duty as written. The *messages_device_skew*
run shows that the property holds once every fence, of either scope, waits
until every other source has opened its epoch, whatever the scope mask. The
specification takes that rule for every system that issues device fences,
which takes the independence of cluster fences away.

The *messages_three_sources* run finds this cycle in the steps above (see
Counterexamples). The *messages_three_sources_device_skew* run holds every
fence to the skew against every other source and then finds no cycle among
three sources, within the bounds given under What the models leave out.
