Flat timing against sign-off
============================

The figures below come from the clean run of commit ``044d1ce``'s build
(``runs/make_signoff.rst``). Flat timing read that run's sign-off netlists and SPEF of
both levels, and the comparison read the sign-off command's own timing results of
both levels from the same run. Nothing was rebuilt.

Cause
-----

In that run flat timing and the top's sign-off found the same worst setup path (func,
SS), from ``g_buffer[3].u_payload_buffer.head_need_q`` to ``free_chunk_q[4]``, with
the same capture clock (442.2 ps). Flat timing gave 62.6 ps of slack and sign-off
79.0 ps. Input slews and loads along the path were equal, and the data arrived
16.3 ps later, 15.3 ps of it in three cell arcs and the rest in the gates after them,
which see their slower output slews:

.. code-block:: text

   flat      2    1.1   30.8   69.8  982.8 ^ _084287_/Y (AO32x1_ASAP7_75t_R)
   flat      2    1.7   34.7   74.0 1168.5 v _091179_/Y (OA331x1_ASAP7_75t_R)
   flat      1    0.4   20.8   62.9 1283.8 v _091188_/Y (OA331x1_ASAP7_75t_R)
   after     2    1.1   29.6   65.6  978.6 ^ _084287_/Y (AO32x1_ASAP7_75t_R)
   after     2    1.7   33.7   68.5 1158.5 v _091179_/Y (OA331x1_ASAP7_75t_R)
   after     1    0.4   20.7   57.3 1268.0 v _091188_/Y (OA331x1_ASAP7_75t_R)

The path enters each of these gates on a net that drives two of its inputs (``A1``
and ``B1`` of ``_084287_`` on ``_038794_``, of ``_091179_`` on ``_046654_`` and of
``_091188_`` on ``_046660_``). The gates of the path whose shared inputs lie off the
path (``_091189_``, ``_091234_``) agreed to 0.1 ps. The router's timer, which runs
flat timing, takes inputs of a gate that carry one signal as switching together,
which slows such an arc. Sign-off's timer (OpenSTA) takes each input alone. On a
netlist of two ``OA331x1_ASAP7_75t_R`` gates at SS, one with ``A1`` and ``B1`` tied,
the router's timer gave 70.35 ps from ``A1`` falling on the tied gate and 65.07 ps on
the other, and OpenSTA gave 65.07 ps on both.

The rest of what the two runs read was compared and is the same or does not move a
figure. Both read the same Liberty files of the kit (the SS views of 211120 and
220122, and ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz``, which the kit links to
its 250407 file). Sign-off reads the flavours in the order RVT, LVT, SLVT and flat
timing LVT, RVT, SLVT, but every cell name carries its flavour, so no cell is defined
twice. Sign-off reads its own copies of the SEQ libraries, in which the ``when`` of
the clock gates' ``CLK`` to ``GCLK`` arcs is removed. Flat timing in lanes_off with
those copies gave the same slack at every endpoint, at SS and FF. Both take the derates, loads and
drivers from ``constraints/pme_cluster.sdc``, and both read one extraction, since the
SS, TT and FF SPEF files of each level are the same file.

Fix
---

``scripts/flat_timing.tcl`` now sources the timer settings that ``tools/checks.mk``
names (``tools/timer.tcl``), which have the router's timer take tied inputs one by
one. The layout stages still time them together, which is the more pessimistic
reading. ``scripts/flat_timing.tcl`` also writes ``MODE.CORNER.paths``: the ten
worst setup and hold paths inside the top, and the ten worst through the lanes' pins
with the pins that each crosses. ``make flat-correlation`` (``scripts/flat_correlation.py``)
compares them with the slack that sign-off gives at the same endpoint in its
``timing/MODE/CORNER/sta.tsv`` of each level and writes ``build/checks/flat/correlation.txt``.
It fails when a path between registers of the top differs by more than
``FLAT_TOLERANCE`` (1 ps), when sign-off has no slack at an endpoint, and on a
missing or unreadable file. A path that enters a lane is compared with the top's
sign-off at the lane pin that it crosses, where the lane's Liberty view holds the
check, and the lane's own sign-off slack at the same register is listed beside it.
A path that leaves a lane is compared at its endpoint in the top, and the lane's
slack at its output port is listed.

Results
-------

.. list-table::
   :header-rows: 1

   * - mode, corner
     - flat setup before
     - flat setup after
     - sign-off setup (top, lane)
     - flat hold
     - sign-off hold (top, lane)
   * - func, SS
     - 62.6 ps
     - 79.0 ps
     - 79.0, 84.5 ps
     - 27.8 ps
     - 46.8, 27.8 ps
   * - func, FF
     - 293.0 ps
     - 293.0 ps
     - 295.5, 362.1 ps
     - 10.2 ps
     - 16.3, 10.2 ps
   * - lanes_off, SS
     - 62.6 ps
     - 79.0 ps
     - 79.0 ps, not timed
     - 27.8 ps
     - 46.8 ps, not timed
   * - lanes_off, FF
     - 293.0 ps
     - 293.0 ps
     - 295.5 ps, not timed
     - 10.2 ps
     - 16.3 ps, not timed
   * - shift, SS
     - 778.1 ps
     - 778.1 ps
     - 778.1, 4624.2 ps
     - 27.8 ps
     - 46.8, 27.8 ps
   * - shift, FF
     - 942.4 ps
     - 942.4 ps
     - 942.5, 4806.6 ps
     - 10.2 ps
     - 16.3, 10.2 ps

