Release 1.1 runs
================

Release 1.1 rests on the ``make signoff`` run of commit ``748be28``
(``runs/make_signoff_2.rst``). In the same clone and on the same build, after
that run, the clone was brought forward to the commits that record it and
change the hand-off script, the view checks and documents, and ran ``make
handoff``, ``make view-checks`` and the sign-off command's ``--release`` runs,
one level at a time, each into its own output folder. The release runs started
at commit ``79a1db7``; the commits pulled while they ran changed only the view
checks' scripts and documents, which no sign-off check reads.

.. code-block:: text

   SIGNOFF PASS pme_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pme_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - level
     - command
     - time
     - record
   * - ``pme_lane``
     - ``signoff run signoff/pme_lane.toml --release -j 8 --out build/signoff_release_lane``
     - 16 minutes
     - 23 of 23 figures within 2% of ``runs/signoff.csv``
   * - ``pme_cluster``
     - ``signoff run signoff/pme_cluster.toml --release -j 8 --out build/signoff_release_top``
     - 85 minutes
     - 30 of 30 figures within 2% of ``runs/signoff.csv``

``make handoff`` built every view of both levels from the same databases in 1.8
minutes, at commit ``79a1db7``; the hand-off script is the same at ``a7d542f``.
``make view-checks`` ran at ``a7d542f`` with two threads a session beside the
top's release run, in 11 minutes:

.. code-block:: text

   LEF PASS pme_cluster
   LEF PASS pme_lane
   lef: 0 faults
   liberty: 0 faults
   sdc: 0 faults
   4 passed, 0 failed

Two earlier runs of the view checks on this build failed and led to fixes in the
checks, not in the views. At ``79a1db7`` ``lef-check`` failed on the lane, 16 of
48 shapes of each supply pin not found in the abstract, because the abstract now
gives each M6 strap in pieces and the check looked for one equal shape; it now
tests that the pieces cover each shape (``9568275``), and a copy of the lane's
abstract with one piece removed fails it. ``liberty-check`` gave 4 optimistic
rows (``m_axis_tready`` hold +23.8 ps at SS and +8.9 ps at FF, ``pwr_*`` hold
+14.5 and +9.3 ps): the check had counted the clock port's driver twice, which
route 12's 11.9 fF wire on that port made 22.9 ps at SS (``a7d542f``). Its
tables are in ``doc/integration.rst``, Hand-off views.

The release runs drew the same DRC windows as the ``make signoff`` runs (42 of the
lane's 210 and 236 of the top's 1,178) and found the same mutant survivors (lane
12, 28 and control 90; top 1 and 19, with 8 and 22 set aside by the command's
rule).
