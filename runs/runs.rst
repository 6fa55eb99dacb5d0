Placement runs
==============

Figures are at the slow corner with 5% OCV and ideal clocks, after the stage
reached. Hold is not judged before the clock tree, and no run has been routed
yet.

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
   * - :doc:`place_scan_enable`
     - working copy before ``60ef04f``
     - global placement, stopped in repair
     - -1101.2
     - -2,478,701
     - not built
     - not kept
     - not run
     - 51.3% of the core
   * - :doc:`synth_abc_script`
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
   * - :doc:`place_full_rtl`
     - ``60ef04f``
     - detailed placement
     - +70.4
     - 0
     - not built
     - 0
     - not run
     - 9,600 um2, 49.5%
