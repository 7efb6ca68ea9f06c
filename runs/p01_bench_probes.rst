P1: bench probes of the interface's figures
===========================================

P1 measures, in simulation of the RTL of f1cc9a6, the figures that Fernbird-DPR interface and Fernbird-DPR
specification give for latency, the credit loop, the register port across a core reset, the counters, the memory
test across a core reset, the unmapped addresses, the test access port and the stream rules. Each probe is a run
added to a copy of the testbench outside the repository, built with Verilator at ``CONTAINERS`` of 10 and, where
noted, 16 (the package's constant changed in a copy of the RTL). The probes are not part of the bench and were
not committed, so their figures are not checked again by later runs. Every probe run ended with ``BENCH PASS``,
with the bench's scoreboard checking every header, except one built to fail (under Streams and chains). The
copies need a model of the kit's clock gate cell ``ICGx1_ASAP7_75t_R``, which sign-off's bench supplies itself,
and one was added to each copy.

Latency
-------

Lane 0 or lane 3 idle, a four-beat original stored at least 40 cycles before, every credit free and no register
traffic, counted as ``test=latency`` counts it. Chains of n descriptors were built two ways: n - 1 one-byte
descriptors in output beat 0 followed by a template descriptor to byte 64, and 16 container bytes for beat 0
followed by n - 2 one-byte descriptors and a template descriptor. Both gave the same figures, and starting
the vector at each of the four phases of the template rotation changed none of them. Cycles from the last
vector beat taken to the first header beat launched, with vectors of k beats:

.. list-table::
   :header-rows: 1

   * - k
     - n = 1 to 5
     - 6
     - 7
     - 8
     - 9
     - 12
   * - 1 (N = 10 and 16)
     - 15
     - 16
     - 17
     - 18
     - 19
     - 22
   * - 2 (N = 10 and 16)
     - 14
     - 15
     - 16
     - 17
     - 18
     - 21
   * - 3 (N = 10 and 16)
     - 13
     - 14
     - 15
     - 16
     - 17
     - 20
   * - 4 (N = 16)
     - 12
     - 13
     - 14
     - 15
     - 16
     - 19

The figures fit 16 - k + max(0, n - 5) at both N. The crossbar waits until all four template beats are in the
lane's copy (``templates_ready``), which is why the rotation's phase does not show. N of 11 to 15 was not
simulated.

Credit loop
-----------

The bench's sustained workload on all four lanes (64-byte headers, four-descriptor chains, no register traffic)
with a packet buffer model that returns the credit of a beat taken at edge k as a ``pb_credit`` pulse at edge
k + d. Header interval, worst lane, over two windows of 15,600 cycles:

.. list-table::
   :header-rows: 1

   * - d
     - 1, 8, 9, 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
   * - cycles a header, N = 10
     - 4.000
     - 4.167
     - 4.333
     - 4.500
     - 4.667
     - 4.833
     - 5.000

N = 16 gave the same figures at d of 8 to 14 and 16. A traced header at d = 10 shows the send at the lane's
counter at edge s, the beat at the block's pins at s + 2, the credit at ``pb_credit`` at s + 12 and counted at
s + 13. The packer frees a slot only while the credits cover the beats that its header has still to send
(three at full rate), so 13 of the 16 credits can be in the loop. Shorter headers, bursty returns and register
traffic were not tried.

Register port and counters
--------------------------

- A read whose acknowledge the management half had captured before ``rst_n`` fell returned its value (408 of
  408 reads of ID, HEADERS, a template word and a descriptor). One whose acknowledge was still in the
  synchronizer (76) or whose core half had not finished (175) ended with ``reg_ack`` and zero, 3 to 4
  management cycles after the fall.
- A request taken before the management half saw the core reset, up to two management edges after the fall,
  ended with ``reg_ack`` and zero and was not carried out (183 of 765 requests; a LANE_RESET write was lost).
  Later requests were held, taken after the reset and served normally, 10.2 to 11.3 management cycles after
  the fall for ID and LANE_RESET at the minimum reset length, 50.3 to 51.4 for a template read. The first
  case was a fault of the RTL, since mended (run record R21).
- With 40 lane resets at random phases in full-rate traffic, HEADERS equalled the first beats seen at the pins
  plus the first beats that the lane reset dropped in the output register, and ERRORS the same for last beats
  of headers in error. A lane reset kept both counters, and ``rst_n`` cleared them.
- LANE_RESET read back 0x0000000F after a write of 0xFFFFFFFF.
- Reads of 0x1800 to 0x1FFF returned zero, writes there changed no memory, and every access there and at 0x2000
  to 0x2008 was acknowledged at the fifth management edge after the request, without a reserved cycle. Template
  and descriptor reads took 7 to 48 edges.

Memory test across a core reset
-------------------------------

Templates and descriptors read back unchanged after ``rst_n`` pulses, idle and in traffic. A memory test that
``rst_n`` interrupted started again when the reset ended and set done 2,572 core cycles after ``rst_n`` rose,
but reported all 12 lane memories failing (MBIST_STATUS 0x1FFE1) when the reset came 300, 600 or 2,000 cycles
into the test, and passed when it came at 100, 1,000, 1,500 or 2,500. The lanes' collars leave reset two cycles
after the template banks', so the restarted sequencer's first writes do not reach them and a word keeps a value
from the interrupted test. This was a fault of the RTL, since mended (run record R21).

Test access port
----------------

Each of the 16 instruction codes was loaded after another code, and its data register's length read from the
delay of a 96-bit pattern. IDCODE (0001) is 32 bits and captures 0x0F8D0001, MBIST_RUN (1000) 1 bit, and
MBIST_STATUS (1001) 17 bits. The other 13 codes, 0000 and 1111 among them, select a 1-bit register that
captures 0. Capture-IR gave 0001 every time. With ``tck`` stopped in Shift-DR (low and high) and in Shift-IR
while ``tdo`` showed a 1, a fall of ``trst_n`` set ``tdo`` to 0 without a ``tck`` edge. Over both runs every
change of ``tdo`` came at a falling edge of ``tck`` (1,936) or at a fall of ``trst_n`` (4).

Streams and chains
------------------

- Pairing, 4,800 headers on all four lanes at 100%, 50% and 25% credit return: vectors offered in the same
  cycle as their original's first beat while ``oh_ready`` was low (100), one cycle ahead of it (126), taken
  before the original's first beat (1,488), and taken whole before the original's first beat was offered
  (1,278) were all paired with their own original. A bench that expected the wrong original was seen to fail.
- Withdrawn and changed offers: valid, data, ``last`` and metadata driven at random while ready was low (credit
  back-pressure, all 128 slots in use, a lane held in reset for 200 cycles). 5,648 headers were all correct.
- Chains on lane 0 with every descriptor read logged: 64 one-byte descriptors without ``last`` read no 65th
  descriptor and gave a chain error alone, with a template or a reserved source as the 65th. A chain that
  reached 64 bytes earlier read one more descriptor, which with a template source (offsets 0, 10 and 63) gave a
  chain error alone, and with a reserved source or an ``ipv4`` or ``udp`` flag a chain and a field error.
