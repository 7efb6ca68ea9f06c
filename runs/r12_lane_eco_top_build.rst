R12: the lane's routed-database ECO, and the top built clean on r11's lane views
================================================================================

Two runs side by side on the flow of 0abec7b, at 8 threads for the lane's routing and 10 for the top's:

- **Lane.** The routed-database ECO (``flow/common/eco.tcl``, now set for both levels in ``asap7.mk``) on
  the routed lane of r11: repair on the extracted wires, a leaf buffer for slow register clock pins, the port
  pass on the extracted wires, hold repair with ``scan_en`` free, then routing in a session of its own.
- **Top.** A clean build from synthesis on the routed lane's views of r11 (``build/dpr_lane/views`` as r11
  wrote them), to GDS and views. Its clock-tree stage ran while the port-pass changes of 0abec7b were being
  written; it moved no register up a stage, which is all those changes touch there. The global-route
  stage's repair was stopped and the stage run without it, and the fill stage ran without the ECO (both
  below), so the top's routing is its first one.

Lane: the ECO
-------------

::

  routed: WC setup WNS -20.9 ps TNS -130.1 ps, hold WNS -6.0 ps TNS -48.3 ps
  routed: BC setup WNS 69.2 ps TNS 0.0 ps, hold WNS -0.4 ps TNS -0.6 ps
  clock slew: 1 leaf buffers for register clock pins over 60 ps
  port registers of clk, round 0: 2673 at 294.5 to 393.2 ps, register mean 339.0 ps (window 20.0)
  port registers of clk: 3 delay buffers, 5 balancing buffers taken out, 0 registers moved up a stage,
    now 263.8 to 386.7 ps against a mean of 338.6 ps
  setup: 20 endpoints, 23 cells resized, WNS +0.444 ps
  hold: 330 endpoints, 245 hold buffers, WNS +5.128 ps
  scan_en free: BC hold WNS -7.5 ps TNS -70.0 ps (26 endpoints, SE pins), 1 hold buffer
  repaired, unextracted new wires: WC setup WNS 0.4 ps, hold WNS 5.1 ps; BC hold WNS 6.0 ps
  ECO: 518 cells new, resized or moved, 1036 nets routed again

The nets that the port pass changed have no extracted parasitics until they are routed again, so its own
figure after the change (263.8 ps) is read on wire-load estimates.

