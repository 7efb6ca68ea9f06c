Fernbird-DPR test procedures
============================

Fernbird-DPR is tested by full scan and by a memory test. Every register of the block is a scan flip-flop on
one of eight chip chains, except the test access port (``u_tap``) and the stages of the core and management
reset synchronizers (``u_reset``), which the top's flow leaves off the chains (``SCAN_EXCLUDE``). The 16 SRAM
macros are tested by a March C- sequencer in the top, which is started and read through the IEEE 1149.1 test
access port. The ports are defined in Fernbird-DPR interface, section Management, test access and scan, and the
chains and the memory test are planned in Fernbird-DPR specification, section Test.

Modes and test pins
-------------------

The clock periods of each mode are those of the mode's constraints (``shift.sdc``, ``capture.sdc`` and
``mbist.sdc`` of each level, which source ``func.sdc``).

.. list-table::
   :header-rows: 1

   * - clock
     - port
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
     - 10 ns
     - 5 ns
     - 5 ns
   * - test access
     - ``tck``
     - 20 ns
     - 20 ns
     - 20 ns
     - 20 ns

In shift, ``clk`` and ``mgmt_clk`` are the same 10 ns clock from the tester and must be applied in phase. The
paths between them, which the chain and the register port's fields both use, are then timed as synchronous
with their hold checks. In the other modes the two clocks are asynchronous, and the paths between them are
bounded to one core cycle with their hold checks cut. The lane has ``clk`` only. ``tck`` is not used by scan,
because the test access port is off the chains and is held in Test-Logic-Reset by ``trst_n``.

The tester holds the following pin values.

.. list-table::
   :header-rows: 1

   * - pin
     - shift
     - capture
     - memory test
     - function
   * - ``test_mode``
     - 1
     - 1
     - 0
     - static, and at 1 takes the core and management resets straight from ``rst_n`` and ``mgmt_rst_n``,
       bypassing their synchronizers
   * - ``scan_en``
     - 1
     - 0
     - 0
     - SE of every scan flip-flop, test enable of every clock gate (``dpr_clock_gate``) and gate of the scan
       pins
   * - ``trst_n``
     - 0
     - 0
     - 1
     - holds the test access port in Test-Logic-Reset and the memory test off during scan
   * - ``rst_n``, ``mgmt_rst_n``
     - 1
     - from the pattern
     - 1
     - core and management resets
   * - ``scan_in[7:0]``
     - chain data
     - ignored
     - ignored
     - chain inputs, passed only while ``scan_en`` is 1
   * - ``scan_out[7:0]``
     - chain data
     - 0
     - 0
     - chain outputs, forced to 0 while ``scan_en`` is 0

``scan_en`` also gates the chains at the top's pins. Each ``scan_in[k]`` passes an AND2 with ``scan_en`` before
the chain, and ``scan_out`` is the last lane's chain output ANDed with ``scan_en``, which the RTL asserts as
``scan_pins_quiet``. Because the clock gates take ``scan_en`` as their test enable, all gated clocks run while
the chains shift.

With ``test_mode`` at 1 a pattern controls the resets from the pins. In capture, ``rst_n`` and ``mgmt_rst_n``
are bounded to 10 ns as in shift, so a pattern changes them at least 10 ns before the edge that samples them and
not between two at-speed pulses.

Scan chains
-----------

Chip chain k runs from ``scan_in[k]`` through the top's own segment k and then through segment k of
``u_lane0``, ``u_lane1``, ``u_lane2`` and ``u_lane3``, in that order, to ``scan_out[k]``. Along it lie:

#. the pin gate, an AND2 of ``scan_in[k]`` with ``scan_en``,
#. on chain 0 only, the 88 ``mgmt_clk`` flip-flops (86 of the register port and the two stages that carry the
   core reset into the management domain) and a lockup latch on ``mgmt_clk``,
#. the top's ``clk`` flip-flops of segment k and a lockup latch on ``clk``,
#. the lane 0 gate ``scan_gate_lane0_k``, an AND2 with ``scan_en``,
#. segment k of each of the four lanes, each ending in a lockup latch,
#. the output gate, an AND2 of ``u_lane3``'s ``scan_out[k]`` with ``scan_en``.

