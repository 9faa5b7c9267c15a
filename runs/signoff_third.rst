Third whole sign-off: the release run
=====================================

Both levels were built from a clean clone at commit 844733f, with the fold
lane and the 131.22 x 196.83 um slice, by ``make signoff
SIGNOFF_RECORD=--record`` (the release run, R). It ran the slice's whole
sign-off, the top's flow and hand-off views, the top's whole sign-off,
flat timing and the own checks, and renewed ``runs/signoff.csv``.

::

    SIGNOFF OPEN eca_slice (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    OPEN  goals  0 of 1 items passed: die_area_um2 25828 (at most 24400)
    OPEN  goals  (eca_top) die_area_um2 1.3041e+05 (at most 1.24e+05)
    OPEN  levels (eca_top) eca_slice/report.json says OPEN
    signoff step eca_slice: exit 0
    signoff step eca_top: exit 0
    signoff step flat_timing: exit 0
    signoff step checks: exit 0

Two earlier attempts of the same run decided things. The first stopped in
the slice's gatesim: from random starts the ordering run got a stale record
where the bench wanted a duplicate. A trace showed the engine decided that
packet 23 cycles after its last beat's handshake, behind a stalled
pipeline, and after the commit's fold had finished, so stale was right; the
scoreboard had closed the finished outcome at the last beat. It now keeps
it open until the record, gated by the fold's lower finish bound. The same
attempt found the committed pin orders stale after the outline change. The
second attempt ended with ``ir-share`` failing: the script took a levels
check that ended open as one that left the slices' power out, while the
top's power check drew 113.8 mW at each slice (475.1 mW in all) and its
worst drop sat in ``u_slice0``. The script now takes an open levels check.
The step statuses above are from the checks rerun after that fix, on the
same build.

.. list-table:: Release run, each mode at its corner, extracted
   :header-rows: 1

   * - figure
     - eca_slice
     - eca_top
     - flat
   * - setup at SS, func / mbist / shift
     - +62.0 / +62.1 / +5,012.0 ps
     - +51.3 / +51.3 / +5,451.3 ps
     - +20.3 / +20.7 / +5,457.6 ps
   * - hold at FF / TT / SS
     - +2.2 / +7.7 / +16.8 ps
     - +13.7 / +21.5 / +30.0 ps
     - +11.7 ps at FF
   * - static drop, VDD / VSS
     - 0.532% / 0.531%
     - 1.552% / 1.564%
     -
   * - utilization, outline
     - 56.6%, 25,828 um2
     - 25.3% of spine and channels, 130,411 um2
     -
   * - cells synthesized / placed
     - 45,226 / 52,767
     - 26,661 / 42,855
     -
   * - clock skew, port skew, slew at TT
     - 22.4, 11.2, 44.5 ps
     - 22.2, 11.3, 40.2 ps
     -
   * - DRC markers, windows drawn
     - 0, 56 of 280
     - 0, 267 of 1,333
     -
   * - mutants, coverage lines / branches
     - 26/30, 16/20; 99.1% / 98.6%
     - 27/30, 18/20; 99.1% / 98.7%
     -

The slice's hold at FF is the least margin: +2.2 ps on ``scan_in[20]`` to
a scan input of the read FIFO. The own checks passed: 103 chains shift
and capture (slice 21 chains of 598 to 599 flops), MBIST over all 44
macros in 2,853 cycles at gate level with each planted fault shown only by
its macro, worst SRAM path 435.9 ps, SLVT 0.73% and 7.76%, channels
9.98, 7.97 and 9.86 um, drop shares 2.10% of 3%. Not run here: the
sign-off command's lock check (N/A in a clone away from the lock), the
failure demonstrations of the own checks (``make checks-fail``), and DRC
on other draws of windows.
