Design review
=============

The architecture was checked against the requirements before design work,
by working concrete cases through it and recomputing its budgets. Each row
gives a case that failed, its severity, the fix that is now part of the
design (or the reason for none), and the test or run that covers it. DR-17 to
DR-22 came from the same kind of check on the architecture after the fixes
for DR-01 to DR-16. Test names are the cases of the cluster bench
(``tb/pme_cluster_tb.sv``) and the lane bench (``tb/pme_lane_tb.sv``), and
runs are named by the titles of their records in ``runs/``. ER-1 to ER-4
came from a review of the plan for spare cells, a metal-programmable version
field and the base of a metal-only change, read against release 1.1. VR-1 to
VR-4 came from the project's own review of the plan for version 2, a
functional change of the top made in metal alone, read against release 1.2
and against sign-off's frozen and equivalence checks. Its case
``egress_held`` belongs to version 2's bench (``eco/bench.patch``).

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - With exact four-byte keys, "abcde" in "abcdeXYZ" needs an entry for every
       XYZ (2^24), and a pattern that starts one byte later is missed.
     - high
     - Slots carry a care mask, states a class that selects the hashed bytes,
       the longest care mask wins, and a hit that ends mid-tuple consumes only
       its bytes. Root entries are right-aligned at all four offsets.
     - ``align``, ``lane_align``, ``midtuple``
   * - DR-02
     - A 10-byte packet leaves stale bytes in its last tuple, and a PKT_END
       made in the top reaches egress ahead of the lane's last MATCH.
     - high
     - Invalid bytes are zero and never equal a tag byte, the last tuple
       carries its valid count, and a packet-end marker follows the last step
       through the lane's report FIFO.
     - ``align`` (every length modulo 4), the record order check of every case
   * - DR-03
     - After a partial reload an unwritten bucket keeps power-up contents that
       can hit, and in four-state simulation it makes ``m_axis_tvalid``
       unknown.
     - high
     - After every lane reset the lane writes zeros to all rows of its five
       macros (256 cycles) and holds ``lane_ready`` low until done.
     - ``power``, the four-state power cycle of the final netlists (Own checks
       on the first routed cluster)
   * - DR-04
     - The controller drops ``pwr_iso_en`` one cycle after restoring the rail,
       and unknown lane flops pass the clamps.
     - high
     - ``pwr_off_ack`` falls only after the lane reset and the macro clear, the
       controller drops isolation only after that, and the top ignores a lane
       until its ready is seen.
     - ``power``, ``iso_violation`` (the bench must flag it)
   * - DR-05
     - ``rst_n`` clears the flow table but a lane still holds records of flow
       0x00A7, and after a lane power cycle flow 0x0412 stays bound to a
       cleared context.
     - high
     - The sequencer's reset state is lanes off, ``rst_n`` runs the power-up
       path, and any lane reset drops every binding to that lane. Ingress
       after ``rst_n`` is settled by DR-21.
     - ``reset_core``, ``lane_reset``, ``power``
   * - DR-06
     - An arrival-order buffer frees space only behind its oldest packet, so
       four 1,500-byte packets do not fit in 4,096 bytes and a lane gets three
       contexts (6.86 bytes a cycle with retries).
     - high
     - Rows are allocated in 8-row chunks from a free list and freed as
       scanned, a twelve-entry write FIFO lets reads through during a burst,
       and the bounds for 1,500-byte and jumbo packets are stated in the
       specification.
     - ``workload``, ``large`` (large and jumbo figures, and reads of a
       short packet that pass a long packet's write burst)
   * - DR-07
     - With four contexts holding tuples every cycle has an eligible context,
       so a configuration access waits forever.
     - medium
     - An access that has waited 32 cycles takes the next slot, so peak falls
       at most to 15.5 bytes a cycle.
     - ``config_peak``, ``lane_config``
   * - DR-08
     - A queued pattern-table read meets a rewrite of its row, and the MATCH
       carries an ID that never occurred.
     - medium
     - The pattern table is read at a fixed stage of the step, its IDs go into
       the report FIFO, and a step issues only when the FIFO has room.
     - ``config_peak`` (row rewrite while egress is held)
   * - DR-09
     - "she" and "he" end on the same byte of "ushe" and only one ID is read.
     - medium
     - An ID may name the set of patterns that end on that byte, which the
       verdict engine expands.
     - ``align``, ``lane_align``
   * - DR-10
     - With 40 flows over the planned 32 contexts flow 7 is released between
       "GET /adm" and "in.php" and "/admin.php" is never reported.
     - medium
     - A context is released only when a new flow needs one, least recently
       used first, and the next PKT_END carries the restart flag.
     - ``flows`` (30 flows over the 24 contexts)
   * - DR-11
     - A power-off request while P1 of a flow is in a lane lets P2's
       uninspected PKT_END leave about 1,400 cycles before P1's.
     - medium
     - From ``pwr_off_req`` ingress holds at the next packet boundary until
       the drain is done.
     - ``power``
   * - DR-12
     - Cycle 0 with arbiter, key mux and a 42-input XOR tree needs about
       1,124 ps.
     - medium
     - The grant is computed a cycle early and the tuple part of both hashes
       when the next tuple is formed, so cycle 0 is a mux and an xor.
     - Lane placement (step loop slack at SS), Lane sign-off groups
   * - DR-13
     - Case analysis holds ``pwr_iso_en`` constant in every mode, so neither
       its port nor the clamp enables are timed.
     - medium
     - ``pwr_iso_en`` is registered at the port and drives the clamps, and
       only ``lanes_off`` and ``shift`` hold the register constant.
     - Top placement, timing repair (``func`` session), flat timing in Own
       checks on the first routed cluster
   * - DR-14
     - Two single-port report buffers sustain one record a cycle, not two, and
       a dense match stream stalls scanning.
     - medium
     - A bypass to egress while the buffers are empty, the sustained rate
       stated, and a stated match density in the workload.
     - ``workload``, ``config_peak`` (dense records figure)
   * - DR-15
     - With ``jtag_trst_n`` low and ``tck`` stopped, synchronous-reset TAP
       flops leave ``jtag_tdo`` unknown.
     - low
     - The TAP's flops take ``jtag_trst_n`` as an asynchronous reset and are on
       no scan chain.
     - ``reset_jtag``, the four-state reset run of the synthesized top with
       ``tck`` stopped (Own checks on the first routed cluster)
   * - DR-16
     - A registered ready seen a cycle late lets two records arrive beyond a
       full buffer.
     - low
     - No ready crosses the lane boundary. The sender counts credits for rows,
       commands and records.
     - ``config_peak`` (egress back-pressure), the lane bench's credit checks
       in every lane case
   * - DR-17
     - A pattern that starts in the last one to three bytes of a packet and
       ends in the flow's next packet is lost, because a root probe of a tail
       cannot hit.
     - high
     - A tail step never retries. On a miss the state goes to the root and
       the tail bytes (at most three) are kept and scanned ahead of the flow's
       next packet.
     - ``align`` (split patterns with tails of 1, 2 and 3 bytes),
       ``lane_align``
   * - DR-18
     - A root and an ordinary state of one class share a bucket, and one hits
       the other's slot because the compare skipped a hashed byte.
     - high
     - Slots carry a root bit (bit 62), and the compare covers every hashed
       byte as well as the care mask, so a hit identifies the whole state.
     - ``collide``, ``lane_collide``
   * - DR-19
     - A group holding 'select', 'delete' and 'exec' has six root entries whose
       last byte is 'e', more than the four slots of two buckets that hash
       that byte alone.
     - medium
     - Each bank has its own byte mask for each root flag and class, and the
       root hashes byte 3 in bank A and bytes 2 and 3 in bank B.
     - ``collide``, ``lane_collide``
   * - DR-20
     - Payload that ends and starts patterns inside a tuple (overlapping
       '/../' with '/../' and '/../etc/') consumes three bytes a step, and
       the worst case consumes one, 4 bytes a cycle for the cluster.
     - medium
     - None in hardware, because a shorter step is what keeps the scan exact.
       Each short step ends a pattern and makes a record, so the records bind
       before the steps do. In ``midtuple`` the egress carries two records
       every cycle of the window and bounds the scan at 6.26 bytes a cycle
       (measured 6.45), and ``lane_midtuple`` is bound by its steps at 3.22.
       Line rate holds while records stay at or below one per 6.94 bytes,
       stated in the specification and the integration notes.
     - ``midtuple`` and ``lane_midtuple`` (``midtuple_bytes_per_cycle``),
       with the loss monitor's record and room counts
   * - DR-21
     - After ``rst_n`` ingress discards up to the next ``tlast``, so a reset
       between packets throws away the first whole packet, and a lane reset
       would cut unrelated traffic.
     - medium
     - ``s_axis_tuser[23]`` flags every packet's first beat. After ``rst_n``
       ingress discards only beats before a flagged beat, and a lane reset
       alone discards nothing.
     - ``reset_core``, ``lane_reset``
   * - DR-22
     - With the isolation register on a chain, shifting can close every clamp
       and the lanes' chains read zero, and the TAP's asynchronous reset has
       no scan flop.
     - medium
     - The isolation register and the TAP are on no chain, and
       ``pwr_iso_en`` is held low through scan test.
     - the scan shift simulation through all twenty chains and flat timing
       in ``shift`` (Own checks on the first routed cluster)
   * - ER-1
     - A spare scan flop added before chain stitching joins a chain and
       changes the chain lengths, and one added after it is on no chain, which
       fails the floorplan check.
     - medium
     - Spare flops are the plain ``DFFHQNx1`` that synthesis maps to. Scan
       swapping, chain stitching and the floorplan check's chain rule leave
       ``spare_*`` alone, and the check fails on a spare found on a chain.
     - the floorplan check in CI and the scan shift simulation, with the
       chain lengths of release 1.1 (Release 1.2)
   * - ER-2
     - The lane's core is sized at 52% from the synthesized area, so spares of
       about 2% of the cell area would take the routed lane to about 54.1%,
       outside the target check's two points.
     - medium
     - The floorplan adds the planned spare area to the area that sizes the
       lane's core and the top's spine. The lane's die grows by 160 um2 to
       19,985 um2, the top follows, and sign-off's power sources are written
       from the new bump table (``make power-sources``).
     - the target check (53.65%) and the bump check (Release 1.2)
   * - ER-3
     - An instantiated tie cell is a constant to synthesis, which folds the
       version bits into the gates in front of the shift register and removes
       the tie, so a new version would need new gates.
     - high
     - Each version bit enters through a kept ``AND2x2`` whose other input is
       the IDCODE capture select, and the layout places a tie of the other
       polarity beside each gate.
     - ``make version-metal``: the ``idcode`` case on the released netlist
       (version 1) and on copies rewired to versions 2 and 14 (Release 1.2)
   * - ER-4
     - The thread count could be overridden from the environment, the release
       recorded no fingerprint of its layout, and the top's signed-off layout
       is the ECO stage's DEF, not the routed database, so an ECO could start
       from a layout other than the one handed off.
     - high
     - Synthesis and layout run at a pinned thread count, the base is named as
       the DEFs that sign-off judges, and the release records a digest of
       every instance's cell, place and orientation, fill included, which
       ``make base-check`` compares before an ECO.
     - the digests in the record of Release 1.2 and ``make
       base-check-faults``
   * - VR-1
     - With bit 8 set from the egress skid entry or ready register, one READ
       record held in the empty port register for 200 cycles leaves both
       unchanged, so the next STATUS_READ returns 0. The ready register also
       resets to 0, so the first read after ``rst_n`` would return 1, and both
       show a hold a cycle late.
     - high
     - The set term is the port register's own enable (a record held with
       ``m_axis_tready`` low), taken at a leaf of its buffer tree, and the new
       flop's input path is timed with the ``m_axis_tready`` paths.
     - ``egress_held`` on version 2's RTL (sign-off bench of
       ``pme_cluster_v2``) and routed netlist (``make
       v2-directed-netlists``)
   * - VR-2
     - Bit 8 follows ``m_axis_tready`` cycle by cycle, which the model cannot
       predict, so a STATUS_READ in a phase with egress held (the
       configuration phase that holds egress through its reads, or the
       bench's random stalls) returns the bit set and the record compare
       stops the bench.
     - medium
     - The record compare masks bit 8 of STATUS_READ data, and an egress
       monitor checks it: 1 after a hold between the previous STATUS_READ's
       record and this command's beat, 0 with no hold after the previous
       STATUS_READ's beat and before this record, either value otherwise,
       with ``rst_n`` in place of the previous STATUS_READ.
     - the cluster bench on version 2's RTL and netlists (sign-off bench and
       gate-level simulation of ``pme_cluster_v2``), and ``egress_held``
       failing on the base RTL in CI (``make v2-directed-base``)
   * - VR-3
     - An incremental global and detailed route of the routed database moves
       neighbouring nets and the clock trunks, whatever their wire type or
       ``dont_touch`` setting. A neighbour moved on M6 fails the frozen check
       on that layer, and a moved trunk shifts clock arrivals in a top with
       9.6 ps of hold slack at FF.
     - high
     - Only the 18 changed nets are routed, on M2 to M5, in a scratch session
       from the patched DEF in which every other net is held as special
       wiring, and their wiring is spliced into the base's DEF. The frozen
       check lists the layers that must compare equal, and
       ``nets_rerouted`` counts only the changed nets.
     - the frozen check of ``pme_cluster_v2`` (V5 to V9 and M6 to M9
       unchanged, ``nets_rerouted`` 18)
   * - VR-4
     - The layout steps extracted parasitics before writing the DEF.
       Extraction drops the router's patches, so the DEF that routing and DRC
       judge lacks them on every net, and the frozen check fails on any
       listed layer that held them.
     - medium
     - The database, DEF and netlist are written before extraction, and
       extraction reads that database, as in the base's ECO stage.
     - the routing, DRC and frozen checks of ``pme_cluster_v2``

Every DR and ER finding is settled in the design and passes its tests. DR-17
to DR-22 are the cases of the second check. DR-20 is settled by its record bound: the
``midtuple`` case measures 6.45 bytes a cycle for the cluster beside a bound
of 6.26 set by its records, and ``lane_midtuple`` 3.22 for one lane, in the
sign-off runs of commit ``044d1ce``. Payload whose records stay at or below
one per 6.94 bytes is scanned at line rate.

VR-1 to VR-4 are settled in version 2's sources, layout stage and sign-off
configuration (specification, Version 2). ``egress_held`` passes on version
2's RTL and routed netlist and fails on the base's, and the bench of version
2's sign-off configuration passes in all twelve runs on its RTL (``make
ci-lock-v2`` on the sources of commit ``f25b61d``). The gate-level runs of VR-2 and the checks
of VR-3 and VR-4 are those of version 2's sign-off.
