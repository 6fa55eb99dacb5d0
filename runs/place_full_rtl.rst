First RTL revision through detailed placement
=============================================

The RTL of commit ``60ef04f`` was taken from synthesis through detailed
placement with ``make place`` on 8 threads, with the flow's settings as
committed beside it. Every stage check and the floorplan check passed
(``floorplan: 124 passed, 0 failed``).

.. image:: place_full_rtl.png

Synthesis
---------

Yosys mapped the RTL at the slow corner with LVT, RVT and SLVT cells and
``flow/abc.script``. The count includes ABC's output buffers, most of which
placement removes.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - ``g_bank[0..7].u_bank``, each
     - 1,625 to 1,757
     - 393
   * - ``g_bank[0..7].u_queue``, each
     - 1,088 to 1,124
     - 218
   * - ``u_fence_table``
     - 22,989
     - 1,858
   * - ``u_ingress``
     - 2,942
     - 297
   * - ``u_reduce``
     - 1,242
     - 144
   * - ``u_barrier``
     - 1,133
     - 154
   * - ``u_cdc``
     - 533
     - 128
   * - ``u_ahb``
     - 386
     - 52
   * - ``u_completion``
     - 350
     - 50
   * - ``u_regs``
     - 247
     - 40
   * - reset synchronizers and top
     - 40
     - 5
   * - total
     - 52,630
     - 7,616

The fence table is twice the 11,000 cells of the budget at 64 entries, and the
whole netlist is 52,630 cells against 31,300 planned. With taps and repair
buffers the slice places 53,282 instances, which matches the requirement of
about 50,000, so ``FENCE_ENTRIES`` stays at 64.

Floorplan and placement
-----------------------

Standard cells and the ten macros (6,665 and 2,434 um2) set the core to
170.64 by 113.67 um at 46.9%, in a die of 174.96 by 117.99 um. The bank tiles
are 34.13 um wide. 7,612 flops became SDFH, and the four flops of the two reset
synchronizers kept their asynchronous set. Tapcell placed 735 taps and 2,138
end caps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps)
     - Setup TNS, SS (ps)
     - Setup WNS, FF (ps)
     - Utilization
     - Instances
   * - global placement
     - +77.8
     - 0
     - +363.2
     - 49.4%
     - 52,814
   * - repair
     - +77.8
     - 0
     - +353.9
     - 49.5%
     - 53,282
   * - detailed placement
     - +70.4
     - 0
     - +351.4
     - 49.5%
     - 53,282

Timing is with ideal clocks, 5% OCV, 35 ps setup uncertainty and placement
parasitics. The worst path runs from the acceptance stamp to the reduction's
horizon compare:

.. code-block:: text

   Startpoint: u_ingress.now[5]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_reduce.horizon[4]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
       10   11.13  143.39  117.38  117.38 ^ u_ingress.now[5]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
                                  981.31   data arrival time
                                 1051.71   data required time
                                   70.40   slack (MET)
 Global placement ended with no routing overflow
(``GPL-0041 Total routing overflow: 0.0000``). SLVT cells are 13.2% of the
standard cells.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time (s)
   * - synthesis
     - 111
   * - SDC check of both modes
     - 29
   * - floorplan, scan, taps, power grid
     - 99
   * - global placement
     - 853
   * - repair
     - 63
   * - detailed placement
     - 121
   * - total, wall clock
     - 1,283

What was not checked
--------------------

- Hold and clock skew, since no clock tree is built yet.
- Routing, DRC and IR drop.
- Scan chains, which are not stitched yet. SI of each scan flop is looped from its own QN.
- The SRAM paths rest on the macros' typical-only Liberty with a 10% derate, so their slack is an estimate.
