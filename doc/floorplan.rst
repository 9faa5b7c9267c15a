Floorplan
=========

The slice ``eca_slice`` is hardened once and placed four times in
``eca_top``. Both levels are built by the same flow stages, each of which
saves a database and a DEF in ``build/layout/NAME``: floorplan, power grid,
scan swap, global placement, scan stitch and detailed placement. The
settings of each level are kept by stage in ``flow/NAME.cfg.tcl``. Macro
slots and pin places are computed by ``scripts/floorplan.py`` from the
level's netlist, its settings and the macros' LEF views. The floorplan
stage finds the macros by master name and the pins by port name, so no
instance or pin is listed by hand.

Slice floorplan
---------------

The die and the core coincide at 109.08 x 163.08 um, which is 2020 sites
of 0.054 um by 604 rows of 0.27 um and close to 2:3. The core holds
17,789 um2, of which the eleven macros take 5,758 um2 (32%).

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
last column ends at 65.31 um, which leaves 43.77 um of rows between the
macros and the pin edge for the logic.

Column 1 stacks the window (42.0 um) at the north edge over bank 0
(84.0 um) at the south edge, leaving 37 um of rows between them. Bank 1
stands at the north edge of column 2. The four accumulators of a column
(4 x 33.6 = 134.4 um) are spread over the full height with gaps of
9.55 um. Every macro's y is a multiple of the M4 pitch (0.048 um), so that
its pins stay on the routing tracks. The rows keep 1 um clear around every
macro. Taps stand every 25 um along the rows, within the 30 um that the
kit allows, and at both ends of every row piece, so the short rows in the
channels are tapped too.

Slice pins
----------

All 705 signal pins stand on the east edge on M6, the slice's top signal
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
     - 53
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 41
   * - completion
     - ``cpl_*``
     - 67
   * - memory
     - ``mem_fold_*``, ``mem_r_*``, ``mem_w_*``
     - 349

The pins are spread evenly over the free M6 tracks between 2 um from the
corners, which gives an average pitch of 0.225 um (3.5 tracks). Tracks
within 0.1 um of an M6 supply strap are left free. ``clk`` closes the
configuration group and so lands at 104.8 um, near the middle of the edge.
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
     - 4.32
   * - M6
     - horizontal straps in pairs, the block's supply pins
     - 0.288
     - 8.64

The M5 straps also cross every macro and join its M4 supply bars. The M3
stripes sit between the M5 pairs and join the rails to the M6 straps, so
that each rail has a via stack every 2.16 um. The top feeds the slice only
through its M6 straps, and the slice's share of the static drop is 1%.

Top floorplan
-------------

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
     - derivation
   * - die width
     - 265.14
     - two slices and the spine, 2 x 109.08 + 46.98
   * - die height
     - 354.51
     - two slices, the channels and rounding to whole rows
   * - spine
     - 46.98
     - x from 109.08 to 156.06, full height
   * - south channel
     - 10.05
     - slices 2 and 3 at y = 10.048
   * - middle channel
     - 8.06
     - slices 0 and 1 at y = 181.184
   * - north channel
     - 10.25
     - from 344.264 to the die edge

The slices are found by master name and placed by the rank of their
instance names: ``u_slice0`` north-west in R0, ``u_slice1`` north-east in
MY, ``u_slice2`` south-west in R0 and ``u_slice3`` south-east in MY, so
every slice has its pin edge on the spine. Every slice's y is a multiple
of the M6 pitch (0.064 um), so its pins meet the top's M6 tracks. The
slices block placement, so the top's own cells go only into the spine and
the channels, with 1 um of rows kept clear around each slice.

Top pins
--------

The top's pins alternate between the M5 and M7 tracks. A group of pins
takes a span centred on the spine that is wide enough for its pins at half
of the tracks of both layers, which is 36.5 tracks per um. The 846 north
pins (ingress, ``clk`` and ``rst_n``, completion, then scan, from west to
east) need 46 um and stand over the spine alone. The 1,158 memory pins
need 63.5 um and stand on the south edge from 100.8 to 164.3 um, spilling
8 um into each channel. The pin places are written to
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
   * - M5, M6
     - straps in the spine and channels, as in the slice
     - 0.120, 0.288
     - 4.32, 8.64
   * - M7
     - vertical straps in pairs, over the slices too
     - 0.544
     - 10.8
   * - M8
     - horizontal straps, VDD and VSS 10 um apart
     - 1.6
     - 20
   * - M9
     - vertical straps, VDD and VSS 20 um apart, the supply pins
     - 1.6
     - 40

The M7 straps land on the slices' M6 straps through a macro grid. The vias
from M6 to M7 take a cut pitch of 0.34 by 0.08 um, and those from M8 to
M9 a cut pitch of 0.114 um, because the default via arrays break the cut
spacing rules. The supply bumps stand on the M9 straps on a 40 um pitch,
the VDD bumps at x = 10 + 40i and y = 5 + 40j and the VSS bumps at
x = 30 + 40i and y = 25 + 40j (um). These are the sources for the static
drop, whose share in the top is 2%. M8 and M9 get a resistance (8.4e-3 and 8.9e-3 ohm per
square) because the kit leaves them without one.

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

Placement
---------

Global placement is timing-driven at the slow corner with the mode
``func`` of the level's constraints, at a target density of 0.60 in the
slice and 0.55 in the top, and is followed by detailed placement and
mirroring. Every run uses 4 threads and placement seed 1, so a run
repeats exactly. Each stage stops with an error on a constraint that
matches nothing, an unconstrained endpoint or an unclocked register, a
macro that leaves the core, overlaps another or is off the grid, an
illegal cell after detailed placement, and a supply pin without a net or
a grid that is not connected.

Checks
------

``scripts/check_floorplan.py`` holds a placed DEF to the floorplan, to the
flow's settings and to the level's sign-off limits, and exits with 1 on
any fault. CI runs it on the placed slice, and once more on a copy in
which one macro is turned back to R0, which must fail.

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
     - cells, taps and macros over the core at most 75% in the slice,
       cells and taps over the room left by the slices at most 70% in
       the top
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

.. list-table:: Placed levels at SS, placement parasitics, ideal clocks
   :header-rows: 1

   * - level
     - utilization
     - mode
     - setup WNS (ps)
     - setup TNS (ps)
   * - ``eca_slice``
     - 73.7% of the core
     - ``func``
     - 132.9
     - 0
   * -
     -
     - ``mbist``
     - -29.5
     - -180.1
   * -
     -
     - ``shift``
     - 5,079.8
     - 0
   * - ``eca_top``
     - 25.3% of the spine and channels
     - ``func``
     - 20.0
     - 0
   * -
     -
     - ``mbist``
     - 20.0
     - 0
   * -
     -
     - ``shift``
     - 5,420.0
     - 0

The slice holds 40,700 cells and 11,049 flops, against the plan's 56%
utilization, which assumed about 4,190 um2 of cells. Its placed cells take
7,227 um2, so the slice stands at 73.7%, with little room for the clock
tree and repair.
