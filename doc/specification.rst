Matcher cluster specification
=============================

The matcher cluster (``pme_cluster``) scans packet payload for literal
patterns at 900 MHz in ASAP7. Payload arrives on a 128-bit AXI4-Stream, is
staged for each lane in the top, and is scanned four bytes a step by four
lanes. Each lane walks a stride-4 Aho-Corasick automaton whose transitions are
held in two cuckoo hash banks. Matches leave as 64-bit records on a second
128-bit AXI4-Stream. The four lanes (``pme_lane``, instances ``u_lane0`` to
``u_lane3``) are hardened partitions on the switchable rail ``VDD_LANE``, and
the top stays on ``VDD``. A chip carries eight clusters.

Everything seen at the ports, the record and command formats, the table bit
layouts and the outcome of requests that meet are given in
``doc/interface.rst``. This document describes how the block is built and
why, and derives its sizes and margins.

Function and data flow
----------------------

Every packet carries a flow ID and a rule group in ``s_axis_tuser``, set by
the upstream classifier. ``pme_ingress`` registers the port, separates
configuration packets from payload packets, and hands configuration beats to
``pme_config``. A payload packet of a flow that is not yet bound is bound by
``pme_flow_table`` to a context in one lane, and the root state of its rule
group is read from ``pme_group_table``. The payload is written into that
lane's payload buffer, from which the lane fetches 16-byte rows for the
context.

The lane steps each context through its automaton one tuple (four bytes) at a
time. A step hashes the state and the tuple twice, reads one bucket in each
bank, compares the four slots, and takes the longest hit. A hit gives the
next state, the number of bytes consumed, and an end vector that selects
pattern IDs from the pattern table. The lane turns each set bit into a MATCH
record and follows the packet's last step with a packet-end marker. Records
cross to the top by credit, are merged with read-back and uninspected packet
ends by ``pme_report_merge``, and leave through ``pme_egress`` two to a beat.
Records of one flow leave in the order in which the flow's bytes arrived.

Configuration commands write the top's tables directly and reach the lanes as
table accesses, which the lanes carry out in issue slots between steps, so the
scan never stops for them. Ingress can stop, though. A configuration packet
holds the packets behind it until the configuration unit has finished its last
command, and a lane command can wait up to 32 cycles for an issue slot while
the lanes are busy, so ``s_axis_tready`` can fall meanwhile. Read commands
return READ records on egress.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk_core``
     - 1.111 ns in ``func`` and ``lanes_off``, 10 ns in ``shift``
     - every register except the TAP
   * - ``tck``
     - 20 ns, asynchronous to ``clk_core``
     - the TAP

Setup uncertainty is 33 ps and hold uncertainty 8 ps on both clocks. The
only crossing between them is the copy of the status word that the TAP's
STATUS register captures. It is kept fresh by a toggle handshake that runs
continuously. The TAP toggles a request, which enters ``clk_core`` through
``pme_sync``. The ``clk_core`` side samples the status word into a holding
register and returns the toggle, which enters ``tck`` through
``pme_sync_async`` (cleared by ``jtag_trst_n``). The TAP then copies the
holding register, which cannot change until the next request arrives, and
toggles again. The age of the copy at Capture-DR is given in
``doc/interface.rst`` (JTAG).
The lane clocks are gated in the top by ``pme_clock_gate`` cells, which wrap
the kit's ICG.

The kit's scan flops have no asynchronous reset, so every ``clk_core``
register has a synchronous reset. ``rst_n`` is asserted asynchronously and
released through ``pme_reset_sync``, which gives the top its synchronous
active-high reset. The lanes take their own synchronous reset, ``lane_rst``,
from the power sequencer. Only the reset synchronizer and the TAP use
asynchronous resets, and the TAP takes ``jtag_trst_n`` so that it is reset
with ``tck`` stopped.

A reset of one domain alone has these effects (the port-level outcome is in
``doc/interface.rst``, Resets):

* ``rst_n`` clears every top register, the group table and the inspect
  enable, drops records in flight, and puts the sequencer into its reset
  state, which is "lanes off". Its release then runs the power-up path, so
  the lanes are reset and cleared as after a power cycle. Ingress discards
  beats until one with the first-beat flag, so the first whole packet after
  the reset is kept.
* ``lane_rst`` clears the lane's contexts, tables and hash registers, and the
  top drops every flow binding to that lane. Ingress discards nothing.
* ``jtag_trst_n`` resets the TAP alone.

No port accepts a transfer while the logic behind it is in reset.
``s_axis_tready`` is low during ``rst_n``, and a lane takes no row or command
until it raises ``lane_ready`` after clearing its macros.

``rst_n`` may be asserted for any time, less than one ``clk_core`` cycle
included. ``pme_reset_sync`` asserts the top's reset as soon as ``rst_n``
falls and releases it at the second rising edge after ``rst_n`` rises, so a
short pulse resets the top as fully as a long one and is followed by the same
power-up. ``s_axis_tready`` is gated by that reset, so it falls with the pulse
itself and no beat is taken at an edge at which the top is in reset. A beat
offered in the cycle after the pulse waits and is taken once
``s_axis_tready`` rises, 4 cycles after the release. The ``reset_core`` case
checks this with a pulse of 0.278 ns.

.. list-table:: Modes and case analysis
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - isolation register
     - use
   * - ``func``
     - 0
     - 0
     - timed
     - traffic, with the ``pwr_iso_en`` port register and its fan-out to the
       clamps timed
   * - ``lanes_off``
     - 0
     - 0
     - 1
     - lanes unpowered, every clamp closed, packets answered uninspected
   * - ``shift``
     - 1
     - 1
     - 0
     - scan shift at 100 MHz

The lane is signed off in ``func`` and ``shift`` only. ``pwr_iso_en`` is
registered at the port and the clamps are driven from that register, so its
445 ps budget and the clamp fan-out are timed in ``func`` and only
``lanes_off`` and ``shift`` hold the register constant.

Ports
-----

The ports are listed with their widths and fields in ``doc/interface.rst``.

.. list-table::
   :header-rows: 1

   * - group
     - clock
     - function
   * - ``s_axis_*``
     - ``clk_core``
     - payload and configuration packets in, ``tready`` out
   * - ``m_axis_*``
     - ``clk_core``
     - MATCH, PKT_END and READ records out, ``tready`` in
   * - ``pwr_off_req``, ``pwr_iso_en``, ``pwr_off_ack``
     - ``clk_core``
     - handshake with the chip's power controller
   * - ``jtag_*``, ``tck``
     - ``tck``
     - TAP with IDCODE, STATUS and BYPASS
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk_core``
     - scan, twenty chains
   * - ``clk_core``, ``rst_n``
     -
     - core clock and reset

Top units
---------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``pme_ingress``
     - port register for ``s_axis_*``, first-beat tracking, an eight-beat
       queue with its packets' headers, separation of configuration and
       payload packets, hold at packet boundaries for a drain and after the
       inspect enable is cleared
   * - ``pme_flow_table``
     - flow ID to (lane, context), allocation to the least loaded lane, release
       of the least recently used idle context when no context is free
   * - ``pme_group_table``
     - root state of each of the 64 rule groups, in flops
   * - ``pme_payload_buffer`` (four)
     - one 256x128 SRAM a lane in 8-row chunks from a free list, a
       twelve-entry write FIFO so that lane reads get the port during a write
       burst, row credits for each context
   * - ``pme_report_merge``
     - a four-record receive buffer for each lane and a two-entry buffer for
       the top's records, a pick of up to two records a cycle, two 256x64
       SRAMs, bypass to egress while they are empty
   * - ``pme_egress``
     - two records a beat (bits 127:64 zero in a beat of one), port register
       for ``m_axis_*``
   * - ``pme_config``
     - command decode, top table writes, lane command credits, READ records
   * - ``pme_power_seq``
     - lane power state, drain, ``pwr_off_ack``, lane reset, lane clock gates,
       inspect enable
   * - ``pme_iso_clamp``
     - one ``pme_iso_and`` (an AND2 kit cell) on every lane output bit
   * - ``pme_tap``
     - IEEE 1149.1 TAP on ``tck``, status handshake with ``clk_core``

Ingress holds up to eight beats with the headers of their packets. The flow
lookup and group-table read of a packet therefore run while the beats of the
packet before it are still being handed to the payload buffers, and a
packet's first beat seldom waits for its lookup. Beats are handed out in
arrival order.

