Second whole sign-off
=====================

Both levels were rebuilt with the slice's M5 straps at 0.120 um on
2.16 um, the slice's least input delay of 20 ps, the scan chains in
clock-leaf order and the 126.36 x 189.54 um slice (``make slice-final``,
``make top-final``). The slice had one whole run with ``--record``. The
top had every check but drc in one run with ``--record`` and drc in a run
of its own, on the same layout. Flat timing and the own checks followed.

::

    SIGNOFF PASS eca_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PARTIAL eca_top (not signed off): 28 passed; ...; not run: drc
    FAIL  drc  3 of 4 items passed: deck 0 markers (246 of 1230 windows);
               pending/rule/M4.W.3: nothing fails under the pending row, remove the row

The top's drc failed only on its pending row for M4.W.3, which had
nothing left to cover, and the row was removed. The drc run was not
repeated without it. The slice's DRC draws 50 of its 247 windows, and a
second draw (``--seed 7``) passed too. Rule M4.W.3 alone, run flat over
the whole slice GDS and the whole top GDS, found no marker.

.. list-table:: Second whole sign-off against the first
   :header-rows: 1

   * - figure
     - slice, first
     - slice, second
     - top, first
     - top, second
   * - setup slack at SS (``func``, ``mbist``)
     - 80.5 ps
     - 55.9 ps
     - 47.3 ps
     - 44.0 ps
   * - hold slack at FF, TT, SS
     - 10.5 ps at FF
     - 13.0, 15.9, 18.2 ps
     - 11.1 ps at FF
     - 13.8, 22.9, 33.2 ps
   * - setup slack at SS, ``shift``
     - 5,030.5 ps
     - 5,046.4 ps
     - 5,447.3 ps
     - 5,451.9 ps
   * - flat setup at SS, flat hold at FF
     - 31.9, 11.9 ps
     - 14.8, 4.6 ps
     - (the same run)
     - (the same run)
   * - DRC
     - pass (sampled)
     - pass (two draws)
     - 2,177 M4.W.3
     - 0 markers
   * - LVS, routing, antenna
     - pass, pass, N/A
     - pass, pass, N/A
     - pass, pass, N/A
     - pass, pass, N/A
   * - static drop, VDD and VSS
     - 0.604%, 0.708%
     - 0.534%, 0.533%
     - 1.156%, 1.506%
     - 1.486%, 1.348%
   * - utilization
     - 56.1%
     - 56.3%
     - 26.3%
     - 25.6%
   * - outline (um)
     - 127.44 x 191.16
     - 126.36 x 189.54
     - 301.86 x 410.13
     - 299.70 x 406.89
   * - placed cells, cell area
     - 49,394, 7,752 um2
     - 47,146, 7,568 um2
     - 45,452, 6,797 um2
     - 42,185, 6,580 um2
   * - hold buffers
     - 5,086
     - 2,605
     - 8,141
     - 4,830
   * - SLVT share
     - 0.37%
     - 0.81%
     - 6.82%
     - 4.62%
   * - scan chains
     - 21 of 526 to 527
     - 21 of 526 to 527
     - 19 of up to 544
     - 19 of 543 to 544
   * - clock skew, port skew
     - 25.9, 11.9 ps
     - 23.8, 10.1 ps
     - 37.8, 14.3 ps
     - 14.1, 7.8 ps
   * - power
     - 113.2 mW
     - 113.2 mW
     - 472.0 mW
     - 472.4 mW

The top's drop counts each slice at the 113.2 mW of the slice's own run,
and its worst node lies inside ``u_slice0``. With the slice's own drop
the levels come to 2.020% of the chip's 3% (``make ir-share``). The top's
first drop is the one of its recorded run, 1.51%, not the 0.37% of the
run without the slices' power.

``make flat-timing`` and ``make checks`` pass: scan shift on both levels
(1,382 and 8,201 bits, none wrong, the slices' chains straight on ports
19 to 102), SRAM paths at 531.4 ps or more, SLVT 0.81% and 4.62%, the
channels at 9.984, 7.964 and 9.862 um, and the drop shares.

Flat setup fell from 31.9 to 14.8 ps, at the top's ``mem_ar_addr``
outputs, and flat hold from 11.9 to 4.6 ps, at the top's
``u_mem_stage.read_data`` registers behind its ``mem_r_data`` ports.
Both lie in the top's own logic and still meet. The top's sign-off slack
is taken on the slices' views, and the slices' paths are in flat timing
alone.
