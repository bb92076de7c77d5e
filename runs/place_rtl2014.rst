place_rtl2014: first placement of the full RTL
==============================================

We took the RTL as copied at 20:14 (``sha256sum rtl/*.v | sha256sum`` gives ``ebc461d1``) through
synthesis, floorplan, scan swap, power grid and placement with the committed constraints. Synthesis
gave 95,967 cells in 441 s, the core came out at 284.31 x 189.54 um, 14,260 flops became scan flops in
16 chains, and placement took 1,426 s. Timing below was read again from the placed database in the
functional mode at the slow corner, with placement parasitics and ideal clocks. Placement runs electrical
repair only, so no setup repair has been tried yet.

The placer's own report::

    tns max -1220287.38
    wns max -553.10
    worst slack max -553.10
    worst slack min 10.10

Diagnosis
---------

mem_clk meets timing with 48 ps to spare. On core_clk, 5,239 endpoints fail, all in the engine and
the units it drives combinationally. The endpoints group into a few causes. Levels count logic cells
and then buffers added by repair.

.. list-table::
   :header-rows: 1

   * - Launch
     - Capture
     - WNS (ps)
     - Endpoints
     - Levels
     - Cause
   * - node cache ``da_set``
     - pad link ``id_slot``, ``aes_req_*``, walker, memory port, data macro enables
     - -553
     - 1,963
     - 16 to 19 + 9 to 12
     - The DA hit decision (``da_served``, ``da_read``) is read out of a 256-entry line-state mux and
       used in the same cycle by the walker's allocation, the pad request and the data port grant.
   * - walker ``cfg_way``
     - node cache ``line_state``
     - -358
     - 816
     - 20 + 7
     - CREATE's drop compares a scanned tag chosen by ``cfg_way`` and decodes the result into 256
       line-state writes in one cycle.
   * - walker ``seq_height``
     - walker ``dfs_*``, ``wb_*``, memory port ``hold_key``
     - -371
     - 196
     - 21 + 12
     - ``witham_walker_node`` shifts the leaf index by three times the height, plus one for the parent.
   * - walker ``beat_id``
     - data macro ``wd_in``, ``addr_in``
     - -325
     - 1,426
     - 10 + 11
     - Fill write data and address are selected after the port grant and fan out to eight macros.
   * - node cache ``rs_counter``
     - data macro ``wd_in``
     - -240
     - 650
     - 14 + 7
     - The increment and its full flag are computed in RS, ahead of the write-data mux.
   * - node cache ``rs_kind``
     - node cache ``rs_counter``
     - -127
     - 56
     - 12 + 9
     - ``rs_increments`` steers the 512-bit way select that SE reads its counter through.
   * - root store ``cam[].match_q``
     - root store ``lookup_index``
     - -24
     - 2
     - 21
     - A priority loop encodes a one-hot match.
   * - port ``req_data``
     - front end ``walker_grant_q``, ``req_ready_q``
     - -26
     - 2
     - 12
     - The opcode is decoded from the port, not from its register, into the credit sums.

The tag path keeps its margin. From the tag macros to the way-hit registers the worst slack is 364 ps,
and the worst path into those registers, through the line-state lookup from ``tg_set``, has 155 ps.

A second fault was electrical. One tie cell drove 651 loads at 13 ns of slew, because synthesis keeps a
single tie cell for each constant and electrical repair leaves tie nets alone::

    _173780_/A                            320.00 13391.46 -13071.46 (VIOLATED)

Fix
---

The RTL causes above go back to the RTL, each with its own restructuring. The floorplan stage now gives
each tie load its own tie cell. On the same netlist it inserted 650 tie-high and 96 tie-low cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Largest tie-cell fan-out
     - 651
     - 1 (floorplan stage only, placement not yet run again)
   * - Slew violations after placement
     - 135
     - not yet run

Hold at the fast corner, the clock tree and routing were not run.