Buffers may sit anywhere along the chain. The stitcher (``flow/common/scan_stitch.tcl``, run after global
placement at each level) orders the flip-flops along a serpentine through horizontal bands of the core, starting
in the corner nearest the scan inputs. Clock domains go in rising order of size, so the few ``mgmt_clk``
flip-flops fill the head of chain 0 and the ``clk`` domain ends every segment. The ordered list of F flip-flops
is then cut into eight chains, and chain c receives F/8 flip-flops (rounded down), plus one when c is less
than F mod 8. A first synchronizer stage that would end a domain run is swapped with the nearest ordinary
flip-flop before it, so that it never hands over to a lockup latch or a port.

The chain files of run r21, whose netlists are the ones at hand, give these figures. They follow from
the placement, so the chain files of the run that produced the released netlists are the reference, and
``make scan-shift`` prints each chip chain's length and parity from them.

.. list-table::
   :header-rows: 1

   * - segment
     - flip-flops
     - lockup latches
     - parity at its end
   * - lane, chains 0 to 7
     - 1,076
     - 1
     - 0
   * - top, chain 0
     - 530
     - 2
     - 0
   * - top, chains 1 to 7
     - 529
     - 1
     - 1
   * - chip chain 0
     - 530 + 4 x 1,076 = 4,834
     - 6
     - 0
   * - chip chains 1 to 7
     - 529 + 4 x 1,076 = 4,833
     - 5
     - 1

A full load takes 4,834 shift cycles, 48.34 us at 10 ns. Chains 1 to 7 are one flip-flop shorter, so the
first bit that a load applies to them leaves the chain and is padding.

Inversion
^^^^^^^^^

The scan swap (``flow/common/scan_swap.tcl``) replaces each ``DFFHQNx`` with the ``SDFHx`` of the same drive
and threshold. ASAP7's scan flip-flop has an inverting output (QN) only, and the next scan input hangs on it,
so each flip-flop inverts the bit that it passes on. Lockup latches, gates and buffers do not invert. A chain
with an odd number of flip-flops therefore delivers the complement of the bit shifted in, and the chain file
records this as the parity. The lane segments hold an even number, so the top's segment alone sets a chip
chain's parity. A bit applied at ``scan_in[k]`` before rising edge n of ``clk`` is at ``scan_out[k]`` before
rising edge n + L, where L is the chain's length, inverted where the parity is 1.

For a single cell the chain file gives the inversion from ``scan_in`` to the cell's output. A value v is
loaded onto a cell's output by applying v XOR that parity at ``scan_in``, and the inversion from a cell's output
to ``scan_out`` is the chip chain's parity XOR the cell's.

Lockup latches
^^^^^^^^^^^^^^

A lockup latch is a ``DLLx`` latch (inserted as ``DLLx1_ASAP7_75t_R``, which timing repair may upsize),
transparent while its clock is low, and clocked by the clock net of the flip-flop ahead of it. One ends every
segment that hands over to another partition or to the output gate, and one sits wherever a chain passes from
one clock domain to another, which happens only at the head of top chain 0 (``mgmt_clk`` to ``clk``). The
flip-flop ahead changes its output just after the rising edge, and the latch passes the change only after the
falling edge. The next flip-flop, in another partition or domain, therefore still takes the old bit at the same
rising edge even when its clock arrives up to half a shift period (5 ns) later. A latch adds no shift cycle.
Because each chip chain ends in a latch, ``scan_out[k]`` changes after the falling edge of ``clk`` and holds
through the next rising edge.

Lane 0 scan_en gate
^^^^^^^^^^^^^^^^^^^

The RTL gates lane 0's scan inputs with ``scan_en`` (``scan_in_gated`` in ``fernbird_dpr``), and the lanes'
scan pins are constant outside shift. Stitching puts the top's own segments between that pin gate and lane 0,
so without a further gate lane 0's scan inputs would follow the top's last lockup latch outside shift.
``flow/common/scan_gate.tcl`` therefore adds one AND2 per chain (``scan_gate_lane0_0`` to
``scan_gate_lane0_7``) between that latch and ``u_lane0/scan_in[k]``, on the same ``scan_en`` net as the pin
gate and placed beside lane 0's pin. Lane 0's scan inputs are then 0 whenever ``scan_en`` is 0, as in the RTL,
which the equivalence check of the stitched netlist with the RTL under ``scan_en`` low relies on. In shift the
gate passes the chain unchanged and adds neither a cycle nor an inversion. The pin gate stays as well, so that
the head of each top segment is also constant outside shift.

