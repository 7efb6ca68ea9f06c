Fernbird-DPR design review
==========================

The plan of Fernbird-DPR was reviewed before design work, from the requirements and the plan alone. Each
finding is a fault shown by a concrete case worked through the plan, with its budgets recomputed. The plan
was then fixed, and Fernbird-DPR specification carries every fix. A second review of the fixed plan found
three more faults, whose fixes are settled in Fernbird-DPR interface. Later changes to the architecture are
reviewed in the same way and added here.

The last column gives the state of each covering test or run. Figures in brackets from the testbench were
measured on the RTL at commit 5978250 unless the row gives a run. Every testbench run named here is one of the
eight runs of sign-off's bench check, which passed on the frozen RTL in the top's sign-off runs r09 and r10.
Where a covering run has not been made, or has been made without its figure being recorded, the row says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 27 21 13

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Sustained 64-byte headers with a VLAN tag pushed at byte 12. Output bytes 16 to 63 come from original
       bytes 12 to 59, so output beats 1 to 3 each straddle two original words and read both banks. Bank 0
       then sees four reads and two writes in four cycles on a single-port SRAM, and either the write buffer
       overflows or the lane falls to one header in five or six cycles.
     - serious
     - Each packet's slot is read once, both banks together in two cycles, into a copy of a 64-byte original
       buffer, and every window is cut from that copy. Each bank sees at most two reads and two writes a
       header. ``oh_ready`` also falls while the write buffer is full.
     - ``test=workload`` with unaligned original segments (``bench_header_interval_cycles`` at most 4.0), and
       ``test=random`` with short original headers back to back
     - passes in ``test=workload`` (4.000) and ``test=random``, and in the bench check of r09 and r10
   * - R2
     - Back-to-back headers. Each beat waits five to six cycles in the packer for its checksums while beats
       arrive one a cycle. With four entries the crossbar stalls one or two cycles a header, giving one header
       in five or six cycles.
     - serious
     - The packer holds eight beats, two headers.
     - ``test=workload`` (``bench_header_interval_cycles`` at most 4.0)
     - passes in ``test=workload`` (4.000), and in the bench check of r09 and r10 (4 cycles in r10)
   * - R3
     - The walker's next address comes from the descriptor memory's read data in the same cycle. A register
       write holds the walker for a read-modify-write of another word, so the read data then holds that word,
       and on resume the walker follows its next pointer. The packet is built from another chain and no error
       is counted.
     - serious
     - The walker keeps its pending pointer while held and issues the interrupted read again on resume.
     - ``test=regport``, with descriptor writes to unrelated entries during sustained traffic and every output
       checked against the reference model
     - passes in ``test=regport``, and in the bench check of r09 and r10
   * - R4
     - At full rate every bank cycle of the template rotation is used. A template read-modify-write that
       takes two bank cycles makes the lane it robs wait a whole rotation, four cycles a steal, and a
       descriptor write costs a busy walker two cycles. Rewriting one template during traffic cost 128 lane
       cycles, far beyond the 0.8% of clock headroom.
     - serious
     - Memory accesses from the register port are served in a reserved cycle, granted at most once in 256
       cycles and only while an access is waiting. The rotation and every walker pause in that cycle.
     - ``test=regport`` with register writes during sustained four-lane traffic (at most 4.016 cycles a
       header), and ``test=workload`` without them (4.0)
     - passes in ``test=regport`` (4.01569) and ``test=workload`` (4.000), and in the bench check of r09 and
       r10, in which ``test=regport`` fails above 4.016
   * - R5
     - N = 16 with a chain of four descriptors whose last one supplies bytes of output beat 0. The walker
       started from the lane's input register, so the last descriptor was known two cycles after the vector
       swap and beat 0 reached the top's output register at edge 13. At N = 12 the vector has three beats and
       the same chain gave 14, over the limit of 13. The plan also named two crossbar stages where its
       latency table had one.
     - serious
     - The walker issues its first read straight from ``hv_meta`` at the lane's pin, and the latency table
       includes the walk. A full vector takes 12 cycles at N of 13 to 16 and 13 at N of 10 to 12, so the limit
       holds at every N from 10 to 16 for a chain of up to five descriptors. The crossbar has a source window
       register and one multiplexer stage.
     - ``test=latency`` with four-descriptor chains at N = 10 and 16 (``bench_latency_cycles`` at most 13),
       and the lane's placed timing of the path from the ``hv_meta`` pins to the descriptor memory
     - ``test=latency`` passes at N = 10 with 13 cycles, the limit, in the sign-off of r17 at both levels.
       At N = 16 it was run in r14 on a copy of the RTL whose package sets ``CONTAINERS`` to 16 (Verilator),
       and passed with 12 cycles for every four-descriptor chain. In the placed lane of r14 the path from the
       ``hv_meta`` pins to the descriptor memory had +266.6 ps of setup slack at SS (``hv_meta[9]`` to
       ``addr_in[0]``, with the derates of the placed timing), where the lane's worst placed slack was -12.6 ps.
   * - R6
     - ``pb_credit`` stops in mid-traffic. The packer holds packet P, the crossbar P+1 and the second
       container copy P+2, and the skid buffer still takes the first beat of P+3, which starts its template
       fetch. The rotation delivers the four beats without flow control, so they overwrite a template in use
       or are lost, and the lane hangs.
     - serious
     - The template buffer has three copies, and the input staging starts a fetch only while fewer than three
       of the lane's copies are in use. The lane releases a copy after its packet's last window.
     - ``test=random``, with credits withheld and then returned in mid-traffic on each lane and every output
       checked against the reference model
     - passes in ``test=random``, and in the bench check of r09 and r10
   * - R7
     - ``rst_n`` falls just after edge k with ``hv_valid`` and ``hv_ready`` high. The synchronized reset
       asserts at once, but ``hv_ready`` comes from a flip-flop with a synchronous reset and stays high until
       edge k+1. The source completes a transfer at k+1 that the lane discards.
     - serious
     - Each ready, acknowledge and valid output is gated by its domain's asynchronously asserted reset. The
       core reset's release is timed over two cycles, since the lane resets hold the gated outputs low in the
       cycle after it, and an assertion in the RTL checks this in every testbench run.
     - ``test=resets``, which asserts each reset alone in each cycle of a transfer and checks that no beat is
       taken and no valid shown while that reset is low
     - passes in ``test=resets``, and in the bench check of r09 and r10
   * - R8
     - ``test_mode`` and ``trst_n`` match no port entry of the limits, so an input delay on either fails the
       constraint check in every mode. ``scan_out`` is driven by the last lockup latch, whose data toggles in
       func, capture and mbist, so the top has a timed path to a port with no budget in those modes, and
       ``scan_in`` reaches a scan input's setup check.
     - serious
     - ``test_mode`` is held by case analysis in every mode. ``trst_n`` is bounded like ``rst_n``, by
       ``set_max_delay`` with hold cut. ``scan_in`` and ``scan_out`` are gated by ``scan_en`` at the top's
       pins, and ``scan_en`` is held at 0 outside shift.
     - ``signoff run --early`` on the top in all four modes
     - The early run is a CI step (``top-early``) on the top's synthesized netlist. In the CI run of
       2f068d8 (an emulation on a clean clone) it passed its constrained (33 of 33 items), exceptions and
       sdc (40 of 40) checks in 41 s. The same checks passed in all four modes in the top's whole sign-off
       runs r09, r10 and r12, on the routed top.
   * - R9
     - Every lane pin but the ``pb_`` ones was on the north edge, so about 920 east-west nets crossed the
       north strip at the west end of lane 0 (the 512 template wires, the descriptor and memory-test buses,
       scan and resets), against about 960 usable tracks before the power straps.
     - minor
     - The ``dr_`` and ``bist_`` pins move to the lane's south edge and their buses run in the south strip.
       Both strips are about 24 um. The north strip then carries about 580 nets against about 1,080 usable
       tracks.
     - global routing of the top, with no overflow and its congestion map in the run record
     - No overflow at the top's global routing in r07, r08, r11t, r12 and r14 (r14: M2 20.6%, M3 17.2%,
       M4 21.1%, M5 8.9%, M6 10.4%, M7 1.0%). In r14's route guides 588 nets cross the north strip at the
       west end of lane 0 (x = 80 um) and 207 the south strip, against the fix's estimate of about 580
       nets and 1,080 usable tracks. No run record holds a congestion map yet.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 27 21 13

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - A pushed VLAN tag moves the IPv4 header from original bytes 14 to 33 to new bytes 18 to 37. The
       checksum unit takes the old header at its new position and so sums the wrong original bytes. It also
       took the old sum while the slot was read, before the later descriptors of the chain were known. The
       header leaves with a wrong checksum and no error.
     - serious
     - A flagged descriptor carries the header's position in the original, in half-words, in five spare bits.
       The old sum is taken from the packet's copy of the original buffer after the walk.
     - a reference-model case (``ipv4_moved_vlan``), and ``test=errors`` with a moved IPv4 header
     - passes in the model case (``tests/test_model.py``, header cases) and in ``test=errors``, and in the
       bench check of r09 and r10
   * - S2
     - A core reset in traffic. The upstream stages keep their stream positions, so after the reset each
       original header pairs with the wrong vector. Credits for beats sent before the reset return on top of
       the reloaded count, and the lane can overrun the packet buffer.
     - serious
     - The specification requires the parser, the match-action stage and the packet buffer to be reset with
       ``rst_n`` and both streams to restart at a packet's first beat. One credit is one beat, a lane starts
       with 16, and the count never exceeds 16.
     - ``test=resets``
     - passes in ``test=resets``, and in the bench check of r09 and r10
   * - S3
     - One clock domain is reset during a register access. The other half of the handshake keeps its state,
       so the port can hang or acknowledge the wrong access.
     - serious
     - Each reset is carried across to clear the other half of the handshake at once, and no request is taken
       until both halves are idle. The outcome of an interrupted access and each reset's minimum length are
       specified.
     - ``test=resets``, which also raises a request at each management edge of each reset and checks that it
       is not acknowledged in the reset and is then served in full
     - passes in ``test=resets``, and in the bench check of r09 and r10; the requests raised in a reset pass
       in sign-off's bench check since the cross resets clear at once, and fail on the RTL before it
