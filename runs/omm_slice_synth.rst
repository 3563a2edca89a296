Slice, first synthesis
======================

The slice was synthesized at full size from its first complete RTL, at the slow corner with the empty adder map, ``-noabc`` in Yosys's own script, the flow's speed script for ABC and LVT, RVT and SLVT cells. ``DFFHQx4`` was barred, so every flop came out as ``DFFHQNx1``, which has a scan twin.

.. list-table::
   :header-rows: 1

   * - ``RAYS_PER_READ``
     - Cells
     - Flops
     - Clock gates
     - Cell area (um2)
     - SLVT share
   * - 8
     - 18,889
     - 3,929
     - 17
     - 2,562
     - 15.3%
   * - 4
     - 12,837
     - 2,877
     - 17
     - 1,781
     - 17.9%

Counts leave out the five fakerams. From the report::

    Chip area for module '\omm_slice': 8976.428500
      of which used for sequential elements: 1145.696400 (12.76%)

At 8 rays the slice is 14% under the plan's 22,000 cells. At 4 rays it is 42% under. Both SLVT shares are under the 35% bar. The figures at 4 rays come from a scratch synthesis with the parameter overridden on the command line, which is not part of the flow.
