Floorplan
=========

The slice ``eca_slice`` is hardened once and placed four times in
``eca_top``. Both levels are built by the same flow stages, each of which
saves a database and a DEF in ``build/layout/NAME``: floorplan, power grid,
scan swap, global placement, scan stitch and detailed placement. Both
levels go on through the clock tree, global routing, detailed routing and
the final stage, which fills the rows and writes the final DEF, netlist and
parasitics, and then to their GDS and timing views. The top's stages from
the clock tree on have scripts of their own (``flow/top_*.tcl``), which
time the slices by their view of each corner.
The settings of each level are kept by stage in ``flow/NAME.cfg.tcl``.
Macro slots and pin places are computed by ``scripts/floorplan.py`` from
the level's netlist, its settings and the macros' LEF views. The floorplan
stage finds the macros by master name and the pins by port name, so no
instance or pin is listed by hand.

Slice floorplan
---------------

The die and the core coincide at 135.54 x 203.31 um, which is 2510 sites
of 0.054 um by 753 rows of 0.27 um, exactly 2:3. The core holds
27,557 um2, of which the eleven macros take 5,758 um2 (20.9%).

The core is sized for a utilization of 56% once the slice is routed,
counting cells, taps, the clock tree and all repair buffers together with
the macros. The synthesized slice came out at 40,700 cells against the
plan's 24,000, so the planned core of 109.08 x 163.08 um placed at 73.7%.
The planned size was therefore corrected, keeping the macros, the pin edge
and the aspect ratio, from the areas measured on the routed slice. It was
corrected again when the hold repair shrank, once more for the fold lane
(25,828 um2, releases 1.0 to 1.2), and for release 2.0 for the apply queue
and the collars' results, which brought the slice to 48,538 cells and
14,279 flops.

The release 2.0 core was derived at its first synthesis. Release 1.2's
slice synthesized to 6,971 um2 of cells (12,729 um2 with the macros) and
routed to 8,698 um2 of cells, 1.248 times as much, with 150 um2 of taps.
The new RTL synthesizes to 7,687 um2 of cells (13,445 um2 with the
macros).

.. list-table:: Slice area of release 2.0
   :header-rows: 1

   * - item
     - area (um2)
     - note
   * - cells, synthesized
     - 7,687
     - 48,538 cells, 716 um2 more than release 1.2
   * - cells, routed (estimate)
     - 9,593
     - 1.248 times the synthesized cells, as in release 1.2
   * - taps
     - 156
     - release 1.2's, scaled with the core
   * - macros
     - 5,758
     -
   * - total
     - 15,507
     - 27,691 um2 of core at 56%

A core of exactly 2:3 in whole sites and rows is a multiple of 0.54 by
0.81 um, and the nearest to 27,691 um2, 251 of those steps, gives
27,557 um2. The first layout of the new RTL placed the slice at 55.0% and
routed it at 56.3%, with 9,596 um2 of routed cells and 153 um2 of taps, so
the estimate came within 3 um2. The floorplan check holds the routed slice
within 3 points of 56% and the placed slice within 3 points of 54%. The
locked outline goal follows this derivation: at most 27,600 um2.

The macros stand in four columns along the west edge. Their pins lie on
M4 along the west edge of each view, so every macro is placed mirrored
(MY) to turn its pins east, towards the logic. The columns follow the data
flow from the west edge inwards: the window and hold buffer bank 0, which
the ordering stages read first, then bank 1, then the two columns of
accumulators, which the multiply and fold stages read and write every
cycle and which therefore stand next to the logic.

.. list-table:: Column widths, west to east
   :header-rows: 1

   * - column
     - macros, north to south
     - x (um)
     - width (um)
   * - 1
     - ``fakeram_256x64`` (window), ``fakeram_256x128`` (bank 0)
     - 0.000
     - 16.72
   * - 2
     - ``fakeram_256x128`` (bank 1)
     - 21.762
     - 16.72
   * - 3
     - ``fakeregfile_128x64``, accumulators 0, 2, 4, 6 by name
     - 43.524
     - 8.36
   * - 4
     - ``fakeregfile_128x64``, accumulators 1, 3, 5, 7 by name
     - 56.916
     - 8.36

Each column starts on the site grid at least 5 um (the collar channel)
east of the one before it. The channels hold the MBIST collar multiplexers
and the hold buffers that the macro inputs need at the fast corner. The
last column ends at 65.31 um, which leaves 70.23 um of rows between the
macros and the pin edge for the logic.

