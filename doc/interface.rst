Witham-ITE interface
====================

The block answers version requests from the encryption engine on a 128-bit request link and a 64-bit response link, asks the neighbouring AES engine for pads, and reads and writes tree nodes over an AXI4 master. Every port is registered at the block edge. Ready outputs come from flops, and every valid and every ready output is ANDed with its clock domain's reset, so no transfer completes at an edge where that reset is asserted. A transfer takes place at a rising edge where valid and ready are both high.

Ports
-----

.. table:: Clocks, resets and test

   ============ === ===== ========= ===== ===========================================
   Port         Dir Width Clock     Edge  Notes
   ============ === ===== ========= ===== ===========================================
   core_clk     in  1               north 1.0 GHz
   core_rst_n   in  1               north active low, asynchronous assert
   mem_clk      in  1               south 800 MHz, asynchronous to core_clk
   mem_rst_n    in  1               south active low, asynchronous assert
   scan_en      in  1               east  1 in the shift mode
   test_mode    in  1               east  1 in the shift mode
   scan_in      in  16              east  chains 0 to 13 on core_clk, 14 and 15 on mem_clk
   scan_out     out 16              east  low in the RTL, chains stitched in the flow
   ============ === ===== ========= ===== ===========================================

.. table:: Request, response and pad links (core_clk)

   ============== === ===== ===== ===========================================
   Port           Dir Width Edge  Notes
   ============== === ===== ===== ===========================================
   req_valid      in  1     north
   req_ready      out 1     north
   req_data       in  128   north request format below
   rsp_valid      out 1     north
   rsp_ready      in  1     north
   rsp_data       out 64    north response format below
   aes_req_valid  out 1     west
   aes_req_ready  in  1     west
   aes_req_key    out 6     west  key ID
   aes_req_data   out 128   west  nonce block (specification, MAC and pads)
   aes_pad_valid  in  1     west
   aes_pad_ready  out 1     west
   aes_pad_data   in  64    west  pad, in request order
   ============== === ===== ===== ===========================================

.. table:: AXI4 master (mem_clk, south edge)

   ======= ======================================================================================
   Channel Ports
   ======= ======================================================================================
   AW      axi_awvalid, axi_awready, axi_awid[3:0], axi_awaddr[39:0], axi_awlen[7:0], axi_awsize[2:0], axi_awburst[1:0]
   W       axi_wvalid, axi_wready, axi_wdata[255:0], axi_wstrb[31:0], axi_wlast
   B       axi_bvalid, axi_bready, axi_bid[3:0], axi_bresp[1:0]
   AR      axi_arvalid, axi_arready, axi_arid[3:0], axi_araddr[39:0], axi_arlen[7:0], axi_arsize[2:0], axi_arburst[1:0]
   R       axi_rvalid, axi_rready, axi_rid[3:0], axi_rdata[255:0], axi_rresp[1:0], axi_rlast
   ======= ======================================================================================

