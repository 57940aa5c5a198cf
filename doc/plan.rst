Teaberry-CMU specification
==========================

Teaberry-CMU is a checksum-verified matrix tile for block floating-point INT8 operands. It multiplies activation rows
by 8 x C weight tiles on a weight-stationary systolic array of eight reduction rows and C data columns, plus one
checksum column whose weights are the tile's row sums. Partial tiles are accumulated in FP32 in SRAM. Every output row
is checked against the checksum column before it leaves, every output column is checked against a checksum activation
row after the tile's last row, and a row that fails is recomputed from the retained activations. The block is
implemented flat as one level, ``teaberry``, on ASAP7 at 1.06 GHz. C is the parameter ``COLUMNS`` and is 4.

The ports, packets, flags and records are specified in the Teaberry-CMU interface. This document specifies the function behind
them and the implementation.

Number formats
--------------

An activation row holds eight int8 mantissas a(k) and an unsigned 8-bit exponent ea. A weight tile holds 8 x C int8
mantissas w(k, n) and an unsigned 8-bit exponent ew. A mantissa m with exponent e has the value m x 2^(e - 127), so a
product of a row and a weight column has the scale 2^(ea + ew - 254), which is written 2^(E - 254) with the exponent sum
E = ea + ew.

.. list-table::
   :header-rows: 1

   * - quantity
     - definition
     - range
   * - data column integer
     - y(n) = sum over k of a(k) w(k, n)
     - 19 bits signed
   * - checksum weight
     - s(k) = sum over n of w(k, n)
     - 10 bits signed
   * - checksum column integer
     - y(C) = sum over k of a(k) s(k)
     - 21 bits signed
   * - exponent sum
     - E = ea + ew (data rows), E = ecs + ew (checksum row)
     - 10 bits unsigned

FP32 values follow IEEE 754 single precision, with these restrictions. Subnormals are flushed to +0. The block never
produces a NaN, an infinity or a negative zero. A value whose magnitude is the largest finite one, MAX = (2 - 2^-23) x
2^127 (0x7F7FFFFF with either sign), counts as saturated.

Scaling and accumulation
------------------------

Each column's integer y of a row is converted to the pass value x = y x 2^(E - 254) in FP32:

- y = 0 gives +0.
- Otherwise, with L the position of the leading one of \|y\|, the biased exponent is L + E - 127. At 0 or below, x is +0.
  At 255 or above, x is MAX with the sign of y. Otherwise x is exact, since \|y\| has at most 21 significant bits.

Pass 0 of a tile writes x into the accumulator. Pass p > 0 reads the accumulator value a and writes:

1. a, if a is saturated;
2. x, if x is saturated;
3. otherwise a + x rounded to a 24-bit significand, to nearest, ties to even, with an unbounded exponent; then +0 if
   the rounded magnitude is below 2^-126 (an exact zero is +0 too), MAX with the sum's sign if it is 2^128 or more, and
   the rounded value otherwise.

The checksum row's values are accumulated by the same rules into a register per column and tile parity.

Checksum activation row
-----------------------

The checksum row of a slice is built from the slice's D rows as they arrive. Each lane k keeps a signed running sum
S(k) of 18 bits, and the slice keeps the largest exponent seen so far, Emax. Shifts are arithmetic (rounding toward
minus infinity), and a shift by 18 or more gives 0 or -1.

1. The first row sets Emax = ea and S(k) = a(k).
2. A row with ea > Emax sets S(k) = (S(k) >> (ea - Emax)) + a(k), then Emax = ea.
3. A row with ea <= Emax sets S(k) = S(k) + (a(k) >> (Emax - ea)).

After the last row, s is the smallest shift (0 to 10) for which every S(k) >> s lies within -128 to 127. The checksum
row is q(k) = S(k) >> s with the 9-bit exponent ecs = Emax + s. It enters the array like a data row, with E = ecs + ew.

Passes and tiles
----------------

A tile is D output rows by C columns, with 1 <= D <= 256, 1 <= P <= 64 and D x P <= 256. It is accumulated over P
passes. Pass p uses weight tile p of the tile and activation slice p, and issues the slice's checksum row followed by
its D data rows on D + 1 consecutive cycles. Passes follow each other without an idle cycle, with one bound: a pass
starts at least PMIN = 16 cycles after the previous one. PMIN covers two loops. The accumulate loop needs the odd row
of a word pair written before the next pass reads the word (read to write of the odd half, plus one cycle). The weight
loop needs the next weight tile read from the weight store and its row sums formed before the next token reaches the
first processing element. Both are derived from the RTL in section "Latency and loops".

A pass starts when all of these hold:

- its slice is in the activation store and its checksum row is ready;
- its weight tile is in the weight store;
- for pass 0, the previous tile in the same half of the activation store has finished its column check;
- no recompute is running or waiting.

Consecutive tiles alternate between the two halves of the activation store (the tile parity). Storage index i = p x D
+ r (slice p, row r) selects the activation macro by i mod 2 and the word (parity x 128 + i / 2) within it, and the
exponent word (parity x 32 + i / 8), byte i mod 8.

The activation input writes row r of a tile into its half once the tile that last used that half has released output
row r, if both tiles have the same D and P, or else once that tile has finished its column check.

