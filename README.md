# Witham-ITE

Witham-ITE is a multi-root memory integrity tree engine for one DDR5 channel. It keeps the version
counters of up to 1,024 tenant domains in an 8-ary counter tree, answers version fetch and increment
requests from the encryption engine on a 128-bit valid/ready link, and checks every counter it returns
against a chain of 56-bit MACs that ends in on-chip state. Nodes are cached in a 4-way, 64-set cache
of SRAM macros, eight walks fetch and verify missing nodes over a 256-bit AXI4 port on the 800 MHz
memory clock, and MAC lanes hash nodes in GF(2^64) with pads from the neighbouring AES engine. The
block is built flat in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, with 24 SRAM macros.

**Status: not signed off (SIGNOFF OPEN on run `clean_d10fc93`; every open check is on the pending list).**
The latest pass, `clean_d10fc93` (`runs/clean_d10fc93.rst`), is `make signoff` from a clean checkout of
`d10fc93`, on the RTL of `cc3f3cb` with pin channels of 16 um. Its stages reached the routed database in
18,843 s at 12 threads: global routing left no overflow, and detailed routing ended after 21 iterations
with 29 violations, most at the south mouth of the west pin channel (119 and stalled on `route_fieldhalves`,
whose channels were 12 um). The make was then stopped before its ECO so that sign-off fitted in the session,
and the final stage, the GDS and the full `signoff run` were run by hand on the routed database: DRC leaves one
rule with 2 markers, LVS 7 shorts, the routing check the router's 29, clock port skew passes, IR drop passes,
and setup is -359 ps and hold -134 ps without the post-route ECO. The ECO stage itself, which now keeps the
routed wires (`runs/eco_guides.rst`), ran beside sign-off on a copy of that database; see below.
The passes before, `route_fieldhalves` (frozen RTL, data macros by half, cut at eight router iterations),
`route_76f4bff` (one router iteration over the plan's field) and `make signoff` from a clean checkout of
`e0cbd52` (stopped in repair at global routing after 11,285 s), have their own records.
The RTL is frozen at commit `e5b72e2`: after it, an RTL change needs a reason from a report, a review or
a failing test, written in its commit message. One has been made since: `cc3f3cb` adds a read issuer
to the walker and clears child flags on eviction, for the throughput goal (node_cycles 46.04 to 29.02).
`clean_d10fc93` is the first layout run of it; the runs before it are of the frozen RTL. Revision B0 (the late
re-parent change) is not started.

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

The fifth picture is the global-route congestion of the trial `grt_fieldhalves`, low halves in the west
block and high halves in the east, after sixteen passes with no overflow: the FIFO pairs are clear since
the AXI data pins stand over them, and the macro field runs full but not over. The sixth and seventh are the final
database of run `clean_d10fc93` (16 um pin channels, 21 router iterations) and its global-route congestion
after the stage's repair.

## Targets and results

Figures come from the runs named; the run records in `runs/` give the commands and report lines.

| Target (specification) | Result | Run |
|---|---|---|
| core_clk 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | not met: sign-off setup -359 ps at SS, 3,822 endpoints (data macro read data through the way select), without the post-route ECO; -7.75 ps placed, -44.9 ps after the tree, -238.6 ps after repair at global routing; the ECO's repairs reached -178.4 ps on the routed database's extracted parasitics (-277 ps at sign-off on route_fieldhalves) | clean_d10fc93 |
| mem_clk 800 MHz at SS | met at placement: WNS +35.4 ps | place_c20aa56 |
| Hold 10 ps uncertainty, SS and FF | not met: sign-off hold -135 ps at FF and -87 ps at SS, without the ECO; +0.93 ps after the tree with 4,979 hold buffers; +5.0 ps after the ECO's repairs on extracted parasitics (986 hold buffers) | clean_d10fc93 |
| Port budgets 350 / 400 / 600 ps from the mean clock arrival | constrained (`sdc`, `constrained`, `exceptions` pass); port-register skew passes at sign-off (119.3 ps against 50 on route_fieldhalves); output setup -31 ps at aes_req_valid | clean_d10fc93 |
| Outline 3:2 at 52% starting utilization | met by construction; checked by `scripts/check_floorplan.tcl` | ci flow |
| Keep-out 10 x 10 um at 40% / 55%, no cells, no M1 to M4 | met at placement (floorplan check); routed check in `scripts/check_final.tcl` | ci flow |
| Signals on M1 to M7 | routed on M2 to M7 with no global-route overflow; 29 detailed-route violations after 21 iterations, 19 at the south mouth of the west pin channel; 7 shorts and one DRC rule (2 markers) at sign-off | clean_d10fc93 |
| Clock insertion delay under 300 ps on core_clk | not met: latest register or macro clock pin at 362.2 ps on the final database (mean 307.3 ps, skew 107.7 ps); the latest are gated registers of the memory port twelve buffers deep; 333.1 ps on route_fieldhalves | clean_d10fc93 |
| Static IR drop within 3% per rail | met at sign-off: 2.32% on VDD and 1.53% on VSS | clean_d10fc93 |
| SLVT at most 28% of cells | 7.3% on the final database (`scripts/check_final.tcl`) | clean_d10fc93 |
| Tag path registered in one cycle, 80 ps kept for B0 | +116.9 ps at the worst way-hit register, at placement | route_e5b72e2 |
| A hit returns within 7 cycles | 5 cycles undisturbed, every provable hit within 7 (bench) | bench |
| Each lane verifies a node every 8 cycles (`lane_node_cycles` at most 8) | not met: node_cycles 29.02 at one lane (27,856 cycles for 960 verified nodes), 46.04 on the frozen RTL | bench workload at `cc3f3cb` |
| About 50,000 placed cells | not met: 104,171 cells on the final database without fill, decap and taps (90,901 synthesised at `cc3f3cb`; 98,279 on route_fieldhalves) | clean_d10fc93 |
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
| `make eco` | extraction of the routed database in a session of its own, then post-route repair on those parasitics: buffers beside clock pins over 55 ps of slew, slew and capacitance repair, setup by threshold-voltage swaps only (which keep every wire), hold with scan inputs first; nets whose pins changed, and nets with wires on M1 or M2 over a new or moved cell, are routed again for at most 8 iterations (`ECO_DROUTE_END_ITER`), into `5_3_eco.odb`, which the final stage takes |
| `make own-checks` | floorplan, final-database, clock and scan-shift checks on the final database |
| `make signoff` | the flow to GDS, the full `signoff run`, then the own checks; fails where any fails. It stops at detailed routing while global routing leaves overflow, and detailed routing stops after 20 iterations (`DROUTE_END_ITER`). From a clean checkout it has reached the routed database in 18,843 s of stages (`runs/clean_d10fc93.rst`), not yet the GDS in one go |
| `make grt_trial` | global routing of the clock-tree database with no repair, with its overflow, timing and congestion picture, for judging floorplans |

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
  at sign-off. With the plan's field, twenty passes of global routing left 129 overflows but cost 750 ps of
  setup in detours (`runs/route_e0cbd52.rst`).
- `make signoff` from a clean checkout has not reached the GDS in one go. On `clean_d10fc93` it reached the
  routed database in 18,843 s of stages at 12 threads (synthesis 416 s, placement 917 s, tree 846 s, global
  routing with repair 6,399 s, detailed routing 10,228 s), and was stopped before its ECO so that the final
  stage, the GDS (52 s) and sign-off (2,841 s) fitted in the session; those were run by hand with the same
  scripts. With the plan's field it was stopped in repair at global routing after 11,285 s.
- Post-route ECO: on `route_fieldhalves` its repairs took setup from -268 to -132 ps and hold to +5 ps on
  estimates (141 buffers for slew, 2,399 cells resized, 625 buffers ahead of 247 scan inputs, 556 hold
  buffers), but its rerouting took the whole design for new. Two causes were found. Extraction in the same
  session rewrote the routed wires (their encoded length fell from 14.6M to 6.4M); it now runs in a session of
  its own (`flow/scripts/extract.tcl`). And the routed database keeps the global router's guides for every
  net (1.21 million), so the detailed router routed every net again (46,909 violations after its first
  iteration, against 57,823 in the first routing). The stage now clears the guides of every net that kept its
  wires: on the same database with 50 nets cleared, the router kept all 101,585 nets' wires and ended at the
  803 violations that the database held (`runs/eco_guides.rst`). Its first two iterations still walk the whole
  die, about a quarter of an hour each at eight threads. On the routed database of `clean_d10fc93` the whole
  stage then repaired setup from -356 to -178 ps and hold to +5.0 ps on estimates, with 2,491 new cells and
  2,894 resized, but its routing counted 47,281 violations at 70% of its first iteration and was stopped:
  the new and resized cells were legalised among wires of nets that now have no guides and that the router
  therefore cannot move (`runs/clean_d10fc93.rst`). Not yet tried: removing the wires of nets that pass over
  new or resized cells too, and fewer new cells (1,234 of them are buffers ahead of scan inputs). The ECO
  has not completed on a routed design.
- Timing: sign-off setup is -359 ps at SS on `clean_d10fc93`, from a data macro's read data of way 3 low
  through the way select to the node cache's rs_prefix registers (the select logic sits south and west of
  the macros), and hold -135 ps at FF from the walker's write data to a write-data FIFO macro; both are what
  the post-route ECO repairs, and no ECO-repaired design has been signed off yet. On `route_fieldhalves`
  setup was -277 ps and hold -102 ps. Hold repair at global routing stalled on scan inputs and is left out
  there.
