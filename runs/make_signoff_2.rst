One make signoff from a clean checkout, Release 1.1
===================================================

``make signoff`` ran as one command in a fresh clone of commit ``748be28`` with an
empty build folder, on 15 cores (layout at four threads, the sign-off command at
eight). It rebuilt the lane and the top to GDS, ran the sign-off command with
``--record`` on the lane and then on the top, and ran the project's own checks. It
took 119 minutes and ended with every part passed.

Against the run of ``044d1ce`` (``runs/make_signoff.rst``) the commit changes the
lane's abstract (supply straps in pieces, M6 closed outside the bands;
``runs/top_ir_margin.rst``), the lane bench (three directed phases and a command
wait check), flat timing (the timer settings and the correlation check,
``runs/flat_correlation.rst``) and documents. The RTL, constraints and the lane's
layout are unchanged; the lane's GDS and database are the same files. The top was
placed and routed again on the new abstract as route 12: the placer reads the
lane's pin and obstruction shapes, so placement and repair differ from route 11,
and the router left no violation. The grid over the lanes is the same file as
before.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS pme_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pme_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``pme_lane``
     - ``pme_cluster`` route 11 (``044d1ce``)
     - ``pme_cluster`` route 12 (``748be28``)
   * - setup slack (SS, every mode)
     - +84.5 ps
     - +79.0 ps
     - +95.0 ps
   * - hold slack (FF, every mode)
     - +10.2 ps
     - +16.3 ps
     - +15.6 ps
   * - cells at synthesis
     - 23,648
     - 61,529
     - 61,529
   * - cells after routing
     - 26,658 placed
     - 71,157
     - 72,827
   * - cell area
     - 4,253.3 um2
     - 11,406.6 um2
     - 11,565.1 um2
   * - power at peak
     - 36.8 mW
     - 205.4 mW
     - 205.8 mW
   * - static IR drop at peak (worst rail)
     - 0.537% (``VDD_LANE``)
     - 1.599% (``VSS``)
     - 1.309% (``VSS``)
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The top's worst setup path is now ``m_axis_tready`` to
``u_egress.skid_data_q[12]`` (95.0 ps), and its worst path between registers
``u_flow_table.count_q[23][0]`` to ``u_ingress.header_count_q[3]`` (103.6 ps).
The lane's surviving mutants are 12 and 28 of the whole draw and 90 of the control
draw, each argued in the specification's Verification section. The top's mutant
and DRC notes are those of the earlier run:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 4432 s
           note: all: set aside by rule, without proof, and redrawn: 8, 22. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 1 (all): rtl/lane_context.sv:518: u_lane2.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_lane2.u_context.flow
           note: survivor 19 (all): rtl/pme_sync.sv:15: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_tap.u_request_sync.second_q
   PASS  drc          3 of 3 items passed, 5284 s
           note: the deck ran on 236 of the die's 1178 windows; --seed draws others
           note: 507835 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  ir           3 of 3 items passed, 2886 s

The lane's DRC ran on 42 of its 210 windows. The figures of both runs are in
``runs/signoff.csv``.

Own checks
----------

.. code-block:: text

   11 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``flat-timing``
     - pass in all six runs; setup 84.4 ps (func and lanes_off, SS), hold
       10.2 ps (FF), shift setup 843.2 ps
   * - ``flat-correlation``
     - pass, 0 faults; the ten worst paths between the top's registers agree
       with sign-off within 0.1 ps in every mode and corner, and the port
       paths differ by up to 13.5 ps at SS for the reason given in
       ``runs/flat_correlation.rst``
   * - ``clamp-check``
     - pass, 0 faults
   * - ``upf-check``
     - pass, 0 faults
   * - ``ir-check``
     - pass; at 1.25 times peak ``VDD`` 1.330%, ``VDD_LANE`` 1.348% (lane
       0.672% + top 0.676%), ``VSS`` 2.280% (lane 0.644% + top 1.636%),
       against 3%
   * - ``bump-check``
     - pass; 6 ``VDD``, 18 ``VDD_LANE`` and 24 ``VSS`` bumps, 4 or 5
       ``VDD_LANE`` bumps a lane
   * - ``target-check``
     - pass; SLVT 0.05% of the top's 72,827 cells; channels 5.454 um, spine
       110.700 um
   * - ``xcheck``
     - pass; no unknown control output in 362 lane and 1,064 cluster cycles
   * - ``power-cycle``
     - pass; 5,883 cycles with the lanes' outputs unknown, 776 beats in and
       512 out meanwhile, no unknown top output
   * - ``scan-shift``
     - pass; 20 chains (the top's of 4,090 or 4,091 flops, the lanes' of
       1,473 or 1,474), 4,603 shift cycles at 10 ns
   * - ``loss-table``
     - pass; ``workload`` 15.077, ``midtuple`` 6.446 and ``large`` 10.213
       bytes a cycle, each view's causes summing to the gap; longest row read
       wait 35 cycles against the bound of 41

The flat setup figure of 84.4 ps lies inside the lanes (``u_context.hash_root_a[4][0]``),
where the lane's own sign-off gives 84.5 ps. The IR maps in ``runs/images/`` are those of this run's
``ir-check``.
