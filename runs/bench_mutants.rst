Surviving mutants of the bench
==============================

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic, from a seed of its own. Before this work the sign-off
draw of the base revision kept one control survivor (``take`` stuck at 1 in
the bank's forward bit) and that of the ECO copy none, and extra draws of the
ECO copy had kept six more. We ran three extra draws of each copy, read every
survivor against the specification and the interface, and either added the
port sequence that shows it to the bench or wrote down why no sequence
shows it. No RTL, ECO patch, mutant draw or sign-off setting changed.

Commands, each with its own ``--out`` folder (the ECO copy after
``make eco-src``):

.. code-block:: text

   signoff run signoff/fbt_slice.toml     --only lock,design,bench,coverage,mutants -j 2
   signoff run signoff/fbt_slice_eco.toml --only lock,design,bench,coverage,mutants -j 2
   signoff run signoff/fbt_slice.toml     --only mutants --seed N -j 2     N = 11, 12, 13
   signoff run signoff/fbt_slice_eco.toml --only mutants --seed N -j 2     N = 11, 12, 13, 1, 2, 3

The seeds of the earlier extra draws were not kept. Seeds 1 to 3 of the ECO
copy were drawn to find them again: seed 3 draws five of the six listed
survivors (barrier ``same_group``, queue data bit 20, the group RAM write
clock, ingress ``younger`` and ``core_done`` in the registers), and seed 1
draws queue and ``core_done`` mutants of the same kind. The sixth,
``held_error`` in the crossing, is drawn by seed 11 of the base revision.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - Before: survivors
     - After: survivors
   * - base, sign-off seed
     - 1 (100% of all, 95% of control)
     - 1 (100%, 95%), proved equal
   * - base, seed 11
     - 4
     - 2
   * - base, seed 12
     - 6
     - 4
   * - base, seed 13
     - 5
     - 5
   * - ECO copy, sign-off seed
     - 0 (100%, 100%)
     - 0 (100%, 100%)
   * - ECO copy, seed 11
     - 6
     - 2
   * - ECO copy, seed 12
     - 5
     - 4
   * - ECO copy, seed 13
     - 4
     - 4
   * - ECO copy, seeds 1, 2, 3
     - not drawn before
     - 2, 0 and 4

"Before" is the bench of release 1.1 (``fa70a62``), "after" the bench with
the sequences below; every survivor after is listed below with a proof or a
reason. Base seed 13 keeps its five because all five are of those kinds. In
one more draw of base seed 13, run on a machine loaded by other runs, the
command's own proof of ``|bank_sweep_busy`` stuck at 0 in ``core_in_reset``
did not finish within its minute and that mutant counted as a survivor. In
the three other draws of that seed, the last of them the one in the table,
it was proved equivalent (the group memories' sweep of 128 words outlasts
the banks' 64). Coverage stayed at 98.9% of lines and 99.2% of branches
in both copies, and every recorded bench figure (``bench_*`` in
``runs/signoff.csv``) is unchanged. The longest runs grew: ``test=counter``
from 11,446 to 37,404 cycles and ``test=ordering`` from 3,788 to 28,804
(about 1.7 s and 2.2 s in our own Verilator build).

New sequences
-------------

Each was seen to fail on its mutant and to pass on the design. The draws
after the change no longer keep any of them. Before that, the device window,
horizon, ``access_legal`` and crossing mutants were also built by hand in a
copy of the RTL with the design's assertions off, as the mutant check reads
it, and failed the new sequence. The queue mutants were run as the check
built them, its mutated netlist (``mutants/mutated.v``) with the new bench
and ``+signoff_mutant=N``, since the draw's text does not name the bit that
each one changes (the netlist shows an amount bit for 20 and 29).

.. list-table::
   :header-rows: 1

   * - Mutant (draw and number)
     - Sequence that shows it
     - Run
   * - drained flag hold path inverted, and a flag's write select stuck, in
       the ECO bank (ECO 11: 23, 92, 100)
     - Flag sweep: in 64 rounds one source of every cluster is taken to a
       count of 3 and back by five updates in epoch e; a cluster fence for
       e+2 must complete at once and one for e or e+1 must wait for the last
       acknowledgment. An odd number of updates leaves an inverted hold path
       inverted, and the fence that looks at neither e nor e-1 shows a flag
       that an update of another flag cleared.
     - ``test=counter``
   * - a cluster window term stuck at 1, cluster 19 (base 12: 29, ECO 12: 29)
     - the flag sweep
     - ``test=counter``
   * - a device window term stuck at 1, cluster 13 epoch 2 (ECO 1: 16)
     - Device sweep: one write open in a single cluster, in epoch e or e-1,
       and a device fence for e from another cluster, for every cluster and
       epoch.
     - ``test=counter``
   * - the horizon pick, bank 2 against the lanes (base 12: 6), and lane 0's
       second slot lost from the lanes' oldest stamp (hand-made, all six
       bits)
     - Horizon sweep: a write to a drained counter in lane 0's second slot
       and a cluster fence on it at one edge, in every bank, from each of the
       64 stamp values. The fence must wait for the write's acknowledgment.
     - ``test=ordering``
   * - a rank-1 queue entry taking an amount bit of lane 3's second slot,
       bank 0 (ECO 1: 20); a rank-1 entry losing an amount bit, bank 1 (ECO
       1: 29); a rank-1 entry's stamp bit 0 stuck at 1, bank 2 (ECO 3: 4)
     - Queue pair: three updates to one bank at one edge, the youngest in a
       lane's second slot, so that it waits and then enters the queue beside
       an update accepted one edge later with a cluster fence on it; every
       bank, four lane orders and two data patterns. The fence must wait for
       the later update, and every counter is checked through a fence after.
       The first pattern makes the later update a write and the waiting one a
       fan-out, the second makes the later one a fan-out of 15 and gives the
       waiting write an amount of 1,008, which a write ignores, so that any
       bit of one that leaks into the other moves a count.
     - ``test=ordering``
   * - ``access_legal`` stuck at 1 (base 11: 7, ECO 11: 7)
     - Four illegal transfers presented with the release of ``hresetn``,
       taken in the first cycle and held: each must end with ERROR.
     - ``test=fabric_reset``
   * - ``stale`` stuck at 0 in ``held_error`` (base 11: 108)
     - A read and a write in the crossing with ``rst_n`` falling just before
       the request rises and ``hclk`` stopped until the core is up: each must
       end with ERROR (interface, section Resets: an access waiting on the
       crossing ends with ERROR unless the core had answered it).
     - ``test=core_reset``

The bench check that a bad transfer gets ERROR without wait now also accepts
ERROR after a wait for a transfer taken in the first two cycles after
``hresetn``, which the interface holds until the slave's reset ends.

Proved equal at the ports
-------------------------

``make mutant-proofs`` (``scripts/mutant_equiv.py``) builds a miter of one
module and its mutant with Yosys, the register file macros reduced to what
their pins show (enables, addresses and masked write data, read data as a
shared free input) and the kit's clock gate modelled by its function, holds
``scan_en`` and ``test_mode`` low, toggles the clock at every step, starts
both from zeros and runs ``abc pdr`` in SBY. A proof holds for any inputs at
the module's ports, so it covers more than the slice can drive. The same
target runs the proof on a mutant of the same bank line that does change the
outputs (``head_collides`` stuck at 1 in the forward bit), which must give a
trace, and it does.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
   * - ``take`` stuck at 1 in the bank's forward bit (base sign-off draw: 90)
     - equal, about 4 minutes
   * - barrier ``a_group`` loaded in every cycle (base 13: 94, ECO 13: 94)
     - equal, under a minute
   * - barrier ``b_size`` loaded in every cycle (base 13: 107, ECO 13: 107)
     - equal, under a minute
   * - ``head_collides`` stuck at 1 in the bank's forward bit (the check's
       own failing case)
     - different, trace at step 3

