Release 2.1
===========

Release 2.1 keeps release 2.0's RTL (frozen at commit 7558dbc) and its
outlines, and takes back the area and power that release 2.0's layouts
spent on hold, at their causes, without giving away setup margin. Release
2.0's record is the release run R22 (commit d27723c); every "before" figure
below was read on R22's layouts.

Measured first (R22)
--------------------

Power by its parts
~~~~~~~~~~~~~~~~~~

The power check's own figures of R22, on the locked workload
(``test=workload,seed=1``, mode func, corner TT), in mW. The top counts each
slice at the power of the slice's own run (its macro share is the four
slices).

.. list-table:: Power by its parts, R22
   :header-rows: 1

   * - part
     - eca_slice
     - eca_top
   * - total
     - 114.43
     - 479.79
   * - clock
     - 3.83
     - 3.74
   * - sequential
     - 11.56
     - 10.65
   * - combinational
     - 6.30
     - 7.66
   * - macro
     - 92.74
     - 457.74
   * - internal
     - 64.80
     - 13.57
   * - switching
     - 8.19
     - 8.42
   * - leakage
     - 1.44
     - 0.07

Hold buffers by class
~~~~~~~~~~~~~~~~~~~~~

``scripts/hold_buffers.py`` on R22's final netlists (buffers, chains):

.. code-block:: text

   eca_slice: 2626 hold buffers
     logic, then macro input: 1342, 721
     scan input (SI): 518, 435
     flop data (D): 467, 341
     macro input: 291, 174
     logic, then flop data (D): 7, 7
     logic, then scan input (SI): 1, 1
     by what drives their chain: flop 2118, input port 480, logic 28

   eca_top: 5661 hold buffers
     flop data (D): 4137, 1792
     scan input (SI): 828, 526
     logic, then flop data (D): 689, 328
     output port: 5, 3
     logic, then scan input (SI): 2, 1
     by what drives their chain: logic 2013, block output 1356,
     input port 1326, flop 966

