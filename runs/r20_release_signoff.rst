R20: the clean ``make signoff`` of the release commit
=====================================================

``r20`` is ``make signoff NUM_CORES=12`` on a fresh clone of 5373c0f with an empty build folder, started at
03:57 on this machine (15 cores, 47 GB). It builds both levels from the RTL as r17 did (runs/r17_clean_signoff.rst),
with the top's routed-database ECO of 69bbf1b, 7dcd48f and 5ff7f6c (changed nets estimated from placement,
hold cells taken out of setup paths, the clock wires kept through its routing, the scan outputs repaired in the
core clock's frame; runs/r18_top_eco.rst) in place of r17's. The options of R19 are all off (``ECO_SLEW_MARGIN``,
``ECO_CAP_MARGIN``, ``ECO_TAP_FIXED_TARGET``, ``VIEW_INPUT_SLEW`` unset). Beside it ran, at the start, the
partial sign-off of t23 (recorded in runs/r19_top_eco_round2.rst; 2 threads, 31 min), and from the lane's views
on, the lane's ``--release`` run named below.

Lane
----

The lane's stages read the same as r17's: the same markers after every routing pass, the same ECO lines, and a
final netlist equal to r17's line for line. The flow repeats exactly at a fixed thread count.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (r17)
     - result
   * - synthesis
     - 2 min 0 s (1 min 56 s)
     -
   * - floorplan
     - 50 s (1 min 0 s)
     -
   * - placement
     - 7 min 6 s (5 min 23 s)
     -
   * - clock tree and repair
     - 5 min 57 s (5 min 27 s)
     -
   * - global route
     - 6 min 23 s (8 min 6 s)
     - no overflow
   * - detailed route, two passes
     - 32 min 58 s (35 min 5 s; 12 threads, 25.0 GB peak)
     - 17,636 and 3,037 markers
   * - routed-database ECO
     - 1 h 3 min 42 s (1 h 0 min 37 s; 12 threads, 23.6 GB peak)
     - routed and extracted at SS: setup -18.3 ps, hold -4.3 ps; 389 cells new, resized or moved, 806 nets
       routed again; 18,021, 3,059, 2,452, 63, 8, 3, 3 and 0 markers
   * - final report, GDS, views
     - about 8 min
     - clock latency at the lane's pin 286.0 / 216.1 / 176.3 ps at SS / TT / FF

The lane's views were complete at 06:05, 2 h 8 min after the start (r17: 2 h 7 min).

.. image:: images/dpr_lane_routed_r17.png
   :width: 400

The lane's routed layout of r20, drawn by the same script, is byte for byte r17's picture above.

