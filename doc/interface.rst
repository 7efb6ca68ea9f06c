Fernbird-DPR interface
======================

Fernbird-DPR takes, for every packet of each of its four lanes, a header vector of rewritten 32-bit field
containers and the packet's original header bytes, builds the new header from a descriptor chain and a
64-byte template, and sends it as 16-byte beats to the packet buffer. This document gives every port and
register of the block (``fernbird_dpr``) and of the lane partition (``dpr_lane``), the data formats, and
the outcome wherever two requests meet.

Conventions
-----------

Per-lane signals are packed vectors, lane l in the l-th slice (``hv_data[128*l +: 128]``, ``hv_valid[l]``).
Byte m of a 128-bit beat is bits ``[8*m+7 : 8*m]``. A half-word at bytes 2i and 2i+1 has byte 2i as its
high-order byte, as on the wire. ``CONTAINERS`` (N) is the number of field containers of a lane, set in
``dpr_pkg`` from the first synthesis within 10 to 16. Every transfer on a valid/ready pair happens at a
rising edge of ``clk`` where both are high. A beat that is offered but not yet taken may be withdrawn or
changed.

Block ports
-----------

Core clock and streams
^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - function
   * - ``clk``
     - 1
     - in
     - \-
     - core clock, 833 ps (10 ns in scan shift)
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``hv_data``
     - 4 x 128
     - in
     - clk
     - header-vector beat, containers 4k to 4k+3 in beat k, container 4k+j in bits ``[32j+31:32j]``
   * - ``hv_meta``
     - 4 x 32
     - in
     - clk
     - packet metadata, read with the first beat of a vector only
   * - ``hv_last``
     - 4
     - in
     - clk
     - last beat of the vector
   * - ``hv_valid``
     - 4
     - in
     - clk
     - beat offered
   * - ``hv_ready``
     - 4
     - out
     - clk
     - beat taken when valid is also high
   * - ``oh_data``
     - 4 x 128
     - in
     - clk
     - original header beat, original bytes 16k to 16k+15 in beat k
   * - ``oh_last``
     - 4
     - in
     - clk
     - last beat of the original header
   * - ``oh_valid``
     - 4
     - in
     - clk
     - beat offered
   * - ``oh_ready``
     - 4
     - out
     - clk
     - beat taken when valid is also high
   * - ``pb_data``
     - 4 x 128
     - out
     - clk
     - new header beat
   * - ``pb_side``
     - 4 x 16
     - out
     - clk
     - sideband of the beat, see below
   * - ``pb_valid``
     - 4
     - out
     - clk
     - beat sent; the packet buffer must take it
   * - ``pb_credit``
     - 4
     - in
     - clk
     - one beat of packet-buffer space returned

Management, test access and scan
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - function
   * - ``mgmt_clk``
     - 1
     - in
     - \-
     - management clock, 5 ns (10 ns in scan shift), asynchronous to ``clk``
   * - ``mgmt_rst_n``
     - 1
     - in
     - async
     - management reset, active low
   * - ``reg_req``
     - 1
     - in
     - mgmt_clk
     - access requested; held high until ``reg_ack``
   * - ``reg_we``
     - 1
     - in
     - mgmt_clk
     - write when high, read when low
   * - ``reg_addr``
     - 14
     - in
     - mgmt_clk
     - word address
   * - ``reg_wdata``
     - 32
     - in
     - mgmt_clk
     - write data
   * - ``reg_ack``
     - 1
     - out
     - mgmt_clk
     - access complete, high for one cycle
   * - ``reg_rdata``
     - 32
     - out
     - mgmt_clk
     - read data, valid with ``reg_ack``
   * - ``tck``
     - 1
     - in
     - \-
     - test clock, 20 ns, asynchronous to both other clocks
   * - ``tms``, ``tdi``
     - 1
     - in
     - tck
     - IEEE 1149.1 mode select and data in, sampled on the rising edge
   * - ``trst_n``
     - 1
     - in
     - async
     - IEEE 1149.1 test reset, active low
   * - ``tdo``
     - 1
     - out
     - tck
     - data out, changes on the falling edge of ``tck``; ``trst_n`` sets it to 0 at once
   * - ``scan_en``
     - 1
     - in
     - clk
     - scan shift enable; 0 outside scan shift
   * - ``scan_in``
     - 8
     - in
     - clk
     - chain inputs, gated by ``scan_en`` at the pins
   * - ``scan_out``
     - 8
     - out
     - clk
     - chain outputs, forced to 0 while ``scan_en`` is 0
   * - ``test_mode``
     - 1
     - in
     - static
     - 1 in scan shift and capture, 0 in functional and memory-test operation; bypasses the reset
       synchronizers

