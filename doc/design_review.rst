Design review
=============

The plan of the slice was reviewed once before design work, on the
requirements and the plan alone. The review worked concrete cases through
ordinary operation, limits and mode changes, and the budgets, and kept only
faults that it could show with a failing case. Each fault was fixed in the
plan, and the fixes are part of the Bochumo-FBT slice specification.

.. list-table::
   :header-rows: 1
   :widths: 5 7 36 26 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - The bank queue admits in lane order. Lanes 0 and 1 keep bank 2 full,
       and the one entry freed each cycle always goes to lane 0, so a write
       issue at the head of lane 1 never enters. Its stamp ages past 32
       cycles and aliases, younger updates to the bank pass it, and a fence
       of its cluster completes without it.
     - Admission in stamp order, lane order only between equal stamps. The
       worst stay (18 cycles) is derived in the specification.
     - ``+test=ordering``: a write held behind two busy lanes with a fence
       behind it. The stay assertions in ``fbt_ingress`` and ``fbt_bank``, in
       every run.
   * - R2
     - high
     - The horizon ignores the ingress. A write issue and a fence for the same
       source and epoch are accepted at the same edge on a drained counter.
       The bank is still empty one edge later, so the horizon passes the
       fence while the write sits in its lane register, and the fence
       completes before the flag clears.
     - The ingress reports the oldest stamp in its lane slots as a ninth
       horizon input, registered with the banks' cluster bits.
     - ``+test=latency`` and ``+test=ordering``: the write and the fence
       accepted in the same cycle, on every lane and for both scopes.
   * - R3
     - high
     - The epoch window is too narrow. B writes W in epoch 0 and fences 0. A,
       two epochs ahead, fences 2 and then 3. The fence for 3 checks slots 3,
       2 and 1, finds them zero and completes while W is outstanding. The
       window holds only when skew K plus fences in flight L is at most 2.
     - The sources' duty is one fence in flight per source and a skew of at
       most one epoch. A second fence from a source with one pending sets a
       sticky error. The pipeline model has three fence entries. The second
       review (S2) narrowed the compare to epochs *e* and *e*\ -1, and the
       duty to a fence for *e* only once every source of the scope has
       opened *e*.
     - ``+test=ordering``: the broken-duty case, which expects error bit 6.
       ``make model``: the message model with the duty kept and broken.
   * - R4
     - high
     - Read during write in one word. Update A to source 5 epoch 1 is written
       at the edge at which update B to source 5 epoch 2 reads word 5. A
       forward compare on source and epoch misses, so B starts from a
       colliding read. A size write followed by an arrival to one barrier
       group fails the same way.
     - Forwarding on the word, the merged 64-bit word kept in the result
       stage, and no read of a word at the edge at which it is written. The
       project's SRAM model returns unknown data on a same-word collision.
     - ``+test=counter``: back-to-back updates to all four epochs of one
       source. ``+test=barrier``: a size write racing an arrival to the same
       group. Both run on the colliding SRAM model.
   * - R5
     - medium
     - Holding a source's fourth fence in the shared request register stops
       every fence and arrival for the round trip of that source's writes,
       with 61 table entries free. It does not even stop epoch reuse, since
       writes come on the event lanes.
     - The port never stalls for one source. The extra fence is taken and
       flagged, as for R3.
     - ``+test=arrivals``: fences from one source every third request among
       others, with ``arrivals_per_cycle`` measured.
   * - R6
     - medium
     - Four credits against a credit loop of at least four cycles (output
       register, router capture, router credit flop, credit port register)
       give one completion a cycle only with no slack. A five-cycle loop gives
       0.8 a cycle.
     - ``CPL_CREDITS`` parameter, 8 by default, derived from the loop in the
       specification.
     - ``+test=arrivals`` and ``+test=workload``: credits return over a
       five-cycle loop, and ``arrivals_per_cycle`` is measured through it.
   * - R7
     - high
     - Reset of one side of the crossing alone. ``hresetn`` falls while the
       request is up, the held address and data reset with it, and the core,
       still seeing the synchronized request, writes zero into the scope mask.
       With ``rst_n`` alone a late acknowledge can pair with the next
       transfer.
     - The held fields have no reset. After its reset the fabric requests
       only while the acknowledge is low, and the core acts only on a request
       that rose since its own reset.
     - ``+test=core_reset`` and ``+test=fabric_reset``: each reset alone in
       each handshake phase, and an access in the first cycle after each
       reset ends.
   * - R8
     - high
     - The sweep overtakes early configuration. Core in reset clears two
       ``hclk`` cycles after ``rst_n``, software writes the size of group 127,
       and the sweep clears that word about 127 cycles later. The write got
       OKAY and the group never releases.
     - Core in reset, and with it the ERROR response, lasts until both sweeps
       end and is the same signal that holds the ports' ready low.
     - ``+test=core_reset``: a size write in the first cycle after core reset
       ends, then arrivals to that group up to its release.
   * - R9
     - medium
     - A ``cpl1`` without credits fills the release queue, the barrier
       stalls, and the shared request port then holds fences too, which the
       plan denied.
     - The specification states that the request port stalls on its head
       request and why no cycle of waits results.
     - ``+test=barrier``: ``cpl1`` credits withheld during fence traffic,
       then returned.
   * - R10
     - medium
     - A combinational AHB input-to-output path has 2,222 - 2 × 1,100 - 35 ps,
       about -13 ps.
     - Every AHB output, the ERROR response included, comes from a flop.
     - Sign-off timing in ``func`` at SS, with extracted parasitics: every
       path met in the first full pass (worst setup slack +27.4 ps).
   * - R11
     - low
     - Bank queue flops were undercounted (64 entries of at least 25 bits).
     - Budget table corrected.
     - Cell count by unit from the trial synthesis, in the run records.

