First placement
===============

The slice was placed on the planned 109 x 163 um core with the macros in
columns along the west edge (``make slice-place``), and timed at SS with
placement parasitics and ideal clocks.

::

    func   setup WNS    132.9 ps  TNS        0.0 ps  hold WNS     -9.2 ps
    mbist  setup WNS    -29.5 ps  TNS     -180.1 ps  hold WNS     -9.2 ps

Utilization came to 73.7% against the plan's 56%, because the cells take
7,227 um2 against the 4,190 um2 the plan allowed. The mbist miss starts at
the slice's registered ``bist_data`` bit, which fans out to every hold
buffer write data register across the slice. It needs buffering at
placement, which the first flow did not run.

The top placed with its logic in the spine and edge channels at 25.3% of
that area, meeting setup by 20 ps in every mode with a corrected copy of
its SDC (the case analysis named a register that the synchronous-reset
rework had renamed).

Following from this run:

- The slice core is resized so that the routed slice comes to 56%, and
  the die follows (see the floorplan document).
- Placement repairs design rules and setup before detailed placement.
- The case analysis names the MBIST active register by a pattern that
  survives a change of its reset style.
