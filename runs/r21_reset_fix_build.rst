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

Top from the routed database
----------------------------

The top's remaining stages ran in a later session on the same build folder, from r21's ``5_route.odb``. The
commits after 26fe3c2 change documents, run records and pictures only, so the RTL, constraints and flow are
the ones the folder was built from. In a new checkout every source file is newer than the build folder, so ``make
top/finish`` began synthesis again; it was stopped within a minute, after it had rewritten only the canonical
RTL file of the first step, and the stages ran as ``make top/do-finish`` and ``make top/do-gds`` (the flow's
targets without prerequisites, 12 threads), then the views' rule with the final GDS marked as made (``make -o
.../6_final.gds build/fernbird_dpr/views/fernbird_dpr.gds``).

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (r20)
     - result
   * - routed-database ECO
     - 2 h 32 min 32 s (1 h 16 min 41 s; 12 threads, 21.9 GB peak)
     - read routed at SS: setup -42.2 ps, hold -29.6 ps; at FF hold -33.0 ps. Repaired, before its routing,
       at SS: setup -61.6 ps (TNS -7.16 ns), hold -46.5 ps; at FF hold -39.3 ps. 1,836 cells new, resized or
       moved, 3,469 nets routed again; 498 of the 1,141 kept clock nets changed by the router; 11,355, 2,472,
       2,000, 15, 2, 2 and 0 markers
   * - final report
     - 7 min (final report, GDS and views 9 min)
     - setup -87.2 ps at SS (TNS -7.76 ns, ``u_lane3/dr_rdata[31]`` into ``u_regport.c_rdata[31]``), hold
       -31.8 ps at SS (``pb_credit[1]``) and -35.2 ps at FF
   * - GDS and views
     - 3 min
     -

The ECO's own lines::

  [INFO FLW-0736] tap balance: 22 BUFx4f on 10 taps, 0 taken out, tap means now 735.0 to 761.2 ps against a register mean of 742.4 ps
  [INFO FLW-0732] mgmt_clk alignment: 2 BUFx4f added, registers now at 738.5 ps, core registers of the register port at 734.0 ps
  [INFO FLW-0745] chain buffers: 176 on 35 nets over the slew limit
  [INFO FLW-0758] hold cells: 0 taken out
  [INFO FLW-0755] hold skew: u_egress0.lane_pb_credit$_SDFF_PP0_ one stage up, 22.4 ps earlier at SS, hold -52.2 ps, setup 88.3 ps
  [INFO FLW-0741] repaired, unextracted new wires: WC setup WNS -61.6 ps TNS -7164.7 ps, hold WNS -46.5 ps TNS -130.5 ps
  [INFO FLW-0741] repaired, unextracted new wires: BC setup WNS 145.7 ps TNS 0.0 ps, hold WNS -39.3 ps TNS -394.1 ps
  [INFO FLW-0760] ECO routing: 498 of 1141 kept clock nets' wires changed by the router

.. image:: images/fernbird_dpr_routed_r21.png
   :width: 600

The routed top of r21 (power nets hidden).

Sign-off of the top
-------------------

``make signoff-top-checks SIGNOFF_TOP_CORES=6 CHECK_CORES=6`` (the top's sign-off with ``--record``, then
flat timing and the summed drop), beside the memory-test simulation and ``make signoff-tests``. The sign-off
took 89 min::

  SIGNOFF FAIL fernbird_dpr (not signed off): 26 passed; failed: clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The clocks check failed on its pending row alone: every port register and clock pin met its limit, so sign-off
