Fernbird-DPR specification
==========================

Fernbird-DPR is the header deparser at the end of a 25.6 Tb/s switch pipeline. The chip holds 32 of these
blocks, and each serves four 200G ports through four lanes. For every packet a lane takes the rewritten 32-bit
field containers from the last match-action stage, the original header bytes from the parser, a 64-byte
template and a chain of descriptors, and builds a new header of up to 64 bytes. The header leaves for the
packet buffer as 16-byte beats, with its IPv4 and UDP checksums updated. The block is built in ASAP7 at
1.2 GHz (833 ps) and holds 16 SRAM macros and, at first synthesis, about 180,700 standard cells (see Sizing).

Every port, register and data format of the block and of the lane partition is given in Fernbird-DPR
interface. This specification describes how the design meets it.

Rate
----

A lane takes one header of up to 64 bytes every four cycles, at 16 bytes a cycle, with no bubbles. A 200GbE
link carries at most 297.6 million minimum-size frames a second. At four cycles a header, that rate needs
1.190 GHz (840 ps), so the 833 ps period leaves 0.8% of headroom.

Register accesses to the SRAMs are the only use of that headroom. They are served in a reserved cycle, granted
at most once in 256 cycles, in which every descriptor walker and the template rotation pause. A lane then
loses at most one cycle in 256.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - measured
   * - cycles a header available at 297.6 Mpps and 833 ps
     - 1.2 GHz / 297.6 Mpps = 4.032
     - \-
   * - header interval without register traffic (``test=workload``)
     - 4.0 cycles
     - 4.000
   * - header interval with a memory access waiting in every reserved cycle (``test=regport``)
     - 4 x 256 / 255 = 4.016 cycles at most
     - 4.01569

The testbench measures the interval as ``bench_header_interval_cycles`` over sustained minimum-header traffic
on all four lanes, and ``test=regport`` adds register writes during that traffic.

Levels and names
----------------

The design has two levels. The lane partition is hardened once and placed four times. The top holds everything
the lanes share.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells at first synthesis (run r01)
     - cell limit
     - macros
     - routing
   * - partition
     - ``dpr_lane``
     - ``u_lane0`` to ``u_lane3``
     - 41,613 each at N = 10
     - 50,000
     - two ``fakeram_256x128``, one ``fakeram_256x64``
     - M1 to M6
   * - top
     - ``fernbird_dpr``
     - one
     - about 14,200 of its own
     - 32,000
     - four ``fakeram_256x128``
     - M1 to M7

Each level has its own sign-off configuration (``signoff/dpr_lane.toml`` and ``signoff/fernbird_dpr.toml``),
which includes its locked limits (``signoff/dpr_lane.limits.toml`` and ``signoff/fernbird_dpr.limits.toml``).

The limits give port budgets by prefix, so every port of the block stays inside one of the prefixes ``hv_``,
``oh_``, ``pb_``, ``reg_`` and ``scan_`` or is one of the named clock, reset and test access pins. A port that
no limit names has no budget and fails sign-off. The lane's ports use ``hv_``, ``oh_``, ``tp_``, ``pb_``,
``dr_``, ``bist_`` and ``scan_``, with ``clk`` and ``rst``. Per-lane signals of the top are packed vectors,
lane l in the l-th slice.

Each module is in its own file under ``rtl/``. SRAMs, clock gates and synchronizers are instantiated only
inside their wrappers (``dpr_sram_256x128``, ``dpr_sram_256x64``, ``dpr_clock_gate`` and ``dpr_sync``), and
common types and constants are in ``dpr_pkg``.

Clocks, resets and modes
------------------------

Clocks
^^^^^^

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - in shift
     - used in
   * - core
     - ``clk``
     - 0.833 ns
     - 10 ns
     - top and lanes
   * - management
     - ``mgmt_clk``
     - 5.0 ns
     - 10 ns
     - management half of the register port
   * - test access
     - ``tck``
     - 20 ns
     - 20 ns
     - test access port

The three clocks are asynchronous to each other in function. ``mgmt_clk`` meets ``clk`` only in the register
port, and ``tck`` meets ``clk`` only between the test access port and the memory-test sequencer. Every
crossing uses a two-stage synchronizer on a control bit, with the data held stable while it is read.

``clk`` enters on the west edge. The top's tree feeds the top's registers and each lane's clock pin, which is
at the middle of the lane's north edge. The top's tree allows for each lane's own insertion delay, taken from
the lane's timing view, so that core-clock skew across both levels stays within 100 ps. SRAM clock pins hang
from the register tree about 40 ps early, so that the macros' 50 ps input hold is met mostly by skew rather
than by hold buffers. The ``mgmt_clk`` and ``tck`` trees stay in the top's west column.

Clock-tree plan
^^^^^^^^^^^^^^^

Both trees are built in the clock-tree stage of the flow (``flow/common/clock_pre.tcl``,
``clock_post.tcl``, ``port_clocks.tcl``) and checked again at global route, where the wires' estimate follows
the routed layers.

- **Wire estimate.** The tree is routed on M4 and above; its wires are estimated with M5's resistance and
  capacitance (``set_wire_rc -clock -layer M5``), not the platform's 51 ohm/um.
- **Buffers.** LVT, like the flops: BUFx4f to BUFx8 at the leaves and BUFx12f in the trunk and at the root, 24
  sinks at most and 20 um across a leaf.
- **SRAMs.** Their clock pins leave the net while the tree is built, so that the builder does not give them a
  tree of their own, and are then hung on a buffer of the register tree about 40 ps ahead of the registers.
- **Leaf balancing.** Early leaves get a BUFx2 ahead of their driver, toward the 90th percentile of the
  registers' arrivals, and leaves more than 12 ps late get a larger driver.
- **Port registers.** Port budgets count from the registers' mean clock arrival, and every register on a port
  path must lie within 5% of the period (41.65 ps) of it. Before timing repair, at the clock-tree stage and
  again at global route, port registers of ``clk`` more than 20 ps early get a BUFx4f ahead of their clock
  pins, one for each leaf net; a late leaf that the balancing delayed loses its balancing buffer; and other
  late port registers move up one stage of the tree, three a net at most, and only where the buffer above
  stands within 15 um of them. The routed-database ECO runs the pass once more on the extracted wires,
  where a leaf behind the pass's own BUFx4f chain that came out late loses as many of those buffers as its
  lateness takes, while its earliest register stays inside the window.