The worst flat hold lies inside a lane in every run and equals the lane's sign-off.
``make flat-correlation`` gave 0 faults. Its first rows:

.. code-block:: text

   mode corner    check kind     flat sign-off    diff  endpoint  <-  startpoint
   func slow      setup top      79.0     79.0    -0.0  g_buffer[3].u_payload_buffer.free_chunk_q[4]$_SDFF_PP0_/D  <-  g_buffer[3].u_payload_buffer.head_need_q$_SDFFE_PP1P_/QN
   func slow      setup top      96.1     96.2    -0.1  g_buffer[3].u_payload_buffer.tail_full_q$_SDFF_PP0_/D  <-  g_buffer[3].u_payload_buffer.tail_count_q[1]$_SDFF_PP0_/QN
   func slow      setup top     101.7     95.7    +6.0  u_egress.out_data_q[123]$_SDFFE_PP0P_/D  <-  m_axis_tready  port, not held to the tolerance
   func slow      setup lane    208.6    208.7    -0.2  u_lane0/u_config.in_op[3]$_DFF_P_/D  <-  u_config.op_q[3]$_SDFFE_PP0P_/QN  sign-off at u_lane0/cfg_op[3]; lane sign-off 354.5 at u_config.in_op[3]$_DFF_P_/D
   func slow      hold  lane    106.0    107.5    -1.4  u_report_merge.lane_entry_q[513]$_DFFE_PP_/D  <-  u_lane2/u_report.rpt_data[1]$_SDFFE_PP0P_/QN  lane sign-off 122.7 at rpt_data[1]

.. list-table::
   :header-rows: 1

   * - rows, flat minus sign-off
     - SS
     - FF
   * - ten worst inside the top, between registers, every mode
     - -0.1 to +0.1 ps
     - -0.1 to +0.1 ps
   * - the same before the fix, func
     - setup -16.4 to -0.1 ps (5 rows over 1 ps), hold -0.2 to +0.1 ps
     - hold -0.1 to +0.1 ps
   * - inside the top from ``m_axis_tready``, setup
     - +6.0 to +6.2 ps
     - -2.5 ps
   * - into a lane, at the lane pin
     - setup -0.6 to +6.9 ps, hold -5.0 to +1.9 ps
     - setup -6.0 to +2.4 ps, hold +0.4 to +3.6 ps
   * - out of a lane to a register of the top, hold
     - -2.5 to -1.4 ps
     - -0.9 to +3.6 ps
   * - out of a lane to an output port (``scan_out``), setup
     - -56.2 to +3.6 ps
     - -25.2 to +23.3 ps

In func and lanes_off at FF the ten worst setup paths inside the top all start at
``m_axis_tready``. The rows from ``rst_n`` in shift, a bound without a reference pin,
agree to 0.1 ps.

A run of ``scripts/flat_correlation.py`` on the func rows of the flat timing before
the fix failed with 5 faults, the first
``func slow setup: g_buffer[3].u_payload_buffer.free_chunk_q[4]$_SDFF_PP0_/D differs by -16.4 ps``.
A paths file with one unreadable line and a build folder without paths files also
failed.

Remaining differences
---------------------

Beyond the ten worst rows, the worst slack at every endpoint of the top was compared
once with sign-off's. In func at SS, 32,967 endpoints between registers of the top
with the same startpoint differ by at most 0.4 ps, but 16 by more than 0.5 ps. The
largest is ``u_tap.tdo_q`` at -2.4 ps, a half-cycle path to a falling-edge register,
whose cause was not looked into. The other differences have these causes:

* Port budgets. The constraints take each port's delay from the register nearest
  the mean clock arrival, and leave out macros. Sign-off sees each lane as a macro and
  flat timing sees its registers, so the reference pin differs
  (``g_buffer[0].u_payload_buffer.next_q[1][0]`` in sign-off, ``g_buffer[2].u_payload_buffer.tail_data_q[3][30]``
  flat, func SS). With sign-off's pin set on ``m_axis_tready`` the flat path to
  ``u_egress.out_data_q[123]`` gave 95.7 ps, as sign-off does.
* Output delays with a reference pin. The router's timer adds the pin's early arrival
  to a setup check and its late arrival to a hold check, with reconvergence credit.
  Sign-off adds the late arrival to setup and the early one to hold. At
  ``m_axis_tdata[64]`` with sign-off's pin (442.0 ps early, 507.1 ps late, 14.0 ps
  credit) flat gave 218.2 ps setup and 149.8 ps hold, against sign-off's 269.4 and
  200.8 ps. With the reference pin, this puts every output port 18 to 56 ps lower
  flat at SS and 10 to 30 ps at FF, setup and hold. The ``scan_out`` rows through the lanes carry this
  and the lane's view together.
