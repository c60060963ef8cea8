Interface
=========

The matcher cluster (``pme_cluster``) takes packet payload and configuration
packets on one 128-bit AXI4-Stream and returns 64-bit records on another. This
document gives everything that can be seen at the ports, the table formats that
configuration writes, and the outcome wherever two requests meet on one address
or resource. The lane partition (``pme_lane``) is specified at its own pins at
the end, because it is hardened and tested on its own.

All packages, opcodes and field positions below are also declared in
``rtl/pme_pkg.sv``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - cluster reset, active low, asserted asynchronously, released through a synchronizer
   * - ``s_axis_tdata``
     - in
     - 128
     - clk_core
     - ingress data, byte 0 in bits 7:0 is the first byte of the stream
   * - ``s_axis_tkeep``
     - in
     - 16
     - clk_core
     - byte enables
   * - ``s_axis_tlast``
     - in
     - 1
     - clk_core
     - last beat of a packet
   * - ``s_axis_tuser``
     - in
     - 24
     - clk_core
     - packet tag, see below
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk_core
     -
   * - ``s_axis_tready``
     - out
     - 1
     - clk_core
     - low while in reset, during a power-off drain or the wait after the
       inspect enable is cleared, and when buffers are full
   * - ``m_axis_tdata``
     - out
     - 128
     - clk_core
     - two 64-bit records, the first in bits 63:0; bits 127:64 are zero in a beat of one record
   * - ``m_axis_tkeep``
     - out
     - 16
     - clk_core
     - ``16'h00ff`` for one record, ``16'hffff`` for two
   * - ``m_axis_tlast``
     - out
     - 1
     - clk_core
     - the beat's last record is a PKT_END or a READ
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk_core
     -
   * - ``m_axis_tready``
     - in
     - 1
     - clk_core
     -
   * - ``pwr_off_req``
     - in
     - 1
     - clk_core
     - power controller asks for the lanes to be switched off
   * - ``pwr_iso_en``
     - in
     - 1
     - clk_core
     - isolation enable, registered at the port and driving every clamp
   * - ``pwr_off_ack``
     - out
     - 1
     - clk_core
     - high while the lanes are off or not yet ready; 1 in reset
   * - ``tck``
     - in
     - 1
     -
     - JTAG clock, 50 MHz, asynchronous to ``clk_core``
   * - ``jtag_trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``jtag_tms``, ``jtag_tdi``
     - in
     - 1
     - tck
     -
   * - ``jtag_tdo``
     - out
     - 1
     - tck
     - changes on the falling edge of ``tck``
   * - ``scan_en``
     - in
     - 1
     - clk_core
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - clk_core
     - held high through scan test
   * - ``scan_in``
     - in
     - 20
     - clk_core
     - chains 0 to 3 are the top's, chain 4 + 4 * lane + k is chain k of that lane
   * - ``scan_out``
     - out
     - 20
     - clk_core
     - driven low in the RTL, connected when the chains are stitched

Ingress
-------

Every packet carries its tag in ``s_axis_tuser`` on its first beat. Bit 23 is 0
on every beat but a packet's first, and bits 22:0 of later beats are ignored.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - flow ID
   * - 21:16
     - rule group
   * - 22
     - configuration flag: the packet holds configuration commands
   * - 23
     - first beat: set on the first beat of every packet

``s_axis_tkeep`` is contiguous from byte 0. Every beat but the last of a packet
is full. A last beat with ``tkeep`` zero adds no byte, so a packet of zero bytes
is a single such beat. A payload packet is at most 65,535 bytes.

After ``rst_n`` is released, ingress discards beats until a beat with the first
flag set. The rest of a packet that the reset cut is therefore dropped, and the
first whole packet after the reset is kept. A lane reset alone discards nothing.

Payload packets of one flow are scanned as one byte stream, so a pattern can
span packets. Every payload packet gets exactly one PKT_END record.

Egress records
--------------

Each record is 64 bits. Bits 63:60 give its type.

