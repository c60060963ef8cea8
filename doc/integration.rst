Integration notes
=================

The matcher cluster (``pme_cluster``) is delivered as a hard block with its
four lane partitions merged in. A chip carries eight clusters, each with its
own ingress and egress streams, and each scans one eighth of the chip's 400
Gb/s, 50 Gb/s or 6.94 bytes a cycle at 900 MHz. The clusters share nothing
but their clock, reset, test and power-controller connections, which the chip
provides to each. Port fields and protocols are given in
``doc/interface.rst``, and the design in ``doc/specification.rst``.

The lane is signed off; the top is not, since sign-off's size check fails
there (Open items and limits). The chains, bumps, spare cells and hand-off
view tables below are those of route 15, on which ``make signoff-all``,
``make handoff`` and ``make view-checks`` ran (``runs/signoff_route_15.rst``).
Release 1.2 is route 13 (``runs/release_1_2.rst``).

Supplies
--------

.. list-table::
   :header-rows: 1

   * - supply
     - powers
     - switched
   * - ``VDD``
     - the top, including the clamps on every lane output
     - never
   * - ``VDD_LANE``
     - the four lanes
     - by the board regulator, under the chip's power controller
   * - ``VSS``
     - both
     - never

There is no power switch on chip. The UPF (``upf/pme_cluster.upf``) declares
the supply ports and nets ``VDD``, ``VDD_LANE`` and ``VSS``, the domain
``PD_TOP`` (the top, on ``VDD``) and the domain ``PD_LANE`` (``u_lane0`` to
``u_lane3``, on ``VDD_LANE``), and the isolation strategy ``lane_outputs``.
That strategy clamps every lane output to 0 in the parent under
``u_power_seq/iso_en_q`` (sense high) and names the ``AND2x2_ASAP7_75t_R``
cells already in the netlist, so no cell is inserted. Only ``VDD_LANE`` has an
off state. The block needs no level shifters, because both rails have the same
states (0.63, 0.70 and 0.77 V).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - use
   * - ``clk_core``
     - 1.111 ns in ``func`` and ``lanes_off``, 10 ns in ``shift``
     - every register except the TAP's ``tck`` side
   * - ``tck``
     - 20 ns, asynchronous to ``clk_core``
     - the TAP

The constraints use 33 ps of setup and 8 ps of hold uncertainty on both
clocks. The lane clocks are gated inside the block by the power sequencer.

The only crossing between ``tck`` and ``clk_core`` is inside the block. The
TAP's STATUS register is refreshed by a toggle handshake that runs
continuously through two-flop synchronizers in both directions, with the
data held while it is copied. Each direction is bounded to one ``clk_core``
period without a hold check. The chip needs no relation between the two
clocks, and ``tck`` may be stopped.

``rst_n`` is asserted asynchronously and released inside through a
two-stage synchronizer, so the chip may release it at any time.
``jtag_trst_n`` resets the TAP without ``tck``. The power-controller signals
are sampled on ``clk_core`` without a synchronizer, so a controller on another
clock must synchronize them first.

Each reset acts alone:

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n``
     - clears every top register, the group table and the inspect enable,
       drops records in flight and puts the power sequencer into its off
       state. Its release runs the power-up steps, so the lanes are reset and
       cleared as after a power cycle. Ingress discards beats until the next
       first beat of a packet.
   * - ``jtag_trst_n``
     - resets the TAP alone
   * - lane reset
     - generated inside by the power sequencer, never by the chip. It clears
       the lanes' contexts and tables, and the top drops every flow binding to
       them. Nothing at the block's ports changes.

No port accepts a transfer while the logic behind it is in reset.
``s_axis_tready`` is low while ``rst_n`` is asserted and rises 4 cycles after
its release (specification, Latency). A lane takes no command until it has
cleared its macros.

Power-controller sequence
-------------------------

The controller drives ``pwr_off_req`` and ``pwr_iso_en`` and reads
``pwr_off_ack``. All three are synchronous to ``clk_core`` and registered at
the block's ports. The order is:

#. To switch the lanes off, raise ``pwr_off_req`` and wait for
   ``pwr_off_ack``.
#. Raise ``pwr_iso_en``, then remove ``VDD_LANE``.
#. To switch the lanes on, restore ``VDD_LANE`` and wait until it is within
   its limits, then drop ``pwr_off_req``.
#. Wait for ``pwr_off_ack`` to fall, then drop ``pwr_iso_en``.
#. Reload the lane tables by configuration packets and set the inspect
   enable.

Raise ``pwr_off_req`` only while ``pwr_off_ack`` is low, and drop it only while
``pwr_off_ack`` is high. A request raised during a power-up is carried out when
the power-up ends, so ``pwr_off_ack`` falls and rises again after a drain. A
request dropped during a drain still ends in the acknowledge, and the power-up
follows at once, so ``pwr_off_ack`` falls 289 cycles after it rose, with the
lanes reset and their tables empty.

The rise of ``pwr_off_ack`` clears the inspect enable, so it must be set
again after every power cycle. A lane command sent while ``pwr_off_ack`` is
high can be refused, with one READ of status 1 for each lane in its mask and
nothing written, so the reload must be sent after ``pwr_off_ack`` has fallen
(``doc/interface.rst``, Power-controller handshake, gives the edges). From
then on a lane command waits inside the block until the lanes in its mask are
ready, and needs no delay from the sender.

``pwr_iso_en`` must never fall while ``pwr_off_ack`` is high, because the
lane outputs may then be unknown at the clamps. The testbench raises and drops
it two cycles after the acknowledge changes, and that is the timing it
verifies.

