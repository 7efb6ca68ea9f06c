R14: the lane from a clean build with the SRAMs' own clock buffers, the held-wire ECO routing, and top clock trials
==================================================================================================================

The lane was built from an empty build folder at 12 threads on the flow of 88110c8, up to detailed routing,
and again from the clock tree on 10d6358, after the first tree had been read. Its routed-database ECO was
routed twice with the kept wires held as fixed shapes, and both attempts were stopped. The lane without the
ECO (variant ``r14n``) was finished, given its views and signed off with ``--record``. Beside it, the top
was tried from the tree stage on the lane's tree-stage views (a trial folder apart from the clean build).

.. image:: images/dpr_lane_routed_r14.png
   :width: 400

The routed lane of r14: descriptor memory and partial header bank 0 on the west edge, bank 1 on the east.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (12 threads)
     - result
   * - synthesis
     - 1 min 48 s
     -
   * - floorplan
     - 1 min 7 s
     -
   * - placement
     - 6 min 42 s
     - worst placed setup -12.6 ps at SS (probe with the placed-timing derates)
   * - clock tree and repair
     - 5 min 31 s
     - setup +0.09 ps, hold -3.4 ps (SS), 86 hold buffers
   * - global route and repair
     - 4 min 33 s
     - no overflow; setup +0.005 ps, hold -15.9 ps on ``tp_data`` into ``u_tbuf`` (7 hold buffers)
   * - detailed route
     - 54 min 6 s
     - 0 markers, 9.1 CPU-hours, 23.8 GB peak
   * - fill, final report, GDS (without the ECO)
     - 4 min 36 s
     - setup -19.2 ps (SS), hold -9.8 ps (SS) and -2.4 ps (FF)

The whole lane from synthesis to its routed database took 1 h 14 min of stages. The detailed routing passes
met 17,636, 3,037, 2,509, 86, 2, 2 and 0 markers. r11 took 2 h 10 min for the same passes at 12 threads with
18,002 markers in the first; its machine was shared, and the passes here took about half as long each.

The SRAMs' clock pins
---------------------

The first tree of r14 left the port registers at 337.5 to 420.4 ps against a mean of 348.2 ps. A probe on
``4_cts.odb`` traced the latest ones (``reset_q`` at 424.6 ps, ``u_fcf.in_data[115]`` to ``[127]`` near 400)
to two leaves on ``clknet_3_7_0_clk_regs``, a trunk net whose BUFx12f lies 54 um from partial header bank 1.
The tree stage had hung the bank's 25 fF clock pin straight on that net after the leaf balancing::

  [INFO FLW-0402] u_phb.g_bank\[1\].u_ram.u_ram clock on clknet_3_7_0_clk_regs, 54.0 um away, 13.1 ps from the aim
  clkbuf_3_7_0_clk_regs/A     arr 252.7  net clknet_1_1_0_clk_regs
  clkbuf_leaf_41_clk_regs/A   arr 356.9  net clknet_3_7_0_clk_regs  loads 12
  reset_q$_DFF_P_/CLK         arr 424.6  net clknet_leaf_41_clk_regs

The same net fed the three clock pins that broke the slew limit at TT in r13. Each SRAM clock pin now gets a
BUFx8 of its own at the tap (``clock_post.tcl``), whose delay is measured at each tap tried; the tap nearest
the aim is kept::

  [INFO FLW-0402] u_phb.g_bank\[0\].u_ram.u_ram clock behind its own buffer on delaynet_8_clk, 39.3 um away, at 301.4 ps against an aim of 305.7
  [INFO FLW-0402] u_phb.g_bank\[1\].u_ram.u_ram clock behind its own buffer on clknet_leaf_35_clk, 53.5 um away, at 269.8 ps against an aim of 305.7
  [INFO FLW-0402] u_walker.u_memory.u_ram clock behind its own buffer on clknet_2_2_0_clk, 58.9 um away, at 319.2 ps against an aim of 305.7
  [INFO FLW-0421] port registers of clk, round 0: 2673 at 337.4 to 357.7 ps, register mean 347.6 ps (window 20.0)

