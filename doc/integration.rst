Integration notes
=================

Teaberry-CMU is hardened as one flat block, ``teaberry``, and the chip instantiates it 256 times. This page lists what
the chip must provide and respect. The ports and their protocols are specified in the Teaberry-CMU interface.

Clocks and resets
-----------------

``clk`` runs at 943 ps and ``safety_clk`` at 4.0 ns, asynchronous to each other. Each reset is active low. Its
assertion acts at once, without a clock edge, and the synchronizer holds its domain in reset for two edges of the
domain's clock after the release. A reset of one domain alone is allowed. The Teaberry-CMU interface ("Resets") states
which clocks must run while a reset is low and what each side sees. The block contains its own reset synchronizers, so
the chip's reset tree needs no release timing at the block.

Port timing
-----------

The block's constraints assume the budgets below outside the block, counted from the block's mean clock arrival at its
registers. The chip's timing must leave the block the rest of the cycle.

.. list-table::
   :header-rows: 1

   * - ports
     - outside budget
     - driver and load assumed
   * - ``act_*``, ``wgt_*``
     - 330 ps in and out (the activation buffer tile abuts the west edge)
     - BUFx2_ASAP7_75t_L, 4 fF on the ready outputs
   * - ``res_*``
     - 470 ps in and out (the router is farther)
     - BUFx2_ASAP7_75t_L, 10 fF
   * - ``fault_*``
     - 1.8 ns in and out, on ``safety_clk``
     - BUFx2_ASAP7_75t_L, 10 fF
   * - ``scan_in``, ``scan_out`` 0 to 14
     - 330 ps in, 470 ps out, on ``clk``
     - as the streams
   * - ``scan_in[15]``, ``scan_out[15]``
     - 1.8 ns, on ``safety_clk``
     - as the fault port

``scan_en`` is static in both modes (0 in func, 1 in shift) and must settle before the first shift or capture edge.

Clock insertion
---------------

The chip's clock tree drives ``clk`` and ``safety_clk`` at the block's pins, and the block's own trees add the
insertion delay below, measured from the pin to the registers' clock pins on the routed block with sign-off's
extraction (scripts/clock_report.tcl). The chip balances its tree against the mean. The SRAMs' clock pins sit at the
registers' depth. ``safety_clk`` adds 67.4 ps at SS and 39.2 ps at FF, with about 2 ps of spread (run 09). The kit
update's ECO keeps the clock tree, and its larger drives and raised wire capacitance move the figures by a few ps.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean insertion
     - spread (skew)
     - run
   * - ``clk``
     - SS
     - 355.8 ps
     - 78.8 ps
     - 12, as 09
   * - ``clk``
     - FF
     - 210.8 ps
     - 50.9 ps
     - 12, as 09
   * - ``clk``
     - SS
     - 361.4 ps
     - 78.7 ps
     - 12 (ECO), as 10
   * - ``clk``
     - FF
     - 213.6 ps
     - 49.5 ps
     - 12 (ECO), as 10

Timing views
------------

``make views`` writes the hand-off views of a routed database into one folder: GDS, abstract LEF, netlist
(6_final.v), SPEF, a Liberty timing model for each of the slow and fast corners, and stand-alone constraints for the
``func`` and ``shift`` modes. ``make signoff`` writes the views of the release's database into
build/own_checks/views. Release 1.0's views are made by release 1.0's own files at 00274ee, and release 1.1's by
``make signoff`` at 887f1c3.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - teaberry_slow.lib, teaberry_fast.lib
     - the timing model of the corner, with the longest and the shortest clock-to-output arc of each output and a
       setup and a hold check on each input
   * - teaberry_slow_min.lib, teaberry_fast_min.lib
     - the same model with the shortest arcs in place of the longest, for OpenSTA and OpenROAD
   * - teaberry_func.sdc, teaberry_shift.sdc
     - the block's constraints of each mode as written for this database, which need no sign-off procedure
   * - arcs_slow.txt, arcs_fast.txt
     - the models' arcs beside the block's own STA at the same corner
   * - standalone.log
     - the check of the constraints in a plain OpenSTA session

Each timing model is written in a session of its own, from constraints/teaberry_model.sdc, which are the flow's
constraints without a driving cell on the clock ports, so that the model's arcs start at the clock pin.
write_timing_model writes the longest path of each clock-to-output arc only. The shortest-path arc is added as a second
timing group flagged ``min_delay_flag : true``, as in extracted models. Its delays are the longest arc's less the
difference between the block's longest and shortest arrival at the port, timed as the model is, so both arcs follow
the table of the port's driver. The shortest arc keeps the longest arc's output transitions.

