place_5a076ed and place_c20aa56: the registered control core placed
=====================================================================

Two placements of the control core after its timing rework, both with synthesis buffers dropped at the
floorplan, placement at density 0.45 with timing and routability drive, and setup repair on the worst
path (``TNS_END_PERCENT=0``). The floorplan still placed macros on the row grid (see :doc:`route_c20aa56`
for why that changed). Figures are the stage logs' own, at SS in the functional mode with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - WNS before repair (ps)
     - WNS after repair (ps)
     - TNS after repair (ns)
     - Area (um2)
   * - place_5a076ed
     - ``5a076ed``, walker round one
     - -312.6
     - -33.3
     - -3.28
     - 28,664
   * - place_c20aa56
     - ``c20aa56``, walker round two
     - -174.1
     - +2.3
     - 0
     - 28,944

place_c20aa56 has 91,709 placed cells without taps. Its worst path runs from the node cache's line
way select to a data macro's write data, through the increment that now sits in RS::

     2    3.2   72.7   72.7 ^ u_engine.u_node_cache.line_way_hot[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     4   34.9   41.0  113.6 v _089010_/Y (INVx4_ASAP7_75t_R)
     ...
    28   20.5  137.0  505.4 v place23488/Y (BUFx3_ASAP7_75t_SL)
     ...
     2   12.1   70.0  915.7 v place16318/Y (BUFx6f_ASAP7_75t_L)
                 2.0  917.7 v u_engine.u_node_cache.data_way[0].u_low.u_macro/wd_in[156] (fakeram7_64x256)
              -30.0  970.0   clock uncertainty
              -50.0  920.0   library setup time
                        2.3   slack (MET)

The tag path keeps its margin for B0: the way-hit registers read +92.4, +95.8, +132.5 and +133.5 ps.
The memory clock's worst path, from ``axi_wready`` to the write-data register, reads +35.4 ps.

place_5a076ed went on through the clock tree (``flow/scripts/cts.tcl`` with hung pins on their own
buffers and reordered chains): 8,142 hold buffers, setup -90.7 ps after repair and hold +4.4 ps at both
corners. ``scripts/clock_report.tcl`` on that tree read core_clk registers at 351 ps on average, 277 ps
at the earliest and 576 ps at the latest, the latest being the read clock of a FIFO macro at the south
edge, so insertion delay fails the 300 ps limit. Its macro leads ran from -225 to +74 ps against the 40 ps
aimed at.
