Release 1.2 runs
================

Release 1.2 rests on one ``make signoff`` run of commit ``36bb4d9`` in a fresh
clone with an empty build folder, on 15 cores (layout at four threads, the
sign-off command at eight). Its layout flow, RTL, constraints and benches are
those of ``b5a458e``, whose ``make signoff`` run built the same layouts on an
earlier machine (``runs/make_signoff_3.rst``); the commits between them change
records, documents, the hand-off script's comments and the proofs of the
version gate's mutant, which no stage of the layout reads. In the same clone and
on the same build, after that run, the clone was brought forward to ``0ecf6ae``,
which adds the project's proof of the top netlist, and ran ``make base-check``, ``make handoff``,
``make view-checks``, ``make top-equivalence`` and the sign-off command's
``--release`` runs, one level at a time, each into its own output folder.

A top ``--release`` run on the build of ``b5a458e`` had also passed (30
passed, record 30 of 30, 95 minutes, at ``a62198e``), but that build and its
reports were on a machine that has since been replaced, so no excerpt of it is
kept; the runs below stand in its place.

make signoff
------------

It took 105 minutes and ended with every part passed. The layouts of both levels
were done within the first 20 minutes, far faster than on the first run; ``make
base-check`` below compares them with the first run's, instance by instance.

.. code-block:: text

   SIGNOFF PASS pme_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pme_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   15 passed, 0 failed

Every figure that the sign-off command recorded is the same as in
``runs/make_signoff_3.rst``: the run rewrote ``runs/signoff.csv`` with ``--record``
at both levels and left it unchanged. The figures of both levels:

.. list-table::
   :header-rows: 1

   * - figure
     - ``pme_lane``
     - ``pme_cluster``
   * - setup slack (SS, every mode)
     - +70.9 ps
     - +84.5 ps
   * - hold slack (FF, every mode)
     - +11.1 ps
     - +9.6 ps
   * - cells at synthesis
     - 23,648
     - 61,368
   * - cells after routing (spares included)
     - 27,169
     - 72,451
   * - cell area
     - 4,333.8 um2
     - 11,496.8 um2
   * - die area
     - 19,985 um2
     - 115,412 um2
   * - power at peak
     - 37.1 mW
     - 207.1 mW
   * - static IR drop at peak (worst rail)
     - 0.604% (``VDD_LANE``)
     - 1.265% (``VSS``)
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 27 of 30, 20 of 20