The sign-off command does not read these proofs, so the base sign-off draw
still counts ``take`` as a survivor (95% of control against the bar of 70%).

Listed with the reason that no port sequence shows them
-------------------------------------------------------

No proof was run for these; the reasons were worked out from the RTL and the
interface, and the hand-made mutants marked "checked" were run on the bench
and survived as the reason predicts.

- Report age with ``now[0]`` stuck at 0 (``fbt_reduce``, base 11 and ECO 11:
  6). Every report is registered from the stamp of an earlier edge, so each
  age is at least 1. Clearing ``now[0]`` lowers all nine ages by the same one
  in odd cycles, no age wraps, and the pick is the same. Checked.
- A bank's oldest stamp with bit 2 stuck at 0 in the read stage (base 13: 6).
  The report can only look older, so the horizon can only lag. A fence can
  then complete at most one cycle later, and only when an update accepted
  after it is in that read stage. The interface fixes completion timing only
  without other traffic. Checked.
- The lanes' oldest stamp losing bit 0 of slot 1 (base 13 and ECO 13: 26):
  the same argument, one stamp older at most.
- The write clock of a bank register file or of a group register file
  inverted (base 12 and ECO 12: 10, ECO 3: 11). The write then lands at the
  falling edge half a cycle early. Only a read of the same word at the next
  rising edge could see it, and neither unit reads a word at the edge at
  which it is written (each forwards from its result register instead).