Drain and checks
----------------

The drain takes the rows of a tile in order, after the tile's last pass has written them. The checks use fixed-point
values at the tile's scale. The tile scale is T = the largest E of the tile's checksum rows (over its passes), formed by the sequencer from ecs
and ew, so an injection into an exponent sum copy does not change it, and the
unit is 2^(T - 254). An FP32 value v that is not saturated converts to the 32-bit signed integer k(v):

- k(+0) = 0.
- Otherwise \|v\| = M x 2^(B - 150) with the 24-bit significand M and the biased exponent B, and h = B + 104 - T. For h
  of 8 or more, \|k\| = 2^31 - 1. For 0 <= h <= 7, \|k\| = M x 2^h. For h < 0, \|k\| = floor(M / 2^-h). k takes the sign of
  v.

These sums are exact, so the drain's own arithmetic neither rounds, flushes nor saturates.

**Row check.** A row whose values (the C data columns and the checksum column) include a saturated one is overflowed.
Its row sum says nothing, so it fails its first check and is recomputed, and the recompute decides (see below).
Otherwise the row difference is dr = k(v(0)) + ... + k(v(C-1)) - k(v(C)). The row tolerance is the larger of the
configured row tolerance and the floor (C + 1) x P x 2^max(0, 128 - T), which stands for the values that the FP32
accumulators flushed to zero and that the drain cannot see. The floor is limited to 2^34. The row passes when \|dr\|
is at most the tolerance and no exponent compare marked it.

**Column check.** The drain sums k over the rows of each column (the checksum column too) as they leave. After the
last row, each sum S(n) is compared with Q(n) = k of the checksum row's accumulated value in that column. The column
tolerance is the larger of the configured column tolerance and the floor (D + 1) x P x 2^max(0, 128 - T), limited to
2^40. Column n fails when \|S(n) - Q(n)\| exceeds it. A column in which a row that left, or the checksum row, holds
a saturated value is left out, and the other columns are checked. An exponent compare mismatch on a checksum row fails
every column of the tile, the left-out ones too.

**Recompute.** A row that fails its first check stops the drain. The pass in flight ends, the next pass is held, and
the row is run again through all P passes of its tile, with the same weights, activations and exponents, into the
tile's own accumulator words (pass 0 overwrites). The held pass's weight tile is then loaded again and the pass goes
on. The recomputed row is checked again. If it passes it leaves with the recomputed flag and a corrected record. If it
fails it leaves with the recomputed and uncorrectable flags and an uncorrectable record, and the drain goes on.

A recomputed row that is overflowed again is compared with the first result instead of being summed. It passes when
the two agree and no exponent compare marked it: the data columns bit for bit, the checksum column in k, and both with
the same saturated values. If they differ, two results cannot show which one is right, so the row leaves as
uncorrectable with the recompute's values. A row that failed its first check only by being overflowed and passes this
way holds a true overflow, and leaves with the overflow and recomputed flags and no record. A recomputed row that is
not overflowed gets the row check, so a fault that saturated the first result is corrected and recorded.

Self-test injection
-------------------

A configuration packet can arm one injection for the next tile (Teaberry-CMU interface, "Configuration packet"). It acts on
pass 0 of that tile, on the data row ``inject_row``, or on the checksum row when ``inject_checksum_row`` is set:

- a column target n (0 to C) inverts bit b of that column's integer y, taken as 21-bit two's complement, before the
  scaling unit;
- an exponent target inverts bit b of copy A (target 5) or copy B (target 6) of the 10-bit exponent sum. Copy A is the
  one that scales the row. The scaling units compare both copies, and a difference marks the row.

With ``inject_persistent``, pass 0 of the row's recompute gets the same change, so the row fails twice. A persistent
injection that saturates a value of its row is the exception: both results saturate alike, and the row leaves as a true
overflow, with no record. Without ``inject_persistent``, such an injection is corrected and recorded like any other.

Exponent path
-------------

