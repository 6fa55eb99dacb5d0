Bochumo-FBT slice interface
===========================

The slice ``fbt_slice`` tracks write completion for 512 sources. Sources and
the network report count updates on four event lanes, fences and barrier
arrivals come in on one request port, and fence completions and barrier
releases leave on two credit lanes. Configuration and error status are on an
AHB-Lite slave in the fabric clock domain. This note gives everything that is
visible at the ports and registers, and is the reference for the testbench
and the reference model.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 900 MHz (1.111 ns). All event, request and completion ports are sampled and driven on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous to both clocks. Must be held low for at least two ``clk`` cycles.
   * - ``hclk``
     - in
     - Fabric clock, 450 MHz (2.222 ns), asynchronous to ``clk``. All AHB ports belong to it.
   * - ``hresetn``
     - in
     - Fabric reset, active low. Asserted asynchronously and released synchronously to ``hclk``, after a
       rising edge, as AHB-Lite requires. Must be held low for at least two ``hclk`` cycles.
   * - ``scan_en``
     - in
     - Scan shift enable. Held low in functional operation.
   * - ``test_mode``
     - in
     - Test mode. Held low in functional operation. When high, both synchronized resets follow their reset ports directly.
   * - ``scan_in[15:0]``
     - in
     - Scan chain inputs. Chains 0 to 14 are on ``clk`` and chain 15 on ``hclk``.
   * - ``scan_out[15:0]``
     - out
     - Scan chain outputs. Chain *k* runs from ``scan_in[k]`` to ``scan_out[k]``, and its output is the
       inverse of its input when the chain has an odd number of flops, because the scan flops have only
       an inverting output. The RTL drives them low, since the chains are stitched after placement.

Each reset is synchronized into its own domain. Every register resets
synchronously from that synchronized reset.

The core is *in reset* from the assertion of ``rst_n`` until the
post-reset sweep has ended. The sweep clears every word of the eight counter
memories (64 words each) and of the two group memories (128 words each), and
takes 130 ``clk`` cycles after the synchronized reset is released. The ready
outputs are low from the first rising edge of ``clk`` at which ``rst_n`` is
low. They are loaded high together at the 132nd rising edge of ``clk`` after
``rst_n`` rises (the 130th with ``test_mode`` high, where the reset bypasses
its synchronizer), so the first transfer can be taken at the next edge. While the core
is in reset, ``evt0_ready`` to ``evt3_ready`` and ``req_ready`` are low,
``cpl0_valid`` and ``cpl1_valid`` are low, credit returns are ignored, and
every AHB access to a core register gets an ERROR response. The fabric side
sees the core enter and leave reset two to three ``hclk`` cycles late, as
``STATUS`` bit 0 shows. The delay counts from the ``clk`` edge at which the
core's state changes (the first ``clk`` edge at which ``rst_n`` is low, or the
131st after it rises) to the ``hclk`` edge that takes the address phase of the
``STATUS`` read. An access in that window may wait and then end with ERROR, or
get ERROR just after the core has left reset.

Event lanes
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``evtN_valid`` (N = 0 to 3)
     - in
     - An event is offered.
   * - ``evtN_data[31:0]``
     - in
     - The event, fields below.
   * - ``evtN_ready``
     - out
     - The lane can take an event. Driven from a flop.

An event is accepted at a rising edge of ``clk`` at which both ``evtN_valid``
and ``evtN_ready`` are high. ``evtN_valid`` may fall again before the event is
accepted. ``evtN_ready`` never depends combinationally on ``evtN_valid``. The
lanes are independent: a lane is never held back by another lane or by the
request port, apart from sharing the bank queues.

.. list-table:: Event fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 8:0
     - ``source``
     - Source (core) number, 0 to 511
   * - 10:9
     - ``epoch``
     - Epoch of the write that the update belongs to
   * - 12:11
     - ``op``
     - 0 write issued (+1), 1 invalidation fan-out (+``amount``), 2 acknowledgment (-1), 3 reserved
   * - 22:13
     - ``amount``
     - N for op 1, 0 to 1023; ignored for the other ops
   * - 31:23
     - reserved
     - Should be zero; ignored

An event with op 3 is accepted, dropped, and sets error bit 0.

Counters
~~~~~~~~

The slice keeps one signed 16-bit counter for every source and epoch, 2,048 in
all, and one *drained* flag for each. After reset every counter is zero and
every flag is set. An update adds its delta to the counter of its source and
epoch in two's complement, and the flag is then set exactly when the new count
is zero (the ECO revision has one exception, see ECO revision). A count goes
negative only when an acknowledgment is accepted ahead of its write issue, and
the update is still applied in two's complement. A result that does not fit in
16 signed bits wraps and sets error bit 2.

