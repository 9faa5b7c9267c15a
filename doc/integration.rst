Integration notes
=================

Feodosia-ECA is delivered as one hard macro, ``eca_top``, which contains
four instances of the hardened slice ``eca_slice``. This document lists
what the chip must provide around it. Ports and behaviour are defined in
the interface document.

Clock and reset
---------------

``clk`` runs at 1.0 GHz in functional use and in MBIST, and at 100 MHz
during scan shift. ``rst_n`` may be asserted asynchronously and must stay
low for at least 16 cycles of a running ``clk``. It is released inside the
engine by a two-stage synchronizer.

After release the engine spends 256 cycles on its initialisation walk with
``in_ready`` low. During the walk ``mem_r_ready`` is high and any read data
that arrives is discarded. The memory system must reset its read channel
together with the engine, or return every read that was outstanding at the
reset within the walk. A read returned after the walk would be taken as
data of the next fold.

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

Port budgets and pins
---------------------

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - input budget
     - output budget
     - driver, load
   * - ``in_*``, ``cpl_*``, ``clk``, ``rst_n``
     - north
     - 0.40 ns
     - 0.40 ns
     - ``BUFx2_ASAP7_75t_R``, 4 fF
   * - ``mem_*``
     - south
     - 0.50 ns
     - 0.55 ns
     - ``BUFx2_ASAP7_75t_R``, 8 fF
   * - ``scan_*`` (``shift``, 10 ns)
     - north
     - 4.0 ns
     - 4.0 ns
     - ``BUFx2_ASAP7_75t_R``, 4 fF

Budgets count from the mean clock arrival at the port registers. Every
input and output is registered next to its pin, except ``rst_n``, which
goes to the synchronizer, and the scan ports. The pin order is written by
the floorplan step to ``build/handoff/eca_top.pins`` and
``build/handoff/eca_slice.pins``.

Test
----

``scan_en`` must be low in functional use and in MBIST. The scan chains
are listed by the flow with their lengths. Shift data is inverted at every
scan flop, because the kit's scan flop has only an inverted output, so a
pattern's expected values follow the chain's parity.

MBIST is started and read through configuration packets (``MBIST_START``
and ``MBIST_RESULT``). A run over a window macro returns every stripe to
expected version 0 in all four slices, so the software must restore the
window entries it needs with ``WINDOW_ENTRY`` writes after the run.