Chain files
-----------

The stitcher writes each level's chain file, ``scan_chains.txt``, into the level's results directory
(``build/dpr_lane/results/asap7/dpr_lane/base`` and ``build/fernbird_dpr/results/asap7/fernbird_dpr/base``).
The hand-off views copy them as ``dpr_lane_scan_chains.txt`` and ``fernbird_dpr_scan_chains.txt``. Lines that
begin with ``#`` are comments, and the other lines are records of these kinds, with fields separated by spaces.

.. list-table::
   :header-rows: 1

   * - record
     - fields
     - meaning
   * - ``design``
     - NAME
     - the level's module
   * - ``chain``
     - CHAIN SCAN_IN SCAN_OUT FLOPS LOCKUPS PARITY
     - the level's own segment of chain CHAIN with its flip-flops, lockup latches and the inversion at its end
   * - ``cell``
     - CHAIN ORDER INSTANCE PIN CLOCK INVERTING LOCKUP PARITY
     - a flip-flop (PIN ``SI``, INVERTING 1) or a lockup latch (PIN ``D``, LOCKUP 1) at position ORDER from
       ``scan_in``, clocked from root port CLOCK, with PARITY the inversion of its output against ``scan_in``
   * - ``block``
     - CHAIN ORDER INSTANCE MASTER PIN_IN PIN_OUT
     - a partition's segment, defined by the ``chain`` record of that partition's own file whose ports are
       PIN_IN and PIN_OUT

At the top, a ``chain`` record names the chip's ``scan_out[k]`` although the top's own segment ends at lane
0's pin. The ``block`` records after the top's cells give the rest of the chip chain, so its length is FLOPS of
the top's record plus FLOPS of each lane segment, and its parity is the XOR of theirs. Three lines of the top's
file show the form:

.. code-block:: text

   chain 0 scan_in[0] scan_out[0] 529 2 1
   cell 0 88 scan_lockup_0_0 D mgmt_clk 0 1 0
   block 0 531 u_lane0 dpr_lane scan_in[0] scan_out[0]

Lockup latches are named ``scan_lockup_<chain>_<n>``, and the flip-flops keep their synthesized names.

Scan chain definitions
----------------------

The scan chain definitions of the hand-off are generated from each level's final database (``6_final.odb``)
by ``scripts/chain_definitions.tcl`` in OpenROAD, and ``make lane-views`` and ``make top-views`` write them to
the views folders. The script traces every chain back from its ``scan_out`` in the database and compares the
trace cell by cell with the level's chain file, so the definitions describe the final database and agree with
the chain file that the shift simulation reads. It stops with an error, and writes nothing, when a chain is
open or loops, when the path passes a cell other than a buffer, inverter, ``scan_en`` gate, scan flip-flop,
lockup latch or partition, when the trace and the chain file differ in any cell, count or parity, or when a
partition's definitions were not written by the script or do not add up.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``dpr_lane_scan_definitions.txt``
     - the lane's eight chains from ``scan_in[k]`` to ``scan_out[k]``
   * - ``fernbird_dpr_scan_definitions.txt``
     - the top's own segments, and the lane segments that follow them
   * - ``fernbird_dpr_chip_scan_definitions.txt``
     - the eight chip chains through the four lanes

The script reads its inputs from the environment.

.. list-table::
   :header-rows: 1

   * - variable
     - value
   * - ``CHAIN_ODB``
     - the level's final database
   * - ``CHAIN_FILE``
     - the level's chain file from stitching
   * - ``CHAIN_PARTITIONS``
     - at the top, ``dpr_lane=FILE`` with the lane's definitions
   * - ``CHAIN_OUT``
     - the level's definitions to write
   * - ``CHAIN_CHIP_OUT``
     - at the top, the chip chains to write

Each file begins with comment lines. The first names the script and the database it traced, the second the
chain file that the trace matched, and at the top one more line names the lane's definitions with their own
first line. The other lines are records with fields separated by spaces.

