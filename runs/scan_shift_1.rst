Scan shift simulation, placed slice and top
===========================================

``make test-scan`` (``tests/scan/scan_shift.py``) writes the netlist of a placed database with OpenROAD's ``write_verilog``, traces each chain from its ``scan_in`` bit through the ``SI`` pins to its ``scan_out`` bit, and compares the trace with the stitcher's chain report. It then simulates the netlist in Icarus with the kit's cell models (the low and super-low threshold cells by the regular-threshold model of the same function), the project's model of ``ICGx1`` and the fakeram models. Both clocks run at 10 ns with ``test_mode`` and ``scan_en`` high and every other input low, as the constraints of ``shift`` mode give them. Each ``scan_in`` bit gets a random bit a cycle, and from the cycle in which the first bit can arrive, every output bit must equal the input of the chain length earlier, inverted once for each flop and each inverter on the chain. Each flop passes ``QN`` to the next ``SI``, so a chain with an odd number of flops inverts.

The slice was its placed database in the build folder (``build/omm_slice/results/asap7/omm_slice/base/3_place.odb``), placed before commit 45cf583; the slice's RTL has not changed since. The top was the database of top 7, placed from commit 02f9471, with the slice's placed netlist standing in for each of its eight copies, so that chains 9 to 40 run through the slices. No chain has an inverter besides its flops.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Clock
     - Flops a chain
     - Bits compared a chain
     - Result
   * - slice
     - 0, 1, 2
     - core
     - 982
     - 202
     - pass
   * - slice
     - 3
     - core
     - 983
     - 201
     - pass
   * - top
     - 0
     - core
     - 1,328
     - 201
     - pass
   * - top
     - 1, 2, 3, 5, 6, 7
     - core
     - 1,321
     - 208
     - pass
   * - top
     - 4
     - core
     - 1,320
     - 209
     - pass
   * - top
     - 8
     - fill
     - 1,109
     - 420
     - pass
   * - top, through slice i
     - 9 + 4i to 11 + 4i
     - core
     - 982
     - 547
     - pass
   * - top, through slice i
     - 12 + 4i
     - core
     - 983
     - 546
     - pass

Every scan flop of each netlist lies on a chain, and each traced chain holds the flops of the stitcher's report in its order. The slice took 36 s and the top 14 minutes in Icarus. ``make test-scan-slice`` and ``make test-scan-case`` were run again on the slice's next placement, with the same chain lengths and the same results.

``make test-scan-case`` runs the same check on a copy of the slice's netlist in which the flop in the middle of chain 1 (``beat_word[119]$_DFF_P_``, flop 491 of 982) takes its ``SI`` from its own ``QN``. The target passes only if the check fails in that chain's shift and passes the other three. It did::

    scan: chain 1: 982 flops in the report, 491 traced, 0 inverters
    scan: chain 1: shifted 1183 cycles, length 982, not inverting, 202 bits compared, 202 wrong: FAIL
    scan: FAIL chain 1: after u_miss.g_quarter[0].quarter[111]$_DFF_P_ the chain reaches nothing
    scan: FAIL chain 1: 202 of 202 bits wrong, the first at cycle 981

The simulation has no delays, so it shows that each chain is whole and in its order, not that it shifts at speed; hold on the chains is a matter for timing in ``shift`` mode. Capture is not simulated. Neither level has a clock tree yet, so the netlists have no clock buffers, and the check has to be run again on the routed databases.
