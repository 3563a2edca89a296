Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. They worked concrete cases through it and reported the faults that they could show. A second set of cases came later from a reading of the plan and the requirements. The table keeps each fault that held for the plan, its fix, and the test or run that covers it. Testbench runs are named by their ``+test=`` plusarg (see :doc:`verification`).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two warps wait on one block in one slice. After the fill the arbiter merges their requests into one read, the return carries a single warp number, and the second warp's rays land in the first warp's entries. The second warp never completes.
     - high
     - Each ray slot of a request and of a return carries its own warp number and lane.
     - ``misses`` run (two warps missing on one block); pipeline model
   * - 2
     - At 4 rays a slot serves positions j and j + 4, so a return for slot 0 of beat 0 cannot tell lane 0 from lane 4, and one of them is never answered.
     - high at 4 rays
     - Each slot carries its lane.
     - ``make test-rays4`` (lone hit in position 4)
   * - 3
     - A fill reset alone clears the FIFO's write pointer while the read pointer keeps its value, so the read side sees more beats than the FIFO holds and replays stale beats into the miss tables. A core reset alone does the same the other way.
     - high
     - Each reset is synchronized into both domains. The FIFO is reset as one unit and neither side restarts until both have left reset. Partial answers are discarded.
     - ``core_reset`` and ``fill_reset`` runs, each with beats in the FIFO and an access in the first cycle after the reset
   * - 4
     - An answer owed across two core resets (a 1-bit epoch going 0, 1, 0), or an answer held on the port through a fill reset and then sent again, matches a reused miss entry and writes one block's states under another block's tag.
     - high
     - A 3-bit epoch in the fill domain counts core resets and is cleared by the fill reset. Stale beats are dropped at the FIFO. The L1 drops the answers it owes at a fill reset and answers within seven core resets.
     - messages model; ``core_reset`` run (late answer after a core reset)
   * - 5
     - The arbiter retires a request at grant, but the tag compare comes three edges later. In a cold warp with every miss entry busy, the missed request has nowhere to wait and its warp never completes.
     - high
     - A granted request keeps its queue entry until its compare and parks there on a miss. The grouper sends only with a credit.
     - pipeline model; ``misses`` run (cold cache, 32 distinct blocks a warp, back to back)
   * - 6
     - A valid/ready gap of four cycles inside a warp shifts every stage and puts result beat 0 at edge 21.
     - high
     - A warp's four beats come on consecutive cycles. ``hit_ready`` rises at a warp's first beat only when the whole warp has room, and stays high for the warp.
     - testbench assertion on the hit port rule; latency figure of the ``workload`` run
   * - 7
     - The index lane's arithmetic and the trip to the central grouper share one cycle, about 957 ps against 909.
     - medium
     - The lane output is registered at the lane. Latency becomes 18 of 20 edges.
     - placed timing of the top at SS
   * - 8
     - A 40 um band has about 1,460 M4 and M6 tracks for about 1,350 spine nets at the cut beside the crossbars.
     - medium
     - A band of about 60 um, with the reorder buffer in the middle of it.
     - global-route overflow and congestion map of the top
   * - 9
     - With the clock pin at the east end, the insertion delay of the result and fill-request port registers eats the time left inside their budgets.
     - medium
     - Clock and reset pins in the middle of the south edge.
     - port budget items of the top's timing
   * - 10
     - By a hand count the slices come to about 12,000 cells and the top to about 25,000 at 8 rays. No setting of ``RAYS_PER_READ`` reaches 22,000 a slice.
     - medium
     - Sizes, outline and power are derived from the first synthesis with the gap stated. Nothing is added to reach a size.
     - first synthesis cell counts in runs/
   * - 11
     - A single top core scan chain would hold about 5,100 flops.
     - medium
     - Eight top core chains.
     - scan shift simulation through every chain
   * - 12
     - With slot j serving only position j, a warp on an 8 by 4 tile whose column pairs hit two blocks in one slice needs four reads of two rays for each block, eight cycles where two reads would do.
     - high
     - Slot = (position + 2 x beat) mod 8.
     - ``misses`` run (column-shaped and 2 by 2 block patterns, batch cycles printed)
   * - 13
     - Keeping each granted request until its compare makes the credit loop about eight cycles long, so eight queue entries cannot sustain one request a cycle.
     - medium
     - A queue of 12 requests.
     - throughput figure of the ``workload`` run; queue-full cases in the ``misses`` run
   * - 14
     - After one core reset the epoch is 1 on both sides. A fill reset alone clears it to 0 in the fill domain, but the core read the epoch only during its own reset and keeps 1, so every resent request carries a stale epoch and every answer is dropped. A test that pulses the fill reset while the epoch is still 0 passes.
     - high
     - The core reloads its epoch copy through a handshake after either reset, once the fill side is up, and sends no fill request before that.
     - ``fill_reset`` run (after a core reset, so the epoch is not 0); messages model
   * - 15
     - Nothing holds ``fill_req_valid`` low during a fill reset. A miss sent near the end of the reset is answered after the L1's return path restarts, and is sent again when the core sees the reset end. The second answer arrives under a miss entry already reused for another block and installs the wrong states.
     - high
     - ``fill_req_valid`` is low from the core's sight of the fill reset until the link is up. The L1 drops answers to every request taken before its return path leaves reset.
     - ``fill_reset`` run (request during the fill reset); messages model
   * - 16
     - Two warp tables, each held for at least 10 edges, give one warp every five cycles against the required four.
     - high
     - Three warp tables; four since the grouper's write stage keeps a table busy for 13 edges.
     - throughput figure of the ``workload`` run
   * - 17
     - A core reset after beats 0 and 1 of a warp leaves the traversal unit to send beats 2 and 3, which the evaluator takes as beats 0 and 1 of a new warp. Every later warp is split, and the last beats wait for a warp that never completes.
     - medium
     - The interface states that a core reset also resets the traversal unit's port side, which restarts with beat 0 of a whole warp or a configuration beat.
     - ``core_reset`` run (reset in mid-warp)

