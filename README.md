# Plankton-DIR

Plankton-DIR is the blocking directory home slice of a scale-up node controller: one of eight slices
that track which of 64 caching agents hold each line, order the requests to each line on per-line
chains, and send the snoops, responses and memory requests that each request needs. It is built flat
in ASAP7 at 800 MHz, with eleven SRAM macros and about 48,000 standard cells. A 900 MHz grade of
the same RTL, `plankton_dir_900`, in the same die is signed off by run N6, a clean-clone
`make grade-signoff` of commit 915e880. Release 1.1 is commit 64e4b04: its base and ECO revisions
are signed off by run B8, a clean-clone `make signoff` of that commit, and its grade by N6, whose
flow, constraints and sign-off configurations are the same as 64e4b04's.

![Routed design of run B8 by unit: bank 0 at the west, bank 1 at the east, the chain store in the center](runs/final_b3.png)

The picture is the routed base design (207.5 x 148.5 um) with the cells coloured by unit. Run B8
drew it, byte for byte as runs B3, B4 and B5 did.

Run B8 (`runs/closure.rst`, section "Clean build B8: release 1.1") is `make signoff
FLOW_THREADS=12 SIGNOFF_FLAGS=--record` in a fresh clone of commit 64e4b04 with an empty build
folder and HOME, one commit from start to end. In 3 h 54 min it gave `SIGNOFF PASS plankton_dir: 28
passed` and `SIGNOFF PASS plankton_dir_eco: 29 passed` (the lock check included), own checks `0
failed, 0 open`, the ECO's extent check and the scan shift through both databases. It reproduced
run B5, which built release 1.0 (commit ad2596f): the same synthesis, placement, tree, routed and
split databases, the same 866 flavor swaps, the same final netlists and every sign-off figure the
same. B5 was fast-forwarded during its route stage from commit 5f0957b to 6c44273 and ad2596f.

## Targets

Each figure names the run that made it; the runs are in `runs/`. The base's and ECO's figures are
run B8's (commit 64e4b04), each the same as release 1.0's run B5. In `runs/signoff.csv` the base's
rows are B5's, which B8 wrote again unchanged, and the grade's N5's, which N6 wrote again unchanged.