E is computed twice, by two separate adders, for every row. Both copies travel beside the row, skewed like the
columns, and every scaling unit compares them. A difference in any column marks the row (or, for a checksum row, the
tile's column check), since an exponent error scales the whole row, checksum column included, and the row check cannot
see it.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``teaberry``
     - top level: reset synchronizers, port gating by reset, unit instances
   * - ``act_input``
     - activation stream skid buffer, row counting against D and P, write buffer into the activation macros and the
       exponent register file, release rules, row read port for the sequencer
   * - ``checksum_row_gen``
     - running lane sums and quantization, a two-entry queue of checksum rows
   * - ``wgt_input``
     - weight stream skid buffer, three-beat assembly, configuration packets and read-back capture, tile descriptor
       table, weight tile FIFO (two weight macros) with the tile exponent store
   * - ``pass_sequencer``
     - pass start rules, activation and weight reads, the load wave, the issue bus, the tile scale T
   * - ``recompute``
     - recompute control: waits for the pass in flight, issues the failed row through P passes, reloads the held pass
   * - ``compute``
     - datapath: ``pe_array``, ``exp_path``, C + 1 ``scaling_unit`` instances with their ``acc_bank`` pairs
   * - ``pe_array``, ``pe``
     - 8 x (C + 1) processing elements with active and shadow weights, input and output skew
   * - ``exp_path``
     - the two exponent adders and the skewed copies
   * - ``scaling_unit``
     - integer to FP32 with scaling, FP32 accumulate with the accumulator macros, checksum row registers, exponent
       compare
   * - ``drain_check``
     - accumulator reads on free cycles, fixed-point conversion, row tree and row check, column sums and column check,
       recompute requests, fault records
   * - ``result_output``
     - result stream skid buffer, read-back words
   * - ``fault_report``
     - eight-entry asynchronous FIFO into the ``safety_clk`` domain, the fault port
   * - ``stream_skid``
     - two-entry skid buffer used by the three streams
   * - ``acc_bank``, ``act_store``, ``aexp_store``, ``wgt_store``
     - wrappers of the four SRAM macros
   * - ``clock_gate``, ``sync_cell``, ``reset_sync``
     - wrappers of the clock gate cell, the two-stage synchronizer and the reset synchronizer

Tile descriptors
~~~~~~~~~~~~~~~~

``wgt_input`` writes a descriptor into a four-slot table when the first beat of a tile's first weight tile is accepted,
or when a read-back word is queued. Three readers walk the table in order with their own pointers: ``act_input`` and
``pass_sequencer`` skip read-back slots, and ``drain_check`` frees each slot when it is done with it (after the tile's
column check, or after handing a read-back word to ``result_output``). ``wgt_tready`` is low for a beat that needs a
new slot while all four are in use. Tiles are numbered from 0 after reset by an 8-bit sequence count that read-back
slots do not advance.

A read-back request that finds all four slots in use waits, unless the oldest slot holds the tile that is still taking
weight tiles. Only that tile's drain could free a slot, and it waits for weight tiles behind the request, so the
request is dropped and counted instead. ``wgt_input`` decides both in the packet's check cycle, the cycle before a
packet can be taken, and registers the decision, because the path from the stream's skid buffer through the packet's
ready into the descriptor write enables is the block's longest.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``kind``
     - 1
     - 0 tile, 1 read-back
   * - ``depth``, ``passes``
     - 9, 7
     - D and P
   * - ``row_tol``, ``col_tol``
     - 24, 32
     - configured tolerances
   * - ``first_index``
     - 7
     - weight FIFO index of pass 0; pass p uses (first_index + p) mod 128
   * - ``weights_in``
     - 7
     - weight tiles of this tile received so far
   * - ``inj_*``
     - 19
     - the injection taken by this tile (valid, row, checksum row, persistent, target, bit)
   * - ``rejected``, ``dropped``, ``armed``
     - 8, 8, 1
     - read-back contents
   * - ``frame_err``
     - 1
     - set by either input on a framing error of this tile

Internal ports
~~~~~~~~~~~~~~

Activation row read (``pass_sequencer`` and ``recompute`` to ``act_input``): a request (``rd_req``, ``rd_half``,
``rd_index``) returns the 64 mantissa bits and the exponent two cycles later with ``rd_valid``. At most one request is
made a cycle, and it always wins the macro. ``act_input`` writes into the macro that is not being read.

Release (``drain_check`` to ``act_input``): ``drain_seq`` is the sequence number of the tile the drain is on and
``drain_rows`` the number of its rows released. ``drain_seq`` advances after the column check. ``act_input`` writes row
r of tile m into its half when m < 2, or when tile m - 2 is before ``drain_seq``, or when tile m - 2 is ``drain_seq``,
has the same D and P, and ``drain_rows`` > r (8-bit wrapping compare).

Checksum rows (``checksum_row_gen`` to ``pass_sequencer``): a two-entry queue (``cs_valid``, ``cs_mant``, ``cs_exp``,
``cs_pop``). An entry is pushed once the slice's last row has been written into the macro.

Weight read (``pass_sequencer`` and ``recompute`` to ``wgt_input``): ``wf_rd_req`` and ``wf_rd_index`` return the 256
mantissa bits (beat layout, beat 0 in bits 127:0) and ew two cycles later with ``wf_rd_valid``. Reads win the macro
over writes. ``drain_check`` frees a tile's P entries with ``wf_release`` at the end of its drain.

Load wave and issue bus (``pass_sequencer`` to ``compute``):

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``ld_valid``, ``ld_mant``, ``ld_index``
     - start a load wave of a weight tile into the shadow registers. It enters PE(0, 0) one cycle after it is given and
       travels one PE a cycle along the diagonal, so it must come at least one cycle after the previous token and at
       least one cycle before the next. The token runs one cycle ahead of its row, so a load given in the last allowed
       cycle meets the swap at each PE and goes straight into the active weights. The swap compares the weight index
       once, where the token and the wave enter the array.
   * - ``iss_valid``
     - a row enters the array
   * - ``iss_token``, ``iss_expect``
     - first row of a pass: each PE swaps its shadow weights in as the row reaches it, and the swap compares the
       shadow's weight index with ``iss_expect``
   * - ``iss_csrow``, ``iss_first``, ``iss_recompute``
     - checksum row; pass 0 (overwrite); recompute row
   * - ``iss_bank``, ``iss_row``
     - tile parity (accumulator bank) and output row
   * - ``iss_mant``, ``iss_ea``, ``iss_ew``
     - mantissas, 9-bit activation exponent, weight exponent
   * - ``iss_inject_col``, ``iss_inject_bit``, ``iss_inject_exp_a``, ``iss_inject_exp_b``
     - self-test injection on this row

Datapath results (``compute`` to ``drain_check`` and ``pass_sequencer``): ``row_done`` (with row, bank and the
recompute flag) once every column has written a row, ``cs_done`` once every column has accumulated a checksum row,
``exp_err`` (with row, bank and the checksum row flag) for an exponent compare mismatch, ``swap_err`` for a weight index
mismatch, and the checksum row registers ``csr_value`` per bank and column.

Accumulator read (``drain_check`` to ``compute``), for each column: ``dr_req`` with ``dr_bank`` and ``dr_addr`` is held
until ``dr_gnt``; the word arrives two cycles after the grant with ``dr_rvalid``. The scaling unit's own reads win.

Latency and loops
-----------------

The drain's latency from the first accumulator read of a row to the result port, row check included, is budgeted at
13 cycles against the bound of 14:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - read, and register beside the macro
     - 2
   * - wait for the odd row of a word pair
     - 1
   * - align neighbouring columns, whose free read cycles alternate
     - 1
   * - transport from the south band to the drain
     - 2
   * - fixed-point conversion and row adder tree
     - 4
   * - row check
     - 2
   * - output register
     - 1

The latencies of the datapath, for a row issued in cycle t: column n's integer leaves the array in cycle t + 10 + n
(each processing element takes two stages, multiply and add), the scaling unit reads the accumulator word in that
cycle, and writes the even half seven cycles later and the odd half eight cycles later. ``row_done`` comes in cycle
t + 22.

The minimum pass period PMIN follows from two loops. The accumulate loop is the read of a word to the write of its
odd half, 8 cycles, plus the one cycle by which the next pass's read must follow the write, 9 cycles in all. The weight
loop is the weight store read (two cycles), the load wave's entry one cycle later and one cycle of spacing after the
previous token, 4 cycles. PMIN = 16 covers both with margin, and passes of D + 1 >= 16 rows are not padded. The bench
measures 16 cycles a pass at D = 8, P = 8 and 65 cycles a pass at D = 64, P = 4.

Small tiles are limited by the release loop instead. Row r of a half is written for tile m + 2 only after tile m has
released it, and a row of a single-pass tile is released 38 cycles after its issue. With P = 1 two tiles are in flight for each half, so a
tile of D rows takes about (D + 1 + 38) / 2 cycles or D + 1, whichever is longer, plus the cycles that the stream
needs around a tile boundary. The bench measures 31 cycles a tile at D = 16, P = 1.

An assertion in ``drain_check`` fails any run in which a row reaches the result port more than 14 cycles after its
first accumulator read while the port is ready.

The drain reads a tile's words while its last pass is still running, in the cycles that the odd rows leave free. A
pass that waits for its slice starts 5 cycles after the slice's last activation beat and issues the checksum row 4
cycles later, so the first data row is issued in cycle t, 10 cycles after that beat. Rows 0 and 1 are done in cycles
t + 22 and t + 23, the drain reads their word in cycle t + 25, and row 0 reaches the result port 13 cycles later, in
cycle t + 38. The first row of such a tile therefore leaves the result port 48 cycles after the tile's last activation
beat while the port is ready. A single-pass tile's pass reads no accumulator word, so the drain reads the word in
cycle t + 24 and the first row leaves after 47 cycles, or after 46 at D = 1, whose word holds row 0 alone.

While the last pass of a tile with P > 1 runs, the drain takes two rows in every three cycles. It asks all five columns
for a word pair and waits for every grant before it asks for the next, and neighbouring columns have their free read
cycles on opposite parities. Once the pass has ended, and in single-pass tiles, it takes a row every cycle.

The column check reports after the tile's last row has left, once the last row's values are in the column sums and
the sums have been compared.

Size
----

C is 4, and the block's size follows from it. The requirements estimate about 50,000 cells; the synthesized block has
about twice that, and this section replaces that estimate as the planned size.

C is set by the requirements' fixed figures, not by a cell count. The accumulators take two macros for each of the
C + 1 columns, checksum column included, and with the two weight macros, two activation macros and the exponent
macro that makes 2(C + 1) + 5 SRAMs: 15 only at C = 4 (13 at C = 3, 17 at C = 5). A weight tile of 8 x C int8
mantissas fills one 256-bit word of the weight macro at C = 4, and a result row of C FP32 values is one 128-bit result
beat. No other value of C keeps the 15 SRAMs.

At C = 4 the flat synthesis of the frozen RTL gives 100,036 cells by sign-off's count (run 08); that of run 01 gave
98,021, of which 16,313 were flip-flops. A synthesis that keeps module boundaries, and so optimizes less, splits its 113,959 cells by unit as
follows (run 01).

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - datapath: array, exponent path, five scaling units, accumulator wrappers
     - 56,468
   * - drain and checks
     - 31,352
   * - weight input: configuration, descriptors, weight FIFO, tile exponent store
     - 12,408
   * - activation input and checksum row generator
     - 7,295
   * - pass sequencer
     - 2,479
   * - fault report
     - 1,855
   * - result output
     - 1,662
   * - recompute
     - 410
   * - reset synchronizers
     - 10

No unit is padded, and no logic was added or removed to reach a size. The count is high because the speed-mapped
arithmetic uses many small cells, the array carries weights along every diagonal, and the drain keeps five columns of
FP32 values and their fixed-point forms in flight. The locked cell ceiling of 100,000 is twice the requirements'
estimate, and sign-off allows 1.5 times the ceiling for synthesized cells.

Memories
--------

.. list-table::
   :header-rows: 1

   * - store
     - macro
     - count
     - words x bits
     - organization
   * - accumulators
     - fakeregfile_128x64 (1R1W)
     - 10
     - 128 x 64
     - one per column and tile parity, rows 2w and 2w + 1 in one word
   * - weight tiles
     - fakeram7_64x256
     - 2
     - 64 x 256
     - 128-entry circular FIFO, one weight tile's mantissas a word
   * - activation mantissas
     - fakeram_256x64
     - 2
     - 256 x 64
     - one macro for each row parity, tile parity selects the address half
   * - activation exponents
     - fakeregfile_64x64 (1R1W)
     - 1
     - 64 x 64
     - eight exponents a word, byte writes, 32 words for each tile parity

Every macro is instantiated only inside its wrapper, which registers the read data beside the macro. The kit has no
usable simulation model for fakeregfile_128x64, fakeregfile_64x64 or fakeram7_64x256, and its fakeram_256x64 model ORs
writes into the old word, so the project's models in macros/ are written from the LEF pins. The macros' Liberty views
are typical only and are derated by 10% in timing. fakeregfile_128x64 reads in 218 ps, 240 ps with the derate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 943 ps (1.06 GHz)
     - everything but the safety side of the fault FIFO
   * - ``safety_clk``
     - 4.0 ns (250 MHz)
     - safety side of the fault FIFO and the fault port, asynchronous to ``clk``

Each domain has its own active-low reset, asserted asynchronously and released through a two-stage synchronizer in
its domain. All other flip-flops use synchronous reset, because no ASAP7 scan flip-flop has an asynchronous reset.
Ready and valid outputs are gated by the synchronized reset, which falls at once, so no handshake completes on the edge
at which reset falls. Clock gates are held open in reset so that the registers behind them see the synchronous reset.
The only signals that cross between the domains are the fault FIFO's Gray-coded pointers, each through a
``sync_cell``, the FIFO's storage, read only where the synchronized write pointer shows it stable, and each domain's
reset, through a reset synchronizer in the other domain.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - ``scan_en``
   * - ``func``
     - ``clk`` 943 ps, ``safety_clk`` 4.0 ns
     - 0
   * - ``shift``
     - both 10 ns
     - 1

Capture uses the functional clocks and is timed by ``func``. Scan is mux-D with SDFH cells, swapped in after floorplan
and stitched by location after global placement by the project's odb scripts. The flow buffers the ports before the
stitch, so the stitch puts a buffer of its own, at the port, between each chain's last flip-flop and its ``scan_out``
port (flow/scan_stitch.tcl). Chains keep to one clock domain: 15
chains hold the ``clk`` flip-flops and chain 15 the ``safety_clk`` ones, so no lockup latch is needed. The reset
synchronizers' flip-flops have an asynchronous reset and no scan equivalent, and stay out of the chains. Clock gates are
ICG cells behind ``clock_gate``, with the test enable on ``scan_en``: one for each column's scaling unit, the array, the
drain and the checksum row generator.

The ``clk`` tree is built by the flow's tree builder from LVT BUFx12 buffers, with its wires estimated on M5 and routed
on M5 to M7, whose resistance is less than half that of the lower layers. The SRAMs' 26 clock pins (the register files
have a read and a write clock) are taken off their nets before the tree is built. The tree builder would otherwise
give them a shallow tree of their own, clocked well ahead of the registers that they exchange data with. Afterwards
each SRAM gets a leaf buffer of its own, of the tree's type, driven from the net that drives the register leaf buffer
nearest its clock pins, on its own net and behind the column's clock gate for the accumulators (flow/cts_post.tcl). The
SRAM thus sits at the registers' depth without loading their leaves: a clock pin of an SRAM loads 25 fF, and in run 08,
where the pins were joined to the nearest register leaf, the two pins of an accumulator SRAM slowed that leaf to
64.2 ps of transition at TT. The ``safety_clk`` tree serves the 45 flip-flops of the fault port's side in the north.
Once the tree is built, the flow reads its constraints again so that the port budgets count from the tree's mean
arrival, and repairs setup and hold at the slow and fast corners with 15 ps of hold margin (see Repair margins).