Updates to one counter are applied in the order in which they are accepted,
and updates accepted in the same cycle in lane order (lane 0 first). Each of
the eight banks (``source[8:6]``) orders the updates of all its sources in the
same way. It takes them one a cycle in the order of their acceptance stamps,
and in lane order between equal stamps, which are updates accepted at the
same edge. The sustained rate is four updates per cycle when the four lanes address four
different banks (source bits 8:6), and one update per cycle to a single
counter.

Every update stays in the slice for at most 28 ``clk`` cycles from acceptance
until its count and flag are written, because its 6-bit acceptance stamp must
not wrap while it is live. The derivation is in the specification. The RTL
asserts this bound in simulation.

Request port
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``req_valid``
     - in
     - A request is offered.
   * - ``req_data[31:0]``
     - in
     - The request, fields below.
   * - ``req_ready``
     - out
     - The port can take a request. Driven from a flop.

Requests are accepted like events, and ``req_valid`` may fall again before the
request is accepted. They are taken in order. The head request waits while it
cannot be taken: a fence while the fence table is full, a barrier arrival
while the release queue (four entries, counting arrivals still in the barrier
pipeline) is full, and a barrier arrival for one cycle while a ``GROUP``
register access uses the barrier unit. Requests behind the head wait with
it, so a ``cpl1`` lane without credits can also hold fences back. No cycle of
waits can form, because credits and acknowledgments come from
outside and never depend on the slice's outputs.

.. list-table:: Request fields
   :header-rows: 1

   * - Bits
     - Fence (kind 0)
     - Barrier arrival (kind 1)
   * - 8:0
     - ``source``
     - ``source`` (carried, not used)
   * - 10:9
     - ``epoch``, the epoch that the fence closes
     - zero
   * - 11
     - ``scope``: 0 cluster, 1 device
     - zero
   * - 19:12
     - ``tag``
     - ``group``, 0 to 255
   * - 29:20
     - reserved, ignored
     - reserved, ignored
   * - 31:30
     - ``kind`` = 0
     - ``kind`` = 1

A request of kind 2 or 3 is accepted, dropped, and sets error bit 1.

Fences
~~~~~~

A source belongs to cluster ``source[8:4]`` (32 clusters of 16 sources). A
fence for epoch *e* completes when, for every source in its scope, the
counters of epochs *e* and *e*\ -1 (modulo 4) are zero, counting every update
accepted in the same cycle as the fence or earlier. A fence that waited for a
free table entry is stamped when it enters the table, so updates accepted while
it waited count too. The counters of epochs *e*\ +1 and *e*\ +2 are not looked
at, because the fence opens *e*\ +1 and a source one epoch ahead may already
write in *e*\ +2.

- Cluster scope: the 16 sources of the fence's own cluster. The scope mask is
  not applied.
- Device scope: every cluster whose bit in the scope mask register is set.
  With a mask of zero a device fence completes as soon as its earlier updates
  have been counted. A source issues a device fence only while the bit of its
  own cluster is set. Software clears the bit of a cluster only while no
  source of that cluster has a device fence in flight, and sets a bit only
  while no device fence is in flight, because a cluster added late was never
  held to the skew duty below.

The epoch test is correct only while the undrained epochs of every source in
the scope lie between *e*\ -1 and *e*\ +2. Sources must therefore keep at most
one fence in flight each, and a source may fence epoch *e*, by either scope,
only once every other source of the device has opened epoch *e*, whatever the
scope mask. The open epochs of the device then never differ by more than one.
Where no device fence is ever issued, every other source of the fence's own
cluster is enough. Every write issue and invalidation fan-out of an epoch must
be accepted no later than the source's fence that closes the epoch. A source's fence for *e*\ -2 has
completed before it fenced *e*\ -1, so none of its writes in *e*\ -2 or earlier
are outstanding.

A count passes through zero if an acknowledgment is accepted before its own
write issue while another write of the same source and epoch is outstanding,
and a fence can then complete early. The network must therefore never deliver
an acknowledgment ahead of the write issue that it answers. The ECO revision
tolerates one exception (see ECO revision). Likewise, the
invalidation fan-out of a write must be accepted before any acknowledgment of
that write.