- **Clock pin slew.** In the routed-database ECO, register clock pins over 60 ps at SS get a BUFx4f of their
  own at the centroid of those on the same net (sign-off holds them to 60 ps at TT).
- **Top trunk.** The builder's H-tree would put branch points over the lanes, so the top's trunk is placed by
  hand: from the clock port into the west column, along both strips to their middles, and out to two taps
  over each lane, at a quarter and three quarters of its width. The west column has a tap of its own, delayed
  to the strips' taps. Each sink goes onto its nearest tap, and the builder makes the trees below the taps and
  the clock gates.
- **Lane clock pins.** They are held out of the top's tree and fed by a trunk of their own, 5 um inside the
  core's north edge, to a junction over the lanes' middle. The junction drives one buffer for each pair of
  lanes, and each pair buffer drives a BUFx12f 3 um north of each lane's clock pin, so that the pins lie
  within 2 ps of each other. Delay buffers on the earlier side then bring the top's registers and the lanes'
  registers, which sit the lane's mean latency (from its timing view) behind its pin, to the same mean
  arrival.
- **Input-capture registers.** At the top, registers that capture only from inputs aim 18 ps ahead of the
  mean, in the leaf balancing and in the port pass (``PORT_CLOCK_INPUT_OFFSET``), since an input's hold counts
  from a register at the mean at the early clock against the capture register at the late clock. In tcu the
  aim left the top's share of hold cells at the tree stage unchanged (10.41% against tct's 10.48%).
- **Tap balance after routing.** Routing moves the top's taps apart (in tct the north strip's 12 to 41 ps later
  than the global route's estimate, the south strip's 38 to 51 ps earlier; in tcu the taps' means spread over
  83 ps at SS). On the extracted wires,
  the routed-database ECO gives each tap whose registers lie more than 10 ps ahead of the top's register mean
  a chain of BUFx4f in front of its buffer, and then pads the top's root where its registers lie more than
  10 ps ahead of the lanes'. The lanes' trunk gets no delay there (``flow/fernbird_dpr/clock_align.tcl``).
- **Hold by an earlier clock.** In the routed-database ECO, a register that captures only from inputs and
  that repair_timing leaves short of hold takes its clock one stage up the tree, up to two, while its setup
  covers the move and it stays within 30 ps of the registers' mean at SS (``ECO_HOLD_SKEW``).
- **Clock taps.** A strip tap that gets no sink is taken out with its buffer.
- **Global routing.** The top routes globally with resistance weighed, so that long nets between the west
  column and the lanes run on M6 and M7; the routed-database ECO's routing does the same.
- **mgmt_clk for shift.** In shift, ``clk`` and ``mgmt_clk`` come in phase from the tester, and the register
  port's fields pass from the management half to the core half on functional paths. The ``mgmt_clk`` tree is
  therefore delayed to the register port's core registers by a chain of BUFx4f at its port, sized in the
  clock-tree stage from the measured insertion delays (about 17 ps a buffer at SS), and mended on the
  extracted wires by the routed-database ECO.
- **Delay cells.** The HB delay cells serve hold repair only; setup and slew repair never place them
  (``flow/common/repair.tcl``). In the routed-database ECO, each hold endpoint that repair_timing leaves within
  its margin gets an HB1xp67, then HB2xp67 and HB3xp67 where still short, in front of its pin, if the pin's
  setup slack is at least 60 ps.
- **Scan enable hold.** The flow times the main mode, where ``scan_en`` is held low, so each hold repair (at
  the clock-tree stage, at global route and in the routed-database ECO) is followed by one more with
  ``scan_en`` free, at its shift budget's minimum of 0 ps after the registers' mean, for its hold into the
  SE pins.

Resets
^^^^^^

.. list-table::
   :header-rows: 1

   * - reset
     - port
     - domain
     - form
   * - core
     - ``rst_n``
     - ``clk``
     - asserted asynchronously, released through a two-stage synchronizer
   * - management
     - ``mgmt_rst_n``
     - ``mgmt_clk``
     - asserted asynchronously, released through a two-stage synchronizer
   * - test access
     - ``trst_n``
     - ``tck``
     - IEEE 1149.1 test reset
   * - lane
     - ``rst``
     - ``clk``
     - synchronous, active high, from a top register

ASAP7 has no scan flip-flop with an asynchronous reset. Every register except the three reset synchronizers
and the test access port therefore has a synchronous reset or none. A lane's ``rst`` is the synchronized core
reset or its LANE_RESET bit, pipelined from ``dpr_reset`` to the lane. In shift and capture, ``test_mode``
bypasses the reset synchronizers.

No port accepts a transfer while the logic behind it is in reset. A flip-flop with a synchronous reset would
still show ready or valid at the first edge after ``rst_n`` falls, so ``hv_ready``, ``oh_ready`` and
``pb_valid`` are gated at the pins by the asynchronously asserted core reset, and ``reg_ack`` by the
management reset.

The gate's core reset comes from the synchronizer in the west column, so its release must cross the top to
every lane's ports. The release is given two cycles, because the lane resets still hold these outputs low in
the cycle after it. The RTL asserts this (``release_masked`` in ``dpr_ingress`` and ``dpr_egress``), and every
testbench run checks the assertion.

The outcome of each reset, its minimum length and the first access after it are given in Fernbird-DPR
interface, section Resets. The minimum lengths follow from what each reset must clear:

* ``rst_n`` is also carried into the management domain through a two-stage synchronizer. There it ends an
  access in flight with an acknowledge and read data zero and clears the management half of the handshake,
  which needs 4 management cycles (20 ns, which is 24 core cycles). The core synchronizer and the lane reset
  pipeline need fewer core cycles than that.
* ``mgmt_rst_n`` clears the management half at once and is carried into the core domain to clear the core
  half, which takes 8 core cycles. Its minimum is the longer of that and 4 management cycles, so 20 ns.
* A LANE_RESET bit is set and cleared by two register writes. Each write takes at least the crossing time of
  the register port, so a lane reset is always longer than the 8 core cycles that the lane and its staging
  need.

Each of the two resets of the register port is carried across to clear the other half of the request and
acknowledge handshake, and no new request is taken until both halves are idle. This keeps a reset of one
domain alone from leaving the port hung or from acknowledging the wrong access. The reset clears the two
stages that carry it across at once and is released through them, so the other half takes no request while
the first is in reset.