Inputs are driven by a BUFx4 and outputs see 10 fF. The external delays, each with a minimum of 0, are
300 ps for ``hv_``, 420 ps for ``oh_``, 540 ps for ``pb_``, 2.0 ns for ``reg_``, 8 ns for the TAP pins and
4 ns for the scan pins in shift.

Header vector metadata
----------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - template index, 0 to 255
   * - 16:8
     - chain head, the index of the first descriptor (0 to 511)
   * - 31:17
     - reserved, ignored

A vector ends at the beat with ``hv_last``. A vector normally has ceil(N/4) beats. Containers of beats that
were not sent read as zero, and beats after the ceil(N/4)-th are taken and dropped. An original header ends
at the beat with ``oh_last`` and holds at most 64 bytes. Beats after the fourth are taken and dropped, and
original bytes of beats that were not sent read as zero.

Headers of one lane are paired by count. The k-th original header of a lane belongs to the k-th header
vector of that lane, whichever of the two streams offers it first. A vector whose original header has not
fully arrived waits in the lane.

Descriptors
-----------

Descriptor d of lane l is word ``0x1000 + 512*l + d`` of the register map. The descriptor memory of a lane
holds two descriptors in each 64-bit word, descriptor d in bits ``[32*(d%2)+31 : 32*(d%2)]`` of word d/2.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - source
     - 0 containers, 1 template, 2 original header, 3 reserved
   * - 7:2
     - offset
     - first source byte, 0 to 63
   * - 13:8
     - length
     - bytes minus one, so 1 to 64 bytes
   * - 14
     - last
     - last descriptor of the chain
   * - 23:15
     - next
     - index of the next descriptor
   * - 24
     - ipv4
     - an IPv4 header starts at this descriptor's first output byte
   * - 25
     - udp
     - a UDP header starts at this descriptor's first output byte
   * - 30:26
     - original position
     - with ipv4 or udp: the same header's position in the original header, in half-words
   * - 31
     - reserved
     - ignored

Building the header
-------------------

The descriptors of a chain are laid end to end. Descriptor i covers output bytes ``p_i`` to
``p_i + len_i - 1``, where ``p_0 = 0`` and ``p_(i+1) = p_i + len_i``. Output byte ``p_i + j`` takes byte
``offset_i + j`` of the descriptor's source. The header length L is the sum of the lengths.

* Containers: byte c of the container space is byte c mod 16 of vector beat c/16. A byte at c of 4N or more
  is zero and a field error.
* Template: byte t of the template is byte t mod 16 of template beat t/16. A template byte can only go to the
  output byte of the same position, so a template descriptor with an offset other than ``p_i`` gives zero
  bytes and a window error.
* Original header: every original byte that output beat b (output bytes 16b to 16b+15) takes must lie within
  16 consecutive original bytes, counted from the lowest that the beat takes. Bytes beyond that window are
  zero and a window error. An original byte at 64 or more is zero and a field error, and takes no part in the
  window rule.
* Source 3 gives zero bytes and a field error.

The walk ends at the first descriptor with ``last``. It is cut, with a chain error, at the descriptor that
would take L past 64 bytes, which is shortened to end at byte 64, and at the 64th descriptor when that does
not carry ``last``. A chain that reaches exactly 64 bytes at a descriptor without ``last`` reads one more
descriptor, unless that was the 64th. The extra descriptor takes no bytes, so only its reserved source or a
flag on it counts, as a field error, and a template source there gives no window error. A chain that loops is
cut by the same rules.

Checksums
---------

An ``ipv4`` flag marks a 20-byte IPv4 header at output byte p, whose old copy is at original byte 2h, where h
is the descriptor's original position. A ``udp`` flag marks an 8-byte UDP header in the same way. For each
marked header the new checksum is formed as in RFC 1624 (Computation of the Internet Checksum via Incremental
Update), section 3:

  HC' = ~(~HC + ~S_old + S_new)

