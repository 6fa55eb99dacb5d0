Fence table at 56 entries
=========================

The first RTL revision placed 53,282 instances at 64 fence table entries,
with the fence table at 22,989 cells and about 360 cells an entry. Commit
``c7d645f`` sets ``FENCE_ENTRIES`` to 56, and the flow was run again through
detailed placement with ``make place`` on 8 threads. Every stage check and the
floorplan check passed (``floorplan: 124 passed, 0 failed``).

.. image:: place_56_entries.png

.. list-table::
   :header-rows: 1

   * - Figure
     - 64 entries (``60ef04f``)
     - 56 entries (``c7d645f``)
   * - cells after synthesis
     - 52,630
     - 49,250
   * - flops
     - 7,616
     - 7,384
   * - ``u_fence_table`` cells
     - 22,989
     - 20,038
   * - core (um)
     - 170.64 x 113.67
     - 167.13 x 111.51
   * - bank tile width (um)
     - 34.13
     - 33.43
   * - utilization at the floorplan
     - 46.9%
     - 46.8%
   * - taps and end caps
     - 2,873
     - 2,833
   * - placed instances
     - 53,282
     - 50,536
   * - utilization after placement
     - 49.5%
     - 50.1%
   * - setup WNS at SS (ps)
     - +70.4
     - +67.9
   * - setup TNS at SS (ps)
     - 0
     - 0
   * - setup WNS at FF (ps)
     - +351.4
     - +345.0
   * - SLVT share of the cells
     - 13.2%
     - 13.3%
   * - routing overflow after global placement
     - 0
     - 0
   * - run time, wall clock (s)
     - 1,283
     - 1,331

The worst path is again the acceptance stamp into the reduction's horizon
compare:

.. code-block:: text

   Startpoint: u_ingress.now[3]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_reduce.horizon[2]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
                                  67.92   slack (MET)

Global placement took 885 of the 1,331 seconds. Timing is with ideal clocks
and placement parasitics, so hold, clock skew, routing and IR drop are not
judged here, and the SRAM paths rest on a typical-only view.
