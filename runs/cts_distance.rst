cts_distance: buffer spacing in the clock tree, and where the insertion delay goes
==================================================================================

A trial of the clock tree stage on the placed database of :doc:`clean_321c815`, at one thread beside other
runs: ``make cts_trial CTS_TRIAL_NAME=distance70 CTS_TRIAL_ARGS="-distance_between_buffers 70
-branching_point_buffers_distance 30"``, which builds the tree with the stage's own hangs and branch
moves, stops before timing repair and runs ``scripts/clock_report.tcl`` on it. The same stage without the
options gave the reference (the flow's own tree database of that run, and a copy of the stage stopped at the
same point).

The idea came from the clock paths of the tree as committed. Every level of the builder's H-tree costs 25 to
34 ps at the slow corner, whether its segment is 50 um or 8 um long, and the register tree has eight buffers
from the port buffer to a register (root, six H-tree levels and the leaf). The latest pins sit behind a clock
gate, whose own small tree adds three or four more:

::

   u_mem_port.table_entry[30].key[9]$_DFF_P_/CLK 359.5 ps
     clkbranch29159                        BUFx12f_ASAP7_75t_SL  357.5 ps  ( 78.3,  15.7)  fanout 8
     clkbuf_2_0__f_u_mem_port....key_clk   BUFx12f_ASAP7_75t_SL  325.7 ps  (117.8,  18.4)  fanout 5
     clkbuf_1_0_0_u_mem_port....key_clk    BUFx12f_ASAP7_75t_SL  307.1 ps  (118.7,  13.0)  fanout 3
     clkbuf_0_u_mem_port....key_clk        BUFx12f_ASAP7_75t_SL  283.0 ps  (146.2,  18.9)  fanout 3
     u_mem_port.table_entry[30].u_key_gate ICGx1_ASAP7_75t_R     258.9 ps  (146.2,  18.6)  fanout 2
     clkhang_48_repeater2                  BUFx12f_ASAP7_75t_SL  219.5 ps  (147.9,  21.1)  fanout 9
     clkhang_48_repeater1                  BUFx12f_ASAP7_75t_SL  184.5 ps  (162.1,  72.4)  fanout 2
     clkhang_48                            BUFx12_ASAP7_75t_SL   159.7 ps  (175.4,  99.1)  fanout 2
     clkbuf_1_1_0_core_clk                 BUFx12f_ASAP7_75t_SL  132.1 ps  (175.4,  98.3)  fanout 8
     clkbuf_0_core_clk                     BUFx12f_ASAP7_75t_SL  103.9 ps  (140.3,  98.3)  fanout 6
     wire29107                             BUFx12f_ASAP7_75t_SL   69.7 ps  (162.1, 138.8)  fanout 5
     clkport_core_clk29102                 BUFx24_ASAP7_75t_SL    39.1 ps  (172.7, 185.5)  fanout 3

With buffers only every 70 um of wire and at branch points over 30 um from their parent, the short lower
levels were meant to go without buffers. The builder did the opposite:

.. list-table::
   :header-rows: 1

   * - Tree
     - Builder buffers (core_clk)
     - Fewest buffers on a path
     - Mean (ps)
     - Earliest (ps)
     - Latest (ps)
   * - as committed
     - 656
     - 8
     - 308.6
     - 255.2
     - 360.1
   * - distance70
     - 714
     - 12
     - 363.8
     - 314.6
     - 412.7

The option is not taken. The Liberty tables show why fewer levels would not have helped much either. At the
slow corner a BUFx12f takes 27 ps into 23 fF and 36 ps into 46 fF, and a BUFx24, whose input is no larger,
still takes 48 ps into 92 fF. So two levels merged into one driver with four times the load cost about what
they saved. The tree is limited by load, not by the count of its levels, and the 300 ps limit would need
about 60 ps less on every path. This is the fourth attempt, after SLVT tree buffers, leaf clusters and
larger buffers, and the limit stays on the pending list with the committed tree's figure.

Not run: routing or sign-off of the trial tree, since it was worse at the clock report.
