Feodosia-ECA specification
==========================

Feodosia-ECA is the erasure-coded replica apply engine of a storage target
NIC. Its ports, packets, records and registers are defined in the interface
document, which this specification does not repeat. It is built in ASAP7 at
1.0 GHz at the slow corner (SS, 0.63 V, 100 C) as a top level, ``eca_top``,
and four instances of one hardened slice, ``eca_slice``.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - units
   * - ``eca_top``
     - 1
     - ``eca_ingress``, ``eca_spine``, ``eca_completion``,
       ``eca_mem_stage``, ``eca_mbist_ctrl``, ``eca_reset_sync``
   * - ``eca_slice``
     - ``u_slice0`` to ``u_slice3``
     - ``eca_slice_in``, ``eca_order``, ``eca_hold``, ``eca_gf_array``,
       ``eca_accum``, ``eca_slice_out``, ``eca_bist_collar``

Slice ``k`` owns bytes ``16k`` to ``16k+15`` of every beat (its lane). Every
slice holds an identical ordering unit and takes the same decision in the
same cycle. The top uses slice 0 for credits, fold requests and completion
records, and compares the lockstep signature of slices 1 to 3 with slice 0.

The sizing parameter ``NUM_COLUMNS`` (2 to 4, default 4) is the number of
GF multiplier columns in each slice. With more local fragments than columns,
a beat passes the accumulator pipeline twice in consecutive cycles
(fragments 0 and 1, then 2 and 3) from a register, so such stripes are
applied at half rate.

Memories
--------

Every macro stands behind a wrapper, and every macro input is driven
straight from a register. The MBIST collar multiplexer sits ahead of that
register. Read data is registered with no logic ahead of its register.

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - per slice
     - wrapper
     - address
   * - stripe-version window
     - ``fakeram_256x64``
     - 1
     - ``eca_sram_256x64``
     - stripe tag bits 7:0; data bits 15:0 used
   * - hold buffer, bank ``v[0]``
     - ``fakeram_256x128``
     - 2
     - ``eca_sram_256x128``
     - ``{slot, v[1], beat}``
   * - accumulator, fragment ``j``, half ``h``
     - ``fakeregfile_128x64`` (two-port)
     - 8
     - ``eca_rf_128x64``
     - ``{slot, beat}``

Slice interface
---------------

Every slice port is registered inside the slice next to its pin. All four
slices receive the same values on their inputs in the same cycle, except
``in_data``, ``mem_r_data`` (their own lanes) and ``bist_select``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's spine
   * - ``in_valid``
     - in
     - 1
     - a beat is present; sent only against a credit
   * - ``in_last``
     - in
     - 1
     - last beat of a slice packet
   * - ``in_header``
     - in
     - 64
     - header of the packet, on every beat
   * - ``in_data``
     - in
     - 128
     - this slice's lane of the beat
   * - ``in_credit``
     - out
     - 1
     - one pulse for each input FIFO entry freed; 8 pulses after the
       initialisation walk
   * - ``cpl_valid``
     - out
     - 1
     - a completion record
   * - ``cpl_data``
     - out
     - 64
     - the record, as in the interface document
   * - ``cpl_commit``
     - out
     - 1
     - the record is a commit's, to be held until its fold's writes are
       accepted
   * - ``cpl_credit``
     - in
     - 1
     - one pulse for each completion queue entry freed (8 at reset)
   * - ``mem_fold_valid``
     - out
     - 1
     - a commit has been applied: issue its fold reads
   * - ``mem_fold_tag``
     - out
     - 40
     - its stripe tag
   * - ``mem_fold_frags``
     - out
     - 3
     - the number of local fragments ``L`` it folds
   * - ``mem_r_valid``
     - in
     - 1
     - a read beat, pushed into the read FIFO (16 entries)
   * - ``mem_r_data``
     - in
     - 128
     - this slice's lane of the read beat
   * - ``mem_r_credit``
     - out
     - 1
     - one pulse for each read FIFO entry freed
   * - ``mem_w_valid``
     - out
     - 1
     - a fold write beat
   * - ``mem_w_data``
     - out
     - 128
     - this slice's lane of it
   * - ``mem_w_tag``, ``mem_w_frag``, ``mem_w_beat``
     - out
     - 40, 2, 3
     - stripe tag, fragment and beat of the write, for its address
   * - ``mem_w_credit``
     - in
     - 1
     - one pulse for each write queue entry freed (10 at reset)
   * - ``cfg_lockstep``
     - out
     - 16
     - signature of the ordering decision, compared by the top
   * - ``cfg_idle``
     - out
     - 1
     - no open slot and every fold write accepted
   * - ``bist_active``
     - in
     - 1
     - MBIST owns the macros
   * - ``bist_valid``
     - in
     - 1
     - a March operation
   * - ``bist_write``
     - in
     - 1
     - write (1) or read and compare (0)
   * - ``bist_addr``
     - in
     - 8
     - word address; accumulators take part only below 128
   * - ``bist_data``
     - in
     - 1
     - data background bit, written to or expected in every bit
   * - ``bist_select``
     - in
     - 11
     - this slice's local macros taking part
   * - ``bist_fail``
     - out
     - 11
     - per local macro, a read compared wrong. The bits for an operation
       present at the slice's ``bist_`` pins in cycle ``t`` are at the
       ``bist_fail`` pins in cycle ``t + 6``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 13
     - scan chains, tied low in RTL and stitched after placement

