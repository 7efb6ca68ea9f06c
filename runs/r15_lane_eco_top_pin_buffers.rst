R15: the lane's ECO routed along its guides, and the top on resistance-aware global routing
==========================================================================================

The lane of r14 (routed, 0 markers) was finished with its routed-database ECO as ``r14e``, on ad3bee3's ECO:
the SDC read again on the extracted wires, a delay cell in front of each hold endpoint that repair_timing
leaves, and every signal net routed again along the guides already in the database. The top was then taken
from r14's placement through new clock-tree and global-route trials to a routed build (``tct``) on the views
of ``r14e``.

.. image:: images/dpr_lane_routed_r14e.png
   :width: 300

.. image:: images/fernbird_dpr_routed_tct.png
   :width: 600

The lane of r14e and the top of tct, routed and finished with their ECOs.

Lane ECO (r14e)
---------------

In r14's ECO, repair_timing ran 1,640 hold rounds without a change at ``tp_data[28]`` into ``u_tbuf``,
whose input buffer drives 12 registers, and read its hold 8.6 ps worse than sign-off did. The second came from
the SDC that the route stage wrote, which counts the port budgets from ``u_csum.pair_weights[7]`` (285.4 ps at
SS), the register nearest the mean when the tree was built; sign-off picks ``u_xbar.g_mux[4].entry[8]`` (293.9
ps) on the routed design. Read again on the extracted wires, the ECO's first figures now equal sign-off's
r14n run::

  [INFO FLW-0741] routed: WC setup WNS -19.2 ps TNS -72.5 ps, hold WNS -1.5 ps TNS -3.3 ps
  [INFO FLW-0753] hold leftovers: 43 pins within 6 ps of hold got HB1xp67_ASAP7_75t_L
  [INFO FLW-0753] hold leftovers: 28 pins within 6 ps of hold got HB2xp67_ASAP7_75t_L
  [INFO FLW-0753] hold leftovers: 16 pins within 6 ps of hold got HB3xp67_ASAP7_75t_L
  [INFO FLW-0741] repaired, unextracted new wires: WC setup WNS 1.6 ps TNS 0.0 ps, hold WNS 4.0 ps TNS 0.0 ps
  [INFO FLW-0742] ECO: 416 cells new, resized or moved, 765 nets routed again

Routing every net again along its guides took 51 min 56 s at 12 threads (8.9 CPU-hours, 22.5 GB peak) to zero
markers in five passes (17,870, 3,167, 2,421, 37, 0); r13's routing beside the kept wires took 2 h 9 min. The
whole ECO ran 55 min, finishing and GDS 4 min, and the views 2 min a corner.