Column 1 stacks the window (42.0 um) at the north edge over bank 0
(84.0 um) at the south edge, leaving 70.8 um of rows between them. Bank 1
stands at the north edge of column 2. The four accumulators of a column
(4 x 33.6 = 134.4 um) are spread over the full height with gaps of
20.8 um. Every macro's y is a multiple of the M4 pitch (0.048 um), so that
its pins stay on the routing tracks. The rows keep 1 um clear around every
macro. Taps stand every 25 um along the rows, within the 30 um that the
kit allows, and at both ends of every row piece, so the short rows in the
channels are tapped too.

Slice pins
----------

All 740 signal pins stand on the east edge on M6, the slice's top signal
layer, where the top reaches them from its spine. The groups run north to
south in the order of the interface, with one empty slot between groups.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - pins
   * - ingress
     - ``in_*``
     - 195
   * - configuration and MBIST
     - ``rst_n``, ``cfg_*``, ``bist_*``, ``clk``
     - 75
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 53
   * - completion
     - ``cpl_*``
     - 68
   * - memory
     - ``mem_fold_*``, ``mem_r_*``, ``mem_w_*``
     - 349

The pins are spread evenly over the free M6 tracks between 2 um from the
corners, which gives an average pitch of 0.269 um (4.2 tracks). Tracks
within 0.1 um of an M6 supply strap are left free. ``clk`` closes the
configuration group and so lands at 128.5 um, above the middle of the edge.
Mirrored slices keep the north to south order, so the same pin order
serves both sides of the spine. The pin places are written to
``build/handoff/eca_slice.pins``.

Slice power grid
----------------

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails on every row boundary
     - 0.018
     - 0.54
   * - M3
     - vertical stripes, VDD and VSS 4.32 um apart
     - 0.090
     - 8.64
   * - M5
     - vertical straps in pairs
     - 0.120
     - 2.16
   * - M6
     - horizontal straps in pairs, the block's supply pins
     - 0.288
     - 8.64

The M5 straps also cross every macro and join its M4 supply bars. The M3
stripes sit between the M5 pairs and join the rails to the M6 straps. The
top feeds the slice only through its M6 straps, and the slice's share of
the static drop is 1%. The north accumulator column takes its supply
through the M5 straps alone, and with straps of 0.120 um on a 4.32 um
pitch its drop was 1.022% at the first whole sign-off.

The M5 width is held at 0.120 um because of the M4-M5 vias. At that width
the vias onto the rails' stacks and onto the macros' M4 bars are the kit's
fixed two-cut via, whose M4 landing is 0.024 um tall. A strap of exactly
0.216 um takes the kit's wide power via instead, two cuts of 0.216 by
0.024 um with an M4 landing 0.096 um tall. Above the macros that landing
stands alone in the GDS, since the macros have no layout, and its edges
break rule M4.W.3 (an M4 height may not be an even multiple of 0.024 um).
The pitch is halved instead, which doubles both the strap metal and the
vias onto the macro bars.

Top floorplan
-------------

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
     - derivation
   * - die width
     - 318.06
     - two slices and the spine, 2 x 135.54 + 46.98
   * - die height
     - 434.43
     - two slices and the channels, 2 x 203.31 + 2 x 10 + 8 = 434.62,
       rounded down to whole rows
   * - spine
     - 46.98
     - x from 135.54 to 182.52, full height
   * - south channel
     - 9.98
     - slices 2 and 3 at y = 9.984
   * - middle channel
     - 7.95
     - slices 0 and 1 at y = 221.248
   * - north channel
     - 9.87
     - from 424.558 to the die edge

The die holds 138,175 um2, within the locked goal of 138,300 um2, which
follows the slice's outline.

The slices are found by master name and placed by the rank of their
instance names: ``u_slice0`` north-west in R0, ``u_slice1`` north-east in
MY, ``u_slice2`` south-west in R0 and ``u_slice3`` south-east in MY, so
every slice has its pin edge on the spine. Every slice's y is a multiple
of the M6 pitch (0.064 um), so its pins meet the top's M6 tracks. Each
position is rounded down, so that no channel is wider than planned. The
slices block placement, so the top's own cells go only into the spine and
the channels, with 1 um of rows kept clear around each slice.

Top pins
--------

