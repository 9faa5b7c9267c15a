Feodosia-ECA interface
======================

Feodosia-ECA (``eca_top``) applies erasure-coded replica updates. An update
carries a 512-byte delta for one data fragment of a stripe. The engine
multiplies the delta by the GF(2^8) Reed-Solomon coefficients of up to four
parity fragments held in local memory, accumulates the products per stripe
in version order, and on a commit folds the accumulated delta into the local
fragments by read-modify-write over the memory port. This document defines
everything that is visible at the ports, in enough detail to verify the
design from it. Sizes and timing are in the specification.

Every port is synchronous to ``clk`` and sampled on its rising edge. All
streams use a valid/ready handshake. A transfer takes place in a cycle where
both valid and ready are high. A source keeps valid high and its data stable
until the transfer. A sink may change ready at any time.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asynchronous to ``clk``, at least 16 cycles
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1
     - ingress handshake
   * - ``in_last``
     - in
     - 1
     - last beat of a packet
   * - ``in_header``
     - in
     - 64
     - packet header, sampled on the first beat
   * - ``in_data``
     - in
     - 512
     - beat data, byte ``i`` at bits ``8i+7:8i``
   * - ``cpl_valid``, ``cpl_ready``
     - out, in
     - 1
     - completion handshake
   * - ``cpl_data``
     - out
     - 64
     - completion record
   * - ``mem_ar_valid``, ``mem_ar_ready``
     - out, in
     - 1
     - memory read address handshake
   * - ``mem_ar_addr``
     - out
     - 64
     - byte address of a 64-byte beat
   * - ``mem_r_valid``, ``mem_r_ready``
     - in, out
     - 1
     - memory read data handshake
   * - ``mem_r_data``
     - in
     - 512
     - read data, in the order of the read addresses
   * - ``mem_w_valid``, ``mem_w_ready``
     - out, in
     - 1
     - memory write handshake
   * - ``mem_w_addr``
     - out
     - 64
     - byte address of a 64-byte beat
   * - ``mem_w_data``
     - out
     - 512
     - write data
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 124
     - scan chains (20 of the top, 26 for each slice)

Packets
-------

A packet is one or more beats on the ingress stream. The header is taken
from the first beat. An update is exactly eight beats and a configuration
packet exactly one beat.

.. list-table:: Header
   :header-rows: 1

   * - bits
     - field
   * - 39:0
     - stripe tag
   * - 55:40
     - version (updates) or register index (configuration)
   * - 59:56
     - source fragment index, selects a coefficient row (updates)
   * - 63:60
     - opcode

.. list-table:: Opcodes
   :header-rows: 1

   * - code
     - packet
   * - 0x1
     - update
   * - 0x2
     - update with commit
   * - 0x4
     - configuration write, data in ``in_data``
   * - 0x5
     - configuration read

Beat ``b`` (0 to 7) of an update carries bytes ``64b`` to ``64b+63`` of the
delta.

Any other opcode, an update whose ``in_last`` is high before beat 8 or low
on beat 8, and a configuration packet whose ``in_last`` is low on its only
beat are malformed. The engine then returns a record, holds ``in_ready``
low and accepts nothing more until reset. The record is header bits 59:0
with status 6 (malformed) in bits 63:60, whatever the opcode. This error
is sticky because beats of the packet may already have been applied. A
commit cut short may already have written back the fold of the beats
before the malformed one. For a missing ``in_last`` the eighth beat (or
the first, for a configuration packet) ends the packet, and the beats that
follow are never accepted. A commit accepted whole before the malformed
packet that was parked or folding when it came still writes back every
beat and returns its record, which may follow the malformed record.

Completion records
------------------

Every packet except a malformed one yields exactly one record, and a
malformed one yields one record that ends the engine's service. After a
malformed packet, a version still held may never be applied, so its
record, and those of commits held behind it, may be missing until reset.

.. list-table:: Update record
   :header-rows: 1

   * - bits
     - field
   * - 39:0
     - stripe tag
   * - 55:40
     - version
   * - 59:56
     - source fragment index
   * - 63:60
     - status

.. list-table:: Configuration record
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - read value, 0 for a record not applied and for a write other than
       ``MBIST_START`` (see Memory test)
   * - 47:32
     - register index
   * - 55:48
     - 0
   * - 59:56
     - opcode of the packet (0x4 or 0x5)
   * - 63:60
     - status

