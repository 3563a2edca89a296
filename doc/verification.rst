Verification
============

Testbench
---------

The top-level testbench, ``omm_eval_tb``, is written from :doc:`interface` alone. It stands in for the traversal unit on the hit and result ports and for the L1 on the fill ports, and checks every output of ``omm_eval`` in every cycle in which the interface defines it. Expected results come from the reference model, a Python description of the same interface, through files that the bench reads with ``$readmemh``.

Reference model
~~~~~~~~~~~~~~~

``model/omm_ref.py`` computes the micro-triangle index by the rule of the interface, the block address and state offset in each format, the slice, local address and set under each interleave, the state of a hit, the 16-bit result field, and the effect of each configuration beat. It also holds the block contents that the bench's L1 returns: sixteen 32-bit words, each a multiply and xor-shift hash of the block address and the word number. The bench computes the same hash in SystemVerilog, so a block read from the wrong address, slice, set or beat gives wrong states. The model runs as a library or from the command line (``python3 model/omm_ref.py index U V LEVEL``, ``hit``, ``block``).

Its unit tests (``python3 -m pytest tests/model``) check hand-worked indices at levels 1 and 2, the index of the centroid of every micro-triangle at levels 1 to 5 against an exact geometric subdivision in fractions, the digit prefix property up to level 12, the address, slice and local address arithmetic, the state select in both formats, result fields, and every configuration command.

Stimulus and expected results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``model/gen_cases.py`` writes two files for each run into ``tests/cases/``. The program file holds one item a line: the power-up order, a hit beat, a configuration beat, an idle gap, a drain, a core or fill reset with the traffic condition at which to assert it and its width, a measurement window with an optional bound in cycles a warp, a check of the number of fill requests since the last check, a setting of the bench's L1 (answers held before a given beat or released after a delay, one block's answer kept back, stale answers first, ``fill_req_ready`` rate), a wait for a number of answers owed, or a check that requests were taken during a fill reset. The expected file holds, for each hit beat in program order, the result beat, the block address of each position that needs a lookup, and the interleave in force.

The result of a hit depends only on the hit, the configuration in force when it is accepted, and the block contents, which are a fixed function of the address. It does not depend on timing, on what is resident, or on resets of the fill side. All expected results can therefore be precomputed, and the bench holds no second model of the index. A core reset is an item of the program, so the generator returns the configuration to its reset values at that point, and the bench discards the expected results of every beat accepted before it. The generator also keeps a direct-mapped model of the 128 sets of each slice and gives the exact number of fill requests between two drains wherever no two blocks of the window share a set and no reset intervenes. This count shows that resident blocks stay resident, that invalidation empties the cache, and that a block is requested once whatever the number of hits waiting on it.

Behaviour of the neighbours
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The traversal unit offers the four beats of a warp on consecutive cycles and a configuration beat only between warps, holds ``hit_valid`` until a beat is taken, and takes result beats with ``result_ready`` at a rate set by the run. At a core reset it drops ``hit_valid`` and ``result_ready`` and abandons its hits, and it offers its next beat in the first cycle after the reset ends.

The L1 takes fill requests at a rate set by the run and answers each after a random delay, picking at random among the answers that are due, so answers come out of order, with random gaps between beats in some runs. At a fill reset it drops every answer that it owes, including a partly sent one, and drops every request that it takes while ``fill_rst_n`` is low. Directed cases can make it hold every answer before a given beat, release the hold a set number of core cycles later, keep back the answer for one block while the others go out, and offer stale answers before live ones. In the first fill cycle after the fill reset ends it offers a beat with the new epoch and the slice and miss entry of an answer it has just dropped, which must not be taken. A core reset does not reset the L1: the answers it owes then carry an old epoch, and it delivers them late, each as soon as a request of the current epoch holds the same slice and miss entry, so that a beat taken in error would overwrite a live miss entry. It answers within six core resets, or within seven in the ``epoch_wrap`` case, where it holds one answer across seven resets.