The top's pins alternate between the M5 and M7 tracks, on the north and
south edges on every M5 track and every other M7 track, which is 28.6
tracks per um. On neighbouring M7 tracks, as in release 2.0, the M6 wires
that reach two such pins broke the end-of-line rule in ways that the
router's mending could not clear (3 to 5 markers left in two of release
2.1's trial layouts). A group of pins takes a span centred on the spine
that is wide enough for its pins at half of those tracks. The 896 north
pins (ingress, ``clk`` and ``rst_n``, completion, then scan, from west to
east) need 62.5 um and stand from 127.8 to 190.3 um, 7.8 um beyond the
spine on each side. The 1,158 memory pins stand on the south edge from
118.6 to 199.5 um. The pin places are written to
``build/handoff/eca_top.pins``.

Top power grid
--------------

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails in the spine and channels
     - 0.018
     - 0.54
   * - M3
     - vertical stripes in the spine and channels, as in the slice
     - 0.090
     - 8.64
   * - M5, M6
     - straps in the spine and channels, as in the slice
     - 0.120, 0.288
     - 4.32, 8.64
   * - M7
     - vertical straps in pairs, over the slices too
     - 0.544
     - 5.4
   * - M8
     - horizontal straps, VDD and VSS 3 um apart
     - 2.0
     - 6
   * - M9
     - vertical straps, VDD and VSS 10 um apart, the supply pins
     - 1.6
     - 20

The M7 straps land on the slices' M6 straps through a macro grid. The vias
from M6 to M7 take a cut pitch of 0.34 by 0.08 um, and those from M8 to
M9 a cut pitch of 0.114 um, because the default via arrays break the cut
spacing rules.

The supply bumps stand on every other M9 strap of their net, on a 40 um
pitch. The VDD bumps are at x = 20 + 40i and y = 5 + 40j and the VSS
bumps at x = 10 + 40i and y = 25 + 40j (um). These are the sources for the
static drop, whose share in the top is 2%. M8 and M9 get a resistance
(8.4e-3 and 8.9e-3 ohm per square) from the extraction rules, because the
kit leaves them without one.

