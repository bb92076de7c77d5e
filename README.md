# Witham-ITE

Witham-ITE is a multi-root memory integrity tree engine for one DDR5 channel. It keeps the version
counters of up to 1,024 tenant domains in an 8-ary counter tree, answers version fetch and increment
requests from the encryption engine on a 128-bit valid/ready link, and checks every counter it returns
against a chain of 56-bit MACs that ends in on-chip state. Nodes are cached in a 4-way, 64-set cache
of SRAM macros, eight walks fetch and verify missing nodes over a 256-bit AXI4 port on the 800 MHz
memory clock, and MAC lanes hash nodes in GF(2^64) with pads from the neighbouring AES engine. The
block is built flat in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, with 24 SRAM macros.

**Status: not signed off.** Neither revision has a SIGNOFF PASS. The current RTL is laid out by run
`fifo_pairs` (`runs/fifo_pairs.rst`), on the floorplan that keeps the FIFO pairs out from under the west
block's east column: 82,409 cells synthesised, no overflow in any global routing (-29.86 ps on the global
route), no violation left by detailed routing after 19 iterations, -137.8 ps on the extraction and -63.9 ps
after a post-route ECO run with `ECO_REROUTE=0` (threshold-voltage swaps only, the routed wires kept).
Sign-off read -63.9 ps of setup at SS on 33 endpoints (met at TT and FF), hold -7.5 ps at FF on 7, 306
slew misses and one capacitance miss at SS; routing, DRC, LVS and the clock checks pass, and IR drop is
2.41%. A0's current verdict: SIGNOFF OPEN (26 checks passed; open: slack, electrical, goals), every open
item on the pending list. Revision B0 of the current RTL, run `b0_fifo_pairs` (`runs/b0_fifo_pairs.rst`),
routed every net again with one router violation left; its sign-off passes the frozen check with exactly the
two new registers and reads -50.8 ps of setup at SS, hold -8.6 ps at FF, 369 slew misses and that
violation. B0's current verdict: SIGNOFF OPEN (24 checks passed; open: equiv, routing, slack, electrical,
goals), every open item on the pending list. Runs `clean_6b77ea8` and `b0_6b77ea8` laid out A0 and B0 of
the RTL before commit `98945e9`.

![Routed layout of fifo_pairs](doc/images/routed_fifo_pairs.png)

The final database of run `fifo_pairs`: data macros by half, low halves in the west block and high halves
in the east, each block two columns facing a pin channel; in the row gap the tag macros, the B0 region and
the keep-out (grey); the eight two-clock FIFO macros along the south edge in facing pairs under their AXI
data pins, under the field's first, third and fourth columns and east of it; the walker and root store
macros on the east edge. The placed view is `doc/images/placed_fifo_pairs.png`.

## Targets and results

Each figure names the run that made it; the records in `runs/` give the commands and report lines. Runs
before `clean_37bd484` are of the RTL of `cc3f3cb`.

