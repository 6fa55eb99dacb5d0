Bochumo-FBT slice specification
===============================

The slice ``fbt_slice`` tracks write completion for the 512 cores of the
accelerator. The chip carries eight slices, one per coherent home. Count
updates arrive on four event lanes and are steered by source to eight counter
banks. Each bank keeps one signed 16-bit counter per source and epoch in an
SRAM and sets a drained flag whenever an update leaves a counter at zero. The
2,048 flags are reduced per cluster of 16 sources and across the device, and
the fence table completes fences from the reduced bits. A barrier unit counts
arrivals for 256 groups. Completions and releases leave on two credit lanes.
The block is one flat level in ASAP7 with a 900 MHz core clock.

The ports, registers and their behaviour are given in the Bochumo-FBT slice
interface, which is the reference wherever this note and it seem to differ.

Units
-----

=====================  ===================================================
Module                 Function
=====================  ===================================================
``fbt_ingress``        Lane and request registers at the west edge, two
                       slots per lane and two request entries, so every
                       ``ready`` comes from a flop. Acceptance stamp,
                       admission to the bank queues.
``fbt_bank_queue`` ×8  Eight entries. Takes up to four updates a cycle in
                       stamp order and gives one a cycle to its bank.
``fbt_bank`` ×8        SRAM read, update loop, SRAM write, 256 drained
                       flags, cluster AND for its four clusters, oldest
                       stamp report.
``fbt_reduce``         Scope mask, device AND, the horizon.
``fbt_fence_table``    ``FENCE_ENTRIES`` entries, eligibility, compare,
                       completion select, second-fence check.
``fbt_barrier``        Read-modify-write on two 128x64 SRAMs (SRAM
                       ``group[7]``, word ``group[6:0]``), release queue.
``fbt_completion``     The two credit lanes.
``fbt_ahb``            AHB-Lite slave, status register.
``fbt_cdc``            Request and acknowledge crossing between ``hclk``
                       and ``clk``.
``fbt_regs``           Scope mask, group size writes, error bits.
=====================  ===================================================

SRAMs, clock gates and synchronizers are only reached through the wrappers
``fbt_bank_ram`` (fakeregfile_64x64), ``fbt_group_ram`` (fakeregfile_128x64),
``fbt_clock_gate``, ``fbt_sync`` and ``fbt_reset_sync``.

A source belongs to bank ``source[8:6]``, word ``source[5:0]`` and cluster
``source[8:4]``. Every cluster therefore lies inside one bank, and the cluster
AND is local to that bank. Counter *e* of a source is bits 16\ *e*\ +15 to
16\ *e* of its word and is written under the SRAM bit mask.

Update path
-----------

An accepted update waits in a lane slot with its stamp, a 6-bit count of core
cycles taken at acceptance. The two slots of a lane leave independently, so an
update bound for a free bank never waits behind one bound for a busy bank.
A bank queue takes an update only when no older update for the same bank is
waiting in any lane slot, and within its free space. Older means an older
stamp, and between equal stamps the lower lane. Updates to one bank, and
therefore to one counter, are applied in acceptance order.

The bank takes one update a cycle from its queue and reads the word of its
source. In the next cycle the bank forwards any word that has been updated
but cannot yet be read back from the SRAM, selects the counter of the epoch,
adds the signed delta and registers the whole merged 64-bit word together with
a zero bit. The SRAM is written at the same edge. Forwarding matches on the
word, not on the counter, because back-to-back updates to two epochs of one
source share a word. The forward selects are computed one stage earlier from
registered addresses. Zero is detected from the two operands beside the carry
chain (a sum is zero exactly when the XOR of the operands equals their OR
shifted left by one), so only the word mux, the epoch select, the adder and
the write setup are in the loop.

A word is never read at the edge at which it is written. The bank suppresses
that read and takes the word from the result stage instead. The project's
SRAM model returns unknown data on a same-word collision, so any reliance on
it shows up in simulation. The barrier unit forwards the same way between a
size write and an arrival to one group.