Registers on port paths must lie within 5% of the period or 30 ps of their clock's mean arrival, whichever is larger
(47 ps for ``clk``, 200 ps for ``safety_clk``), and clock pins see at most 60 ps of slew at the typical corner.
scripts/clock_report.tcl reports each clock's insertion delay and skew at both corners and the port registers against
the mean.

Floorplan
---------

Data flows from west to east and from north to south: activations enter on the west edge and move east through the
array, weights load the array from the north, partial sums run south into the accumulators, and results leave on the
east edge. The floorplan follows that flow.

The die is a 1.5:1 rectangle, and the core, one 2.16 um step in from each die edge, was sized to hold the synthesized
cells at 53% utilization, counting the growth from the scan swap (each DFFHQN becomes an SDFH of the same drive) and
the fifteen macros. The sizing solved for the core height h from 1.5 h^2 + m h = area, with the margin term m from the
2.16 um ring, rounded it to the 2.16 um row step (eight rows) and the width to the 0.432 um site step, and kept the die
within 0.5% of 1.5:1. The synthesis of run 03 gave 11,593 um2 of cells, 1,318 um2 of scan growth and 7,560 um2 of
macros, so the core holds 20,471 / 0.53 = 38,625 um2: 241.49 x 159.84 um in a die of 245.81 x 164.16 um. At RTL
freeze the same rule gave a die of 247.104 x 164.16 um, and the outline is frozen there (flow/config.mk,
TEABERRY_OUTLINE). On the updated kit, run 19's synthesis gives 12,222 um2 of cells and 1,342 um2 of scan growth, 54.4%
of the frozen core, and run 20's 54.3%.