Every reset stays low for at least 10 ns whatever its edge count, and exactly 10 ns where a case asks for the minimum width. A reset can wait for a fill beat to be taken and then fall up to three fill cycles later. A core reset can also take a fill reset with it that falls a set number of core cycles before ``rst_n`` rises, both at the minimum width. The power-up order of the ``fill_link`` run releases ``fill_rst_n``, asserts it again two core cycles before ``rst_n`` rises, and releases it 10 ns after it fell.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Rule
     - Check
   * - result data
     - every result beat equals the expected beat of the oldest accepted hit beat not yet answered, in every cycle that ``result_valid`` is high; a result beat with no hit beat waiting fails
   * - result hold
     - ``result_valid`` stays high and ``result_data`` stable until the beat is taken
   * - hit port framing
     - ``hit_ready`` is high at beats 1 to 3 once beat 0 is taken
   * - configuration drain
     - ``hit_ready`` is low from the acceptance of a configuration beat until every earlier hit beat has been offered at the result port
   * - tag walk
     - ``hit_ready`` is low for 128 cycles after ``rst_n`` rises, and for 124 cycles after an invalidating configuration beat has drained
   * - fill request hold
     - ``fill_req_valid`` stays high and ``fill_req_addr`` and ``fill_req_tag`` stable until the request is taken, except while ``fill_rst_n`` is low
   * - fill request content
     - in every cycle that ``fill_req_valid`` is high outside a fill reset, whether or not the L1 takes it: address and tag are known, the address is the block of a hit that is waiting, the tag's slice is that block's slice under the interleave in force, and the tag's epoch is the current one (learnt from the first request after power-up, advanced by one at each core reset, 0 after a fill reset)
   * - one request a block
     - no request names a block or a tag that the L1 still owes an answer for in the current epoch
   * - fill count
     - the number of fill requests between two drains equals the model's count, where the model knows it
   * - same-block throughput
     - in ``same_block``, eight warps whose 32 hits share one resident block of one slice are accepted at no more than 4 cycles a warp, for each slice
   * - core reset
     - ``hit_ready``, ``result_valid`` and ``fill_req_valid`` are low after the fourth core edge after ``rst_n`` falls until it rises
   * - fill reset
     - ``fill_data_ready`` is low after the fourth fill edge after ``fill_rst_n`` falls, in the first fill cycle after it rises, and after the fourth fill edge after ``rst_n`` falls; ``fill_req_valid`` is low after the fourth core edge after ``fill_rst_n`` falls
   * - fill data ready
     - ``fill_data_ready`` is high from 24 fill cycles after both resets are high until 8 beats have been taken since the last reset fell, since the buffer cannot be full before then
   * - requests kept by the L1
     - in ``fill_link``, requests first offered in the core cycle in which ``fill_rst_n`` falls and in the one after were each taken during a fill reset at least once
   * - unknown outputs
     - ``hit_ready``, ``result_valid``, ``fill_req_valid`` and ``fill_data_ready`` are never unknown once the resets have first been released, nor ``result_data`` while ``result_valid`` is high, nor ``fill_req_addr`` and ``fill_req_tag`` while ``fill_req_valid`` is high
   * - progress
     - a run fails when no beat, result or fill moves for 4000 core cycles while work is waiting, or when it passes its cycle limit

The four-edge allowance at a reset is the interface's bound. The allowance for the crossing into the other domain and the 24 fill cycles for the buffer's handshake are the bench's own, because the interface gives no bound for them; the runs measure at most 12 fill cycles from the later reset release to ``fill_data_ready`` high.

Runs
~~~~