OpenSTA, and so OpenROAD, keeps only the first of two timing groups between the same pins, which is the longest arc
here. With these timers the model is read as the corner's maximum library and the matching _min file as its minimum:

.. code-block:: tcl

   read_liberty -corner slow -max teaberry_slow.lib
   read_liberty -corner slow -min teaberry_slow_min.lib

``make views`` sets a few of each model's arcs beside the block's own STA at the same corner
(scripts/compare_views.tcl). The clock-to-output arcs are read as a timer reads them, at the loads of the port
budgets (10 fF on the results and the fault port, 4 fF on the ready outputs) plus the model pin's own capacitance. For
the ``act_*`` and ``wgt_*`` inputs the minimum is the largest hold check over the group's pins and the maximum the
largest setup check. The block counts its clock from the arrival at the loads of the clock port, so that the port's
driving cell is in no block figure, and it is timed without the constraints' derates, as the models are written.
The outputs' arcs come within 6 ps of the block, except ``fault_valid`` at the slow corner, 9 to 10 ps below it. The
figures are in ps.

.. list-table::
   :header-rows: 1

   * - corner
     - arc
     - model, min
     - block, min
     - model, max
     - block, max
     - figures from
   * - slow
     - ``res_tvalid`` clock-to-output
     - 499.6
     - 505.2
     - 589.7
     - 595.7
     - run 20 release 1.3 database
   * - slow
     - ``res_tdata[0]`` clock-to-output
     - 547.5
     - 551.9
     - 572.3
     - 576.9
     - run 20 release 1.3 database
   * - slow
     - ``act_tready`` clock-to-output
     - 476.9
     - 482.2
     - 673.3
     - 678.7
     - run 20 release 1.3 database
   * - slow
     - ``wgt_tready`` clock-to-output
     - 564.3
     - 568.3
     - 697.1
     - 701.3
     - run 20 release 1.3 database
   * - slow
     - ``fault_valid`` clock-to-output (``safety_clk``)
     - 221.1
     - 229.9
     - 250.3
     - 260.0
     - run 20 release 1.3 database
   * - slow
     - ``act_*`` input, hold as min and setup as max
     - 223.4
     - 227.4
     - 116.8
     - 112.9
     - run 20 release 1.3 database
   * - slow
     - ``wgt_*`` input, hold as min and setup as max
     - 230.5
     - 234.5
     - 159.2
     - 155.4
     - run 20 release 1.3 database
   * - fast
     - ``res_tvalid`` clock-to-output
     - 291.2
     - 294.3
     - 351.1
     - 354.3
     - run 20 release 1.3 database
   * - fast
     - ``res_tdata[0]`` clock-to-output
     - 315.5
     - 317.6
     - 325.2
     - 327.1
     - run 20 release 1.3 database
   * - fast
     - ``act_tready`` clock-to-output
     - 279.4
     - 281.9
     - 396.2
     - 398.7
     - run 20 release 1.3 database
   * - fast
     - ``wgt_tready`` clock-to-output
     - 322.5
     - 324.0
     - 399.7
     - 401.2
     - run 20 release 1.3 database
   * - fast
     - ``fault_valid`` clock-to-output (``safety_clk``)
     - 119.9
     - 124.0
     - 136.9
     - 140.7
     - run 20 release 1.3 database
   * - fast
     - ``act_*`` input, hold as min and setup as max
     - 151.4
     - 152.8
     - 26.4
     - 25.1
     - run 20 release 1.3 database
   * - fast
     - ``wgt_*`` input, hold as min and setup as max
     - 152.3
     - 153.6
     - 54.9
     - 53.6
     - run 20 release 1.3 database

The block's constraints count the port budgets from the mean clock arrival at the registers, through the sign-off
tool's ``at_mean_arrival``, which picks the register nearest the mean on the built tree. A chip's timer lacks it, so
``make views`` reads each mode's constraints on the database with its extraction at the slow corner and writes them
back with write_sdc. The written files name the chosen register's clock pin with ``-reference_pin`` and state their
units with ``set_units``. A reference pin follows the tree at every corner, where a fixed number would hold at one
corner only.

