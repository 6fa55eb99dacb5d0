Runs
====

Setup figures are at the slow corner with 5% OCV after the stage reached,
with ideal clocks before the clock tree and extracted parasitics after
detailed routing. Hold is not judged before the clock tree; where it is
given, it is the worst of SS and FF. Each run that decided something has a
record beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
   * - Scan enable timed as a functional input
     - working copy before ``60ef04f``
     - global placement, stopped in repair
     - -1101.2
     - -2,478,701
     - not built
     - not kept
     - not run
     - 51.3% of the core
   * - ABC script for the slow corner
     - same working copy
     - synthesized netlist, no wires
     - -206.9, then +104.7
     - -12,169, then 0
     - not built
     - none
     - not run
     - 49,332, then 53,146 cells
   * - first placement with ``flow/abc.script``
     - later working copy before ``60ef04f``
     - detailed placement
     - +53.4
     - 0
     - not built
     - not kept
     - not run
     - 9,817 um2, 50.2%
   * - First RTL revision through detailed placement
     - ``60ef04f``
     - detailed placement
     - +70.4
     - 0
     - not built
     - 0
     - not run
     - 9,600 um2, 49.5%
   * - Restructured selects and the fence table size, first revision as placed again
     - ``60ef04f``
     - global placement
     - +77.8
     - 0
     - not built
     - 0
     - not run
     - 52,814 instances, 49.4%
   * - Restructured selects and the fence table size
     - restructured selects, 64 entries
     - global placement
     - +139.3
     - 0
     - not built
     - 0
     - not run
     - 52,698 instances, 50.0%
   * - Restructured selects and the fence table size, CI run at 56 entries
     - ``c7d645f``
     - global placement
     - +73.6
     - 0
     - not built
     - 0
     - not run
     - 50,066 instances, 50.0%
   * - Fence table at 56 entries
     - ``c7d645f``
     - detailed placement
     - +67.9
     - 0
     - not built
     - 0
     - not run
     - 9,346 um2, 50.1%
   * - Restructured selects and the fence table size, CI run
     - ``def125c``, restructured, 56 entries
     - global placement
     - +81.4
     - 0
     - not built
     - 0
     - not run
     - 49,995 instances, 50.1%
   * - First full pass to GDS, sign-off in both modes (`record <route_first_pass.rst>`__)
     - ``dc96dd4``
     - GDS
     - +27.4
     - 0
     - +9.9 ps at FF
     - 0
     - 0 router, 0 DRC
     - 10,456 um2, 56.2%
   * - Hold repair at its cause and pins on tracks, ECO stage stopped (`record <closure.rst>`__)
     - ``40db8a0``
     - ECO stage (reroute not converging)
     - +13.1 at global route
     - 0
     - +10.0 ps at FF, global route
     - 0
     - 1,242 router violations after reload
     - 9,978 um2, 53.6%
   * - The same with a 25% slew margin at global route, diagnostic sign-off (`record <closure.rst>`__)
     - ``60ec95e``
     - detailed route; finish by hand for sign-off
     - +23.5
     - 0
     - +5.0 ps at FF
     - 0
     - 0 router, 0 DRC; 40 slew misses
     - 9,982 um2, 53.6%
   * - Netlist freeze: fanout limit 40, route in place, ``make signoff`` from a fresh clone (`record <freeze.rst>`__)
     - ``9a3c9de``
     - GDS, SIGNOFF PASS
     - +31.7
     - 0
     - +6.5 ps at FF
     - 0
     - 0 router, 0 DRC
     - 10,001 um2, 53.7%
   * - ECO revision on the frozen database, sign-off (`record <eco_revision.rst>`__)
     - ``26c2560``, sign-off ``a46d532``
     - GDS, SIGNOFF PASS
     - +33.0
     - 0
     - +2.7 ps at FF
     - 0
     - 0 router, 0 DRC
     - 10,010 um2, 53.8%
   * - Release 1.0: ``make release`` from a clean checkout, both revisions under ``--release`` (`record <release.rst>`__)
     - ``fa9e851``
     - GDS and hand-off views of both revisions, SIGNOFF PASS for each
     - +31.7 base, +33.0 ECO
     - 0
     - +6.5 ps base, +2.7 ps ECO, at FF
     - 0
     - 0 router, 0 DRC
     - 10,001 um2, 53.7% (base)
   * - Release 1.1, first run: ``make release`` from a clean checkout, with each new flop spliced within its clock-gate leaf (`record <release_1_1.rst>`__)
     - ``bc40125``
     - GDS and hand-off views of both revisions; SIGNOFF PASS for the base, SIGNOFF FAIL for the ECO revision on one recorded figure (``eco_cells_touched`` 48 against 49)
     - +31.7 base, +36.5 ECO
     - 0
     - +6.5 ps base, +7.3 ps ECO, at FF
     - 0
     - 0 router, 0 DRC
     - 10,001 um2, 53.7% (base)
   * - Release 1.1: ``make release`` from a clean checkout of the commit with the ECO figures recorded (`record <release_1_1.rst>`__)
     - ``fa70a62``
     - GDS and hand-off views of both revisions; SIGNOFF PASS for both, every figure and final database equal to the first run's
     - +31.7 base, +36.5 ECO
     - 0
     - +6.5 ps base, +7.3 ps ECO, at FF
     - 0
     - 0 router, 0 DRC
     - 10,001 um2, 53.7% (base)
   * - Release 1.2 base, clock tree changes judged at the clock tree repair checkpoint, from release 1.1's placement (`record <area_recovery.rst>`__)
     - working copies before ``5eae7da``
     - ``4_2_cts_repair`` in each run
     - +5.8 to +11.9 (placement parasitics)
     - 0
     - 578 to 2,678 hold cells
     - not routed
     - not run
     - 51,614 to 53,756 instances
   * - Release 1.2 base, first build to GDS with the new tree, diagnostic sign-off (`record <area_recovery.rst>`__)
     - ``5eae7da``
     - GDS, SIGNOFF FAIL on clock pin slew at TT (68.9 ps against 60)
     - +35.4
     - 0
     - +6.2 ps at FF, 614 hold cells
     - 0
     - 0 router, 0 DRC
     - 9,655.8 um2, 51.9%
   * - Release 1.2 base, development build, diagnostic sign-off (`record <area_recovery.rst>`__)
     - ``e370456``
     - GDS, SIGNOFF FAIL on clock pin slew at TT (63.8 ps against 60, 6 pins)
     - +33.3
     - 0
     - +4.8 ps at FF, 631 hold cells
     - 0
     - 0 router, 0 DRC
     - 9,665.7 um2, 51.9%
   * - Release 1.2 base, run 16: a buffer per part of a spread gate's registers (`record <area_recovery.rst>`__)
     - working copy after ``2f95756``
     - clock tree repair, stopped in global route
     - +16.8
     - 0
     - 685 hold buffers (``RSZ-0032``)
     - not judged
     - not run
     - 51,895 instances
   * - Release 1.2 base, run 17: gate copies on the gate's tree net (`record <area_recovery.rst>`__)
     - working copy after ``2f95756``
     - clock tree repair, stopped in global route
     - +11.8
     - 0
     - 822 hold buffers (``RSZ-0032``)
     - not judged
     - not run
     - 51,999 instances
   * - Release 1.2 base, run 18: gate copies before the tree (`record <area_recovery.rst>`__)
     - working copy after ``2f95756``
     - clock tree repair, stopped in global route
     - +16.3
     - 0
     - 600 hold cells
     - not judged
     - not run
     - 51,718 instances
   * - Release 1.2 base, run 19: run 18 with tree buffers upsized (`record <area_recovery.rst>`__)
     - working copy after ``2f95756``
     - clock tree repair, stopped in global route
     - +16.7
     - 0
     - 588 hold cells
     - not judged
     - not run
     - 51,704 instances
   * - Release 1.2 base, development build: run 18 with gates moved to leaves, sign-off (`record <area_recovery.rst>`__)
     - ``d3b1244``
     - GDS, SIGNOFF PASS (base), then the ECO revision on it, SIGNOFF PASS
     - +32.7
     - 0
     - +6.8 ps at FF, 612 hold cells
     - 0
     - 0 router, 0 DRC
     - 9,717.1 um2, 52.2%
   * - Release 1.2 base, run 21: run 20 with each clock gate at its smallest size that holds 50 ps (`record <area_recovery.rst>`__)
     - working copy after ``45a6bab``
     - clock tree repair, in a scratch folder, not kept
     - +15.9
     - 0
     - 601 hold cells
     - not run
     - not run
     - 51,755 instances
   * - Release 1.2 base, attempt A: each clock gate at its smallest fitted size, copies only where the strongest falls short (`record <area_recovery.rst>`__)
     - working copy after ``9b168ad``
     - GDS; ``power`` check alone, 81.578 mW
     - +37.0 (flow)
     - 0
     - +7.6 ps at FF, 590 hold cells
     - 0
     - 0 router
     - 7,105.2 um2, 51,730 instances
   * - Release 1.2 base, attempt B: A with the tree builder's leaf buffer set to ``BUFx8`` (`record <area_recovery.rst>`__)
     - working copy after ``9b168ad``
     - global route, stopped in detailed routing
     - +11.2
     - 0
     - not judged
     - 0
     - not run
     - 51,826 instances
   * - Release 1.2 base, attempt C: A with each leaf buffer at its smallest size that holds 30 ps, sign-off (`record <area_recovery.rst>`__)
     - ``7e0abba``
     - GDS, SIGNOFF PASS (base), power 80.525 mW
     - +27.7
     - 0
     - +6.3 ps at FF, 563 hold cells
     - 0
     - 0 router, 0 DRC
     - 7,070.1 um2, 51,715 instances
   * - Release 1.2 ECO revision on attempt C's database, sign-off (`record <area_recovery.rst>`__)
     - ``7e0abba``
     - GDS, SIGNOFF PASS (ECO), power 80.56 mW
     - +30.8
     - 0
     - +6.2 ps at FF, no hold cell added
     - 0
     - 0 router, 0 DRC
     - 7,079.1 um2, 48 cells added
   * - Release 1.2: ``make release`` from a clean checkout of the commit with both revisions' figures recorded (`record <release_1_2.rst>`__)
     - ``5a3c9b9``
     - GDS and hand-off views of both revisions; SIGNOFF PASS for both, every figure and final database equal to the development builds'
     - +27.7 base, +30.8 ECO
     - 0
     - +6.3 ps base, +6.2 ps ECO, at FF
     - 0
     - 0 router, 0 DRC
     - 7,070.1 um2, 51,715 instances (base)
   * - Release 1.2's final database timed at 1.0 ns, sign-off timing alone (`record <speed_grade.rst>`__)
     - ``5a3c9b9``
     - timing of the release 1.2 GDS at 1.000 ns
     - -83.3 (173 endpoints, 142 on event ports)
     - -4,497
     - not judged
     - 0
     - not run
     - 7,070.1 um2, 51,715 instances
   * - 1.0 GHz attempt 1: ingress slots load while empty, ready selected late, the flow at 1.000 ns (`record <speed_grade.rst>`__)
     - ``e11097d``
     - GDS; SIGNOFF OPEN at 1.0 GHz (the locked bench's reset race only), SIGNOFF PASS at 900 MHz
     - +25.6 at 1.0 GHz, +121.2 at 900 MHz
     - 0
     - +7.5 ps at FF, 643 hold cells
     - 0
     - 0 router, 0 DRC
     - 7,139.3 um2, 52,332 instances
   * - 1.0 GHz ECO revision on attempt 1's database (`record <speed_grade.rst>`__)
     - ``e11097d``
     - GDS; SIGNOFF OPEN at 1.0 GHz (the locked bench's reset race only), SIGNOFF PASS at 900 MHz
     - +29.5 at 1.0 GHz, +115.7 at 900 MHz
     - 0
     - +7.5 ps at FF, no hold cell added
     - 0
     - 0 router, 0 DRC
     - 7,148.3 um2, 48 cells added
   * - Release 1.3: ``make release`` from a clean checkout of the commit with all four levels recorded (`record <release_1_3.rst>`__)
     - ``aa47fc6``
     - GDS and hand-off views of both revisions; SIGNOFF PASS for both at 900 MHz, SIGNOFF FAIL for both at 1.0 GHz (the locked bench's reset race only); every final database equal to the development builds'
     - +25.6 base, +29.5 ECO at 1.0 GHz; +121.2 and +115.7 at 900 MHz
     - 0
     - +7.5 ps at FF on both, 643 hold cells
     - 0
     - 0 router, 0 DRC
     - 7,139.3 um2, 52,332 instances (base)
   * - Bench takes each reset at the edge where the design samples it: traces at 1.111 and 1.000 ns, three reset runs at 0.95, 1.05 and 1.25 ns, late-reset and race probes (`record <speed_grade.rst>`__)
     - ``aa47fc6`` with the bench of ``61bc9ec``
     - RTL simulation; every trace at 1.111 ns unchanged, ``compare`` and ``compare-eco`` 12 of 12 at both periods
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
   * - Sign-off of all four levels with the fixed bench, ``signoff run --record`` on the development builds (`record <speed_grade.rst>`__)
     - ``aa47fc6`` with the bench of ``61bc9ec``
     - SIGNOFF PASS for ``fbt_slice_1ghz``, ``fbt_slice_1ghz_eco``, ``fbt_slice`` and ``fbt_slice_eco``, nothing pending
     - +25.6 base, +29.5 ECO at 1.0 GHz; +121.2 and +115.7 at 900 MHz
     - 0
     - +7.5 ps at FF on both, 643 hold cells
     - 0
     - 0 router, 0 DRC
     - 7,139.3 um2, 52,332 instances (base)
   * - Repairs: completion rounds and AHB slave idle in reset, one new layout at 1.000 ns, sign-off of the base revision (`record <repairs.rst>`__)
     - ``85b57c7``
     - GDS; SIGNOFF PASS for ``fbt_slice_1ghz`` and ``fbt_slice`` under ``--record``, ``make checks`` passed
     - +13.8 at 1.0 GHz, +124.8 at 900 MHz
     - 0
     - +6.5 ps at FF, 615 hold cells
     - 0
     - 0 router, 0 DRC
     - 7,151.8 um2, 53,137 instances
   * - Repairs: ECO revision with the queue-head term of its flag rule, on the new base (`record <repairs.rst>`__)
     - ``85b57c7`` with ``eco/rtl.patch`` of this change
     - ECO stage: routed clean, then stopped in its repair round at DPL-0036; no final database, sign-off not run
     - -226.2 at 1.0 GHz, before repair
     - -78,114.7
     - +5.9 ps at FF, before repair
     - 0
     - 0 router, DRC not run
     - 128 cells added (8 flops, 120 gates)
   * - ECO register, first form: head's full compare, word compare from the SRAM read enable (`record <eco_register.rst>`__)
     - ``85b57c7`` with ``eco/rtl.patch`` of ``32aee01``
     - ECO stage, first timing round; stopped
     - -260.5 at 1.0 GHz
     - not kept
     - not kept
     - 0
     - 0 router, DRC not run
     - 213 cells added (8 flops, 205 gates)
   * - ECO register with the head's op, gates at the queue's write ports (`record <eco_register.rst>`__)
     - ``85b57c7`` with ``eco/rtl.patch`` of ``d5d996d``
     - ECO stage, one repair round; failed its final timing
     - -33.4, then -4.7 at 1.0 GHz
     - not kept
     - not kept
     - 0
     - 0 router, DRC not run
     - 227 cells added, then 12 repair buffers
   * - ECO register with buffered read-stage fields and the latest clock leaf (`record <eco_register.rst>`__)
     - ``85b57c7`` with the ECO stage of ``03f7f0a``
     - ECO stage met timing; ``equiv`` and ``rtl`` failed on the drained flags
     - +14.5 at 1.0 GHz
     - 0
     - +6.7 ps at FF, no hold cell added
     - 0
     - 0 router, 0 DRC
     - 291 cells added
   * - ECO register, flags' load term selected by ``read_valid`` (`record <eco_register.rst>`__)
     - ``85b57c7`` with the ECO stage of ``8d01060``
     - GDS; SIGNOFF PASS for ``fbt_slice_1ghz_eco`` and ``fbt_slice_eco`` under ``--record``, ``make eco-checks`` open on ``eco-count`` only
     - +12.0 at 1.0 GHz
     - 0
     - +6.5 ps at FF, no hold cell added
     - 0
     - 0 router, DRC in sign-off
     - 295 cells added (293 and 2 repair buffers), none moved
