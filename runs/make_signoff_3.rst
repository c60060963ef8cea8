One make signoff from a clean checkout, release 1.2 candidate
=============================================================

``make signoff`` ran as one command in a fresh clone of commit ``b5a458e`` with an
empty build folder, on 15 cores (layout at four threads, the sign-off command at
eight). It rebuilt the lane and the top to GDS, ran the sign-off command with
``--record`` on the lane and then on the top, and ran the project's own checks. It
took 125 minutes and ended with every part passed.

Against release 1.1 (``runs/make_signoff_2.rst``) the commit adds spare groups at
both levels, the kept cells of the IDCODE's version field, a pinned thread count,
and, in the lane's grid stage, the removal of vias to M4 beside macro pins
(``runs/drc_draws.rst``). The lane grew to 148.93 x 134.19 um for its spares and
the top to 303.59 x 380.16 um. The top is route 13. An earlier run of the same
layout at ``c20db18``, before the grid fix, was stopped during the top's DRC once
a seeded draw had found the M4.S.2 markers; its lane had passed.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS pme_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pme_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``pme_lane`` 1.1
     - ``pme_lane`` 1.2
     - ``pme_cluster`` 1.1 (route 12)
     - ``pme_cluster`` 1.2 (route 13)
   * - setup slack (SS, every mode)
     - +84.5 ps
     - +70.9 ps
     - +95.0 ps
     - +84.5 ps
   * - hold slack (FF, every mode)
     - +10.2 ps
     - +11.1 ps
     - +15.6 ps
     - +9.6 ps
   * - cells at synthesis
     - 23,648
     - 23,648
     - 61,529
     - 61,368
   * - cells after routing (spares included)
     - 26,658
     - 27,169
     - 72,827
     - 72,451
   * - cell area
     - 4,253.3 um2
     - 4,333.8 um2
     - 11,565.1 um2
     - 11,496.8 um2
   * - die area
     - 19,825 um2
     - 19,985 um2
     - 114,205 um2
     - 115,412 um2
   * - power at peak
     - 36.8 mW
     - 37.1 mW
     - 205.8 mW
     - 207.1 mW
   * - static IR drop at peak (worst rail)
     - 0.537% (``VDD_LANE``)
     - 0.604% (``VDD_LANE``)
     - 1.309% (``VSS``)
     - 1.265% (``VSS``)
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 20 of 20
     - 27 of 30, 20 of 20

The lane's worst setup path is ``u_issue.select_onehot[0]`` to
``u_context.window_enough[1]`` (70.9 ps). The top's worst setup path is
``m_axis_tready`` to ``u_egress.out_data_q[54]`` (84.5 ps), and its worst hold
path ``g_buffer[2].u_payload_buffer.age_q[5][0]`` to the scan input of
``u_group_table.root_q[24][0]`` at FF (9.6 ps). The top's synthesis no longer
keeps ``u_ingress.ctx_q[3]``, so its netlist has 161 fewer cells and its chains one
flop fewer; the equivalence and RTL checks pass on it.

The top's mutant check has a new survivor, 22, which holds the select input of
bit 28's version gate at 1. The gate's output enters the data register only in
the IDCODE capture, where the select is 1, so the mutant cannot change what the
TAP returns (argued from the RTL, not proved). Survivors 1 and 19 are those of
release 1.1.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 4325 s
           note: all: set aside by rule, without proof, and redrawn: 8, 23. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 1 (all): rtl/lane_context.sv:518: u_lane2.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_lane2.u_context.flow
           note: survivor 19 (all): rtl/pme_sync.sv:15: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_tap.u_request_sync.second_q
           note: survivor 22 (all): rtl/pme_version_bit.sv:26: u_tap.g_version[0].u_bit.select stuck at 1 at pin A of u_tap.g_version[0].u_bit.u_gate
   PASS  drc          3 of 3 items passed, 5767 s
           note: the deck ran on 242 of the die's 1209 windows; --seed draws others
   PASS  ir           3 of 3 items passed, 2797 s

