IR margin at the lanes
======================

The ``make signoff`` run of commit ``044d1ce`` passed the top's static IR drop with
no margin left on ``VSS``:

.. code-block:: text

   drop/VDD       1.0621 % (at most 1.6), 7.43 mV at u_report_merge.g_bank[1].u_sram.u_macro (277.55, 210.624)
   drop/VDD_LANE  1.506 % (at most 1.6), 10.5 mV at u_lane0 (74.169, 79.939)
   drop/VSS       1.599 % (at most 1.6), 11.2 mV at u_lane1 (74.169, 298.444)

Both lane figures lie on a lane's vertical centre line (the lanes are 148.338 um
wide), and the own IR check's map showed four hot spots of ``VSS``, one a lane.

Cause
-----

In the layout a lane's current reaches the top's grid through the V6 vias where
the top's M7 straps, every 10.8 um across the lane, cross the lane's M6 supply
pins: 224 via arrays of ``VDD_LANE`` and 208 of ``VSS`` over each lane. The analysis does not hold the lane's cells. It loads each lane as
one instance with the lane's power and feeds that current into the middle of each
shape of the lane's supply pins as the abstract gives them. The abstract wrote
each M6 strap as one shape across the whole lane, so the current entered at the
strap's midpoint. The current file of that run shows it: every ``VSS`` strap of
lane 0 carries 1.6 to 2.3 mA on M6 from ``x = 74.169`` to the nearest M7 strap at
``x = 72.900``. The concentration was therefore in the analysis only.

Fix
---

In the lane the current reaches each M6 strap through the lane's own M5 straps of
the same net, every 5.4 um. The abstract (``flow/lane/abstract.tcl``) now writes
each M6 strap of ``VDD_LANE`` and ``VSS`` as 27 or 28 pieces centred on those M5
straps, whose union is the strap. The grid that the top builds over the lanes is
unchanged (the top's ``pdn.def`` was compared and is the same file). The abstract
also closes M6 outside the three bands that are left to the top, which the merged
shapes had left open between wires (``make lef-check``).

To see the effect of the abstract alone, the routed database of ``044d1ce`` was
read with the new abstract and the sign-off command's own IR scripts of that run
were repeated on it in a scratch folder:

.. list-table::
   :header-rows: 1

   * - rail (top, at peak)
     - abstract with one shape a strap
     - abstract in pieces, same layout
   * - ``VDD_LANE``
     - 1.51% (10.5 mV, centre of ``u_lane0``)
     - 0.54% (3.8 mV)
   * - ``VSS``
     - 1.60% (11.2 mV, centre of ``u_lane1``)
     - 1.31% (9.2 mV, ``u_report_merge.g_bank[0]`` SRAM)

The worst ``VSS`` drop then lies at a report buffer SRAM, whose supply pins are M4
bars that the analysis feeds at their middles in the same way. Its view is the
kit's and was not changed.

Result
------

The ``make signoff`` run of ``748be28`` (``runs/make_signoff_2.rst``) placed and
routed the top again on the new abstract (route 12) and gave these drops. The lane's
layout did not change, so its figures are those of both runs. Each level's share at
1.25 times peak is 1.0% in the lane and 2.0% in the top, and the aim was a tenth of
it left, 0.9% and 1.8%.

.. code-block:: text

   drop/VDD       1.0643 % (at most 1.6), 7.45 mV at u_report_merge.g_bank[1].u_sram.u_macro (277.55, 210.624)
   drop/VDD_LANE  0.54086 % (at most 1.6), 3.79 mV at u_lane1 (72.019, 298.06)
   drop/VSS       1.3087 % (at most 1.6), 9.16 mV at u_report_merge.g_bank[0].u_sram.u_macro (277.55, 167.136)

.. list-table:: Drop at 1.25 times peak, against each level's share
   :header-rows: 1

   * - level
     - rail
     - ``044d1ce``, route 11
     - ``748be28``, route 12
     - share
     - share left
   * - ``pme_lane``
     - ``VDD_LANE``
     - 0.672%
     - 0.672%
     - 1.0%
     - 33%
   * - ``pme_lane``
     - ``VSS``
     - 0.644%
     - 0.644%
     - 1.0%
     - 36%
   * - ``pme_cluster``
     - ``VDD``
     - 1.328%
     - 1.330%
     - 2.0%
     - 33%
   * - ``pme_cluster``
     - ``VDD_LANE``
     - 1.882%
     - 0.676%
     - 2.0%
     - 66%
   * - ``pme_cluster``
     - ``VSS``
     - 1.999%
     - 1.636%
     - 2.0%
     - 18%
   * - both
     - ``VDD_LANE``
     - 2.554%
     - 1.348%
     - 3.0%
     - 55%
   * - both
     - ``VSS``
     - 2.643%
     - 2.280%
     - 3.0%
     - 24%

The lane has no ``VDD``. The figures at 1.25 times peak are the sign-off command's
drops at peak scaled by ``make ir-check``; the command's own limits (0.8% in the
lane and 1.6% in the top, at peak) were not changed. Every drop rests on the SRAMs'
typical-only power and on the lane's sign-off power as one figure a lane, so these
are estimates.