asked for the row to go (``nothing fails under the pending row fernbird_dpr:clocks: remove the row``). The row
was removed, and the clocks check run again alone (``--only clocks``, its own output folder) on the same
build: ``PASS clocks 44 of 44 items passed`` (24 min). The whole sign-off, run again without the row and
without ``--record`` in its own output folder (89 min, -j 6)::

  SIGNOFF OPEN fernbird_dpr (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - r20
     - r21
   * - setup, SS, func
     - -68.6 ps, 498 endpoints, 9.27 ns in all
     - -87.2 ps, 327 endpoints, 7.82 ns in all (``u_lane3/dr_rdata[31]`` into ``u_regport.c_rdata[31]``)
   * - hold, SS / TT / FF, func
     - -2.4 / -9.9 / -13.3 ps
     - -37.0 / -33.6 ps (``pb_credit[1]`` into ``u_egress1.lane_pb_credit``; 4 and 31 endpoints) / -35.2 ps
       (``u_regport.c_addr[3]`` into ``u_lane0/dr_addr[3]``; 288 endpoints)
   * - output setup, shift, SS
     - -178.4 ps
     - -204.0 ps (``scan_out[5]``, 7 outputs)
   * - hold, shift
     - -32.4 ps (FF)
     - -49.3 ps at SS (``scan_in[0]`` into ``u_regport.m_addr[4]``, 8 endpoints), -35.2 ps at FF
   * - pins over the slew limit, SS / TT / FF
     - 122 / 80 / 77
     - 60 / 34 / 13 (worst ``chainbuf18280/A``, 0.580 ns at SS)
   * - port registers from the mean, SS / TT / FF (limit 41.65 ps)
     - 54.4 / 45.5 / 41.7 ps
     - 34.8 / 28.5 / 30.3 ps, none over; clock slew 57.0 ps at TT (limit 60)
   * - power, drop
     - 169.3 mW; 1.124% VDD, 1.215% VSS
     - 169.2 mW; 1.124% VDD, 1.215% VSS (estimates, typical-only SRAM views)
   * - cell area
     - 3,992.9 um2
     - 3,992.1 um2

The crossing check passed 18 of 18 items on the final top, the new cross-reset stages under the reset entry, as
in the trial on the placed top. DRC, LVS, equivalence (with ``scan_en`` at 0), the bench on RTL and netlists,
coverage and mutants (the same survivors, 11 and 106, and 30 set aside) passed.

The setup miss moved from r20's template data into lane 2 to lane 3's descriptor read data into the register
port, the paths that placement already named as the worst (500 um from the west column). The ECO's repair
reached -61.6 ps on them before its routing, against -42.2 ps read on the routed top before it, and its
routing took them to -87.2 ps. The hold misses at SS and TT are the pb_credit inputs again, now four of them,
although the ECO moved ``u_egress0.lane_pb_credit`` a stage up for hold; at FF most of the 288 are the
register port's descriptor address and data into the lanes. The worst slew pins are new: 19 pins of one net
(``_06886_``, driven by a NAND2x1 with 18 loads) read 0.56 to 0.58 ns at SS, 7 of them the inputs of chain
buffers that the ECO's slew pass put on that net. The pass splits a long net into chains from its driver but
leaves the driver's size, so each chain's head adds a load to a weak driver.

Checks and simulations after the views
--------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - r21
   * - chain check, final databases
     - pass: 8 lane chains of 1,076; chip chains of 4,834 (one) and 4,833 (seven), every scan flop on one
       chain
   * - four-state check after reset
     - pass: 240 samples, no control output unknown
   * - shift simulation through the eight chip chains
     - pass: 38,679 bits, no mismatch (9,668 cycles)
   * - layout checks
     - lane hold buffers 7.21%, lane SLVT 9.1%, top SLVT 3.4%, lane aspect 1.194, channels 10.8 um pass;
       top hold buffers 12.41% (r17: 13.29%) and lane utilization 53.2% fail as listed
   * - memory test through the test access port, final netlists
     - fail: 2 errors (below); every memory-test figure as expected
   * - flat timing, both netlists and the sign-off runs' parasitics
     - fail: setup -93.2 ps at SS (func, capture, mbist; into ``u_lane3/dr_wdata_q[7]``, 530 endpoints),
       -192.4 ps in shift (``scan_out[5]``); hold -17.2 ps at SS, -30.8 ps at FF (``u_regport.c_addr[3]``
       into ``u_lane0/dr_addr_q[3]``, 360 endpoints); r17: -147.7, -46.1 and -20.9 ps
   * - core-clock skew across the hierarchy
     - 85.3 ps at SS (pass), 112.0 ps at FF (fail, against 100 ps); r17: 127.3 and 105.6 ps
   * - summed drop at 1.25 times the workload
     - pass: 1.708% VDD, 1.807% VSS against 3% (estimates, typical-only SRAM views)

``make signoff-top-checks`` took 2 h 12 min in all (flat timing, skew and the summed drop 42 min after the sign-off),
``make signoff-tests`` 50 min and ``make mbist-sim NUM_CORES=5`` 1 h 25 min (19 min to build, 55 min to
run).

The memory-test simulation runs ``test=tap_mbist`` on the final netlists. The memory test read status 00001
after 3,145 cycles, each of the three planted stuck cells set its macro's fail flag and no other, and both
tests that ``rst_n`` interrupts (420 and 2,004 cycles in) read 00001 2,725 cycles after the reset, the result
that 801978d asks for. The run still ends with ``BENCH FAIL`` on two errors, one at each of those resets::

  30797.596 ns ERROR ready or valid did not fall with the core reset: hv_ready 1111 oh_ready 1111 pb_valid 0000
  35777.050 ns ERROR ready or valid did not fall with the core reset: hv_ready 1111 oh_ready 1111 pb_valid 0000

The bench samples the ready outputs 1 ps after ``rst_n`` falls. In the netlist they fall through the reset
unit's stage ``core_stage[1]``, whose asynchronous clear the simulation's flop models give a 50 ps delay to
the output, so the sample comes before the fall. The check of every clock edge during the reset (ready low
while ``rst_n`` is low) did not fire. The two restarts entered ``test=tap_mbist`` with 801978d, so this is the
first netlist run that reaches the check; the bench runs of sign-off's gate-level check passed. The miss stays
listed: whether the bench's check must allow the clear's delay to the pins, or the outputs must follow the pin
with less delay, has not been settled.

Not run
-------

A clean ``make signoff`` of one commit: the lane and the top's stages up to detailed routing ran in one session
and the rest in the next, on the same build folder.