.. list-table:: Handshake timing
   :header-rows: 1

   * - interval
     - duration
   * - ``pwr_off_req`` rising to ``pwr_off_ack`` rising
     - until every packet taken before ingress holds ``s_axis_tready`` low,
       the one in progress included, has been passed or scanned, the report
       merge has picked each PKT_END from its lane, and every lane read has
       returned (see below)
   * - ``pwr_off_req`` falling to ``pwr_off_ack`` falling
     - 291 cycles (323 ns)
   * - release of ``rst_n`` with ``pwr_off_req`` low to ``pwr_off_ack``
       falling
     - 292 cycles (324 ns)
   * - ``pwr_off_ack`` falling to ``pwr_iso_en`` falling
     - any time, two cycles in the testbench
   * - ``pwr_off_ack`` rising to ``pwr_iso_en`` rising
     - any time, two cycles in the testbench

The two fixed figures are the 16 cycles of lane reset and the 272 cycles in
which each lane writes zeros to its five macros (256 rows and a margin of 16),
plus the port register of ``pwr_off_req`` or the two stages of the reset
synchronizer, one cycle in the off state and the acknowledge register. The
testbench checks both exactly (specification, Latency). ``pwr_off_ack`` is high
in reset, and ``pwr_iso_en`` must be high until it falls.

The drain has no fixed bound. Records can still wait in the report buffers
when ``pwr_off_ack`` rises, and they leave after it in each flow's order, so a
held egress stops the drain only once the report buffers are full. With egress
ready the drain is set by the payload already admitted. One flow
scans at least one byte every four cycles, and at least four bytes every
seven cycles when no hit ends mid-tuple. A lane's buffer holds at most 4,096
bytes, which drain in 7,168 cycles (8.0 us) at four bytes every seven cycles.
A packet that is being admitted when the request arrives is scanned whole.
The largest, 65,535 bytes, takes 65,535 x 7 / 4 = 114,687 cycles (127 us) at
that rate, and 65,535 x 4 = 262,140 cycles (291 us) in the worst case of one
byte a step. The controller should therefore wait for the acknowledge rather
than time out. Ingress keeps ``s_axis_tready`` low during the drain and then
resumes with every packet answered uninspected.

If several clusters share one ``VDD_LANE`` regulator, the controller must see
``pwr_off_ack`` high from every one of them before it removes the rail, and
restores the rail before it drops ``pwr_off_req`` to any of them.

A full reload writes at most 1,024 buckets with a STAGE and a BANK_WRITE
each, 128 pattern rows, 18 hash-matrix rows and the byte mask table, which is
2,195 lane commands sent to all four lanes at once, plus 64 GROUP_WRITE
commands and one INSPECT. At one command a beat the reload takes at least
2,260 cycles, 2.5 us.

Port budgets and latencies
--------------------------

Every port is registered inside the block, and ``jtag_tdo`` changes on the
falling edge of ``tck``. The budgets below are the time left outside the
block, as the constraints (``constraints/pme_cluster.sdc``) give them in each
mode.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - ``lanes_off``
     - ``shift``
     - driver and load assumed
   * - ``s_axis_*`` inputs, ``s_axis_tready``
     - ``clk_core``
     - 500 ps
     - 500 ps
     - 500 ps
     - BUFx4 driver, 4 fF
   * - ``m_axis_*`` outputs, ``m_axis_tready``
     - ``clk_core``
     - 555 ps
     - 555 ps
     - 555 ps
     - BUFx4 driver, 8 fF
   * - ``pwr_off_req``, ``pwr_iso_en``, ``pwr_off_ack``
     - ``clk_core``
     - 445 ps
     - 445 ps
     - 445 ps
     - BUFx4 driver, 4 fF
   * - ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``
     - ``tck``
     - 8 ns
     - 8 ns
     - 8 ns
     - BUFx4 driver, 8 fF
   * - ``scan_in``, ``scan_out``
     - ``clk_core``
     - held by ``scan_en`` 0
     - held by ``scan_en`` 0
     - 2 ns, a fifth of the 10 ns period
     - BUFx4 driver, 4 fF
   * - ``scan_en``, ``test_mode``
     - 
     - 0
     - 0
     - 1
     - static within a mode
   * - ``rst_n``
     - ``clk_core``
     - 1.111 ns to the synchronizer, no hold check
     - as ``func``
     - as ``func``
     - BUFx4 driver

In ``lanes_off`` the isolation register is held at 1 and every clamp is
closed. In ``shift`` it is held at 0 and the clamps pass the lanes' chains.
Ingress pins are on the block's west edge and egress pins on its east edge,
both at the spine between the lane rows. The block routes signals up to M7.

The latencies at the ports (a packet's last beat to its first record and its
PKT_END, a read command to its READ, and the reset and power-up figures) are
given, with the conditions under which they hold, in the specification,
Latency.

Throughput and record density
-----------------------------

The cluster scans at most 16 bytes a cycle, and 8 with a retry on every step,
against the line rate of 6.94 bytes a cycle. Records leave through two
single-port report buffers, which sustain one record a cycle, so line rate
holds while the records stay at or below one per 6.94 bytes of payload. Every
packet makes one PKT_END, so a stream of packets shorter than 7 bytes falls
below line rate even without matches. While the report buffers are empty,
egress carries two records a beat. Payload whose patterns end inside most
tuples is bound by its records before its steps: the ``midtuple`` case makes a
record for every 3.13 bytes and scans 6.45 bytes a cycle, beside the bound of
6.26 that two records a cycle set. The verdict engine should expect that
rate for such payload.

