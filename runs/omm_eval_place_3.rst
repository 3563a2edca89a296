Top, registered issue decision
==============================

Top 6 failed on paths from the grouper's table select (``u_grouper/active`` through a chain of eight ``BUFx2``, about 750 ps) and its issue logic into the request crossbar's registers, 1,041 of them at up to -1,087.8 ps. Commit 02f9471 registers the issue decision, so that the crossbar builds the request a cycle later, and replaces the one select gate with a registered one-hot select for each group of four table entries. Latency rose from 18 to 19 edges and the workload still takes 4.00 cycles a warp.

Top 7 was synthesized, floorplanned and placed by ``make THREADS=8 place-top`` from that commit, and timed in func mode at the slow corner with ideal clocks and the 5% derates, from the placed database, without the congestion route::

    setup_wns_ps -961.7972012838688
    setup_tns_ps -261125.47961678225
    hold_wns_ps 39.833921043193314

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 6
     - Top 7
   * - Synthesized cells
     - 67,682
     - 65,490
   * - Worst setup slack (ps)
     - -1,087.8
     - -961.8
   * - Total negative slack (ps)
     - -1,070,416
     - -261,125

The crossbar paths are gone from the head of the list. The worst path is now the grouper's next-block loop: a replicated select flop still drives a tree of six buffers (395 ps), then the compare against the slice's chosen block, the oldest-first priority over 32 entries and the 32:1 select of the next block into ``chosen_block``::

    ^ u_grouper/view_select[2]$_SDFF_PN0_/QN (SDFHx2_ASAP7_75t_R)     136.19
    ^ u_grouper/_26634_/Y (BUFx3_ASAP7_75t_SL)                        395.44
    ^ u_grouper/_26637_/Y (OA222x2_ASAP7_75t_R)                       645.35
    ^ u_grouper/_38707_/Y (AO31x2_ASAP7_75t_SL)                      1385.07
    v u_grouper/chosen_block[117]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)   1785.62
                                                                     -961.80   slack (VIOLATED)

The loop closes in one cycle because a slice must know its next block in the cycle after it issues the last hit of the current one. The next step is to take the next-block choice out of that loop: keep a short list of each slice's next candidate blocks, computed a cycle ahead from the entries that are not in the chosen block, so that the loop holds only a select among registered candidates. The congestion of the band, the result port path and the index lanes' first stage (top 6) were not looked at again in this run. The picture ``omm_eval_place.png`` is still that of top 6.