The two input streams of a lane are paired by count. After a core reset in traffic the upstream stages would
otherwise resume in mid-packet and pair each original header with the wrong vector. The parser, the
match-action stage and the packet buffer must therefore be reset with ``rst_n`` (for a lane reset, that port's
own stages), and both streams restart at the first beat of a packet. The packet buffer's reset also keeps it
from returning credits for beats sent before the reset.

Modes
^^^^^

Each level is timed in all four modes.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``scan_en``
     - ``test_mode``
     - purpose
   * - ``func``
     - 833 ps
     - 0
     - 0
     - traffic
   * - ``shift``
     - 10 ns
     - free
     - 1
     - scan shift at 100 MHz, scan pins timed at 4 ns
   * - ``capture``
     - 833 ps
     - 0
     - 1
     - at-speed capture
   * - ``mbist``
     - 833 ps
     - 0
     - 0
     - memory test, started and read through the test access port

``scan_in`` and ``scan_out`` are gated by ``scan_en`` at the top's pins, so they are constant in every mode
but shift and need no budget there. ``test_mode`` is a static pin and is held by case analysis in every mode.

Crossings and timing exceptions
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every crossing between clocks and every asynchronous reset is bounded by ``set_max_delay`` with its hold
check cut. The constraints declare no clock groups and no false path beyond these hold cuts, so no path
between the domains goes untimed. A crossing is bounded to one core cycle with ``-ignore_clock_latency``,
which keeps the held fields settled before the synchronized control bit that qualifies them selects them.

.. list-table::
   :header-rows: 1

   * - paths
     - exception
     - reason
   * - ``clk`` to and from ``mgmt_clk``, except in shift
     - ``set_max_delay -ignore_clock_latency`` 833 ps, hold cut
     - the register port's request and acknowledge pass ``dpr_sync`` stages, and the address, data and read
       data that they qualify are held meanwhile; the cross resets clear two stages of the other clock at
       once and are released through them; in shift both clocks come in phase from the tester and a chain
       passes between them through a lockup latch, so they are timed together
   * - ``clk`` to and from ``tck``
     - ``set_max_delay -ignore_clock_latency`` 833 ps, hold cut
     - the memory test's run bit and done flag pass ``dpr_sync`` stages, and the fail flags are read only
       once done is seen
   * - ``rst_n``
     - ``set_max_delay`` 833 ps (10 ns in shift and capture), hold cut
     - asserted asynchronously, and in shift and capture it drives the core reset through the bypass at the
       tester's rate
   * - ``mgmt_rst_n``
     - ``set_max_delay`` 5 ns (10 ns in shift and capture), hold cut
     - asserted asynchronously in the management half
   * - ``trst_n``
     - ``set_max_delay`` 20 ns, hold cut
     - clears the test access port asynchronously, as IEEE 1149.1 defines it
   * - core reset synchronizer to ``hv_ready``, ``oh_ready`` and ``pb_valid``
     - multicycle path, setup 2 and hold 1
     - the lane resets hold these outputs low in the cycle after the release (see Resets)
   * - lane ``scan_out``, and the lanes' ``scan_in`` pins at the top, outside shift
     - multicycle path, setup 2 and hold 1
     - the chains end in lockup latches that open on the falling edge, and outside shift nothing samples them:
       the top's ``scan_out`` gate is held by ``scan_en`` (asserted as ``scan_pins_quiet``) and the scan
       flip-flops take D, which sign-off's equivalence of the stitched netlist with the RTL under ``scan_en``
       low is to prove (not yet run on a stitched netlist)
   * - ``scan_en``, ``test_mode``
     - case analysis
     - static within a mode

Lane partition
--------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
     - storage
   * - field container file
     - ``dpr_fcf``
     - double-buffered store of the packet's containers
     - 2 x N x 32 flip-flops
   * - descriptor walker
     - ``dpr_walker``
     - follows the descriptor chain, one descriptor a cycle, and turns it into segments
     - 256x64 SRAM (512 descriptors)
   * - partial header buffer
     - ``dpr_phb``
     - holds the original headers of up to 128 packets in flight and reads each one once into an original
       buffer
     - two 256x128 SRAMs, 2 x 512 flip-flops
   * - template buffer
     - ``dpr_tbuf``
     - three copies of the 64-byte template, fetched from the top
     - 3 x 512 flip-flops
   * - byte crossbar
     - ``dpr_xbar``
     - builds each 16-byte output beat from its source window
     - source window register and one multiplexer stage
   * - checksum unit
     - ``dpr_csum``
     - incremental IPv4 and UDP checksum update
     - sums and positions of two headers
   * - output packer
     - ``dpr_packer``
     - holds the beats until the checksums are final, inserts them, counts credits
     - eight beats (two headers)

N is the number of field containers a lane (``CONTAINERS`` in ``dpr_pkg``). It is 10, set by the sizing rule
from the first synthesis (see Sizing), and the design works at any N from 10 to 16. N sizes the container file
and the crossbar and leaves the throughput unchanged.

Field container file
^^^^^^^^^^^^^^^^^^^^

A header vector carries four containers a beat, so it has ceil(N/4) beats, three at N = 10. One copy of the
file fills from the vector beats while the other feeds the crossbar. The copies swap when the whole vector is
held and the crossbar has finished the previous packet.

Descriptor walker
^^^^^^^^^^^^^^^^^

The descriptor memory holds 512 descriptors of 32 bits, two in each 64-bit word. The walker reads one word a
cycle and follows one descriptor a cycle. It issues a packet's first read from the chain head in ``hv_meta``
at the lane's pin, in the cycle that the first vector beat is offered, so the walk runs while the rest of the
vector arrives. The next pointer is taken from the read data through the half-word select and the collar's
address multiplexer, and addresses the following read in the same cycle. This loop from the SRAM's read data
back to its address is the lane's tightest path (see Pipeline and latency).

Each descriptor becomes a segment, which gives the output bytes it covers, its source and the source offset. A
chain of up to four descriptors keeps the full rate, and each further descriptor costs one cycle. A walk is
cut with a chain error after 64 descriptors or 64 output bytes, as given in Fernbird-DPR interface, section
Building the header.

In a reserved cycle the walker issues no read. It keeps its pending pointer and issues the interrupted read
again afterwards, since the read data then belongs to the register access and must not be followed. A
descriptor write from the register port is a read of the 64-bit word in one reserved cycle and a write of the
merged word in a later one. The lane holds the word between the two.

