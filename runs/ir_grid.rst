ir_grid: supply mesh against the 3% static drop
================================================

The sign-off run of :doc:`route_e5b72e2` failed ``ir`` at 9.59% on VSS and 7.31% on VDD, against 3% a
rail. We read its voltage map before changing the grid. The average drop was already 2.9% on VSS, the
least anywhere was 9 mV, and the worst sat at the walker's register files on the east edge and along the
FIFO row in the south strip::

    Worstcase IR drop: 6.71e-02 V
    Percentage drop  : 9.59 %

The macros dominate the load. Of the 119.5 mW that sign-off put on the grid, the eight FIFO register files
draw 5.0 mW each and the two walker register files 5.5 mW each, on 6 to 8 um of width. Their supply pins
are M4 rails, which the core's M5 straps cross only every 5.4 um, and the upper mesh had an M7 strap a rail
only under each M9 strap, every 25 um. The M6 straps, 0.288 um wide, then carried the current sideways for
up to 12.5 um.

Method
------

Each variant rebuilt the grid on the clock-tree database of :doc:`route_e5b72e2` (standard cells lifted so
that the generator sees the floorplan it normally runs on), regenerated the bump feed points with
``scripts/power_sources.tcl``, and solved both rails with OpenROAD's ``analyze_power_grid`` at the
sign-off run's layer resistances and instance powers. The unchanged grid gave 9.59% and 7.31%, the
sign-off figures, so the comparison is on the same footing. Each variant took about 90 s at two threads a
rail.

.. list-table::
   :header-rows: 1

   * - Variant
     - VDD (%)
     - VSS (%)
     - Worst place
   * - grid of route_e5b72e2
     - 7.31
     - 9.59
     - walker register files, FIFO row
   * - M7, M8 and M9 every 12.5 um a rail
     - 4.55
     - 4.24
     - walker register files
   * - the same, M6 every 10.8 um
     - 6.85
     - 6.78
     - FIFO row
   * - the same as the second, M5 every 1.08 um over the register files
     - 3.60
     - 3.93
     - walker register files
   * - the same, M5 every 2.16 um over the register files
     - 3.92
     - 4.17
     - walker register files
   * - M8 and M9 every 6.25 um, M7 every 12.5 um, register-file M5
     - 2.39
     - 3.23
     - walker register files
   * - M7, M8 and M9 every 6.25 um, register-file M5
     - 2.20
     - 1.49
     - walker register files
   * - the same, M6 straps 0.16 um wide
     - 2.66
     - 1.78
     - walker register files
   * - the same as the seventh, M6 every 10.8 um over the data macros only
     - 32.70
     - 1.84
     - cells in the row gap cut off by the macro grid's halo

The seventh variant went into ``flow/scripts/pdn.tcl``. M7 carries signals, but global routing of
:doc:`route_e5b72e2` used 11% of its tracks, and the straps take about 14% of its resources. M8 and M9
carry none. Narrower or sparser M6 would free horizontal tracks over the macros, where global routing
overflowed, but cost most of the margin, and the macro grid with M6 of its own cut the core straps in its
halo and left cells in the row gap unconnected. Those were not taken.

Not checked here: the figures rest on the activity of the first full pass and on the macros' typical-only
views, so they are estimates until sign-off reads the new routed design. Current density is not judged.
