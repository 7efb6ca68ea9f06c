R09: the top routed to GDS and through sign-off; both levels' netlists through scan shift, the memory test and the four-state check
==================================================================================================================================

The top went on from r08's global routing (flow of 97d3333, repair after global routing skipped) through
detailed routing, fill, the final report, GDS and its hand-off views, this time on the routed lane's views
(``build/dpr_lane/views``) from the start of detailed routing. ``signoff run`` then judged the routed top in
full with ``--record`` (``so_top_r09``, on 4de59d1). The lane is r08's.

Top routing
-----------

.. image:: images/fernbird_dpr_routed_r09.png
   :width: 720

The routed top: the template banks and the west column at the west end, the four lanes in a row, and the
strips along the north and south edges.

Detailed routing ran at twelve threads and stopped at its iteration limit of eight, 1 h 29 min in all, peak
24.4 GB:

::

  [INFO DRT-0199]   Number of violations = 9201.
  [INFO DRT-0199]   Number of violations = 1225.
  [INFO DRT-0199]   Number of violations = 786.
  [INFO DRT-0199]   Number of violations = 148.
  [INFO DRT-0199]   Number of violations = 99.
  [INFO DRT-0199]   Number of violations = 90.
  [INFO DRT-0199]   Number of violations = 90.
  [INFO DRT-0199]   Number of violations = 86.
  [INFO DRT-0199]   Number of violations = 86.

All 86 markers lie at y = 23.9 to 24.1 um, the lanes' south edge (24.064 um): 24 end-of-line and 58 spacing
markers on M5 and one short, each between a VSS strap of the top's core grid and a wire to a lane pin on that
edge, and 3 M4 spacing markers against the lane's own obstruction. The core grid's M5 straps run up to the
lane's outline, since the lane's macro grid has a halo of zero (``flow/fernbird_dpr/pdn.tcl``), so the
router has no room to reach the south-edge pins between them. That is the cause to mend in the top's
floorplan; it needs the top to be placed and routed again.

The flow's extracted report (``6_final_timing.rpt``, mode func, scan_en free):

::

  setup WNS -437.4 ps, TNS -47757.2 ps at WC
  hold WNS -24.5 ps, TNS -225.1 ps at WC
  hold WNS -68.2 ps, TNS -20702.6 ps at BC

The worst setup path runs from ``u_egress0.reset_q`` to the enable of ``u_egress0.u_beat_gate``: a BUFx2
drives 69.6 fF with a 437 ps slew, and the OR2x2 behind it takes 493 ps. Such long wires were left
unbuffered when the repair after global routing was skipped in r08. The next worst
(``u_regport.dr_read[2]``, -204.7 ps) starts at the core reset stage, which sits on a late leaf (869 ps),
and crosses the west column through five buffers.

Sign-off of the routed top
--------------------------