The DRC deck ran on the same windows as before (42 of the lane's 210, 242 of the
top's 1,209), and the mutant survivors are the same (lane 12, 28 and control 90;
top 1, 19 and 22, with 8 and 23 set aside by the command's rule). The top's RTL
check passed with the note that the merge's top buffer registers are not a full
proof there:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1760 s
           note: not a full proof: 44 of 51485 compare points rest on 20000 random cycles (u_report_merge.top_entry_q[0], u_report_merge.top_entry_q[10], u_report_merge.top_entry_q[11] and 41 more)
   PASS  drc          3 of 3 items passed, 4882 s
           note: the deck ran on 242 of the die's 1209 windows; --seed draws others

Those 44 points are covered by ``make top-equivalence`` below. The own checks gave
the figures of ``runs/make_signoff_3.rst``, Own checks, line for line: flat timing
70.9 ps setup and 9.7 ps hold, IR at 1.25 times peak ``VDD`` 1.230%,
``VDD_LANE`` 1.482% and ``VSS`` 2.292% against 3%, 59 and 134 spare groups with
the farthest cell 15.06 and 15.10 um from a group, and IDCODE ``1a7c0001``,
``2a7c0001`` and ``ea7c0001`` on the released and rewired netlists.

Base
----

After the run the clone was brought forward to ``0ecf6ae`` (the project's proof of
the top netlist, no layout input changed). ``make base-check`` compared both
layouts with ``runs/base_1_2.digest``, the record of the first run of these
layouts, on another machine:

.. code-block:: text

   base pme_lane matches the record: 76715 instances, sha256 a83dbf6509a28630d06456e25d6f3a2d0637e733a2977f5c51d7c8b91eb97830
   base pme_cluster matches the record: 175787 instances, sha256 04b27aea368bd7fdc8e116045e76085205530391d38566e960e06ee3df57b7c4

The base of the next metal-only change is ``build/pme_lane/final.def`` and
``build/pme_cluster/eco.def`` of this build, with these digests.

Release runs
------------

The release runs ran at ``0ecf6ae``, one level at a time, eight jobs each:

.. list-table::
   :header-rows: 1

   * - level
     - command
     - time
     - record
   * - ``pme_lane``
     - ``signoff run signoff/pme_lane.toml --release -j 8 --out build/signoff_release_lane``
     - 18 minutes
     - 23 of 23 figures within 2% of ``runs/signoff.csv``
   * - ``pme_cluster``
     - ``signoff run signoff/pme_cluster.toml --release -j 8 --out build/signoff_release_top``
     - 83 minutes
     - 30 of 30 figures within 2% of ``runs/signoff.csv``

.. code-block:: text

   SIGNOFF PASS pme_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pme_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs drew the same DRC windows as the ``make signoff`` run and found
the same mutant survivors.

Hand-off views
--------------

``make handoff`` and ``make view-checks`` (two threads a session) ran at ``0ecf6ae``
on the same build, beside the lane's release run, in 15.6 minutes together, with
no layout stage run again:

.. code-block:: text

   LEF PASS pme_cluster
   LEF PASS pme_lane
   lef: 0 faults
   liberty: 0 faults
   sdc: 0 faults
   4 passed, 0 failed

The Liberty models of ``pme_cluster`` are at most 0.5 ps optimistic in any port
group at SS, TT and FF (``m_axis_tready`` hold), against the limit of 5 ps, and
each written SDC is within 1.3 ps of sign-off (``pme_cluster`` func FF setup) and
0.5 ps at the lane. The tables are those of ``doc/integration.rst``, Hand-off
views, figure for figure.

Top netlist against its RTL
---------------------------

``make top-equivalence`` and ``make top-equivalence-faults`` ran at ``0ecf6ae`` on
the same build, at four threads. The proof holds the top's final netlist
(``build/pme_cluster/eco.v``) to the ``pme_cluster`` RTL from the resets, with the
four lanes as black boxes compared at their pins, the SRAMs at theirs, scan held
off and both clocks named. Registers need not pair one to one, so the merge's
top buffer registers that sign-off's RTL check leaves to random cycles are
covered through every output and box pin that they reach.

.. code-block:: text

   149 outputs and 1734 box pins compared in 31 s, peak 1779 MB
   A2 (_018143_) and B (_018337_) swapped on _063175_ (OAI21x1_ASAP7_75t_R), which drives D of \u_tap.dr_shift_q[0]$_DFFE_PN0P_, in build/checks/top_equivalence/swapped_pins.v
   149 outputs and 1734 box pins compared in 504 s, peak 2137 MB
   top-equivalence-faults: the swapped pins are found unequal, as they must be

The first run proved the netlist equal (35 s in all); the fault case was found
unequal at ``jtag_tdo``, 23 frames after the reset, in 511 s. The checker's own
verdict lines are in ``tools/README.rst``, Log excerpts.

What the proof assumes is stated by it and by the README's Known limits: scan
held off, both resets applied together, an unknown value of the RTL free to be
any value, and no search for glitches on clocks and resets (two clocks).

A listed miss: ``make top-equivalence-faults-deep``, the same kind of swap in front
of ``u_report_merge.top_entry_q[0]`` (A2 and B1 of the OAI22 that drives its D),
expects the proof to find the copy unequal, and it does not. It ran on the working
copy's build of the same layouts (``make base-check`` matched both digests above),
at ``0ecf6ae`` with this case added, where the TAP's case, now written with the
same recipe, passed again (479 s):

.. code-block:: text

   A2 (_000771_) and B1 (net2330) swapped on _078975_ (OAI22x1_ASAP7_75t_R), which drives D of \u_report_merge.top_entry_q[0]$_DFFE_PP_, in build/checks/top_equivalence/faults_deep/swapped_pins.v
   149 outputs and 1734 box pins compared in 1313 s, peak 2688 MB
   FAIL top-equivalence-faults-deep: exit 2, the swapped pins were not found unequal

The checker gave no answer: its search for a relation between the registers
used up its share of the budget at 1,310 s without finding one, and it found no
difference either. ``make top-equivalence`` does not pass on that copy either, since only a proof
passes it; but a fault deep in the record path is not refuted within the proof's
budget. The same case had ended the same way at the first try, on the build of
the same layout, before the TAP's case was added beside it.

The version gate's mutant
-------------------------

``make version-select-proof`` and ``make version-select-proof-faults`` ran at
``0ecf6ae`` in the same clone (two threads, a few seconds each). The TAP's RTL
with survivor 22's change (bit 28's select held at 1) was proved equal to the
TAP's RTL from the reset, through a netlist of each, and the same gate with its
select held at 0 was found unequal:

.. code-block:: text

   version-select-proof: the select held at 1 is equal to the RTL from the reset
   version-select-proof-faults: the select held at 0 is found unequal, as it must be
