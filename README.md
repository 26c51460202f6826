# Plankton-DIR

Plankton-DIR is the blocking directory home slice of a scale-up node controller: one of eight slices
that track which of 64 caching agents hold each line, order the requests to each line on per-line
chains, and send the snoops, responses and memory requests that each request needs. It is built flat
in ASAP7 at 800 MHz, with eleven SRAM macros and about 48,000 standard cells, and a 900 MHz grade of
the same RTL, `plankton_dir_900`, is being closed in the same die.

![Routed design of run B5 by unit: bank 0 at the west, bank 1 at the east, the chain store in the center](runs/final_b3.png)

The picture is the routed base design (207.5 x 148.5 um) with the cells coloured by unit. Run B5
drew it, byte for byte as runs B3 and B4 did.

Release 1.0 is commit ad2596f, which run B5 built. B5 is `make signoff` from a clean clone of commit
5f0957b with an empty build folder (12 threads, `SIGNOFF_FLAGS=--record`), fast-forwarded during its
route stage to commits 6c44273 and ad2596f. Those commits change the route repair's procedures (moved
to a file of their own, and B5's repaired database came out byte for byte as B4's), the views, the
ECO stage, the extent check, the pending list and the records, none of which an earlier stage reads.

## Targets

Each figure names the run that made it; the runs are in `runs/`, and `runs/signoff.csv` is B5's.