With a retry on every step the line rate holds only while the flows keep
every lane fed. With each packet's flow drawn at random, ingress took 6.730 to
6.942 bytes a cycle of a paced offer at 6.94 and ended up to 2,577 cycles
behind it, because ingress keeps arrival order and waits whenever the next
packet's lane has a full payload buffer. The chip should not rely on a retry
on every step at line rate with flows in random order. The measured figures
are given in the specification, Throughput.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - use
   * - ``scan_en``
     - 1 selects shift, and enables the clock gates
   * - ``test_mode``
     - held at 1 through scan test, which holds the isolation register at 0
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - chains 0 to 3 are the top's, chain 4 + 4 x lane + k is chain k of that
       lane

The block has twenty chains, stitched by location. ``scan_en`` and
``test_mode`` are 1 through scan test and ``clk_core`` shifts at 100 MHz. The
lanes' chains leave through the clamps, so ``VDD_LANE`` must be on and
``pwr_iso_en`` held low through scan test. The isolation register, the TAP and
the reset synchronizer are on no chain, and ``rst_n`` keeps control of the
reset in scan test.

.. list-table:: Chains of route 15 (update with each routed database)
   :header-rows: 1

   * - chains
     - flops a chain
   * - top, 0 to 3
     - 4,090, 4,091, 4,090, 4,091 (version 2: 4,090, 4,091, 4,091, 4,091)
   * - each lane, 4 + 4 x lane + k for k = 0 to 3
     - 1,473, 1,474, 1,473, 1,474

A lane's chain runs from the top's ``scan_in`` pin to its clamp at
``scan_out``, so its length is that of the lane's own part. The scan shift
simulation of the final netlists (``make scan-shift``) passes a pattern
through all twenty chains.

Bumps
-----

The power analysis assumes bump sites on a 50 um pitch over the whole block,
centred on the die and on the spine. Sites over the four lanes alternate
``VDD_LANE`` and ``VSS``, and sites over the spine alternate ``VDD`` and
``VSS``. No ``VDD_LANE`` bump lies outside a lane, and no ``VDD`` bump over
one. Each supply is taken at the bump sites on the block's M9 straps, whose
pads (16 um) land on every strap of their net beneath them. A chip bump grid
that moves these sites must repeat the IR analysis.

The flow writes the sites when the top's grid is built, as
``build/pme_cluster/bump_sites.csv`` (net, x, y in um from the die's lower
left corner). ``scripts/check_bumps.py`` holds that table to the routed top.
Every ``VDD_LANE`` bump must lie over exactly one lane (outline from the
lane's placement in the top's DEF and the size in its LEF), no ``VDD`` bump may
lie over a lane, the sites must sit on the pitch, and each lane must have its
own bumps. Every ``VDD_LANE`` bump must also sit on a ``VDD_LANE`` M9 strap that
reaches, within that lane's outline and through the top's M8 and M7 straps
and their vias, a supply pin of that lane. Every one of a lane's supply pins
(its 16 M6 straps) must be reached in this way from the bumps over that lane.
On route 15 the table holds 6 ``VDD``, 18 ``VDD_LANE`` and 24 ``VSS`` bumps, the
lanes have 5, 4, 4 and 5 ``VDD_LANE`` bumps (``u_lane0`` to ``u_lane3``), and
16 of 16 supply pins of each lane are tied to them.

The table below is that of route 15, and of version 2, whose floorplan is
the same. Coordinates are bump centres.

.. table generated by scripts/check_bumps.py --rst from the pdn stage's bump_sites.csv

.. list-table:: Bump sites
   :header-rows: 1

   * - net
     - x (um)
     - y (um)
     - over
   * - VSS
     - 26.794
     - 365.080
     - u_lane1
   * - VDD_LANE
     - 76.794
     - 365.080
     - u_lane1
   * - VSS
     - 126.794
     - 365.080
     - u_lane1
   * - VDD_LANE
     - 176.794
     - 365.080
     - u_lane3
   * - VSS
     - 226.794
     - 365.080
     - u_lane3
   * - VDD_LANE
     - 276.794
     - 365.080
     - u_lane3
   * - VDD_LANE
     - 26.794
     - 315.080
     - u_lane1
   * - VSS
     - 76.794
     - 315.080
     - u_lane1
   * - VDD_LANE
     - 126.794
     - 315.080
     - u_lane1
   * - VSS
     - 176.794
     - 315.080
     - u_lane3
   * - VDD_LANE
     - 226.794
     - 315.080
     - u_lane3
   * - VSS
     - 276.794
     - 315.080
     - u_lane3
   * - VSS
     - 26.794
     - 265.080
     - u_lane1
   * - VDD_LANE
     - 76.794
     - 265.080
     - u_lane1
   * - VSS
     - 126.794
     - 265.080
     - u_lane1
   * - VDD_LANE
     - 176.794
     - 265.080
     - u_lane3
   * - VSS
     - 226.794
     - 265.080
     - u_lane3
   * - VDD_LANE
     - 276.794
     - 265.080
     - u_lane3
   * - VDD
     - 26.794
     - 215.080
     - spine or channel
   * - VSS
     - 76.794
     - 215.080
     - spine or channel
   * - VDD
     - 126.794
     - 215.080
     - spine or channel
   * - VSS
     - 176.794
     - 215.080
     - spine or channel
   * - VDD
     - 226.794
     - 215.080
     - spine or channel
   * - VSS
     - 276.794
     - 215.080
     - spine or channel
   * - VSS
     - 26.794
     - 165.080
     - spine or channel
   * - VDD
     - 76.794
     - 165.080
     - spine or channel
   * - VSS
     - 126.794
     - 165.080
     - spine or channel
   * - VDD
     - 176.794
     - 165.080
     - spine or channel
   * - VSS
     - 226.794
     - 165.080
     - spine or channel
   * - VDD
     - 276.794
     - 165.080
     - spine or channel
   * - VDD_LANE
     - 26.794
     - 115.080
     - u_lane0
   * - VSS
     - 76.794
     - 115.080
     - u_lane0
   * - VDD_LANE
     - 126.794
     - 115.080
     - u_lane0
   * - VSS
     - 176.794
     - 115.080
     - u_lane2
   * - VDD_LANE
     - 226.794
     - 115.080
     - u_lane2
   * - VSS
     - 276.794
     - 115.080
     - u_lane2
   * - VSS
     - 26.794
     - 65.080
     - u_lane0
   * - VDD_LANE
     - 76.794
     - 65.080
     - u_lane0
   * - VSS
     - 126.794
     - 65.080
     - u_lane0
   * - VDD_LANE
     - 176.794
     - 65.080
     - u_lane2
   * - VSS
     - 226.794
     - 65.080
     - u_lane2
   * - VDD_LANE
     - 276.794
     - 65.080
     - u_lane2
   * - VDD_LANE
     - 26.794
     - 15.080
     - u_lane0
   * - VSS
     - 76.794
     - 15.080
     - u_lane0
   * - VDD_LANE
     - 126.794
     - 15.080
     - u_lane0
   * - VSS
     - 176.794
     - 15.080
     - u_lane2
   * - VDD_LANE
     - 226.794
     - 15.080
     - u_lane2
   * - VSS
     - 276.794
     - 15.080
     - u_lane2