The review also recomputed these figures and found them holding: pin counts
and pitch per edge, area at 47% with the macros, bank tile occupancy near 42%,
update loop slack near 340 ps, the reduction stage, port budgets (about 520 ps
left at the inputs and 575 ps at the outputs), the skew bar at the port
registers (56 ps on ``clk``, 111 ps on ``hclk``), the eight-edge latency, scan
chains near 460 flops, the ECO near three cells per bank, and SRAM hold repair
of a few delay cells per input. IR drop was not checked, because the plan gave
no strap pitches.

Second review
-------------

A second review of the plan, again on the requirements and the plan alone,
worked five more cases through. Each was then run as a directed test on the
design as it stood. Only S2 failed there, and it was fixed in the
specification, the reference model and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 7 36 26 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - A lane head waits for a full bank 0 while the write issue W2 of a
       source in bank 1 sits behind it. W2's acknowledgment arrives on
       another lane and enters bank 1 at once, so the count goes 1, 0 and a
       fence completes with an earlier write W1 still outstanding.
     - None needed. Admission already compares the stamps of all eight lane
       slots (heads and second skid entries) per bank, so W2 enters bank 1
       ahead of its acknowledgment and the count goes 1, 2, 1.
     - ``+test=ordering``: the blocked head with the acknowledgment taken at
       the same edge and one edge later. Passed on the design as it stood.
   * - S2
     - high
     - Comparing epoch *e*\ -2 blocks a fence indefinitely with the duties
       kept. A fences *e* and moves to *e*\ +1, C fences *e*\ +1 and moves
       to *e*\ +2. The fence for *e* also needs slot *e*\ -2, which is C's
       live *e*\ +2, and C's fence waits for A's writes in *e*\ +1. While
       both keep writing, neither fence completes.
     - The compare reads epochs *e* and *e*\ -1 only. The sources' duty
       becomes one fence in flight and a fence for *e* only once every source
       has opened *e*, so *e*\ -2 has drained at every source. The message
       model then showed that cluster fences must keep this duty across the
       device wherever device fences are used, which the specification states.
     - ``+test=ordering``: two device fences of neighbouring epochs with both
       sources writing on. It failed on the three-epoch compare (fence not
       completed 13 cycles after its last acknowledgment) and passes on the
       two-epoch compare. ``make model``: the message model with three
       epochs checked.
   * - S3
     - high
     - After ``rst_n`` alone in mid-traffic, a late acknowledgment of a write
       from before the reset takes a swept counter to -1, and every later
       fence of that source and epoch hangs. A router still holding messages
       overflows once the credits restart at ``CPL_CREDITS``.
     - The specification requires ``rst_n`` to be asserted with the reset of
       the sources, their network and the response router, so that nothing
       from before the reset arrives after it.
     - ``+test=core_reset``: ``rst_n`` in mid-traffic with the bench's
       sources and credit returns reset with it, then traffic on every
       counter that was open at the reset.
   * - S4
     - high
     - An AHB address phase taken in the first ``hclk`` cycles after
       ``hresetn`` rises, while the slave is still held by its synchronized
       reset and ``hready`` is driven high by another slave, is lost.
     - None needed. The slave registers an address phase taken while its
       synchronized reset is still asserted after ``hresetn`` has risen, holds
       ``hreadyout`` low in the data phase, and serves the transfer once the
       reset has ended.
     - ``+test=fabric_reset``: reads and writes presented with the release of
       ``hresetn`` while the bus drives ``hready``. Passed on the design as it
       stood.
   * - S5
     - medium
     - A credit error "beyond four" fires on the first returned credit of a
       lane that starts with eight. Limiting the count to four instead halves
       the rate over an eight-cycle loop.
     - None needed. The specification, the reference model and the RTL
       already flag only a return that would raise the count above
       ``CPL_CREDITS``.
     - ``+test=errors``: ``CPL_CREDITS`` messages without credits, loops of
       four and twelve cycles without an error, and one credit at the full
       count setting the lane's bit.