The fence table holds 56 fences (parameter ``FENCE_ENTRIES``). A fence takes
the lowest free entry, and an entry leaves the table at the edge at which its
``cpl0`` message is registered. A fence is checked against the table when it
is written into it. If an entry that is valid in that cycle holds a fence of
the same source, one that leaves at that edge included, the new fence sets
error bit 6 and is otherwise tracked like any other.

When the slice has no other traffic and ``cpl0`` has a credit, a fence whose
counters are drained and stay drained is registered on ``cpl0`` 8 ``clk``
cycles after the edge at which the last update that it waited for was
accepted, or 4 cycles after the edge at which the fence itself was accepted,
whichever is later. The bound from the last acknowledgment is 9 cycles.

Barriers
~~~~~~~~

The slice counts arrivals for 256 groups. Each group has a size (1 to 512,
0 meaning unconfigured), an arrival count and an 8-bit generation, all zero
after reset. An arrival to a configured group increments its count. When the
count reaches the size, the group is released: a message with the group and
its current generation is queued for ``cpl1``, the count returns to zero and
the generation increments (modulo 256). An arrival to an unconfigured group is
dropped and sets error bit 3. The sustained rate is one fence or arrival per
cycle, less one arrival cycle for every ``GROUP`` register read or write.

Completion lanes
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``cpl0_valid``, ``cpl1_valid``
     - out
     - A message is sent in this cycle. Driven from a flop.
   * - ``cpl0_data[31:0]``, ``cpl1_data[31:0]``
     - out
     - The message. Driven from flops.
   * - ``cpl0_credit``, ``cpl1_credit``
     - in
     - Each cycle in which it is high returns one credit to its lane.

A message is sent in each cycle in which ``cplN_valid`` is high. There is no
ready signal: a lane sends only while it holds a credit. Each lane starts with
``CPL_CREDITS`` credits (8) after reset. A credit is spent in the cycle in
which a message is sent. Because the credit port is registered, a message can
be sent on a returned credit in the second cycle after the one in which
``cplN_credit`` was high. A credit return that would take the count above
``CPL_CREDITS`` is ignored and sets error bit 4 (``cpl0``) or 5 (``cpl1``).

.. list-table:: ``cpl0`` fields (fence completion)
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0
     - ``source``
   * - 10:9
     - ``epoch``
   * - 11
     - ``scope``
   * - 19:12
     - ``tag``
   * - 31:20
     - zero

.. list-table:: ``cpl1`` fields (barrier release)
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - ``group``
   * - 15:8
     - generation of the released barrier
   * - 31:16
     - zero

``cpl0_data`` repeats bits 19:0 of the fence request. Done fences leave in
rounds. When ``cpl0`` sends with no round open, it sends the done fence in the
lowest table entry, and every other fence done at that moment forms a round.
The round then leaves lowest entry first, one fence a cycle, and fences that
become done while it is open wait for the next round. Fences done together
therefore leave in the order of their fence table entries, lowest first, and
a done fence leaves after at most 2 × (``FENCE_ENTRIES`` - 1) other
completions (110 with 56 entries). Releases leave in the order in which they
were made.

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hready``, ``hwdata[31:0]``
     - in
     - AHB-Lite transfer
   * - ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``
     - in
     - Ignored
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - Response, every bit driven from a flop

A transfer is taken when ``hsel``, ``hready`` and ``htrans[1]`` are high.
Only 32-bit transfers to word addresses are supported. A transfer with
``hsize`` other than 2, with ``haddr[1:0]`` other than 0, or to an address
that is not in the map gets an ERROR response, and a write then changes
nothing. Such a transfer gets no wait state before its ERROR response, which
is the usual two cycles: ``hreadyout`` low and
``hresp`` high, then both high.

The status register is in the fabric domain and answers with no wait state.
Every other register is in the core domain and is reached through a
request and acknowledge handshake across the clock boundary, so an access to
it is held with ``hreadyout`` low until the core has answered, about six
``hclk`` cycles. An access to a core register while the core is in reset gets
the ERROR response at once and never waits.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Description
   * - 0x000
     - ``STATUS``
     - fabric
     - RO
     - see text
     - Bit 0 core in reset, bit 1 crossing busy, bits 31:2 zero. A write gets OKAY with no wait state and is ignored.
   * - 0x004
     - ``ERROR``
     - core
     - RW1C
     - 0
     - Sticky error bits, cleared by writing 1
   * - 0x008
     - ``SCOPE_MASK``
     - core
     - RW
     - 0xFFFFFFFF
     - Bit *c* includes cluster *c* in device-scope fences
   * - 0x400 + 4 *g*
     - ``GROUP[g]``, *g* = 0 to 255
     - core
     - RW
     - 0
     - Write: bits 9:0 set the size of group *g* and clear its arrival count. Read: size in 9:0, arrival count in 19:10, generation in 27:20, bits 31:28 zero.

