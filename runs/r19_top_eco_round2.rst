R19: where the top's ECO loses its figures, and a second ECO round on the routed top
====================================================================================

R19 holds the probes on t18's final top (run record R18) that find where the routed-database ECO's own
reading and sign-off part, and the runs that follow from them: ``t22``, a second ECO round on t18's routed
top, and ``t23``, the ECO of b2ef0e6 (7dcd48f's, with its scan-output pass) on r17's routed top with
repair_design held 30% under the slew and capacitance limits. The lane is r17's throughout and is not built
again.

A clean ``make signoff`` of 5ff7f6c (r19) was started on an empty build folder at the session's start and
ended by hand after 47 min, in the lane's detailed routing. Every stage ran 1.3 to 2.1 times as long as in
r17 on the same machine (synthesis 3 min 23 s against 1 min 43 s, placement's global step 5 min 18 s
against 2 min 32 s, clock tree 11 min 2 s against 5 min 31 s, global route 11 min 24 s against 8 min 6 s,
and the first routing pass at 40% after 4 min 24 s against 3 min 21 s), with 5.6% of the processor time
stolen by the host. At that pace the build would have ended after the six hours in which a session must
land, so no clean build of one commit exists beyond r17's.

The probes
----------

The probes loaded t18's ``6_final.odb`` with sign-off's extraction (``parasitics/SS.spef`` of t18's
sign-off; sign-off extracts the same database with the same rules at every corner) in OpenROAD with the
flow's SDC, one thread each (scripts not committed). They read setup about 22 ps worse than sign-off
(-79.6 against -57.4 ps at SS).

1. **The ECO's extraction against sign-off's.** Of the 4,031 nets over 5 fF that keep their names, the
   capacitance that sign-off extracted from the ECO's routing was, at the median, 0.99 times what the ECO
   had read from the routing before it (``6_eco.spef``), and at the 90th percentile 1.23 times (5 to 10 fF),
   1.35 (10 to 20 fF), 1.34 (20 to 40 fF) and 1.19 (over 40 fF); the largest was 3.5 times. The ECO's
   routing lays every signal net again, so a net's neighbours change. ``scan_out[4]``, which missed by
   278.9 ps in shift, crosses 217 um from ``wire12068`` (a BUFx16f) to its scan-output gate ``_25010_`` on
   M3 (167 um) and M2 (49 um), in r17's routing and in t18's alike: the ECO read the net at 18.4 fF, r17's
   sign-off at 25.9 fF and t18's at 45.6 fF, where it has 184 ps of wire delay and 0.561 ns of slew at the
   gate (the worst slew pin of t18), and the gate 156 ps. Flow change b2ef0e6 adds ``ECO_SLEW_MARGIN`` and
   ``ECO_CAP_MARGIN`` for the ECO's repair_design (run t23).
2. **Hold cells that can come out on the routed wires.** On t18's final top, the hold-cell pass of the
   ECO (hold_shed.tcl, both corners on sign-off's extraction) found 1,707 hold cells on paths within 10 ps
   of setup at SS and took out 377 in 7.6 min: setup -79.6 to -64.8 ps (TNS -24.98 to -19.85 ns), hold
   unchanged (+8.0 ps at SS, -10.0 ps at FF), hold cells 12.51 to 11.66% of cell area. Of the cells kept,
   1,023 were short of hold at FF and 307 at SS (``FLW-0763``, added in c004ee9). The ECO of t18 itself took
   out 22 of 1,240, on its reading before its routing. Barring the HB cells from use, as the ECO does at
   that point, changed nothing (377 again).
3. **The worst setup path.** ``oh_data[215]`` into ``u_ingress1.lane_oh_data[87]`` (-57.4 ps at sign-off)
   counts its input budget from ``u_ingress1.hv_spare_data[39]`` at 752.9 ps (late at SS) and is captured at
   657.0 ps (early), through two HB4xp67 of 107 and 122 ps. The worst hold path through the first of them
   keeps 127.2 ps at SS and 67.0 ps at FF, against its own 69.1 and 34.8 ps, so that cell alone could come
   out at both corners.
4. **The taps.** The registers' mean arrival behind each tap at SS (probe reading): the north strip's taps
   ``tap0_0`` to ``tap7_0`` 753.9 to 780.1 ps, the south strip's ``tap8_0`` to ``tap14_0`` 716.0 to 724.7 ps,
   the west column 742.8 ps, the template banks' clock pins 686.7 to 705.8 ps and the lanes' clock pins
   405.0 to 427.9 ps. The ECO had balanced the taps to 723.6 to 752.0 ps against a mean of 735.0 ps
   (``FLW-0736``), so the north strip ends 20 to 30 ps later than the ECO read it. At FF the west column is
   the earliest group (425.5 ps, against 436.6 to 451.6 ps in the south and 469.4 to 497.3 ps in the north):
   its path has more cells and less wire than the strips', so its delay falls further with the corner, and
   one balance at SS cannot hold at FF.

5. **The lanes' inputs.** Of the 2,516 signal inputs of the top's macros (lanes and SRAMs), 296, all of them lane
   pins, reach the lane over the 320 ps slew limit (the worst ``u_lane1/tp_data[124]`` at 986 ps) and 897
   over 100 ps. The lane's views are written with a BUFx4 driving each input, their tables follow the
   output load only, and they carry no slew limit on their inputs, so neither the top's repair nor sign-off
   sees these pins, while flat timing does: its worst path in t18 (-152.8 ps at SS) reaches
   ``u_lane3/dr_wdata[4]`` at 623 ps of slew, and the lane's first cell then takes 294 ps. OpenSTA takes no
   ``set_max_transition`` on an instance's pins (``STA-0100``), so the limit has to come with the lane's
   view (run t24).

t22: a second ECO round
-----------------------

t22 runs the fill stage's ECO again with t18's routed and filled top (its ``6_1_fill.odb``) as the routed
input, so that the ECO reads the wires that sign-off reads, with ``ECO_ROUTE_ALL = 0`` (only the changed
nets are routed, beside the kept wires) and repair margins of 10%.

The ECO's reading of the routed input agreed with sign-off's: setup -57.4 ps at SS (sign-off -57.4), hold
-3.2 ps at SS (-3.5) and -13.3 ps at FF (-13.7).

.. list-table::
   :header-rows: 1

   * - step
     - t22
   * - routed input, as the ECO read it
     - setup -57.4 ps at SS (TNS -10.25 ns), hold -3.2 ps at SS and -13.3 ps at FF
   * - tap balance on the routed clock wires
     - register mean 753.1 ps at first; the north strip's taps at 753.9 to 780.1 ps, so the ten others were
       padded up (22 BUFx4f) and the mean rose to 769.4 ps, 66.8 ps behind the lanes' registers (702.6 ps),
       which the ECO does not delay
   * - hold cells out
     - 65 of 1,334 on paths within 10 ps of setup
   * - repaired, before routing
     - setup -47.3 ps at SS, hold -56.6 ps at SS and -42.5 ps at FF; 1,343 cells new, resized or moved, 2,717
       nets to route
   * - routing beside the kept wires (6 threads)
     - markers 12,020, 1,287 and 1,166 after the first three passes (48, 50 and 19 min); the fourth came to 2
       markers and then stopped at ``DRT-0206`` (``checkConnectivity`` breaks on 14 nets, among them
       ``_05797_``, ``net548`` and ``net20440``), 2 h 21 min into the stage
   * - peak memory
     - 18.9 GB

So the second round's routing does not finish on this top, and its tap balance, which can only add delay,
read hold 53 ps worse at SS before routing than the routed input. The ECO's reading of an extracted, routed
database equals sign-off's, so the distance between the ECO's figures and sign-off's in every earlier run
comes from its own routing, which lays the nets again (probe 1) and moves the clock (probe 4).

t23: repair margins of 30%
--------------------------

t23 ran the ECO of b2ef0e6 on r17's routed top with ``ECO_SLEW_MARGIN = 30`` and ``ECO_CAP_MARGIN = 30``. Its
first start was ended by hand in its routing, beside t22's (the two routing sessions would have needed about
40 GB of the machine's 47); the second was held before its routing until t22 stopped, and its routing
session then ran alone (12 threads) on the repaired database, followed by the flow's final report. GDS,
views and sign-off were not run, for the session's end. Before routing it read as t18 did (setup -44.2 ps,
hold -46.9 ps at SS and -43.2 ps at FF): the margins changed what repair_design built (2,030 cells new,
resized or moved against t18's 1,685; the buffer chains for nets still over the limit fell from 154 on 42
nets to 17 on 2), not the timing that the ECO read.

.. list-table::
   :header-rows: 1

   * - item
     - t18
     - t23
   * - routing (markers after each pass)
     - 12,129, 2,473, 2,051, 26, 2, 2, 0
     - 12,263, 2,446, 2,009, 11, 0 (1 h 8 min, 12 threads, alone)
   * - kept clock nets that the router changed
     - 543 of 1,259
     - 528 of 1,238
   * - the flow's final report: setup at SS, TNS
     - -57.9 ps, -10.47 ns
     - -93.4 ps, -10.63 ns
   * - the flow's final report: hold at SS / FF
     - -2.9 / -13.0 ps
     - -0.2 / -14.0 ps
   * - pins over the slew limit at SS (probe: the flow's SDC on the final SPEF)
     - 50
     - 20
   * - worst setup paths (same probe)
     - ``u_ingress1.lane_oh_data[87]`` -79.6 ps
     - ``u_tmpl.u_bank3.u_ram/addr_in[0]`` -93.4 ps, then ``u_ingress1.lane_oh_data[122]`` -81.9 ps

.. image:: images/fernbird_dpr_routed_t23.png
   :width: 600

t23's routed top (power nets hidden).

The margins cut the slew misses to two fifths, as probe 1 expected, with TNS and hold about as before. The
worst path moved to a template bank's address, the class that t21's late north taps opened, which the
router's changes to the kept clock nets decide from run to run.

In a later session t23's final database was signed off in part: ``signoff run signoff/fernbird_dpr.toml -j 2
--only slack,clocks,electrical`` with r17's lane (31 min, beside the lane stages of a clean build), against
t18's full sign-off::

  SIGNOFF PARTIAL fernbird_dpr

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - t18
     - t23
   * - setup, SS, func
     - -57.4 ps, 522 endpoints, 10.22 ns in all
     - -93.4 ps, 517 endpoints, 10.68 ns in all (``u_ingress3.fetch_index[0]`` into
       ``u_tmpl.u_bank3.u_ram/addr_in[0]``)
   * - hold, SS / TT / FF, func
     - -3.5 / -11.9 / -13.7 ps
     - -0.2 / -3.8 / -14.0 ps (FF: ``u_regport.access_wdata[47]`` into template bank 0, 90 endpoints)
   * - output setup, shift, SS
     - -278.9 ps (``scan_out[4]``)
     - -142.9 ps (``scan_out[5]``, 7 outputs)
   * - hold, shift, FF
     - -30.7 ps
     - -31.6 ps (``scan_in[3]`` into ``u_tmpl``)
   * - pins over the slew limit, SS / TT / FF
     - 50 / 16 / 9
     - 20 / 12 / 9 (worst ``_25009_/A``, 0.487 ns at SS)
   * - port registers from the mean, SS
     - 55.9 ps, 3 registers
     - 53.2 ps, 149 registers (``u_egress3.lane_pb_credit``, which the ECO moved a stage up for hold, at 643.5
       ps against a mean of 696.7)

Sign-off agrees with the flow's final report to the tenth of a picosecond on setup and hold at SS. The
margins halve the shift output's miss and cut the slew pins to two fifths, and cost 36 ps of setup on the
template bank's address; 149 port registers lie over 41.65 ps from the mean at SS against t18's 3.

t24: a slew limit on the lanes' inputs, to global route
-------------------------------------------------------

t24 runs r17's top again from its floorplan to global route (8 threads) on a run-time copy of r17's lane
views in which every input pin carries ``max_transition : 80`` (the edit that ``VIEW_INPUT_SLEW``, 01a3a63,
now makes in views.tcl, which writes the same file). OpenSTA takes no ``set_max_transition`` on an instance's
pins in the SDC (``STA-0100``, the first start), so the limit comes with the view. Both columns are read by
the same probe in OpenROAD on each global route's wire estimate, with the flow's SDC, one corner at a time:

.. list-table::
   :header-rows: 1

   * - item
     - r17
     - t24
   * - placement's repair_design
     - 96 slew misses, 246 buffers in 95 nets
     - 188 slew misses, 358 buffers in 188 nets (cell area +151 um2)
   * - lane inputs over 80 / 100 / 320 ps at SS
     - 1,191 / 1,000 / 293 (worst ``u_lane1/tp_data[108]``, 994 ps)
     - 65 / 50 / 2 (worst ``u_lane3/tp_beat[0]``, 415 ps)
   * - lane inputs over 80 / 320 ps at FF
     - 630 / 221
     - 56 / 1
   * - global route
     - no overflow, 594,210 um
     - no overflow, 598,671 um
   * - setup at SS (probe)
     - -85.5 ps, TNS -46.13 ns (``u_ingress1.lane_oh_data[41]``)
     - -128.8 ps, TNS -42.95 ns (``oh_valid[0]`` into ``u_ingress0.u_oh_spare_gate``'s enable, through a
       125 ps HB4xp67 that the tree stage's hold repair put in)
   * - hold at SS / FF (probe)
     - -30.4 / -21.0 ps
     - -18.0 / -28.4 ps
   * - wall time
     - \-
     - placement 14 min, clock tree 13 min, global route 10 min

The limit keeps the lanes' inputs in the range that their views are written for, for little area and
wire. Its worst setup path is of the input-window class that the ECO's hold-cell pass works on, and it
was not routed, so what the ECO and sign-off make of the limit is open; it stays off until a routed top
is signed off with it.

What follows
------------

- The ECO's figures part from sign-off's in its own routing, not in its reading: the second round read the
  routed input exactly as sign-off did. Either the routing keeps most nets (the second round's routing
  beside kept wires stopped at ``DRT-0206`` here), or the repair leaves room for the change (``ECO_SLEW_MARGIN``
  and ``ECO_CAP_MARGIN``: t23 had 20 slew pins against t18's 50).
- The tap balance can only add delay, and on routed wires it padded the top's registers 66.8 ps behind the
  lanes'; ``ECO_TAP_FIXED_TARGET`` (c004ee9, off) holds the first round's mean and trims earlier chains from
  late taps.
- ``VIEW_INPUT_SLEW`` at 80 ps for the lane's views, judged on a routed and signed-off top.
- A clean ``make signoff`` of one commit, started at a session's start on a machine that runs at r17's pace
  (r17: 5 h 20 min).

