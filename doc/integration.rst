Integration notes
=================

Feodosia-ECA is delivered as one hard macro, ``eca_top``, which contains
four instances of the hardened slice ``eca_slice``. This document lists
what the chip must provide around it. Ports and behaviour are defined in
the interface document.

``make handoff`` writes the deliverables of both levels to
``build/handoff``: the GDS (the top with the slices merged in), the LEF,
Liberty at SS, TT and FF, the final netlist, parasitics for each corner, a
stand-alone SDC for each mode, the clock arrival at each corner, the pin
order and ``manifest.csv``, which lists every file with its corner or mode
and how it was made. Figures below name the run they come from. All of
them belong to release 2.3's layouts: **S** and **T** are the sign-off
runs of the slice and the top under the release bars in the release run
R26, ``make signoff SIGNOFF_RELEASE=1 SIGNOFF_JOBS=10`` at commit 630f562
from a clean clone with the RTL of commit 7ced18c; **H** is the hand-off
that R26 writes before sign-off (34 files, no fault), and **M** and **F**
are R26's own checks and flat timing.

S and T both end in ``SIGNOFF PASS`` under the release bars, and T's
levels check reads S as passed. Release 2.2, the release before it, is
built from its commit 871b966 (Releases, Release 2.2). Release 2.3 keeps
its pins and outlines; a commit accepted whole ahead of a packet that
``in_last`` cuts short now writes back every beat and returns its record
(interface document, Packets).

Clock
-----

``clk`` runs at 1.0 GHz in functional use and in MBIST, and at 100 MHz
during scan shift. It is the only clock, and enters on the north edge.
The top's tree runs down the spine and reaches the slices' ``clk`` pins
ahead of its own registers by the slices' own mean insertion delay, with
one buffer ahead of each slice's pin, so that the slices' registers and
the top's have one mean arrival at SS.

.. list-table:: Clock arrival, mode ``func``, late, from the ``clk`` port without a driver (H)
   :header-rows: 1

   * - corner
     - top registers, mean
     - slice ``clk`` pins
     - slice registers, mean, from the slice pin
     - slice registers against the top's mean
   * - SS
     - 476.0 ps
     - 212.3 to 213.3 ps
     - 268.5 ps (255.1 to 291.5)
     - +4.8 to +5.8 ps
   * - TT
     - 353.6 ps
     - 162.4 to 162.6 ps
     - 198.4 ps (188.9 to 212.8)
     - +7.2 to +7.4 ps
   * - FF
     - 283.5 ps
     - 133.1 to 133.9 ps
     - 158.7 ps (150.3 to 170.0)
     - +8.3 to +9.1 ps

The slices' registers see the clock 4.8 to 9.1 ps after the top's. The
top balances them at SS against the mean that the slice's view reports,
and the four slices' ``clk`` pins are reached within 1.0 ps of each other
at every corner.

Clock skew at sign-off is 28.3 ps in the slice (S), and the slice's port
registers stand within 17.8 ps of its mean arrival at SS; the top's skew
is 15.8 ps and its port registers stand within 7.7 ps (T). The tree
builder is set to 30 ps at both levels. The timing views carry the insertion delay in their arcs:
the first entries of ``eca_top``'s clock-to-output tables (the smallest
input slew and load) range from 586.3 to 905.8 ps at SS and from 333.0 to
516.6 ps at FF (H). A chip tree that is balanced against the macro's
registers must allow for the top's mean arrival of the table.

Reset
-----

``rst_n`` may change at any time and must stay low for at least 16
cycles of a running ``clk``. Inside the engine both of its edges pass a
two-stage synchronizer, whose flops are the only ones outside the scan
chains, so every flop changes at a rising edge of ``clk``.

