Fernbird-DPR integration notes
==============================

Fernbird-DPR is placed on the chip as one hard block, ``fernbird_dpr``, with an outline of 650.376 x 210.128 um.
It holds its four lane partitions (``dpr_lane``, placed in a row east of a west column) and 16 SRAM macros.
Its signal pins lie on the west, north and south edges, and the east edge has none. The block has one supply
pair, which the chip's bumps feed at a 48 um pitch onto an M8 and M9 mesh of the block's own. Signals are
routed on M1 to M7. The ports and registers are given in Fernbird-DPR interface, and the floorplan and clock
plan in Fernbird-DPR specification.

The views at hand are those of run r21, built from the current RTL (26fe3c2): the lane's, which is signed off,
and the top's, built from synthesis on them and finished with one ECO round, which is not signed off; every
miss stands in ``signoff/pending``. Lane figures below are from r13 unless a row names another run.

Pins
----

Pins on the north and south edges are on M5 (0.024 x 0.48 um), and pins on the west edge are on M4
(0.48 x 0.024 um), each on a track of its layer at the die boundary. The positions below are those of the
abstract of run r10, placed by ``flow/fernbird_dpr/pins.tcl``, which has not changed since. The edges carry
1,176 pins on the north, 584 on the south and 108 on the west.

A budget is the external input or output delay of the block's constraints, counted from the mean clock
arrival of the block's registers, and every minimum delay is 0. The share is that of the functional period of
the clock named. The top's budgets are fixed times, the same in every mode. Every input is taken as driven by a
``BUFx4_ASAP7_75t_R`` and every output as loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - width
     - dir
     - clock
     - budget
     - share of the period
   * - north
     - ``hv_data``, ``hv_meta``, ``hv_last``, ``hv_valid``
     - 4 x 128, 4 x 32, 4, 4
     - in
     - ``clk``
     - 300 ps
     - 36.0%
   * - north
     - ``hv_ready``
     - 4
     - out
     - ``clk``
     - 300 ps
     - 36.0%
   * - north
     - ``oh_data``, ``oh_last``, ``oh_valid``
     - 4 x 128, 4, 4
     - in
     - ``clk``
     - 420 ps
     - 50.4%
   * - north
     - ``oh_ready``
     - 4
     - out
     - ``clk``
     - 420 ps
     - 50.4%
   * - south
     - ``pb_data``, ``pb_side``, ``pb_valid``
     - 4 x 128, 4 x 16, 4
     - out
     - ``clk``
     - 540 ps
     - 64.8%
   * - south
     - ``pb_credit``
     - 4
     - in
     - ``clk``
     - 540 ps
     - 64.8%
   * - west
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - 1, 1, 14, 32
     - in
     - ``mgmt_clk``
     - 2.0 ns
     - 40% (20% in shift)
   * - west
     - ``reg_ack``, ``reg_rdata``
     - 1, 32
     - out
     - ``mgmt_clk``
     - 2.0 ns
     - 40% (20% in shift)
   * - west
     - ``tms``, ``tdi``
     - 1, 1
     - in
     - ``tck``
     - 8 ns
     - 40%
   * - west
     - ``tdo``
     - 1
     - out
     - ``tck``, falling edge
     - 8 ns
     - 40%
   * - west
     - ``scan_in``
     - 8
     - in
     - ``clk``
     - 4 ns in every mode
     - 40% of the shift period
   * - west
     - ``scan_en``, ``scan_out``
     - 1, 8
     - in, out
     - ``clk``
     - 4 ns, in shift only
     - 40% of the shift period
   * - west
     - ``test_mode``
     - 1
     - in
     - static
     - case analysis
     - \-
   * - west
     - ``clk``, ``mgmt_clk``, ``tck``
     - 1, 1, 1
     - in
     - \-
     - see Clocks and modes
     - \-
   * - west
     - ``rst_n``, ``mgmt_rst_n``, ``trst_n``
     - 1, 1, 1
     - in
     - asynchronous
     - see Resets
     - \-

