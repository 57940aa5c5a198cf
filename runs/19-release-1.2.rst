Run 19: release 1.2, laid out again on the updated kit
======================================================

Run 19 lays out RTL 1.2 from its own synthesis, directly on the updated kit, and signs it off. RTL 1.2 recomputes a
row that holds a saturated value and judges it by its two results (4665f5e). Release 1.1's databases were lost with
their machine, and a functional ECO would first have needed release 1.0's chain rebuilt (about five hours, run 15),
so the block is built again instead. Machine: AMD EPYC, 15 CPUs, 47 GiB, 14 threads throughout. Excerpts are in
runs/19/.

The saturated-row mend
----------------------

On release 1.1's RTL, one row with every w(k, n) = 100, ew = 236, every a(k) = 40 and ea = 127 (each column 32000 x
2^109) and a transient injection at bit 20 of column 0 left the block as ``FF7FFFFF 7D7A0000 7D7A0000 7D7A0000`` with
``res_tuser`` 0x02 and no fault record. The drain failed a row only when it was in range and out of tolerance, and
dropped the column check of any tile with an overflowed row. The new bench case ``saturate`` holds that case and its
relatives (review row G1). Run on release 1.1's ``drain_check`` with Verilator, it fails at its first beat and stops
at the watchdog with none of its ten records:

.. code-block:: text

   case saturate result beat 0: expected last 1 user 04 data 7d7a00007d7a00007d7a00007d7a0000
   case saturate result beat 0:     seen last 1 user 02 data 7d7a00007d7a00007d7a0000ff7fffff
   watchdog: 41840 cycles; act 139/139 wgt 87/87 res 139/139 fault 0/10
   BENCH FAIL test=saturate watchdog

On RTL 1.2 the bench passes 16 of 16 items (12 runs, ``range`` then ``saturate`` in one), mutants 30 of 30 and 20 of
20, coverage 100% of lines and 99.3% of branches, before the layout and again in sign-off.

The flow
--------

``make finish NUM_CORES=14`` ran by hand on a tree whose RTL, flow and constraint files equal those of 7f9490d, before
that commit was made (runs/19/flow_stages.txt): 6,765 s in all, global placement 1,064 s, detailed routing 3,725 s at
a peak of 40.4 GB.

A first start sized the outline from the synthesized area as before and got a die of 250.560 x 166.320 um (41,673
um2), outside the locked die area and off the bump map, because the cells that replace the banned ones are larger
(12,222 um2 of synthesized cells and 1,342 um2 of scan growth). It was stopped at the floorplan. The outline is now release 1.0's
247.104 x 164.16 um (TEABERRY_OUTLINE), and the cells take 54.4% of its core at the floorplan.