The process monitor's keep-out is the northeast quarter of the core width and fifth of its height, rounded outward to
whole rows and sites, 60.5 x 32.4 um in run 03. It
is a placement blockage and a routing obstruction on M1 to M5 for signals and supplies, so no signal wire below M6
crosses it.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - south band
     - the ten accumulators as five column slices from the west in column order, the checksum column last: bank 0 (MY,
       pins east), the column's scaling unit in a 25.4 um gap, bank 1 (R0, pins west); the slice pitch is 42.1 um
   * - west edge
     - activation macros 0 and 1 and the exponent register file, MY with their pins to the east, and the activation
       input between them and the array; the stream pins enter in the gaps between the macros
   * - north-west
     - the two weight macros along the north edge, MY and R0, facing each other across the weight input
   * - centre
     - the array, each column above its slice
   * - east, below the keep-out
     - the drain, checks and result output, next to the result pins
   * - north, west of the keep-out
     - the safety clock domain and the fault port pins

Macros are placed on the 2.16 um row step and the 0.432 um site step from the core corner, so their M4 pins lie on
tracks, and flush with the core edges, so that no row shorter than a tap interval is left beside them. The pins are
placed by flow/floorplan.tcl: ``act_*``, ``wgt_*``, ``clk``, ``rst_n``, ``scan_en`` and ``scan_in`` on the west edge,
``res_*`` and ``scan_out`` on the east edge below the keep-out, ``fault_*``, ``safety_clk`` and ``safety_rst_n`` on the
north edge west of the keep-out. Signals route on M1 to M7.

