cts_clusters: leaf cluster size and buffer list of the clock tree
=================================================================

Two trials of the clock tree stage (``flow/scripts/cts.tcl`` of ``3c2fec9``, with one change each) on the
placed database of :doc:`clean_d10fc93`, run by hand at 2 threads each beside other runs, each followed by
``scripts/clock_report.tcl`` on its own tree database. The stage as committed gave, on that placement, a mean
register arrival of 305.6 ps on core_clk and 359.5 ps at the latest pin (see :doc:`clean_d10fc93`).

Trial A: ``-sink_clustering_size 30 -sink_clustering_max_diameter 60`` added to ``clock_tree_synthesis``.
Trial B: the same, with ``BUFx16f`` and ``BUFx24`` (SLVT) added to the buffer list and a ``BUFx24`` root.

From the tree builder's log (``CTS-0019`` and the H-tree segment lines for core_clk) and the clock report:

.. list-table::
   :header-rows: 1

   * - Tree
     - Clusters
     - H-tree levels
     - Mean (ps)
     - Latest (ps)
     - Skew (ps)
     - Setup after the stage (ps)
     - Hold after the stage (ps)
     - Hold buffers
     - Stage time (s)
   * - as committed (clean_d10fc93)
     - 541
     - 6
     - 305.6
     - 359.5
     - 105.2
     - -44.9
     - +0.9
     - 4,979
     - 845.5 at 12 threads
   * - A
     - 317
     - 5
     - 297.7
     - 351.6
     - 109.4
     - -5.2
     - -2.0
     - 5,493
     - 809.5 at 2 threads
   * - B
     - 317
     - 5
     - 324.3
     - 372.8
     - 105.7
     - -58.1
     - +2.6
     - 5,933
     - 894.3 at 2 threads

Trial A went into the flow (``f463fd8``). With larger buffers the builder's characterization chose longer
segments and the tree came out later at every level; B was not taken.

On A's tree, counting buffers from each register's clock pin back to the port (the clock analysis script used
for :doc:`clean_d10fc93`): 1,602 pins eight deep (mean 284.6 ps), 10,752 nine deep (mean 297.0, up to 351.6),
1,045 ten deep (mean 321.6) and 89 eleven deep (mean 334.0). The latest are ungated registers nine deep in the
south strip at x 100 to 140 um, y 36 to 38 um, and ten deep in the south-west corner. Gated and ungated
registers now come out at about the same mean (298.9 and 297.1 ps). The 300 ps limit on the latest pin is
still missed by about 50 ps: the tree's skew, not its mean, is what is left.
