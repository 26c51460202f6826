# Plankton-DIR

Plankton-DIR is the blocking directory home slice of a scale-up node controller: one of eight slices
that track which of 64 caching agents hold each line, order the requests to each line on per-line
chains, and send the snoops, responses and memory requests that each request needs. It is built flat
in ASAP7 at 800 MHz, with eleven SRAM macros and about 48,000 standard cells.

![Placed design of run C9 by unit: bank 0 at the west, bank 1 at the east, the chain store in the center](runs/place_c9.png)

The picture is run C9, the placed design with its clock tree (commit a4f7a23's flow with the
balancing of commit d68a8a4 at 7 threads), 207.5 x 148.5 um, with the cells coloured by unit. The
latest routed layout is still run R3 (`runs/route_r3.png`).

## Targets

Each figure names the run that made it; the runs are in `runs/`. S1 is the first whole sign-off run
(`make signoff-run`) on the layout of runs P5, C4, G6, R3 and F1, whose router was stopped after
three rounds with 3,106 markers left. Bench figures come from the same run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 800 MHz (1,250 ps), 40 ps setup uncertainty, 5% OCV | WNS -21.6 ps, 3 of 17,538 endpoints (open) | S1 |
| Hold at FF | no negative slack, 10 ps uncertainty | +0.4 ps | S1 |
| Lookups with no busy lines | 1000 per 1000 cycles | 1000 | S1, bench `test=workload` |
| Request accepted to first snoop or response | at most 6 cycles | 6 (5 in the bank's lookup slot) | S1, bench `test=latency` |
| Size | about 48,000 cells | 45,366 logic cells at synthesis with `TT_ENTRIES` 36 (5.5% under) | P6, synthesis (commit 0e02838) |
| Outline | about 1.4:1, 52% starting utilization | die 207.468 x 148.500 um (30,809 um2, goal at most 30,850), 1.397:1, core at 51.9% | P6 floorplan (S1: 30,697 um2) |
| SLVT share | at most 35% of cells | 2.9% (1,660 of 57,506) | S1, own target check |
| Scan | 16 chains, one clock each | 15 chains of 546 or 547 `clk` flops, 1 of 53 `hclk` flops; all 16 shift in simulation | S1, own scan check |
| Pin sides | fabric north, memory east, AHB-Lite and scan south, `clk` southwest | held | P5, floorplan check |
| Clock skew and insertion | 80 ps, at most 350 ps | 48.5 ps; 219.4 ps (extracted, SS, late derate) | S1, own target check |
| Routing | M1 to M7, no overflow, no DRC | no overflow (G6, A1); S1: 3,106 router markers, 318 shorts (open); R1 (current flow) converged to 40 markers by round 8, stopped by the stage limit with no database (open) | G6, R3, S1, A1, R1 (commit b2ea111) |
| Static IR drop | 3% per rail | VDD within 3%; VSS 3.34% (open) | S1 |
| Power | - | 73.7 mW on the bench's workload | S1 |
| Functional change after freeze | at most 200 cells within 40 um of the macros | 60 cells added, none moved, farthest 17.8 um; equiv and frozen PASS on a placed base, not routed | E2 (commit 00f9db8) |

## Status

The design is not signed off. The first whole sign-off run (S1) ended SIGNOFF FAIL with 21 checks
passed: bench, coverage (99.8% of lines, 99.7% of branches), mutants, gate-level simulation,
equivalence, RTL match, structure, crossings, constraints, placement, macros, grid, power and goals
among them. It failed routing, drc, lvs, slack, clocks, electrical and ir, each listed in
`signoff/pending` with its figure. Routing, drc and lvs follow from the detailed routing, which
does not converge at this placement (3,681 markers after two rounds and 3,106 after the third,
which took half an hour), in the table area west of the chain store and south of it. The
worst slews are on the reserved-bit output buffers, all driven by one tie cell across the die. The
project's own checks pass on the same layout: four-state simulation of the RTL and the netlist,
scan shift through all 16 chains, and the targets that `signoff` does not measure.

The RTL is frozen (specification, RTL freeze). Two changes were made under freeze in commit
0e02838, each listed there with its reason: the chain store's next free slot is looked ahead from
registers (S1's worst setup path), and the tag rows' unchecked parity bit became a reserved bit.
Runs P6 to P8 and C9 were made through that RTL.

Open: a routed database of the current RTL. Every placement since the RTL change missed the
judgement at global route (worst gcell under S1's 113%); the best, A1 (commit 9d6fe4e), holds the
chain store's logic in a region beside its pin face and holds back 65% of M2 and M3 in global
routing, and gives 117% and 427 gcells at 90% of their tracks or more (S1's tree: 301). Its detailed
route in the clean build R1 converged (20,336, 3,322, 2,537, 206, 85, then 40 markers by round 8,
against R2's 22,754, 3,681 and 3,106 at S1's layout), but the stage asked for up to 64 rounds and its
three-hour limit stopped it on the last few markers with no database written (records in
`runs/closure.rst`). The route stages now stop after 12 rounds and let sign-off judge what is left.
So every routed figure above is still S1's, and the fixes waiting for a routed run are: one tie cell
per constant output (the 2.2 ns slews), scan chains restitched along the clock leaves (3,065 hold
buffers at the tree stage in A1, 6,173 in S1), hold margins of 3 ps, M8 straps every 12.5 um (the
east edge's VSS drop), and router markers reported by layer. The mutant that sticks the core's
synchronizer of the AHB-Lite reset flag at 0 survives a directed test (an AHB-Lite reset alone in
each phase of an access); at the minimum reset length it is not observable by an argument from the
handshake, which is not a proof.

The functional change after freeze (the replay threshold, `CTRL.REPLAY_THRESHOLD`) is specified,
its RTL and bench patches are in `eco/`, and its bench passes on the patched copy. The ECO stage
(`make eco`) builds a 60-cell patch; on C7's placed tree, without routing, `signoff` proved it
equivalent to the patched RTL and found the frozen parts unchanged (run E2). On A1's global-routed
tree (trial E3, commit ed67f92) it adds 12 hold buffers ahead of the new write-data flops (72 cells,
farthest 35.1 um from a directory macro; extent check PASS; scan shift through all 16 chains PASS).
It has not run on a routed base. Release 1.0 is not made: neither revision has a routed, signed-off
database.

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
| `make cts`, `grt`, `route`, `route-eco`, `final`, `gds` | The clock tree, global and detailed routing, timing repair on the routed database, fill and extraction, and the GDS; the router runs 12 rounds, or `ROUTE_ITERATIONS=N` |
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