Static IR drop inside the block is held to 3% of each rail at 1.25 times peak
power at the slow corner (SS, 0.63 V, 100 C), shared as 1.0% in each lane and
2.0% in the top. The drop in the
package and bumps is outside this budget.

.. list-table:: Macro power at peak load
   :header-rows: 1

   * - rail
     - macros
     - power
   * - ``VDD_LANE``
     - 16 x 256x128 at 3.0 mW, 4 x 128x64 at 1.2 mW
     - 52.8 mW
   * - ``VDD``
     - 4 x 256x128 at 3.0 mW, 2 x 256x64 at 1.8 mW
     - 15.6 mW

The cells' power at peak comes from the throughput workload's activity and is
recorded with the IR maps in ``runs/make_signoff.rst``.

Spare cells and the version field
---------------------------------

Both levels carry groups of spare cells for metal-only changes, at the points
of a square grid over the core that start half a pitch inside the core's
lower-left corner (the specification, Spare cells). Each group holds 13 cells:
two ``DFFHQNx1``, two ``NAND2x1``, two ``NOR2x1``, two ``INVx1``, a ``BUFx2``,
an ``AOI21x1``, an ``OAI22x1``, a ``TIEHIx1`` and a ``TIELOx1``, all of the
RVT flavour. Spare inputs are tied low through the group's ``TIELO``, outputs
are open, the ``TIEHI`` is free and the flops are clocked by ``clk_core``'s
tree. The cells are fixed in the layout and named ``spare_gNNN_<kind><index>``.

.. list-table:: Spare grids in the layouts of route 15
   :header-rows: 1

   * - level
     - grid origin (core corner)
     - pitch
     - groups
     - farthest standard cell from a group
   * - ``pme_lane``
     - (1.08, 1.08) um, in lane coordinates
     - 12.69 um
     - 59 (767 cells)
     - 15.06 um
   * - ``pme_cluster``
     - (0, 0) um
     - 12.15 um
     - 134 (1,742 cells)
     - 15.12 um

``doc/spare_groups.csv`` gives the centre of every group of both levels and
of the version cells, written by ``make spare-check`` from the final layouts.
The top's groups lie in the spine only, since the lanes and the channels hold
no rows of the top.

The IDCODE's version field (bits 31:28) is made of four kept ``AND2x2`` gates,
``u_tap.g_version[i].u_bit.u_gate`` for bit 28 + i, each fed on ``B`` by a tie
of the bit's value. Beside each gate stands ``spare_version_<bit>``, a tie of
the other polarity with its output open. A new version is made in metal alone
by moving each changed bit's ``B`` input to a tie of the new value, which can
be its own tie, its ``spare_version_<bit>`` or the tie of a bit that changes
the other way (specification, JTAG version field). The released version is 1,
so ``spare_version_28`` is a ``TIELOx1`` and the other three are
``TIEHIx1``.

Hand-off views
--------------

``make handoff`` builds the views of both levels from the routed databases
into ``build/handoff/``, after the sign-off run that extracted them
(``flow/common/handoff.tcl``, one session a corner or a mode). The chip needs
only the ``pme_cluster`` views. The ``pme_lane`` views in
``build/handoff/pme_lane/`` serve flat timing across the hierarchy: its LEF
abstract and Liberty models are the files that the top's sign-off read, and
its GDS, netlist, SPEF and SDC come the same way as the top's.
``make view-checks`` holds the LEF abstracts, the Liberty models and the
written SDC files of both levels to the routed databases and to sign-off
(``flow/views.mk``), and writes its tables into ``build/handoff/``.

