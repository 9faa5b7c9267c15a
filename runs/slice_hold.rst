Hold repair, scan order and the slice outline
=============================================

Hold repair gave the slice about 5,100 buffers, 12% of its cells. A count
of the routed netlist by where each chain of hold buffers starts and ends
showed the two causes:

.. list-table:: Slice hold buffers by place, routed netlist
   :header-rows: 1

   * - place
     - before
     - after
   * - on shift paths (SI pins)
     - 2,540
     - 231
   * - behind slice inputs
     - 822
     - 404
   * - elsewhere (macro inputs, internal paths)
     - 1,687
     - 1,970
   * - total
     - 5,049
     - 2,605

The chains had been stitched by place before the clock tree existed, and
consecutive flops sat on different clock leaves at 4,825 of the slice's
11,029 shift hops. Each chain is now regrouped by clock leaf after the
tree is built (``flow/scan_order.tcl``, in both levels' tree stage), which
left 852 crossings in the slice and cut the top's own from 6,436 to 631.
Chain lengths, the last flop of each chain and the order of the slice's
chains at the top's ports stay as they were, and ``make scan-sim`` passes
on both levels.

The slice repaired hold at its inputs from a least input delay of 0,
while the routed top delivers them later. ``make flat-timing`` now writes
the earliest arrival at each slice input, against the mean clock arrival
at the slice's registers (``build/flat/slice_budgets.rpt``). On the top of
the first whole sign-off the least was 26.4 ps (``mem_r_data``, FF) and
20.4 ps at ``scan_in``. The slice's inputs other than ``scan_in`` now take
a least delay of 20 ps, in its constraints and in its port budgets. The
least room behind the outputs was negative (down to -58.2 ps at
``mem_w_data``), since the top's hold paths there are shorter than the
slice's own clock to output. The top closes those on the slice's views,
so the outputs keep 0.

With both changes the routed slice came out at 55.2% on the old outline,
under the 56% target, so the outline was derived again from the new
areas: 7,548 um2 of routed cells, 147 of taps and 5,758 of macros ask for
24,023 um2 at 56%. At exactly 2:3 in whole sites and rows the outline is
a multiple of 0.54 by 0.81 um, and 234 steps give 126.36 x 189.54 um
(23,950 um2), against 127.44 x 191.16 um (24,361 um2) before. The top's
die follows from the slice, the spine and the channels: 299.70 x 406.89
um (121,945 um2) against 301.86 x 410.13 um (123,802 um2). Both are under
their outline goals (24,400 and 124,000 um2).

.. list-table:: Before (first whole sign-off) and after (second)
   :header-rows: 1

   * - figure
     - slice before
     - slice after
     - top before
     - top after
   * - hold buffers (routed netlist)
     - 5,049 to 5,086
     - 2,605
     - 8,141
     - 4,830
   * - of them on shift paths
     - 2,540
     - 231
     - 5,287
     - 275
   * - cell area (um2)
     - 7,772
     - 7,568
     - 6,797
     - 6,580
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
   * - flat hold, FF (ps)
     - 11.9
     - 4.6
     - 11.9
     - 4.6
   * - flat setup, SS (ps)
     - 31.9
     - 14.8
     - 31.9
     - 14.8

The slice's "before" column counts 5,086 buffers in the routed netlist of
the first whole sign-off and 5,049 in the run with only the new power
grid, from which the table by place is taken. The top's hold buffers on
its own shift paths fell by 5,012, and those in its ingress, memory
stage and completion units rose from 2,854 to 4,555. No hold buffer of
the top stands in front of a slice pin in either run. The top's tree was
rebuilt on the slice's new views, whose insertion delay grew by about
15 ps at FF, and the top's registers next to its ports moved with it.

Flat hold is 4.6 ps at FF, at ``u_mem_stage.read_data`` behind the top's
``mem_r_data`` ports, and flat setup 14.8 ps at SS, at the top's
``mem_ar_addr`` outputs. Both met, with less margin than before. In flat
timing the earliest input of a slice now arrives 45.8 ps after the
slice's mean clock arrival, against the 20 ps it is built for.
