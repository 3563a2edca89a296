Interface of omm_eval
=====================

The evaluator takes alpha-tested hits from the traversal unit, eight to a beat, and answers each with the 2-bit opacity state of the micro-triangle that the hit falls in. States are read from a cache of micromap blocks held in eight bank slices. Blocks that are not resident are fetched from the L1 over the fill ports. This document gives everything that can be seen at the ports and in the configuration registers. It is written so that a testbench can be built from it without the RTL.

Ports
-----

Every port except ``fill_data_*``, ``fill_clk`` and ``fill_rst_n`` belongs to the core clock. Inputs are sampled and outputs change on the rising edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.1 GHz (0.909 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``fill_clk``
     - in
     - 1
     -
     - fill clock, 800 MHz (1.25 ns), asynchronous to ``clk``
   * - ``fill_rst_n``
     - in
     - 1
     - async
     - fill reset, active low
   * - ``hit_valid``
     - in
     - 1
     - core
     - a hit or configuration beat is offered
   * - ``hit_ready``
     - out
     - 1
     - core
     - the beat is accepted when both are high
   * - ``hit_config``
     - in
     - 1
     - core
     - the beat is a configuration beat
   * - ``hit_data``
     - in
     - 512
     - core
     - eight 64-bit hits, position p in bits 64p+63:64p
   * - ``result_valid``
     - out
     - 1
     - core
     - a result beat is offered
   * - ``result_ready``
     - in
     - 1
     - core
     - the result beat is taken when both are high
   * - ``result_data``
     - out
     - 128
     - core
     - eight 16-bit result fields, position p in bits 16p+15:16p
   * - ``fill_req_valid``
     - out
     - 1
     - core
     - a fill request is offered
   * - ``fill_req_ready``
     - in
     - 1
     - core
     - the L1 takes the request when both are high
   * - ``fill_req_addr``
     - out
     - 18
     - core
     - block address
   * - ``fill_req_tag``
     - out
     - 8
     - core
     - tag that the answer carries
   * - ``fill_data_valid``
     - in
     - 1
     - fill
     - an answer beat is offered
   * - ``fill_data_ready``
     - out
     - 1
     - fill
     - the beat is taken when both are high
   * - ``fill_data_tag``
     - in
     - 8
     - fill
     - tag of the request being answered
   * - ``fill_data_beat``
     - in
     - 2
     - fill
     - beat number, 0 first
   * - ``fill_data_word``
     - in
     - 128
     - fill
     - 128 bits of the block
   * - ``test_mode``
     - in
     - 1
     - static
     - held at 0 in functional mode
   * - ``scan_en``
     - in
     - 1
     - static
     - shift enable of every chain, 0 in functional mode
   * - ``scan_in``
     - in
     - 41
     - both
     - chain inputs
   * - ``scan_out``
     - out
     - 41
     - both
     - chain outputs

Hit beats
---------

A hit occupies 64 bits, from bit 63 down:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63
     - valid
     - the position holds a hit
   * - 62:58
     - warp slot
     - traversal unit's warp slot, returned unchanged
   * - 57:53
     - lane
     - lane of the ray, returned unchanged
   * - 52:49
     - level
     - subdivision level of the micromap, 0 to 15
   * - 48:32
     - base
     - block address of the micromap's first block
   * - 31:16
     - v
     - barycentric v, unsigned fraction (v / 65536)
   * - 15:0
     - u
     - barycentric u, unsigned fraction (u / 65536)

A warp is four hit beats on consecutive cycles, beats 0 to 3, and position p of beat b holds lane 8b + p. The lane field is returned as given and is not used to place the hit. A position whose valid bit is 0 is not looked up.

``hit_ready`` is high at a warp's first beat only when the evaluator has room for the whole warp: a free warp table and a free reorder-buffer entry. Outside the cases below, ``hit_ready`` rises within a cycle at a warp boundary whenever a warp table and a reorder-buffer entry are free, or a configuration beat is offered. Once beat 0 is accepted, ``hit_ready`` stays high for beats 1 to 3, and the traversal unit must keep ``hit_valid`` high with ``hit_config`` low for those three cycles. A warp boundary is any cycle in which no warp is partly accepted. ``hit_ready`` is low while the core is in reset, during the tag walk that follows a core reset or an invalidation, and from the acceptance of a configuration beat until that beat has taken effect.

Configuration beats
-------------------

Every port is a valid/ready handshake: a beat that is offered stays offered, with its data stable, until it is taken, except where Resets says otherwise.

A beat with ``hit_config`` high is a configuration beat. It may be offered only at a warp boundary. Every configuration beat first drains the evaluator: it takes effect once every accepted hit has been answered at the result port and no miss entry waits for an answer. Answers still owed from before a core reset are not waited for. ``hit_ready`` stays low until then.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - command
     - 0 none, 1 set format, 2 set level limit, 3 set interleave, 4 invalidate, 5 to 7 none
   * - 8
     - format
     - for command 1: 0 two-state, 1 four-state
   * - 19:16
     - level limit
     - for command 2: 0 to 12; a larger value is taken as 12
   * - 25:24
     - interleave
     - for command 3: the slice is taken from block address bits s+2:s, where s is this field

Commands 1, 3 and 4 invalidate every block in every slice, whether or not the value changed. Invalidation walks the 128 sets of each slice and takes 128 cycles, during which ``hit_ready`` is low. Other bits of a configuration beat are ignored.

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Reset
     - Set by
   * - format
     - 1
     - 1 (four-state)
     - command 1
   * - level limit
     - 4
     - 12
     - command 2
   * - interleave
     - 2
     - 0
     - command 3

A core reset returns every register to its reset value. A fill reset leaves them unchanged.

Micro-triangle index
--------------------

The micromap of a triangle at level L divides it into 4^L micro-triangles, numbered in a hierarchical order: at each level a triangle splits into a corner triangle at the origin (digit 0), a corner at u = 1 (digit 1), a corner at v = 1 (digit 2), and the inverted middle triangle (digit 3), and the index is the base-4 number whose most significant digit is the first split. The middle triangle's own coordinates are taken with u and v exchanged and mirrored, so that its sub-triangles are numbered by the same rule.

The index is computed exactly as follows, for 1 <= L <= 12. The index at level 0 is 0.

1. Form the 17-bit sum u + v, and let c(i) be the carry into bit i of that sum (c(0) = 0).
2. For k = 0 to L-1, let a(k) = u[16-L+k], b(k) = v[16-L+k] and t(k) = c(16-L+k).
3. Set p = 0. For k = L-1 down to 0: let x = b(k) inverted if p is 1, else a(k); y = a(k) inverted if p is 1, else b(k); m = t(k) xor p. The digit d(k) is 1 if x is 1, else 2 if y is 1, else 3 if m is 1, else 0. If d(k) is 3, invert p.
4. The index is the sum of d(k) * 4^k.

Hits outside the triangle (u + v of 1 or more) get an index by the same rule. Such an index is well defined but has no geometric meaning. The order is the same in both formats.

Blocks and states
-----------------

A block holds 512 bits. In four-state format it holds 256 states, state i in bits 2i+1:2i. In two-state format it holds 512 states, state i in bit i, and a two-state bit b is answered as the 2-bit state {0, b} (0 transparent, 1 opaque).

The block address of a hit is base + (index >> 8) in four-state format and base + (index >> 9) in two-state format, as an 18-bit sum. The state offset is index[7:0] or index[8:0].

With interleave s, the block lives in slice (address >> s) mod 8. Within the slice it has the 15-bit local address formed by removing bits s+2:s from the address, whose low 7 bits select one of 128 sets (direct mapped). Blocks whose addresses differ only above bit 6 of the local address share a set and evict each other.

Results
-------

A result field occupies 16 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15
     - valid
     - copy of the hit's valid bit
   * - 14:10
     - warp slot
     - copy of the hit's warp slot
   * - 9:5
     - lane
     - copy of the hit's lane field
   * - 4:2
     - reserved
     - 0
   * - 1:0
     - state
     - 0 transparent, 1 opaque, 2 unknown-transparent, 3 unknown-opaque

Result beat k of a warp answers hit beat k, field p answering position p, and result beats leave in the order in which hit beats were accepted. A position that held no hit (valid 0) gives an all-zero field. A hit whose level is above the level limit is answered unknown-opaque (3) without a lookup, with its valid, warp slot and lane fields as usual. ``result_valid`` stays high and ``result_data`` stable until the beat is taken.

Fill requests and answers
-------------------------

A slice that misses on a block sends one fill request for it, whatever the number of hits waiting on the block. ``fill_req_addr`` is the block address and ``fill_req_tag`` is {epoch (3), slice (3), miss entry (2)}. ``fill_req_valid`` stays high, with address and tag stable, until the L1 takes the request, with one exception: it drops while the fill link is down (see Resets), and the request is sent again later.

An answer is four beats with the tag of its request, beat numbers 0 to 3 in order, beat k carrying block bits 128k+127:128k. The four beats of an answer are offered with no beat of another answer between them, but cycles with ``fill_data_valid`` low may separate them. Answers to different requests may come in any order. The evaluator keeps ``fill_data_ready`` high except while the fill side is in reset or in the buffer's reset handshake, and while its 8-beat buffer is full.

The fill domain keeps an epoch, a 3-bit count of core resets that the fill reset clears. A beat whose tag epoch is not the current epoch is taken and dropped. The L1 returns the tag unchanged and gives no meaning to its fields. The epoch's value after power-up, or after a core reset and a fill reset that overlap, is not specified. The L1 must answer a request within seven core resets of taking it.

Resets
------

Either reset pin may fall and rise at any time. Inside, each reset passes through synchronizers and is used synchronously, so it takes effect in each clock domain within four rising edges of that domain's clock after its pin falls, and until then the ports behave as before. Each reset must stay low for at least 8 cycles of ``fill_clk`` (10 ns), with both clocks running. At power-up both are asserted.

A core reset alone (``rst_n`` low) discards every hit in flight, every result not yet taken, every queued request and every miss entry, returns the configuration registers to their reset values, and advances the epoch by one. Two core resets less than 10 ns apart may advance it once. Once the reset has taken effect, no result of a hit accepted before it is given. Until then beats may still be transferred, and hits taken then are discarded. After ``rst_n`` rises, ``hit_ready`` stays low while the tag walk invalidates every set (128 cycles), and ``result_valid`` and ``fill_req_valid`` stay low until a hit needs them. The traversal unit's own port side is reset with the core: it abandons its unanswered hits, and its first beat after the reset is beat 0 of a whole warp or a configuration beat.

A fill reset alone (``fill_rst_n`` low) empties the fill buffer, clears the epoch, and discards every partly received answer. The L1's return path is reset with it and drops every answer that it owes: the L1 must drop the answer to any request that it took before its return path left reset. Its return path must leave reset within four ``fill_clk`` cycles after ``fill_rst_n`` rises, and the evaluator sends no fill request before then. Hits, results and resident blocks are kept, and hit traffic goes on. From the moment the core sees the fill reset until the fill link is up again, ``fill_req_valid`` is low. Once the link is up, every request still outstanding is sent again, with the new epoch, and the waiting hits complete.

The fill link is up when both domains have left reset and the core holds the current epoch. ``fill_data_ready`` is low from the time the fill side sees either reset until both sides of the buffer have been cleared and left reset, so no beat is taken while the logic behind the port is in reset. A beat taken after that but before the core holds the new epoch is dropped by the epoch rule or belongs to an answer that the L1 no longer owes.

Order where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Several hits of one warp on one block
     - Read together, up to ``RAYS_PER_READ`` hits a read. Each hit gets its own state. Which hits share a read is free.
   * - Hits of different warps on one block
     - May share a read. Results still leave in hit order.
   * - Hits on a block that is being fetched
     - Wait for the same fill. No second request goes out for a block that a slice is already fetching.
   * - Fill write and a read on one set
     - The write takes precedence. Tag and data are written in one cycle, so a read sees either the old block or the new one whole.
   * - Two fetched blocks that share a set
     - The later write evicts the earlier block. A hit on the evicted block misses again and is fetched again. Its result is correct and later.
   * - Two answers with the same miss entry
     - Cannot occur: a miss entry is reused only after its answer is written, and a resent request carries a new epoch or follows a fill reset that dropped the old answer.
   * - Invalidation with misses outstanding
     - Cannot occur: the configuration beat drains first.
   * - Core reset with answers owed
     - The answers carry an old epoch and are dropped.
   * - Fill reset with requests outstanding
     - The requests are sent again after the reset; answers already dropped are not seen.

Throughput and latency
----------------------

With resident blocks spread evenly across the slices (four of a warp's hits to each slice), the evaluator accepts one warp every 4 cycles. A warp whose 32 hits share one block also takes 4 cycles at eight rays a read. The latency from the edge that accepts a warp's beat 0 to the edge after which its result beat 0 is valid is at most 20 cycles, for resident blocks without bank contention.

Test
----

With ``test_mode`` high, every internal reset is held inactive and every clock gate is open. ``scan_en`` high shifts every chain by one bit a cycle. Chains 0 to 7 belong to the core clock and chain 8 to the fill clock. Chains 9 + 4i to 12 + 4i run through slice i. In functional mode ``test_mode`` and ``scan_en`` are 0 and ``scan_in`` is ignored.
