Top static drop and the slices' power
=====================================

The top's drop of 0.37% came from a whole run in which the levels check
failed, since no run of the slice's own had yet judged the slice GDS
that the top was built on. Sign-off then counts a hardened block only at
what its Liberty and ``power.macro_mw`` state, which is nothing for
``eca_slice``:

::

    PASS  power   19.21 mW on the run test=workload,seed=1, mode func, corner TT
                  note: the power of eca_slice is only what Liberty and power.macro_mw
                  state, if anything, so power and IR drop are estimates
    PASS  ir      drop/VDD: 0.36857 % (at most 2), 2.58 mV at clkbuf_0_clk
                  drop/VSS: 0.31957 %, 2.24 mV at input5506
    FAIL  levels  eca_slice: no run of its own has judged this GDS

Its drop script gave each slice instance 0 W. The recorded whole run of
the first sign-off, on the same top once the slice's own run had passed,
counted every slice at the 113.2 mW of that run, set on the slice
instances and so drawn at their M6 supply pins, and its worst node lies
inside ``u_slice0``:

::

    PASS  power   472 mW; note: each eca_slice counts with the 113.2 mW of its own run
    PASS  ir      drop/VDD: 1.1556 % (at most 2), 8.09 mV at u_slice0 (93.679, 309.308)
                  drop/VSS: 1.5057 % (at most 2), 10.5 mV at u_slice0 (92.836, 308.633)
    PASS  levels  build/signoff/eca_slice/report.json says PASS

So the sign-off command counts the slices' currents once levels passes,
and no ``tool:`` row is needed. The first whole sign-off's top drop is
1.51% (VSS), not 0.37%, and with the slice's own 0.71% the levels came to
2.21% of the chip's 3%. ``scripts/ir_share.py`` now fails a level whose
report has a levels check that did not pass, since that report's drop
leaves the blocks' power out. On the two reports above it gives
``FAIL eca_top: ... the levels check is fail`` and ``PASS``, 2.214% in all.

The second whole sign-off's figures are in its own record.
