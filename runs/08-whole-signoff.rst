Run 08: routed block and the whole sign-off run
===============================================

Run 08 is `make signoff NUM_CORES=8` on a clean checkout of commit e81daf5 (RTL of 51b0d9b). Against run 07 its flow
changes three things. The M8 straps run at 1.92 um on a 6.48 um pitch over the whole core, the global router takes 65%
of the tracks off M2, 50% off M3 and 15% off M4 to M7, and the cells that the repair after global routing adds get
their supply connections before detailed routing. Detailed routing stops after 20 iterations. The checkout was moved to
2662a69 during the clock tree stage. That commit adds flow/route_fix.tcl as the detailed router's last step, which
the run then used because the flow reads its configuration again at each stage (below), and brings the testbench checks
for the two former mutant survivors. The stages before detailed routing had no input that the two commits differ in. Excerpts of its
reports are in runs/08/: the global route's congestion, the router's last markers, the IR drop at every bump offset,
the clock report and the two sign-off runs' verdicts.

Flow
----

Synthesis, floorplan, placement and the clock tree gave the same results as run 07, since the grid change moves no
cell. Times are on 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result (flow constraints, slow and fast corners)
   * - synthesis
     - 3.9
     - 100,051 cells, 19,064 um2
   * - floorplan
     - 2.4
     - die 247.104 x 164.16 um
   * - placement
     - 23.6
     - WNS -19.9 ps, TNS -0.19 ns
   * - clock tree
     - 7.7
     - setup +6.85 ps, hold +5.01 ps, 1,160 hold buffers
   * - global routing
     - 16.7
     - no overflow, 682,539 um, setup +0.50 ps, 103 more hold buffers

The layer adjustments moved the wire up as the trial on run 07's clock tree had shown:

.. list-table::
   :header-rows: 1

   * - global routing demand
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - run 07
     - 283,914
     - 349,571
     - 139,983
     - 44,466
     - 51,448
     -
   * - run 08
     - 168,423 (52.4%)
     - 301,058 (44.4%)
     - 239,061 (26.8%)
     - 101,250 (11.5%)
     - 61,064 (8.1%)
     - 2,500 (0.3%)

IR drop at every bump offset
----------------------------

flow/ir_offsets.tcl on run 08's placement, with the SRAMs at 4 mW or their Liberty power (the exponent register file
at 5.86 mW) and the logic at the slow corner, 68.8 mW in all::

    ir: VDD worst drop 13.6 mV, 2.16% of 0.63 V, at offset 40, 20 um, on activations.exponents.u_macro at (6.3, 121.9)
    ir: VSS worst drop 12.9 mV, 2.04% of 0.63 V, at offset 20, 40 um, on activations.exponents.u_macro at (6.3, 121.9)

Run 06's grid gave 3.08% and 2.77% at its worst offsets, so the limit of 2.5% now holds at every offset.

Detailed routing
----------------

Detailed routing ran on 8 threads at up to 33.8 GB. The first three iterations took about 25, 15 and 15 minutes, and
the later ones a minute or less::

    iteration 0   31,844 violations   (M2: 8,568 end-of-line keep-out, 7,599 to recheck, 1,591 shorts)
    iteration 1    4,115
    iteration 2    3,057
    iteration 3       42
    iteration 6        1   (M1 metal spacing), still 1 after iteration 20

Against run 07 the adjustments took a sixth of the violations off iteration 0 and reached the last marker two
iterations later. The wire length came out the same (512,325 um against 512,160 um), with 95,786 um on M2, 183,373 um on
M3, 141,492 um on M4, 56,269 um on M5, 33,922 um on M6 and 1,479 um on M7.

The marker lies on the edge between two abutting cells, a MAJIxp5 and a NAND5xp2 whose output pins (nets
``_043368_`` and ``_043342_``) face each other on M1 at (133.47, 41.45) um. The checkout of commit 2662a69, which the
run had moved to during the clock tree stage, already set flow/route_fix.tcl as the detailed router's last step, and
the flow reads its configuration again at each stage, so this run used the first version of that stage. It took the
wire off the two named nets and routed them again, in two rounds of about 40 minutes each, since every detailed route
makes three passes over the whole block. The rounds left two and then three markers at the same place (two of them
one spacing reported twice), which routing cannot clear, because they come from the cells' pin shapes. The database
went on to fill, the final report and the GDS with these markers. The stage now moves one of two abutting cells a site into free
room and routes the nets of every cell within a widening margin, which cleared a planted marker of this kind on a small
test design; it has not yet run on this block.

Sign-off
--------

The flow then filled the rows, wrote the final report and streamed the GDS, and scripts/signoff.sh ran the whole
`signoff run signoff/teaberry.toml --record` in 34 minutes on 12 jobs, and the project's own checks after it. Its
figures are in runs/signoff.csv. The verdict was SIGNOFF FAIL, but every check but four failed only because its
pending row, written before any whole run, found nothing to fail. With the pending list corrected, a second whole run
(without --record, so that the record check compares against the first) took 35 minutes on 10 jobs and gave::

    SIGNOFF OPEN teaberry (not signed off): 26 passed; open: routing, slack, clocks, electrical;
            not applicable: frozen, antenna, rebuilt, levels

Timing, worst slack in ps from sign-off's own extraction (setup uncertainty 28 ps, hold 8 ps, 5% derates):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, ``clk``
     - setup TNS
     - hold
     - setup, ``safety_clk``
   * - func
     - SS
     - +14.9
     - 0
     - +8.3
     - +1,759
   * - func
     - TT
     - +132.2
     - 0
     - +4.3
     - +1,886
   * - func
     - FF
     - +189.9
     - 0
     - -3.8 (8 endpoints, -13.1 ps in all)
     - +1,955
   * - shift
     - SS, TT, FF
     - +9,072, +9,189, +9,247
     - 0
     - +8.3, +4.3, -3.8
     - +7,759, +7,886, +7,955