The routers' signal layers are M2 to M7 (M1 holds the cells' pins and the rails), and clock nets use M5 to M7, whose
resistance is lowest. Run 07's global route left M5 to M7
almost empty and put most wire on M2 and M3, where detailed routing then found nearly all of its markers, so the global
router takes 65% of the tracks off M2, 50% off M3 and 15% off M4 to M7 (flow/global_route_pre.tcl; the platform takes
25% everywhere). These are set only for global routing, so that the placer's routability estimate is unchanged. The
supply pins of the cells that the repair after global routing adds are connected before detailed routing
(flow/global_route_post.tcl). Detailed routing stops after 20 iterations, and a scripted stage in the same session
(flow/route_fix.tcl) closes the routed database in up to two rounds; `make route_fix` runs the same stage on a routed
database. Its first round extracts the routed nets with the flow's rules, which give sign-off's parasitics exactly,
reads the extraction on each corner, and repairs transition (5% margin) and hold (3 ps margin) on it
(flow/route_repair.tcl). Each round then moves one cell of any abutting pair whose pins give an M1 marker on their common
edge by a site, takes the wire off the nets of every cell that the repair or the move changed, of every net that a
remaining marker names and of the cells around the markers, and routes those nets again. A round with nothing to route
again ends the stage.

Repair margins
~~~~~~~~~~~~~~

The repairs before detailed routing work on estimated parasitics. scripts/correlate.tcl compares, for the worst setup
and hold endpoints of a routed database, the slack under the global-route estimate (what the repair after global
routing saw), under the flow's extraction and under sign-off's; scripts/slew_nets.tcl lists the nets whose transition
comes near the limit. On run 08 the flow's extraction equalled sign-off's at every endpoint, and the global-route
estimate was up to 11.3 ps optimistic on the fast corner's worst hold endpoints (5.0 ps seen by the repair, -3.8 ps at
sign-off on the weight SRAM's write data) and 6 to 48% short of the extraction on the pins that broke the 0.32 ns
transition limit. Those were the outputs of repair buffers with 64 to 130 loads, and 45 um nets from AOI21xp5 gates
to the array's mantissa load registers. The flow therefore repairs hold with 15 ps of margin and transition with 30%
(flow/config.mk), and its constraints split nets of more than 40 loads into buffer trees by location
(constraints/teaberry_flow.sdc). The route fix's repair on the extraction is the last step, with small margins, since
its parasitics are sign-off's.

Power
-----