| Target (specification) | Result | Run |
|---|---|---|
| core_clk 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | not met: -63.9 ps at SS on 33 of 31,375 endpoints (worst a data macro's read to another way's write data, on the macros' typical-only views), met at TT (+20.1 ps) and FF (+69.2 ps); the ECO kept the routed wires and swapped threshold voltages only | fifo_pairs sign-off |
| mem_clk 800 MHz at SS | met: +60.5 ps at SS (worst mem_clk path of the sign-off setup report) | fifo_pairs sign-off |
| Hold 10 ps uncertainty, SS and FF | not met: -7.5 ps at FF on 7 endpoints (worst `u_mem_port.read_entry[0].id[3]` to `rdd_id_q[3]`); met at SS (+22.0 ps) and TT (+11.4 ps) | fifo_pairs sign-off |
| Port budgets 350 / 400 / 600 ps from the mean clock arrival | constrained; port-register skew 30.6 ps at SS on core_clk and 37.9 ps on mem_clk, none over | fifo_pairs sign-off |
| Outline 3:2 at 52% starting utilization | met by construction; checked by `scripts/check_floorplan.tcl` | ci flow |
| Keep-out 10 x 10 um at 40% / 55%, no cells, no M1 to M4 | met at placement (floorplan check); the routed check is in `scripts/check_final.tcl`, and the hand-off abstract leaves it open on M1 to M4 (`scripts/check_abstract_keepout.py`, in `make handoff`) | ci flow |
| Signals on M1 to M7 | met: routed on M2 to M7 with no violation left after 19 iterations; sign-off's routing, DRC (107 of 532 windows drawn) and LVS checks pass | fifo_pairs sign-off |
| Clock insertion delay under 300 ps on core_clk | not met: latest register or macro pin at 382.2 ps, mean 296.7 ps, on the final extraction (`scripts/clock_report.tcl`) | fifo_pairs own checks |
| Static IR drop within 3% per rail | met: 2.41% on VDD and 1.46% on VSS at 117.2 mW, with the power sources of the current die | fifo_pairs sign-off, second run |
| SLVT at most 28% of cells | 7.1% (6,725 of 94,768) | fifo_pairs own checks |
| Tag path registered in one cycle, 80 ps kept for B0 | met on A0: with the reserve as 110 ps of setup uncertainty the four way-hit inputs read +132.0, +130.1, +36.8 and +30.8 ps at SS on the final extraction (`scripts/way_hit_report.tcl`); B0's compare, routed, leaves +88.2 ps or more without the reserve at SS | fifo_pairs, b0_fifo_pairs |
| A hit returns within 7 cycles | 5 cycles undisturbed, every provable hit within 7 | bench |
| Each lane verifies a node every 8 cycles | not met: node_cycles 29.20 at one lane | sign-off bench at `ff787d2` |
| About 50,000 placed cells | not met: 82,409 synthesised and 94,768 placed | fifo_pairs sign-off and own checks |
| Testbench passes on RTL | 16 of 16 items in twelve runs, 35.8 s of simulation; mutants 30 of 30 and 19 of 20 control mutants caught (the survivor under Open items); the grouped workload passes at 12 of 12 seeds (`make cases`) | function run at `ff787d2` |
| Coverage 90% of lines and branches | 99.1% of lines, 98.6% of branches | function run at `ff787d2` |

## Using it

The project needs, on the path: `signoff` (the sign-off command; only its SIGNOFF PASS counts as
signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys, Verilator,
Icarus Verilog, `patch` and Python 3. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci-checks` |
| `make ci-checks` | bench, mutants and coverage through `signoff`, B0's bench, the four-state reset check, unit benches, the grouped workload, the flow through placement with its checks, early sign-off and the floorplan check |
| `make function` | `signoff run signoff/witham_ite.toml --only lock,design,bench,mutants,coverage` |
| `make xcheck` | four-state Icarus simulation: no control output unknown after reset |
| `make cases` | the throughput workload with its FETCHes grouped by domain at twelve seeds (`tests/cases/workload_grouped.sh`) |
| `make model` | the Murphi message and pipeline models and the set-function search (outside CI) |
| `make synth floorplan place cts global_route route eco final` | the flow stages into `build/witham_ite/`, each keyed on the content of its inputs |
| `make eco` | post-route repair on extracted parasitics: threshold-voltage swaps, buffers beside clock pins over 55 ps of slew, slew, capacitance and hold repair, then every signal net routed again from its guides for at most 20 iterations (`DROUTE_END_ITER`) |
| `make own-checks` | floorplan, final-database, clock and scan-shift checks on the final database |
| `make signoff` | the flow to GDS, the full `signoff run`, then the own checks, then B0's; fails where any fails. It stops at detailed routing while global routing leaves overflow |
| `make b0-function`, `make b0`, `make b0-signoff` | revision B0: the patched RTL's bench through `signoff`; the change of `eco/b0_netlist.tcl` on A0's final database, fill and GDS into `build/witham_ite_b0/`; B0's `signoff run` with its `[frozen]` table against A0's final database, and the own checks |
| `make handoff` | the hand-off views of the final database into `build/witham_ite/handoff/`: GDS, abstract LEF with the keep-out left open on M1 to M4 (checked), netlist, SPEF, the SDC of each mode and Liberty models at SS, TT and FF, each corner in an openroad session of its own |
| `make grt_trial`, `make cts_trial` | global routing or the clock tree stage alone with extra options, for judging floorplans and router or tree settings |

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
| `eco/` | revision B0: RTL and bench patches, the netlist change and its make rules |
| `scripts/` | CI flow, floorplan, final-database and abstract checks, scan shift simulation, power sources and clock report |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the table of flow runs and a record of each run that decided something |

## Open items

Each item says what was run or read; figures name their run.

- **Layout of the current RTL.** A0 is laid out and signed off by `fifo_pairs`; setup at SS, hold at FF,
  slew and one capacitance miss are open. Its ECO kept the routed wires, so the hold misses and slew misses
  were not repaired by buffers; a run with the ECO's default (`make final`) has not been made. B0 is laid out
  and signed off on that database by `b0_fifo_pairs`.
- **Routing stage.** On the restructured RTL the stage's incremental routing after each repair took nets on
  long detours (-73 to -625 ps, `runs/grt_e93d24e.rst`); the stage now routes the whole design again after
  each repair, in a session of its own since a second global routing in one session read -737 ps where a
  first read -30.6 ps on the same repaired design. Each full routing takes 20 to 35 minutes at 10 threads.
  Detailed routing then took setup from -27.5 to -149.3 ps (`clean_6b77ea8`): the worst paths cross nets of
  10 to 37 fF driven by one- and two-fold cells around the data macros, and it left 42 violations after 20
  iterations (8,079 s at 14 threads), converging slowly from iteration 9 on.
- **Post-route ECO.** The ECO first swaps threshold voltages for setup, slew and hold, which keeps every
  wire; when that meets every check, or with `ECO_REROUTE=0`, it keeps the routed database. Otherwise it adds
  buffers and routes every net again from its guides (11,595 s on `eco_ad79ad7`). Routing only the changed
  nets among fixed wires did not converge (`runs/eco_neighbours.rst`), and keeping all wires while routing
  the changed nets stopped on DRT-1231 twice (`runs/clean_6b77ea8.rst`). On `clean_6b77ea8` the swaps took
  setup from -149.3 to -38.8 ps and slew misses from 709 to 540 pins; hold swaps fixed few endpoints, since
  the short paths hold buffers of the slowest flavour already.
- **B0.** The two new registers sit on the way-hit registers' own clock leaf, with no clock cell added,
  and `[frozen] except` names exactly those two; the frozen check passes on `b0_fifo_pairs`. On its final
  extraction the leaf's worst clock-pin slew is 24.4 ps at SS and 19.8 ps at TT, and the tag path reads
  +88.2 ps or more at SS without the reserve. `b0_eco.tcl` buffers new inputs more than 20 um from their
  driver, except at the four hit-term AND gates, which are the tag path. B0's routing of every net left one
  M4 spacing violation, and its equivalence left 11 multiplier registers undecided (pending list).
- **Timing.** On `fifo_pairs` the 33 setup misses at SS begin at the data macros' read data and end at
  other ways' write data and the walker's writes into the root macro, on the macros' typical-only views;
  they are met at TT and FF. The routed database read -137.8 ps before the ECO's swaps.
- **Clock tree.** Insertion is 382.2 ps at the latest pin, mean 296.7 ps, against 300 on `fifo_pairs`'
  final extraction (437.9 ps on `clean_6b77ea8`). Leaf clusters, larger buffers and sparser buffers were
  tried (`runs/cts_clusters.rst`, `runs/cts_distance.rst`); the tree is limited by its load at SS.
  Port-register skew is 30.6 ps at SS against 50.
- **Size.** 82,409 synthesised and 94,768 placed cells (`fifo_pairs`) against about 50,000, most in the walker and node cache, whose
  sequencer, descendant search and per-height search state are function the specification gives them.
- **Throughput.** node_cycles is 29.20 at one lane against 8 (sign-off bench at `ff787d2`). The sequencer
  sets up one walk at a time and is busy about 98.6% of the workload's window (an instrumented copy of the
  walker, not committed); a victim choice without child probes and more than one walk in setup would be
  needed for 8.
- **Walker waits.** A retrying walk wakes on any finish or release of a held top leaf seen from the start of
  its setup, and every retrying walk wakes once no walk is in setup or in flight; no bench case separates
  the second rule from the first. A walk holds one fetched top leaf; a walk that needs two for a spill
  releases the first, so a livelock needing both is not excluded by the design. A configuration packet
  whose spill candidates all lack their top leaves moves through the candidates until one is cached. These
  rest on reading the RTL.
- **Bounds.** A REPARENT is refused from 2^55 up, so no counter the block increments itself wraps before
  2^55 write-backs of one node (about 2.9 years at the full write rate); beyond that a parent slot would
  saturate. The response queue refuses a write when full, which the response credit never lets happen; if
  it did, that response would be lost.
- **Interface behaviour.** While a CREATE, KEY or REPARENT is handled, requests of every domain wait at
  req_ready. A way that is hit in every cycle holds back its fills until the hits stop, with no bound
  (specification, Hit pipeline rule 2). A write error in an AXI B response is not reported.
- **Bench.** One control mutant survives (19 of 20 caught at `49f83ae`): the lane clock enable's reset
  term, which differs only from a power-up state that a completed reset excludes (read from the RTL, not
  proved). A second (`'!pop'` stuck at 0 in the walker queue's concat_done) survived at `e91cd1b`, when no
  bench run spliced requests held behind a REPARENT back onto the waiting list; case reparent_held_misses
  now takes that path and catches it. The evict run failed its
  scenario check at seed 13 on the RTL of `cc3f3cb`; whether the scenario or the eviction is at fault was
  not found. `tests/cases/reset_sweep_long.sh` runs reset_sweep with longer reset waits than the bench.
- **Kept ECO scripts.** `eco/b0_netlist.tcl`, `eco/b0_cones.py` and `flow/scripts/b0_eco.tcl` are B0's
  change and stay in `make b0`. No other ECO or metal-change script is in the tree.