In both modes the crossings bounded at 943 ps (``faults.storage`` to ``faults.fault_data``) have +621.0 ps at SS,
+726.0 ps at TT and +783.4 ps at FF, which is the worst setup slack of the shift mode. The worst paths:

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - slack (ps)
     - from
     - to
   * - func SS setup
     - +14.9
     - ``activations.checksum.align_shift[1]``
     - ``activations.checksum.lane[7].sum[17]``
   * - func TT and FF setup
     - +132.2, +189.9
     - port ``res_tready``
     - ``results.skid.out_data[58]``
   * - shift SS, TT and FF setup
     - +7,759, +7,886, +7,955
     - port ``fault_ready``
     - ``faults.fault_data[2]``
   * - func and shift SS hold
     - +8.3
     - ``datapath.g_column[4].u_unit.u_add.out_sum[13]``
     - ``datapath.g_column[4].u_unit.u_add.add_sum[21]``
   * - func and shift TT hold
     - +4.3
     - ``drain.tolerance[0].unit.units_lift[3]``
     - ``drain.row_marks[165]``
   * - func and shift FF hold
     - -3.8
     - ``weights.skid.out_data[40]``
     - ``weights.fifo.bank[0].store.u_macro`` (``wd_in[168]``)

At SS the paths from ``res_tready`` into the result skid buffer follow at +24.3 ps. The eight hold misses at FF run
from the weight skid buffer into the write data of the first weight SRAM::

    fail hold/func/FF: -0.003767 ns (at least 0), weights.skid.out_data[40]$_SDFFE_PN0P_/QN to
         weights.fifo.bank[0].store.u_macro/wd_in[168]; 8 of 38610 endpoints miss, by 0.01307 ns in all

.. list-table::
   :header-rows: 1

   * - figure
     - run 08
   * - cells after synthesis (sign-off's count), placed cells
     - 100,036, 104,403
   * - die, core, utilization after routing
     - 247.104 x 164.16 um, 242.784 x 159.84 um, 55.6%
   * - SLVT share (scripts/check_vt.tcl)
     - 12.13% of 104,403 cells
   * - wire, vias
     - 509,056 um, 1,020,422
   * - router markers, DRC deck markers judged
     - 1 (M1 spacing), 0 (97,074 more in the 16 rules that stock blocks break are not judged)
   * - LVS
     - passed, with the SRAMs as black boxes and the metal traced to the cells' pins (the kit has no LVS deck)
   * - power on the workload, TT
     - 167.4 mW (118.8 mW of it the SRAMs' stated power, clock 17.4 mW, leakage 2.1 mW)
   * - static IR drop at the anchored bumps
     - VDD 1.85%, VSS 1.84% (limit 2.5%)
   * - ``clk`` insertion delay, skew (scripts/clock_report.tcl on sign-off's SS and FF parasitics)
     - mean 353.6 ps SS and 209.6 ps FF, skew 95.0 ps SS (1st to 99th percentile 54.0 ps)
   * - port registers against the mean arrival (limit 47.15 ps)
     - worst ``wgt_*`` +40.4 ps at SS
   * - coverage, mutants
     - 100% lines, 99.3% branches; 30 of 30, 20 of 20 in control logic

Sign-off found five faults in four checks (slack, electrical, clocks and routing), all listed in signoff/pending:

- hold at FF, above;
- transition over the 0.32 ns limit at 60 pins at SS and FF and 37 at TT (worst 0.367 ns at
  ``datapath.u_array.load_mant_q[248]``), left by the flow's repair, which worked on estimated parasitics;
- 14 ``scan_out`` ports driven straight from the chains' last flip-flops, since the scan stitch runs after the flow has
  buffered the ports;
- a clock transition of 64.2 ps against 60 ps at 4 of 18,186 clock pins at TT;
- the M1 marker above.

The structure, crossings, equivalence, RTL comparison, gate-level simulation, placement, macros, grid, antenna, power,
IR, DRC, LVS, corners, parasitics, SDC, constraints, exceptions and faults checks passed. The project's own checks on
the routed database passed: floorplan, keep-out (no wire below M6 across 104,589 wired nets, every one of 470,116
supply pins on its net), scan chains, SLVT share, clock report, exponent adder copies, scan shift through every chain
and the four-state reset simulation.

In this run scripts/signoff.sh gave the clock report placement-estimated parasitics. The figures above come from the
same script given sign-off's extracted SS and FF parasitics, which scripts/signoff.sh now passes.

Still open
----------

The four open checks need one closure stage on the routed database: hold repair at FF with the SRAM inputs in view,
transition repair against the 0.32 ns limit on extracted parasitics, a buffer on each ``scan_out`` port, the leaf
clock nets over 60 ps at TT, and the M1 marker by flow/route_fix.tcl's cell move, each followed by an incremental
route. Every detailed route of this block takes about 40 minutes, even for a few nets, because the router makes three
passes over the whole die. The kit update's ECO has not run on this database.

The hand-off views were written from run 08 by the flow's abstract step, once with the slow corner alone and once with
the fast one. The clock-to-output of ``res_tvalid`` at the smallest load is 676.7 ps in the slow view and 415.2 ps in
the fast one. They were written from the flow's constraints, which put a BUFx2 driving cell on every input, the clock
port too. write_timing_model counts the clock port's driving cell into every arc, so a top level would read hold at
this block's ports as better than it is. Views from constraints without the driving cell are still to be written, and
the size of the effect on this block was not measured.
