R18: the top's routed-database ECO with estimated new nets, hold cells taken out and clock wires kept
======================================================================================================

The runs of R18 repeat the top's routed-database ECO of r17 on r17's own routed top (``5_route.odb`` of
9c7512f, on the lane views of r17), with the ECO changed at the causes that the run record R17 names:
new nets timed without wires, hold cells that cost setup at SS, and a clock balanced on wires that the ECO's
routing then replaced. Each run takes a copy of r17's top build folder without its fill-stage results and
runs the fill stage (the ECO), the final report, the GDS, the views and the top's ``signoff run`` (-j 6,
with ``--record``), then flat timing on the lane sign-off of r17 and the layout checks. The lane is r17's
and is not built again.

Runs: ``t18`` (the ECO of 69bbf1b less the scan-output pass, the shedding beyond setup paths and the tap
chains behind the buffers), ``t20`` (t18 with the shedding everywhere and the scan-output pass; ended by the
kernel for memory in its routing, beside t18's sign-off and t21) and ``t21`` (the ECO of 69bbf1b). Three
earlier starts stopped at once and are named in the code comments: t18a and t18b at GRT-0703, and t20a,
whose scan-output pass let scan_en free. The ECO that stays, as of 7dcd48f, is t18's with the scan-output
pass.

What the probes on r17's final top showed
-----------------------------------------

The probes loaded r17's ``6_final.odb`` with its ``6_final.spef`` in OpenROAD with the flow's SDC (not
committed). They read the top's setup about 24 ps worse than sign-off (-145.8 against -122.0 ps at SS).

1. **New nets.** With the extraction read alone, as the ECO of r17 read it, a BUFx4f put 125 um from its
   load had 0 fF of wire on its output net, and the path through it read +445.8 ps; with a placement estimate
   made first and the extraction read over it, the net read 57.3 fF and the path -89.0 ps, while every net
   that was not changed kept its extracted wire. With the incremental global route also open, as the ECO
   had it, the resizer read a merged net from the global route before routing it, and the ECO stopped at its
   first buffer removal (t18a, t18b: ``GRT-0703``). The ECO now estimates changed nets from placement and
   keeps no incremental global route, since its routing session routes every net globally afresh.
2. **Hold cells on inputs.** 754 input paths missed setup at SS, each carrying 267 ps of hold cells on
   average (three HB4xp67 of about 115 ps at SS on ``oh_data[109]`` into ``u_ingress0.lane_oh_data[109]``,
   -110.9 ps). At FF most of them kept hold slack: of the 2,502 endpoints that inputs reach, 2,109 had their
   worst hold path from an input between 20 and 80 ps, and 270 below 20 ps. Taking out each hold cell whose worst hold path keeps its own delay plus 6 ps
   (``ECO_HOLD_MARGIN``) at SS and at FF, worst setup path first, took out 475 cells in 17 s and read setup
   -145.8 to -58.4 ps (TNS -28.11 to -3.08 ns), with hold unchanged (-4.9 ps at SS, -11.4 ps at FF). Going on through
   every other hold cell, the largest first, took out 717 more and the hold cells' share of cell area from
   13.30% to 10.60% (worst hold -6.0 ps at SS, -11.4 ps at FF).
3. **Scan outputs.** scan_en holds the gate in front of each scan output outside shift, so the flow, which
   repairs the main mode, never timed them. With those eight gates opened by case analysis and the outputs
   given -583.5 ps of output delay (the time that shift leaves a falling-edge launch, in the core clock's
   frame), ``scan_out[3]`` read -234.8 ps, against -230.7 ps at sign-off in shift, and nothing else moved.
   Letting scan_en free instead (t20a) timed the scan inputs and the whole scan_en tree at the core period,
   -4,115.6 ps at a chain's first SI pin.

t18
---

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - ECO
     - 1 h 18 min (12 threads, beside t20 and t21; 21.5 GB peak)
     - routed: setup -55.3 ps, hold -25.7 ps at SS and -31.8 ps at FF; tap balance 29 BUFx4f on 15 taps, tap
       means 723.6 to 752.0 ps against a register mean of 735.0 ps, lanes' registers 684.5 ps; 22 hold cells
       out; repaired: setup -44.2 ps, hold -46.9 ps at SS, -43.2 ps at FF; 1,685 cells new, resized or moved,
       3,256 nets routed again, 1,259 clock nets kept; markers 12,129, 2,473, 2,051, 26, 2, 2 and 0
   * - final report, GDS, views
     - 7 min
     - setup -57.9 ps at SS (TNS -10.47 ns), hold -2.9 ps at SS and -13.0 ps at FF
   * - sign-off (-j 6)
     - 57 min
     - SIGNOFF FAIL: 25 passed; open slack, clocks and electrical; ``levels`` failed, since the lane's GDS was
       judged by r17's sign-off in another clone, whose record this folder does not hold

Sign-off of t18 against r17's top (same lane, same routed database before the ECO):

.. list-table::
   :header-rows: 1

   * - item
     - r17
     - t18
   * - setup, func at SS
     - -122.0 ps, 417 endpoints, TNS -15.24 ns
     - -57.4 ps, 522 endpoints, TNS -10.22 ns (``oh_data[215]`` into ``u_ingress1.lane_oh_data[87]``)
   * - hold, func at SS / TT / FF
     - -20.0 / -12.8 / -16.8 ps (362 endpoints at FF)
     - -3.5 / -11.9 / -13.7 ps (63 endpoints at FF; ``pb_credit[1]``)
   * - shift, output setup at SS
     - -230.7 ps (``scan_out[3]``)
     - -278.9 ps (``scan_out[4]``; t18 has no scan-output pass)
   * - shift, hold at SS / FF
     - \- / -28.8 ps
     - -22.0 / -30.7 ps (``scan_in[3]`` into ``u_tmpl``)
   * - port registers over 41.65 ps from the mean
     - 11, up to 53.1 ps
     - 3, up to 55.9 ps (``u_egress3.lane_pb_credit``, moved a stage up by the ECO for hold)
   * - pins over the slew limit at SS / TT / FF
     - 80 / 38 / 40
     - 50 / 16 / 9 (worst ``_25010_/B``, a scan-output gate's scan_en input, 0.561 ns)
   * - cell area
     - 4,025.3 um2
     - 3,992.5 um2
   * - flat timing, setup at SS (func / shift)
     - -147.7 / -261.8 ps
     - -152.8 / -306.9 ps
   * - flat timing, hold at SS / FF (shift at FF)
     - -46.1 / -20.9 ps (-32.8 ps)
     - -21.2 / -13.1 ps (-30.1 ps)
   * - skew across the hierarchy at SS
     - 127.3 ps
     - 118.8 ps
   * - hold cells' share of the top's cell area
     - 13.29%
     - 12.50%

Where the clock went
--------------------

The ECO keeps the clock nets' wires through its routing (``FLW-0759``), but the router changed 543 of the 1,259
kept nets (``FLW-0760``), and the north strip's taps came out 36 to 66 ps later at their inputs than the ECO
had read them (``6_eco_placed.odb`` on ``6_eco.spef`` and the estimates, against ``6_final.odb`` on
``6_final.spef``, at SS):

.. list-table::
   :header-rows: 1

   * - buffer input
     - ECO
     - final
   * - ``clkbuf_north_half0_0`` / ``half1_0``
     - 455.2 / 451.2 ps
     - 470.8 / 476.9 ps
   * - ``clkbuf_tap1_0`` to ``tap3_0``
     - 535.3 to 535.5 ps
     - 571.5 to 581.5 ps
   * - ``clkbuf_tap4_0`` to ``tap7_0``
     - 525.6 ps
     - 578.1 to 591.1 ps
   * - south strip's taps
     - 512.4 to 543.9 ps
     - 515.9 to 554.8 ps

Two causes: ``clknet_north_5``, which the ECO did not change, went from 46.2 to 71.0 fF extracted (the router
changed it), and the strip nets in front of the taps, whose pins the tap balance changed by putting its
chains in front of the tap buffers, were read on a placement estimate (the equal 525.6 ps above) and routed
again (``clknet_north_half1_0`` from 35.3 to 48.9 fF). On t18's worst setup path the register that the
inputs' budgets count from sits at 738 ps (SS, without derate) and the capturing register
``u_ingress1.lane_oh_data[87]`` at 692 ps, and the path carries two HB4xp67 of 106.8 and 122.1 ps, one of them
from the ECO's own hold repair, which put 462 cells in against the clock that it read. 69bbf1b put the tap chains behind the tap
buffers, so that the strip nets keep their pins and wires (t21, below); 7dcd48f put them back.

.. image:: images/fernbird_dpr_routed_t18.png
   :width: 600

t18's routed top.

t20 and t21
-----------

t20 took out 365 more hold cells beyond the setup paths (37.25 um2) and opened the eight scan-output gates
for its setup repair; the kernel ended its routing for memory in the fourth pass (1,657 markers), beside
t18's sign-off and t21's routing. t21 ran the ECO of 69bbf1b: t18's with the scan-output pass, hold cells taken
out everywhere, and the tap chains behind the tap buffers.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - ECO
     - 1 h 57 min (6 threads, beside t18's sign-off and t20; 19.0 GB peak)
     - tap balance 30 BUFx4f on 15 taps, tap means 732.7 to 763.5 ps against a register mean of 747.4 ps,
       lanes' registers 684.5 ps; 100 hold cells out on setup paths and 230 elsewhere (23.47 um2); scan
       outputs from -170.8 to better than -8.6 ps on the ECO's reading; repaired: setup -51.6 ps, hold -40.5 ps
       at SS and -37.2 ps at FF; 1,659 cells new, resized or moved, 3,438 nets routed again; 549 of 1,274 kept
       clock nets changed by the router; markers 11,733, 2,448, 2,131, 34, 1, 1 and 0
   * - final report, GDS, views
     - 13 min
     - setup -115.7 ps at SS (TNS -9.15 ns), hold -18.8 ps at SS and -22.5 ps at FF
   * - sign-off
     - ended after its timing reports, at 9 min, for the session's end
     - from its timing reports: setup -115.7 ps at SS in func; hold -17.4 / -16.4 / -20.0 ps at SS / TT / FF;
       shift output setup -277.3 ps at SS (``scan_out[3]``), -68.8 ps at TT; shift hold -24.4 ps at SS and
       -32.5 ps at FF; no other check was read
   * - hold cells' share (the layout check's script on t21's database)
     - 
     - 11.54% (t18 12.50%)

With the chains behind the tap buffers the ECO read the north strip's taps as late as they are, padded every
other tap up to a register mean of 747.4 ps, and left the template banks' clocks, which the balance does not
count, and the lanes' registers behind: the worst setup path runs from ``u_ingress3.fetch_index[6]``, clocked at
785.9 ps through the north tap 6 and its chain, to ``u_tmpl.u_bank2.u_ram/addr_in[6]``, clocked at 614.8 ps
(both at SS with the derate). Inputs gained (``oh_data`` into ``u_ingress``: 314 endpoints, worst -29.1 ps in a
probe at SS, against 676 and -79.6 ps for t18), so the loss is in the clock's target, not in the reading.

The scan-output pass read the outputs repaired in the ECO, but sign-off read ``scan_out[3]`` at -277.3 ps, 308
ps of it in the 45 fF wire into its gate ``_25011_`` and the gate; why the ECO read that stage so much faster is
not found.

7dcd48f puts the chains back in front of the tap buffers and takes hold cells out on setup paths only, and
keeps the scan-output pass, which read no worse than t18 without it (-278.9 ps). The ECO of 7dcd48f has not been run as such; it is t18's with
the scan-output pass.

What stays open after t18
-------------------------

- Flat timing's worst setup path (-152.8 ps at SS) is ``u_regport.dr_wdata[5]`` into ``u_lane3/dr_wdata_q[5]``:
  the top's last BUFx6f drives 89.6 fF to lane 3's pin, which sees 623 ps of slew, and the lane's input hold
  cell then takes 294 ps. The lane's timing view gives its pins no slew limit, so neither the flow's repair
  nor sign-off's electrical check sees that slew; timed on the top's database with the lane's view (a probe
  of t18 at SS), paths from ``u_regport`` into the lanes do not miss. A slew limit on the lanes' input pins in the top's constraints would let
  both see it; it is not in 7dcd48f.
- The router still changes kept clock nets (543 of 1,259 in t18), among them the north strip's trunk.
- The inputs' capture registers sit ahead of the register that their budgets count from, and hold cells
  that the ECO puts in against its own reading of the clock stay on those paths.

