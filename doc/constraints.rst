Timing constraints
==================

Feodosia-ECA has one clock, ``clk``, at both levels. Each level has one
constraint file, ``constraints/eca_top.sdc`` and
``constraints/eca_slice.sdc``, which serves all three modes and is read by
synthesis, layout and sign-off alike. Times are in ps and loads in fF, the
units of the ASAP7 Liberty.

Modes
-----

The mode is taken from the Tcl variable ``SIGNOFF_MODE``, else from the
environment variable of that name, else it is ``func``. Any other value
stops the file with an error.

.. list-table::
   :header-rows: 1

   * - mode
     - period
     - ``scan_en``
     - MBIST state
   * - ``func``
     - 1,000 ps
     - 0
     - idle
   * - ``mbist``
     - 1,000 ps
     - 0
     - active
   * - ``shift``
     - 10,000 ps
     - 1
     - free

Every mode has a setup uncertainty of 30 ps and a hold uncertainty of
8 ps on ``clk``, the least that the limits allow. Cells and nets are
derated by 5% early and late. The macros ``fakeram_256x64``,
``fakeram_256x128`` and ``fakeregfile_128x64`` have typical Liberty only,
and their cell delays are derated by 10% instead. No slew, capacitance or
fanout limit is set beyond the Liberty's own.

The MBIST state is held by case analysis on registers, since sign-off
reads the layout flat and a module pin does not survive there.

.. list-table::
   :header-rows: 1

   * - level
     - registers
     - pins
   * - ``eca_top``
     - the MBIST active register ``active_q`` of ``eca_mbist_ctrl``, and
       its ``bist_active`` copies in the two spine registers beside the
       slice pairs
     - ``u_mbist_ctrl.active_q*/QN``,
       ``u_spine_north.control_q?1?*/QN``,
       ``u_spine_south.control_q?1?*/QN``
   * - ``eca_slice``
     - the pin register of ``bist_active``
     - ``bist_active_q*/QN``

The kit's flops have only an inverted output, so the case value on ``QN``
is 1 in ``func`` and 0 in ``mbist``. The patterns match the names of the
synthesized netlist, in which a register's name carries a suffix for its
reset and enable.

Top ports
---------

Port budgets count from the mean clock arrival at the registers. Before
the clock tree is built the delays are given against ``clk``, and after
it against the register closest to the mean arrival, as the sign-off
helper ``at_mean_arrival`` chooses.

.. list-table::
   :header-rows: 1

   * - ports
     - modes
     - input delay
     - output delay
     - load
   * - ``mem_*``
     - ``func``, ``mbist``
     - 0 to 500 ps
     - 0 to 550 ps
     - 8 fF
   * - ``in_*``, ``cpl_*``, ``rst_n``, ``scan_*``
     - ``func``, ``mbist``
     - 0 to 400 ps
     - 0 to 400 ps
     - 4 fF
   * - all
     - ``shift``
     - 0 to 4,000 ps
     - 0 to 4,000 ps
     - as above

Every input, ``clk`` included, is driven by ``BUFx2_ASAP7_75t_R``. The
figures are the locked limits of ``eca_top``. A delay of 0 as the least
value leaves each register next to its pin its full hold check.

Slice ports
-----------

The top's side of every path across the slice boundary has 0.45 ns of the
cycle, as the slice's input and output delay, and the slice's side has the
other 0.55 ns. Where the slice registers a port next to its pin
(specification, Slice interface), the slice's side holds only that
register and the port's buffer, and keeps most of its share as margin.
The same 45% of the period holds in ``shift``.

.. list-table::
   :header-rows: 1

   * - ports
     - modes
     - input delay
     - output delay
     - load
   * - all but ``scan_in``
     - ``func``, ``mbist``
     - 20 to 450 ps
     - 0 to 450 ps
     - 4 fF
   * - all but ``scan_in``
     - ``shift``
     - 20 to 4,500 ps
     - 0 to 4,500 ps
     - 4 fF
   * - ``scan_in``
     - all
     - 0 to 450 ps (4,500 ps in ``shift``)
     -
     - 

