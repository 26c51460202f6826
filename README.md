# Plankton-DIR

Plankton-DIR is the blocking directory home slice of a scale-up node controller: one of eight slices
that track which of 64 caching agents hold each line, order the requests to each line on per-line
chains, and send the snoops, responses and memory requests that each request needs. It is built flat
in ASAP7 at 800 MHz, with eleven SRAM macros and about 48,000 standard cells.

![Routed design of run B4 by unit: bank 0 at the west, bank 1 at the east, the chain store in the center](runs/final_b3.png)

The picture is the routed design (207.5 x 148.5 um) with the cells coloured by unit. It was made by
run B3 and is the same, byte for byte, as run B4's. B4 is `make signoff` from a clean clone of
commit 7d35b98, fast-forwarded during its route stage to commit 70b0043, whose route repair and
later stages it ran (nothing that an earlier stage reads changed).

## Targets

Each figure names the run that made it; the runs are in `runs/`, and `runs/signoff.csv` is B4's.

| Target | Specification | Base revision | Run | ECO revision | Run |
|---|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 800 MHz (1,250 ps), 40 ps setup uncertainty, 5% OCV | WNS +7.0 ps | B4 | +6.9 ps | B4 |
| Hold at FF | no negative slack, 10 ps uncertainty | +1.1 ps | B4 | +0.3 ps | B4 |
| Lookups with no busy lines | 1000 per 1000 cycles | 1000 | B4, bench `test=workload` | 1000 | B4, ECO bench |
| Request accepted to first snoop or response | at most 6 cycles | 6 | B4, bench `test=latency` | 6 | B4, ECO bench |
| Size | about 48,000 cells | 45,355 logic cells by sign-off's size check; 50,876 in its `synth_cells` figure | B4 | 72 cells added (12 flops, 6 port buffers, 6 hold buffers, 48 logic) | B4 |
| Outline | about 1.4:1, 52% starting utilization | die 207.468 x 148.500 um (30,809 um2, goal at most 30,850), 1.397:1, core at 51.9% | B4 | frozen (sign-off's frozen check) | B4 |
| SLVT share | at most 35% of cells | 4.4% (2,352 of 53,881) | B4, own target check | - | - |
| Scan | 16 chains, one clock each | 15 `clk` chains of 546 or 545 flops, 1 `hclk` chain of 53; all 16 shift in simulation | B4, own scan check | 16 chains, 8,241 flops, all shift | B4 |
| Pin sides | fabric north, memory east, AHB-Lite and scan south, `clk` southwest | held | B4, floorplan check | frozen | B4 |
| Clock skew and insertion | 80 ps, at most 350 ps | 66.0 ps; 234.2 ps (extracted, SS) | B4, own target check | tree frozen | B4 |
| Clock slew | 60 ps | 48.2 ps at TT, no pin over | B4 | 48.2 ps | B4 |
| Port skew | 62.5 ps at the port registers | 57.1 ps at SS (mean 287 ps) | B4 | 56.9 ps | B4 |
| Signal slew | 320 ps | 312.7 ps worst, no pin over | B4 | 1 pin over: 321.6 ps (open) | B4 |
| Routing | M1 to M7, no overflow, no DRC | 0 routing markers, 0 DRC in the sampled windows, 0 LVS shorts or opens | B4 | 14 routing shorts and 8 LVS shorts at the new cells (open); 0 DRC in the sampled windows | B4 |
| Static IR drop | 3% per rail | 2.03% on VDD, 2.34% on VSS (16.4 mV) | B4 | 2.03%, 2.34% | B4 |
| Power | - | 74.1 mW on the bench's workload (estimate, typical-only SRAM views) | B4 | 74.1 mW | B4 |
| Functional change after freeze | at most 200 cells within 40 um of the macros | - | - | 72 cells added, none moved, farthest 34.28 um; extent check PASS | B4 |

## Status

The base revision passes sign-off on run B4's database, but is not yet signed off by the
specification's rule, which asks for SIGNOFF PASS from one `make signoff` run. `signoff run
--release` on B4's database gave `SIGNOFF PASS plankton_dir: 28 passed` (lock, frozen, antenna, rebuilt, levels and faults do not
apply; lock does not apply in a clone outside this checkout, and `signoff lock` passes here). The
`make signoff` run itself ended SIGNOFF FAIL with 24 checks passed, on three pending rows for
routing, DRC and LVS under which nothing failed any more; the release run followed on the same
database once commit 8fb395e had taken them out. The project's own checks pass on B4: four-state
simulation of the RTL and the netlist, the scan shift through all 16 chains, and the targets that
`signoff` does not measure. The survivor `u_regs.u_sync_ahb_reset.meta` stuck at 0 stays listed by
the mutants check (29 of 30 caught).

The ECO revision is not signed off, and release 1.0 is not made. B4's ECO sign-off ended SIGNOFF
FAIL with 25 checks passed, the frozen table, the goals and port buffers among them; its extent
check and scan shift pass. Open, each in `signoff/pending` with its figure and cause:

- Routing and LVS: the routed edit holds every net that it does not route, and some held M2 wires
  run over the 12 new flops, which the router does not see as shorts (14 routing shorts, 8 LVS
  shorts). Trial E6 routes the held nets that cross a new cell again (in `flow/eco.tcl` since commit
  7b248ce): sign-off's routing and LVS checks alone pass on its filled database (0 markers, 0
  shorts), but neither a whole sign-off nor a `make signoff` run has used it yet.
- Signal slew: one pin at 321.6 ps against 320 ps; the ECO stage repairs no slew after routing.

B4 is not a clean result in every step: the clone took commits 70b0043 (during the route stage),
8fb395e and 6eb199f, and the ECO revision's fill, GDS, views and sign-off were run by hand in the
clone, because the failed base verdict had stopped them (fixed in commit 6eb199f). The RTL is frozen
(specification, RTL freeze), with the two changes of commit 0e02838 listed there.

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