VDD and VSS use M1 and M2 followpin rails, M5 straps at twice the platform's density, M6 straps, M7 straps (needed
because M6 and M8 both run horizontally), and an M8 and M9 mesh. M9 straps are the block's supply pins. The fifteen
SRAMs draw 60 mW at 4 mW each, 40 mW of it from the ten accumulators in the south band. The M8 straps are 1.92 um wide
(the widest under the deck's 2 um limit) on a 6.48 um pitch over the whole core; up to run 07 they were that dense
over the band only, with 1.6 um on a 10.8 um pitch above it, which a sweep across bump offsets that was later found
void (run 11) had judged short.
The M9 straps repeat every 10.8 um, so that every 16 um bump pad covers a strap of its own net.

The chip's bumps are modelled as 16 um pads on a 50 um pitch for each rail. Each pad feeds the M9 straps under it at
points 4 um apart along each strap's centre line, and scripts/bump_sources.tcl writes these points for the anchored
alignment into signoff/teaberry.toml from the placed database; it must run again whenever the outline or the grid
changes. The static drop allowed is 2.5% of the supply on each rail. That is the block's share of the chip's drop,
which adds to the drop of the chip's own grid, and the block has no level below it to split it with.

The estimate on the floorplan (flow/ir_estimate.tcl, the logic at an input activity of 0.2 at the slow corner) gave
1.84% on VDD and 2.11% on VSS with a bump grid centred on the die (run 02). The worst point was the exponent register
file on the west edge, between feeds, so the bump columns are anchored on the west SRAM column. The estimate loads
Liberty, with which PSM does not keep to the power set for each SRAM (below), so its figures only rank floorplans.

Sign-off analyses the drop at the anchored alignment, with each instance at its power on the workload at TT (0.70 V)
and each SRAM 4 mW above its Liberty power, since sign-off adds the requirement's 4 mW to it. The chip places 256
tiles side by side, and the outline is not a multiple of the bump pitch, so each tile meets the bumps at another
offset. The 2.5% limit therefore also holds at every offset of the bump grid across one pitch in x and y, which
flow/ir_offsets.tcl analyses in 10 um steps (25 offsets a rail) on the routed database, in five sessions of five
offsets (scripts/ir_offsets.sh). Each instance draws the power that the sign-off run gave it (its
power/instances.tsv), and every SRAM the requirement's 4 mW. M8 and M9 take M7's resistance per square, as sign-off
does, because the kit gives none for them. The database is read without Liberty: with a library loaded, PSM does not
keep to the powers set, and the same powers read 2.99% at the anchors of run 10's ECO database where sign-off reads
1.86%. Without it, the sweep at the anchors with the SRAMs as sign-off takes them gives sign-off's figures exactly
(1.86% on VDD and 1.84% on VSS). Every sweep before run 11 loaded Liberty, and its figures are void.

At every offset the worst drop is 1.46% on VDD and 1.44% on VSS on run 09's routed database, and 1.46% and 1.45% on run
10's ECO database (run 11). With each SRAM 4 mW above its Liberty power instead, as sign-off takes it, the worst offsets
reach 3.10% on VDD and 2.89% on VSS on both databases, at the exponent register file on the west edge
when the nearest VDD pads lie 40 um east and 20 um north of their anchors. That register file draws 5.84 mW at TT by
its Liberty model, so sign-off counts it at 9.84 mW, and its current must then cross 40 um of the M8 and M9 mesh to
the nearest pad. This variant is listed as a miss (signoff/pending, ``ir_offsets_sram_liberty``); closing it needs a
denser grid over the west SRAM column, which is a change to the frozen design.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block
     - inside the block
   * - ``act_*``, ``wgt_*``
     - ``clk``
     - 330 ps in and out
     - 613 ps less uncertainty and setup
   * - ``res_*``
     - ``clk``
     - 470 ps in and out
     - 473 ps less uncertainty and setup
   * - ``fault_*``
     - ``safety_clk``
     - 1.8 ns in and out
     - 2.2 ns less uncertainty and setup
   * - ``scan_in``, ``scan_out`` (0 to 14)
     - ``clk``
     - 330 ps in, 470 ps out
     - as the streams
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``safety_clk``
     - 1.8 ns
     - as the fault port

The budgets count from the mean clock arrival at the block's registers, so every port is registered close to its pin:
the stream skid buffers on the west and east edges and the fault FIFO's output register on the north edge. The scan
port budgets are the project's own choice, since the requirements give none. Setup uncertainty is 28 ps and hold
uncertainty 8 ps on every clock, with 5% derates on cells and nets and 10% on the macros, whose Liberty is typical only.
The crossings between ``clk`` and ``safety_clk`` and the two reset inputs are bounded at 943 ps with the hold check cut.
Before routing, slow-corner setup slack must be within 47 ps (5% of the period) of zero with scan flip-flops, clock
gates, derates and uncertainty in.

Verification
------------

The reference model (model/teaberry_model.py) implements this specification bit for bit at transaction level, and
tests/cases/gen_cases.py writes each bench case's input streams with the model's result stream and fault records. The
top-level testbench (tests/teaberry_tb.sv) drives the four interfaces with the case's beats, its own timing (gaps,
backpressure, reset instants) and checks every result beat and record in order, the stream rules at the outputs, the
reset behaviour and the throughput. Its twelve runs are listed in design.json.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``workload``
     - D = 256, P = 1 back to back with upstream bubbles ahead of the pass; prints the mean cycles a pass (bound 257)
   * - ``multipass``
     - D = 64, P = 4 and D = 8, P = 8; cycles a pass, and exactly 16 for short passes. Then D = 64, P = 4,
       D = 128, P = 2, D = 37, P = 6 and D = 16, P = 16 behind an activation stream idle 60% of the time, so that each
       last pass waits for its slice. The first row of each of these tiles must leave within the 48 cycles derived in
       section "Latency and loops".
   * - ``small``
     - D = 16, P = 1; cycles a tile
   * - ``bounds``
     - every configuration bound, accepted and rejected, read-back, D = 1 to 7 with P = 4, tolerances hit exactly and
       one unit beyond, recompute of the last row of the largest shapes, the odd shapes D = 5, P = 51 and D = 7, P = 36
       in both halves beside a full tile
   * - ``config_change``
     - a change of D and P between tiles under result backpressure, with an injection on an early row, and the weight
       stream held at each change until rows of the new tile wait at the activation port
   * - ``backpressure``
     - random backpressure on both output ports and random gaps on both input streams
   * - ``reset_core``, ``reset_safety``
     - each reset alone in mid-traffic just before an edge, no handshake while it is low, the first access after it
   * - ``inject``
     - every injection target, transient and persistent, on first, middle and last rows and on the checksum row, with
       a held fault port. When the result stream stops, exactly ten records must be pending: the FIFO's eight, one in
       the drain's record register, and the column record of the tile being completed, which holds the next tile's
       last row. More than ten are never pending.
   * - ``range``
     - flush and saturation at both ends of the exponent range, overflowed rows with exponent marks, a correct row
       whose checksum column alone saturates
   * - ``saturate``
     - after ``range``: injections at bit 20 into each column target on rows with E near 363, which saturate a value,
       transient (corrected and recorded) and persistent (a true overflow), a true overflow whose data columns are still
       column-checked, and checksum row injections found by the column check beside saturated checksum columns
   * - ``malformed``
     - framing errors on both streams and packets between weight beats
   * - ``overflow_sign``
     - after ``malformed``, with both output ports always ready: rows whose every value saturates, where an injection
       at bit 20 of the checksum column changes the sign of its saturated value in the first result only, at tile
       scales 372, 390 and 392, both signs and four passes (uncorrectable, with a record), and the same result twice
       with a persistent injection and with none (a true overflow, with no record)
   * - ``random``
     - random configurations, sizes, injections and read-backs