.. list-table:: Views of ``pme_cluster`` in ``build/handoff/pme_cluster/``
   :header-rows: 1

   * - view
     - file
     - made by
     - checked by
   * - GDS
     - ``pme_cluster.gds``
     - ``make top-gds``, the routed ECO database streamed with the kit's
       cells and the lanes' layout merged, copied by ``make handoff``
     - sign-off DRC and LVS on route 15, the DRC on 323 of the 1,209 windows
       with a seeded draw; ``make end-gaps`` on the whole layout
   * - LEF abstract
     - ``pme_cluster.lef``
     - ``write_abstract_lef`` in the slow session, with its pins as written
       and each routing layer from M1 to M7 closed by one obstruction, less a
       notch two track pitches wide and deep at each signal pin
     - ``make lef-check``, read back into a fresh database and held to
       ``eco.odb``: every port's pin by name, direction, layer, place and
       edge, the supply pins by name, use, layer and grid, and M1 to M7
       closed; ``make lef-check-faults`` shows it failing on a moved pin
   * - Liberty
     - ``pme_cluster_slow.lib``, ``pme_cluster_typical.lib``,
       ``pme_cluster_fast.lib``
     - ``write_timing_model`` in a session of each corner, in ``func``, on
       sign-off's SPEF of that corner, with the lanes read through their own
       view of that corner and without the input driver; the ``rst_n`` arc
       comes from a second model of the session written with ideal clocks,
       the clock tree paths state the arrival at the port budgets' reference
       register, and the least capacitance of each data input is the near
       capacitance of its net
     - ``make liberty-check``, each model as a black box against the
       netlist with sign-off's SPEF of its corner, port group by port group
       (below)
   * - netlist
     - ``pme_cluster.v``
     - ``build/pme_cluster/eco.v``, copied
     - sign-off equivalence on route 15, and ``make clamp-check``,
       ``make power-cycle`` and ``make scan-shift``
   * - SPEF
     - ``pme_cluster_slow.spef``, ``pme_cluster_typical.spef``,
       ``pme_cluster_fast.spef``
     - sign-off's extraction at SS, TT and FF
       (``build/signoff/pme_cluster/parasitics/``), copied; the three files
       are equal, since the kit gives one set of RC rules
     - sign-off slack on the SS and FF files, ``make flat-timing``
   * - SDC
     - ``pme_cluster_func.sdc``, ``pme_cluster_lanes_off.sdc``,
       ``pme_cluster_shift.sdc``
     - ``write_sdc`` in a session of each mode that holds SS, TT and FF with
       sign-off's parasitics of each, from ``constraints/pme_cluster.sdc``
       with every value resolved
     - ``make sdc-check``, each file on the final netlist with sign-off's
       SPEF at SS and FF against sign-off's figures of its mode (below)
   * - UPF
     - ``pme_cluster.upf``
     - copied from ``upf/``
     - ``make clamp-check`` (clamps, isolation register, lane domain) and
       ``scripts/check_upf.py`` (supplies, domains, power states)
   * - bump sites
     - ``bump_sites.csv``
     - the top's grid stage (``make top-pdn``)
     - ``scripts/check_bumps.py``
   * - IR maps
     - ``build/checks/ir/ir_top_*.png`` and ``ir_lane_*.png``, not copied by
       ``make handoff``
     - ``make ir-check``
     - ``make ir-check`` against each level's share

The tables below come from the views, databases, netlists, parasitics and
sign-off reports of route 15 (``runs/signoff_route_15.rst``), and are those
that ``make view-checks`` writes into ``build/handoff/``. Every port group of
the three models is pessimistic or at most 0.2 ps optimistic, and the stated
clock insertion lies within 4.0 ps of sign-off's mean arrival. On version 2
the four view checks pass as well, every port group at most 0.7 ps
optimistic and the insertion within 3.2 ps. The views of Release 1.0 fail
the Liberty, SDC and LEF checks.

Liberty models
~~~~~~~~~~~~~~

``make liberty-check`` times the model as the only instance of a wrapper with
the ``func`` constraints, loaded as the flow loads them, and times the final
netlist with sign-off's SPEF and the same constraints in OpenSTA, the timer of
sign-off. It does so for each of the three models, with the kit's libraries,
the lanes' view and sign-off's extraction of the model's corner (SS, TT or
FF). The netlist session must give sign-off's own worst slack of that corner
within 0.5 ps before its port figures count, since sign-off's reports give no
figure for each port. The chip is taken as balanced to the model, so the registers
that face the ports are clocked at the model's stated insertion after the
clock pin. A check that takes the early clock uses the model's
``min_clock_tree_path``, and one that takes the late clock uses its
``max_clock_tree_path``, as the constraints take the early and late arrival
at their reference register. Both are taken after the wrapper's clock driver,
which lies on the launch and capture paths once. A model that is more than 5 ps more optimistic
than the netlist fails the check. In the tables, the sign-off column is the
final netlist timed in that session with sign-off's SPEF, and the difference
is the model's slack less the netlist's, so a positive difference is
optimistic.

.. tables generated by scripts/view_tables.py (make liberty-check) on route 15