``signoff run signoff/dpr_lane.toml -j 4 --record`` (44 min, beside the top's placement, tree and routing)::

  SIGNOFF PASS dpr_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every figure of its report equals r17's but the bench's simulation time: setup +8.1 ps at SS, hold +1.8 ps at
SS, +9.0 ps at TT and +4.2 ps at FF, port registers 19.1 ps from the mean at most at SS, clock slew 39.5 ps, 31.13 mW,
drop 0.242%, 49,441 cells on 7,765.6 um2 (53.16%), and lines, branches, mutants and control mutants all at
100%. The lock check had no locked copy beside the clone to compare, so it reads not applicable here; run
alone afterwards on the same clone with the locked copy in place (``--only lock``) it passed, 2 of 2 items.

The lane's release bars, ``signoff run signoff/dpr_lane.toml -j 2 --release`` on the same build (beside the
top's build, 1 h 21 min)::

  SIGNOFF PASS dpr_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its lock check, too, had no locked copy beside the clone; the ``--only lock`` run above stands for it.

Top
---

The top's build began at 06:05 on the lane's views, beside the lane's two sign-off runs, and its views were
complete at 08:41 (2 h 35 min; r17: 1 h 49 min). Through detailed routing it is r17's top: the same markers
after both routing passes, and the ECO read the routed top as r17's ECO had (setup -55.3 ps, hold -25.7 ps at
SS and -31.8 ps at FF). From there the ECO is the one of runs/r18_top_eco.rst, and its lines read as t23's
before repair margins.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (r17)
     - result
   * - synthesis, floorplan
     - 2 min 2 s (2 min 4 s)
     -
   * - placement
     - 14 min 29 s (10 min 22 s)
     -
   * - clock tree and repair
     - 6 min 10 s (4 min 30 s)
     -
   * - global route
     - 5 min 26 s (5 min 4 s)
     - no overflow, 594,210 um
   * - detailed route, two passes
     - 40 min 43 s (31 min 3 s; 12 threads, 20.2 GB peak, beside the lane's sign-off runs)
     - 9,474 and 1,141 markers
   * - routed-database ECO
     - 1 h 16 min 41 s (46 min 2 s; 12 threads, 22.1 GB peak)
     - repaired, before its routing, at SS: setup -44.2 ps (TNS -9.17 ns), hold -46.9 ps; at FF hold -43.2
       ps; 1,696 cells new, resized or moved, 3,277 nets routed again; 546 of the 1,259 kept clock nets
       changed by the router; 12,038, 2,466, 1,995, 12, 4, 4 and 0 markers
   * - final report, GDS, views
     - 9 min (10 min)
     - flow's report: setup -68.6 ps at SS (TNS -11.61 ns), hold -3.9 ps at SS and -12.3 ps at FF; clock
       latency at ``clk`` 687.6 / 523.4 / 429.7 ps at SS / TT / FF

The ECO's own lines::

  [INFO FLW-0736] tap balance: 29 BUFx4f on 15 taps, 0 taken out, tap means now 723.6 to 752.0 ps against a register mean of 735.0 ps
  [INFO FLW-0738] lanes against the top, round 0: top registers 735.0 ps, lane registers 684.5 ps
  [INFO FLW-0732] mgmt_clk alignment: 2 BUFx4f added, registers now at 728.4 ps, core registers of the register port at 729.7 ps
  [INFO FLW-0745] chain buffers: 154 on 42 nets over the slew limit
  [INFO FLW-0758] hold cells: 22 taken out
  [INFO FLW-0755] hold skew: u_egress3.lane_pb_credit$_SDFF_PP0_ one stage up, 18.0 ps earlier at SS, hold -55.2 ps, setup 94.0 ps
  [INFO FLW-0741] repaired, unextracted new wires: WC setup WNS -44.2 ps TNS -9169.0 ps, hold WNS -46.9 ps TNS -168.3 ps
  [INFO FLW-0741] repaired, unextracted new wires: BC setup WNS 155.2 ps TNS 0.0 ps, hold WNS -43.2 ps TNS -147.9 ps
  [INFO FLW-0760] ECO routing: 546 of 1259 kept clock nets' wires changed by the router

.. image:: images/fernbird_dpr_routed_r20.png
   :width: 600

The routed top of r20 (power nets hidden).

Sign-off and checks
-------------------

``signoff run signoff/fernbird_dpr.toml -j 6 --record`` on the top (59 min, beside the simulations)::

  SIGNOFF OPEN fernbird_dpr (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

It also read 169.3 mW at SS under the workload (r17: 169.8), a drop of 1.124% on VDD and 1.215% on VSS, 28,687
cells on 3,992.9 um2 (r17: 29,049 on 4,025.3), no DRC marker, and mutants, coverage and the bench as r17's. Its
``--record`` wrote r20's figures into the clone's runs/signoff.csv; the committed one keeps r17's, the last build
whose checks all ended, until r20's tail has run.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - r17
     - t18
     - r20
   * - setup, SS, func
     - -122.0 ps, 417 endpoints, 15.24 ns in all
     - -57.4 ps, 522 endpoints, 10.22 ns in all
     - -68.6 ps, 498 endpoints, 9.27 ns in all (``u_tmpl.tp_data[365]`` into ``u_lane2/tp_data[109]``)
   * - hold, SS / TT / FF, func
     - -20.0 / -12.8 / -16.8 ps
     - -3.5 / -11.9 / -13.7 ps
     - -2.4 / -9.9 / -13.3 ps (``pb_credit[0]`` into ``u_egress0.lane_pb_credit``; 50 endpoints at FF)
   * - output setup, shift, SS
     - -230.7 ps
     - -278.9 ps
     - -178.4 ps (``scan_out[7]``, 7 outputs)
   * - hold, shift, FF
     - -28.8 ps
     - -30.7 ps
     - -32.4 ps (``scan_in[3]`` into ``u_tmpl.tp_data[124]``, 57 endpoints)
   * - pins over the slew limit, SS / TT / FF
     - 80 / 38 / 40
     - 50 / 16 / 9
     - 122 / 80 / 77 (worst ``_28827_/A``, 0.583 ns at SS)
   * - port registers from the mean
     - 53.1 ps (SS, 11 registers), 51.3 ps (FF)
     - 55.9 ps (SS, 3 registers), 45.6 ps (FF)
     - 54.4 ps (SS, 3 registers; ``u_egress3.lane_pb_credit``, which the ECO moved a stage up for hold), 45.5
       ps (TT), 41.7 ps (FF, 1 register)

Of the two clean builds, r20 reads the better setup, hold at SS and shift output. Its setup is 11 ps short of
t18's, whose ECO lacked the scan-output pass. The slew misses rose to 122 at SS: more than r17's 80, and
more than twice t18's 50. Their cause was not read in this session.

The project's own checks and the simulations that ended before the session had to land:

.. list-table::
   :header-rows: 1

   * - check
     - r20
   * - chain check, final databases
     - pass: 8 lane chains of 1,076; chip chains of 4,834 (two) and 4,833 (six), every scan flop on one chain
   * - four-state check after reset
     - pass: 240 samples, no control output unknown

Not ended
---------

The shift simulation, the memory-test simulation (its model built by then), flat timing, the skew across the
hierarchy, the layout checks (hold buffers, SLVT, aspect, utilization, channels) and the summed drop were still
running 5 h 52 min after the start, when the session had to land, and were ended there; r20 has no figures for
them. At r17's pace the whole build now takes about 6 h 10 min: the top's ECO routes for 1 h 17 min against
r17's 46 min, and the memory-test simulation needs 1 h 21 min after the top's views. The build folder is kept
outside the repository, so its tail (``make signoff-tests``, ``make mbist-sim``, ``make signoff-top-checks``
in r20's clone) can run on it without building again.
