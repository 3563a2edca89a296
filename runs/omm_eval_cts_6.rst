Tops 50 and 51: skewed leaves out of the chain order, port registers held to the mean
====================================================================================

Both trees were built on top 49's placed database (commit 3e65d75's placement, which the main build's place stage repeats byte for byte), as the tree stage and global route alone (``do-cts do-5_1_grt``) in worktrees of their own, and compared with top 49's tree (``omm_eval_grouper_4.rst``). Top 50 is the main build's run of commit bc6324b. Top 51 is top 50 with the port band of ``flow/omm_eval/clock.tcl`` described below, run in a worktree while top 50 was routed, and run again there with the chain end of the next section.

Top 50: skewed leaves out of the chain order
--------------------------------------------

Top 49's hold repair stopped at -17.8 ps on ``u_rob/result_data[48]`` SI. Its chain predecessor ``u_intake/mode[0]`` was on an ordinary leaf, and ``result_data[48]`` behind a result gate that the budget step had delayed. ``restitch_chains`` (``flow/omm_eval/scan_order.tcl``) now takes each leaf's latest fast-corner arrival, and a leaf more than 25 ps after its chain's median leaf opens the chain, one more than 25 ps before it closes the chain, each group from the latest to the earliest. The others keep their order by place. No link then runs from an early leaf into a late one. Chains 0 and 6, which hold the reorder buffer's result gates, moved 22 and 26 of their 186 and 221 leaves to the front::

  chain 0: 22 late and 4 early of 186 leaves, median 359.1 ps
  chain 6: 26 late and 9 early of 221 leaves, median 359.8 ps

Top 51: port registers held to the mean
---------------------------------------

Sign-off holds the core clock's registers on port paths within 45.5 ps of the mean arrival of all its registers. The tree stage had put no bound on them, and the step that delays the registers and clock gates behind the inputs' budgets took each up to four buffers. On top 50's tree the four result gates behind ``result_ready`` took their 52 registers up to 106.5 ps past the mean, and ``u_rob/head[3]`` and ``head[4]`` were past the bound too. The step now reads the port registers of the hit, result and request ports and gives a register or gate only the buffers that keep its port registers within 30 ps after the mean, 15 ps inside sign-off's bound for the routed wires. Port registers more than 30 ps before the mean then take a buffer of their own for each 23 ps they are short. Timing repair has to make up for the delay withheld, which the result gate enables needed: setup repair left -49.2 ps on ``u_rob/g_result[3].u_gate/u_icg/ENA``, and the SLVT swap's first round took the 29 failing ends to 0.0 ps::

  [INFO FLW-0925] clock: 34 registers and gates behind the inputs' budgets, 38 buffers, 24 held to the port band
  [INFO FLW-0926] clock: 714 port registers, 48 brought up towards the mean arrival of 550.7 ps
  [INFO FLW-0927] clock: port registers up to 33.3 ps from the mean of 551.0 ps, 0 over 45.5 ps

A chain's end
-------------

Top 50's sign-off failed a crossing check (``omm_eval_route_6.rst``): the early leaves now close a chain, and the fill chain ended on ``u_fill_fifo/u_read_gray_sync/first[3]``, a synchroniser's first stage, which then drove the scan output's buffer as well as its second stage. ``restitch_chains`` now moves such a tail of first stages (the synchroniser wrapper's ``*_sync/first*`` registers) ahead of the last other flop. In top 51's second tree the fill chain ends on ``u_fill_fifo/u_read_gray_sync/q[1]``, and no chain ends on a first stage. Hold repair, port registers and global route came out as in the first (2,889 buffers, +15.0 ps; 0 over; no overflow, 21.15%).

Results
-------

Port registers were read with a script of the sign-off check's definition (the hit, result and request ports' registers against the mean arrival of all registers, at SS, midway between early and late). On top 48's routed database and sign-off parasitics it gives sign-off's own figure, ``u_intake/beat_data[65]`` at 603.4 ps against a mean of 520.0 ps.

.. list-table::
   :header-rows: 1

   * - Tree stage on top 49's placement, SS, placement parasitics
     - top 49
     - top 50
     - top 51
   * - setup after repair and SLVT swap
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - hold after repair (margin 15 ps)
     - -17.8 ps
     - +7.0 ps
     - +15.0 ps
   * - hold buffers in the database
     - 2,913
     - 2,854
     - 2,889
   * - port registers over 45.5 ps from the mean (of 714)
     - not read
     - 54, the latest at +106.5 ps
     - 0, within -29.0 and +33.5 ps
   * - global route overflow, usage
     - 0, 21.01%
     - 0, 21.21%
     - 0, 21.21%

What is open
------------

* Top 48's routed port registers came up to 83.4 ps late behind the intake's port gates, whose leaf nets were routed through the band's foot (``omm_eval_route_5.rst``): the nets of ``clkbuf_3_0_0_clk`` to ``clkbuf_leaf_276_clk`` carried 24 to 58 fF against 11 to 38 fF in the placement estimate. The 30 ps band leaves 15 ps for that, which top 48's wires would not have met. Whether the foot's lower density (commit 3e65d75) keeps these nets short is read on top 50's route.
* Top 50's hold repair ended at +7.0 ps, under its 15 ps margin, on ``u_rob/tag[2620]`` SI.
* Top 51's detailed route (``make route-top THREADS=8`` in the main build folder, after its tree and global route were taken in from the worktree) left 71,848, 21,829, 19,336, 1,873, 595 and 297 violations after its six rounds, in 1 h 34 min beside the top 50 sign-off's DRC (top 50: 159). Its repair round, final stage and sign-off were not run, and its routed port registers were not read.