A payload buffer keeps a chain of 8-row chunks for each context, 32 chunks of
128 bytes in all. A packet's last row closes its chunk, so the context's next
packet starts a new chunk, and a packet of n bytes holds ceil(n / 128) chunks. A chunk returns to the
free list when its last row has been read. A lane read takes the port ahead
of a write while the write FIFO can take another beat. A read for a context
that has no row left in the lane takes the port even when the FIFO is full,
and ingress then waits. So does a read for a context that has wanted a row
for 32 cycles, because the row that it still holds may be too short to form a
tuple. A row that is in the buffer therefore waits at most 32 +
``NUM_CONTEXTS`` + 3 = 41 cycles for its read, however long the write burst.
``make loss-table`` checks this bound in every buffer in the ``workload``,
``midtuple`` and ``large`` cases, where the longest wait is 35 cycles.

The report merge picks up to two records a cycle from two different sources,
round robin over the four lanes' receive buffers and the top's stream of READ
pairs and uninspected packet ends. A READ pair fills a whole pick. While the
report buffers are empty the picked records go straight to the egress stage.
Otherwise they are written one a cycle to the two 256x64 SRAMs in turn and
read back in the same order. A write takes the SRAM that a read also wants,
and the next read then finds the other one, so writing and reading each go
on at one record a cycle while egress is held. An uninspected PKT_END counts
as delivered when the merge picks it from the top's stream. The first
inspected packet after uninspected ones (after INSPECT 1, or after
``pwr_off_ack`` falls) starts its flow lookup only when every earlier
uninspected PKT_END has been delivered, so no record of its lane can overtake
them and each flow's records leave in the order in which its bytes arrived.

Lane units
----------

A context holds one flow: its state (11 bits), its root state, the flow ID,
its byte position, up to three kept bytes, and a tuple queue of two payload
rows. ``NUM_CONTEXTS`` in ``pme_pkg`` sets the number of contexts a lane. It is
6 in this build (24 in the cluster), may lie between 6 and 12, and is never
overridden at an instance. The value is explained under Sizes and margins.

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``lane_context``
     - context registers, tuple queues, next-tuple byte shift, precomputed
       tuple part of both hashes
   * - ``lane_issue``
     - scheduler, grant a cycle early, key and hash selection
   * - ``lane_bank`` (two)
     - two 256x128 SRAMs, the bank mux, two masked tag compares
   * - ``lane_select``
     - hit ranking, retry or root decision, next state, bytes consumed
   * - ``lane_report``
     - 128x64 pattern table, MATCH and packet-end formation, report FIFO,
       record credits
   * - ``lane_config``
     - table accesses in issue slots, hash matrices, byte mask table, clearing
       the macros after reset

Step pipeline
-------------

The scheduler issues one step a cycle, round robin over contexts that have a
tuple, with retries first. A configuration access takes a cycle in which no
context is eligible, and one that has waited 32 cycles takes the next cycle
outright. A step issues only when the report FIFO has room for every record
that the steps in flight can make, because the pattern table is read at a
fixed stage and its IDs cannot wait.

.. list-table:: Step cycles
   :header-rows: 1

   * - cycle
     - work
   * - 0 issue
     - grant (computed in the cycle before), mux of the context's precomputed
       hash values, xor with ``state[8:0]``, macro address and chip enable
   * - 1 read
     - macro read, bank mux between the bank's two macros, two masked tag
       compares a bank, hits and slot fields registered
   * - 2 select
     - rank hits by care length, decide hit, retry or root, next state and
       bytes consumed, pattern-table address registered
   * - 3 write
     - state and position written, pattern table read, next tuple shifted
       into place and its two hash values formed, context eligible in cycle 4

Hash b (A or B) is ``H_b = state[8:0] xor M_b (tuple and m)`` over GF(2),
where ``M_b`` is a 9x32 matrix in configuration flops and ``m`` is the byte
mask that the byte mask table gives for the bank, the probe's root flag and
the state's class (``state[10:9]``). Bit 8 of ``H_b`` selects the bank's
macro and bits 7:0 its row, and only the addressed macro is enabled. Because
``state[8:0]`` enters the hash unchanged, the bucket address and the hashed
tag bytes together imply those nine bits, so a slot stores only the class and
a root bit. The tuple part of both hashes is computed in cycle 3 of the step
before, once with the state's byte masks and once with the root's, so cycle 0
carries a mux and an xor and a retry needs no new hash.

A context's next state is back in its register four cycles after issue, so a
lane needs four active contexts to step every cycle, and one flow scans at
most four bytes in four cycles. The retry decision of cycle 2 reaches the
scheduler in cycle 3, so a retry takes a second issue slot four cycles after
the first, in the first cycle in which the context could issue again, and a
step that retries occupies its context for eight cycles.

Timing budget
~~~~~~~~~~~~~

Each cycle has 1,111 ps less 33 ps of setup uncertainty, 1,078 ps, for clock
to output, logic, wire and setup. Every cell and wire delay carries the 5%
late derate, so the nominal delay of a path must stay below 1,078 / 1.05 =
1,027 ps. The macros have typical views only and are derated by 10%, so the
256x128 macro's 218 ps clock to output counts as 240 ps.

.. list-table:: Budget per cycle at SS, 0.63 V, 100 C
   :header-rows: 1

   * - cycle
     - fixed cost
     - left for logic and wire
     - path
   * - 0 issue
     - macro address setup 55 ps (derated)
     - 1,023 ps
     - grant flop, six-way context mux (134 ps estimated for eight ways), xor,
       wire to the macro's pins
   * - 1 read
     - macro clock to output 240 ps
     - 838 ps
     - bank mux of 128 bits, 35-bit masked compare (32 tag bits, class and
       root), hit flops
   * - 2 select
     - none
     - 1,078 ps
     - rank of four hits, next-state mux, bytes consumed, pattern-table
       address
   * - 3 write
     - macro address setup 55 ps for the pattern table
     - 1,023 ps
     - byte shift by 0 to 4 bytes from the two-row queue, byte masks of the
       next state, two 9x32 XOR trees, state register

Cycle 1 is the tightest. The estimate leaves about 400 ps in it even with the
macro's delay scaled by the kit's SS to TT ratio instead of the 10% derate,
because the two macros of a bank face each other across the column that holds
the mux and compare. The grant is computed a cycle early and the tuple part
of the hash in cycle 3 because cycle 0 would otherwise carry the arbiter, the
key mux and a 42-input XOR tree, about 1,124 ps with OCV and uncertainty.
Long paths are fixed in the RTL for as long as placed timing, with scan
flops, clock gates, OCV and uncertainty, misses the period by more than 5%.
SLVT cells stay at or below 28% of the cells.

.. list-table:: Budget at the boundaries
   :header-rows: 1

   * - path
     - outside
     - left inside
   * - ingress input to port register
     - 500 ps
     - 1,111 - 500 - 33 = 578 ps
   * - egress port register to output
     - 555 ps
     - 1,111 - 555 - 33 = 523 ps
   * - ``pwr_*`` input to port register, ``pwr_off_ack`` output
     - 445 ps
     - 1,111 - 445 - 33 = 633 ps
   * - ``jtag_*`` input to TAP flop
     - 8 ns
     - 20 - 8 = 12 ns
   * - ``jtag_tdo`` from the falling edge of ``tck``
     - 8 ns
     - 10 - 8 = 2 ns
   * - lane output flop, pin, clamp, top flop
     - none
     - 1,078 ps for up to 150 um of wire and one AND2

Memories and tables
-------------------

.. list-table:: Macros
   :header-rows: 1

   * - macro
     - wrapper
     - use
     - count
     - size (um)
   * - ``fakeram_256x128``
     - ``pme_sram_256x128``
     - lane banks (four a lane), top payload buffers (four)
     - 20
     - 16.72 x 84.0
   * - ``fakeram7_128x64``
     - ``pme_sram_128x64``
     - lane pattern table (one a lane), own behavioural model
     - 4
     - 16.72 x 21.6
   * - ``fakeram_256x64``
     - ``pme_sram_256x64``
     - top report buffers
     - 2
     - 16.72 x 42.0

The macros are single ported, and read data is valid only in the cycle after
the read. Their timing views are typical only, so timing that rests on them is
an estimate. A bank row is one bucket of two 64-bit slots, so a lane has
2 x 512 buckets x 2 slots = 2,048 slots. Writing a bucket replaces the whole
row (a STAGE command holds slot 0 until the BANK_WRITE that carries slot 1),
so a step reads either the whole old bucket or the whole new one.

After every lane reset ``lane_config`` writes zeros to every row of the lane's
five macros, which takes 256 cycles, and holds ``lane_ready`` low until it is
done. No power-up contents can then hit.

.. list-table:: Registers and tables
   :header-rows: 1

   * - table
     - held in
     - size
     - written by
     - cleared by
   * - bank A and bank B
     - two 256x128 macros each
     - 512 buckets of two slots each
     - STAGE, BANK_WRITE
     - lane reset
   * - pattern table
     - 128x64 macro
     - 128 rows of four 16-bit pattern IDs
     - PATTERN_WRITE
     - lane reset
   * - hash matrices
     - lane flops
     - two 9x32 matrices
     - HASH_WRITE
     - lane reset
   * - byte mask table
     - lane flops
     - sixteen 4-bit masks
     - HMASK_WRITE
     - lane reset
   * - group table
     - top flops
     - 64 root states of 11 bits
     - GROUP_WRITE
     - ``rst_n``
   * - inspect enable
     - top flop
     - 1 bit
     - INSPECT
     - ``rst_n``, rise of ``pwr_off_ack``

