# Witham-ITE

Witham-ITE is a multi-root memory integrity tree engine for one DDR5 channel. It keeps the version
counters of up to 1,024 tenant domains in an 8-ary counter tree, answers version fetch and increment
requests from the encryption engine on a 128-bit valid/ready link, and checks every counter it returns
against a chain of 56-bit MACs that ends in on-chip state. Nodes are cached in a 4-way, 64-set cache
of SRAM macros, eight walks fetch and verify missing nodes over a 256-bit AXI4 port on the 800 MHz
memory clock, and MAC lanes hash nodes in GF(2^64) with pads from the neighbouring AES engine. The
block is built flat in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, with 24 SRAM macros.

**Status: not signed off (SIGNOFF OPEN on run `eco_ad79ad7`, the post-route ECO on `clean_ad79ad7`'s routed
database: every failed check is on the pending list).**
The databases of every run below were lost when the machine was replaced on 2026-12-29, so the next pass
starts from a clean checkout. Since then global routing weighs layer resistance in every stage
(`runs/grt_resistance.rst`). On the tree database of `clean_321c815` (`runs/clean_321c815.rst`, `make
global_route` from a clean checkout on the new machine), global routing without repair read -78 ps of
setup, -8.4 ns of TNS and +2.2 ps of hold with it, against -1,153 ps, -1,188 ns and -165 ps without, and
the latest core_clk register clock came at 347 ps instead of 561 ps. The routing stage's global step with
the option then ended at -32.3 ps of setup, -0.14 ns of TNS and +5.73 ps of hold, against -374.1 ps, -62.9 ns
and +4.49 ps as it stood, but its last incremental routing left three gcells one track over capacity, so
that database was not routed in detail. The stage now routes at a layer adjustment of 0.07 instead of 0.10.
Run `clean_ea3b485` (`runs/clean_ea3b485.rst`, `make route` from a clean checkout at 12 threads) is the first
of the stage as it now stands: global routing and repair ended with no overflow, setup +0.18 ps, TNS 0 and
hold +5.09 ps, against -374.1 ps on `clean_321c815`. That run has not yet been routed in detail or signed
off: its detailed routing left five to six times as many violations as `clean_ad79ad7`'s after the same
iterations, most of them in the data macros' pin channels, where the option moves guides onto M4 to M7
and so through the macros' pin layer. The restructured node cache and walker (`runs/clean_37bd484.rst`) synthesise to 81,206 cells instead of
90,901 and reach -3.68 ps of setup and +2.75 ps of hold after the tree, against -44.96 ps and +1.17 ps. The figures below are from the runs named with them.
The latest signed-off pass, `clean_ad79ad7` (`runs/clean_ad79ad7.rst`), is `make route` from a clean checkout of
`ad79ad7` at 14 threads, on the RTL of `cc3f3cb`. Its stages reached the routed database in 21,298.0 s. The ECO
stage of `d3ad0d2` then ran on that database (`runs/eco_ad79ad7.rst`): threshold-voltage swaps, slew, clock-pin
and hold repair (614 cells added), and every net routed again from its guides, ending with 17 router violations
after 20 iterations in 11,595 s at 12 threads. Its sign-off (`signoff run -j 4`, 5,776 s, from a checkout of `b2746cb`) is SIGNOFF OPEN: setup is -449 ps
at SS (-369 ps before the ECO), hold -21.2 ps at FF on three scan inputs (-69.8 ps), slew is over its limit on
570 pins (1,467), port skew is 59.4 ps against 50, clock-pin slew 69.9 ps on one pin, LVS has 4 shorts, and the
routing check sees the router's 17 violations. DRC passes in the windows the deck ran, and IR drop, power,
bench, mutants, coverage, gate simulation, equivalence and the check against the RTL pass. The worst slew
misses are routes two to four times longer than their pins' spread, much of it on M2 and M3.
Revision B0 (`eco/`, `signoff/witham_ite_b0.toml`) has its RTL patch and bench case (which fails on A0's RTL
and passes on B0's) and a scripted change on A0's final database (`make b0`). Its layout on `eco_ad79ad7`'s
final database was signed off on run `b0_54367b8` (SIGNOFF FAIL, on an undecided equivalence that is now on
the pending list); the taps that `b0_eco.tcl` has added since have not been routed.
`clean_f463fd8` (`runs/clean_f463fd8.rst`, clusters of 30 registers) and `clean_d10fc93` are the passes before,
with their own sign-offs.
The passes before, `route_fieldhalves` (frozen RTL, data macros by half, cut at eight router iterations),
`route_76f4bff` (one router iteration over the plan's field) and `make signoff` from a clean checkout of
`e0cbd52` (stopped in repair at global routing after 11,285 s), have their own records.
The RTL is frozen at commit `e5b72e2`: after it, an RTL change needs a reason from a report, a review or
a failing test, written in its commit message. Three have been made since. `cc3f3cb` adds a read issuer
to the walker and clears child flags on eviction, for the throughput goal (node_cycles 46.04 to 29.02).
`clean_d10fc93` is the first layout run of it; the runs before it are of the frozen RTL. The node cache
(merged at `8ee4416`) and the walker (merged at `7bc6236`) were then restructured for the placed-cell target,
107,082 cells against about 50,000. The layout runs from `clean_d10fc93` to `clean_ea3b485` are of the RTL of `cc3f3cb`.

![Placed layout](doc/images/placed.png)

![Global-route congestion](doc/images/grt_congestion.png)

![Routed layout](doc/images/routed.png)

![Routed layout with the data macros by half](doc/images/routed_fieldhalves.png)

The first picture is the placed design of run `route_76f4bff` (`runs/route_76f4bff.rst`, one lane): data
macros in two rows of four in the centre, tag macros and the keep-out in the row gap, the eight
two-clock FIFO macros along the south edge and the walker and root store macros on the east edge.
The second picture is the global-route congestion of run `route_76f4bff` after five passes: the worst
is over the data macros of ways 1 and 2, in the row gap beside the keep-out and among the FIFO macros.
The third is the routed design of that run after one detailed-routing iteration, with the wiring over
the macros on M5 to M7. The fourth is the final database of run `route_fieldhalves` after eight
detailed-routing iterations, low halves west and high halves east of the keep-out. `doc/images/placed_congestion.png` is the placer's
congestion estimate for `route_76f4bff`.

![Global-route congestion with the data macros by half](doc/images/grt_fieldhalves_congestion.png)

![Routed layout of clean_d10fc93](doc/images/routed_clean_d10fc93.png)

![Global-route congestion of clean_d10fc93](doc/images/grt_congestion_clean_d10fc93.png)

![Routed layout of clean_f463fd8](doc/images/routed_clean_f463fd8.png)

![Global-route congestion of clean_f463fd8](doc/images/grt_congestion_clean_f463fd8.png)

![Routed layout of clean_ad79ad7](doc/images/routed_clean_ad79ad7.png)

![Global-route congestion of clean_ad79ad7](doc/images/grt_congestion_clean_ad79ad7.png)

![Routed layout of eco_ad79ad7](doc/images/routed_eco_ad79ad7.png)

![Global-route congestion of clean_321c815's tree, weighing layer resistance](doc/images/grt_resistance_clean_321c815.png)

![Global-route congestion of clean_321c815's tree, as the stage routed](doc/images/grt_trial_clean_321c815.png)

The fifth picture is the global-route congestion of the trial `grt_fieldhalves`, low halves in the west
block and high halves in the east, after sixteen passes with no overflow: the FIFO pairs are clear since
the AXI data pins stand over them, and the macro field runs full but not over. The sixth and seventh are the final
database of run `clean_d10fc93` (16 um pin channels, 21 router iterations) and its global-route congestion
after the stage's repair. The eighth and ninth are the same for run `clean_f463fd8`, whose detailed
routing left 6 violations. The tenth and eleventh are the same for run `clean_ad79ad7`, and the twelfth is its final database after the post-route ECO of run `eco_ad79ad7`, with every net routed again. The last two are the global-route congestion of `clean_321c815`'s tree without repair, with and without `-resistance_aware` (`runs/grt_resistance.rst`).

## Targets and results

Figures come from the runs named; the run records in `runs/` give the commands and report lines.

| Target (specification) | Result | Run |
|---|---|---|
| core_clk 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | not met: sign-off setup -449 ps at SS, -233 ps at TT, -113 ps at FF (2,077 endpoints at SS; worst walker pad_out_valid to pad_out_key[4], a path placed across the die four times); -369 ps at SS before the post-route ECO; -314.6 ps after repair at global routing on clean_ad79ad7. On clean_321c815's tree, global routing with the resistance option reads -78.4 ps before repair, against -1,152.8 ps without it | eco_ad79ad7, grt_resistance |
| mem_clk 800 MHz at SS | met at placement: WNS +35.4 ps | place_c20aa56 |
| Hold 10 ps uncertainty, SS and FF | not met: sign-off hold -21.2 ps at FF, -9.6 ps at SS, in both modes, on three scan links between memory-port table entries under different clock gates; -69.8 ps before the post-route ECO | eco_ad79ad7 |
| Port budgets 350 / 400 / 600 ps from the mean clock arrival | constrained (`sdc`, `constrained`, `exceptions` pass); port-register skew on core_clk 59.4 ps at SS against 50 on 1 of 901 registers (u_pad_link.pad_ready) | eco_ad79ad7 |
| Outline 3:2 at 52% starting utilization | met by construction; checked by `scripts/check_floorplan.tcl` | ci flow |
| Keep-out 10 x 10 um at 40% / 55%, no cells, no M1 to M4 | met at placement (floorplan check); routed check in `scripts/check_final.tcl` | ci flow |
| Signals on M1 to M7 | routed on M2 to M7 with no global-route overflow; 17 detailed-route violations after 20 iterations of the post-route ECO, at the data macros' south pin edges; 4 LVS shorts; DRC passes in the windows the deck ran | eco_ad79ad7 |
| Clock insertion delay under 300 ps on core_clk | not met: latest register or macro clock pin at 364.2 ps on the final database (mean 307.0 ps, skew 110.0 ps), read then on the placement estimate; on clean_321c815's tree, 347.3 ps on global-route parasitics with the resistance option and 561.3 ps without it. The report now reads the final database's extraction | eco_ad79ad7, grt_resistance |
| Static IR drop within 3% per rail | met at sign-off: 2.32% on VDD and 1.53% on VSS; power 119.3 mW | eco_ad79ad7 |
| SLVT at most 28% of cells | 9.6% on the final database (`scripts/check_final.tcl`) | eco_ad79ad7 |
| Tag path registered in one cycle, 80 ps kept for B0 | +116.9 ps at the worst way-hit register, at placement | route_e5b72e2 |
| A hit returns within 7 cycles | 5 cycles undisturbed, every provable hit within 7 (bench) | bench |
| Each lane verifies a node every 8 cycles (`lane_node_cycles` at most 8) | not met: node_cycles 29.02 at one lane (27,856 cycles for 960 verified nodes), 46.04 on the frozen RTL | bench workload at `cc3f3cb` |
| About 50,000 placed cells | not met: 107,082 cells on the final database without fill, decap and taps (90,877 synthesised; the walker has 30,623 of them against an estimate of 4,000) | eco_ad79ad7 |
| Testbench passes on RTL | twelve runs, 16 of 16 items, 38.2 s in all (sign-off bench run at commit `338629a`, two jobs beside a flow run); mutants 30 of 30 and 19 of 20 caught; again 16 of 16 and the same mutant figures at `cc3f3cb` | signoff function check |
| Coverage 90% of lines and branches | 99.2% of lines, 98.7% of branches at `cc3f3cb` (99.3% and 98.8% on the frozen RTL) | signoff coverage |

## Using it

The project needs, on the path: `signoff` (the sign-off command; only its SIGNOFF PASS counts as
signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys, Verilator,
Icarus Verilog and Python 3. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci-checks` |
| `make ci-checks` | bench, mutants and coverage through `signoff`, the four-state reset check, unit benches, the flow through placement with its checks, early sign-off and the floorplan check |
| `make function` | `signoff run signoff/witham_ite.toml --only lock,design,bench,mutants,coverage` |
| `make xcheck` | four-state Icarus simulation: no control output unknown after reset |
| `make model` | the Murphi message and pipeline models and the set-function search (outside CI) |
| `make synth floorplan place cts global_route route eco final` | the flow stages into `build/witham_ite/`, each keyed on its inputs, to the routed database and GDS |
| `make eco` | extraction of the routed database in a session of its own, threshold-voltage swaps for setup chosen in a second session and applied to the routed database, then post-route repair on those parasitics: buffers beside clock pins over 55 ps of slew, slew and capacitance repair, hold with scan inputs first; then every signal net is routed again from its guides for at most 20 iterations (`DROUTE_END_ITER`), into `5_3_eco.odb`, which the final stage takes |
| `make own-checks` | floorplan, final-database, clock and scan-shift checks on the final database; the clock check reads the final database's extraction |
| `make signoff` | the flow to GDS, the full `signoff run`, then the own checks; fails where any fails. It stops at detailed routing while global routing leaves overflow, and detailed routing stops after 20 iterations (`DROUTE_END_ITER`). From a clean checkout it has reached the routed database in 21,298.0 s of stages at 14 threads (`runs/clean_ad79ad7.rst`), not yet the GDS in one go |
| `make b0-function`, `make b0`, `make b0-signoff` | revision B0: the patched RTL's bench through `signoff` (also in CI); the change of `eco/b0_netlist.tcl` on A0's final database with every net routed again, fill and GDS into `build/witham_ite_b0/`; B0's `signoff run` with its `[frozen]` table against A0's final database, and the own checks. `make signoff` runs B0's sign-off after A0's |
| `make handoff` | the hand-off views of the final database into `build/witham_ite/handoff/`: GDS, abstract LEF, netlist without fill, decap and tap cells, SPEF, the SDC of each mode after the tree, and Liberty models at SS, TT and FF in func mode, each corner in an openroad session of its own; fails where a view is missing or empty. On the final database of `clean_ad79ad7` the views took 773 s at 2 threads, and each corner's timing matched sign-off's |
| `make grt_trial` | global routing of the clock-tree database with no repair, with its overflow, timing, slews, clock arrivals and congestion picture, for judging floorplans and router options (`GRT_TRIAL_ARGS`, `GRT_TRIAL_NAME`, `GRT_TRIAL_ADJUSTMENT`, and `GRT_TRIAL_SETUP` for a Tcl file of further settings) |
| `make cts_trial` | the clock tree stage on the placed database up to the built tree, with `CTS_TRIAL_ARGS` added to the builder's options, then the clock report on it |

`build/` is where every result goes; nothing in it is committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; macros, clock gates and synchronisers behind `witham_*` wrappers |
| `models/` | behavioural models of the kit macros, for simulation |
| `tb/` | the top-level self-checking testbench and its reference model |
| `tests/` | unit benches, the four-state reset check and simulation cell models |
| `model/` | Murphi models and the set-function search |
| `constraints/` | SDC by mode (func, shift) |
| `flow/` | synthesis settings and the OpenROAD stages |
| `scripts/` | CI flow, floorplan and final checks, scan shift simulation, power sources and clock report |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the table of flow runs and a record of each run that decided something |

## Open items

- Routing: with the data macros by half (the default), global routing leaves no overflow, but on
  `route_fieldhalves` detailed routing stalled in one patch at the south mouth of the pin channel between the
  low halves of ways 2 and 3 (`runs/route_fieldhalves.rst`): 119 violations after fifteen iterations, each of
  the last taking a quarter of an hour on one thread. A data macro's 256 read-data pins fill the lowest
  12.3 um of its pin edge, so in the lower row the read data of two macros leaves the channel at its south
  mouth, and the way selects that take it were placed south and west of the lower west macro, so the upper
  row's low read data comes down the same channel. The pin channels are now 16 um wide instead of 12, a third
  more tracks on every vertical layer. Turning the lower row over would face its read data to the row gap,
  but the plan keeps macros in R0 or MY. Partial placement blockages below the channel mouths made global
  placement diverge (GPL-0305), since the placer counted their area into the B0 fence's region as well, and
  were left out. Detailed routing now stops after 20 iterations (`DROUTE_END_ITER`), and what is left stands
  at sign-off: 29 violations on `clean_d10fc93`, 6 on `clean_f463fd8` and 15 on `clean_ad79ad7`, still in the
  low halves' channels and at their south mouths. With the plan's field, twenty passes of global routing left 129 overflows but cost 750 ps of
  setup in detours (`runs/route_e0cbd52.rst`).
- `make signoff` from a clean checkout has not reached the GDS in one go. On `clean_f463fd8` it reached the
  routed database in 17,416.8 s of stages at 12 threads, and on `clean_ad79ad7` in 21,298.0 s at 14 threads
  (global routing with repair 9,854 s); the ECO (11,595 s), final stage, GDS and sign-off (about 1.6 hours)
  and B0's layout (13,865 s) and sign-off come on top, about fifteen hours in all. A clean checkout of
  `dd273fb` took 11,705.7 s to the end of global routing at 12 threads and was lost with the machine in
  detailed routing. On the new machine `clean_321c815` (`runs/clean_321c815.rst`) took 8,934.4 s to the same
  point at 8 threads and ended at -374.1 ps of setup, where `dd273fb`'s identical scripts ended at -591.2 ps:
  the thread count alone moves that repair's result by 217 ps. The worst path of `dd273fb` was not traced,
  since its database was lost.
- Post-route ECO: routing only the nets that the ECO changed, among the fixed wires of the rest, never ended:
  141,877 violations after the first iteration on `clean_d10fc93` (`runs/eco_neighbours.rst`), 93,011 on
  `clean_f463fd8` and 65,828 on `clean_ad79ad7`, with stops on scan-enable pins without an access point
  (DRT-1231), since a net that keeps its wires has no guides and cannot be moved. Since `d3ad0d2` the stage keeps
  the global router's guides and routes every net again. On `clean_ad79ad7` (`runs/eco_ad79ad7.rst`) it ended
  with 17 violations after 20 iterations, in 11,595 s at 12 threads, and its sign-off took hold from -69.8 to
  -21.2 ps and slew misses from 1,467 to 570, while setup went from -369 to -449 ps, because the swaps were
  chosen on the first routing's parasitics. Its slew repair judged slew on wire-load estimates (EST-0027), not
  on the extracted parasitics, and left the worst pins (0.957 ns). Those pins sit on routes two to four times
  as long as their pins' spread, with 100 to 200 um on M2 and M3 (`runs/eco_ad79ad7.rst`, Slew misses as
  routed), which no placement estimate shows. A full routing in the ECO makes `make signoff` from a clean
  checkout about nine hours of A0's stages.
- Revision B0: routing only the changed nets on `clean_ad79ad7`'s final database stopped twice on scan-enable
  pins without an access point. `make b0` therefore routes every net again from A0's guides. On the final
  database of `eco_ad79ad7` (`runs/b0_54367b8.rst`) the change added 37 cells on 77 changed nets, and routing
  ended with 18 violations after 20 iterations in 13,865 s at 10 threads. The `[frozen]` check on the placed
  change saw only the two new registers on the clock tree, which are now listed under `except`. B0's
  sign-off (SIGNOFF FAIL) passes the frozen check, the check against B0's RTL and the other checks that A0
  passes, except equivalence, which left 11 multiplier registers undecided against B0's own synthesis and is
  now on the pending list. ABC maps the whole flat design at once, so B0's change regrouped the untouched
  lane's XOR trees, and the check's conflict limit, which patience does not raise, left the deepest columns
  undecided. Keeping the lane as a module in both revisions decided it, but in a flow trial that missed hold
  after the tree by 52 ps on lane registers whose names then carry a '/' (`runs/keep_lane.rst`), so it was
  not taken. Setup fell to -467 ps at SS on 6,698
  endpoints, with 780 slew and 24 capacitance misses and 202 ps of clock-pin slew on the way-hit leaf,
  because the copied cones hung on the root of the reset tree and on register outputs far from the B0
  region. `b0_eco.tcl` now taps the nearest buffered copy of each net and buffers far loads and the new
  clock pins beside their drivers, which took the placed change's estimated TNS from -54.5 to -9.8 ns; that
  version has not been routed. Its bench case reparent_window fails on A0's RTL and passes on
  B0's. A0 also answers a request of a domain that waited in the request queue while that domain's REPARENT
  was pending after the REPARENT, which the interface document now states.
- Timing: sign-off setup is -449 ps at SS on `eco_ad79ad7`. Of its 2,077 failing endpoints, 1,246 miss by
  less than 50 ps and 81 by more than 200. Grouped by start and end register, most of the misses come from
  single control registers that fan out across the die: the walker's `aux_zero_q` into the data macros'
  write data (191 endpoints, -390 ps), the node cache's `rs_byte_full` into the low halves' write data (145,
  -218 ps), `da_valid` into the walker's walk registers (264, -105 ps) and the front end's `lk_height` into
  the line state (475, -66 ps). The worst path, walker `pad_out_valid` to `pad_out_key[4]`, crosses the die
  four times between the walker near the east strip and the AES request registers on the west edge.
  Copies of those registers beside each destination, and a register stage on the AES request handshake,
  would shorten these paths. They are RTL changes after freeze, and B0's change is made on A0's final
  database, so they have not been made. Hold is -21.2 ps at FF on three scan links in the memory port.
  Much of this came from the router rather than the placement. Global routing as the stage stood put long
  nets and clock branches on M2 and M3 with detours, and on `clean_321c815`'s tree it read -1,153 ps before
  repair. With `-resistance_aware`, now on every global routing call, it read -78 ps, with 9% less wire, and
  the worst endpoints were the walker queue's list heads, not the groups above (`runs/grt_resistance.rst`).
- The sign-off run of `clean_f463fd8` (2,976 s at `-j 8`, routed database without the ECO) leaves open
  routing (3 of 6 items, the router's 6), LVS (3 shorts on M2 at one channel mouth), slack, clocks (port skew
  68.8 ps against 50; clock-pin slew 324 ps against 60 on 57 pins), electrical (1,013 slew pins at SS; the
  scan ports' buffers now pass) and the throughput goal, each in `signoff/pending` with its figure. DRC
  passes for the first time. It passes bench, mutants, coverage, gate simulation, equivalence, the check
  against the RTL, static IR drop (2.31%), power (116.4 mW), grid, macros, crossings, structure, corners,
  parasitics and the constraint checks. `clean_d10fc93`'s sign-off (2,841 s) is recorded in
  `runs/clean_d10fc93.rst`.
- Own checks on `eco_ad79ad7`'s final database: placed cells (107,082) and clock insertion (364.2 ps) fail,
  and stand in `signoff/pending` under keys of their own; the SLVT share (9.6%), keep-out cells, supplies
  and routing, the floorplan checks and the scan shift through all 16 chains (326 s) pass.
- Clock tree: insertion delay 346.9 ps at the latest pin on the final database of `clean_f463fd8` against
  300 (mean 298.8 ps), 362.2 ps on `clean_d10fc93`. Leaf clusters of 30 registers within 60 um took the
  H-tree from six levels to five (`runs/cts_clusters.rst`); on `clean_f463fd8` they also took port skew to
  68.8 ps and clock-pin slew to 324 ps on 57 pins, both of which had passed or were smaller before, so the
  change is a trade that the next pass has to settle. Larger buffers in the tree made it later. What limits
  it: a tree from a port in the middle of the north edge, ten levels to the far corners, with a skew of about
  105 ps; the latest pins are in the south strip and the south-west corner. Earlier tree structures are in
  `runs/cts_ctrl3.rst`, `runs/route_e5b72e2.rst` and `runs/route_76f4bff.rst`. A fourth attempt, buffers only
  every 70 um of wire and at branches over 30 um, made the tree later (412.7 ps against 360.1 ps on the same
  placement, `runs/cts_distance.rst`). At the slow corner every level costs 25 to 34 ps, and the Liberty
  tables show that fewer levels with more load each would cost about the same, so the tree is limited by its
  load. The insertion figures above were read on the placement estimate. On global-route parasitics the
  latest pin of `clean_321c815`'s tree came at 561.3 ps as the routing stage then routed, and at 347.3 ps
  once global routing weighs layer resistance (`runs/grt_resistance.rst`); the clock report on a final
  database now reads its extraction.
- Throughput: node_cycles is 29.02 at one lane against the goal of 8 (27,856 cycles for 960 verified
  nodes in the bench's workload run with the read issuer, commit `cc3f3cb`), where the frozen RTL
  measured 46.04 (bench at `338629a`). On the frozen RTL one sequencer set up every walk and issued its
  reads itself, and descendant searches took 17,677 of 44,251 cycles of the workload, mostly set off by
  child flags that stayed set after the child had gone. The walker now hands each walk's reads to a
  separate read issuer, so the next walk is set up while they go out. A line's child flag is cleared
  when its only child is evicted, a descendant search keeps its child lists on its way back up, and a
  set with a free way is reserved without a tag read (specification, Inclusion and victims, and Walker
  and memory traffic). In the workload run at most 11 reads and 32 pads were in flight. The lane is not
  what sets the rate, and what does has not been measured yet. With the change the bench passes 16 of 16
  items, mutants are 30 of 30 and 19 of 20 (the same survivor), and coverage is 99.2% of lines and 98.7%
  of branches. Synthesis gives 90,901 cells against 86,937 (chip area 26,888 against 26,423 um2). On the
  same floorplan, setup after placement with repair is -29.0 ps against -25.2 ps, and after the clock
  tree setup is -52.8 ps and hold -11.4 ps with 5,018 hold buffers, against -45.8 ps and -3.4 ps.
  On `clean_d10fc93` it was routed and signed off, and gate-level simulation (24 of 24) and equivalence
  pass on its netlist. An earlier
  version of the change deadlocked in the workload run (11 requests outstanding, no response for 20,000
  cycles). A read beat that had been written and was waiting for the pad register held the walker's port
  to the data macros, while the pad register waited for room in the pad link that only lane starts
  through that port could free. Such a beat now lets the port go while it waits. Reading the RTL shows
  that a loop of the same kind is still possible, though no run has shown it. A held pad whose node data
  has not arrived blocks every later pad, and if 32 pad requests pile up meanwhile, the pad register
  stops and can hold back the read beats that bring that data. In the runs at most 7 pad IDs were in use
  during such a wait.
- Ordering: on the frozen RTL a node's line is released one cycle before its last replay leaves LK, so a
  request accepted just before that replay could find the line free in TG and be answered ahead of an
  older request to the same leaf. An earlier version of the walker change hit this in `reset_mem`. A
  monitor bound in from outside `rtl/` (not committed) found 3,400 of the 3,408 releases in the twelve
  sign-off runs of the frozen RTL, and 19,643 in 48 runs at other seeds, in that cycle, none of them
  with a request to the same leaf in TG, so no run of the frozen RTL has given a wrong order. With the
  walker change the release waits until the last replay has left LK (specification, Hit pipeline, rule
  4), and the bench passes all 16 items, `reset_mem` included. No run forces a request into that cycle,
  so the fix rests on reading the RTL and on the bench.
- The evict run fails one of its scenario checks ("could not be evicted", or "no REPARENT found its subtree
  root uncached") at 4 of the 8 seeds 21 to 28 on the frozen RTL. These check that a scenario was reached,
  not a value; the sign-off seeds reach every scenario.
- Size: about twice the planned cell count, mostly in the walker and node cache. The node cache's own
  logic has since gone from 22,562 to 17,345 cells in a hierarchical synthesis (1,967 flops, 1,472 of them
  line state), and the flow's synthesis from 90,901 to 83,800 cells. Placement of that RTL has 88,668 cells
  without taps against 95,082 and setup +2.11 ps after repair against -7.75 ps (`runs/place_ee12197.rst`).
  The walker's own logic has gone from 30,623 to 28,358 cells (3,543 flops) with the same cycle behaviour
  on every bench run. Most of what is left there is function that the specification gives the walker: a
  78-state sequencer for configuration, spill and fill, the descendant search, write-backs and re-parent,
  the two-beat buffer and the per-height search results. No layout run has been made of the two changes
  together, so the table above still gives the older figures.
- Throughput: node_cycles stays at 29.02 after the walker change. A state count over the bench's measured
  window (27,856 cycles, from an instrumented copy of the walker that is not committed) had the sequencer
  busy 98.6% of the time, about 69% of it finding victims, with 546 child-probe rounds of about 16 cycles
  each, and about 52 cycles of set-up, probes and reservations per walk. A victim choice without child
  probes and more than one walk set up at a time would be needed for 8, which is a change of the
  specification's walker.
- The evict run fails at seed 13 on the RTL of `cc3f3cb` and on the restructured walker alike ("node
  03d800000 could not be evicted"). Two further walker changes that moved its timing failed it at seeds
  4, 6 and 13 and were not taken. Whether the bench's scenario or the RTL's eviction is at fault has not
  been found.
- While a CREATE, KEY or REPARENT is handled, requests of every domain wait at req_ready. A long
  REPARENT therefore holds other domains' traffic (`doc/spec.rst`, REPARENT).
- A way that is hit in every cycle holds back its fills and lane reads until the hits stop; nothing
  bounds that wait (`doc/spec.rst`, hit pipeline rule 2).
- One mutant survives: the lane clock enable's reset term. Outside reset the lane clock runs freely, an
  idle edge only toggles the phase, and a node starting from idle issues the same in either phase, so
  from any state after a completed reset the outputs match. It differs only from a power-up state with
  every activity flop at 0, a step register not at 0 and start_valid low through the reset, which the
  bench cannot choose. This rests on reading the RTL, not on a proof.
- The bench's twelve runs take 29.9 to 38.2 s, depending on the load beside them, against the 40 s they
  should fit. To get there the workload loads its deep, written-back paths straight into the memory
  model, signed as the engine signs them, so memory also holds bench-signed images of nodes that the
  engine wrote under the same nonce (only the bench's memory sees them, and the engine does not write
  those nodes again). Evict, basic, reparent and random send fewer requests than before and the reset
  runs fewer in all, with every case kept; in integrity, nodes now leave the cache through one flush of
  the root store, so that run times 4 hits where it timed 153. The scratch-domain flush is checked
  through read-backs in four runs.
- `tests/cases/reset_sweep_long.sh` runs reset_sweep with the longer reset waits that the bench used
  before; the bench now runs the shorter ones.
- A write error in an AXI B response is not reported: the specification gives it no outcome, and the
  block only counts B responses.
