Run 14: release 1.1, the ECO's routing with the untouched wires kept, to the end of the router's iterations
===========================================================================================================

Run 14 is ``make -j2 signoff NUM_CORES=14 RELEASE=1 REL10_BUILD=/var/cache/teaberry/rel3`` on a clean checkout of
7805b50, with the patch of run 13 unchanged, left to run the router's 20 iterations and the route stage's repair
rounds instead of being stopped after the first iteration. It shows that the routing with every untouched wire kept
does not converge: the router's count stops falling, at 1,585 markers after the first detailed route and at 2,425
after the first repair round, in the windows where the new cells are crowded. The fix part was stopped in the second
round, so release 1.1 still has no routed database and no sign-off. Excerpts are in runs/14/.

Parts
-----

runs/14/build_record.txt: release 1.0's build of run 12 was adopted (SHA-1 as run 12's, kit-update 6_final.odb
379465fda1be2294fbf597da42a35770cae2626a), identity passed, the resynthesis of RTL 1.1 took 764 s, and the fix part
ran 5 h 0 min on 14 threads (Intel Xeon at 2.00 GHz, 15 CPUs, 47 GiB) before it was stopped, so it wrote no stamp.

Routing
-------

The counts are the router's violations after each iteration (runs/14/fix_stage_route.txt); the markers are counted
by scripts/router_markers.py from the router's report (runs/14/router_markers.txt).

.. list-table::
   :header-rows: 1

   * - route
     - nets with their wires destroyed
     - violations after each iteration
   * - first detailed route, after two reruns for pins without an access point (67 and then 170 nets around them)
     - 293 of the patch, and the nets around the two pins
     - 3,556, 1,869, 1,855, 1,609, then 1,585 in each of iterations 4 to 20
   * - route_fix round 1: the route stage's repair (18 cells added, 125 resized or moved, 358 nets), then every
       net within 1 um of a marker, after one rerun for three pins without an access point (219 nets)
     - 18,747
     - 16,620, 3,594, 3,079, 2,439, then 2,425 in each of iterations 4 to 20
   * - route_fix round 2: every net within 2 um of a marker
     - 40,929
     - stopped in the first iteration

Where the markers stand:

.. list-table::
   :header-rows: 1

   * - after
     - markers
     - by layer
     - densest 10 um windows (x, y in um)
   * - first detailed route
     - 1,585 (732 shorts, 419 end-of-line keep-out, 279 metal spacing)
     - M2 647, M3 379, M4 348, M1 71
     - (130, 90) 267, (130, 120) 72, (130, 100) 70, (240, 70) 56
   * - route_fix round 1
     - 2,425 (829 end-of-line keep-out, 803 shorts, 455 metal spacing)
     - M2 1,143, M3 621, M4 397, M1 93
     - (130, 90) 275, (130, 120) 85, (130, 100) 72, (240, 70) 67

The new cells stand where the markers are. scripts/new_cell_density.py on the patch after placement, before routing
(runs/14/new_cell_density.txt): 45 of the 196 new cells lie in the 10 um window at (130, 90), whose cell area is 76%
with them, and 24, 22 and 14 more in three windows beside it at 65% to 71%. The block's placed utilization is 53%.
eco/readback_patch.tcl puts each new cell at the mean of the cells it connects to and lets the detailed placer
legalize it into the nearest free sites; cells that connect mostly to each other (the dropped count, its eight
descriptor fields and the read-back word's multiplexers) all start at nearly one point, and the free sites there are
the former filler sites under the kept M2 to M4 wires of the weight input. The router cannot clear those windows:
the count stays the same over 17 iterations in each route, and routing the nets around the markers again only moves
the crowding (round 1 ends higher than it started).

A probe, not committed, placed the new cells first in the nearest 5 um bin whose cell area stays under 60% or 65%
and then legalized them: the detailed placer still put 87 to 127 of them in windows over 65%, since free sites in
those bins are gaps of one or two sites that a flip-flop does not fit, so bins of cell area alone do not steer it.

Pins without an access point (DRT-1231) came up on cells that the patch did not touch:
``datapath.g_column[1].u_unit.u_add.align_larger[19]`` (scan enable), then
``datapath.u_array.g_col[3].g_pe[5].u_pe.product[8]`` (scan input) and ``faults.fault_data[4]`` (scan enable). The
stage's rerun with the nets around the pin routed again cleared each, at the cost of a pin access and a partial
iteration (about 20 min on 14 threads).

What follows from it
--------------------

- The kept wires do not leave the router room where the patch's cells are crowded. The next attempt has to place the
  new cells where free rows are long enough and not under the weight input's wiring (for example, a region for the
  read-back count and its descriptor fields in the sparse area east of the weight input, at (240, 70) to (240, 80),
  whose cell area is 33%), or route every net again with the kit update's repair (runs/13: -251.6 ps on the global
  route's estimate before repair), accepting that every net counts as routed again in the frozen figures.
- Nothing of the patch, its proofs or the own checks on the placed patch (run 13) changes.

Not done in this run
--------------------

- No routed 1.1 database: none of sign-off's layout, timing, power, IR, DRC and LVS checks, no frozen figures, no
  views and no own checks on it.
- The repeatability of the kit update's routing at a fixed thread count.
