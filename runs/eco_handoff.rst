Hand-off and own checks of release 1.2
======================================

Release 1.2 is the top with the ECO of the rejection counts, and the
slice of release 1.1. ``make eco-handoff`` writes its deliverables to
``build/handoff-eco`` and ``make eco-checks`` runs the own checks of the
top on the ECO's outputs. Both ran on the build that already held release
1.1 and the ECO, and ``make eco-final`` found every stage current, so no
layout stage of release 1.1 ran again.

Hand-off
--------

The session and view scripts of the release read ``10_final.odb`` and
``final.*`` in their results folder. The ECO's database, DEF, netlist,
parasitics and GDS are therefore linked under those names in
``build/eco/final``, and the release's session and copy macros run there
with a stage macro whose results folder is that one. The slice's views,
constraints and clock reports are copied from release 1.1, and its
budgets are written again against the ECO top's clock arrival.

The twelve sessions of the top (three views, three SDC writes, three
read-backs, three clock reports) ran four at a time on one thread each,
and took 1 to 7 s each.
The manifest lists 34 files without a fault, the views of both levels
pass, and both pin orders equal the committed ones. ``make eco-check``
passes on the ECO's DEF with the floorplan's pins, so the ECO moved none.

.. list-table:: Hand-off figures of the top, release 1.1 (``build/handoff``) and 1.2
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - worst slack of the written SDC at SS, ``func`` and ``mbist``, setup / hold
     - 49.1 / 29.5 ps
     - 50.2 / 30.1 ps
   * - the same, ``shift``
     - 5,449.1 / 29.5 ps
     - 5,450.2 / 30.1 ps
   * - the SDC read back alone
     - equal
     - equal
   * - clock to output at SS, TT, FF
     - 539.5 to 834.0, 392.4 to 609.8, 307.7 to 482.8 ps
     - 541.1 to 834.1, 393.4 to 609.9, 308.5 to 482.9 ps
   * - registers clocked, mean arrival at SS, TT, FF
     - 10,668; 425.6, 318.3, 256.5 ps
     - 10,748; 426.8, 319.1, 257.0 ps
   * - slice registers against the top's mean at SS
     - -28.2 to -19.7 ps
     - -29.3 to -20.8 ps

The 80 new flops of the counts hang on the top's tree and raise its mean
arrival by about 1 ps, so the slice's registers lead the top's by 1 ps
more at every corner.

Own checks
----------

.. list-table:: ``make -k eco-checks``
   :header-rows: 1

   * - check
     - result
     - figures
   * - scan, top
     - pass
     - 103 chains of 561 to 600 flops, 7,509 bits compared, none wrong,
       slices on ports 19 to 102 straight; capture 5,864 of 10,746 flops
       compared, 2,010 with a new value, none wrong
   * - MBIST
     - pass
     - 44 macros done without a fail in 2,853 cycles; the planted bits
       read as the fail of macro 30 (word 69) and 11 (word 167) alone
   * - SLVT share
     - pass
     - top 7.98% (3,469 of 43,456 cells), slice 0.73%
   * - floorplan geometry
     - pass
     - channels 9.984, 7.970 and 9.856 um, slice 2:3, die 0.7341
   * - drop shares
     - fail
     - ``build/signoff/eca_top-eco/report.json`` does not exist
   * - flat timing
     - pass
     - table below

::

    mode   corner  setup_wns    setup_tns   hold_wns     hold_tns
    func   SS           20.4          0.0       13.9          0.0
    func   FF          190.6          0.0       11.7          0.0
    mbist  SS           20.7          0.0       14.3          0.0
    mbist  FF          191.2          0.0       12.4          0.0
    shift  SS         5457.7          0.0       16.3          0.0
    shift  FF         5678.7          0.0       13.9          0.0
    PASS

.. list-table:: Flat timing in ps, release 1.1 (``build/flat``) and 1.2 (``build/eco/flat``)
   :header-rows: 1

   * - mode
     - setup SS, 1.1
     - setup SS, 1.2
     - hold FF, 1.1
     - hold FF, 1.2
   * - ``func``
     - 20.3
     - 20.4
     - 11.7
     - 11.7
   * - ``mbist``
     - 20.7
     - 20.7
     - 12.4
     - 12.4
   * - ``shift``
     - 5,457.6
     - 5,457.7
     - 13.8
     - 13.9

The drop check reads the report of the whole sign-off run of the top with
the ECO, which has not been made. It stays failed until that run exists.

Failure demonstrations
----------------------

The five faults of the ECO's configuration were run from scratch copies
without ``release = true`` by ``signoff run ... --only faults``. Sign-off
runs the faults of a configuration side by side, and a first run of all
five at once took more than 4 threads and was stopped. They were then
split into two copies, run one after the other into
``build/so_eco_faults`` (scan, SLVT, geometry, 267 s) and
``build/so_eco_faults_b`` (MBIST, flat timing, 290 s), with
``CHECK_JOBS=2`` or ``LAYOUT_THREADS=2`` added to the heavy commands.
Each command passed on the clean copy and failed on the damaged one.

.. list-table::
   :header-rows: 1

   * - fault
     - result
     - line
   * - ``eco_scan_shift_from_scan_en``
     - caught
     - ``SI of u_completion.arrival_commit$_DFF_P_ comes from scan_en``, ``eca_top: FAIL``
   * - ``eco_slvt_everywhere``
     - caught
     - ``eca_top: 100.00% SLVT cells, limit 25%``
   * - ``eco_north_pair_up``
     - caught
     - ``middle channel 9.970 um, at most 8.27``
   * - ``eco_mbist_stuck_accumulator_data``
     - caught
     - macro 5 of each slice (macros 8, 19, 30, 41) fails, ``MBIST FAIL``
   * - ``eco_heavy_top_wires``
     - caught
     - ``func`` setup at SS -6,214.1 ps, hold at FF -818.2 ps, ``misses by``

Not run: the whole sign-off of ``signoff/eca_top_eco.toml``, and so the
drop shares, and a release run (``--release``) of that configuration.
