Restructured selects and the fence table size
=============================================

The first RTL revision placed with +77.8 ps of setup slack after global
placement, but four path groups were within 250 ps of the period and the
clock tree is still to come. The worst ran into the reduction's horizon, next
came the bank queues' free count and the ingress admission, then the fence
table's completion select and allocation. Each was restructured without any
change at the ports:

- the completion select picks the lowest done entry in two levels of eight,
  with AND-OR muxes for the fence data,
- the lowest free entry is a one-hot pointer register computed a cycle ahead,
- the horizon is an all-pairs compare matrix of the nine reports with a
  one-hot pick,
- the bank queue's next tail and free count are chosen among precomputed
  cases, and the ingress keeps the age order of each pair of slots in a flop.

New assertions hold each structure to the one it replaces (pointer equal to the
lowest free entry, exactly one horizon pick, no rank-1 entry without rank 0,
stored slot order equal to the age compare). Each was seen to fire on a
deliberately broken copy. The port traces of all eleven testbench runs, with
``+trace``, are byte-identical to those of the first RTL revision at 64 and at
56 entries, and ``model/compare_trace.py`` reports no mismatch on any of them.

Both placements below were synthesized at 64 fence entries, with ideal
clocks, 5% OCV and placement parasitics at SS.

.. list-table::
   :header-rows: 1

   * - Endpoint group, slack after global placement (ps)
     - First RTL revision
     - Restructured
   * - ``u_completion.fence_message``
     - +221.2
     - +292.7
   * - ``u_fence_table.fence_ready``
     - +234.2
     - +523.7
   * - ``u_fence_table.free_pointer``
     - (new)
     - +139.3
   * - ``u_reduce.horizon``
     - +77.8
     - +232.7
   * - bank queue free count
     - +107.8
     - +208.8
   * - ``u_ingress``
     - +157.6
     - +174.2
   * - worst, SS and FF
     - +77.8 and +363.2
     - +139.3 and +370.0
   * - cells at synthesis, flops
     - 52,630 and 7,616
     - 52,144 and 7,708

The worst path after the change runs from ``core_in_reset`` through the credit
check and the completion select into ``free_pointer``.

Fence table size
----------------

At 64 entries the slice placed 53,282 instances. With ``FENCE_ENTRIES`` at 56
and the first RTL revision, the clean-clone CI run of commit ``c7d645f``
synthesized 49,250 cells (20,038 in the fence table, 7,384 flops) and placed
50,066 instances after global placement, at 50.0% utilization with 13.5% SLVT
cells and +73.6 ps of setup slack at SS (+355.5 ps at FF). That run took 23
minutes for the whole CI target.

The clean-clone CI run of commit ``def125c``, the restructured RTL at 56
entries, synthesized 49,349 cells (7,468 flops) and placed 49,995 instances
after global placement, at 50.1% utilization with 14.0% SLVT cells and
+81.4 ps of setup slack at SS (+360.4 ps at FF). Its whole CI target took 17
minutes. The mutant check passed with 4 survivors of 30 over all modules and
4 of 20 in control logic.

Not checked: repair and detailed placement were not run on the restructured
RTL, and no netlist was simulated. Hold and clock skew wait for the clock
tree.
