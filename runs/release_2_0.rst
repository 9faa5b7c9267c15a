Release 2.0
===========

Release 2.0 reopens the slices' RTL so that plain updates run at one beat
per cycle with commits mixed in. D2 now issues its passes and records into
an 8-entry apply queue, which A0 drains in the cycles in which D2 parks a
commit, while the fold lane keeps its priority (specification, Folds,
Sharing A0). The same revision takes release 1.2's rejection counts into
the RTL, keeps each macro's MBIST done and fail bits in its own collar,
and lets the fold queue of the memory stage read no tag past its 17
entries. The RTL was frozen at commit 2f81f07.

First synthesis
---------------

.. list-table:: First synthesis of release 2.0 against release 1.2 (S1)
   :header-rows: 1

   * - figure
     - release 1.2
     - release 2.0
   * - slice cells
     - 45,237
     - 48,551
   * - slice flops
     - 12,560
     - 14,279 (apply queue 1,642 in ``u_order``, collars 77)
   * - slice area with macros
     - 12,729 um2
     - 13,445 um2
   * - top cells
     - 26,661
     - 26,994
   * - top flops
     - 10,666
     - 10,690 (counts 80, MBIST sequencer 58 fewer)
   * - scan chains, ``ceil(flops / 550)``
     - 21 per slice, 19 in the top
     - 26 per slice, 20 in the top, 124 scan ports

The top is now synthesized with each unit kept in place with its RTL
ports, so that it can be proved unit by unit. That costs 174 cells against
the old flat mapping of the same RTL.

The slice outline follows at 56% (floorplan document, Slice floorplan):
the routed cells estimated at 1.248 times the synthesized ones, as in
release 1.2, with taps and macros, ask for 27,691 um2, and the nearest 2:3
outline in whole sites and rows is 135.54 x 203.31 um (27,557 um2). The
die follows at 318.06 x 434.43 um (138,175 um2). Both are over the locked
goals of 25,900 and 130,500 um2 and stand in ``signoff/pending``.

First layout
------------

Both levels went to GDS from the new RTL with the flow unchanged but for
the outline, in about 4 minutes each on 8 threads (L1). The slice routed
at 56.3% with 9,596 um2 of cells, 3 um2 over the estimate. Every timing
figure was met on the first pass, so no change to the flow was needed.

.. list-table:: Whole sign-off runs of the first layout (L1) against release 1.2 (R12)
   :header-rows: 1

   * - figure
     - slice, R12
     - slice, L1
     - top, R12
     - top, L1
   * - setup at SS, func / mbist / shift (ps)
     - +62.0 / +62.1 / +5,012.0
     - +64.5 / +64.5 / +5,049.8
     - +51.3 / +51.3 / +5,451.3
     - +46.4 / +46.4 / +5,446.4
   * - hold at FF, every mode (ps)
     - +2.2
     - +13.0
     - +13.7
     - +11.9
   * - hold buffers
     - 2,641
     - 2,881
     - 3,816
     - 5,326
   * - flat setup at SS / hold at FF, func (ps)
     - +20.3 / +11.7
     - +10.7 / +5.5
     -
     -

The slice's sign-off failed only its record, which still held release
1.2's figures, with its outline goal open. The top's bench and the groups
that run it failed on a bench fault, since fixed (a step that meant a
packet to be applied at window depth 1 did not wait for a fold finish that
decided it), and its levels check found no slice run in its own folder.

Hold buffers
------------

``scripts/hold_buffers.py`` counts the hold buffers of a final netlist by
the pin that each chain ends on and by what drives it, through buffers
and inverters.

.. list-table:: Where the hold buffers sit (L1)
   :header-rows: 1

   * - level
     - buffers
     - chains end on
     - driven by
   * - slice
     - 2,881 (R12 2,641)
     - macro inputs 1,818, through logic for 1,496 of them; flop D 540;
       scan SI 523
     - flops 2,337, input ports 530, logic 14
   * - top
     - 5,326 (R12 3,816)
     - flop D 4,789; scan SI 536; one buffer drives nothing
     - logic 2,258, input ports 1,576, flops 800, slice outputs 692

In the slice, most hold buffers stand ahead of the macros' inputs, whose
views ask for hold margin at every corner. The slice has 240 more than in
release 1.2 (1,854 ahead of macros, 535 ahead of flop D pins and 252 ahead
of scan inputs there): 271 more on scan chains, which now stitch 1,719
more flops, 36 fewer ahead of macros and 5 more ahead of flop D pins. In the top, 1,009 chains start at the ``AO32x1`` cells of
the ingress unit's input multiplexer, which release 1.2 did not have in
that form: with every unit kept in place, synthesis keeps the ingress
registers behind their multiplexer, and the fast corner's short paths from
the ingress pins through it need buffering. The top has room for them at
25% of its spine and channels.

Equivalence
-----------