Changes after RTL freeze
------------------------

The grouper was narrowed after RTL freeze, because the top's band congested at the grouper and its load and formed paths missed setup at SS after the clock tree (top 43: -53.8 ps). The change (commit 649f2e5) has seven parts: the group masks and group blocks without the load term, the head's drain from its masks, a clock gate for each view entry, block compares against the earlier leaders only, the first group from those compares, a one-hot table select, and the formed mask through decoded leaders. Each part is meant to keep the grouper's cycle behaviour at its ports. It was read against the specification and the RTL of the intake and lanes by a reviewer who had not seen it, who checked each part's argument against the invariants that the intake and the grouper establish, and ran the top bench at 8 and 4 rays, the four-state check, and a differential bench of the grouper before and after (94 runs, with five deliberate bugs each caught). A bounded formal equivalence stalled at the first loaded table and decided nothing.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - 18
     - No input sequence within the intake's framing (a warp's beats on consecutive cycles, tables in turn, a table reused only after its release) changes a port. ``lane_first`` now depends on that framing, where it read per-table registers before.
     - none
     - None needed.
     - ``make test-grouper-equiv`` (310 million cycles at both ray settings); the bench's twelve runs and ``make test-rays4``
   * - 19
     - With ``test_mode`` high and functional traffic, the two groupers differ, since every clock gate is open and both earlier-beat copies are rewritten in each cycle. Neither design has a function specified there, and scan shift is unaffected.
     - note
     - None. Listed as a miss of ``make test-grouper-equiv``.
     - ``make test-grouper-equiv`` (its two ``test_mode`` runs fail)
   * - 20
     - The specification described the old earlier-beat copy (merged leaders and lookups), kept a count of 1,500 flops in the two copies, and had no word on the view's per-entry clock gates.
     - text
     - The specification's grouper paragraph was reworded: leader and first-block flags in the copy, one matching earlier leader, the view gates' enable, and about 1,400 flops (1,376).
     - reading
   * - 21
     - The comment above the view's gates in ``rtl/omm_grouper.sv`` says that an entry is written whenever it holds no pending hit after the cycle. It is written only then, and not always then. The free entries are clocked in nearly every issuing cycle, which costs clock power but no function.
     - note
     - Not changed: an edit of the RTL restarts the top's build, so the comment waits for the next RTL change.
     - reading
