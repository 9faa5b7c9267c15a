First synthesis
===============

Both levels were synthesized from the first complete RTL with the SS
Liberty of the RVT, LVT and SLVT cells (``make synth``). Cells are counted
by ``scripts/synth_counts.py`` from the netlist.

.. list-table:: Slice, NUM_COLUMNS = 4
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - ``u_accum``
     - 11,660
     - 3,828
   * - ``u_gf``
     - 11,751
     - 2,016
   * - ``u_order``
     - 10,842
     - 2,363
   * - ``u_in``
     - 3,340
     - 1,754
   * - ``u_hold``
     - 2,318
     - 689
   * - ``u_out``
     - 732
     - 376
   * - total
     - 40,727
     - 11,049

The slice is 1.7 times its planned 24,000 cells. The flops alone explain
most of it: the input FIFO (8 x 193 bits), the read FIFO (16 x 128 bits),
the multiply pipeline (two stages of 512 bits) and the 16-slot table.
Every cell of ASAP7 that holds a bit costs an inverter as well, since the
flops have only an inverted output.

The trial build at ``NUM_COLUMNS`` = 2 (``scripts/run_cols2.sh``) passed
the ordering runs, but an isolated plain update with four local fragments
completed in 19 cycles, against the limit of 14, because each beat takes
two passes:

::

    test=design_review,seed=1: BENCH FAIL
    BENCH ERROR DR4: completion latency 19 cycles, limit 14

So ``NUM_COLUMNS`` stays 4, and the slice's planned size is corrected to
the measured one. The floorplan follows it (see the placement record).

The top's first synthesis gave 35,949 cells with 10,229 flops, 6,151 of
them in the memory stage, whose 10 x 512-bit write queue was loaded through
a wide enable multiplexer. The flop list of the top (design review DR13):

.. list-table:: Top, second synthesis
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - ``u_mem_stage``
     - 12,004
     - 6,161
   * - ``u_ingress``
     - 4,566
     - 1,240
   * - ``u_completion``
     - 4,143
     - 1,118
   * - ``u_spine_north``, ``u_spine_south``
     - 1,238 each
     - 616 each
   * - ``u_mbist_ctrl``
     - 2,289
     - 573
   * - ``u_reset_sync``
     - 5
     - 2
   * - total
     - 25,519
     - 10,327

Writing each queue entry in place behind its own clock gate and reading
the head through a one-hot pointer took the top from 35,949 to 25,519
cells. The top stays about twice its estimate of 12,000 because the write
queue alone holds 5,120 bits.

Scan chains were fixed from these counts: ``ceil(11,049 / 550)`` = 21
chains for the slice, each of 527 flops or fewer (a first placement with
20 chains of 553 showed the rounding), under the limit of 600. The top has 19 chains of 544
flops or fewer.

The second synthesis of the top misses the synthesis estimate by about
46 ps on the port masks of the reset (synchronizer output to the
``mem_*`` handshake outputs). Placement decides this path, and it is
listed as open until the routed top is timed.
