R17: the first clean ``make signoff`` of one commit
===================================================

``r17`` is ``make signoff NUM_CORES=12`` on a fresh clone of 9c7512f with an empty build folder, started at
11:14 on this machine (15 cores, 47 GB), with nothing else running but the lane's ``--release`` run named
below. It builds both levels from the RTL: the lane to its views, then the lane's sign-off beside the top's
build on those views, then the top's sign-off, the project's own checks and the netlist simulations.

Two changes made it fit a working day, both in 1551b31 and 9c7512f:

- The first detailed routing of each level stops after two passes (``DETAILED_ROUTE_END_ITERATION = 1``, which
  runs passes 0 and 1). Its wires serve only the routed-database ECO's extraction: the ECO then routes every
  net afresh to zero markers. The lane's routing stage took 35 min 5 s (passes of 14.5 and 19.5 min, 3,037
  markers left), against 54 min to zero markers in r14.
- ``make signoff`` runs the top's sign-off, the memory-test simulation and the chain, four-state, shift and
  layout checks side by side once the top's views exist, and passes ``--record`` to both sign-off runs.

The first start stopped at once: under the parallel make, the flow's floorplan SDC, which is written beside
the floorplan database and has no rule of its own, stopped the lane's placement. From 9c7512f the flow's own
make runs at ``-j1``.

Lane
----

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - synthesis
     - 1 min 56 s
     -
   * - floorplan
     - 1 min 0 s
     -
   * - placement
     - 5 min 23 s
     -
   * - clock tree and repair
     - 5 min 27 s
     -
   * - global route
     - 8 min 6 s
     - no overflow
   * - detailed route, two passes
     - 35 min 5 s (12 threads, 23.3 GB peak)
     - 17,636 and 3,037 markers
   * - routed-database ECO
     - 1 h 0 min 37 s (12 threads, 24.1 GB peak)
     - routed and extracted at SS: setup -18.3 ps, hold -4.3 ps; 389 cells new, resized or moved, 806 nets
       routed again; every net routed afresh: 18,021, 3,059, 2,452, 63, 8, 3, 3 and 0 markers
   * - final report, GDS, views
     - 8 min 40 s
     - flow's report at SS: setup -6.7 ps, hold -6.5 ps; at FF hold -3.3 ps

The lane's views were complete at 13:21, 2 h 7 min after the start.

``signoff run signoff/dpr_lane.toml -j 4 --record`` (42 min, beside the top's placement, tree and routing)::

  SIGNOFF PASS dpr_lane

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - r14e (dpr_lane_r14e2)
     - r17
   * - setup, SS, func
     - +0.9 ps
     - +8.1 ps (``u_xbar.load_beat[0]`` to ``u_xbar.g_mux[11].entry[4]``)
   * - hold, SS / TT / FF
     - +4.6 / +8.0 / +2.3 ps
     - +1.8 / +9.0 / +4.2 ps (SS: ``tp_data[19]`` into ``u_tbuf.g_copy[2].g_beat[2].data[19]``)
   * - port registers from the mean, SS
     -
     - 19.1 ps at most (41.65 allowed)
   * - worst slew, SS
     - 0.281 ns
     - 0.278 ns (0.32 allowed)
   * - power, workload, SS
     - 31.13 mW
     - 31.13 mW
   * - static drop, VDD / VSS
     - 0.24% / 0.23%
     - 0.242% / 0.230%
   * - cells, cell area, utilization
     - 49,510, 7,769.4 um2, 53.18%
     - 49,441, 7,765.6 um2, 53.16%

The flow's own final report read the lane 6.7 ps short of setup and 6.5 ps short of hold at SS, where sign-off,
with its own extraction, reads both met; both margins are thin.

.. image:: images/dpr_lane_routed_r17.png
   :width: 400

Top
---

The top's build began at 13:21 on the lane's views, beside the lane's sign-off, and its views were complete at
15:10 (1 h 49 min).

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - synthesis, floorplan
     - 2 min 4 s
     -
   * - placement
     - 10 min 22 s
     -
   * - clock tree and repair
     - 4 min 30 s
     - top registers 686.7 ps, lane registers 685.6 ps at SS after 6 delay buffers; mgmt_clk aligned with 30
       BUFx4f; port registers 700.3 to 770.2 ps against a mean of 732.5 ps
   * - global route
     - 5 min 4 s
     - no overflow; M2 16.5%, M3 15.6%, M4 17.0%, M5 7.0%, M6 23.6%, M7 4.2%
   * - detailed route, two passes
     - 31 min 3 s (12 threads, 20.8 GB peak)
     - 9,474 and 1,141 markers
   * - routed-database ECO
     - 46 min 2 s (12 threads, 21.5 GB peak)
     - routed and extracted at SS: setup -55.3 ps (TNS -17.2 ns), hold -25.7 ps; at FF hold -31.8 ps; 2,222
       cells new, resized or moved, 3,822 nets routed again; 9,830, 1,347, 759, 7, 5, 5 and 0 markers
   * - final report, GDS, views
     - 10 min
     - flow's report: setup -139.3 ps at SS (TNS -23.5 ns), hold -4.9 ps at SS and -11.4 ps at FF

The ECO's own lines::

  [INFO FLW-0736] tap balance: 41 BUFx4f on 13 taps, tap means now 705.9 to 761.4 ps against a register mean of 731.8 ps
  [INFO FLW-0738] lanes against the top, round 0: top registers 731.8 ps, lane registers 684.5 ps
  [INFO FLW-0739] lanes against the top: 0 delay buffers taken out of the lanes' trunk, 0 BUFx4f at the top's root; top registers 731.8 ps, lane registers 684.5 ps
  [INFO FLW-0745] chain buffers: 187 on 51 nets over the slew limit
  [INFO FLW-0755] hold skew: u_egress3.lane_pb_credit$_SDFF_PP0_ one stage up, 18.0 ps earlier at SS, hold -53.9 ps, setup 93.5 ps
  [INFO FLW-0741] repaired, unextracted new wires: WC setup WNS -63.2 ps TNS -7451.7 ps, hold WNS -41.7 ps TNS -157.3 ps
  [INFO FLW-0741] repaired, unextracted new wires: BC setup WNS 157.2 ps TNS 0.0 ps, hold WNS -38.7 ps TNS -163.6 ps

The lanes' registers stayed 47 ps earlier than the top's (684.5 against 731.8 ps), since the ECO no longer
delays the lanes' trunk (52aa7fa) and its pad at the top's root only serves a top that is early. The flow's
final report then put the top's worst setup path from ``u_tmpl.tp_data[379]`` (782.4 ps behind the clock pin,
50 ps after the register mean) into ``u_lane2``, whose registers sit 633 ps behind the top's clock pin
(347.4 ps to the lane's pin and the lane's own 286.0 ps).

