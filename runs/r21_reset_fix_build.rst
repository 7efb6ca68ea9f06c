R21: the build from the mended reset unit and memory-test sequencer
====================================================================

``r21`` builds both levels on this machine's build folder from 26fe3c2, whose top RTL differs from r20's in two
units. ``dpr_reset`` now clears each half of the register port's two cross-reset stages at once from the other
domain's synchronized reset and releases them through two flops of the half's own clock, and ``dpr_mbist`` waits
four core cycles after the core reset before it leaves idle. The lane's RTL, constraints and flow are r20's.

Both faults were found by bench probes (run record P1) and are caught by the bench since 801978d:

.. list-table::
   :header-rows: 1

   * - bench check
     - RTL of 801978d
     - RTL of 26fe3c2
   * - register requests raised at each management edge of ``rst_n`` (two phases, five edges, four requests)
     - fail at the first edge after the fall: acknowledged 14.7 ns after the request while ``rst_n`` is low,
       ID read as zero, template and descriptor writes lost (14 errors)
     - pass
   * - the same across ``mgmt_rst_n``
     - pass
     - pass
   * - memory test restarted by ``rst_n`` 420 and 2,004 core cycles after its start
     - MBIST_STATUS 0x1FFE1 (all 12 lane memories flagged)
     - 0x00001
   * - sign-off's design and bench checks, eight runs
     - \-
     - pass, 28.9 s together (26.2 s before the new cases)

A CI emulation of 26fe3c2 (clean clone, empty home, 3 cores) passed 8 of 8 in 18 min 15 s, beside the lane's
routing. Its function checks read, for the top, lines 97.6% and branches 96.4%, and mutants 29 of 30 (96.7%)
and 19 of 20 control mutants (95%), with survivors 11 and 106 as before and 30 set aside by rule; the new
start delay drew mutant 107 (bit 2 of the delay count stuck at 0), which ``test=tap_mbist`` catches.
``make mutant-proofs`` gave 10 of 11 tasks their expected result. ``prop106.fast0``, which drops the clock ratio
and failed on 868e833, now passes: with the cross resets clearing at once, the proof of 106 no longer needs the
ratio. The task stays in as a listed miss (tests/cases/mutants).

Lane
----

``make lane-views NUM_CORES=12`` from an empty build folder, started at 22:14. The lane is r17's and r20's to the
line: the same ECO lines (routed setup -18.3 ps and hold -4.3 ps at SS; 389 cells new, resized or moved, 806
nets routed again), the same markers after every routing pass (17,636 and 3,037 in the first routing; 18,021,
3,059, 2,452, 63, 8, 3, 3 and 0 in the ECO's), and the same final report (setup -6.7 ps and hold -6.5 ps at SS,
hold -3.3 ps at FF).

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (r20)
   * - synthesis
     - 3 min 27 s (2 min 0 s)
   * - floorplan
     - 1 min 42 s (50 s)
   * - placement
     - 8 min 41 s (7 min 6 s)
   * - clock tree and repair
     - 7 min 55 s (5 min 57 s)
   * - global route
     - 9 min 17 s (6 min 23 s)
   * - detailed route, two passes
     - 1 h 3 min 3 s (32 min 58 s)
   * - routed-database ECO
     - 2 h 10 min 15 s (1 h 3 min 42 s)
   * - final report, GDS, views
     - about 7 min (about 8 min)

The views were complete at 02:07, 3 h 53 min after the start against r20's 2 h 8 min. The early stages ran near
r20's pace; both routing stages ran at half of it, the ECO's first two passes partly beside the CI emulation.

Top
---

The top's stages ran on the lane's views from 02:07, with the lane's sign-off beside them (below). Each
``make`` target that depends on the lane's views runs the lane's ``finish`` again, which merges its GDS anew and
so rewrites the views. The first ``make top-synth`` and the ``make top-place`` after it both did so, which also
ran the top's synthesis a second time on the rewritten (identical) views, and a lane sign-off started between the
two was stopped and started again at 02:20. From placement on, the stages ran through ``make top/run`` and
``make top/grt`` and ``make top/route``, which do not touch the lane.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (r20)
     - result
   * - synthesis
     - about 1 min, the second time (2 min 2 s with the floorplan)
     - 18,238 cells, 2,425.6 um2, 4,301 registers and latches, 25 clock gates; 4,233 flops swapped to scan
       flops
   * - floorplan
     - 1 min 40 s
     -
   * - placement
     - 12 min 5 s (14 min 29 s)
     - placed at SS, func: setup -143.3 ps, TNS -622 ps, 19 endpoints, from ``u_lane3/dr_rdata[3]`` into
       ``u_regport.c_rdata[3]``; capture and mbist read the same
   * - clock tree and repair
     - 9 min 1 s (6 min 10 s)
     - setup repaired to +0.3 ps; hold -53.9 ps at SS on ``u_egress0.lane_pb_credit``, left to the ECO as in
       r20; ``mgmt_clk`` registers aligned at 747.3 ps against 739.2 ps for the register port's core registers
   * - global route
     - 8 min 3 s (5 min 26 s)
     - no overflow, 597,499 um (r20: 594,210)
   * - detailed route, two passes
     - 61 min 11 s (40 min 43 s; 12 threads, 19.8 GB peak)
     - 8,881 and 1,086 markers (r20: 9,474 and 1,141); 540,241 um

The worst placed paths are the descriptor read data from lane 3, whose pins lie about 500 um from the register
port in the west column; the repair after the tree closes them, as in earlier builds (run record R16 names the
same paths after routing).

.. image:: images/fernbird_dpr_grt_west_r21.png
   :width: 400

The west end of r21's top after global routing: the four template banks, the west column's logic and lane 0.

The crossing check of sign-off, run alone on the placed top (``signoff run signoff/fernbird_dpr.toml --only
crossings`` with the placed database standing for the final one, outside the build folder), passed 18 of 18
items. The new cross-reset stages were taken by the reset entry of ``u_reset.core_stage`` and
``u_reset.mgmt_stage`` in func and mbist, and by the test modes' entry for the reset pins in shift and capture.
This is a check of the configuration, not a sign-off figure.

``signoff run signoff/dpr_lane.toml -j 3 --record`` (80 min, beside the top's placement, tree and routing,
started again at 02:20 as above)::

  SIGNOFF PASS dpr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are r17's and r20's: setup +8.1 ps and hold +1.8 ps at SS, hold +4.2 ps at FF, 31.13 mW, a drop of
0.242%, 49,441 cells on 7,765.6 um2 (53.16%), no DRC marker, and lines, branches, mutants and control mutants
at 100%. Its ``--record`` left runs/signoff.csv unchanged.

Not run
-------

The top's routed-database ECO, its final report, GDS and views, its sign-off, and the project's checks and
simulations after them (chain check on the final databases, four-state check, shift and memory-test
simulations, flat timing, skew, layout checks, summed drop) have not run. The build stopped after the top's
detailed routing at 03:51, 5 h 36 min after the lane's start, so that the session could land. At this machine's
pace the rest takes about 4 h 30 min: the top's ECO (r20: 1 h 17 min) about 2 h 20 min, then its views, the
sign-off and the checks beside it. The build folder keeps every stage's database, so the next run starts from
``5_route.odb`` with ``make top-views`` on this folder, after checking that the RTL, constraints and flow are
still those of this record's commits.
