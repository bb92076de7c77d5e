place_slots: the walker's beat slots held over their FIFO pairs, stopped after the first global routing
======================================================================================================

A trial on the RTL of ``98945e9`` (the walker change of :doc:`clean_98945e9`), made to find why that run's
global routing kept 85 overflows in the column at x 90 to 98 um, where :doc:`clean_6b77ea8`, on the RTL
before the change, had none.

Diagnosis on clean_98945e9's databases
--------------------------------------

The macros stand where they stood on clean_6b77ea8 (the data and tag macros 0.24 to 0.29 um higher, the die
being 0.27 um taller), and synthesis grew by 130 um2 and 2,300 cells (87,862 cells after the placement
repair against 85,548). Global routing's wire grew by far more than the placement's: 1,881,343 um against
1,567,364 (+20%) for a post-tree HPWL of 1,113,746 against 1,080,628 um (+3%), the difference being the
detours of 20 congestion passes that could not clear the column.

Of the 288 overflowed gcells in the congestion report, 281 lie at x 90 to 98 um and y 0 to 80 um, all but
six of them horizontal: over FIFO pair 1's read macro (x 88.9 to 97.3 um, y 6.2 to 34.2 um), in the gap
between it and the lower data row, and along the pin edge of data_way[3]'s low macro (x 91.4 um). Over those
macros only M6 carries horizontal wires. Counting, on the tree databases, the nets whose pins lie on both
sides of the column and within y 0 to 50 um (so that they must cross it there): 890 on clean_6b77ea8, 1,280
on clean_98945e9, among them 50 clock nets (19) and 31 nets of the FIFOs' read data (none). The read data of
FIFO 1 went to the walker's beat-slot registers ``slot_data[0..1][127:64]``, which placement had put in the
south-west corner under the lanes (mean x 13.4 um, against 48.4 um on clean_6b77ea8); those of slice 2 lay
from x 53 to 150 um.

The trial
---------

``flow/scripts/place.tcl`` put each slice's 128 beat-slot registers in a group with an inclusive region
over its FIFO pair (the pair's macros plus 2 um, from the core's south edge to 2 um below the lower data
row); ``make global_route NUM_THREADS=10`` in a clone of ``ef3ba68`` with that change, from the floorplan of
clean_98945e9.

- Global placement placed each region as its own Nesterov region. The top level's routability loop ran one
  iteration, not seven: its congestion estimate read 2.56 (1.40 on clean_98945e9), the inflation asked for a
  target density of 1.02 over the limit of 0.99, and it went back to the snapshot without inflation.
- The crossing count at the column fell to 825 nets before the tree. Placement repair left -51.1 ps (one
  endpoint, ``walker.pad_out_valid``); the tree stage ended at -69.0 ps of setup (TNS -277 ps) and -7.9 ps
  of hold, the worst path from a beat-slot register over a 48.8 fF net to ``pad_out_valid``.
- Global routing's first session: 1,169 overflows (22 horizontal and 9 vertical at the worst gcell), wire
  1,963,107 um, 35 min 11 s. The overflow stayed in the column at x 90 to 100 um and now reached from y 0 to
  90 um: the crossing demand had moved north, not away.

The run was stopped there and the change taken back. The column itself is the limit: at x 95 um the FIFO and
data macros leave M2 and M4 for horizontal wires over only 65 of the 187 um of height, and all the traffic
between the west strip (lanes and pad link) and the rest of the block passes it. The next change moves FIFO
pair 1 out from under that column (:doc:`fifo_pairs`).