A POSITION counts the flip-flops between ``scan_in`` and the record, those of the level itself in a level file
and those of the whole chain in the chip file. A bit applied at ``scan_in`` before rising edge n of ``clk`` is
held by the flip-flop at position p after edge n + p. A lockup latch at position p sits behind the flip-flop at
p - 1 and adds no shift cycle. A clock is the root port that the clock pin traces to, with ``_inverted``
added for a clock taken through an inversion. A parity is the inversion of a cell's output against the bit at
``scan_in``, as in the chain files.

.. list-table::
   :header-rows: 1

   * - record
     - fields
     - meaning
   * - ``design``
     - NAME SCOPE
     - the module, and ``level`` for a level file or ``chip`` for the chip chains
   * - ``chain``
     - CHAIN SCAN_IN SCAN_OUT LENGTH LOCKUPS PARITY
     - the chain's ports, its flip-flops and lockup latches, and its parity. A level file counts the level's
       own cells and gives the parity at its last flip-flop, and the chip file counts the whole chain and gives
       the parity at SCAN_OUT.
   * - ``domain``
     - CHAIN CLOCK FIRST LAST
     - the flip-flops from position FIRST to LAST, all on CLOCK
   * - ``lockup``
     - CHAIN POSITION INSTANCE CLOCK KIND
     - a lockup latch on CLOCK, where KIND is ``domain`` when the next flip-flop is in another clock domain and
       ``boundary`` when the level's segment ends behind it
   * - ``cell``
     - CHAIN POSITION INSTANCE CLOCK PARITY
     - a scan flip-flop, in level files only
   * - ``partition``
     - CHAIN POSITION INSTANCE MASTER PIN_IN PIN_OUT
     - in the top's level file, a lane segment entered at PIN_IN and left at PIN_OUT, defined by the chain
       with those ports in MASTER's definitions
   * - ``segment``
     - CHAIN POSITION INSTANCE MASTER LEVEL_CHAIN LENGTH LOCKUPS
     - in the chip file, one segment in chain order, made of the top's own cells (INSTANCE ``fernbird_dpr``) or
       of a lane instance, whose cells are those of chain LEVEL_CHAIN in MASTER's level file

In the chip file the lockup latches have hierarchical names (``u_lane0/scan_lockup_0_0``), the clocks are the
top's ports, and domain runs continue across segments. A lane flip-flop at position p of lane chain k lies at
chip position P + p, where P is the POSITION of its ``segment`` record. Among the records of chip chain 0,
generated on the top of run r12 and the lane of run r11, are these:

.. code-block:: text

   chain 0 scan_in[0] scan_out[0] 4833 6 1
   segment 0 0 fernbird_dpr fernbird_dpr 0 529 2
   segment 0 529 u_lane0 dpr_lane 0 1076 1
   domain 0 mgmt_clk 0 87
   domain 0 clk 88 4832
   lockup 0 88 scan_lockup_0_0 mgmt_clk domain
   lockup 0 529 scan_lockup_0_1 clk boundary
   lockup 0 1605 u_lane0/scan_lockup_0_0 clk boundary

Scan shift and capture
----------------------

A tester applies each pattern as follows.

#. Set ``test_mode`` to 1, ``trst_n`` to 0 and ``tck`` low, and keep them so through the whole scan test.
   Outside capture, keep ``rst_n`` and ``mgmt_rst_n`` at 1.
#. Set ``scan_en`` to 1.
#. Shift with ``clk`` and ``mgmt_clk`` together at 10 ns. Drive each ``scan_in[k]`` within 4 ns after a rising
   edge of ``clk``. ``scan_out[k]`` is valid from 4 ns before each rising edge until that edge, and is strobed
   there. A load takes as many cycles as the longest chip chain, and the previous pattern's response is
   unloaded in the same cycles.
#. After the last shift edge, set ``scan_en`` to 0. ``scan_en`` is timed in shift only, with 4 ns of external
   delay against the 10 ns clock, so a full shift period passes between the last shift edge and the first
   capture edge.