Each run is selected by ``+test=NAME``. The random runs are ``+test=random_N`` (or ``+test=random``) with ``+seed=N``, which picks the case file ``random_N`` and seeds the bench's own choices. The core clock period comes from ``+period_ns`` (default 0.909 ns). The fill clock runs at 1.25 ns in every run, with a phase offset to the core clock that the random runs vary.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
     - Design review
   * - ``workload``
     - 8 warps warm 256 blocks, 32 in each slice, then 200 warps back to back, each with four distinct resident blocks in every slice and no fill; prints ``batch_cycles`` and ``latency_cycles``; gives the activity for power
     - 6, 13, 16
   * - ``same_block``
     - a cold warp whose 32 hits share one block (one request), then 40 resident warps of one block each; prints ``same_block_batch_cycles``; then, for each slice, eight warps on one resident block of that slice, each window held to 4 cycles a warp
     -
   * - ``misses``
     - a cold cache with six warps of 32 distinct blocks back to back, filling every miss table and queue; two warps missing on one block; three warps of misses in one slice; blocks that share a set and evict each other; column-shaped and 2 by 2 block patterns in one slice (``column_batch_cycles``, ``quad_batch_cycles``); ``queue_reuse``: in each slice, 32 warps of 2 to 12 hits on twelve blocks in four sets, so that blocks evict each other, requests wait for a miss entry and resident hits queue behind released reads; empty positions, hits outside the triangle and above the level limit
     - 1, 5, 12, 13
   * - ``config``
     - every command with traffic before and after: format both ways, level limits 5, 0, 15, 12, 13 and 1 with hits at every level, each interleave followed by blocks that alias the blocks cached under the old one, invalidation, and commands 0, 5, 6 and 7 with random fields; configuration beats back to back and with gaps; random backpressure
     -
   * - ``core_reset``
     - core resets with misses outstanding and a fill beat just taken, a reset after beats 0 and 1 of a warp, a reset that returns a changed configuration to its reset values, and three resets with answers owed across them; late answers to requests taken before each reset; a hit beat offered in the first cycle after each reset; ``epoch_wrap``: in slices 2 and 6, one answer held across seven core resets of minimum width, then given first while a new miss of the same slice waits, which must complete with its own block's data
     - 3, 4, 17
   * - ``fill_reset``
     - a core reset first, so the epoch is not 0; fill resets with misses outstanding and a fill beat just taken, and with a request being offered, so that a request is taken during the reset and must be sent again; a fill beat offered in the first cycle after each reset
     - 3, 4, 14, 15
   * - ``replay``
     - ``no_replay``: in each slice, 28 cold blocks, each missed by two hits (ray slots 0 and 1) whose answer is held before beat 3, then a warp with eight more hits of the block while beat 3 is released 0 to 27 core cycles after that warp is offered, so that the fill write falls before, inside and after the later hits' tag read and compare, and the later hits arrive as the parked request is granted again; exactly one fill request a block. ``no_replay_deep``: the same, with six requests of another cold block, whose answer is kept back, queued ahead of the later warp, so that its requests take queue entries 7 to 10; exactly two fill requests a case. ``waiter_spins``: in each slice, five misses on cold blocks and resident hits behind them with every answer held for 300 cycles; exactly four requests while held (one per miss entry, no fifth), exactly one more after the release, every hit answered. ``waiter_kept``: the same, but only the first miss's answer is then kept back; the fifth block must be requested within 300 cycles from a miss entry that another answer freed
     -
   * - ``fill_link``
     - ``round_trip``: the power-up order above, then a miss whose answer is held after beat 0 and a fill reset of minimum width one fill cycle after beat 0 is taken; again after core resets that take a fill reset with them 1 to 4 core cycles before ``rst_n`` rises. ``pointer_zero``: the same with the fill reset 0 to 3 fill cycles after beat 0. ``clear_early``: a core reset of minimum width 0 to 3 fill cycles after beat 0, then a miss in the same slice that the rest of the stale answer is offered to. ``l1_keeps``: fill resets of minimum width 0 to 19 core cycles after a cold warp, with ``fill_req_ready`` high and answers held. ``buffer_kept``: ``fill_req_ready`` low, a miss, a fill reset of minimum width while the request waits, then ready high. Each case checks one request before the reset where one was taken, exactly one after it, and every hit answered with the block's data
     - 3, 14, 15
   * - ``backpressure``
     - random ``result_ready`` (50%), ``fill_req_ready`` (40%), gaps between fill beats (40%) and between warps, on resident and cold warps
     -
   * - ``random_1``, ``random_2``
     - 80 items of random traffic: random configuration beats, shared-block and column warps, empty positions, hits above the limit, random lane fields, one core reset and one fill reset at random points; the seed also sets the backpressure and the fill clock phase
     -

Finding 2 of the design review needs the design built at ``RAYS_PER_READ`` = 4, which the sign-off bench cannot do, since its runs may not change a parameter. ``tests/rays4/run.sh`` (``make test-rays4``) builds the same bench with the define ``OMM_RAYS_PER_READ=4``, which passes the parameter to the design, and runs ``rays4`` (lone hits in position 4 and in other positions, positions j and j + 4 on one block, and a batch of one block a warp), ``same_block``, ``misses`` and ``random`` with seed 1.

Figures
~~~~~~~

``batch_cycles`` is the number of cycles between the acceptance of beat 0 of the first and of the last warp of the window, divided by the number of warps less one. ``latency_cycles`` is the longest number of core edges, over the workload's measured warps, from the edge that accepts beat 0 to the edge after which its result beat 0 is valid. The other ``*_batch_cycles`` figures are reported, not judged.

