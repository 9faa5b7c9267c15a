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
