Scan enable timed as a functional input
=======================================

The first run of the full RTL through global placement ended with a setup
slack of -1101 ps at the slow corner. The flow reads the functional SDC with
``scan_en`` left free, so that shift paths get hold repair, and the port then
carried the 500 ps input budget of every other functional input. Its net
reaches all 7,612 scan flops, and the timing-driven buffering inside global
placement built it as a chain of more than 20 slew buffers:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_ingress.request_entry_valid[0]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
                         500.0  500.0 v input external delay
        9   13.5   27.8   38.2  561.7 v load_slew1060/Y (BUFx6f_ASAP7_75t_L)
       ...
                              1024.6   data required time
                              2125.8   data arrival time
                             -1101.2   slack (VIOLATED)

The repair stage started on 7,912 violating endpoints, the worst of them
``SE`` pins, so setup repair would have spent its effort on a path that
functional operation never exercises. In shift mode the port is held by case
analysis, and scan enable switches between shift and capture within one 10 ns
shift period.

The flow branch of the functional SDC now bounds ``scan_en`` with
``set_max_delay 9000`` from the port and no hold check. Sign-off never reads
that branch: it holds ``scan_en`` at 0 in functional mode and at 1 in shift
mode. The run was stopped in the repair stage and the same global placement
was timed again with the new constraint.

.. list-table::
   :header-rows: 1

   * - Global placement, SS, 5% OCV
     - WNS (ps)
     - TNS (ps)
     - Worst endpoint
   * - ``scan_en`` at the 500 ps input budget
     - -1101.2
     - -2,478,701
     - ``u_ingress.request_entry_valid[0]/SE``
   * - ``scan_en`` bounded at 9 ns
     - -314.8
     - -91,872
     - ``u_completion.fence_message[14]/D``

The remaining miss was a serial chain of fifteen AND5 gates in the fence
table's completion select, which the next record takes up. Hold was not
looked at, since the clock tree is not built at this stage.