The pins of lane l stand over lane l's own outline, so that the block's input and output staging sit right
behind them. From west to east, the north edge carries ``hv_meta``, ``hv_valid``, ``hv_last``, ``hv_ready`` and
``hv_data`` over the west half of each lane and ``oh_valid``, ``oh_last``, ``oh_ready`` and ``oh_data`` over its
east half. The south edge carries ``pb_valid``, ``pb_credit``, ``pb_side`` and ``pb_data``. Bits are in
ascending order within each bus slice.

.. list-table::
   :header-rows: 1

   * - lane
     - ``hv_`` pins, north (x, um)
     - ``oh_`` pins, north (x, um)
     - ``pb_`` pins, south (x, um)
   * - 0
     - 94.284 to 141.612
     - 162.108 to 207.948
     - 119.292 to 207.948
   * - 1
     - 240.732 to 288.060
     - 308.556 to 354.396
     - 265.740 to 354.396
   * - 2
     - 387.180 to 434.508
     - 455.004 to 500.844
     - 412.188 to 500.844
   * - 3
     - 533.628 to 580.956
     - 601.452 to 647.292
     - 558.636 to 647.292

The west pins lie between y = 90.06 and 120.06 um, between the upper and lower template banks. From south to
north they are ``scan_out``, ``scan_in``, ``scan_en``, ``test_mode``, ``tdo``, ``tdi``, ``tms``, ``trst_n``,
``tck``, ``mgmt_rst_n``, ``mgmt_clk``, ``reg_ack``, ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``,
``reg_rdata``, ``rst_n`` and ``clk``, with ``clk`` at the north end (y = 120.06 um).

Clocks and modes
----------------

The three clocks are asynchronous to each other, except that ``clk`` and ``mgmt_clk`` come from one tester
clock in shift. Every clock has a setup uncertainty of 25 ps and a hold uncertainty of 8 ps, and the
constraints derate cell and wire delays by 5% either way and the SRAM macros' cell delays by 10%.

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - func
     - shift
     - capture
     - mbist
   * - core
     - ``clk``
     - 833 ps
     - 10 ns
     - 833 ps
     - 833 ps
   * - management
     - ``mgmt_clk``
     - 5 ns
     - 10 ns, in phase with ``clk``
     - 5 ns
     - 5 ns
   * - test access
     - ``tck``
     - 20 ns
     - 20 ns
     - 20 ns
     - 20 ns

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - top constraints
     - lane constraints
   * - func
     - 0
     - 0
     - ``constraints/fernbird_dpr/func.sdc``
     - ``constraints/dpr_lane/func.sdc``
   * - shift
     - free, timed at 4 ns
     - 1
     - ``constraints/fernbird_dpr/shift.sdc``
     - ``constraints/dpr_lane/shift.sdc``
   * - capture
     - 0
     - 1
     - ``constraints/fernbird_dpr/capture.sdc``
     - ``constraints/dpr_lane/capture.sdc``
   * - mbist
     - 0
     - 0
     - ``constraints/fernbird_dpr/mbist.sdc``
     - ``constraints/dpr_lane/mbist.sdc``

Each mode file sets its mode and sources the functional file of its level. That file reads the sign-off
installation's ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which ties each port delay to the register
nearest the mean clock arrival, so the constraints need that installation to be read. The pin values that a
tester holds in each mode are given in Fernbird-DPR test procedures, section Modes and test pins.

In shift, ``clk`` and ``mgmt_clk`` must come from one 10 ns clock and reach the block's two pins in phase. The
register port's fields and the head of scan chain 0 then pass from the management domain to the core domain
on paths that are timed with their hold checks. The block delays its ``mgmt_clk`` tree to the register port's
core registers for this. Any skew between the two pins at chip level therefore comes off the shift hold slack
of these paths, which read -57.3 ps at SS in run r10 (``u_regport.c_ack`` into its synchronizer).

Clock insertion delay
---------------------

