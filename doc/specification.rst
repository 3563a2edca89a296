Opacity micromap evaluator
==========================

The opacity micromap evaluator sits in each of the 96 ray-tracing cores of the GPU. The traversal unit sends it hits on alpha-tested triangles, eight to a cycle, and it returns the opacity state of the micro-triangle that each hit falls in, so that only hits in unknown states reach the any-hit shader. States are kept in a cache of micromap blocks spread over eight bank slices, and missing blocks are fetched from the L1.

The design is built on ASAP7 at 1.1 GHz as a top level, ``omm_eval``, and one hardened partition, the bank slice ``omm_slice``, which is placed eight times (``u_slice_0`` to ``u_slice_7``). Each slice holds one ``fakeram7_128x64`` tag macro and four ``fakeram7_64x256`` data macros, 40 macros in all. The ports and all behaviour visible at them are specified in :doc:`interface`. This document describes how the design meets that interface.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Meaning
   * - ``RAYS_PER_READ``
     - 8
     - ray slots in a slice request, and state selects in a slice; 4 is the only other setting

At 8 rays, slot j of a request takes position p of beat b where j = (p + 2b) mod 8. A slot is then a 4:1 choice, and the lanes of one column of a warp's 8 by 4 tile fall in different slots, so two blocks that split a warp by columns are each read in two cycles. At 4 rays, slot j serves the positions whose 8-ray slot is j or j + 4. Every ray slot of a request and of a return carries its own warp number and lane, because the arbiter merges requests of different warps and because below 8 rays a slot serves more than one position.

Top level
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - intake
     - ``omm_intake``
     - port register, warp framing, configuration decode, drain control, ``hit_ready``
   * - index lanes (8)
     - ``omm_index_lane``
     - micro-triangle index, block address and state offset of one position; registered at the lane, with a copy of the configuration registers of its own
   * - grouper
     - ``omm_grouper``
     - a write stage for the lanes' outputs, then four 32-entry warp tables filled in turn; the oldest complete table issues, and each cycle, for each slice with a credit, it sends the oldest pending hit's block with every pending hit of that block that fits a free ray slot
   * - request crossbar
     - ``omm_req_xbar``
     - builds and registers each slice's request toward the slices
   * - return crossbar
     - ``omm_ret_xbar``
     - registers the eight slices' returns and steers each ray's state to its reorder-buffer entry
   * - reorder buffer
     - ``omm_rob``
     - eight warps (32 beats) in flight, indexed by an internal warp number; releases result beats in hit order
   * - fill arbiter
     - ``omm_fill_arb``
     - round-robin of the slices' fill requests onto the fill request port, with the global address and tag
   * - fill FIFO
     - ``omm_fill_fifo``
     - 8 beats from ``fill_clk`` to ``clk`` with Gray pointers, epoch, stale-beat drop, fill link state
   * - wrappers
     - ``omm_sync``, ``omm_clock_gate``
     - two-stage synchronizer, and the kit's integrated clock gate

Warps arrive every 4 cycles, and a table stays busy from the acceptance of its warp's first beat until its release reaches the intake. Without the grouper's write stage that took 12 edges, which three tables served exactly; with two, warp 2 waited until edge 10 instead of edge 8, one warp every 5 cycles. The write stage adds an edge, and with three tables the bench's workload then took 4.33 cycles a warp, so there are four tables.

Only one table issues at a time, so the selection logic spans 32 entries rather than 128. Hits are grouped by block as their beats are written: each hit is compared with the earlier hits of its table, and the table keeps, for each entry, the number of the oldest entry of the same block (its leader), whether the entry is a leader, and whether it belongs to its slice's first block. The issue side then needs no block compare. For each slice it holds two entry masks, the group being sent and the next group, and a mask of the leaders not yet grouped. A slice sends from its group, or from its next group when the group is empty, one hit a ray slot, the oldest first. Whenever a slice's next group is free, the hits whose leader is the slice's oldest remaining leader become its next group. A table's first groups are known from its write, so the next table issues in the cycle after the last request of the current one.

The grouping was moved to the write side because choosing a slice's next block at issue time took a compare against the chosen block, a priority over 32 entries and a 32:1 select in one loop, which placed at 1,786 ps against the 909 ps period (top 7). The 220 compares of 18 bits on the write side cost about a third more logic in the grouper. A warp whose blocks are spread evenly, four to a slice, then takes 4 cycles, and so does a warp whose 32 hits share one block. A warp with more blocks in one slice takes as many cycles as that slice has requests to send, because the other slices wait for the next table. Issuing from every table at once would recover those cycles for about 19,000 more cells, so it was not done.

