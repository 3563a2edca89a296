Model checking of the miss and fill protocol
============================================

The miss, fill, replay, invalidation and reset rules of the evaluator are checked in two Murphi models, run with rumur. The messages model covers one slice, the fill link and the L1 as interleaved events across both clock domains. The pipeline model covers one set of a slice cycle by cycle, with its request queue, miss table, read pipeline and fill writes. Both run with ``make -C model`` (target ``model``), which needs the Debian package ``rumur`` and fails if it is missing, if a model fails or if a verifier runs past five minutes. The verifier C is compiled with ``cc -O2 -mcx16`` and runs with two threads. Idle fields (free queue entries, free miss entries, empty FIFO slots, empty pipeline stages) are undefined so that they do not multiply the states.

Every rule that the models found necessary has a switch in the model. ``make -C model counterexamples`` takes each rule back in turn and passes only if every such model fails, so each counterexample below can be reproduced and each rule is seen to matter.

Messages model
--------------

``model/omm_messages.m`` holds these agents and events:

.. list-table::
   :header-rows: 1

   * - Domain
     - State
     - Events
   * - core
     - requests (hits) in lookup or parked on a miss entry, miss entries (to send, sent, assembling), one set (valid, tag, whether its data came from the tagged block), the top's one-entry fill request buffer, the read side of the FIFO, the core's copy of the epoch and the link state
     - request, lookup (hit, join, allocate), send fill request, pop a beat, write pair and tag, release parked requests, invalidate, core reset
   * - fill
     - the epoch, the write side of the FIFO, the FIFO slots
     - take a beat (push, or drop on an old epoch), epoch increment on a core reset, fill reset
   * - L1
     - answers owed (block, entry, epoch, age in core resets, beats sent)
     - take a request, offer the four beats of one answer in order
   * - crossings
     - each domain's sampled copy of the other's controls and pointer
     - one sample event per direction for the controls, one per pointer

Each synchronizer is a copy that is brought up to date by its own event, so a copy may be stale for any number of events. The controls of one direction (fill reset, write hold and fill up into the core, core reset and read hold into the fill side) are sampled together, which stands for synchronizers of equal depth.

A message that its receiver does not expect is an assertion: a beat for a miss entry that is not sent or assembling, a beat out of order, a beat read from a FIFO slot that was never written, and a push into an unread slot.

Sizes: two requests, two blocks that share the one set, two miss entries, four beats an answer, a FIFO of two beats with pointers modulo four, and an L1 that owes at most two answers. The epoch counts modulo 3 and the L1 answers within 2 core resets. This stands for 8 and 7 in the design, because a stale answer is accepted only when its age in core resets is a multiple of the modulus, so the check depends only on the age staying below the modulus.

Left out: more than one slice and the fill request arbiter, result order (the reorder buffer is outside the slice), the 128-cycle tag walk (invalidation and the walk after a core reset are one event), the contents of a block beyond which block it came from, and the fill link's bandwidth.

Pipeline model
--------------

``model/omm_pipeline.m`` has one rule, a core clock cycle, with two inputs chosen freely each cycle: a new request (block and ray slot) into a queue entry that was free at the start of the cycle, and a fill beat for a sent miss entry. The beats of one answer come in order, with gaps, and no beat of another answer in between. In each cycle, in this order:

#. A miss entry that holds four beats writes the pair and tag, frees itself and releases the requests parked on it.
#. The request in the read register is compared against the tag read at its grant. A hit frees its queue entry. A miss joins the live entry for the same block, allocates a free entry, or waits for a free entry. The miss table seen by the compare is the one registered at the start of the cycle.
#. If no write takes the macros, the oldest released request is granted, or else the oldest eligible request, together with every eligible request of the same block whose ray slot is free. Tag and data are read in the grant cycle.
#. The read pipeline advances (grant, macro read, read register, so the compare is two cycles after the grant), the beat is assembled and the new request is queued.

Sizes: a queue of three entries, two miss entries, three blocks in one set, two ray slots, four beats. Left out: resets and invalidation (invalidation only follows a drain, and resets are in the messages model), the fill request handshake (an entry counts as sent when it is allocated), the credit loop, result order, and the other 127 sets.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Check
     - Model
   * - ownership
     - at most one live miss entry per block; a parked request's entry is live and holds its block
     - both
   * - data
     - a hit returns data of the block it asked for; an installed answer carries its entry's block in all four beats; the set's data matches its tag
     - both
   * - order
     - no beat for an entry that is not waiting (so no answer is installed twice), beats in order, no FIFO slot read unwritten or overwritten unread
     - messages
   * - deadlock
     - liveness: from every state a state is reachable in which every request has been answered (messages) or the queue has drained (pipeline), and in which the link is up or a reset is asserted (messages)
     - both
   * - progress
     - a request compares without a hit at most twice (a third non-hit compare is an assertion)
     - pipeline

