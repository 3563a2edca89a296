Slice, first placements
=======================

Scan flops could not be sized
-----------------------------

The first placement kept the platform's ``SDF*`` in the list of cells that the flow may not use. The flops that the odb script had swapped for ``SDFHx1`` then stayed at that drive. The worst path at the slow corner started at the pair select of the read register, which drives the 512 read-register multiplexers::

    ^ read_block[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   fanout 4   slew 274.40   171.11
    ^ place4330/Y (BUFx5_ASAP7_75t_L)                fanout 20  slew  91.36    96.02
    ^ place4322/Y (BUFx6f_ASAP7_75t_L)               fanout 65  slew 162.85    98.60
    ...
                                                                   53.29   slack (MET)

The scan flops were taken off the list (they never come out of synthesis, since ``dfflibmap`` doesn't map to a flop with a scan multiplexer), so that repair can size them. The same path then had 272.8 ps of slack, with its start flop upsized to ``SDFHx4``.

Utilization at the start
------------------------

With the first outline (113.616 by 117.72 um) the check measured 52.5% at the floorplan, against the plan's 54%, because the scan flops took 286 um2 less than the allowance. Five rows (1.35 um) came off the slice's height, and the top's band gained 2.7 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Start util.
     - WNS slow (ps)
     - Worst path
   * - 1
     - 113.616 by 117.72
     - 52.5%
     - +53.3
     - pair select into the read register, ``SDFHx1`` start
   * - 2
     - 113.616 by 117.72
     - 52.5%
     - +30.0
     - ``format_q`` through a state select into ``ret_rays``
   * - 3
     - 113.616 by 116.37
     - 54.0%
     - +59.6
     - return port ``ret_rays[13]``: 282 ps of the slice's 342 ps share

In run 2 the worst path is a state select, which the plan gives a full cycle after the read register. In run 3 it is an output port: the return register's inverted output, an ``INVx1`` with a slow edge on 8 fF, and two buffers to the pin::

    v ret_rays[13]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)   93.52
    ^ _17568_/Y (INVx1_ASAP7_75t_R)        slew 137.16   185.74
    ^ place3653/Y (BUFx2_ASAP7_75t_L)                    233.04
    ^ output391/Y (BUFx2_ASAP7_75t_L)                    281.49
                                                          59.63   slack (MET)

All three meet the clock at placement, with ideal clocks.
