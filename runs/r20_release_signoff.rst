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

``signoff run signoff/dpr_lane.toml -j 4 --record`` (beside the top's placement, tree and routing)::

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