A reset returns every register of the interface document to its reset
value, clears every MBIST result, and drops every open stripe, held
version, fold and queued record without a record. ``in_ready``,
``cpl_valid``, ``mem_ar_valid``, ``mem_w_valid`` and ``mem_r_ready`` fall
at the second rising edge after ``rst_n`` falls, two edges before the
logic behind them is reset, and stay low until the second rising edge after
``rst_n`` rises. A partner that is not reset with the engine sees a clean
end of each stream at that edge. After release the engine zeroes every
accumulator line and window entry in an initialisation walk of 256 cycles.
The first packet can be sent once ``in_ready`` is high, which was 267
cycles after the release in the gate-level run of release 2.2's layouts. Configuration writes
are carried out only while the engine is idle, so the coefficient table,
the window and the fragment bases are written before the first update.

During the walk ``mem_r_ready`` is high and any read data that arrives is
discarded. The memory system must reset its read channel together with
the engine, or return every read that was outstanding at the reset within
the walk. A read returned after the walk would be taken as data of the
next fold.

Memory port
-----------

Reads must return in the order of their addresses. The engine keeps at
most 48 reads outstanding and may hold ``mem_r_ready`` low, so the memory
system must be able to keep up to 48 read beats until they are taken. The
engine is sized for a read latency of 32 cycles from the ``mem_ar``
handshake to the ``mem_r`` handshake, and holds full write-back rate up to
about 48. A write is complete when it is accepted on ``mem_w``. The engine
never reads a fragment beat before every earlier write to the same stripe
has been accepted, so the memory system needs no ordering between its read
and write channels beyond that. Addresses are 64-byte aligned whenever the
fragment bases are.

Port budgets
------------

Budgets count from the mean clock arrival at the top's registers. Every
input is driven by ``BUFx2_ASAP7_75t_R`` and every output sees 4 fF, and
8 fF on the ``mem_*`` outputs. The minimum input and output delay is 0 in
every mode. Every input and output is registered next to its pin, except
``rst_n``, which goes to the synchronizer, the scan ports, and ``in_ready``,
``cpl_valid``, ``mem_ar_valid``, ``mem_w_valid`` and ``mem_r_ready``, each of
which leaves its register through a gate with the synchronizer's output.

.. list-table:: Maximum input and output delay of ``eca_top``
   :header-rows: 1

   * - ports
     - ``func``, ``mbist`` (1.0 ns)
     - ``shift`` (10 ns)
   * - ``in_*``, ``cpl_*``, ``scan_*``
     - 0.40 ns in, 0.40 ns out
     - 4.0 ns in, 4.0 ns out
   * - ``mem_*``
     - 0.50 ns in, 0.55 ns out
     - 4.0 ns in, 4.0 ns out
   * - ``rst_n``
     - at most 1 cycle to the synchronizer's first flop, no hold check
     - at most 1 cycle, no hold check

The stand-alone SDC of each mode, ``eca_top_MODE.sdc``, holds these
budgets as numbers, taken against a register of mean clock arrival
(``-reference_pin``), with the mode's case analysis and derates. It was
written from the final database and gave the same worst slack when read
back alone (H).

The slice is given 0.45 of the period on each side of its ports, with the
same driver and a load of 4 fF, in every mode. ``eca_slice_budgets.rst``
in the hand-off tables them by pin group and mode, with the slice's
insertion delay at each corner beside the top's arrival at the slice
pins, so that the two levels can be held to each other.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - groups, west to east
     - pins
     - layers
     - span
   * - north
     - ingress, ``clk`` and ``rst_n``, completion, scan
     - 896
     - M5, M7
     - 127.8 to 190.3 um, over the spine and 7.8 um beyond it each side
   * - south
     - memory
     - 1,158
     - M5, M7
     - 118.6 to 199.5 um

On the north and south edges the pins take every M5 track and every other
M7 track (release 2.0 had them on every M7 track, with spans of 134.5 to
183.6 um and 127.3 to 190.8 um). The die is 318.06 by 434.43 um. The east
and west edges carry no pins.
The full pin order, with each pin's layer and centre, is in
``doc/pins/eca_top.pins``, and that of the slice in
``doc/pins/eca_slice.pins``. Both are written by the floorplan stage and
held to the floorplan's by ``make handoff``.