The top sends a configuration packet to the slices as a one-beat slice
packet with the host's lane 0 (bytes 0 to 15) copied into every lane,
except ``COEF_TABLE``, which goes as a four-beat slice packet whose beat
``q`` carries host bytes ``16q`` to ``16q+15`` of each of rows ``4q`` to
``4q+3`` (``in_data`` bits ``128q+127:128q``) in every lane. Every slice
so holds the whole table.

Slice pipeline
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - input
     - pin registers; the input FIFO (8 beats) is bypassed when empty
   * - S0
     - entry: a replay beat takes it first, else the ingress beat. A
       replay beat's hold buffer read is issued here.
   * - D1
     - first beat: tag compare against 16 slots, window macro read;
       replay data registered
   * - D2
     - decision, table update, hold buffer write, fold request. The only
       stage that changes ordering state.
   * - A0
     - accumulator read address; coefficient table read; multiply stage 1
   * - A1
     - accumulator read data registered; multiply stage 2; read FIFO data
       registered for a fold
   * - A2
     - XOR, accumulator write, fold write data, completion record
   * - output
     - pin registers

Stages S0 to D2 stall together. The A stages never stall, so an operation
leaves D2 only with all it needs: for a fold pass a read FIFO entry and a
write credit, and for an operation that ends a packet a completion credit.
A commit beat leaves D2 once per local fragment, in consecutive cycles, and
a plain beat leaves once, or twice when ``NUM_COLUMNS`` is below ``L``.
Each pass reads the accumulator line, registers it, XORs the product (and
for a fold the memory data) and writes the line back (zero for a fold)
three cycles after the read. The next version of a stripe reaches a line
at least 8 cycles after the last pass that touched it, so no forwarding is
needed.

The coefficient table is read in A0, after the decision, so a table written
by a configuration packet applies to every beat decided after it.

The window macro has one port. A close or a ``WINDOW_ENTRY`` write in D2
takes the port, and a first beat that would read it in D1 in that cycle
waits one cycle. Tags are compared in D2 against the table as updated by
every earlier decision, so a stripe that closes just ahead of its next
version is taken from the window entry, which was written before that
read.

A replay starts when D2 applies the last beat of version ``E`` and
``E + 1`` is held. Its eight beats then enter S0 ahead of ingress. The
expected version becomes ``E + 1`` at once, and the place of ``E + 1``
stays busy until its last beat has been read. A beat that already sits in
D1 when the replay starts passes D2 first. A replay read that meets a hold
buffer write of that beat in the same bank waits one cycle.