Horizon and fence table
-----------------------

Each bank reports the stamp of its oldest update whose flag is not yet in its
cluster bits. The ingress reports the oldest stamp in its lane slots. All nine
reports are registered with the cluster bits, so every accepted update is
counted in exactly one of them until its cluster bit is registered. The
reduction keeps the oldest of the nine (the current stamp stands in for an
empty report) and passes this horizon to the fence table beside the device
bits of the same stage.

A fence takes its stamp when it is written into the table, as the stamp of the
cycle before. Without a wait in the request register that is its acceptance
cycle. A fence that waited behind a full table also counts the updates
accepted while it waited. That can only delay it, and it keeps every compared
stamp young (see Stay bound and stamps). An entry becomes eligible at the first
compare at which the horizon is strictly younger than its stamp, and stays
eligible. An eligible entry completes once the counters of its epoch and the
one before it are drained for every source in its scope.

The request port stalls only on its head request: a fence while the table is
full, an arrival while the release queue is full, and an arrival for one
cycle while a ``GROUP`` register access uses the barrier unit. A second fence
from a source that still has one in the table is taken like any other and
sets error bit 6. The check is made when the fence is written into the table,
against every entry valid in that cycle, one that leaves at that edge
included.

Clocks, resets and modes
------------------------

=========  ========  ==========================  ==================================
Mode       ``clk``   ``hclk``                    Held
=========  ========  ==========================  ==================================
``func``   1.111 ns  2.222 ns, asynchronous      ``scan_en`` 0, ``test_mode`` 0
``func``   1.000 ns  2.222 ns, asynchronous      as above, the 1.0 GHz grade (Speed grade)
``shift``  10 ns     10 ns                       scan enable 1 at the scan flops, ``test_mode`` 1
=========  ========  ==========================  ==================================

- Every register resets synchronously from the synchronized reset of its own
  domain. The reset synchronizers are the only flops with an asynchronous
  reset, because ASAP7 has no scan flop with one.
- ``rst_n`` resets the core domain. The core then counts as in reset until
  both SRAM sweeps have ended, and that one signal holds ``evtN_ready`` and
  ``req_ready`` low, answers core register accesses with ERROR and is the core
  in reset bit seen from the fabric. Tying all three to one signal closes the
  case where a group size written just after reset is cleared by the sweep.
- ``hresetn`` resets the AHB slave and the fabric half of the crossing. Scope
  mask, group sizes and error bits live in the core domain and survive it.
  ``hresetn`` is asserted asynchronously and released synchronously to
  ``hclk``, as AHB-Lite requires. The slave's synchronized reset stays
  asserted for two ``hclk`` edges after ``hresetn`` rises, while a master may
  start a transfer in the first cycle after the release. The slave tells
  these two release edges from its reset edges by the level of ``hresetn``
  itself, which it samples only in its reset branch. There it registers an
  address phase, or keeps one pending, only when ``hresetn`` is high, and
  serves it once the synchronized reset ends. At every edge with ``hresetn``
  low the slave is idle whatever it held before, power-up included.
- The crossing is one four-phase request and acknowledge handshake. Address,
  write flag, write data and read data have no reset and are held while the
  request is up, so a reset of either side clears only its own request or
  acknowledge. After its reset the fabric raises a request only while the
  synchronized acknowledge is low, and the core acts only on a request that it
  has seen rise since its own reset. Crossing paths are bounded by
  ``set_max_delay`` below one core period.
- Every AHB output comes from a flop, the ERROR response included, because a
  combinational input-to-output path cannot meet the AHB budgets (see Port
  budgets).

Floorplan
---------

The outline is a 1.5:1 rectangle set by the slice row. It was fixed at RTL
freeze at 172.53 by 115.02 um of die (19,844.4 um²), a core of 168.21 by
110.70 um inside margins of 2.16 um, which the first synthesis filled to 46.9%
(see Area). The data flows west to east.

