R14 top: a clean build on the views of the lane of r14, routed and finished without its ECO
========================================================================================

The top was built from synthesis on the hand-off views of the routed lane of r14 without its ECO
(``r14n``), on 2f068d8's flow: each SRAM on a clock buffer of its own, the mgmt_clk chain laid in a loop,
the lanes' clock trunk 5 um inside the core's north edge, clock nets on M5 to M7, and no global-route
repair. It was routed to zero markers and finished without the routed-database ECO, for its timing on the
routed wires; GDS, views and sign-off were not run.

.. image:: images/fernbird_dpr_routed_r14.png
   :width: 600

The routed top of r14, with the lanes as abstracts.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - synthesis, floorplan
     - 1 min 42 s (7 threads)
     -
   * - placement
     - 7 min 1 s
     -
   * - clock tree and repair
     - 6 min 41 s
     - setup -126.4 ps (``u_regport.c_rdata[19]``), hold -59.7 ps (``u_egress3.lane_pb_credit``)
   * - global route, without repair
     - 3 min 47 s
     - no overflow; M2 20.6%, M3 17.2%, M4 21.1%, M5 8.9%, M6 10.4%, M7 1.0%
   * - detailed route
     - 50 min 44 s (11 threads)
     - 8,581, 1,251, 769, 12, 1 and 0 markers; 7.4 CPU-hours, 20.6 GB peak
   * - fill and final report, without the ECO
     - 6 min 32 s (8 threads)
     - setup -238.7 ps (SS, TNS -81.6 ns), hold -7.1 ps (SS) and -31.5 ps (FF)

r12's detailed routing took 1 h 48 min at 10 threads.

Clock tree
----------

::

  [INFO FLW-0402] u_tmpl.u_bank0.u_ram clock behind its own buffer on clknet_tap0_0, 100.1 um away, at 585.2 ps against an aim of 585.0
  [INFO FLW-0406] block clock trunk of 7 buffers from the port to (361.8, 204.0), 2 pair buffers
  [INFO FLW-0409] 8 delay buffers; at WC top registers 720.7 ps, block registers 702.7 ps
  [INFO FLW-0409] 8 delay buffers; at BC top registers 446.6 ps, block registers 479.6 ps
  [INFO FLW-0732] mgmt_clk alignment: 32 BUFx4f added, registers now at 765.9 ps, core registers of the register port at 761.3 ps
  [INFO FLW-0422] port registers of clk: 71 delay buffers, 1 balancing buffers taken out, 0 registers moved up a stage, now 756.2 to 792.8 ps against a mean of 776.0 ps

At global route (probe, one corner a session, global-route parasitics), the top's registers sat at a mean of
739.5 ps at SS and 453.8 ps at FF, and the lanes' clock pins at 405.7 (lane 3) to 463.2 ps (lane 0) at SS and
278.5 to 338.4 ps at FF, behind which the lanes' registers sit 285.3 and 175.9 ps. The lanes' mean thus lay 26
ps ahead of the top's at SS and 24 ps behind it at FF, as the tree stage had planned, but the four lanes spread
over 57 to 60 ps. The trunk's feed stages matched the tree stage's estimate; the spread comes from the pair
buffers, each a BUFx12f that drives two lanes' clock pins 73 um either side (``clknet_blocks_0``: 212.6 um of
route, 80 to 110 ps from the buffer to the pins). A buffer beside each lane's clock pin is the next change.

Routed timing
-------------

The final report (extracted, SS) lists the long nets between the west column and lane 3 first::

  u_regport.dr_wdata[9] to u_lane3/dr_wdata[9]     -238.7 ps
    place11013/Y (BUFx10)  82.3   place11012/Y (BUFx16f)  225.7   rebuffer12737/Y (BUFx6f)  149.0   wire 66.0, 203.5 ps slew
  u_lane3 to u_regport.c_rdata[16]                  -216.5 ps
  u_tmpl.tp_data[415] to u_lane3                    -205.8 ps
  u_egress1.reset_q to u_egress1.u_beat_gate        -202.8 ps

These nets cross about 500 um in three or four stages of 150 to 225 ps each, and M7 carries 1% of the wire.
Placement buffered them for the placement estimate, and the repair at global route that would have buffered
them for their routes is left out for its run time, so they wait for the ECO. Hold at FF misses by 31.5 ps
(TNS -1.16 ns).

Flat timing and skew across the hierarchy
-----------------------------------------

``scripts/run_checks.sh flat`` on the final netlists and SPEF of lane ``r14n`` and this top (4 threads, 25
min). Every run also lists 64 warnings on the SDC, where the top's multicycle paths name the lanes' ``scan_in``
pins, which are no endpoints once the lanes are flat, and 3 drivers without parasitics, and so fails whatever
its figure.

.. list-table::
   :header-rows: 1

   * - figure
     - r12 (r13's lane)
     - r14 (r14n's lane), both without the top's ECO
   * - setup, SS, func / shift
     - -199.4 / -142.2 ps
     - -314.9 ps (3,057 endpoints) / -209.3 ps
   * - hold, SS
     - -25.0 ps
     - -30.9 ps (func, 39 endpoints), -88.2 ps (shift, 124 endpoints)
   * - hold, FF
     - -87.4 ps on 3,877 endpoints
     - -31.5 ps on 334 endpoints, the same in every mode
   * - core-clock skew, SS / FF
     - 238.6 / 214.2 ps
     - 132.3 / 93.2 ps

::

  level      registers       min      mean       max    spread      (SS)
  top           4152     633.9     702.0     758.2     124.4
  u_lane0       8616     672.5     697.9     716.1      43.6
  u_lane3       8616     625.9     652.4     670.8      44.9

The lanes now sit on either side of the top's mean, and the skew across the hierarchy comes mostly from the
top's own registers, which spread over 124.4 ps at SS, and from the 45 ps between lane 0 and lane 3.

Test simulations and own checks
-------------------------------

``make scan-shift`` and ``make xcheck`` on the final netlists of this top and lane ``r14n`` passed::

  scan shift: 38666 bits checked, 0 mismatches
  PASS: 8 chains of 4832 to 4833 flops shifted 9666 cycles with verilator
  PASS: no control output unknown in 240 core cycles after reset

The layout checks read hold buffers at 11.17% of the top's cell area (fail, against 8%), SLVT at 4.2% and
channels of 10.8 um.

Not run
-------

The top's ECO, GDS, views and sign-off were not run, for time, nor the memory test through the test access
port.
