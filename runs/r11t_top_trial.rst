R11t: the top's main stages on the new flow, to global route, on r08's lane views
==================================================================================

A trial of the top from synthesis to global route with the flow of 4cfe1ac, while the lane of r11 was
still being built, so the lane is r08's with its routed views. It checks the flow's new top stages: the HB
delay cells held back to hold repair, port buffers after stitching, the finer scan_en tree, two clock taps a
lane, the mgmt_clk chain sized at the clock-tree stage, port registers brought to the mean, the M8 and M9 mesh
and the 14 x 5 bump map. It was not routed in detail, so it has no sign-off; its figures are the flow's
estimates at SS.

Clock tree
----------

::

  clock trunk of 35 buffers ... strip taps at 406.4 to 425.0 ps, west tap at 403.4 ps after 18 delay buffers
  780 balancing buffers, 20 upsized, register clock latency ... 10% 602.0, median 623.4, 90% 631.7
  6 delay buffers; at WC top registers 686.2 ps, block registers 675.3 ps
  6 delay buffers; at BC top registers 426.4 ps, block registers 452.9 ps
  mgmt_clk alignment: 33 BUFx4f added, registers now at 738.2 ps, core registers of the register port at 730.0 ps
  port registers of clk: 70 delay buffers, 19 balancing buffers taken out, 0 registers moved up a stage,
    now 719.5 to 804.2 ps against a mean of 738.2 ps

.. list-table::
   :header-rows: 1

   * - figure
     - r10 (routed, sign-off)
     - r11t (clock-tree stage)
     - r11t (global route)
   * - port registers against the mean, SS
     - -123.3 ps
     - -18.7 / +66.0 ps
     - -20.0 / +49.5 ps
   * - mgmt_clk registers against the register port's core registers
     - 30 buffers in the ECO
     - +8.2 ps, 33 buffers
     - \-
   * - top registers against the lanes' registers, SS / FF
     - 733.3 / 708 to 711 ps (routed means)
     - 686.2 / 675.3, 426.4 / 452.9 ps
     - \-

The late port registers are the register port's write-data leaf in the west column, behind three or four
balancing BUFx2 that the leaf balancing added one a pass (about 20 ps each, where 12 were meant), while the
port pass took out one a round. On the same database, taking out the share of the chain that the lateness
calls for (commit after 4cfe1ac) gave 727.4 to 759.2 ps against a mean of 739.5 ps.

Timing and routing
------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold WNS (ps)
     - wall time
   * - clock tree, after repair
     - -182.1 / -196.9 (u_regport.c_rdata[14])
     - -55.1 (u_egress3.lane_pb_credit), 4,291 hold buffers
     - 8 min 50 s
   * - global route, after repair
     - -144.6 / -574.8 (u_regport.c_rdata[16])
     - -37.0 (u_egress3.lane_pb_credit), 2 hold buffers
     - 69 min 38 s

Global routing left no overflow (M2 18.8%, M3 16.1%, M4 19.7%, M5 9.0%, M6 15.4%, M7 1.1%). The stage took
70 minutes, against 7 in r09, which skipped its repair: repair_design on the global-route wires took 25 min
(139 buffers, the legalizer run 13 times between them), setup repair 17 min and hold repair 16 min for 2
buffers, stopped by RSZ-0064.

The worst setup path is the lanes' descriptor read data into the register port in the west column, about
500 um from lane 3, on r08's lane views, whose ``dr_rdata`` already missed its budget by 24.9 ps. The hold
miss is ``pb_credit[3]`` into lane 3's egress register, which hold repair could not delay without breaking
setup.

Not run: detailed routing, the ECO, sign-off. The power check needs extracted signal wires, so sign-off's
power and ir checks stopped on the global-route database (``extraction found no routed net``). A short detailed
route of the database, at three threads beside the lane's routing, took 1 h 39 min for its first pass (8,941
markers) and was stopped for time, so the drop of the new grid is still unmeasured.

Hold buffers at global route (own check): 12.05% of the logic cells' area, against 8%. Of the 4,603 HB4xp67
cells, about 2,500 lead to D pins (mostly the input staging registers, whose inputs have a minimum delay of 0
in the specification's limits) and 1,200 to SI pins.
