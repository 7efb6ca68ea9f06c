R11: the lane from a clean build on the new flow, routed to zero markers
========================================================================

The lane was built from synthesis to GDS and views with the flow of 4cfe1ac (its port-register pass as in
that commit), at 8 threads to global route and 12 in detailed routing. What changed against r08:

- the HB delay cells serve hold repair only (``flow/common/repair.tcl``);
- the scan ports get buffers after stitching (8 scan_in and 8 scan_out ports);
- the scan_en tree has leaves of 32 loads at most, LVT (8,773 loads on 417 leaves and 31 trunk buffers,
  against leaves of up to 76 loads in r08);
- port registers are brought toward the registers' mean before timing repair at the clock-tree stage and at
  global route (``flow/common/port_clocks.tcl``);
- the inputs' hold budgets are split with the top where the top's least arrival at FF on r10 allows it (the
  lane's constraints give the figures);
- M2 and M3 are held back further in global route (0.60 and 0.50, against 0.45 and 0.35), M5 and M6 opened
  (0.10), and detailed placement pads each cell by one site.

.. image:: images/dpr_lane_routed_r11.png
   :width: 400

The routed lane of r11: descriptor memory and partial header bank 0 on the west edge, bank 1 on the east.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - synthesis
     - 4 min
     - 
   * - floorplan
     - 2 min
     - 
   * - placement
     - 12 min 35 s
     - 48% utilization, 7,536 um2 placed
   * - clock tree and repair
     - 13 min 6 s
     - setup -4.4 ps, hold +6.0 ps, 654 hold buffers (5,028 endpoints)
   * - global route and repair
     - 10 min 46 s
     - setup +0.01 ps, hold +1.6 ps, no overflow
   * - detailed route, 12 threads
     - 2 h 10 min
     - 0 markers, 22.4 CPU-hours, 24.5 GB peak
   * - fill, final report, GDS
     - 9 min
     - setup -20.9 ps at WC, hold -6.0 ps at WC and -0.4 ps at BC

Port registers
--------------

::

  port registers of clk, round 0: 2673 at 337.5 to 442.4 ps, register mean 348.2 ps (window 20.0)
  port registers of clk: 7 delay buffers, 5 balancing buffers taken out, 21 registers moved up a stage,
    now 314.4 to 390.1 ps against a mean of 348.2 ps
  (global route) port registers of clk: 2 delay buffers, ... now 351.5 to 430.4 ps against a mean of 365.2 ps

The late end stayed late at global route, where the pass only adds delay: the global router keeps the routes
of nets that a bypass or a move would change, and estimate_parasitics crashed on a removed net (signal 11 in
``MakeWireParasitics::layerRC``) before the pass was limited to delay buffers there.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - pass
     - r08: markers, wall time
     - r11: markers, wall time
   * - pin access
     - 4 min 19 s
     - 12 s
   * - 0
     - 21,085, 34 min 55 s
     - 18,002, 28 min 47 s
   * - 1
     - 4,539, 53 min 55 s
     - 2,960, 42 min 43 s
   * - 2
     - 4,298, 46 min 28 s
     - 2,700, 32 min 26 s
   * - 3
     - 162, 20 min 17 s
     - 56, 19 min 47 s
   * - 4 to 6
     - 7, 1, 0
     - 8, 8, 0
   * - total
     - 2 h 39 min, 27.2 CPU-hours
     - 2 h 10 min, 22.4 CPU-hours

The first pass still meets M2 end-of-line keep-out markers most (6,537 of 18,002, against 7,830 of 21,085),
then M2 and M3 rechecks and M3 spacing; M2 and M3 carried 48.4% and 51.1% of their derated tracks at global
route, M5 and M6 26.6% and 13.3%. The padding took pin access from minutes to seconds, and the layer settings
moved about 8% of the wire from M2 and M3 (73.8 and 146.9 mm after the first pass in r08, 61.3 and 130.1 in r11) to M5 and M6 (M5 81.2 mm and M6 33.5 mm after the first pass,
against 60.4 and 20.9). The passes themselves stayed long, so M2's pin access in the dense rows is still the
cause, and the next attempts are more M2 relief in global route and two sites of padding.

Hold buffers at global route: 7.32% of the logic cells' area (5,579 HB4xp67, 569.4 um2), under the 8% limit.

Sign-off
--------

``signoff run signoff/dpr_lane.toml --record`` on the routed lane (``so_lane_r11``, 26 min):

::

  FAIL  electrical   25 of 26 items passed
          fail pending/*: nothing fails under the pending row dpr_lane:electrical: remove the row
  OPEN  slack        54 of 72 items passed
          fail setup/func/SS: -0.020871 ns, u_xbar.g_mux[15].entry[3]$_DFF_P_/QN to u_xbar.beat_data[123]$_DFF_P_/D; 16 of 17739 endpoints miss
          fail output_setup/func/SS: -0.006542 ns, u_walker.dr_half$_DFFE_PP_/QN to dr_rdata[18]
          fail hold/func/SS: -0.010879 ns, oh_data[102] to u_phb.g_entry[1].data[102]$_DFF_P_/D; 60 of 17739 endpoints miss
          fail hold/shift/FF: -0.011465 ns, scan_en to u_fcf.in_data[81]$_DFF_P_/SE; 42 of 26512 endpoints miss
  OPEN  clocks       7 of 20 items passed
          fail port_skew/func/SS/clk: 0.056224 ns (at most 0.04165), reset_q$_DFF_P_/CLK at 0.3696, mean 0.3133; 60 of 2673 port registers over
          fail slew/func/TT: 178.63 ps (at most 60), u_fcf.in_data[93]$_DFF_P_/CLK; 3 of 8616 pins over
  SIGNOFF FAIL dpr_lane (not signed off): 25 passed; failed: electrical; open: slack, clocks

The verdict fails only on the electrical row, which passes now and is removed from signoff/pending. The other
25 checks pass, among them drc, lvs, routing, equiv, rtl, gatesim, mutants, power (31.1 mW) and ir (0.28%
on VDD, 0.27% on VSS, against 0.4%; estimates, from the typical-only SRAM views), and the outline goal.

.. list-table::
   :header-rows: 1

   * - figure
     - r08 (sign-off)
     - r11 (sign-off)
   * - setup, SS
     - -24.9 ps
     - -20.9 ps (16 endpoints)
   * - hold, SS / FF
     - -53.7 / -37.9 ps (1,543 endpoints)
     - -10.9 / -3.9 ps (60 / 24 endpoints); -11.5 ps at FF in shift
   * - port registers from the mean, SS / FF
     - 102 / 45 ps (112 registers)
     - 56.2 / 50.3 ps (60 registers)
   * - slew, SS
     - 543 pins over (scan_en, 0.359 ns)
     - none over
   * - ports without a buffer
     - 14
     - none
   * - clock slew, TT
     - pass
     - 178.6 ps on 3 pins
   * - hold buffers / SLVT
     - 7.40% / 8.2%
     - 7.32% / 8.6%
   * - utilization (own check, 43.2 to 52.8%)
     - 53.2%
     - 53.2% (fail)

The three clock pins over the slew limit are new, and their cause has not been read yet; the registers that
the port pass moved up a stage are the first suspect. The lane's views were written from this run.