| Target | Specification | Base revision | Run | ECO revision | Run |
|---|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 800 MHz (1,250 ps), 40 ps setup uncertainty, 5% OCV | WNS +7.0 ps | B5 | +6.7 ps | B5 |
| Hold at FF | no negative slack, 10 ps uncertainty | +1.1 ps | B5 | +2.8 ps | B5 |
| Lookups with no busy lines | 1000 per 1000 cycles | 1000 | B5, bench `test=workload` | 1000 | B5, ECO bench |
| Request accepted to first snoop or response | at most 6 cycles | 6 | B5, bench `test=latency` | 6 | B5, ECO bench |
| Size | about 48,000 cells | 45,355 logic cells by sign-off's size check; 50,876 in its `synth_cells` figure | B5 | 72 cells added (12 flops, 6 port buffers, 6 hold buffers, 48 logic), 5 resized by threshold flavor | B5 |
| Outline | about 1.4:1, 52% starting utilization | die 207.468 x 148.500 um (30,809 um2, goal at most 30,850), 1.397:1, core at 51.9% | B5 | frozen (sign-off's frozen check) | B5 |
| SLVT share | at most 35% of cells | 4.4% (2,352 of 53,881) | B5, own target check | - | - |
| Scan | 16 chains, one clock each | 15 `clk` chains of 546 or 545 flops, 1 `hclk` chain of 53; all 16 shift in simulation | B5, own scan check | 16 chains, 8,241 flops, all shift in simulation | B5 |
| Pin sides | fabric north, memory east, AHB-Lite and scan south, `clk` southwest | held | B5, floorplan check | frozen | B5 |
| Clock skew and insertion | 80 ps, at most 350 ps | 66.0 ps; 234.2 ps (extracted, SS) | B5, own target check | tree frozen | B5 |
| Clock slew | 60 ps | 48.2 ps at TT, no pin over | B5 | 48.2 ps at TT | B5 |
| Port skew | 62.5 ps at the port registers | 57.1 ps at SS (mean 287 ps) | B5 | 56.9 ps at SS | B5 |
| Signal slew | 320 ps | 312.7 ps worst, no pin over | B5 | 312.9 ps worst, no pin over | B5 |
| Routing | M1 to M7, no overflow, no DRC | 0 routing markers, 0 DRC in the sampled windows, 0 LVS shorts or opens | B5 | 0 routing markers, 0 DRC in the sampled windows, 0 LVS shorts or opens | B5 |
| Static IR drop | 3% per rail | 2.03% on VDD, 2.34% on VSS (16.4 mV) | B5 | 2.03%, 2.34% | B5 |
| Power | - | 74.1 mW on the bench's workload (estimate, typical-only SRAM views) | B5 | 74.1 mW (estimate) | B5 |
| Functional change after freeze | at most 200 cells within 40 um of the macros | - | - | 72 added, 5 resized, none moved or removed (77 of at most 200), farthest 34.28 um; extent check PASS | B5 |

## 900 MHz grade

The grade closes release 1.0's frozen RTL with `clk` at 1.111 ns at SS in the same die, macros, pins
and bumps, with the port budgets in absolute time (specification, 900 MHz grade). It is not signed
off: no clean-clone `make grade-signoff` has run yet. Its figures come from run N4
(`runs/grade_900.rst`), N2's placement with the chain store's region freed at the tree stage, built
stage by stage in a folder of its own from commit 3d88280's scripts.

| Target | 900 MHz grade | Run |
|---|---|---|
| Core clock at SS | 900 MHz (1,111 ps): +29.3 ps, TNS 0 on the routed database before repair (extracted, flow's two-corner session); +39.4 ps at global route | N4 |
| Hold at FF | -6.2 ps on the routed database before repair (flow's session); +2.9 ps at global route | N4 |
| Size | 43,066 logic cells at synthesis; 58,533 cells at global route | N2, N4 |
| Outline | release 1.0's die, 207.468 x 148.500 um; 51.5% starting utilization | N2 |
| SLVT share | 6.8% (3,992 of 58,533) at global route | N4 |
| Routing | no overflow at global route (24.70% of the resources); 0 router markers after 14 rounds (3 h 9 min); the route repair's routed edit of 14 split nets did not converge (20, 21 and 52 markers by its check in three passes), so fill, GDS and sign-off are open | N4 |
| Clock skew, insertion, clock and port skew, slew, drop, power | open until a routed and repaired database is signed off | - |

Release 1.0's netlist reached -111.8 ps at global route (run N1); three more restructuring rounds in
synthesis (run N2) took the same stage to +33.7 ps, and freeing the chain store's region at the tree
stage (run N4) to +39.4 ps. N2's route left 30 markers after 12 rounds, all in the strip above that
region where the tree's buffers had piled up. Flavor swaps alone on release 1.0's routed layout stop
at -112.5 ps at 1.111 ns (trial T14).

## Status

Both revisions are signed off. In run B5, `make signoff` gave `SIGNOFF PASS plankton_dir: 27
passed` and `SIGNOFF PASS plankton_dir_eco: 28 passed`, and the project's own checks passed on both:
four-state simulation of the RTL and the netlist, the scan shift through all 16 chains (8,229 flops
in the base, 8,241 in the ECO revision), the targets that `signoff` does not measure, and the ECO's
extent check. `signoff run --release` on B5's databases then read `SIGNOFF PASS plankton_dir: 28
passed` and `SIGNOFF PASS plankton_dir_eco: 29 passed`. Lock does not apply in a clone outside this
checkout, and `signoff lock` passes here. `signoff/pending` is empty.

Release 1.0 (commit ad2596f) is the last release. Release 1.1, which is to add the 900 MHz grade,
is not named: the grade is not signed off, and neither it nor the base and ECO revisions has been
rebuilt by a clean-clone `make grade-signoff` or `make signoff` since the grade's script changes.
`make signoff` signs off the base and ECO revisions; `make grade-signoff` is to sign off the grade.
Run B6 took B5's routed database through the base's later stages with commit 3d88280's scripts: its
route repair and final databases are the same files as B5's, and sign-off gave `SIGNOFF PASS
plankton_dir: 29 passed`; the ECO revision built from it is the same files as B5's and gave `SIGNOFF
PASS plankton_dir_eco: 30 passed`.

What is left open or was noticed:

- The mutants check catches 29 of 30 mutants. The survivor, `u_regs.u_sync_ahb_reset.meta` stuck at
  0, stays listed. `runs/closure.rst` (section "Surviving mutant in the AHB-Lite reset synchronizer")
  describes the test that was tried, `test=reset_access`, and why its extra serve, a read of CTRL,
  reaches no output with resets of the minimum length.
- B5 is not a run of one commit from start to end: the clone took commits 6c44273 and ad2596f during
  its route stage, as described above. Every database up to the final one is the same file as run
  B4's, which ran from commit 7d35b98 and 70b0043.
- The flow's own timing sessions load the slow and fast corners together and read the constraints
  before the parasitics, so the port budgets' reference register differs from sign-off's, and port
  paths read up to 10 ps off. The ECO stage's hold repair and the 900 MHz grade's routed-database
  repair list their misses as sign-off times them, one corner a session (`flow/flavor_paths.tcl`).
  The placement, tree and global-route repairs of both grades, and the 800 MHz grade's route
  repair, still use the flow's own reading; the 800 MHz grade's hold target of 5 ps left +1.1 ps at
  sign-off.
- No placement of the 800 MHz grade met the judgement at global route that was set for it (worst
  gcell 117% against 113%), although every route since R1 has converged. The 900 MHz grade's N4
  reached 109%.

The RTL is frozen (specification, RTL freeze), with the two changes of commit 0e02838 listed there.
The ECO revision is the patch in `eco/`; its RTL and testbench changes are described in the
specification and the interface document.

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
| `make signoff` | Rebuilds both revisions from a clean checkout to GDS and views, and runs sign-off and the project's own checks on each |
| `make grade-STAGE` | A stage of the 900 MHz grade (`grade-synth` to `grade-gds`, `grade-views`, `grade-images`, `grade-own-checks`) under `build/plankton_dir_900/`, from the same scripts with the grade's period, die and settings |
| `make grade-signoff` | Rebuilds the 900 MHz grade from an empty folder to GDS and views, and runs its sign-off (`signoff/plankton_dir_900.toml`) and the project's own checks |
| `make signoff-run` | The whole sign-off on the built design (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`), then `scripts/own_checks.sh` |
| `make eco-synth`, `eco`, `eco-final`, `eco-gds`, `eco-check` | The ECO revision: a patched copy in `build/eco/src`, its synthesis, the ECO stage on the routed base (slew and hold repaired by threshold flavor after its routed edit), fill and GDS, and the extent check (cells added, moved or resized, and their distance to the directory macros) |
| `make images` | Layout pictures by unit of the placed and final designs, and the congestion map |
| `make four-state`, `scan-sim`, `targets` | The four-state reset simulation, the scan shift through every chain, and the targets that `signoff` does not measure; `own-checks` runs all three and judges each miss against `signoff/pending` |

The specification is in `doc/`: `specification.rst` (the plan, floorplan and clocking),
`interface.rst` (ports, messages, protocol and registers), `pipeline.rst` (the decisions inside the
slice), `integration.rst`, `design_review.rst` and `protocol_models.rst`. Runs are recorded in
`runs/`.