The lanes stand over their hit positions along the south edge, up to 400 um from the grouper, so their outputs are registered again at the grouper before any compare (top 14: 180 ps of wire and 290 ps of fan-out before the first compare cell). Both sides of the grouper read flops of their own rather than a select among the tables. The beats 0 to 2 of the warp being written are kept a second time, with their slices, blocks, leader flags and first-block flags, and the block compares read that copy. A block's oldest entry in the table is its leader, so if a hit's block appeared in an earlier beat, exactly one earlier leader matches the hit. The hit's leader is then that leader's entry number, and it belongs to the first block when that leader does. Only the hits of its own beat need a search. The head table's entries are copied into the issue view when the table loads, each slice one-hot, with the last beat taken from the lanes when it is written in the loading cycle. Each view entry has a clock gate of its own, so that the view's enables do not wait for the load decision. It opens in a cycle in which a table holds a complete warp or a warp's last beat is written, for an entry that has no pending hit or that sends its hit with no older pending hit of its slice in its ray slot. Every entry meets that condition at a load, and an entry without a pending hit is read by none of the issue side's masks, so the values it takes between loads are never used. The write side's compares first ran through the table select's fan-out, a 3:1 select, the compare and a ripple of 13 priority cells; the issue side's loop began with the same select and a slice decode (top 12 and top 13 placed reports). The two copies hold about 1,400 flops.

``hit_ready`` rises at a warp boundary only when a warp table and a reorder-buffer entry are free, so the four beats of a warp always arrive on consecutive cycles. A gap inside a warp would shift every later stage and break the latency bound.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - request queue and conflict arbiter
     - ``omm_req_queue``
     - 12 requests; grants the oldest request not waiting on a fill, with every queued request of the same block whose ray slots are free
   * - tag memory
     - ``omm_tag_ram``
     - wraps ``fakeram7_128x64``: 128 sets, direct mapped, valid bit and 8-bit tag
   * - data memory
     - ``omm_data_ram`` (4 copies)
     - wraps ``fakeram7_64x256``; pair 0 holds sets 0 to 63 and pair 1 sets 64 to 127, the west macro of each pair block bits 255:0 and the east macro bits 511:256
   * - read register
     - in ``omm_slice``
     - 512 bits from the pair that was read
   * - state selects
     - ``omm_state_select`` (``RAYS_PER_READ`` copies)
     - 256-way 2-bit select, or 512-way 1-bit select in two-state format, as a 128-way half beside each macro column and a final 2:1
   * - miss table
     - ``omm_miss_table``
     - 4 entries, one 512-bit staging register for beat assembly, then one write of the pair and the tag

A granted request keeps its queue entry until its tag compare, which frees it on a hit and parks it on a miss. A parked request joins the miss entry of its block, allocates a free entry, or waits for one. When the fill of an entry has been written, the requests parked on it are granted again, ahead of other requests, and read the block. Without the parked state, a request that missed in a cold warp with every miss entry busy would have nowhere to wait, and its warp would never complete. Keeping entries until the compare lengthens the credit loop from the grouper's issue to a freed entry to about eight cycles, which is why the queue holds 12 requests.

A request whose own block is written by a fill between its tag read and its compare, the compare cycle included, is replayed: it returns to the queue instead of counting as a miss, so that it neither joins an entry that has just been written nor asks for the block again. A write of another block in its set does not replay it, because its miss is then real. A request that finds every miss entry busy waits, and is not granted again until an entry frees. Released requests are granted oldest first, ahead of other requests. These rules come from the model checks in :doc:`model_checking`.

The slice is told only its 15-bit local block address, with the interleave bits removed by the top, so all eight copies are identical.

Slice ports
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, and the core reset from the top's synchronizer
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains
   * - ``cfg_format``
     - in
     - 1
     - 1 four-state, 0 two-state
   * - ``walk_start``
     - in
     - 1
     - invalidate all 128 sets
   * - ``busy``
     - out
     - 1
     - walk in progress, or a queue or miss entry in use
   * - ``req_valid``, ``req_block``
     - in
     - 1, 15
     - request and its local block address
   * - ``req_rays``
     - in
     - 18R
     - slot j in bits 18j+17:18j: valid, warp number (3), lane (5), state offset (9)
   * - ``req_credit``
     - out
     - 4
     - queue entries freed in this cycle
   * - ``ret_valid``, ``ret_rays``
     - out
     - 1, 11R
     - return; slot j in bits 11j+10:11j: valid, warp number (3), lane (5), state (2)
   * - ``fill_req_valid``, ``fill_req_ready``
     - out, in
     - 1
     - fill request handshake with the top's one-entry buffer
   * - ``fill_req_block``, ``fill_req_entry``
     - out
     - 15, 2
     - local block address and miss entry
   * - ``fill_link_up``
     - in
     - 1
     - the fill link is up
   * - ``fill_valid``, ``fill_entry``, ``fill_beat``, ``fill_word``
     - in
     - 1, 2, 2, 128
     - fill beat for this slice, on the shared fill bus

