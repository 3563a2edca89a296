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

``model/gen_cases.py`` writes two files for each run into ``tests/cases/``. The program file holds one item a line: the power-up order, a hit beat, a configuration beat, an idle gap, a drain, a core or fill reset with the traffic condition at which to assert it and its width, a measurement window with optional bounds in cycles a warp and in edges of latency, a check of the number of fill requests since the last check, a setting of the bench's L1 (answers held before a given beat or released after a delay, one block's answer kept back, stale answers first, ``fill_req_ready`` rate), a wait for a number of answers owed, or a check that requests were taken during a fill reset. The expected file holds, for each hit beat in program order, the result beat, the block address of each position that needs a lookup, and the interleave in force.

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
   * - spread throughput
     - in ``workload``, the 200 measured warps, and in ``same_block``, each window of 16 position-aligned warps, are accepted at no more than 4 cycles a warp
   * - latency
     - in the same windows, result beat 0 of every warp whose beat 0 has a lookup is valid no more than 20 core edges after the edge that took beat 0, the count of the specification's latency table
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
     - 8 warps warm 256 blocks, 32 in each slice, then 200 warps back to back, each with four distinct resident blocks in every slice and no fill; prints ``batch_cycles`` and ``latency_cycles``, and holds the window to 4 cycles a warp and 20 edges; gives the activity for power
     - 6, 13, 16
   * - ``same_block``
     - a cold warp whose 32 hits share one block (one request), then 40 resident warps of one block each; prints ``same_block_batch_cycles``; then, for each slice, eight warps on one resident block of that slice, each window held to 4 cycles a warp; then, in eight rotations, 16 warps whose four resident blocks in each slice sit in one hit position, one block a beat, so that over the rotations each position is the only one that can give each slice its first block, each window held to 4 cycles a warp and 20 edges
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
   * - ``entry_reuse``
     - in each slice, for each queue entry j from 0 to 6 and each entry above it: the request queue full of twelve requests of one cold block, each on ray slot 2, the oldest in entry j and the youngest (up to three) in chosen entries above it, and a resident warp waiting for a credit. When the block is written the twelve are granted oldest first, one a cycle, and the resident request takes entry j, the first to free, while the youngest are still ready; it must be read on its own block. Requests of a block whose answer is kept back hold the entries below j and the chosen entries until that block is answered, so that the youngest requests land there. Exactly two fill requests a case, 200 cases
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

``batch_cycles`` is the number of cycles between the acceptance of beat 0 of the first and of the last warp of the window, divided by the number of warps less one. ``latency_cycles`` is the longest number of core edges, over the workload's measured warps, from the edge that accepts beat 0 to the edge after which its result beat 0 is valid. The bench holds ``batch_cycles`` to 4 and ``latency_cycles`` to 20, as well as printing them. Of the other ``*_batch_cycles`` figures, only the windows that a case bounds are judged, and those print a note rather than a figure; the rest are reported, not judged.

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

Each new check was seen to fail on a bad input, with copies of the bench and cases under the build folder: an allowance of 2 fill cycles for ``fill_data_ready``, an L1 that keeps requests taken during a fill reset (caught in ``fill_link`` by "one request a block"), and the ``epoch_wrap`` case with eight resets instead of seven, where the answer's epoch is current again and the new miss returns the old block's states. A build-folder copy of the RTL without the replay of a request whose block is written between its tag read and its compare fails ``replay`` (two fill requests for one block), while ``misses`` and ``random_1`` pass on it. The ``waiter_spins`` case has not been seen to fail. The latency and spread throughput bounds were seen to fail on a build-folder copy of the RTL with the sign-off check's mutant 93 applied by hand (below): ``same_block`` fails at 21 edges, and at 4.60 cycles a warp with the latency bounds taken out of a copy of its cases; the workload's bounds fail on a copy of its case with latency bounds of 15 to 19 edges, since it measures 20.

