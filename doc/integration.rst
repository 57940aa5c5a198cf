Integration notes
=================

Teaberry-CMU is hardened as one flat block, ``teaberry``, and the chip instantiates it 256 times. This page lists what
the chip must provide and respect. The ports and their protocols are specified in the Teaberry-CMU interface.

Clocks and resets
-----------------

``clk`` runs at 943 ps and ``safety_clk`` at 4.0 ns, asynchronous to each other. Each reset is active low and may be
asserted and released at any time, without a clock: the synchronizer clears at once and holds its domain in reset for
two edges of the domain's clock after the release. A reset of one domain alone is allowed; the Teaberry-CMU interface ("Resets") states what each side sees.
The block contains its own reset synchronizers, so the chip's reset tree needs no release timing at the block.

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

Host rules
----------

- The activation rows of a tile may be sent only with, or after, the first weight beat of that tile, since D and P
  come with the tile's configuration; rows sent earlier wait in the input buffer and hold the stream.
- No more than three read-back requests may stand between the first beat of a tile's first weight tile and the last
  beat of its last; a fourth can stall the weight stream for good.
- A configuration packet applies to the next tile whose first weight beat follows it.

Physical
--------

Signals use M1 to M7. The block's supply pins are its VDD and VSS straps on M9, 1.6 um wide on a 10.8 um pitch; M8
and M9 above the block belong to the supply mesh. The chip's bumps are assumed at 16 um on a 50 um pitch for each rail,
with a VDD row and a VSS row over the accumulator band on the south edge, and the bump columns anchored on the block's
west SRAM column (Teaberry-CMU specification, "Power"). The process monitor sits in the northeast keep-out, which holds no cell and no
wire below M6. Pins: streams, ``clk``, ``rst_n``, ``scan_en`` and ``scan_in`` on the west edge; results and ``scan_out``
on the east edge below the keep-out; the fault port, ``safety_clk`` and ``safety_rst_n`` on the north edge west of the
keep-out.

Scan
----

Scan is mux-D. Chains 0 to 14 hold the ``clk`` flip-flops (about 1,180 each) and chain 15 the ``safety_clk`` ones (33).
The scan flip-flop has only an inverted output, so each stage inverts. The chain list, with every flip-flop in order
from its ``scan_in``, is written with the placed database (scan_chains.txt). The 24 flip-flops of the synchronizers
stay out of the chains.