The lane registers ``dr_hold``, ``dr_read``, ``dr_write``, ``dr_addr`` and ``dr_wdata`` at its pins, and the
register port drives them one cycle ahead of the reserved cycle. Taken straight from the pin, ``dr_write``
reached the descriptor memory's address through the walker within the same cycle, and at N = 16 with its
450 ps input budget that path missed placed timing by 71 ps.

Partial header buffer
^^^^^^^^^^^^^^^^^^^^^

Original headers arrive ahead of their vectors and in the same order. Each packet is stored in a slot of four
128-bit beats, so 128 slots fill the 512 words of the two banks. Even beats go to bank 0 and odd beats to
bank 1.

When a packet's first vector beat reaches the lane, its slot is read once, both banks together in two cycles,
into a free copy of the 64-byte original buffer. Every output beat's original window, and the checksum unit's
old sums, are cut from that copy. Each bank therefore sees two reads and at most two writes a header, which
fits the four cycles of a single-port SRAM. When a read and a write meet on one bank, the read wins and the
write waits in a two-entry write buffer. ``oh_ready`` falls while all 128 slots are in use or the write buffer
is full. A vector whose original header has not fully arrived stalls the lane.

Template buffer
^^^^^^^^^^^^^^^

The buffer holds three copies of a 64-byte template. A fetch fills the next copy in rotation with four ``tp_``
beats in fetch order, and the lane pulses ``tp_release`` after the last window of the packet that used the
copy. Three copies are needed because a credit stall can leave one packet in the crossbar and one in the
second container copy, each holding a template, while the first beat of a third has already started its fetch.
The top starts a fetch only while fewer than three copies are in use.

Byte crossbar
^^^^^^^^^^^^^

The crossbar builds one 16-byte beat a cycle, four for a 64-byte header, in one pass. The source window of
output beat b holds the 4N container bytes, the 16 bytes of template beat b and 16 consecutive original bytes
from an offset chosen for that beat, which is 72 bytes at N = 10 (96 at N = 16). Templates are stored in
output order, so a template byte reaches only the output byte of the same position. Each output byte therefore
selects from 4N + 17 bytes, 57 at N = 10. Every source byte fans out to all 16 output bytes, so the crossbar
is bound by wire. It sits in the middle of the lane, between the buffers that feed it and the packer.

The select of every output byte is generated from the segments in the cycle before the source window is
registered, and the multiplexer stage follows the window register. A descriptor table that breaks the template
or original window rule gives zero bytes and a window error, as given in Fernbird-DPR interface, section
Building the header.

Checksum unit
^^^^^^^^^^^^^

The unit updates the IPv4 and UDP checksums incrementally as in RFC 1624 (Computation of the Internet Checksum
via Incremental Update), section 3. The covered half-words and the rules for zero are given in Fernbird-DPR
interface, section Checksums.

The new sum is taken from the beats as they leave the crossbar. The old header can sit at another position in
the original than in the new header (a pushed VLAN tag moves an IPv4 header from original bytes 14 to 33 to
new bytes 18 to 37), and it is known only once the flagged descriptor has been walked. A flagged descriptor
therefore carries the header's position in the original, in half-words, in five otherwise spare bits. The old
sum and the old checksum are read from the packet's copy of the original buffer at that position after the
walk, in the cycles in which the beats pass the crossbar, so they add no latency.

Output packer and credits
^^^^^^^^^^^^^^^^^^^^^^^^^

Each beat waits in the packer from its crossbar edge until the checksums are final, five to six cycles, while
beats arrive one a cycle. The packer therefore holds eight beats, two headers. It writes the checksum bytes,
fills the sideband and sends one beat a cycle while it holds a credit.

One credit is one beat of packet-buffer space. A lane starts with 16 credits after a core or lane reset and
never holds more than 16, so a surplus ``pb_credit`` pulse is dropped. A send and a return in one cycle leave
the count unchanged. The packer frees a header's slot only while the credits cover the beats that its header
has still to send, and at full rate the next header starts in that slot with three beats to go. Three of the 16
credits must therefore be in hand, so to sustain one beat a cycle a credit must be counted again within 13
cycles of the send that used it. A beat takes two registers to the block's pins and a credit one on its way
back, which gives the 10 cycles at the pins that Fernbird-DPR interface, section Credits, asks of the packet
buffer.

Top level
---------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - input staging
     - ``dpr_ingress``
     - a two-entry skid buffer per lane on each input stream, so that ``hv_ready`` and ``oh_ready`` leave from
       flip-flops, and each lane's template fetch and copy count
   * - template store
     - ``dpr_tmpl``
     - four 256x128 banks with 256 templates of 64 bytes, beat b of every template in bank b, and the
       lane-to-bank rotation
   * - output staging
     - ``dpr_egress``
     - one register stage per lane at the ``pb_`` pins
   * - register port
     - ``dpr_regport``
     - request and acknowledge port on ``mgmt_clk``, crossing to ``clk``, address decode, reserved cycle,
       read-modify-write of SRAM words
   * - test access port
     - ``dpr_tap``
     - IEEE 1149.1 controller with BYPASS, IDCODE and the memory-test instructions
   * - memory test
     - ``dpr_mbist``
     - March C- sequencer on ``clk`` for all 16 macros, broadcast to the collars
   * - resets
     - ``dpr_reset``
     - reset synchronizers, LANE_RESET and the pipelined lane resets

Template fetch and rotation
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The input staging starts a lane's fetch when the first vector beat of a packet arrives, using the template
index in ``hv_meta``, but only while fewer than three of that lane's copies are in use. It counts a copy in
use from the fetch until the lane's ``tp_release``.

The lanes take turns at the banks in a fixed rotation. In cycle c, bank b serves lane (b + c) mod 4, so each
lane reads one bank a cycle and has all four beats of its template after four cycles, whatever the phase. At
full rate every bank reads in every cycle. The beats leave the rotation multiplexer through one register in
the top on their way to the lanes.

The fetch request of lane 3 travels about 0.5 mm from its input staging to the banks in one cycle, and its
template beats travel back as far from the template register in a cycle of their own. These are the top's
longest paths. The request's path ends at the banks' address setup, so it rests on the macros' typical view
(estimate).

Register port and reserved cycle
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The port has a management half on ``mgmt_clk``, which takes the request and returns the acknowledge, and a
core half on ``clk``, which decodes the address and carries out the access. The halves exchange a request and
an acknowledge through synchronizers, and the address and data are held stable across the crossing.