The fold queue of the memory stage read a tag past the end of its 17
entries in states that the reset never reaches, which the RTL gave as
unknown and which left the whole top undecided on 386 points in release
1.2. It now reads 0 there. On the synthesized top of release 2.0 the
equivalence checker proves the whole top EQUIVALENT in 5 s (``make
equiv-top``), and every unit of the hierarchical netlist in under 4 s
each, with the flattened netlist checked equal to the flat one (``make
equiv-top-units``). A unit job on a netlist copy with one gate changed
ended NOT-EQUIVALENT and failed the target.

Release run
-----------

``make signoff SIGNOFF_RELEASE=1`` ran from a clean clone at commit
2065e5e with ``build/`` empty (R20), in 94 minutes, and ``make handoff``
after it. Its layouts are byte for byte those of L1. Neither level is
signed off: both fail only on their outline goals, which stand in
``signoff/pending``, and the top's levels check follows the slice's run.
Flat timing, the own checks and every planted fault pass, and the
hand-off lists 34 files with no fault.

.. list-table:: Release 1.2 (R12) against release 2.0 (R20)
   :header-rows: 1

   * - figure
     - R12
     - R20
   * - verdict, slice / top
     - PASS / PASS
     - FAIL on goals (29 passed) / FAIL on goals and levels (29 passed)
   * - plain updates with a commit in every eighth, ``L`` = 4 (beats per cycle)
     - 0.926
     - 1.000
   * - the same at ``L`` = 1, 2, 3; a commit in every fourth, sixteenth
     - not measured
     - 1.000 each
   * - accumulate, write-back at latency 32 / 64 / 128
     - 1.000, 1.000 / 0.729 / 0.382
     - 1.000, 1.000 / 0.729 / 0.382
   * - completion latency, commit engine latency (cycles)
     - 11, 9
     - 11, 9
   * - a ready fold pass's wait (cycles, bound 19)
     - not measured
     - 12 in the slice bench, 3 in the top's
   * - MBIST, 44 macros (cycles)
     - 2,853
     - 2,859
   * - slice setup SS func / mbist / shift (ps)
     - +62.0 / +62.1 / +5,012.0
     - +64.5 / +64.5 / +5,049.8
   * - slice setup TT, FF func (ps)
     - +213.1, +293.4
     - +233.5, +300.2
   * - slice hold SS / TT / FF, every mode (ps)
     - +16.8 / +7.7 / +2.2
     - +17.5 / +16.2 / +13.0
   * - top setup SS func / mbist / shift (ps)
     - +51.3 / +51.3 / +5,451.3
     - +46.4 / +46.4 / +5,446.4
   * - top setup TT, FF func (ps)
     - +164.1, +215.8
     - +158.3, +206.2
   * - top hold SS / TT / FF, every mode (ps)
     - +30.0 / +21.5 / +13.7
     - +30.2 / +21.2 / +11.9
   * - flat setup SS func / mbist / shift (ps)
     - +20.3 / +20.7 / +5,457.6
     - +10.7 / +13.7 / +5,441.4
   * - flat setup FF func / mbist / shift (ps)
     - +190.5 / +191.3 / +5,678.5
     - +172.1 / +174.3 / +5,675.7
   * - flat hold FF func / mbist / shift (ps)
     - +11.7 / +12.4 / +13.8
     - +5.5 / +7.7 / +7.6
   * - cells synthesized, slice / top
     - 45,226 / 26,661
     - 48,538 / 26,988
   * - outline, slice / die (um2)
     - 25,828 / 130,411
     - 27,557 / 138,175
   * - hold buffers, slice / top
     - 2,641 / 3,816
     - 2,881 / 5,326
   * - slice clock skew, port skew (ps)
     - 22.4, 11.2
     - 43.3, 14.0
   * - power, slice / top with slices (mW)
     - 114.0 / 476.1
     - 114.5 / 478.8
   * - IR drop VDD / VSS, slice; top (%)
     - 0.532 / 0.531; 1.555 / 1.567
     - 0.508 / 0.507; 1.299 / 1.306
   * - drop shares (of 3%)
     - 2.099%
     - 1.814%
   * - mutants, slice / top (of 30, of 20)
     - 27, 16 / 27, 18
     - 27, 15 / 27, 19
   * - coverage lines / branches, slice; top
     - 99.1 / 98.6; 99.1 / 98.7
     - 99.2 / 98.8; 99.1 / 98.5
   * - planted faults caught, slice / top
     - 2 of 2 / 5 of 5
     - 3 of 3 / 16 of 16
   * - SRAM path setup, worst (ps)
     - 435.9
     - 537.9
   * - SLVT share, slice / top
     - 0.73% / 7.76%
     - 1.69% / 6.83%
   * - DRC windows drawn, slice / top
     - 56 of 280 / 267 of 1,333
     - 59 of 294 / 282 of 1,408

The flat margins are smaller than in release 1.2 though every mode is
met. The top's drop fell with its larger die, which holds more bumps. The
slice's clock skew doubled, within the clock check's limits; it was not
traced further. The top's 16 planted faults are its six own checks, the
six in the counts, a collar that never starts, the fold wait bound cut to
2 cycles and the two count assertions. ``make checks-fail-unplanted``
showed the capture check and ``ir-share`` failing on their broken inputs.