.. list-table:: Timing view against sign-off, worst slack (ps) of each port group
   :header-rows: 1

   * - ports
     - check
     - corner
     - model
     - sign-off
     - difference
     - state
   * - s_axis_inputs
     - setup
     - SS
     - 216.1
     - 216.5
     - -0.4
     - ok
   * - s_axis_inputs
     - hold
     - SS
     - 40.4
     - 41.1
     - -0.7
     - ok
   * - s_axis_tready
     - setup
     - SS
     - 117.6
     - 182.5
     - -64.9
     - ok
   * - s_axis_tready
     - hold
     - SS
     - 187.2
     - 251.3
     - -64.1
     - ok
   * - m_axis_outputs
     - setup
     - SS
     - 101.8
     - 166.4
     - -64.6
     - ok
   * - m_axis_outputs
     - hold
     - SS
     - 69.8
     - 133.8
     - -64.0
     - ok
   * - m_axis_tready
     - setup
     - SS
     - 120.3
     - 120.4
     - -0.1
     - ok
   * - m_axis_tready
     - hold
     - SS
     - 38.4
     - 38.2
     - +0.2
     - ok
   * - pwr
     - setup
     - SS
     - 119.4
     - 183.8
     - -64.4
     - ok
   * - pwr
     - hold
     - SS
     - 77.1
     - 77.3
     - -0.2
     - ok
   * - jtag
     - setup
     - SS
     - 1760.6
     - 1783.9
     - -23.3
     - ok
   * - jtag
     - hold
     - SS
     - 92.2
     - 112.5
     - -20.3
     - ok
   * - rst_n
     - setup
     - SS
     - 607.7
     - 612.8
     - -5.1
     - ok
   * - rst_n
     - hold
     - SS
     - none
     - none
     - 
     - no check
   * - s_axis_inputs
     - setup
     - TT
     - 321.6
     - 321.7
     - -0.1
     - ok
   * - s_axis_inputs
     - hold
     - TT
     - 26.3
     - 27.1
     - -0.8
     - ok
   * - s_axis_tready
     - setup
     - TT
     - 237.2
     - 282.1
     - -44.9
     - ok
   * - s_axis_tready
     - hold
     - TT
     - 130.2
     - 175.1
     - -44.9
     - ok
   * - m_axis_outputs
     - setup
     - TT
     - 234.3
     - 279.2
     - -44.9
     - ok
   * - m_axis_outputs
     - hold
     - TT
     - 47.1
     - 92.1
     - -45.0
     - ok
   * - m_axis_tready
     - setup
     - TT
     - 237.3
     - 237.6
     - -0.3
     - ok
   * - m_axis_tready
     - hold
     - TT
     - 23.8
     - 23.8
     - +0.0
     - ok
   * - pwr
     - setup
     - TT
     - 265.0
     - 310.0
     - -45.0
     - ok
   * - pwr
     - hold
     - TT
     - 47.1
     - 47.4
     - -0.3
     - ok
   * - jtag
     - setup
     - TT
     - 1833.5
     - 1850.2
     - -16.7
     - ok
   * - jtag
     - hold
     - TT
     - 71.6
     - 83.2
     - -11.6
     - ok
   * - rst_n
     - setup
     - TT
     - 767.3
     - 777.3
     - -10.0
     - ok
   * - rst_n
     - hold
     - TT
     - none
     - none
     - 
     - no check
   * - s_axis_inputs
     - setup
     - FF
     - 377.8
     - 378.0
     - -0.2
     - ok
   * - s_axis_inputs
     - hold
     - FF
     - 17.3
     - 18.0
     - -0.7
     - ok
   * - s_axis_tready
     - setup
     - FF
     - 303.6
     - 338.1
     - -34.5
     - ok
   * - s_axis_tready
     - hold
     - FF
     - 92.3
     - 126.8
     - -34.5
     - ok
   * - m_axis_outputs
     - setup
     - FF
     - 278.3
     - 312.5
     - -34.2
     - ok
   * - m_axis_outputs
     - hold
     - FF
     - 33.8
     - 68.2
     - -34.4
     - ok
   * - m_axis_tready
     - setup
     - FF
     - 297.9
     - 298.3
     - -0.4
     - ok
   * - m_axis_tready
     - hold
     - FF
     - 13.9
     - 13.8
     - +0.1
     - ok
   * - pwr
     - setup
     - FF
     - 347.6
     - 382.2
     - -34.6
     - ok
   * - pwr
     - hold
     - FF
     - 27.4
     - 27.9
     - -0.5
     - ok
   * - jtag
     - setup
     - FF
     - 1874.7
     - 1887.9
     - -13.2
     - ok
   * - jtag
     - hold
     - FF
     - 53.9
     - 61.3
     - -7.4
     - ok
   * - rst_n
     - setup
     - FF
     - 862.3
     - 866.6
     - -4.3
     - ok
   * - rst_n
     - hold
     - FF
     - none
     - none
     - 
     - no check

.. list-table:: Clock insertion delay (ps)
   :header-rows: 1

   * - clock
     - corner
     - model min
     - model max
     - model mean
     - sign-off mean
     - difference
   * - clk_core
     - SS
     - 455.8
     - 520.1
     - 487.9
     - 487.9
     - +0.0
   * - tck
     - SS
     - 186.3
     - 210.8
     - 198.6
     - 194.6
     - +4.0
   * - clk_core
     - TT
     - 324.5
     - 369.5
     - 347.0
     - 346.9
     - +0.1
   * - tck
     - TT
     - 132.3
     - 149.7
     - 141.0
     - 137.0
     - +4.0
   * - clk_core
     - FF
     - 248.9
     - 283.4
     - 266.2
     - 266.1
     - +0.1
   * - tck
     - FF
     - 101.6
     - 115.1
     - 108.4
     - 104.9
     - +3.5

The model's clock tree paths are the early and late arrival of the clock at
the register that the port budgets count from, which ``at_mean_arrival``
picks in the session of that corner (on route 15
``u_ingress.beat_data_q[2][111]`` at SS,
``g_buffer[0].u_payload_buffer.end_row_q[13][0]`` at TT and
``g_buffer[1].u_payload_buffer.tail_data_q[4][12]`` at FF).
``write_timing_model`` spans every sink instead, the lanes' registers among
them, so the mean of its own paths is not the registers' mean arrival. The
session moves each table by a constant so that it gives the reference
register's arrival at zero clock slew, which is how the session drives the
clock port, and keeps the table's dependence on the slew. The
negative-unate paths of ``tck`` reach other sinks and are removed. On route
14, at zero clock slew, the tables gave 434.1 and 495.8 ps at SS, 306.7 and
350.0 ps at TT and 233.8 and 266.7 ps at FF for ``clk_core``; route 15's
tables were not read out at zero slew. The figures in the table above
are taken through the wrapper's clock driver, and so are sign-off's; the
check adds only the model's internal latency, since the wrapper's paths
already start at that driver. The chip must clock the registers that face
the cluster's ports at the mean of the two paths after the cluster's clock
pin, at its own clock slew. The arcs of the model count from the clock pin
and are not changed.