.. list-table:: MATCH
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - ``4'h1``
   * - 59:44
     - flow ID
   * - 43:28
     - pattern ID from the pattern table
   * - 27:12
     - byte offset of the match's last byte in its packet, from 0
   * - 11:0
     - zero

.. list-table:: PKT_END
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - ``4'h2``
   * - 59:44
     - flow ID
   * - 43:28
     - byte count of the packet
   * - 27
     - inspected: the packet was scanned by a lane
   * - 26
     - restart: the packet is the first scanned since the flow was bound to a context, so no state was carried from its earlier packets
   * - 25:0
     - zero

A READ is a pair of records that always fills one beat: the header in bits
63:0 and the data in bits 127:64.

.. list-table:: READ header
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - ``4'h3``
   * - 59:56
     - opcode of the command
   * - 55:52
     - lane number 0 to 3, or ``4'hf`` for a top table
   * - 51:48
     - status: 0 done, 1 refused (``pwr_off_ack`` high), 2 unknown opcode. With
       status 1 or 2 the data is zero.
   * - 47:32
     - tag of the command
   * - 31:20
     - address of the command
   * - 19:0
     - zero

Every record of one flow leaves in the order in which its bytes arrived, and
the PKT_END of a packet leaves after every MATCH whose last byte is in that
packet. READ records leave in command order. Records of different flows, and
READ records against other records, leave in any order.

A pattern ID may name a set of patterns that end on the same byte. The verdict
engine expands it.

Configuration
-------------

A packet with the configuration flag carries one command in each full beat.
Beats with a partial ``tkeep`` are ignored. Commands take effect in order.

.. list-table:: Command beat
   :header-rows: 1

   * - bits
     - field
   * - 127:124
     - opcode
   * - 123:120
     - lane mask, bit i selects lane i (lane commands only)
   * - 119:104
     - tag, returned in READ records
   * - 103:92
     - address
   * - 91:64
     - zero
   * - 63:0
     - data

.. list-table:: Opcodes
   :header-rows: 1

   * - code
     - name
     - target
     - address
     - data
   * - 0
     - NOP
     -
     -
     -
   * - 1
     - STAGE
     - lanes
     -
     - slot 0 of the next BANK_WRITE
   * - 2
     - BANK_WRITE
     - lanes
     - bit 9 bank (0 A, 1 B), bits 8:0 bucket
     - slot 1; the bucket becomes {data, staged slot 0}. The staged slot keeps
       its value until the next STAGE or lane reset.
   * - 3
     - PATTERN_WRITE
     - lanes
     - bits 6:0 row
     - four pattern IDs, the one for end offset k in bits 16k+15:16k
   * - 4
     - HASH_WRITE
     - lanes
     - bit 4 bank, bits 3:0 row i of the matrix (0 to 8; rows 9 to 15 are ignored)
     - bits 31:0, bit j set if tuple bit j enters hash bit i
   * - 5
     - HMASK_WRITE
     - lanes
     -
     - sixteen 4-bit byte masks, see below
   * - 6
     - GROUP_WRITE
     - top
     - bits 5:0 group
     - bits 10:0 root state
   * - 7
     - INSPECT
     - top
     -
     - bit 0 inspect enable
   * - 8
     - BANK_READ
     - lanes
     - bit 10 slot, bits 9:0 as BANK_WRITE
     - returns the slot
   * - 9
     - PATTERN_READ
     - lanes
     - as PATTERN_WRITE
     - returns the row
   * - 10
     - HASH_READ
     - lanes
     - as HASH_WRITE
     - returns the matrix row in bits 31:0, zero for rows 9 to 15. Other data
       bits are zero.
   * - 11
     - HMASK_READ
     - lanes
     -
     - returns the mask table
   * - 12
     - GROUP_READ
     - top
     - as GROUP_WRITE
     - returns the root state in bits 10:0. Other data bits are zero.
   * - 13
     - STATUS_READ
     - top
     -
     - returns the status word