ECO review
----------

The plan of the ECO revision (Bochumo-FBT slice specification, section ECO
revision) was reviewed twice. The first review worked on the requirements, the
plan and the design as built, and its five findings (E1 to E5) were fixed in
the plan. The second review had only the requirements and the plan, and its
eight findings (V1 to V8) were then checked against the design.

.. list-table::
   :header-rows: 1
   :widths: 5 7 36 26 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - Acknowledgment A of source *s* (count 1 to 0) on lane 0 at edge *n*,
       an update of another source of the same bank on lane 1 at *n*, and the
       write issue W on lane 0 at *n* + 1. The bank takes A, the other update
       and W, so at A's flag write the read stage holds the other update. The
       flag is set, and a fence completes at *n* + 8 with the earlier write
       W0 outstanding.
     - The rule looks at the next update only, in the read stage or, when
       that is empty, at the queue head. The interface specification states
       the tolerated order and gives this case, which lies outside it, with
       its early completion.
     - ECO bench ``+test=ordering``: the interleaved case with its specified
       early completion, 8 cycles after A. Murphi run
       ``pipeline_eco_late_after_other``, its counterexample replayed by ECO
       bench ``+test=cases`` (``eco_model_late_after_other``).
   * - E2
     - high
     - As E1, with lane 0 idle at *n* + 1 and W handed over at *n* + 2. The
       read stage is empty at A's flag write, the flag is set, and the fence
       completes early with no other traffic.
     - The rule also looks at the queue head when the read stage is empty,
       where W then stands, so the flag stays clear and the fence waits for
       W0. One gap cycle is inside the tolerated order, which the interface
       specification states, and a longer gap is outside it.
     - ECO bench ``+test=ordering``: the one-cycle gap case, with the fence
       completed 8 cycles after W0's acknowledgment. Case
       ``eco_model_late_after_gap``.
   * - E3
     - high
     - A takes the count to -1 at *n* and W brings it to 0 one cycle later,
       so the completion is registered at *n* + 9, nine cycles after the last
       acknowledgment. A gap cycle gives *n* + 10, over the bound, and a stage
       added for the rule would add another cycle.
     - No stage added. The ECO revision's latency is measured on the
       acknowledgment-then-issue pattern and must be 9 cycles or less.
     - ECO bench ``+test=latency`` on every lane and both scopes, which
       prints ``bench_completion_latency_cycles`` 9 against the bound of 9.
       Case ``eco_model_ack_first``.
   * - E4
     - high
     - In the base order, A zeroes the count of *s* and the issue of a new
       write W2 of *s* in the same epoch follows at once. The base revision
       completes a waiting fence at *n* + 8, the ECO revision waits for W2's
       acknowledgment, so the port traces of the two revisions differ.
     - The reference model has an ECO setting that applies the rule as
       built. The ECO revision is compared with it, and the base revision
       with the model's base setting and the first RTL revision.
     - ECO bench ``+test=ordering`` (acknowledgment then new write on every
       bank at full rate) and case ``eco_model_new_write``, both failing on
       the base RTL. ECO trace comparison (``make compare-eco``) against the
       model's ECO setting on every ECO bench run. The base revision's
       ``make compare`` stays as it is.
   * - E5
     - medium
     - ``read_forward`` matches the word only, so alone it holds the flag of
       epoch *e* clear when the last acknowledgment of *s* in *e* is followed
       by its first write in *e* + 1, and the fence for *e* never completes.
       The delta is +1 both for op 0 and for op 1 with amount 1, so a delta
       compare also holds the flag behind a fan-out of one.
     - An op test and an epoch compare on the next update. One flop per bank
       (``no_issue_next``) keeps the queue head's op test one edge ahead, and
       the read stage's epoch is compared with the result stage's at the flag
       write. An update entering an empty queue is compared in full into the
       flop.
     - ECO bench ``+test=ordering``: the last acknowledgment of an epoch
       followed at once by the first write of the next, and by a fan-out of
       one. Cases ``eco_model_epoch_change`` and ``eco_model_fanout_one``.
       Murphi run ``pipeline_eco_any_epoch`` (epoch compare left out) fails
       as it must.