in 16-bit one's-complement arithmetic. HC is the old checksum, read from the original header (IPv4 bytes 10
and 11, UDP bytes 6 and 7). S_old and S_new are the one's-complement sums of the covered half-words of the old
and the new header, the checksum half-word left out.

* IPv4 covers its ten half-words.
* UDP covers its four half-words, the length half-word (bytes 4 and 5) a second time for the pseudo-header,
  and, when the chain also has a valid ``ipv4`` flag, the IPv4 source and destination addresses (IPv4 bytes
  12 to 19). The protocol number is taken as unchanged.
* A UDP header whose old checksum is zero is sent with checksum zero. A computed UDP checksum of zero is sent
  as 0xFFFF.

HC' replaces the checksum bytes of the new header, high-order byte first. A flag is valid when p is even, the
whole header lies within L and within the 64 bytes of the original, and no earlier descriptor of the chain
carries the same flag (an earlier invalid flag counts; a flag on a descriptor with both flags does not). An
invalid flag is a field error and updates nothing. A descriptor with both flags set is a field error, and both
flags on it are ignored. Sideband bit 9 is set for a valid UDP flag also when the old checksum is zero.

The sums are taken over the new header as built, after any error has zeroed bytes, and over the original as
received, so an old header in original beats that were not sent is summed as zeros. Both sums are taken before
any checksum is written. Where the two headers overlap, the IPv4 checksum is written first and the UDP
checksum last. IPv4 options are not covered, since the IPv4 header is taken as 20 bytes, and UDP payload bytes
that lie within the 64 bytes are not counted. The original header is taken as received; the block does not
check the old checksums.

Output beats and sideband
-------------------------

A header of L bytes leaves as ceil(L/16) beats. Bytes at L and above in the last beat are zero.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 4:0
     - bytes used in this beat, 1 to 16
   * - 5
     - first beat of the header
   * - 6
     - last beat of the header
   * - 7
     - error: any of bits 10 to 12
   * - 8
     - IPv4 checksum updated
   * - 9
     - UDP checksum updated
   * - 10
     - chain error
   * - 11
     - window error
   * - 12
     - field error
   * - 15:13
     - zero

Bits 7 to 12 are the same on every beat of a header.

Credits
-------

Each lane starts from 16 credits, one credit being one beat of packet-buffer space. A beat is sent only while the
lane holds a credit, and each ``pb_credit`` pulse returns one. A lane never holds more than 16 credits, so a
surplus pulse is dropped. A credit return and a send in the same cycle leave the count unchanged. To keep one
beat a cycle, the credit of a beat taken at edge k must be at ``pb_credit`` by edge k + 10. Up to edge k + 16,
each edge later costs one cycle in six headers of 64 bytes. The packet buffer must be reset with the block's core
reset (or with the lane reset), so that no credit for a beat sent before a reset is returned after it.

Register port
-------------

A request is held on ``reg_req``, with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, until ``reg_ack``
is high at a rising edge of ``mgmt_clk``. ``reg_req`` must then be low for at least one cycle before the
next request. ``reg_rdata`` is valid with ``reg_ack`` and zero for a write. Accesses are served one at a
time.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x0000 to 0x0FFF
     - TEMPLATE
     - read, write
     - template t, beat b, word w at ``16*t + 4*b + w``; word w is bits ``[32w+31:32w]`` of the beat
   * - 0x1000 to 0x17FF
     - DESCRIPTOR
     - read, write
     - lane l, descriptor d at ``0x1000 + 512*l + d``
   * - 0x2000
     - ID
     - read
     - 0x46420001
   * - 0x2001
     - LANE_RESET
     - read, write
     - bit l holds lane l in reset; bits 31:4 read as zero; resets to 0
   * - 0x2008 + l
     - HEADERS
     - read, write
     - headers sent by lane l, counted as the first beat leaves the lane, so a header that a lane reset cuts
       may count; 32 bits, wrapping; a write clears it
   * - 0x200C + l
     - ERRORS
     - read, write
     - headers of lane l sent with sideband bit 7, counted as the last beat leaves the lane; 32 bits,
       saturating; a write clears it
   * - any other
     - \-
     - read, write
     - reads as zero, writes are ignored

