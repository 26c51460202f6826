# Plankton-DIR

Plankton-DIR is the blocking directory home slice of a scale-up node controller: one of eight slices
that track which of 64 caching agents hold each line, order the requests to each line on per-line
chains, and send the snoops, responses and memory requests that each request needs. It is built flat
in ASAP7 at 800 MHz, with eleven SRAM macros and about 48,000 standard cells. The base revision of
the current RTL, which carries the repairs of the register access around resets (specification,
section "RTL freeze"), is signed off by run B10, a clean-clone `make signoff`, and its ECO revision
by run B11, the ECO stage on B10's base in a clean clone. The 900 MHz grade of this RTL,
`plankton_dir_900`, is signed off by run N8. Release 1.1 is commit 64e4b04, with the RTL before those
repairs.

![Routed design of run B10 by unit: bank 0 at the west, bank 1 at the east, the chain store in the center, the spare pool in magenta](runs/final_t22.png)

The picture is the routed base design (207.5 x 148.5 um) with the cells coloured by unit. Run B10
drew it, byte for byte as trial T22 did.

Run B10 (`runs/reset_repairs.rst`, section "Clean-clone run B10") is `make signoff
FLOW_THREADS=13 SIGNOFF_FLAGS=--record` in a fresh clone of commit 765f3d2 beside the locked limits,
with an empty build folder and HOME. During its detailed route the clone was fast-forwarded to
commit 9b855f5, which changes only the bench (the gate-level build, below) and records, and the ECO
revision's sources were copied again. Its ECO stage then stopped on its own netlist check, and after
commit 405cf67 (the check's handling of spares behind hold buffers) the ECO revision was built and
judged in the same clone with `make eco-views eco-signoff-run`. It gave `SIGNOFF PASS plankton_dir:
28 passed` with own checks `0 failed, 0 open`, and `SIGNOFF FAIL plankton_dir_eco: 27 passed; failed:
routing, drc`, after the ECO stage's routed edit did not converge.

Run B11 (`runs/reset_repairs.rst`, section "Run B11") built the ECO revision again on B10's base
databases, copied into a fresh clone of commit a7f5877, whose ECO stage routes the whole database
again from its guides when the routed edit leaves markers. It gave `SIGNOFF PASS plankton_dir_eco: 29
passed` at commit 9d5a915, with the extent check, the scan shift and the pool check passing. The base
was not built again for B11. The commits after 765f3d2 that B10's base did not run change the
ECO stage, the bench, the grade's settings, the records and the documents: the base's stages read
no file that they change but `flow/cts.tcl`, whose added step runs only when a grade sets
`CTS_LAUNCH_ADVANCE`, and `flow/slew_split.tcl` and `flow/route_eco.tcl` (commits 63911d7 and
c9cc889), which change how clock nets are split. Given the 11 signal nets that B10's route repair
split, on B10's routed database, the split procedure of 63911d7 gives the same report lines and new
cells' places as before (a trial script, not committed); B10 split no clock net, and the reading of
c9cc889 can only find fewer.

## Targets

Each figure names the run that made it; the runs are in `runs/`. `runs/signoff.csv` holds B10's
figures for the base, B11's for the ECO revision and N8's for the grade.

| Target | Specification | Base revision | Run | ECO revision | Run |
|---|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 800 MHz (1,250 ps), 40 ps setup uncertainty, 5% OCV | WNS +10.7 ps | B10 | +8.0 ps | B11 |
| Hold at FF | no negative slack, 10 ps uncertainty | +5.0 ps (functional and shift) | B10 | +3.1 ps (functional and shift) | B11 |
| Lookups with no busy lines | 1000 per 1000 cycles | 1000 | B10, bench `test=workload` | 1000 | B11, ECO bench |
| Request accepted to first snoop or response | at most 6 cycles | 6 | B10, bench `test=latency` | 6 | B11, ECO bench |
| Size | about 48,000 cells | 45,176 logic cells by sign-off's size check; 50,794 in its `synth_cells` figure; 54,212 placed, 727 of them spares | B10 | 79 cells added (12 flops, 6 port buffers, 10 hold buffers, 51 logic), none moved, removed or resized; 54,291 placed | B11 |
| Outline | about 1.4:1, 52% starting utilization | die 207.468 x 148.500 um (30,809 um2), 1.397:1, core at 52.1% with the spares | B10 | frozen (sign-off's frozen check) | B11 |
| SLVT share | at most 35% of cells | 3.4% (1,836 of 54,212) | B10, own target check | - | - |
| Scan | 16 chains, one clock each | 11 `clk` chains of 550 flops and 4 of 549, 1 `hclk` chain of 67 (8,313 flops with the 70 spares); all 16 shift in simulation | B10, own scan check | chains 6 and 15 longer by 6 (556 and 73), 8,325 flops; all 16 shift in simulation | B11 |
| Pin sides | fabric north, memory east, AHB-Lite and scan south, `clk` southwest | held | floorplan check of `.ci/run` in a clean clone of commit bb6d4d0, whose floorplan and placed databases equal B10's | frozen | B11 |
| Clock skew and insertion | 80 ps, at most 350 ps | 79.4 ps; 247.0 ps (extracted, SS) | B10, own target check | tree cells frozen, its wires routed again; not measured by the own target check | B11 |
| Clock slew | 60 ps | 44.6 ps at TT, no pin over | B10 | 45.2 ps at TT, no pin over | B11 |
| Port skew | 62.5 ps at the port registers | 54.4 ps at SS (mean 282.7 ps) | B10 | 54.5 ps at SS (mean 282.4 ps) | B11 |
| Signal slew | 320 ps | 300.9 ps worst, no pin over | B10 | 311.7 ps worst, no pin over | B11 |
| Routing | M1 to M7, no overflow, no DRC | 0 routing markers, 0 DRC in the sampled windows, 0 LVS shorts or opens | B10 | 0 routing markers, 0 DRC in the sampled windows, 0 LVS shorts or opens | B11 |
| Static IR drop | 3% per rail | 2.04% on VDD, 2.36% on VSS (16.5 mV) | B10 | 2.04%, 2.36% (16.5 mV) | B11 |
| Power | - | 73.9 mW on the bench's workload (estimate, typical-only SRAM views) | B10 | 73.9 mW (estimate) | B11 |
| Functional change after freeze | at most 200 cells within 40 um of the macros | - | - | 79 added, none moved, resized or removed (79 of at most 200), farthest 37.17 um; extent check PASS | B11 |

The ECO stage (`flow/eco.tcl`) adds the replay-threshold logic beside the control register, where the
spare pool also sits. Its routed edit, which routes the edited nets alone and holds the rest, did not
converge there (33, 47, 42 and 67 markers by the router's check in B10 and B11), so the stage routed
the whole database again from its guides and reached 0 markers in seven rounds. That cost 2.5 ps of
setup and 1.1 ps of hold against B10's routed edit, and moved no cell.

## 900 MHz grade

The grade closes the base RTL with `clk` at 1.111 ns at SS in the same die, macros, pins and bumps,
with the port budgets in absolute time (specification, 900 MHz grade). The grade of the current RTL
is signed off by run N8 (`runs/reset_repairs.rst`, section "Run N8"): `make grade-signoff
FLOW_THREADS=12 SIGNOFF_FLAGS=--record` in a fresh clone of commit 63911d7 beside the locked limits,
with an empty build folder and HOME, through detailed routing; the route repair and the later stages
ran on that routed database at commit c9cc889, after the first route repair had split a tree leaf
and left hold at -5.7 ps, and sign-off ran at commit 12f6f9f, which only empties the pending file.
It gave `SIGNOFF PASS plankton_dir_900: 28 passed` and own checks `0 failed, 0 open`. The figures
below are N8's.

![Routed 900 MHz grade of run N8 by unit](runs/final_n8.png)

| Target | Specification | Grade (run N8) |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 900 MHz (1,111 ps), 40 ps setup uncertainty, 5% OCV | WNS +27.2 ps |
| Hold at FF | no negative slack, 10 ps uncertainty | +5.0 ps (functional and shift) |
| Lookups with no busy lines; request to first snoop or response | 1000 per 1000 cycles; at most 6 cycles | 1000; 6 (the base's bench, counted in cycles) |
| Size | about 48,000 cells | 42,997 logic cells by sign-off's size check; 48,873 in its `synth_cells` figure; 53,813 placed |
| Outline | release 1.0's die | 207.468 x 148.500 um (30,809 um2); 51.5% starting utilization |
| SLVT share | at most 35% of cells | 8.4% (4,541 of 53,813), own target check |
| Scan | 16 chains, one clock each | 15 `clk` chains and 1 `hclk` chain; all 16 shift in simulation (8,243 flops), own scan check |
| Clock skew and insertion | 80 ps, at most 350 ps | 61.7 ps; 231.9 ps (extracted, SS), own target check |
| Clock slew | 60 ps | 34.5 ps at TT, none of 8,255 pins over |
| Port skew | 55.6 ps at the port registers | 38.2 ps at SS (mean 279.6 ps), none of 329 over; 32.8 ps at TT, 30.8 ps at FF |
| Signal slew | 320 ps | 263.4 ps worst at SS, no pin over |
| Routing | M1 to M7, no overflow, no DRC | 0 routing markers after 9 rounds (1 h 58 min), 0 DRC in the sampled windows, 0 LVS shorts or opens |
| Static IR drop | 3% per rail | 2.17% on VDD, 2.50% on VSS (17.5 mV) |
| Power | - | 78.0 mW on the bench's workload at TT (estimate, typical-only SRAM views) |

The grade closes the snoop job clock gates' enables, which start at bank 1's request flops and run
through a chain of eleven OR and OA cells, by useful skew: `CTS_GATE_SKEW=1` delays the clock of each
gate whose enable misses the tree's margin by one buffer (seven gates in N8), and
`CTS_LAUNCH_ADVANCE=32` clocks six of the launching flops one tree level earlier. Run N7, with up to
four buffers a gate, missed port skew (71.5 ps) and the skew target (105.8 ps), since the registers
below those gates became the latest sinks of the tree. The slew split of the global route and the
route repair forms a clock net's groups by distance, and the route repair judges a clock net by its
registers' clock pins, as sign-off does (`flow/slew_split.tcl`). Release 1.1's grade, of the RTL
before the register access repairs, is signed off by run N6 (`runs/grade_900.rst`, commit 915e880).

## Status

Signed off at the current RTL: the 800 MHz base, by run B10, its ECO revision, by run B11, and the
900 MHz grade, by run N8. `signoff/pending` is empty. Release 1.1 (commit 64e4b04) is the last named
release, with the RTL before the register access repairs, signed off by runs B8 and N6.

The repairs since release 1.1 mend the register access around resets (specification, section "RTL
freeze", commit 76ce9f8; design review, section "Register access around resets"):

- While in reset, the AHB-Lite slave answers every transfer with ERROR, through the fourth `hclk`
  edge after `hresetn` rises. A transfer there used to end with a zero-wait OKAY and no effect.
- The slave and the register block take their reset from their in-reset flags, two registers behind
  the synchronizer, so that a reset's assertion reaches the handshake one edge later along timed
  paths and a write or a read is never torn. `make reset-paths` checks the netlists for this.
- The reset ages shift in ones, so that they are known during a reset. The four-state simulation runs
  each release order of the two resets on the RTL and on the netlist.
- The views stage reads each mode's constraints as sign-off does, so that the hand-off SDC holds
  `scan_en` and the timing models carry no arc from it. `make views` checks this.

The gate-level bench drives the AHB-Lite address-phase and write-data ports from module variables
that a process copies from the bench's interface. Wired to the interface, the Verilator build of the
gate-level bench assigned the net that decodes an unsupported `HSIZE` only at start-up, so
`gatesim`'s `test=ahb` failed on both netlists of trial T22 while the netlist was right (commit
9b855f5, `runs/reset_repairs.rst`). With the change, `gatesim` passed on T22's netlists and on B10's.

The spare-cell pool of 727 cells is in the 800 MHz base (specification, section "Spare cells"). Its
mapping trial (run T17c, `runs/spare_pool.rst`) covered the replay-priority patch with at most half of
any kind used in any region. Release 1.2, which was to sign it off, has not been named. No script of
an ECO or metal change is needed by B10's, B11's and N8's layouts beyond the ECO stage itself, which
every `make signoff` runs.

What is left open or was noticed:

- N8's grade is a clean-clone build through detailed routing; its route repair and later stages ran
  on that routed database at a later commit (c9cc889), whose change leaves the global route's
  reading as it was. A single clean-clone `make grade-signoff` of the current commit has not been
  run.
- The ECO stage's routed edit no longer converges beside the spare pool, and the whole route that
  replaces it takes 1 h 16 min at 8 threads and about 24 GB, so it cannot run beside another route
  in 47 GB.
- B11 judged the ECO revision on B10's base databases copied into its clone, not on a base built in
  the same run.
- In release 1.1 the mutants check caught 29 of 30 mutants, and `u_regs.u_sync_ahb_reset.meta` stuck
  at 0 survived (`runs/closure.rst`, section "Surviving mutant in the AHB-Lite reset synchronizer").
  With the changed RTL and bench, B10's mutants check caught all of them in both revisions.
- The base's clock skew passed its target by 0.6 ps (79.4 ps against 80 ps, in T22 and B10).
- The route repair's shift-mode hold listing (+2.344 ps in B10) is stricter than sign-off's
  (+5.004 ps).
- The flow's own timing sessions before routing load the slow and fast corners together, so the
  port budgets' reference register can differ from sign-off's, which loads one corner. The route
  repair and the ECO stage's hold repair list their misses as sign-off times them, one corner a
  session with the parasitics read first (`flow/flavor_paths.tcl`); the placement, tree and
  global-route repairs still time both corners in one session.
- No placement of the 800 MHz base met the judgement at global route that was set for it (worst
  gcell 135% in B10, against 113%), although every route since R1 has converged.
- The slew split checks no slew after it splits: the global route's split left 5 of its 8 clock
  nets over its 45 ps estimate target in N8, and the route repair found none over its target after
  routing.
- The grade's hold at FF signed off at +5.0 ps, on the flow's own 5 ps target, with no margin beyond
  it for hold inside a chip's flat timing.

The RTL is frozen (specification, RTL freeze), with the changes of commits 0e02838 and 76ce9f8 listed
there. The ECO revision is the patch in `eco/`; its RTL and testbench changes are described in the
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
| `make eco-synth`, `eco`, `eco-final`, `eco-gds`, `eco-check` | The ECO revision: a patched copy in `build/eco/src`, its synthesis, the ECO stage on the routed base (its routed edit, the whole route from the guides if that leaves markers, then slew and hold repaired by threshold flavor), fill and GDS, and the extent check (cells added, moved or resized, and their distance to the directory macros) |
| `make spare-trial` | Maps the ECO's netlist patch onto the spare pool of a placed base (`SPARE_BASE_ODB`, default the placed database), checks the mapped netlist against the ECO netlist by simulation, and fails when any kind in any region uses more than half of its spares |
| `make spares` | The pool check: counts the spares of a database (`SPARES_DB`, default the final one) by master and region against the specification's table, and fails on a spare that is missing, not placed, not tied or loaded |
| `make images` | Layout pictures by unit of the placed and final designs, with the spare pool in its own colour, and the congestion map |
| `make four-state`, `scan-sim`, `targets` | The four-state reset simulation, the scan shift through every chain, and the targets that `signoff` does not measure; `own-checks` runs these and the pool check and judges each miss against `signoff/pending` |

The specification is in `doc/`: `specification.rst` (the plan, floorplan and clocking),
`interface.rst` (ports, messages, protocol and registers), `pipeline.rst` (the decisions inside the
slice), `integration.rst`, `design_review.rst` and `protocol_models.rst`. Runs are recorded in
`runs/`.
