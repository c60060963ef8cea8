Version 2 in metal alone
========================

Version 2 adds bit 8 of the status word, egress held, and sets the IDCODE's version
field to 2, on the top's layout of release 1.2 (specification, Version 2). These runs
were made on this machine's build of the release 1.2 base, which ``make base-check``
found equal to ``runs/base_1_2.digest`` at both levels (lane ``a83dbf65...eb97830``,
76,715 instances; top ``04b27aea...57b7c4``, 175,787 instances). The layout stage is
that of commit ``29a41de``, its sign-off configuration that of ``9e009ec``.

Patch and routing
-----------------

The patch connects ten spare cells of ``spare_g096`` (10.3 um from the driver of the
egress register's hold net) and ``spare_g035`` (10.6 um from the driver of the record's
data bit 72), and moves the D input of ``u_config.top_data_q[72]``. The ties of version
bits 28 and 29 are traded. The 18 nets whose pins changed lose their wiring, and are
routed in a scratch session in which the other 72,313 nets (1,904,292 shapes) are held
as special wiring::

  v2: 72313 nets held as special wiring, 1904292 shapes
  Total wire length = 305 um.
  [WARNING DRT-9910] 18 violations are left after 2 rounds; this layout does not close.

The 18 router markers are the base's, M4 spacing between ``VDD`` and four ``scan_out``
port pins on the east edge, the same 18 that the base's ECO stage leaves; sign-off's
routing and DRC checks pass on both layouts. The whole stage, from the base database to
the spliced DEF, its database and netlist, takes about 80 seconds.

Three layouts were judged by the stage's own extraction before sign-off. The first
drove the ``m_axis_tready`` path straight into the flop, and its hold slack at FF was
5.3 ps. A spare ``BUFx2`` of the same group went in front of the flop's D input. The
second then had a worst setup path of +52.3 ps from ``u_config.op_q[3]`` to the new
flop: an ``INVx1`` spare drove the 74.7 um wire between the groups with a slew of 276
ps. The config group's ``BUFx2`` became the repeater on that wire.

.. list-table::
   :header-rows: 1

   * - layout
     - worst setup (ps)
     - worst hold (ps)
     - new flop, setup (ps)
     - new flop, hold (ps)
   * - base, ECO stage
     - +78.5
     - +8.5
     -
     -
   * - no hold fix, no repeater
     - +77.6
     - +5.3
     - +80.3
     - +5.3
   * - hold fix
     - +52.3
     - +8.5
     - +52.3
     - +16.7
   * - hold fix and repeater
     - +77.7
     - +8.5
     - +112.5
     - +16.7

Version ties
------------

The first layout moved bits 28 and 29 to the spare ties beside their gates
(``spare_version_28`` and ``spare_version_29``). Sign-off's frozen check passed every
item but gave ``cells_added`` 2: the two ties have no connection in the base and count
as added once connected. A layout made the same way without the version change gave 0.
Bits 28 and 29 change in opposite directions, so each now takes the other's tie, and
every tie keeps a load. The frozen check then gave 0.

.. list-table::
   :header-rows: 1

   * - version field
     - ``cells_added``
     - ``nets_rerouted``
   * - bits 28 and 29 on their spare ties
     - 2
     - 20
   * - not changed
     - 0
     - 16
   * - bits 28 and 29 trading ties
     - 0
     - 18

Sign-off on this build
----------------------

``signoff run signoff/pme_cluster_v2.toml -j 8`` on this build, 80 minutes. Every
check of the design passed; the two that failed judge the build folder and the
record, not the layout::

  PASS  frozen       16 of 16 items passed, 493 s
  PASS  equiv        6 of 6 items passed, 1350 s
  PASS  mutants      2 of 2 items passed, 3458 s
  PASS  drc          3 of 3 items passed, 4534 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail pme_lane: no run of its own has judged this GDS; see 'signoff help levels'
  PASS  goals        7 of 7 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for pme_cluster_v2: run once with --record, and commit it
  SIGNOFF FAIL pme_cluster_v2 (not signed off): 29 passed; failed: levels, record; not applicable: antenna, rebuilt, faults

This build had no sign-off run of the lane of its own: the lane's sign-off folder was
copied in from the release 1.2 build after this run had started. For the same reason
the power check counted the lanes without their own run's 37.09 mW each (58.8 mW in
all against 207.1 mW at release 1.2), so this run's IR drop on ``VSS`` is low and
``VDD_LANE`` reads 0. ``make signoff`` runs the lane first and records every
configuration, and its run is the one that signs version 2 off.

The project's IR check passed on this run, with a drop of 0 on the top's ``VDD_LANE``.
It now fails a rail that shows no drop at all, since no drop means no current drawn:
on this run it gives ``FAULT top VDD_LANE shows no drop, so its run drew no current on
it``, and on release 1.2's sign-off run it still passes (totals 1.230%, 1.482% and
2.292% at 1.25 times peak).

Directed case
-------------

