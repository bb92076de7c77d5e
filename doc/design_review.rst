Witham-ITE design review
========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each row gives a case that failed on the plan as first written, its severity, the fix now in the specification, and the check that shows it. DR13 to DR18 came from a second reading of the plan, and DR19 and DR20 from the protocol models. Cases marked "not yet in the bench" have no bench run so far.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR1
     - high
     - FETCH k and FETCH k+1 to one missing leaf on consecutive edges start two walks, so one set holds the node twice. An INC that reaches LK during a verify write overtakes earlier INCs on the walk.
     - The walk CAM also compares with the lookup one stage ahead. Each pending way records its walk, and a node stays pending until its wait list has replayed.
     - model case pipeline_no_ahead_compare, bench run order (one missing leaf, back to back)
   * - DR2
     - high
     - Eight INC misses fill the walks while every victim is a dirty leaf whose parent was evicted, so no write-back can proceed. All subtree roots also share set 0.
     - Inclusive cache, so a write-back never walks. The root is made live before ways are reserved. The set is hashed, and a walk without a way gives back its reservations.
     - protocol model (liveness), bench runs evict and random
   * - DR3
     - high
     - REPARENT with S uncached needs a walk of d, which stalls until the swap commits.
     - S is fetched and pinned by an ordinary walk first. Held requests wait in the queue, not in walks.
     - protocol model, bench run evict (REPARENT of spilled domains); it fails at present, see the pending list
   * - DR4
     - high
     - CREATE again with the same key, REPARENT to a lower root or a core reset repeats nonces.
     - A 16-bit generation in the nonce, REPARENT only raises the root, key ID 0 for top nodes, new keys after a core reset.
     - AES model assertion in every bench run; bench runs basic and reparent (CREATE twice, refused REPARENT)
   * - DR5
     - high
     - INC at edge 0 and a FETCH to the same set at edge 1 answer in 8 cycles, and a read and a write meet on one way.
     - No set stall. INC holds req_ready low for two cycles, and other macro users take reserved LK slots.
     - pipeline model (7-cycle bound), bench run order (eight INCs to one leaf among FETCHes of its set), latency check in every run
   * - DR6
     - high
     - A core reset alone leaves the memory side's FIFO pointers, so fills are misaligned. A write-back unacknowledged at a memory reset is lost.
     - Retire pointer advanced by B responses. Outstanding reads kept on core_clk. The reset side restarts from the other side's pointers.
     - bench runs reset_core, reset_mem and reset_sweep; memory port unit bench
   * - DR7
     - high
     - Pads requested before a core reset arrive after it, and the first is taken as H.
     - Pads are dropped until aes_pad_valid has been low for 32 cycles. The AES latency bound is in the integration notes.
     - bench run reset_core (pads in flight return after the reset)
   * - DR8
     - medium
     - A request is accepted at the edge where core_rst_n is asserted, by a ready flop that is still high.
     - Ready and transfer-starting valid outputs are ANDed with the asynchronous reset.
     - port assertion in every bench run
   * - DR9
     - high
     - Walks that carry one node each verify at most one node every 10.4 cycles, against one every 4.
     - Pads use the parent counter as read, so one walk's levels hash in parallel. The workload walks deep, written-back domains.
     - bench run workload (FIGURE node_cycles); goal not met, see the pending list
   * - DR10
     - medium
     - About two hold buffers on each of 3,142 macro inputs add 6,000 to 16,000 cells.
     - Macro clock pins 40 ps early on the register tree. MAC_LANES set from the placed count.
     - first synthesis and placement records in runs/
   * - DR11
     - medium
     - 77 mW with one supply point every 50 um gives 3.1% on average and up to 5.9% over the lanes.
     - Sources under bump pads on a 50 um grid per rail. The mesh as built has M7, M8 and M9 straps every 6.25 um a rail and M5 straps every 1.08 um over the register files, whose Liberty views draw 5 to 5.5 mW each.
     - signoff IR check at 3% per rail: 2.22% on VDD and 1.38% on VSS on run route_76f4bff (9.59% on route_e5b72e2, before the denser mesh)
   * - DR12
     - medium
     - The strips leave 2 um for other logic and the B0 region does not fit its gap.
     - 16 um row gap, no read fill buffer, 25 x 12 um B0 region, 37 um south strip.
     - floorplan check in CI
   * - DR13
     - high
     - With the set as index XOR height, leaf 274,759 of a depth-8 domain puts five path nodes in one set of four ways. A set whose lines all have cached children blocks a walk of another domain forever.
     - Height constants from an exhaustive check, at most four path nodes per set. When no way is evictable, a line's descendants are evicted first.
     - make model (set_hash.py, fails on the height table), model case protocol_no_descendant_eviction, bench run cases (a depth-8 leaf, 232764, whose path puts four nodes in one set, since 274759 gives two under the chosen height table; five subtree roots in one set)
   * - DR14
     - high
     - In B0, REPARENT loads its register while a walk of d holds a FETCH. The forced miss sends the replay back to the same wait list, and the swap never commits.
     - d's requests are held and its walks drained before the register loads.
     - model case protocol_register_first, not yet in the bench (reparent_walk_in_flight, for B0)
   * - DR15
     - high
     - Horner's rule leaves c7 unmultiplied, so flipping one bit of c7 and of the MAC still verifies.
     - Every counter is XORed in and then multiplied by H.
     - bench run integrity (bit 0 of c7 and of the MAC flipped)
   * - DR16
     - high
     - A memory reset clears the retire pointer while it crosses. The core can read a false Gray value and free unacknowledged writes, and no copy remains to restart from.
     - Pointers held until the core has frozen its copies and acknowledged, then restored from the frozen retire pointer.
     - bench run reset_mem; memory port unit bench with skewed synchronisers; the crossings check needs a layout and has not run
   * - DR17
     - high
     - After 65,536 CREATEs the generation repeats and an old node verifies again.
     - CREATE refused at generation 0xFFFF. New key values after a core reset.
     - bench run evict (a spilled top leaf re-signed at generation 0xFFFE, then two CREATEs: the first returns 0xFFFF, the second is REFUSED)
   * - DR18
     - high
     - INC hits to one way back to back make a later hit slip at DA twice, and answer in 8 or 9 cycles.
     - req_ready held low for two cycles after each INC. Fill writes reserve slots, lookups go before lane reads.
     - model case pipeline_no_inc_hold, pipeline model, bench run order (INCs hitting way 0 of different sets)
   * - DR19
     - high
     - An INC waits in the queue for a way, and a later FETCH of the same leaf takes a new walk and returns the old value.
     - A request whose leaf is queued joins the queue behind it. A walk that gives up puts its requests back in front.
     - model case protocol_no_queue_compare, bench run cases (a queued INC then a FETCH of its leaf at twelve spacings)
   * - DR20
     - high
     - REPARENT(d, root + 1) is accepted, then S is evicted dirty and the root reaches the new value, so the swap would repeat nonces.
     - The root comparison is made when the register loads, after S is pinned.
     - model case protocol_early_root_check, bench run cases (a REPARENT overtaken by its root's eviction, judged from memory)