Every slice input is registered at the slice edge and every output comes from a register, so each path between the levels is a full-cycle path through the spine.

Latency
-------

Counted in core clock edges from the edge that accepts a warp's beat 0 to the edge after which its result beat 0 is valid, for a warp whose 32 blocks are resident and spread four to each slice:

.. list-table::
   :header-rows: 1

   * - Stage
     - Edges
     - Running total
   * - intake register, index lane, lane output register
     - 3
     - 3
   * - grouper write stage
     - 1
     - 4
   * - wait for the warp's last beat (beat 0 only)
     - 3
     - 7
   * - grouper issue, four requests to one slice
     - 4
     - 11
   * - request built in the crossbar from the registered issue decision
     - 1
     - 12
   * - spine to the slice input register
     - 1
     - 13
   * - queue and grant
     - 1
     - 14
   * - macro read (clock to output 0.218 ns, typical view)
     - 1
     - 15
   * - read register
     - 1
     - 16
   * - state select and tag compare to the return register
     - 1
     - 17
   * - spine to the top return register
     - 1
     - 18
   * - reorder-buffer write
     - 1
     - 19
   * - result port register
     - 1
     - 20

The grouper registers its issue decision and the request crossbar builds the request from it a cycle later, so that the table compare and the crossbar's slot select are not one path. The last of the 20 allowed edges went to the grouper's write stage, which placement called for. The testbench's workload measures 20. The result registers stand along the whole south edge and ``result_ready`` arrives with 410 ps of the cycle gone, so each position's result register takes the reorder buffer's advance at a clock gate, and the beat that left is marked free a cycle later. Each index lane keeps a copy of the configuration registers, which change only while the pipeline is drained. Throughput is one warp every four cycles: the intake takes one beat a cycle, and each slice does one block read a cycle.

Outline
-------

The outline is fixed at RTL freeze (commit 216c5b1) and derived in the floorplan document. The slice's core holds its 2,830 um2 of cells (after the scan swap) at 54% of the area that its five macros and their halos leave free, which is 5,234 um2 beside 7,495 um2 kept out, so the core is 12,729 um2. Its shape follows from the top: four slices and three 10.8 um channels across a 1.6:1 outline, and two slices and the 64.26 um band down it, give a core of 111.456 by 114.21 um and a die of 113.616 by 116.37 um. The top's die was first 4 x 113.616 + 3 x 10.8 + 2 x 3.24 = 493.344 um wide and 2 x 116.37 + 64.26 + 8.1 + 3.24 = 308.34 um tall. Global routing of that band did not clear the grouper's overflow (top 16), so the band was raised to 80.46 um with the slice unchanged. The top's die was then 2 x 116.37 + 80.46 + 8.1 + 3.24 = 324.54 um tall and 1.6 x 324.54 = 519.264 um wide, which left 16.2 um at the west and east edges, where rows beside the slices took cells far from the band. Without those rows the edges are plain channels of at most 12 um, so the band gives up 12 rows and the channels between slices widen to 11.88 um: the top's die is now 2 x 116.37 + 77.22 + 8.1 + 3.24 = 321.3 um tall and 1.6 x 321.3 = 514.08 um wide, which leaves (514.08 - 4 x 113.616 - 3 x 11.88) / 2 = 11.988 um at the west and east edges, and it is 1.600 to 1.

Clocking and reset
------------------

``core_clk`` (port ``clk``) clocks everything except the fill FIFO's write side, the epoch and the fill reset synchronizer, which ``fill_clk`` clocks. The tree of ``core_clk`` is built from its pin in the middle of the south edge, so that the port registers' insertion stays short. The tree of ``fill_clk`` is built from its pin at the east end of the south edge, beside the fill ports, since everything it clocks is in the fill path at the east end of the band. The slices are left off the tree while it is built. Each slice's clock pin is then fed from the point of the top's tree that is the slice's own insertion (its view's clock tree path, 264 ps at the slow corner) ahead of the mean arrival of the top's registers, through a buffer beside that point and one at the pin, so that the slice's registers meet the top's registers that face them, as the port budgets of :doc:`floorplan` assume.