The slot, command and status layouts are given in ``doc/interface.rst``,
Configuration and Tables. The payload buffers and report buffers hold no
software-visible state.

Multi-stride construction
-------------------------

The tables are built by the table compiler in the reference model
(``model/compiler.py``). It follows the transition rules with wildcard inputs
and priorities of "High-Performance Pattern-Matching Engine for Intrusion
Detection" (sections Programmable State Machine and String Matching), in
which the highest-priority rule that matches the current state and input is
taken, and extends them from one input byte to a four-byte tuple. A care mask
plays the part of the wildcard input and its length the part of the priority.
Scanning several bytes at once raises the string alignment problem described
in "Implementation of Aho-Corasick String Matching Algorithm on FPGA"
(chapter Literature Review, section Some overview), because a pattern can
start and end at any byte of a tuple. The construction below meets it with
right-aligned root entries and with hits that consume fewer than four bytes.

Automaton and entries
~~~~~~~~~~~~~~~~~~~~~

Each rule group has its own automaton. The compiler builds the Aho-Corasick
trie of the group's patterns, with failure links and output sets, and makes
every trie node a state. Patterns must be at least four bytes long.

For an ordinary state u, the compiler takes every string g of one to four
bytes that leads from some node of u's suffix chain (u itself and its failure
ancestors other than the root) to a trie node. Each such g gives one entry:

* The care mask covers the first len(g) bytes and the tag holds g.
* The next state is the Aho-Corasick state after u followed by g.
* End bit k is set where an output set is non-empty after byte k of g, and
  the pattern row holds that set's ID at offset k.

Among the hits the longest care mask wins, so the winning entry is the longest
prefix of the tuple that can still continue an occurrence. A hit whose care
mask includes byte 3 consumes four bytes. A shorter hit consumes only its own
bytes, so the next tuple starts at the byte where the partial match stopped.
When no entry hits, no earlier byte can still belong to an occurrence, and
the same tuple is probed again from the root.

Root entries
~~~~~~~~~~~~

The root has one entry for each trie node of depth 1 to 4, placed
right-aligned: a node of depth d has care bits 4 - d to 3 and its text in tag
bytes 4 - d to 3, with don't-care leading bytes. These entries find a pattern
that starts at any of the four offsets of a tuple, and the longest care mask
again selects the deepest node, which is the longest suffix of the tuple that
begins a pattern. Every root entry includes byte 3 and consumes four bytes.
Only a four-byte pattern that starts at offset 0 can end inside a root step,
and its entry carries end bit 3.

State classes and byte mask table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A probe hashes only the tuple bytes that its byte mask selects, and the slot
compare covers those bytes as well as the care mask. An entry can therefore
sit in a bank only if the bank's mask lies within its care mask. Every
ordinary state with entries has a one-byte entry, so the compiler gives all
of them class 0, which hashes byte 0. The roots also have class 0, and each
rule group's root has the group number as its state code. States without
entries (leaves whose suffix chain leads nowhere) take classes 3, 2 and 1
first, because their probes always miss.

.. list-table:: Byte masks written by the compiler
   :header-rows: 1

   * - probe
     - class
     - bank A hashes
     - bank B hashes
   * - ordinary
     - c (0 to 3)
     - bytes 0 to c
     - bytes 0 to c
   * - root
     - any
     - byte 3
     - bytes 2 and 3

A root's one-byte entries can only go to bank A, and its longer entries go to
either bank. The compiler chooses hash matrices that are one to one on byte 0
in both banks and on byte 3 in bank A, and of rank 9 on bytes 2 and 3 in bank
B, so the entries of one state spread over different buckets. It places
entries by cuckoo insertion, entries with one possible bank first.

Occurrences found
~~~~~~~~~~~~~~~~~

Within a bound flow's byte stream the lane reports every occurrence of every
pattern of the flow's rule group. This includes overlapping occurrences,
occurrences at every offset of a tuple, several patterns that end on one byte
(one output-set ID), and occurrences that span packets of the flow. The
reasons are these:

* The state after every step is the Aho-Corasick state of the bytes
  consumed, because the ordinary entries cover every continuation of the
  suffix chain and the longest hit wins.
* An ordinary probe misses only when the history can no longer matter, and
  the root probe of the same tuple then finds the state from the tuple alone.
* Every output in the bytes that a hit consumes is in that entry's end vector,
  and the root entries cover the only output that a root step can contain.

No occurrence is reported while inspection is off or the lanes are off, in
the part of a packet that ``rst_n`` cut, across an uninspected packet, or
across the packets of a flow whose context was released (the next inspected
PKT_END carries the restart flag).

Packet tails
~~~~~~~~~~~~

A tuple at the end of a packet has fewer than four valid bytes. Invalid bytes
are zero in the tuple and never equal a tag byte, so only entries whose care
mask lies within the valid bytes can hit. A tail step never retries. A hit
consumes its bytes and the scan continues with the bytes that remain. A miss
sets the state to the root and keeps the remaining bytes (at most three) in
the context, and they are scanned ahead of the flow's next packet.

This loses nothing. A miss means that the first remaining byte continues no
partial match, so the root is the right state for it. No occurrence can end
in the kept bytes, because an occurrence that started earlier would have hit
and one that starts in them is at least four bytes long. A MATCH found with
kept bytes counts its offset from the start of the new packet, and the
packet's PKT_END follows the step that ended it.

Capacity limits
~~~~~~~~~~~~~~~

Every lane holds the same tables, because any flow can be bound to any lane,
so these limits apply to the cluster.

.. list-table::
   :header-rows: 1

   * - limit
     - value
     - reason
   * - slots
     - 2,048
     - 2 banks x 512 buckets x 2 slots
   * - entries of one ordinary state with one value of byte 0
     - 4
     - they share one bucket in each bank
   * - root entries with one value of byte 3 in bank A
     - 2, one of them the one-byte entry
     - bank A hashes byte 3 alone
   * - root entries with one value of bytes 2 and 3 in bank B
     - 2
     - bank B hashes bytes 2 and 3
   * - root entries with one value of byte 3
     - 2 + 2 x 256 = 514
     - bank A plus every bucket of bank B
   * - ordinary states with entries
     - 512 - 64 = 448
     - class 0, less the 64 root codes
   * - states without entries
     - 3 x 512 = 1,536
     - classes 1 to 3
   * - output sets
     - 128
     - an output set that ends at all four offsets fills one pattern row
   * - rule groups
     - 64
     - group table

A pattern of n bytes that shares no state with another costs
4(n - 4) + 10 entries. Its states at depths 1 to n - 4 have four entries
each, those at depths n - 3 to n - 1 have three, two and one, and the root
has four. A 10-byte pattern therefore takes 34 entries, and at 80% of the
slots a lane holds 0.8 x 2,048 / 34 = 48 such patterns. Shared prefixes
lower the cost and suffix chains raise it. A pattern set that breaks a limit
is refused by the compiler, which names the limit.

A pattern ID is 16 bits. The compiler numbers output sets of two or more
patterns from ``16'hf000`` up, so pattern IDs must lie below ``16'hf000``,
and the verdict engine expands a set from the compiler's table of sets.

Flow contexts
-------------

The cluster has 24 contexts, six in each lane. A payload packet of an
unbound flow is bound to a free context in the lane with the fewest bound
contexts, the lowest lane on a tie, and the context takes the root of the
packet's rule group. When no context is free, the least recently used context
with no packet in flight is released and bound to the new flow. When every
context has a packet in flight, ingress waits. A released flow loses its
state and kept bytes, and its next packet is scanned from the root with the
restart flag set in its PKT_END. A lane reset, ``rst_n`` and a power-off drop
every binding to the lanes concerned. While the inspect enable is clear, every
binding is dropped once no packet is in flight.

A lane needs four active flows to step every cycle, so the throughput cases
bind at least 16 flows (the workload binds 24, one to every context). Every
value of ``NUM_CONTEXTS`` in its range of 6 to 12 gives a lane at least the
four contexts that the peak needs.

Throughput
----------

