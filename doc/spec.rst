Witham-ITE specification
========================

Witham-ITE keeps the version counters of one DDR5 channel's protected memory in an 8-ary counter tree and answers version fetch and increment requests from the encryption engine. Every counter it returns has been checked against a chain of MACs that ends in on-chip state. It is one flat level, ``witham_ite``, built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C. What is seen at the ports is specified in the interface document, and the assumptions about the surrounding chip are in the integration notes.

Tree and nodes
--------------

A node is 512 bits. Counter *i* (56 bits) sits in bits 56i+55:56i for i = 0 to 7, the MAC in bits 503:448, and bits 511:504 must be zero. A node is named by its 34-bit key {top, domain[9:0], height[2:0], index[19:0]}, and its memory address is {key, 6'b0}, so the whole AXI space of the block is the tree. Height 0 holds the leaves. The parent of (h, i) is (h+1, i>>3), and the node's counter is slot i[2:0] of the parent.

A domain of depth D (1 to 8) has its leaves at height 0 and its subtree root node S at height D-1, index 0. The parent counter of S is the domain root, held in the root store. Request counter index k[22:0] selects leaf (0, k[22:3]) and slot k[2:0], so a request's leaf key comes straight from the request and the hit path never reads the domain entry. A request is in range when k < 8^D.

The top tree authenticates roots that have left the root store. It has top = 1 and domain = 0. Top leaf d>>2 holds domain d's root counter in slot 2(d mod 4) and its packed domain entry in slot 2(d mod 4)+1. Heights 1 and 2 have 32 and 4 nodes, and the four counters of the top root (height 3) stay in flops. Top nodes are cached like domain nodes.

.. table:: Domain entry (bits 63:56 unused and zero)

   ======= ============ ================================================================================
   Bits    Field        Meaning
   ======= ============ ================================================================================
   0       live         domain created since the last core reset
   1       written      set when a write-back of a node of the domain starts, and at a REPARENT's commit
   7:2     key          key ID used for the domain's pads
   11:8    depth        1 to 8
   27:12   generation   advanced by every CREATE, never wraps
   55:28   zero
   ======= ============ ================================================================================

A node whose parent counter is zero has never been written back. The walker installs it as eight zero counters without checking its MAC. Where the zero counter is known when the walk is set up (in a cached node or the domain root), the node is not read. Where its walk reads it together with its parent, the data read is discarded. So a new domain needs no memory initialisation, and after a core reset every domain reads as empty.

MAC and pads
~~~~~~~~~~~~

The hash works in GF(2^64) modulo x^64 + x^4 + x^3 + x + 1, where bit j of a word is the coefficient of x^j. Starting from acc = 0, each counter in turn is folded in as acc = (acc XOR c_i) * H for i = 0 to 7, with c_i zero-extended. The MAC is (acc XOR pad)[55:0]. Note that every counter, c7 included, is multiplied by H at least once, so flipping the same bit of c7 and of the stored MAC no longer verifies. A node verifies when its stored MAC equals the computed one and bits 511:504 are zero.

.. table:: Nonce block sent with each pad request

   ========== =================== ============================================
   Bits       Field               Value
   ========== =================== ============================================
   127        top
   126:117    domain
   116:114    height
   113:94     index
   93:38      parent counter      56 bits
   37:22      generation          0 for top nodes
   21:0       zero
   ========== =================== ============================================

Domain nodes use the domain entry's key ID and top nodes use key ID 0. The hash subkey H is the pad of the all-ones nonce under key ID 0. It is requested after a core reset once aes_pad_valid has been low for 32 consecutive cycles, because pads asked for before the reset may still arrive. Pads arriving before that are accepted and dropped.

Units
-----

.. table:: Units and first cell estimates (estimates, before synthesis)

   ============ ============================================================= ===========
   Unit         Work                                                           Cells
   ============ ============================================================= ===========
   Front end    request decode, range and hazard checks, response arbiter     3,000
   Root store   128-entry domain CAM in flops, spill and fill, top root        6,000
   Node cache   tag compare, line state flops, way and counter select          10,000
   Walker       eight walks, walk CAM, request queue                           4,000
   MAC lane     two-stage 64x64 carry-less multiplier, reduction, line buffer  9,000 each
   Pad link     pad request queue, in-order matching, hash subkey              1,500
   Memory port  AXI master, write-address table, reissue, FIFO control         5,000
   ============ ============================================================= ===========

With MAC_LANES = 2 the estimate is about 47,500 cells. One lane hashes a node every 8 cycles (two nodes interleaved over a two-stage multiplier, latency about 18 cycles), so two lanes verify a node every 4 cycles. MAC_LANES is set after first synthesis from the expected placed count, which includes the hold buffers derived under Budgets. The first synthesis came out at about twice the estimate, so MAC_LANES is 1 (run record mac_lanes), and the block verifies one node every 8 cycles at best.

Node cache
----------

The cache has 64 sets of 4 ways. Each way's line sits in two 64x256 macros (low half bits 255:0, high half 511:256) and its tag in one 64x28 macro. The tag is {top, domain, height, index[19:6]}, exactly 28 bits, and index[5:0] is recovered from the set. The valid, pending and dirty bits of each line, its two child flags and the PLRU order of each set are flops, so a core reset clears the cache without touching the macros. These 1,472 flops take their reset from a register one cycle behind the rest of the core, to keep them off the long reset net, so they clear one cycle late and stay cleared for one cycle after the reset is released. The 1,280 line flops take it through the line state write port, as an invalidate and clean of every line, so that they need no reset gate of their own. Nothing writes line state in that cycle, because req_ready stays low until H has arrived.

Set function
~~~~~~~~~~~~

The set of a node is index[5:0] XOR G[height] XOR DH(top, domain), where DH = domain[5:0] XOR {domain[9:6], 2'b00} XOR {top, 5'b0}. DH is the same for every node of a path, so it moves no collision within a path but spreads the 1,024 subtree roots over the sets. G was found by an exhaustive check over all 2^20 leaf indices of a depth-8 domain.

.. table:: Height constants G

   ====== === === === === === === === ===
   Height 0   1   2   3   4   5   6   7
   ====== === === === === === === === ===
   G      0   17  8   32  4   11  57  60
   ====== === === === === === === === ===

With this table no path puts more than four nodes in one set, and paths of domains up to depth 6 put at most three. Four cannot be avoided with any XOR table at depth 7 or 8, because heights 0, 2, 4 and 6 read disjoint index bits, so some leaf always lines up all four. A table with h at height h fails. Leaf 274,759 then puts heights 0, 2, 4, 6 and 7 in one set and can never be cached. ``model/set_hash.py`` repeats the check, prints the worst set per depth and the table as a Verilog localparam, and fails above four.

.. table:: Most path nodes in one set, per domain depth

   ====== === === === === === === === ===
   Depth  1   2   3   4   5   6   7   8
   ====== === === === === === === === ===
   Most   1   1   2   2   3   3   4   4
   ====== === === === === === === === ===

Inclusion and victims
~~~~~~~~~~~~~~~~~~~~~

The cache is inclusive. A node is cached only while its parent is, and a line with cached children is never a victim. So a dirty victim always finds its parent cached, increments its slot there, and is re-MACed and written back without a walk. A victim is a valid line that is not pending, not pinned and has no cached children, chosen by PLRU. A top leaf fetched to fill or spill a root is also no victim for other walks until the walk that fetched it has ended its next setup, or for a packet's top walk until the packet is released. Otherwise two walks whose top leaves share a set can take each other's leaf before it is used.

Each write-back raises the counter above the node by one. That is a slot of the parent node, the domain root for a subtree root, or a counter of the top root for a top node at height 2. Only a re-parent's own write-back of S is sealed under r instead. These counters start at 0 and a REPARENT leaves a root below 2^55, so a counter that the block increments itself cannot reach 2^56 - 1 in fewer than 2^55 write-backs of one node. At the memory port's full write rate of one node every 2.5 ns (two 256-bit beats at 800 MHz) that takes 2^55 x 2.5 ns = 9.0 x 10^7 s, or about 2.9 years.

The walker tells which lines have cached children from two child flags per line. The first is set when a way is reserved for a child of the line, and the second when a child is reserved while the first is already set. While only the first is set, the line has had a single child reserved since that flag was set. When a line is evicted to make room for a reservation, the walker probes its parent in the tags while the victim drains, and at the end of the drain clears the parent's first flag unless the second is set. The parent can then be a victim again without a search. No probe is made for a victim at height 7 or a top node at height 2, whose parent counter is a domain root or the top root. The parent of any other subtree root is never cached, so its probe misses and changes nothing. The probe overlaps the wait for older lookups that a leaf victim needs anyway, and holds the eviction of an inner victim for about six cycles. A line that leaves in any other way, such as a line of a failed walk or a descendant evicted in a search, leaves its parent's flags as they are. A flag can therefore be set without a cached child, but a line with a cached child always has its first flag set. A line with both flags keeps them until it is itself evicted. When the PLRU order points at such a line, its children are probed first and the line is evicted if none of them is cached.

When a set has no victim, the walker evicts the cached descendants of the least recently used unpinned valid line, lowest first, writing back the dirty ones, and then the line itself. Without this rule a request can hang. For example, once a deep domain's path holds a set through its subtree root, a walk of another domain whose root node maps to the same set never finds a way, since nothing else evicts the leaf below. If descendants are themselves pending, the walk gives back its reservations and waits in the request queue. The search probes the eight children of a line once and keeps the results for every height above the one it is working on, because no way can be reserved while the search runs. On its way back up it goes on with the next cached child and takes each line's own way from its parent's results, without probing again.

Hit pipeline
~~~~~~~~~~~~

Cycle numbers count from the request handshake edge.

.. table:: Hit pipeline

   ===== ===== ===========================================================================
   Cycle Stage Work
   ===== ===== ===========================================================================
   1     LK    decode, set to the four tag macros
   2     TG    tag read, compare of four ways, way hit registered, walk CAM compare
   3     DA    hit decided, the hit way's two data macros read, a miss goes to the walker
   4     SE    counter picked from the macro outputs, carries within each byte registered
   5     RS    INC adds one and writes its line, rsp_data registered, rsp_valid high
   ===== ===== ===========================================================================

TG also registers, for each way, whether a lookup would be served there and whether the way's data would be read. Both come from line state alone, beside the compare, so the compare path is unchanged and DA decides a hit with one gate after the way-hit flops. In DA the four way hits and the slot are decoded into 32 way-and-slot selects, registered for SE. SE then picks the counter with one 32-input AND-OR straight from the four ways' macro outputs and registers, for each byte, the carries within it and whether it is all ones. RS adds one from those flops.

An undisturbed hit answers 5 cycles after its handshake, and every hit answers within 7 while rsp_ready is high. The pipeline never stalls a lookup. Instead, every other user of the tag macros takes an LK slot in which no request was accepted, and every other user of the data macros gives way to lookups:

1. After accepting an INC, req_ready is held low for two cycles. The second empty slot keeps the INC's write in cycle 5 away from any DA read of the same way. The first one means that no younger lookup reads a line while an older INC to it is in SE or RS, so no forwarding path is needed. The walker's own increment tokens hold req_ready low in the same way. Every INC that hits writes its line in RS. An INC of a counter at 2^56-1 is refused, and its line is written back with the counter unchanged and is not marked dirty, so the write enables come from flops and not from the counter read in SE.
2. Every walker token (replay, request taken from the queue, probe, tag read, reservation, parent increment or response) takes a slot by holding req_ready low in the cycle before, so an accepted request never waits for LK. Fill writes and lane reads take no slot. They use a way's data macros in any cycle in which no lookup, probe or increment hits that way at DA, no increment in SE holds it and RS does not write it. A fill write also waits for any RS write, because writes share one data bus per macro half. A lane or write-back read also waits while an increment is in SE, in any way, because its read data and the RS write's line share one 4:1 way select. Lookups therefore have priority over fills and lane reads, and a way that is hit in every cycle holds them back until the hits stop.
3. A lookup that misses, or hits a pending way, joins the wait list of the walk that owns the node, in arrival order. The walk CAM is compared in TG with the walks that exist, and DA also compares with the walk allocated in the cycle before, so two requests to one node never start two walks. Otherwise the lookup takes a free walk, or waits in the request queue. A lookup whose leaf already has a request in the queue also goes to the queue, behind it. A waiting lookup is written into its list in the cycle after DA. Until then the pending entry counts in every test of the lists (a request waiting without a walk, a walk's list being empty when the walk finishes, and the free count), so the order is kept and a replay can start one cycle later.
4. A node stays pending until its wait list has replayed through LK in order, and newer requests to it join the end of the list. The line is released only once the last replay has left LK. A request accepted just ahead of that replay therefore still finds the line pending in TG, joins the list and is replayed after it.

Without rule 1, and with a lookup slipping one cycle at DA whenever it meets a write to its way, INCs to one line at edges 0, 2 and 3 and a FETCH at edge 4 hold the FETCH back three cycles, so it answers in its eighth cycle. Five such requests reach nine.

Walker and memory traffic
-------------------------

A walk first makes its domain root live in the root store, through the top tree if the root has spilled. It then probes its path bottom-up in the tags until a hit or the root, reserves a way for every missing node from the top down and requests the pad of the highest one. The walker's sequencer does this for one walk at a time. It then hands the walk's reads to a read issuer and goes on with the next walk. The issuer sends the reads top down, one in each cycle in which the memory port takes one, so all of a walk's reads are in flight together. It holds the reads of one walk, so the next walk's first pad request waits until they have all gone. The two read beats go straight into the reserved way's low and high macros, through a two-entry beat buffer. A beat that writes its way takes two cycles, because it leaves the buffer only in the cycle after its write is granted. So the walker takes at most one node every 4 cycles from the read-data FIFO, which is the rate of two lanes. A probe that meets a node pending under another walk waits on that walk and takes its result.

A node's pad is requested as soon as its parent counter is known, taken as read from memory when the parent arrives in the same walk, so the levels of one walk hash in parallel. Valid is set from the top down, each node once its own MAC and its parent have passed. A MAC mismatch or a read error marks its node, and the walk fails when installation reaches the first marked node from the top, whatever order the reads and lane results came back in: the nodes above it stay installed, the walk's other lines are dropped, and every waiting request is answered INTEGRITY for a MAC mismatch at that node or BUS for a read error there.

The second beat of an inner node requests its child's pad once it is written, and may have to wait for the pad register. While it waits it leaves the walker's port to the data macros to the other users. The pad register waits for room in the pad link, that room comes only as lanes start, and a lane start reads its line through the same port, so holding the port while waiting could deadlock the walker.

A victim's write enters the memory port's write-address table when it is chosen, before any read of that key can be issued, and a read whose key matches a write not yet acknowledged waits for the B response. All writes use one AXI write ID, so they complete in issue order. Two writes of one key can therefore be in flight at once (a subtree root sealed by a re-parent and then evicted), and memory ends with the later one.

REPARENT
~~~~~~~~

REPARENT(d, r) runs in this order:

1. S is fetched by a walk of leaf 0 if it is not cached, and pinned. If S fails its MAC check or its read fails, the request is answered INTEGRITY or BUS and has no effect; a failure below S does not concern it.
2. New requests of d are held in the request queue. Walks of d drain and replay their wait lists.
3. r is compared with d's current root. If it is not higher, or r is not below 2^55, the request is answered REFUSED and S is unpinned. The comparison is made here and not at acceptance, because an eviction of S before it was pinned increments the root.
4. The pending re-parent register takes {1, d}.
5. d's dirty nodes are written back, S is re-MACed under r and written back.
6. The root store write commits root = r, clears the register and unpins S. The held requests are released.

The register is loaded only after d's walks have drained, so revision B0's forced miss never meets a replay.

The front end takes no request of any domain from the cycle after it accepts a CREATE, KEY or REPARENT until the walker has finished with the packet and released its domain. Requests accepted earlier go on as before. Without this stall a FETCH right behind a CREATE was looked up against the old generation, and a new miss could overtake the held requests of a re-parented domain while they rejoined their list (bench runs config_order and evict with the leaf-order check). Configuration packets are rare, so the stall costs no measurable throughput, but a long REPARENT now holds other domains' traffic at req_ready.

The walker starts a CREATE or KEY only when d has no walk and no request of any domain waits in the request queue for a walk, so every earlier request of d is answered first. A REPARENT holds d's queued requests instead, as in step 2.

Throughput
~~~~~~~~~~

A walk of four missing nodes was first estimated at about 33 + L + 8 core cycles, where L is the memory's read latency from the AR handshake to the first R beat. Registering the walker's decisions for timing adds the cycles below.

.. table:: Cycles added to a walk by registered walker steps

   ============================================================= ==============================
   Step                                                          Added
   ============================================================= ==============================
   walk setup, the walk's key loaded before the root lookup      1 per walk
   way reservation by tag read, line state and tag heights held  1 per such reservation
   way choice that needs a victim or a descendant search         1 more per such reservation
   descendant search, a cached child's line state registered     1 per cached child
   pad request, through an output register                       1 per request
   pad arrival to lane start, pad held and checked with its node 2 per pad
   read beat written into its way                                1 per beat (2 cycles, not 1)
   install of a verified node                                    1
   zero-line write of a node under a zero parent counter         1
   replay of a waiting request                                   up to 1
   line release, held until the last replay has left LK          1 per walk
   ============================================================= ==============================

For four missing nodes reserved by tag reads, setup grows by 5 cycles. After the read, the last node verified waits up to about 6 cycles longer (its beats or its parent's, its pad request, the pad's two cycles to the lane and its install). So the walk takes up to about 38 + L + 14 core cycles. At the testbench's latency (L about 50 cycles) that is about 102 cycles, and each victim or descendant search adds more.

A reservation in a set with a free way needs no tag read, since line state alone shows a free way and only the sequencer fills one. The sequencer takes the free ways from line state, for the highest missing node in two cycles after its probes and for each lower one while the way above is being reserved. It asks for the reservation in the cycle in which it picks the way. Such a reservation takes at least 4 sequencer cycles (6 for the highest missing node), and one by tag read at least 11, so a walk into free ways sets up faster than the estimate above. The read issuer adds no cycle to a walk, since it sends the first read in the cycle after the first pad request is taken and then one read per cycle. It takes the reads out of the sequencer's time per walk, so the next walk is set up while they go out.

To verify a node every 4 cycles we need about 102 / 4 = 26 nodes in flight. Eight walks of four nodes hold 32, which the 32-node read FIFO also holds. Walks that miss one node are bound by memory latency at about (35 + L) / 8 = 10.6 cycles per node. The sustained workload therefore fetches from deep, written-back domains. The bench's workload run (test=workload with +mac_lanes=1) sends 160 FETCHes back to back, in turn from four domains of depth 8 with 40 random counters in each, whose paths have all been written back with nonzero counters and whose roots have been spilled to the top tree, with no line of these or of any other domain in the cache, and the testbench answers every read 40 mem_clk cycles after its AR handshake (L = 50 ns, or 50 core cycles) and every pad 8 core cycles after its request. ``node_cycles`` is the core cycles from the first FETCH's handshake to the last response, divided by the nodes read from memory in that time, all of which verify. With one lane the bench workload measures 29.20 core cycles per verified node, or 28,088 cycles for 962 verified nodes (sign-off bench at commit ``ff787d2``). The walks and not the lane set the rate.

Clocks, resets and modes
------------------------

core_clk runs at 1.0 GHz and mem_clk at 800 MHz, asynchronous to each other. The logic does not depend on the ratio of the two clocks. Timing is signed off at 1.0 GHz and 800 MHz. Data crosses only through the eight two-clock 64x64 macros, with Gray-coded pointers through ``witham_sync``. Each reset is active low, asserted asynchronously and released through ``witham_reset_sync``. Every other flop uses a synchronous reset, because ASAP7's scan flops have none.

A core reset alone clears the engine: cache, root store, top root and H. The memory side finishes every burst already started, discards read data and zeroes its pointer halves. req_ready stays low until the core side has seen that and H is loaded.

A memory reset alone loses nothing. The crossing pointers are held until the core side has frozen its copies and acknowledged. The memory side then restarts its write-data read pointer from the frozen retire pointer and reissues every unacknowledged write. The core reissues reads without a response and refills part-filled lines. Hits go on being served.

When both resets overlap, or a memory reset falls inside a core reset, the block behaves as for a core reset. Bursts in flight are abandoned and nothing is reissued, since the engine has forgotten its write-backs. The memory controller must be reset by mem_rst_n as well, so that an AW taken without its W beats is not left open in it.

.. table:: Minimum reset lengths

   ========== ================================================
   Reset      Minimum low time
   ========== ================================================
   core_rst_n 16 core_clk cycles and 16 mem_clk cycles (20 ns)
   mem_rst_n  16 mem_clk cycles and 16 core_clk cycles (20 ns)
   ========== ================================================

In the func mode scan_en and test_mode are 0. In the shift mode both are 1 and both clocks run at 10 ns. Sixteen scan chains (14 on core_clk, 2 on mem_clk) never mix clocks and leave out the synchronisers.

Floorplan
---------

The core area is (cell area + 15,600 um2 of macros) / 0.52 at 3:2. With 47,500 cells at about 0.13 um2 each (a 7.5-track flop is 0.29 um2, a NAND2 0.06 um2), the cells take about 6,200 um2. The core is then (6,200 + 15,600) / 0.52 = 41,900 um2, or about 250 x 167 um. These are estimates, and the flow reports the actual figures.

The keep-out is 10 x 10 um, centred at x = 100 um and y = 91.9 um, so it spans x 95 to 105 and y 86.9 to 96.9. It is a hard placement blockage with routing obstructions on M1 to M4, and the M1/M2 rails are cut there.

.. table:: Macros

   ================= ===== ================ ============================================
   Macro             Count Size (um)        Use
   ================= ===== ================ ============================================
   fakeram7_64x256   8     33.25 x 46.80    node data, way w low or high half
   fakeram7_64x28    4     14.63 x 6.00     node tags, one per way
   fakeram7_128x64   2     16.72 x 21.60    root counters, domain entries
   fakeregfile_32x46 2     6.08 x 16.80     request queue, walk state
   fakeregfile_64x64 8     8.36 x 28.00     read-data and write-data FIFOs
   ================= ===== ================ ============================================

The data macros sit in two rows of four, in two blocks of two columns that face each other across a pin channel (the west column flipped). The plan put the low halves in the lower row and the high halves in the upper one, ways 0 and 1 in the west block and ways 2 and 3 in the east. Each of the three 4:1 way selects over a line then joined two ways from one channel with two from the other, across 69 um of back-to-back macros where only M6 runs horizontally, and global routing either overflowed there (5,869 overflows after five passes) or cleared it by detours that cost the node cache's paths 750 ps (129 overflows after twenty passes). The flow therefore puts the four low halves in the west block and the four high halves in the east block (ways 0 and 1 in the upper row, 2 and 3 in the lower), so that each select finds its four ways in one channel. With that field, global routing left no overflow after sixteen passes (``runs/grt_fieldhalves.rst``). ``DATA_FIELD=rows`` still builds the plan's field. Macros stay in R0 or MY so their M4 pins are reached along M4. The four macros of a row take 133 um; with two pin channels of 16 um and 2 um between the blocks the field is 167 um wide, against the plan's centre of about 165 um. The channels were 12 um wide up to run ``route_fieldhalves``, whose detailed routing stalled at the south mouth of the west channel, where the low halves' read data leaves it (a macro's read-data pins fill the lowest 12.3 um of its pin edge, and the macros stay in R0 or MY). Partial placement blockages below the south mouths were tried and left out: the global placer counted their area into the B0 fence's region as well (630.8 um2 of fixed cells in its 300 um2, against 258.6 without them) and diverged (GPL-0305).

The eight FIFO macros stand in facing pairs along the south edge, read FIFO west, each pair centred under one data macro column: under the west block's west column, under the east block's two columns, and the fourth east of the field. The second column of the west block has no pair under it. With the pairs spread evenly across the field, pair 1 stood at the south mouth of the west pin channel under that column, and at x 95 um the macros then left M2 and M4 for horizontal wires over only 65 of the block's 187 um of height; every wire between the west strip and the rest of the block crosses that column, and run ``clean_98945e9`` kept 85 overflows there after global routing (``runs/place_slots.rst``). Each slice's AXI data pins stand over its pair.

.. table:: Regions

   ============ ===================== =========================================================
   Region       Extent                Contents
   ============ ===================== =========================================================
   South strip  y 0 to 37              eight 64x64 macros in facing pairs, AXI registers, mem_clk logic
   Lower row    y 37.2 to 84.0         data macros of ways 2 and 3, low halves west, high east
   Row gap      y 84 to 100            keep-out, four tag macros, hit logic, 25 x 12 um B0 region
   Upper row    y 100.0 to 146.8       data macros of ways 0 and 1, low halves west, high east
   North strip  y 146.8 to 167         front end, request and response registers
   West strip   x 0 to 40              MAC lanes and pad link
   East strip   x 205 to 250           walker and its macros, root store
   ============ ===================== =========================================================

The B0 region is held at 50% placement density beside the hit registers.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid has M1/M2 rails, M5 and M6 straps every 5.4 um, and an upper mesh of M7, M8 and M9 straps every 6.25 um a rail, whose M9 straps are the supply pins. The register files get M5 straps of their own every 1.08 um, because their M4 supply rails are too thin to carry their current sideways to the core's straps. Signals use M2 to M7, and the M7 straps take about 14% of that layer. For the drop analysis, sources along the M9 straps under 16 um pads on a 50 um grid per rail stand in for the bumps.

The specification assumes 37 mW in the macros (8 x 3 mW for the data macros, 10 x 1 mW for the 64x64 and 128x64, 6 x 0.5 mW for the 64x28 and 32x46). The kit's Liberty views, which sign-off uses, draw more from the register files: about 5.0 mW for each 64x64 and 5.5 mW for each 32x46 under the bench workload, and 2.8 mW for each 64x256. That is about 90 mW in the macros and 119 mW with the cells on the first full pass. The grid was sized on those figures (run record ir_grid). A sparser upper mesh, with M7 only under every fourth M9 strap, dropped 9.6%, most of it in the M6 straps and under the register files. The limit is 3% per rail at the typical supply.

Budgets
-------

.. table:: Path budgets at SS (ps)

   ===================== ========================================================================== =====
   Path                  Parts                                                                      Total
   ===================== ========================================================================== =====
   Tag path              macro 240, compare 100, wire 50, setup 35, uncertainty 30, skew 30         485
   Data select           macro 240, wire 80, select 150, setup 35, uncertainty 30                   535
   Domain CAM            launch 90, fan-out 70, compare 60, encode 100, wire 80, setup 35, unc. 30  465
   Multiplier stage      launch 90, fan-out 50, five XOR levels 200, wire 100, setup 35, unc. 30    505
   Port paths            1,000 less 400 less setup and uncertainty (core), 1,250 less 600 (memory)  535
   ===================== ========================================================================== =====

The tag path keeps at least 80 ps of its 515 ps slack for the B0 domain compare. The data select ends at the SE flops with one 32-input AND-OR under registered selects, followed only by the carries within each byte, each an AND of at most eight counter bits, so the add is not in its budget. The add is in RS instead, from flops, and it lies on the RS write data to the data macros together with the slot merge. Macro timing views are typical only, so macro paths carry a 10% derate and figures resting on them are estimates. Placed timing counts as converged when WNS at SS is within 50 ps. Clock insertion stays under 300 ps on core_clk and SLVT under 28% of cells.

Every macro input needs 50 ps of hold plus 10 ps of uncertainty, about 22 ps more than a flop's launch gives at FF. At about 11 ps per BUFx2 at FF that is two hold buffers on each of the 3,142 driven macro inputs (2,112 on the data macros, 144 on the tags, 146 on the root store, 116 on the walker's register files and 624 on the FIFOs), so 6,300 cells at least and up to 16,000 with wire and skew spread. To avoid them, the macro clock pins are hung on the register tree about 40 ps ahead of the flops that launch into them. The hold margin then rises by 40 ps while the flop-to-macro paths, which have setup to spare, lose 40 ps. The RS write data, which passes through the add, has the least to spare of these, and placed timing shows whether it keeps enough.

Revision B0
-----------

B0 adds the compare of each way's tag domain with the pending re-parent register to the hit term of request lookups. Walk probes and write-backs keep A0's hit term. It is about 60 gates and two flops, placed in the B0 region, and is applied as a scripted change on A0's routed database.

The window is reached from the ports. A request of d accepted a cycle or two before the REPARENT, which misses while every walk is busy, waits in the request queue, and the queue's entries are not held. The REPARENT's own fetch of S can cache that request's leaf, and the request then leaves the queue after the register is set. A0 serves it from that node, and B0 makes it miss, hold, and answer after the commit (bench case reparent_window, which fails on A0's RTL).

Request lookups are the REQUEST and REPLAY tokens. A way hits only on the lookup's own domain, so that domain stands in for the tag's, and the compare with the register's domain is made in LK and registered (tg_reparent_match). The register's domain is packet_domain, which holds d from before the register is set until after it is cleared. A0's synthesis had removed the unread register flops, so B0 adds two flops (reparent_pending and tg_reparent_match) and no copy of the domain. The RTL change is eco/b0_rtl.patch. On A0's database the two flops' next-state cones are copied from B0's synthesised netlist by eco/b0_cones.py, and the forced miss is an AND at the D input of each way-hit flop (eco/b0_netlist.tcl).

Protocol models
---------------

Two Murphi models check the protocol before the RTL: ``model/protocol.m`` on messages and ``model/pipeline.m`` on the lookup pipeline cycle by cycle. ``make model`` runs both and the set-function check (outside CI). ``make -C model model-cases`` switches off each adopted rule in turn and expects the case it closes to come back.

The message model has domain A of depth 2 (S over leaves L0 and L1) and domain B of depth 1. S and B's node share a set, L0 and L1 share another, and each set has one way. Two walks, two outstanding requests, two INCs and one REPARENT are allowed. A message that a state does not expect (read data for a line that is not waiting, a third write of a node in flight, a second read of a node) is an error. It checks inclusion, ownership of pending ways, one walk per node, every response against a reference counter, the MAC check of every fill against the current parent counter, and that every request is answered and every re-parent commits.

The pipeline model has two sets of two ways with keys 1 and 2 in set 0 and key 3 in set 1, three walks, two outstanding requests and two INCs, with the stages, tags, data macros, walk states, wait lists and the LK slot rules above. Read data, MAC results and idle-cycle lane reads arrive after arbitrary delays, one walk event per edge. It checks the 7-cycle bound, one way per key in a set, ownership of pending ways, every response value and that every request is answered. Its timing differs from the RTL's in two places. It gives a fill write an LK slot, while the RTL writes fills in free cycles of the way. It also joins a lookup to its wait list at once, while the RTL writes the entry in the cycle after DA. Only the testbench covers the RTL's timing of these two.

.. table:: Model runs (2 threads)

   ======== ========== ======== ======
   Model    States     Rules    Time
   ======== ========== ======== ======
   protocol 734,773    2.77 M   26 s
   pipeline 523,800    2.17 M   58 s
   ======== ========== ======== ======

What the models found, each now a testbench case:

.. table:: Counterexamples

   ========================= ======================================================================================= ===================================
   Rule switched off         Case                                                                                    Outcome without the rule
   ========================= ======================================================================================= ===================================
   read after write          INC L0, then a fetch of B's node evicts S and L0 dirty, and S is read back before its B  stale S fails its MAC
   descendant eviction       after A's path is cached, a FETCH of B's node finds only S in its set, with L0 below it  request never answered
   queue compare             INC L1 waits in the queue for a way, then a FETCH of L1 takes a new walk and overtakes    FETCH returns the old value
   register after drain      REPARENT pins S while a walk of A still holds a FETCH, and B0 forces its replay to miss  deadlock
   late root check           REPARENT(r = root + 1) is accepted, then S is evicted dirty and the root reaches r         swap would not raise the root
   ahead compare             FETCH k and FETCH k on consecutive edges to a missing leaf                              two walks for one node
   INC hold                  INC, idle, INC, INC, FETCH to one line                                                  FETCH answers in its eighth cycle
   ========================= ======================================================================================= ===================================

We had to decide these points, and the text above now states them:

* Forwarding from SE or RS is never used once an INC holds req_ready low for two cycles. The pipeline model passes with it removed, so the node cache has none.
* A request whose leaf already waits in the request queue joins the queue behind it, and a walk that gives up puts its requests back at the front.
* The REPARENT root comparison is made when the register would load, after S is pinned and d's walks have drained.
* Two writes of one key may be in flight. One AXI write ID keeps them in order.
* When a set has no victim, the descendants of one line are evicted, lowest first.

The models leave out the top tree and root spills, the INTEGRITY and BUS paths, CREATE and KEY, both resets, pads and lane timing beyond an arbitrary delay, more than one counter per leaf, PLRU, the child flags (a victim is chosen freely among lines without cached children) and the request queue in the pipeline model. Response backpressure is not modelled, since the bound holds only while rsp_ready is high. Both models run at the smallest size at which requests meet on one line, one set and one way. The pipeline model with three outstanding requests did not finish in 10 minutes.
