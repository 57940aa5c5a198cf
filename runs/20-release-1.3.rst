Run 20: release 1.3, laid out again on the updated kit
======================================================

Run 20 lays out RTL 1.3 from its own synthesis, directly on the updated kit and in release 1.0's outline, and signs it
off. RTL 1.3 compares a saturated checksum value with its sign when it rechecks an overflowed row (739e5dc). The
change adds registers to the drain, so the block is built again from synthesis, as release 1.2 was. Machine: AMD EPYC,
15 CPUs, 47 GiB, 14 threads throughout. Excerpts are in runs/20/.

The sign of a saturated checksum value
--------------------------------------

A recomputed row that is overflowed again passes only if it repeats its first result (Teaberry-CMU specification,
"Drain and checks"). RTL 1.2 compared the checksum column as its fixed-point value k with the saturation flags. From a
tile scale T of 382 up, k of the largest magnitude is floor((2^24 - 1) / 2^(T - 358)) = 0 at both signs, so a first
result of -MAX and a recompute of +MAX in the checksum column compared equal, and the row left as a true overflow
(``res_tuser`` 0x06, no record) instead of uncorrectable (0x0E, a kind-1 record with the checksum bit). RTL 1.3 carries
the checksum column's sign beside the conversion, six registers from the conversion's input to the check's output, and
one more for the first result, and compares it wherever the checksum value is saturated (review row G2).

The new bench case ``overflow_sign`` runs after ``malformed`` behind a core reset, with both output ports always ready:
one-row tiles of every mantissa -128 at ea = ew = 186 (T = 372) and 195 (T = 390) with an injection at bit 20 of the
checksum column, the same at T = 390 with every value -MAX, a four-row tile of four passes at T = 392, and the same
result twice with a persistent injection and with none. Built with Verilator on RTL 1.2, the run fails at three
result beats and stops at the watchdog with 1 of 4 records (runs/20/overflow_sign_rtl12.txt):

.. code-block:: text

   case overflow_sign result beat 1: expected last 1 user 0e data 7f7fffff7f7fffff7f7fffff7f7fffff
   case overflow_sign result beat 1:     seen last 1 user 06 data 7f7fffff7f7fffff7f7fffff7f7fffff
   watchdog: 34032 cycles; act 21/21 wgt 38/38 res 9/9 fault 1/4

Tile 0 (T = 372) already left right on RTL 1.2, as the sign survives in k there. On RTL 1.3 the 12 bench runs pass,
``range`` then ``saturate`` and the review case among them. ``signoff run --only lock,design,bench,mutants,coverage``
passed before the layout: bench 16 of 16 items, mutants 30 of 30 and 20 of 20, line coverage 100% and branch coverage
99.3%. The case first had a bench run of its own, which sign-off's design check refused (13 runs, at most 12).

The flow
--------

``make finish NUM_CORES=14`` ran by hand at 739e5dc in an empty build folder (runs/20/flow_stages.txt): 5,648 s of
stages, 5,688 s from start to end, global placement 1,135 s, the route stage 2,405 s at a peak of 36.7 GB.