The cases of the sign-off mutation check's survivors were tried the same way, each on a build-folder copy of the RTL with the mutant applied by hand to the named slice: ``replay`` fails with the replay of ``omm_req_queue`` dropped in slice 6 (a hit stranded on a freed miss entry), with the ready bit of entry 0 inverted in the follower's slot-clash check in slice 0 (two requests with a common ray slot read together, hits left unanswered), and with ``miss_full`` of slice 4 stuck low (``waiter_kept`` sees no fifth request). In the sign-off check the replay mutant changes the state of one queue entry only, which the earlier case, draining after every block and so using the lowest entries, never reached; ``no_replay_deep`` catches it there, run with the sign-off check's own build of the mutants. The bound on the per-slice same-block windows fails when set to 3 cycles. Mutant 93 holds one of the grouper's 64 compares of a hit position's slice against a slice number, position 6 against slice 0, at 0 where it picks the first block of each slice in a beat. In the RTL of that draw, before the grouper's narrowing, a table whose slice 0 hits are all in position 6 then had no first group in slice 0, and that slice forms its first group a cycle after the table loads, so the table issues in 5 cycles rather than 4. The results are unchanged, and random traffic seldom puts every hit of a slice in one position, so the position-aligned windows of ``same_block`` were added: on a build-folder copy of the RTL with the mutant, ``same_block`` fails in the rotation that puts slice 0 in position 6 (21 edges of latency, 4.60 cycles a warp), and the other eleven runs pass. The ``entry_reuse`` run answers the survivors that keep the same-block relation of a queue entry j with an older entry k above it stale when entry j is written again (j = 2, k = 3 at the top; j = 5, k = 6 in the slice's draw): on a build-folder copy with that one relation kept, in every slice, the run fails for each of the 63 pairs with j from 0 to 6, each in the case whose oldest request sits in entry j and one of whose youngest sits in entry k (the resident request is read with the other block and returns its states).

Limits of the testbench
~~~~~~~~~~~~~~~~~~~~~~~

Merging in the slice's request queue shows at the ports only as timing, and only for requests of different warps, because the grouper already puts every hit of one block in a warp that fits a free ray slot into one request, and a later request of that block in the same warp shares a slot with it. A request that misses a merge costs one read a warp, while each warp holds the result port for four beats, so results of the later warps are not delayed, and the interface gives no cycle bound that a test could hold such a case to. The mutant that clears the same-block relation of a queue entry written below an older one therefore passes every run: it only ever drops a merge. A stale relation that is wrongly set, on the other hand, reads a request with another block's states, which ``entry_reuse`` shows for entries 0 to 6. For an entry j above 6 it does not: the resident request comes with the credit of entry j about eight cycles after that entry is granted, and takes entry j only if the four requests granted after it, and a younger one that is still ready, all lie above j; from entry 7 up there are fewer than five entries above j. The mutants that keep entry 10 from ever being granted as a follower, or clear the follower flag of entry 6, also only drop merges and pass every run for the same reason as the relation cleared to 0.

Two more mutants cannot be seen at the ports. One drops a bit of the OR in the return crossbar that joins the answers of several slices to one result field, but each field is answered by the one slice that holds its block, so at most one term is ever non-zero; a build-folder copy that reports two slices answering one field in one cycle printed nothing in any run. The other lets a miss entry's block register take a new block in the cycle in which a fill is written to that entry. Only a free entry takes a new block, so this needs a fill write to a free entry, which the epoch and the rule of one answer a request exclude; the same copy saw none. An L1 that answers a tag it was never given, or answers after eight core resets, breaks the interface; the interface defines no outcome for it, so no check could tell the mutant from the design there.

The bench checks ``fill_data_ready`` only until 8 beats have been taken after a reset, because it cannot see how many the core has popped. It does not check that ``hit_ready`` rises as soon as there is room, or that the tag walk after a reset ends within about 128 cycles, except through the progress watchdog and the throughput bounds. Latency is bounded only in the resident windows of ``workload`` and ``same_block``, where ``result_ready`` stays high, and only for result beat 0, which the specification counts. In the position-aligned windows beat 0's hits are each their slice's oldest and go out first, so those warps measure 17 edges, and a table that issues a cycle late fails the bound only from the fourth such warp in a row; the throughput bound sees it too. The ``rays4`` build holds no latency bound, because the specification's count is for eight rays a read, and doubles each throughput bound to 8 cycles, which the position-aligned windows meet at 4. In ``l1_keeps`` a request first offered two core cycles after ``fill_rst_n`` falls does not occur, because the design has dropped ``fill_req_valid`` by then; the interface would allow it up to the fourth edge. The epoch after power-up, when both resets are asserted together, is learnt from the first request rather than checked. Scan chains and ``test_mode`` are held at 0 and are covered by the scan shift simulation, not here.

Coverage
--------

The sign-off check ``coverage`` builds the bench with Verilator's line coverage, runs every run of the bench, and counts the lines of the RTL and its branches (both arms of each ``if`` and ``?:``, and each case item). The copies of a module count as one, so the eight slices count as one slice. The bar is 90% of each. ``tests/ci.sh`` runs the check at both levels, in the same ``signoff`` calls as the bench.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Run
   * - ``omm_eval``
     - 803 of 803
     - 261 of 261
     - ``signoff run signoff/omm_eval.toml --only lock,design,bench,coverage,mutants``, RTL of commit d388705, the top's mutants run below, 12 runs
   * - ``omm_slice`` (the top's bench, copy ``dut.u_slice_0``)
     - 229 of 229
     - 83 of 83
     - ``signoff run signoff/omm_slice.toml --only lock,design,bench,coverage,mutants``, RTL of commit d388705, the slice's mutants run below, 12 runs

No line is excluded, and the configurations have no ``[[coverage.exclude]]`` entry. Full line and branch coverage says that every statement and every arm ran at least once, nothing about the conditions inside an expression, the toggles of a bus or the order of events: the counts are statement and branch counts only.

Mutants
-------

The sign-off check ``mutants`` draws 30 mutants over all modules and 20 more in control logic, and counts those that make a run fail or hang. The slice's configuration has the same bars as the top's, so its draw is run too, with the top's bench. Both runs in the table were ``signoff run CONFIG --only lock,design,bench,coverage,mutants``, each into a folder of its own, on the RTL of commit d388705 (the core reset's port copy for ``hit_ready`` and ``result_valid``, a port clock gate for each hit position, the grouper's write stage clocked without a gate) and the bench of commit fdc68de (position-aligned windows in ``same_block``, latency and throughput bounds). All 12 runs of the bench passed in both, and in a separate ``signoff run signoff/omm_eval.toml --only lock,design,bench``. The draws and their verdicts are the same as in the previous runs, the top's on the same RTL (19 minutes) and the slice's on commit 9733ab8 (4 minutes), since which the slice's modules have not changed.

.. list-table::
   :header-rows: 1

   * - Configuration
     - RTL
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Check time
     - Survivors
   * - ``signoff/omm_eval.toml``
     - d388705
     - 28 of 30 (one more proved equivalent and redrawn)
     - 19 of 20
     - 630 s (11 minutes)
     - 20, 26, 99
   * - ``signoff/omm_eval.toml``
     - the grouper's narrowing (below)
     - 28 of 30
     - 19 of 20
     - 756 s (13 minutes, three jobs)
     - 20, 25, 99
   * - ``signoff/omm_slice.toml``
     - d388705
     - 30 of 30
     - 16 of 20 (one more set aside by the check's rule and redrawn)
     - 207 s (3.5 minutes)
     - 95, 96, 105, 108

On the RTL with the grouper's narrowing the top's draw changes only in the grouper's mutants, and the same three mutants survive, the return crossbar's now numbered 25 (``build/signoff/bench_top44``, run on the working tree of that change).

The survivors that ``entry_reuse`` was written for, 108 of the top's earlier draw (the relation of entries 3 and 2, slice 3) and 91 of the slice's (entries 6 and 5), are caught by it. Survivor 93 of the draw after commit 57416e3, the grouper's compare of position 6 against slice 0 stuck at 0 where it picks a slice's first block, is caught by the position-aligned windows of ``same_block`` (21 edges of latency against the bound of 20).

No run of the bench can fail on the seven survivors that remain. Three of them only drop merges in the request queue, which the interface allows ("may share a read") and bounds by no cycle count. Two change nothing that a neighbour keeping to the interface can bring about, and two change slice outputs only in cycles in which the top does not read them. An assertion on internal signals cannot stand in the bench either. The sign-off bench may not reach inside ``dut``, and the mutation check flattens the design before it mutates it, so the instances that such an assertion names do not exist in the mutant runs. Each survivor is therefore answered by a formal check of its own module, described below, which the sign-off check does not run and whose outcome does not change its counts.

.. list-table::
   :header-rows: 1

   * - Level and mutant
     - Change
     - Outcome
   * - top 20
     - ``omm_req_queue.sv:218``, slice 4: the same-block relation of entries 8 and 7 is cleared in every cycle in which entry 8 is not written
     - not equivalent, but seen only as timing at the ports; the queue's relation check fails on it in cycle 11, two valid entries of one block whose relation reads 0
   * - slice 95
     - ``omm_req_queue.sv:152``: entry 10 always blocked as a follower
     - the queue's grant check fails on it in cycle 12, a ready request of the leader's block left out of the grant
   * - slice 105
     - ``omm_req_queue.sv:151``: entry 6 never a follower
     - the queue's grant check fails on it in cycle 8, as for slice 95
   * - top 25 (26 in the draw of d388705)
     - ``omm_ret_xbar.sv:79``: in field 239 (warp 7, beat 1, position 7), bit 0 of the answers of slices 0 and 1 is dropped where the answer of slice 2 is ORed in
     - proved equivalent to the design as long as no two slices answer one field in one cycle, which the design ensures (below); without that assumption the check fails in the first cycle
   * - top 99
     - ``omm_miss_table.sv:99``, slice 7: a fill write to miss entry 2 no longer keeps the entry's block register from being loaded by an allocation in the same cycle
     - proved equivalent to the design for any L1 that answers only requests it has taken, once each, and drops its answers at a reset; without that assumption the check fails in the third cycle, after two answers to the free entry 2
   * - slice 96
     - ``omm_miss_table.sv:126``: the slice's ``fill_req_block`` register loads during a reset
     - not seen at the top, whose fill arbiter reads the block only with ``fill_req_valid``; the slice's request hold check fails on it in cycle 134, a core reset in the cycle in which a new miss entry is to be requested
   * - slice 108
     - ``omm_slice.sv:352``: ``busy`` leaves out the registered ``walk_start`` for the first cycle of a walk
     - not seen at the top, whose intake does not read ``busy`` in the first three cycles of a walk; the slice's busy check fails on it in cycle 130, the first invalidation after the walk of the reset

Formal checks of the survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/formal/run.sh [OUT]`` (default ``build/formal``) applies each survivor by hand to a copy of the RTL under OUT, with ``tests/formal/mutate.py``, and runs SymbiYosys on the checks below. Each check is expected to prove on the RTL and to fail with a counterexample on each of its mutants, and each equivalence is expected to fail once its assumption is taken out. Any other outcome, including an error, a time-out or an undecided proof, is listed as missed, and the script then exits with an error.

The request queue check (``queue_merge.sv``) holds two properties of ``omm_req_queue`` once a reset has been taken. The relation check holds the same-block and slot-conflict relations of two valid entries to the comparison of their blocks and ray slots. The grant check holds the grant rule of the specification: when the queue grants, every ready entry with the leader's block is granted with it, unless an older ready entry of that block shares one of its ray slots. The queue only copies and compares block addresses, so a trace that breaks either property has a counterpart that holds no more than 13 distinct addresses at a time, the twelve entries' and the incoming one. The check therefore draws incoming addresses from 16 values, which keeps the induction within a minute.

The slice check (``slice_ports.sv``) holds two properties at the ports of ``omm_slice``, with the read data of the five macros left free. The busy check holds ``busy`` high from the second edge after ``walk_start`` is sampled, and the request hold check lets ``fill_req_block`` and ``fill_req_entry`` change only at an edge after which ``fill_req_valid`` is high. Its mutants need a core reset first and then, for both, the end of the reset's 128-cycle walk, so they are searched to a depth of 160 cycles.

The two equivalence checks put the design's module and a copy with the mutant side by side, with the same inputs and from a start of zeros, and compare every output in every cycle. ``ret_xbar_equiv.sv`` assumes that no two slices' registered returns name the same field in one cycle. The design keeps to that: the grouper sends each hit once, in a request to the slice of its block, a request returns states only at its tag hit, which frees its queue entry, the reorder buffer gives a warp number out again only after the warp's last beat has left, and a core reset empties the slices' queues along with the reorder buffer. ``miss_table_equiv.sv`` models the L1 by the answers it owes. A request is owed an answer from the cycle in which the top's buffer takes it, and a core reset, the fill link going down or the answer itself ends the debt. A fill write may then only name an entry that is owed an answer, and the top's buffer takes no request in the cycle after it has taken one. ``write_block`` is compared only while ``write_valid`` is high, since the slice reads it only then, to address the write.

The solver needs a model of the kit's clock gate. The two equivalence checks use the latch model of the slice's smoke test and run in the solver's multiclock mode. With that model, and with addresses of the full 15 bits, the queue's induction had not finished after 20 minutes, so the queue and slice checks model the gate as a plain AND of clock and enable, which the latch keeps glitch-free, and ``tests/formal/ungate.py`` rewrites each flop on a gated clock as a flop with that enable on the core clock. It stops with an error if any flop or latch is left on another clock.

.. list-table::
   :header-rows: 1

   * - Check
     - On the RTL
     - On the mutants
   * - request queue
     - proved by k-induction
     - top 20, slice 95 and slice 105 fail
   * - slice ports
     - proved by k-induction
     - slice 96 and slice 108 fail
   * - return crossbar equivalence
     - top 25 proved equivalent by k-induction
     - fails without the assumption
   * - miss table equivalence
     - top 99 proved equivalent by k-induction
     - fails without the assumption

All eleven outcomes were as expected in ``tests/formal/run.sh`` on the RTL of commit d388705, which took 4 minutes with at most two solver processes at a time. The checks are not in the sign-off check or in make, and the proofs hold for the modules alone, within the assumptions named above.

Grouper equivalence
-------------------

The grouper was narrowed after RTL freeze for the top's timing and congestion (see the specification's grouper paragraphs), with its cycle behaviour meant to stay as it was. ``make test-grouper-equiv`` (``tests/grouper_equiv/run.sh``) builds the grouper before the change (``tests/cases/omm_grouper_before.sv``, renamed) and the current one side by side in Verilator, drives both from one model of the intake and the slices' credits, and compares all seven output ports at full width in every cycle after the first reset. The intake model keeps the intake's rules: a warp's beats on consecutive cycles, tables in turn, and a table reused at the earliest four cycles after its ``table_release``. Credits return 6 to 14 cycles after a request, at most three a cycle, with stall windows per slice and for all slices. The traffic is weighted to many hits of one block, several blocks in one slice, all of a slice's hits in one position, a slice's first hit in beat 1 to 3, back-to-back warps, slot clashes, credits at zero in a table's last cycle, idle gaps and core resets in mid-traffic.

.. list-table::
   :header-rows: 1

   * - Run (commit 649f2e5)
     - Cycles
     - Verdict
   * - 8 rays, seeds 1 to 3; 4 rays, seeds 1 and 2
     - 10 million each
     - equal
   * - 8 rays, seed 101; 4 rays, seed 102
     - 100 million each (7.3 and 6.6 million warps, 3,127 and 3,551 resets)
     - equal
   * - 8 and 4 rays, seeds 201 and 202, a reset every 1,500 cycles or so
     - 20 million each
     - equal
   * - 8 and 4 rays, seed 11, ``test_mode`` high
     - 162
     - differ (listed miss)

In the 100-million-cycle run at 8 rays, 3.9 million of the 7.3 million table loads took the last beat through the bypass, 24.5 million cycles had a slot clash, and in 7.8 million cycles only credit held back a table's last sends. These counts are printed, with no goal set. ``make test-grouper-equiv-case`` applies ``tests/cases/grouper_equiv_mutant.sed`` (a hit whose leader was written in beat 2 is left out of its slice's first group), and the bench caught it in each of the five functional runs, between cycle 228 and 1,023. Four other edits of the drain and the reset were caught the same way.

With ``test_mode`` high the two groupers differ from the first warp, so ``make test-grouper-equiv`` fails. Test mode opens every clock gate, so each table beat and both earlier-beat copies are rewritten in every cycle, and at beat 2 both copies hold beat 1. The grouper before the change then merged two equal stored leaders, while the current one takes the entry numbers of both copies and their first-block flags. Functional operation holds ``test_mode`` low, and the scan modes do not depend on the grouper's function, but the difference is real and stays listed. The bench is random simulation from a two-state start, not a proof. It compares only after the first reset, its resets last 11 to 16 cycles, the reorder buffer's limit of eight warps and configuration drains appear only as idle gaps, and it returns at most three credits a cycle where a slice freeing merged entries can return more.

Scan shift simulation
---------------------

``make test-scan`` (``tests/scan/scan_shift.py``, rules in ``tests/scan/scan.mk``) writes the netlist of each final database with OpenROAD, traces every chain through the ``SI`` pins from its ``scan_in`` bit to its ``scan_out`` bit, compares each trace with the chain report of the tree stage, which stitches the chains again, and simulates the netlist in Icarus with the kit's cell models, the project's ``ICGx1`` model and the fakeram models. With ``test_mode`` and ``scan_en`` high and both clocks at 10 ns, each output must equal its input delayed by the chain's length, inverted once for each flop (the kit's scan flop has only ``QN``) and each inverter on the chain. The top is simulated with the slice's final netlist in each of its eight copies, so that chains 9 to 40 pass through the slices. (``make test-scan-slice``, which CI runs, reads the placed slice and its placement chains.)

