Top, timing at placement
========================

Run 5 was the first top to pass detailed placement (67,682 cells from synthesis, 72,191 placed, 10,606 um2). Its timing at the slow corner in func mode, with ideal clocks, the 5% derates and the 27 ps and 38 ps uncertainties, missed by a wide margin::

    setup_wns_ps -1070.8
    setup_tns_ps -1161874.5
    hold_wns_ps 39.6

2,554 endpoints failed. Grouped by where they end:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst slack (ps)
     - Cause
   * - slices' ``fill_word``
     - 399
     - -1070.8
     - one ``INVx6`` drives the 128-bit fill word to eight slices over the whole band, 249 fF, with a 1.69 ns edge at the far pins and no buffer
   * - ``u_req_xbar/req_rays``
     - 1,041
     - -1023.2
     - grouper logic, below
   * - ``u_grouper/issue_block``, ``pending``, ``first_block``
     - 576
     - -955.9
     - grouper logic, below
   * - ``result_data`` ports and ``u_rob``
     - 333
     - -452.5
     - result path across the band
   * - index lanes
     - 36
     - -308.0
     -

The fill word was left unbuffered because the slices' timing views give their pins no transition limit, so repair saw no slew fault at the far end of the wire. The top's constraints now set the kit's 320 ps limit on the whole design. Run 6 differs from run 5 only in that limit:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Run 5 failing
     - Run 5 worst (ps)
     - Run 6 failing
     - Run 6 worst (ps)
   * - slices' ``fill_word``
     - 399
     - -1070.8
     - 1
     - -7.0
   * - ``u_req_xbar/req_rays``
     - 1,041
     - -1023.2
     - 1,041
     - -1087.8
   * - ``u_grouper``
     - 576
     - -955.9
     - 638
     - -968.9
   * - ``result_data`` ports
     - 104
     - -452.5
     - 131
     - -453.2
   * - index lanes
     - 36
     - -308.0
     - 35
     - -305.9
   * - all
     - 2,554
     - -1070.8
     - 2,139
     - -1087.8

Two further causes remain besides the grouper. The result port's output buffer stands in the band next to the reorder buffer and drives the whole way to its pin (101 fF, a 729 ps edge at position 0's pins), so the reorder buffer is not over the result bits as the plan has it. The index lanes' first stage takes the intake's word across the band through two wire buffers and then ten gates of lane logic (1,144 ps against 882 ps)::

    v u_intake/beat_data[84]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)       138.73
    v u_intake/wire3472/Y (BUFx12f_ASAP7_75t_R)                     268.96
    ^ g_lane[1].u_lane/_1240_/Y (OR2x2_ASAP7_75t_R)                 457.77
    ...
    v g_lane[1].u_lane/mid_digits[0]$_DFF_P_/D                     1144.37
                                                                   -305.90   slack (VIOLATED)

The grouper's paths are long in the RTL. The worst starts at ``u_grouper/active``, which synthesis fans out through a chain of eight ``BUFx2`` (750 ps before any logic), and then runs through about fifteen gates of block compare and selection into the request crossbar::

    ^ u_grouper/active$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)          98.66
    v u_grouper/_26943_/Y (INVx3_ASAP7_75t_SL)                     123.24
    v u_grouper/_27078_/Y (BUFx3_ASAP7_75t_SL)  ... eight buffers
    v u_grouper/_28823_/Y (AND2x2_ASAP7_75t_SL)                    844.74
    ...
    v u_grouper/_29347_/Y (INVx1_ASAP7_75t_R)                     1444.70
    v u_req_xbar/_3202_/Y (AND2x2_ASAP7_75t_SL)                   1535.15
    ...
    v u_req_xbar/req_rays[...]/D                                  1879.86

Even with every wire ideal, this is about twice the period, so no placement setting closes it. It is reported against the grouper's RTL. The global route of this placement had not removed its overflow after 18 extra iterations and was stopped; the placer's own estimate had 37% of its tiles over capacity, all in the band.

Congestion
----------

The global route of run 6, limited to ten extra rounds, ended with overflow on every layer that the band's cells use, and almost none on M7, which the wires across the slices take::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1371202        620932           45.28%            10 /  1 / 33746
    M3             1718552        693075           40.33%             1 /  7 / 4551
    M4             1310521        686461           52.38%             8 /  1 / 22035
    M5             1249403        419933           33.61%             1 /  5 / 556
    M6              810169        403602           49.82%             4 /  0 / 8710
    M7              788937         45745            5.80%             0 /  3 / 37
    Total          7248784       2869748           39.59%            24 / 17 / 69635

The band holds 35.5% of its rows in cells, but the grouper and the crossbars crowd its middle. The band's 64.26 um was sized for the spine alone (about 1,350 nets), and the grouper at 27,000 cells adds its own wiring there. Not tried yet: a taller band bought with a wider, lower slice, and placement regions that spread the grouper along the band.
