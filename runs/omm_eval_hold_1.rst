Top 48: the tree stage's hold buffers traced
============================================

Top 48's tree stage inserted 3,487 hold buffers (RSZ-0032), 3,610 in top 46 and 18,069 in top 38 before the repair took clock reconvergence pessimism removal. This record reads where the 3,487 come from. It was made on top 48's ``4_1_cts.odb`` in openroad sessions that removed the hold buffers in memory and timed hold as the repair saw it: worst -47.6 ps, total -2,403.9 ps and 2,570 endpoints under the 15 ps margin, against the repair log's -47.65 ps, -2,407.3 ps and 2,575. Nothing was written back, and no fix was run.

The stage runs in the constraints' flow mode, with ``test_mode`` and ``scan_en`` free, so every scan input is timed for hold at the functional period with pessimism removal on, 8 ps of hold uncertainty, the 0.95/1.05 derates and the 15 ps margin. 2,553 of the 2,570 endpoints are bound at FF.

.. list-table:: Hold buffers by what they drive
   :header-rows: 1

   * - Sink
     - Pins
     - Buffers
   * - scan inputs in the grouper
     - 811
     - 969
   * - scan inputs in the reorder buffer
     - 781
     - 1,003
   * - the intake's ``beat_data`` D pins, and ahead of the ``hit_data`` input buffers
     - 367
     - 813
   * - scan inputs in the request crossbar
     - 144
     - 192

Scan links between clock gates
------------------------------

Of the 15,544 scan links (Q to the next SI), 2,976 run from the registers of one clock gate to those of another. 59% of them (1,746) fall under the margin, against 1.8% (224 of 12,568) of the links within one gate, and they carry 2,225 of the buffers. The mean skew on them is small (median +0.7 ps in the grouper, +1.0 ps in the reorder buffer). What fails them is the derate on the two clock paths below the point where they part, which pessimism removal cannot credit. On ``u_grouper/earlier_local[101]`` to ``earlier_local[268]`` the late capture is 47.5 ps after the early launch, 34.9 ps of it is credited back, and the link ends at +8.9 ps. A link within one leaf ends at +18.5 ps.

The chains are already ordered by leaf and gate within each chain (``flow/omm_eval/scan_order.tcl``), and reordering them again in memory left 1,974 to 1,977 links under the margin against 1,970. The crossings come from chain membership: the chains are formed at global placement, before the tree stage splits the gates by place, and 919 of the 1,790 split gate groups end up spread over two to four chains, 2,966 group segments where 1,781 would do. Forming the chains from whole gate groups would remove about 1,185 crossings, roughly 850 to 900 buffers.

The endpoint on which the repair stalled, ``u_rob/head[3]`` (-47.6 ps at SS), has another cause. The step that delays registers behind the inputs' budgets put it behind four buffers (+57.9 ps) after the chains were stitched, so the chain order never saw that latency. The same holds for 22 links in the fill request arbiter.

The hit_data inputs
-------------------

449 of the intake's ``beat_data`` registers fall under the margin (30 below zero, worst -2.7 ps at ``hit_data[256]``). Their clocks are not late (331 to 346 ps at FF, against 337 ps at the input delay's reference pin). The minimum input delay of 0 ps is taken from the reference register's clock path at the early derate (313.9 ps) and checked against the capture path at the late derate (370.4 ps), with no pessimism credited between a reference pin and a capture pin. That is about 34 ps of derate against a port path of 68 ps. A minimum input delay that states the driving register's clock-to-output time would clear them, about 810 buffers.

Estimates and what is open
--------------------------

.. list-table::
   :header-rows: 1

   * - Fix at the cause
     - Buffers removed (estimate)
   * - chains formed from whole gate groups, and stitched after the input-budget delays
     - 850 to 900
   * - the hit_data minimum input delay stated from the sender's clock-to-output
     - about 810
   * - gate latencies balanced in the tree
     - about 250
   * - lockup latches at each gate crossing
     - about 480 cells net, for about 1,750 latches

None of these was made in this session; top 48's route runs on the tree as built. The minimum input delay is a figure of the interface, so it changes only with ``doc/integration.rst``. Only 399 endpoints were below zero before the repair. The rest were met but under the 15 ps margin, which stands on top of the 8 ps uncertainty.