The grid is sized for sign-off, which takes the kit's 0.40 ohm per square
on M7 to M9, feeds each net over all of its M9 straps and counts every
slice at the power of its own run. Each slice draws 113 mW, which reaches
its M6 straps only from the top's M7, so the drop at a slice is set by the
M8 span between the M9 straps of a net and by the M7 pitch. M8 can be no
wider than 2.0 um and M7 no wider than 0.544 um, so both are made denser
instead. With M9 at 40 um, M8 at 1.6 um on 20 um, M7 at 10.8 um and no M3
stripes, sign-off read 3.5% at the slices (1.0% of it the slice's own)
and 3.2% in the rows at the north edge, where the port buffers stand. The
M3 stripes give those rows a via stack every 2.16 um, as in the slice.

Scan
----

After the power grid, every flop is replaced by its ``SDFH`` or ``SDFL``
twin of the same drive and threshold voltage, keeping its name, D, CLK and
QN, and its SE pin joins ``scan_en``. The twin's QN is the inverse of the
stored bit, as the plain flop's is, so the function with ``scan_en`` low
is unchanged. A flop with a Q output would get an inverter behind its
twin, but placement keeps ``DFFHQx4`` and ``DFFLQx4`` out of use. The
flops of ``u_reset_sync`` keep their asynchronous reset and take no part in
scan.

After global placement the chains are stitched by location. The chains
are the ``scan_in`` ports that still drive nothing, so the top leaves the
slices' own chains alone. The scan flops are split by y into one band per
chain, north to south, and each chain runs west along the upper half of
its band and back east along the lower half, so both its ends lie near
the pins. A chain never ends on a synchronizer's first stage or on a flop
whose output case analysis holds, since the chain's ``scan_out`` would then
have no timing arc. The QN of the last flop drives ``scan_out`` through a
buffer in place of the tie cell of the RTL. Shift data is inverted at every
flop, since SI takes the previous flop's QN. ``scan_en`` is given a tree
for a fanout of 16 at its port. The chains are listed in
``build/layout/NAME/scan_chains.rpt`` (chain, position, flop).

Once the clock tree is built and timed, each of the level's own chains is
put in clock-leaf order. It keeps its flops and its last flop, and the
others are grouped by the clock net at their CLK pins. The groups follow
each other in the order of their latest clock arrival at SS, latest first,
and the members of a group keep their stitched order. A shift path then
crosses from one leaf to another only between two groups, and at each
crossing the capturing flop is clocked no later than the launching one, so
that a crossing asks no skew of hold buffers. Release 2.0 ordered the
groups by their mean place in the chain, which kept the chain in its band
but left half of the crossings against the skew (the slice's scan-input
hold chains were 435). The chain report is written again in the new
order.

Placement
---------

Global placement is timing-driven at the slow corner with the mode
``func`` of the level's constraints, at a target density of 0.60 in the
slice and 0.55 in the top. After the scan stitch, every port gets a buffer
of its own, and the design is repaired on placement parasitics
(``repair_design``, then ``repair_timing`` for setup with a margin of 20
ps) in one session that times all three modes at SS, one scene for each
mode. The timer gives a net that case analysis holds no slew, so
``repair_design`` runs with the case analysis on ``scan_en`` lifted, since
sign-off holds the ``scan_en`` tree to the slew limit in every mode. The
constraints are read again after it. Detailed placement and mirroring
follow. Every run uses 4 threads and placement seed 1, so a run repeats
exactly. Each stage stops with an error on a constraint that matches
nothing, an unconstrained endpoint or an unclocked register, a macro that
leaves the core, overlaps another or is off the grid, an illegal cell
after detailed placement, and a supply pin without a net or a grid that is
not connected.

Clock tree
----------

The slice builds its own tree from ``clk`` at SS and FF in all three
modes, six scenes in one session. Clock wires are estimated with the
resistance and capacitance of M5, on which the tree is routed. The tree is
built from LVT ``BUFx4``, ``BUFx8`` and ``BUFx12`` with a ``BUFx12`` root,
within 30 ps of skew and a slew of 60 ps at the register clock pins. Both
limits are options of the tree builder and are set in the make include of
the tools.

Before the tree is built, every clock gate is moved to the mean position of
the registers that it clocks and legalized. Placement leaves a gate beside
its enable logic, while each of the apply queue's eight entries spreads its
203 registers over the whole slice width. One such gate, 30 um above its
registers' centre, drove its eight leaf buffers directly and made its
registers the latest of the tree, 42.5 ps after the earliest sinks. With
the gates moved, the arrivals at SS spread over 28.0 ps
(``make clock-arrivals``, release run R22).

The macros' clock pins are taken off ``clk`` while the tree is built, so
that the builder gives them no tree of their own. Each macro then gets a
``BUFx12`` of its own, placed at its clock pin and fed one tree level above
the input of the nearest leaf buffer that clocks flops without a clock gate
on its way (``macro_clock_lead_levels``). A macro clock pin (25 fF) loads a
leaf as much as fifty flops do, and hung on a leaf directly two of them
made that leaf 120 ps late at SS. A macro input asks 50 ps of hold at every
corner (the macros' one view). Fed from the leaf's input, as in release
2.0, the macros were clocked 22 ps after their registers at FF, and their
inputs took 1,633 hold buffers; one level higher they are clocked ahead of
them, and the macros' inputs have 468 ps of setup slack at SS to give. Two
levels higher took the accumulators' macros to the tree's first level,
whose load slowed the whole tree by 23 ps at SS.

Once the tree stands and the scan chains are reordered, the constraints
are read again with ``clock_tree_built`` set, so that the port delays
count from the mean clock arrival at the registers. Setup is then
repaired with a margin of 20 ps and hold with a margin of 15 ps, at both
corners, and the new cells are legalized. The hold margin leaves room for the 4 to 6 ps by which hold
inside a block reads worse in the top's flat timing.

Hold repair may take the kit's delay cells ``HB1xp67`` to ``HB4xp67``
(RVT), which the list of cells not to use bars with the other weak cells
for every other repair: one of them gives the delay of two to three
buffers. It mends the ends that miss the margin and pads no others
(``-hold_missed_only``). Without that option the router's repair pads ends
that meet the margin narrowly, for coupling and variation that sign-off
does not time; on the top's global routes that took about 1,900 buffers
for 21 ends that missed, and in the slice about 550 for 44.

Routing
-------

Signals are routed on M2 to M6, the clock trunks on M4 to M6, and M1
serves only for pin access. After global routing, timing is read on the
global routes, and setup (with a margin of 10 ps) and hold (15 ps) are
repaired once more between the start and the end of an incremental global
route. Detailed routing runs with up to 64 iterations. ASAP7 has no
antenna rules, so the antenna check has nothing to find.

Final layout and views
----------------------

The final stage fills every gap in the rows with ``FILLER`` and
``FILLERxp5`` cells of the threshold voltage of their row, and writes
``build/layout/eca_slice/final.def``, the netlist ``final.v`` without the
fillers, and the database, all before extraction, which drops the
router's patches. The parasitics are then extracted with the platform's
rules into ``final.spef``.

``scripts/gds_merge.py`` streams ``final.def`` to ``final.gds`` in
KLayout, with the layer map of the platform's technology file. The cells
keep the names of their LEF abstracts and are filled from the platform's
GDS files, so every cell stays an instance. The fake macros have no layout
and stay empty cells, which the script allows for names that match
``fake.*`` alone.

The views that the top reads are written to
``build/layout/eca_slice/views``, each corner in a session of its own,
since a session that holds several corners gives every view the slow
corner's clock-to-output. Each session reads its corner's Liberty, the
final database and ``final.spef``, and the constraints of the mode
``func`` with ``clock_tree_built`` set and without the driving cells, since
a view counts the clock port's driver into every arc.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``eca_slice.lef``
     - abstract, every used layer blocked over the die
   * - ``eca_slice_ss.lib``, ``eca_slice_tt.lib``, ``eca_slice_ff.lib``
     - timing models at SS, TT and FF
   * - ``eca_slice.v``, ``eca_slice.spef``
     - final netlist and parasitics

Top clock tree
--------------

The top builds one tree from the ``clk`` pin on the north edge down the
spine, at SS and FF in all three modes. Its sinks are the top's own
registers and the four slices' ``clk`` pins. The tree builder takes the
insertion delay of each slice from the ``max_clock_tree_path`` arc of its
timing view, so a slice pin is reached earlier than the top's registers by
about the slice's own latency. The cells, the limits of 30 ps of skew and
60 ps of slew and the M5 wire estimate are those of the slice.

The view's insertion delay is the slice's latest arrival, so the tree
reached the slices' registers on average 31 ps before its own at SS in
release 2.0 (R22's hand-off clock report). The top alone counts its port
budgets from the mean arrival of its own registers, while the flat timing
counts them from the mean over all registers, which the slices' 57,000
registers set; and paths out of the slices missed hold by up to 53 ps at
SS once the tree stood. So, once the tree is built, the slice's view
session reports the mean arrival at the slice's registers behind its pin
at SS (``views/eca_slice_clock_ss.txt``), and buffers (``BUFx4``, some 15
to 25 ps each at SS) go ahead of each slice's ``clk`` pin until the pin's
arrival plus that mean meets the mean arrival of the top's own registers,
within half a buffer. The scan chains are then reordered, and setup and
hold are repaired as in the slice, with the constraints read again once
the tree stands, setup with a margin of 45 ps after the tree and 35 ps on
the global routes. These margins stay those of release 2.0: the repair on
the global routes ends near its margin, and with 20 and 10 ps (trial T3)
the top's own output paths ended with 0.4 ps of setup at SS in the flat
timing.

The top's data inputs take their hold delay once each, ahead of their
fanout. An input's hold requirement counts from the register of mean
arrival at the early derate against each capturing register at the late
one, with no credit for a shared clock path: the derates alone ask 30 ps
at FF and 52 ps at SS of every register that the input reaches, and each
``in_data`` bit reaches three through the ingress unit's multiplexer.
After the tree, while any scene misses the 15 ps hold margin from an
input and its setup slack keeps 100 ps beyond the margin and a cell's
delay, the input takes one more cell behind the port: first a ``BUFx2``
that drives the port's loads, then ``HB4xp67`` delay cells, all at the
centre of the port's first loads (at the pins, two thousand of them
crowded the north edge and detailed routing left 2,160 markers). The
slices' outputs, and the inputs again, take the same on the global routes
where setup repair has cost their paths hold, with the least delay cell
that covers the miss, before hold repair mends the rest. Scan inputs are
left to repair. The delay cells are kept from later sizing.

.. list-table:: Clock arrival at SS, late, in ps, at the end of the tree stage (``clock_slices.rpt``; R22 and release 2.1's run R23)
   :header-rows: 1

   * - sinks
     - R22
     - R23
   * - top registers (10,690), min, mean and max
     - 476.2, 483.4, 492.8
     - 481.8, 486.8, 491.8
   * - slice ``clk`` pins
     - 187.9 to 190.0
     - 224.1 to 225.0, behind one buffer each (202.6 to 204.1 as the tree was built)
   * - slice registers behind the pin, mean
     - 263.3
     - 265.8

Top routing and final layout
----------------------------

The top routes signals on M2 to M7 and the clock on M4 to M7. Over the
slices, whose views block M1 to M6, only M7 is free, so the channels and
the spine carry every horizontal wire. Global routing, repair on the global
routes, detailed routing and the final stage follow the slice's steps and
margins. The final stage also computes the static drop of each supply
net from the bumps (16 um), at 0.7 V. The slices' views carry no power, so
each slice is given a power in the top's settings, 114.5 mW from the
slice's run R20, against the 114.4 mW of the release run R22.

``final.gds`` is streamed from ``final.def`` as for the slice, with the
slices left as empty cells. ``scripts/gds_blocks.py`` then fills them from
the slice's own ``final.gds``. The library cells and vias that the slice
brings replace those of the same name where their contents agree. A
generated via that differs, such as one of another strap width, keeps the
top's copy under the name ``NAME_eca_top``.

Hand-off
--------

``make handoff`` (rules in ``handoff.mk``) copies the deliverables of both
levels into ``build/handoff``, beside the pin orders that the floorplan
writes there, and lists each in ``manifest.csv`` with its corner or mode,
how it was made, its size and its digest.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``NAME.gds``
     - final layout, the top with the slices merged in
   * - ``NAME.lef``
     - abstract
   * - ``NAME_ss.lib``, ``NAME_tt.lib``, ``NAME_ff.lib``
     - timing views, each written in a session of its own corner from the
       constraints without drivers
   * - ``NAME.v``
     - final netlist without fillers
   * - ``NAME_ss.spef``, ``NAME_tt.spef``, ``NAME_ff.spef``
     - extracted parasitics, one extraction, since the kit has one set of
       rules
   * - ``NAME_func.sdc``, ``NAME_mbist.sdc``, ``NAME_shift.sdc``
     - constraints of each mode, written from the final database at SS
   * - ``NAME_clock_ss.rpt`` and the others
     - clock arrival at the registers at each corner, and at the top the
       arrival at each slice's ``clk`` pin
   * - ``eca_slice_budgets.rst``, ``eca_slice_budgets.csv``
     - the slice's port budgets by pin group and mode, and its insertion
       delay beside the top's arrival at the slice pins
   * - ``NAME.pins``
     - pin order

The constraints are written by ``flow/handoff.tcl`` in one session for
each mode, after the clock tree, so that every port delay is a number
against a register of mean clock arrival and the file needs neither the
sign-off helper nor an environment variable. A second session reads each
file back alone and must give the same worst setup and hold slack. The
clock arrivals come from one session for each corner, without drivers on
the ports, as the views are written. ``scripts/check_views.py`` holds each
view to its corner's voltage and requires every clock-to-output arc to be
faster at each faster corner, ``scripts/handoff_manifest.py`` fails on a
missing or empty file and on a constraints file that sources another file
or names a path of this machine, and the target fails when
``doc/pins/NAME.pins`` differ from the floorplan's. ``make pin-order``
copies them there.

Flat timing
-----------

``make flat-timing`` runs ``scripts/flat_timing.tcl``, which links the
top's final netlist with the slice's, reads the top's parasitics and the
slice's once for each slice instance (``read_spef -path``), and times the
top's constraints in every mode at SS and FF, six scenes in one session.
The slice's own constraints hold its MBIST state by case analysis on the
pin register of ``bist_active`` and derate its memories by 10%. The top's
constraints can name neither, so the script repeats both for every slice.
Without the case analysis, paths from that register into the hold buffer
write data are timed in ``func`` and miss by 177 ps.

The summary in ``build/flat/summary.txt`` gives setup and hold WNS and TNS
by mode and corner. The target fails on a missing input, on a net with a
load but without parasitics, on a scene without timed paths and on
negative slack. Outputs that drive nothing, such as the unused carries of
adders, have no net in the extraction and are not counted. A parasitics
file that is named but missing, such as
``make flat-timing SPEF_u_slice2=none.spef``, stops the run at once.

Note that the port delays count from the mean clock arrival over all
registers here, the slices' included, so the port budgets differ from
those of the top alone (see Top clock tree).

``build/flat/worst_paths.rpt`` lists the worst setup and hold path of each
scene, of all paths and of those that pass a slice port, with the slice
ports that each crosses, and then the full report of each worst path.

Builds
------

A stage runs only when the content of its inputs changed. Every rule keeps
a stamp in ``build/layout/stamps`` with the SHA-256 of each prerequisite
and the stage's command, and compares it before running, so neither dates
nor a new checkout cause a run, and a stage whose inputs are the same
bytes is skipped. An edit of a stage script reruns that stage, and its
successors only as far as their inputs come out different.

Checks
------

``scripts/check_floorplan.py`` holds a placed or routed DEF to the
floorplan, to the flow's settings and to the level's sign-off limits, and
exits with 1 on any fault. CI runs it on the placed slice, and once more on
a copy in which one macro is turned back to R0, which must fail. The
target ``slice-final-check`` runs it on the final DEF.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - die
     - as planned
   * - macros
     - every macro fixed in a planned slot, in the planned orientation,
       inside the die, apart from the others and at least a collar
       channel from its neighbours in the next column
   * - keep-outs
     - no cell within 1 um of a macro
   * - utilization
     - cells, taps and macros over the core within 3 points of 54% in
       the placed slice and of 56% in the routed slice, cells and taps
       over the room left by the slices at most 70% in the top
   * - pins
     - every port on its planned edge, layer and place, with the groups
       in order and apart
   * - layers
     - signal and clock layers, pin layers and supply wires within the
       limits' top layers, supply wires on the layers set for the grid
   * - scan
     - no flop without its twin but the excluded ones, every scan flop in
       exactly one chain from ``scan_in[k]`` to ``scan_out[k]``, at most
       600 flops a chain, no chain ending on a synchronizer's first stage
   * - scan enable
     - every SE pin reached from ``scan_en`` through buffers or pairs of
       inverters, with at most 64 loads on one net

The chain count is fixed by the ports at the first synthesis, so a count
that differs from ``ceil(flops / 550)`` is reported but is not a fault.

Results
-------

The figures are those of release 2.3's release run R26, ``make signoff
SIGNOFF_RELEASE=1 SIGNOFF_JOBS=10`` at commit 630f562 from a clean clone,
on the slice at 135.54 x 203.31 um and the top at 318.06 x 434.43 um. The
stage figures are the flow's reports of the run's layouts, printed by
``tools/stage_tables.py``.

.. list-table:: Slice setup slack by stage, WNS in ps, TNS 0 throughout
   :header-rows: 1

   * - stage
     - parasitics
     - ``func`` SS
     - ``mbist`` SS
     - ``shift`` SS
     - ``func`` FF
     - ``mbist`` FF
   * - global placement
     - placement, ideal clock
     - 76.5
     - 76.5
     - 5,054.3
     -
     -
   * - placement repair
     - placement, ideal clock
     - 78.8
     - 87.0
     - 5,062.6
     -
     -
   * - clock tree, repaired
     - placement
     - 42.0
     - 42.0
     - 5,042.7
     - 285.8
     - 285.8
   * - global route, before repair
     - global routes
     - 13.5
     - 13.5
     - 5,023.6
     - 281.1
     - 281.1
   * - global route, repaired
     - global routes
     - 28.1
     - 28.1
     - 4,997.9
     - 283.3
     - 286.6
   * - final
     - extracted
     - 50.9
     - 50.9
     - 5,013.9
     - 288.7
     - 288.7

.. list-table:: Slice hold slack by stage, WNS in ps, TNS 0 after repair
   :header-rows: 1

   * - stage
     - SS
     - FF
   * - clock tree, before repair
     - -36.8 (-2,190.0)
     - -23.7 (-1,143.7)
   * - clock tree, repaired
     - 18.4
     - 15.0
   * - global route, before repair
     - 9.0
     - 6.6
   * - global route, repaired
     - 22.6
     - 15.0
   * - final
     - 20.3
     - 11.9

The slice's tree has 577 clock buffers, 11 of them at the macros, and its
final netlist 538 hold buffers (504 in release 2.2): 287 ahead of flop
data pins, 136 ahead of scan inputs and 115 ahead of macro inputs, 15 of
them behind logic (``scripts/hold_buffers.py``); 472 of them come from the
repair after the tree and 66 from the repair on the global routes. Global
routing ends without overflow (25.4% of the tracks in use), and detailed
routing without violations. The slice is placed at 55.2% and routed at
55.8%.

.. list-table:: Slice at sign-off, extracted, each mode and corner alone (R26)
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS (``func``, ``mbist``)
     - +66.2 and +66.8 ps
   * - setup slack at SS (``shift``)
     - +5,016.2 ps
   * - hold slack at FF, TT and SS
     - +10.4, +14.7 and +20.4 ps
   * - clock latency at SS, skew
     - 260.0 ps, 28.3 ps
   * - skew of the port registers from the mean
     - 17.8 ps
   * - clock slew at TT
     - 42.7 ps
   * - static drop, VDD and VSS
     - 0.508% and 0.507%
   * - power, ``workload`` at TT
     - 114.2 mW

.. list-table:: Top setup slack by stage, WNS in ps, TNS in brackets where not 0
   :header-rows: 1

   * - stage
     - parasitics
     - ``func`` SS
     - ``mbist`` SS
     - ``shift`` SS
     - ``func`` FF
     - ``mbist`` FF
   * - global placement
     - placement, ideal clock
     - -36.6 (-109.6)
     - -36.6 (-109.6)
     - 5,363.4
     -
     -
   * - placement repair
     - placement, ideal clock
     - 30.7
     - 30.7
     - 5,430.7
     -
     -
   * - detailed placement
     - placement, ideal clock
     - 35.3
     - 35.3
     - 5,435.3
     -
     -
   * - clock tree, before repair
     - placement
     - -28.2 (-52.1)
     - -28.2 (-52.1)
     - 5,371.8
     - 179.7
     - 179.7
   * - clock tree, repaired
     - placement
     - -28.2 (-41.5)
     - -28.2 (-41.5)
     - 5,371.8
     - 185.6
     - 185.6
   * - global route, before repair
     - global routes
     - -9.0 (-9.0)
     - -9.1 (-10.1)
     - 5,399.0
     - 169.8
     - 171.7
   * - global route, repaired
     - global routes
     - 38.0
     - 38.0
     - 5,439.7
     - 197.1
     - 197.1
   * - final
     - extracted
     - 43.0
     - 40.4
     - 5,440.4
     - 204.6
     - 205.7

.. list-table:: Top hold slack by stage, WNS in ps, TNS 0 after repair
   :header-rows: 1

   * - stage
     - SS
     - FF
   * - clock tree, before repair
     - -34.5 (-358.2)
     - -30.5 (-540.1)
   * - clock tree, repaired
     - 29.5
     - 15.0
   * - global route, before repair
     - 16.5
     - 0.2
   * - global route, repaired
     - 26.7
     - 15.1
   * - final
     - 21.1
     - 11.4

The top's tree has 502 clock buffers, and 4 more stand ahead of the
slices' ``clk`` pins. Its final netlist has 1,888 hold buffers (2,243 in
release 2.2): 1,595 are the input ports' own, a ``BUFx2`` and mostly one
``HB4xp67`` each; repair added 173 after the tree and 110 on the global
routes. By what their chains end on, 1,733 stand ahead of flop data pins
(1,604 of them behind logic, mostly the ingress multiplexer) and 155 ahead
of scan inputs. The first global routes were 3,707 tracks short, and the
congestion report ends without overflow (14.3% of the tracks in use).
Detailed routing left no marker for the mending step. The routed top
fills 23.9% of the spine and channels.

.. list-table:: Flat timing of both levels, extracted, WNS in ps, TNS 0
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``func``
     - 42.2
     - 26.1
     - 206.4
     - 12.7
   * - ``mbist``
     - 42.4
     - 26.2
     - 206.5
     - 12.7
   * - ``shift``
     - 5,458.1
     - 27.0
     - 5,673.9
     - 12.7

The worst flat setup path at SS runs from the memory stage's
``mem_ar_addr`` registers to their output ports (func and mbist); ``rst_n``
keeps 73.3 ps under its bound of one period. The worst hold path at FF
runs inside a slice, into the write address of an accumulator macro, at
12.7 ps. Paths through a slice port keep at least 45.7 ps of
setup at SS and 22.3 ps of hold at FF. The flat clock arrivals are in
``runs/release_2_3.rst``.

At sign-off the top's setup slack at SS is +51.4 ps, on ``mem_r_valid``
into the memory stage's outstanding-read count, and its hold slack at FF
is +9.4 ps, on ``cpl_ready`` into the completion unit's own valid. Its
clock skew is 15.8 ps (26.2 in R24), the skew of its port registers from
the mean 7.7 ps and its clock slew at TT 34.1 ps. Its drop, with every
slice at the 114.2 mW of the slice's own run, is 1.296% on VDD and 1.303%
on VSS.
