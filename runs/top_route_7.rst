Top route 7
===========

Route 7 rebuilt both levels from a clean build folder at commit ``5a942f4``, with the
top's flow changed to keep the clamps that the UPF names and a buffer on every input.
The lane came out as before (lane route 3: setup +65.8 ps, hold +10.3 ps, 26,658 cells,
53.67% utilization). The top's RTL is that of the freeze, so synthesis gave 45,770
cells as on route 6.

Clamps
------

On top_eco_5 the clamp check had failed on 38 lane outputs that reached gates rebuilt by
timing repair. The flow now marks each clamp cell (``*.u_and.u_cell``) and the lane
output net on its A pin as untouchable in every top stage. The first build with this
mark, set after port buffering, still failed the check:

.. code-block:: text

   FAULT clamp g_clamp[0].u_clamp.g_bit[45].u_and.u_cell is AND2x4_ASAP7_75t_R, not AND2x2_ASAP7_75t_R
   FAULT clamp g_clamp[0].u_clamp.g_bit[65].u_and.u_cell is AND2x2_ASAP7_75t_L, not AND2x2_ASAP7_75t_R
   clamp check: 33 faults

The clamps were AND2x2 after floorplanning and AND2x4 in the placed database, so the
sizes came from timing-driven global placement, which keeps the sizes of its own
virtual repair. The clamps are now marked before global placement and freed only for
scan stitching and port buffering, which connect to their outputs (the lane scan
outputs leave through clamps). On route 7 the check passes:

.. code-block:: text

   clamp cells: 564
   buffers between register and clamp, at most: 5
   clamp check: 0 faults

Port buffers
------------

On top_eco_6b jtag_trst_n met the TAP's asynchronous resets with no buffer, which the
electrical check flags. Port buffering had given it one, but repair took it out again.
After port buffering and after each repair, an input other than a clock whose net does
not end in exactly one buffer now gets one. In route 7 placement added buffers on
``scan_en`` and ``test_mode``, and the clock tree stage again on ``test_mode``. Sign-off's
electrical check then passed on every item but the pending row it asked to remove.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - cells
     - utilization
   * - placement
     - +100.3
     - +18.0
     - 53,548
     - 86.34%
   * - clock tree
     - +96.2
     - +10.1
     - 53,279
     - 86.67%
   * - global route, after repair
     - +98.2
     - +18.2
     - 54,371
     - 86.75%
   * - detailed route and ECO
     - +111.9
     - +16.3
     - 54,371
     - 86.75%

Figures are the flow's own timing at the slow corner. The router ended with no
violation, the global router found no antenna violation, and the ECO stage found no
driver over the slew limit. The target check passes (lane utilization 53.67%, channels
5.454 um, SLVT share 2.13% in the lane and 0.02% in the top), and so do the four-state
reset runs of both synthesized netlists, the power cycle of the final netlists and the
scan shift through all 20 chains of the final netlists.