::

                      north: AHB-Lite, 96 pins
     +--------+--------+----+--------+--------+---------+
     | bank 0 | bank 1 |AHB | bank 2 | bank 3 | group 0 |
     |                                                  |
   W |  lanes --> queues   reduction spine --> fence    | E
     |                                        table,    |
     |  evt, req                              cpl       | cpl
     |                                                  |
     | bank 4 | bank 5 |    | bank 6 | bank 7 | group 1 |
     +--------+--------+----+--------+--------+---------+
                      south: scan, 34 pins

- Banks 0 to 3 sit along the north edge and banks 4 to 7 along the south
  edge, at a pitch of about 32 um. Each SRAM is flush with the edge and its
  bank logic sits beside the SRAM's pin edge. The two barrier SRAMs close each
  row at the east end.
- The SRAMs keep N or FN orientation, because their M4 supply rails must
  cross the M5 straps.
- The middle band carries the lane bus from the west edge to the bank queues
  and the reduction spine from the banks to the fence table, which sits east
  of centre beside the completion lanes.
- The AHB slave sits at the north edge centre between bank tiles, and the scan
  pins at the south edge centre.
- Power uses M1 and M2 rails, M5 and M6 straps (M5 over the SRAMs joins their
  M4 pins), M7 straps, and M8 and M9 as the chip grid, with the supply pins on
  M9. Signals route on M2 to M7.
- ``clk`` enters at the west edge centre and is built as one balanced tree.
  The port registers at both edges and the SRAM clock pins arrive within 5%
  of the period (56 ps) of the mean arrival. ``hclk`` enters at the north edge
  and has its own tree, with a bar of 111 ps at its port registers.

Latency
-------

The bound is 9 core cycles from the edge at which the last acknowledgment is
accepted to the edge at which the completion is registered, without
contention.

====  ===================================================  ============
Edge  Step                                                 Place
====  ===================================================  ============
0     acknowledgment accepted into a lane slot             west edge
1     bank queue written                                   bank
2     SRAM read issued                                     bank
3     update loop, result registered, SRAM written         bank
4     drained flag written                                 bank
5     cluster AND of 16 sources and stamp reports          bank
      registered
6     transport to the centre, scope mask, device AND,     centre
      horizon
7     fence compare, entry done                            fence table
8     completion select, ``cpl0`` registered               east edge
====  ===================================================  ============

Eight edges against nine leaves one cycle spare. Edge 6 exists because the
banks are spread along the outline. The spare cycle is kept for the fence
compare and is used only if placed timing demands it. A fence accepted after
its last update completes on the same count, because the horizon has passed
the stamp of its acceptance cycle by edge 5.

Stay bound and stamps
---------------------

We bound the stay of an update from acceptance to its flag write under the
worst contention. At the edge at which an update U is accepted, at most seven
older updates are in the lane slots: one in the other slot of its own lane and
two in each of the other three lanes. At every later edge the oldest update in
the slots is admitted. Nothing older waits for its bank, and its bank queue has
a free entry, because the queue passes one entry a cycle to its bank whenever
it holds one. U is therefore admitted at edge 8 at the latest. It then has at
most seven entries ahead of it in a queue of eight.

=============================================  ======
Term                                           Cycles
=============================================  ======
lane slot to bank queue, no wait               1
admission wait, seven older updates            7
queue wait, seven entries ahead                7
queue to SRAM read                             1
update loop                                    1
flag write                                     1
total, acceptance to flag write                18
=============================================  ======

Stamps are compared modulo 64, which is exact while every pair of compared
stamps is less than 32 cycles apart. The admission compares stamps of updates
still in the lane slots, which are at most 8 cycles apart. An update stays in
the horizon until its cluster bit is registered, and the horizon reaches the
fence compare two edges later, so a stamp is in use for at most 18 + 3 = 21
cycles. A fence entry is stamped when it is written and becomes eligible
within those 21 cycles, after which its stamp is no longer compared.

