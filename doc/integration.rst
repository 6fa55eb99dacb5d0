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
``clk``    1.0 GHz     100 MHz     west edge centre
``hclk``   450 MHz     100 MHz     north edge
=========  ==========  ==========  ============================================

- The block treats ``hclk`` as asynchronous to ``clk`` even where the chip
  derives both from one source. Every AHB port is timed against ``hclk`` at
  the block's own ``hclk`` pin, so the AHB master must run on that same clock.
- The block is built once with ``clk`` at 1.000 ns and is checked for
  sign-off at two speed grades, 1.0 GHz and 900 MHz (1.111 ns). Every port
  budget below is the same at both grades, so the chip may run a slice at
  either period.
- The block has its own balanced tree from each clock pin. Its insertion delay
  to the port registers is in the Liberty view, and the chip must account for
  it when it times the router and the AHB master against the block. In the
  development build of commit ``85b57c7`` the mean insertion delay of
  ``clk`` is 273.6 ps at SS and 154.7 ps at FF, and that of ``hclk`` 78.2 ps
  and 48.2 ps, each the mean of every register's arrival midway between
  early and late, with the extracted parasitics read. Earlier notes gave 161.3 ps
  and 92.4 ps for release 1.2, from a measurement whose session had extracted
  the parasitics without reading them back; read properly, release 1.2 gives
  274.5 ps and 154.9 ps, close to the present build.
- The port registers and SRAM clock pins of each clock arrive within 5% of
  the period of their clock's mean insertion delay (50.0 ps for ``clk`` at
  1.0 GHz, 55.6 ps at 900 MHz, 111.1 ps for ``hclk``). In the development
  build of commit ``85b57c7`` the worst ``clk`` port register or SRAM clock
  pin lies -43.4 ps from the mean at SS and -24.3 ps at FF, and the worst
  ``hclk`` one -30.9 ps at SS.
- Both clocks must run while their reset is asserted, because every register
  resets synchronously.

Resets
------

``rst_n`` and ``hresetn`` are active low and may be asserted asynchronously,
in any order and with any overlap. ``rst_n`` may also be released
asynchronously, and the block synchronizes its release. ``hresetn`` must be
released synchronously to ``hclk``, after a rising edge, as AHB-Lite requires.
It reaches the AHB slave's response state as well as the fabric reset
synchronizer, so its release must meet the ``hclk`` input timing below, and
the sign-off crossing list names that path. Each reset must stay low for at
least two cycles of its own clock. Each reset alone is supported, with the
effects listed in the Bochumo-FBT slice interface (section Resets).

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

The block is timed with the external delays below, a ``BUFx2`` driver on
every input and a 5 fF load on every output, at both grades: the delays are
absolute and do not scale with ``clk``'s period. Every output comes from a
flop, so no path crosses the block from input to output. In the 1.0 GHz
build of commit ``85b57c7`` the worst input path has +39.8 ps at 1.0 GHz,
and no output path has less than +150 ps.

=====================================================  =====  ==========  ==========
Ports                                                  Clock  Input (ps)  Output (ps)
=====================================================  =====  ==========  ==========
``evtN_*``, ``req_*``                                  clk    500         445
``cplN_*``                                             clk    500         445
AHB-Lite transfer and response                         hclk   1,100       1,100
``hresetn``                                            hclk   500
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

- A source has at most one fence in flight. A second fence written into the
  table while the source's earlier fence is still there is tracked but sets
  error bit 6.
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
- The ECO revision also tolerates a write issue that arrives behind an
  acknowledgment, provided that it is the next update that its bank takes, at
  the next edge or one edge later with nothing taken between. At the ports
  that is the issue at the acknowledgment's edge on a higher lane, or one or
  two edges later on any lane, with no other update for the bank between
  them (Bochumo-FBT slice interface, section ECO revision). Outside that order
  a fence can complete early. Its latency on the acknowledgment-then-issue
  pattern is 9 cycles, against 8 for the base.

In every release run the bench measured a latency of 8 cycles on the base
revision and 9 on the ECO revision, from the last acknowledgment to the
completion, against a bound of 9.

The ECO revision is built on the base revision's frozen routed database by
netlist edits: in each bank one ``no_issue_next`` scan flop, on the clock leaf
of a nearby register of its bank on the ungated ``clk`` tree, and the gates
that load it and form the flags' load value (Bochumo-FBT slice specification,
section ECO revision), placed in filler space, with no cell of the frozen
database moved. Each new flop is spliced into a scan chain between two flops
of its own clock-gate leaf, so that no scan hop crosses between the ungated
tree and a gated branch. Every ECO route routes all signal nets again in
place, with the placement, the clock tree's wires and the grid kept.

