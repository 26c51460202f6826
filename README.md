# Plankton-DIR

Plankton-DIR is the blocking directory home slice of a scale-up node controller: one of eight slices
that track which of 64 caching agents hold each line, order the requests to each line on per-line
chains, and send the snoops, responses and memory requests that each request needs. It is built flat
in ASAP7 at 800 MHz, with eleven SRAM macros and about 48,000 standard cells.

![Routed design of run K3 by unit: bank 0 at the west, bank 1 at the east, the chain store in the center](runs/final_k3.png)

The picture is run K3, the routed design (207.5 x 148.5 um) with the cells coloured by unit. K3 is
the route of the clean build B2 (commit 62cdcdd) with the repair and fill scripts of commit 545fa53
run on its routed database.

## Targets

Each figure names the run that made it; the runs are in `runs/`, and `runs/signoff.csv` is K3's.
B2 is `make signoff` from a clean clone of commit 62cdcdd. Its route converged to 9 router markers in
12 rounds, its repair stage crashed, and its later stages and sign-off were run by hand from the
route database. K3 is a scratch run on that route database. The ECO revision has not been run on a
routed base, so its figures are from trial E3 on a global-routed base.

| Target | Specification | Base revision | Run | ECO revision | Run |
|---|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 800 MHz (1,250 ps), 40 ps setup uncertainty, 5% OCV | WNS +5.2 ps (B2 without repair: -9.8 ps) | K3 | not routed | - |
| Hold at FF | no negative slack, 10 ps uncertainty | +2.5 ps | K3 | +2.2 ps (placement estimate) | E3 |
| Lookups with no busy lines | 1000 per 1000 cycles | 1000 | K3, bench `test=workload` | 1000 | ECO bench (commit f100542) |
| Request accepted to first snoop or response | at most 6 cycles | 6 | K3, bench `test=latency` | 6 | ECO bench |
| Size | about 48,000 cells | 45,355 logic cells by sign-off's size check; 50,876 in its `synth_cells` figure | K3 | 60 cells added, 12 hold buffers | E3 |
| Outline | about 1.4:1, 52% starting utilization | die 207.468 x 148.500 um (30,809 um2, goal at most 30,850), 1.397:1, core at 51.9% | K3 | frozen | - |
| SLVT share | at most 35% of cells | 3.6% (1,965 of 55,041) | K3, own target check | - | - |
| Scan | 16 chains, one clock each | 15 `clk` chains of 546 or 545 flops, 1 `hclk` chain of 53; all 16 shift in simulation | K3, own scan check | 16 chains shift | E3 |
| Pin sides | fabric north, memory east, AHB-Lite and scan south, `clk` southwest | held | K3, floorplan check | frozen | - |
| Clock skew and insertion | 80 ps, at most 350 ps | 57.2 ps; 234.2 ps (extracted, SS) | K3, own target check | - | - |
| Clock slew | 60 ps | 152.2 ps on 34 of 8,241 pins at TT (open) | K3 | - | - |
| Port skew | 62.5 ps at the port registers | 83.0 ps at SS, 5 of 329 port registers (open) | K3 | - | - |
| Signal slew | 320 ps | 343.4 ps on 1 pin at SS, 330.8 ps on 11 at FF (open) | K3 | - | - |
| Routing | M1 to M7, no overflow, no DRC | no overflow; 8 routing markers and 4 DRC markers at the macro stacks and two pins (open); LVS no short | K3 | not routed | - |
| Static IR drop | 3% per rail | 2.35% (16.5 mV) | K3 | - | - |
| Power | - | 73.9 mW on the bench's workload (estimate, typical-only SRAM views) | K3 | - | - |
| Functional change after freeze | at most 200 cells within 40 um of the macros | - | - | 72 cells added, none moved, farthest 35.1 um; extent check PASS | E3 (commit ed67f92) |

## Status

