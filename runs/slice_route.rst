Slice through routing
=====================

The slice was resized from the measured cell area and taken through the
clock tree, routing and extraction (``make slice-final``). Every stage
runs in under a minute at four threads.

.. list-table:: Final slice run, setup and hold slack in ps, all TNS 0
   :header-rows: 1

   * - stage
     - func SS
     - mbist SS
     - shift SS
     - func FF
     - hold SS
     - hold FF
   * - global placement
     - 47.2
     - 34.2
     - 5057.2
     -
     - -9.4
     -
   * - placement repair
     - 77.1
     - 77.1
     - 5052.4
     -
     - 15.1
     -
   * - clock tree, before repair
     - 56.2
     - 56.2
     - 5041.1
     - 295.8
     - -32.4
     - -22.1
   * - clock tree
     - 65.6
     - 65.6
     - 5020.5
     - 289.5
     - 27.1
     - 14.9
   * - global route
     - 50.5
     - 50.5
     - 5019.9
     - 288.2
     - 36.3
     - 15.0
   * - final, extracted
     - 70.6
     - 70.6
     - 5036.5
     - 298.8
     - 36.1
     - 11.4

Global routing had no overflow, and detailed routing ended with no
violation. Utilization is 54.2% placed and 56.1% routed on the
127.44 x 191.16 um core.

The first sign-off of the routed slice failed one group:

::

    electrical: slew at SS on the scan_en tree, 12 pins over 320 ps,
    worst 364 ps (an INVx1 driving 11 loads over 30 um)

The router's timer gives a net held by case analysis no slew, so design
repair never saw the ``scan_en`` tree, which every mode but ``shift``
holds at 0. The repair now lifts the case analysis on ``scan_en`` and reads
the constraints again after it. The second run passed the sign-off groups
placement, macros, grid, routing, slack, clocks and electrical:

::

    utilisation 56.1%, setup SS 85.2 ps, hold FF 11.1 / TT 22.2 / SS 37.5 ps,
    clock skew 20.4 ps, port skew 10.6 ps, clock slew TT 41.5 ps,
    router violations 0, wire 377,506 um

Hanging the SRAM clock pins straight on leaf nets made one leaf 120 ps
late and gave hold misses down to -101.7 ps. Each macro now has its own
BUFx12 fed from the input of the nearest ungated leaf buffer. Hold repair
still adds about 5,100 buffers, most of them behind inputs with a minimum
delay of 0 and on scan paths, which costs about half a point of
utilization.

Not run in this record: DRC and LVS of the GDS, power and IR drop; the
whole sign-off run follows.