Memory accesses are served in a reserved core cycle. The block grants one when the free-running 8-bit cycle
counter is zero and a memory access is waiting, so at most once in 256 cycles. In that cycle every lane's
descriptor walker and the template bank rotation pause. A read takes one reserved cycle. A write is a
read-modify-write of the 128-bit template word or 64-bit descriptor word and takes two. A template or
descriptor access therefore completes within 512 core cycles plus the crossings, about 450 ns. Accesses
outside the two memories (0x1800 and above) need no reserved cycle and complete in the crossing time, about 5
management cycles.

Test access port
----------------

The test access port follows the IEEE 1149.1 controller, instruction register, BYPASS and IDCODE. It has no
boundary-scan register, so EXTEST and SAMPLE/PRELOAD are not provided. The 4-bit instruction register
captures 0b0001.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - 0001
     - 32 bits, 0x0F8D0001, selected in Test-Logic-Reset
   * - MBIST_RUN
     - 1000
     - 1 bit: writing 1 starts the memory test, writing 0 stops it and clears its results
   * - MBIST_STATUS
     - 1001
     - 17 bits, captured: bit 0 done, bits 16:1 the fail flags of the 16 memories
   * - BYPASS
     - 1111
     - 1 bit; every other code selects it too

The fail flags are, from bit 1: template banks 0 to 3, then for lane 0 to lane 3 in turn its descriptor
memory and its partial header banks 0 and 1. The memory test runs March C- on all 16 memories at once at the
core clock and takes 2,600 core cycles. The manufacturer field of IDCODE is zero and is set at chip
integration.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a descriptor write and a walk reading that descriptor
     - the walk reads the old or the new descriptor, whichever its read meets; a walk interrupted by a reserved
       cycle repeats its read afterwards, so it never follows another word
   * - a template write and a lane's fetch of that template
     - the fetch reads each beat old or new, beat by beat; a header may mix them, so templates in use should be
       changed only between packets that use them
   * - a read and a write on one partial header bank
     - the read wins; the write waits in a two-entry buffer, and ``oh_ready`` falls while it is full
   * - a credit return and a send in one cycle
     - the count is unchanged
   * - a register access in the reserved cycle
     - only memory accesses use the reserved cycle; an access at 0x1800 or above is served at once
   * - a write to HEADERS or ERRORS while the count rises
     - the write wins and the count is zero afterwards
   * - the memory test while traffic runs
     - the collars take the memories from the first cycle of the test, so traffic during the test gives
       undefined headers; the test is for a block without traffic

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - outcome
   * - ``rst_n``
     - 24 core and 4 management cycles, 20 ns
     - every core register, all lanes, the core half of the register port; the templates and descriptors are
       kept
     - packets in flight are lost; ``hv_ready``, ``oh_ready`` and ``pb_valid`` fall when ``rst_n`` falls; a
       register access in flight ends with ``reg_ack``, with the value read if its acknowledge had already
       crossed back and with zero otherwise, and its write may or may not have taken effect; a request raised
       after the fall is held and served after the reset; a memory test stops and starts again when ``rst_n``
       ends while MBIST_RUN holds 1, and gives a valid result
   * - ``mgmt_rst_n``
     - 4 management and 8 core cycles, 20 ns
     - the management half of the register port, then its core half
     - ``reg_ack`` falls at once; an access in flight is dropped without an acknowledge and its write may or
       may not take effect; no new request is taken until both halves are idle
   * - ``trst_n``
     - 1 test clock cycle, 20 ns
     - the test access port, which also stops a memory test
     - the instruction becomes IDCODE
   * - LANE_RESET bit l
     - 8 core cycles, set and cleared by two register writes
     - lane l and its input and output staging
     - lane l's packets in flight are lost, its template copies are released and its credits return to 16;
       ``hv_ready[l]``, ``oh_ready[l]`` and ``pb_valid[l]`` stay low while the bit is set; HEADERS and ERRORS
       are kept