Opcodes 14 and 15 return a READ with status 2 and lane field ``4'hf``. Writes return nothing when they
succeed. A lane read returns one READ for each lane in its mask, lowest lane
first. A lane command of any kind that is decoded while the lanes are off or
powering up (``pwr_off_ack`` high) returns one READ with status 1 for each lane
in its mask and changes nothing. The edges at which this is decided are given
in Power-controller handshake. A lane command decoded after ``pwr_off_ack`` has
fallen waits until every lane in its mask shows its ready through the clamps.
Unused address and data bits are ignored.

.. list-table:: Status word
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - lane enable, one bit a lane: set once the lane shows its ready through
       the clamps while the sequencer is on or draining, 0 in its off, reset
       and clear states
   * - 4
     - lanes on: 1 in the sequencer's on and drain states, 0 in its off, reset
       and clear states, so always the complement of bit 6
   * - 5
     - inspect enable
   * - 6
     - ``pwr_off_ack``
   * - 7
     - isolation register
   * - 31:8
     - zero
   * - 63:32
     - payload packets accepted since reset, modulo 2^32

A payload packet is counted two edges after ingress has passed it uninspected
or found its context. A STATUS_READ samples the word at the edge at which its
READ pair is formed (edge 6 after the command's beat on an idle cluster), so
its count holds exactly the payload packets that arrived before its
configuration packet.

Version 2 of the top uses bit 8 (Version 2).

Tables
------

Each lane holds the same kind of tables, and a command can write any set of
lanes at once. Every lane table is cleared by a lane reset, so the tables are
reloaded after every power-up.

A bucket is 128 bits, two 64-bit slots with slot 0 in bits 63:0. Each bank has
512 buckets: bit 8 of the bucket number selects the bank's macro, bits 7:0 its
row.

.. list-table:: Slot
   :header-rows: 1

   * - bits
     - field
   * - 63
     - valid
   * - 62
     - root: the slot belongs to a root state
   * - 61:60
     - class: bits 10:9 of the state
   * - 59:28
     - tag, tuple byte k in bits 28+8k+7:28+8k
   * - 27:24
     - care mask, bit k set if tuple byte k is compared
   * - 23:13
     - next state
   * - 12:9
     - end vector, bit k set if a pattern ends on tuple byte k
   * - 8:2
     - pattern-table row
   * - 1:0
     - zero

The byte mask table has sixteen 4-bit entries. Entry n = {bank, root, class} (bank
in bit 3) lies in data bits 4n+3:4n. Its bit k set means that a probe of that
bank by a state of that root flag and class hashes tuple byte k, and that every
slot it reads must also match tuple byte k.

The group table holds the root state of each of the 64 rule groups. It is
cleared to zero by ``rst_n``.

Scanning
--------

Each flow bound to a lane context is walked by a stride-4 Aho-Corasick automaton.
A context holds the flow's state, its root (the root state of the rule group of
the packet that bound the flow), and its position in the flow's byte stream.

A step probes both banks with a key {state, tuple}. The tuple is the next four
bytes of the stream. Bytes past the end of the packet are invalid, are zero in
the tuple, and count as different from any tag byte. The probe is a root probe
when the state equals the context's root. For bank b:

* the byte mask m is entry {b, root probe, state[10:9]} of the byte mask table;
* the hash is H = state[8:0] xor M_b (tuple and m), where M_b is the 9x32 matrix
  and (tuple and m) keeps the bytes that m selects;
* the bucket H of bank b is read, and each of its slots hits when it is valid,
  its root bit equals the root probe, its class equals state[10:9], and every
  byte k whose bit is set in the care mask or in m is valid and equal to tag
  byte k. A slot whose care mask is zero never hits.

Among the hits, the slot with the most bits in its care mask wins, with bank A
ahead of bank B and slot 0 ahead of slot 1 on a tie. A hit sets the state to
its next state and consumes four bytes if bit 3 of its care mask is set, and
otherwise the bytes up to its highest care bit. For each set bit k of its end
vector, a MATCH is reported with the pattern ID for offset k of its pattern
row and the offset of tuple byte k.