On the database of commit ``85b57c7`` the ECO revision meets timing at both
grades, with +12.0 ps of setup at SS at 1.0 GHz and +123.0 ps at 900 MHz,
and the sign-off command gives SIGNOFF PASS at both ECO levels (run record
ECO revision: the flag rule decided one edge ahead). The ECO revision is not
signed off, because its change of 287 gates and 8 flops exceeds the
specification's budget of under 100 gates and at most one flop per bank.
No release run of it has been made, so its hand-off views have not been
written by a release run. The hand-off SDC is written at 1.0 GHz, with
``fbt_slice_900mhz.func.sdc`` at 900 MHz beside it, and the Liberty views
serve both grades.

The chip takes the revision that matches the ordering approved for its NoC
stepping. A network that keeps the base ordering may use either, but the ECO
revision then completes a fence later wherever an acknowledgment that zeroes a
count has the issue of a new write of the same source and epoch as the next
update in its bank.

Power
-----

The two revisions have the same grid, since the ECO stage adds nothing to it.

- The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide
  and 1.0 um apart, one ``VDD`` and ``VSS`` pair every 10.8 um (grid offset
  1.8 um) across the whole core. The block's M8 straps below them have the
  same width, spacing and pitch (offset 5.45 um) and cross them at right
  angles, joined by via arrays at a cut pitch of 0.114 um. M8 and M9 carry no
  signal of the block.
- The chip connects to the M9 pins, either with its own M9 straps at the same
  pitch and offset or from the pad layer above. The chip must route no signal
  over the block below M8, and none on M8 or M9 where it would cross the
  block's straps.
- Below M8 the block has straps of 0.544 um every 10.8 um on M7, 0.288 um
  and 0.12 um every 5.4 um on M6 and M5, rails on M1 and M2 at the row pitch,
  and M5 straps every 2.4 um over each SRAM, which join its M4 supply rails.
- The block is checked for a static IR drop of at most 2% per rail at
  TT, fed at its 16 M9 pin shapes of each rail, with each SRAM counted at
  2 mW and the switching activity of the bench's workload run. The chip's own drop
  to those pins adds to it, so the chip must hold its grid within the part of
  the chip budget that remains. The drop and the power figures of both
  revisions are estimates (see below).
- Signals of the block use M1 to M7.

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

Reading the routed layout into a router
---------------------------------------

The hand-off views hold no routed DEF, but the flow writes one beside the
final database (``build/fbt_slice/final.def``), and a chip-level ECO may read
either back into OpenROAD's detailed router. In releases 1.0 and 1.1 clock tree
synthesis gave the 508 clock nets non-default rules (``CTS_NDR_0`` to ``CTS_NDR_251``, the
layer's width and twice its spacing, 36 nm on M1 to M3), and the final DEF
carries them in its ``NONDEFAULTRULES`` section. The routed clock wires do not
hold that double spacing at their pin-access via stacks, where they lie
within the normal spacing of the rails and cell pins.

- On the release 1.0 base layout read back from ``5_2_detail_route``, one
  pass of the router with nothing changed reported 1,255 metal spacing
  violations (444 on M1, 810 on M2, 1 on M3). Every one named a clock net
  with a non-default rule, and 1,081 of them lay against the M1 and M2 rails,
  81 against a cell, 90 against another net and 3 against the same net.
- The same pass with the rules taken off those 508 nets, the wires
  unchanged, reported none (Routing on a reloaded database, section The
  cause). Release 1.1 wrote the same base database, so the figures hold
  for it. Release 1.2's tree carries two such rules (``CTS_NDR_0`` and
  ``CTS_NDR_1``), on 6 clock nets; its layout was not read back in this
  way.
- The router's own last pass in the base detailed route counted none, and
  the sign-off command's routing rules check and the platform's DRC deck find
  none on the same layout, since neither applies the non-default spacing.

A router that reads the layout back therefore reports these markers, and
setting the clock nets' rules aside for the route (as the ECO stage's local
route does) removes them. We did not check the clock nets' crosstalk or
delay where the double spacing is not held, beyond the sign-off timing on the
extracted layout, and we tried no router setting other than the rules set
aside. The router's checker run alone (``check_drc``) gave a different set of
markers that depends on the window it checks, which was not explained.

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
and those of the ECO revision to ``build/handoff/eco``; ``make release`` writes
them as the last step of each revision's branch. Each revision's views come
from that revision's own final database: the base revision's from the finish
stage of the flow, the ECO revision's from the ECO stage on the frozen base
database. The two sets are made by the same scripts, so the table holds for
both. Every OpenROAD session below runs OpenROAD 26Q2 on 4 threads, reads the
final database alone and writes one view; a session that logs an error or
leaves its view missing or empty stops the target.

