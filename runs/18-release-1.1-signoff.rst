Run 18: release 1.1 signed off
==============================

Run 18 is the fix part of 887f1c3 and the parts after it, run as ``make -j2 signoff`` orders them, each by hand with
its stamp in build/stamps-18 (``bash scripts/stamp.sh build/stamps-18/PART.txt bash scripts/signoff.sh PART`` with
``NUM_CORES=14 RELEASE=1 REL10_BUILD=`` run 15's build of release 1.0), on the build folder of runs 16 and 17. The
rel1.0, identity and fix_synth parts had passed there at 2085824 (run 16); 887f1c3 changes none of their inputs
(2085824 to 887f1c3 changes eco/, flow/scan_stitch.tcl, scripts/signoff.sh and records). Machine: AMD EPYC, 15 CPUs,
47 GiB. Release 1.1's database passes ``signoff run signoff/teaberry_fix.toml --release``, and the project's own
checks pass on it except the listed ``ir_offsets_sram_liberty``. Excerpts are in runs/18/; each part's time is in
runs/18/build_record.txt.

The fix part
------------

runs/18/fix_route.txt. The part passed in 6,356 s. It kept run 16's first stage (6_0_readback_fix.odb, SHA-1
a870af7eae4cda3b45dc9b2891fba29459975b20), taken from run 17's finished fix, since its inputs were unchanged. The
second stage first put each ``scan_out`` gate ahead of its port buffer (48 nets changed, no cell added or moved).
The route stage's repair on the routed extraction with the flow's constraints then found 22 ``scan_out`` endpoints
short of setup, at worst ``scan_out[3]`` at -220.5 ps, and the four transitions of run 16 (up to 460 ps), and left
+5.1 ps of setup and +5.0 ps of hold in its estimate: 30 cells added, 1 removed, 269 resized or moved, 1,236 signal
nets changed. The detailed route of all 114,579 signal nets read 31,247, 4,007, 2,871, 81, 13, 13 and 0 violations in
seven iterations, 75 min 15 s at 14 threads, peak 40.4 GB, 531,990 um of wire; 0 router markers and 0 antenna
violations were left. After fill and the kit update's extraction the flow's constraints read +5.1 ps of setup at the
slow corner (a ``scan_out`` path, which the flow's constraints time with ``scan_en`` free) and +5.0 ps of hold at the
fast corner. No banned cell (0 of 239,858 instances); the 15 macros are where release 1.0 has them.

Sign-off
--------

runs/18/fix_signoff.txt: SIGNOFF PASS, 31 checks passed; antenna (the kit has no antenna rules), rebuilt (no view
listed) and levels (no hardened block) not applicable. The part took 1,863 s.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 18)
     - release 1.0 kit update (run 12)
   * - setup, func, SS / TT / FF (ps)
     - +13.5 / +135.8 / +202.3
     - +25.6 / +152.0 / +209.2
   * - hold, func and shift, SS / TT / FF (ps)
     - +26.7 / +12.5 / +4.2
     - +25.8 / +12.3 / +4.0
   * - setup, shift, SS / TT / FF (ps)
     - +609.1 / +719.5 / +776.4
     - +612 at SS
   * - worst setup endpoint, func, SS
     - ``res_tready`` to ``results.skid.skid_data[114]``
     -
   * - worst hold endpoint, FF
     - ``scan_in[4]`` to ``activations.skid.skid_data[33]/SI``
     -
   * - transition, data pins (worst, SS)
     - 0.305 ns at ``word_117_gate/B1`` (limit 0.32)
     - 0.276 ns
   * - clock pin transition at TT
     - 35.3 ps (limit 60)
     - 35.1 ps
   * - port registers from the mean arrival, clk, SS / TT / FF (ps)
     - 24.4 / 21.1 / 19.1 (limit 47.15), mean 362.6 at SS
     - mean 361.4 at SS
   * - static IR drop at the anchored bumps, VDD / VSS
     - 1.86% / 1.84%
     - 1.86% / 1.84%
   * - power on the workload at TT
     - 169.4 mW
     - 169.3 mW
   * - router markers, DRC deck, LVS
     - 0; 0 in 258 rules; passed (0 shorts, 0 of 114,581 nets open)
     - 0; 0; passed
   * - equivalence
     - 173 of 173 outputs and 18,233 of 18,233 registers proved equal to the resynthesis of RTL 1.1
     - against the frozen netlist
   * - frozen, against release 1.0's kit-update database
     - 0 port, pin, pin order or outline changes; 226 cells added, 17 removed, 17 resized, 5 moved; 42,994 nets with
       changed wires
     -
   * - record check
     - 20 of 20 within 2% of release 1.0's kit-update figures (setup 13.5 ps against 23.9 ps, within 18.9 ps)
     -