The design is not signed off, and release 1.0 is not made. Sign-off on K3 ended SIGNOFF FAIL with
21 checks passed: bench, coverage (99.8% of lines, 99.7% of branches), mutants (29 of 30 caught),
gate-level simulation, equivalence, RTL match, structure, crossings, constraints, placement, macros,
grid, power, parasitics, corners and goals among them. Setup and hold pass, and so do LVS and the
static drop. Open, each in `signoff/pending` with its figure and cause:

- Routing and DRC: 8 routing and 4 DRC markers, all where a stacked macro's lowest read-data pin
  meets the macro below or where a north or south M5 pin stands in line with an M5 strap's end.
  Commit 545fa53 parts the stacked macros and keeps those pins off the straps, which the grid stage
  checks; these changes are not yet routed.
- Clock slew at TT (152.2 ps on 34 pins, a gated leaf spread over 50 x 45 um) and port skew
  (83.0 ps against 62.5 ps).
- Signal slew on 12 pins just over 320 ps.

Three pending rows (setup, LVS shorts, VSS drop) no longer fail and are taken out. The project's own
checks pass on K3: four-state simulation of the RTL and the netlist, scan shift through all 16
chains, and the targets that `signoff` does not measure.

B2 is not a clean run: the route repair stage's incremental reroute crashed, so the route database
was carried forward by hand. The stage now repairs by threshold flavor alone (no rerouting), and the
fill stage places no decap after routing; both ran on B2's route (K3) but not yet in a clean build.
The RTL is frozen (specification, RTL freeze), with the two changes of commit 0e02838 listed there.

The replay-threshold ECO (`CTRL.REPLAY_THRESHOLD`) is specified, its RTL and testbench patches are
in `eco/`, and its bench passes on the patched copy. Its stage reroutes with the same incremental
router that crashed on B2 and writes its database after extraction, so it has not run on a routed
base; on A1's global-routed base (trial E3) it adds 72 cells, farthest 35.1 um from a directory
macro, and its scan shift passes.

## Building and testing

The project needs the installed sign-off command `signoff`, which judges every result, and the tools
on this machine: Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog 13, KLayout and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `rumur` (Debian package) runs the protocol
models.

| Command | What it does |
|---|---|
| `make check` | The test command, run by CI: locked limits, design rules, the RTL bench, coverage and mutants, then the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make bench`, `coverage`, `mutants` | The bench on the RTL alone, its coverage, its mutants |
| `make model` | Both Murphi models of the protocol (outside CI) |
| `make synth`, `floorplan`, `pdn`, `place` | One stage of the flow, each saving its result under `build/plankton_dir/` |
| `make cts`, `grt`, `route`, `route-eco`, `final`, `gds` | The clock tree, global and detailed routing, repair on the routed database (nets over their slew targets split and routed alone, then setup and hold by threshold flavor), fill and extraction, and the GDS; the router runs 12 rounds, or `ROUTE_ITERATIONS=N` |
| `make views` | Hand-off views in `build/plankton_dir/views/`: a timing model for each corner, the abstract LEF, netlist, constraints, parasitics, GDS and pin order |
| `make signoff` | Rebuilds every stage from a clean checkout to GDS and views, then runs `make signoff-run` |
| `make signoff-run` | The whole sign-off on the built design (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`), then `scripts/own_checks.sh` |
| `make eco-synth`, `eco`, `eco-final`, `eco-gds`, `eco-check` | The ECO revision: a patched copy in `build/eco/src`, its synthesis, the ECO stage on the routed base, fill and GDS, and the extent check (cells added or moved, distance to the directory macros) |
| `make images` | Layout pictures by unit of the placed and final designs, and the congestion map |
| `make four-state`, `scan-sim`, `targets` | The four-state reset simulation, the scan shift through every chain, and the targets that `signoff` does not measure; `own-checks` runs all three and judges each miss against `signoff/pending` |

The specification is in `doc/`: `specification.rst` (the plan, floorplan and clocking),
`interface.rst` (ports, messages, protocol and registers), `pipeline.rst` (the decisions inside the
slice), `integration.rst`, `design_review.rst` and `protocol_models.rst`. Runs are recorded in
`runs/`.
