Top, first synthesis
====================

The top was synthesized with the slice as a black box. Four things stopped or slowed it before a netlist came out.

.. list-table::
   :header-rows: 1

   * - Symptom
     - Cause
     - Fix
   * - ``unroll limit of 4000 exhausted`` at ``omm_grouper.sv:93``
     - slang's default limit on loop unrolling, passed by the grouper's comparisons of every entry with every other
     - ``--unroll-limit=100000`` among the top's slang arguments
   * - ``Cell omm_eval.u_rob.tag is an unmapped internal cell of type $mem_v2`` (six arrays), after 11 minutes
     - register arrays written under several clock gates were inferred as memories, which ``memory_map`` refuses: ``write clock 1 is incompatible with other clocks``
     - ``--no-implicit-memories`` at both levels, since every array in the design is meant as flops
   * - ``Missing cost information on instanced blackbox omm_slice``
     - the size threshold for keeping hierarchy needs a cost for every module, and the slices are black boxes
     - hierarchy is kept for every unit (an empty ``SYNTH_MINIMUM_KEEP_SIZE``)
   * - ``1_2_yosys.v line 13300, syntax error`` when the netlist is read
     - the RTL overrides ``RAYS_PER_READ`` on each slice instance, so each black-box instance carries a parameter list
     - open: the slice must be instantiated with no parameter override; the placement below read a copy of the netlist with the eight parameter lists removed by hand

ABC took 715 s of the 797 s, almost all of it in the grouper, with hierarchy kept. The flat run had taken ten minutes in ABC before it failed.

Size
----

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Cell area (um2)
   * - ``omm_grouper``
     - 47,462
     - 5,470
   * - ``omm_rob``
     - 15,145
     - 2,050
   * - ``omm_req_xbar``
     - 9,678
     - 1,180
   * - ``omm_ret_xbar``
     - 7,507
     - 871
   * - ``omm_fill_fifo``
     - 3,788
     - 574
   * - ``omm_intake``
     - 1,304
     - 209
   * - ``omm_fill_arb``
     - 1,013
     - 131
   * - eight ``omm_index_lane``
     - 6,288
     - 769
   * - ``omm_eval``, in all
     - 92,359
     - 11,284

The top has 22,132 flops and 172 clock gates. It is five times the plan's 18,000 cells and 2.6 times the 36,000 in its limits file, whose size check allows 1.5 times. The grouper alone is half of it. This netlist was made from the RTL as it stood at the start of synthesis; the grouper's source changed while it ran.