.. list-table:: Throughput figures
   :header-rows: 1

   * - case
     - bound (bytes a cycle)
     - goal
     - measured by
   * - peak, no retries
     - 4 lanes x 4 bytes = 16
     - 15.0
     - ``workload``, ``peak_bytes_per_cycle``
   * - a retry on every step
     - 4 lanes x 4 bytes / 2 slots = 8
     - 7.0
     - ``retry``, ``retry_bytes_per_cycle``
   * - line rate of one cluster
     - 400 Gb/s / 8 / 8 bits / 0.9 GHz = 6.94
     -
     -
   * - 1,500-byte packets
     - about 12, 6 with a retry on every step
     - stated only
     - ``large``, ``large_bytes_per_cycle``
   * - one 5,000-byte packet
     - at most 1.0
     - stated only
     - ``large``, ``jumbo_bytes_per_cycle``
   * - hits that end mid-tuple
     - at least 4 by the steps, bound first by the records (6.26 in
       ``midtuple``)
     - stated only
     - ``midtuple``, ``midtuple_bytes_per_cycle``
   * - records
     - 2 records a cycle while the report buffers are empty, 1 sustained
     - stated only
     - ``config_peak``, ``dense_records_per_cycle``

The derivations follow, and the measured figures after them.

Peak. A lane issues one step a cycle when four of its contexts have data, and
each step consumes four bytes, so the cluster scans 16 bytes a cycle, 14.4
GB/s or 115.2 Gb/s. This is 2.3 times the line rate. A configuration access
that has waited 32 cycles takes at most one slot in 33, which leaves
16 x 32 / 33 = 15.52 bytes a cycle.

Retries. A retry takes a second issue slot for the same four bytes, so with a
retry on every step a lane moves four bytes every two slots and the cluster 8
bytes a cycle. Four contexts fill the slots, because each has two issues in
its eight-cycle loop and 4 x 2 = 8 issues fill the eight slots. The margin
over the line rate is 8 / 6.94 = 1.15, and 8 x 32 / 33 = 7.76 with
configuration at its limit. One flow scans at most one byte a cycle, or 4 / 8
= 0.5 with a retry on every step.

Line rate. The chip's 400 Gb/s is shared by eight clusters, which gives 50
Gb/s or 6.25 GB/s a cluster, and 6.25 / 0.9 = 6.94 bytes a cycle at 900 MHz.

1,500-byte packets. A payload buffer holds 256 rows of 16 bytes, 4,096
bytes, in 32 chunks of 128 bytes. A 1,500-byte packet needs 12 chunks (94
rows), so a lane's buffer holds 32 / 12 = 2.67 whole packets. Because a
packet is scanned while its later rows arrive, about three contexts a lane
are fed. Three contexts without retries give 3 x 4 bytes / 4 cycles = 3
bytes a cycle a lane and 12 for the cluster. With a retry on every step they
give 3 x 4 / 8 = 1.5 a lane and 6 for the cluster, which is below the line
rate. With a fraction q of steps retrying, the cluster scans 48 / (4 + 4q)
bytes a cycle, which meets 6.94 while q stays at or below 0.73.

Jumbo packets. A packet larger than its lane's 4,096-byte buffer is written
only as its own scan frees chunks, so it is admitted at its flow's scan rate
and ingress waits meanwhile. For one 5,000-byte packet in an empty buffer the
last 904 bytes need eight chunks, which are free once 1,024 bytes are scanned,
about 1,024 cycles (2,048 with a retry on every step). The packet takes at
least 5,000 cycles to scan, so the figure is at most 1.0 byte a cycle.

Hits that end mid-tuple. A hit whose care mask ends before byte 3 consumes
only its bytes, and every step consumes at least one byte. The worst case is
one byte a step, 4 bytes a cycle for the cluster and 0.25 a cycle for one
flow, which is below the line rate. With a fraction f of one-byte steps the
cluster scans 16 - 12f bytes a cycle, which meets 6.94 for f up to 0.75. A
payload of '/../' overlapping itself with the patterns '/../' and '/../etc/'
consumes three bytes a step and reports a match in each. Its steps allow 12
bytes a cycle, but egress takes two records a cycle while the report buffers
are empty and one once they hold records, which bounds the scan at 6 and 3
bytes a cycle. A short step happens only where a pattern ends inside the
tuple, so each one makes at least one record. The steps fall below the line
rate only for f above 0.76, where the four steps a cycle would make at least
4 x 0.76 = 3 records a cycle, and the records' bound of one or two a cycle
binds first. Payload of this kind is therefore bound by its record density, and
line rate holds while the records stay at or below one per 6.94 bytes.

Records. Each record is written to and read from a single-port report buffer
once, so the two 256x64 macros sustain one record a cycle. While they are
empty the merge passes records straight to egress, which carries two a beat.
Line rate therefore holds while records stay below one per 6.94 bytes. The
workload's density (about one match per 512 bytes plus one PKT_END per packet
of 64 to 512 bytes) is at most 16 / 64 + 16 / 512 = 0.28 records a cycle at
peak. A stream of packets of n bytes is bound by its PKT_END records to n
bytes a cycle.

Payload buffer port. A lane reads at most one 16-byte row every four cycles,
and every row is written and read once, so in steady state a buffer's single
port is busy at most half the time. During a packet's write burst the
twelve-entry write FIFO holds beats so that the lane's reads get the port.
A run of packets to one lane at one beat a cycle fills the FIFO by a quarter
of a beat a cycle, so twelve entries ride out a run of about 48 beats, 768
bytes, before ingress waits.

Measured figures
~~~~~~~~~~~~~~~~

A figure is the payload of inspected packets, counted from their PKT_END
records, divided by the cycles it took. The steady-state figure runs from the
cycle in which 1/8 of the phase's bytes have their PKT_END to the cycle in
which 3/4 have, which leaves out the lanes filling at the start and the last
packets draining. The jumbo figure covers its one packet whole. The figures
below were measured on the RTL in the simulator, with the macros' behavioural
models, by the sign-off run of commit ``044d1ce``.

.. list-table:: Workloads of the measured phases
   :header-rows: 1

   * - bench case
     - traffic
   * - ``workload``
     - 24 flows, eight in each of rule groups 1 to 3, one bound to each
       context. Every flow sends the same 16 lengths of 64 to 512 bytes in an
       order of its own, and round r holds every flow's r-th packet in a new
       random order. The phase has 384 packets, 104,280 bytes and 203 matches,
       one per 514 bytes.
   * - ``retry``
     - the same with 14 lengths in steps of 4 bytes, 336 packets and 81,600
       bytes, and no match. Every tuple is three filler bytes and the first
       byte of a pattern, so every step but a flow's first retries.
   * - ``large``
     - 16 flows over groups 1 to 3, four bound in each lane, each sending three
       1,500-byte packets, and round r holds every flow's r-th packet in a new
       random order. The phase has 48 packets, 72,000 bytes and 142 matches,
       one per 507 bytes. The jumbo figure is one 5,000-byte packet of one
       flow, sent alone after them.
   * - ``midtuple``
     - 16 flows of one group, in ten rounds of one packet a flow, each round
       in a new random order. A packet holds 0 to 7 filler bytes, 20 to 100
       copies of '/..', one of '/etc/passwd', '/boot.ini', '/x' or nothing,
       and 0 to 7 filler bytes. The phase has 160 packets, 30,141 bytes and
       9,457 matches, one record per 3.13 bytes.
   * - ``config_peak``
     - 24 flows of group 1, in rounds of one packet a flow (the fourth cut
       short), each round in a new random order. A packet holds 32 to 96 four-byte patterns back to
       back, so every tuple has a match. The phase has 80 packets, 21,352
       bytes and 5,528 matches, and three configuration packets among them
       return 45 lane READ pairs. The two records a cycle come from the
       payload, since READ pairs leave at about one pair in five cycles for
       back-to-back top reads.

.. list-table:: Measured throughput
   :header-rows: 1

   * - figure
     - bench case
     - measured
   * - ``peak_bytes_per_cycle``
     - ``workload``
     - 15.08
   * - ``retry_bytes_per_cycle``
     - ``retry``
     - 7.82
   * - ``large_bytes_per_cycle``
     - ``large``
     - 10.21
   * - ``jumbo_bytes_per_cycle``
     - ``large`` (the whole packet)
     - 0.98
   * - ``midtuple_bytes_per_cycle``
     - ``midtuple``
     - 6.45
   * - ``dense_records_per_cycle``
     - ``config_peak``
     - 1.97
   * - ``lane_bytes_per_cycle``
     - ``lane_workload``
     - 3.87
   * - ``lane_retry_bytes_per_cycle``
     - ``lane_retry``
     - 1.91
   * - ``lane_midtuple_bytes_per_cycle``
     - ``lane_midtuple``
     - 3.22
   * - ``lane_dense_records_per_cycle``
     - ``lane_config``
     - 0.52

Both goals are met on these rounds. With flows in random order the line rate
is missed with a retry on every step (Flows in random order, below). With
``NUM_CONTEXTS`` set to 12 the ``workload`` and ``retry`` cases give 15.08 and
7.82, the same as with 6, because they bind 24 flows and the flow table deals
them six to a lane.