All four chains of the slice (982 or 983 flops) and all 41 chains of the top (1,787 to 1,814 flops in chains 0 to 7, 1,109 in the fill clock's chain 8, and the slices' chains) passed on the final databases of slice route 6 and top 52. ``make test-scan-case`` cuts chain 1 of a copy of the slice's netlist in the middle, and the check failed on that chain and passed the other three, as it must. The record *Scan shift simulation, placed slice and top* in the runs folder has the output of the bad input, and the record *Top 52: the tree stage's restitch keeps each synchroniser whole, from synthesis to sign-off* the final run.

The simulation has no delays and does not capture. It shows that each chain is whole and in the stitcher's order, not that it shifts at speed.

``make check-scan-chains`` (``flow/check_scan_chains.tcl`` with the items of ``flow/scan_chains.tcl``) reads the chains of each final database: no flop without scan, each chain's length, clock and port, every scan flop on a chain, the synchronisers' first stages found by structure (none in the slice, 15 in the top), no chain ending on a first stage, and each first stage followed on its chain by its own second stage. ``make check-floorplan``, which CI runs, tests the same items on the placed levels. Both levels' final databases pass. ``make check-scan-chains-case`` moves ``u_core_reset/first`` to the end of chain 0 on the top's placed database, and the check must fail on that item alone; it did.