.. list-table:: Status codes
   :header-rows: 1

   * - code
     - name
     - meaning
   * - 0
     - applied
     - update applied (for a held version, when it is replayed); configuration done
   * - 1
     - stale
     - version behind the expected one
   * - 2
     - beyond window
     - version more than the window depth ahead
   * - 3
     - outside window
     - tag bits 39:8 differ from the window base
   * - 4
     - table full
     - the update needs a new slot and all 16 are open
   * - 5
     - busy
     - configuration write while the engine is not idle
   * - 6
     - malformed
     - bad opcode or length; fatal until reset
   * - 7
     - duplicate
     - the same version of the stripe is already held or being replayed
   * - 8
     - bad register
     - unknown register, wrong access, or a value out of range

A rejected packet changes no state, and its record is returned once its
last beat has been accepted. Records of different packets can leave in any
order that the rules below allow.

Ordering
--------

The stripe window covers the 256 stripes whose tag bits 39:8 equal
``WINDOW_BASE``. Each holds a 16-bit expected version, kept per stripe in a
window entry. Up to 16 stripes are open at a time in slots. A stripe opens
when one of its updates is applied or held, and closes when a commit has
been applied and no later version is held. Its expected version is then
written back to its window entry.

For an update with tag ``T`` and version ``V`` the engine takes the expected
version ``E`` from the open slot of ``T``, or from window entry ``T[7:0]``
if ``T`` has no slot, and decides in this order:

#. ``T[39:8] != WINDOW_BASE``: outside window.
#. ``d = (V - E) mod 65536``. ``d >= 32768``: stale.
#. ``d > WINDOW_DEPTH``: beyond window.
#. The version ``V`` of ``T`` is held, is being replayed, or is a commit
   waiting for its fold: duplicate.
#. ``T`` has no slot and all 16 slots are open: table full, unless a slot
   is open only for a commit waiting for its fold, in which case the update
   waits until that slot closes.
#. ``d = 0``: the update is applied and ``E`` becomes ``V + 1``. A commit
   is applied when its fold finishes, and until then ``E`` stays ``V``.
   ``d`` from 1 to ``WINDOW_DEPTH``: the update is held.

A held version is applied as soon as the version before it has been
applied, and its record (applied) is returned then. Held versions of a
stripe are therefore applied in version order, and a held commit folds when
it is replayed. After a reset, or an MBIST run over a window macro, every
window entry that was not written since is 0.