Accesses to the template and descriptor memories use a reserved core cycle. A free-running 8-bit cycle counter
grants one when it is zero and a memory access is waiting. In that cycle the rotation and every walker pause,
and the access has the banks or the descriptor memories to itself. The SRAMs have no write mask, so a 32-bit
write is a read of the SRAM word in one reserved cycle and a write of the merged word in the next reserved
cycle. A descriptor access is carried out inside its lane over the ``dr_`` bus, which carries 32-bit words and
is driven one cycle ahead of the reserved cycle (see Descriptor walker). Accesses at 0x1800 and above need no
reserved cycle. The address map, access times and the outcome of concurrent requests are given in Fernbird-DPR
interface, sections Register port and Concurrent requests.

Test access port and memory test
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The test access port runs on ``tck`` and is reset by ``trst_n``. Its MBIST_RUN bit reaches the sequencer
through a two-stage synchronizer. The sequencer's done flag is synchronized back to ``tck``, and the fail
flags are sticky and stable once done is set, so MBIST_STATUS captures them as they stand. The instructions
and registers are given in Fernbird-DPR interface, section Test access port.

Memories and collars
--------------------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - size (um)
     - count
     - wrapper
   * - partial header buffer
     - ``fakeram_256x128``
     - 16.72 x 84
     - 8, two a lane
     - ``dpr_sram_256x128``
   * - descriptors
     - ``fakeram_256x64``
     - 16.72 x 42
     - 4, one a lane
     - ``dpr_sram_256x64``
   * - templates
     - ``fakeram_256x128``
     - 16.72 x 84
     - 4, in the top
     - ``dpr_sram_256x128``

Each macro sits inside a wrapper that holds its memory-test collar: multiplexers on the address, data, write
and enable pins, a comparator, and a sticky fail flag. The collar takes the macro while ``bist_run`` is set.
Every signal pin of these macros is on M4 at the west edge in the kit's orientation, and the macros block
M1 to M4.

The kit gives these macros a typical view only (0.7 V, 25 C). They are timed with a 10% derate, and every
figure that rests on them in this specification is an estimate.

Pipeline and latency
--------------------

Throughput
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - resource
     - use a header
     - cycles available
   * - descriptor memory
     - one read a descriptor, four for a full-rate chain
     - 4
   * - each partial header bank
     - two reads, at most two writes
     - 4
   * - template banks
     - four reads a lane, one in each bank
     - 4, in rotation
   * - container file
     - ceil(N/4) vector beats in
     - 4
   * - crossbar and packer
     - four beats
     - 4

A reserved cycle takes one cycle in 256 at most from the descriptor memory and the template banks (see Rate).

Latency
^^^^^^^

Latency is counted from the edge at which the last vector beat is taken at the block's pins (into the top's
input register) to the edge that launches the first header beat from the top's output register, with no credit
stall, bank stall or reserved cycle, and the original header already stored. The limit is 13 cycles
(``bench_latency_cycles``, measured by ``test=latency``), and it holds for a vector of ceil(N/4) beats and a
chain of up to five descriptors. The walk and the template fetch start at the first vector beat, so a vector
of k beats takes 16 - k cycles and each descriptor beyond the fifth adds a cycle, but no header takes fewer
than 11 cycles. A full vector has four beats at N of 13 to 16, which gives 12 cycles, and three at N of 10 to
12, which gives 13. The table follows a full vector and a chain of four descriptors whose last descriptor
supplies bytes of output beat 0.

.. list-table::
   :header-rows: 1

   * - event
     - edge, N = 13 to 16
     - edge, N = 10 to 12
   * - first vector beat in the top's input register and offered at the lane's pin, template fetch requested
     - -3
     - -2
   * - first descriptor read, from ``hv_meta`` at the pin
     - -2
     - -1
   * - template beats read in the rotation
     - -2 to 1
     - -1 to 2
   * - template beats in the top's register
     - -1 to 2
     - 0 to 3
   * - template beats in the lane's copy
     - 0 to 3
     - 1 to 4
   * - descriptor reads 2 to 4
     - -1, 0, 1
     - 0, 1, 2
   * - original slot read, both banks, two cycles
     - -1, 0
     - 0, 1
   * - last vector beat in the top's input register
     - 0
     - 0
   * - container file holds the vector and swaps
     - 2
     - 2
   * - segments of beat 0 known
     - 2
     - 3
   * - source window of beat 0 registered, once all four template beats are in the copy
     - 4
     - 5
   * - beat 0 leaves the crossbar (beats 1 to 3 one a cycle after it)
     - 5
     - 6
   * - checksums final
     - 10
     - 11
   * - beat 0 in the lane's output register
     - 11
     - 12
   * - beat 0 in the top's output register
     - 12
     - 13

The template beats are registered in the top after the rotation multiplexer, because the bank's access time
and the 0.5 mm of wire to lane 3 do not fit into one cycle. The crossbar starts a header only once all four
template beats are in the lane's copy, so the template sets the latency whatever the rotation's phase.
``test=latency`` measures 13 cycles at N = 10, exactly the limit, and a copy of the RTL with ``CONTAINERS`` at
16 measured 12 (run r14). The figures for other vector lengths and longer chains come from the simulations of
run records P1 and P2.

Walker loop
^^^^^^^^^^^

The next pointer goes from the descriptor memory's read data to its address in one cycle. Launch and capture
are at the same macro clock pin, so skew does not enter.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period
     - 833
   * - macro clock to read data, 218 typical with 10% derate (estimate)
     - 240
   * - macro address setup, 50 typical with 10% derate (estimate)
     - 55
   * - setup uncertainty
     - 25
   * - left for the half-word select, pointer and collar multiplexers and wire
     - 513

The walker is placed against the macro's pins so that this path stays short in wire.

Test
----

Scan
^^^^

Every lane has 8 scan chains and the top has 8. Chip chain k runs from ``scan_in[k]`` through top segment k
and then through segment k of lanes 0 to 3 to ``scan_out[k]``. Chains are stitched in placement order after
global placement. The test access port and the two reset synchronizers of ``dpr_reset`` are the only registers left off the
chains. Clock gates take their test enable from ``scan_en`` or ``test_mode``.

The counts below are those of the stitched netlists after global placement (commit 304b455). The test access
port and four reset synchronizer stages, 64 registers, stay off the chains.