rumur's liveness property means that a good state stays reachable. It finds a deadlock or a request stranded for good, but not a cycle that an unfair environment could repeat forever, so repeated eviction is checked by the bound on non-hit compares instead.

Results
-------

Run with ``make -C model`` (rumur v2025.02.02, two threads). Times are those of the verifier, liveness included.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - omm_messages
     - 1,449,573
     - 6,888,744
     - 15 s
     - no error
   * - omm_pipeline
     - 447,334
     - 1,245,586
     - 27 s
     - no error

A larger run of the pipeline model is given under open points.

Rules for the specification
---------------------------

Each rule below was a choice made in writing the models, and the models pass only with it. The switch in brackets takes it back.

#. A reset may be released only after both FIFO sides have cleared their pointers and every synchronized control in both directions shows the reset (``RESET_COVERS_ROUND_TRIP``). The minimum width of 8 ``fill_clk`` cycles (10 ns) must therefore exceed the handshake round trip: the fill reset into the core's synchronizer, the read hold back into the fill side's synchronizer, and the clear. The specification must state the synchronizer depths and show that 10 ns covers the round trip.
#. A FIFO side leaves hold only when its synchronized copy of the other side's pointer reads zero (``POINTER_ZERO_TO_RUN``). A Gray pointer that jumps to zero at the clear may change several bits at once, so the copy must also be ignored while the side is in hold.
#. A FIFO side clears its pointer only after it sees the other side in hold (``CLEAR_AFTER_OTHER_HOLD``), as decided.
#. The core loads the epoch in the first cycle in which its read side runs, the link is down and its copy of fill up is high. A stale copy of fill up can make the core load the epoch while a new fill reset changes it. The model lets such a load take any value and shows it harmless: the core then sees the fill reset before that reset is released, and the L1 drops requests that it takes during the reset.
#. When the core sees a fill reset, every sent or assembling miss entry returns to "to be sent", and the top's per-slice fill request buffer is emptied (``FLUSH_REQUEST_BUFFER``). The fill request port drops its request too.
#. The L1 drops the answer to every request that it took before its return path left reset, including requests taken while the fill reset is asserted (``L1_DROPS_AT_FILL_RESET``), as the interface contract says.
#. The L1 answers within 7 core resets (``ANSWER_WITHIN``). An answer counts as given only when all four beats have been taken.
#. ``fill_data_ready`` follows the write side: it is high once the write side has left hold and the FIFO has room. The model takes beats before the core has loaded the epoch and shows that this is harmless, since such a beat carries an old epoch and is dropped, or follows a fill reset whose answers the L1 dropped. The interface (Resets) ties ``fill_data_ready`` to the buffer's hold in the same way.
#. A request whose own block is written by a fill between its tag read and its compare, the compare cycle included, is replayed: it returns to the queue with its age and without release priority (``REPLAY_RULE`` 2). A write of another block in its set does not replay it, because its miss is then real.
#. A request that finds every miss entry busy is granted again only while a miss entry is free (``WAIT_FOR_FREE_ENTRY``).
#. Released requests are granted oldest first, ahead of other requests, and a grant takes with it every eligible request of the same block, in age order, whose ray slots are free. A new request may enter only a queue entry that was free at the start of the cycle.

Counterexamples
---------------

Each counterexample is stated as a testbench case. Cycle numbers count core clock cycles from the first request.

Request stranded on a miss entry written in its compare cycle (``no_replay``)
   Found in the pipeline model with no replay: with the compare reading the miss table registered at the start of the cycle, a request joins the entry that is written in the same cycle. The write releases only the requests parked before it, so the request waits on a free entry forever and the queue never drains (invariant "parked on a live entry of its own block"). Stimulus on a cold set: cycle 1, request X0 for block B, slot 0. Cycle 2, request X1 for B, slot 1. X0 misses in cycle 4 and its fill request goes out. Cycle 6, request X2 for B, slot 0, granted in cycle 7. Beats 0 to 3 of B arrive in cycles 5 to 8, the fill write is in cycle 9, and X2 compares in cycle 9. The test sweeps the arrival of the last beat over the six cycles around X2's compare and checks that every hit on B is answered. Resolved by rule 9. Covered by the replay run.

Repeated replay by other blocks' writes (``replay_any``)
   With replay after any write to the set, a request for block C in flight while fills of A and then B (same set) are written is replayed twice and then misses, three non-hit compares. Nothing is lost, but each write of a busy set sends the requests in flight around again. Stimulus: misses on A and B outstanding, a request for C issued so that its compare follows the write of A, and again after the write of B. Rule 9 limits replay to the request's own block, and with it no request compares without a hit more than twice at this size.

