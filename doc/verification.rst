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

``model/gen_cases.py`` writes two files for each run into ``tests/cases/``. The program file holds one item a line: a hit beat, a configuration beat, an idle gap, a drain, a core or fill reset with the traffic condition at which to assert it, a measurement window, or a check of the number of fill requests since the last check. The expected file holds, for each hit beat in program order, the result beat, the block address of each position that needs a lookup, and the interleave in force.

The result of a hit depends only on the hit, the configuration in force when it is accepted, and the block contents, which are a fixed function of the address. It does not depend on timing, on what is resident, or on resets of the fill side. All expected results can therefore be precomputed, and the bench holds no second model of the index. A core reset is an item of the program, so the generator returns the configuration to its reset values at that point, and the bench discards the expected results of every beat accepted before it. The generator also keeps a direct-mapped model of the 128 sets of each slice and gives the exact number of fill requests between two drains wherever no two blocks of the window share a set and no reset intervenes. This count shows that resident blocks stay resident, that invalidation empties the cache, and that a block is requested once whatever the number of hits waiting on it.

Behaviour of the neighbours
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The traversal unit offers the four beats of a warp on consecutive cycles and a configuration beat only between warps, holds ``hit_valid`` until a beat is taken, and takes result beats with ``result_ready`` at a rate set by the run. At a core reset it drops ``hit_valid`` and ``result_ready`` and abandons its hits, and it offers its next beat in the first cycle after the reset ends.

The L1 takes fill requests at a rate set by the run and answers each after a random delay, picking at random among the answers that are due, so answers come out of order, with random gaps between beats in some runs. At a fill reset it drops every answer that it owes, including a partly sent one, and drops every request that it takes while ``fill_rst_n`` is low. In the first fill cycle after the fill reset ends it offers a beat with the new epoch and the slice and miss entry of an answer it has just dropped, which must not be taken. A core reset does not reset the L1: the answers it owes then carry an old epoch, and it delivers them late, each as soon as a request of the current epoch holds the same slice and miss entry, so that a beat taken in error would overwrite a live miss entry. It answers within six core resets.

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
     - the address is the block of a hit that is waiting, the tag's slice is that block's slice under the interleave in force, and the tag's epoch is the current one (learnt from the first request after power-up, advanced by one at each core reset, 0 after a fill reset)
   * - one request a block
     - no request names a block or a tag that the L1 still owes an answer for in the current epoch
   * - fill count
     - the number of fill requests between two drains equals the model's count, where the model knows it
   * - core reset
     - ``hit_ready``, ``result_valid`` and ``fill_req_valid`` are low from the second core edge after ``rst_n`` falls until it rises
   * - fill reset
     - ``fill_data_ready`` is low from the second fill edge after ``fill_rst_n`` falls, in the first fill cycle after it rises, and from the fourth fill edge after ``rst_n`` falls; ``fill_req_valid`` is low from the fifth core edge after ``fill_rst_n`` falls
   * - unknown outputs
     - ``hit_ready``, ``result_valid``, ``fill_req_valid`` and ``fill_data_ready`` are never unknown once the resets have first been released
   * - progress
     - a run fails when no beat, result or fill moves for 4000 core cycles while work is waiting, or when it passes its cycle limit

The second-edge allowance at a reset covers an asynchronous assertion whose flops clear at the first edge. The allowances for the crossing into the other domain are the bench's own, because the interface gives no bound for them.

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
     - a cold warp whose 32 hits share one block (one request), then 40 resident warps of one block each; prints ``same_block_batch_cycles``
     -
   * - ``misses``
     - a cold cache with six warps of 32 distinct blocks back to back, filling every miss table and queue; two warps missing on one block; three warps of misses in one slice; blocks that share a set and evict each other; column-shaped and 2 by 2 block patterns in one slice (``column_batch_cycles``, ``quad_batch_cycles``); empty positions, hits outside the triangle and above the level limit
     - 1, 5, 12, 13
   * - ``config``
     - every command with traffic before and after: format both ways, level limits 5, 0, 15, 12, 13 and 1 with hits at every level, each interleave followed by blocks that alias the blocks cached under the old one, invalidation, and commands 0, 5, 6 and 7 with random fields; configuration beats back to back and with gaps; random backpressure
     -
   * - ``core_reset``
     - core resets with misses outstanding and a fill beat just taken, a reset after beats 0 and 1 of a warp, a reset that returns a changed configuration to its reset values, and three resets with answers owed across them; late answers to requests taken before each reset; a hit beat offered in the first cycle after each reset
     - 3, 4, 17
   * - ``fill_reset``
     - a core reset first, so the epoch is not 0; fill resets with misses outstanding and a fill beat just taken, and with a request being offered, so that a request is taken during the reset and must be sent again; a fill beat offered in the first cycle after each reset
     - 3, 4, 14, 15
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

Limits of the testbench
~~~~~~~~~~~~~~~~~~~~~~~

The bench does not check that ``fill_data_ready`` is high whenever the link is up and the buffer has room, because it cannot see the buffer. It does not check that ``hit_ready`` rises as soon as there is room, except through the progress watchdog and the throughput figure. The epoch after power-up, when both resets are asserted together, is learnt from the first request rather than checked. Scan chains and ``test_mode`` are held at 0 and are covered by the scan shift simulation, not here.