.. list-table::
   :header-rows: 1

   * - segment
     - scan flip-flops
     - chains
     - flip-flops a chain
     - lockup latches a chain
   * - lane
     - 8,608
     - 8
     - 1,076
     - 1
   * - top
     - 4,233
     - 8
     - 530 (chain 0), 529 (1 to 7)
     - 1, and 2 on chain 0
   * - chip chain
     - 530 or 529 + 4 x 1,076
     - 8
     - 4,834 or 4,833
     - 5, and 6 on chain 0

Every lane is the same netlist, so segment k has the same length in all four lanes. The stitcher cuts each
level's chains within one flip-flop of each other, so the chip chains differ by one, well inside 2%. One load
takes 4,834 shift cycles, 48.3 us at 100 MHz. The flip-flops are ordered along a serpentine through the
placement, in horizontal bands that start at the corner nearest ``scan_in``. ``make scan-check`` traces the
chains in a database against the chain definitions that the stitcher writes, and CI runs it on the lane.

A lockup latch (``DLLx1_ASAP7_75t_R``, open while its clock is low) ends every segment that hands over to
another partition, and sits wherever a chain passes from one clock domain to another. It holds the last bit of
the segment for half a shift period, so up to 5 ns of skew between the partitions' trees or the domains is
tolerated without hold buffers. Every lane segment ends in a latch, including those of lane 3, which hand over
to the top's ``scan_out`` gate, so a chip chain holds five latches. The 88 management-domain registers of the
register port go at the head of top chain 0, with one more latch, clocked by ``mgmt_clk``, where the chain passes
to ``clk``. The top's segments start behind the ``scan_en`` gate at ``scan_in``, and their last latch
feeds lane 0 through a second ``scan_en`` gate (``scan_gate_lane0_*``), so lane 0's scan pins stay low outside
shift, as they are in the RTL.

In shift, ``clk`` and ``mgmt_clk`` come in phase from the tester, and the register port's fields pass from the
management half to the core half on functional D pins. The management tree is delayed by a buffer chain at
its root (``clkbuf_mgmt_align*``) to the mean arrival of the register port's core registers, so that these
paths meet hold in shift.

The scan flip-flop has an inverting output only, so the chains invert. The shift simulation on the final
netlist passes a pattern through every chain and checks it at the far end with each chain's own inversion
parity.

Memory test
^^^^^^^^^^^

The MBIST_RUN instruction of the test access port starts the sequencer, which runs March C- on all 16 macros
at once at 1.2 GHz over the ``bist_`` buses. March C- makes ten accesses a word, so a run takes 2,560 cycles
of accesses and about 2,600 core cycles in all. The lanes' collars leave reset three core cycles after the
core reset, so the sequencer starts no earlier than four cycles after the core reset ends. A test that
``rst_n`` interrupts then starts again in full when the reset ends. MBIST_STATUS gives done and one fail flag a macro. The
memory-test run on the final netlist is driven through the test access port and must pass all 16 macros.

Floorplan
---------

The RTL is frozen. The lane's pin sides and the outlines of both levels below are fixed with it, and from
here a change to the RTL needs a reason from a report, a review finding or a failing test, named where the
change is recorded.

Lane outline
^^^^^^^^^^^^

The lane is a portrait rectangle of about 1:1.2 at 48% utilization, counted as standard cells, taps and macros
over the core. The outline was first derived from synthesis (run r01) and is fixed at RTL freeze from the
measured area of the stitched, placed lane (``3_place``, runs r07 and r08, which share that placement):

.. list-table::
   :header-rows: 1

   * - item
     - um2
   * - two ``fakeram_256x128`` and one ``fakeram_256x64``
     - 3,511
   * - standard cells with scan flip-flops, lockup latches, placement buffers and taps
     - 6,753
   * - placed total
     - 10,264
   * - core at 48%, 10,264 / 0.48
     - 21,383

At 1:1.19 the core is 309 x 0.432 um across (sites of 0.054 um and M5 tracks of 0.048 um) and 74 x 2.16 um up
(rows of 0.27 um and M4 tracks), 133.488 x 159.84 um or 21,337 um2, so the placed lane fills 48.1% of it. With
a ring of 1.08 um the outline is 135.648 x 162.0 um. The tree, hold repair and routing then add cells, and the
routed lane's utilization is reported with each run.

Lane placement
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - macro
     - place
     - pins face
   * - descriptor memory
     - north end of the west edge, near the ``hv_meta`` pins that start each walk
     - east (mirrored)
   * - partial header bank 0
     - west edge, below the descriptor memory
     - east (mirrored)
   * - partial header bank 1
     - east edge
     - west

The two macros on the west edge take 42 + 84 = 126 um of its 155.5 um. The walker sits against the descriptor
memory's pins. The container file and the template and original buffers are in the north half near the input
pins, the crossbar is in the middle, and the packer runs along the south edge beside the ``pb_`` pins.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
   * - north
     - ``hv_`` (163), ``oh_`` (131), ``tp_`` (132), ``scan_`` (17), ``clk`` and ``rst``
     - 445
   * - south
     - ``pb_`` (146), ``dr_`` (76), ``bist_`` (16)
     - 238

``scan_in`` is at the west end of the north edge and ``scan_out`` at its east end, and ``clk`` is at the
middle. At two M5 tracks a pin the north pins need 445 x 2 x 0.048 = 43 um of the 129.6 um edge. The ``dr_``
and ``bist_`` pins are on the south edge so that their buses run in the top's south strip and leave the north
strip to the template wires. The pin sides are fixed at RTL freeze as listed here.

Top outline
^^^^^^^^^^^

The top is 650.376 x 210.128 um, derived from the fixed lane outline and fixed with it at RTL freeze. A west
column holds the template banks and the common logic, and the four lanes stand in a row east of it, lane 0
first. A north strip over the lanes holds the input staging and carries the template beats east, and a south
strip holds the output staging and carries the ``dr_`` and ``bist_`` buses. The core has a ring of 1.08 um.

.. list-table::
   :header-rows: 1

   * - item
     - x (um)
     - y (um)
   * - west column
     - 0 to 74.304
     - 0 to 210.128
   * - lane 0
     - 74.304 to 209.952
     - 24.064 to 186.064
   * - lane 1, after a 10.8 um channel
     - 220.752 to 356.4
     - 24.064 to 186.064
   * - lane 2, after a 10.8 um channel
     - 367.2 to 502.848
     - 24.064 to 186.064
   * - lane 3, after a 10.8 um channel
     - 513.648 to 649.296
     - 24.064 to 186.064
   * - south strip
     - 74.304 to 650.376
     - 0 to 24.064
   * - north strip
     - 74.304 to 650.376
     - 186.064 to 210.128

