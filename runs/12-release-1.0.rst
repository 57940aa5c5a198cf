Run 12: release 1.0, the clean build and both databases' release sign-off
=========================================================================

Run 12 builds release 1.0 from commit 00274ee. On a clean checkout with an empty build folder, ``make signoff
NUM_CORES=14 RELEASE=1`` started at 12:49. By 17:19 it had built the frozen block from synthesis to GDS, run the
frozen database's sign-off with ``--release`` beside the project's own checks and views, and the IR sweeps on that
sign-off's power. It then started the kit update's ECO, and was stopped at 17:22, after the ECO's cell replacement,
because the ECO and the ECO database's sign-off could not finish in the time left that day.

The run was resumed at 18:13 from the same checkout and the same build folder, which was kept, with the ECO's partial
folder (build/eco) removed first. The remaining part ran the commands that ``make signoff`` runs after the frozen part,
with the same settings: ``make eco NUM_CORES=14``, then ``scripts/signoff.sh`` with its ``eco_signoff`` and
``eco_checks`` parts side by side and ``RELEASE=1``. ``make eco`` found the frozen flow up to date and redid none of
it. The whole of ``make signoff`` therefore ran from one commit on one clean build, in two pieces; it did not run as
one uninterrupted command. Both configurations' ``signoff run --release`` give SIGNOFF PASS: signoff/teaberry.toml
with 30 checks passed and signoff/teaberry_eco.toml with 31 passed, each with its record check (20 of 20 figures
within 2% of runs/signoff.csv). Release 1.0 is commit 00274ee. Two own checks stay open on both
databases, as listed in signoff/pending (below). Excerpts are in runs/12/.

The flow took 3 h 16 min on this machine (detailed routing 105 min, peak memory 35.8 GB). The same flow, with the
same databases, took 2 h 3 min (detailed routing 53 min) in an earlier attempt of this run on another machine of the
same kind, so times in the records vary by up to 1.6 times between machines. The frozen part (sign-off, own checks,
views and IR sweeps, side by side) took 68.5 min (4,111 s) here against 42 min there. ``make eco`` took 2 h 30 min
(9,028 s; its detailed routing 1 h 31 min, peak 39,206 MB on 14 threads), and the ECO part (sign-off, own checks, views and IR sweeps) 76 min (20:44 to 22:00).

Earlier attempts
----------------

- The first ``make signoff RELEASE=1``, at c7f6285, stopped at once: signoff refuses ``--release`` and ``--record``
  in one run, and the listed IR sweep counted the missing power report as open. 00274ee passes ``--release`` alone
  and fails a listed sweep that stops before its table.
- Two attempts at 00274ee were cut off when the machine was replaced, one during the ECO database's sign-off and one
  during the ECO; neither build folder survived. The first had completed the ECO stage: runs/12/eco_stage.txt holds
  that stage's own figures (36,621 banned of 240,682 instances, repair on the global route to -2.3 ps at the slow
  corner, detailed routing from 16,932 violations to 0 in eight iterations, 0 changes in the route stage's repair
  and marker clearing, 4,545 s), but its database was never signed off, and none of its figures is judged.

Frozen database
---------------