``signoff run signoff/dpr_lane.toml -j 3 --record`` on the result (``dpr_lane_r14e``, 49 min) passed every
check that it ran but two, and those failed only because their pending rows had nothing left under them::

  FAIL  slack        72 of 73 items passed
        fail pending/*: nothing fails under the pending row dpr_lane:slack: remove the row
  FAIL  electrical   25 of 26 items passed
        fail pending/*: nothing fails under the pending row dpr_lane:electrical: remove the row

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - r14n (no ECO)
     - r14e
   * - setup, SS (func, capture, mbist)
     - -19.2 ps
     - +0.9 ps (``u_xbar.beat_data[74]``)
   * - setup, FF
     - passes
     - +81.0 ps
   * - hold, SS / FF
     - -1.2 ps / passes
     - +4.6 ps (``tp_data[47]`` into ``u_tbuf``) / +2.3 ps
   * - worst slew, SS
     - 0.3406 ns on 9 pins (limit 0.32)
     - 0.2813 ns
   * - power, TT
     - 31.1 mW
     - 31.1 mW
   * - cell area
     - 7,748.3 um2
     - 7,769.4 um2

The rows dpr_lane:slack and dpr_lane:electrical were removed from signoff/pending, and the lane was signed off
again on the same database, on commit 5ec072e's configuration (``signoff run signoff/dpr_lane.toml -j 4
--record``, ``dpr_lane_r14e2``, 40 min)::

  SIGNOFF PASS dpr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... cell_area_um2=7769.4 wire_length_um=3.9866e+05 power_mw=31.129 period_ns=0.833
           setup_slack_ns=0.000899 hold_slack_ns=0.002329 timed_endpoints=80481

This is the lane's first sign-off pass. It is not the clean ``make signoff`` that closure asks for: the
database is r14's clean build finished with an ECO on ad3bee3's scripts, and the flow has changed since at
the top only (and in the ECO's margins and routing, which a clean build of the lane would use). The flow's own final report reads setup -5.1 ps at ``dr_rdata[17]`` and
hold -3.8 ps, since it times with the SDC written before the ECO read its own again.

The project's layout checks on r14e: hold buffers 7.26% (5,465 HB4xp67 from repair_timing and the ECO's 87
delay cells; the check now counts both), SLVT 9.0%, aspect 1.194, and utilization 53.2% against the band of
43.2 to 52.8% (fail, pending row lane_utilization).

A second ECO round (``r14f``) on r14e with setup and hold margins of 10 ps changed 2,532 cells and put in 354
delay cells. It was stopped before its routing, since its routing and the top's would not both fit in memory,
and the hold margin went back to 6 ps (a1dffd3).

Top trials at global route
--------------------------

Each trial starts from r14's placed top and is judged at global route, with global-route parasitics, one
corner a session. The lanes' views are r14n's.

.. list-table::
   :header-rows: 1

   * - trial
     - setup WNS / TNS, SS
     - lanes' clock pins, SS
     - M6 / M7 use
   * - r14's tree, stock global route
     - -283.6 ps / -100.7 ns
     - 405.7 to 463.2 ps
     - 10.4% / 1.0%
   * - r14's tree, ``-critical_nets_percentage 20``
     - -353.6 ps / -104.9 ns
     - 449.6 to 470.6 ps
     - 9.3% / 1.0%
   * - r14's tree, ``-resistance_aware``
     - -132.8 ps / -25.5 ns
     - 377.8 to 379.5 ps
     - 31.3% / 6.3%
   * - a buffer beside each lane's clock pin, ``-resistance_aware``
     - -83.3 ps / -21.5 ns
     - 390.6 to 392.5 ps
     - 28.6% / 5.9%
   * - the same with the three sinkless clock taps taken out (tct)
     - -86.0 ps / -21.0 ns
     - 390.1 to 391.9 ps
     - 28.5% / 5.4%

In r14 the pair buffers drove two lanes' clock pins 73 um either side each, and those stages took 80 to 110 ps.
With a BUFx12f 3 um north of each pin, fed by the pair buffer, the four pins lie within 1.9 ps. Resistance-aware
global routing lifts the long nets between the west column and the lanes to M6 and M7; the timing-driven layer
assignment (critical nets) left them on M2 to M4 and was worse. In tct the top's registers sit at a mean of
683.6 ps at SS and 413.7 ps at FF, and the lanes' registers (pins plus the views' 285.3 and 175.9 ps) 7.6 ps
ahead at SS and 16.1 ps behind at FF.

At the tree stage the top's hold repair put in 4,169 buffers, and repair_timing could not mend
``u_egress3.lane_pb_credit`` (-55.2 ps): the same stall as the lane's ``tp_data``, which the ECO's delay cells
now mend. Most of those buffers serve the top's input staging registers. Their input delay counts from a
register near the mean at the early clock, and the capture register's clock is late by the 5% derate of about
600 ps of insertion plus its own branch: at FF on ``oh_data[237]`` into ``u_ingress1.oh_spare_data[109]``, the
reference register sits at 516.6 ps and the capture register at 620.0 ps, and each such input took two
HB4xp67.

Top build (tct)
---------------

tct is r14's placed top with the tree of 889d621 (a buffer beside each lane's clock pin, sinkless taps taken
out) and resistance-aware global routing, routed in 61 min at 11 threads to zero markers (9,458, 1,161, 770,
... 4, 0), and finished with the ECO of d6265e3 (setup margin 10 ps, every net routed again along its guides)
on the views of r14e. The ECO's routing took 43 min 42 s to zero markers, 47 min in all::

  [INFO FLW-0741] routed: WC setup WNS -201.2 ps TNS -28019.5 ps, hold WNS -35.2 ps TNS -61.6 ps
  [INFO FLW-0741] routed: BC setup WNS 107.9 ps TNS 0.0 ps, hold WNS -13.4 ps TNS -316.9 ps
  [INFO FLW-0422] port registers of clk: 246 delay buffers, 86 balancing buffers taken out, 6 registers moved up a stage, now 716.8 to 770.9 ps against a mean of 742.4 ps
  [INFO FLW-0745] chain buffers: 183 on 45 nets over the slew limit
  [INFO FLW-0753] hold leftovers: 126 pins within 6 ps of hold got HB1xp67_ASAP7_75t_L
  [INFO FLW-0741] repaired, unextracted new wires: WC setup WNS -50.1 ps TNS -11691.8 ps, hold WNS -7.7 ps TNS -21.4 ps
  [INFO FLW-0742] ECO: 2867 cells new, resized or moved, 4862 nets routed again

The ECO made setup worse once routed: the flow's final report reads -275.7 ps at SS (TNS -49.7 ns), against
-201.2 ps before it. The changed nets kept the guides of the ECO's incremental global route, which does not
weigh resistance, and the detailed router ran them on M2 and M3. The worst path, from the core reset stage to
``u_regport.errors[3][8]``, crosses 167 um from ``wire17425`` (a BUFx2 with 47.4 fF of load) to ``place9901``
on M2 and M3 with detours of up to 60 um, and that stage takes 353 ps. The ECO's routing now routes such a
level globally afresh with resistance weighed (ECO_RESISTANCE_AWARE); a second round on tct with it (tct2) is
below.

``signoff run signoff/fernbird_dpr.toml -j 5 --record`` on tct with lane r14e's results and views
(``fernbird_dpr_tct``, 75 min, drc the last and longest)::

  OPEN  slack        65 of 84 items passed
        fail setup/func/SS: -0.27572 ns, u_reset.core_stage[1]$_DFF_PN0_/QN to u_regport.errors[3][8]$_SDFFCE_PN0P_/D; 934 of 10962 endpoints miss
        fail hold/func/FF: -0.026629 ns, pb_credit[0] to u_egress0.lane_pb_credit$_SDFF_PP0_/D; 22 of 10953 endpoints miss
        fail output_setup/shift/SS: -0.18334 ns, u_lane3/scan_out[4] to scan_out[4]; 7 of 630 endpoints miss
        fail hold/shift/SS: -0.044901 ns, u_regport.m_req$_SDFFE_PN0P_/QN to u_regport.u_req_sync.meta$_DFF_P_/D
  OPEN  electrical   13 of 25 items passed
        fail slew/func/SS: 82 pins over; worst _24984_/A 0.9382 ns (at most 0.32)
  FAIL  clocks       44 of 45 items passed
        fail pending/*: nothing fails under the pending row fernbird_dpr:clocks: remove the row
  FAIL  levels       1 of 2 items passed
        fail pending/*: nothing fails under the pending row fernbird_dpr:levels: remove the row
  SIGNOFF FAIL fernbird_dpr (not signed off): 25 passed; failed: clocks, levels; open: slack, electrical

Clocks (port registers within 41.65 ps of the mean, clock slew) and levels (the lane passed its own run on
this GDS) now pass, and their pending rows were removed. drc, lvs, macros, power (170.1 mW), ir, gatesim and
mutants pass.

The project's checks on tct with the lane of r14e:

.. list-table::
   :header-rows: 1

   * - check
     - r14 (lane r14n, no top ECO)
     - tct (lane r14e)
   * - flat setup at SS, func / shift
     - -314.9 / -209.3 ps
     - -275.7 / -180.5 ps
   * - flat hold at FF, func / shift
     - -31.5 / -31.5 ps
     - -20.4 / -35.8 ps
   * - core-clock skew, SS / FF
     - 132.3 / 93.2 ps
     - 107.8 / 95.6 ps (pass at FF)
   * - SDC warnings and unannotated drivers in the flat session
     - 64 and 3
     - 0 and 0
   * - hold buffers, top
     - 11.17%
     - 12.48%
   * - SLVT, top
     - 4.2%
     - 5.7%

At SS the four lanes' registers now sit at means of 684.8 to 690.6 ps, within 8 ps of the top's 682.9; the skew
comes from the top's own registers (601.5 to 705.2 ps, earliest ``u_egress0.error_sent``).

On the final netlists of lane r14e and the top of tct::

  scan shift: 38666 bits checked, 0 mismatches
  PASS: 8 chains of 4832 to 4833 flops shifted 9666 cycles with verilator
  PASS: no control output unknown in 240 core cycles after reset
  MBIST PASS: 16 macros, status 00001 after 3145 core cycles, 3 stuck cells flagged

The memory test took 84 min at 3 threads: 12.8 min of Verilator, 24.0 min of compiling (the bench's inlined
processes at -O0, 5ec072e) and 47.2 min of simulation. The static drop summed over both levels at 1.25 times
the workload is 1.809% against 3% (scripts/ir_drop.py on both sign-off reports; estimates, typical-only SRAM
views).

Second ECO round on the top (tct2)
----------------------------------

tct's finished database went through the ECO again on 49c13d7's scripts, whose routing runs a fresh
resistance-aware global route at the top before every net is routed in detail. The first attempt died in
the OOM killer beside the sign-off runs, and the second aborted in ``get_property`` on a path end in the
delay-cell pass, which now reads its endpoints from the text report. The third ran at 6 threads::

  [INFO FLW-0741] routed: WC setup WNS -275.7 ps TNS -58075.7 ps, hold WNS -26.2 ps TNS -33.4 ps
  [INFO FLW-0741] routed: BC setup WNS 68.0 ps TNS 0.0 ps, hold WNS -25.7 ps TNS -139.8 ps
  [INFO FLW-0754] hold leftovers: 0 delay cells
  [INFO FLW-0741] repaired, unextracted new wires: WC setup WNS -40.6 ps TNS -1325.6 ps, hold WNS -5.2 ps TNS -7.2 ps
  [INFO FLW-0742] ECO: 1391 cells new, resized or moved, 2581 nets routed again

Detailed routing took 1 h 17 min at 6 threads to zero markers (9,608, 1,406, 800, 29, 10, 10, 0), and the
whole ECO 88 min. The flow's final report (extracted, the ECO's SDC) reads:

.. list-table::
   :header-rows: 1

   * - figure
     - tct
     - tct2
   * - setup WNS / TNS, SS
     - -275.7 ps / -49.7 ns
     - -148.2 ps / -8.5 ns
   * - hold WNS, SS / FF
     - -38.1 / -32.9 ps
     - -42.0 / -37.4 ps
   * - M6 / M7 use at the ECO's global route
     - (incremental guides)
     - 23.0% / 3.6%

The worst setup paths now run from ``u_egress1.reset_q`` and ``u_egress2.reset_q`` into the enable of
``u_beat_gate``'s clock gate (-148.2 and -128.3 ps), the class that r10 met at -619.6 ps. The hold misses
that remain have less than 60 ps of setup slack at their pins, so the delay-cell pass left them. tct2 has no
GDS, views or sign-off.