#. Apply the capture pulses with ``scan_en`` low. An at-speed pattern launches and captures with two ``clk``
   pulses 833 ps apart (launch on capture). A launch from the last shift edge is not timed, because
   ``scan_en`` is timed only at the shift period. A pulse of ``mgmt_clk`` keeps its 5 ns period. Paths between
   ``clk`` and ``mgmt_clk`` have no hold check in capture, so a capture across the two domains is masked, or
   the two clocks are pulsed in separate captures.
#. Set ``scan_en`` to 1, again a full shift period before the next shift edge. The response of each chain's
   last flip-flop is at ``scan_out[k]`` as soon as ``scan_en`` is high, and the rest follows one bit a shift
   cycle (step 3).

Before the patterns, a chain test shifts a known sequence through all eight chains with ``scan_en`` held at 1
and compares it at ``scan_out`` after each chain's length, with the chain's parity, as the shift simulation
does.

Test access port
----------------

The test access port (``dpr_tap``) runs on ``tck`` at 20 ns. It follows the IEEE 1149.1 controller, instruction
register, BYPASS and IDCODE, without a boundary-scan register, so EXTEST and SAMPLE/PRELOAD are not provided. The
4-bit instruction register captures 0001. ``tms`` and ``tdi`` are sampled on the rising edge of ``tck``, and
``tdo`` changes on the falling edge, with 8 ns of external delay on all three. ``tdo`` is 0 outside Shift-IR and
Shift-DR and has no high-impedance state, and ``trst_n`` sets it to 0 at once. ``trst_n`` (at least one ``tck``
cycle, 20 ns) and the Test-Logic-Reset state select IDCODE and clear the run bit, which stops a memory test.
Instruction and data registers shift toward ``tdo``, so bit 0 leaves first and ``tdi`` enters at the top bit.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - length
     - Capture-DR loads
     - Update-DR
   * - IDCODE
     - 0001
     - 32
     - 0x0F8D0001
     - no effect
   * - MBIST_RUN
     - 1000
     - 1
     - the run bit
     - sets the run bit to the shifted bit
   * - MBIST_STATUS
     - 1001
     - 17
     - done in bit 0 and the fail flags in bits 16:1, all zero while done is 0
     - no effect
   * - BYPASS
     - 1111, and every code not listed above
     - 1
     - 0
     - no effect

The run bit enters the core domain through a two-stage synchronizer (``dpr_sync`` in ``dpr_mbist``), and the
sequencer's done flag returns to ``tck`` through another. The fail flags are sticky and do not change once
done is set, so MBIST_STATUS captures them as they stand.

Memory test
-----------

The sequencer (``dpr_mbist``) runs on ``clk`` and drives all 16 collars at once over the ``bist_`` bus. Each
collar sits in the macro's wrapper (``dpr_sram_256x128`` or ``dpr_sram_256x64``) and owns the macro while
``bist_run`` is set. It writes the broadcast bit to all bits of the word, compares all bits of a word read
with the expected bit, and sets its sticky fail flag on a mismatch. The March C- elements run over addresses 0
to 255:

#. up, write 0,
#. up, read 0 and write 1,
#. up, read 1 and write 0,
#. down, read 0 and write 1,
#. down, read 1 and write 0,
#. up, read 0.

These are ten accesses a word, so 2,560 access cycles. The sequencer also takes one cycle to leave idle, eight
drain cycles in which the last reads pass the collars' registered compare, and one cycle to register done. With
the run bit's synchronizer, done rises about 2,572 core cycles after the Update-DR that starts the test, and
reaches the test access port two ``tck`` cycles later. Fernbird-DPR interface, section Test access port, gives
the test as 2,600 core cycles, 2,166 ns at 833 ps, which is 109 ``tck`` cycles. The test leaves all words at
zero.

The fail flags map to MBIST_STATUS as follows. A lane's three flags are ordered by ``BIST_DESCRIPTOR``,
``BIST_PHB_BANK0`` and ``BIST_PHB_BANK1`` in ``dpr_pkg``. The top places the lanes' flags above the four
template banks' flags, lane 0 lowest, as the sequencer's 16 fail inputs, and fail input i appears in
MBIST_STATUS bit i + 1.