.. image:: images/fernbird_dpr_routed_r17.png
   :width: 600

Sign-off and checks
-------------------

The lane's sign-off was also run with ``--release`` on the same build (``signoff run signoff/dpr_lane.toml -j 2
--release``, beside the top's routing)::

  SIGNOFF PASS dpr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/fernbird_dpr.toml -j 6 --record`` on the top (54 min, beside the simulations)::

  SIGNOFF OPEN fernbird_dpr (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - tcu
     - tcu2
     - r17
   * - setup, SS, func
     - -83.4 ps, 623 endpoints
     - -107.5 ps, 117 endpoints
     - -122.0 ps, 417 endpoints, 15.24 ns in all (``hv_valid[0]`` into ``u_ingress0.hv_head_fetched``)
   * - hold, SS / TT / FF, func
     - -8.0 / -5.9 / -18.9 ps
     - -38.9 / -36.4 / -32.0 ps
     - -20.0 / -12.8 / -16.8 ps (SS: ``pb_credit[2]``; FF: ``hv_data[338]`` into ``u_ingress2``, 362
       endpoints)
   * - output setup, shift, SS
     - -282.1 ps
     - -169.5 ps
     - -230.7 ps (``u_lane3/scan_out[3]`` to ``scan_out[3]``)
   * - hold, shift, FF
     - \-
     - \-
     - -28.8 ps (``scan_in[3]`` into ``u_tmpl.tp_data[124]``)
   * - pins over the slew limit, SS
     - 38
     - 35
     - 80, worst 0.668 ns (``u_ingress1.reset_q`` D pin)
   * - port registers from the mean
     - 61.0 ps (SS)
     - 43.8 ps (FF)
     - 53.1 ps (SS, 11 registers), 51.3 ps (FF)
   * - power, workload, SS
     - 169.6 mW
     - 170.1 mW
     - 169.8 mW
   * - static drop, VDD / VSS
     - 1.12% / 1.22%
     - VSS 1.216%
     - 1.124% / 1.216%
   * - cell area, cells
     - 4,046.8 um2
     - 4,070.3 um2
     - 4,025.3 um2, 29,049 cells

The worst input path, ``hv_valid[0]`` into ``u_ingress0.hv_head_fetched``, counts from its budget's reference
register (``u_ingress1.lane_oh_data[76]``, 744.8 ps behind the clock pin at SS) plus the 300 ps input delay,
and carries two HB4xp67 (145 and 107 ps at SS) that hold repair put in for FF: the inputs' hold, described in
runs/r16_top_tcu.rst (section Hold cells), costs the setup that SS had.

The project's own checks and the simulations, from the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - r17
   * - chain check, final databases
     - pass: 8 lane chains of 1,076; chip chains of 4,834 (two) and 4,833 (six), every scan flop on one chain
   * - scan shift through every chip chain
     - pass: 38,678 bits, 0 mismatches
   * - four-state check after reset
     - pass: 240 samples, no control output unknown
   * - memory test through the TAP
     - pass: 16 macros, status 00001 after 3,145 core cycles; the stuck cells planted in lane 2's descriptors,
       lane 3's partial header bank and a template bank set flags 00800, 10000 and 00008 (1 h 21 min at 3
       threads)
   * - flat timing, SS
     - fail: setup -147.7 ps (func, capture, mbist; into ``u_lane3/dr_wdata_q[4]``), -261.8 ps in shift
       (``scan_out[3]``); hold -46.1 ps
   * - flat timing, FF
     - fail: hold -20.9 ps (func, capture, mbist; ``u_ingress2.hv_spare_data[82]``), -32.8 ps in shift
   * - core-clock skew across the hierarchy
     - fail: 127.3 ps at SS (top registers 621.2 to 748.5 ps, lanes 633.1 to 692.6 ps), 105.6 ps at FF
   * - hold buffers, lane / top
     - 7.21% pass / 13.29% fail
   * - SLVT, lane / top
     - 9.1% / 5.4%, pass
   * - lane aspect, utilization
     - 1.194 pass; 53.2% fail (band 43.2 to 52.8%)
   * - channels at the top
     - 10.8 um, pass
   * - summed static drop at 1.25 times the workload
     - 1.708% VDD, 1.808% VSS, pass

``make signoff`` ended at 16:35, 5 h 20 min 16 s after it began (peak 24.1 GB, in the lane's ECO), and
failed, as it should while checks fail.
