clean_98945e9: the walker's change from a clean checkout, stopped at global routing
===================================================================================

``make global_route NUM_THREADS=14 ECO_REROUTE=0`` in a fresh clone of ``98945e9`` (the walker fails a walk
at its next failed node). Times are the stage logs' own.

- Synthesis: 26,181 um2; the floorplan sized the die to 278.532 x 187.110 um (was 278.1 x 186.84), keep-out
  (106.413, 97.911) to (116.413, 107.911) um. Placement 433.9 s; the clock tree stage 398.5 s, ending at
  -4.73 ps of setup and -2.44 ps of hold on the placement estimate.
- Global routing, first session (slew repair): 85 overflow left after 20 congestion iterations (A0's run
  had none), setup -1,283 ps before repair; 8,466 s.
- Second session (setup and hold repair): 79 overflow; -730.9 ps before repair, 2,433 endpoints short;
  5,775 s.
- Third session (the guides): 520 overflow (16 horizontal, 3 vertical at the worst gcell), setup
  -1,141.6 ps, hold -107.6 ps; 1,507 s.

The overflow lies in the column at x 80 to 100 um from the south edge up to y 80 um, between FIFO pairs 0
and 1 and under the low data macros (281 of the 288 reported gcells). Detailed routing refuses
a database with overflow, so the run stopped here; the cause of the new placement's crowding in that column
was not traced.
