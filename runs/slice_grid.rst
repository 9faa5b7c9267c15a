Slice grid and rule M4.W.3
==========================

The top's DRC found 2,177 markers of M4.W.3 inside the slices, zero-width
edges 0.096 um tall and 0.216 um apart. They are the M4 landings of the
M4-M5 vias under the slice's M5 straps. The kit has a generated via rule
for M5 straps of exactly 0.216 um, and the power grid took it for every
M4-M5 connection once the straps were widened to that size: two cuts of
0.216 by 0.024 um with an M4 landing 0.216 by 0.096 um. The 3,600 vias onto
the macros' M4 bars land on metal that the GDS does not hold, since the
macros have no layout, so each landing stands alone, and its vertical
edges are 4 times the minimum M4 width. At 0.120 um the grid uses the
kit's fixed two-cut via, whose landing is 0.024 um tall.

The straps went back to 0.120 um and their pitch was halved to 2.16 um,
which doubles the strap metal and the number of vias onto the macro bars.
The grid was rebuilt with no other change, and the slice routed with no
violation. The drop stayed at the north accumulator column:

::

    PASS  ir   drop/VDD: 0.58443 % (at most 1), 4.09 mV at u_accum.g_macro[0].u_rf.u_macro
               drop/VSS: 0.58286 % (at most 1), 4.08 mV at u_accum.g_macro[0].u_rf.u_macro
    PASS  drc  3 of 3 items passed; the deck ran on 52 of the die's 260 windows

The slice's DRC samples a fifth of its windows, so the rule was also run
alone on the whole slice GDS, with the expression of the flow's deck in
KLayout, flat.

.. list-table:: Slice grid before and after
   :header-rows: 1

   * - figure
     - M5 0.216 um on 4.32 um
     - M5 0.120 um on 2.16 um
   * - M4-M5 vias onto macro bars
     - 3,600 wide-rule vias, 0.096 um landings
     - 3,600 fixed vias, 0.024 um landings
   * - M4.W.3, whole slice GDS
     - 7,200 markers
     - 0
   * - M4.W.3, sign-off DRC
     - 0 in the slice's sample, 2,177 in the top's
     - 0 in the slice's sample
   * - static drop, VDD
     - 0.604%
     - 0.584%
   * - static drop, VSS
     - 0.708%
     - 0.583%

The figures after the change come from
``signoff run signoff/eca_slice.toml --only drc,ir``, on the slice with
the new grid and the earlier outline, constraints and scan order. The
slice was then rebuilt with the hold changes of the next record and a
smaller outline, and its whole run and the top's DRC are recorded in the
second whole sign-off.