The figures of both levels are in ``runs/signoff.csv``.

Own checks
----------

.. code-block:: text

   15 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``flat-timing``
     - pass in all six runs; setup 70.9 ps (func and lanes_off, SS), hold
       9.7 ps (FF), shift setup 888.2 ps
   * - ``flat-correlation``
     - pass, 0 faults
   * - ``clamp-check``, ``upf-check``
     - pass, 0 faults
   * - ``ir-check``
     - pass; at 1.25 times peak ``VDD`` 1.230%, ``VDD_LANE`` 1.482% (lane
       0.755% + top 0.727%), ``VSS`` 2.292% (lane 0.710% + top 1.582%),
       against 3%
   * - ``bump-check``
     - pass; 6 ``VDD``, 18 ``VDD_LANE`` and 24 ``VSS`` bumps, 4 or 5
       ``VDD_LANE`` bumps a lane, 16 of 16 supply pins of each lane tied
   * - ``target-check``
     - pass; lane utilization 53.65% (target 52% +- 2), SLVT 0.14% of the
       lane's cells and 2.28% of the top's, channels 5.724 um
   * - ``spare-check``
     - pass; lane 59 of 59 groups, 767 cells, 85.16 um2 (1.97% of the routed
       cell area), largest distance 15.06 um; top 134 of 134 groups, 1,742
       cells and 4 version ties, 193.59 um2 (1.68%), largest distance 15.10 um
   * - ``spare-check-faults``
     - pass; on the lane without ``spare_g007`` the check fails with 58 groups
       where the plan has 59 and names the empty grid point
   * - ``xcheck``, ``power-cycle``
     - pass; the power case has 5,883 cycles with the lanes off and no unknown
       output
   * - ``scan-shift``
     - pass; 20 chains, the top's of 4,090, 4,090, 4,090 and 4,091 flops, the
       lanes' of 1,473 and 1,474
   * - ``version-metal``
     - pass; IDCODE ``1a7c0001`` on the final netlist, ``2a7c0001`` and
       ``ea7c0001`` on copies rewired to versions 2 and 14
   * - ``version-metal-faults``
     - pass; the final netlist read as version 2 fails (``IDCODE read
       1a7c0001, expected 2a7c0001``), and the rewiring refuses a netlist
       without ``spare_version_30``
   * - ``loss-table``
     - pass

Base
----

The instance digests of the run's layouts (``make base-digest``) are those of
``runs/base_1_2.digest``: the lane's DEF differs from that of ``c20db18`` only in
supply vias, which the digest does not cover, and the top's DEF is the same file.
A rebuild of both layouts at ``d200369`` in another fresh clone passed
``make base-check`` against the same record.

.. code-block:: text

   base pme_lane matches the record: 76715 instances, sha256 a83dbf6509a28630d06456e25d6f3a2d0637e733a2977f5c51d7c8b91eb97830
   base pme_cluster matches the record: 175787 instances, sha256 04b27aea368bd7fdc8e116045e76085205530391d38566e960e06ee3df57b7c4

The lane's release run followed at ``33acecd`` (records and documents only since
``b5a458e``), in 17 minutes:

.. code-block:: text

   signoff run signoff/pme_lane.toml --release -j 8 --out build/signoff_release_lane
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pme_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run on this build yet: the top's ``--release`` run.

Hand-off views
--------------

After the run, the clone was brought forward to ``3c9df7d`` (records only) and
``make handoff`` and ``make view-checks`` (two threads a session) ran on the same
build in 13 minutes, with no layout stage run again:

.. code-block:: text

   LEF PASS pme_cluster
   LEF PASS pme_lane
   lef: 0 faults
   liberty: 0 faults
   sdc: 0 faults
   4 passed, 0 failed

The Liberty models of ``pme_cluster`` are at most 0.5 ps optimistic in any port
group at SS, TT and FF (``m_axis_tready`` hold), against the limit of 5 ps; every
other group is pessimistic or exact. The tables are in ``doc/integration.rst``,
Hand-off views.
