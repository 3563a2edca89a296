Checks on top 32
================

``make check-outline check-channels check-pins check-vt`` with ``TOP_RESULTS`` set to top 32's results and ``CHECKED_STAGE = 3_place``, on commit 854d84a, one thread. The slice's figures come from slice route 3's placed database, as before. Excerpt of the tools' lines::

    omm_eval_aspect_ratio                        1.6000                   1.584 to 1.616         PASS
    omm_eval_wider_than_tall                     514.08 x 321.3 um        width > height         PASS
    omm_eval_channel_u_slice_0_west_edge         12.000 um                at most 12.0 um        PASS
    omm_eval_channel_u_slice_1_u_slice_2         11.856 um                at most 12.0 um        PASS
    omm_eval_channel_u_slice_3_east_edge         11.952 um                at most 12.0 um        PASS
    omm_eval_channel_u_slice_4_south_edge        8.100 um                 at most 12.0 um        PASS
    omm_eval_pins_on_south_edge                  901 of 901               all                    PASS
    omm_eval_slvt_share_of_cells                 27.2% (24119)            at most 35.0%          PASS
    all_levels_slvt_share_of_cells               17.0% (40871)            at most 35.0%          PASS

Every line of the four checks passed (``0 failures`` each). The slices' placement snaps them to the placement grid, so the west edges come out at 12.000 um rather than the 11.988 um of the floorplan script and the channels at 11.856 to 11.904 um rather than 11.88; the west edge meets the 12 um limit with nothing to spare. The utilization check, the clock check, the summed IR drop and flat timing were not run on top 32: the first reads the slice only, and the others need the top's tree, its routing and its sign-off run.

Clock trees, top 34
-------------------

``make check-clocks`` with ``TOP_RESULTS`` set to top 34's results (``TREE_STAGE = 4_cts``, parasitics estimated from placement), on commit 854d84a. The slice's lines passed at every corner. The top's failed at the slow and fast corners, on the port registers' distance from the mean arrival::

    omm_eval_core_clk_slow_registers_reached     14507 of 14507           all                    PASS
    omm_eval_core_clk_slow_insertion_mean_ps     381.4                    -                      INFO
    omm_eval_core_clk_slow_insertion_max_ps      440.1                    -                      INFO
    omm_eval_core_clk_slow_skew_ps               227.5                    -                      INFO
    omm_eval_core_clk_slow_port_register_offset_ps 168.8 (9 of 740 over)    at most 45.5           FAIL
    omm_eval_fill_clk_slow_skew_ps               54.8                     -                      INFO
    omm_eval_fill_clk_slow_port_register_offset_ps 45.6 (0 of 1093 over)    at most 62.5           PASS
    omm_eval_slow_u_slice_0/clk_ps               266.7                    -                      INFO
    omm_eval_slow_u_slice_3/clk_ps               293.3                    -                      INFO
    omm_eval_core_clk_fast_skew_ps               167.7                    -                      INFO
    omm_eval_core_clk_fast_port_register_offset_ps 119.7 (6 of 740 over)    at most 45.5           FAIL

The slices' clock pins are reached at 212.6 to 293.7 ps at the slow corner; with their own insertion of 260 ps their registers stand about 50 to 130 ps after the top's mean of 381 ps, since the top's tree has no point earlier than its root buffer's output (136 ps) to feed them from. Nine of the 740 port registers are more than 45.5 ps from the mean.
