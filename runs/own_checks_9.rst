Own checks on route 9
=====================

The project's own checks (``make own-checks``, see ``runs/own_checks.rst`` for what each
one reads and how each was seen to fail on a damaged input) ran on the lane of
``lane_route_3`` and the top of route 9 at commit ``5b67711``. Flat timing and the drop
split read the outputs of the top's second whole sign-off run (``runs/top_signoff.rst``)
and of the lane's second whole run. The clamp, size, reset, power and scan checks ran
on the same databases before that run ended. All seven pass.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``flat-timing``
     - pass in all six runs; setup 77.0 ps (slow), hold 10.2 ps (fast), shift 924.3 ps
   * - ``clamp-check``
     - pass; 564 clamps, at most 6 buffers between the isolation register and a clamp
   * - ``ir-check``
     - pass; at 1.25 times peak VDD 1.215%, VDD_LANE 2.627%, VSS 2.619% against 3%
   * - ``target-check``
     - pass; SLVT 2.13% lane, 0.21% top; lane utilization 53.67%; channels 5.454 um
   * - ``xcheck``
     - pass; no unknown control output after reset in 362 lane and 1,064 cluster cycles
   * - ``power-cycle``
     - pass; 1,804 cycles with the lanes' outputs unknown, 236 beats in, 30 out
   * - ``scan-shift``
     - pass; 20 chains, 3,506 shift cycles at 10 ns

Lines from the drop check:

.. code-block:: text

   lane VDD_LANE: 3.76 mV, 0.537% at peak, 0.672% at 1.25 times peak (share 1.00%), 76650 pins
   top VDD: 6.80 mV, 0.972% at peak, 1.215% at 1.25 times peak (share 2.00%), 132586 pins
   top VDD_LANE: 10.95 mV, 1.564% at peak, 1.955% at 1.25 times peak (share 2.00%), 4 pins
   top VSS: 11.06 mV, 1.581% at peak, 1.976% at 1.25 times peak (share 2.00%), 132590 pins
   VDD_LANE total: 2.627% at 1.25 times peak (limit 3.0%)
   ir check: 0 faults

The maps in ``runs/images/`` (``ir_*.png``) are written by ``make ir-check`` and were
copied from that run. The flat figures rest on the SRAMs' typical-only timing views, so
paths through an SRAM are estimates. The top's four chains hold 2,993 or 2,994 flops
on route 9, where ``runs/own_checks.rst`` gives 2,557 or 2,558 for the first routed top;
the cause of the difference was not looked into.