``make loss-table`` runs the testbench with a loss monitor bound into the
top and every lane (``tb/pme_loss_monitor.sv``), which the sign-off bench
leaves out because it reaches into the design. For every cycle of the window
it records why ingress took no beat and why each lane's issue slot carried no
four-byte step, and the target fails unless the classes sum to the gap from
16.
The bytes ended in the window differ from those scanned or taken in it, and
that difference is listed as the window residue.

.. list-table:: Loss against 16 bytes a cycle, ``workload``
   :header-rows: 1

   * - cause
     - at the lanes' issue slots
     - at ingress
   * - write FIFO full
     -
     - 0.030
   * - partial last beats
     -
     - 0.386
   * - no tuple, every idle context between packets
     - 0.493
     -
   * - slot that forms the first tuple of a packet
     - 0.132
     -
   * - no tuple, a context's row late
     - 0.020
     -
   * - slot that forms a tuple again after a late row
     - 0.051
     -
   * - retry slot
     - 0.083
     -
   * - tuple of fewer than four bytes at a packet end
     - 0.087
     -
   * - hit that ends inside its tuple
     - 0.107
     -
   * - payload buffer without a free chunk, flow lookup, configuration,
       report FIFO room
     - 0
     - 0
   * - window residue
     - -0.050
     - 0.507
   * - total, 16 - 15.08
     - 0.923
     - 0.923

Ingress loses only its partial beats and a little time on a full write FIFO.
The largest loss at the lanes is a lane with no packet for its idle contexts,
because each round of the workload, one packet of every flow, comes in a new
random order, and one lane's buffer can hold several while another's holds
none. The packet-start slots, retries, short tuples and mid-tuple hits are part
of the workload, and one lane alone (``lane_workload``) loses 0.127 bytes a
cycle to them.

The ``midtuple`` payload is bound by its records. In its window the report
buffers never hold a record, the merge passes every pick straight to egress,
and egress carries two records in every beat. The lanes hold their steps for
report FIFO room in 46% of their issue slots. At 3.13 bytes a record, two
records a cycle bound the scan at 6.26 bytes a cycle, and the case measures
6.45 beside it (the excess is window residue). A wider step would not lift
it. One lane alone is bound by its steps at one a cycle and 2.99 bytes a
step. Line rate holds while the cluster's records stay at or below one per
6.94 bytes, the rate that the report buffers sustain.

Flows in random order
~~~~~~~~~~~~~~~~~~~~~

The requirement that a retry on every step still covers the line rate is not
met when each packet's flow is drawn at random. ``make rate-random`` runs 24
generated cases on the RTL, each with 24 flows bound one to a context and
2,000 packets, and fails while a paced case with a retry on every step takes
less than 6.94 bytes a cycle (``runs/line_rate_random.rst``, run on the RTL of
commit ``a580f93``). In the paced cases a packet is offered whenever the bytes
offered before it are at most 6.94 times the cycles elapsed, and
``m_axis_tready`` is held high.

.. list-table:: Flows in random order, 24 flows, 2,000 packets
   :header-rows: 1

   * - traffic
     - seeds
     - measured, bytes a cycle
   * - paced at 6.94, 64 to 512 bytes, a retry on every step
     - 8
     - ingress 6.730 to 6.942, five seeds below 6.94, up to 2,577 cycles
       behind the offer at the end
   * - paced at 6.94, 1,500 bytes, no retries
     - 4
     - ingress 6.929 to 6.942, two seeds below 6.94
   * - full rate, 64 to 512 bytes, no retries
     - 4
     - scanned 12.45 to 12.89
   * - full rate, 64 to 512 bytes, a retry on every step
     - 4
     - scanned 6.69 to 6.95
   * - full rate, 1,500 bytes, no retries
     - 3
     - scanned 7.26 to 7.64, against 14.74 with the flows in turn

Ingress hands beats to the lanes in arrival order, so once the lane of the
next packet has no free chunk in its payload buffer every lane's traffic
waits, and the other lanes finish their packets and run dry. A random order
sends runs of packets to one lane, whose 4,096-byte buffer then holds packets
of only a few flows. With a retry on every step a lane needs four flows with
data to fill its slots, so a buffer that holds two or three flows scans at 1.0
or 1.5 bytes a cycle while it blocks the others. In a full-rate run with a
retry on every step the loss monitor found ingress waiting on a full payload
buffer in 31,248 of 53,879 cycles.

Latency
-------

The latencies at the ports are fixed while nothing else is in flight. They
are counted in rising edges of ``clk_core``. A beat taken at an edge, or an
input that changes after an edge, sets edge 0, and the figure is the number
of the first later edge at which the output is seen at its new value. The
figures were measured on the RTL in the simulator, and the testbench checks
each of them exactly. It checks the reset and power-up figures wherever a case
releases ``rst_n`` or drops ``pwr_off_req``, and the record and READ figures
in every lane in the ``collide`` case.

.. list-table:: Port latencies
   :header-rows: 1

   * - from
     - to
     - cycles
   * - last beat of a payload packet of n bytes taken on ``s_axis``
     - its first record valid on ``m_axis``
     - 26 + 4s for s = ceil(n / 4) steps, at least one: 30 for 0 to 4 bytes,
       34 for 5 to 8, 38 for 9 to 12, 42 for 13 to 16
   * - the same
     - its PKT_END valid on ``m_axis``
     - as above, or one more when the last step reports a MATCH, which then
       leaves first
   * - last beat of a payload packet of n bytes taken, r of whose s steps
       retry
     - its PKT_END valid on ``m_axis``
     - 26 + 4s + 4r: 38 for 5 to 8 bytes with one retry, 50 for 13 to 16
       bytes with two
   * - last beat of a configuration packet of one lane read taken
     - READ valid on ``m_axis``
     - 20 for BANK_READ, 23 for PATTERN_READ, 18 for HASH_READ and HMASK_READ
   * - last beat of a configuration packet of one top read taken
     - READ valid on ``m_axis``
     - 12 for GROUP_READ and STATUS_READ
   * - release of ``rst_n``, ``pwr_off_req`` low
     - ``s_axis_tready`` high
     - 4
   * - release of ``rst_n``, ``pwr_off_req`` low
     - ``pwr_off_ack`` low
     - 292
   * - ``pwr_off_req`` falling, lanes off
     - ``pwr_off_ack`` low
     - 291

The record and READ figures need an idle cluster: no packet, command or
record in flight, ``m_axis_tready`` high, the lanes on and the inspect enable
set. A payload packet must be a single beat (at most 16 bytes) of a flow that
is already bound, and its context must hold the root state with no kept
bytes. Every step but the last must miss, so that the scan stays at the root
and never retries. This holds when the packet's bytes begin no pattern,
except for a four-byte pattern in its last tuple, which gives one MATCH. For
the retry figure a retried step must miss from the root too, so that the scan
ends at the root with no MATCH. Each retry adds four cycles, the second issue
slot of the step. A
configuration packet must hold one command. The figures are the same in
every lane and every context. Outside these conditions the latency depends
on the traffic and on the table contents.

The two acknowledge figures are the 16 + 272 cycles of the sequencer's reset
and clear states, plus the reset synchronizer's two stages or the port
register of ``pwr_off_req``, one cycle in the off state, and the edge at
which the acknowledge register is seen.

Power domains and sequencing
----------------------------

The lanes share ``VDD_LANE``, which the board regulator switches off when the
port runs forwarding only. There is no power switch on chip. The top,
including the clamps, stays on ``VDD``, and ``VSS`` is shared. The UPF
declares both rails, the lane domain and the clamps. Every lane output bit
passes through a ``pme_iso_and`` in the top, placed along the spine, and the
isolation register holds every clamp closed, so valids and data from a lane
read 0 while it is off. The four lanes give 4 x 141 = 564 clamps (each lane
has 141 output bits).

The handshake with the chip's power controller is given step by step in
``doc/interface.rst`` (Power-controller handshake), and the timing that the
controller sees is in ``doc/integration.rst``. The sequencer has these
states:

.. list-table:: Power sequencer
   :header-rows: 1

   * - state
     - lane clocks
     - ``lane_rst``
     - ``pwr_off_ack``
     - leaves when
   * - off (reset state)
     - gated
     - 1
     - 1
     - ``pwr_off_req`` is low
   * - reset
     - running
     - 1
     - 1
     - 16 cycles have passed
   * - clear
     - running
     - 0
     - 1
     - 272 cycles have passed
   * - on
     - running
     - 0
     - 0
     - ``pwr_off_req`` rises
   * - drain
     - running
     - 0
     - 0
     - the packet in progress has ended, every packet in the lanes has its
       PKT_END and every lane read has returned, and the bindings are dropped