Every burst carries one node in two beats of 32 bytes (len 1, size 5, burst INCR, wstrb all ones). The address is {node key, 6'b0}. Beat 0 is node bits 255:0 and beat 1 bits 511:256. All writes use one AWID, so writes and their B responses complete in issue order. axi_awvalid is low for at least one mem_clk cycle after each address is taken, which costs no write bandwidth because every burst has two W beats.

Requests
--------

.. table:: req_data

   ========= ============ ==========================================================
   Bits      Field        Use
   ========= ============ ==========================================================
   127:124   opcode       0 FETCH, 1 INC, 2 CREATE, 3 REPARENT, 4 KEY
   123:118   tag          returned in the response, not interpreted, and may repeat
   117:108   domain
   107:85    counter      k, for FETCH and INC
   84:0      payload      see below, other bits ignored
   ========= ============ ==========================================================

.. table:: Payloads

   ========= ========== ===================================
   Opcode    Bits       Field
   ========= ========== ===================================
   CREATE    3:0        depth, 1 to 8
   CREATE    9:4        key ID
   REPARENT  55:0       new root value r
   KEY       5:0        key ID
   ========= ========== ===================================

.. table:: rsp_data

   ===== ====== ========================================
   Bits  Field  Use
   ===== ====== ========================================
   63:58 tag    the request's tag
   57:56 status see below
   55:0  value  zero unless the status is OK
   ===== ====== ========================================

.. table:: Status

   ====== ========= ===========================================================================
   Status Name      When
   ====== ========= ===========================================================================
   0      OK
   1      INTEGRITY a node on the request's path failed its MAC check
   2      REFUSED   see the table of refusals
   3      BUS       an AXI read on the request's path returned SLVERR or DECERR
   ====== ========= ===========================================================================

.. table:: Operations on domain d

   ========== ================================================================ ================
   Opcode     Effect                                                           Value when OK
   ========== ================================================================ ================
   FETCH      none                                                             counter k
   INC        counter k increases by one                                       the new counter
   CREATE     d becomes live with root 0, depth and key from the payload,      new generation
              written 0, generation + 1, and d's cached nodes are dropped
              without write-back
   KEY        d's key ID changes                                               key ID
   REPARENT   d's root becomes r, and d's subtree root is re-MACed under it     r
   ========== ================================================================ ================

.. table:: Refusals

   ========================================================= ===========================
   Condition                                                 Opcodes
   ========================================================= ===========================
   opcode 5 to 15                                            any
   d not live                                                FETCH, INC, KEY, REPARENT
   k not below 8^depth                                       FETCH, INC
   counter k is 2^56 - 1                                     INC
   depth 0 or above 8                                        CREATE
   d's generation is 0xFFFF                                  CREATE
   d has written back a node (written = 1)                   KEY
   r not above d's root when the re-parent register loads    REPARENT
   r not below 2^55                                          REPARENT
   ========================================================= ===========================

Every accepted request gets exactly one response. A refused request changes nothing. After INTEGRITY or BUS the request had no effect, the failing walk's lines are dropped, and a later request to the same leaf walks again. A B response with an error is counted only. The node written is lost, and its next read fails its MAC check, which gives INTEGRITY.

Handshake and timing
--------------------

req_ready is low in these cases:

* after a core reset, until H is loaded and the memory port reports its core side ready,
* for the two cycles after an INC is accepted, and likewise after each counter write the block makes itself (a parent counter for a write-back, or a spilled root written into its top leaf),
* in a cycle after which the block takes the LK slot for its own work (a replay, a request taken from the queue, a probe, a tag read or reservation, or the response to a configuration request or a failed walk),
* while a request waits in the request queue for a free walk, which includes requests of a domain released after a REPARENT,
* from the cycle after a CREATE, KEY or REPARENT is accepted until the third edge after rsp_valid rises with the packet's response (with the response queue empty), for traffic of every domain,
* while the request queue or the response queue (counting responses still in the pipeline) is full.

For a hit, rsp_valid rises at the fifth edge after the request's handshake edge when undisturbed, and by the seventh whenever rsp_ready has been high. A request that misses answers once its walk has verified the path. rsp_valid holds with rsp_data unchanged until rsp_ready is high.

Outcomes where requests meet
----------------------------

Requests take effect in acceptance order wherever they share a counter, a leaf or a domain's configuration. Elsewhere the order of effects and of responses is free, and the testbench must accept any order.

.. table:: Outcomes

   ===================================== ===============================================================================
   Requests that meet                    Outcome
   ===================================== ===============================================================================
   same counter                          Each INC returns one more than the value left by the requests accepted before it, and a FETCH returns that value. Responses leave in acceptance order.
   same leaf, other counters             Responses leave in acceptance order. Values are independent.
   same set, other nodes                 Order free. No request is delayed beyond the hit bound by another's hit, and a miss never blocks a hit to a valid line.
   same way (data macro pair)            Order free. A write to a way never meets a read of it in one cycle.
   a walk and a write-back of one node   The walk's read waits for the write's B response and reads the written node. Values as for the same counter.
   two write-backs of one node           Both are issued in order and memory ends with the later one.
   CREATE or KEY and traffic to d        The change takes effect after every earlier request of d has been answered and before any later one is looked up.
   REPARENT and traffic to d             Earlier requests of d that were looked up before the pending re-parent register was set are answered first. Later ones, and earlier ones that were still in the request queue then, wait until the root swap commits and then see the new root. In revision A0 such a queued request can instead be served from a node cached while the swap is pending.
   REPARENT and traffic to other domains Order free. Requests of other domains accepted before the REPARENT are not held; later ones wait at req_ready until it has finished.
   two requests to different domains     Order free.
   ===================================== ===============================================================================

Counter values do not depend on the AXI latency or on where a node is cached, so a reference model can predict every OK value from the accepted requests alone.

Domain state
------------

The block has no software registers. Its visible state is per domain: the domain entry (specification, Tree and nodes), the root and the counters. After a core reset every domain entry reads as zero, every domain is not live, every generation is zero and every counter reads as zero. The first CREATE of a domain after a core reset returns generation 1.

Pad link
--------

The block requests pads with aes_req_valid, the key ID on aes_req_key and the nonce block on aes_req_data. aes_req_valid holds with aes_req_key and aes_req_data unchanged until aes_req_ready is high, unless a core reset withdraws the request. Pads must come back in request order, one per request. After a core reset the block accepts and drops pads until aes_pad_valid has been low for 32 consecutive cycles, then requests H (all-ones nonce, key ID 0) and raises req_ready once H has arrived. The nonce never repeats under one key between core resets, because the generation advances on each CREATE and never wraps, and within a generation a domain's root and every other counter that the block increments itself only rise. None of them can wrap before 2^55 write-backs of one node (specification, Inclusion and victims).