Four-state simulation
---------------------

Verilator, which runs the sign-off bench, has two states, so an unknown that reaches a port after reset would show there as a 0 or a 1. ``make test-xprop`` (``tests/xprop/xprop.py`` and its own bench ``tests/xprop/xprop_tb.sv``, rules in ``tests/xprop/xprop.mk``) simulates ``omm_eval`` in Icarus with four states. Icarus 13 cannot read the grouper's and the request crossbar's writes to packed arrays at loop indices, so the script has Yosys elaborate the RTL (``read_slang``, ``proc``, ``bwmuxmap``) and simulates the Verilog that Yosys writes; the clock gates are the project's ``ICGx1`` model and the macros the fakeram models. Yosys turns each ``if`` into a multiplexer, which passes an unknown select on as unknown where a simulator of the RTL would take the ``else`` arm, so this simulation is, if anything, more pessimistic than one of the source.

Every flop and memory word starts unknown. Both resets are low for 20 ns at power-up with every input known, and the bench then idles for 300 cycles with ``result_ready`` and ``fill_req_ready`` low, sends one warp whose eight positions miss in eight slices, answers each fill request and takes the four result beats, and does the same after a core reset alone and after a fill reset alone. From the fifth edge of each clock on, it checks in every cycle that ``hit_ready``, ``result_valid``, ``fill_req_valid`` and ``scan_out`` (core clock) and ``fill_data_ready`` (fill clock) are known, that ``result_data`` is known while ``result_valid`` is high, and that ``fill_req_addr`` and ``fill_req_tag`` are known while ``fill_req_valid`` is high.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - RTL of commit 216c5b1 (``make test-xprop``)
     - pass: 1,243 core cycles and 903 fill cycles checked, 16 fill requests, 12 result beats
   * - synthesized netlists of top 7 (RTL of commit 02f9471) and of the slice, with the kit's cell models (``make test-xprop-synth``)
     - pass, with the same counts
   * - ``make test-xprop-case``: a build-folder copy of the RTL without the reset of ``result_held`` in ``omm_rob``
     - fails, as it must: ``result_valid`` unknown from the third core edge after ``rst_n`` rises, 299 unknown outputs

