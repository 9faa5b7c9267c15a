Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and reported only faults they could show. A second review
of the plan added the cases marked R2, the review of the fold lane those
marked R3, and the review of the apply queue and of the collars' MBIST
results (release 2.0) those marked R4, each worked by hand from the
changed specification and interface documents. The cases marked R5 are
faults of release 2.1's RTL shown at the ports of ``eca_top``. Each row gives the failing case, its
severity, the fix, and the testbench run (``+test=NAME``) or flow run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - A coefficient table write reached each slice only as its own lane,
       so three slices multiplied with wrong rows while the record said
       applied.
     - high
     - Configuration is copied into all four lanes. The table goes to the
       slices as four beats of four rows.
     - ``config``: all rows different, every source index, every lane
   * - DR2
     - A separate fold pass raced the next version of its stripe on the
       accumulator lines, losing one delta or folding one twice.
     - high
     - A commit folds in its own pass through the one in-order pipeline
       and writes zero back.
     - ``design_review``: commit then next version, from ingress and from
       a replay
   * - DR3
     - Back-to-back commits of one stripe read a fragment beat before the
       earlier fold's write to it.
     - high
     - A fold issues its reads only after every earlier fold write has
       been accepted.
     - ``backpressure`` and ``design_review``: two commits, 20 to 40
       cycle ``mem_w_ready`` stalls
   * - DR4
     - The latency budget left out the two-cycle ordering decision.
     - medium
     - The decision runs in step with the multiply stages. The budget is
       10 cycles.
     - ``workload``: ``completion_latency_max``
   * - DR5
     - A commit's record came 17 to 20 cycles after its last beat.
     - medium
     - Reads are issued at the commit's first-beat decision and each line
       is folded in the beat's own pass.
     - ``workload``: ``commit_latency_engine_max``
   * - DR6
     - At depth 4, version ``E+5`` could overwrite the place of ``E+1``
       during its replay.
     - high
     - Depth is 1 to 3, and each place is busy until its replay has read
       it.
     - ``design_review``: depth 3, ``E+3, E+2, E+1, E``, then ``E+4``
   * - DR7
     - With two columns, the second pass overwrote a held version and
       broke the latency bound.
     - high
     - The second pass runs from a register in the next cycle and never
       uses the hold buffer.
     - trial build at ``NUM_COLUMNS`` = 2, ordering and workload runs
   * - DR8
     - An update of the wrong length was partly applied before its length
       was known.
     - high
     - First-beat checks reject before any beat is applied. A length error
       is fatal and sticky until reset.
     - ``malformed``
   * - DR9
     - Reads outstanding at a reset returned after it and shifted every
       later fold by eight beats.
     - high
     - Read data during the initialisation walk is discarded. The memory
       read channel is reset with the engine or drains within the walk.
     - ``resets``: reset in each cycle of a fold
   * - DR10
     - Every MBIST run reset every stripe's expected version to 0.
     - medium
     - The final walk clears only the tested macros. A start needs an idle
       engine, and window entry writes restore versions.
     - ``mbist``
   * - DR11
     - A configuration write took effect under open stripes and folds.
     - high
     - Every configuration write needs an idle engine, else it completes
       busy and changes nothing.
     - ``config``
   * - DR12
     - The slices reached the die edges, leaving 34 um of south edge for
       1,158 memory pins.
     - high
     - 10 um channels along the north and south edges, a 47 um spine and a
       die of about 265 x 354 um.
     - top floorplan run and its global route
   * - DR13
     - The top's planned flops already exceeded its cell estimate.
     - medium
     - Spine registers only where distance needs them, write credits that
       size the queue, and a size taken from the first synthesis.
     - first synthesis, cells and flops per unit
   * - R2-1
     - A repeated copy of a held version waited for a place that clears
       only after the version ahead of it, which stood behind the copy, so
       ingress stopped until reset.
     - high
     - The copy completes at once as duplicate. With the expected version
       advanced in the decision stage, a busy place can only hold that same
       version, so no wait remains.
     - ``ordering``: repeated held version
   * - R2-2
     - Every commit holds the in-order pipeline for the memory read
       latency, so long read latencies cut commit and update throughput.
     - high
     - Commits are parked in the hold buffer and folded by a fold lane
       beside the pipeline. Reads are issued with up to 48 outstanding and
       ``mem_r_ready`` covers the rest, so write-back holds one beat per
       cycle up to a read latency of about 48 cycles (design point 32).
     - ``workload`` at a read latency of 32, with 64 and 128 reported
   * - R2-3
     - A slot that closes between the two decision cycles of the next
       version's first beat gave a wrong expected version.
     - high
     - Tags are compared in the second decision cycle against the updated
       table. A closing window write takes the port and a first-beat read
       in that cycle waits.
     - ``design_review``: commit then next version back to back
   * - R2-4
     - An MBIST run over one slice's window macro left that slice at
       version 0 and the others at their old versions.
     - high
     - When the mask selects any window macro, the final walk zeroes the
       window macros of all four slices.
     - ``mbist``: slice 2 window only, then every lane checked
   * - R3-1
     - With the expected version advanced when a commit was parked, later
       versions held as applied were overtaken by a version decided after
       the fold, and a stripe could need more than its four places.
     - high
     - A commit is applied when its fold finishes, and its stripe's
       expected version stays at the commit's version until then. Nothing
       of the stripe is applied out of order, and its places hold only the
       window.
     - ``design_review``: commit then the next versions of its stripe at
       ``L`` = 1 and 4, read latency 32, every depth
   * - R3-2
     - A fold finish could wait without bound behind a stream of fold
       passes, and a second finish then had nowhere to go, so a slot never
       closed.
     - high
     - While a finish waits, D2 takes A0 ahead of the fold lane, and the
       fold lane's next last pass waits until the finish register is free.
     - ``workload``: queued commits with plain updates behind them, every
       slot closes
   * - R3-3
     - Slots held open through the fold gave table full under a legal
       load, and making the update wait instead deadlocked on the finish
       condition.
     - high
     - A first beat that needs a slot waits while some open slot is only
       folding, and the finish waits only for an undecided first beat of
       its own stripe. Statuses of a folding stripe's later packets are
       stated against the commit's version.
     - ``design_review``: twenty back-to-back commits of different stripes
       at ``L`` = 4, no table full
   * - R3-4
     - One fold pass per fragment took A0 for ``8L`` cycles per commit, so
       plain updates behind ``L`` = 4 commits ran at about 0.6 beats per
       cycle.
     - high
     - A fold passes each beat once, like a plain beat, into a sum buffer
       of two beats, and the write-out sends one fragment per cycle. A
       fold pass that meets a plain beat in D2 still costs that beat a
       cycle, so the mix runs at 0.93 beats per cycle, not 1.0.
     - ``workload``: plain updates behind commits at ``L`` = 4
       (``behind_commits_beats_per_cycle``)
   * - R3-5
     - A held commit that became next after a plain version was replayed
       and parked onto the place that the replay was still reading.
     - medium
     - Every held commit that becomes next is parked straight from its
       place, with no replay.
     - ``design_review``: held commit, then the version before it, then a
       version that maps to the same place
   * - R4-1
     - A held commit parked while D2 still held the last pass of the
       version before it, waiting for a completion credit, so that its fold
       could overtake that pass and write a sum without it.
     - high
     - The design parks a held commit only once the version before it has
       left D2 into the apply queue, and the fold waits for the queued
       passes of its stripe. The specification now says so.
     - ``ordering`` and ``design_review`` runs of both benches; the
       pipeline model's own-slot fault (``make model-faults``)
   * - R4-2
     - Two commits directly after each other leave A0 free for 16 cycles,
       of which an 8-entry queue can fill only 8, so ingress loses about 6
       cycles when their folds run (about 0.96 beats per cycle).
     - medium
     - The specification states the traffic that the queue covers (commits
       no closer than one in four updates) and the loss otherwise. The
       queue stays at 8 entries, which hold the workload's peak of 6.
     - ``workload``: commits in every fourth, eighth and sixteenth update
       (``behind_commits_*_beats_per_cycle``), and in every second update
       and every update, measured as figures (0.823 and 0.330 beats per
       cycle in R22)
   * - R4-3
     - The queue's flops broke the plan's scan chain count, the slice's
       scan ports and its outline.
     - medium
     - The chains are counted again at the first synthesis of release 2.0
       (26 in each slice, 20 in the top, 124 scan ports) and the outline
       is derived anew at 56%. The locked goals follow it (27,600 and
       138,300 um2), and release run R22 meets them.
     - the floorplan check and the scan shift and capture check on the
       final netlists (``make checks``)
   * - R4-4
     - The slices had no port for the collars' done and fail bits, and
       nothing carried the first failing address.
     - medium
     - ``bist_done`` and ``bist_failed`` levels per local macro; the first
       failing address is captured in the top when a fail level rises.
     - ``mbist`` run; ``make mbist-sim`` with a stuck bit in two macros and
       a collar that never starts
   * - R4-5
     - At ``L`` = 1 a fold's eight passes, and with them its record, took
       A0 ahead of a rejected packet of the same stripe still in the queue,
       so the host saw the commit's record before the earlier packet's.
     - medium
     - A fold pass waits for every queued entry of its stripe, compared by
       tag bits 7:0, a record as well as a pass.
     - the scoreboard's record order check in every run of both benches,
       and the record order sweep of ``design_review`` (R5-1); the
       pipeline model's record order property
   * - R4-6
     - The interface tied the order of a commit's record to its fold's last
       read beat, which a stalled ``mem_w_ready`` breaks.
     - low
     - The interface states the order per stripe only.
     - ``backpressure`` runs
   * - R4-7
     - The interface tied the open outcome of a packet meeting a late finish
       to its last beat, while it is decided on its first, and left out the
       wait for completion credits.
     - low
     - The interface names the first beat and the condition.
     - ``design_review``: late fold finish behind configuration reads
   * - R4-8
     - The final walk of a run over a window macro reaches every window
       collar, so unselected collars could set done.
     - low
     - A collar takes part only if it is selected as the run starts.
     - ``mbist`` run: a run of slice 2's window macro reads all 44 results
   * - R5-1
     - A copy of a commit sent right behind it was rejected as duplicate
       while the fold ran, but its record entered the queue only with its
       last beat, after the fold's last pass, so the commit's record came
       first. A packet decided between the last pass and the finish did
       the same.
     - high
     - The last pass also waits for a record that D2 owes its stripe, and
       a first beat of the stripe waits undecided from the cycle in which
       the last pass is ready until the finish. The finish no longer waits
       for that beat, which takes a close's window entry in D1 or D2.
     - ``design_review``: record order sweep around a commit, and the
       scoreboard's order check in every run; the pipeline model's record
       order property (``make model``)
   * - R5-2
     - With ``NUM_COLUMNS`` below ``L`` a beat's sums were ready only after
       its second pass, one cycle more than the sum ring's reservation
       covers, so write-back ran at 0.890 writes per cycle.
     - medium
     - A fold pass's sums are ready for the write-out as soon as it has
       written them.
     - ``workload`` in the two-column trial (``scripts/run_cols2.sh``):
       24 back-to-back commits at each ``L``, held to one write per cycle
   * - R5-3
     - The synchronizer's output cleared asynchronously and masked five
       handshake outputs, which could fall inside a partner's setup window.
     - medium
     - Both edges of ``rst_n`` pass the synchronizer, whose flops have no
       clear, so the handshakes fall at the second rising edge.
     - ``resets``: ``rst_n`` falling at seven points of a cycle while
       ``mem_w`` transfers

   * - R6-1
     - The last pass's wait for a record that D2 owes its stripe ended only
       with the owing packet's last beat. A packet cut short by ``in_last``
       never brought that beat to the slices, so a commit ahead of it never
       wrote its last beat or returned its record. The fold's hold buffer
       reads also waited for a packet of the fold's slot that D2 was
       writing at another place, so a held next version cut short stopped
       them too.
     - high
     - The top ends a packet cut short at the slices with a cut beat,
       which ends the wait and writes nothing. The fold's reads wait only
       for D2's write of the fold's own version.
     - ``malformed``: 13 cases of a packet cut short behind a commit, and
       ``+test=cut_behind_commit`` with 37
