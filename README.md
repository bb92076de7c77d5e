# Witham-ITE

Witham-ITE is a multi-root memory integrity tree engine for one DDR5 channel. It keeps the version
counters of up to 1,024 tenant domains in an 8-ary counter tree, answers version fetch and increment
requests from the encryption engine on a 128-bit valid/ready link, and checks every counter it returns
against a chain of 56-bit MACs that ends in on-chip state. Nodes are cached in a 4-way, 64-set cache
of SRAM macros, eight walks fetch and verify missing nodes over a 256-bit AXI4 port on the 800 MHz
memory clock, and MAC lanes hash nodes in GF(2^64) with pads from the neighbouring AES engine. The
block is built flat in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, with 24 SRAM macros.

**Status: not signed off.** Revision A0 has been taken through placement at full size. The RTL is
not frozen, and no clock tree, routing or full sign-off run exists for it yet. Revision B0 (the late
re-parent change) is not started. The table below and `signoff/pending` list every open item.

![Placed layout](doc/images/placed.png)

The picture is the placed design of run `place_rtl2014` (`runs/place_rtl2014.rst`, two lanes): data macros
in two rows of four in the centre, tag macros and the keep-out in the row gap, the eight two-clock
FIFO macros along the south edge and the walker and root store macros on the east edge.

## Targets and results

Figures come from the runs named; the run records in `runs/` give the commands and report lines.

| Target (specification) | Result | Run |
|---|---|---|
| core_clk 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | not met: placed WNS -623 ps (TNS -851 ns) on the committed RTL, without setup repair, which does not converge; best so far -510 ps on the previous snapshot | place_ctrl3, place_lane1 |
| mem_clk 800 MHz at SS | met at placement: WNS +48 ps | place_rtl2014 |
| Hold 10 ps uncertainty, SS and FF | not judged: hold needs the clock tree (first tree: -171 ps) | cts_rtl2014 |
| Port budgets 350 / 400 / 600 ps from the mean clock arrival | constrained; early sign-off passes `sdc`, `constrained`, `exceptions` | ci flow |
| Outline 3:2 at 52% starting utilization | met by construction; checked by `scripts/check_floorplan.tcl` | place_b0_rtl2014 |
| Keep-out 10 x 10 um at 40% / 55%, no cells, no M1 to M4 | met at placement (floorplan check) | place_b0_rtl2014 |
| Signals on M1 to M7 | set (M2 to M7); not routed yet | none |
| Static IR drop within 3% per rail | not run | none |
| SLVT at most 28% of cells | 18% after synthesis | place_rtl2014 |
| Tag path registered in one cycle, 80 ps kept for B0 | tag macro to way-hit register +364 ps placed; `tg_set` to `da_way_hit` -67 ps once fenced | place_b0_rtl2014 |
| A hit returns within 7 cycles | 5 cycles undisturbed, every provable hit within 7 (bench) | bench |
| Each lane verifies a node every 8 cycles (`lane_node_cycles` at most 8) | not met: node_cycles 44.3 at one lane | bench workload |
| About 50,000 placed cells | not met: 92,597 placed cells at one lane (84,885 synthesised) | place_ctrl3 |
| Testbench passes on RTL | all ten runs pass; mutants 26 of 30 and 16 of 20 caught (8 survivors listed below) | signoff function check |

## Using it

The project needs, on the path: `signoff` (the sign-off command; only its SIGNOFF PASS counts as
signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys, Verilator,
Icarus Verilog and Python 3. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci-checks` |
| `make ci-checks` | bench and mutants through `signoff`, the four-state reset check, unit benches, the flow through placement with its checks, early sign-off and the floorplan check |
| `make function` | `signoff run signoff/witham_ite.toml --only lock,design,bench,mutants` |
| `make xcheck` | four-state Icarus simulation: no control output unknown after reset |
| `make model` | the Murphi message and pipeline models and the set-function search (outside CI) |
| `make synth floorplan place cts global_route` | the flow stages into `build/witham_ite/`, each keyed on its inputs |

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
| `scripts/` | CI flow, floorplan check, power sources and clock report |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the table of flow runs and a record of each run that decided something |

## Open items

- Timing: the control core still has paths of 20 or more logic levels, now led by the walker
  sequencer's state decode (`runs/place_ctrl3.rst`), then the miss decision after DA and the RS write
  selects. Setup repair at placement does not converge on them.
- Throughput: one sequencer sets up every walk, so walks do not overlap as the plan needs.
- Size: about twice the planned cell count, mostly in the walker and node cache.
- Clock tree: insertion delay and skew over their limits on the first tree (`runs/cts_rtl2014.rst`).
- Routing, GDS, power, IR drop, DRC, LVS and a full `signoff run` have not been done.
- Revision B0 is not started.
- Mutants that survive the bench and still need a better test: the root store CAM match of entry 14
  and claim decode bit 72, the node cache's touch of way 3 on a lookup, a lookup decode constant, the
  late-touch select, the walker's walk_index reset value, the lane enable's reset term and the front
  end's response-room bound.
- Review cases with no bench run yet: a leaf of a depth-8 domain whose path puts four nodes in one set,
  five subtree roots in one set, a queued INC followed by a FETCH of its leaf, a REPARENT overtaken by
  its root, and the generation limit (doc/design_review.rst).
- Coverage has not been run.