.. list-table::
   :header-rows: 1

   * - stage
     - figure (flow constraints, ``scan_en`` free, the updated kit's RC)
   * - synthesis
     - 103,096 cells, 0 banned
   * - clock tree and its repair
     - setup +1.1 ps, hold +14.7 ps (8,396 hold buffers)
   * - global route
     - 0 overflow; setup +0.4 ps and hold +15.0 ps after its repair
   * - detailed route
     - 32,338, 3,916, 2,614, 59, 9, 9 and 0 violations in seven iterations (2,230 s)
   * - route stage's repair on the routed extraction
     - setup +20.3 ps (SS), hold -5.3 ps (FF, ``scan_in`` into a skid flop) mended by 1 hold buffer; 3 nets routed
       again, 5 violations to 0 in two iterations; 0 markers
   * - final
     - 534,039 um of wire, 0 banned of 243,933 instances

Record and sign-off
-------------------

A release run compares its figures with runs/signoff.csv, and the figures of a new layout on the updated kit differ
from release 1.0's by more than 2% (cell area 15,073 against 14,543 um2, 103,096 synthesized cells against 100,036).
``signoff run signoff/teaberry.toml --record`` on a clean checkout of ec3e2cf wrote the new figures and passed every
check but ``rtl`` (runs/19/record_signoff.txt). The rtl check pairs registers by name, and synthesis had dropped the
seven constant bits of each fault FIFO word and of the fault output register and numbered the other 25 from 0, and
packed the last activation row's delay line into one word. It paired ``faults.storage[i][10]`` with the RTL's bit 10
rather than bit 17, and reported 152 registers and the outputs ``fault_data[9:15]`` as different. Equiv proved the
routed netlist equal to the synthesized one (18,426 registers), and gatesim passed 24 of 24. With those registers
listed under ``[[retimed]]``, ``signoff run --only rtl`` passed 6 of 6 items in 114 s. 76446f1 commits the record and
the entry.

``make -j2 signoff NUM_CORES=14 RELEASE=1`` then ran at 76446f1 on the same build folder (runs/19/build_record.txt).
Its flow part found every stage up to date (27 s) and counted 0 banned cells.

The sign-off part gave **SIGNOFF PASS** for ``signoff run signoff/teaberry.toml --release``: 30 checks passed, the
record check 20 of 20 against the recorded figures; frozen (nothing frozen), antenna (the kit has no antenna rules),
rebuilt (no view listed) and levels (no hardened block) not applicable (runs/19/release_signoff.txt). Among them:
equiv 18,426 of 18,426 registers, rtl 6 of 6, gatesim 24 of 24 (``range`` then ``saturate`` on the synthesized and
routed netlists), lvs with 0 of 113,847 nets open, the DRC deck with 0 judged markers, and the banned-cell fault
found.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 19)
     - release 1.1 (run 18)
   * - setup, func, SS / TT / FF (ps)
     - +19.7 / +143.0 / +210.1
     - +13.5 / +135.8 / +202.3
   * - hold, func and shift, SS / TT / FF (ps)
     - +20.9 / +12.2 / +5.3
     - +26.7 / +12.5 / +4.2
   * - setup, shift, SS / TT / FF (ps)
     - +596.4 / +710.7 / +772.1
     - +609.1 / +719.5 / +776.4
   * - worst setup endpoint, func, SS
     - ``res_tready`` to ``results.skid.out_data[117]``
     - ``res_tready`` to ``results.skid.skid_data[114]``
   * - worst hold endpoint, FF
     - ``datapath.u_exp.out_tag[28]`` to ``datapath.g_column[1].u_unit.read_addr_q[1]``
     - ``scan_in[4]`` to a skid flop's SI
   * - transition, data pins (worst, SS)
     - 0.263 ns (limit 0.32)
     - 0.305 ns
   * - clock pin transition at TT
     - 24.8 ps (limit 60)
     - 35.3 ps
   * - port registers from the mean arrival, clk, SS / TT / FF (ps)
     - 21.0 / 16.0 / 13.6 (limit 47.15)
     - 24.4 / 21.1 / 19.1
   * - anchored IR, VDD / VSS
     - 1.88% / 1.85%
     - 1.86% / 1.84%
   * - power at TT
     - 170.5 mW
     - 169.4 mW
   * - wire
     - 534,039 um, 0 router markers, DRC deck 0
     - 531,990 um
   * - cells after synthesis
     - 103,096
     - 100,211

The own_checks part passed beside it in 1,068 s (runs/19/own_checks.txt): floorplan, keep-out and pin edges (417 of
417 ports, 0 cells and 0 routed shapes in the keep-out below M6), 0 banned cells, SLVT 16.56% of 113,704 cells (11.29%
in release 1.1; which repair steps chose the extra SLVT cells was not traced), the exponent adder copies
apart, 16 scan chains of 33 to 1,225 flip-flops all flushed, the 6 control outputs and all 16 ``scan_out`` known after
reset in the routed netlist, the bad-input copy unknown as it should be, and the hand-off views, whose written
constraints repeat every slack in a plain OpenSTA session (doc/integration.rst, "Timing views").

The checks part passed after the sign-off in 601 s. The clock report on sign-off's extraction
(runs/19/clock_report.txt) gives clk skew 44.6 ps at SS and 29.3 ps at FF (78.0 and 49.0 in release 1.1), a mean
insertion delay of 353.0 and 215.7 ps, every port group within 21.0 ps of the mean (limit 47.15), safety_clk skew 1.1
ps, and it fails on the copy with a port register behind a deep branch. The IR sweep at every bump offset gives 1.50%
on VDD and 1.45% on VSS with every SRAM at 4 mW (runs/19/ir_offsets_fixed.txt), and 3.14% and 2.92% with each SRAM 4
mW above its Liberty power (runs/19/ir_offsets_signoff.txt, listed as ``ir_offsets_sram_liberty``, open), at the
exponent register file as before.

What did not run or stays open
------------------------------

- The flow ran by hand before ``make signoff``, and the record had a sign-off run of its own, so no single
  uninterrupted ``make signoff`` from an empty build folder has run.
- ``ir_offsets_sram_liberty`` stays listed (3.14% on VDD and 2.92% on VSS with each SRAM 4 mW above its Liberty power).
- Release 1.1's ECO scripts did not run; they stay in eco/, and ``make signoff`` at 887f1c3 runs them.