==========================  ==================  ========  ==========================================
View                        Tool and session    Corner    Parasitics and constraints
==========================  ==================  ========  ==========================================
``fbt_slice.gds``           KLayout 0.30.8      none      The GDS that the finish stage (ECO stage
                            (``def2stream``),             for the ECO revision) streamed from its
                            inside the stage              final DEF with the platform's cell
                            that wrote the                layouts. The register file macros are
                            database                      empty cells in it.
``fbt_slice.lef``           OpenROAD, one       none      ``write_abstract_lef
                            session                       -bloat_occupied_layers``: pins, and M1 to
                                                          M9 blocked where used.
``fbt_slice.v``,            OpenROAD, one       none      ``write_verilog``; the first without
``fbt_slice.pg.v``          session for both              taps and fillers, the second with them and
                                                          with supply connections, for LVS.
``fbt_slice.spef``          OpenROAD, one       one RC    ``extract_parasitics`` with the platform's
                            session             corner    ``rcx_patterns.rules``, which hold one
                                                          process corner.
``fbt_slice_ss.lib``,       OpenROAD            SS, TT,   ``write_timing_model``, each corner in a
``_tt.lib``, ``_ff.lib``    (``write_timing_    FF, one   session of its own with that corner's
                            model``), one       per file  cell libraries alone, since a view written
                            session per                   with several corners loaded takes the
                            corner                        slow corner's clock arrival. The hand-off
                                                          SPEF is read at the view's corner, clocks
                                                          are propagated, and the ``func``
                                                          constraints are read without their
                                                          ``set_driving_cell`` lines, since the
                                                          command adds the clock port's driver to
                                                          every arc.
``fbt_slice.func.sdc``,     OpenROAD            SS        ``write_sdc`` of each mode's constraints,
``fbt_slice.shift.sdc``     (``write_sdc``),              with the SS libraries and the hand-off
                            one session per               SPEF loaded. The reasons for the
                            mode                          exceptions are in the source constraints
                                                          of the repository.
``reports/timing_*``        copied from the     SS, TT,   The sign-off run's setup and hold reports
                            revision's          FF        of each mode and corner, on the sign-off
                            sign-off run                  command's own extraction at each corner.
``reports/ir_VDD.rpt``,     copied from the     TT        The sign-off run's static IR drop of each
``ir_VSS.rpt``              revision's                    rail (see Power).
                            sign-off run
``eco/``                    copied              none      ECO revision only: the RTL and bench
                                                          patches and the ECO stage script.
==========================  ==================  ========  ==========================================

The Liberty views and the SDC rest on the hand-off SPEF, which is one
extraction used at all three corners; the sign-off run's reports rest on its
own extraction for each corner. The two were not compared view by view.

What was not checked, and what rests on estimates
--------------------------------------------------

The same list holds for both revisions unless it names one.

- The register file macros have only a typical timing view, which is used at
  every corner with a 10% derate. Every path slack through an SRAM at SS and
  FF, their power and with it the IR drop and the power figures are
  estimates.
- The IR drop and power figures also rest on the activity of one bench run
  (``test=workload``) without cell delays, so glitch power is left out.
- DRC is the platform's KLayout deck, and LVS traces metal to the cell pins,
  since the kit has no LVS deck. In each sign-off run the deck ran on 44 of
  the die's 216 windows, which the run's seed draws; the other windows were
  not checked by the deck in that run. Markers in 16 rules that stock blocks
  of the platform also break are counted and not judged: 26,497 on the base layout
  and 26,524 on the ECO layout in the release 1.2 run. The two register file
  macros have no layout and are checked as their LEF pins.
- Equivalence of each final netlist with its synthesized netlist was proved
  with ``scan_en`` and ``test_mode`` low only, and the 16 ``scan_out`` ports
  were not compared; scan shift is covered by the project's shift simulation
  of the final netlist, not by a proof.
- The SRAMs are in no scan chain and have no built-in test.
- The Liberty views and the SDC rest on one extraction (see Hand-off views).
- Mutants that survive the bench: in the sign-off draw of the base revision
  one control mutant in the bank's forward select, proved equal at the bank's
  ports with ``scan_en`` and ``test_mode`` low by the project's own proof,
  and in extra draws of both copies the survivors listed in the run record
  Surviving mutants of the bench, each with a proof or a reason worked out by
  hand. One of them shows only with ``hclk`` faster than specified.
- The bench does not stop ``hclk`` during a core reset while an access waits
  for the crossing to go idle, so the OKAY outcome that the interface gives
  for that case (section Resets) is not simulated.
- Equivalence of the ECO revision's final netlist with the patched RTL's
  synthesis is the sign-off command's check; the two revisions' netlists were
  not compared with each other.