.. list-table::
   :header-rows: 1

   * - figure, tree stage (placement estimate, SS)
     - first tree (88110c8)
     - SRAM buffers (10d6358)
   * - port registers against the mean
     - 337.5 to 420.4 ps (mean 348.2)
     - 337.4 to 357.7 ps (mean 347.6)
   * - setup after repair
     - -4.4 ps
     - +0.09 ps
   * - hold after repair
     - -28.7 ps (bank 1's ``wd_in[41]``)
     - -3.4 ps
   * - first detailed-routing pass
     - 17,768 markers, 13 min 42 s
     - 17,636 markers
   * - port registers at global route
     - 358.0 to 418.3 ps (mean 377.5)
     - 356.0 to 401.5 ps (mean 376.6)

Bank 1 is still 36 ps ahead of its aim, since no tap within reach came nearer, and on the routed wires its
clock pin reads 229.1 ps against the registers' 345 ps.

The ECO with the kept wires held
--------------------------------

The ECO's repair on the extracted wires of the routed lane::

  [INFO FLW-0741] routed: WC setup WNS -19.2 ps TNS -91.5 ps, hold WNS -9.8 ps TNS -260.4 ps
  [INFO FLW-0741] routed: BC setup WNS 90.9 ps TNS 0.0 ps, hold WNS -2.4 ps TNS -2.4 ps
  [INFO FLW-0422] port registers of clk: 7 delay buffers, ... now 324.3 to 365.5 ps against a mean of 345.8 ps
  [INFO FLW-0741] repaired, unextracted new wires: WC setup WNS 1.6 ps TNS 0.0 ps, hold WNS -9.8 ps TNS -260.4 ps
  [INFO FLW-0742] ECO: 341 cells new, resized or moved, 682 nets routed again

Hold at SS stayed at -9.8 ps, on inputs whose setup leaves no room for delay. The routing held every routed
net without a non-default rule as fixed special shapes (``eco_hold_def.py``, 88110c8 and 1e683ea). On a
small routed block of the flow's own examples this had rerouted 19 unrouted nets with every other net's
wires copied back exactly and the same markers as the unchanged block on a recheck. On the lane it did not
converge:

.. list-table::
   :header-rows: 1

   * - attempt
     - nets held / left regular
     - pass 0
     - pass 1
   * - 1
     - 48,380 / 1,392 (clock nets and the changed nets)
     - 3,252 markers, 10 min 37 s
     - 2,344 markers, 14 min 29 s; M1 spacing 1,277, M2 spacing 829
   * - 2
     - 34,125 / 15,647 (and the nets of 2,030 cells beside the changed ones)
     - 6,055 markers
     - 4,659 markers, 16 min 18 s; M1 spacing 1,277, M2 spacing 880

The M1 and M2 spacing markers stayed the same when 14,255 more nets were let free, so they lie on nets that
were regular in both attempts, most likely the clock nets with their non-default rule, and their cause has
not been read from a marker report (the router writes it only at its end). Both attempts were stopped and
the levels route the ECO beside the kept regular wires again (8c4a3e1), which reached zero markers in r13.

Sign-off of the lane without the ECO
------------------------------------

``signoff run signoff/dpr_lane.toml -j 3 --record -D results=.../r14n`` (``build/signoff/dpr_lane_r14n``),
56 min at ``-j 3``, beside the top's routing::

  FAIL  electrical   21 of 25 items passed
          fail slew/func/SS: 9 pins over; worst _48877_/B2 0.3406 ns (at most 0.32), _49666_/B2 0.3406 ns (at most 0.32)
  OPEN  slack        62 of 72 items passed
          fail setup/func/SS: -0.019151 ns (at least 0), u_xbar.g_mux[12].entry[1]$_DFF_P_/QN to u_xbar.beat_data[101]$_DFF_P_/D; 13 of 17739 endpoints miss
          fail output_setup/func/SS: -0.00147 ns (at least 0), u_walker.dr_half$_DFFE_PP_/QN to dr_rdata[17]; 1 of 188 endpoints miss
          fail hold/func/SS: -0.001236 ns (at least 0), tp_data[28] to u_tbuf.g_copy[0].g_beat[2].data[28]$_DFF_P_/D; 3 of 17739 endpoints miss
  FAIL  clocks       20 of 21 items passed
          fail pending/*: nothing fails under the pending row dpr_lane:clocks: remove the row
  SIGNOFF FAIL dpr_lane (not signed off): 25 passed; failed: clocks, electrical; open: slack

The clocks check passes on the lane for the first time: port registers and clock-pin slew are within their
limits at every corner, so its pending row is removed. The clocks failure is only the stale row. Hold at FF
passes. Setup misses by 19.2 ps in the crossbar, and 9 pins break the slew limit, both of which the ECO's
repair on the extracted wires mends (r13: setup -3.2 ps, electrical passed). drc, lvs, equiv, gatesim,
mutants, power (31.1 mW) and ir pass.

.. list-table::
   :header-rows: 1

   * - figure
     - r13 (r11 with its ECO)
     - r14 without its ECO
   * - setup, SS
     - -3.2 ps (1 endpoint)
     - -19.2 ps (13 endpoints)
   * - hold, SS / FF
     - -7.3 / -22.6 ps (134 endpoints at FF)
     - -1.2 ps (3 endpoints) / pass
   * - port registers from the mean
     - 71.3 ps at SS (52 registers over 41.65)
     - pass
   * - clock-pin slew at TT
     - 162.5 ps on 3 pins
     - pass
   * - slew, SS
     - pass
     - 9 pins over (0.3406 ns)
   * - hold buffers / SLVT (own checks)
     - 7.62% / 8.6%
     - 7.01% / 9.0%
   * - utilization (own check, 43.2 to 52.8%)
     - 53.3% (fail)
     - 53.1% (fail)

Top trials on the lane's tree-stage views
-----------------------------------------

The lane's ``4_cts`` views (latency 309.3 ps at SS and 199.9 ps at FF, against 285.3 and 175.9 on the routed
lane) fed trials of the top's tree stage and global route at 3 threads, with the top's own synthesis,
floorplan and placement.

- **mgmt_clk chain.** The 37 BUFx4f that delay mgmt_clk to the register port's core registers stood on one
  spot at the port. With clock nets on M5 to M7, the congestion report read ``capacity:24 usage:206`` there,
  global routing spent 645 s in its congestion iterations, and every incremental route of the repair that
  followed went through them again: ``repair_design`` crawled at 13,000 of 30,114 nets for over 8 minutes.
  Laid in a loop of two columns, with buffers taken off the head when the chain comes out long (c74c191),
  the chain came to 33 buffers at 785.1 ps against 781.9 ps, and global routing took 132 s. Global-route
  repair stays out of the top (``SKIP_INCREMENTAL_REPAIR``), since the repair still rerouted through the
  iterations that the lane-crossing nets need.
- **The lanes' trunk.** Routed at 4 um over the lanes' north edges, the trunk's 80 um stages took 108 to 118
  um each, and the lanes' registers came out 50 ps (SS) and 96 ps (FF) behind the top's at global route,
  where the tree stage had put them 25 ps ahead and 30 ps behind. At 5 um inside the core's north edge
  (f69020d) the stages took 79 to 98 um, and the trunk's arrivals at global route matched the tree stage's
  within 1 ps (``clkbuf_feed_6/Y`` 279.2 ps against 279.9).
- **Corners.** The top's registers and the lanes' diverge by about 90 ps between SS and FF: closing the gap
  at FF left the top 100 ps behind the lanes at SS at global route, and closing the mean leaves about 46 ps
  either way. The top's delay lies in chains of small buffers, which slow more at SS than the lanes' wire-
  heavy trunk. The flow keeps the mean.
- **c_rdata.** Lane 3's read data to ``u_regport.c_rdata`` (-286.1 ps on the tree-stage estimate): the lane's
  arc takes 691 ps from its clock pin, within its budget, and the top's part 537 ps against 450, of which 363
  ps are three wire stages of about 500 um and 173 ps the five gates of the read mux.
- **North strip.** 589 nets cross the north strip at the west end of lane 0 (x = 80 um) in the global
  route's guides, against the plan's estimate of about 580 (Fernbird-DPR design review, R9).

Other runs
----------

- ``test=latency`` with ``CONTAINERS`` set to 16 in a copy of the RTL (Verilator): ``BENCH PASS``, 12 cycles
  for every four-descriptor chain.
- The placed lane's path from ``hv_meta`` to the descriptor memory: +266.6 ps at SS (``hv_meta[9]`` to
  ``u_walker.u_memory.u_ram/addr_in[0]``).

Not run
-------

The ECO beside the kept wires was not run on this lane, for time, so r14 has no lane with its ECO. The top's
clean build on the views of ``r14n`` was started at the end of the session and is recorded separately.