The least delays come from the routed top. ``make flat-timing`` writes
``build/flat/slice_budgets.rpt``, which gives for each slice instance,
mode and corner the earliest arrival at its inputs and the least delay
behind its outputs that keeps the top's hold, both against the mean clock
arrival at the slice's registers. The slice checks hold from its own early
clock against its late one, so the report takes the top's part of the
clock late for the inputs and early for the outputs, and leaves the hold
uncertainty and the credit for the shared clock path out.

.. list-table:: Least room at the slice boundary, release 2.3's routed top (flat timing of the release run R26), every mode and corner, ps (R24 in brackets)
   :header-rows: 1

   * - side
     - ``in_*``
     - ``mem_*``
     - ``bist_*``
     - ``cpl_*``
     - ``cfg_*``
     - ``rst_n``
     - ``scan_*``
   * - input
     - 26.5 (25.7)
     - 19.8 (12.6)
     - 33.6 (27.2)
     - 38.9 (30.3)
     -
     - 44.4 (51.0)
     - 19.2 (19.9)
   * - output
     - 6.3 (7.1)
     - -31.3 (-25.7)
     - -9.1 (-8.2)
     - -37.6 (-37.8)
     - -0.2 (13.2)
     -
     - 18.8 (16.7)

The inputs take 20 ps, set on the routed top of the first whole sign-off,
whose earliest memory input arrived at 26.4 ps. Release 2.1's top clocks
the slices' registers at the mean arrival of its own, where release 2.0
left them about 30 ps ahead, so that the top's data now reaches the
slices that much earlier against the slices' own clock: on release 2.3's
layouts the earliest input is a ``mem_r_data`` bit of ``u_slice2`` at 19.8 ps
at FF, 0.2 ps inside the 20 ps that the slice assumes (7.4 ps on release
2.2's), and the other groups but ``scan_in`` keep 6.5 ps and more. Flat timing,
which times those paths into the slices' registers, keeps 22.3 ps of hold
at FF on every path through a slice port, so the shortfall is against
the slice's budget, not against hold; it is listed as open. ``scan_in``
feeds only the first flop of each chain and keeps 0. At the outputs the
top's hold paths are up to 38 ps shorter than the slice's own clock to
output. The top closes them
itself on the slice's timing views, which carry that clock to output, so
the outputs keep 0, and a negative least delay would only move the top's
hold buffers into each of the four slices. The least input delay is also
the first input figure of the slice's port budgets in
``signoff/eca_slice.toml``. Flat timing of both levels remains the judge
of hold across the boundary.

The slice's ``rst_n`` comes from a spine register of the top and is
synchronous, so it is timed like any other input.

The slice's timing views for the top must be written without the input
drivers, because a view counts the clock port's driver into every arc,
which hides hold misses at the top. With the environment variable
``SDC_WITHOUT_DRIVERS`` set to 1 the slice's file leaves them out.

Until the slice's own timing views exist, the top's synthesis sees the
slice through a view made from these budgets. Its inputs are due at
450 ps, and its outputs arrive at 550 ps. The scan ports pass from a slice
straight to top ports with no register at the top, where the two budgets
together would exceed the cycle, so the view gives them 100 ps, the
figure of a pin register. That view is for synthesis alone. Sign-off
times the top with the slice's views from layout.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - level
     - exception
     - reason
   * - ``eca_top``
     - ``set_max_delay`` of one period from ``rst_n``, with
       ``-ignore_clock_latency``, and ``set_false_path -hold`` from it
     - ``rst_n`` is asynchronous to ``clk`` and reaches only the D input
       of the first of the two synchronizer flops in ``eca_reset_sync``,
       which have no clear. Both of its edges are synchronized there, so
       its one path needs no setup or hold check, and the bound keeps that
       flop next to the pin. Every other path of the reset, the port
       handshakes that the synchronizer's output masks among them, starts
       at a clock edge and is timed as usual.
   * - both
     - case analysis on ``scan_en`` and on the MBIST state registers
     - the modes above

No multicycle or false path lies inside the clock.