| Target | Specification | Base revision (commit 64e4b04) | Run | ECO revision (commit 64e4b04) | Run |
|---|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 800 MHz (1,250 ps), 40 ps setup uncertainty, 5% OCV | WNS +7.0 ps | B8 | +6.7 ps | B8 |
| Hold at FF | no negative slack, 10 ps uncertainty | +1.1 ps | B8 | +2.8 ps | B8 |
| Lookups with no busy lines | 1000 per 1000 cycles | 1000 | B8, bench `test=workload` | 1000 | B8, ECO bench |
| Request accepted to first snoop or response | at most 6 cycles | 6 | B8, bench `test=latency` | 6 | B8, ECO bench |
| Size | about 48,000 cells | 45,355 logic cells by sign-off's size check; 50,876 in its `synth_cells` figure | B8 | 72 cells added (12 flops, 6 port buffers, 6 hold buffers, 48 logic), 5 resized by threshold flavor | B8 |
| Outline | about 1.4:1, 52% starting utilization | die 207.468 x 148.500 um (30,809 um2, goal at most 30,850), 1.397:1, core at 51.9% | B8 | frozen (sign-off's frozen check) | B8 |
| SLVT share | at most 35% of cells | 4.4% (2,352 of 53,881) | B8, own target check | - | - |
| Scan | 16 chains, one clock each | 15 `clk` chains of 546 or 545 flops, 1 `hclk` chain of 53; all 16 shift in simulation | B8, own scan check | 16 chains, 8,241 flops, all shift in simulation | B8 |
| Pin sides | fabric north, memory east, AHB-Lite and scan south, `clk` southwest | held | floorplan check of `make check` (CI, commit 64e4b04) on the same floorplan database as B8's | frozen | B8 |
| Clock skew and insertion | 80 ps, at most 350 ps | 66.0 ps; 234.2 ps (extracted, SS) | B8, own target check | tree frozen | B8 |
| Clock slew | 60 ps | 48.2 ps at TT, no pin over | B8 | 48.2 ps at TT | B8 |
| Port skew | 62.5 ps at the port registers | 57.1 ps at SS (mean 287 ps) | B8 | 56.9 ps at SS | B8 |
| Signal slew | 320 ps | 312.7 ps worst, no pin over | B8 | 312.9 ps worst, no pin over | B8 |
| Routing | M1 to M7, no overflow, no DRC | 0 routing markers, 0 DRC in the sampled windows, 0 LVS shorts or opens | B8 | 0 routing markers, 0 DRC in the sampled windows, 0 LVS shorts or opens | B8 |
| Static IR drop | 3% per rail | 2.03% on VDD, 2.34% on VSS (16.4 mV) | B8 | 2.03%, 2.34% | B8 |
| Power | - | 74.1 mW on the bench's workload (estimate, typical-only SRAM views) | B8 | 74.1 mW (estimate) | B8 |
| Functional change after freeze | at most 200 cells within 40 um of the macros | - | - | 72 added, 5 resized, none moved or removed (77 of at most 200), farthest 34.28 um; extent check PASS | B8 |

## 900 MHz grade

The grade closes release 1.0's frozen RTL with `clk` at 1.111 ns at SS in the same die, macros, pins
and bumps, with the port budgets in absolute time (specification, 900 MHz grade). Run N6
(`runs/grade_900.rst`) is `make grade-signoff FLOW_THREADS=12 SIGNOFF_FLAGS=--record` in a fresh
clone of commit 915e880 with an empty build folder and HOME. In 4 h 22 min it gave `SIGNOFF PASS
plankton_dir_900: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record`
(the clone had no lock beside it; `signoff lock` passes in this checkout) and own checks `0 failed,
0 open`. It reproduced run N5, which was built stage by stage from earlier runs' files: the same
synthesis, placement and tree files, the same global-route guide, the same markers in each routing
round, the same route repair and final netlist, and every sign-off figure the same. The figures
below are N6's; commits after 915e880 change only records and documents.

| Target | 900 MHz grade (run N6, commit 915e880) | Run |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 900 MHz (1,111 ps), 40 ps setup uncertainty, 5% OCV: WNS +13.8 ps | N6 |
| Hold at FF | +5.0 ps (functional and shift) | N6 |
| Lookups with no busy lines; request to first snoop or response | 1000 per 1000 cycles; 6 cycles (the base's bench, counted in cycles) | N6 |
| Size | 43,055 logic cells by sign-off's size check; 48,753 in its `synth_cells` figure; 53,463 placed | N6 |
| Outline | release 1.0's die, 207.468 x 148.500 um (30,809 um2); 51.5% starting utilization | N6 |
| SLVT share | 7.8% (4,192 of 53,463) | N6, own target check |
| Scan | 15 `clk` chains and 1 `hclk` chain; all 16 shift in simulation (8,229 flops) | N6, own scan check |
| Clock skew and insertion | 59.5 ps; 215.6 ps (extracted, SS) | N6 |
| Clock slew | 39.2 ps at TT, no pin over 60 ps | N6 |
| Port skew | 33.8 ps at SS (limit 55.6 ps; mean 256.7 ps), 24.1 ps at TT, 23.3 ps at FF | N6 |
| Signal slew | 275.3 ps worst at SS, no pin over 320 ps | N6 |
| Routing | M1 to M7: 0 routing markers after 10 rounds (2 h 59 min), 0 DRC, 0 LVS shorts or opens | N6 |
| Static IR drop | 2.15% on VDD, 2.49% on VSS (17.4 mV) | N6 |
| Power | 77.8 mW on the bench's workload at TT (estimate, typical-only SRAM views) | N6 |

Release 1.0's netlist reached -111.8 ps at global route (run N1); three more restructuring rounds in
synthesis (run N2) took the same stage to +33.7 ps, and freeing the chain store's region at the tree
stage (run N4) to +39.4 ps. N2's and N4's routes needed 18 and 14 nets split after routing, and the
routed edit of those nets did not converge in the transaction table. N5 splits the clock leaves and
repairs slews with a margin at the global route, so its route repair split one clock leaf, routed it
clean in one pass, and took 177 cells to a slower flavor for hold. Flavor swaps alone on release
1.0's routed layout stop at -112.5 ps at 1.111 ns (trial T14).

## Status

The RTL, the bench and the own checks have changed since release 1.1, and no revision of the
current commit has yet been built and signed off; the figures in the tables above are release 1.1's.
The changes mend the register access around resets (specification, section "RTL freeze", commit
76ce9f8; design review, section "Register access around resets"):

- While in reset, the AHB-Lite slave answers every transfer with ERROR, through the fourth `hclk`
  edge after `hresetn` rises. A transfer there used to end with a zero-wait OKAY and no effect.
- The slave and the register block take their reset from their in-reset flags, two registers behind
  the synchronizer, so that a reset's assertion reaches the handshake one edge later along timed
  paths and a write or a read is never torn. `make reset-paths` checks the netlists for this.
- The reset ages shift in ones, so that they are known during a reset. The four-state simulation runs
  each release order of the two resets on the RTL and on the netlist.
- The views stage reads each mode's constraints as sign-off does, so that the hand-off SDC holds
  `scan_en` and the timing models carry no arc from it. `make views` checks this.

`make check` passes on this commit. Trial runs of the changed RTL to global route
(`runs/reset_repairs.rst`) closed the 800 MHz base with its spare pool once the hold repair buffered
a scan input that `repair_timing` left at -17.2 ps (run T18). The 900 MHz grade missed by 33.4 ps at
the snoop job gates' enables (run T19), while release 1.1's RTL with the same flow closed at +48.6 ps
(run T20); the tree now delays those gates' clocks in the grade (`CTS_GATE_SKEW`, run T21). Run T22,
a clean-clone `make signoff` of commit 550f63a beside the locked limits, routed the base clean and
met timing at sign-off (setup +10.653 ps, hold +5.004 ps, both as the route repair's last listing
read them), and the own checks passed, but its sign-off failed on three checks:

- `grid` and `ir`: the supply pins of 657 dont_touch spares were on no net, because `global_connect`
  passes over dont_touch cells. The pool now joins them when it creates the cells (commit bb6d4d0),
  which is not yet laid out.
- `gatesim`: the gate-level runs of `test=ahb` fail on both netlists from every start state, with a
  write of `HSIZE` 000 answered OKAY where it must get ERROR, while the RTL run passes. The netlist's
  logic is right: a traced rebuild of the same gate-level bench showed the net that decodes an
  unsupported size (`OR5x1 _50310_` of `synth.v`) held at its start-up value, and the generated C++
  assigns it only in its initial settle code. That net depends on nothing but bus inputs that the
  bench writes through its interface. The bench now drives those ports from module variables that
  a process copies from the interface, and `gatesim` passes on both of T22's netlists.

The spare-cell pool of 727 cells is in the 800 MHz base (specification, section "Spare cells"), and
its mapping trial (run T17c, `runs/spare_pool.rst`) covered the replay-priority patch with at most
half of any kind used in any region. Release 1.2, which was to sign it off, has not been named.

Release 1.1 is commit 64e4b04, and all three of its revisions are signed off. Its `make signoff`
signs off the base and ECO revisions; its `make grade-signoff` signs off the grade. Each was run from
a clean clone with an empty build folder and HOME:

- Base and ECO revisions: run B8, `make signoff` of commit 64e4b04, gave `SIGNOFF PASS plankton_dir:
  28 passed` and `SIGNOFF PASS plankton_dir_eco: 29 passed`, and the project's own checks passed on
  both: four-state simulation of the RTL and the netlist, the scan shift through all 16 chains
  (8,229 flops in the base, 8,241 in the ECO revision), the targets that `signoff` does not measure,
  and the ECO's extent check. The clone sat beside the locked limits, so the lock check applied and
  passed.
- 900 MHz grade: run N6, `make grade-signoff` of commit 915e880, gave `SIGNOFF PASS
  plankton_dir_900: 27 passed` and own checks `0 failed, 0 open`. Its clone had no locked limits
  beside it, so the lock check did not apply there; `signoff lock` passes in this checkout. The one
  commit between 915e880 and 64e4b04 changes only the README, the integration document and the run
  records.

`signoff run --release` on the same databases then read `SIGNOFF PASS plankton_dir: 29 passed` and
`SIGNOFF PASS plankton_dir_eco: 30 passed` (B8's), and `SIGNOFF PASS plankton_dir_900: 28 passed`
(N6's, lock not applicable). `signoff/pending` is empty.

What is left open or was noticed:

- In release 1.1 the mutants check caught 29 of 30 mutants, and `u_regs.u_sync_ahb_reset.meta` stuck
  at 0 survived (`runs/closure.rst`, section "Surviving mutant in the AHB-Lite reset synchronizer").
  With the changed RTL and bench, `signoff run --only lock,design,bench,coverage,mutants` in the
  checkout of commit 030b0f3 caught 30 of 30 (one more proved equivalent).
- The flow's own timing sessions load the slow and fast corners together, so the port budgets'
  reference register can differ from sign-off's, which loads one corner. On N5's and N6's routed
  databases such a session read setup at -9.0 ps where the sign-off reading read +13.8 ps. From
  release 1.2 the route repair of both grades and the ECO stage's hold repair list their misses as
  sign-off times them, one corner a session with the parasitics read first (`flow/flavor_paths.tcl`),
  and the tree and global-route stages read the constraints after their parasitic estimates. The
  placement, tree and global-route repairs still time both corners in one session. In release 1.1
  the base's route repair used the two-corner reading, and its hold target of 5 ps left +1.1 ps at
  sign-off.
- No placement of the 800 MHz grade met the judgement at global route that was set for it (worst
  gcell 117% against 113%), although every route since R1 has converged. The 900 MHz grade's N4
  and N5 reached 109% and 113%, and both routed clean.
- The grade's route repair still splits a net whose extracted slew passes the flow's target (one
  clock leaf at 55.0 ps in N5 and N6, against 50 ps at the worse of SS and FF) and routes it by the
  routed edit, which did not converge for N2's and N4's 14 to 18 nets in the transaction table. In
  N5 and N6 that edit was clean in one pass.

The RTL is frozen (specification, RTL freeze), with the changes of commits 0e02838 and 76ce9f8 listed
there.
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
| `make cts`, `grt`, `route`, `route-eco`, `final`, `gds` | The clock tree, global and detailed routing, repair on the routed database (nets over their slew targets split and routed alone, then setup and hold by threshold flavor), fill and extraction, and the GDS; the router runs up to 16 rounds, or `ROUTE_ITERATIONS=N` |
| `make views` | Hand-off views in `build/plankton_dir/views/`: a timing model for each corner, the abstract LEF, netlist, constraints, parasitics, GDS and pin order |
| `make signoff` | Rebuilds both revisions from a clean checkout to GDS and views, and runs sign-off and the project's own checks on each |
| `make grade-STAGE` | A stage of the 900 MHz grade (`grade-synth` to `grade-gds`, `grade-views`, `grade-images`, `grade-own-checks`) under `build/plankton_dir_900/`, from the same scripts with the grade's period, die and settings |
| `make grade-signoff` | Rebuilds the 900 MHz grade from an empty folder to GDS and views, and runs its sign-off (`signoff/plankton_dir_900.toml`) and the project's own checks |
| `make signoff-run` | The whole sign-off on the built design (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`), then `scripts/own_checks.sh` |
| `make eco-synth`, `eco`, `eco-final`, `eco-gds`, `eco-check` | The ECO revision: a patched copy in `build/eco/src`, its synthesis, the ECO stage on the routed base (slew and hold repaired by threshold flavor after its routed edit), fill and GDS, and the extent check (cells added, moved or resized, and their distance to the directory macros) |
| `make spare-trial` | Maps the ECO's netlist patch onto the spare pool of a placed base (`SPARE_BASE_ODB`, default the placed database), checks the mapped netlist against the ECO netlist by simulation, and fails when any kind in any region uses more than half of its spares |
| `make spares` | The pool check: counts the spares of a database (`SPARES_DB`, default the final one) by master and region against the specification's table, and fails on a spare that is missing, not placed, not tied or loaded |
| `make images` | Layout pictures by unit of the placed and final designs, with the spare pool in its own colour, and the congestion map |
| `make four-state`, `scan-sim`, `targets` | The four-state reset simulation, the scan shift through every chain, and the targets that `signoff` does not measure; `own-checks` runs these and the pool check and judges each miss against `signoff/pending` |

The specification is in `doc/`: `specification.rst` (the plan, floorplan and clocking),
`interface.rst` (ports, messages, protocol and registers), `pipeline.rst` (the decisions inside the
slice), `integration.rst`, `design_review.rst` and `protocol_models.rst`. Runs are recorded in
`runs/`.