The simulation asserts a stay of at most 28 cycles, as stated in the
Bochumo-FBT slice interface (section Counters). That is the longest stay for
which 28 + 3 = 31 remains below 32, and it leaves 10 cycles above the derived
bound.

Epoch window
------------

A fence for epoch *e* checks the counters of epochs *e* and *e*\ -1. The
counter slot of *e*\ +1 is not checked because the fence opens that epoch, and
the slot of *e*\ +2 (which is also *e*\ -2 modulo 4) is not checked because a
source one epoch ahead of the fencing source may already write there.

Let K be how far the fenced epoch *e* leads the open epoch of the slowest
source in the scope when the fence is accepted, and L the fences that a source
may have in flight. A source with open epoch *e*\ -K and L fences in flight
can still have writes outstanding in epoch *e*\ -K-L, because only its fences
before those have completed. The check therefore holds exactly when K + L ≤ 1.

===  ===  ==============================  ============
K    L    Oldest undrained epoch          Result
===  ===  ==============================  ============
0    1    *e*\ -1                           safe, the sources' duty
1    1    *e*\ -2                           missed
0    2    *e*\ -2                           missed
===  ===  ==============================  ============

On the newer side, no source of the device can be more than one epoch ahead
of the fencing source while the fence is in flight, because it needs the
fencing source to open *e*\ +1 before it may fence *e*\ +1. Its writes
therefore land in the slots of *e*\ +1 and *e*\ +2, which the check does not
read. This holds only if the duty below binds cluster fences to every source
of the device. With cluster fences bound to their own cluster alone, a cluster
can run three epochs ahead of a device fence of another cluster, and its new
writes in *e*\ +3 land in the slot of *e*\ -1. Three sources can then hold
each other's fences for as long as they keep writing, a case found by the
message model.

An earlier form of the check also read the slot of *e*\ -2, which with one
fence in flight per source holds only the writes of a source that is already
in *e*\ +2. That form can keep two fences waiting on each other indefinitely.
Source A fences *e* with one slow write outstanding and opens *e*\ +1. Source
C, already in *e*\ +1, fences *e*\ +1 and opens *e*\ +2. Once A's slow write
is acknowledged, the fence for *e* still waits on C's writes in *e*\ +2, and
C's fence for *e*\ +1 waits on A's writes in *e*\ +1. A cannot fence *e*\ +1
while its fence for *e* is in flight, so neither completes while both sources
keep writing. Dropping *e*\ -2 from the check removes that wait.

As an example of a broken duty, source B writes W in epoch 0 and fences 0, which
opens epoch 1. Source A, one epoch ahead, fences 1 and then 2. For the fence
for 2, K = 2 - 1 = 1 and L = 1, so K + L = 2. It checks slots 2 and 1, finds
them zero and completes while W is still outstanding in slot 0.

The sources' duty is therefore one fence in flight per source, and a fence for
epoch *e*, of either scope, only once every other source of the device has
opened epoch *e*, so the open epochs of the device never differ by more than
one. A system that issues no device fences needs this only within each
cluster. The block cannot see
a source's open epoch, so it checks only the limit on fences in flight. A
second fence from a source with one still in the table sets error bit 6.

Credit loop
-----------

A lane sends only while it holds a credit. The loop from a send to the reuse
of its credit passes the ``cplN`` output register, the router's capture flop,
the router's credit flop and the ``cplN_credit`` port register, so it is at
least four cycles. With C credits and a loop of N cycles a lane sends
min(1, C/N) messages a cycle.

====================  =========  =========
Loop (cycles)         4 credits  8 credits
====================  =========  =========
4                     1.00       1.00
5                     0.80       1.00
6                     0.67       1.00
8                     0.50       1.00
9                     0.44       0.89
====================  =========  =========