The written constraints are then checked in a plain OpenSTA session that has only the delivered netlist, SPEF and
constraints and the kit's slow Liberty. The session must read each file with no message, and give every port's setup
and hold slack, the worst slack of the paths from or to a port and the worst between registers within 1 ps of the
block's own session. The check runs a second time on a copy of the ``func`` constraints with the output delay of
``res_tvalid`` moved by 10 ps, and must fail there. The figures are in ps at the slow corner.

.. list-table::
   :header-rows: 1

   * - mode
     - figure
     - block
     - stand-alone
     - figures from
   * - ``func``
     - worst port setup slack
     - 23.41
     - 23.41
     - run 20 release 1.3 database
   * - ``func``
     - worst port hold slack
     - 39.51
     - 39.51
     - run 20 release 1.3 database
   * - ``func``
     - worst setup slack between registers
     - 29.74
     - 29.74
     - run 20 release 1.3 database
   * - ``func``
     - worst hold slack between registers
     - 26.09
     - 26.09
     - run 20 release 1.3 database
   * - ``shift``
     - worst port setup slack
     - 842.97
     - 842.97
     - run 20 release 1.3 database
   * - ``shift``
     - worst port hold slack
     - 58.41
     - 58.41
     - run 20 release 1.3 database
   * - ``shift``
     - worst setup slack between registers
     - 613.02
     - 613.02
     - run 20 release 1.3 database
   * - ``shift``
     - worst hold slack between registers
     - 34.74
     - 34.74
     - run 20 release 1.3 database

The views have these known limits:

- The models carry no on-chip variation derate. On run 20's release 1.3 database, against the derated block, the
  input setup checks are 35 to 38 ps short at the slow corner and 21 to 23 ps at the fast one, the hold checks 27 to
  29 ps and 15 to 16 ps short, and the shortest ``res_tvalid`` arc 20 ps and 12 ps long. arcs_slow.txt and arcs_fast.txt
  give the derated block beside the others.
- The data inputs keep their BUFx2 driving cell of the port budgets.
- The reference registers are those nearest the mean arrival at the slow corner. Sign-off picks its register at each
  corner on its own, so at the fast corner the written constraints may count from another register than sign-off's,
  and differ from it by the two registers' difference in arrival.

Host rules
----------

- The activation rows of a tile may be sent only with, or after, the first weight beat of that tile, since D and P
  come with the tile's configuration; rows sent earlier wait in the input buffer and hold the stream.
- While a tile takes its weight tiles, its fourth and later read-back requests are dropped and counted in the
  dropped count of the next read-back word (Teaberry-CMU interface, "Configuration packet"). A host that needs every
  word keeps to three read-back requests between the first beat of a tile's first weight tile and the last beat of
  its last. Release 1.0 has no drop: there a fourth request hangs the weight stream until a reset of ``clk``'s domain.
- A configuration packet applies to the next tile whose first weight beat follows it.

Physical
--------

Signals use M1 to M7. The block's supply pins are its VDD and VSS straps on M9, 1.6 um wide on a 10.8 um pitch; M8
and M9 above the block belong to the supply mesh. The chip's bumps are assumed at 16 um on a 50 um pitch for each rail,
with a VDD row and a VSS row over the accumulator band on the south edge, and the bump columns anchored on the block's
west SRAM column (Teaberry-CMU specification, "Power"). The block takes 2.5% of the supply per rail in static IR drop,
measured from its M9 straps at those bumps, and the chip's grid above M9 adds its own drop on top. On the workload at
TT the block's own drop is 1.86% at the anchored bumps with each SRAM 4 mW above its Liberty power, and at most 1.46%
at any offset of the bump grid with each SRAM at 4 mW (runs 11 and 12). With the SRAMs at the higher figure, offsets that put
the nearest VDD pad column 30 to 40 um east of the west SRAM column reach 3.10%, so a chip whose bumps meet a tile
there must allow for that drop at the exponent register file or add a feed over the block's west edge. The process monitor sits in the northeast keep-out, which holds no cell and no
wire below M6. Pins: streams, ``clk``, ``rst_n``, ``scan_en`` and ``scan_in`` on the west edge; results and ``scan_out``
on the east edge below the keep-out; the fault port, ``safety_clk`` and ``safety_rst_n`` on the north edge west of the
keep-out.

Scan
----

Scan is mux-D. Chains 0 to 14 hold the ``clk`` flip-flops (about 1,180 each) and chain 15 the ``safety_clk`` ones (33).
The scan flip-flop has only an inverted output, so each stage inverts. The chain list, with every flip-flop in order
from its ``scan_in``, is written with the placed database (scan_chains.txt). The 24 flip-flops of the synchronizers
stay out of the chains.
