Design review
=============

The plan was reviewed from the requirements and the plan alone, in three parts: ordinary operation, limits with errors
and mode changes, and the area, timing and power budgets. Each finding below was shown with a failing case, and the plan
was changed before the RTL was written. The last column names the bench run (``+test=NAME`` of the top-level testbench)
or the flow run that covers the finding, and its state. R15 to R20 come from a second reading of the plan after the RTL
existed. Each was worked through the design as it stood, and where it held, the test that shows it was added. F1 to
F5 come from a review of the plan for release 1.1, a functional ECO on release 1.0's kit-update database. G1 was found
on release 1.1's RTL and is mended in release 1.2, which is laid out again; G2 was found on release 1.2's RTL and is
mended in release 1.3, which is laid out again.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The activation macro has one address port. With every slice of a tile in one macro, P = 4 and D = 64 need 256
       reads and 128 writes there, at least 384 cycles against 4 x 65 = 260. At P = 1 one upstream bubble made a
       256-row pass take 258 cycles.
     - high
     - The two activation macros are interleaved by row parity, the tile parity selects the address half, and a
       write buffer puts the stream's writes into the cycles that the issue leaves free. A one-row buffer lost a cycle
       at each pass start and after each upstream bubble (the checksum row cycle leaves a gap in the issue's
       alternation), so the buffer holds three rows and writes any of them into the free macro.
     - ``workload`` (D = 256, P = 1, bubbles ahead of the pass) and ``multipass`` (D = 64, P = 4), each printing the
       cycles per pass: 257.0 and 65.0, passing.
   * - R2
     - The pass token reaches PE(k, n) at s + k + n, so PE(7, 4) swaps 11 cycles after PE(0, 0). With D = 8 the next
       weight tile must be in PE(0, 0)'s shadow at s + 9 while PE(7, 4) still needs the old one at s + 11.
     - high
     - Each PE loads its shadow register on the cycle after its own swap, following the token's diagonal, and the
       minimum pass period covers the load.
     - ``bounds`` (D = 1 and D = 8 with P = 2 and 3), compared with the model: passing.
   * - R3
     - The accumulator word is read once for rows 2w and 2w + 1, and the odd row is written a cycle after the even one.
       With D = 5 and P = 4 the six-cycle pass was not padded, so the next pass read word 0 before row 1 was written,
       and rows 1 and 3 kept every other pass in all five columns, which the row check cannot see.
     - high
     - The minimum pass period is the accumulate loop plus one cycle (PMIN = 16).
     - ``bounds`` (D = 1 to 7 with P = 4), compared with the model, and ``multipass`` (D = 8, P = 8) timing the
       16-cycle pass: passing.
   * - R4
     - A tile writes row r of a half only after the tile two earlier has released it, about 30 cycles after its
       issue. At D = 16, P = 1 tiles take 23 to 24 cycles against 17.
     - medium
     - None in structure. The specification derives the minimum pass and tile periods, and the 257-cycle target stands
       for 256-row passes.
     - ``small`` (D = 16, P = 1) prints the tile period for comparison with the specification: 31 cycles.
   * - R5
     - The two exponent adders agree, and one copy enters the skew chain. A flip of bit 0 there scales row 100 by two
       in every column, checksum column included, so the row check passes and the column tolerance (about 2^17 units at
       D = 256) misses it. The row leaves doubled with no record.
     - high
     - Both sums travel beside the row and are compared again at each scaling unit. A mismatch marks the row for
       recompute and is reported.
     - ``inject`` (exponent copy A and copy B, transient and persistent), with the recompute and the record checked:
       passing.
   * - R6
     - Tile n (D = 64, P = 4) in half 0, then D = 4, P = 2 for tiles n + 1 and n + 2. Tile n + 2's checksum row reached
       the parity-0 registers before tile n's column check read them. With tile n's drain held at row 4, tile n + 2's
       slice 1 overwrote tile n's rows 4 to 7, and a recompute of row 5 used foreign data that its checksum column still
       matched.
     - high
     - Row-wise release only while D and P are unchanged. After a change, a half is written only once its previous
       tile has finished its column check, and a tile's first pass never starts before that.
     - ``config_change``, under result backpressure, with an injection on an early row of the older tile: passing.
   * - R7
     - D = 256, P = 2. During tile n's pass 1 the shadow holds W(n + 1, 0). Row 10 fails, and the recompute loads
       W(n, 0) and W(n, 1) through the shadow and leaves W(n, 0) there. Tile n + 1's pass 0 swaps it in, and neither
       check sees it, since the checksum weights are the row sums of whatever tile is loaded.
     - high
     - The sequencer reloads the held pass's shadow after a recompute, and every load carries its weight FIFO index,
       which the swap compares.
     - ``inject`` (injections in multi-pass tiles followed by further tiles, all compared with the model):
       passing.
   * - R8
     - rst_n falls 0.3 ns before a clk edge while act_tvalid and act_tready are high. A synchronously reset ready is
       still high at that edge, so the upstream counts a transfer that the cleared skid buffer drops. res_tvalid and
       fault_valid behave alike.
     - high
     - Every ready and valid output is gated by its domain's asynchronously asserted reset. Clock gates stay open in
       reset.
     - ``reset_core`` and ``reset_safety``: each reset alone in mid-traffic just before an edge, no handshake while it
       is low, and an access in the first cycle after it ends: passing. After a safety reset the fault FIFO is
       empty, so the first fault transfer can only follow a new record; the bench measures that record instead. After a core reset the first access is a weight beat, since
       activation rows wait for their tile's first weight beat.
   * - R9
     - 16 core chains and one safety chain need 17 port pairs, and there were 16, while chains may not mix domains.
     - medium
     - 15 core chains, and the safety chain on scan_in[15] and scan_out[15].
     - The chain check on the placed database (scripts/check_floorplan.tcl): 16 chains, passing (run 03), and the
       scan shift simulation (scripts/scan_shift_sim.sh), which flushes every chain: 16 of 16 passing on run 03's
       database.
   * - R10
     - ea + ew - 254 = -143 with two data integers of 2^16. Each data column flushes to zero but the checksum column
       (2^-126) does not, so a correct row is 2^17 units off, fails twice and is reported uncorrectable.
     - medium
     - A floor on the row tolerance of (C + 1) x P units at 2^-126, and a drain arithmetic that cannot flush.
     - ``range`` (rows at both ends of the exponent range), compared with the model: passing.
   * - R11
     - 15 SRAMs at 4 mW give 60 mW in 0.0274 mm2 (2.2 W/mm2), and 40 mW sits in the south band (about 6.8 W/mm2). One
       feed point per bump gave 2.7% at 1.6 W/mm2, which scales to 3.7% here. The grid had no M7, though M6 and M8 both
       run horizontally.
     - high
     - M7 straps. Bumps are modelled as 16 um pads on a 50 um pitch for each rail, the pad footprint being the feed. A
       VDD row and a VSS row lie over the accumulator band, with the widest M8 and M9 straps there. An IR estimate is
       made on the first floorplan.
     - The IR estimate on the floorplan (flow/ir_estimate.tcl): 1.84% on VDD and 2.11% on VSS (run 02). Sign-off's ir
       check on the routed block, at the anchored bumps with the workload's power: 1.85% on VDD and 1.84% on VSS
       (runs 08 and 09). Across bump offsets see R20.
   * - R12
     - At C = 5 a row is 160 bits, two result beats, so a P = 1 tile drains in 512 cycles against 257 for its issue. The
       weight tile needs two 256-bit words, and there are 17 SRAMs.
     - medium
     - C is set to come nearest 50,000 cells among the values that keep every target, which are 3 and 4.
     - The cell count of the first synthesis, per unit (run 01). C stays 4, because C = 3 leaves 13 SRAMs.
   * - R13
     - The odd row of a word pair waits a cycle, and neighbouring columns have their free read cycles on opposite
       parities, so the drain needs an alignment register. The budget was 11 cycles, not 13.
     - low
     - The budget is restated at 13 of 14 cycles.
     - The drain's latency assertion, in every bench run: 12 to 14 cycles, passing.
   * - R14
     - The plan's drain sums FP32 values with a wider exponent in k interleaved partial sums. Two sums of the same
       values in another order round differently, so the column check's result depends on the pipeline depth, and the
       model would have to copy the interleave to be exact.
     - low
     - The checks convert each value to a 32-bit integer at the tile's scale, truncating, and add exactly. The sum does
       not depend on order, cannot flush or saturate, and the column sum needs one adder a column. The truncation is
       covered by the row tolerance floor.
     - Every bench run compares the rows' flags and the fault records with the model, which uses the same rule.
   * - R15
     - D = 5, P = 51 (255 rows). If the activation macro were chosen by the parity of the row within its slice, rows
       0, 2 and 4 of every slice would go to one macro, 153 words against the 128 of a half, and the last 25 would
       overwrite the tile in the other half. Passes read their rows before the neighbour writes them, so only a
       recompute sees the foreign rows, and its checksum column matches them.
     - high
     - None needed. The macro is chosen by the storage index i = p x D + r, which alternates across slice boundaries
       when D is odd, so each macro holds at most 128 words of a half for every D x P up to 256.
     - ``bounds`` (D = 5, P = 51 and D = 7, P = 36 in both halves, beside each other and a D = 256 tile, with a row of
       each recomputed through all passes), compared with the model: passing.
   * - R16
     - Tile m has D = 256, P = 1, and tile m + 1 takes D = 64, P = 4 from a packet on a late weight stream, so rows of
       tile m + 1 reach the activation port while tile m's configuration is still in force. Rows counted against that
       configuration would form one 256-row slice.
     - high
     - None needed. Rows are counted against the tile's descriptor, which is written at its first weight beat, and
       the input buffer takes at most the held row and two more before ``act_tready`` falls.
     - ``config_change``: the weight stream stops before the packets of every tile whose D or P differs from the tile
       before, until rows of that tile wait at the activation port (11 holds, two rows taken each time, at most three
       allowed), including the D = 256 to D = 64, P = 4 change: passing.
   * - R17
     - The safety side holds ``fault_ready`` low while rows fail in tile after tile. The eight-entry FIFO fills, and
       a drain that did not wait would overwrite the oldest record. The ``inject`` run held the port but did not show
       that the FIFO had filled.
     - medium
     - None in the design, since the drain waits at the next record while the FIFO is full. The testbench now counts
       the records that are due by the result beats that have left and not yet taken at the fault port.
     - ``inject``: the result stream stops with 10 records pending (exactly ten are required, and never more),
       resumes once the port is ready, and all 167 records arrive in order: passing.
   * - R18
     - P = 1, every mantissa -128, ea = ew = 182. Each data column holds exactly 2^127 and the checksum column
       (2^129) saturates. An overflow test on the data columns alone would check 4 x 2^17 units against the saturated
       checksum column, fail the row twice and report it uncorrectable.
     - medium
     - None needed. A saturated checksum column makes the row overflowed. The row is recomputed, gives the same values
       twice and leaves with the overflow and recomputed flags and no record, and the column check leaves out the
       checksum column.
     - The model test of a saturated checksum column, ``range`` and ``saturate`` (the same row, with the data columns'
       column check applied), compared with the model.
   * - R19
     - Both exponent adders compute ea + ew from the same operands. Synthesis merges equal cells with equal inputs,
       so one adder could feed both sums. The injection is applied after the adder, so the self-test still reports a
       mismatch and equivalence still passes, while a defect in the shared adder scales a whole row, checksum column
       included, with no record.
     - high
     - None needed in the RTL. Copy B adds one stage later from its own registers, so the two adders never have equal
       inputs. scripts/check_exp_copies.tcl walks each sum register's fan-in cone in the netlist and fails unless the
       two cones share no cell and each starts only at its own copy's registers.
     - scripts/check_exp_copies.tcl on the synthesized netlist and the placed database of run 04, and in CI on the
       globally placed one: 10 sum registers a copy, no shared cell, passing. make signoff runs it on the routed one. A hand-written netlist in which copy B
       takes one bit from copy A's gate fails it.
   * - R20
     - IR drop is analysed at one bump alignment, with a VDD and a VSS row over the accumulator band. The outline is not
       a multiple of the 50 um bump pitch, so most of the 256 tiles meet the bumps at other offsets, where the widest
       straps no longer lie under the pads.
     - medium
     - The limit holds at every offset across one pitch, analysed by flow/ir_offsets.tcl on the routed database. The
       M8 straps run at the band's 1.92 um on a 6.48 um pitch over the whole core from run 08 on, after a sweep on run
       06's grid (since found void) showed misses at the exponent register file on the west edge.
     - flow/ir_offsets.tcl at the power of each sign-off run, with every SRAM at 4 mW (run 11): worst 1.46% on VDD and
       1.44% on VSS on run 09's routed database, 1.46% and 1.45% on run 10's ECO, over 25 offsets a rail. The sweeps up
       to run 10 loaded Liberty, with which PSM does not keep to the powers set, and are void. With each SRAM 4 mW
       above its Liberty power, as sign-off counts it, the worst offsets reach 3.10% on VDD and 2.89% on VSS on both, which is listed
       (signoff/pending, ``ir_offsets_sram_liberty``).
   * - F1
     - Dropping every read-back request that finds all four descriptor slots in use loses words in ordinary
       operation. The slots fill with tiles whose drain waits for the result port, and such a request only has to
       wait. With that rule the ``backpressure`` case loses the read-back word due as its result beat 373, and
       ``bounds``, ``inject``, ``malformed`` and ``random`` lose words too.
     - high
     - A request is dropped only in the state that would hang: all four slots in use and the oldest held by the tile
       that is still taking weight tiles. Otherwise it waits for a slot as in release 1.0. The state follows from the
       packet sequence alone (the fourth and later requests while a tile takes its weight tiles), so the model
       predicts every drop, and the read-back word carries a dropped count.
     - ``backpressure``, whose run chains the ``readback_flood`` case behind its own: the backpressure case gets all
       three of its read-back words, and the flood puts four to eight requests inside tiles, after their first
       weight beat and ahead of their last, with P = 1 and P > 1, across tile boundaries and with ``res_tready`` low
       after every request; all 69 words arrive with the model's dropped count, up to 255. ``reset_core``: the count
       is 0 after a core reset. Release 1.0's RTL hangs in both runs: passing.
   * - F2
     - A bound on the time ``wgt_tready`` stays low that counts result back-pressure and the activation stream alone
       does not hold with ``fault_ready`` low. The eight-entry fault FIFO fills, the drain waits at its next record,
       no tile frees its slot, and the weight stream stops for as long as the port is not ready (873 cycles in
       ``inject``).
     - high
     - The interface names every holder of ``wgt_tready`` (Teaberry-CMU interface, "Flow control"): result
       back-pressure, a full fault FIFO while the safety domain is out of reset, the activation stream, tile flow and
       the core reset. Tile flow is bounded at 2400 cycles, and the bound applies only while ``res_tready`` and
       ``fault_ready`` are high and activations keep up.
     - ``random``, whose run chains the ``random_readback`` case, dense in read-back and arm requests, with the bound
       asserted in every run (longest hold 1910 cycles). ``inject``: with the fault port not ready, the weight stream
       is held for 455 cycles when the result stream has stood still for 400, and resumes once the port is ready:
       passing.
   * - F3
     - Release 1.1 changes the RTL, the bench, the model, the cases and the scan stitch. A rebuild of release 1.0's
       databases from the same commit would no longer equal run 12's, and release 1.0's configurations would fail
       their RTL, gate-level and ``scan_out`` checks against release 1.1's files.
     - high
     - ``make signoff`` builds release 1.0's databases with release 1.0's own files, in a worktree of 00274ee, or
       takes a kept build of run 12 whose files have run 12's SHA-1. Release 1.0's configurations are judged only
       there, and their sign-off stands at release 1.0. Release 1.2 is laid out again from its own commit, so its
       ``make signoff`` needs no earlier release, and these parts run at 887f1c3.
     - The identity part of ``make signoff`` (scripts/signoff.sh), which compares the kit-update database with run
       12's SHA-1 (runs/12/sha1.txt) before the patch. tests/signoff_chain.sh runs the parts with stubs and sees a
       kept build with another database, or a kit file one byte off, refused. Run 13: run 12's kept build adopted,
       its kit-update database equal to run 12's.
   * - F4
     - On the slower machine release 1.0's chain alone takes 8 h 10 min, the kit update's target is phony, and the
       sign-off script reran every step, so a rerun after a stop repeated 2.5 hours. Nothing showed that a rebuilt
       kit-update database equals the released one: run 12's two attempts read 16,932 and 30,794 violations after
       the first iteration of the kit update's detailed routing.
     - high
     - Each part of ``make signoff`` is a file target whose stamp (commit, inputs and outputs with their SHA-1,
       times, machine, threads) is written only after it passes, with its outputs moved into place at the end. A
       rerun skips the stamped parts and refuses a build folder of another commit. A rebuilt kit-update database
       that differs from run 12's is signed off with release 1.0's configuration in its own checkout first.
     - tests/signoff_chain.sh (14 cases with stubs: a failed part writes no stamp, a rerun redoes only the parts
       without one, another commit is refused, a kept build is adopted only with the SHA-1 of run 12 or of the stamp
       that built it). Run 13's build record gives each part's time and machine. Run 15 rebuilt release 1.0 on a third
       machine at 14 threads: the flow's databases equal run 12's at every stage, and the kit update repeats run 12's
       router counts (30,794 after the first iteration) and timing, but its database differs from run 12's by 24
       bytes, so the identity part signs it off with release 1.0's configuration: in run 16 it gave SIGNOFF PASS with
       the record check 20 of 20 (2,543 s). Run 16's fix part failed twice and wrote no stamp. Run 18 ran the fix,
       its sign-off, own checks and the checks after them at 887f1c3 on the same build folder, with the first stage's
       routed database of run 16 used again by the SHA-1 of its inputs (runs/18/build_record.txt). From release 1.2,
       ``make signoff`` has four parts (flow, signoff, own_checks, checks), and tests/signoff_chain.sh runs them with
       stubs in 10 cases. The flow's own make runs its stages one at a time under any ``-j``; CI's flow step runs
       under ``make -j2``, and on 5a5f3f9's configuration that step stops at once. Run 21 ran ``make -j2 signoff
       NUM_CORES=14 RELEASE=1`` from an empty build folder in one go (1 h 51 min) and rebuilt run 20's database bit
       for bit. Run 22 ran ``make -j2 signoff`` with its defaults the same way
       (1 h 49 min) and wrote a record equal to the committed one.
   * - F5
     - The plan asked the functional ECO to close the IR sweep with each SRAM 4 mW above its Liberty power, which
       reads 3.10% on VDD at the exponent register file on both release 1.0 databases. The grid and the pad feed set
       it, and a functional ECO moves neither.
     - medium
     - ``ir_offsets_sram_liberty`` stays listed for every database of releases 1.1, 1.2 and 1.3, and the README says
       that none is signed off as a whole for that reason. A grid change is a release of its own.
     - The sweep, run and reported by ``make signoff``'s checks after the sign-off. Run 18 on the release 1.1 database
       gives 3.10% on VDD and 2.89% on VSS with each SRAM 4 mW above its Liberty power (listed, open), and 1.46% on VDD
       and 1.45% on VSS with every SRAM at 4 mW (runs/18/ir_offsets_fix_signoff.txt, runs/18/ir_offsets_fix_fixed.txt).
       Run 19 on the release 1.2 database gives 3.14% and 2.92% (listed, open), and 1.50% and 1.45%
       (runs/19/ir_offsets_signoff.txt, runs/19/ir_offsets_fixed.txt), and run 20 on the release 1.3 database the same
       (runs/20/ir_offsets_signoff.txt, runs/20/ir_offsets_fixed.txt).
   * - G1
     - One row, C = 4, every w(k, n) = 100, ew = 236, every a(k) = 40, ea = 127, so each column is 32000 x 2^109, and a
       transient injection at bit 20 of column 0 makes its integer 32000 - 2^20, whose exponent saturates. The row held
       a saturated value, so it skipped its row check and left with the overflow flag and no record, and its tile lost
       the column check: a fault that saturates a value was neither corrected nor reported.
     - high
     - A row with a saturated value fails its first check and is recomputed. A recompute that is not overflowed gets the
       row check, so the fault is corrected and recorded. One that is overflowed again is compared with the first
       result, and only the same result twice without an exponent mark leaves as a true overflow, with no record. The
       column check leaves out only the columns that hold a saturated value. A persistent injection that saturates is
       the stated exception (Teaberry-CMU specification, "Self-test injection").
     - ``saturate`` (this case, every column target at bit 20, persistent injections, R18's row, and checksum row
       injections beside saturated checksum columns), compared with the model; it fails on release 1.1's RTL.
   * - G2
     - One row, C = 4, every w(k, n) = -128 and every a(k) = -128 with ea = ew = 195 (T = 390), so every data column
       is 2^17 and the checksum column 2^19, and all saturate to +MAX. A transient injection at bit 20 of the checksum
       column, the sign of its integer, makes the first result's checksum value -MAX. The recheck compared the
       checksum column as its fixed-point value k with the saturation flags; from T = 382 up, k of the largest
       magnitude is 0 at both signs, so the row left as a true overflow (flags 0x06, no record) instead of
       uncorrectable.
     - high
     - The drain carries the checksum column's sign beside the conversion, and the recheck of an overflowed row
       compares a saturated checksum value with its sign (Teaberry-CMU specification, "Drain and checks").
     - ``overflow_sign`` (this case at T = 372 and 390, the other sign, a four-pass tile at T = 392, and the same
       result twice with a persistent injection and with none), compared with the model; it fails on release 1.2's
       RTL at three result beats and stops with 1 of 4 records.