A miss from an ordinary state with four valid bytes retries the same tuple as a
root probe keyed by the context's root, in a later issue slot. A miss of a root
probe with four valid bytes sets the state to the root and consumes four bytes.

A step whose tuple has fewer than four valid bytes (the end of a packet) never
retries. A hit that leaves bytes of the packet continues the scan. A miss sets
the state to the root and keeps the packet's remaining bytes, at most three,
in the context. They are scanned ahead of the flow's next packet, and their
offsets count back from it, so no match is reported in them. The PKT_END of the
packet follows the step that ends it. A packet of zero bytes leaves the flow's
state and kept bytes as they are, provided that the root's byte masks select
tuple byte 3 (as the table compiler's do).

Flows and contexts
------------------

Each lane has ``NUM_CONTEXTS`` contexts (6 in this build, 24 in the cluster). A payload packet of an unbound
flow is bound to a free context in the lane with the fewest bound contexts
(the lowest lane on a tie). When no context is free, the least recently used
context that has no packet in flight is released and bound to the new flow.
When every context has a packet in flight, ingress waits. A released flow loses
its state and its kept bytes, and its next packet is scanned from the root with
the restart flag in its PKT_END.

The inspect enable is cleared by ``rst_n`` and when ``pwr_off_ack`` rises, because
the lanes come back with empty tables. While the inspect enable is clear or the
lanes are off, every payload packet is
answered by a PKT_END with the inspected flag clear, and no flow is bound.
Setting the inspect enable takes effect from the first payload packet after the
configuration packet. Clearing it takes effect from the same packet, which
waits until every packet in the lanes has its PKT_END, and ingress meanwhile
holds ``s_axis_tready`` low from its next packet boundary. While the enable
is clear, every binding is dropped once no packet is in flight, so a flow's
next inspected packet is bound anew, is scanned from its group's root, and
has the restart flag in its PKT_END. No occurrence spans an uninspected
packet.

Power-controller handshake
--------------------------

The lanes share ``VDD_LANE``. The top stays on ``VDD``.

#. To switch the lanes off, the controller raises ``pwr_off_req``.
#. At the next packet boundary, ingress holds ``s_axis_tready`` low until every
   packet in the lanes has its PKT_END and every lane read has returned. The top
   then drops every binding, gates the lane clocks, holds the lane reset, and
   raises ``pwr_off_ack``. Ingress resumes, and packets are answered uninspected.
#. The controller raises ``pwr_iso_en``, then removes the rail.
#. To switch the lanes on, the controller restores the rail and drops
   ``pwr_off_req``.
#. The top runs the lane clocks, holds the lane reset for 16 cycles, waits 272
   cycles while each lane writes zeros to its five macros, and then drops
   ``pwr_off_ack``.
#. The controller drops ``pwr_iso_en`` only after ``pwr_off_ack`` has fallen.
   The top ignores a lane until its ready is seen through the clamps.
#. Configuration reloads the tables and sets the inspect enable.

A lane command is refused or carried out by the sequencer's state in the cycle
in which the configuration unit decodes it, and a payload packet is inspected
or not by that state and the inspect enable in the cycle in which ingress
resolves its header.

.. list-table:: Decision points on an idle cluster
   :header-rows: 1

   * - taken at edge 0
     - decided in the cycle that ends at edge
     - ``pwr_off_ack`` seen low at that edge
     - ``pwr_off_ack`` seen high at that edge
   * - first beat of a payload packet
     - 2
     - inspected if the inspect enable is set
     - passed uninspected
   * - beat of a lane command, first of its packet
     - 4
     - carried out
     - refused

Under traffic a decision can come later, never earlier. So every packet and
command taken while ``pwr_off_ack`` is seen low is decided with the lanes on,
and so is every one taken at the last 2 edges (a packet) or 4 edges (a
command) before ``pwr_off_ack`` is first seen low after a power-up. Any other
one taken while ``pwr_off_ack`` is high is decided with the lanes off on an
idle cluster, and either way under traffic.

``pwr_off_ack`` is high in reset. The release of ``rst_n`` runs steps 5 and 6 when
``pwr_off_req`` is low.

The exact cycles from the release of ``rst_n`` to ``s_axis_tready`` and to the
fall of ``pwr_off_ack``, from the fall of ``pwr_off_req`` to the fall of
``pwr_off_ack``, and from a packet's last beat to its records or READ on an idle
cluster are given in the specification, Latency.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n``
     - clears every top register, the group table and the inspect enable, drops
       records in flight, and resets the lanes through the power-up path
   * - ``jtag_trst_n``
     - resets the TAP alone (Test-Logic-Reset, IDCODE selected), without ``tck``
   * - lane reset
     - clears the lane's tables and contexts; the top drops every binding to the
       lane; nothing at the cluster's ports changes

No port accepts a transfer while the logic behind it is in reset.
``s_axis_tready`` and ``m_axis_tvalid`` are gated by the cluster reset, which
asserts asynchronously, so both are low from the fall of ``rst_n`` and no beat
is taken or handed over while the cluster is in reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a BANK_WRITE and a step on one bucket in one cycle
     - the step reads the whole old bucket or the whole new one
   * - a PATTERN_WRITE while a MATCH from the old row waits in a FIFO
     - the MATCH keeps the ID read at the step's fixed stage
   * - configuration and payload packets
     - commands and steps interleave in any order; software quiesces traffic
       for a consistent update of several buckets
   * - READ and other records on egress
     - any order
   * - records of two lanes or two flows
     - any order
   * - ``rst_n`` in mid-packet
     - the packet's records are lost; ingress restarts at the next first beat
   * - ``pwr_off_req`` in mid-packet
     - the packet is scanned; later packets wait for the drain
   * - ``pwr_iso_en`` dropped before ``pwr_off_ack`` falls
     - not allowed; lane outputs may then be unknown at the clamps

JTAG
----

The TAP follows IEEE 1149.1 with a 4-bit instruction register.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - register
   * - IDCODE
     - ``4'h1``
     - 32 bits, ``32'h1a7c0001``
   * - STATUS
     - ``4'h2``
     - 32 bits: the low half of the status word, as copied from ``clk_core`` at most 8 ``tck`` cycles before Capture-DR; zero until the first copy after ``rst_n`` is released
   * - BYPASS
     - ``4'hf`` and all others
     - 1 bit

The IDCODE's version field (bits 31:28) is 1 and can be changed in metal alone
(``doc/specification.rst``, JTAG version field). In version 2 of the top it
is 2, and the STATUS register keeps bit 8 at zero (Version 2).

Scan
----

``scan_en`` selects shift and drives the test enable of every clock gate.
``test_mode`` is held high through scan test and holds the isolation register
at 0, so the clamps pass the lanes' scan outputs. The isolation register, the
reset synchronizer and the TAP are on no chain, and ``pwr_iso_en`` is held low
through scan test. The reset synchronizer asserts asynchronously, so ``rst_n``
controls the reset in scan test as well.

Version 2
---------

Version 2 of the top differs from the base at its ports only in bit 8 of the
status word and in the TAP's IDCODE and STATUS registers. The rest of this
document holds for it as written.

.. list-table:: Status word of version 2
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - as in the base
   * - 8
     - egress held
   * - 31:9
     - zero
   * - 63:32
     - payload packets accepted since reset, modulo 2^32

A hold is a rising edge of ``clk_core`` at which ``m_axis_tvalid`` is high
and ``m_axis_tready`` is low. Egress held is set by a hold and cleared by the
STATUS_READ that returns it, so each hold is returned by one STATUS_READ.
The edges at which a STATUS_READ reads and clears the bit are given in the
specification, Version 2. At the ports, bit 8 of a STATUS_READ's data obeys
this rule:

* It is 1 when a hold lies at or after the edge at which the previous
  STATUS_READ's record was first valid on ``m_axis``, and at or before the
  edge at which this command's beat was taken on ``s_axis``.
* It is 0 when no hold lies after the edge at which the previous
  STATUS_READ's beat was taken and before the edge at which this record is
  first valid.
* Otherwise it may be 0 or 1.

Where no STATUS_READ has come since ``rst_n`` was released, holds count from
the release. Only a STATUS_READ returns egress held, and only a STATUS_READ
clears it.

.. list-table:: Requests that meet on egress held
   :header-rows: 1

   * - case
     - outcome
   * - a hold at the edge at which a STATUS_READ clears the bit
     - the bit is set again and the next STATUS_READ returns it
   * - a hold of a STATUS_READ's own record
     - returned by the next STATUS_READ
   * - ``rst_n`` while a record is held
     - the record is dropped and the bit cleared, so the first STATUS_READ
       after the reset returns 0 unless a hold comes between
   * - ``jtag_trst_n``, a lane reset
     - the bit is kept

.. list-table:: JTAG registers of version 2
   :header-rows: 1

   * - instruction
     - code
     - register
   * - IDCODE
     - ``4'h1``
     - 32 bits, ``32'h2a7c0001``
   * - STATUS
     - ``4'h2``
     - as in the base, with bit 8 always zero
   * - BYPASS
     - ``4'hf`` and all others
     - 1 bit

The TAP copies the status word on ``tck``, and its copy keeps bit 8 at zero,
so egress held is read only by STATUS_READ.

Lane partition pins
-------------------

Every lane output is driven by a flop, and every lane input lands in a flop.
All pins lie on the lane's north edge.

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - width
     - function
   * - ``clk_core``
     - in
     - 1
     - the lane's gated clock
   * - ``lane_rst``
     - in
     - 1
     - synchronous reset, active high, of any width from one cycle (the top
       holds it for 16)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan
   * - ``tup_valid``
     - in
     - 1
     - a payload row for context ``tup_ctx``
   * - ``tup_ctx``
     - in
     - 4
     - context
   * - ``tup_data``
     - in
     - 128
     - up to 16 payload bytes, byte 0 first
   * - ``tup_bytes``
     - in
     - 5
     - valid bytes 0 to 16; 16 on every row but a packet's last
   * - ``tup_first``
     - in
     - 1
     - first row of a packet
   * - ``tup_last``
     - in
     - 1
     - last row of a packet
   * - ``tup_bind``
     - in
     - 1
     - with ``tup_first``: bind the context to ``tup_flow`` with root ``tup_root``
   * - ``tup_flow``
     - in
     - 16
     - flow ID
   * - ``tup_root``
     - in
     - 11
     - root state
   * - ``cfg_valid``
     - in
     - 1
     - a lane configuration command
   * - ``cfg_op``
     - in
     - 4
     - opcode 1 to 5 or 8 to 11
   * - ``cfg_addr``
     - in
     - 12
     - address
   * - ``cfg_data``
     - in
     - 64
     - data
   * - ``rpt_valid``
     - out
     - 1
     - a MATCH or PKT_END record
   * - ``rpt_data``
     - out
     - 64
     - the record
   * - ``rpt_credit``
     - in
     - 1
     - the top has freed one entry of its record buffer
   * - ``rbk_valid``
     - out
     - 1
     - read-back data for a read command
   * - ``rbk_data``
     - out
     - 64
     - the data
   * - ``lane_ready``
     - out
     - 1
     - the lane has cleared its macros after reset and takes rows and commands
   * - ``lane_row_done``
     - out
     - 1
     - a row of context ``lane_row_ctx`` has been consumed
   * - ``lane_row_ctx``
     - out
     - 4
     - context
   * - ``lane_cfg_done``
     - out
     - 1
     - a command has been carried out (a read returns its data in the same cycle)

Flow control is by credits counted in the sender, so no ready signal crosses the
boundary. After a lane reset the top holds two row credits for each context,
two command credits, and the lane holds four record credits. ``lane_row_done``,
``lane_cfg_done`` and ``rpt_credit`` return one credit each. The lane takes no row
or command while ``lane_ready`` is low, and the top sends none then.