.. list-table:: ``ERROR`` bits
   :header-rows: 1

   * - Bit
     - Set by
   * - 0
     - an event with op 3
   * - 1
     - a request of kind 2 or 3
   * - 2
     - a counter update that overflows 16 signed bits
   * - 3
     - an arrival to an unconfigured group
   * - 4
     - a ``cpl0`` credit beyond ``CPL_CREDITS``
   * - 5
     - a ``cpl1`` credit beyond ``CPL_CREDITS``
   * - 6
     - a fence written into the table while an entry of the same source is valid, one leaving at that edge included

An error bit is set within 40 ``clk`` cycles of the edge that accepted its
cause. Bits 3 and 6 count instead from the edge at which the barrier unit
takes the arrival or the fence table takes the fence, because a request can
wait at the port before that (see Request port). If an error is set in the
same cycle in which a write clears its bit, the bit stays set. A core register write has taken effect before its OKAY
response, so requests accepted after the response see it. A size value above 512 is stored as written.

Requests that meet
------------------

Two updates to one counter in one cycle
   Both are applied, lower lane first. The count ends at their sum.

Updates to two sources of one bank
   The bank takes them one a cycle in the bank order of the Counters section,
   lower lane first when they are accepted at the same edge. In the base
   revision the order shows at the ports only in the delay of a completion.
   In the ECO revision it decides whether a write issue is the next update
   behind its acknowledgment (see ECO revision).

An update and a fence in the same cycle
   The update counts for the fence.

A size write and an arrival to one group
   The two reach the barrier unit in an order that depends on the crossing,
   so that order is free as seen from the ports. Whichever arrives first is
   applied first, and neither is lost. An arrival applied after the write
   finds the new size and a count of zero.

A scope mask write while device fences are pending
   The new mask applies to every pending device fence from the cycle in
   which it is written. A pending fence that was held only by clusters that
   the write removes then completes. A write that sets a bit must not come
   while a device fence is in flight (see Fences).

A credit returned in the cycle in which a message is sent
   The two cancel. The lane keeps sending as long as its count stays above
   zero.

A second fence from one source
   Accepted, tracked and completed by the same rule as the first. Error bit 6
   is set if the first is still in the table when the second is written. The
   order in which the two complete follows their counters.

Reserved ops and kinds
   Accepted, dropped with no other effect, and error bit 0 or 1 is set.

Counter overflow
   The count wraps in 16 bits and error bit 2 is set.

Error set and cleared together
   The bit stays set.

Resets
------

``rst_n`` alone
   Every counter returns to zero and every flag to drained, the fence table
   and the release queue empty, group sizes, counts and generations return to
   zero, the scope mask returns to all ones, the error bits clear, and both
   lanes get ``CPL_CREDITS`` credits again. Updates, fences and arrivals that
   were in the slice are lost. ``rst_n`` must be asserted together with the
   reset of the sources, their network and the response router, so that no
   event, request, message or credit from before the reset arrives after it.
   The AHB slave stays up. ``STATUS`` shows the core in reset, and a core
   register access gets ERROR. An access that was waiting on the crossing
   when ``rst_n`` fell ends with ERROR, or with OKAY if the core had already
   answered it. If ``hclk`` is stopped for the whole core reset, an access
   that was waiting for the crossing to go idle is carried out after the
   reset and ends with OKAY.

``hresetn`` alone
   The AHB slave and the fabric half of the crossing return to idle. Core
   state, the scope mask and group sizes among it, is kept. A write that was
   in the crossing may or may not have taken effect. While ``hresetn`` is low
   the slave takes no transfer and drives ``hreadyout`` high and ``hresp``
   low, from the first ``hclk`` edge at which ``hresetn`` is low, whatever the
   bus and whatever the slave held before, power-up included. A transfer
   presented in the first two cycles after ``hresetn`` rises is held with
   ``hreadyout`` low and served once the slave's synchronized reset ends.

No port takes a transfer while the logic behind it is in reset.

ECO revision
------------

The ECO revision of the slice has the ports, registers and timing of the base
revision. It differs in when a drained flag is set, and with it in the order
that it asks of the network and in when some fences complete.