No port accepts a transfer while the logic behind it is in reset. ``hv_ready``, ``oh_ready`` and ``pb_valid``
are gated by the asynchronously asserted core reset, and ``reg_ack`` by the management reset.

Because the two input streams of a lane are paired by count, the parser and the match-action stage must be
reset with ``rst_n`` (or, for a lane reset, that port's parser and match-action stage) and resume both
streams at the first beat of one packet, and the packet buffer must drop the lane's partial headers. A lane
reset alone does not touch the other lanes, the register port or the templates and descriptors.

The descriptor memory of lane l sits inside the lane, so it cannot be reached while LANE_RESET bit l is set.
Software must not access lane l's descriptors then. Such a read still completes but returns an unspecified
value, and such a write is lost. The stored descriptors are kept, and accesses behave normally from the
first reserved cycle after the bit is cleared.

After ``rst_n`` rises, ``hv_ready`` and ``oh_ready`` rise within 6 core cycles. A beat offered in the first
cycle after the reset ends is taken once ready is high. After ``mgmt_rst_n`` rises, a request held from the
first cycle is taken within 4 management cycles once the core half is idle. After ``trst_n`` rises the test
access port is in Test-Logic-Reset and follows ``tms`` from the next rising edge of ``tck``.

Lane partition ports
--------------------

The lane's ports run on ``clk``. Its ``rst`` is synchronous and active high.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - function
   * - ``clk``, ``rst``
     - 1, 1
     - in
     - core clock; lane reset from a register of the top
   * - ``hv_data``, ``hv_meta``, ``hv_last``, ``hv_valid``
     - 128, 32, 1, 1
     - in
     - header vector, as at the block's pins
   * - ``hv_ready``
     - 1
     - out
     - beat taken
   * - ``oh_data``, ``oh_last``, ``oh_valid``
     - 128, 1, 1
     - in
     - original header
   * - ``oh_ready``
     - 1
     - out
     - beat taken
   * - ``tp_data``
     - 128
     - in
     - template beat, from the register after the template store's rotation multiplexer
   * - ``tp_beat``
     - 2
     - in
     - index of that beat within the template
   * - ``tp_valid``
     - 1
     - in
     - a template beat is delivered in this cycle; four make a fetch, in fetch order
   * - ``tp_release``
     - 1
     - out
     - one template copy released, high for one cycle
   * - ``pb_data``, ``pb_side``, ``pb_valid``
     - 128, 16, 1
     - out
     - header beat toward the top's output register
   * - ``pb_credit``
     - 1
     - in
     - one credit returned
   * - ``dr_hold``
     - 1
     - in
     - the next cycle is reserved: the walker issues no read in it
   * - ``dr_read``, ``dr_write``
     - 1, 1
     - in
     - read or write the descriptor word in the next cycle, which is reserved
   * - ``dr_addr``, ``dr_wdata``
     - 9, 32
     - in
     - descriptor index and write data
   * - ``dr_rdata``
     - 32
     - out
     - the descriptor read, valid from the third cycle after ``dr_read`` until the next
   * - ``bist_run``
     - 1
     - in
     - the collars own the memories
   * - ``bist_enable``, ``bist_write``
     - 1, 1
     - in
     - memory test access and its direction
   * - ``bist_addr``, ``bist_data``
     - 8, 1
     - in
     - word address; data bit written to every bit, or expected from every bit on a read
   * - ``bist_clear``
     - 1
     - in
     - clears the fail flags
   * - ``bist_fail``
     - 3
     - out
     - fail flags of the descriptor memory and partial header banks 0 and 1
   * - ``scan_en``, ``scan_in``
     - 1, 8
     - in
     - scan enable, also the clock gates' test enable; chain inputs
   * - ``scan_out``
     - 8
     - out
     - chain outputs

The template copy that a fetch fills is chosen by the lane in rotation over its three copies, and the block
starts a fetch only while fewer than three of the lane's copies are in use. A descriptor write is a
``dr_read`` of the descriptor's word in one reserved cycle and a ``dr_write`` in a later one, and the lane
merges the new half into the word that it read. The lane registers ``dr_hold``, ``dr_read``, ``dr_write``,
``dr_addr`` and ``dr_wdata`` at its pins, so the block drives them one cycle ahead of the reserved cycle, in
which its own template banks pause as well.
