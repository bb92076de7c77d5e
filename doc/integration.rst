Witham-ITE integration notes
============================

One instance of Witham-ITE serves one DDR5 channel. It talks to the encryption engine on its north edge, to the AES engine on its west edge and to the memory controller on its south edge. These notes list what the block assumes about its neighbours and what they can assume about it.

AES engine
----------

The AES engine must return pads in request order, one for each request. After a core reset the block drops every pad until aes_pad_valid has been low for 32 consecutive cycles, and only then requests the hash subkey. So the AES engine must return each pad within 30 core_clk cycles of its request, counting only cycles in which aes_pad_ready is high (after a reset it rises in the third of the 32 quiet cycles), or share core_rst_n with the block so that its own queue is cleared by the same reset. An engine that can hold a pad longer would have it taken as the subkey, and every MAC would then fail.

After a core reset every counter restarts at zero, so nonces from before the reset repeat. The AES engine must therefore be loaded with new key values for every key ID, key ID 0 included, before the block is used again. Reloading the old values would let an old memory image verify.

A domain whose generation has reached 0xFFFF cannot be created again, and CREATE is refused. The only way to use it again is a core reset followed by new key values.

Ports
-----

.. table:: Port timing (func mode)

   ============ ========= ================ ==================
   Interface    Clock     Period (ps)      Input and output delay (ps)
   ============ ========= ================ ==================
   request link core_clk  1,000            350
   AES link     core_clk  1,000            400
   AXI4         mem_clk   1,250            600
   ============ ========= ================ ==================

Every input is assumed to be driven by a BUFx2_ASAP7_75t_R and every output to drive 5 fF. In the shift mode both clocks run at 10 ns.

Every port is registered inside the block, and the only paths between ports end at the gate that ANDs each valid and ready output with its reset (Interface, introduction). core_rst_n reaches req_ready, rsp_valid, aes_req_valid and aes_pad_ready, and mem_rst_n reaches axi_awvalid, axi_wvalid, axi_arvalid, axi_rready and axi_bready, each through the asynchronous clear of its reset synchroniser (straight from the pin in the shift mode) and one AND gate. test_mode, which picks between those two sources of the reset, reaches the same outputs but is constant in each mode. The constraints bound the reset paths by a set_max_delay of one period of the reset's clock from the reset pin, which is 1,000 ps for core_rst_n and 1,250 ps for mem_rst_n in the func mode and 10 ns in the shift mode.

Pins are placed on the 48 nm track grid in the order below, bit 0 first, west to east on the north and south edges and south to north on the west and east edges. Every north and south pin is on M5, and every west and east pin on M4. The north pins are spread evenly from 15% to 85% of the die width, and the west and east pins from 10% to 90% of its height. On the south edge the read and write data of each FIFO pair stand over that pair, the pairs stand under the data macro field's west, third and fourth columns and east of the field (none under the second column, at the mouth of the west pin channel), mem_clk and mem_rst_n lie 1 um either side of the middle of the gap between pairs 1 and 2, and the control pins fill the rest of the edge west of the field and east of pair 3. Positions are measured from the die's south-west corner for the 278.5 x 187.1 um die that the flow sizes from the current synthesis (positions from ``scripts/pin_table.py`` on the floorplan of run fifo_pairs).

.. table:: Pin order by edge

   ===== ============================================================================================ ===== =====================
   Edge  Pins                                                                                         Count Position (um)
   ===== ============================================================================================ ===== =====================
   north req_valid, req_ready                                                                         2     41.8, 42.8
   north req_data                                                                                     128   43.7 to 169.5
   north core_clk, core_rst_n                                                                         2     170.5, 171.4
   north rsp_valid, rsp_ready                                                                         2     172.4, 173.4
   north rsp_data                                                                                     64    174.4 to 236.7
   west  aes_req_valid, aes_req_ready                                                                 2     18.7, 19.5
   west  aes_req_key                                                                                  6     20.2 to 23.9
   west  aes_req_data                                                                                 128   24.7 to 119.2
   west  aes_pad_valid, aes_pad_ready                                                                 2     120.0, 120.7
   west  aes_pad_data                                                                                 64    121.5 to 168.4
   south axi_awvalid, axi_awready, axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst           59    22.3 to 33.1
   south axi_wvalid, axi_wready, axi_wlast, axi_wstrb                                                 35    33.3 to 39.7
   south axi_bvalid, axi_bready, axi_bid, axi_bresp                                                   8     39.9 to 41.1
   south axi_rdata[63:0], axi_wdata[63:0] (FIFO pair 0)                                               128   45.4 to 72.2
   south axi_rdata[127:64], axi_wdata[127:64] (FIFO pair 1)                                           128   129.9 to 156.6
   south mem_clk, mem_rst_n                                                                           2     166.9, 168.9
   south axi_rdata[191:128], axi_wdata[191:128] (FIFO pair 2)                                         128   179.2 to 205.9
   south axi_rdata[255:192], axi_wdata[255:192] (FIFO pair 3)                                         128   212.4 to 239.1
   south axi_rvalid, axi_rready, axi_rid, axi_rresp, axi_rlast                                        9     240.2 to 242.1
   south axi_arvalid, axi_arready, axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst           59    242.3 to 256.2
   east  scan_en, test_mode                                                                           2     18.7, 23.2
   east  scan_in[n] then scan_out[n], for n = 14, 15 and 0 to 13                                      32    27.8 to 168.4, 4.5 apart
   ===== ============================================================================================ ===== =====================

The top level's process and thermal monitor sits in the block's keep-out, the 10 x 10 um square from (106.413, 97.911) to (116.413, 107.911) um on the current die (centred 40% across and 55% up), and the abstract leaves it open on M1 to M4 and the implant layers, while M5 to M9 stay blocked because the block's power grid and wiring cross it there.

Resets
------

Both resets are active low, asserted asynchronously and released inside the block through a synchroniser, so either may be asserted or released at any time relative to either clock. Either can be applied alone or both together.

.. table:: Minimum reset lengths

   ========== ===========================================================
   Reset      Minimum low time
   ========== ===========================================================
   core_rst_n 16 core_clk cycles and 16 mem_clk cycles (20 ns at nominal)
   mem_rst_n  16 mem_clk cycles and 16 core_clk cycles (20 ns at nominal)
   ========== ===========================================================

Both clocks must run while either reset is asserted. A core reset clears every domain, and the block accepts no request until the memory side has restarted, the AES engine has been quiet for 32 cycles and the subkey has arrived. A memory reset loses no update. Reads and writes in flight are reissued, and hits go on being answered.

Supplies
--------

The block has one supply pair, VDD and VSS, on its M9 straps. There is no power gating. Timing is signed off at 0.63 V (SS) and 0.77 V (FF). The static drop inside the block is held within 3% per rail, which assumes supply bumps on a 50 um grid per rail over the straps. The drop of the chip's grid above the block adds to this and must fit within the chip's own share.