The lanes stand at a pitch of 146.448 um, the lane width and a channel of 10.8 um, so that each origin lies on
the sites and on the M5 and M6 tracks, and lane 3 ends at the core's east edge. The width is
74.304 + 3 x 146.448 + 135.648 + 1.08 = 650.376 um and the height 24.064 + 162.0 + 24.064 = 210.128 um. The
three channels of 10.8 um stay within the 12 um limit and carry only the top's power grid and rows. Nothing
crosses them, so they stay plain. The placed top (run r08) holds 96,742 um2 of cells and macros over its
core, of which the lanes take 87,900 um2 and the banks 5,618 um2, so the top is sized by the lanes and the
strips, not by its logic.

The west column is 74 um wide. It holds the four template banks in two columns of two, all mirrored so that
their pins face east. The pins of the western pair face a gap of about 6 um before the eastern pair, where
their nets rise to M5 and cross the eastern pair on M5 and M6 over the macros' M1 to M4 blockage. East of the
banks, in about 34 um, are the rotation multiplexer, the register port, the test access port, the memory-test
sequencer and the resets, with the west-edge pins (108 of them). The top's own logic came to about 14,200
cells in a separate synthesis with the lane as a black box (run r01). At the lane's mean cell area of
0.147 um2 that is about 2,100 um2 (estimate), and with the banks' 5,618 um2 it takes about a sixth of the
47,270 um2 outside the lanes, so the top is sized by the lanes and the strips, not by its logic.

The output staging sits in the south strip under each lane, just inside the ``pb_`` pins. The packet-buffer
budget of 540 ps leaves 833 - 25 - 540 = 268 ps inside the block for the clock-to-output of that register and
its wire to the pin, so the 144 output bits of each lane (576 in all) leave it straight south and none passes
through a channel. The input staging sits over the north edge of each lane, between the ``hv_`` and ``oh_``
pins and the lane's own.

Strip track budget
^^^^^^^^^^^^^^^^^^

The horizontal layers are M2, M4 and M6 (M8 carries power only). Pitches are those of the kit's technology
LEF. The platform's track pattern puts seven M2 tracks in a row of 0.27 um, the eighth place being under the
rail. The strips have the platform's M6 straps at a 5.4 um pitch, and each pair (two 0.288 um straps 0.096 um
apart) blocks about 12 M6 tracks, five pairs at worst in 24 um. The platform's global routing holds back 25%
of every layer, so 75% is counted as usable.

.. list-table::
   :header-rows: 1

   * - layer
     - pitch (um)
     - tracks in 24 um
     - less power
     - usable at 75%
   * - M2
     - 0.036
     - 666
     - 622 (7 a row)
     - 467
   * - M4
     - 0.048
     - 500
     - 500
     - 375
   * - M6
     - 0.064
     - 375
     - 315 (5 strap pairs)
     - 236
   * - total
     - \-
     - 1,541
     - 1,437
     - 1,078

The busiest cut is the north strip at the west edge of lane 0, which every east-west net of the strip crosses.

.. list-table::
   :header-rows: 1

   * - nets across the north strip at lane 0
     - count
   * - ``tp_data``, four lanes
     - 512
   * - ``tp_beat`` and ``tp_valid``, four lanes
     - 12
   * - fetch requests to the rotation, template index and request, four lanes
     - 36
   * - lane resets and core reset
     - 5
   * - ``scan_in`` of lane 0, ``scan_en``, ``test_mode``
     - 10
   * - clock trunk
     - 1
   * - total
     - 576

The 576 nets take 53% of the 1,078 usable tracks. The south strip carries at most 376 nets (35%) at the same
cut, which are the ``dr_`` (76) and ``bist_`` (16) buses of each lane and two counter events a lane for the
register port. Buses common to the lanes make that fewer. Global routing of the top confirms both with its
congestion map.

Lane port budgets
^^^^^^^^^^^^^^^^^

The lane is one hardened block, so each port budget must hold at the worst of its four placements. A budget
is the share of the core period spent outside the lane, counted from the lane's mean clock arrival. The
budgets are derived from the top's floorplan as follows.

#. For each port group the top side of the path is taken from the floorplan. An input's top side runs from
   the clock of the top's launching register or macro through its logic and the wire to the lane's pin. An
   output's runs from the lane's pin through the wire and logic to the top's capturing register, and includes
   its setup. Repeated wire in the strips is counted at about 50 ps per 100 um.
#. The worst of the four copies is taken and becomes the lane's input or output delay.
#. The lane's own share (its register's clock to output and logic to the pin, or the pin through logic to its
   register) plus the budget must fit in 833 - 25 = 808 ps. Because one lane netlist serves all four copies,
   a group that does not fit is solved in the top's floorplan or by a register at the lane's pins, as for the
   ``dr_`` inputs (see Descriptor walker).
#. The figures are checked on the placed top with the lanes as abstracts, derived again from the routed top
   and whenever the outline changes, and each change goes back into the lane's constraints.

The budgets stand in ``signoff/dpr_lane.toml`` and ``constraints/dpr_lane/func.sdc``, which the other modes'
files source, as a share of the period, so each applies in every mode at that mode's period. Picoseconds are
given at 833 ps, rounded to 10 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - budget
     - top side
     - left in the lane (ps)
   * - ``rst``, ``hv_`` and ``oh_`` inputs, ``pb_credit``
     - 18%, 150 ps
     - a register in the strip beside the lane: about 70 ps clock to output, 30 ps of wire and 20 ps of margin
     - 660
   * - ``hv_ready``, ``oh_ready``, ``tp_release``, ``pb_data``, ``pb_side``, ``pb_valid``
     - 36%, 300 ps
     - under 60 um of wire, then the skid buffer, copy counter or output staging logic and a clock-gate
       enable, about 230 ps
     - 510
   * - ``tp_data``
     - 74%, 620 ps
     - the template register's clock to output and about 510 um of repeated wire to lane 3, about 330 ps,
       which leaves about 290 ps for the template registers' clock arriving after the lane's registers
     - 190, to a flip-flop
   * - ``tp_beat``, ``tp_valid``
     - 50%, 420 ps
     - a register in the template unit and about 510 um of wire to lane 3
     - 390
   * - ``dr_`` and ``bist_`` inputs
     - 54%, 450 ps
     - logic in the west column and about 510 um of wire to lane 3
     - 360, to a register
   * - ``dr_rdata``, ``bist_fail``
     - 54%, 450 ps
     - about 510 um of wire from lane 3 and the read multiplexer in the west column
     - 360, from a register
   * - ``scan_in``
     - 72%, 7.2 ns in shift
     - the lockup latch that ends the neighbouring segment, which passes its bit while the clock is low
     - 2,780 in shift
   * - ``scan_out``
     - 30%, 3.0 ns in shift
     - the next segment's first flip-flop, or the top's ``scan_out`` gate after lane 3
     - 6,980 in shift

