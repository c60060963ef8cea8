Line rate with flows in random order
====================================

The requirements state that a retry on every step halves the peak and still
covers the chip's line rate of 6.94 bytes a cycle. The ``workload`` and
``retry`` cases measure 15.08 and 7.82 on rounds that give every lane the same
load. ``make rate-random`` measures the same RTL with each packet's flow drawn
at random. The model writes 24 cases into ``build/checks/rate_cases``
(``model/README.rst``, Line-rate cases), each with 24 flows bound one to a
context and 2,000 packets, and the testbench runs them on the RTL with
sign-off's file list, four at a time on one thread each. ``scripts/rate_table.py``
then writes ``build/checks/rate_table.csv`` and fails while a paced case with a
retry on every step takes less than 6.94 bytes a cycle.

The target fails, and the failure is a listed miss of the line-rate
requirement. Five of the eight paced seeds with a retry on every step fall
below the offer, down to 6.730 bytes a cycle, with the last packet taken up to
2,577 cycles behind its offer. The figures below come from ``make rate-random``
on the RTL of commit ``362a108``. Three later runs, each from an empty
``build/checks``, wrote the same table.

.. code-block:: text

   FAIL rate_paced_retry_3: ingress took 6.776 bytes a cycle, below the line rate 6.94
   FAIL rate_paced_retry_4: ingress took 6.815 bytes a cycle, below the line rate 6.94
   FAIL rate_paced_retry_5: ingress took 6.842 bytes a cycle, below the line rate 6.94
   FAIL rate_paced_retry_6: ingress took 6.936 bytes a cycle, below the line rate 6.94
   FAIL rate_paced_retry_8: ingress took 6.730 bytes a cycle, below the line rate 6.94
   rate_table: 24 of 24 cases tabled, 5 of 8 paced cases with a retry on every step below 6.94, build/checks/rate_table.csv

Paced at 6.94
-------------

A packet is offered once the bytes offered before it are at most 6.94 times
the cycles since the phase began. Ingress is the payload taken divided by the
cycles from the first beat taken to the last. A lag is the cycle at which a
packet's first beat is taken less the cycle at which the schedule offers it.
The scan is taken over the window of the measured figures, from 1/8 to 3/4 of
the phase's inspected bytes.

.. list-table::
   :header-rows: 1

   * - case
     - ingress, bytes a cycle
     - largest lag, cycles
     - last lag, cycles
     - scanned, bytes a cycle
   * - ``rate_paced_retry_1``
     - 6.942
     - 879
     - 0
     - 6.89
   * - ``rate_paced_retry_2``
     - 6.942
     - 597
     - 0
     - 6.86
   * - ``rate_paced_retry_3``
     - 6.776
     - 2,988
     - 2,031
     - 6.65
   * - ``rate_paced_retry_4``
     - 6.815
     - 2,486
     - 1,560
     - 6.78
   * - ``rate_paced_retry_5``
     - 6.842
     - 2,370
     - 1,205
     - 6.95
   * - ``rate_paced_retry_6``
     - 6.936
     - 1,150
     - 70
     - 6.90
   * - ``rate_paced_retry_7``
     - 6.941
     - 1,184
     - 0
     - 6.88
   * - ``rate_paced_retry_8``
     - 6.730
     - 3,839
     - 2,577
     - 6.74
   * - ``rate_paced_large_1``
     - 6.938
     - 3,565
     - 181
     - 6.96
   * - ``rate_paced_large_2``
     - 6.929
     - 2,993
     - 703
     - 6.94
   * - ``rate_paced_large_3``
     - 6.942
     - 6,589
     - 0
     - 6.94
   * - ``rate_paced_large_4``
     - 6.942
     - 3,058
     - 0
     - 6.93

A run that keeps up with the offer takes 6.942 bytes a cycle, slightly above
6.94 because the last packet's beats arrive at full speed. Even the seeds that
end on time fell 597 to 1,184 cycles behind at some point. Two of the four
1,500-byte seeds without retries also end below 6.94, which the table prints
as a note and does not fail, since the requirement's line rate is stated for a
retry on every step.

Full rate
---------

The same packets sent back to back, with the figure of the measure action.

.. list-table::
   :header-rows: 1

   * - kind
     - cases
     - scanned, bytes a cycle
   * - 64 to 512 bytes, no retries
     - ``rate_full_1`` to ``_4``
     - 12.79, 12.77, 12.45, 12.89
   * - 64 to 512 bytes, a retry on every step
     - ``rate_full_retry_1`` to ``_4``
     - 6.95, 6.93, 6.69, 6.80
   * - 1,500 bytes, no retries
     - ``rate_full_large_1`` to ``_3``
     - 7.62, 7.64, 7.26
   * - 1,500 bytes, flows in turn
     - ``rate_full_large_round_robin``
     - 14.74

Against the rounds of ``workload`` (15.08) and ``retry`` (7.82), random order
costs 2.2 to 2.6 bytes a cycle without retries and 0.9 to 1.1 with a retry on
every step. With 1,500-byte packets it costs half the throughput, since the
same packets in turn give 14.74.

Cause
-----

The testbench's loss monitor (the one of ``make loss-table``) was compiled
into a run of ``rate_full_retry_3`` by hand, with ``LOSS_MONITOR`` defined and
``+cases=build/checks/rate_cases``, and gave the same 6.69 bytes a cycle. Over
its window of 53,879 cycles ingress waited for a lane's payload buffer with no
free chunk in 31,248 cycles (8,788, 6,955, 9,097 and 6,408 for lanes 0 to 3),
and for a full write FIFO in 45:

.. code-block:: text

   lanes    no tuple, every idle context between packets                139372   2.587
   lanes    retry slot                                                  360504   6.691
   ingress  buffer_full                                                 499968   9.279
   ingress  write_fifo_full                                                720   0.013

Ingress hands beats out in arrival order, so once the lane of the next packet
has no free chunk (or its write FIFO is full) every lane's traffic waits, and
the other lanes finish their packets and run dry. The monitor puts most of
their empty slots on packets that had not yet arrived. A random order sends
runs of packets to one lane, whose 4,096-byte buffer then fills with packets of
a few flows. With a retry on every step a context issues twice in its
eight-cycle loop, so a lane needs four flows with data to fill its slots, and
a buffer that holds packets of only two or three flows scans at 1.0 or 1.5
bytes a cycle while it blocks the others. In the rounds of ``workload`` the
monitor puts nothing on a full buffer (``runs/throughput.rst``), while a run of
``rate_full_1`` with the monitor lost 2.695 bytes a cycle to idle contexts and
2.723 at ingress to full buffers.

Runs and what was not checked
-----------------------------

On an empty ``build/checks``, ``make rate-random`` took 61 to 64 s of wall
time in three runs, generation included, and ``make rate-random-faults`` 1 to
2 s on its logs, or 14 s when it first runs its two cases. The fault
target passes: the table passes an intact log and a paced log set exactly at
the line rate, and fails a log without a FIGURE line, a FIGURE line it cannot
read, a missing log, and a paced log one byte short of the line rate. The twelve
runs of the sign-off bench, run by hand with the testbench before and after the
paced action was added, gave the same logs byte for byte, and the model
rewrites every case of ``tests/cases`` unchanged.

The runs use the macros' behavioural models, so they show the RTL's cycles
alone. Only the flow order, packet lengths and seeds above were run. No
design change was tried, and neither target is part of ``make own-checks``.