The worst setup path at SS moved from 25.6 ps to 13.5 ps. It runs from the ``res_tready`` input to the result skid
buffer, outside the patch; the full route of every net changed its wires. Every signal net was routed again, so the
frozen figures count 42,994 nets whose wires differ from release 1.0's, not the hundreds that a route of the changed
nets alone would give; the changed cells are hundreds.

Function at gate level: the bench's runs, among them ``backpressure`` with ``readback_flood`` chained, ``reset_core``
and ``random`` with ``random_readback`` chained, which hang on release 1.0's RTL (runs/13/hang_release_1.0.txt),
pass on RTL 1.1 (bench 16 of 16), on its resynthesized netlist and on the routed 1.1 netlist (gatesim 24 of 24,
each from four initial states). Mutants 30 of 30 and 20 of 20 in control; coverage 100% of lines and 99.3% of
branches.

Own checks and views
--------------------

runs/18/fix_own_checks.txt, 2,144 s beside the sign-off: floorplan, keep-out (0 cells, 0 wire shapes below M6), pin
edges (417 of 417), scan chains (16, 33 to 1,250 flip-flops, 18,204 flops, 0 off the chains); SLVT 11.29% of 114,369
cells; exponent adder copies apart; the scan shift simulation flushed all 16 chains; the four-state reset simulation
of the routed netlist keeps the 6 control outputs and every ``scan_out`` known after reset, and its bad-input copy
fails as it must. The hand-off views' arcs come within 5 ps of the block's STA at both corners except ``fault_valid``
at the slow corner (8.1 ps and 8.4 ps below), and the stand-alone constraints repeat the block's worst port and
internal slacks to 0.00 ps in both modes (doc/integration.rst, "Timing views").

Checks after the sign-off
-------------------------

The fix_checks part (1,584 s) read sign-off's extraction and power. The clock report (runs/18/clock_report_fix.txt):
``clk`` skew 78.0 ps at the slow corner and 49.0 ps at the fast one over 18,183 flip-flops, mean insertion delay
362.6 ps and 214.5 ps; the worst port register group ``wgt_*`` at +24.4 ps from the flip-flop mean (limit 47.15 ps),
``res_*`` +13.0 ps, ``act_*`` +8.9 ps; ``safety_clk`` skew 2.2 ps. Its bad-input copy, with a port register behind a
branch of 8 buffers, fails as it must. The IR drop at every bump offset on sign-off's power: with every SRAM at 4 mW
the worst is 1.46% on VDD and 1.45% on VSS (runs/18/ir_offsets_fix_fixed.txt, limit 2.5%); with each SRAM 4 mW above
its Liberty power, as sign-off counts it, 3.10% on VDD and 2.89% on VSS at the exponent register file
(runs/18/ir_offsets_fix_signoff.txt), as on release 1.0's databases. That second sweep is listed as
``ir_offsets_sram_liberty`` and counts as open.

Not done in this run
--------------------

- No single uninterrupted ``make signoff`` of 887f1c3: its first parts are run 16's at 2085824, and run 18's parts
  were started by hand with their own stamp folder.
- The swap of the ``scan_out`` gates and port buffers is in the ECO's second stage; a patch that makes it from the
  start has not run.
- The fresh-build stitch with its new port buffers ran only through CI's placement and scan checks (887f1c3, 15 of 15
  steps).