Counterexamples of the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample of :doc:`model_checking` has a directed case. The bench sees only the ports, so each case checks what the ports show of its hazard.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Run
     - Seen at the ports as
   * - ``no_replay``
     - ``replay``
     - a hit stranded on a freed miss entry stops the run (progress watchdog); a second request for a block already written fails the fill count
   * - ``replay_any``
     - none
     - only extra compares, which the ports do not show
   * - ``waiter_spins``
     - ``replay``
     - tag reads are not visible; the case checks that no request goes out beyond the four miss entries while answers are held, that the fifth goes out after the release, and that the resident hits queued behind the waiting miss complete; ``waiter_kept`` checks that the waiting miss takes whichever entry frees first
   * - ``round_trip``, ``pointer_zero``
     - ``fill_link``
     - a beat popped from an unwritten or uncleared slot gives wrong states or a block written too early; a request not sent again stops the run
   * - ``clear_early``
     - ``fill_link``
     - as above, and a stale beat taken into the live miss entry gives wrong states
   * - ``l1_keeps``
     - ``fill_link``
     - the requests kept check shows that the stimulus reached its condition; a missing resend stops the run, a second one fails the fill count
   * - ``buffer_kept``
     - ``fill_link``
     - two requests for the block after the link comes up fail the fill count, and the second also fails "one request a block"
   * - ``epoch_wrap``
     - ``core_reset``
     - a stale answer taken into the live miss entry gives wrong states

Each new check was seen to fail on a bad input, with copies of the bench and cases under the build folder: an allowance of 2 fill cycles for ``fill_data_ready``, an L1 that keeps requests taken during a fill reset (caught in ``fill_link`` by "one request a block"), and the ``epoch_wrap`` case with eight resets instead of seven, where the answer's epoch is current again and the new miss returns the old block's states. A build-folder copy of the RTL without the replay of a request whose block is written between its tag read and its compare fails ``replay`` (two fill requests for one block), while ``misses`` and ``random_1`` pass on it. The ``waiter_spins`` case has not been seen to fail.

The cases of the sign-off mutation check's survivors were tried the same way, each on a build-folder copy of the RTL with the mutant applied by hand to the named slice: ``replay`` fails with the replay of ``omm_req_queue`` dropped in slice 6 (a hit stranded on a freed miss entry), with the ready bit of entry 0 inverted in the follower's slot-clash check in slice 0 (two requests with a common ray slot read together, hits left unanswered), and with ``miss_full`` of slice 4 stuck low (``waiter_kept`` sees no fifth request). In the sign-off check the replay mutant changes the state of one queue entry only, which the earlier case, draining after every block and so using the lowest entries, never reached; ``no_replay_deep`` catches it there, run with the sign-off check's own build of the mutants. The bound on the per-slice same-block windows fails when set to 3 cycles.

Limits of the testbench
~~~~~~~~~~~~~~~~~~~~~~~

Merging in the slice's request queue shows at the ports only as timing, and only for requests of different warps, because the grouper already puts every hit of one block in a warp that fits a free ray slot into one request, and a later request of that block in the same warp shares a slot with it. A request that misses a merge costs one read a warp, while each warp holds the result port for four beats, so results of the later warps are not delayed: the mutants that clear the same-block relation of a queue entry written below an older one, or keep it stale for entry 2, pass every run. Reaching a stale relation between two requests that are ready in the same cycle was tried with the ``queue_reuse`` traffic and not reached.

Two more mutants cannot be seen at the ports. One drops a bit of the OR in the return crossbar that joins the answers of several slices to one result field, but each field is answered by the one slice that holds its block, so at most one term is ever non-zero; a build-folder copy that reports two slices answering one field in one cycle printed nothing in any run. The other lets a miss entry take a new block in the cycle in which a fill is written to it, which needs a fill write to a free entry; the epoch and the rule of one answer a request exclude that, and the same copy saw none.

The bench checks ``fill_data_ready`` only until 8 beats have been taken after a reset, because it cannot see how many the core has popped. It does not check that ``hit_ready`` rises as soon as there is room, or that the tag walk after a reset ends within about 128 cycles, except through the progress watchdog and the throughput figure. In ``l1_keeps`` a request first offered two core cycles after ``fill_rst_n`` falls does not occur, because the design has dropped ``fill_req_valid`` by then; the interface would allow it up to the fourth edge. The epoch after power-up, when both resets are asserted together, is learnt from the first request rather than checked. Scan chains and ``test_mode`` are held at 0 and are covered by the scan shift simulation, not here.
