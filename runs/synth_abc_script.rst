ABC script for the slow corner
==============================

With the placement fix for ``scan_en`` in place, the worst path after global
placement ran from the fence table's valid bits through fifteen AND5 gates in
series to ``u_completion.fence_message`` (-315 ps). The completion select
loops over 64 entries with a running ``found`` flag, and Yosys's built-in ABC
script (one choice pass and one delay mapping) kept that priority chain as it
was written.

Both scripts were compared on the synthesized netlist, timed at SS with the
flow SDC and no wires, so the figures show logic depth alone:

.. list-table::
   :header-rows: 1

   * - ABC script
     - Cells
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Worst endpoint
   * - built-in, ``abc -D 1111``
     - 49,332
     - -206.9
     - -12,169
     - ``u_reduce.horizon[0]/D``
   * - two rounds of ``&syn2``, ``&if`` and ``&synch2`` (``flow/abc.script``)
     - 53,146
     - +104.7 (worst slack)
     - 0
     - ``u_reduce.horizon[1]/D``

The restructuring script rebuilds the priority chain and the reduction's
horizon compare as trees, for 8% more cells. The flow now maps with
``flow/abc.script``. The SLVT share of the netlist rose from 10.1% to 17.3%,
most of it ABC's output buffers, which placement removes. Only setup without
wires was compared here, and hold and area after placement were not.
