Bochumo-FBT slice integration notes
===================================

``fbt_slice`` is a hard block of one flat level in ASAP7, 172.53 by 115.02 um
(the outline fixed at RTL freeze), and the chip places eight of them in the
slice row. The NoC router
abuts its west edge and the response network its east edge. Ports and
registers are given in the Bochumo-FBT slice interface, and the design and its
margins in the Bochumo-FBT slice specification.

Clocks
------

=========  ==========  ==========  ============================================
Clock      Function    Shift       Pin
=========  ==========  ==========  ============================================
``clk``    900 MHz     100 MHz     west edge centre
``hclk``   450 MHz     100 MHz     north edge
=========  ==========  ==========  ============================================

- The block treats ``hclk`` as asynchronous to ``clk`` even where the chip
  derives both from one source. Every AHB port is timed against ``hclk`` at
  the block's own ``hclk`` pin, so the AHB master must run on that same clock.
- The block has its own balanced tree from each clock pin. Its insertion delay
  to the port registers is in the Liberty view, and the chip must account for
  it when it times the router and the AHB master against the block.
- The port registers of each clock arrive within 56 ps (``clk``) and 111 ps
  (``hclk``) of each other.
- Both clocks must run while their reset is asserted, because every register
  resets synchronously.

Resets
------

``rst_n`` and ``hresetn`` are active low and may be asserted and released
asynchronously, in any order and with any overlap. Each must stay low for at
least two cycles of its own clock. The block synchronizes the release
internally. Each reset alone is supported, with the effects listed in the
Bochumo-FBT slice interface (section Resets).

- At power-up we expect both resets asserted with both clocks running, then
  released in either order.
- After ``rst_n`` rises the core stays in reset for about 130 ``clk`` cycles
  while it clears its SRAMs. Software should poll ``STATUS`` bit 0 before the
  first access to a core register, because such an access gets ERROR until
  then. The event and request ports hold ``ready`` low for the same time.
- ``rst_n`` must be asserted together with the reset of the sources, the
  network that carries their events and the response router. No event,
  request, message or credit from before the reset may reach the block after
  it. The counters restart at zero, so a late acknowledgment would take a
  count below zero, and every fence on that source and epoch would then wait
  for good. Both credit lanes restart with their full credit count and ignore
  returns while the core is in reset, so a credit returned after the core
  leaves reset for a message sent before it sets error bit 4 or 5.
- With ``test_mode`` high both synchronized resets follow their ports
  directly, so the tester controls reset during scan.

Port timing
-----------

The block is signed off with the external delays below, a ``BUFx2`` driver on
every input and a 5 fF load on every output. Every output comes from a flop,
so no path crosses the block from input to output.

=====================================================  =====  ==========  ==========
Ports                                                  Clock  Input (ps)  Output (ps)
=====================================================  =====  ==========  ==========
``evtN_*``, ``req_*``                                  clk    500         445
``cplN_*``                                             clk    500         445
``h*``                                                 hclk   1,100       1,100
``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``     clk    500
every port in scan shift                               both   3,000       3,000
=====================================================  =====  ==========  ==========

The chip side of each port must meet the same split. For the router that
means its flops drive the west inputs within 500 ps of ``clk``, and it has
445 ps from the block's pins to capture ``evtN_ready`` and ``req_ready``. The
same holds for the response network at the east edge.

Credits
-------

Each completion lane sends only while it holds a credit, and has no ready
input. The block is hardened with ``CPL_CREDITS`` = 8, so the receiver must
buffer eight messages per lane and return one credit, as a one-cycle pulse on
``cplN_credit``, for each message that it frees. The credit loop counts the
block's output register, every flop between the block and the receiver's
buffer, the receiver's credit flop, every flop on the way back and the block's
credit port register. A loop of up to eight cycles keeps one message a cycle
on each lane. A longer loop stays correct but lowers the rate to 8/N messages
a cycle for a loop of N cycles.

Duties of the sources and the network
-------------------------------------

The fence check looks at two epochs of every source in the scope, which is
exact only while the sources and the network keep the following rules.

- A source has at most one fence in flight. A second fence from a source
  whose earlier fence is still in the table is tracked but sets error bit 6.
- A source fences epoch *e*, by either scope, only once every other source of
  the device has opened epoch *e*, so the open epochs of the device differ by
  at most one. Without device fences, the sources of the fence's own cluster
  are enough.
- Every write issue and invalidation fan-out of an epoch is accepted on an
  event lane no later than the fence that closes that epoch, because a fence
  counts only the updates accepted up to its own cycle.