Power
-----

The macro has one supply, ``VDD`` at 0.7 V, and ``VSS``. Its supply pins
are its vertical M9 straps (1.6 um on a 20 um pitch, ``VDD`` and
``VSS`` 10 um apart). The bumps of 16 um stand on every other M9 strap of
their net on a 40 um pitch: ``VDD`` at x = 20 + 40i and y = 5 + 40j, and
``VSS`` at x = 10 + 40i and y = 25 + 40j (um), from the die's lower left
corner.

The static drop limit of 3% is shared as 2% in the top and 1% in each
slice. The slice read 0.508% on ``VDD`` and 0.507% on ``VSS`` at its own
sign-off (S), at the 114.2 mW of its own workload. The top read 1.296% on
``VDD`` and 1.303% on ``VSS`` at its sign-off (T), with every slice at those
114.2 mW, so the levels add up to 1.811% of the 3% (M, ``make
ir-share``). The flow's own analysis of the top in its final stage,
with every slice at 114.5 mW, reads 0.45% on ``VDD`` and 0.60% on
``VSS``.

Test
----

``scan_en`` must be low in functional use and in MBIST.

MBIST is started with a configuration write of ``MBIST_START`` (index
0x0010) whose ``in_data`` bits 43:0 select the macros, and the start
packet's record follows with status applied and bits 5:0 the number of
failing macros. Each macro's result is then read at ``MBIST_RESULT(m)``
(0x0200 + m): done, fail and the first failing word. The done and fail
bits come from each macro's own collar, through the slices' ``bist_done``
and ``bist_failed`` pins. A collar that never started reads not done, and
the start record counts its macro as failed. A run over all 44 macros
took 2,859 cycles from the start packet to its record, against the limit
of 4,000 (M). A run over a window macro returns every stripe to expected
version 0 in all four slices, so the software must restore the window
entries it needs with ``WINDOW_ENTRY`` writes after the run.

Scan has 124 chains on ``scan_in`` and ``scan_out``: ports 0 to 19 are
the top's own chains of 534 to 535 flops, and ports ``20 + 26N + j``
carry chain ``j`` of ``u_sliceN``, 549 to 550 flops, in the same order in
every slice. Data is inverted at every scan flop, because the kit's scan
flop has only an inverted output, so a pattern's expected values follow
the chain's length. Shift runs with ``scan_en`` high at 100 MHz with the
budgets of mode ``shift``. A capture cycle lowers ``scan_en`` for one
clock edge at the shift clock, and ``scan_en`` must settle within the
same 4.0 ns input budget before that edge. Capture at 1.0 GHz is not
timed. ``rst_n`` must be held high through shift and capture, since the
synchronizer is not scanned.

Rejection counts
----------------

The top holds five read-only registers, one count for each status that
rejects an update. A read returns the count in bits 15:0 and clears it, a
write completes as bad register, and reset clears them. The interface
document gives the rules in full.

.. list-table::
   :header-rows: 1

   * - index
     - register
     - counts update records with
   * - 0x0031
     - ``REJECT_COUNT(1)``
     - stale
   * - 0x0032
     - ``REJECT_COUNT(2)``
     - beyond window
   * - 0x0033
     - ``REJECT_COUNT(3)``
     - outside window
   * - 0x0034
     - ``REJECT_COUNT(4)``
     - table full
   * - 0x0037
     - ``REJECT_COUNT(7)``
     - duplicate

A driver that reads a count after each batch of records gets every
counted record exactly once. A count stays at 0xFFFF once there, so a
driver should read it well within 65,535 rejected updates.

Open items
----------

- The macros' Liberty views are typical only and are derated by 10%, so
  timing through them is an estimate.
- The kit has one set of extraction rules, so the three parasitics files
  of a level are one extraction.
- The scan capture check compares the flops whose value follows from the
  netlist with macros and slices unknown: 10,268 of 14,299 in the slice
  and 5,615 of 10,691 in the top (M). Capture is not checked at speed.