.. list-table::
   :header-rows: 1
   :widths: 5 7 36 26 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - V1
     - high
     - The count of *s* is 0. A is in the read stage in cycle *n* and in the
       result stage in *n* + 1 (count -1) with W behind it. In *n* + 2 W is in
       the result stage (count 0) and the read stage is empty. If the read
       stage's old contents still counted as W, the flag would stay clear for
       good and the fence would never complete.
     - None needed. At the flag write ``no_issue_next`` counts only with
       ``read_forward`` set or, while ``read_valid`` is low, with
       ``head_valid`` high.
       ``read_valid`` and ``read_forward`` are reset and registered from the
       bank's take of its queue head, and ``head_valid`` is decoded from the
       queue's reset space register, so old read-stage contents never hold a
       flag. ``no_issue_next`` needs no reset for the same reason.
     - ECO bench ``+test=latency``: the E3 pattern followed by idle cycles,
       with the completion due exactly 9 cycles after the acknowledgment.
   * - V2
     - high
     - The gap cycle of E2, seen against the requirements. At A's flag write
       W is at the queue head, which the requirements count as the next
       update in the bank's pipeline, but the rule looks at the read stage
       only.
     - The rule looks at the queue head as well when the read stage is empty,
       as the requirements ask. One edge before the flag write, while the
       queue is empty, the bank compares the update entering it and keeps
       the outcome in ``no_issue_next``. The interface specification states
       the tolerated order with the gap cycle in it.
     - ECO bench ``+test=ordering`` and case ``eco_model_late_after_gap``:
       the gap case with the fence waiting for W0.
   * - V3
     - high
     - The case of E1 under traffic. Lane 0 carries A and then W, and lane 1
       an update of another source of the bank, which the bank can take
       between them by lane order. Acknowledgments of two writes of *s* on
       lanes 0 and 1 in one cycle, with their issues in the next, fail the
       same way. The review estimates that at the sustained rate a third of
       late issues would meet another update of their bank this way.
     - None within the budget, since comparing further entries costs about
       48 gates a bank. The bank order is defined at the ports, by acceptance
       stamp and by lane between equal stamps, so a network can keep the
       tolerated order. The interface specification now states both.
     - ECO bench ``+test=ordering`` checks the specified early completion of
       the interleaved case, and Murphi run ``pipeline_eco_late_after_other``
       shows it.
   * - V4
     - medium
     - The review took the flag's load value from the zero detect, which
       would put the new AND after the SRAM read, the forward mux, the adder
       and the zero detect, on 2,048 flag endpoints at SS with the clock tree
       frozen.
     - None needed. The flag's load value is formed from ``head_valid`` and
       register outputs alone, ``result_zero`` among them, so the new gates
       follow the result-stage register and not the zero detect (Bochumo-FBT
       slice microarchitecture, section Counter bank).
     - ECO sign-off timing at SS with extracted parasitics and OCV, which
       includes the flag endpoints.
   * - V5
     - medium
     - The 9 cycles of the plan hold only if the base latency is 8. A base of
       9 would give 10 on the acknowledgment-then-issue pattern.
     - None needed. The base latency is 8 cycles, so the pattern gives 9.
     - Base bench ``+test=latency``: 8 cycles in the base revision's sign-off.
       ECO bench ``+test=latency`` on the pattern: 9 cycles.
   * - V6
     - medium
     - If the model's ECO setting copies the rule as built, the gap and
       interleaved cases complete early in the model and the RTL at the same
       cycle, and the trace comparison passes by construction.
     - Kept. The model's ECO setting applies the rule as built, because the
       trace comparison must match the RTL cycle for cycle. The independent
       checks are the ECO bench's own scoreboard, written from the
       specification, and the Murphi model, which checks that no fence
       completes while a write is outstanding under the tolerated order.
     - ECO bench scoreboard on every ECO bench run. Murphi runs
       ``pipeline_eco_late_issue`` (tolerated order, passes) and
       ``pipeline_base_late_issue`` (base rule, fails as it must).
   * - V7
     - medium
     - Only the message model was named, but gap cycles, the lane order and
       old read-stage contents are facts of the pipeline cycle by cycle.
     - The late write issue goes into the Murphi pipeline model, which has
       the banks and cycles. The message model applies each message in one
       step and cannot tell a gap or an interleaved update from the next
       cycle (Bochumo-FBT slice protocol models, section ECO revision). Each
       counterexample becomes a case for the ECO bench.
     - ``make model``: the five late-issue runs of the pipeline model. ECO
       bench ``+test=cases`` replays the seven ECO cases.
   * - V8
     - low
     - The plan put no RTL, model or bench change in a patch that make
       applies to a copy, and called the change a placement ECO although new
       nets in a routed database must be routed and extracted again.
     - The RTL and bench changes are patches in the ECO folder that make
       applies to a copy, and the model's ECO setting is an option that is
       off by default. The ECO stage routes the touched nets incrementally and
       extracts again. The limit of 400 instances is measured by the sign-off
       frozen check, as cells added plus cells moved.
     - ECO sign-off: the frozen check (cells added plus moved at most 400)
       and equivalence with the patched RTL. ``make signoff`` builds and
       checks both revisions.

