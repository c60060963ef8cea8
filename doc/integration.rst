Integration notes
=================

The matcher cluster (``pme_cluster``) is delivered as a hard block with its
four lane partitions merged in. A chip carries eight clusters, each with its
own ingress and egress streams, and each scans one eighth of the chip's 400
Gb/s, 50 Gb/s or 6.94 bytes a cycle at 900 MHz. The clusters share nothing
but their clock, reset, test and power-controller connections, which the chip
provides to each. Port fields and protocols are given in
``doc/interface.rst``, and the design in ``doc/specification.rst``.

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

There is no power switch on chip. The UPF declares both rails, the lane
domain and the clamps. The block needs no level shifters, because both rails
run at the same voltage.

Power-controller sequence
-------------------------

The controller drives ``pwr_off_req`` and ``pwr_iso_en`` and reads
``pwr_off_ack``. All three are synchronous to ``clk_core`` and registered at
the block's ports, so a controller on another clock must synchronize them
first. The order is:

#. To switch the lanes off, raise ``pwr_off_req`` and wait for
   ``pwr_off_ack``.
#. Raise ``pwr_iso_en``, then remove ``VDD_LANE``.
#. To switch the lanes on, restore ``VDD_LANE`` and wait until it is within
   its limits, then drop ``pwr_off_req``.
#. Wait for ``pwr_off_ack`` to fall, then drop ``pwr_iso_en``.
#. Reload the lane tables by configuration packets and set the inspect
   enable.

The rise of ``pwr_off_ack`` clears the inspect enable, so it must be set
again after every power cycle. A lane command sent while ``pwr_off_ack`` is
high returns one READ with status 1 for each lane in its mask and writes
nothing, so the reload must be sent after ``pwr_off_ack`` has fallen. From
then on a lane command waits inside the block until the lanes in its mask are
ready, and needs no delay from the sender.

``pwr_iso_en`` must never fall while ``pwr_off_ack`` is high. The testbench
raises and drops it two cycles after the acknowledge changes, and that is the
timing it verifies.

.. list-table:: Handshake timing
   :header-rows: 1

   * - interval
     - duration
   * - ``pwr_off_req`` rising to ``pwr_off_ack`` rising
     - until the packet in progress and every packet already in the lanes
       have been scanned and their records have left (see below)
   * - ``pwr_off_req`` falling to ``pwr_off_ack`` falling
     - 291 cycles (323 ns): 16 + 272 cycles of lane reset and macro clear, and
       the port register, the off state and the acknowledge register
   * - ``pwr_off_ack`` falling to ``pwr_iso_en`` falling
     - any time, two cycles in the testbench
   * - ``pwr_off_ack`` rising to ``pwr_iso_en`` rising
     - any time, two cycles in the testbench

The drain has no fixed bound, because records must leave and egress can be
held. With egress ready it is set by the payload already admitted. One flow
scans at least one byte every four cycles, and at least four bytes every
seven cycles when no hit ends mid-tuple. A lane's buffer holds at most 4,096
bytes, which drain in 7,168 cycles (8.0 us) at four bytes every seven cycles.
A packet that is being admitted when the request arrives is scanned whole.
The largest, 65,535 bytes, takes 65,535 x 7 / 4 = 114,687 cycles (127 us) at
that rate, and 65,535 x 4 = 262,140 cycles (291 us) in the worst case of one
byte a step. The controller should therefore wait for the acknowledge rather
than time out. Ingress keeps ``s_axis_tready`` low during the drain and then
resumes with every packet answered uninspected.

``pwr_off_ack`` is high in reset. When ``rst_n`` is released with
``pwr_off_req`` low, the block runs the power-up steps by itself, and
``pwr_off_ack`` falls 292 cycles later (the specification, Latency). ``pwr_iso_en`` must be high
until then.

If several clusters share one ``VDD_LANE`` regulator, the controller must see
``pwr_off_ack`` high from every one of them before it removes the rail, and
restores the rail before it drops ``pwr_off_req`` to any of them.

A full reload writes at most 1,024 buckets with a STAGE and a BANK_WRITE
each, 128 pattern rows, 18 hash-matrix rows and the byte mask table, which is
2,195 lane commands sent to all four lanes at once, plus 64 GROUP_WRITE
commands and one INSPECT. At one command a beat the reload takes at least
2,260 cycles, 2.5 us.