- Barrier ``same_group`` stuck at 0 in group RAM 0's read enable (ECO 3: 3).
  The extra read is of the word that stage B writes, and its data is not
  used, since stage B takes the result register.
- Fence entry update condition stuck at 1 (base 12: 90, base 13: 111, ECO 12:
  90, ECO 13: 111). It changes only an entry already done, which may then
  wait again for an update accepted after the fence. The interface counts
  the updates accepted up to the fence's cycle and leaves later ones free, so
  the effect is a completion delayed by later traffic.
- ``serve`` stuck at 1 in the read data register's logic (base 12 and ECO 12:
  93). ``hrdata`` is then loaded with STATUS while the bus is idle. AHB-Lite
  reads ``hrdata`` only in a read data phase, and every read loads it for its
  own data phase.
- ``hrst`` stuck at 1 in the access registers' enable (base 12 and ECO 12:
  109). An address phase is taken only with ``hready`` high, and outside
  reset that happens only in state READY, since the slave holds
  ``hreadyout`` low in every other state that can take one.
- ``!fabric_core_in_reset`` stuck at 1 in ``fabric_start`` (base 11: 101, ECO
  11: 103). The request is then raised into a core that is in reset. The
  fabric aborts it at the next edge, long before the core leaves reset
  (about 130 core cycles), the core ignores it, and the busy bit is high only
  inside the two ERROR cycles, in which no address phase can be sampled.
- ``core_done`` given at ``core_request`` for a group access as well (ECO 1:
  91, ECO 3: 90). The crossing then acknowledges early with old read data,
  and the group's own done overwrites the held data about four core cycles
  later. The fabric sees the acknowledge through two ``hclk`` flops, at least
  4.44 ns later, so at the specified periods it reads the overwritten data.
  The margin is close to zero, and a faster ``hclk`` would show the mutant;
  the bench runs ``hclk`` at its specified period only.
- Ingress ``younger`` of slot 0 with ``!slot_valid[2]`` stuck at 1 (ECO 3:
  30). Slot 0 then also claims to be the oldest while slot 2 (lane 1's first
  slot) is older. Slot 2 can be older than a valid slot 0 only if it has
  waited at least one edge, which the admission allows only behind an older
  slot of its own bank, and that slot is older than slot 0 as well, so slot
  0's claim fails in any case. Run as the check built it with the new
  bench: survives.
- ``start`` stuck at 1 in the core-side capture registers (ECO 1: 108). The
  held address and data do not change while the request is up, so the
  registers load the same values.

Found on the way
----------------

With ``hclk`` stopped across a core reset, an AHB access that was still
waiting for the crossing to go idle when ``rst_n`` fell (the previous
access's acknowledge not yet back) is carried out after the core reset and
ends with OKAY; the write takes effect. The interface does not say whether
``hclk`` may stop during a core reset, and the integration notes require
only that each clock runs while its own reset is asserted. The bench case
above leaves the crossing idle first, so it does not test this; it is listed
as an open item and not changed here.

CI
--

CI (``.ci/run``, which runs ``make -j2 ci``) took 840 s for the landing
before this change and 803 s for this change (``77615f8``), in a clean clone
with the locked limits beside it, an empty home folder and nothing else
running on the machine. The sign-off runs of CI take every core, so the
longer runs cost little: the base mutant check took 146 s.