``CPL_CREDITS`` defaults to 8, which sustains one message a cycle over any loop
of up to eight cycles and so leaves four cycles for the response network. The
receiver must hold ``CPL_CREDITS`` messages per lane.

Update loop
-----------

The loop runs from the bank SRAM's read clock through the forward mux, the
epoch select and the adder into the result register and the SRAM write port.
The kit's SRAM model is typical-only, so its clock to output (218 ps) is
derated by 10% for SS. The figures are estimates, with 5% OCV applied to the
whole path.

====================================================  ======
Step                                                  ps
====================================================  ======
SRAM clock to output, 218 ps typical + 10%            240
word forward mux                                      30
epoch select                                          40
16-bit signed add                                     250
flag and write setup                                  60
wire                                                  60
path at SS                                            680
path with 5% OCV                                      714
available, 1,111 - 35 uncertainty                     1,076
slack                                                 362
====================================================  ======

The SRAM clock pin may arrive up to 56 ps late against the result register,
which leaves about 300 ps. The add figure assumes a parallel-prefix adder with
LVT cells allowed on this path.

Reduction stage
---------------

Edge 6 carries the cluster bits and the nine stamp reports from the banks to
the centre. The farthest bank (bank 0, at the north-west corner) is about
125 um of route from the reduction beside the fence table. The horizon is the
longer of the two paths. It compares all 36 pairs of the nine stamps in
parallel and selects the oldest one-hot, because a tree of pairwise modular
compares would put four six-bit subtractions in series. The figures are
estimates at SS.

.. list-table::
   :header-rows: 1

   * - Step
     - Horizon (ps)
     - Device AND (ps)
   * - flop clock to output
     - 60
     - 60
   * - wire from bank 0, one repeater
     - 80
     - 80
   * - oldest of nine stamps, or scope mask and 32-input AND
     - 400
     - 160
   * - setup
     - 45
     - 45
   * - path at SS
     - 585
     - 345
   * - path with 5% OCV
     - 614
     - 362
   * - available
     - 1,076
     - 1,076
   * - slack
     - 462
     - 714

Port budgets
------------

Every event, request and credit input is captured in a port register at its
edge, and every output comes from one. The external delays are set by the
chip, where the NoC router abuts the west edge and the response network the
east edge. Setup (42 ps) and clock to output (62 ps) are those of an SDFHx1 at
SS.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External (ps)
     - Left (ps)
     - After the flop (ps)
   * - ``evtN_valid``, ``evtN_data``, ``req_valid``, ``req_data``, ``cplN_credit``
     - clk
     - 500
     - 576
     - 534
   * - ``evtN_ready``, ``req_ready``, ``cplN_valid``, ``cplN_data``
     - clk
     - 445
     - 631
     - 569
   * - AHB inputs
     - hclk
     - 1,100
     - 1,087
     - 1,045
   * - AHB outputs
     - hclk
     - 1,100
     - 1,087
     - 1,025
   * - AHB input to output, combinational
     - hclk
     - 1,100 + 1,100
     - -13
     -
   * - ``scan_in``, ``scan_out`` in ``shift``
     - both
     - 3,000
     - 6,965
     -

"Left" is the period less the external delay and the 35 ps uncertainty. The
last AHB row is why every AHB output is registered. The clock tree's insertion
delay to the port registers adds to the input figures and comes off the output
figures.

Speed grade
-----------

