Floorplan
=========

The evaluator is laid out as a top level, ``omm_eval``, that holds eight copies of one hardened bank slice, ``omm_slice``. The slices stand in two rows of four, and all of the top's own logic sits in the band between the rows. Every pin of the top is on its south edge. The arrangement follows the plan (Opacity micromap evaluator: architecture, sections Floorplan, Clocking and Size). This document derives the sizes and margins that the flow in ``flow/`` uses, and ``make check-floorplan`` holds the placed databases to them.

Sizes from the first synthesis
------------------------------

Both levels were synthesized at full size with ``RAYS_PER_READ`` at 8, at the slow corner, before scan insertion. Cell counts leave out the SRAM macros and the slices.

.. list-table::
   :header-rows: 1

   * - Level
     - Setting
     - Cells
     - Flops
     - Clock gates
     - Cell area (um2)
     - SLVT share
     - Plan's estimate
   * - ``omm_slice``
     - 8 rays
     - 18,629
     - 3,929
     - 17
     - 2,538
     - 18.6%
     - 22,000
   * - ``omm_slice``
     - 4 rays (earlier RTL)
     - 12,837
     - 2,877
     - 17
     - 1,781
     - 17.9%
     -
   * - ``omm_eval``
     - 8 rays
     - 67,682
     - 11,448
     - 110
     - 8,783
     - 29.1%
     - 18,000

The slice came out 15% under the plan's estimate at 8 rays. The count at 4 rays comes from an earlier version of the RTL and was not repeated. The top came out at 3.8 times the plan's estimate, and the grouper alone holds 27,397 cells. Nothing was added to reach a size. The swap to scan flops (``SDFH``, 0.0729 um2 larger than ``DFFHQN`` each) adds 286 um2 to the slice and 835 um2 to the top, so the slice holds about 2,830 um2 of cells when its floorplan is made.

Slice
-----

The slice's pin edge is its south edge, which faces the band at the top. The four data macros (``fakeram7_64x256``, 33.25 by 46.8 um, pins on the left edge on M4) stand in two columns against the west and east edges of the core, two to a column, with their pin edges towards the centre. The west column is mirrored (``MY``) and the east column is unrotated (``R0``). The west column holds ``u_west`` of both pairs, which is the low 256 bits of each block, and the east column holds ``u_east``. Pair 0 sits nearer the pin edge. The columns are pushed to the north edge, so that a strip the full width of the core is left along the pin edge for the input registers, the request queue and the miss table. The tag macro (``fakeram7_128x64``) is centred on that strip, 5.4 um above the core's south edge, so that a few rows of input registers fit below it. M5 and M6 pass over the macros, which block only M1 to M4, so the pins behind the tag macro reach it on M5.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Reason
   * - Halo, east and west of a macro
     - 2.16 um (40 sites)
     - room for the hold buffers on the fakeram inputs, about five an input, and the M4 pin escapes
   * - Halo, north and south of a macro
     - 1.62 um (6 rows)
     - keeps the rows clear of the macro edge; the two macros of a column stand 3.24 um apart
   * - Core margin
     - 1.08 um on each side
     - pin access on the die edge
   * - Area kept out (macros and halos, within the core)
     - 7,495 um2
     -
   * - Core
     - 111.456 by 114.21 um (12,729 um2)
     - 2,830 um2 of cells at 54% of the 5,234 um2 left
   * - Die
     - 113.616 by 116.37 um
     - the width follows from the top's 1.6:1 outline (below)

The core area is the cell area at the start, divided by 0.54, plus the area that the macros and their halos take. The shape then comes from the top. With four slices and three channels across the top and two slices and the band down it, a 1.6:1 outline gives a slice width of 0.8 times its height plus about 19 um. Solving that with the area above gives 113.6 by 117.7 um. The height was then cut by 1.35 um (five rows) so that the measured utilization at the floorplan is 54.0% rather than 52.5%, and the top's band took up the difference.