The ``.latency`` views give the mean clock latency of a level's registers behind each of its clock pins, midway
between early and late, with the clock source latency set to 0. The block's port budgets count from that mean.
The chip's registers on the block's port paths should therefore be clocked later than the block's clock pin by
the figure of that pin, so that they meet the block's registers at the same time. The top's tree is balanced in
the same way against the lanes, whose registers sit the lane's latency behind the lane's clock pin at the
middle of its north edge.

.. list-table::
   :header-rows: 1

   * - clock pin
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - views
   * - top ``clk``
     - 683.3
     - 518.5
     - 424.4
     - r21
   * - top ``mgmt_clk``
     - 692.0
     - 504.1
     - 393.2
     - r21
   * - top ``tck``
     - 165.2
     - 118.6
     - 93.2
     - r21
   * - lane ``clk``
     - 286.0
     - 216.1
     - 176.3
     - r21 (signed off; r17's to the line)

The figures are taken in the functional mode. The ``mgmt_clk`` figure includes the buffer chain at its root that
aligns it to the register port's core registers for shift (sized at the tree stage and mended in each ECO
round). The top's tree allows for the lane's latency from the lane's views, so the top's figures change
with every new lane view and must be read from the views that go with the netlist in use. The top's rows above
are those of run r21, which is not signed off.

In run r10, flat timing put the top's registers at a mean of 733.3 ps at SS and the lanes' registers at 708.0
to 711.0 ps. The top's own registers spread over 232.5 ps, however, so the core-clock skew across the hierarchy
read 232.5 ps at SS and 155.8 ps at FF against the specification's 100 ps. The top's port registers lay up to
123.3 ps from the mean at SS, where 41.65 ps (5% of the period) is allowed, and a port path gains or loses
that much against its budget. The budgets above are therefore not yet held by the routed top.

Resets
------

The minimum lengths and outcomes are those of Fernbird-DPR interface, section Resets.

.. list-table::
   :header-rows: 1

   * - reset
     - pin
     - domain
     - minimum length
     - after release
   * - core
     - ``rst_n``
     - ``clk``
     - 24 core and 4 management cycles, 20 ns
     - ``hv_ready`` and ``oh_ready`` rise within 6 core cycles
   * - management
     - ``mgmt_rst_n``
     - ``mgmt_clk``
     - 4 management and 8 core cycles, 20 ns
     - a held request is taken within 4 management cycles once the core half is idle
   * - test access
     - ``trst_n``
     - ``tck``
     - 1 test clock cycle, 20 ns
     - Test-Logic-Reset, with IDCODE selected
   * - lane l
     - LANE_RESET bit l (register)
     - ``clk``
     - 8 core cycles, set and cleared by two register writes
     - lane l restarts with 16 credits

``rst_n`` and ``mgmt_rst_n`` are asserted asynchronously and released through two-stage synchronizers, and
``trst_n`` clears the test access port asynchronously. The constraints bound the path from ``rst_n`` to
833 ps, from ``mgmt_rst_n`` to 5 ns (both 10 ns in shift and capture) and from ``trst_n`` to 20 ns, each with
its hold check cut. In shift and capture ``test_mode`` bypasses the synchronizers, so the tester drives the
resets directly and changes them at least 10 ns before the edge that samples them. ``hv_ready``, ``oh_ready``
and ``pb_valid`` are gated by the asynchronously asserted core reset, and ``reg_ack`` by the management reset.

The two input streams of a lane are paired by count. The parser and the match-action stage that feed the block,
and the packet buffer that it feeds, must therefore be reset with ``rst_n`` (for a lane reset, that port's own
stages). Both streams must restart at the first beat of a packet, and the packet buffer must drop the lane's
partial headers. The packet buffer's reset also keeps it from returning credits for beats sent before the
reset.

Power and bumps
---------------