A lumped pin capacitance charges the whole input wire to the chip's driver,
which slows the driver and flatters hold at the inputs. A Liberty pin cannot
hold the wire's resistance, but its capacitance range gives a least load,
which min-delay analysis takes. The session sets the low end of each data
input's range to the near capacitance of the pi model that the timer reduces
the net to (1.4 fF of 12.9 fF on ``s_axis_tvalid`` at SS on route 14), which
is the least load a driver can see, and leaves the high end at the total. The
clock pins keep their total. The bound holds for any driver, so the
``s_axis_*`` inputs are pessimistic in hold, by 0.7 ps at SS on route 15.

The models are written on sign-off's SPEF of their corner, since the
router's extraction reaches the timer only through a written SPEF. ``rst_n``
is bounded by ``set_max_delay -ignore_clock_latency``, which
``write_timing_model`` does not carry, so a model written with the clock's
insertion credits that insertion to the arc; the ``rst_n`` arc comes from a
second model written with ideal clocks.

The outputs are about 64 ps pessimistic at SS, 45 ps at TT and 34 ps at FF.
The models already carry the constraints' 5% derate, and the chip's derate
applies to their arcs a second time.

Sign-off also times every mode at TT, with the kit's TT libraries, the lanes'
typical view and its own TT extraction, and records the worst slack, so the
typical model is held to sign-off as the other two are. Sign-off writes one
extraction a level and copies it for each corner, because the kit gives one
set of RC rules, so the TT reference rests on the same parasitics as the SS
and FF ones. The SRAM views are typical only and serve every corner. Every
port is registered, so no port path runs through a macro, and the figures
above do not rest on them. On route 14, at TT, the netlist session gave
263.0 ps of setup slack, from ``m_axis_tready``, where sign-off recorded
262.9 ps, and the same 28.2 ps of hold slack; on route 15 sign-off recorded
237.6 ps of setup and 23.8 ps of hold slack at TT.

Written SDC
~~~~~~~~~~~

``make sdc-check`` times each written file on sign-off's netlist and SPEF at
SS and FF. A file serves every corner, while sign-off picks the reference
register of each port budget at each corner alone, as the register nearest
the mean clock arrival there. The file is therefore written in a session that
holds SS, TT and FF with each corner's parasitics, in which the same rule
picks the register nearest the mean at all three. The file must give
sign-off's figure within 1 ps at SS and within 5 ps at FF. Written from SS
alone, version 2's func and lanes_off files gave 5.2 ps less setup slack than
sign-off at FF, because the register nearest the SS mean lay off the FF mean.
The figures below are those of route 15 (``runs/signoff_route_15.rst``);
version 2's files are within 0.4 ps of its sign-off at both corners.

.. list-table:: Worst slack (ps) of each written file, and sign-off's, route 15
   :header-rows: 1

   * - file
     - corner
     - setup
     - sign-off setup
     - hold
     - sign-off hold
   * - ``pme_cluster_func.sdc``
     - SS
     - 118.9
     - 118.9
     - 39.1
     - 38.4
   * - ``pme_cluster_func.sdc``
     - FF
     - 298.6
     - 298.2
     - 13.8
     - 13.8
   * - ``pme_cluster_lanes_off.sdc``
     - SS
     - 118.9
     - 118.9
     - 39.1
     - 38.4
   * - ``pme_cluster_lanes_off.sdc``
     - FF
     - 298.6
     - 298.2
     - 13.8
     - 13.8
   * - ``pme_cluster_shift.sdc``
     - SS
     - 612.8
     - 612.8
     - 39.1
     - 38.4
   * - ``pme_cluster_shift.sdc``
     - FF
     - 866.6
     - 866.6
     - 13.8
     - 13.8
   * - ``pme_lane_func.sdc``
     - SS
     - 70.9
     - 70.9
     - 35.4
     - 35.4
   * - ``pme_lane_func.sdc``
     - FF
     - 364.4
     - 364.2
     - 10.9
     - 11.1
   * - ``pme_lane_shift.sdc``
     - SS
     - 4623.3
     - 4623.4
     - 35.4
     - 35.4
   * - ``pme_lane_shift.sdc``
     - FF
     - 4808.9
     - 4808.7
     - 10.9
     - 11.1

The files of Release 1.0 were written without parasitics, so their
reference registers differed from sign-off's, and ``pme_lane_shift.sdc`` gave
5.4 ps less setup slack than sign-off at SS.

LEF abstracts
~~~~~~~~~~~~~

``make lef-check`` reads each abstract with the technology LEF into a fresh
database and holds it to the routed database of its level. Every port of the
netlist must have a pin of the same name, direction and layer, whose shapes
include the pin of the routed database, on the edge that the floorplan
assigns (``m_axis_*`` and ``scan_out*`` east, every other port of the top
west, every lane port north). Each supply pin must have the use and layers
of the database's pin, and every shape of it must lie on a wire of its own
net. No signal pin may lie under an obstruction.

The top's abstract must close M1 to M7, except within 1 um of a signal pin.
The lane's abstract is exact within 2 um of its outline, where the top's
wires may come close, so the rule is that M1 to M6 are closed beyond those
2 um, except that the three M6 bands are open and hold no shape of the
abstract, since the top routes its buses in them.

.. list-table:: Abstracts read back
   :header-rows: 1

   * - level
     - pins
     - supply pins
     - open beyond the rule
   * - ``pme_cluster``
     - 370 of 370 ports
     - ``VDD`` on M1, M2, M8 and M9, ``VDD_LANE`` on M7 to M9, ``VSS`` on
       M1, M2 and M7 to M9
     - none (M1 to M7 closed)
   * - ``pme_lane``
     - 398 of 398 ports
     - ``VDD_LANE`` and ``VSS`` on M6, each strap in pieces
     - none (the bands are 33.2% of M6, 4.2 to 5.2% of M1 to M5 lies in the
       exact 2 um at the outline)