(The five top buffers listed as "nothing" in release 2.0's record end on
bits of output ports; the script now resolves a bus's bits.)

The hold requirement behind each class
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/hold_requirements.tcl`` (``make hold-requirements`` on a built
layout) walks every chain from the cell that drives it to what its last
buffer drives, and reads the path with the least hold slack through each
class's chains, at one corner and mode func, again with the derates unset.
On R22's final databases with the sign-off run's FF parasitics, the worst
path of each class (ps; "need" is what the path asks beyond its own cells:
capture less launch clock, plus hold time and uncertainty, less the
reconvergence credit; the derates' share is the slack gained with the
derates unset):

.. list-table:: Hold requirement by class at FF, R22
   :header-rows: 1

   * - level, class (chains, buffers)
     - worst path's endpoint
     - capture - launch clock
     - hold time
     - uncertainty
     - reconvergence credit
     - derates' share
     - path without chain
     - chain
     - slack
   * - slice, flop into macro (725, 1,346)
     - ``u_hold.g_bank[1].u_sram.u_macro/wd_in[117]``
     - 21.5
     - 50.0
     - 8.0
     - 17.2
     - 7.0
     - 59.4
     - 15.2
     - 12.2
   * - slice, logic into macro (174, 291)
     - ``u_hold.g_bank[1].u_sram.u_macro/wd_in[60]``
     - 23.6
     - 50.0
     - 8.0
     - 17.2
     - 7.2
     - 59.0
     - 22.0
     - 16.6
   * - slice, flop into scan input (409, 457)
     - ``u_order.slot_source[8][7]/SI``
     - 21.2
     - 10.6
     - 8.0
     - 21.0
     - 2.2
     - 24.9
     - 13.3
     - 19.4
   * - slice, input port into flop (341, 467)
     - ``u_in.ir_data[18]/D``
     - 1.9
     - 8.5
     - 8.0
     - 0.0
     - 17.1
     - 18.8
     - 15.4
     - 15.9
   * - top, input port through the ingress multiplexer (1,556, 3,062)
     - ``u_ingress.skid[313]/D``
     - 23.2
     - 8.0
     - 8.0
     - 0.0
     - 30.5
     - 30.0
     - 24.1
     - 14.8
   * - top, flop into scan input (463, 732)
     - ``u_mem_stage.gen_store[2].entry_data[88]/SI``
     - 39.9
     - 8.5
     - 8.0
     - 21.4
     - 13.5
     - 36.4
     - 16.9
     - 18.3
   * - top, slice output into flop (174, 756)
     - ``u_completion.arrival_record[51]/D``
     - 181.6
     - 7.7
     - 8.0
     - 9.0
     - 25.7
     - 202.7
     - 59.7
     - 74.1

For a slice output the launch clock is the slice's clock pin, so that the
capture clock's lead and the path both hold the slice's own insertion
delay (about 150 ps at FF). At SS the same classes ask more in picoseconds
and the buffers give more, so that the counts come out alike; the SS
reading is kept with the FF one in the run's folder.

What these paths show:

- Macro inputs: the macros were clocked 22 ps after the registers that feed
  them (170.2 against 148.7 ps at FF), by a ``BUFx12`` fed from the input of
  the nearest leaf, and their views ask 50 ps of hold at every corner. A
  register's clock to output is 43 ps at FF, so that each such path asked a
  buffer or two.
- Scan inputs: a chain crosses from one leaf's flops to the next's about
  430 times a slice, and where the capturing leaf is the later one the
  crossing asks the two leaves' skew (21 ps here) of buffers.
- Input ports: an input counts from the register of mean arrival at the
  early derate, against each capturing register at the late one, with no
  reconvergence credit. The derates alone ask 17 ps at FF in the slice (28
  at SS) and 30 ps at FF in the top (52 at SS), whose clock latency is
  nearly twice the slice's. In the top, each ``in_data`` bit reaches three
  registers through the ingress unit's ``AO32x1`` multiplexer, and repair
  gave each register a chain of its own after the multiplexer.
- Slice outputs: the slices' registers were clocked 31 ps before the top's
  own at SS (below); at the tree stage, paths out of the slices missed
  hold by up to 53 ps at SS, and the chains sized there stand in the final
  layout with 58 to 87 ps of hold slack at FF and 156 to 218 at SS.

Clock arrivals
~~~~~~~~~~~~~~

On the flat design (``make flat-timing``, which now also writes
``build/flat/clock_arrivals.rpt``), mode func, the arrival midway between
early and late at each register with a timed data pin, in ps. A slice's
registers include its 11 macros:

.. list-table:: Flat clock arrivals, R22
   :header-rows: 1

   * - corner
     - group
     - min
     - mean
     - max
   * - SS
     - top's own (10,690)
     - 447.7
     - 453.7
     - 461.8
   * - SS
     - each slice (14,290)
     - 416.4 to 418.6
     - 431.4 to 433.7
     - 444.0 to 446.3
   * - FF
     - top's own
     - 261.1
     - 271.8
     - 283.3
   * - FF
     - each slice
     - 246.0 to 250.8
     - 259.2 to 263.9
     - 270.0 to 274.7

The top's tree takes a slice's insertion delay from its view's latest
register and balanced the slices' clock pins (178 to 180 ps at SS, late)
so that the slices' latest registers meet the top's. The slices' mean
register is 263.3 ps behind its pin, so that the slices' registers had their
mean at 442 ps against the top's 473 ps (the layouts' own reports, late, at
SS). On the flat design the port budgets count from the mean over all
registers, which the slices dominate: the top's own ports came 20 ps (SS)
and 10 ps (FF) closer to their registers there than in the top's own
timing, which is where flat hold at FF fell to +1.5 ps.

.. list-table:: Clock trees at sign-off, R22
   :header-rows: 1

   * - level
     - latency
     - skew
     - clock buffers
     - clock gates
   * - eca_slice
     - 253.8 ps
     - 27.7 ps
     - 522 (55 BUFx12, 432 BUFx8, 35 BUFx4), 11 of them the macros' own
     - 45
   * - eca_top
     - 465.7 ps
     - 29.8 ps
     - 657 (122 BUFx12, 229 BUFx8, 306 BUFx4)
     - 10

Changes, each judged on a layout
--------------------------------

Each trial rebuilt both levels from synthesis to the routed design on 8
threads (about 6 minutes a level), and was judged by
``scripts/hold_buffers.py``, the layout's own final timing and, from T3 on,
``make flat-timing``. The counts include the ports' and slice outputs'
own delay cells.