``signoff run signoff/fernbird_dpr.toml --record`` on 4de59d1 (``so_top_r09``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, structure, placement, bench, gatesim (16 of 16), coverage, grid, crossings,
       parasitics, corners, constrained, exceptions, sdc, mutants
     - pass; the mutants' survivors are 11, 93 and 106, while 7 and 104 are caught by the cases of f750b3d
       and 30 was set aside by rule and drawn again
   * - equiv, rtl
     - lane 0's eight ``scan_in`` pins differ from the synthesized netlist and from the RTL: stitching puts
       the top's segment (and its lockup latch) ahead of lane 0, and ``[[inserted]]`` takes only ports of
       the final netlist (``u_lane*/scan_in*`` matches no port: ``so_top_eq``)
   * - lvs
     - one short, VSS to ``u_egress3.lane_pb_data[0]`` on M5 at (576.774, 23.904), the router's short
   * - routing
     - the router's 86 markers above
   * - macros
     - the lane's LEF in the top's database (from the placed lane's abstract) differs from the routed
       lane's LEF in 12 obstruction layers (LVTN, LVTP, RVTN, RVTP, SLVTN and 7 more)
   * - slack
     - setup -437.4 ps at SS (1,077 of 10,970 endpoints), -190 ps at TT, -59.7 ps at FF; hold -41.8 ps SS,
       -68.2 ps FF in func (1,094 endpoints at FF), -489.8 ps at SS in shift (``u_regport.m_we`` into
       ``c_we``)
   * - electrical
     - 171 pins over the 0.32 ns slew limit at SS (worst ``_15447_/D``, 1.942 ns); 2 pins over their
       capacitance limit (``_15387_/Y``, 104.1 fF against 46.08)
   * - clocks
     - port registers up to 103.9 ps from the mean at SS against 41.65 (576 of 3,001); clock slew 101.3 ps
       at TT against 60 on 25 pins

   * - drc
     - M5.S.2 (vertical M5 spacing, 40 nm) 20 times in the 291 of 1,452 windows drawn, all at y = 23.90 to
       23.94 um, the lanes' south edge; 0.7 h of the run's 1.2 h
   * - power, ir
     - stop before they run: the specification's limits give the top a power for ``fakeram_256x64``
       (``power.macro_mw``), which at this level sits only inside the hardened lanes
   * - levels
     - the lane's last full run (``so_lane_r08b``) reads FAIL on gatesim, which passes since 4de59d1
   * - goals
     - pass

Figures of that run (runs/signoff.csv): 18,040 synthesized cells, 3,833 um2 of cells at the top level,
136,660 um2 of die, 539,410 um of wire, setup -437.4 ps, hold -489.8 ps (shift, SS), 50,883 timed
endpoints. The top's drop with the bump map, and with it the sum of the levels' drops, was not measured; the
lane's own drop map from r08 (``scripts/ir_map.py``, VDD, 0.5 um a pixel, worst 1.49 mV in red) is below.

.. image:: images/dpr_lane_ir_vdd_r08.png
   :width: 267

Both levels' netlists
---------------------

The top's netlist written from ``5_1_grt.odb`` (``probe/top_5_1_grt.v``) is line for line the routed top's
``6_final.v`` once the tap and filler lines are left out (a diff of the two printed nothing), so the runs
below are on the final netlists of both levels: the top with four copies of the routed lane's ``6_final.v``.

- ``make scan-shift``: ``PASS: 8 chains of 4832 to 4833 flops shifted 9666 cycles with verilator``,
  38,666 bits checked, 0 mismatches.
- ``make mbist-sim``: ``MBIST PASS: 16 macros, status 00001 after 3145 core cycles, 3 stuck cells
  flagged``. The clean run passes on all 16 macros, and a stuck cell in lane 2's descriptors, lane 3's
  partial header bank and the template bank each raise only their own flag. 2 h 3 min with the build, 13.9
  GB, four threads.
- ``make xcheck`` (Icarus, four-state): ``PASS: no control output unknown in 240 core cycles after reset``;
  before the reset, 7 of 7 control outputs are unknown.

The lane's gate-level runs (``signoff run --only bench,gatesim`` on the routed lane, ``so_lane_gs2``) pass all
16 once the bench judges the register port's reset rules from the second management-clock edge in reset
(4de59d1); before that they failed from seed3 and all-ones starts at 1.237 ns.

A full sign-off run of the routed lane on b0810c5 (``so_lane_r09``, with ``--record``) then read ``SIGNOFF
OPEN dpr_lane``: 24 checks pass, gatesim among them, and only slack, clocks and electrical stay open, on their
pending rows. Its figures in runs/signoff.csv are those of r08.

The project's checks
--------------------

``scripts/run_checks.sh layout`` on both routed databases:

::

  CHECK hold_buffers_lane PASS 7.40% <8%
  CHECK slvt_lane PASS 8.2% <=28%
  CHECK hold_buffers_top FAIL 11.20% <8%
  CHECK slvt_top PASS 3.2% <=28%
  CHECK lane_aspect PASS 1.194 1.14..1.26
  CHECK lane_utilization FAIL 53.2% 43.2..52.8%
  CHECK top_channels PASS 10.800um <=12um

The top holds 4,221 hold buffers, 429.5 um2 of its 3,833.1 um2 of logic cells: its own logic is small, and
the hold repair after the tree served the lanes' input ports and the scan paths into the lanes.

``scripts/run_checks.sh flat`` with both sign-off runs' netlists and SPEF (``so_lane_r08b``, ``so_top_r09``),
one corner and one mode a session, 5 to 6 min each:

::

  CHECK flat_timing_func_SS FAIL -679.2ps >=0ps
  CHECK flat_timing_shift_SS FAIL -489.8ps >=0ps
  CHECK flat_timing_capture_SS FAIL -679.2ps >=0ps
  CHECK flat_timing_mbist_SS FAIL -679.2ps >=0ps
  CHECK clock_skew_SS FAIL 236.1ps <=100ps
  CHECK flat_timing_func_FF FAIL -68.2ps >=0ps
  CHECK flat_timing_shift_FF FAIL -281.2ps >=0ps
  CHECK flat_timing_capture_FF FAIL -68.2ps >=0ps
  CHECK flat_timing_mbist_FF FAIL -68.2ps >=0ps
  CHECK clock_skew_FF FAIL 169.3ps <=100ps

At FF the check judges hold: -68.2 ps on 927 endpoints in func and -281.2 ps on 990 in shift. In shift at SS,
setup reads -155.0 ps and hold -489.8 ps (105 endpoints). In func at SS, flat timing reads setup -679.2 ps on 2,556 endpoints and hold -34.6 ps on 47. Its worst path runs from the
lockup latch ``scan_lockup_0_1`` into lane 0's first scan flop (``u_fcf.in_data[18]/SI``), which the top's
SDC gives two cycles at the lane's ``scan_in`` pins; flat, those pins are no endpoints, so the exception
lapses (64 warnings, which the script counts as a miss). Next come the paths of the top's own report
(-437.4 ps) and lane 3's inputs (-227.9 ps at ``reset_q``).

Core-clock arrival at SS, func, per level (``clock_skew_SS``):

::

  level      registers       min      mean       max    spread
  top           4152     609.2     713.0     816.6     207.4
  u_lane0       8616     695.2     722.8     828.2     133.0
  u_lane1       8616     710.3     738.3     845.3     135.0
  u_lane2       8616     675.5     702.8     807.0     131.6
  u_lane3       8616     677.6     704.9     809.4     131.8

The levels' means lie within 35.5 ps of each other, so the balance of the top's tree against the lanes' views
holds at SS; the 236 ps comes from the spread inside each level, the top's 207 ps most of all. At FF
(``clock_skew_FF``) the lanes' means lie 16.4 to 49.2 ps after the top's (457.9 ps), the spread is 136.4 ps
inside the top and 62 to 63 ps inside a lane, and the skew reads 169.3 ps:

::

  level      registers       min      mean       max    spread
  top           4152     386.3     457.9     522.7     136.4
  u_lane0       8616     477.9     492.6     540.0      62.1
  u_lane1       8616     492.2     507.1     555.6      63.3
  u_lane2       8616     459.7     474.3     521.3      61.6
  u_lane3       8616     461.9     476.5     523.6      61.8

Scripts changed in this run:

- ``scripts/stitch_spef.py`` read no name map (a map line starts with ``*`` and ended the section), so it
  stopped on sign-off's SPEF with ``unmapped name *1``; and it took the first node of a coupling capacitance,
  which in OpenROAD's SPEF is as often the other net's. Both are mended; it now stops on a coupling
  capacitance that names no node of its net.
- ``scripts/ir_map.py`` draws a drop map from a sign-off IR folder as a PNG picture. It stops on an unparsed
  line (seen on a file with a voltage of ``zz``).

Open from this run
------------------

- The top's south-edge pin access (86 markers, 1 short), its setup (-437 ps), slew and capacitance, which
  need a placement and routing with the grid kept off the lanes' edges and the repair after global routing.
- The top's hold buffer share (11.2%) and the spread of its register clock arrivals (207 ps).
- The lane's LEF in the top's database, to be read from the routed lane's views.