Routing beside the kept wires failed as in r10: 739,962 markers at 30% of the first pass, in the ECO's own
session and again in a fresh session that read the ECO's database (``eco_route.tcl``); both were stopped.
A probe that read the routed lane of r11, unrouted 200 nets with no other change and routed them had read
815 at 30% (the lane's first routing: 4,165). The ECO was therefore routed with every net afresh
(``ECO_ROUTE_ALL = 1``, now the levels' setting):

.. list-table::
   :header-rows: 1

   * - pass
     - markers
     - wall time (8 threads, beside the top's routing)
   * - 0
     - 17,914
     - 32 min 21 s
   * - 1
     - 2,978
     - 48 min 0 s
   * - 2
     - 2,506
     - 33 min 41 s
   * - 3
     - 59
     - 24 min 45 s
   * - 4 to 6
     - 1, 1, 0
     - 10 min 29 s
   * - total
     - 0
     - 2 h 29 min, 17.4 CPU-hours, 23.4 GB peak

The flow's final report on the result (``6_final_timing.rpt``):

::

  setup WNS -38.0 ps, TNS -334.1 ps at WC       (u_xbar.g_mux[12].entry[3] into u_xbar.beat_data[102])
  hold WNS -5.8 ps, TNS -28.5 ps at WC
  hold WNS -21.6 ps, TNS -94.9 ps at BC

Setup and hold came out worse than before the ECO (r11: -20.9 ps setup, -6.0 and -0.4 ps hold): the repair
was made on r11's extracted wires, and a fresh routing of every net gives every path new wires, whose delays
moved by up to 40 ps. An ECO that routes everything again cannot converge on the last picoseconds; the ECO
needs routing beside the kept wires, whose marker count is the open problem.

Top: the stages
---------------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - synthesis and cell count
     - 70 s
     - 
   * - floorplan
     - 2 min 6 s
     - on the routed lane's LEF of r11
   * - placement
     - 11 min 6 s
     - 
   * - clock tree and repair
     - 7 min 43 s
     - setup -68.0 ps (158 endpoints, u_regport.c_rdata[29]), hold -55.4 ps (u_egress3.lane_pb_credit),
       266 + 3 hold buffers (4,554 endpoints)
   * - global route with repair (stopped)
     - 83 min
     - setup repair at -86.5 ps from its iteration 364 to 390, 25 min without gain
   * - global route without repair
     - 6 min
     - no overflow (M2 19.3%, M3 16.2%, M4 19.4%, M5 8.7%, M6 14.9%, M7 1.1%), 591.6 mm
   * - detailed route, 10 threads
     - 1 h 48 min
     - 0 markers (8,680, 1,164, 727, 20, 1, 1, 0), 20.2 GB peak
   * - fill, final report, GDS, views
     - 20 min
     - setup -177.5 ps at WC, hold -37.6 ps at WC and -70.3 ps at BC (TNS -23,391 ps)

Clock tree::

  clock trunk of 35 buffers; strip taps at 406.4 to 425.0 ps, west tap at 403.4 ps after 18 delay buffers
  762 balancing buffers, 11 upsized, register clock latency 10% 604.7, median 620.5, 90% 633.5 ps
  6 delay buffers; at WC top registers 685.0 ps, block registers 670.5 ps
  6 delay buffers; at BC top registers 426.8 ps, block registers 448.8 ps
  mgmt_clk alignment: 29 BUFx4f added, registers now at 725.4 ps, core registers of the register port at 727.0 ps
  port registers of clk: 57 delay buffers, 23 balancing buffers taken out, 0 registers moved up a stage,
    now 715.5 to 757.4 ps against a mean of 735.3 ps
  (global route) port registers of clk: 114 delay buffers, now 775.1 to 824.8 ps against a mean of 795.1 ps

The port registers came within the 41.65 ps window at the tree (r10: up to 123.3 ps), and the hold repair at
the tree needed 269 buffers where r11t's needed 4,291.

The global-route stage's setup repair started at -181.2 ps on 946 endpoints, the worst the template banks'
address and write-data pins in the west column, driven from the input stages beside lane 3
(``u_ingress3.fetch_index`` into ``u_tmpl.u_bank1.u_ram/addr_in``; +47.6 ps on placement estimates at the
tree), and stalled at -86.5 ps. Each of its moves is followed by an incremental global route and, every few
iterations, a legalization of all 28,314 movable cells. It was stopped after 83 minutes in the stage, and the
stage ran again without its repair (``SKIP_INCREMENTAL_REPAIR = 1``).

Two causes read on the tree's database (SS, placement estimates, the flow's clock wire setting):

- ``u_regport.c_rdata`` is clocked 108 ps before the registers' mean (627.3 ps); it is not a port register,
  so the port pass leaves it, and it captures ``dr_rdata`` from lane 3, whose view gives 601.5 ps from the
  lane's clock pin to the pin. Its path then misses by 66.5 ps. A trial of the tree stage in which the leaf
  balancing put a whole chain ahead of each early leaf of ``clk`` at once (variant ``cts12``, not kept) moved
  the tenth percentile from 604.7 to 617.5 ps and gave setup -60.5 ps, but left ``c_rdata`` early and took
  1,529 hold buffers against 266.
- Hold at inputs with a minimum delay of 0: the input delay counts from the clock arrival at the reference
  register (``u_ingress1.lane_hv_data[72]``), which the early derate puts at 636.1 ps, while the capturing
  register's late arrival is 744.1 ps; without the 5% derates the same path has +15.8 ps, with them -56.4 ps.
  No reconvergence credit is given between the reference register and the capturing one, so each such input
  needs about 70 ps of hold delay. ``pb_credit`` into ``u_egress*.lane_pb_credit`` is the worst (-56.4 ps).

Afterwards, a probe traced the ECO's marker flood: the routed lane of r11 with 200 nets unrouted read 815
markers at 30% of the first pass, and 754,487 when the same session had first extracted the wires
(``extract_parasitics``), as the ECO does. The ECO now extracts in a session of its own
(``flow/common/eco_extract.tcl``, b971c9c). The same ECO run again on r11's routed lane with that change
and with the kept wires (variant ``eco13``, ``ECO_ROUTE_ALL = 0``, 10 threads) made the same edits (518 cells,
1,036 nets) and read 1,392 markers at 30% of its first pass, against 739,962 before, and 3,855 at the end of
the pass (34 min 22 s), against 17,914 for the routing of every net afresh. It was stopped there for time, so
its result and its slack are not known; ``ECO_ROUTE_ALL`` stays 1 until such a run has ended clean.

Sign-off
--------

Lane, on the ECO's result (``signoff run signoff/dpr_lane.toml --only slack,clocks,electrical,routing``,
39 min, not recorded; the lane's database was then put back to r11's, on whose views the top is built):

::

  PASS  electrical   25 of 25 items passed
  OPEN  slack        57 of 72 items passed
          fail setup/func/SS: -0.038032 ns, u_xbar.g_mux[12].entry[3]$_DFF_P_/QN to u_xbar.beat_data[102]$_DFF_P_/D; 20 of 17739 endpoints miss
          fail hold/func/SS: -0.012746 ns, oh_data[75] to u_phb.g_entry[0].data[75]$_DFF_P_/D; 35 of 17739 endpoints miss
          fail hold/func/FF: -0.026057 ns, hv_data[95] to u_fcf.in_data[95]$_DFF_P_/D; 37 of 17739 endpoints miss
  PASS  routing      6 of 6 items passed
  OPEN  clocks       7 of 20 items passed
          fail port_skew/func/SS/clk: 0.075354 ns (at most 0.04165), u_fcf.in_data[94]$_DFF_P_/CLK at 0.3961, mean 0.3208; 52 of 2673 port registers over
          fail slew/func/TT: 180.41 ps (at most 60), u_tbuf.fill_copy[1]$_SDFFE_PP0P_/CLK; 3 of 8616 pins over

The hold of ``scan_en`` into the SE pins in shift (-11.5 ps in r11) is gone. The registers that got the
clock-slew leaf buffer, ``u_fcf.in_data[93]`` to ``[95]``, are now the latest port registers and the worst
hold endpoints at FF: the buffer's net had no parasitics when the ECO repaired hold and placed it.

.. image:: images/dpr_lane_routed_r12.png
   :width: 400

The lane after the ECO of r12.

Top, on its routed database (``signoff run signoff/fernbird_dpr.toml --only`` every check but drc, bench,
coverage, mutants, gatesim and rtl, with the lane of r11 as the macro; 42 min, not recorded):

::

  PASS  lock, design, structure, equiv, placement, crossings, parasitics, corners, grid, power, lvs, routing,
        exceptions, constrained, sdc
  FAIL  macros       11 of 12 items passed
          fail pending/*: nothing fails under the pending row fernbird_dpr:macros: remove the row
  FAIL  ir           2 of 3 items passed
          fail pending/*: nothing fails under the pending row fernbird_dpr:ir: remove the row
  OPEN  electrical   7 of 25 items passed
          fail slew/func/SS: 164 pins over; worst _15393_/D 1.355 ns (at most 0.32)
          fail capacitance/shift/SS: 1 pins over; worst _15332_/Y 77.12 fF (at most 46.08)
  OPEN  slack        68 of 84 items passed
          fail setup/func/SS: -0.17747 ns, u_lane3/dr_rdata[24] to u_regport.c_rdata[24]$_DFFE_PP_/D; 484 of 10962 endpoints miss
          fail hold/func/SS: -0.041379 ns, pb_credit[0] to u_egress0.lane_pb_credit$_SDFF_PP0_/D; 10 of 10953 endpoints miss
          fail hold/func/FF: -0.070291 ns, u_tmpl.tp_beat[4]$_DFF_P_/QN to u_tmpl.tp_data[8]$_DFF_P_/SI; 1109 of 10953 endpoints miss
          fail output_setup/shift/SS: -0.18634 ns, u_lane3/scan_out[3] to scan_out[3]; 8 of 630 endpoints miss
  OPEN  clocks       41 of 44 items passed
          fail port_skew/func/SS/clk: 0.042932 ns (at most 0.04165), u_egress3.pb_data[41]$_DFF_P_/CLK at 0.6355, mean 0.6785; 47 of 3001 port registers over
  OPEN  levels       0 of 1 items passed
          fail dpr_lane: no run of its own has judged this GDS
  ERROR goals        (the bench figures, left out with the bench)

The macros and ir checks fail only on their pending rows, which are removed: the database floorplanned on the
routed lane's LEF holds that LEF's obstructions alone, and the drop with the bump map is 4.04 mV (0.64%) on
VDD and 4.37 mV (0.69%) on VSS against 2%, where r10's grid read 2.61% and 3.04% (estimates, from the
typical-only SRAM views). The summed drop (``scripts/ir_drop.py`` on r11's lane run and this one) is 1.157%
on VDD and 1.204% on VSS at 1.25 times the workload, against 3%. Clock-pin slew passes (r10: 26 pins at
98.6 ps), and the port registers lie within 42.9 ps of the mean (r10: 123.3 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - r10 (after its ECO)
     - r12 (routed once)
   * - setup, SS func
     - -619.6 ps
     - -177.5 ps (484 endpoints)
   * - hold, SS / FF func
     - -34.2 / -76.8 ps
     - -41.4 / -70.3 ps (10 / 1,109 endpoints)
   * - output setup in shift
     - -512.6 ps
     - -186.3 ps (scan_out[3])
   * - slew, SS
     - 133 pins over
     - 164 pins over (no repair at global route, no ECO)
   * - port registers from the mean, SS
     - 123.3 ps
     - 42.9 ps (47 registers)
   * - clock-pin slew, TT
     - 26 pins at 98.6 ps
     - pass
   * - drop, VDD / VSS
     - 2.61% / 3.04%
     - 0.64% / 0.69%
   * - hold buffers / SLVT (own checks)
     - 13.83% / 5.8%
     - 11.65% / 3.3%
   * - macros
     - fail (two LEFs' obstructions)
     - pass

.. image:: images/fernbird_dpr_routed_r12.png
   :width: 720

The top of r12, routed.

Not run on r12: drc at the top, the top's bench checks, the scan shift, the memory test and the four-state
check on the final netlists, flat timing and skew across the hierarchy.