The block has one supply pair, ``VDD`` and ``VSS``, with its supply pins on the M9 straps that the bumps feed.
The top's grid is set in ``flow/fernbird_dpr/pdn.tcl``.

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - pitch (um)
     - use
   * - M1, M2
     - 0.018 um rails
     - 0.54
     - standard-cell rows of the top and the lanes
   * - M5
     - 0.12 um, a VDD and a VSS strap 0.072 um apart
     - 4.32 (2.16 over the template banks)
     - straps of the top and the lanes, and the macros' M4 supply bars
   * - M6
     - 0.288 um, 0.096 um apart
     - 4.32
     - straps of the top and the lanes, and the lanes' supply pins
   * - M7
     - 0.544 um, 0.128 um apart
     - 8.64
     - top straps, shared with signals, with vias onto the lanes' M6 pins
   * - M8
     - 2.0 um, 1.0 um apart
     - 6.0
     - mesh, horizontal, power only
   * - M9
     - 2.0 um, 1.0 um apart
     - 6.0
     - mesh, vertical, power only, the block's supply pins

At 2.0 um every 6 um, each rail takes a third of M8 and of M9. In run r10 these straps were 1.6 um wide at a
12 um pitch, and the abstract of r10 still shows 54 M9 straps of 1.6 um a rail. The next abstract will carry
twice as many straps, each 2.0 um wide.

The bump map takes as many bumps at the 48 um pitch as fit with their 16 um pads inside the outline, 14 x 5,
centred on the die. Bump (i, j), for i from 0 to 13 and j from 0 to 4, lies at x = 13.188 + 48i and
y = 9.064 + 48j um and is VDD where i + j is even, so 35 bumps serve each rail. ``make bumps`` writes the feed
points of the static drop analysis from the floorplan's grid (``flow/fernbird_dpr/bumps.tcl``) into
``signoff/fernbird_dpr.bumps.toml``. Each bump feeds every M9 strap of its rail under its pad at three points
6 um apart. Three VDD straps fall under each VDD bump and two VSS straps under each VSS bump, which gives 315
VDD and 210 VSS feed points. The analysis holds every feed point at the ideal supply, so drop in the bumps and
above them is not part of the figures below. The final offset of the map is set at chip integration, and the
drop must then be analysed again with the feed points of that map.

The limits are each level's share of the specification's 3% per rail at 1.25 times the power of sustained
minimum-header traffic, taken at the workload's own power (Fernbird-DPR specification, section Power).

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
     - run
   * - power at SS under the sustained workload, block (each lane counted at the power of its own run)
     - 169.19 mW
     - \-
     - sign-off of the top of r21 with the lane of r21 (``fernbird_dpr``, 26fe3c2)
   * - power at SS under the sustained workload, the top's own cells and template banks
     - 44.99 mW
     - \-
     - r12, on the top routed once with the lane of r11
   * - power at SS under the sustained workload, lane
     - 31.13 mW
     - \-
     - sign-off of the lane of r21 (``dpr_lane``, 26fe3c2)
   * - static drop, top, VDD
     - 1.12%
     - 2.0%
     - sign-off of the top of r21, 14 x 5 bumps (315 VDD and 210 VSS feed points) and the M8 and M9 mesh
   * - static drop, top, VSS
     - 1.22%
     - 2.0%
     - sign-off of the top of r21, as above
   * - static drop, lane
     - 0.24% VDD, 0.23% VSS
     - 0.4%
     - sign-off of the lane of r21
   * - static drop of both levels summed, at 1.25 times the workload
     - 1.708% VDD, 1.807% VSS
     - 3%
     - scripts/ir_drop.py on both sign-off reports of r21

Every figure in this table is an estimate, since the SRAM macros have typical views only. The macros are
counted at 5 mW for each 256x128 and 3 mW for each 256x64 at one access a cycle. The top's drop of r12,
taken the same way on the top routed once before its ECO, had read 0.64% and 0.69%; r10's mesh and 13 x 4
map had read 2.61% and 3.04%.
The drop is measured by the power and ir checks of ``signoff run`` on the routed top, which ``make signoff``
runs after ``make top-views``, and the summed drop of both levels is then formed by ``scripts/ir_drop.py``.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - level
     - signal routing (``MAX_ROUTING_LAYER``)
     - signal pins
     - supply pins
     - supply layers
   * - lane
     - M1 to M6 (M6)
     - M5, north and south edges
     - M6
     - M1, M2, M5, M6
   * - top
     - M1 to M7 (M7)
     - M4 on the west edge, M5 on the north and south edges
     - M9
     - M1, M2, M5, M6, M7 (shared with signals), M8, M9