The slice routes on M1 to M6. Its grid has rails on M1 and M2, straps on M5 (2.16 um pitch over the macros' M4 supply) and M6 (5.4 um pitch), and its supply pins are the M6 straps, which the top lands on from M7. The macros' own grid keeps the rows' halo of 1.62 um below and beside each macro and one row less above it, since the generator gives no vias to a rail on the halo's edge, and the rail above the tag macro would otherwise feed its row over 26 um of bare M2.

Slice pin order
~~~~~~~~~~~~~~~

All 421 pins are on M5 along the south edge, spread evenly between 2 um inside the core's west and east edges, in the order of ``flow/omm_slice/pin_order.txt``. From west to east the groups are the test pins, the fill beat and its 128-bit word, the fill request, the walk, format and link levels, the clock and reset, the request, the credits and busy, and the return. The order is the same in both rows of the top, because the mirror about the x axis keeps west on the west.

Slice port budgets
~~~~~~~~~~~~~~~~~~

Every data port of the slice is registered on the top's side of the spine and, except the fill word's fan-out, close to the pins on the slice's side, so each crosses the band in one full cycle. The cycle is shared as follows, at the slow corner with the 27 ps setup uncertainty, counting from the mean clock arrival of each level's registers.

.. list-table::
   :header-rows: 1

   * - Path
     - Top's share
     - Slice's share
   * - Top register to slice input register
     - 540 ps: clock to output of the request register (about 70 ps) and the spine's buffered wire to the farthest slice, about 215 um (about 150 ps), with the rest as margin for the top's routing
     - 342 ps: pin to register, including the fill word's fan-out to the staging register and the setup time
   * - Slice output register to top register
     - 540 ps: the spine back to the return crossbar's register and its setup time
     - 342 ps: clock to output and the output buffer, measured at about 130 ps at placement

So the slice's configuration takes an input and output delay of 540 ps (``input_ns`` and ``output_ns`` upper bounds in ``signoff/omm_slice.toml``). The least input delay, 40 ps, is the least clock to output of a top register at the fast corner (about 20 ps) plus one spine repeater. Outputs take 0 ps as their least delay. The slice's own clock insertion is not in these budgets: the top's tree must bring each slice's registers to the same mean arrival as its own registers that face the slice.

Top
---

The top is a 1.6:1 rectangle, 514.08 by 321.3 um. The slices stand in two rows of four, 11.88 um apart in each row, 11.988 um from the west and east die edges. The north row is unrotated, and the south row is mirrored about the x axis (``MX``) so that its pin edges face the band too. Each slice is then one spine stage from the crossbars.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Reason
   * - South margin
     - 8.1 um
     - pins on the die edge; no rows
   * - South row
     - 8.1 to 124.47 um
     - ``u_slice_4`` to ``u_slice_7``, west to east
   * - Band
     - 124.47 to 201.69 um (77.22 um)
     - at least 62 um for the spine, and room for the grouper's wiring (below)
   * - North row
     - 201.69 to 318.06 um
     - ``u_slice_0`` to ``u_slice_3``, west to east
   * - North margin
     - 3.24 um
     -
   * - Channels between slices
     - 11.88 um, no rows
     - at most 12 um; they carry only the wires that cross a row
   * - West and east edges beside the rows
     - 11.988 um, no rows
     - what the 1.6:1 outline leaves; plain channels too, so at most 12 um
   * - Halo around a slice
     - 1.08 um
     -

The band's height is set by the spine. At the cut beside the crossbars about 1,350 nets run east or west: each slice has about 285 nets of its own and the 128-bit fill word is shared. They run on M4 (20.8 tracks a micron) and M6 (15.6 tracks a micron). With M6 partly taken by supply straps and the local wiring of the band's cells, about 60% of those tracks can carry the spine, which gives 1,350 / (36.5 x 0.6), or 62 um. A band of 64.26 um was tried first (top 16): the top's cells took 52.7% of its rows after placement, and global routing still had overflow in the grouper after 35 rounds of congestion repair, with M2 and M3 derated by 27.9% and 25.6% under the grid. The band was raised by 60 rows to 80.46 um, which brought the cells to about 42% of its rows. The 1.6:1 outline then gave a width of 519.264 um, and the 12.96 um that it added went to the west and east edges, 16.2 um wide, which held rows beside the slices. Those rows took 6,509 of the top's cells, most of them the grouper's, up to 90 um from the band, and with M7 the only layer across a slice their wires to the band left global routing stuck at about 2,700 congested cells (top 29, ``runs/omm_eval_route_1.rst``). The rows beside the slices are therefore removed, and the band holds every cell of the top, at about 36% of its rows. The edges are then plain channels and must be at most 12 um: the band gives up 12 rows, to 77.22 um, the channels between slices widen to 11.88 um, and the 1.6:1 outline of 321.3 um by 514.08 um leaves 11.988 um at each edge.

The top routes signals on M1 to M7. The hit and result nets run north from their pins on M7 across the south row of slices, which block only M1 to M6. The slice's LEF abstract obstructs M1 to M5 over its whole outline, and the top blocks M6 over each slice with an obstruction of its own, made before the power grid (``flow/omm_eval/pdn.tcl``; until top 36 it was made at global routing, after the grid, whose M6 straps then crossed the slices over their own M6 wiring): the global router also takes away the layer above a macro's highest obstruction, so that with M6 in the abstract it counted no M7 over the slices (top 25b, and a one-slice test of the router), and every net from the south pins crowded into the channels. The grid has rails on M1 and M2 and straps on M5 and M6 in the band; the M5 straps are extended to the rows' edges and the slices' macro grid keeps 0.54 um from them, so that the band's lowest and highest rails get their vias (top 36 had none on them, and dropped 18.8% in its lowest row). Over the whole die run M7, M8 and M9 straps, whose widths and pitches are derived below. M7 lands on the band's M6 straps and on each slice's M6 supply pins, and is needed because M6 and M8 both run east to west and never cross. The evaluator is fed from the grid above through its M9 straps. The GPU's grid meets each M9 strap every 43.2 um, at y = 22.0 + 43.2k um for k = 0 to 6, which gives 168 feed points a rail on the 24 strap pairs (VSS at x = 499.88 - 21.6n um, VDD 2.0 um east of it). ``flow/omm_eval/feed_points.py`` writes them into ``signoff/omm_eval.power.toml``, from which sign-off's IR check feeds the top's grid. The slices are fed through their M6 supply pins from the top's M7 straps. The drop budget is 1.0% inside a slice and 1.5% at the top, counted to a slice's supply pins, and ``make check-ir`` adds the two.

Top power grid
~~~~~~~~~~~~~~

At 328 mW and 0.7 V each rail carries 469 mA, of which each slice draws 52.7 mA (36.9 mW). The top's share of the budget, 1.5%, is 10.5 mV. Sign-off's IR check feeds the grid at the feed points above and takes a slice's current in at the middle of each of its M6 supply pins, 21 for VDD and 22 for VSS, so the drop that counts is the one from the feed points to the middle line of each slice.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Reason
   * - M1, M2
     - 0.018 um rails on the rows, 0.54 um pitch
     - the cells' supply
   * - M5
     - 0.12 um, 5.4 um pitch, extended to the rows' edges
     - the band's rails, the edge rails included
   * - M6
     - 0.288 um, 5.4 um pitch, in the band and the channels only
     - the slices keep M6 for their own wiring and pins
   * - M7
     - 0.544 um pairs 0.224 um apart, 10.458 um pitch, pair centres at x = 6.06 + 10.458k um
     - a pair on each slice column's middle line
   * - M8
     - 1.6 um pairs 0.4 um apart, 5.4 um pitch
     - spreads each slice's current to the M9 straps
   * - M9
     - 1.6 um pairs 0.4 um apart, 21.6 um pitch
     - under the feed points

The slice's M6 pins are 0.288 um wide, 1.32 ohm a micron at M6's 0.38 ohm a square. With the M7 pairs at 10.8 um, the nearest straps stood 3.9 and 6.9 um from the middle of ``u_slice_1``'s pins, and the 21 pins in parallel came to 0.16 ohm, or 8.3 mV at 52.7 mA, most of the top's share. The slice columns stand 125.52, 125.472 and 125.52 um apart, with middle lines at x = 68.808, 194.328, 319.8 and 445.32 um, so the M7 pitch is a twelfth of their mean pitch, 10.458 um, and pairs 6, 18, 30 and 42 are centred on the middle lines to within 0.024 um. The grid script stops if a slice's middle line is more than 0.05 um from a pair's centre. Each pair covers 1.312 um and, with the spacing to signal wires, takes about 22 of the 163 M7 tracks (64 nm) in a pitch, 13.5% of M7 against 13.0% at 10.8 um. The die holds 49 pairs instead of 48, and about 1,530 of the 1,775 M7 tracks over each slice of the south row stay free for the hit and result nets, which need about 80 a hit position.

A slice's current then rises on the one pair at its middle line and has to spread sideways on M8 to the M9 straps, which stand 21.6 um apart. M8 carries no signal, and M8's widest strap is 2.0 um, so the M8 pitch is halved to 5.4 um, a quarter of the M9 pitch, rather than the straps widened. The straps cover 59% of M8. M9 keeps its 1.6 um straps at 21.6 um under the feed points. The V6 and V8 arrays are made with a cut pitch of 0.078 and 0.114 um, which the deck's cut spacing needs.

This grid was rebuilt with ``pdngen`` on a copy of top 38's routed database in place of its own and analysed with the IR script of top 38's sign-off. It gave 1.19% on VDD and 1.24% on VSS at the slices' pins, against 2.80% and 2.32% for top 38's grid, and ``flow/checks/ir.py`` summed 1.86% on each rail with the slice's own drop. The M7 pitch alone gave 2.17% on VDD and the M8 pitch alone 1.94%. Widening M9 to 2.0 um and adding a pair between each two fed pairs gave 1.06% on VDD and 1.10% on VSS on top of this grid, and is the next step if a later top needs more margin. The top's next sign-off on its own routed grid is the figure that counts.

Top pin order
~~~~~~~~~~~~~

All 901 pins are on M7 on the south edge, in the order of ``flow/omm_eval/pin_order.txt``, which ``flow/omm_eval/pin_order.tcl`` writes. Hit position p takes its 64 hit bits and then its 16 result bits, in bit order, and positions 0 to 7 run west to east. Positions 0 to 3 share the edge from 11.988 um to the middle channel (60.3 um each) and positions 4 to 7 the edge from the middle channel to 419.96 um (39.7 um each). The clock, the core reset and the hit and result handshakes sit in 6 um at the middle channel, so that the port registers' clock insertion stays short. The fill ports, the fill clock and reset, and the test pins take the east end from 422.96 um. The fill clock and its reset stand with the fill ports rather than in the middle, because only the fill path at the east end uses them.

Placement guidance
------------------

The rows of the margins and of the channels are removed at the floorplan, and the rows beside the slices are cut to 14.04 um strips at the west and east edges, so that every cell of the top, taps included, stands in the band or in those strips. With placement blockages in their place, the detailed placer's row check failed on the taps under them. Without either, the first placement put the intake's port registers and the fill buffer's store in the 8.1 um south margin next to their pins, where 98 cells found no legal site. Port buffers and the buffers that repair puts on wires over the slices start up to 124 um from the band, so the top's detailed placement may move a cell 140 um in y.

Wire length alone did not put the index lanes over their positions nor the result stage over the result pins, so the placement is guided as follows (``flow/omm_eval/place_guides.tcl``):

.. list-table::
   :header-rows: 1

   * - Cells
     - Guide
     - Reason
   * - every flop that is the only register on a data port's net (the 512 intake registers, 104 result registers and 26 fill request registers)
     - held in the band's lowest six rows above its pin through global placement, then released to the detailed placer
     - the lanes gather over their positions by connectivity, and port paths keep their wire to the crossing of the south row
   * - the result registers
     - halfway between the pin and ``result_ready``'s pin
     - ``result_ready`` enables all of them and arrives at the middle pins with 410 ps of the cycle gone, so the distance is split between that enable and the output wire
   * - the fill FIFO and the fill request arbiter
     - a region over the middle of the fill pins, the band's height and as wide as the cells need at the placement density (26.1 um), for global placement only
     - the arbiter spread towards the slices' request pins otherwise; the detailed placer takes a region as a fence, so the region is removed before it runs
   * - the core reset synchronizer
     - held in the rows above ``rst_n``'s pin through global placement
     - its second stage gates ``hit_ready`` and ``result_valid``, whose pins stand beside ``rst_n``'s; wire length alone put it 140 um east
   * - the intake's cells other than its port registers and the inverters and buffers on those registers' outputs
     - a square at the foot of the band over ``hit_valid``'s pin, as large as the cells need at the placement density (9.8 um, 315 cells), for global placement only; the 512 inverters after the ``beat_data`` registers (a scan flop has only ``QN``) are left to wire length
     - the warp framing takes ``hit_valid`` and ``hit_config`` with 360 ps of the cycle gone. Held in the square, the ``beat_data`` inverters drew every one of those nets from its register to the square and out to its lane, about a thousand nets through 13.2 um at x = 249 um, y = 132 um, where most of the detailed router's violations stood on tops 50 to 52
   * - the grouper
     - a region at the band's west end, the band's height and as wide as its cells need at the placement density (142 um), for global placement only
     - about 1,800 of its own nets cross its middle, and wherever that middle met the other units' nets the band's horizontal tracks overflowed (tops 44 and 45); at the west end few other nets pass
   * - the grouper's write-stage registers
     - moved to the middle of their loads after global placement, each inverter or buffer that follows one first to the middle of its own loads (``flow/omm_eval/place_pull.tcl``)
     - each takes one wire from its lane, which has a whole cycle, and drives the compares; wire length alone left it at the edge of its loads nearest the lane, up to 180 um from them

The place stage ends with a setup repair on placement parasitics (``flow/omm_eval/place_repair.tcl``), so that the placed database is sized. The repair runs on one thread, since on several it waited on the delay calculator's threads after every rejected move. It sizes, buffers and clones, and the cells of the worst paths then take the SLVT flavour of their footprint (``flow/omm_eval/vt_swap.tcl``), within 30% of the logic cells against the limit of 35%. The swap and a repair are run twice.

The global placer keeps every cell that is not a member out of a region, so each region is sized for its own cells; at 110 and 60 um wide they held 4% of the band's cells on 34% of its rows and left the rest packed at 49% (top 38). The global placement's target density is 0.50, above the band's share of cells (about 35%), so that the band is packed about the grouper's middle and its ends are left to the port registers. Spread at 0.40 from end to end, the band's wire length grew by 40% and its placed cells overflowed global routing 21,096 times; at 0.50 they overflow 26 times (tops 39 and 41, ``runs/omm_eval_place_8.rst``). After the grouper was narrowed it held 5,914 um2 of cells instead of 6,822, and without a region of its own it spread from 80 to 300 um; its placed cells overflowed 8,325 times there, and 18 times in the region at the west end (tops 44 and 46, ``runs/omm_eval_grouper_2.rst``). In global routing, M4 to M7, which carry no cell pins, keep 12% of their tracks in reserve instead of the platform's 25%, and M2 and M3 keep 15%, since the band's cells stand at about half of its area (``flow/omm_eval/route.tcl``). With 25% on M2 and M3, top 46's tree overflowed 700 times, and with 15% 92 times (top 47).
