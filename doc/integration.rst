Witham-ITE integration notes
============================

One instance of Witham-ITE serves one DDR5 channel. It talks to the encryption engine on its north edge, to the AES engine on its west edge and to the memory controller on its south edge. These notes list what the block assumes about its neighbours and what they can assume about it.

AES engine
----------

The AES engine must return pads in request order, one for each request. After a core reset the block drops every pad until aes_pad_valid has been low for 32 consecutive cycles, and only then requests the hash subkey. So the AES engine must return each pad within 32 core_clk cycles of its request while aes_pad_ready is high, or share core_rst_n with the block so that its own queue is cleared by the same reset. An engine that can hold a pad longer would have it taken as the subkey, and every MAC would then fail.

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

Every input is assumed to be driven by a BUFx2_ASAP7_75t_R and every output to drive 5 fF. Every port is registered inside the block, so the block adds no combinational path between ports. In the shift mode both clocks run at 10 ns.

Pins are placed in this order, bit 0 first.

.. table:: Pin order by edge

   ===== ================ ===== ===========================================================================
   Edge  Order            Count Pins
   ===== ================ ===== ===========================================================================
   north west to east     198   core_clk, core_rst_n, req_valid, req_ready, req_data, rsp_valid, rsp_ready, rsp_data
   west  south to north   202   aes_pad_valid, aes_pad_ready, aes_pad_data, aes_req_valid, aes_req_ready, aes_req_key, aes_req_data
   south west to east     684   mem_clk, mem_rst_n, then the AR, R, AW, W and B channels, each in the order of its port list
   east  south to north   34    scan_en, test_mode, scan_in, scan_out
   ===== ================ ===== ===========================================================================

The south edge carries 684 pins over about 250 um, one every 0.37 um, so they are spread over more than one routing layer.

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
