Runs
====

Figures at SS with the placement's wire estimate unless a record says otherwise. Hold, overflow and DRC
columns stay empty until the clock tree and routing are run.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - wall time
   * - r01
     - lane, N = 16, 12, 10
     - a08ef01
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 6,675 / 6,298 / 6,112
     - \-
   * - r02 (N = 16)
     - lane
     - a08ef01
     - detailed placement
     - -71.4
     - -2,921
     - \-
     - \-
     - \-
     - 
     - \-
   * - r02
     - lane
     - 3c228fb
     - detailed placement
     - -2.8
     - -2.8
     - \-
     - \-
     - \-
     - 6,750
     - \-
   * - r03
     - top
     - before a3879af
     - detailed placement
     - -291.0
     - -32,863
     - \-
     - \-
     - \-
     - 
     - \-
   * - r04
     - top
     - a3879af
     - detailed placement
     - -94.3
     - -680
     - \-
     - \-
     - \-
     - 3,092
     - \-
   * - r05
     - lane
     - fcaf74a
     - detailed placement
     - -3.0
     - -4.8
     - \-
     - \-
     - \-
     - 
     - \-
   * - r05
     - top
     - fcaf74a
     - detailed placement
     - -35.8
     - -245
     - \-
     - \-
     - \-
     - 3,221
     - \-
   * - r06
     - lane, chains not stitched
     - aa3ba62 (flow), r05 placement
     - GDS, views
     - -17.8
     - -59.2
     - -32.0 SS, -29.8 FF
     - 0
     - 0
     - 7,367
     - \-
   * - r07
     - lane
     - 304b455
     - global route
     - -53.0
     - -12,117
     - -51.6 FF
     - 0
     - \-
     - 
     - \-
   * - r07
     - top
     - 304b455
     - global route
     - -820 (after the tree)
     - -245,207
     - -543.6 FF
     - 0
     - \-
     - 
     - \-
   * - r08
     - lane
     - 304b455 (flow), b2ccd78 (sign-off)
     - GDS, sign-off
     - -24.9 (sign-off)
     - -327
     - -53.7 SS, -37.9 FF (sign-off)
     - 0
     - 0
     - 7,778
     - detailed route 2 h 39 min (12 threads); GRT 13 min, CTS 8 min
   * - r09
     - top
     - 97d3333 (flow), 4de59d1 (sign-off)
     - GDS, sign-off
     - -437.4 (sign-off)
     - -35,430
     - -68.2 FF func, -489.8 SS shift (sign-off)
     - 0
     - 86 router markers, 20 M5.S.2
     - 3,833 (top level)
     - detailed route 1 h 27 min; GRT 7 min without repair, CTS 11 min
   * - r10
     - top
     - e911479 (ECO), sign-off on e911479
     - ECO, routed again, GDS, sign-off
     - -619.6 (sign-off)
     - -79,890
     - -76.8 FF func, -57.3 SS shift (sign-off)
     - 0
     - 0 router markers, DRC pass
     - 3,978 (top level)
     - ECO 1 h 18 min, its routing 14 threads
   * - r10p
     - top
     - f0a89b8 (r10's layout), limits of the specification copied
     - power and ir checks
     - \-
     - \-
     - \-
     - \-
     - \-
     - power 168.98 mW; drop 2.61% VDD, 3.04% VSS
     - power 8 min, ir 19 min
   * - r11
     - lane, clean build
     - 4cfe1ac
     - GDS, views, sign-off
     - -20.9 (sign-off)
     - -129
     - -10.9 SS, -3.9 FF func, -11.5 FF shift (sign-off)
     - 0
     - 0 router markers, DRC pass
     - 7,776
     - synthesis 4 min, floorplan 2, placement 13, clock tree 13, global route 11, detailed route 2 h 10 min
       (12 threads), finishing 9, views 5, sign-off 26
   * - r11t
     - top trial on r08's lane views
     - 4cfe1ac
     - global route
     - -144.6 (global route)
     - -575
     - -37.0 (global route)
     - 0
     - \-
     - 
     - synthesis 1 min, floorplan 3, placement 17, clock tree 9, global route 1 h 10 min
   * - r12
     - lane, ECO on r11's routed lane
     - 0abec7b
     - ECO, every net routed again, GDS, sign-off of slack, clocks, electrical, routing
     - -38.0 (sign-off)
     - -334
     - -12.7 SS, -26.1 FF func (sign-off)
     - 0
     - 0 router markers
     - 
     - ECO repair 21 min, its routing 2 h 29 min (8 threads, beside the top's), finishing 10, views 5,
       sign-off 39
   * - r12
     - top, clean build on r11's lane views
     - 0abec7b
     - GDS, views, sign-off without drc and the RTL-only checks
     - -177.5 (sign-off)
     - -16,820
     - -41.4 SS, -70.3 FF func (sign-off)
     - 0
     - 0 router markers
     - 3,904 (top level)
     - synthesis 1 min, floorplan 2, placement 11, clock tree 8, global route 6 (without repair; 83 min with
       it, stopped), detailed route 1 h 48 min (10 threads), finishing and views 20, sign-off 42 without drc
   * - r13
     - lane, ECO on r11's routed lane, routed beside the kept wires
     - 9589f81
     - ECO, routing of the changed nets, GDS, views, full sign-off with its record
     - -3.2 (sign-off)
     - -3.2
     - -7.3 SS, -22.6 FF func (sign-off)
     - 0
     - 0 router markers
     - 7,801
     - routing 2 h 9 min (10 threads; a first attempt ended by the kernel for memory after 26 min),
       finishing 6, GDS 1, views 4, sign-off 42 (-j 6)
   * - r13
     - top, ECO on r12's routed top (r11's lane views)
     - 9589f81
     - ECO repair and legalization; routing stopped at 20% of its first pass
     - -57.3 (ECO, new wires unextracted)
     - -3,367
     - -52.0 SS, -41.1 FF (ECO)
     - \-
     - \-
     - \-
     - repair 8 min; routing stopped after 30 min (8 threads) for memory and time
   * - cts13
     - top, clock-tree trials on r12's placement (not kept)
     - 9589f81 with trial changes
     - clock tree; global route (second trial)
     - -333.7 (global route, before repair)
     - -82,534
     - \-
     - 0
     - \-
     - \-
     - clock tree 10 and 9 min, global route about 45 min to the start of timing repair, stopped
   * - r14
     - lane, clean build, SRAM clock buffers
     - 10d6358 (to routing), 8c4a3e1
     - detailed route; the ECO with held wires stopped twice in its routing
     - +0.005 (global route)
     - 0
     - -15.9 SS (global route)
     - 0
     - 0 router markers
     - 
     - synthesis 2 min, floorplan 1, placement 7, clock tree 6, global route 5, detailed route 54 min (12
       threads); the ECO's repair 12 and its held routing stopped at 25 and 31 min
   * - r14n
     - lane r14 finished without its ECO
     - 8c4a3e1
     - GDS, views, full sign-off with its record
     - -19.2 (sign-off)
     - -71.4
     - -1.2 SS, FF passes (sign-off)
     - 0
     - 0 router markers, DRC pass
     - 7,748
     - finishing and GDS 5 min, views 2, sign-off 56 (-j 3)
   * - r14t
     - top trials on the lane's tree-stage views
     - c74c191, f69020d
     - global route
     - -390.8 (global route, without repair)
     - -50,622
     - \-
     - 0
     - \-
     - \-
     - clock tree 6 to 8 min and global route 3 to 5 min (3 threads); global route 11 min and its repair
       stopped before the chain of mgmt_clk was spread
   * - r14
     - top, clean build on the views of r14n
     - 2f068d8
     - detailed route, fill and final report without the ECO
     - -238.7 (flow's final report)
     - -81,604
     - -7.1 SS, -31.5 FF (flow's final report)
     - 0
     - 0 router markers
     - 
     - synthesis and floorplan 2 min, placement 7, clock tree 7, global route 4 (without repair), detailed
       route 51 min (11 threads), fill and final report 7
   * - r14e
     - lane, r14 finished with its ECO
     - ad3bee3
     - GDS, views, sign-off
     - +0.9 (sign-off)
     - 0
     - +4.6 SS, +2.3 FF (sign-off)
     - 0
     - 0 router markers, DRC pass
     - 7,769
     - ECO 55 min (routing every net along its guides 52 min, 12 threads), finishing and GDS 4, views 6,
       sign-off 49 and 40 min; SIGNOFF PASS (dpr_lane_r14e2)
   * - tct
     - top, r14's placement with a buffer at each lane clock pin, resistance-aware global route, one ECO
     - 889d621 (tree, global route), d6265e3 (ECO)
     - GDS, views, sign-off
     - -275.7 (sign-off; -201.2 before the ECO)
     - -49,653 (flow's final report)
     - -24.4 SS, -26.6 FF (sign-off)
     - 0
     - 0 router markers
     - 
     - clock tree 6 min, global route 7 (2 threads), detailed route 61 min (11 threads), ECO 47, finishing
       and GDS 6, views 2, sign-off (-j 5)
   * - tct2
     - top, a second ECO round on tct with a resistance-aware global route
     - 49c13d7
     - ECO routed, flow's final report
     - -148.2 (flow's final report)
     - -8,538
     - -42.0 SS, -37.4 FF (flow's final report)
     - 0
     - 0 router markers
     - 
     - ECO 88 min, detailed route 1 h 17 min (6 threads)
   * - tcv
     - top, tcu's placement, trunk nets at 2W2S (trial)
     - dbd37ea
     - global route
     - -90.7 (global route's estimate)
     - -9,038
     - -59.5 SS (scan-in into ``u_tmpl``)
     - 0
     - \-
     - 
     - clock tree 5 min, global route 5
   * - tcu
     - top from synthesis, reset registers kept, ECO balancing the tree's taps
     - 69c3786 to 3ada6df
     - GDS, views, sign-off
     - -83.4 (sign-off; -67.4 at global route, -60.7 routed)
     - -18,160 (sign-off)
     - -8.0 SS, -18.9 FF (sign-off)
     - 0
     - 0 router markers, DRC pass
     - 4,046.8
     - synthesis and floorplan 2 min, placement 11, clock tree 4.5, global route 5, detailed route 59 min (12
       threads), ECO 55 (12 threads), final report and GDS 6, views 2, sign-off 62 (-j 5, drc the longest)
   * - tcu2
     - top, a second ECO round on tcu with 52aa7fa and 171df4c
     - 171df4c
     - GDS, views, sign-off
     - -107.5 (sign-off and the flow's final report)
     - -1,097 (sign-off)
     - -38.9 SS, -32.0 FF (sign-off)
     - 0
     - 0 router markers, DRC pass
     - 4,070.3
     - ECO 68 min (8 threads), final report 6, GDS 4, views 2, sign-off 40 min (-j 8); the first attempt was
       ended by the kernel for memory beside tcu's sign-off
   * - r17
     - lane, ``make signoff`` from an empty build folder
     - 9c7512f
     - GDS, views, sign-off
     - +8.1 (sign-off; -18.3 routed, -6.7 in the flow's final report)
     - 0
     - +1.8 SS, +4.2 FF (sign-off)
     - 0
     - 0 router markers, DRC pass
     - 7,765.6
     - synthesis 2 min, floorplan 1, placement 5, clock tree 5.5, global route 8, detailed route 35 (two
       passes, 12 threads), ECO 61 (12 threads), final report, GDS and views 9; 2 h 7 min to the views;
       sign-off 42 min (-j 4, beside the top's build); SIGNOFF PASS (dpr_lane), and SIGNOFF PASS with
       ``--release``
   * - r17
     - top, ``make signoff`` on the lane's views of r17
     - 9c7512f
     - GDS, views, sign-off
     - -122.0 (sign-off; -55.3 routed, -139.3 in the flow's final report)
     - -15,240 (sign-off)
     - -20.0 SS, -16.8 FF (sign-off)
     - 0
     - 0 router markers, DRC pass
     - 4,025.3
     - synthesis and floorplan 2 min, placement 10, clock tree 4.5, global route 5, detailed route 31 (two
       passes, 12 threads), ECO 46 (12 threads), final report, GDS and views 10; 1 h 49 min to the views;
       sign-off 54 min (-j 6, beside the simulations); SIGNOFF OPEN (fernbird_dpr)
   * - t18
     - top, the ECO again on r17's routed top, with the changed nets estimated, hold cells taken out on
       setup paths and the clock wires kept (69bbf1b less its scan-output pass, tap chains behind the
       buffers and shedding beyond setup paths)
     - 69bbf1b
     - GDS, views, sign-off
     - -57.4 (sign-off; -44.2 in the ECO, -57.9 in the flow's final report)
     - -10,220 (sign-off)
     - -3.5 SS, -13.7 FF (sign-off)
     - 0
     - 0 router markers, DRC pass
     - 3,992.5
     - ECO 78 min (12 threads, beside t20 and t21), final report, GDS and views 7, sign-off 57 min (-j 6);
       SIGNOFF FAIL (open slack, clocks, electrical; levels failed on the lane's record, kept in another
       clone)
   * - t21
     - top, the ECO of 69bbf1b on r17's routed top (t18's with the scan-output pass, hold cells taken out
       everywhere hold allows, and the tap chains behind the tap buffers)
     - 69bbf1b
     - GDS, views, sign-off ended after its timing reports
     - -115.7 (sign-off's timing report and the flow's final report; -51.6 in the ECO)
     - -9,152 (the flow's final report)
     - -17.4 SS, -20.0 FF (sign-off's timing reports)
     - 0
     - 0 router markers
     - \-
     - ECO 117 min (6 threads, beside t18's sign-off and t20), final report, GDS and views 13, sign-off ended
       at 9 min for the session's end
   * - r19
     - lane and top, ``make signoff`` from an empty build folder
     - 5ff7f6c
     - lane's detailed routing, ended by hand
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 47 min; every stage ran 1.3 to 2.1 times as long as r17's (clock tree 11 min against 5.5, global route 11.4
       against 8.1), so the build could not end within the session
   * - t22
     - top, a second ECO round on t18's routed top, routing only the changed nets beside the kept wires
     - c004ee9 (ECO_ROUTE_ALL=0, margins 10%)
     - the ECO's routing, stopped at ``DRT-0206`` in its fourth pass
     - -57.4 on the routed input (as sign-off); -47.3 repaired, before routing
     - -10,248 on the routed input
     - -3.2 SS, -13.3 FF on the routed input; -56.6 SS repaired
     - \-
     - 12,020, 1,287, 1,166, 2 markers, then ``DRT-0206``
     - \-
     - 2 h 21 min (6 threads, 18.9 GB)
   * - t23
     - top, the ECO of b2ef0e6 on r17's routed top with repair margins of 30%
     - b2ef0e6
     - sign-off of slack, clocks and electrical (``--only``; no GDS or views)
     - -93.4 (sign-off and the flow's final report; -44.2 in the ECO); shift output -142.9
     - -10,680 (sign-off)
     - -0.2 SS, -3.8 TT, -14.0 FF (sign-off)
     - 0
     - 0 router markers
     - \-
     - ECO repair 7 min (8 threads), held while t22 routed; routing 1 h 8 min (12 threads), final report 6 min;
       sign-off 31 min (2 threads); 20 slew pins at SS against t18's 50, 149 port registers over at SS
   * - t24
     - top from r17's floorplan to global route, with an 80 ps slew limit on the lanes' inputs in their views
     - 01a3a63 (VIEW_INPUT_SLEW's edit, in a run-time copy)
     - global route
     - -128.8 (probe, global-route estimate; r17 -85.5)
     - -42,949 (r17 -46,130)
     - -18.0 SS, -28.4 FF (r17 -30.4, -21.0)
     - 0
     - \-
     - \-
     - placement 14 min, clock tree 13, global route 10 (8 threads)
   * - r20
     - lane, ``make signoff`` from an empty build folder
     - 5373c0f
     - GDS, views, sign-off
     - +8.1 (sign-off; -18.3 routed, -6.7 in the flow's final report)
     - 0
     - +1.8 SS, +4.2 FF (sign-off)
     - 0
     - 0 router markers, DRC pass
     - 7,765.6
     - the same layout as r17's, netlist equal line for line; synthesis 2 min, floorplan 1, placement 7, clock
       tree 6, global route 6.5, detailed route 33 (two passes, 12 threads), ECO 64 (12 threads), final report,
       GDS and views 8; 2 h 8 min to the views; sign-off 44 min (-j 4); SIGNOFF PASS (dpr_lane), and SIGNOFF
       PASS with ``--release`` (1 h 21 min, -j 2)
   * - r20
     - top, ``make signoff`` on the lane's views of r20
     - 5373c0f
     - GDS, views, sign-off
     - -68.6 (sign-off and the flow's final report; -55.3 routed, -44.2 in the ECO)
     - -9,269 (sign-off)
     - -2.4 SS, -9.9 TT, -13.3 FF (sign-off)
     - 0
     - 0 router markers
     - \-
     - synthesis and floorplan 2 min, placement 14.5, clock tree 6, global route 5.5, detailed route 41 (two
       passes, 12 threads, beside the lane's sign-off runs), ECO 77 (12 threads), final report, GDS and views
       9; 2 h 35 min to the views, 4 h 43 min after the build's start; sign-off 59 min (-j 6), SIGNOFF OPEN
       (fernbird_dpr); 122 slew pins at SS; the checks and simulations after it had not ended at the stop
   * - r21
     - lane, from an empty build folder, for the top of 26fe3c2
     - 26fe3c2
     - GDS, views, sign-off
     - +8.1 (sign-off; -18.3 routed, -6.7 in the flow's final report)
     - 0 (sign-off)
     - +1.8 SS, +4.2 FF (sign-off)
     - 0
     - 0 router markers
     - 7,765.6
     - the same layout as r20's, to the same markers after every routing pass; synthesis 3.5 min, floorplan 1.7,
       placement 8.7, clock tree 8, global route 9.3, detailed route 63 (two passes, 12 threads), ECO 130 (12
       threads), final report, GDS and views 7; 3 h 53 min to the views on this machine; sign-off 80 min (-j 3), SIGNOFF PASS (dpr_lane)
   * - r21
     - top, on the lane's views of r21
     - 26fe3c2
     - GDS, views, sign-off
     - -87.2 (sign-off and the flow's final report; -143.3 placed, -42.2 routed, -61.6 in the ECO)
     - -7,815 (sign-off)
     - -37.0 SS, -33.6 TT, -35.2 FF (sign-off)
     - 0
     - 8,881 and 1,086 router markers after the two passes, 0 after the ECO; DRC pass
     - 3,992.1
     - synthesis 1 min, floorplan 1.7, placement 12, clock tree 9, global route 8 (597,499 um), detailed route 61
       (two passes, 12 threads, beside the lane's sign-off), then in the next session on the same folder ECO
       153 (12 threads), final report 7, GDS and views 3; sign-off 89 min (-j 6), SIGNOFF FAIL on the clocks
       check's pending row alone (every port register within its limit), slack and electrical open; 60 slew
       pins at SS; memory-test simulation fails on two errors of the bench's reset check