The bench drives a single traffic pattern and no configuration beat, and checks nothing before each reset has had four edges to act. The synthesized netlist of the top is older than the grouper of commit 45cf583; the gate netlist check has to be run again on the next synthesis of the top.

Metal gaps at short edges
-------------------------

Sign-off's ``drc`` check runs the flow's KLayout deck and, through ``[decks] own`` in each level's configuration, the project's deck ``signoff/decks/metal_gaps.drc`` (items ``own/metal_gaps/M2.GAP.1`` and ``own/metal_gaps/M3.GAP.1``). The flow's deck keeps an M2 or M3 space marker under 18 nm (``M2.S.1``, ``M3.S.1``) only where no edge of 36 nm or less touches it, and its 25 nm rule only where no longer edge touches it, so a gap between a line end, a via's landing or a jog and another shape counts in neither. The own deck marks every M2 and M3 gap under 18 nm, the layers' minimum space in the technology LEF, in any direction and whatever the lengths of the edges. M1, drawn here by the kit's cells alone, and M4 to M7, whose spacing the flow's deck takes by projection with no filter on edge length, are not measured by it.

``make check-gap-deck-case`` (in CI) writes a layout (``tests/cases/metal_gap_short_edge.py``) with, on each of M2 and M3, the 18 nm end of a stub 14 nm from a wire's side, two wires 18 nm apart and a stub's end 18 nm from a wire. The own deck must mark the two 14 nm gaps and nothing else, and does; the flow's deck gives no marker at all on that layout.

What was not run
----------------

- The scan shift simulation on a netlist with a clock tree, on a routed netlist, at speed, or with capture. The top's placed database is that of top 7, older than the grouper commits, and the stitching scripts have changed since; the check has to be run again on the next placement of each level.
- A bench case for a stale same-block relation of queue entries 7 to 10 with an entry above them (see the limits of the testbench). The request queue's formal check proves, for the queue alone and by the argument on block addresses given under Mutants, that no relation of two valid entries goes stale.
- A test at the ports of the dropped merges, since the interface bounds no cycle count for them. The merge rule is checked formally on the request queue alone.
- The formal checks of the survivors from make or from ``tests/ci.sh``. Their proofs hold for each module alone, within the assumptions given under Mutants.
- Toggle, expression and state coverage, which the sign-off check does not measure for hand-written RTL.
- The sign-off checks ``gatesim`` and ``equiv`` on the netlists, which belong to the flow's runs.