.. list-table::
   :header-rows: 1

   * - stage
     - figure (flow constraints, ``scan_en`` free, the updated kit's RC)
   * - synthesis
     - 102,478 cells (103,096 in run 19), 0 banned
   * - floorplan
     - release 1.0's outline, 247.104 x 164.16 um; 54.3% of the core
   * - clock tree and its repair
     - setup +1.0 ps, hold +14.7 ps (8,423 hold buffers)
   * - global route
     - 0 overflow; setup +0.4 ps after its repair
   * - detailed route
     - 33,071, 3,819, 2,400, 39, 11, 11 and 0 violations in seven iterations (2,233 s)
   * - route stage's repair on the routed extraction
     - setup +14.9 ps (SS), hold +5.6 ps (FF); no violation, so 0 cells changed and no net routed again; 0 markers
   * - final
     - 533,853 um of wire, 0 banned of 242,723 instances (runs/20/flow_route.txt)

Record and sign-off
-------------------

``signoff run signoff/teaberry.toml -j 14 --record`` at 550da21 wrote the new figures (runs/20/record_signoff.txt).
It passed every check but ``faults``: its two floorplan faults ran check_floorplan on the global placement, where two
repair buffers (place12402, place14201) stood over the keep-out's placement blockage, so the command failed without
the fault. The faults now use the legalized placement (35da37e), on which ``--only faults`` passed 5 of 5, and
177cac6 commits the record.

``make -j2 signoff NUM_CORES=14 RELEASE=1`` at 177cac6 passed its flow part (every stage up to date, 24 s) and its
sign-off part, but its own_checks part failed on the bad-input copy of the four-state reset check: the copy tied the
ready register's reset pin to its asserted value, since its trace of the reset's polarity did not invert at
inverters, and act_tready stayed known. acbe96e mends the trace; the copy then makes act_tready unknown on run 20's
database, and on run 19's it ties the same two pins as before and is still detected. The stamps of 177cac6 were set
aside, and ``make -j2 signoff NUM_CORES=14 RELEASE=1`` ran again at acbe96e on the same build folder
(runs/20/build_record.txt lists every part's run).

At acbe96e the flow part found every stage up to date (32 s) and counted 0 banned cells. The sign-off part gave
**SIGNOFF PASS** for ``signoff run signoff/teaberry.toml --release``: 30 checks passed, the record check 20 of 20
against run 20's recorded figures; frozen (nothing frozen), antenna (the kit has no antenna rules), rebuilt (no view
listed) and levels (no hardened block) not applicable (runs/20/release_signoff.txt, 1,168 s). Among them: equiv
18,431 of 18,431 registers' next states, rtl 6 of 6 (the ``[[retimed]]`` entry unchanged), gatesim 24 of 24
(``malformed`` then ``overflow_sign`` on the synthesized and routed netlists), lvs with 0 of 113,306 nets open, the
DRC deck with 0 judged markers, and every planted fault found. Its figures equal those of the sign-off part at 177cac6
on the same database.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 20)
     - release 1.2 (run 19)
   * - setup, func, SS / TT / FF (ps)
     - +23.4 / +160.8 / +224.8
     - +19.7 / +143.0 / +210.1
   * - hold, func and shift, SS / TT / FF (ps)
     - +26.1 / +16.0 / +5.6
     - +20.9 / +12.2 / +5.3
   * - setup, shift, SS / TT / FF (ps)
     - +613.0 / +720.2 / +779.4
     - +596.4 / +710.7 / +772.1
   * - worst setup endpoint, func, SS
     - ``wgt_tvalid`` to ``weights.skid.skid_data[61]``
     - ``res_tready`` to ``results.skid.out_data[117]``
   * - transition, data pins (worst, SS)
     - 0.282 ns (limit 0.32)
     - 0.263 ns
   * - clock pin transition at TT
     - 25.9 ps (limit 60)
     - 24.8 ps
   * - port registers from the mean arrival, clk, SS / TT / FF (ps)
     - 26.9 / 21.0 / 18.0 (limit 47.15)
     - 21.0 / 16.0 / 13.6
   * - anchored IR, VDD / VSS
     - 1.87% / 1.85%
     - 1.88% / 1.85%
   * - power at TT
     - 170.1 mW
     - 170.5 mW
   * - wire
     - 533,854 um, 0 router markers, DRC deck 0
     - 534,039 um
   * - cells after synthesis
     - 102,478
     - 103,096

The own_checks part passed beside it in 1,049 s (runs/20/own_checks.txt): floorplan, keep-out and pin edges (417 of
417 ports, 0 cells and 0 routed shapes in the keep-out below M6), 58.53% of the core routed, 0 banned cells, SLVT
13.18% of 113,178 cells, the exponent adder copies apart, 16 scan chains of 33 to 1,225 flip-flops all flushed, the 6
control outputs and all 16 ``scan_out`` known after reset in the routed netlist, the bad-input copy unknown as it
should be, and the hand-off views, whose written constraints repeat every slack in a plain OpenSTA session
(doc/integration.rst, "Timing views").

The checks part passed after the sign-off in 546 s. The clock report on sign-off's extraction
(runs/20/clock_report.txt) gives clk skew 54.5 ps at SS and 36.2 ps at FF over the flip-flops (44.6 and 29.3 in run 19),
a mean insertion delay of 348.0 and 212.4 ps, every port group within 26.9 ps of the mean (limit 47.15; ``wgt_*`` at
SS), safety_clk skew 2.2 ps, and it fails on the copy with a port register behind a deep branch. The IR sweep at every
bump offset gives 1.50% on VDD and 1.45% on VSS with every SRAM at 4 mW (runs/20/ir_offsets_fixed.txt), and 3.14% and
2.92% with each SRAM 4 mW above its Liberty power (runs/20/ir_offsets_signoff.txt, listed as
``ir_offsets_sram_liberty``, open), at the exponent register file as in run 19.

What did not run or stays open
------------------------------

- The flow ran by hand before ``make signoff``, and the record had a sign-off run of its own, so no single
  uninterrupted ``make signoff`` from an empty build folder has run.
- ``ir_offsets_sram_liberty`` stays listed (3.14% on VDD and 2.92% on VSS with each SRAM 4 mW above its Liberty power).
- The earlier ECO scripts did not run; they stay in eco/ and signoff/teaberry_fix.toml, and ``make signoff`` at
  887f1c3 runs them.
- No row whose first attempt is marked by an exponent compare and whose checksum sign also changes is in the bench.
