Plankton-DIR runs
=================

Every run of the flow that decided something, failed ones included. ``runs/signoff.csv`` holds the
main figures of the last whole sign-off run of each revision, written with ``SIGNOFF_FLAGS=--record``
(``plankton_dir`` rows from run B10, ``plankton_dir_eco`` rows from run B11 and ``plankton_dir_900``
rows from run N8). Timing is at the SS corner for setup and the FF corner
for hold, with 5% on-chip variation and the specification's uncertainties.
Before the clock tree, clocks are ideal and parasitics are placement estimates. A dash means that the
stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Hold buffers
     - Overflow
     - Router markers or DRC
     - Area (cells, um2)
     - Record
   * - P1
     - first full drop, ``TT_ENTRIES`` 32
     - Placement, no repair
     - -283
     - -406
     - -14
     - -
     - -
     - -
     - 5,722 (synthesis)
     - :doc:`placement_first`
   * - P2
     - as P1 with later fixes, balanced SOP mapping
     - Placement, no repair
     - -201
     - -263
     - -
     - -
     - -
     - -
     - 6,161 (synthesis)
     - :doc:`placement_first`
   * - P3
     - commit 97c0b73 (``TT_ENTRIES`` 32)
     - Placement with one setup repair
     - -19.7 before repair, +20.5 after
     - -0.069 before, 0 after
     - -13 (before hold repair)
     - -
     - -
     - -
     - 6,404 (synthesis)
     - :doc:`placement_first`
   * - P4
     - commit 246b127 (``TT_ENTRIES`` 36)
     - Placement with one setup repair (the CI flow)
     - -43.8 before repair, +21.0 after
     - -0.278 before, 0 after
     - -14.6 (before hold repair)
     - -
     - -
     - -
     - 6,619 (synthesis)
     - :doc:`placement_tt36`
   * - C1
     - as P4, flow of commit 0ea594d
     - Clock tree with repair at both corners
     - -127.6 before repair, +14.8 after
     - -4.098 before, 0 after
     - -51.5 before, +7.9 after
     - -
     - -
     - -
     - 17,267 (placed design)
     - :doc:`clock_tree_first`
   * - G1
     - as C1, first global route settings
     - Global route with repair
     - -602.8 before repair, +1.2 after
     - -68.3 before, 0 after
     - -60.9 before, +7.0 after
     - -
     - 0
     - not routed
     - 58% utilization
     - :doc:`clock_tree_first`
   * - C2
     - as P4, five trunk buffers and SLVT ICGx2 gates, 6 threads
     - Clock tree, stopped before repair (port to tap 131.0 ps)
     - -61.3 before repair
     - -16.4 before
     - -
     - -
     - -
     - -
     - -
     - :doc:`routing_first`
   * - C3
     - as P4, flow of commit 09d01d0, 6 threads
     - Clock tree with repair at both corners
     - -90.6 before repair, +15.7 after
     - -1.835 before, 0 after
     - -58.0 before, +6.2 after
     - 6,173 (tree stage)
     - -
     - -
     - 17,258 (placed design)
     - :doc:`routing_first`
   * - G2
     - as C1, M2 to M7 at 0.25
     - Global route, stopped after 124 extra rounds
     - -
     - -
     - -
     - -
     - not cleared
     - -
     - -
     - :doc:`routing_first`
   * - G3
     - as C1, M1 to M7 at 0.25
     - Global route, stopped after 53 extra rounds
     - -
     - -
     - -
     - -
     - not cleared
     - -
     - -
     - :doc:`routing_first`
   * - G4
     - as C1, M2 and M3 at 0.25, M4 to M7 free
     - Global route with repair
     - -41.1 before repair, +10.1 after
     - -0.826 before, 0 after
     - -7.9 before, -4.3 after
     - -
     - 0
     - not routed
     - 57% utilization
     - :doc:`routing_first`
   * - G5
     - as C3, G4's settings
     - Global route with repair
     - -60.5 before repair, +10.0 after
     - -1.294 before, 0 after
     - -33.5 before, -1.9 after
     - -
     - 0
     - not routed
     - 17,329 (placed design)
     - :doc:`routing_first`
   * - P5
     - as P4, grid with M7 straps (commit 8c963aa)
     - Placement with one setup repair
     - -43.8 before repair, +21.0 after
     - -0.278 before, 0 after
     - -14.6 (before hold repair)
     - -
     - -
     - -
     - 6,619 (synthesis)
     - :doc:`routing_first`
   * - C4
     - as P5, C3's tree
     - Clock tree with repair at both corners
     - as C3
     - as C3
     - as C3
     - 6,173 (tree stage)
     - -
     - -
     - 17,258 (placed design)
     - :doc:`routing_first`
   * - G6
     - as C4, G4's settings
     - Global route with repair
     - -142.4 before repair, +9.9 after
     - -2.291 before, 0 after
     - -20.0 before, -1.3 after
     - about 6,200
     - 0
     - not routed
     - 17,314 (placed design)
     - :doc:`routing_first`
   * - R1
     - as G5 (old grid)
     - Detailed route, stopped in the third round
     - -
     - -
     - -
     - -
     - -
     - 2,788 markers
     - -
     - :doc:`routing_first`
   * - R2
     - as G6
     - Detailed route, stopped in the fourth round
     - -
     - -
     - -
     - -
     - -
     - 3,106 markers
     - -
     - :doc:`routing_first`
   * - R3, F1
     - as G6, three rounds at 14 threads, fill and extraction
     - Routed with markers, filled, GDS
     - -21.6
     - -0.035
     - +0.4
     - about 6,200
     - -
     - 3,106 markers
     - 17,314 (placed design)
     - :doc:`routing_first`
   * - S1
     - as R3, F1
     - Whole sign-off run and own checks
     - -21.6
     - -0.030
     - +0.4
     - about 6,200
     - -
     - 162 deck markers (sampled)
     - 8,040 (cells, sign-off)
     - :doc:`routing_first`
   * - P6
     - commit 0e02838 (look-ahead, reserved bit)
     - Placement with one setup repair
     - -16.5 before repair, +20.7 after
     - -0.512 before, 0 after
     - -14.2 (before hold repair)
     - -
     - -
     - -
     - 54,808 cells
     - :doc:`closure`
   * - C5
     - as P6, leaf clusters of 16 within 30 um
     - Clock tree, stopped before repair
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`closure`
   * - C6, G7
     - as P6, stock clusters; ten global-route rounds
     - Clock tree with repair, global route
     - +15.1 after repair
     - 0
     - +2.7
     - 1,422 (tree)
     - 0; worst gcell 124%
     - not routed
     - -
     - :doc:`closure`
   * - P7, C7, G8
     - as P6, chain store at 6 um, density 0.6, routability target 0.8
     - Global route, stopped
     - -19.2 before repair, +13.3 after the tree
     - 0
     - +1.7
     - 1,548 (tree)
     - not finished after 55 min
     - not routed
     - 54,489 cells
     - :doc:`closure`
   * - P8, C8, G9
     - as P7, chain store mirrored
     - Global route, stopped
     - -7.3 before repair, +15.2 after the tree
     - 0
     - +3.0
     - 784 (tree)
     - not finished after 22 min
     - not routed
     - 54,229 cells
     - :doc:`closure`
   * - C9, G10, G11
     - P7's placement, balancing to nine leaves in ten
     - Global route (G11, ten rounds)
     - +14.6 after the tree
     - 0
     - +0.5
     - 2,654 (tree)
     - 0; worst gcell 124%
     - not routed
     - -
     - :doc:`closure`
   * - S1 tree (ten rounds)
     - as S1 (P5, C4)
     - Global route, ten rounds, overflow allowed
     - -
     - -
     - -
     - 6,173 (tree)
     - 0; worst gcell 113%, 301 hot
     - not routed
     - -
     - :doc:`closure`
   * - V1
     - C9 without the chain restitch
     - Global route, ten rounds
     - -
     - -
     - -
     - 5,793 (tree)
     - 0; worst gcell 131%, 1,197 hot
     - not routed
     - -
     - :doc:`closure`
   * - V2
     - P7 without routability, C9's tree
     - Global route, ten rounds
     - -16.5 before repair, +20.4 after
     - 0
     - -14.6 (before hold repair)
     - -
     - 0; worst gcell 124%, 1,553 hot
     - not routed
     - 54,494 cells
     - :doc:`closure`
   * - V3
     - C9 with nearest-first restitch (commit f4b8ef4)
     - Global route, ten rounds
     - -
     - -
     - -
     - 2,839 (tree)
     - 0; worst gcell 127%, 1,406 hot
     - not routed
     - -
     - :doc:`closure`
   * - V4
     - P7 with a region for the chain registers
     - Placement, stopped
     - -61.9 before repair, +20.5 after
     - -3.831 before, 0 after
     - -14.2 (before hold repair)
     - -
     - -
     - not routed
     - 55,573 cells
     - :doc:`closure`
   * - V5
     - P7 with the chain unit's 4,059 cells in a region beside the pin face
     - Global route, ten rounds
     - -67.7 before repair, +19.9 after
     - -6.307 before, 0 after
     - +0.2 after the tree
     - 2,506 (tree)
     - 0; worst gcell 135%, 819 hot
     - not routed
     - 54,484 cells
     - :doc:`closure`
   * - V6
     - as V5 with a region 26 um wide and 10 um longer at each end
     - Global route, ten rounds
     - -75.9 before repair, +20.1 after
     - -7.897 before, 0 after
     - -
     - 2,902 (tree)
     - 0; worst gcell 157%, 1,460 hot
     - not routed
     - 55,062 cells
     - :doc:`closure`
   * - D1
     - V5's tree, M2 and M3 held back 50%
     - Global route, ten rounds (diagnostic)
     - -
     - -
     - -
     - -
     - 0; worst gcell 127%, 688 hot
     - not routed
     - -
     - :doc:`closure`
   * - D2
     - V5's tree, M2 and M3 held back 65%
     - Global route, ten rounds (diagnostic)
     - -
     - -
     - -
     - -
     - 0; worst gcell 127%, 376 hot
     - not routed
     - -
     - :doc:`closure`
   * - D3
     - V5's tree, M2 and M3 held back 80%
     - Global route, ten rounds (diagnostic)
     - -
     - -
     - -
     - -
     - 0; worst gcell 131%, 233 hot
     - not routed
     - -
     - :doc:`closure`
   * - A1
     - commit 9d6fe4e: chain region in the flow, M2 and M3 held back 65%
     - Global route with repair
     - -121.9 before repair, +6.0 after
     - -1.689 before, 0 after
     - -41.3 before, +0.4 after
     - 3,065 (tree)
     - 0; worst gcell 117%, 427 hot
     - not routed (R1 routes the same flow)
     - -
     - :doc:`closure`
   * - R1
     - commit b2ea111, clean clone, A1's flow (12 threads)
     - Detailed route, stopped by the stage's three-hour limit (no database)
     - as A1 at global route
     - as A1
     - as A1
     - 3,065 (tree)
     - 0; worst gcell 117%, 427 hot
     - rounds 1 to 5: 20,336, 3,322, 2,537, 206, 85; 40 at rounds 7 and 8; 7 at the last line read
     - -
     - :doc:`closure`
   * - B2
     - commit 62cdcdd, clean clone, A1's flow (12 threads)
     - Detailed route (12 rounds); repair stage crashed, later stages and sign-off run by hand on the route
     - -9.8 (sign-off)
     - -0.024
     - -7.9 (sign-off, 74 endpoints)
     - 3,065 (tree), 865 (global route)
     - 0; worst gcell 117%, 427 hot
     - 9 router markers; sign-off 3,347 routing markers and 1,084 LVS shorts at decap cells
     - 7,853 um2 of cells, 557,617 um of wire
     - :doc:`closure`
   * - H1
     - B2's route, flavor-swap repair (commit 545fa53)
     - Repair on the routed database
     - +12.0 (flow)
     - 0
     - +2.5 (flow)
     - none added; 62 cells faster, 576 slower
     - -
     - as B2
     - -
     - :doc:`closure`
   * - K1
     - B2's route, plain fill
     - Fill and GDS, sign-off of routing, LVS and DRC
     - -
     - -
     - -
     - as B2
     - -
     - 8 routing markers, 0 LVS shorts
     - -
     - :doc:`closure`
   * - K2
     - H1's database (after extraction), plain fill
     - Sign-off
     - +5.2
     - 0
     - +2.5
     - as H1
     - -
     - 12 M2 shapes missing in the GDS
     - -
     - :doc:`closure`
   * - K3
     - B2's route with H1's swaps applied, plain fill (commit 545fa53's scripts)
     - Sign-off: 21 checks passed; routing, DRC, clocks and electrical open
     - +5.2
     - 0
     - +2.5
     - as H1
     - -
     - 8 routing markers, 4 DRC markers, 0 LVS shorts
     - 7,853 um2 of cells, 557,617 um of wire
     - :doc:`closure`
   * - T1
     - B2's route; 27 nets split, the 71 edited nets stripped, every other net's guides cleared (3 threads)
     - Route repair, stopped in the router's first round
     - -
     - -
     - -
     - -
     - -
     - 0 at 20% of round 1; 19 GB at 20%
     - -
     - :doc:`closure`
   * - T2
     - as T1, every other net made special for the router
     - Route repair, router stopped (DRT-0218, guides of a special net)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`closure`
   * - T3
     - as T2, the special nets' guides cleared
     - Route repair, router crashed writing pin access back
     - -
     - -
     - -
     - -
     - -
     - 0 after round 3 (71 nets)
     - -
     - :doc:`closure`
   * - T4
     - B2's route; commit 8dec383's route repair (14 nets split, 18 buffers, routed alone)
     - Route repair and flavor swaps (611)
     - +14.8 (stage); +2.9 (new session)
     - 0
     - +2.6 (stage); +7.0 (new session)
     - as B2, and 18 split buffers
     - -
     - 0 on the 40 edited nets; the other 56,057 nets' wires unchanged
     - -
     - :doc:`closure`
   * - E4
     - T4's database; commit 8dec383's ECO stage (3 threads)
     - ECO routed, not filled
     - +14.8 (stage)
     - 0
     - +2.6 (stage)
     - 12 ECO hold buffers
     - -
     - 0 on the 107 edited nets
     - 72 cells added, farthest 35.11 um; extent check PASS
     - :doc:`closure`
   * - B3
     - ``make signoff`` from a clean clone of a24566d, fast-forwarded to 8dec383 in its route (12 threads)
     - Sign-off: 22 checks passed; routing, DRC and LVS open at the route repair's edits
     - +7.7
     - 0
     - +1.1
     - 2,029 tree stage, 26 global route, 26 split buffers
     - 0 (worst gcell 117%, 508 at 90% or more)
     - route 0 markers in 9 rounds; 730 sign-off routing markers, 5 DRC, 13 LVS shorts, all at the 44 edited nets
     - 7,780 um2 of cells, 582,903 um of wire
     - :doc:`closure`
   * - T5
     - B3's route; as B3's route repair, the held nets also taken as supply nets (3 threads)
     - Route repair, fill, GDS; sign-off's routing and LVS checks only
     - as B3
     - as B3
     - as B3
     - as B3
     - -
     - the same 730 markers and 13 LVS shorts as B3
     - -
     - :doc:`closure`
   * - E5
     - ECO stage of commit b45b5f3 on B3's base, by hand in B3's clone (12 threads)
     - Sign-off: 24 checks passed, frozen and goals among them; routing, DRC, LVS and port buffers open
     - +7.7
     - 0
     - +1.2
     - 12 ECO hold buffers
     - -
     - 1,848 sign-off routing markers, 10 DRC, 27 LVS shorts (the base's and the ECO's edited nets)
     - 72 cells added, none moved, farthest 34.28 um; extent check PASS; scan shift 16 chains, 8,241 flops
     - :doc:`closure`
   * - T6
     - B3's route; the routed edit also holds every held wire as obstructions (6 threads)
     - Route repair, fill, GDS; sign-off's routing and LVS checks only
     - +6.9 (stage)
     - 0
     - +2.8 (stage)
     - as B3
     - -
     - 11 sign-off routing markers (spacing, at edited nets), no LVS short
     - -
     - :doc:`closure`
   * - T7
     - B3's route; held wires as special wires of their nets, no obstructions (12 threads)
     - Route repair, fill, GDS; sign-off's routing, LVS and DRC checks only
     - +6.9 (stage)
     - 0
     - +2.8 (stage)
     - as B3
     - -
     - router 1 marker (M1 spacing); 22 sign-off routing markers (corner and end-of-line), 9 DRC (M3.S.6), no LVS short
     - 1,207,697 held shapes; route edit peak 11.2 GB
     - :doc:`closure`
   * - T8, T9
     - T7's database; held nets near the edited nets kept ordinary without guides (4 threads)
     - Stopped in the first round
     - -
     - -
     - -
     - -
     - -
     - -
     - 18,283 and 9,227 ordinary nets; 12 to 17 GB at 10 to 15% of the first round
     - :doc:`closure`
   * - T10, T11
     - B3's route; T7's hold, then the router's check and a further pass for the held nets that it names (4 and 6 threads)
     - T10 stopped (the check over one box passed 16 GB); T11 two passes, then stopped
     - -
     - -
     - -
     - -
     - -
     - T11: check 22 markers on routed nets after pass 1 (sign-off's 22), 24 after pass 2 with 19 held nets added
     - -
     - :doc:`closure`
   * - T12
     - as T11, the edited nets with a spacing rule of 32 to 50 nm on M2 to M7 (6 threads)
     - Stopped in the third round
     - -
     - -
     - -
     - -
     - -
     - router 1,524 and 833 markers in rounds 1 and 2 (182 M1 shorts)
     - -
     - :doc:`closure`
   * - T13
     - as T11, held wires within 2 um of the edited nets' guides as obstructions (4 threads, beside B4's route)
     - Stopped in the first pass (over 20 GB)
     - -
     - -
     - -
     - -
     - -
     - router 540, 10, 6, 3, 3 markers in rounds 1 to 5
     - 481,394 obstructions
     - :doc:`closure`
   * - B4
     - ``make signoff`` from a clean clone of 7d35b98, fast-forwarded to 70b0043 in its route (12 threads)
     - Sign-off: 24 checks passed, failed only on three stale pending rows; ``signoff run --release`` on the same database (commit 8fb395e): SIGNOFF PASS, 28 passed
     - +7.0
     - 0
     - +1.1
     - 2,029 tree stage, 26 global route, 26 split buffers
     - 0 (worst gcell 117%, 508 at 90% or more)
     - route 0 markers in 9 rounds; routed edit in 3 passes (check 11, 1, 0); sign-off 0 routing markers, 0 DRC, 0 LVS shorts
     - 7,780 um2 of cells, 582,976 um of wire
     - :doc:`closure`
   * - B4, ECO revision
     - ECO stage of commit 70b0043 in B4's make run; fill, GDS, views and sign-off by hand in B4's clone (commit 6eb199f)
     - Sign-off: 25 checks passed, frozen, goals and port buffers among them; routing, LVS and electrical open
     - +6.9
     - 0
     - +0.3
     - 6 ECO hold buffers, 6 port buffers
     - -
     - routed edit in 3 passes (check 33, 4, 3); 14 sign-off routing shorts, 8 LVS shorts at the new cells, 0 DRC; 1 pin at 321.6 ps
     - 72 cells added, none moved, farthest 34.28 um; extent check PASS; scan shift 16 chains, 8,241 flops
     - :doc:`closure`
   * - E6
     - ECO stage of commit 7b248ce on B4's base, scratch folder (12 threads)
     - ECO routed and filled; sign-off's routing and LVS checks, then a whole sign-off: all passed but slack (hold -0.001 ps on ``scan_in[12]`` at FF, both modes)
     - +6.7 (stage)
     - 0
     - -0.001 (sign-off); +2.8 (stage)
     - 6 ECO hold buffers, 6 port buffers
     - -
     - 71 held nets crossing new cells routed again; check 16, 3, 3, 5 in four passes; sign-off 0 routing markers, 0 LVS shorts
     - 72 cells added
     - :doc:`closure`
   * - E7
     - ECO stage with slew and hold swaps (this record's commit) on B4's base, scratch folder (8 threads)
     - ECO routed and filled; sign-off in parts (see the record)
     - +6.7
     - 0
     - +2.8
     - 6 ECO hold buffers, 6 port buffers; 4 hold buffers and 1 driver swapped
     - -
     - as E6: check 16, 3, 3, 5 in four passes, 0 router markers
     - 72 cells added, 5 resized, none moved, farthest 34.28 um; extent check PASS
     - :doc:`closure`
   * - B5
     - ``make signoff`` from a clean clone of 5f0957b, fast-forwarded to 6c44273 and ad2596f in its route (12 threads); release 1.0
     - Sign-off in the run: SIGNOFF PASS, 27 passed; own checks pass; ``signoff run --release``: SIGNOFF PASS, 28 passed
     - +7.0
     - 0
     - +1.1
     - 2,029 tree stage, 26 global route, 26 split buffers
     - 0 (worst gcell 117%, 508 at 90% or more)
     - as B4, byte for byte: route 0 markers in 9 rounds; routed edit in 3 passes (check 11, 1, 0); sign-off 0 routing markers, 0 DRC, 0 LVS shorts
     - 7,780 um2 of cells, 582,976 um of wire
     - :doc:`closure`
   * - B5, ECO revision
     - ECO stage of ad2596f in B5's make run (8 threads)
     - Sign-off in the run: SIGNOFF PASS, 28 passed; extent check and scan shift pass; ``signoff run --release``: SIGNOFF PASS, 29 passed
     - +6.7
     - 0
     - +2.8
     - 6 ECO hold buffers, 6 port buffers; 4 hold buffers and 1 driver swapped
     - -
     - routed edit in 4 passes (check 16, 3, 3, 5), 0 router markers; sign-off 0 routing markers, 0 DRC, 0 LVS shorts; worst slew 312.9 ps
     - 72 cells added, 5 resized, none moved, farthest 34.28 um; 7,789 um2 of cells, 584,471 um of wire
     - :doc:`closure`
   * - N0
     - 900 MHz grade, release 1.0's netlist and placement script at 1.111 ns (calibration)
     - Placement
     - -662.3
     - -128.9
     - -
     - -
     - -
     - -
     - 7,617 um2 of cells
     - :doc:`grade_900`
   * - N1
     - 900 MHz grade, release 1.0's netlist, grade settings (f683e71)
     - Global route, not routed
     - -111.8
     - -0.50
     - +1.1
     - 1,885 tree stage, 1 global route
     - 0 (worst gcell 117%)
     - -
     - 8,099 um2 of cells, 710,405 um of global route; SLVT 7.0%
     - :doc:`grade_900`
   * - N2
     - 900 MHz grade, synthesis with three more rounds (f683e71 and ``SYNTH_EXTRA_ROUNDS=3``)
     - Detailed route (12 rounds, 3 h 49 min); route repair stopped in its routed edit (markers 54, 111, then over 1,000)
     - +4.7 extracted (flow's session); +33.7 at global route
     - 0
     - -20.2 extracted before repair; +2.0 at global route
     - 610 tree stage, 229 global route
     - 0 (worst gcell 117%)
     - 30 router markers after 12 rounds
     - 7,935 um2 of cells at global route; 555,648 um of wire; SLVT 6.0%
     - :doc:`grade_900`
   * - T14
     - Grade's routed-database repair on B5's route at 1.111 ns (3 threads, 167114e)
     - Route repair
     - -112.5 (SS alone)
     - -
     - +2.8 (FF alone)
     - 15 nets split
     - -
     - -
     - 5,027 cells faster, 369 slower
     - :doc:`grade_900`
   * - T15
     - Marker-net reroute of the route repair on an older base route with 9 markers (3 threads, 7364c51)
     - Routed edit, second pass ended by the kernel at 23 GB
     - -
     - -
     - -
     - -
     - -
     - pass 1: 49 nets routed, 9 router markers, 34 by the check
     - -
     - :doc:`grade_900`
   * - T16
     - Scratch reroute of every net in N2's markers' area (612 nets), others held, on N2's route (12 threads, aab09e9)
     - Routed edit, stopped in its first pass's fourth round
     - -
     - -
     - -
     - -
     - -
     - router: 5,236, 1,884, 1,637 in its first three rounds
     - -
     - :doc:`grade_900`
   * - N3
     - N2's global route routed again with 16 rounds allowed (12 threads, aab09e9)
     - Detailed route, stopped in its third round for N4
     - -
     - -
     - -
     - -
     - -
     - 22,607 and 4,381 in its first rounds, as N2
     - -
     - :doc:`grade_900`
   * - N4
     - 900 MHz grade, N2's placement with the chain store's region freed at the tree stage (3d88280's tree stage)
     - Detailed route (14 rounds, 3 h 9 min); route repair's routed edit not converging (check markers 20, 21, 52)
     - +29.3 extracted (flow's session); +39.4 at global route
     - 0
     - -6.2 extracted before repair; +2.9 at global route
     - 609 tree stage, 502 global route
     - 0 (24.70% of the resources, worst gcell 109%)
     - 0 router markers
     - SLVT 6.8% at global route
     - :doc:`grade_900`
   * - B6
     - Base and ECO revision: B5's routed database through the route repair, fill, GDS, views, the ECO stage and sign-off with 3d88280's scripts (3 and 4 threads)
     - Sign-off
     - +7.0
     - 0
     - +1.1
     - as B5
     - -
     - 0 routing markers, 0 DRC in the sampled windows
     - ``route_eco.odb`` and ``final.odb`` of both revisions the same files as B5's; SIGNOFF PASS for both
     - :doc:`grade_900`
   * - N5
     - 900 MHz grade, N4's tree database; clock leaves split and slews repaired with a 30% margin at the global route (9bcfa60, c94dfee)
     - Sign-off on its databases (built stage by stage, not a clean clone)
     - +13.8 (sign-off); +26.5 at global route
     - 0
     - +5.0 (sign-off); +3.0 at global route
     - 609 tree stage, 343 global route
     - 0 (24.70% of the resources, worst gcell 113%)
     - 0 router markers (10 rounds, 2 h 58 min), 0 DRC
     - 53,463 placed; 1 clock leaf split and 177 cells swapped slower in the route repair; ``SIGNOFF PASS plankton_dir_900: 28 passed`` with ``--record`` (record not applicable)
     - :doc:`grade_900`
   * - B7
     - Base and ECO revision: B5's routed database through the route repair, and B5's base through the ECO stage, with the shared split and legalize procedures (3 threads, c94dfee)
     - Route repair and ECO stage
     - -
     - -
     - -
     - as B5
     - -
     - -
     - ``route_eco.odb`` of both revisions the same files as B5's
     - :doc:`grade_900`
   * - N6
     - 900 MHz grade: ``make grade-signoff`` from a clean clone of 915e880, empty build folder and HOME (12 threads, ``SIGNOFF_FLAGS=--record``)
     - Sign-off in the run: ``SIGNOFF PASS plankton_dir_900: 27 passed`` (lock not applicable in the clone); own checks ``0 failed, 0 open``
     - +13.8 (sign-off); +26.5 at global route
     - 0
     - +5.0 (sign-off); +3.0 at global route
     - as N5
     - 0 (as N5)
     - 0 router markers (10 rounds, 2 h 59 min), 0 DRC, 0 LVS shorts or opens
     - as N5: 53,463 placed; the same route, route repair and final netlist; 4 h 22 min in all
     - :doc:`grade_900`
   * - B8
     - ``make signoff`` from a clean clone of 64e4b04, empty build folder and HOME (12 threads, ``SIGNOFF_FLAGS=--record``); release 1.1
     - Sign-off in the run: ``SIGNOFF PASS plankton_dir: 28 passed`` and ``SIGNOFF PASS plankton_dir_eco: 29 passed`` (lock included); own checks ``0 failed, 0 open``; extent check and ECO scan shift pass; ``signoff run --release``: 29 and 30 passed
     - +7.0 (base), +6.7 (ECO)
     - 0
     - +1.1 (base), +2.8 (ECO)
     - as B5
     - 0 (worst gcell 117%, as B5)
     - as B5: route 0 markers in 9 rounds (2 h 11 min); routed edit in 3 passes; sign-off 0 routing markers, 0 DRC, 0 LVS shorts
     - as B5: the same synthesis, placement, tree, routed and split databases, the same 866 swaps, the same final netlists and sign-off figures; 3 h 54 min in all
     - :doc:`closure`
   * - T17
     - frozen RTL, release 1.1's synthesis and die; spare pool of 715 cells (T17a, T17b) and 727 cells (T17c), in the checkout at 8 threads
     - Global route (T17b); placement (T17a, T17c); mapping trial on T17b and T17c
     - +20.5 (T17c placement), +7.0 (T17b global route)
     - 0
     - +3.1 (T17b global route)
     - 1,737 (tree) and 141 (global route), T17b
     - 0 (worst gcell 124%, 508 gcells at 90% or more, as B5's 508)
     - -
     - 56,144 cells after placement (T17c); mapping trial FAIL on T17b (south INVx1 13 of 16), PASS on T17c (13 of 28); the tree's first hold repair stopped at -36.7 ps (T17a)
     - :doc:`spare_pool`
   * - B9
     - ``make signoff`` from a clean clone of 797326c beside the locked limits, empty build folder and HOME (13 threads, ``SIGNOFF_FLAGS=--record``)
     - Detailed route; the route repair was stopped by the session's landing time
     - +0.5 (global route)
     - 0
     - +2.9 (global route)
     - 1,737 (tree) and 140 (global route)
     - 0 (worst gcell 127%, 493 gcells at 90% or more)
     - 0 router markers after 10 rounds (14 after rounds 8 and 9), 2 h 58 min
     - 59,289 cells after global route, 727 of them spares
     - :doc:`spare_pool`
   * - T18
     - register access repairs (commit 76ce9f8), spare pool, in a clone at 6 threads
     - Global route
     - +22.1 (placement), +10.7 (tree), +9.1 (global route)
     - 0
     - +3.0 (tree), -17.2 at one scan input (global route), which the hold repair left without a buffer
     - 2,577 (tree)
     - 0
     - -
     - 45,187 cells after synthesis; 59,240 after global route, 727 of them spares
     - :doc:`reset_repairs`
   * - T19
     - register access repairs (commit 76ce9f8), 900 MHz grade, in a clone at 6 threads
     - Global route
     - -19.3 (tree), -33.4 (global route), at the snoop job gates' enables
     - -0.06 (tree), -0.13 (global route)
     - +2.9 (tree), -3.9 (global route)
     - -
     - 0
     - -
     - 58,488 cells after global route
     - :doc:`reset_repairs`
   * - T20
     - release 1.1's RTL with this flow (commit d619096), 900 MHz grade, in a worktree at 6 threads
     - Global route
     - +14.8 (tree), +48.6 (global route)
     - 0
     - +1.8 (tree), +2.7 (global route)
     - 733 in two calls (tree), 235 (global route)
     - 0
     - -
     - 58,528 cells after global route
     - :doc:`reset_repairs`
   * - T21, T23
     - T19's placement, the grade's tree delaying the clocks of gates whose enables miss (``CTS_GATE_SKEW=4``), in a clone at 6 threads
     - Global route
     - T21: +19.1 (tree), +5.7 (global route); T23, toward the tree's margin: +22.5 (tree), +11.4 (global route)
     - 0
     - +2.9 (tree), +3.0 (global route), both
     - 2,115 (T23's tree)
     - 0
     - -
     - 7 buffers on 4 gates (T21), 23 on 7 gates (T23)
     - :doc:`reset_repairs`
   * - T22
     - ``make signoff`` from a clean clone of 550f63a beside the locked limits, empty build folder and HOME (13 threads, ``SIGNOFF_FLAGS=--record``)
     - Base sign-off: ``SIGNOFF FAIL plankton_dir: 25 passed; failed: gatesim, grid, ir`` (gate-level ``test=ahb``; 1,314 open supply pins on spares); own checks ``0 failed, 0 open``
     - +10.653 (sign-off and the route repair's last listing)
     - 0
     - +5.004 (sign-off)
     - 2,577 (tree); 1 by the repair and 1 at a pin (global route)
     - 0 (worst gcell 135%)
     - 0 router markers after 6 rounds (1 h 53 min, 27.0 GB); routed edit clean in 4 passes; sign-off 0 routing markers, 0 DRC, LVS pass
     - 54,212 placed cells by sign-off, 727 of them spares
     - :doc:`reset_repairs`
   * - T24, T25
     - T19's placement, the grade's tree clocking launching flops one level earlier (``CTS_LAUNCH_ADVANCE=32``; at most four flops onto one net in T24, eight in T25), in clones at 2 threads
     - Global route
     - T24: +11.9 (tree), +45.9 (global route); T25: +5.2 (tree), +20.7 (global route)
     - 0
     - T24: +0.7 (tree), +3.0 (global route); T25: +0.7, +3.0
     - -
     - 0
     - -
     - 5 flops advanced (T24), 6 (T25); 59,059 cells after global route (T24)
     - :doc:`reset_repairs`
   * - T26
     - as T24, with a second round of the advance after the repair, in a clone at 4 threads
     - Global route
     - +11.9 (tree), +32.4 (global route)
     - 0
     - +2.4 (tree), +3.2 (global route)
     - -
     - 0
     - -
     - 10 flops advanced; 59,151 cells after global route
     - :doc:`reset_repairs`
   * - B10
     - ``make signoff`` from a clean clone of 765f3d2 (fast-forwarded to 9b855f5 in its route) beside the locked limits, empty build folder and HOME (13 threads, ``SIGNOFF_FLAGS=--record``); the ECO revision after 405cf67 by ``make eco-views eco-signoff-run`` in the same clone
     - Base: ``SIGNOFF PASS plankton_dir: 28 passed``, own checks ``0 failed, 0 open``. ECO: ``SIGNOFF FAIL plankton_dir_eco: 27 passed; failed: routing, drc``, own checks passed
     - Base +10.653, ECO +10.588 (sign-off)
     - 0
     - Base +5.004, ECO +4.192 (sign-off)
     - 2,577 (tree), as T22
     - 0 (worst gcell 135%)
     - Base: 0 router markers (1 h 15 min, peak 28.0 GB), routed edit clean in 4 passes, sign-off clean. ECO: routed edit 33, 47, 42, 67 markers by the check; sign-off 47 router-rule markers, 2 DRC (M4.S.2)
     - Base 54,212 placed cells by sign-off, 727 of them spares; ECO 79 cells added
     - :doc:`reset_repairs`
   * - T27
     - B10's ECO database with every signal and clock wire destroyed, routed again from its guides by ``flow/route.tcl`` at 11 threads
     - Detailed route (stopped on its pool check after routing, no database written)
     - -
     - -
     - -
     - -
     - -
     - 0 router markers after 7 rounds (19,844, 2,744, 2,136, 50, 1, 1, 0; 1 h 18 min, peak 23.8 GB); no sign-off
     - -
     - :doc:`reset_repairs`
   * - B11
     - ECO revision on B10's base (copied in): ``make -o build/plankton_dir/route_eco.odb eco-views`` in a clean clone of a7f5877 beside the locked limits, empty HOME (8 threads), then the steps of ``eco-signoff-run`` at 9d5a915 (``--record``)
     - ``SIGNOFF PASS plankton_dir_eco: 29 passed``; extent check, scan shift (8,325 flops) and pool check pass
     - +8.043 (sign-off)
     - 0
     - +3.056 (sign-off)
     - 10 (ECO)
     - -
     - Routed edit 33, 47, 42, 67 markers by the check; whole route 0 markers after 7 rounds (1 h 16 min, peak 24.2 GB); sign-off 0 routing markers, 0 DRC
     - 79 cells added, none moved, resized or removed
     - :doc:`reset_repairs`
   * - N7
     - 900 MHz grade: ``make grade-signoff`` from a clean clone of c714e41 beside the locked limits, empty build folder and HOME (12 threads, ``SIGNOFF_FLAGS=--record``)
     - Sign-off in the run: ``SIGNOFF FAIL plankton_dir_900: 27 passed; failed: clocks`` (port skew 71.5 ps at SS against 55.6 ps, clock slew 101.3 ps at TT on one pin); own checks ``1 failed, 0 open`` (clock skew 105.8 ps against 80 ps)
     - +45.9 (global route), +25.7 (sign-off)
     - 0
     - +3.0 (global route), +2.4 (sign-off)
     - as T24 through global route
     - 0
     - 0 router markers after 9 rounds (1 h 51 min, peak 28.0 GB), 0 DRC, 0 LVS shorts or opens
     - 54,016 placed cells by sign-off; 3 clock nets split and 229 cells swapped slower in the route repair
     - :doc:`reset_repairs`
   * - T28
     - 900 MHz grade from N7's placement with ``CTS_GATE_SKEW=0`` and the launch advance, in a clone of b3ea204 at 4 threads
     - Global route
     - -52.4 (tree), -9.0 (global route)
     - -0.02 (global route)
     - +2.8 (tree), -0.4 (global route)
     - -
     - 0
     - -
     - 19 flops advanced; 58,871 cells after global route
     - :doc:`reset_repairs`
   * - T29
     - as T28 with ``CTS_GATE_SKEW=1``, in a clone of 95e7a3f at 4 threads
     - Global route
     - -26.9 (tree), +25.3 (global route)
     - 0
     - +2.9 (tree), -3.6 (global route)
     - -
     - 0
     - -
     - 6 flops advanced; 58,855 cells after global route
     - :doc:`reset_repairs`
   * - N8
     - 900 MHz grade with ``CTS_GATE_SKEW=1``: ``make grade-signoff`` from a clean clone of 63911d7 beside the locked limits, empty build folder and HOME (12 threads, ``SIGNOFF_FLAGS=--record``); route repair on, at c9cc889, after the first repair's split of a tree leaf left -5.7 ps hold; sign-off at 12f6f9f
     - Sign-off in the run: ``SIGNOFF PASS plankton_dir_900: 28 passed``; own checks ``0 failed, 0 open`` (clock skew 61.7 ps)
     - +31.2 (global route), +27.2 (sign-off)
     - 0
     - -3.6 (global route), +5.0 (sign-off)
     - 2 (global route)
     - 0
     - 0 router markers after 9 rounds (1 h 58 min, peak 26.4 GB), 0 DRC, 0 LVS shorts or opens
     - 53,813 placed cells by the own target check; no net split and 226 cells swapped slower in the route repair
     - :doc:`reset_repairs`
