# Plankton-DIR

Plankton-DIR is the blocking directory home slice of a scale-up node controller: one of eight slices
that track which of 64 caching agents hold each line, order the requests to each line on per-line
chains, and send the snoops, responses and memory requests that each request needs. It is built flat
in ASAP7 at 800 MHz, with eleven SRAM macros and about 48,000 standard cells.

![Routed design of run B3 by unit: bank 0 at the west, bank 1 at the east, the chain store in the center](runs/final_b3.png)

The picture is run B3, the routed design (207.5 x 148.5 um) with the cells coloured by unit. B3 is
`make signoff` from a clean clone of commit a24566d, fast-forwarded during its route stage to commit
8dec383, whose route repair, fill, GDS, views and sign-off it ran (nothing before them changed).

## Targets

Each figure names the run that made it; the runs are in `runs/`, and `runs/signoff.csv` is B3's
(`plankton_dir`) and E5's (`plankton_dir_eco`). E5 is the ECO revision built by hand in B3's clone
with commit b45b5f3, after B3's own ECO stage stopped.

| Target | Specification | Base revision | Run | ECO revision | Run |
|---|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 800 MHz (1,250 ps), 40 ps setup uncertainty, 5% OCV | WNS +7.7 ps | B3 | +7.7 ps | E5 |
| Hold at FF | no negative slack, 10 ps uncertainty | +1.1 ps | B3 | +1.2 ps | E5 |
| Lookups with no busy lines | 1000 per 1000 cycles | 1000 | B3, bench `test=workload` | 1000 | E5, ECO bench |
| Request accepted to first snoop or response | at most 6 cycles | 6 | B3, bench `test=latency` | 6 | E5, ECO bench |
| Size | about 48,000 cells | 45,355 logic cells by sign-off's size check; 50,876 in its `synth_cells` figure | B3 | 72 cells added (12 flops, 12 hold buffers, 48 logic) | E5 |
| Outline | about 1.4:1, 52% starting utilization | die 207.468 x 148.500 um (30,809 um2, goal at most 30,850), 1.397:1, core at 51.9% | B3 | frozen (sign-off's frozen check) | E5 |
| SLVT share | at most 35% of cells | 4.3% (2,340 of 53,881) | B3, own target check | - | - |
| Scan | 16 chains, one clock each | 15 `clk` chains of 546 or 545 flops, 1 `hclk` chain of 53; all 16 shift in simulation | B3, own scan check | 16 chains, 8,241 flops, all shift | E5 |
| Pin sides | fabric north, memory east, AHB-Lite and scan south, `clk` southwest | held | B3, floorplan check | frozen | E5 |
| Clock skew and insertion | 80 ps, at most 350 ps | 66.0 ps; 234.2 ps (extracted, SS) | B3, own target check | tree frozen | E5 |
| Clock slew | 60 ps | 46.4 ps at TT, no pin over | B3 | 46.4 ps | E5 |
| Port skew | 62.5 ps at the port registers | 57.3 ps at SS (mean 286.4 ps) | B3 | 57.3 ps | E5 |
| Signal slew | 320 ps | 317 ps worst, no pin over | B3 | 317 ps, no pin over; 6 new ports without a port buffer (open) | E5 |
| Routing | M1 to M7, no overflow, no DRC | route stage 0 markers; sign-off 730 routing markers, 5 DRC, 13 LVS shorts, all at the 44 nets that the route repair edited (open) | B3 | 1,848 routing markers, 10 DRC, 27 LVS shorts (open) | E5 |
| Static IR drop | 3% per rail | 2.34% (16.4 mV) | B3 | 2.34% | E5 |
| Power | - | 74.1 mW on the bench's workload (estimate, typical-only SRAM views) | B3 | 74.1 mW | E5 |
| Functional change after freeze | at most 200 cells within 40 um of the macros | - | - | 72 cells added, none moved, farthest 34.28 um; extent check PASS | E5 |

## Status

The design is not signed off, and release 1.0 is not made. Sign-off on B3 ended SIGNOFF FAIL with
22 checks passed, among them setup and hold, clocks (slew and port skew), electrical, static drop,
power, equivalence, gate-level simulation, bench, coverage (99.8% of lines, 99.7% of branches) and
mutants (29 of 30 caught). The project's own checks pass on B3: four-state simulation of the RTL and
the netlist, the scan shift through all 16 chains, and the targets that `signoff` does not measure.
The ECO revision (E5) ended SIGNOFF FAIL with 24 checks passed, the frozen table and the goals among
them, and its extent check and scan shift pass. Open, each in `signoff/pending` with its figure and
cause:

- Routing, DRC and LVS on both revisions. B3's route stage converged to 0 markers, but the route
  repair's edits (15 nets split for slew, 26 buffers) and the ECO's edits were routed with every
  other net held as a special net, and the router laid the edited nets across the held wires. Trial
  T5 showed that taking the held nets as supply nets changes nothing. Trial T6 holds the held wires
  as obstructions as well (in the flow since the commit of this record): on B3's route it left no
  LVS short and 11 spacing markers by sign-off's routing check, but it has not run in a clean build.
- Port buffers on the ECO revision: its new flops take six write-data ports (`ahb_hwdata[13:8]`)
  that the base leaves unread, with no buffer at the port.

Clock slew, port skew and signal slew, open on K3, pass on B3, and their pending rows are gone. B3 is
not a clean result: its clone took commits 8dec383, 7fbabbf and b45b5f3 while it ran (none of them
changes a file that an earlier stage read), and its ECO stage stopped on a net without a global
route, so E5 was built by hand in the same clone. The RTL is frozen (specification, RTL freeze),
with the two changes of commit 0e02838 listed there.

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
