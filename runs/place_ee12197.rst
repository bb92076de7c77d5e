place_f04fa65 to place_ee12197: the node cache made smaller
============================================================

The final database of :doc:`eco_ad79ad7` has 107,082 placed cells against the specification's about 50,000,
and the hierarchical synthesis in :doc:`clean_ad79ad7` put 22,562 cells in the node cache's own logic,
against 10,000 in the plan. We synthesised the node cache alone with the flow's settings (the same ORFS
synthesis script, ABC speed script, dont-use list and 1,000 ps clock, with ``witham_node_cache`` as the top)
and tied off one part at a time to see where the cells go. Alone it gives 23,120 cells, 1,944 of them flops.

.. list-table::
   :header-rows: 1

   * - Part tied off
     - Cells
     - Change
   * - none (as committed)
     - 23,120
     -
   * - auxiliary read select (``aux_read_line`` at zero)
     - 20,142
     - -2,978
   * - RS write data (both halves written from the auxiliary port alone)
     - 20,486
     - -2,634
   * - counter select (``se_counter`` at zero, with the RS registers it feeds)
     - 21,766
     - -1,354
   * - the set query (outputs at zero, so the dirty, child and PLRU flops that only it reads go too)
     - 14,793
     - -8,327

So the three 512-bit selects over the data macros' outputs took about 7,000 cells, and the 1,472 line
state flops with their two read ports most of the rest. Each 64:1 line state read had been built as a
select tree on the binary set. The line state stays in flops, as the specification requires, so the changes
work on the selects around it:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Node cache alone (cells)
   * - ``eb5bbe9``
     - the auxiliary read data and the RS write share one 4:1 way select; RS write data as one AND-OR per
       bit under registered slot selects
     - 18,809
   * - ``edd0563``
     - the line reset through the state write port, as an invalidate and clean of every line
     - 18,503
   * - ``f04fa65``
     - line state of the TG set and of the queried set read through one-hot set selects
     - 16,535
   * - ``0737799``
     - TG's set decoded by halves in LK and registered
     - 16,275
   * - ``ee12197``
     - TG's line state read takes a late invalidate or release without the touch and clean cancels
     - 16,886

The last two commits are for the way-hit registers' timing and remove no logic of note. Between such small
changes the count alone moves by several hundred cells, since ABC maps the whole module at once, so the
flow's own synthesis below is the better measure. Sharing the way select costs the walker a cycle on a lane
or write-back read that meets an increment in SE (specification, Hit pipeline, rule 2). The bench workload
still measures 29.02 core cycles per verified node.

The hierarchical synthesis of :doc:`clean_ad79ad7` (``SYNTH_HIERARCHICAL=1``, ``SYNTH_MINIMUM_KEEP_SIZE=0``)
was repeated:

.. list-table::
   :header-rows: 1

   * - Point
     - Committed RTL
     - ``f04fa65``
     - ``0737799``
     - ``ee12197``
   * - node cache, own logic
     - 22,562 (1,944 flops)
     - 16,956 (1,951 flops)
     - 17,031 (1,967 flops)
     - 17,345 (1,967 flops)
   * - whole design
     - 95,958
     - 90,418
     - 90,410
     - 90,724

The node cache's decoders (102 to 105 cells each, five of them before and six after) and set function
(28 cells) are outside its own count.

Placement
---------

Each commit went through ``make place NUM_THREADS=4`` in a clone. The committed RTL's figures are those of
:doc:`clean_321c815`; a placed database of the same RTL and figures was read again for the cell count and
the way-hit registers. Cells are counted on ``3_place.odb``, with the taps apart. The way-hit slack is the
worst path into each ``da_way_hit`` register at SS with placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Point
     - Committed RTL
     - ``f04fa65``
     - ``0737799``
     - ``ee12197``
   * - synthesised cells
     - 90,901
     - 83,830
     - 83,908
     - 83,800
   * - setup WNS / TNS before repair
     - -231.7 ps / -17.04 ns
     - -235.2 ps / -3.52 ns
     - -214.8 ps / -24.90 ns
     - -229.2 ps / -15.92 ns
   * - setup WNS / TNS after repair
     - -7.75 ps / -38.9 ps
     - +1.56 ps / 0
     - +2.33 ps / 0
     - +2.11 ps / 0
   * - hold (SS, ideal clocks)
     - +8.41 ps
     - +10.18 ps
     - +10.14 ps
     - +7.35 ps
   * - placed cells and taps
     - 95,082 + 7,467
     - 88,249 + 7,435
     - 89,276 + 7,435
     - 88,668 + 7,435
   * - design area
     - 29,194 um2
     - 28,792 um2
     - 28,892 um2
     - 28,671 um2
   * - way-hit registers 0 to 3 (ps)
     - +134.4, +106.4, +27.5, +43.3
     - +90.2, +53.4, +73.6, +67.6
     - +138.8, +151.5, +73.8, +117.0
     - +169.7, +151.4, +101.8, +143.8

On the committed RTL the worst paths into way-hit registers 2 and 3 are the reset's max-delay paths from
``core_rst_n`` and, among clocked ones, the paths from the core reset synchroniser. Into registers 0 and 1
they start at ``tg_set`` and run through the 64:1 line state read. On
``f04fa65`` every worst clocked path starts at ``tg_set``, through the set decode and the one-hot read:

::

     3    9.3  100.5  100.6  100.6 v u_engine.u_node_cache.tg_set[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     6    5.6   80.9   52.7  153.3 ^ _081550_/Y (INVx1_ASAP7_75t_SL)
     8    9.0  141.4  113.8  267.1 ^ _085101_/Y (AND3x1_ASAP7_75t_R)
     ...
     1    3.1   58.7   97.9  878.1 ^ _121663_/Y (AND5x1_ASAP7_75t_R)
                58.8    1.0  879.0 ^ u_engine.u_node_cache.da_way_hit[1]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                              53.4   slack (MET)

``0737799`` decodes the set's halves in LK. Its worst path into way 2 then started at ``se_set``, through the
compare that cancels a late touch, which cannot change TG's read, and ``ee12197`` leaves that cancel out of
it. On ``ee12197`` the worst path of the design is the walker's (``beat_data_slot`` to ``pad_out_valid``,
+2.11 ps), and the tag path keeps more than the 80 ps that revision B0 needs at every way-hit register.

Not run: the clock tree, routing, sign-off, gate-level simulation and equivalence, and B0's layout. On
``ee12197`` the bench (16 of 16), mutants (30 of 30 and 19 of 20, the known survivor in the lane's clock
enable), coverage (99.2% of lines, 98.7% of branches), B0's bench (the patch applies with offsets only), the
unit tests and the four-state check pass.