Mutants (sign-off's draw, seed 1) are caught 30 of 30 overall and 20 of 20 in control logic, with one more control
mutant replaced as proved equivalent. These figures come from the sign-off run of the lock, design, bench and mutants
checks (``signoff run signoff/teaberry.toml --only lock,design,bench,mutants``). Two of the mutants are caught only by
checks made for them. A synchronizer's first stage stuck at 1 on the top bit of the fault FIFO's read pointer leaves
the core side one free entry short. The ``inject`` run then stops with nine records pending instead of ten, and later
has eleven pending, because the core side writes into the slot of the record in the output register. The inverted
compare that pairs an odd row with its even row in a scaling unit gives the odd row an accumulator read of its own. The
word read is the same, but the drain finds no free read cycle in that column until the last pass ends, and the first
rows of the slowly fed ``multipass`` tiles leave 51 to 163 cycles after their last activation beats instead of 48.

Line coverage is 100% and branch coverage 99.3%. The weight index mismatch record, which only a hardware fault raises,
and one recompute-flush branch that no input reaches are excluded with their reasons in signoff/teaberry.toml.

Kit update
----------

After sign-off of release 1.0 the kit banned every xp33 drive and the AOI333 and OAI333 families, and raised wire
capacitance by 10% on M1 to M4 and 6% on M5 to M7. The flow now builds on the updated kit. flow/kit_update.py writes
run-time copies of the kit's extraction rules and layer RC with the raised capacitance, and the list of banned cells,
into build/kit before every flow target. flow/config.mk bans those cells for synthesis and repair and points the
estimates and the route stage's extraction at the copies, and signoff/teaberry.toml extracts every corner with the
raised rules. scripts/check_banned.tcl counts banned cells in the final database.

The outline stays at release 1.0's 247.104 x 164.16 um, on which the bump map and the locked die area rest. The
banned cells' replacements are larger, so the placed utilization rises above 53%.

Releases 1.0 and 1.1 took the update as an ECO on release 1.0's signed-off routed database: each banned instance got
the smallest allowed drive of its function or two allowed cells, and every signal net was routed again (run 12).
Release 1.1 added its RTL change as a functional ECO on that database (runs 16 to 18), signed off as the level
``teaberry_eco``. Release 1.1's ECO scripts and that level's sign-off configuration stay in eco/, outside the build and
CI. ``make signoff`` at commit 887f1c3 runs both ECOs, building release 1.0 from its own commit, 00274ee. From release
1.2 the block is laid out from its own RTL on the updated kit and needs no ECO, so ``make signoff`` builds and signs off
the one level ``teaberry``.
