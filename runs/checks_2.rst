Project checks on top 26
========================

``make check-outline check-pins check-channels check-vt check-utilization`` was run with ``TOP_RESULTS`` set to top 26's results (``omm_eval_place_7.rst``) and the slice of ``omm_slice_route_3.rst``, on their placed databases. Every check passed (0 failures each)::

    omm_eval_aspect_ratio                        1.6000                   1.584 to 1.616         PASS
    omm_eval_wider_than_tall                     519.264 x 324.54 um      width > height         PASS
    omm_eval_pins_out_of_order                   0                        0                      PASS
    omm_eval_fill_clk_x                          422.992 um               at least 422.896 um    PASS
    omm_slice_slvt_share_of_cells                11.1% (2094)             at most 35.0%          PASS
    omm_eval_slvt_share_of_cells                 29.3% (26220)            at most 35.0%          PASS
    all_levels_slvt_share_of_cells               17.9% (42972)            at most 35.0%          PASS
    omm_slice_start_utilization                  54.00%                   53.5% to 54.5%         PASS

The channels between slices are 10.8 um and the south margin 8.1 um; the west and east edges (16.18 and 16.22 um beside the halos) hold rows and are reported as such, not as channels. The top's SLVT share rose from 23.5% (top 7) to 29.3% with the place stage's swap, whose budget is 30%. The clock, IR, flat timing and scan-path checks need a routed top and were not run.