One database serves two grades of the same silicon: ``clk`` at 1.111 ns and
at 1.000 ns. It is built with the 1.000 ns constraints and checked by the
sign-off command against each grade's limits. Everything else keeps its
absolute value at both grades: the 35 ps and 8 ps uncertainties, 5% OCV and
the 10% derate of the register files' typical-only views, the 500 ps input
and 445 ps output delays of the event, request and completion ports (the
router's own timing does not follow our grade), ``hclk`` at 2.222 ns with
1.1 ns on each AHB side, scan shift at 10 ns, and the crossing bounds of
1,000 ps, which now equal one core period.
Function and cycles are the same at both grades, so every restructuring for
the faster grade must leave the port trace of every bench run unchanged, and
no stage may be added.

.. list-table::
   :header-rows: 1

   * - Path at 1.000 ns
     - Outside (ps)
     - Inside, before OCV and setup (ps)
   * - register to register, ``clk``
     -
     - 965
   * - event, request or credit input to its register
     - 500
     - 465, plus or minus the capture register's offset from the mean
   * - register to completion or ready output
     - 445
     - 520, plus or minus the launch register's offset from the mean
   * - port register's clock offset from the mean, every corner
     -
     - at most 50
   * - update loop, SRAM read to result (estimate above)
     -
     - 680 against 965

The input budget is the tight one. It counts from the mean clock arrival of
the ``clk`` registers, while the timer starts it at the late arrival of the
register nearest that mean, and the capture register is timed at its early
arrival, so the 5% derate takes about 40 ps of it at SS in addition to the
register's own offset. A ready register both captures its lane's input and
drives its output, so a later clock helps its input path and costs its output
path, which has over 400 ps to spare. The offsets are therefore set per path,
and none is moved until the logic in front of it is as short as it can be.

Area
----

The area below is the planning estimate from the cell budget of the units,
made before any synthesis. The trial synthesis replaced it, as the last
paragraph of this section says.

==================================  ======  ===========  ==========
Item                                Count   um² each     um²
==================================  ======  ===========  ==========
scan flops (SDFHx1)                 7,750   0.365        2,829
other cells at synthesis            23,550  about 0.09   2,120
clock tree and repair buffers       3,900   about 0.10   390
tap cells                           2,800   0.029        82
fakeregfile_64x64                   8       234.1        1,873
fakeregfile_128x64                  2       280.9        562
total                                                    7,856
==================================  ======  ===========  ==========

At 47% the core needs 16,700 um², about 158 by 106 um at 1.5:1, which we
round to 160 by 107 um. The cell budget by unit is 6,500 cells for the
ingress and bank queues, 9,500 for the banks, 1,200 for the reduction, 11,000
for a 64-entry fence table and 3,100 for the barrier, completion and
registers. Each further 32 fence entries add about 5,500 cells and 1,000
flops, or about 770 um², so 96 entries need about 166 by 111 um.

The trial synthesis at 64 entries gave 52,630 cells, 7,616 of them flops, and
the fence table alone 22,989 cells, twice its budget, because every entry
selects its cluster's epoch window from 128 cluster bits. Standard cells and
macros then set the core to 170.64 by 113.67 um, and placement gave 53,282
instances. Each entry costs about 360 cells, so ``FENCE_ENTRIES`` is set to
56, which brings the placed count nearest to the 50,000 of the requirements.
The run records give the figures of each run.

Scan and clock gating
---------------------

Full scan uses SDFH flops, inserted and stitched by the flow's own script
because the stock scan commands fail on ASAP7. There are 15 chains on ``clk``
and one on ``hclk``. The chains of a clock are balanced to within one flop.
Each takes a sector of the die that fans out from the scan pins at the south
edge, and runs out along one half of it and back along the other, so that
neighbouring flops follow each other. No chain crosses a clock domain, the first stage of a
synchronizer is always followed directly by its own second stage, and the
SRAMs are in no chain. The four reset synchronizer flops keep their
asynchronous reset and are not scanned, since ASAP7 has no scan flop with one. Clock gates cover the drained flag groups, the fence
table entries, the queue entries and the configuration registers, with the
test enable of each gate on ``scan_en``. The ``shift`` mode holds scan enable
at the scan flops' SE pins and leaves the test enable of the clock gates free,
so that every gated register is clocked and timed in shift mode.

ECO revision
------------

The ECO revision changes one rule. A drained flag is set only when the updated
count is zero and the next update in the bank's pipeline is not a write issue
(op 0) to the same source and epoch. The ports, the pipeline and every other
rule are those of the base revision.

Rule as built
~~~~~~~~~~~~~

A flag is loaded one edge after its update's result is registered. The next
update is then the one in the read stage, which the bank took one edge after
the zeroing update. When the read stage is empty, it is the head of the bank
queue, which the bank takes at the edge that loads the flag. The flag is held
clear when that update is a write issue with the word and epoch of the zeroing
update. Within one bank the word is the source.

The bank keeps part of this test in one register per bank,
``no_issue_next`` (no reset), loaded one edge early while the zeroing update
is in the read stage. The next update is then the queue head, which the bank
takes at that edge, or, when the queue is empty, the update that enters the
queue at that edge and becomes its head.

- For the queue head the register records only whether its op is other than a
  write issue. At the flag write the head stands in the read stage
  (``read_valid``), and its word and epoch are tested there. The forward
  select ``read_forward`` says that the read stage holds the same word, and
  ``read_epoch`` is compared with ``result_epoch``.
- For the entering update the queue gives its word, epoch and op
  (``enter_word``, ``enter_epoch`` and ``enter_op``), and the bank compares
  all three with the read stage into the register. At the flag write the read
  stage is empty, and the register counts only while the queue holds a head
  (``head_valid``), which is then the entering update.

The epoch compare is needed because a word holds all four epoch counters of a
source. Without it the last acknowledgment of epoch *e* followed at once by the
source's first write of *e*\ +1 would hold the flag of *e* clear, and the
fence for *e* would never complete. The op is needed because a fan-out of one
(op 1, amount 1) adds +1 like a write issue, so the delta cannot tell them
apart, and only the write issue may hold the flag.

The flag's load value is formed from ``head_valid`` and register outputs
alone, so no field of the queue head is compared in front of the 256 flags of
a bank. The register timing is in the Bochumo-FBT slice microarchitecture
(section Counter bank).

Network ordering
~~~~~~~~~~~~~~~~

The ECO revision tolerates one order in which a write issue comes after an
acknowledgment of its write. The issue must be the next update that its bank
takes after that acknowledgment, at the next edge or, with nothing taken
between, one edge later. A bank takes its updates in acceptance order, by
stamp and then by lane between equal stamps. The network therefore keeps this
order when it hands the issue over at the same edge as the acknowledgment on
a higher lane, or at the next edge or two edges after it on any lane, with no
other update for that bank falling between the two. The Bochumo-FBT slice
interface (section ECO revision) states the order and its outcomes at the
ports.

Outside this order the rule does not see the issue, and the flag is set at the
transient zero. Both cases below start with one earlier write W0 of source *s*
outstanding, so the count is 1, and the acknowledgment A of a later write is
accepted on lane 0 at edge *n*.

- Another update between them. An update of another source of the same bank
  is accepted on lane 1 at *n*, and the issue of A's write follows on lane 0 at
  *n*\ +1. The bank takes A, the other update and then the issue, so at A's
  flag write the read stage holds the other update. The flag is set, and a
  waiting fence is completed at *n*\ +8 while W0 is still outstanding.
- A gap of two cycles. Lane 0 is idle at *n*\ +1 and *n*\ +2 and hands the
  issue over at *n*\ +3. At A's flag write the read stage and the queue are
  both empty, so the flag is set and the fence completes early with no other
  traffic at all.

With a gap of one cycle, A's flag write finds the read stage empty and the
issue at the queue head, so the flag stays clear and the fence waits for W0.
Traffic to one bank on several lanes breaks the order often unless the
network arranges its lanes by the bank of each source.

Latency of a late issue
~~~~~~~~~~~~~~~~~~~~~~~

With the acknowledgment last, the latency is that of the base revision, 8
cycles (see Latency). With the acknowledgment first and the issue at the next
edge, the acknowledgment takes the count to -1 and the issue brings it back to
zero one cycle later. The completion is then registered 9 cycles after the
last acknowledgment, which meets the bound of 9 with no cycle to spare. The
ECO revision's bench measures its latency figure on this pattern. With one gap
cycle before the issue, the zero comes with the issue two edges after the
acknowledgment, and the completion 8 cycles after the issue, 10 after the
acknowledgment. No stage is added for the rule, so the stay bound and the
stamp width are unchanged.

Trace against the base revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Apart from the late issue, the two revisions differ in one case of the base
order. An acknowledgment takes the count of *s* to zero, and the issue of a
new write of *s* in the same epoch is the next update in the bank's pipeline.
The base revision sets the flag and completes a waiting fence 8 cycles after
the acknowledgment.
The ECO revision holds the flag and completes the fence only once the new
write has been acknowledged as well. A fence can therefore complete later in
the ECO revision but never with a write missing, and the port traces of the two
revisions differ wherever this happens.

The reference model therefore has an ECO setting that applies the rule as
built, and the ECO revision is compared with it on every run of its bench. The
base revision keeps its comparison with the model's base setting and with the
first RTL revision.

Choice of revision
~~~~~~~~~~~~~~~~~~

Both revisions are delivered, with the same ports and the same hand-off views.
The base revision is for a network that never delivers an acknowledgment ahead
of the write issue that it answers, as the Bochumo-FBT slice interface
(section Fences) requires. The ECO revision is for a network that may deliver
a write issue behind its acknowledgment in the tolerated order above. A
network that reorders in any other way is served by neither. The ordering of the next network stepping has not been approved, which is why
both are kept.

Implementation
~~~~~~~~~~~~~~

The frozen design's RTL and scripts stay as they are, so make still rebuilds
its database. The RTL and bench changes are patches that make applies to a
copy. The ECO stage reads the frozen routed database and adds the new cells by
netlist edits, placing them by a legalizing placement that holds the other
cells. Each new flop takes the clock leaf of a register of its bank
on the ungated ``clk`` tree and joins a scan chain on that leaf. The touched
nets are routed again and the design is extracted again. The clock tree and
the macros are untouched, and at most 400 instances may be added or moved.
The new gates, repair buffers included, must number fewer than 100, and at
most one flop may be added per bank. The ECO stage's cell count checks both
and reports the count. The ECO revision has its own sign-off configuration
with the same locked limits, a frozen table and its own targets.

In each bank the rule takes the flop and 27 gates. Twenty-two of them load
the register:

- ten selects of the entering update's word, epoch and op bits from the
  queue's two write ports by the tail's low bit (AO22 for word and epoch,
  AOI22 for the op bits, which gives their zero test),
- eight XOR compares of that word and epoch with the read stage's word and
  epoch, and two AND5 that join them with the op test,
- a NOR3 that finds a write issue at the queue head from ``head_valid`` and
  the head's op bits,
- an AOI31 that forms the register's input.

The other five form the flags' load value in the bank:

- two XOR for the epoch compare of the read and result stages, and a NOR3
  that joins it with ``read_forward``,
- an AO22 that selects that term when the read stage is full and
  ``head_valid`` when it is empty,
- an AO21 that forms the inverted load value.

The gates that the entering update passes through are SLVT, since it arrives
late in the cycle, and the others are LVT. An inverter is added wherever the
frozen netlist has no net of the needed polarity of the tail's low bit,
``read_valid`` or ``head_valid``. Each of the read stage's word and epoch
registers drives the crossing to the write ports through a buffer of its own
beside it, so that the crossing's wire does not slow the register's paths in
the bank.

The register and the gates that load it are placed at the queue's write ports
(the mean of the port drivers), so that the late entering update has no long
wire in front of the register. The queue and the bank's read stage are about
60 um apart, and apart from ``head_valid``, which the bank already takes, only
register outputs cross between them. The register takes, among the
registers of its bank within 20 um, the clock leaf of the ungated tree whose
clock arrives latest. The eight banks take 216 gates and 64 buffers before
any inverter or repair buffer, nearly three times the gate budget above.
