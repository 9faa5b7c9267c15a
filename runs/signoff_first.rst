First whole sign-off
====================

The slice's first whole run (M5 straps of 0.120 um) failed only the static
drop and the missing run record:

::

    FAIL  ir    drop/VDD: 1.0223 % (at most 1), 7.16 mV at u_accum.g_macro[0].u_rf.u_macro
                drop/VSS: 1.0084 % (at most 1), 7.06 mV

The north accumulator column takes its supply through the M5 straps alone.
Widening them to 0.216 um, the next width in the kit's width table, gave
0.71% (4.96 mV), and the second whole run with ``--record`` ended in
SIGNOFF PASS with 27 checks passed.

The top's first whole run, on the first top grid, read 3.52% of drop
against its 2% share (24.7 mV at ``u_slice2``). M3 stripes, M7 at a
5.4 um pitch, M8 of 2.0 um on 6 um and M9 on 20 um brought it to 0.37%,
which does not yet include the slices' power. Its second run passed
timing (setup 47.3 ps, hold 11.1 ps), LVS, routing, IR, clocks and
electrical, and failed:

::

    crossings  rst_n to u_reset_sync.meta_n has no [[crossing]] entry
    drc        M4.W.3, 2,177 markers inside the slices

The crossing entry was added to the top's configuration, and the third
whole run (``--record``) passed 28 checks, crossings and levels among
them, and failed only DRC:

::

    FAIL  drc  rule/M4.W.3: 2177 of 'M4 vertical width may not be an even
               integer multiple of its minimum width' ... stock blocks have none
 The M4.W.3
markers are zero-width edges 0.096 um tall, 0.216 um apart, at the M4
landings of the M4-M5 via arrays under the widened M5 straps, so the fix
for the drop brought them. The slice's own DRC samples a fifth of its
windows and did not draw one that holds them (seeds 0 and 7). The next
step is 0.120 um straps at half the pitch, which keeps the via landings
of the first grid and halves the strap resistance.

Flat timing across both levels (``make flat-timing``) met every mode:
setup 31.9 ps at SS (mbist) and hold 11.9 ps at FF. A missing slice SPEF
stops it with an error.
