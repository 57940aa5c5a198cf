Teaberry-CMU interface
======================

Teaberry-CMU is seen from outside through two input streams (activations and weights), one output stream (results
and configuration read-back), a fault port on the safety island's clock, and the scan ports. Everything here can be
observed at the ports of ``teaberry`` and is sufficient to build a self-checking testbench. The arithmetic that produces
each result word is defined in the specification (Teaberry-CMU specification, sections "Number formats" to "Self-test injection").

``COLUMNS`` (written C below) is 4. Bit positions that depend on C are given for C = 4.

Ports
-----

All streams follow AXI4-Stream rules: a transfer happens on a rising edge of ``clk`` where ``TVALID`` and ``TREADY``
are both high, ``TVALID`` never waits for ``TREADY``, and once ``TVALID`` is high the sender holds it and the payload
until the transfer.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``safety_clk``
     - in
     - 1
     -
     - safety island clock, 4.0 ns, asynchronous to ``clk``
   * - ``safety_rst_n``
     - in
     - 1
     - async
     - safety reset, active low
   * - ``act_tdata``
     - in
     - 72
     - clk
     - one activation row: lane j mantissa in bits 8j+7:8j (j = 0 to 7), exponent in bits 71:64
   * - ``act_tvalid``, ``act_tready``
     - in, out
     - 1
     - clk
     - handshake
   * - ``act_tlast``
     - in
     - 1
     - clk
     - high on the last row of each slice
   * - ``wgt_tdata``
     - in
     - 128
     - clk
     - weight beat, or configuration packet when ``wgt_tuser`` is high
   * - ``wgt_tuser``
     - in
     - 1
     - clk
     - 1: configuration packet
   * - ``wgt_tvalid``, ``wgt_tready``
     - in, out
     - 1
     - clk
     - handshake
   * - ``wgt_tlast``
     - in
     - 1
     - clk
     - high on the third beat of a weight tile
   * - ``res_tdata``
     - out
     - 128
     - clk
     - one result row (column n in bits 32n+31:32n, FP32), or a read-back word
   * - ``res_tuser``
     - out
     - 8
     - clk
     - row flags, see below
   * - ``res_tvalid``, ``res_tready``
     - out, in
     - 1
     - clk
     - handshake
   * - ``res_tlast``
     - out
     - 1
     - clk
     - high on the last row of a tile, and on every read-back word
   * - ``fault_valid``, ``fault_ready``
     - out, in
     - 1
     - safety_clk
     - fault record handshake, same rules as a stream
   * - ``fault_data``
     - out
     - 32
     - safety_clk
     - fault record
   * - ``scan_en``
     - in
     - 1
     - clk
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - clk, safety_clk
     - scan chains; chain 15 is the safety clock domain's

Activation stream
-----------------