The second review also found these sound: the gate and flop budget (about
five gates and one flop a bank), the need for both the op flop and the epoch
compare, the adjacent case, an epoch change, a new write directly behind the
true last acknowledgment, back-to-back late issues on one lane, the -1
transient in the 16-bit count, reset, scan and the clock tree. It could not
tell whether the bank queue keeps the op at its head. It does, and the head's
op reaches the bank beside its word and epoch. It also asked whether a count
below zero is reported. It is not, because an acknowledgment ahead of its
issue is legal in the ECO revision's order and the count is applied in two's
complement as in the base revision. As built, the rule needs more gates than
the budget that this review found sound (Bochumo-FBT slice specification,
section ECO revision).

Speed grade review
------------------

The plan for the 1.0 GHz grade (Bochumo-FBT slice specification, section
Speed grade) was reviewed on the requirements, the whole plan and the released
design's measured figures. The review found the budgets (965, 465 and 520 ps,
the 50 ps port window, the update loop near 680 ps), the crossing bound, scan
shift setup, power and the static drop consistent, and five faults, each
fixed in the plan before the flow changed.

.. list-table::
   :header-rows: 1
   :widths: 5 7 36 26 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - high
     - The worst input path's capture register was reported 62 ps ahead of
       a 295.8 ps reference pin, while the integration notes gave a mean
       insertion delay of 161.3 ps. On one time frame the register would be
       late, not early, and the path would miss by about 105 ps instead of
       83.
     - Every port register was listed with its offset at each corner against
       the mean that the budget uses, and the two figures were explained
       before any fix was sized. The 295.8 ps is the reference register's
       late arrival; the mean is 274.5 ps. The 161.3 ps came from the
       project's clock skew script, which extracted parasitics without
       reading them back, and it now reads its SPEF.
     - Speed grade record, sections Measurement on release 1.2 and Clock
       offsets of the port registers. ``make clock-skew`` at every corner.
   * - G2
     - high
     - ``u_ingress.event_ready`` captures ``evt1_data`` and drives
       ``evt1_ready``. Pinning it at the mean gains 62 ps of the 83 needed
       and leaves the rest unsized.
     - Fixed at the cause. The slot fields no longer wait on the lane's
       decode, and ready is selected by the kept update from two outcomes
       formed from registered state, which took the two buffer trees off the
       path. Per-path clock offsets stayed in reserve and were not needed.
     - Sign-off port budgets at 1.0 GHz and 900 MHz, ``make clock-skew`` and
       ``make clock-skew-900`` at every corner, ``make compare``.
   * - G3
     - medium
     - Starting utilization was 46.95% against the project's 47 ± 1%, and a
       synthesis at a 10% shorter period can grow by more than 2%.
     - The first 1.0 GHz synthesis was checked before anything else.
       Synthesis keeps release 1.2's settings, which set no period, and the
       speed sizing is left to placement repair.
     - ``make targets`` on the first 1.0 GHz placement: 47.21%.
   * - G4
     - low
     - The ECO revision's +30.8 ps against the base's +27.7 on a path that the
       ECO does not change shows that its routing differs, so the base's
       figure says nothing of the ECO revision at 1.0 GHz.
     - The two revisions' worst port paths are compared path by path, and
       the ECO revision has its own sign-off run at 1.0 GHz on its own
       routing.
     - ECO sign-off at 1.0 GHz, path comparison in the speed grade record.
   * - G5
     - low
     - A register clocked 50 ps late at SS is about 29 ps late at FF, and its
       scan input from a register at the mean has no logic between them, so
       hold at FF (margin +6.3 ps) fails in ``shift``.
     - Delayed registers are kept next to each other in their chains with
       hold cells on the links into each group. No register was delayed,
       so the case did not arise; hold cells are counted by class against
       release 1.2's 563.
     - Sign-off hold at FF in both modes, ``make hold-classes``.