The 272 cycles of the clear state are the 256 cycles that a lane takes to
clear its macros and a margin of 16. A drain holds ``s_axis_tready`` low from
the next packet boundary, so no later packet of a flow overtakes an earlier
one. While ``pwr_off_ack`` is high (lanes off or powering up), every payload
packet that ingress resolves gets a PKT_END marked uninspected, every lane
command decoded returns one READ with status 1 for each lane in its mask and
changes nothing, and no flow is bound.
The rise of ``pwr_off_ack`` clears the inspect enable, because the lanes come
back with empty tables. Once ``pwr_off_ack`` has fallen, the top ignores a
lane's valids until its ``lane_ready`` is seen through the clamps, and a lane
command waits until every lane in its mask is ready. Payload is scanned again
only after configuration has reloaded the tables and set the inspect
enable.

Floorplan
---------

The four lanes sit in two rows of two, with a horizontal spine between the
rows. The north row is mirrored (MX), so the north edge of every lane, which
carries all its pins, faces the spine. The vertical channel between the two
columns of lanes is at most 12 um wide. Ingress pins are on the die's west
edge at the spine and egress pins on the east edge. The spine holds each
payload buffer next to its lane, the report buffers at the east end near
egress, the clamps along the lanes' pin rows, and the rest of the top. The
die is at most 2 x 150 + 12 = 312 um wide, and 2 x 148.93 + 5.72 = 303.59 um
as built. Its height is two lane heights plus the
spine, whose height the 84 um payload buffers set.

A lane is about 150 x 135 um (a height of 0.9 times the width) at 52%
utilization, counting cells, taps and macros over the core. The outline is
computed from the synthesized netlist. The bank macros stand on the lane's
south edge, bank A at the west and bank B at the east. A bank's two macros
face each other (one MY) across a 21.6 um column that holds the bank mux and
the tag compares, so the 128-bit read data crosses only that column. A bank
is 2 x 16.72 + 21.6 = 55.04 um wide, and the two banks take 110 um of the
lane's width. The pattern table sits in the north-east corner near the report
logic and the pins.

The lane has 398 signal and clock pins (257 inputs and 141 outputs), all on
its north edge, grouped from west to east as ``tup_``, ``cfg_``, clock, reset
and scan, ``lane_``, ``rbk_`` and ``rpt_``. At 0.048 um M5 track pitch the
150 um edge has 3,125 tracks, so the pins use about one track in eight.

The lane routes on M1 to M6, with M1 for rails and cell pins and signal
wires from M2 up. It blocks its own M6 routing and straps in three
horizontal bands over the banks, each a ninth of its height (15 um of 135
um), which leaves a third of the M6 tracks to the top's ingress and report
buses crossing the lanes. The lane's abstract leaves these bands open. The top
routes up to M7.