``egress_held`` on the base RTL (``make v2-directed-base``, 1 s in the simulator) and on
the base's routed netlist fails at the long hold, as it must; on version 2's routed
netlist it passes (``make v2-directed-netlists``, 12 s for both runs)::

  STATUS_READ 8803 taken at cycle 3416 returned bit 8 0 at cycle 3428, expected 1: last hold at cycle 2726, set by holds from cycle 2482, clear with none after cycle 2470
  BENCH FAIL egress_held long hold cycle 3428

Version 2's sign-off bench passes it in the ``collide`` run, on version 2's RTL and, as
the gate-level runs, on its netlists.

Own checks on this build
------------------------

``make own-checks-v2`` (before that change to the IR check) passed 20 of 20: flat
timing in every mode at SS and FF (worst setup inside the top +70.9 ps in func at SS)
with its correlation within 0.2 ps, clamps (564, 0 faults), UPF, IR split, bumps,
targets, the spare check with the 10 used cells listed (largest distance to an unused
group 15.71 um) and its three fault runs, four-state reset, power cycle, scan shift of
the 20 chains, the scan loss and its fault run, the version field (2 on version 2's
netlist, 1 and 3 on rewired copies) with its fault run, the directed case on both
netlists, the splice's fault run and the DRC windows with their fault run.

.. list-table::
   :header-rows: 1

   * - figure
     - base, release 1.2
     - version 2, this run
   * - setup slack, SS (ps)
     - +84.5
     - +78.0
   * - hold slack, FF (ps)
     - +9.6
     - +9.6
   * - worst setup path
     - ``u_report_merge.last_q[0]``
     - ``m_axis_tready`` to ``u_egress.out_data_q[54]``
   * - mutants caught, control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - lines and branches covered
     - 99.67 %, 97.50 %
     - 99.67 %, 97.51 %
   * - DRC markers judged, windows
     - 0, 242 of 1,209
     - 0, 242 of 1,209
   * - IR drop on ``VDD``
     - 0.984 %
     - 0.984 %
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 18
   * - wire length (um), vias
     - 790,818, 931,738
     - 791,024, 931,860

The mutant draw is the base's: the same survivors (1, 19 and 22) and the same two set
aside; no mutant of the draw falls in version 2's new logic. The directed case was seen
to catch five faulty copies of version 2's RTL when it was written: the clear winning
over the set in the cycle of a clear, bit 8 copied to the JTAG register, the bit never
cleared, and the set taken from the skid entry or from the ready register (VR-1).

The new tap on the egress register's enable tree loads the inverter that drives it,
and the paths from ``m_axis_tready`` into the port register lose 6.5 ps at SS; one of
them is now the top's worst setup path.

Hand-off views on this build
----------------------------

``make handoff-v2`` wrote version 2's views to ``build/handoff/pme_cluster_v2`` from its
database and this sign-off run's parasitics, and ``scripts/lef_compare.py`` found its
abstract equal in content to release 1.2's (373 pins with 1,892 shapes, 18,998
obstruction shapes); only the order of the supply pins in the file differs::

  lef_compare: equal in content, 373 pins with 1892 shapes and 18998 obstruction shapes

``make view-checks-v2`` passed 6 of 6: the abstract read back against version 2's
layout (0 faults at both levels) and its fault run, the three Liberty models timed as a
black box against sign-off (at most 0.2 ps optimistic in any port group), each written
SDC timed (within 0.9 ps of sign-off), and the abstract comparison with its fault run
(one shape moved by 1 nm is named).

DRC windows of the change
-------------------------

Sign-off's DRC deck runs on a sample of 242 of the top's 1,209 windows, and ``--seed``
draws others. ``make v2-drc-windows`` finds the windows that hold the changed nets'
wires and the draws that checked each. On this build the sign-off run and the draw
``signoff run signoff/pme_cluster_v2.toml --only drc --seed 2 -j 3`` (0 markers, 242
windows, 139 minutes beside other runs) checked 12 of the 15::

  15 windows hold wires of 18 changed nets
  window x 117.5 to 127.3, y 136.5 to 146.2: 2 nets, checked by no draw
  window x 244.8 to 254.6, y 146.2 to 156.0: 9 nets, checked by no draw
  window x 264.4 to 274.2, y 214.4 to 224.2: 1 nets, checked by no draw
  12 of 15 windows with changed wires checked, 3 unchecked

The three unchecked windows are listed: the version ties beside the TAP, the
configuration group ``spare_g035`` with nine changed nets, and one window north-east of
the egress group. A second draw, with seed 3, passed with 0 markers on 242 windows (144
minutes), but the window count could not place its windows: two of its clips fall on
one place of the grid by the count's rule of the centre of the clipped shapes, and the
script fails rather than guess::

  FAIL drc_change_windows: /work/main/build/signoff_v2_drc3: 242 clips of 242 windows fall on 241 places of the grid

Whether that draw reached the three windows is therefore not known, and they stay listed
as unchecked.

Not checked here
----------------

The top's proof (``make top-equivalence``) was tried on the patched netlist against
version 2's RTL, with version 2's synthesis stages and then with the base's as hints,
and both ended with no answer at the 25-minute budget; sign-off's equivalence check of
version 2's netlist against its synthesized RTL passed and stands alone.