An activation row carries eight int8 mantissas (two's complement) and one unsigned 8-bit exponent. A slice is D rows,
and a tile takes P slices in order (slice 0 first). ``act_tlast`` must be high on row D - 1 of each slice. The rows are
counted against the D of the tile that they belong to, not against ``act_tlast``. A row whose ``act_tlast`` disagrees
with that count sets the tile's framing flag (``res_tuser[4]``) on every row of the tile, and is otherwise taken as
usual.

Rows of a tile are written only after the first weight beat of that tile has been accepted, because D and P come with
the tile's configuration. Rows are also held back while the activation store's half for that tile still holds rows that
the previous tile in the same half has not released (see "Ordering"). The input buffer takes the held row and up to two more
before ``act_tready`` falls. The weight stream's input buffer behaves alike.

Weight stream
-------------

A weight tile is three beats. Weight w(k, n) multiplies activation lane k into data column n.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - content
   * - 0
     - 32k+8n+7 : 32k+8n
     - w(k, n) for k = 0 to 3, n = 0 to 3, int8
   * - 1
     - 32(k-4)+8n+7 : 32(k-4)+8n
     - w(k, n) for k = 4 to 7
   * - 2
     - 7:0
     - tile exponent ew, unsigned; bits 127:8 are ignored

``wgt_tlast`` must be high on beat 2 and low on beats 0 and 1. Beats are counted modulo three from reset, whatever
``wgt_tlast`` says. A mismatch sets the framing flag of the output tile to which the weight tile belongs. A
configuration packet between the beats of a weight tile does not disturb the count.

The first weight tile of a tile is pass 0, and a tile takes P weight tiles. The configuration in force when the first
beat of its first weight tile is accepted belongs to the tile (D, P, tolerances and any armed self-test).

Flow control
~~~~~~~~~~~~

A tile holds one of the four descriptor slots and its P entries of the 128-entry weight store until its drain ends,
after its column check, and a read-back request holds a slot until the drain hands its word to the result output,
whose buffer holds two words. ``wgt_tready`` is low only for
the reasons below. The first three stop or slow the drain, so that the
stream then waits as under tile flow.

.. list-table::
   :header-rows: 1

   * - holder
     - when
   * - result back-pressure
     - ``res_tready`` is low, and the drain waits to hand over rows and read-back words
   * - fault port
     - the fault FIFO is full while the safety domain is out of reset, and the drain waits at its next record
   * - activation stream
     - activations do not keep up, and passes wait for their slices
   * - tile flow
     - the first beat of a tile or a read-back request needs a descriptor slot, or the first beat of a weight tile
       needs a weight store entry, while all are in use. A configuration packet also takes a second cycle, and the
       second beat of a weight tile waits while the weight store is read.
   * - core reset
     - ``rst_n`` is low

A wait for a slot or an entry ends when the drain of the oldest tile ends. From the moment that tile becomes the
oldest, its first slice arrives in D cycles, and its first data row is issued 10 cycles after the slice's last row.
Its passes start at most max(D + 1, 16) cycles apart, so the last row of its last pass is issued (P - 1) x max(D + 1,
16) + D - 1 cycles after its first, and is released 38 cycles after its issue. With P > 1 the drain takes two rows in
every three cycles while the last pass runs (Teaberry-CMU specification, "Latency and loops"), which adds up to ceil(D
/ 3) cycles. Each row that fails its first check, a row with a value of the largest finite magnitude among them, adds
a recompute. The pass in flight ends first, which takes at most 257 cycles, and the row then runs through P passes 16
cycles apart and is released 38 cycles after its last issue. With r failing rows, the wait lasts at most

    H = 2D + 47 + (P - 1) x max(D + 1, 16) + d + r x (16P + 295) cycles of ``clk``,

with d = ceil(D / 3) for P > 1 and d = 0 for P = 1,

and a few cycles more for the column check. The self-test arms one row a tile, and other rows fail only with a fault
in the block, with tolerances below the rounding of the accumulation, or with values that saturate. With r = 1 and D x
P = 256, H is largest at D = 4 and P = 64, 8 + 47 + 1008 + 2 + 1319 = 2384 cycles. No packet sequence holds
``wgt_tready`` low for longer than 2400 cycles (2.26 us) while ``res_tready`` and ``fault_ready`` are high,
activations keep up (a row is offered in every cycle) and no tile has more than one failing row.

Configuration packet
--------------------

One beat with ``wgt_tuser`` high. ``wgt_tlast`` is ignored on it.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 8:0
     - ``depth``
     - D, 1 to 256
   * - 22:16
     - ``passes``
     - P, 1 to 64
   * - 24
     - ``apply``
     - 1: take ``depth``, ``passes`` and both tolerances
   * - 25
     - ``readback``
     - 1: return a read-back word
   * - 26
     - ``arm``
     - 1: arm a self-test injection for the next tile
   * - 55:32
     - ``row_tolerance``
     - row check tolerance in units of the tile's scale
   * - 95:64
     - ``column_tolerance``
     - column check tolerance in the same units
   * - 103:96
     - ``inject_row``
     - data row of the injection
   * - 104
     - ``inject_checksum_row``
     - 1: inject into the checksum activation row of the tile's pass 0 (``inject_row`` ignored)
   * - 105
     - ``inject_persistent``
     - 1: inject again into the recompute of the same row
   * - 108:106
     - ``inject_target``
     - 0 to 3: data column; 4: checksum column; 5: exponent sum copy A; 6: exponent sum copy B; 7: none
   * - 113:109
     - ``inject_bit``
     - bit of the column integer (0 to 20), or of the exponent sum (0 to 9)

Unlisted bits are ignored. The fields are handled in this order:

1. With ``apply`` set, the packet is rejected when D is 0 or above 256, P is 0 or above 64, or D x P is above 256.
   A rejected packet changes no configuration field and increments the rejected count (saturating at 255). Its
   ``arm`` and ``readback`` bits are still handled.
2. With ``arm`` set, the injection fields replace any armed injection that no tile has taken yet.
3. With ``readback`` set, a read-back word is queued.

A read-back request takes one of the four tile descriptor slots (see "Flow control"). When all four are in use it
waits for a slot, except in one state: the oldest slot holds a tile whose weight tiles have not all arrived (from the
first beat of its first weight tile to the last beat of its last). That tile's drain, the only way to free a slot,
waits for weight tiles behind the request, so the request is dropped instead. A dropped request queues no word and
increments the dropped count (saturating at 255), and the packet's other fields are handled as above. The state
depends on the packet sequence alone: while a tile takes its weight tiles, its fourth and later read-back requests are
dropped, counting those that arrive between the beats of its weight tiles.

The values after reset are D = 256, P = 1, row tolerance 256, column tolerance 262144, no injection armed, rejected
count 0, dropped count 0.

The configuration and an armed injection apply from the next tile whose first weight beat follows the packet. An
injection is one-shot: the tile that takes it clears it. An injection whose row is not below the tile's D never fires.
Target 7 or a bit index above the target's width (20 for a column, 9 for an exponent sum) arms nothing, and clears
an injection that was armed before.

Read-back word
--------------

A read-back word leaves on the result stream with ``res_tuser[0]`` and ``res_tlast`` high. It leaves after every row of
every tile whose first weight beat came before the packet, and before any row of a later tile. It holds the
configuration as the packet left it.

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 8:0
     - D
   * - 22:16
     - P
   * - 55:32
     - row tolerance
   * - 95:64
     - column tolerance
   * - 103:96
     - rejected count
   * - 104
     - an injection is armed
   * - 119:112
     - dropped count
   * - 127:120, 111:105, and all gaps
     - 0

Result stream
-------------

Each output row of a tile leaves as one word, rows in order 0 to D - 1, tiles in the order of their first weight beat.
Column n (0 to 3) is in bits 32n+31:32n as an IEEE 754 single, never a NaN, infinity, subnormal or negative zero.

.. list-table::
   :header-rows: 1

   * - ``res_tuser`` bit
     - meaning
   * - 0
     - read-back word (the other bits are 0)
   * - 1
     - overflow: some column of the row, or the row's checksum column, holds the largest finite magnitude. Such a row
       is always recomputed (bit 2), and with bit 3 clear its two results agreed
   * - 2
     - recomputed: the row failed its first check, held a value of the largest finite magnitude, or an exponent sum
       compare marked it, and was recomputed
   * - 3
     - uncorrectable: the recomputed row failed its check again, or, where it holds a value of the largest finite
       magnitude, differs from the first result; the values are those of the recompute
   * - 4
     - framing: a weight or activation beat of this tile broke the framing rules
   * - 7:5
     - 0

Fault port
----------

The fault port presents one 32-bit record per event, in the order the events happened, on ``safety_clk``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - ``kind``
     - 0: row corrected by recompute; 1: row uncorrectable; 2: column check mismatch; 3: weight index mismatch at a swap
   * - 2
     - ``checksum``
     - a row record: at the first check the row sum disagreed with the checksum column, or a value of the row had the
       largest finite magnitude
   * - 3
     - ``exponent``
     - a row record: the two exponent sum copies disagreed during the tile's passes
   * - 8:4
     - ``columns``
     - a column record: bit n set for each failed column (bit 4 is the checksum column)
   * - 23:16
     - ``row``
     - the row of a row record, else 0
   * - 31:24
     - ``tile``
     - tiles drained since the core reset ended, modulo 256, counting from 0
   * - others
     -
     - 0

A row record is issued once the row's recompute has been checked, before the row leaves. A row that held a value of
the largest finite magnitude, was not marked by an exponent compare and gave the same result twice leaves without a
record (Teaberry-CMU specification, "Drain and checks"). A column record is issued after the tile's last row has left
the drain; that row may still wait in the result port's two-word buffer. A tile with an uncorrectable row still gets
its column check. A column that holds a value of the largest finite magnitude, in a row that left or in the checksum
row, is left out of it.

The records cross to ``safety_clk`` through an eight-entry FIFO. When it is full, the drain waits, so no record is
lost while both domains run.

Ordering
--------

Where two requests meet on one resource, the outcome is fixed as follows.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - configuration packet against tiles in flight
     - a tile keeps the configuration it took at its first weight beat; a packet changes only later tiles
   * - read-back against result rows
     - the read-back word leaves after all rows of earlier tiles (by first weight beat) and before the rows of later ones
   * - recompute against the held pass
     - the pass in flight completes; the next pass starts after the recompute's last row is written and the held pass's
       weights are reloaded; its results are the same as without the recompute
   * - stream write against a half not yet released
     - ``act_tready`` stays low until the earlier tile in that half has released the row (same D and P) or has
       finished its column check (otherwise); no data is overwritten
   * - result backpressure during a recompute
     - the drain waits, so recompute, record and row leave in order; the next tile's passes go on until the release
       rules hold the stream
   * - fault port backpressure
     - the drain waits at the next record while the FIFO is full
   * - weight FIFO full
     - ``wgt_tready`` stays low; a tile's 128-entry weight store is freed when its drain ends

Throughput
----------

A pass issues D + 1 rows (the checksum row and D data rows) on consecutive cycles, and passes follow one another
without an idle cycle, with a minimum pass period of 16 cycles. A stream of tiles with D = 256 and P = 1 therefore
takes 257 cycles a tile when both input streams keep up. A row that fails its first check, a row with a saturated
value among them, holds the passes while it is recomputed (see "Flow control"), so tiles with such rows take longer.
The minimum periods are derived in the specification (section "Passes and tiles"). A read-back request after every single-pass tile makes tile m + 2 wait for tile m's
drain, and a tile then takes about D + 24 cycles; multi-pass tiles keep their rate.

Resets
------

Each domain has its own reset. Asserting it is asynchronous, and the release is synchronized in its domain (two
stages). Each reset clears both sides of the fault FIFO, each side at an edge of its own clock, so both clocks must run
for at least two cycles while either reset is low, before it is released. A clock may stop only while its own
domain's reset is low.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
   * - ``rst_n`` low
     - ``act_tready``, ``wgt_tready`` and ``res_tvalid`` fall at once, without waiting for a clock edge. All tiles,
       configuration and counts return to their reset values. The fault FIFO is emptied on both sides: records that the
       safety side has not read are lost, and ``fault_valid`` falls within three ``safety_clk`` cycles.
   * - ``safety_rst_n`` low
     - ``fault_valid`` falls at once. The FIFO is emptied on both sides. Records that the drain issues before the release
       has passed the core side's two-stage synchronizer are discarded, and the drain does not wait for them; later
       ones are delivered. Core traffic goes on.
   * - either released
     - the first cycle after the synchronized release may carry a transfer on every port of that domain

No transfer completes on any port of a domain while its reset is low, including the edge at which it falls.

Scan
----

``scan_en`` high selects shift. Chains 0 to 14 hold the ``clk`` registers, chain 15 the ``safety_clk`` registers.
Each chain runs from ``scan_in[i]`` to ``scan_out[i]``. The flip-flops' scan outputs are inverted (the library's scan
flip-flop has only QN), so a chain of L flip-flops returns the bit shifted in L cycles earlier, inverted where L is odd.
The length of each chain is given with the netlist. While ``scan_en`` is 0, ``scan_out`` is 0.