Both resets are synchronized in their own domain and used synchronously, because the kit's scan flops have no asynchronous reset. Each reset is also synchronized into the other domain. The crossings are:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - FIFO write pointer (Gray) to the core, read pointer (Gray) to the fill side
     - two-stage synchronizers
   * - FIFO data words
     - qualified by the synchronized write pointer
   * - each reset into the other domain, and each side's hold state
     - two-stage synchronizers
   * - fill side up, to the core
     - two-stage synchronizer
   * - epoch, to the core
     - qualified by the synchronized fill-side-up signal; the epoch is static while it is high

The FIFO is reset as one unit. Its write side holds while the fill reset or the core reset (synchronized into the fill domain) is active, and its read side holds while the core reset or the fill reset (synchronized into the core domain) is active. A side stops pushing or popping as soon as it holds. The read side publishes that it has stopped, and the write side clears its pointer only when it sees that, and then publishes that it has cleared. The read side clears its pointer only while it sees the write side cleared. The read side resumes once its own reset has ended, it sees the write side cleared and its copy of the write pointer reads zero. The write side resumes only after it sees the read side running again and its copy of the read pointer reads zero. Either reset therefore clears both pointers, and neither side restarts until both have cleared and each direction's synchronizer has shown it. Clearing one pointer while the other side still runs would make the read side see up to 12 beats in an 8-beat FIFO and replay stale beats into the miss tables. A Gray pointer that jumps to zero at a clear can change several bits at once, so each side ignores its copy of the other pointer while it holds.

Every synchronizer is two flops deep. The core reset's synchronizer gives its second stage to the gates on ``hit_ready`` and ``result_valid``, which stand beside their pins, and the rest of the core domain takes the reset from a register after that stage, a cycle later, so that the reset's wide tree is a register-to-register path of its own (top 16 had the port gates on far leaves of that tree, 106 ps short). The ports are therefore gated from the first cycle of the synchronized reset, as before, and the core logic enters and leaves reset one cycle later. The handshake waits on levels, not on time, so the length of a reset matters only in that both domains must see it. The minimum of 10 ns is eight fill clock cycles and eleven core clock cycles, where two of the receiving clock would do.

The epoch is a 3-bit counter in the fill domain. It advances when the fill side sees a core reset begin and is cleared by the fill reset. The fill side is up when it has left its hold, and the epoch is then static. The core loads its copy of the epoch in the first cycle in which its read side runs and its synchronized copy of "fill side up" is high, and the fill link is up at the core from then on. A core that read the epoch only during its own reset would keep a stale copy after a fill reset alone, tag every resent request with it, and have every answer dropped.

While the fill link is down at the core, no fill request is sent, the top's per-slice fill request buffers and the port's pending request are emptied, and every slice returns its sent miss entries to "to be sent". A partly assembled answer is overwritten by the resent answer, whose beats start again at beat 0. When the link is up again, the requests are sent with the new epoch. Holding requests back during the fill reset keeps a request from being answered both before and after the reset, which would let the second answer be installed under a reused miss entry.

A core reset alone empties the pipeline, the reorder buffer and the miss tables, walks the 128 tag sets of every slice to invalid (128 cycles) and advances the epoch. A fill reset alone empties the FIFO, clears the epoch and any partly assembled answer in the miss tables, and every outstanding fill request is sent again after it ends. ``hit_ready`` is low while the core domain is in reset, during the tag walk and while a configuration beat drains. ``fill_data_ready`` is high while the FIFO's write side runs and the FIFO has room.

Test
----

Scan uses the kit's scan flops. Chains never cross a clock domain, so they need no lockup latch, and no chain ends on a synchronizer's first stage. The slice has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``, declared in its RTL. The top has eight core chains and one fill chain of its own on ``scan_in[8:0]`` and ``scan_out[8:0]``, and takes slice i's chains to ``scan_in[12+4i:9+4i]`` and ``scan_out[12+4i:9+4i]``. In ``shift`` mode ``test_mode`` holds the internal resets inactive and opens every clock gate, and both clocks run at 10 ns.

Power
-----

The static IR-drop budget of 2.5% a rail is shared as 1.0% in the slice and 1.5% at the top, because the two drops add. For IR analysis each data macro counts 3.5 mW and the tag macro 1.5 mW.

Kit update
----------

After both levels close, a build-time script derives the updated kit from the installed one: every SLVT flop, latch and clock gate, and the smallest drive of every inverter and buffer, are banned, and wire capacitance rises 10% on M1 to M3 and 6% on M4 to M7, in the layer RC and the extraction rules alike. The ECO runs on the closed slice and top databases. Banned cells are swapped and timing is repaired by sizing and buffering in place, with macros, pins and outline unmoved. The slice's read path and the spine are the paths that the capacitance increase hurts most, so the first closure keeps setup margin there.
