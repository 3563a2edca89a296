Scan paths in func mode, first run
==================================

In func mode the top's constraints hold ``scan_en`` and ``test_mode`` at 0, yet each slice is timed through its Liberty view, whose ``scan_in`` arcs carry no condition. The path from a top ``scan_in`` port through a slice's ``scan_in`` pin to the slice's first scan flop is then timed with the func input delay, and misses by about 240 ps. The top's constraints therefore declare, in func mode only, a false path from the scan inputs and to the scan outputs; shift mode keeps timing them with its 10 ns clocks. Being an exception inside one clock, it rests on the structural proof below.

What the check proves
---------------------

``make check-scan-paths`` runs ``flow/checks/scan_paths.tcl`` on the ``$(CHECKED_STAGE).odb`` of each level. The script walks the netlist in odb and holds four figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Condition
   * - ``scan_masters_taking_si_only_under_se``
     - The ``ff`` group of every scan flop cell used, read from the kit's sequential Liberty, has a ``next_state`` that follows ``D`` and ignores ``SI`` while ``SE`` is 0, and follows ``SI`` and ignores ``D`` while ``SE`` is 1. ``SE``, ``SI`` and ``D`` appear in no ``clocked_on``, ``clear`` or ``preset``, and the outputs read only the state.
   * - ``enable_pins_from_scan_en``
     - Every ``SE`` pin of a scan flop, and at the top every slice's ``scan_en`` pin, is driven from the ``scan_en`` port through buffers and an even number of inverters only, so it is 0 whenever ``scan_en`` is 0.
   * - ``scan_in_cones_on_scan_pins_only``, ``scan_in_cones_reaching_nothing``
     - Every path forward from a ``scan_in`` port, through buffers and inverters only, ends at an ``SI`` pin of a scan flop, a slice's ``scan_in`` pin or a ``scan_out`` port, and each cone reaches at least one of them.
   * - ``scan_out_ports_from_flops``
     - Every ``scan_out`` port is driven, through buffers and inverters only, by a flop's output or, at the top, by a slice's ``scan_out`` pin.

Buffers and inverters are known by their Liberty function (one input, one output, the input or its negation), so a cell missing from the Liberty files given counts as logic and fails the walk. A cell with ``SE`` and ``SI`` pins counts as a scan flop by its pins, so one without a flop in the Liberty fails the first figure. Together the first three figures show that no ``scan_in`` value reaches any state while ``scan_en`` is 0. The fourth shows that a ``scan_out`` port carries no combinational path; in func mode the tester does not read it, which is the port's contract. At the top, a cone that ends on a slice's ``scan_in`` pin is covered by the slice's own run of the check, on the slice netlist that the top's view was written from.

The script reads the TT sequential and inverter and buffer Liberty files of the three threshold flavours. The ``next_state`` of the scan flops is the same text, ``(!D * !SE) + (!D * !SI) + (SE * !SI)``, in all twelve sequential files of the kit (found with grep, not by the script).

Results
-------

Two placed slices were read: the one in the build folder, ``build/omm_slice/results/asap7/omm_slice/base/3_place.odb``, which lies beneath clock tree run cts 2f and the routed slice, and the earlier placement in ``build/topwork/omm_slice``, whose views top 11 and top 13 were built with. Both gave the same figures. The top was read at the placed database of top 13 (``3_place.odb``), and of top 11 before top 13 had finished placement. Each level took under 2 s on two threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice (each placement)
     - Top 13
     - Top 11
   * - scan flops (all flops)
     - 3,929 of 3,929
     - 12,581 of 12,581
     - 12,581 of 12,581
   * - scan flop cells with the scan multiplexer
     - 4 of 4
     - 10 of 10
     - 5 of 5
   * - enable pins from ``scan_en``
     - 3,929 of 3,929
     - 12,589 of 12,589 (eight of them slices' ``scan_en`` pins)
     - 12,589 of 12,589
   * - other loads of ``scan_en``
     - 0
     - 0
     - 0
   * - ``scan_in`` cones on scan pins only
     - 4 of 4
     - 41 of 41
     - 41 of 41
   * - cone ends
     - 4 ``SI``
     - 9 ``SI``, 32 slice ``scan_in`` pins
     - the same
   * - ``scan_out`` ports from flops
     - 4 of 4
     - 41 of 41 (9 from top flops, 32 from slice ``scan_out`` pins)
     - the same
   * - failures
     - 0
     - 0
     - 0

Bad inputs
----------

``make check-scan-paths-case`` builds three changed copies of the placed slice from scripts in ``tests/cases/`` and a run-time copy of the sequential Liberty files whose scan multiplexer lets ``SI`` through with ``SE`` low (``(SE * !SI)`` replaced by ``(!SI)``). Each case passes only if the check fails, on its own figure and no other. It was run with the case databases under ``build/checks_scan/cases``, and all four failed as they must:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Failed figure
     - Named
   * - ``scan_enable_functional.tcl``: the ``SE`` pin of ``u_queue.g_entry[0].entry_rays[87]`` moved to its own data net
     - enable pins 3,928 of 3,929
     - the pin and its source, ``in_rays[87]``'s ``QN`` through one inverter
   * - ``scan_in_gated.tcl``: ``scan_in[1]``, past its input buffer, xored into the data of a functional flop
     - cones 3 of 4
     - ``scan_leak/B``
   * - ``scan_out_combinational.tcl``: ``scan_out[2]`` gated by a NAND ahead of its output buffer
     - ``scan_out`` ports 3 of 4
     - ``scan_mask/Y``
   * - leaky scan multiplexer in the Liberty
     - scan flop cells 0 of 4
     - the four ``SDFH`` cells

The script also failed, as it must, when a Liberty file was missing, when the buffer files were left out (every walk stopped at logic) and when the ``LVT`` sequential file was left out (three cells with no flop in the Liberty).

Limits
------

- The proof is on the netlist of the database read. The clock tree, hold repair and routing ECOs can add cells on these paths, so the check has to be run again with ``CHECKED_STAGE`` set to the final stage of both levels before sign-off relies on the exception.
- The top's proof stands only together with the slice's, and only if the slice read is the one that the top's views were made from. ``make check-scan-paths`` reads the slice in the build folder, which is not the placement behind the views of tops 11 and 13; both passed here, but the target has to be pointed at the matching slice (``SLICE_RESULTS``) when they differ.
- ``test_mode`` is not part of the proof. It drives the clock gates' test enables and a few other gates, and no scan multiplexer.
- Scan ports are found by the names ``scan_in``, ``scan_out`` and ``scan_en``, and a slice is a hardened block with a ``scan_en`` pin.

Rerun on later databases
------------------------

The check was run again, by calling ``flow/checks/scan_paths.tcl`` on each database with the kit's typical sequential and buffer views, on the top's database after its second clock tree (top 16, ``omm_eval_cts_2.rst``) and on the routed slice after its repair round (route 2, ``omm_slice_route_2.rst``). Both passed: at the top 9 of 9 scan flop cells, 15,615 of 15,615 SE pins driven from ``scan_en``, 41 of 41 ``scan_in`` cones and 41 of 41 ``scan_out`` ports; in the slice 5 of 5 cells, 3,929 of 3,929 SE pins, 4 of 4 cones and 4 of 4 outputs. The top's routed database does not exist yet, so the proof has not been made on it.