Waiting request spins (``waiter_spins``)
   A request that found every miss entry busy and is granted again at once misses every cycle until an entry frees, taking the tag port each time. Stimulus: misses on as many distinct blocks of one slice as there are miss entries, answers held back, then one more miss on another block. The testbench counts tag reads while the answers are held. Resolved by rule 10, as the plan intends. Covered by the replay run.

Phantom beat from a stale hold view (``round_trip``)
   Found in the messages model when a reset may be released as soon as the other domain has sampled it. At power-up ``rst_n`` is released before the core has sampled ``fill_rst_n`` low, so the read hold drops for a moment and the fill side samples it low. The write side then leaves hold on that stale sample after ``fill_rst_n`` rises, and its copy of the read hold is later left high from the same episode. After the link is up and one request is answered with beat 0 in the FIFO, a second ``fill_rst_n`` makes the write side clear at once on the stale copy while the read side is still running, and the read side pops a beat that was never written. Stimulus: assert ``fill_rst_n`` a few core cycles before ``rst_n`` rises at power-up, release it at the minimum width, send one miss, and assert ``fill_rst_n`` again at the minimum width within three ``fill_clk`` cycles of beat 0. The testbench checks that no beat is delivered after the second reset and that the miss is sent again. Resolved by rule 1. Covered by the fill_link run.

Phantom beat from a stale write pointer (``pointer_zero``)
   With rule 1 but without rule 2, the core samples the write pointer (one beat pushed) after the fill reset is asserted, both sides clear, and the read side leaves hold with its copy of the write pointer still at one, so it pops an unwritten slot. Stimulus: one answer's beat 0 taken, and ``fill_rst_n`` asserted for the minimum width before the core pops it. The check is that no beat is delivered after the reset until the resent request is answered. Resolved by rule 2. Covered by the fill_link run.

FIFO cleared without the handshake (``clear_early``)
   A side that clears its pointer on entering hold, without seeing the other side in hold, lets the other side read a pointer that went back to zero. This is the design review's third finding, reproduced in 22 events. It is covered by the same stimulus as the two cases above, with the reset asserted in the opposite domain as well. Covered by the fill_link run.

Answer to a request taken during a fill reset (``l1_keeps``)
   The core sends a fill request after ``fill_rst_n`` falls and before it sees the reset. An L1 that keeps this request answers it after the reset with epoch 0, which is current again, and the beat arrives for an entry that is waiting to be resent. Stimulus: a miss whose fill request is offered in the first two core cycles after ``fill_rst_n`` falls, with ``fill_req_ready`` high. The testbench's L1 must drop it, and the check is that the request is sent again after the link comes up and the hit completes. Resolved by the contract (rule 6). Covered by the fill_link run.

Request kept in the top's buffer across a fill reset (``buffer_kept``)
   With ``fill_req_ready`` low, a request waits in the top's buffer when the fill reset begins. The slice returns its entry to "to be sent", the buffer keeps the request, and after the reset the L1 takes both the old request and the resent one, so two answers come for one entry. Stimulus: ``fill_req_ready`` held low, one miss, ``fill_rst_n`` asserted and released at the minimum width, then ``fill_req_ready`` high. The check is exactly one fill request for that block after the link comes up. Resolved by rule 5. Covered by the fill_link run.

Answer owed across a full epoch (``epoch_wrap``)
   An L1 that answers after as many core resets as the epoch counts (8 in the design, 3 in the model) delivers an answer whose epoch is current again, and its beats reach a free miss entry. Stimulus: one miss taken by the L1, eight ``rst_n`` pulses of minimum width, then the answer. This breaks the contract, so the testbench case answers after seven resets and checks that the answer is dropped. Resolved by the contract (rule 7). Covered by the core_reset run.

Open points
-----------

The bound on non-hit compares shows progress only at the model's size. With the design's 12 queue entries and eight ray slots, more released requests of one block may need more reads than fit before the next fill write of the set, so a request can miss more than twice. Each fill still serves its oldest released requests first, so the count stays bounded, but this was argued and not checked.

The pipeline model was run once by hand with a queue of four entries and its liveness property removed, because the liveness pass at that size did not finish within ten minutes. It is not part of ``make -C model``.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - omm_pipeline, queue of 4, safety only
     - 15,194,080
     - 52,382,392
     - 506 s
     - no error, so no request compared without a hit more than twice

Deadlock at that size, and every size of the design, remains unchecked.

The message model's synchronizers may stay stale for any number of events, which is harsher than the real two- or three-flop synchronizers. Rules 1 and 2 are what make it pass, and rule 1 stands for the minimum reset width, so it holds in the design only if the round trip is shown to fit in 10 ns.