.. list-table::
   :header-rows: 1

   * - MBIST_STATUS bit
     - macro
     - size
     - instance of its wrapper
   * - 0
     - done
     - \-
     - \-
   * - 1 to 4
     - template banks 0 to 3
     - 256x128
     - ``u_tmpl.u_bank0`` to ``u_tmpl.u_bank3``
   * - 5
     - lane 0 descriptor memory
     - 256x64
     - ``u_lane0.u_walker.u_memory``
   * - 6
     - lane 0 partial header bank 0
     - 256x128
     - ``u_lane0.u_phb.g_bank[0].u_ram``
   * - 7
     - lane 0 partial header bank 1
     - 256x128
     - ``u_lane0.u_phb.g_bank[1].u_ram``
   * - 8, 9, 10
     - lane 1 descriptor memory, partial header banks 0 and 1
     - 256x64, 256x128, 256x128
     - as lane 0, in ``u_lane1``
   * - 11, 12, 13
     - lane 2 descriptor memory, partial header banks 0 and 1
     - 256x64, 256x128, 256x128
     - as lane 0, in ``u_lane2``
   * - 14, 15, 16
     - lane 3 descriptor memory, partial header banks 0 and 1
     - 256x64, 256x128, 256x128
     - as lane 0, in ``u_lane3``

Procedure
^^^^^^^^^

#. Hold ``test_mode`` and ``scan_en`` at 0 and run ``clk`` at 833 ps. Release ``rst_n`` and ``mgmt_rst_n``
   after resets of their minimum length (Fernbird-DPR interface, section Resets). Leave all LANE_RESET bits at
   0, its reset value. A lane in reset holds its collars' input stage and fail flags clear, so its three macros
   would go untested and read as passing. Send no traffic and no template or descriptor access during the
   test, since the collars own the macros from its first cycle.
#. Reset the test access port with ``trst_n`` or five ``tck`` cycles with ``tms`` high, and go to
   Run-Test/Idle. An IDCODE scan of 32 bits returns 0x0F8D0001.
#. Load MBIST_RUN and scan 0 into its register, which returns the sequencer to idle and clears a previous
   result. Then scan 1. The test starts at this Update-DR. A 1 written while the run bit is already 1 does not
   start the test again.
#. Load MBIST_STATUS and stay in Run-Test/Idle for at least 111 ``tck`` cycles (2,600 core cycles and the two
   stages of the done synchronizer).
#. Scan the 17 bits of MBIST_STATUS. The first bit out on ``tdo`` is done. If it is 0, scan again. A part that
   never shows done fails.
#. Load MBIST_RUN and scan 0. The collars release the macros, and done and the fail flags clear. The templates
   and descriptors must be loaded again before traffic.

.. list-table::
   :header-rows: 1

   * - read
     - value on a passing part
   * - instruction register capture
     - 0001
   * - IDCODE
     - 0x0F8D0001
   * - MBIST_RUN while the test runs
     - 1
   * - MBIST_STATUS once done
     - 0x00001, a 1 on ``tdo`` followed by sixteen 0
   * - MBIST_STATUS after MBIST_RUN is written 0
     - 0x00000

Each 1 in bits 1 to 16 names a failing macro.

Netlist simulations
-------------------

Both simulations run on the final netlists, the top's ``6_final.v`` with the lane's ``6_final.v`` for its four
lane instances. The cells are the ASAP7 RVT models, with their timing checks removed and the other thresholds
given the same functions (``scripts/gate_sim.py``). Every flip-flop and latch gets a clock-to-output delay of
50 ps, so that a flip-flop behind more clock buffers does not take the new value of one behind fewer, and
there are no other delays. The simulations therefore check function and connection, and timing in the four
modes is left to sign-off. Both are part of ``make signoff``.

Shift simulation
^^^^^^^^^^^^^^^^

``make scan-shift`` runs ``scripts/scan_shift.py`` on both netlists and both chain files. The script builds
each chip chain from the top's ``chain`` and ``block`` records and the lane's ``chain`` records, and stops when
a file holds a line that is not a record, does not define chains 0 to 7, or names a lane segment that the
lane's file lacks. It then writes a testbench that holds ``scan_en``, ``test_mode``, ``rst_n`` and
``mgmt_rst_n`` at 1, ``trst_n`` and all other inputs at 0, and clocks ``clk`` and ``mgmt_clk`` together at
10 ns. A random pattern (seed 1) of twice the longest chain's length, 9,666 cycles at the lengths above, is
applied to all eight ``scan_in`` pins, each bit 1 ns after a falling edge. ``scan_out`` is sampled 1 ns before
each rising edge, and from cycle L on each sample must equal the bit applied L cycles earlier, XOR the
chain's parity.