- The sign-off run of `clean_d10fc93` (2,841 s at `-j 12`) leaves open routing (8 of 11 items, the router's
  29), DRC (1 of 4 items, 2 markers of M4 spacing in the west pin channel), LVS (7 shorts), slack, clocks
  (clock-pin slew 130.7 ps against 60 on 21 gated registers of the memory port), electrical (1,224 slew pins
  at SS, and 8 scan ports with no buffer between port and logic, since the tree stage's chain reorder dropped
  their buffers; fixed in the flow at `b395b30`, not yet in a signed-off run) and the
  throughput goal, each in `signoff/pending` with its figure. It passes bench, mutants, coverage, gate
  simulation, equivalence and the check against the RTL on the RTL of `cc3f3cb`, and static IR drop (2.32%),
  power (119.1 mW), grid, macros, crossings, structure, corners, parasitics and the constraint checks.
- Own checks on `clean_d10fc93`'s final database: placed cells (104,171) and clock insertion (362.2 ps) fail,
  and stand in `signoff/pending` under keys of their own; the SLVT share (7.3%), keep-out cells, supplies
  and routing, the floorplan checks and the scan shift through all 16 chains (410 s) pass.
- Clock tree: insertion delay 362.2 ps at the latest pin on the final database of `clean_d10fc93` against
  300 (mean 307.3 ps), 333.1 ps on `route_fieldhalves` (mean 299.3 ps; 382 ps on `route_76f4bff`), and 418 ps after the tree of `route_e0cbd52`. Three tree structures were tried
  (`runs/cts_ctrl3.rst`, `runs/route_e5b72e2.rst`, `runs/route_76f4bff.rst`). A fourth, on the placed database
  of `route_e0cbd52` and not committed, rebuilt the trees under the large clock gates and removed the root
  buffer: 328.6 ps at the latest pin (mean 281.3), but hold after repair went from -7.5 to -14.1 ps with 1,200
  more hold buffers, the macro lead left its 20 to 60 ps band (11.4 to 62.5) and more clock pins passed 60 ps
  of slew. What limits it: the MAC lane's 1,551 gated registers spread over the core, 5 to 9 buffers below
  their gate, and the memory port's 32 table-entry gates in the corner farthest from the clock port, which
  need their clock about 100 ps ahead of the registers; the tree builder's own ungated tree has a mean of
  257 ps before anything is hung.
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
- Size: about twice the planned cell count, mostly in the walker and node cache.
- While a CREATE, KEY or REPARENT is handled, requests of every domain wait at req_ready. A long
  REPARENT therefore holds other domains' traffic (`doc/spec.rst`, REPARENT).
- A way that is hit in every cycle holds back its fills and lane reads until the hits stop; nothing
  bounds that wait (`doc/spec.rst`, hit pipeline rule 2).
- An earlier request of a domain that reaches the wait list only after that domain's CREATE is taken
  by the walker would be answered after the packet. No test reaches that window.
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
- Revision B0 is not started.