The applied deltas of a stripe are accumulated per local fragment ``j``
(``j < LOCAL_FRAGMENTS``) as the byte-wise sum over GF(2^8), polynomial
0x11D, of ``coef(src, j) * delta``, where ``coef(src, j)`` is row ``src``
(the update's source fragment index), column ``j`` of the coefficient
table, as it stood when the update was decided.

A commit is an update, and is accumulated like one. When it is applied the
engine reads, for beats ``b`` 0 to 7 and within each beat for fragments
``j`` 0 to ``L-1``, the 64 bytes at
``FRAG_BASE(j) + T * 512 + b * 64`` (modulo 2^64), XORs each with the
accumulated sum of that fragment and beat, and writes the result back to
the same address. The ranges ``FRAG_BASE(j) + {WINDOW_BASE, e} * 512`` to
``+ 511``, for ``j`` below ``L`` and every ``e``, must not overlap. The
accumulated sums of the stripe are then zero. The commit's record
(applied) leaves only after its last write has been accepted on
``mem_w``.

A commit does not hold up the stream while its memory data is on its way.
Updates behind it, of other stripes, are decided and applied meanwhile, and
their records can leave before the commit's. The commit itself is applied
when its fold finishes, and its stripe's expected version stays at the
commit's version until then. A later packet of the stripe is decided
against that version: a copy of the commit is a duplicate, versions up to
the window depth ahead are held, and a version beyond them is beyond
window. The status of such a packet therefore depends on whether the fold
has finished when the packet is decided. The fold finishes after the
handshakes of its first ``8L - 8`` read beats on ``mem_r``, and usually
before its last write appears on ``mem_w``. Its finish waits while the
engine decides the first beat of a packet in every cycle, for at most 11
cycles while records are taken, so behind a run of one-beat packets it can
come after that write has been accepted. A packet of the stripe is decided
when its first beat has passed the engine's first four cycles, so one
whose first beat is accepted in that time can see the stripe folding or
not.

While ``mem_w_ready`` and ``cpl_ready`` stay high, updates of other
stripes go on at one beat per cycle while commits fold, up to a read
latency of about 50 cycles. A commit's record
can leave before or after the records of other stripes' packets accepted
around it. Of its own stripe, records leave in the order in which the
engine settles their packets: a rejected packet when it is decided, a
version when it is applied, and the commit when its fold finishes. A
packet decided before the fold finishes (a copy of the commit rejected as
duplicate, or a version beyond the window counted from the commit's)
therefore returns its record before the commit's, and a version applied
after the commit, or a packet decided against the next version, returns
its record after it.

A commit reads memory only after every write of the same stripe's earlier
commit has been accepted, so a fold never reads a fragment beat before an
earlier write to it lands. Folds of different stripes overlap. The reads
of all folds are issued in the order in which the commits reach their
fold (a commit when it is decided, a held commit when the version before
it has been applied), and the memory system must return read data in the
order of the reads.

Memory port
-----------

Reads are issued at up to one per cycle, with at most 48 outstanding
(accepted on ``mem_ar`` and not yet returned on ``mem_r``). ``mem_r_ready``
can be low, and the memory system must then keep its read data until it is
taken. Write-back runs at one beat per cycle up to a read latency of about
48 cycles from the ``mem_ar`` handshake to the ``mem_r`` handshake, and at
about 48 divided by the latency above that. The engine is designed for a
latency of 32 cycles. ``mem_w_ready`` can be low for any time, and folds
then wait.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two updates of one stripe back to back
     - decided in stream order. The second sees the first's new expected
       version.
   * - held version replayed while ingress continues
     - the replay takes the pipeline first, except that the ingress packet
       right behind the version that makes it due may be decided first.
       Ingress beats wait and are never reordered among themselves.
   * - commit followed by the next version of its stripe
     - the next version is held while the fold runs (applied when it
       finishes), or applied if the fold has finished. It accumulates into
       zeroed sums and never into the folded ones.
   * - commit followed by updates of other stripes
     - they are applied while the commit waits for its read data, and their
       records can leave first.
   * - two commits of one stripe in a row
     - the second fold's reads wait until every write of the first has been
       accepted. Folds of other stripes queued behind it wait too.
   * - a copy of a commit that is being folded
     - duplicate while its fold runs, stale once it has finished.
   * - a version more than the window depth ahead of a commit being folded
     - beyond window while the fold runs, held or applied once it has
       finished.
   * - a new stripe while 16 slots are open, some only for folds
     - waits until one of those folds finishes, then is decided. Table full
       only when every open slot holds more than a fold.
   * - a second copy of a held version
     - completed at once as duplicate. The held copy is applied later.
   * - configuration write while any slot is open or a fold is in flight
     - completed as busy, nothing changes.
   * - MBIST start while not idle
     - completed as busy, no test runs.
   * - configuration read
     - always accepted. The value is the register's after every earlier
       packet's decision. A rejection count is taken as described under
       Rejection counts.
   * - completion stream stopped (``cpl_ready`` low)
     - the engine stops taking ingress before a record would be lost.
   * - ``mem_w_ready``, ``mem_ar_ready`` low, or read data late
     - folds wait, and ingress waits only when the fold lane needs the
       accumulators or 16 stripes are open. Nothing is lost or reordered.
   * - reset in mid-traffic
     - every open stripe, held version, fold and queued record is dropped
       without a record. Memory writes that were not accepted are not made.

Registers
---------

Configuration packets address registers by the index in header bits 55:40.
A write is carried out only when the engine is idle (no open slot, so no
held version, and every fold write accepted), and otherwise completes as
busy. Reads are always carried out.

.. list-table::
   :header-rows: 1

   * - index
     - name
     - access
     - content
     - reset
   * - 0x0000
     - ``COEF_TABLE``
     - W
     - row ``r`` column ``c`` at ``in_data`` bits ``32r+8c+7:32r+8c``
     - 0
   * - 0x0001
     - ``WINDOW_BASE``
     - RW
     - bits 31:0, stripe tag bits 39:8; window entries keep their values
     - 0
   * - 0x0002
     - ``WINDOW_DEPTH``
     - RW
     - bits 1:0, 1 to 3
     - 3
   * - 0x0003
     - ``LOCAL_FRAGMENTS``
     - RW
     - bits 2:0, 1 to 4
     - 4
   * - 0x0004 + j
     - ``FRAG_BASE_LO(j)``
     - RW
     - write: ``in_data`` bits 63:0 are the whole base of fragment ``j``;
       read: base bits 31:0
     - 0
   * - 0x0008 + j
     - ``FRAG_BASE_HI(j)``
     - R
     - base bits 63:32
     - 0
   * - 0x0010
     - ``MBIST_START``
     - W
     - ``in_data`` bits 43:0, mask of macros to test, not 0
     - none
   * - 0x0011
     - ``STATUS``
     - R
     - bit 0: lockstep error (sticky); bit 1: idle
     - 0x2
   * - 0x0020 + r
     - ``COEF_ROW(r)``
     - R
     - row ``r``, column ``c`` at bits ``8c+7:8c``
     - 0
   * - 0x0100 + e
     - ``WINDOW_ENTRY(e)``
     - RW
     - bits 15:0, expected version of stripe ``{WINDOW_BASE, e}`` (from
       its slot while the stripe is open)
     - 0
   * - 0x0200 + m
     - ``MBIST_RESULT(m)``
     - R
     - bit 0: done, bit 1: fail, bits 15:8: first failing address
     - 0
   * - 0x0030 + s
     - ``REJECT_COUNT(s)``
     - R, cleared by the read
     - bits 15:0, update records with status ``s`` (1, 2, 3, 4 or 7)
     - 0

Bits above a register's field are ignored. Any other index, a write to a
read-only register, a read of a write-only register (``COEF_TABLE``,
``MBIST_START``), or a write value out of range completes as bad register
and changes nothing. Bad register takes precedence over busy.

Rejection counts
~~~~~~~~~~~~~~~~

The five ``REJECT_COUNT`` registers count the update records that reject
an update, one register for each rejecting status: stale (0x0031), beyond
window (0x0032), outside window (0x0033), table full (0x0034) and
duplicate (0x0037). Indices 0x0030, 0x0035 and 0x0036 are not registers.
The counts are held in the top. They came with release 1.2.

A count steps by one in every cycle in which an update record with its
status is handed over on the completion stream (``cpl_valid`` and
``cpl_ready`` high). Configuration records and the malformed record are
never counted, whatever their status. A count is 16 bits wide and stays at
0xFFFF once it gets there.

A read of a count returns, in value bits 15:0, the records counted since
reset or since the previous read of that count, and clears the count. The
value is taken once, in a cycle after the read packet's beat has been
accepted and before its record is handed over, so a record handed over
before the read's beat was accepted is always in the value, and one handed
over after the read's record never is. A record handed over in the cycle
in which the value is taken is not in the value returned and is the first
one in the next, so every counted record is returned exactly once. A read
of a saturated count returns 0xFFFF and clears it as usual. Value bits
31:16 read 0.

A write to a count completes as bad register and leaves the count as it
was, whether or not the engine is idle. Reset clears the counts. An MBIST
run and the initialisation walk after reset leave them unchanged, and an
MBIST start or a configuration write is never counted, since its record is
a configuration record.

Memory test
-----------

``MBIST_START`` runs March C- over the selected macros, those of all four
slices in parallel. Macro ``m`` is local macro ``m mod 11`` of slice
``m / 11``, numbered 0 for the stripe-version window, 1 and 2 for hold
buffer banks 0 and 1, and ``3 + 2j + h`` for the accumulator of fragment
``j`` holding lane bytes ``8h`` to ``8h+7``. A run clears the results of
the selected macros, tests them, writes zero to them, and returns the start
packet's record: status applied and value bits 5:0 the number of selected
macros that failed, where a selected macro whose collar did not report
done counts as failed. Ingress is held off from the start packet until the
cycle in which that record is first valid. When the mask selects any
window macro, the final walk zeroes the window macros of all four slices,
so every stripe returns to expected version 0 in every slice. A run over the 256-word macros takes 2,560 test
cycles, and the record follows the start packet by under 3,000 cycles.

Reset
-----

``rst_n`` may change at any time. Both of its edges pass a two-stage
synchronizer, and it must stay low for at least 16 cycles of a running
``clk``. ``in_ready``, ``cpl_valid``, ``mem_ar_valid``, ``mem_w_valid`` and
``mem_r_ready`` fall at the second rising edge of ``clk`` after ``rst_n``
falls and stay low until the second rising edge after it rises, and like
every output they change only at rising edges. The engine's logic enters
reset two edges after the handshakes fall, so a transfer made up to that
edge is complete on both sides, and is then dropped with the rest of the
engine's state. After its
release the engine zeroes every accumulator line and window entry in an
initialisation walk of 256 cycles with ``in_ready`` low and ``mem_r_ready``
high, discarding any read data that arrives. The memory system must reset
its read channel with the engine, or return every read outstanding at the
reset within the walk. The registers return to their reset values.