The simulation passes when no sample differs and the number of compared bits is the sum over the chains of
twice the longest length less the chain's length, 38,666 at the lengths above. A chain that is broken, longer or
shorter than its file, or of the wrong parity therefore fails. The simulation plants no fault and applies no
capture. Verilator is used unless ``--simulator icarus`` is given. The script prints its verdict, and the
simulator's log is ``build/scan_shift/run.log``.

Chain check
^^^^^^^^^^^

``make scan-check`` runs ``flow/common/scan_check.tcl`` on a database of each level (``3_place.odb`` unless
``SCAN_ODB`` names another, ``6_final.odb`` in ``make signoff``). It traces each chain back from its
``scan_out`` and checks that the path reaches its ``scan_in`` through buffers, scan_en gates, flip-flops,
lockup latches and lane segments only. A lockup latch must sit at every change of clock domain and end every
partition segment and chain, must be open while its clock is low, and must be clocked from the domain of the
flip-flop ahead of it. The trace must agree with the chain file cell by cell and in its flip-flop and latch
counts and lane segments. Each chip chain must be within 2% of the longest, and each register must be on
one chain only or excluded. The check writes a table of each chain's flip-flops, length, latches, parity,
wire length and domains to ``<stage>_scan_check.rpt`` in the level's reports.

Memory test simulation
^^^^^^^^^^^^^^^^^^^^^^

``make mbist-sim`` runs ``scripts/mbist_sim.py``. It checks that the top netlist places four ``dpr_lane``
instances and does not define the lane itself, and that the block's testbench (``fernbird_dpr_tb``) connects
exactly the top netlist's ports. It then builds the testbench with Verilator on both netlists and the
testbench's macro models (``tb/fakeram_256x128.sv`` and ``tb/fakeram_256x64.sv``), which start with random
contents and can hold one bit of one word stuck on read. The run is ``+test=tap_mbist``, with ``clk`` at
833 ps, ``mgmt_clk`` at 5 ns and ``tck`` at 20 ns, and follows the procedure above through the test access port
pins:

#. After the power-up resets, IDCODE is read under the instruction that Test-Logic-Reset selects, and again
   after the IDCODE instruction is loaded.
#. 40 bits are shifted through BYPASS under codes 1111, 0000, 0101, 1110 and 0111, and must come out one cycle
   late behind a 0. Five ``tms`` ones must select IDCODE again.
#. The macro models are counted, 12 of 256x128 and 4 of 256x64.
#. A clean test is started (MBIST_RUN 0, then 1). MBIST_STATUS captured 2,300 core cycles after the start must
   not show done, so that a sequencer that skips addresses is found. Status is then read until done, which must
   be seen within 3,500 core cycles of the start, and must be 0x00001. After MBIST_RUN is written 0 it must be
   0x00000.
#. Three tests run with a fault planted. Each holds a random bit of one word at a random value on read, the
   first in words 192 to 255 and the others anywhere, in lane 2's descriptor memory, in one of lane 3's partial
   header banks and in one template bank. Each test must end with exactly one fail flag set, the one that the
   table above gives for that macro (bit 11, bit 15 or 16, and bit 1 to 4).
#. ``trst_n`` is pulsed 900 core cycles into a test. IDCODE must then be selected, and a new test must end
   with 0x00001.
#. Descriptors and templates are loaded again and 12 packets a lane are sent, which must all come out as the
   testbench expects.

The script passes when the testbench reports no error and ends with ``BENCH PASS``, and its log holds the 16
model lines, the clean test's status and the three planted-fault results. The other thirteen macros' flags are
checked only in the clean tests, where every flag must be clear. The script prints its verdict, and the
testbench's log is ``build/mbist_sim/run.log``.

Both simulations passed on the final netlists of run r09 (38,666 bits with no mismatch, and 16 macros with all
three planted faults flagged). They have not been run on the netlist of the routed-database ECO of run r10, on
which ``make scan-check`` traced all eight chains.