Every stage from placement to the final database is bit-identical to run 09's (the flow's hash of each database:
3_place 7ab9c1ab4fbe, 4_cts d4115145e90d, 5_1_grt 8dba15736b63, 5_2_route ad9d0e53142d, and the SHA-1 of 6_final.odb
62859813f283). ``signoff run signoff/teaberry.toml --release`` gives SIGNOFF PASS: 30 checks passed, the record check
among them (20 of 20 figures within 2% of run 09's row in runs/signoff.csv) and faults (4 of 4), with frozen, antenna,
rebuilt and levels not applicable, in 2,818 s (runs/12/signoff_frozen.txt). Its figures equal run 09's: setup at SS
+30.3 ps (func) and +627.2 ps (shift), hold +20.9 ps at SS, +7.9 ps at TT and +0.8 ps at FF, power 167.7 mW at TT, IR
drop at the anchored bumps 1.85%, wire length 518,898 um, 0 router markers and 0 DRC deck markers.

.. list-table::
   :header-rows: 1

   * - own check
     - result
   * - floorplan and scan targets after placement, and on the routed database (scripts/check_floorplan.tcl)
     - pass
   * - SLVT share (scripts/check_vt.tcl)
     - pass, 11.41% of 111,492 cells
   * - exponent adder copies (scripts/check_exp_copies.tcl)
     - pass
   * - scan shift simulation through every chain
     - pass, 16 of 16 chains flushed
   * - four-state reset simulation, RTL and routed netlist, and its bad-input copy
     - pass; the 6 control outputs known, and ``act_tready`` unknown with the activation input's reset tied off
   * - ``scan_out`` known after reset in the netlist
     - open (listed, ``reset_scan_out``)
   * - clock report (scripts/clock_report.tcl) and its bad-input copy
     - pass; ``clk`` skew 78.8 ps at SS and 50.9 ps at FF, mean insertion 355.8 and 210.8 ps; worst port group
       ``wgt_*`` +22.2 ps against 47.15 ps (runs/12/clock_report_frozen.txt)
   * - hand-off views
     - pass; the arcs equal run 10's frozen ones (``res_tvalid`` clock-to-output 623.0 ps in the model against 627.0 ps
       in the block's STA at the slow corner, 370.2 against 367.9 ps at the fast one; runs/12/views_arcs_frozen.txt)
   * - IR drop at every bump offset, every SRAM at 4 mW
     - pass; at most 1.46% on VDD (offset 40, 20 um, at the exponent register file) and 1.44% on VSS (30, 10 um), as in
       run 11 (runs/12/ir_offsets_frozen_fixed.txt)
   * - IR drop at every bump offset, each SRAM 4 mW above its Liberty power
     - open (listed, ``ir_offsets_sram_liberty``); ran to its table: at most 3.10% on VDD and 2.89% on VSS, as in run 11
       (runs/12/ir_offsets_frozen_signoff.txt)

ECO database
------------

``make eco`` ran eco/kit_update.tcl on this frozen database (runs/12/eco_stage.txt holds the stage's own figures).
It found the same 36,621 banned cells of 240,682 instances as run 10 and replaced them with the same cells, group for
group (runs/10/banned_cells.txt has the list; the lines of this run's log are identical). 60,254 of the 113,908 signal
nets touch a new or replaced cell, so every signal net is routed again. The repair on the global route took setup at
the slow corner from -147.4 ps to -2.3 ps on the stage's estimate, as in run 10. Detailed routing ended with 0
violations after eight iterations (30,794, 3,835, 2,701, 60, 19, 18, 18, 0), as run 10's first route did; the first
attempt's file reads 16,932 for the first iteration, a difference that was not traced. The route stage then found
nothing to do: 0 delay cells at hold endpoints, 0 cells added, removed, resized or moved, and 0 markers to clear, so
no net was routed a second time. Run 10's route stage, at f9a4b00, had connected 472 of the repair's cells to the
supply and routed their 739 nets again; since b90f3d0 the ECO connects them before detailed routing.
scripts/check_banned.tcl finds 0 banned cells of 239,748 instances, and eco/check_macros.tcl 15 of 15 macros in place.

``signoff run signoff/teaberry_eco.toml --release`` gives SIGNOFF PASS: 31 checks passed, frozen (4 of 4), record
(20 of 20 figures within 2% of run 10's row) and faults (2 of 2) among them, with antenna, rebuilt and levels not
applicable, in 3,273 s (runs/12/signoff_eco.txt). Sign-off's worst slack by mode and corner, under the kit's
extraction rules for the frozen database and the updated ones for the ECO database (scripts/slack_table.py on the
two report.json files):

.. code-block:: text

   mode   corner check           frozen             ECO
   func   SS     setup         +30.3 ps        +25.6 ps
   func   SS     hold          +20.9 ps        +25.8 ps
   func   TT     setup        +157.0 ps       +152.0 ps
   func   TT     hold           +7.9 ps        +12.3 ps
   func   FF     setup        +222.6 ps       +209.2 ps
   func   FF     hold           +0.8 ps         +4.0 ps
   shift  SS     setup        +627.2 ps       +611.7 ps
   shift  SS     hold          +20.9 ps        +25.8 ps
   shift  TT     setup        +727.7 ps       +720.7 ps
   shift  TT     hold           +7.9 ps        +12.3 ps
   shift  FF     setup        +783.1 ps       +777.3 ps
   shift  FF     hold           +0.8 ps         +4.0 ps
   frozen: worst func SS setup weights.skid.out_data[0]$_SDFFE_PN0P_/QN to weights.descriptors.desc_inj_valid[3]$_SDFFE_PN0P_/D
   ECO: worst func SS setup sequencer.rd_index[5]$_DFFE_PP_/QN to activations.bank[1].store.u_macro/wd_in[60]

Against run 10's ECO database these are within 2 ps (setup +25.6 against +23.9 ps at SS, hold +4.0 against +4.8 ps
at FF); run 10's database differs from this one by its route stage's second route of 739 nets. Sign-off's frozen check gives 0 changes to
ports, pins, pin order and outline, and these figures against the frozen database: 2,678 cells added, 10 removed,
36,944 resized, 14,431 moved, 85,735 nets routed again (run 10: the same, with 85,736 nets). Data transition is at
most 0.276 ns at SS (0.32 ns limit), clock transition at TT 35.1 ps (60 ps limit), and the worst port register group
``wgt_*`` at +24.7 ps at SS (47.15 ps limit). Power on the workload at TT is 169.3 mW; IR drop at the anchored bumps
is 1.86% on VDD and 1.84% on VSS, at the exponent register file; wire length 525,198 um; DRC 0 markers judged (97,121
in the rules that stock blocks break too, not judged, on 85 of 425 windows); LVS 7 of 7, with 0 shorts and 0 of
114,372 nets open; equivalence with the synthesized netlist 6 of 6.

.. list-table::
   :header-rows: 1

   * - own check on the ECO database
     - result
   * - floorplan, keep-out, pins, macros, supply pins and scan chains (scripts/check_floorplan.tcl)
     - pass: 0 cells and 0 wire shapes below M6 in the keep-out, 417 of 417 pins, 479,526 of 479,526 supply pins,
       16 chains as listed; 59.45% of the core used (not judged after the clock tree)
   * - SLVT share (scripts/check_vt.tcl)
     - pass, 11.30% of 114,160 cells
   * - exponent adder copies (scripts/check_exp_copies.tcl)
     - pass, 0 shared cells (copy A 56 cone cells, copy B 54)
   * - scan shift simulation through every chain
     - pass, 16 of 16 chains flushed
   * - four-state reset simulation of the routed netlist
     - pass, the 6 control outputs known
   * - ``scan_out`` known after reset in the netlist
     - open (listed, ``reset_scan_out``): 12 of 16 bits unknown
   * - clock report (scripts/clock_report.tcl)
     - pass; ``clk`` skew 78.7 ps at SS and 49.5 ps at FF, mean insertion 361.4 and 213.6 ps; worst port group
       ``wgt_*`` +24.7 ps against 47.15 ps (runs/12/clock_report_eco.txt); the same figures as run 10's
   * - hand-off views
     - pass; ``res_tvalid`` clock-to-output 591.3 ps in the model against 595.3 ps in the block's STA at the slow
       corner, 351.1 against 348.6 ps at the fast one (runs/12/views_arcs_eco.txt)
   * - IR drop at every bump offset, every SRAM at 4 mW
     - pass; at most 1.46% on VDD (offset 40, 20 um, at the exponent register file) and 1.45% on VSS (30, 10 um), as
       in run 11 (runs/12/ir_offsets_eco_fixed.txt)
   * - IR drop at every bump offset, each SRAM 4 mW above its Liberty power
     - open (listed, ``ir_offsets_sram_liberty``); ran to its table: at most 3.10% on VDD and 2.89% on VSS, as in run 11
       (runs/12/ir_offsets_eco_signoff.txt)

What is open
------------

- Listed and open on both databases: ``reset_scan_out`` and ``ir_offsets_sram_liberty`` (signoff/pending, with their
  figures and causes). The design is therefore not signed off as a whole, though both configurations give SIGNOFF
  PASS.
- ``make signoff`` ran in two pieces, as described above, not as one command.