Revisions
---------

Two revisions are delivered, with the same ports, pins, outline, clock tree
and macro places.

- The base revision counts on a write issue never arriving behind its own
  acknowledgment while other writes of the same source and epoch are
  outstanding, since the count would pass through zero in between.
- The ECO revision also tolerates a write issue that arrives one update
  behind an acknowledgment, provided that it is the very next update that its
  bank takes, in the next cycle (Bochumo-FBT slice interface, section ECO
  revision). Outside that order a fence can complete early. Its latency on the
  acknowledgment-then-issue pattern is 9 cycles, against 8 for the base.

The chip takes the revision that matches the ordering approved for its NoC
stepping. A network that keeps the base ordering may use either, but the ECO
revision then completes a fence later wherever an acknowledgment that zeroes a
count is followed at once by a new write of the same source and epoch.

Power
-----

- The supply pins ``VDD`` and ``VSS`` are on M9. The chip grid on M8 and M9
  runs over the block and lands on them, and the block's own straps on M5 to
  M7 connect below.
- The block is signed off for a static IR drop of at most 2% per rail measured
  from its M9 pins, with each SRAM counted at 2 mW. The chip's own drop to
  those pins adds to it, so the chip must hold its grid within the part of the
  chip budget that remains.
- Signals of the block use M1 to M7. The chip must route no signal over the
  block below M8.

Pins
----

=====  =====  ======  =====================================================
Edge   Pins   Layer   Ports
=====  =====  ======  =====================================================
west   172    M4      ``evt0`` to ``evt3``, ``req``, ``clk``, ``rst_n``
east   68     M4      ``cpl0``, ``cpl1``
north  96     M5      AHB-Lite slave, ``hclk``, ``hresetn``
south  34     M5      ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
=====  =====  ======  =====================================================

What the chip provides
----------------------

- ``clk`` and ``hclk`` as above, running through reset, and both resets.
- ``scan_en`` and ``test_mode`` held low in functional operation.
- Connections from the chip's test controller to the 16 scan chains, 0 to 14
  on ``clk`` and 15 on ``hclk``, shifted at 100 MHz. The SRAMs are in no chain, so they need
  their own test at chip level.
- An AHB-Lite master on ``hclk`` that makes only 32-bit word accesses.
  ``hburst``, ``hprot`` and ``hmastlock`` are ignored.
- Receivers on both completion lanes with eight entries each and a credit
  return per freed entry.
- A network that keeps the duties above, and software that writes a group's
  size before arrivals reach it (an arrival to an unconfigured group is
  dropped and sets error bit 3).

Hand-off views
--------------

``make handoff`` writes the views of the base revision to ``build/handoff/base``
and those of the ECO revision to ``build/handoff/eco``, each from that
revision's final database. It needs the sign-off runs of both revisions,
whose reports it copies.

======================================  =====================================================
View                                    How it is made
======================================  =====================================================
``fbt_slice.gds``                       The finish stage's GDS, streamed by KLayout from the
                                        final DEF with the platform's cell layouts. The
                                        register file macros are empty cells in it.
``fbt_slice.lef``                       Abstract of the final database (``write_abstract_lef``).
``fbt_slice_ss.lib``, ``_tt``, ``_ff``  ``write_timing_model``, one corner per session, from
                                        the ``func`` constraints without their driving cells.
``fbt_slice.v``, ``fbt_slice.pg.v``     Netlist of the final database, without and with supply
                                        connections.
``fbt_slice.spef``                      Extraction of the final database with the platform's
                                        rules.
``fbt_slice.func.sdc``, ``.shift.sdc``  The constraints of each mode as OpenSTA writes them on
                                        the final database. Their reasons for exceptions are in
                                        the source constraints of the repository.
``reports/timing_*``                    The sign-off run's setup and hold reports, for each mode
                                        at SS, TT and FF.
``reports/ir_VDD.rpt``, ``ir_VSS.rpt``  The sign-off run's static IR drop of each rail.
``eco/`` (ECO revision only)            The RTL and bench patches and the ECO stage script.
======================================  =====================================================

What was not checked
--------------------

- The register file macros have only a typical timing view, which is used at
  every corner with a 10% derate. Their path slacks, their power and with it
  the IR drop are estimates.
- DRC is the platform's KLayout deck, and LVS traces metal to the cell pins,
  since the kit has no LVS deck.
- The SRAMs are in no scan chain and have no built-in test.