The top's abstract of Release 1.0 held the exact shapes, which left 5 to 67%
of each layer from M1 to M7 open to the chip's router, and the lane's held
merged M6 shapes with open gaps between them outside the bands. The lane's
abstract gives each M6 supply strap as pieces centred on its M5 straps
(specification, Power grid and bumps), so a supply shape of the routed
database must be covered by the union of the abstract's shapes; a copy with
one piece removed fails. ``make lef-check-faults`` moves
``s_axis_tvalid`` by 1 um in a copy of the top's abstract, and the check must
name that pin.

These limits apply to the views:

* The Liberty models were written in ``func`` only, so ``lanes_off`` and
  ``shift`` must be timed on the netlist. They were not used in a full-chip
  context.
* The LEF abstract was held to the routed database, not to the GDS.
* The written SDC files fix each port's reference to the register nearest
  the clock's mean arrival in that database at SS, TT and FF, so they belong
  to it alone.
* The SRAMs have typical-only timing views, which the constraints derate by
  10% at every corner. Every figure that depends on them (paths through an SRAM in the
  Liberty models and in the sign-off slack, the macro power in the IR maps)
  is an estimate. The pattern table has only its own behavioural model.
* The DRC ran on a sample of the windows: on route 15, 323 of the top's
  1,209 with sign-off's draw and a seeded one, and on the lane's layout,
  which is route 14's, 103 of its 210 (``runs/drc_draws.rst``). The SRAMs
  have no layout here and were taken as their LEF pins. ``make end-gaps``
  measures the line-end gaps of M4 to M7 over the whole of each layout, which
  the deck's projection metric passes over where two ends' spans only touch,
  and finds none.

Version 2
---------

Version 2 of the cluster is the same hard block with bit 8 of the status word
added and the IDCODE's version field set to 2 (specification, Version 2). It
is laid out by the same flow from its own sources, so its ports and pins,
outline, clocks, modes, constraints, supplies, UPF, bump sites and lane views
are those of the base. Bit 8, egress held, tells software that the block held a
record on ``m_axis`` against ``m_axis_tready`` low since the last STATUS_READ,
and a STATUS_READ clears it. The TAP reads IDCODE ``32'h2a7c0001`` and keeps
bit 8 of its STATUS register at zero, so a JTAG reader cannot see the flag
(``doc/interface.rst``, Version 2).

``make handoff`` also runs ``make handoff-v2``, which writes version 2's
views to ``build/handoff/pme_cluster_v2/`` with the base's file names, and
the cell is still ``pme_cluster``. The LEF abstract, the Liberty models of the
three corners and the SDC files of the three modes are written by the base's
hand-off session from version 2's database, with the parasitics of version 2's
sign-off, which are also copied as its SPEF. ``make view-checks-v2`` runs the
LEF, Liberty and SDC checks of Hand-off views on these views. The pins of the
two abstracts are placed by the same script, but the obstructions follow each
layout's own routing, so a chip that changes from one version to the other
takes the new abstract.

Open items and limits
---------------------

The block is not signed off. Sign-off's size check fails at the top, whose
own cells exceed the specification's 16,000 about fourfold, and line rate
with flows in random order is missed with a retry on every step. Every other
check of the sign-off command passes at both levels and at version 2. The
figures below come from the runs recorded in ``runs/signoff_route_14.rst``.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - note
   * - hits that end mid-tuple
     - 6.45 bytes a cycle in ``midtuple``, beside a record bound of 6.26
     - below the line rate of 6.94; line rate holds while records stay at or
       below one per 6.94 bytes
   * - top's own cells
     - 63,306 at synthesis (63,245 counted by sign-off), 75,260 after routing
       (1,742 spare cells included)
     - missed: the specification plans 16,000 and sign-off allows 48,000; the
       spine is 16.7 um taller than its macros need (5,082 um2, 4.4% of the
       die)
   * - line rate with flows in random order and a retry on every step
     - ingress 6.730 to 6.942 bytes a cycle of an offer at 6.94, five of eight
       seeds below it
     - missed (Throughput and record density)
   * - mutants of the cluster bench that survive
     - 3 of 30: one proved equal to the RTL (``make version-select-proof``),
       two argued equivalent at the ports or within the specification
     - at least 85% caught (met)
   * - the top's final netlist against its RTL
     - sign-off's RTL check proves all 149 outputs and 16,485 registers' next
       states equal with scan off; scan outputs are not compared
     - scan is covered by the shift run of ``make own-checks``
   * - mutants of the lane bench that survive
     - 2 of 30 and 1 of 20 in the control draw
     - at least 85% caught (met); none can change what the lane returns
       (specification, Verification)
   * - SRAM timing and power
     - typical-only views, derated by 10% at every corner
     - every figure through an SRAM is an estimate
   * - DRC
     - 242 of the top's 1,209 windows and 42 of the lane's 210 in sign-off,
       323 of the top's with a seeded draw on route 15 and 103 of the
       lane's on route 14, all clean; line-end gaps of M4 to M7 measured
       over the whole of each layout (``make end-gaps``), none
     - a sample; the other windows are unchecked (``runs/drc_draws.rst``)
   * - hand-off Liberty
     - checked in OpenSTA against the netlist with sign-off's SPEF, not in a
       full-chip context; hold at the data inputs pessimistic at SS
     - see Hand-off views
   * - hand-off LEF
     - read back against the routed layout; supply pins open to the chip on
       M8 and M9 only, and no chip-level router was run on the abstract
     - see Hand-off views
