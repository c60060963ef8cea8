Top sign-off
============

Two whole sign-off runs of ``pme_cluster`` were made, on routes 7 and 9. The second is
the top's current state: SIGNOFF OPEN, with every check passed but the peak throughput
goal, which stays open under its row of ``signoff/pending``.

First whole run, route 7
------------------------

The first whole sign-off run of ``pme_cluster`` ran on route 7 (``runs/top_route_7.rst``)
at commit ``07464a2`` with ``--record`` and eight cores, and took 73 minutes, of which
the DRC deck took most. It wrote the top's first rows to ``runs/signoff.csv``. Its
verdict is SIGNOFF FAIL, with 25 checks passed, clocks failed, and mutants, drc and goals
open under rows of ``signoff/pending``::

  FAIL  clocks       21 of 24 items passed, 2451 s
          fail slew/func/TT: 80.765 ps (at most 60), g_buffer[2].u_payload_buffer.tup_data_q[100]$_DFF_P_/CLK; 35 of 12093 pins over
  OPEN  mutants      1 of 2 items passed, 3715 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
  OPEN  drc          3 of 4 items passed, 4356 s
          fail rule/V4.S.1-2-3: 30 of 'Min. spacing between V4 : 33nm' at (176.84, 133.57) in pme_cluster, (182.70, 133.52) in pme_cluster, (183.85, 133.57) in pme_cluster and 27 more; stock blocks have none
          note: the deck ran on 230 of the die's 1147 windows; --seed draws others
          note: 462910 markers lie in 16 rules that stock blocks break too, and are not judged
  OPEN  goals        1 of 2 items passed, 0 s
          fail bench_peak_bytes_per_cycle: 14.39 (at least 15)
  SIGNOFF FAIL pme_cluster (not signed off): 25 passed; failed: clocks; open: mutants, drc, goals; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed: slack in all three modes at the three corners (setup +107.7
ps at SS, hold +14.9 ps at FF), electrical with a buffer on every input, crossings,
equivalence of the routed netlist with the RTL, LVS, routing, the grid, IR drop, power
(198.3 mW on the workload) and the gate-level bench.

Clock slew
~~~~~~~~~~

The 35 pins over the limit all hang on the four leaf buffers that also drove an SRAM.
An SRAM's clock pin takes about 23 fF, against 0.3 to 0.5 fF for a register, and the
flow's own extraction at the slow corner gave:

.. code-block:: text

   leaf 309: driver clkbuf_leaf_309_clk_core BUFx12_ASAP7_75t_R, 39 sinks, worst slew 128.5 ps at g_buffer[3].u_payload_buffer.u_sram.u_macro/clk
   Total capacitance: 58.601-63.460
   leaf 3: driver clkbuf_leaf_3_clk_core BUFx12_ASAP7_75t_R, 43 sinks, worst slew 43.8 ps at g_buffer[1].u_payload_buffer.tup_data_q[23]$_DFF_P_/CLK
   Total capacitance: 20.490-25.995

The tree stage now gives each SRAM a copy of its nearest leaf buffer, placed at the
SRAM's clock pin and fed from that leaf's input net, so the SRAM arrives with the
registers of that leaf. On route 8 the worst register clock slew at the slow corner is
47.8 ps, and 55.0 ps at a lane clock gate.

V4 spacing
~~~~~~~~~~

Every V4 marker lies at a lane's pin row or on the M5 wire that a pin port carries into
the lane. There the top dropped its own V4 on the pin, 48 nm from the lane's V4 of the
same net, for example on ``u_lane2`` pin ``tup_data[101]``:

.. code-block:: text

   top  (DEF)  NEW M4 ( 176844 133596 ) VIA45
   lane (DEF)  tup_data[101] NEW M4 ( 23052 133548 ) VIA45     (lane at x 153.792)

The lane's abstract gives its metal near the edge but none of its cuts, so the router
could not see the lane's via. The route stage now blocks the cut layers V2 to V5 inside
each lane, and the pins are reached on M5 across the lane's edge.

Mutants and throughput
~~~~~~~~~~~~~~~~~~~~~~

The run's bench is that of commit ``07464a2``. The latency checks of commit ``e060bff``
came after it, and a run of the mutants check with them catches 27 of 30. The peak
throughput goal stays open at 14.39 bytes a cycle, as listed in ``signoff/pending``.

Second whole run, route 9
-------------------------

Route 9 has both fixes (commits ``63a94d2`` and ``5cc91f3``). Routes 8 and 9 share the
placement and clock tree, and route 9 adds the cut blockage inside the lanes, with
which the router started from 13,570 violations instead of 6,355 and still ended at
none. Route 8 had been through every check but drc in one ``--only`` run, which passed
all but goals, clocks with 24 of 24 items. The whole run on route 9 ran at commit
``5b67711`` with ``--record`` on eight cores and took 86 minutes::

  PASS  clocks       24 of 24 items passed, 2196 s
  PASS  slack        72 of 72 items passed, 1016 s
  PASS  mutants      2 of 2 items passed, 4078 s
  PASS  drc          3 of 3 items passed, 5178 s
          note: the deck ran on 230 of the die's 1147 windows; --seed draws others
          note: 462893 markers lie in 16 rules that stock blocks break too, and are not judged
  OPEN  goals        1 of 2 items passed, 0 s
          fail bench_peak_bytes_per_cycle: 14.39 (at least 15)
  SIGNOFF OPEN pme_cluster (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - route 7
     - route 9
   * - setup slack, worst mode and corner
     - +107.7 ps
     - +94.9 ps
   * - hold slack, worst mode and corner
     - +14.9 ps
     - +12.0 ps
   * - clock slew at the registers, typical corner
     - 80.8 ps, 35 pins over 60
     - passes
   * - judged DRC markers in the sample
     - 30 (V4.S.1-2-3)
     - 0
   * - cluster mutants caught
     - 25 of 30
     - 27 of 30
   * - cell area
     - 8,529 um2
     - 8,454 um2
   * - power on the workload
     - 198.3 mW
     - 198.3 mW

As on route 7 the deck ran on 230 of the 1,147 windows, so the rest of the die was not
checked. The mutants check ran on the bench with the latency checks; its survivors
are a lane context's flow register without reset, the TAP request synchronizer's reset
value and a pattern table's chip enable held high, none of which changes a port.
