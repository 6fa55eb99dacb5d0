Routing on a reloaded database
==============================

The base revision's ECO stage and the ECO revision both change a few cells
of a routed database and route again. On the closure run's database
(commit ``60ec95e``) such a route started from about 1,300 violations on M1
and M2 and did not converge in two passes of 19 minutes each, although the
detailed route stage had ended with none. These runs look for the cause. All
are on the closure run's ``5_2_detail_route`` files, which that stage wrote
before its extraction, with 4 threads.

What the stage left
-------------------

The detailed route stage's log ends its fourth pass with ``Number of
violations = 0``. The sign-off run of that layout (a diagnostic run, not a
signed-off one; ``runs/closure.rst``) passed its routing rules check (0
violations, 0 shorts, 0 of 51,197 signal nets open) and the kit's DRC deck on
the GDS (258 rules, 0 violations).

The database and the DEF hold the same wires
--------------------------------------------

The database was read into a fresh session and written out as DEF. Its
``NETS`` section equals the one the stage wrote, line for line (no line
differs). Whatever the router sees after reading one of them, it sees after
reading the other.

The router's checker on the read-back layout
--------------------------------------------

``drt::check_drc`` over the whole die, in a session that read the stage's
DEF with the same LEFs, reported 616 markers in 188 s (at a peak of 44 GB).
The same check on the database, where the guides are loaded too, grew past
24 GB and was stopped by the kernel for want of memory, with other runs
beside it.

``scripts/classify_markers.py`` (a design aid) reads each marker's nets from
the DEF and names the shapes of those nets that touch it: wire bodies, end
extensions, via pads and the router's patches (``RECT`` in the DEF):

.. code-block:: text

   616 markers; markers touching each kind:
     via 612, wire 564, patch 108, end 4
   count  type | layer | nets | shapes of the named nets under the marker
     243  Lef58EolKeepOut | M2 | 1 net | via+wire
      96  Lef58EolKeepOut | M3 | 1 net | via+wire
      58  Metal Spacing | M2 | 1 net | via+wire
      27  Lef58EolKeepOut | M2 | 1 net | patch+via+wire
      24  Metal Spacing | M3 | 1 net | via+wire
      22  Lef58SpacingEndOfLine | M2 | 1 net | via+wire
      21  Corner Spacing | M3 | 2 net | via+wire
      18  Corner Spacing | M2 | 2 net | via+wire
      16  Lef58EolKeepOut | M3 | 2 net | patch+via
      16  Min Width | M3 | 1 net | patch+via
      ... (26 smaller rows)

With via names (``--via-names``), 578 markers touch a ``VIA23`` pad and 342
a ``VIA12`` pad: they sit at the stacks of pin access, where a cell pin on M1
is taken up through M2 to M3. 542 of the 616 name one net only, that is, the
checker finds the net too close to itself. 108 touch a patch, 4 an end
extension. None names a pin, an obstruction or the grid.

The router with nothing changed
-------------------------------

``scripts/route_reload.tcl`` reads the stage back and runs the detailed
router over it with nothing changed, no wire removed and no new guide. Its
first pass (iteration 0) ended with the same count whether the layout was
read from the database or from the DEF with the stage's guides: 1,246
violations, all metal spacing, 439 on M1 and 807 on M2. Both runs were
stopped in their second pass, so neither wrote a DRC report of its own (a
first attempt from the database was stopped at 70% of the first pass, with
770 violations then, to free memory). The markers of the router's first pass
therefore differ in kind from the checker's (spacing on M1 and M2 against
end-of-line rules on M2 and M3), but both appear only on the read-back
layout.

Finding
-------

Read back from either file, the routing that the stage wrote does not look
to the router as it did when its last pass counted none: its checker finds
616 markers, nearly all at the via stacks of pin access, and its first pass
1,246 spacing violations on M1 and M2, where sign-off's rule check and the
DRC deck find none on the same layout.
Both files hold the same wires, so the flow's order of writes is not the
cause; that points to how OpenROAD's router takes back a layout that it
wrote. No router setting was tried (pin access, via generation or patch
options); only the two ways of reading were.

The flow therefore does not route around reloaded wires. ``flow/route.tcl``
removes the wires of every signal net, keeps the placement, the clock tree's
wires and the grid, and routes again along the guides; the base revision's
ECO stage (``flow/eco.tcl``) does so only when its repair changed a cell, and
the ECO revision's stage does so after its edits. The windowed route in a
second session is gone from ``flow/eco_revision.tcl``.

In the freeze run (``runs/freeze.rst``) the base ECO stage changed no cell,
so its routing stands as the detailed route stage left it.