Flag rule
~~~~~~~~~

An update that leaves its count at zero sets the flag, unless the next update
in the pipeline of its bank is a write issue (op 0) of the same source and
epoch. The next update is the one that the bank takes at the edge after the
zeroing update or, if the bank takes none at that edge, the one that it takes
at the edge after that. The flag then stays clear until a later update leaves
the count at zero with no such issue behind it. When a bank takes each update
follows from the bank order (see Counters) and from the bank timing in the
Bochumo-FBT slice microarchitecture (section Counter bank).

Network order
~~~~~~~~~~~~~

In the ECO revision the network may deliver the write issue W of a write after
an acknowledgment A of the same write, but only in this order:

- W is accepted at the same edge as A on a higher lane, or at the next edge or
  two edges after A (one gap cycle) on any lane.
- No other update for the bank of the source falls between them. At A's edge
  no such update is accepted on a lane above A's, at W's edge none on a lane
  below W's, and none at an edge between.

The bank then takes W directly after A, or one edge later with nothing taken
between, under any traffic. Every other duty of the Fences section stays,
among them that the fan-out of a write is accepted before any of its
acknowledgments.

Outcomes
~~~~~~~~

The table gives the outcomes without other traffic in the bank. A belongs to
source *s* and epoch *e* and is accepted on lane *a* at edge *n*. Unless a row
says otherwise, an earlier write W0 of *s* in *e* is still outstanding, so A
takes the count from 1 to 0, and a fence accepted before A waits on this
counter alone. Edges are those at which ``cpl0`` is registered.

.. list-table::
   :header-rows: 1
   :widths: 18 34 24 24

   * - Case
     - Order at the ports
     - ECO revision
     - Base revision
   * - Issue directly behind A
     - W at *n* + 1 on any lane, or at *n* on a lane above *a*, with nothing
       between
     - The flag stays clear through the zero. The fence waits for W0 and
       completes 8 cycles after its acknowledgment.
     - The flag is set at the zero, and ``cpl0`` at *n* + 8 with W0
       outstanding.
   * - Issue directly behind A, no earlier write
     - As above, with the count at 0 before A, so A takes it to -1 and W back
       to 0
     - ``cpl0`` at *n* + 9
     - ``cpl0`` at *n* + 9
   * - Gap cycle
     - W at *n* + 2 on any lane, with nothing between
     - The flag stays clear through the zero. The fence waits for W0 and
       completes 8 cycles after its acknowledgment.
     - The flag is set at the zero, and ``cpl0`` at *n* + 8 with W0
       outstanding.
   * - Gap cycle, no earlier write
     - As above, with the count at 0 before A
     - ``cpl0`` at *n* + 10, 8 cycles after W
     - ``cpl0`` at *n* + 10
   * - Another update between
     - W at *n* + 1 or *n* + 2, and another update for the bank at *n* on a
       lane above *a*, at an edge between, or at W's edge on a lane below W's
     - The flag is set at the zero, and ``cpl0`` at *n* + 8 with W0
       outstanding.
     - Same
   * - Longer gap
     - W at *n* + 3 or later, with nothing between
     - As for another update between. With no earlier write, ``cpl0`` 8
       cycles after W's edge.
     - Same
   * - New write behind the last acknowledgment
     - A answers W0, the last write out, and the issue of a new write W2 of
       *s* in *e* follows in the order of the first or third row
     - The flag stays clear. ``cpl0`` 8 cycles after the acknowledgment of W2
       that leaves the count at zero with no issue behind it.
     - ``cpl0`` at *n* + 8
   * - Other epoch or fan-out behind A
     - A answers W0, the last write out, and the update directly behind A is a
       write issue of *s* in another epoch, or a fan-out (op 1) of any amount
     - ``cpl0`` at *n* + 8
     - ``cpl0`` at *n* + 8

With the issue at the next edge, the completion is registered 9 cycles after
the last acknowledgment, which is the latency figure of the ECO revision.
After one gap cycle the count reaches zero only with W, so the completion
comes 8 cycles after W and 10 after A. With other traffic in the bank the
tolerated order still brings W to the bank directly behind A, or one edge
later with nothing taken between, so the flag behaves as in the rows of that
order, only later. An update between still sets the flag at the zero. A queue
in the bank can close a longer gap that is seen at the ports, so after a gap
of two or more cycles the outcome follows the bank timing.

A network that keeps the base order sees only one difference between the two
revisions, in the row New write behind the last acknowledgment, where a fence
of the ECO revision completes later.