.. figure:: images/pme_lane.png
   :width: 600
   :alt: routed lane with its five macros, the compare column and the M6 bands

   The routed lane: banks A and B of two 256x128 SRAMs each on the south
   edge, the compare column between the banks, the 128x64 pattern table in
   the north-east corner, and the three M6 bands left to the top (drawn by
   ``make lane-picture`` from the lane's final database).

Power grid and bumps
--------------------

Bumps are on a 50 um pitch. ``VDD_LANE`` bumps lie only over the lanes,
``VDD`` bumps over the spine, and ``VSS`` bumps everywhere. A lane's grid has
M1 and M2 rails along the cell rows, M5 straps every 5.4 um over the macros
and the cells, and M6 straps every 5.4 um outside the reserved bands. The M6
straps are the lane's supply pins. The macros' supply pins are on M4 and are
joined from the M5 straps. A strap that crosses a macro next to its pin edge
would put vias 27 nm from the signal pins (M4.S.2 asks 40 nm), so no via to
M4 is kept within 0.1 um of a macro's signal pins. Each supply bar keeps the
vias of the straps further in. The top adds straps on M7, M8 and M9, joins the
lanes' M6 pins from M7, and is fed at the bump sites on M9.

In the layout a lane's current enters the top's grid through every V6 via
where one of the top's M7 straps, every 10.8 um across the lane, crosses one
of the lane's M6 pins, which is 224 points of ``VDD_LANE`` and 208 of ``VSS``
a lane. The top's IR analysis does not hold the lane's cells. It takes each
lane as one instance and feeds the lane's current into the middle of each
shape of its supply pins in the abstract. While each M6 strap was one shape, a
lane's whole load therefore entered the top on the lane's vertical centre
line, and the worst ``VSS`` and ``VDD_LANE`` drops of the top lay there. The
concentration was in the analysis only. The abstract now gives each M6 strap
as pieces centred on the lane's own M5 straps of the same net, 27 or 28 a strap,
since those are the places where the lane's current reaches its M6 straps. The
pieces join into the same strap, so the layout and the top's grid do not
change.

Static IR drop is held to 3% of each rail at 1.25 times peak power, at the
slow corner (SS, 0.63 V, 100 C) where the targets hold. Since the macros'
power is fixed in mW, their current is 0.7 / 0.63 = 1.11 times that at the
typical supply, and the drop in percent of the supply 1.23 times. The drops
of the two levels add, so the limit is shared as 1.0% in the lane and 2.0% in
the top at 1.25 times peak, which is 1.0 / 1.25 = 0.8% and 2.0 / 1.25 = 1.6%
at peak. Peak power is every lane stepping each cycle with both banks read,
which is also the throughput workload, so that run gives the activity for
power.

.. list-table:: Macro power for IR analysis
   :header-rows: 1

   * - level
     - macros
     - peak
     - 1.25 times peak
   * - ``pme_lane``
     - 4 x 3.0 mW + 1 x 1.2 mW
     - 13.2 mW
     - 16.5 mW
   * - four lanes on ``VDD_LANE``
     - 4 x 13.2 mW
     - 52.8 mW
     - 66.0 mW
   * - ``pme_cluster`` own, on ``VDD``
     - 4 x 3.0 mW + 2 x 1.8 mW
     - 15.6 mW
     - 19.5 mW

The cells' power comes from the workload's activity and is recorded with the
IR maps in ``runs/``.

Scan and test
-------------

Plain flops are replaced by the kit's scan flops after the floorplan, and the
chains are stitched by location after the first global placement. Each lane
has four chains, which start and end near its north edge, and the top has
four more. All twenty reach the top-level ``scan_in`` and ``scan_out`` ports,
the lanes' through the clamps (``doc/interface.rst`` gives the numbering).
``scan_en`` selects shift and drives the clock gates' test enables.
``test_mode`` holds the isolation register at 0, so the clamps pass the lanes'
chains whatever ``pwr_iso_en`` does. The reset synchronizer asserts
asynchronously, so ``rst_n`` controls the reset in scan test without a bypass.
No chain ends on the first stage of a synchronizer.

The isolation register, the TAP (its ``clk_core`` side included) and the
reset synchronizer are kept off the chains. Shifting the isolation register
could close the clamps that the lanes' chains pass through. The reset
synchronizer and the TAP's ``tck`` flops have asynchronous resets, which the
kit's scan flops lack, and the TAP's ``clk_core`` side is kept off with the
rest of the TAP.
``pwr_iso_en`` is held low through scan test, so the clamps pass the lanes'
chains.

.. list-table:: Chains of route 15
   :header-rows: 1

   * - chains
     - flops
   * - top, 0 to 3
     - 4,090, 4,091, 4,090, 4,091 (version 2: 4,090, 4,091, 4,091, 4,091)
   * - each lane, 4 + 4 x lane + k for k = 0 to 3
     - 1,473, 1,474, 1,473, 1,474

A lane's chain enters from the top's ``scan_in`` pin and leaves through its
clamp to ``scan_out``, so its length is that of the lane's own part. A scan
shift simulation of the final netlists passes a pattern through all twenty
chains (``runs/signoff_route_15.rst``). The lengths move with the flop
count, which the port mends of route 14 raised by one and version 2's flag by
one more. The spare flops are on no chain.

Spare cells
-----------

Both levels carry groups of spare cells, so that a fault found after the base
layers are made can be fixed in metal alone. A group holds two plain flops,
two 2-input NAND gates, two 2-input NOR gates, two inverters, a buffer, an
AOI and an OAI gate and a tie cell of each polarity, 13 cells with 1.44 um2
of area. Each kind is the size that both netlists use most, and the flop is
``DFFHQNx1``, to which synthesis maps every register, rather than a scan flop.

.. list-table:: Spare group cells and their use in the synthesized netlists of release 1.1
   :header-rows: 1

   * - kind
     - cell
     - in a group
     - lane netlist
     - top netlist
   * - flop
     - ``DFFHQNx1_ASAP7_75t_R``
     - 2
     - 5,850
     - 16,370
   * - NAND2
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 271
     - 582
   * - NOR2
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 203
     - 879
   * - inverter
     - ``INVx1_ASAP7_75t_R``
     - 2
     - 4,938
     - 14,093
   * - buffer
     - ``BUFx2_ASAP7_75t_R``
     - 1
     - 820 (routed)
     - 5,245 (routed)
   * - AOI
     - ``AOI21x1_ASAP7_75t_R``
     - 1
     - 25
     - 162
   * - OAI
     - ``OAI22x1_ASAP7_75t_R``
     - 1
     - 982
     - 3,298
   * - ties
     - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - 1 each
     - 
     - 

The buffer counts are those of the routed netlists, since synthesis places
few buffers and repair adds the rest.

The groups stand at the points of a square grid that starts half a pitch
inside the core's lower-left corner. A point is used where one cell row holds
the whole group (5.35 um) around it, so points over macros, halos, the lanes
and the channels are left out. The pitch sets the spare area at about 2% of
each level's standard-cell area, and the reach follows from it.

.. list-table:: Spare grids
   :header-rows: 1

   * - level
     - pitch
     - groups
     - cells
     - area
     - share of the synthesized cell area
     - goal for the distance to a group
   * - ``pme_lane``
     - 12.69 um
     - 59
     - 767
     - 85.2 um2
     - 2.2% of 3,952 um2
     - 25 um
   * - ``pme_cluster``
     - 12.15 um
     - 134
     - 1,742
     - 193.4 um2
     - 2.1% of 9,195 um2
     - 40 um

Within open rows no cell is farther from a group centre than half the
diagonal of a grid square (9.0 um in the lane and 8.6 um in the top). Next
to macros, the farthest cells lie where grid points fall on the macros.
``make spare-check`` measures the largest distance on each routed layout,
15.06 um in the lane and 15.10 um in the top in release 1.2. A spare that joins a path adds a wire out to it and back, so
twice that distance. At the slow corner, a ``NAND2x1`` driving 50 um of
signal wire (twice the lane's goal) adds 67 ps to its delay, and 80 um (twice
the top's goal) adds 103 ps, against a 1,111 ps cycle. At the measured 15 um,
30 um of wire adds 42 ps. These figures are the wire's load in the
kit's slow Liberty with the platform's signal wire capacitance of 0.173 fF/um,
lumped at the gate's output.

The groups are made after global placement, put at their points, legalised
with the other cells and locked, so no later stage moves them. The gates and
ties are kept from repair, which therefore neither resizes nor removes them.
The flops are left free for the clock tree builder, which connects their
clocks, so a spare flop used later is already balanced on the tree. All
spare inputs are tied low through the group's ``TIELO`` cell, the outputs are
open and the ``TIEHI`` cell is free. Every spare instance name starts with
``spare_`` and names its group (``spare_g012_nand2x11`` is the second NAND2
of group 12). Scan swapping and chain stitching skip ``spare_*``, so the chain
lengths are those of the logic alone, and the floorplan check fails on a
spare that is found on a chain. The floorplan adds the planned spare area to
the area that sizes the lane's core and the top's spine, so the lane stays
at its 52% utilization.

JTAG version field
------------------

The IDCODE is ``32'h1a7c0001``: version 1 in bits 31:28, part number
``16'ha7c0`` in bits 27:12, manufacturer identity 0 in bits 11:1 and bit 0
set (IEEE 1149.1). A constant tie cell would be folded by synthesis into the
gates in front of the data register, so each version bit enters through a
kept cell pair in ``pme_version_bit``. A tie cell of the bit's value feeds one
input of an ``AND2x2`` gate (``u_tap.g_version[i].u_bit.u_gate``, bit 28 +
i), whose other input is the Capture-DR select of IDCODE, so the gate is
live and stays. After placement, a tie of the other polarity,
``spare_version_<bit>``, is placed beside each gate.

A new version is made in metal alone. For each bit that changes, the gate's
``B`` input is disconnected from its tie and connected to a tie of the new
value. That tie can be the bit's own tie (for a bit that returns to the value
it was built with), the ``spare_version_<bit>`` beside it, or the tie of
another bit that changes the other way, as version 2 does (Version 2). No
cell is placed, moved or removed in any of these. A spare tie has no
connection in the base, however, so sign-off's frozen check counts it as an
added cell once it is connected. Trading ties connects no open tie, and every
tie keeps a load. ``make
version-metal`` shows this on copies of the final top netlist, rewired to
version 2 (bits 28 and 29 moved) and to version 14 (all four bits moved), and
the IDCODE case passes on each with the new version and on the released
netlist with version 1.

Verification
------------

The lane testbench runs seven cases from the reference model. Three of them
hold directed phases for the retry, write-back and configuration paths.
``lane_retry`` gives its rule groups roots of classes 1 to 3. Before its
measured phase it sends packets in which each flow's first tuple holds a
pattern and every later pattern follows three filler bytes, so only the retry
of the tuple that holds the pattern's first byte can find it. Record credits
are withheld, so some retries wait for report room. ``lane_config`` writes
every hash-matrix row, the byte mask table and the staged slot first with
other contents and then with their own, each pair in a packet of its own,
and reads them back. ``lane_reset`` ends with a one-cycle ``lane_rst`` for
each context in turn, sent with a row for the second slot of that context's
queue, and then sends filler packets on the cleared tables.

The testbench also requires every lane command to be done within 38 cycles of
reaching the head of the lane's queue. That is 32 cycles of waiting for an
issue slot and the 6 cycles that a pattern read, the longest access, takes
from ``cfg_valid`` to ``lane_cfg_done`` on an idle lane. The bound is exact,
so a stage added to ``lane_config`` trips it.

Three mutants of the lane survive the sign-off command's mutant check. Each
is argued from the RTL below, and none was proved:

* A reset value of 1 in ``tuple_end`` is never read. A context steps only
  while it holds a tuple, and every write-back that gives it one also writes
  ``tuple_end``.
* Writing bank B's root hash again at a retry's write-back stores the value
  already held, because a retry consumes no byte and keeps its root. The two
  hashes differ only when a hash-matrix or byte-mask write lands between the
  tuple's formation and the retry, and commands and steps interleave in any
  order, so either hash is allowed.
* Losing the retry flag turns a retry that cannot issue at once (no report
  room, or an urgent table access) into a repeat of the ordinary probe, which
  misses again and retries. The records and their order are unchanged, and
  one issue slot is lost.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - level
     - cells planned
     - cells as built
     - macros
     - cell limit in sign-off
   * - ``pme_lane``
     - 24,000
     - 23,648 at synthesis
     - 5
     - 48,000
   * - ``pme_cluster`` own
     - 16,000
     - 63,306 at synthesis (missed)
     - 6
     - 48,000 (1.5 x 32,000)
   * - total
     - 4 x 24,000 + 16,000 = 112,000
     - about 158,000 at synthesis
     - 4 x 5 + 6 = 26
     -

``NUM_CONTEXTS`` was set from the first synthesis of the lane, which counted
23,771 cells at 6 contexts, 25,325 at 7 and 27,471 at 8, against the planned
24,000. Six is the value nearest the plan, and it is the lowest that the
range allows. Throughput holds across the range, because four contexts a lane
are enough for the peak.

The top misses its size. Most of its own logic is storage in flops, where
every bit costs a scan flop, the multiplexer that holds it, and a share of a
read multiplexer, and the top holds about 10,000 such bits. The loss table of
the Throughput section put 0.23 bytes a cycle of the peak on full write FIFOs,
so twelve entries instead of six add 3,072 bits, and 32 chunks instead of 16
add about 1,000 bits of chunk state. With 16,481 registers the top counts
63,306 cells at synthesis, four times the 16,000 planned and above sign-off's
limit of 48,000, whose size check fails at both versions of the top
(``signoff/pending``). The units that account for the storage are these:

.. list-table:: Storage in the top's flops
   :header-rows: 1

   * - unit
     - bits
     - content
   * - ``pme_payload_buffer`` (four)
     - 4 x 12 x 128 = 6,144, and the chunk and context state
     - twelve-entry write FIFOs, which let lane reads through a write burst
   * - ``pme_report_merge``
     - 4 x 4 x 64 + 2 x 128 + 4 x 64 = 1,536
     - receive buffers of the four lanes and of the top's records, output
       stage
   * - ``pme_ingress``
     - 8 x 128 = 1,024, and the headers
     - beat queue, which lets the flow lookup run behind the previous packet
   * - ``pme_group_table``
     - 64 x 11 = 704
     - root states, read through a 64-way multiplexer
   * - ``pme_flow_table``
     - 24 x (16 + 4 + 5) = 600
     - flow IDs, packets in flight and use order, with 24 flow-ID compares

The extra cells cost die area. The spine's height is set by the larger of
the payload buffers' height with the clamp bands (94.80 um) and the cells'
area at the spine's utilization of 0.35 with the macros (111.73 um). At the
16,000 planned cells the second would be about 45 um, so the spine would be
95.04 um high, on the grid of two rows, instead of 111.78 um. The die would
be 303.59 x 363.42 um instead of 303.59 x 380.16 um, 5,082 um2 (4.4%)
smaller. Any top below about 51,000 cells would have that die.

.. list-table:: Main margins
   :header-rows: 1

   * - quantity
     - target
     - margin
   * - lane area
     - 150 x 135 = 20,250 um2 at 52%
     - 10,530 um2 of cells, taps and macros, of which the macros take
       4 x 1,404.5 + 361.2 = 5,979 um2, leaving 4,551 um2, or 0.19 um2 a
       cell for 24,000 cells. The routed lane is 148.93 x 134.19 um,
       19,985 um2 against the goal of at most 20,500 um2, at 53.65% with
       its 59 spare groups
   * - peak throughput
     - 6.94 bytes a cycle
     - 16 / 6.94 = 2.3 by the steps, 15.08 / 6.94 = 2.17 measured
   * - throughput with a retry on every step
     - 6.94 bytes a cycle
     - 8 / 6.94 = 1.15 by the steps, 7.82 / 6.94 = 1.13 measured with flows in
       turn; missed with flows in random order, down to 6.730
   * - cycle 1 of the step
     - 1,078 ps
     - about 400 ps (estimate, typical macro view)
   * - static IR drop at 1.25 times peak
     - 3%
     - split 1.0% lane and 2.0% top
   * - lane cells
     - 48,000 in sign-off
     - 48,000 / 23,648 = 2.03
   * - top cells
     - 48,000 in sign-off
     - 48,000 / 63,306 = 0.76, missed
   * - SLVT share
     - at most 28% of cells
     - 0.14% in the routed lane, 0.58% in the routed top (route 15)
   * - channel between lane columns
     - at most 12 um
     - 5.724 um as placed

Version 2
---------

Version 2 of the top adds bit 8 of the status word, egress held, and sets the
IDCODE's version field to 2 (``32'h2a7c0001``). The lane is the same in both
versions. No port, clock, mode or other register changes. What is seen at the
ports is given in ``doc/interface.rst``, Version 2.

