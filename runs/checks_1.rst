Project checks, first run on the placed levels
==============================================

The targets that ``signoff`` does not measure are held by scripts in ``flow/checks/``, one make target each (``flow/checks/checks.mk``). Each script reads a database or a report, prints one line per figure (name, measured value, limit, and PASS, FAIL or INFO for a figure that is only reported) and exits non-zero on a miss or on an input that it cannot read. Each check has a bad input in ``tests/cases/`` and a ``-case`` target that passes only when the check fails on it.

This first run read the placed databases of run top 7 and of the slice that top 7 was built against (``3_place.odb`` of each level). No level had a clock tree, a routed database or a sign-off run, so the clock, IR-drop and flat timing checks could not be judged.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Figure
     - Limit
     - Result
   * - ``check-vt``
     - SLVT share of logic cells, slice
     - 11.0% (2,084 of 18,911); 7.5% of the area
     - 35% of cells
     - pass
   * - ``check-vt``
     - SLVT share of logic cells, top
     - 23.5% (16,674 of 70,972); 16.2% of the area
     - 35% of cells
     - pass
   * - ``check-vt``
     - SLVT share of logic cells, whole design (top and eight slices)
     - 15.0% (33,346 of 222,260); 10.3% of the area
     - 35% of cells
     - pass
   * - ``check-utilization``
     - slice utilization at the floorplan
     - 54.00% (2,828 um2 of cells over 5,236 um2)
     - 53.5% to 54.5%
     - pass
   * - ``check-utilization``
     - slice utilization after placement
     - 54.77% (2,868 um2)
     - reported
     -
   * - ``check-channels``
     - plain channels at the top
     - 10.8 um between slices; 3.264 um (west), 3.216 um (east), 3.24 um (north) and 8.1 um (south) to the die edge
     - 12 um
     - pass
   * - ``check-outline``
     - top outline
     - 493.344 by 308.34 um, 1.6000:1
     - 1.584 to 1.616
     - pass
   * - ``check-outline``
     - slice outline and core
     - 113.616 by 116.37 um, core 111.456 by 114.21 um; the top's abstract of the slice has the same size
     - as derived in the floorplan
     - pass
   * - ``check-pins``
     - top pins on the south edge, in the committed order
     - 901 of 901 on the edge and on M7, none out of order
     - all
     - pass
   * - ``check-pins``
     - ``clk`` and ``rst_n`` at the middle channel, fill clock and reset from 410 um
     - ``clk`` 243.664 um, ``rst_n`` 244.688 um, ``fill_clk`` 410.000 um, ``fill_rst_n`` 410.320 um
     - 243.632 to 249.760 um; at least 409.936 um
     - pass
   * - ``check-clocks``
     - skew, insertion, port registers and clock pin slew
     - no tree: 821 slice registers, and 1,594 core and 29 fill registers at the top, hang on the clock port's net
     - a built tree
     - fail, not judged
   * - ``check-ir``
     - static drop summed over the levels
     - no voltage file in ``build/signoff/omm_eval/ir``
     - 2.5%
     - fail, not run
   * - ``check-flat``
     - flat timing of the hierarchy, slow and fast corners
     - no sign-off netlist or SPEF of either level
     - 0 ps setup and hold
     - fail, not run

The utilization check divides the logic cells (taps and fill left out) by the core less the macros and their halos (2.16 um east and west, 1.62 um north and south), which is how the floorplan derives its 54%. ``flow/check_floorplan.tcl`` divides by the rows instead, and was not run here. The channel check measures each gap to the die edge rather than to the core edge, which is the stricter of the two, and reports the 64.26 um band between the rows without holding it, because the band holds rows of cells. The pin check allows the clock and the middle group one M7 track pitch (0.064 um) beyond the 6 um span, because ``clk`` was snapped to a track 0.032 um outside it.

The specification states no clock skew or insertion delay. The clock check therefore reports insertion (mean and largest) and skew at each corner, and holds the port registers to within 5% of the period or 30 ps of the mean, whichever is larger, and clock pin slew at the typical corner to 60 ps, which are sign-off's bounds on this kit.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Lines that failed
   * - ``check-vt-case``
     - ``tests/cases/slice_slvt.tcl``: every logic cell of the placed slice swapped to its SLVT twin
     - SLVT share 99.7%
   * - ``check-utilization-case``
     - ``tests/cases/slice_tall.tcl``: the slice's floorplan 1.35 um taller, as before its height was cut
     - start utilization 52.50%
   * - ``check-channels-case``
     - ``tests/cases/top_wide_channel.tcl``: ``u_slice_3`` and ``u_slice_7`` moved 3 um east
     - two channels of 13.8 um
   * - ``check-outline-case``
     - ``tests/cases/top_tall.tcl`` (the band 6.48 um taller) with the tall slice
     - ratio 1.5671, slice die and core, slice abstract size
   * - ``check-pins-case``
     - ``tests/cases/top_pins_moved.tcl``: two hit bits swapped, ``clk`` at 480 um, a result bit on the north edge
     - pins off the edge, two out of order, middle group, ``clk``
   * - ``check-ir-case``
     - ``tests/cases/ir_over/``: voltage files with 1.5% at the top's slice pins and 2.0% inside the slice
     - ``VDD`` 3.5%
   * - ``check-clocks-case``
     - ``tests/cases/clock_unbuffered.tcl``: the register behind ``busy`` hung on the clock port's net of a slice with a tree
     - not run, no tree
   * - ``check-flat-case``
     - the slice's SPEF left out for ``u_slice_5``
     - not run, no SPEF

The clock check was seen to fail on the placed databases, whose clocks have no tree, and the flat timing check on the early sign-off netlists without parasitics (233,742 unannotated drivers). Its session linked the eight slices into the top and took 2 min 36 s on two threads without parasitics. Neither run gave figures that mean anything, and the two case targets wait for a database with a tree and for the sign-off views.

Still to run
------------

``make check-clocks TREE_STAGE=4_cts`` once both levels have a tree, and with ``CLOCK_PARASITICS`` set to a level's sign-off folder once it is routed. ``make check-ir`` and ``make check-flat`` once both levels have had a whole ``signoff run``, since they read its ``ir/``, ``layout/final.v``, ``parasitics/SS.spef`` and ``FF.spef`` and ``report.json``.

Two faults stand in the way of the IR-drop sum. The top's placed database has no supply pins, and ``signoff/omm_eval.toml`` gives no ``power.sources``, so sign-off cannot feed the top's grid. The integration notes say that the floorplan gives the feed points, but it gives none.

Found on the way
----------------

- Four hit and result pins (``result_data[62]``, ``result_data[63]``, ``hit_data[256]``, ``hit_data[257]``) stand inside the middle channel, while the floorplan says that positions 0 to 3 end west of it and positions 4 to 7 start east of it. The floorplan script ends each side 4 um from the channel's centre, and the channel is 10.8 um wide. The order is right, so the check reports this and does not hold it.
- The slice rows stand 3.264 um from the west die edge and 3.216 um from the east one, against 3.24 um in the floorplan, because ``place_macro`` snaps the slices to the site grid.
- In flat timing, ``at_mean_arrival`` counts the slices' registers into the top's mean clock arrival (in ``sta`` it cannot tell a hardened block from a cell), so the top's port budgets are referred to a slightly different register than in the top's own sign-off.
- The flat check adds the slice's 10% derate on the fakerams, which the top's constraints do not carry, and reads each SPEF again after the constraints so that the port loads are timed.