.. list-table:: Layout trials of release 2.1
   :header-rows: 1

   * - trial
     - change
     - hold buffers, slice / top
     - result
   * - T1
     - slice macros fed two tree levels above the nearest leaf's input
     - 1,541 / (not built)
     - macro chains 1,633 -> 54; slice latency +23 ps at SS (the accum
       unit's macros hung on the tree's first level)
   * - T2
     - slices clocked at the top's mean; buffers behind each data input at
       the port; scan chains in order of leaf arrival
     - 1,234 / 4,725 (global route)
     - 2,160 routing markers at the north edge, where 2,000 port buffers
       stood: the port's buffers moved to the centre of its loads
   * - T3
     - hold repair with the kit's delay cells; top setup margins 20/10 ps
     - 1,116 / 3,389
     - flat setup at SS +0.4 ps: the repair on the global routes ends at
       its margin, so the top's margins went back to 45/35 ps
   * - T4
     - top margins 45/35 ps; delay cells behind the slices' outputs on the
       global routes; port slack over every scene (a port's property had
       given the first scene's alone); M7 pins on every other track
     - 1,116 / 4,736
     - flat setup +38.2, hold +12.7 ps; hold repair on the global routes
       still took about 1,900 buffers for 21 to 79 ends
   * - T5
     - hold repair pads no end that meets the margin
     - 588 / 2,232
     - flat setup +45.4, hold +10.0 ps; slice routed wire +2.6% and slice
       latency +23 ps from the macros' lead of two levels
   * - T6
     - macros fed one level above the leaf's input
     - 595 / 2,224
     - flat setup +36.8, hold +9.6 ps; slice latency back at 265.8 ps (late,
       SS); taken for the release

Tried and left out:

- Setup repair on the global routes limited to the cells of failing paths
  (``-few_cells``): it saved little hold, and the top's own setup at SS
  ended at -16.4 ps.
- A hold margin of 25 ps in the top's tree stage, to leave room for the
  global routes: 4,071 buffers in that stage alone.
- A hold margin of 10 ps on the global routes: the same 1,900 buffers, the
  cause being the repair's padding, not the margin.
- Rerouting the nets of the markers that the routing mend leaves, twice:
  the markers moved to the neighbouring pins each time.
- The slices' scan chains in release 2.0's order (T6 with it): 762 hold
  buffers against 595, setup alike.

Release run R23
---------------

``make signoff SIGNOFF_RELEASE=1`` from a clean clone at commit 07b0a8c,
with ``build/`` empty, then ``make handoff``. Its layouts are those of
trial T6, rebuilt the same (595 and 2,224 hold buffers, the same slack in
every stage report).

Hold buffers by class
~~~~~~~~~~~~~~~~~~~~~

``scripts/hold_buffers.py`` on R23's final netlists (buffers, chains):

.. code-block:: text

   eca_slice: 595 hold buffers            (R22: 2626)
     flop data (D): 273, 272                  (467, 341)
     scan input (SI): 190, 178                (518, 435)
     macro input: 128, 128                    (291, 174)
     logic, then macro input: 2, 1            (1342, 721)
     logic, then scan input (SI): 1, 1        (1, 1)
     logic, then flop data (D): 1, 1          (7, 7)
     by what drives their chain: flop 304, input port 289, logic 2
                                 (flop 2118, input port 480, logic 28)

   eca_top: 2224 hold buffers             (R22: 5661)
     of them behind input ports, ahead of the port's fanout: 1674
     of them behind the slices' outputs, ahead of their fanout: 37
     logic, then flop data (D): 1692, 889     (689, 328)
     flop data (D): 281, 275                  (4137, 1792)
     scan input (SI): 251, 243                (828, 526)
     output port: -                           (5, 3)
     by what drives their chain: input port 1703, flop 424, logic 58,
                                 block output 39
                                 (logic 2013, block output 1356,
                                  input port 1326, flop 966)

In the top, most chains now begin at an input port and pass the ingress
multiplexer ("logic, then flop data"): each is the port's own delay, a
``BUFx2`` and an ``HB4xp67``, which serves every register behind the
port. The slice's hold repair also turned 182 of its port buffers into
delay cells, which adds no cell.

The hold requirement after
~~~~~~~~~~~~~~~~~~~~~~~~~~

The same table on R23's slice with its sign-off FF parasitics (ps):

.. list-table:: Hold requirement by class at FF, slice, R23
   :header-rows: 1

   * - class (chains, buffers)
     - worst path's endpoint
     - capture - launch clock
     - hold time
     - uncertainty
     - reconvergence credit
     - derates' share
     - path without chain
     - chain
     - slack
   * - logic into macro (128, 128)
     - ``u_hold.g_bank[1].u_sram.u_macro/wd_in[0]``
     - 19.8
     - 50.0
     - 8.0
     - 6.3
     - 14.7
     - 48.5
     - 46.7
     - 23.7
   * - flop into scan input (159, 163)
     - ``u_in.g_entry[2].entry_data[107]/SI``
     - 29.9
     - 9.6
     - 8.0
     - 6.3
     - 13.4
     - 41.1
     - 16.3
     - 16.2
   * - input port into flop (272, 273)
     - ``u_accum.r_data_q[28]/D``
     - -6.7
     - 7.7
     - 8.0
     - 0.0
     - 16.4
     - 12.5
     - 12.9
     - 16.3

The macros now hang on the tree one level above their nearest leaf. On
the worst path their capture clock stands 19.8 ps after the launching
register at FF, derates included, of which 14.7 ps are the derates: the
clock paths now part one level higher, so the shared part that earns the
reconvergence credit is shorter (6.3 ps against 17.2). Without derates the
macro is clocked about 5 ps after its register, against about 14.5 ps in
R22. What is left at each of 128 inputs takes one delay cell, where R22
took chains of two buffers or more; with the macros two levels up (trial
T1) the macros' inputs took 54 buffers, but the whole tree was 23 ps
slower. The scan crossings that remain ask one cell each.

Clock arrivals and trees
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Flat clock arrivals, R23 (``make flat-timing``), ps
   :header-rows: 1

   * - corner
     - group
     - min
     - mean
     - max
   * - SS
     - top's own (10,689 timed)
     - 450.6
     - 456.3
     - 461.5
   * - SS
     - each slice (14,290, macros included)
     - 417.3 to 417.9
     - 462.6 to 463.2
     - 476.1 to 476.7
   * - FF
     - top's own
     - 265.7
     - 270.9
     - 279.1
   * - FF
     - each slice
     - 249.0 to 251.6
     - 280.3 to 282.8
     - 290.8 to 293.4

The slices' registers now have their mean 6 to 7 ps after the top's at
SS (R22: 20 to 22 ps before) and 9 to 12 ps after at FF (R22: 8 to 13 ps
before). The top's tree stage measured the top's registers at a mean of
493.4 ps (late, SS) and the slices' mean behind their pins at 265.8 ps, and
put one ``BUFx4`` ahead of each slice's ``clk`` pin, which brought the pins
to 230.7 to 233.6 ps against the target of 227.6 ps. The macros of the
slice, which are among its registers here, now arrive earliest.

The same table on R23's top with its sign-off FF parasitics (ps):

.. list-table:: Hold requirement by class at FF, top, R23
   :header-rows: 1

   * - class (chains, cells)
     - worst path's endpoint
     - capture - launch clock
     - hold time
     - uncertainty
     - reconvergence credit
     - derates' share
     - path without chain
     - chain
     - slack
   * - input port, through the ingress multiplexer (856, 1,657)
     - ``u_ingress.skid[403]/D``
     - 37.0
     - 7.4
     - 8.0
     - 0.0
     - 32.0
     - 16.0
     - 54.3
     - 17.9
   * - logic into flop (239, 242)
     - ``u_ingress.skid[565]/D``
     - 36.3
     - 7.1
     - 8.0
     - 0.0
     - 31.8
     - 45.6
     - 22.6
     - 16.8
   * - flop into scan input (235, 240)
     - ``u_mem_stage.gen_store[4].entry_data[294]/SI``
     - 43.6
     - 8.3
     - 8.0
     - 19.4
     - 14.6
     - 39.8
     - 16.8
     - 16.0
   * - slice output into flop (36, 39)
     - ``u_completion.arrival_record[29]/D``
     - 169.0
     - 8.4
     - 8.0
     - 10.1
     - 23.3
     - 190.8
     - 11.6
     - 27.1

An input's requirement is still the derates' share on the whole clock
latency, 32 ps at FF and 54 ps at SS, against the registers' own hold
time and uncertainty of 15 ps: the port's own ``BUFx2`` and ``HB4xp67``
give 54 ps at FF once for all of the port's registers. The slices'
outputs, clocked with the top's registers, ask one cell where they ask
any.

Verdicts and figures of R23
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``eca_slice``: SIGNOFF PASS under ``--release``, 30 checks passed;
  planted faults 5 of 5 caught, record 21 of 21.
- ``eca_top``: SIGNOFF PASS under ``--release``, 31 checks passed, the
  levels check reading the slice's run; planted faults 18 of 18 caught,
  record 30 of 30.
- Flat timing met in every mode at SS and FF (the table below).

.. list-table:: Setup and hold WNS at sign-off, ps (R22 in brackets)
   :header-rows: 1

   * - level, mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - slice, func
     - +60.1 (+73.0)
     - +215.1 (+215.5)
     - +288.4 (+287.8)
     - +23.6 (+25.7)
     - +18.3 (+20.3)
     - +7.4 (+11.6)
   * - slice, mbist
     - +60.1 (+87.3)
     - +235.2 (+231.3)
     - +289.1 (+287.8)
     - +23.6 (+25.7)
     - +18.3 (+20.3)
     - +7.4 (+11.6)
   * - slice, shift
     - +5,028.8 (+5,023.0)
     - +5,165.1 (+5,165.5)
     - +5,238.4 (+5,237.8)
     - +23.6 (+25.7)
     - +18.3 (+20.3)
     - +7.4 (+11.6)
   * - top, func
     - +49.3 (+72.1)
     - +159.8 (+160.9)
     - +208.9 (+197.9)
     - +29.4 (+30.6)
     - +20.7 (+22.0)
     - +13.0 (+14.7)
   * - top, mbist
     - +49.3 (+72.1)
     - +159.8 (+160.9)
     - +208.9 (+197.9)
     - +29.4 (+30.6)
     - +20.7 (+22.0)
     - +13.0 (+14.7)
   * - top, shift
     - +5,449.3 (+5,479.2)
     - +5,592.1 (+5,610.4)
     - +5,672.8 (+5,682.5)
     - +29.4 (+30.6)
     - +20.7 (+22.0)
     - +13.0 (+14.7)

.. list-table:: Flat timing, ps (``make flat-timing``)
   :header-rows: 1

   * - mode
     - setup SS, R22 / R23
     - setup FF, R22 / R23
     - hold SS, R22 / R23
     - hold FF, R22 / R23
   * - func
     - +23.0 / +42.0
     - +170.8 / +205.3
     - +6.5 / +28.4
     - +2.2 / +9.6
   * - mbist
     - +22.4 / +36.8
     - +170.1 / +197.9
     - +5.9 / +28.4
     - +1.5 / +9.6
   * - shift
     - +5,431.9 / +5,446.3
     - +5,670.9 / +5,663.1
     - +6.3 / +28.4
     - +1.6 / +9.6

The worst flat setup path at SS is now inside a slice (``u_order``, func)
and from the memory stage's ``mem_ar_addr`` registers to their ports
(mbist); the worst flat hold path at FF is inside a slice, into the
window macro's address. Paths through a slice port keep 46.3 ps of setup
at SS and 29.0 ps of hold at FF.

Setup falls of more than 10 ps, and their reasons:

- Slice, 73.0 to 60.1 ps at SS (mbist 87.3 to 60.1). The worst path now
  runs in ``u_order`` from ``finish_slot_q[2]`` to ``d2_window[15]``, whose
  launching register is clocked 38 ps after the capturing one: they part
  at the tree's first level, and the launching branch's third-level buffer
  (71 ps at SS) drives its leaves late. The macros' clock buffers now hang
  on the third level of the tree. Flat setup inside the slices keeps
  42.0 ps.
- Top, 72.1 to 49.3 ps at SS. The worst path runs from
  ``scan_in[74]`` into ``u_slice2``'s ``scan_in[2]`` in mode func, with a
  400 ps budget from the top's register of mean arrival, which the tree
  balanced with the slices now puts at 504 ps (late) against 483 ps in
  R22, while the slice's pin is reached as early as before. Flat setup,
  which times the same path into the slice's own register, rose.

.. list-table:: Power by its parts, R22 and R23, mW
   :header-rows: 1

   * - part
     - eca_slice R22
     - eca_slice R23
     - eca_top R22
     - eca_top R23
   * - total
     - 114.43
     - 114.04
     - 479.79
     - 477.19
   * - clock
     - 3.83
     - 3.83
     - 3.74
     - 3.63
   * - sequential
     - 11.56
     - 11.55
     - 10.65
     - 10.60
   * - combinational
     - 6.30
     - 5.91
     - 7.66
     - 6.82
   * - macro
     - 92.74
     - 92.74
     - 457.74
     - 456.14
   * - internal
     - 64.80
     - 64.48
     - 13.57
     - 12.82
   * - switching
     - 8.19
     - 8.11
     - 8.42
     - 8.16
   * - leakage
     - 1.44
     - 1.45
     - 0.07
     - 0.06

The slice's combinational power fell by 0.39 mW with its 2,031 fewer hold
buffers; its macros, 81% of its power, did not change.

.. list-table:: Clock trees at sign-off, R22 and R23
   :header-rows: 1

   * - level
     - latency
     - skew
     - port skew
     - clock buffers
   * - eca_slice
     - 253.8 / 255.7 ps
     - 27.7 / 27.8 ps
     - 14.8 / 13.8 ps
     - 522 / 522 (11 at the macros)
   * - eca_top
     - 465.7 / 471.9 ps
     - 29.8 / 16.0 ps
     - 13.8 / 9.6 ps
     - 657 / 468 (4 of them ahead of the slices' pins)

Targets of release 2.1
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - R22
     - target
     - R23
   * - hold buffers, slice / top
     - 2,626 / 5,661
     - at most 1,300 / 2,800
     - 595 / 2,224, met
   * - flat hold at FF, every mode
     - +1.5 ps
     - at least +8 ps
     - +9.6 ps, met
   * - flat setup at SS, every mode
     - +22.4 ps
     - at least +20 ps
     - +36.8 ps, met
   * - clock skew at sign-off, slice / top
     - 27.7 / 29.8 ps
     - at most 30 ps each, the top's rise traced
     - 27.8 / 16.0 ps, met
   * - power, slice / top
     - 114.4 / 479.8 mW
     - lower
     - 114.0 / 477.19 mW, lower
   * - SRAM path setup slack
     - 468.3 ps
     - at least 30 ps
     - 450.3 ps, met

On the top's clock skew: the sign-off command counts only the top's own
registers, with derates. Without derates the top's registers spread over
15.8 ps at SS in R22, from ``u_spine_north.data_q[271]`` (453.6 ps, leaf
``clkbuf_leaf_197_clk`` on the spine at y = 349 um) to
``u_mem_stage.mem_w_data[426]`` (469.3 ps, behind the memory stage's clock
gate, leaf at the south edge); in R23 over 9.5 ps, from the store entries
of ``u_mem_stage.gen_store[6]`` (458.8 ps, behind their gate near the
die's centre) to those of ``gen_store[4]`` (468.3 ps, behind theirs at the
south edge). The rest of the figure is the derates on the parts of the
two clock paths that they do not share. R20's layout, with its 17.0 ps,
is not on this machine, so the rise from it is traced only as far as R22.

Log excerpt of R23
~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_RELEASE=1`` took 9,451 s (158 minutes) and ``make
handoff`` 25 s more. Its verdict lines:

.. code-block:: text

   SIGNOFF PASS eca_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS eca_top: 31 passed; not applicable: frozen, antenna, rebuilt
   signoff step eca_slice: exit 0
   signoff step eca_top: exit 0
   signoff step flat_timing: exit 0
   signoff step checks: exit 0
   signoff step checks_fail: exit 0
   manifest build/handoff/manifest.csv: 34 files listed, 0 faults

The layout pictures ``runs/eca_slice_routed.png`` and
``runs/eca_top_final.png`` are R23's (``make slice-final-picture`` and
``make top-final-picture``, drawn in its layout stages).

Open after release 2.1
~~~~~~~~~~~~~~~~~~~~~~

- Both levels' own setup slack at SS fell by more than 10 ps (reasons
  above), while flat setup rose; the slice's hold at FF is 7.4 ps at its
  own sign-off.
- The slice's input budget of 20 ps is short by 1.4 ps at one memory
  input in R23's flat timing (constraints document, Slice ports), where
  flat hold across the port keeps 29.0 ps.
- 1,674 of the top's 2,224 hold buffers give its inputs the derates'
  share of the top's clock latency; only a shorter latency would take
  them away.
- The rise of the top's skew to 29.8 ps in release 2.0 is traced from R22
  on only; R20's layout is not on this machine.
- The top is still synthesized with its units kept in place. The paths
  showed that the ingress multiplexer only set where each register's
  chain began; with the delay given once behind each port, a flat
  synthesis would change no hold requirement, and the units kept in place
  let the equivalence checker prove the top unit by unit.