The change is held in ``eco/rtl.patch`` (``pme_config``, ``pme_egress``,
``pme_cluster`` and the IDCODE in ``pme_pkg``) and ``eco/bench.patch``, which
make applies to a copy of ``rtl/`` and ``tb/`` in
``build/pme_cluster_v2/src``. The design file ``designs/pme_cluster_v2.json``
names that copy. The transaction model is not changed.

Egress held
~~~~~~~~~~~

The flag is the register ``egress_held_q`` in ``pme_config``. At a rising
edge of ``clk_core`` it is set when ``pme_egress`` asserts ``held``, the
complement of the port register's enable, which is high while the port
register holds a record that is not taken (``m_axis_tvalid`` high and
``m_axis_tready`` low). Such an edge is called a hold below. The flag is
cleared at the edge at which the configuration unit's top stream takes the
READ pair of a STATUS_READ into the report merge. The pair's data is formed at
that edge from the value before the clear, and a hold at the same edge sets
the flag again. The top's reset from ``rst_n`` clears it. A hold is therefore
returned by the first STATUS_READ whose pair is taken into the merge at a
later edge, and by no other.

The port register's enable shows a held record from the first cycle, with or
without a record behind it. The skid entry and the ready register would show a
hold only when a second record arrives behind the held one, and a cycle late
(``doc/design_review.rst``, VR-1).

The TAP's STATUS register copies the low half of the status word on ``tck``.
In version 2 its copy keeps bit 8 at zero.

Edges of a STATUS_READ
~~~~~~~~~~~~~~~~~~~~~~

Edges are counted from edge 0, at which the STATUS_READ's command beat is
taken at ``s_axis``. On an idle cluster (no packet, command or record in
flight, and ``m_axis_tready`` high) the pair and its record follow at fixed
edges.

.. list-table:: STATUS_READ on an idle cluster
   :header-rows: 1

   * - edge
     - event
   * - 0
     - command beat taken at ``s_axis``
   * - 6
     - READ pair taken into the merge's top stream, bit 8 formed into the
       pair and cleared
   * - 12
     - READ record first valid at ``m_axis``

Holds at edges 0 to 5, and at every edge since the previous STATUS_READ's
clear, are returned by this STATUS_READ. A hold at edge 6 or later, such as a
hold of this record itself at edge 12, is returned by the next one. Edge 12 is
the STATUS_READ latency given in Latency. Under traffic the pair can be taken
later than edge 6, since it waits behind earlier commands and READ pairs, but
it is always taken after the command's beat and before its record is valid at
``m_axis``. The rule that follows at the ports, which the testbench checks
under any traffic, is given in ``doc/interface.rst``, Version 2.

The directed case ``egress_held`` measured these edges on version 2's RTL in
the simulator, and the routed netlist gives the same (``make
v2-directed-netlists``). After a record held for 200 edges, STATUS_READ
``8803`` was taken at cycle 3416 and its record was first valid at cycle
3428. A sweep of single holds of one edge found holds at edges 0 to 5 returned
by the STATUS_READ and holds from edge 6 on by the read after it.

Testbench
~~~~~~~~~

The model does not predict bit 8, which follows the testbench's
``m_axis_tready`` pattern cycle by cycle. The record compare therefore masks
bit 8 of STATUS_READ data, and an egress monitor in the testbench checks the
bit of every STATUS_READ against the holds that it has seen, by the rule of
the interface. The directed case ``egress_held`` runs these phases:

.. list-table:: Phases of ``egress_held`` and bit 8 on version 2's RTL
   :header-rows: 1

   * - phase
     - traffic
     - bit 8 returned
   * - first read
     - a STATUS_READ after the power-up
     - 0
   * - long hold
     - a GROUP_READ record held in the port register for 200 edges with
       nothing behind it, a JTAG STATUS read, then a STATUS_READ
     - 1, while JTAG STATUS reads ``0000001f``
   * - cleared
     - a STATUS_READ
     - 0
   * - hold across the clear
     - a GROUP_READ record held while a STATUS_READ is sent, then the
       STATUS_READ's own record held for 20 edges, then two more STATUS_READs
     - 1, 1, 0
   * - single holds
     - one hold of one edge, on a PKT_END at edge -30, -1 or 0 to 9 of a
       STATUS_READ or on the STATUS_READ's own record at edge 12, each
       followed by a second STATUS_READ
     - each hold returned by one of the two reads, holds at edges up to 5 by
       the first
   * - reset
     - ``rst_n`` while a record is held, then a STATUS_READ
     - 0

The sign-off bench takes at most twelve runs, so the directed case runs in
the ``collide`` run after that case's plan (``+case=collide
+egress_held``). It then begins with ``rst_n``, because a plan can leave the
cluster in any state. On the base RTL and the base's routed netlist the case
fails at the long hold with ``STATUS_READ 8803 taken at cycle 3416 returned
bit 8 0 at cycle 3428, expected 1``. CI shows that failure on the base RTL
(``make v2-directed-base``), and ``make v2-directed-netlists`` shows it on the
base's netlist and the pass on version 2's.

The bench of version 2's sign-off configuration passes in all twelve runs
(``runs/signoff_route_14.rst``). The runs that send STATUS_READ commands check
bit 8 as follows, and the other six send none.

.. list-table:: STATUS_READ records checked by the egress monitor
   :header-rows: 1

   * - run
     - records
     - bit 8 must be 1
     - bit 8 must be 0
     - either value
   * - ``collide`` with ``egress_held``
     - 38
     - 10
     - 10
     - 18
   * - ``config_peak``
     - 29
     - 4
     - 23
     - 2
   * - ``power``
     - 6
     - 2
     - 3
     - 1
   * - ``reset_core``
     - 2
     - 0
     - 2
     - 0
   * - ``reset_jtag``
     - 1
     - 0
     - 1
     - 0
   * - ``iso_violation`` with ``reset_egress``
     - 4
     - 0
     - 0
     - 4

Layout and sign-off
~~~~~~~~~~~~~~~~~~~

Version 2 is laid out by the top's own flow, from the patched copy, in
``build/pme_cluster_v2`` (``make v2``). The floorplan, grid, pins and bump
table are those of the base, since the scripts derive them from the same
settings and macros. ``signoff/pme_cluster_v2.toml`` includes the locked
limits of ``pme_cluster`` and differs from the base's configuration only in
its design file and layout files. ``make own-checks-v2`` runs the project's
own checks of the top on version 2's layout, bench and package, with version 2
as the released version, together with ``make v2-directed-netlists``.

Version 2 was first made in metal alone on release 1.2's top layout, using
its spare cells. The scripts of that change (``flow/v2/*.tcl``,
``flow/v2/metal.mk``, ``scripts/def_splice.py`` and the checks that only it
needs) stay in the tree outside the build and CI. They run at commit
``0d681c0``, whose base is the layout of release 1.2.
