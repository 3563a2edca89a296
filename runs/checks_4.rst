Checks on top 36
================

``make check-vt check-utilization check-outline check-channels check-pins check-clocks check-scan-paths`` on top 36's placed database and tree (``CHECKED_STAGE = 3_place``, ``TREE_STAGE = 4_cts``, parasitics estimated from placement) and slice route 4, on commit 30bf1f7, two threads, while the top's detailed route ran. Top 36's placement and tree are top 32's and top 34's again, from synthesis, and every figure below equals the one read on those (``checks_3.rst``). Excerpt of the tools' lines::

    omm_eval_slvt_share_of_cells                 27.2% (24119)            at most 35.0%          PASS
    all_levels_slvt_share_of_cells               17.0% (40871)            at most 35.0%          PASS
    omm_slice_start_utilization                  54.00%                   53.5% to 54.5%         PASS
    omm_eval_aspect_ratio                        1.6000                   1.584 to 1.616         PASS
    omm_eval_channel_u_slice_0_west_edge         12.000 um                at most 12.0 um        PASS
    omm_eval_channel_u_slice_1_u_slice_2         11.856 um                at most 12.0 um        PASS
    omm_eval_pins_on_south_edge                  901 of 901               all                    PASS
    omm_eval_core_clk_slow_insertion_mean_ps     381.4                    -                      INFO
    omm_eval_core_clk_slow_skew_ps               227.5                    -                      INFO
    omm_eval_core_clk_slow_port_register_offset_ps 168.8 (9 of 740 over)    at most 45.5           FAIL
    omm_eval_core_clk_typical_port_register_offset_ps 135.9 (8 of 740 over)    at most 45.5           FAIL
    omm_eval_core_clk_typical_clock_pin_slew_ps  147.1                    at most 60.0           FAIL
    omm_eval_core_clk_fast_port_register_offset_ps 119.7 (6 of 740 over)    at most 45.5           FAIL
    omm_eval_fill_clk_slow_port_register_offset_ps 45.6 (0 of 1093 over)    at most 62.5           PASS

The SLVT share, utilization, outline, channel, pin and scan-path checks passed (``0 failures`` each). The clock check failed on the top at all three corners: nine, eight and six of the 740 core-clock port registers stand further than 45.5 ps from the mean arrival, the worst port register at the typical corner is a slice's clock pin (``u_slice_5``), and at that corner, where the check reads the clock pins' slew, the worst is 147.1 ps against 60, at ``u_ret_xbar/rays_q[405]`` CLK. Top 34's check read the same, though ``checks_3.rst`` gave only the slow and fast lines. The slice's lines passed at every corner (port registers within 19.9 ps of the mean at the slow corner).