M8 and M9 carry power only, and the SRAM macros block M1 to M4. The abstract blocks every layer that the level
occupies. The top's abstract of run r10 blocks M1 to M9 from x = 0 to 649.296 um over the full height, so no
chip wire can cross the block. Only V9 and the Pad layer above M9 are left to the chip, for the bump
connections onto the M9 straps. That blockage stops 1.08 um short of the east edge, and the chip should treat
the whole outline as blocked all the same.

Hold budgets across the hierarchy
---------------------------------

At the block's own ports every minimum delay is 0, so no hold budget is shared with the chip. The block meets
hold for an input that changes at its registers' mean clock arrival or later, and the chip must meet hold for
an output that changes from that time on.

Inside the block, the lane's input hold budgets are split with the top in ``constraints/dpr_lane/func.sdc``,
which the other modes of the lane source. An input's minimum delay there is the least time after the lane
registers' mean clock arrival at which the top can change that input, so the lane adds hold delay only beyond
it. Without the split, the lane would carry hold buffers at these inputs in all four copies, although the top's
side of the path already delays the data. Each budget is held under the least arrival that flat timing read at
FF on the routed top of r10 with the lane of r08.

.. list-table::
   :header-rows: 1

   * - lane inputs
     - hold budget (ps after the lane's mean)
     - least arrival at FF (ps, r10)
     - margin (ps)
     - top side of the path
   * - ``rst``
     - 100
     - 267.7
     - 167.7
     - the pipeline of lane reset registers in the strips
   * - ``hv_`` inputs
     - 20
     - 25.9
     - 5.9
     - the input staging registers beside each lane
   * - ``oh_`` inputs
     - 20
     - 32.1
     - 12.1
     - the input staging registers beside each lane
   * - ``tp_data``
     - 40
     - 60.8
     - 20.8
     - the clock-gated template register after the template store's rotation multiplexer
   * - ``tp_valid``
     - 10
     - 90.7
     - 80.7
     - a register in the template store
   * - ``tp_beat``
     - 10
     - 16.9
     - 6.9
     - a register in the template store
   * - ``scan_in``
     - 30% of the period (250 in func, 3,000 in shift)
     - 489.7
     - 239.8 in func
     - a lockup latch, which passes its bit at the falling edge
   * - ``dr_``, ``bist_``, ``pb_credit``
     - 0
     - -17.2 at the earliest
     - -17.2
     - logic in the west column (``dr_``, ``bist_``) and a register in the south strip (``pb_credit``)

The margin is what the top must keep on its side. An edit of the top that shortens one of these paths, or moves
the lanes' clock pins later against the top's registers, by more than the margin breaks hold in flat timing,
although neither level's own timing shows it. ``dr_``, ``bist_`` and ``pb_credit`` keep a budget of 0, although the
top delivered them as early as 17.2 ps before the lane's mean in r10, so flat timing must find that much hold
slack inside the lane for them. The lane's sign-off configuration states these budgets as shares of the period
(12.5% for ``rst``, 2.5% for the streams, 5% for ``tp_data`` and 1.5% for ``tp_beat`` and ``tp_valid``). At
833 ps these are 104, 21, 42 and 12 ps, a few picoseconds above the constraints' figures, so the constraints
time the lane's hold slightly harder than sign-off does.

The lane of r08 was built before the split, with every input's hold budget at 0, so the split takes effect
with the lane of r11. Flat timing across both levels (``make flat-timing``, one corner and one mode a session)
checks these margins at FF on every run. In it the top's two-cycle paths into the scan inputs of lanes 1 to 3
lapse (warning 1551), since those pins are no endpoints once the hierarchy is flat, and the paths from the lane
ahead are counted there with one cycle.

Hand-off views
--------------

``make top-views`` takes the top through routing, fill and GDS and writes its views into
``build/fernbird_dpr/views``. ``make lane-views`` does the same for the lane in ``build/dpr_lane/views``, and the
top's synthesis and floorplan read those views. The timing models, parasitics and latencies are written by
``flow/common/views.tcl``, in one OpenROAD session for each corner, since with several corners loaded the fast
view takes the slow clock-to-output.

.. list-table::
   :header-rows: 1

   * - view
     - contents
     - made by
   * - ``fernbird_dpr.gds``
     - layout, with the standard cells' and the lanes' layouts merged in (the kit's SRAM macros have no
       layout and are empty cells)
     - copied from the flow's final GDS
   * - ``fernbird_dpr.lef``
     - abstract, every layer that the block occupies blocked, supply pins on M9
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``fernbird_dpr_WC.lib``, ``_TC.lib``, ``_BC.lib``
     - timing model at SS, TT and FF, with clocks propagated and the clock source latency at 0, in the
       functional mode
     - ``write_timing_model``, one corner a session
   * - ``fernbird_dpr_WC.spef``, ``_TC.spef``, ``_BC.spef``
     - routed parasitics, the same file for every corner, since the kit has one set of extraction rules
     - copied from the final SPEF
   * - ``fernbird_dpr_WC.latency``, ``_TC.latency``, ``_BC.latency``
     - the registers' mean clock latency behind each clock pin, in ps
     - ``mean_clock_arrival``, one corner a session
   * - ``fernbird_dpr.v``
     - final netlist without taps and fill
     - copied from the flow's final netlist
   * - ``fernbird_dpr.sdc``
     - the functional constraints as the flow wrote them after routing, with every port delay tied to the
       register nearest the mean clock arrival
     - copied from the flow's final SDC
   * - ``fernbird_dpr_scan_chains.txt``
     - the top's own chain segments and the lanes' places in each chip chain
     - copied from the stitcher's chain file

The timing models are written from the routed SDC less the driving cell of the ``clk`` port, which
``write_timing_model`` would otherwise count into every arc. Only ``clk`` loses its driving cell, so the arcs of
``mgmt_clk`` and ``tck`` still count the ``BUFx4_ASAP7_75t_R`` that the constraints put on those pins. A model's
delay and constraint tables follow the output load only, not the input slew, and they carry no slew limit on
the inputs, so they hold for inputs driven about as a ``BUFx4_ASAP7_75t_R`` drives them: keep each input's
slew near that, whatever the view lets through. At the top of r17 the lanes' inputs were not held so (293 of
them over 320 ps at global route, up to 994 ps), which the top's own timing on the lane's model did not see
and flat timing did (run record R19). The models and the handed-off SDC cover the functional mode only. The test modes are timed on the netlist and SPEF
with the mode files of both levels, as sign-off and flat timing do. ``make lane-abstract`` writes only the
placed lane's abstract and models, without a clock tree, so its latency reads 0, and it serves only the early
top netlist of CI.

The top's models rest on the lane's timing model and on the SRAM macros' typical views, so their arcs are
estimates. Both levels' views at hand come from run r21 (26fe3c2), which builds the lane's views before the
top's. The lane's are signed off (``dpr_lane``, SIGNOFF PASS); the top's come from a layout that misses setup
at SS by 87.2 ps and hold by 37.0 ps at SS and 35.2 ps at FF, with 60 pins over the slew limit at SS (its
sign-off run).

.. list-table::
   :header-rows: 1

   * - level
     - views at hand
     - run
   * - top
     - GDS, LEF, Liberty, SPEF and latency at SS, TT and FF, netlist, SDC, chain file, scan chain definitions
       of the top and of the chip chains
     - r21
   * - lane
     - the same set, and the scan chain definitions traced in the final database
     - r21

Test access
-----------

The block has eight chip scan chains of 4,834 or 4,833 flip-flops (chain files of run r21), shifted at
100 MHz, and a memory test of all 16 macros through the IEEE 1149.1 test access port. Both are given, with
their procedures, in Fernbird-DPR test procedures. The manufacturer field of IDCODE is zero and is set at chip
integration (Fernbird-DPR interface, section Test access port).