Bumps
-----

The IR analysis assumes bump sites on a 50 um pitch over the whole block.
Sites over the four lanes alternate ``VDD_LANE`` and ``VSS``, and sites over
the spine and channels alternate ``VDD`` and ``VSS``. No ``VDD_LANE`` bump
lies outside a lane, and no ``VDD`` bump over one. Each lane (about 150 x 135
um) lies under three columns and two or three rows of sites, depending on
where the chip's grid falls. Each supply is taken at the bump sites on the
block's M9 straps. The sites used are listed with the IR maps in ``runs/``,
and a chip grid that moves them must repeat the analysis.

Static IR drop inside the block is held to 3% of each rail at 1.25 times peak
power, shared as 1.0% in each lane and 2.0% in the top. The drop in the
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
recorded with the IR maps.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
     - driver and load assumed
   * - ``s_axis_*`` inputs, ``s_axis_tready``
     - ``clk_core``
     - 500 ps input and output delay (the parser is adjacent)
     - BUFx4 driver, 4 fF
   * - ``m_axis_*`` outputs, ``m_axis_tready``
     - ``clk_core``
     - 555 ps output and input delay (the verdict engine is farther away)
     - BUFx4 driver, 8 fF
   * - ``pwr_off_req``, ``pwr_iso_en``, ``pwr_off_ack``
     - ``clk_core``
     - 445 ps
     - BUFx4 driver, 4 fF
   * - ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``
     - ``tck``
     - 8 ns
     - BUFx4 driver, 8 fF
   * - ``scan_in``, ``scan_out``
     - ``clk_core`` in ``shift``
     - 2 ns, a fifth of the 10 ns shift period
     - BUFx4 driver, 4 fF

``clk_core`` runs at 900 MHz (1.111 ns) in functional use and at 100 MHz in
scan shift, and ``tck`` at 50 MHz asynchronous to it. The block's constraints
use 33 ps of setup and 8 ps of hold uncertainty. Every port is registered
inside the block, and ``jtag_tdo`` changes on the falling edge of ``tck``.
Ingress pins are on the block's west edge and egress pins on its east edge,
both at the spine between the lane rows. The block routes signals up to M7.

``rst_n`` is asserted asynchronously and released inside through a
synchronizer, so the chip may release it at any time. ``jtag_trst_n`` resets
the TAP without ``tck``.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - use
   * - ``scan_en``
     - 1 selects shift
   * - ``test_mode``
     - held at 1 through scan test
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - chains 0 to 3 are the top's, chain 4 + 4 x lane + k is chain k of that
       lane

The block has twenty chains, four in the top and four in each lane. The
lanes' chains leave through the clamps, so ``pwr_iso_en`` must be held low and
``VDD_LANE`` on through scan test. The isolation register, the TAP and the
reset synchronizer are on no chain. Chain lengths move with the design. The
specification (Scan and test) gives those of route 9, and
the README's table gives the current state.

Hand-off views
--------------

The views are built by make from the routed databases, one set a level
(``pme_cluster`` and ``pme_lane``). The chip needs only the ``pme_cluster``
views. The lane views serve flat timing across the hierarchy. The README
gives the make target and, in its table, the database that the views now
come from.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the block with the lanes and macros merged
   * - LEF
     - abstract with pins, supply straps and obstructions
   * - Liberty
     - timing models at the slow, typical and fast corners, each written in
       a session of its own corner
   * - netlist
     - routed Verilog, with scan stitched
   * - SPEF
     - parasitics at each corner
   * - SDC
     - constraints for ``func``, ``lanes_off`` and ``shift``
   * - UPF
     - both rails, the lane domain and the clamps
   * - IR maps
     - static drop on ``VDD`` and ``VDD_LANE``, with the bump sites assumed

Timing that rests on the macros' typical views is an estimate, and the
pattern table has only its own behavioural model.

Sign-off state
--------------

The README's table of targets against measured results gives the current
state of every level. A target that is not yet met stands in
``signoff/pending`` with its figure. Until every level is signed off, the
views above come from the best routed database, and the README says that the
block is not signed off. The specification describes the two known
departures from the plan at the design level. The top's own logic exceeds
its cell limit (Sizes and margins), and the throughput of payload whose hits
end mid-tuple is an open case with a stated bound (Throughput).