The ``dr_`` inputs are registered at the lane's pins and the ``bist_`` inputs in the collars' input stage.
``dr_rdata`` leaves a holding register through its half-word select, and ``bist_fail`` leaves the collars'
fail flags.

Power
-----

The block has one supply pair. The lane's grid has M1 and M2 rails and M5 and M6 straps, with M5 straps also
over the macros to take up their M4 supply pins, and the lane's supply pins are on M6. The top's rows have the
same rails and straps, and the top adds M7 straps, which also carry signals and reach the lanes' M6 pins, and
a mesh on M8 and M9 fed from bumps on a 48 um grid, VDD and VSS in a checkerboard.

The bump map takes as many bumps at the 48 um pitch as fit with their 16 um pads inside the outline: 14 by 5,
centred on the die, with bump (i, j) at x = 13.188 + 48i and y = 9.064 + 48j um and VDD where i + j is even,
so 35 bumps serve each rail. The final offset is set at chip integration. A bump feeds every M9 strap of its
rail under its 16 um pad, at three points 6 um apart along each strap. ``make bumps`` writes these feed points
from the floorplan's grid into the top's sign-off configuration.

The mesh follows from the drop of r10, whose map had 13 by 4 bumps and M8 and M9 straps of 1.6 um at a 12 um
pitch, about 13% of each layer a rail (runs r10p). The top dropped 16.5 mV on VDD and 19.2 mV on VSS, against
12.6 mV, in the west column, which held the template banks and the register port and lay 21 um beyond the
last bump column, and 12 to 13 mV in the channels between the lanes; elsewhere under 7 mV. Sign-off gives M7
to M9 0.401 ohm a square, so a 1.6 um strap has 0.25 ohm a micron, and the current from a bump spreads along
M9 and M8 before it reaches the M7 straps. M8 and M9 carry no signals, so they now take the rules' widest
strap (2.0 um) at the spacing for long edges (1.0 um), a VDD and a VSS strap every 6 um, a third of each
layer a rail: 2.5 times the conductance of r10's mesh. The extra bump column and row put a bump over the west
column and along both strips. On the top of r12 the mesh and bump map dropped 4.04 mV (0.64%) on VDD and
4.37 mV (0.69%) on VSS, and with the lane of r11 the summed drop at 1.25 times the workload is 1.157% and
1.204% against 3% (estimates, from the typical-only SRAM views).

The static drop limit is 3% per rail at 1.25 times the power of sustained minimum-header traffic on all lanes.
Static drop scales with current, so at the workload's own power the two levels share 3% / 1.25 = 2.4%. The top
takes the larger share because it carries the path from the bumps through the M9 and M8 mesh, while the lane
is fed over its whole area through its M6 pins from the M7 straps above it.

.. list-table::
   :header-rows: 1

   * - level
     - at the workload's power
     - at 1.25 times
     - at 0.63 V, workload's power
   * - top
     - 2.0%
     - 2.5%
     - 12.6 mV
   * - lane
     - 0.4%
     - 0.5%
     - 2.5 mV
   * - total
     - 2.4%
     - 3.0%
     - 15.1 mV

Power and drop are taken at the SS corner, with the standard cells' activity from the workload run
(``test=workload``). The macros are counted at 5 mW for each 256x128 and 3 mW for each 256x64 at one access a
cycle. At full rate, with four-descriptor chains and 64-byte original headers, every macro makes one access a
cycle, so the figures are used as they stand.

.. list-table::
   :header-rows: 1

   * - macros
     - accesses a cycle under the workload
     - mW
   * - lane, two 256x128 and one 256x64
     - one each
     - 2 x 5 + 3 = 13
   * - top, four 256x128
     - one each
     - 4 x 5 = 20
   * - block, four lanes and the top
     - \-
     - 4 x 13 + 20 = 72

Sizing
------

Cells are counted at the first synthesis of the lane at full size. N is then set within 10 to 16 to bring the
placed instances nearest 25,000 a lane and 116,000 in all, the estimates with which the block was planned. The
top's own count does not depend on N, so the figure that sets N is the block's total, four lanes and the top.
Until the lane is first placed, its placed count is taken as the synthesized cells plus the taps of its
outline, and the first placement checks it.

N changes the crossbar most. The container file and the crossbar's source window scale with N, while the
select generation, the template and original copies, the packer and the checksum unit do not.

.. list-table::
   :header-rows: 1

   * - N
     - container flip-flops, 2 x N x 32
     - source window, 4N + 32 bytes
     - selects of each output byte, 4N + 17
     - vector beats
     - latency of a full vector (cycles)
   * - 16
     - 1,024
     - 96
     - 81
     - 4
     - 12
   * - 13
     - 832
     - 84
     - 69
     - 4
     - 12
   * - 12
     - 768
     - 80
     - 65
     - 3
     - 13
   * - 10
     - 640
     - 72
     - 57
     - 3
     - 13

The first synthesis (run r01) was made at the slow corner before scan insertion, and counts standard cells
without taps or fill. The top's own logic, synthesized separately with the lane as a black box, came to about
14,200 cells.

.. list-table::
   :header-rows: 1

   * - N
     - lane cells
     - lane cell area (um2)
     - lane registers
     - block cells, 4 lanes and the top
   * - 16
     - 46,482
     - 6,675
     - 9,081
     - 200,128
   * - 12
     - 42,941
     - 6,298
     - 8,759
     - 185,964
   * - 10
     - 41,613
     - 6,112
     - 8,567
     - 180,652

The count falls only 10% from 16 to 10 containers. Every size lies far above 25,000 a lane, so the rule gives
N = 10, and ``CONTAINERS`` is 10. The block then holds about 180,700 cells against the 116,000 planned. This
misses the plan's instance estimate, which is not a limit. The locked ceilings are 50,000 cells a lane and
32,000 for the top's own, and the first placement checks the lane against its ceiling once buffers, scan
flip-flops and taps are added.