* The lane's Liberty view. Paths into and out of a lane differ by up to 7 ps at
  registers. This is taken as the error of the lane's view at its pins, and was not
  split further.
* Constants in lanes_off. The clamps' constant reaches gates whose other inputs
  switch. The router's timer drops the slew of an arc whose input is constant, and
  OpenSTA keeps it. On one ``FAx1_ASAP7_75t_R`` with ``A`` held at 1, the slew at
  ``SN`` went from 58.8 to 38.1 ps in the router's timer and stayed at 58.8 ps in
  OpenSTA. In the design, 337 setup endpoints in ``u_report_merge`` and ``u_config``
  read up to 4.8 ps better flat in lanes_off at SS, none among the ten worst. At
  ``u_report_merge.lane_count_q[6]`` the flat slack is 308.1 ps in func and 312.9 ps
  in lanes_off, and sign-off's is 308.1 ps in both. The same flat script run in
  OpenSTA (``sta``, with no timer settings) gave 308.1 ps in both modes, with 62.2 ps
  of slew at ``_087517_/SN`` while its ``A`` is held at 1.

Hold buffers on the worst setup path
------------------------------------

``hold7003`` and ``hold7004`` (``BUFx2_ASAP7_75t_R``) sit between
``head_need_q``'s ``QN`` (net ``_016099_``) and ``_065371_`` (``INVx3_ASAP7_75t_L``),
their only load. ``_065371_`` drives 13 pins, among them the address logic of
``g_buffer[3]``'s SRAM. The short path runs from ``head_need_q`` through
``_065371_``, ``_065390_`` and ``_078133_`` (``AO32x1``) to
``g_buffer[3].u_payload_buffer.u_sram.u_macro/addr_in[3]`` and ``addr_in[4]``. The
SRAM's clock, on its own leaf buffer, arrives 45.7 ps after the register's at FF,
and its typical view asks for 50 ps of hold. The clock tree stage's repairs (hold
margin 10 ps) put the two buffers in. They first appear in ``cts_setup.rpt`` and are
still in ``eco.v``.

With the two buffers removed in the flat session at func (``_065371_/A`` moved onto
``_016099_``, without parasitics on the moved pin), hold at ``addr_in[3]`` at FF fell
from 41.6 to 19.8 ps, under the 20 ps that the route stage's repair keeps. The setup
path from ``head_need_q`` to ``free_chunk_q[4]`` at SS rose from 79.0 to 128.4 ps.
The buffers add 30.5 and 29.3 ps, but without them ``QN`` and ``_065371_`` drive
heavier loads (86.6 against 81.8 ps, 24.9 against 20.9 ps), so they cost that path
49.4 ps. ``free_chunk_q[4]`` would then be at 92.3 ps, from ``free_chunk_q[1]``.
Sign-off gives ``addr_in[3]`` 37.2 ps of hold at FF from ``head_valid_q``, a path
that does not pass the buffers.

Route 12
--------

In the ``make signoff`` run of ``748be28`` (route 12, ``runs/make_signoff_2.rst``)
``make flat-correlation`` passed with 0 faults. The ten worst paths between the
top's registers agree with sign-off within 0.1 ps in every mode and corner. The
path from ``head_need_q`` to ``free_chunk_q[4]`` is no longer among them. Sign-off's
worst setup path is now a port path, ``m_axis_tready`` to
``u_egress.skid_data_q[12]`` (95.0 ps at SS), which flat timing reads 13.5 ps
higher for the reference register's arrival, and the worst path between registers
is ``u_flow_table.count_q[23][0]`` to ``u_ingress.header_count_q[3]`` (103.6 ps in
both). Flat timing's worst setup (84.4 ps at SS) and hold (10.2 ps at FF) lie
inside the lanes and equal the lane's own sign-off. Paths between registers
through the lanes' pins agree within 3 ps. Paths from the ``scan_in`` ports differ
by up to 17 ps and paths to the ``scan_out`` ports by up to 108 ps, for the port
reasons given above.

Not checked
-----------

OpenSTA ran the flat script at SS in func and lanes_off only, for a few endpoints (8
minutes a session against 20 seconds). It gave 79.0 ps on the worst path. Its
constraints chose a reference pin of their own, so its port slacks match neither run
(``m_axis_tdata[64]`` 255.5 ps setup, 215.2 ps hold). Its parasitics check in
``scripts/flat_timing.tcl`` counted 2,604 loaded nets without parasitics, although
the annotation report gave 838 unannotated drivers as in the router's timer. That
count was not looked into.

The SEQ library copies were tried in lanes_off only. The what-if without the hold
buffers was timed without parasitics on the moved pin, and only in func. Flat timing
still reads one extraction for both corners, as sign-off does. The hold at
``addr_in[3]`` that the clock tree stage saw was not read back from that stage.
