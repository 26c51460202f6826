Closure runs
============

These runs start from run S1's misses (see :doc:`routing_first`). Each was built from committed
scripts into a scratch result folder, at the thread count given. Timing figures before extraction
are estimates at SS for setup and FF for hold.

RTL changes under freeze
------------------------

Two RTL changes were made in one batch before any closure placement (commit 0e02838, listed in the
specification's RTL freeze section). The chain store now finds the next free slot both with and
without the slot that stage U may take, from registers alone, so U's new request only selects
between the two. Run S1's worst setup path (-21.6 ps) ran through 24 levels of this choice. The tag
row's parity bit, written and never checked, became a reserved bit written as 0. After the change
the bench passed 16 of 16 items, coverage stayed at 99.77% of lines and 99.70% of branches, and
mutants caught 29 of 30. Synthesis gives 45,366 cells, and the floorplan grows to
207.468 x 148.500 um (30,809 um2, under the 30,850 um2 goal). Placement setup before repair went from
-43.8 ps (run P4) to -16.5 ps (run P6).

Where the congestion came from
------------------------------

``scripts/unit_density.tcl`` maps cells, cell area and pins per um2 by unit over 10 um bins, and
counts the congestion map's gcells at 90% of their tracks or more. Unnamed logic is given the unit
of the registers it feeds, by a vote through the netlist. On run S1's global route (G6) it gave:

.. list-table::
   :header-rows: 1

   * - Area
     - Cells per um2
     - Cell area
     - Pins per um2
     - Hot gcells
     - Largest units by pins
   * - Die
     - 3.33
     - 43.6%
     - 11.09
     - 307
     -
   * - West spot (x 75-100, y 50-125 um)
     - 3.62
     - 54.7%
     - 13.26
     - 182
     - CAM logic shared by both banks 31%, table 23%, egress 10%
   * - South spot (x 75-125, y 0-50 um)
     - 3.65
     - 47.6%
     - 13.02
     - 76
     - table 41%, chain store logic 34%

Both spots hold only 1.1 to 1.25 times the die's average cells and pins, and the densest bins of the
die (the ingress at the north edge, 16.5 pins per um2) have no hot gcells. The cause is the wiring
of two units, not their density. The table's CAM compares every entry with each new lookup and
feeds both banks, so its outputs run about 30 um west to bank 0's inner column and 40 um east to bank
1's, which are the horizontal streaks of the map. The chain store's west pin face (x 96, y 30 to
72 um) splits its 139 pins between both spots, and its logic sits under the macro, so the upper half
of the face routes round the macro's southwest corner. Hold buffers do not pile up there (0.37 per
um2 against 0.36 on the die). Repair buffers are 1.4 times the die average, serving the CAM, the
table and the chain logic.

Placement P6
------------

P6 took every fix that the map seemed to justify: the chain store 14 um east of the middle (6 um
in S1) to widen the channel on its pin side, a target density of 0.55 (0.6 in S1), and routability-
driven placement. It also carried the fixes for the other findings (one tie cell per constant
output, chains restitched along the clock leaves, hold margins of 3 ps, M8 straps every 12.5 um).
Threads: 8 for placement, 6 for the tree.

::

    [INFO GPL-0047] Routability iteration weighted routing congestion: 0.8782
    [INFO GPL-0050] Weighted routing congestion is lower than target routing congestion(1.0100), end routability optimization.
    Placement: 39 constant outputs given a tie cell each
    Scan chains: 8176 clk flops over 801 leaves, 812 leaf changes in 15 chains, 0 buffers left without loads removed
    [INFO RSZ-0032] Inserted 1422 hold buffers.

The placer's routing estimate stayed under its default target, so no cell was inflated. A global
route of P6's tree (run G7, 10 extra rounds, 3 threads) ended without overflow, but with 702,584 um
of wire against G6's 636,325 um and a worst gcell at 124% of its tracks (G6: 113%). The chain logic
moved to the southeast corner, away from the macro, and its wires to the pin face made a new hot
strip along the south edge. The table's crowding moved north of the macro and did not clear.

.. image:: place_p6.png
   :width: 600

.. image:: congestion_p6.png
   :width: 600

P6 failed the judgement at global route, so it was not detail-routed. The chain store went back to
6 um, and the target density back to 0.6.

Clock tree C5 and C6
--------------------

Run S1's clock slew at TT (78.7 ps on 31 pins, limit 60 ps) was on a leaf of 21 flops spread over
32 x 33 um. C5 bounded the leaf clusters to 16 sinks within 30 um on P6's placement. The tree then
had more levels under the clock gates: rising-edge insertion 283.6 to 443.1 ps (spread 159.5 ps)
and 1,667 balancing buffers, against 282.2 to 340.5 ps and 203 buffers in C3. C5 was stopped and
the bounds were taken out again. C6 (stock clusters, P6's placement) gave 313.9 to 381.2 ps (spread
67.3 ps) with 1,109 balancing buffers, setup +15.1 ps and hold +2.7 ps after repair. The clock slew
is to be judged again on a converged route.

Scan chains along the leaves
----------------------------

Chains stitched by location before the tree change leaf at almost every flop, and each change is a
shift path with the two leaves' skew against it. After the tree, ``restitch_chains_by_leaf`` takes
each leaf's flops in a row and keeps the chains' lengths and their scan-in and scan-out buffers. In
C6 the 15 clk chains changed leaf 812 times for 8,176 flops, and the tree stage inserted 1,422 hold
buffers, against 6,173 in C3.

Placements P7 and P8
--------------------

P7 put the chain store back 6 um east of the middle and the target density back at 0.6, and asked
the placer to inflate cells until its routing estimate reached 0.8 (default 1.01). P8 was P7 with
the chain store mirrored (MY) 6 um west of the middle, so that its pin face opens east, away from
the table. Both ran side by side at 6 threads.

::

    P7  [INFO GPL-1005] Routability final weighted congestion: 0.8763
        [INFO GPL-1012] Total routability artificial inflation: 1.08 (+0.01%)
    P8  [INFO GPL-1005] Routability final weighted congestion: 0.8654
        [INFO GPL-1012] Total routability artificial inflation: 0.16 (+0.00%)

The placer's estimate (RUDY) barely moved and inflated almost nothing, so routability-driven
placement does not see the hot spots that the global router finds. P7's tree (C7) needed 1,017
balancing buffers and P8's (C8) 1,871, against 203 in run C3. Both global routes (G8 and G9, at 6
threads, 100 rounds) were still removing overflow after 55 and 22 minutes, and G8 had taken the wide
rule off 47 of the table's gated clock nets, one batch per phase. Both were stopped. G9 ran at a
third of G8's pace, a sign of more overflow, so P8's mirrored chain store was not followed up.

Balancing to nine leaves in ten (C9)
------------------------------------

The balancing buffers are short clock nets, which global routing keeps on M6 and M7, so each one
stacks vias through M2 to M5 in the table, where the gated clocks are. In C7 a few late leaves set the
target 30 ps above C3's. C9 pads each early leaf toward the latency that nine leaves in ten reach,
on P7's placement at 7 threads. It needed 132 buffers, but the rising-edge spread at SS grew to
92.7 ps on placement wiring (C7: 55.8 ps), and hold repair then took 2,654 buffers (C7: 1,548).

C9's global route in the flow (G10) was still in its third phase after 40 minutes, with 31 clock
nets stripped of their wide rule, and was stopped. A global route with ten rounds and overflow
allowed (G11, 4 threads) ended in 14 minutes without overflow, with 693,027 um of wire and the worst
gcell at 124% of its tracks. The congestion map has one large hot area north and west of the chain
store, and a second south of it.

.. image:: congestion_g11.png
   :width: 600

``scripts/unit_density.tcl`` on G11 puts 838 gcells at 90% or more in x 70 to 120, y 80 to 115 um
(S1: 182 in its west spot), where the table holds 32% of the pins, the CAM logic 22%, the egress 14%
and the snoop sequencer 14%. South of the chain store (x 80 to 130, y 0 to 35 um) the table holds
61% of the pins and the chain logic 27%. In every placement since P6 the chain logic has left the
macro: in P7 and C9 it sits in the southwest corner, 40 to 80 um from the store's pin face, and its
wires to the face cross the table's south half. The picture is C9's placed tree by unit.

.. image:: place_c9.png
   :width: 600

None of P6, P7, P8 or C9 met the judgement at global route (worst gcell clearly under G6's 113%),
so none was detail-routed. The global-route stage now allows ten rounds with overflow reported
rather than a hundred, since G7 and G11 reached zero overflow that way in 13 and 14 minutes.

Calibration and causes (V1 to V3)
---------------------------------

The G7 and G11 kind of route (ten rounds, overflow allowed) was run on run S1's own tree (C4) to
compare like with like, and on three variants of C9, each at 6 to 10 threads. Hot gcells are those
at 90% of their tracks or more in ``scripts/congestion_boxes.tcl``.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement and tree
     - Hold buffers (tree)
     - Wire (um)
     - Worst gcell
     - Hot gcells
   * - S1 tree
     - P5, C4 (location chains)
     - 6,173
     - 634,594
     - 113%
     - 301
   * - G7
     - P6, C6
     - 1,422
     - 702,584
     - 124%
     - 921
   * - G11
     - P7, C9
     - 2,654
     - 693,027
     - 124%
     - 1,800
   * - V1
     - P7, C9 without the restitch
     - 5,793
     - 652,227
     - 131%
     - 1,197
   * - V2
     - P7 without routability, C9
     - not counted
     - 695,760
     - 124%
     - 1,553
   * - V3
     - P7, C9 with nearest-first restitch
     - 2,839
     - 671,931
     - 127%
     - 1,406

The S1 tree reads as G6 did (113%, 307 hot gcells), so the comparison holds: every placement since
the RTL change is harder to route than P5. Routability-driven placement changes nothing (V2 against
G11). Restitching the chains along the leaves costs wire, 41,000 um when a leaf's flops were taken
in y order and 20,000 um nearest first (V3), and more hot gcells than the 5,793 hold buffers that
location chains need (V1). What is left between P5 and V1 is the placement itself: with the
free-slot look-ahead and the per-port tie cells, the chain logic settles in the southwest corner
(P7) or the southeast (P6) instead of under the chain store, and its wires to the store's pin face
cross the table. The next placement should hold the chain logic beside the store's pin face, for
example by a region for the ``u_chain`` registers, and keep location-ordered chains until the
restitch costs less wire than it saves in hold buffers.

.. image:: congestion_v3.png
   :width: 600

Placement V4: a region for the chain logic
------------------------------------------

V4 put the 347 named chain store registers in an INCLUSIVE region 20 um wide along the chain store's
pin face (a temporary copy of ``flow/place.tcl``, 12 threads). The placer kept every other cell out
of the region as well, the registers lined its edges, and the unnamed chain logic stayed southwest
of it, so 1,200 um2 of the center stood empty and the table was pushed north. Setup before repair
fell to -61.9 ps. V4 was stopped after placement and the region was not taken into the flow. Holding
the chain logic by its registers alone does not work; the next attempt needs its unnamed logic in
the group too (for example the cells that the density map assigns to the chain store).

.. image:: place_v4.png
   :width: 600

Placement V5: the chain logic grouped with its registers
--------------------------------------------------------

V5 put all 4,059 cells that the density map assigns to the chain store (its registers and the logic
that feeds them, listed by ``UNIT_LIST=u_chain`` on P7) in a region 20 um wide along the store's pin
face, 6 um beyond it at both ends (a temporary copy of ``flow/place.tcl``, 12 threads, then the
committed tree and a ten-round global route). The chain logic now fills the region beside its pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - S1 tree
     - V3
     - V5
   * - Setup before placement repair
     - -43.8 ps (P4)
     - -19.2 ps (P7)
     - -67.7 ps
   * - Setup and hold after the tree's repair
     - +15.7, +6.2 ps (C3)
     - +14.6, +0.5 ps (C9)
     - +19.9 ps (placement), +0.2 ps hold
   * - Hold buffers at the tree stage
     - 6,173
     - 2,839
     - 2,506
   * - Global-route wire
     - 634,594 um
     - 671,931 um
     - 644,157 um
   * - Worst gcell, gcells at 90% or more
     - 113%, 301
     - 127%, 1,406
     - 135%, 819

The hot area north and west of the chain store is gone. What is left is a line of hot gcells along
the region's west edge, where the table's wires meet the grouped logic, a band north of the center
in the table, and a band south of the store. The worst gcell is worse, so V5 also misses the
judgement, but it has the fewest hot gcells and the shortest wire of the runs since S1. The next
attempt: the grouped chain logic in a wider region at lower density, so that its edge does not
crowd, with the unit's cells found by the same netlist trace inside the flow.

V6 tried that at once: the same 4,059 cells in a region 26 um wide reaching 10 um beyond the face at
both ends (7 threads). It was worse on every count: setup -75.9 ps before placement repair, 2,902
hold buffers, 676,969 um of wire, the worst gcell at 157% and 1,460 gcells at 90% or more. The larger
region pushed more of the table north and west. V5's size stays the best found.

.. image:: place_v5.png
   :width: 600

.. image:: congestion_v5.png
   :width: 600

ECO trials E1 and E2
--------------------

E1 tried the first ECO stage (commit a5efb8b) on run S1's routed database, with an ECO netlist
synthesized from S1's RTL and the patch. It copied the changed registers' fan-in cones from the
resynthesized netlist and reused base nets where simulation showed the same values. It added 725
cells (limit 200) and removed 252, and the sign-off equivalence check failed on 251 registers.
ABC restructures the whole netlist, so only 72% of the resynthesized netlist's nets exist in the
base, and the new grant reaches about 138 register inputs through restructured logic. Detailed
routing of the patch was stopped after six minutes at 10% of its first pass.

E2 (commit 00f9db8) builds the patch at a few points of the base netlist instead, on a copy of
C7's placed tree (current RTL, not routed, routing skipped by ``ECO_SKIP_ROUTE``):

.. list-table::
   :header-rows: 1

   * - Figure
     - E1
     - E2
   * - Cells added, moved, removed
     - 725, -, 252
     - 60 (12 flops, 48 gates), 0, 0
   * - Farthest new cell from a directory macro
     - 37.0 um
     - 17.8 um
   * - ``signoff`` equiv
     - FAIL, 251 registers
     - PASS (8,253 registers, 231 outputs, 953 macro inputs)
   * - ``signoff`` frozen
     - FAIL (removed cells)
     - PASS (60 added, none moved or removed)
   * - ``scripts/eco_check.tcl``
     - FAIL (over 200)
     - PASS, clock tree unchanged (2,385 cells)

The new flops sit on the leaves of nearby flops of the same clock and join chains 10, 11 and 15. On
placement wiring the new paths have +341 ps of setup and +32.3 ps of hold. The routed ECO, the scan
shift through the longer chains and a whole sign-off of the revision wait for a routed base.

Global-route layer use: M2 and M3 held back (runs D1 to D3)
------------------------------------------------------------

Every global route so far held back a quarter of M2 and M3 and nothing above. The layer table of
V5's ten-round route shows where the wire went::

    Layer   Resource   Demand   Usage
    M2       554934    225987   40.72%
    M3       744113    326201   43.84%
    M4       773160    160239   20.73%
    M5       896614     92651   10.33%
    M6       734307     96387   13.13%
    M7       762321     21404    2.81%

The pin-access layers carry 59% of the wire, while M5 and M7 stand nearly empty, and run R3's
markers lay 63% on M2 and M3. Held back harder, those layers push the longer segments up. D1 to D3
repeated V5's route (same tree, ten rounds, 3 threads) with more of M2 and M3 held back:

.. list-table::
   :header-rows: 1

   * - Run
     - M2 and M3 held back
     - M2 + M3 wire (grid units)
     - M4 + M5
     - Wire
     - Worst gcell, gcells at 90% or more
   * - V5
     - 25%
     - 552,188
     - 252,890
     - 644,157 um
     - 135%, 819
   * - D1
     - 50%
     - 424,047
     - 364,183
     - 648,802 um
     - 127%, 688
   * - D2
     - 65%
     - 301,035
     - 462,888
     - 652,835 um
     - 127%, 376
   * - D3
     - 80%
     - 173,243
     - 566,727
     - 657,199 um
     - 131%, 233

None overflowed. D2 was taken into the flow (commit 9d6fe4e): it halves the hot gcells for 1.3% of
wire, and leaves M2 and M3 half their tracks for the cells' own pins. D3 gains fewer hot gcells but
a worse worst gcell and every net that leaves M2 for M4 adds a via stack through M3, so it was not
taken without a detailed route to judge it. The map's yardstick (each gcell's M2 to M7 tracks with a
quarter held back) is the same in every run.

Placement A1: the chain region in the flow
------------------------------------------

A1 is the committed flow (commit 9d6fe4e, 12 threads, from V5's synthesis, which the clean build
reproduces): the netlist trace of ``flow/units.tcl`` finds 4,531 chain store cells on the netlist
before placement (4,059 on P7's placed netlist, which V5 used), and placement holds them in the 18 um
region beside the pin face. Then the committed tree and global route with M2 and M3 held back 65%.

::

    Placement: 4531 chain store cells held beside its pin face
    before timing repair  worst slack max -72.25   after  +20.77
    [INFO RSZ-0032] Inserted 3065 hold buffers.
    Global route, before repair: setup -121.85 ps, hold -41.31 ps; after: +6.03, +0.38
    [INFO GRT-0018] Total wirelength: 671279 um
    Congestion: worst gcell at 117% of its tracks (427 gcells at 90% or more)

.. list-table::
   :header-rows: 1

   * - Figure
     - G6 (S1's layout)
     - V5 (diagnostic route)
     - A1
   * - Setup before placement repair
     - -43.8 ps
     - -67.7 ps
     - -72.3 ps
   * - Hold buffers at the tree stage
     - 6,173
     - 2,506
     - 3,065
   * - Global route: setup before and after repair
     - -142.4, +9.9 ps
     - -
     - -121.9, +6.0 ps
   * - Global-route wire after repair
     - 636,325 um
     - 644,157 um (before repair)
     - 671,279 um
   * - Worst gcell, gcells at 90% or more
     - 113%, 301
     - 135%, 819
     - 117%, 427

A1 comes closest to S1's routing figures of all runs since the RTL change, but it still misses the
judgement: its worst gcell (117%) is not under G6's 113%, and its setup after repair is 3.9 ps
short of G6's. The hot line along the chain region's west edge and the table's band north of the
store remain (picture below). Every placement since the RTL change has missed the judgement, three
of them built on the density map's cause (V5, V6, A1), so the judgement stays open with A1's figures, and A1's flow
goes on to detailed routing in the clean build (run R1) to be judged round by round against R2.

.. image:: place_a1.png
   :width: 600

.. image:: congestion_a1.png
   :width: 600

Clean build R1: the first route that converges
-----------------------------------------------

R1 is ``make signoff`` from a clean clone of commit b2ea111 (``FLOW_THREADS=12``,
``SIGNOFF_FLAGS=--record``), started at 08:47. It reproduced A1 exactly through global route (same
synthesis, same placement report, same global-route figures). The detailed router then ran its
rounds against R2's (the same router on S1's layout):

.. list-table::
   :header-rows: 1

   * - Round
     - R2 markers
     - R1 markers
     - R1 round time (12 threads)
   * - 1
     - 22,754
     - 20,336
     - not read
   * - 2
     - 3,681
     - 3,322
     - 24 min
   * - 3
     - 3,106
     - 2,537
     - 20 min
   * - 4
     - stopped after round 3
     - 206
     - 15 min
   * - 5
     - -
     - 85
     - 9 min
   * - 6
     - -
     - not read
     - 9 min
   * - 7, 8
     - -
     - 40, 40
     - 1 min each

R1's third round cleared 24% of the markers (R2's: 16%), and its fourth, the router's first full
rip-up round, left 206. The route converges at this placement with M2 and M3 held back. The later
rounds, about 6 minutes each, worked on the last few markers (7 left at the last line read) until
the route stage's three-hour limit (3 x ``FLOW_TIMEOUT``) stopped it at 12:20 with no database
written, since the stage asked for up to 64 rounds. The make recipe then started the route again
for the views, and that run was stopped by hand at 14:33, since it could not end in the session. The
router's full log of the first attempt was overwritten by the second; the figures above were read
from it while it ran.

The cause is the flow's: a round limit (64) that cannot end inside the stage's time limit. The route,
repair and ECO stages now stop after 12 rounds unless ``ROUTE_ITERATIONS`` says otherwise, write
their database with what is left, and leave the judgement to sign-off. R1 produced no routed
database, so sign-off, the repair stage on the routed database, views and the ECO's routing were
not run, and every routed figure is still S1's.

Clean build B2 and repairs on its routed database (H1, K1 to K3)
-----------------------------------------------------------------

B2 is ``make signoff`` from a clean clone of commit 62cdcdd (``FLOW_THREADS=12``,
``SIGNOFF_FLAGS=--record``), started at 15:09. It reproduced A1 through global route (3,065
tree-stage and 865 global-route hold buffers, setup +6.0 ps and hold +0.4 ps after repair, worst gcell
117%, 427 gcells at 90% or more, no overflow). The route stage's 12 rounds took 1 h 57 min:

.. list-table::
   :header-rows: 1

   * - Round
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9 to 11
     - 12
   * - Markers
     - 20,336
     - 3,322
     - 2,537
     - 206
     - 85
     - 50
     - 40
     - 40
     - 10
     - 9
   * - Minutes
     - 17
     - 25
     - 19
     - 14
     - 9
     - 8
     - 1
     - 1
     - 12, 1, 1
     - 8

The route has 557,617 um of wire, 1.6% of it on M1 (9,027 um), and its 9 markers are 6 on M4,
2 on M5 and 1 on M3, none on M1. M1 therefore stays a routing layer for pin access.

The repair stage on the routed database then failed. Extraction gave setup -9.8 ps (3 endpoints)
and hold -7.9 ps (74 endpoints), and ``repair_timing`` resized 10 cells and added 13 hold buffers.
The incremental reroute of the 666 touched nets ran track assignment over the whole design, read
1,905,399 violations at 80% of its first round, and ended in a segmentation fault::

    Segmentation fault
    Error: checkConnectivity break, net ack_data[18]

The make recipe repeated the stage twice, and the run was stopped by hand at 18:26. To get routed
sign-off figures, the route database was copied as the repair stage's result, and ``make gds views
images`` and ``make signoff-run`` were run by hand in the same clone. That sign-off (B2) ended with
20 checks passed. It read setup -9.8 ps and hold -7.9 ps, exactly the flow's extracted figures, and
2,001 M1 shorts, 1,202 M1 spacing and 136 M1 corner-spacing markers and 1,084 LVS shorts, every one
against a ``FILLER_*`` instance. Those instances are the decap cells of the fill stage, which carry M1
inside them, placed after routing over empty sites that the router had used for M1 wires.

Three repairs followed, each on B2's routed database in a scratch folder (commit 545fa53 holds the
scripts):

- K1: plain fillers only, no decap. LVS has no short, and routing keeps only the 8 markers of the
  route stage at the macros and pins (the router's M3 marker is not a sign-off marker).
- H1: the repair stage swaps threshold flavors only, which keeps footprints, pins and wires. Setup
  misses take SLVT where hold has 15 ps to spare, and one cell of each hold miss takes the next slower
  flavor where setup has 40 ps. The first trial read -1,286 ps of setup after its first swaps and
  the second crashed in the timer; a fresh session on the swapped database read +12.0 ps. The
  timer loses a swapped cell's parasitics, so each pass now reads the SPEF again. H1 swapped 62
  cells faster and 576 slower, setup -9.8 to +12.0 ps, hold -7.9 to +2.5 ps; hold stopped at 2.5 ps
  with no candidate left on its last path.
- K2 and K3: H1's database with plain fill. K2 lost 12 M2 shapes in the GDS (LVS ``gds/wires``),
  because extraction had rewritten the wires and dropped the router's patches before H1 wrote its
  database. The stage now writes the swap list, and ``flow/route_eco_apply.tcl`` applies it to the
  routed database. K3 is that: 638 cells swapped, no GDS warning.

.. list-table:: Sign-off on B2's route
   :header-rows: 1

   * - Check
     - B2 (no repair, decap fill)
     - K3 (flavor swaps, plain fill)
   * - Setup, SS
     - -9.8 ps, 3 endpoints
     - +5.2 ps
   * - Hold, FF
     - -7.9 ps, 74 endpoints
     - +2.5 ps
   * - Routing markers
     - 3,347
     - 8 (6 M4, 2 M5)
   * - DRC (sampled windows)
     - 34 in M1.W.1, M1.S.1 and M5.S.2
     - 4 in M5.S.2
   * - LVS shorts
     - 1,084
     - 0
   * - Clock slew, TT
     - 152.2 ps, 34 pins
     - 152.2 ps, 34 pins
   * - Port skew, SS
     - 83.0 ps, 5 of 329 port registers
     - 83.0 ps
   * - Signal slew over 320 ps
     - 1 pin at SS, 11 at FF
     - the same
   * - Static IR drop
     - 2.35% (16.5 mV)
     - 2.35%
   * - Clock skew and insertion
     - 57.2 ps, 234.2 ps
     - the same
   * - Checks passed
     - 20
     - 21

K3 fails on routing, DRC, clocks and electrical, each in ``signoff/pending``, and on three pending
rows that nothing fails under any more (setup, LVS shorts and the VSS drop, which the 12.5 um M8
straps of commit a4f7a23 fixed). The 8 routing and 4 DRC markers all sit where a stacked macro's lowest
read-data pin meets the macro below, or where a north or south M5 pin stands in line with an M5
strap's end. Commit 545fa53 parts the stacked macros by 2.16 um and keeps the M5 pins 0.15 um from
the straps. The power grid stage now checks that clearance, and with the old spreading it fails on
30 pins. Both changes ran through floorplan and grid on B2's netlist only, so their routed figures
are still to come from the next clean build.

.. image:: final_k3.png
   :width: 600

.. image:: congestion_b2.png
   :width: 600

The remaining misses have causes that were read from K3 but not yet worked on. The worst clock leaf
is the gated clock of snoop job 2, 18 flops spread over 50 x 45 um on one BUFx12f. The port
registers are not balanced as a group by the tree (u_bank0.u_row_q[0] at 370.6 ps against a mean of
287.6 ps). The slow signal pins are a single-load net of 20 x 47 um driven by an AND5x1 and a BUFx10
repair buffer with 77 loads. The ECO stage uses the same incremental reroute as the old repair stage
and writes its database after extraction, so it has not been run on a routed base.

Editing a routed database (trials T1 to T4, commit 8dec383)
-----------------------------------------------------------

Three fixes that sign-off asks for need new cells on a routed database: the slow clock leaves and
signal nets of K3, and the ECO itself. Flavor swaps keep every wire, but a new cell needs its nets
routed while every other wire stays. These trials ran on B2's route database at 3 threads, beside
B3's route, each in a scratch folder:

- T1: the touched nets' wires stripped, every other net's global-route guides cleared, then
  ``detailed_route``. The router routed only the guided nets, and the first round's markers stayed
  near 0, but it took 9 GB of memory for each tenth of the die (19 GB at 20%). Stopped.
- T2: every other net made special for the router instead, so that it takes their wires as fixed
  shapes, as it takes the power grid. The router stopped on the special nets' guides (DRT-0218).
- T3: as T2 with those guides cleared. The router routed the 71 edited nets (27 nets split) to 0
  markers in three rounds (iteration 0: 4 min 35 s, 9.9 GB), then crashed while writing pin access
  back to the database (``odb::dbITerm::setAccessPoint``, on the special nets' pins). Its
  write-back would also have dropped every wire that it did not route itself.
- T4 (commit 8dec383): the parent session brings pin access up to date with every net ordinary
  (``pin_access``) and writes the database; a session of its own (``flow/route_edit.tcl``) holds
  every other net as special, keeps a copy of each held wire as the net's global wire, routes with
  ``-no_pin_access``, and puts every held wire back. Extraction also runs in a session of its own
  (``flow/extract.tcl``), so that no database is written after an extraction.

In T4 the route repair stage split 14 nets (18 buffers), routed the 40 edited nets to 0 markers in
three rounds, and left the other 56,057 nets' wires exactly as they were (their DEF text is
identical). The flavor repair then reached setup +14.8 ps and hold +2.6 ps by the stage's own
figures; a new session on the result read +2.9 ps and +7.0 ps, and no register clock pin over
60 ps at either corner. A first version of T4 also split the tree nets that drive only clock gates
(up to 181 ps there, where sign-off sets no bound): the gated branches moved, and hold stayed at
-6.9 ps on scan paths that no flavor swap reaches, so clock gates' pins no longer count.

Clean build B3
--------------

B3 is ``make signoff`` from a clean clone of commit a24566d (``FLOW_THREADS=12``,
``SIGNOFF_FLAGS=--record``, empty ``HOME`` and build folder), started at 21:15. At 23:24, in the
route stage's fifth round, the clone was fast-forwarded to commit 8dec383, which changes only the
route repair and ECO scripts, their make rules and the README; no file that an earlier stage reads
changed, and make rebuilt nothing. So B3's route repair, fill, GDS, views and sign-off ran commit
8dec383's scripts.

The parted macros and the pins off the straps (commit 545fa53) changed the tree and the global
route. The tree stage added 2,029 hold buffers and the global route stage 26 (B2: 3,065 and 865).
After repair the global route read setup +3.9 ps and hold +1.6 ps, with no overflow, a worst gcell
at 117% and 508 gcells at 90% or more (B2: 117%, 427).

.. list-table:: B3's detailed route, 12 threads
   :header-rows: 1

   * - Round
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - Markers
     - 14,674
     - 2,939
     - 2,554
     - 196
     - 80
     - 45
     - 18
     - 18
     - 0
   * - Minutes
     - 18.7
     - 29.8
     - 25.6
     - 14.9
     - 9.2
     - 23.1
     - 10.6
     - 13.8
     - 25.2

The route converged to 0 markers in 9 rounds, with 582,438 um of wire (M1 11,708 um, 2.0%). It
took 2 h 53 min of the stage's 3-hour limit: trials T1 to T4 and E4 (3 threads each) shared the
machine from round 2, and a CI run (8 threads, lowest priority) in rounds 8 and 9. At 2 h 50 min the
stage's ``timeout`` wrapper was set by hand to ignore its alarm, in case the last round ran past the
limit; the route ended before the limit, so this changed nothing. The route stage may now take four
hours.

The route repair read setup -64.1 ps (TNS -2.32 ns) and hold -8.6 ps from extraction, against
+3.9 ps and +1.6 ps at global route. The worst path runs from ``u_bank1.l_same_set_q`` through 24
levels of the victim choice to ``u_bank1.u_victim_vector_q[17]``; the launching flop's output
reaches 232.7 ps of slew on 18.4 fF of wire. The slew repair split 15 nets (26 buffers): 11 signal
nets up to 356.2 ps, each driven by a logic cell, and 4 clock leaves of bank 0 and snoop job 1 up to
94.1 ps. Its 44 edited nets routed to 0 markers. Eleven flavor passes then swapped 496 cells faster
and 368 slower, to setup +7.7 ps and hold +2.8 ps, which the fill stage's extraction repeated.

.. list-table:: Sign-off on B3 and on K3
   :header-rows: 1

   * - Check
     - K3 (B2's route, flavor repair)
     - B3
   * - Setup, SS
     - +5.2 ps
     - +7.7 ps
   * - Hold, FF
     - +2.5 ps
     - +1.1 ps
   * - Clock slew, TT
     - 152.2 ps, 34 pins
     - 46.4 ps, pass
   * - Port skew, SS
     - 83.0 ps, 5 of 329 port registers
     - 57.3 ps, pass (mean 286.4 ps)
   * - Signal slew over 320 ps
     - 1 pin at SS, 11 at FF
     - none
   * - Routing markers
     - 8 at the macro stacks and pins
     - 730 (518 shorts), every one on the 44 nets that the repair edited
   * - DRC (sampled windows)
     - 4 M5.S.2
     - 5 (3 M2.S.6, 1 M3.S.6, 1 V6.S.1-2-3), at the edited nets
   * - LVS shorts
     - 0
     - 13, each joining an edited net to held nets
   * - Clock skew and insertion (own check)
     - 57.2 ps, 234.2 ps
     - 66.0 ps, 234.2 ps
   * - Static IR drop
     - 2.35%
     - 2.34% (16.4 mV)
   * - Power, TT, bench workload
     - 73.9 mW
     - 74.1 mW
   * - Checks passed
     - 21
     - 22

B3 ends SIGNOFF FAIL. The route stage's database has no marker; every routing, DRC and LVS miss of
B3 lies on a net that the route repair edited. The router was to take the held nets' wires as fixed
shapes, but it routed the edited nets across them, and its own check found nothing (0 markers),
so the held special nets are not obstacles to it as the power grid is. Trial T4's 0 markers had
hidden the same fault: no sign-off check ran on T4. The clock slew, port skew and signal slew rows
of ``signoff/pending`` are taken out, since nothing fails under them; clocks and electrical failed
only on those rows. The project's own checks pass on B3: four-state simulation of the RTL and the
netlist, the scan shift through all 16 chains (15 ``clk`` chains of 546 or 545 flops, one ``hclk``
chain of 53) and the targets.

B3's ECO stage stopped on a touched net without a global route (``_12495_``), so the clean run
built no ECO revision and its ECO sign-off found no database. The routed edit of the base had
cleared the guides of every net that it held. Commit 7fbabbf puts the held nets' guides back and
routes the whole base globally before the ECO's edits; the stage then stopped on the same net again,
because the global router routes no net whose pins share one gcell and clears a changed net's old
guides. Commit b45b5f3 gives such nets a guide over their pins. With it, the ECO revision was built by
hand in B3's clone (run E5: ``make eco-views`` and ``make eco-signoff-run``, with ``-o`` on the
base's repaired database so that the base was not rebuilt; a first try without ``-o`` began to
rebuild the base's route repair and was stopped before it wrote anything).

E5 added 72 cells (12 flops, 12 hold buffers and 48 logic cells), moved none, and placed the
farthest 34.28 um from a directory macro; the extent check passes. Its 107 edited nets routed to 0
router markers, and sign-off's frozen check finds no change to pins, outline, clock tree or
placement outside the listed cells. Setup +7.7 ps and hold +1.2 ps, clocks, power, drop, equivalence
with the patched RTL, gate-level simulation and the bench pass; the scan shift passes through 16
chains and 8,241 flops (chain 2 longer by 6, chain 15 by 6). It fails on the base's routing, DRC and
LVS misses and the same kind at its own edited nets (1,848 routing markers, 10 DRC, 27 LVS shorts),
and on port buffers: its new flops take six write-data ports that the base leaves unread, without a
buffer at the port.

.. image:: final_b3.png
   :width: 600

.. image:: congestion_b3.png
   :width: 600

Routing the edits beside held wires (trials T7 to T13, commit 70b0043)
--------------------------------------------------------------------

T6 left 11 sign-off markers between edited and held nets, of corner and end-of-line kinds. These
trials ran on B3's route in scratch folders, each as the route repair stage or its routed edit
alone, and each was judged by sign-off's routing check or by the router's own check
(``drt::check_drc``), which named the same pairs.

- T7: the held wires as special wires of their own nets (1,207,697 shapes), as the power grid is
  held, in place of obstructions. The router ended with 1 marker (M1 spacing between a held wire and
  the pin of a clock buffer whose net was split), and the route edit took 11.2 GB against T6's
  28.2 GB. Sign-off's routing check found 22 markers between edited and held nets, that one and 21
  of corner and end-of-line spacing, its DRC 9 (M3.S.6), and LVS no short. The router appears to keep those rules only where its own
  shape makes the corner or the line end.
- T8 and T9: the held nets with wires near the edited nets kept ordinary and without guides, so
  that the router would apply every rule to them (18,283 nets in windows of whole nets, 9,227 in
  windows round each guide). Memory grew by about 1 GB a minute in the first round (12 and 17 GB at
  10 to 15%), as in T1, and both were stopped.
- T10 and T11: T7's hold, then the router's check in a session of its own over the edited nets'
  area with every net ordinary, and a further pass that routes the held nets named by each marker
  on a routed net together with the edited nets. One box over the area took over 16 GB (T10,
  stopped); tiles of 30 um hold it near 5 GB (16 tiles). T11's check found 22 markers after the
  first pass, the same pairs as sign-off, and 24 after the second pass with 19 held nets added:
  the held nets routed again met other held wires as the edited nets had. Stopped.
- T12: as T11, with a spacing rule on the edited nets at least as long as each layer's end-to-end,
  end-of-line keep-out and corner rules (32 nm on M2 and M3, 48 on M4 and M5, 50 on M6 and M7). A
  first try passed the layer values in a form that ``create_ndr`` ignores (ODB-1009) and routed as
  T11. With the rule in force the router ended its first two rounds at 1,524 and 833 markers (182
  M1 shorts among them) at 5.8 minutes a round, and it was stopped.
- T13: as T11, but with the held wires within 2 um of the edited nets' guides as obstructions, which
  T6 had shown to leave fewer blind spots (11 markers against T7's 22). 481,394 obstructions; the
  router went from 540 to 3 markers in five rounds, but the route edit passed 20 GB beside B4's route
  and was stopped by its memory guard before its first check.

Commit 70b0043 takes T13's hold with a 1 um window and T11's check and further passes (at most
four). It was not run whole before B4, which ran it first.

Clean build B4
--------------

B4 is ``make signoff`` from a clean clone of commit 7d35b98 (``FLOW_THREADS=12``,
``SIGNOFF_FLAGS=--record``, empty ``HOME`` and build folder), started at 03:17. At 05:54, in the
route stage's eighth round, the clone was fast-forwarded to commit 70b0043, which changes only the
routed edit, the ECO stage and two make rules; no file that an earlier stage reads changed. Every
stage through the route reproduced B3 exactly: the same buffers, the same global route and the same
router counts in each round (the last pass of each round: 20,658, 3,274, 2,723, 202, 80, 45, 18, 18
and 0), ending at 06:23 with 0 markers.

The route repair split the same 15 nets (26 buffers) and routed the 44 edited nets in three passes:

.. list-table:: B4's routed edit of the route repair
   :header-rows: 1

   * - Pass
     - Nets routed
     - Router markers
     - Markers on routed nets by the router's check
     - Held nets added for the next pass
   * - 1
     - 44
     - 0
     - 11
     - 4 (``net7529``, ``_24174_``, a snoop job clock leaf, ``clknet_0_u_bank1.u_clk``)
   * - 2
     - 48
     - 0
     - 1
     - 1 (``_37871_``)
   * - 3
     - 49
     - 0
     - 0
     - -

The first pass's 11 are T6's 11, so the router's check and sign-off's routing check agree here too.
The flavor repair then took setup from -64.0 ps to +7.0 ps and hold from -7.0 ps to +2.8 ps (866
swaps). Sign-off on the base read:

::

    FAIL  lvs          7 of 8 items passed, 200 s
            fail pending/shorts: nothing fails under the pending row plankton_dir:lvs:shorts: remove the row
    FAIL  routing      6 of 7 items passed, 599 s
            fail pending/*: nothing fails under the pending row plankton_dir:routing:*: remove the row
    FAIL  drc          3 of 4 items passed, 953 s
            fail pending/*: nothing fails under the pending row plankton_dir:drc:*: remove the row
    SIGNOFF FAIL plankton_dir (not signed off): 24 passed; failed: routing, drc, lvs; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Routing, DRC and LVS have no miss left: 0 routing markers, opens or shorts, 0 DRC markers in the 63
sampled windows and 0 LVS shorts or opens. They fail only on their stale pending rows, which commit
8fb395e takes out. Setup is +7.0 ps, hold +1.1 ps, clock slew 48.2 ps at TT, port skew 57.1 ps at
SS (mean 287 ps), the worst signal slew 312.7 ps, drop 2.03% on VDD and 2.34% on VSS, and power
74.1 mW. The project's own checks pass: four-state simulation of the RTL and the netlist, the scan
shift through 16 chains, and the targets (skew 66.0 ps, insertion 234.2 ps, SLVT 4.4%).

The base sign-off's failed verdict also stopped the ECO revision's build: ``make -j2`` started none
of the ECO's later targets once the base's sign-off had failed, so the ECO sign-off found no
database. Commit 6eb199f runs that step with ``-k``. The rest of B4 was run by hand in the same clone
after fast-forwarding it to commit 6eb199f: ``signoff run --release`` on the base, then
``make eco-views`` and ``make eco-signoff-run SIGNOFF_FLAGS=--record``, which reuse the ECO stage's
database of the run.

The base then passed: ``signoff run --release`` on B4's database read ``SIGNOFF PASS plankton_dir:
28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults`` (lock does not apply in
the clone, which lies outside this checkout; ``signoff lock`` passes in the checkout).

The ECO stage added the same 72 cells as E5, but with 6 port buffers and 6 hold buffers where E5 had
12 hold buffers: with a buffer at each newly read port, half of the new write-data flops no longer
need a hold buffer. Its routed edit ended after three passes with 33, 4 and 3 markers by the check;
the last 3 were M2 shorts between three ECO nets on adjacent pins of one new cell, which the router
itself reported and could not clear. The ECO sign-off passed 25 checks, the frozen table, the goals
and port buffers among them, and its extent check (72 added, none moved, farthest 34.28 um) and scan
shift (16 chains, 8,241 flops, chain 15 at 59) pass. It fails on:

::

    FAIL  routing      4 of 6 items passed, 1083 s
            fail rules/Short/M2: 14 in .../routing/violations.txt: _02675_ and inst:u_ahb.hs_wdata[13]_reg at 78.066 3.051 um, _08245_ and inst:u_ahb.hs_wdata[8]_reg at 76.653 1.971 um, _13878_ and eco_net_42 at 70.326 30.357 um and 11 more
    FAIL  lvs          6 of 7 items passed, 390 s
            fail shorts: 8 shorts: net8864 to the inside of u_regs.cfg_replay_threshold[2]_reg, _13878_ to eco_net_42 to eco_net_43, ...
    FAIL  electrical   11 of 13 items passed, 450 s
            fail slew/func/SS: 1 pins over; worst place8791/A 0.3216 ns (at most 0.32)

The new flops were placed under held nets' M2 wires. The router takes a held wire as an obstruction,
and an obstruction over a cell's inside is no marker to it, nor to its check, which names only nets.
Trial E6 (``flow/eco.tcl`` since the commit of this record) also routes again every held net whose M1
or M2 wire or via crosses a new cell (71 nets on B4's base), and frees the held wires within 0.5 um
of a marker that only routed nets share. E6 ran on B4's base in a scratch folder (12 threads): its
passes ended at 16, 3, 3 and 5 markers by the router's check, with 0 router markers in each (B4's
ECO stage: 17 in its first pass). Sign-off's routing and LVS checks alone, run on E6's filled
database, pass with 0 markers and 0 shorts, so the 5 left by the router's check are not sign-off
markers. Setup +6.7 ps and hold +2.8 ps by the fill stage's extraction. The rest of sign-off has not
run on E6. The slew miss needs a slew repair
after the ECO's routed edit, which the stage does not have.

Not done in these runs
----------------------

B3's paragraph of this section, as written then, is kept in the history; what stands now is below.
The base revision passes sign-off on B4's database, but B4 is not a clean run in every step, so
the base is not yet signed off by the specification's rule: the clone took
commits 70b0043, 8fb395e and 6eb199f while it ran (the first changes no file that an earlier stage
read), the base's SIGNOFF PASS comes from a release run after the ``make signoff`` run on the same
database, and the ECO revision's fill, GDS, views and sign-off were run by hand in the clone. No
``make signoff`` of one commit has yet given SIGNOFF PASS on both revisions. The ECO revision fails
on routing, LVS and one slew, with trial E6 as the candidate fix for the first two and no fix yet
for the slew. No placement met the judgement at global route (A1, B2, B3 and B4 at 117% against
G6's 113%), but each of their routes converged. The route repair's own routed edit has not been
given E6's reroute of held nets that cross a new cell: its split buffers met no held wire in B4.

M1 as a routing layer
---------------------

Run R3's 3,106 router markers by layer were M2 1,245, M3 723, M4 503, M1 375, M5 76, V3 78, V4 31,
M6 28, V6 20, M7 14, V5 10 and V2 3, and M1 carried 13% of the global route's wire. M1's share of
the markers (12%) follows its share of the wire, while M2 and M3, the pin-access layers, hold 63%.
A global route of C6's tree with signals on M2 to M7 ran its rounds at about half the pace of the
same route with M1 and was stopped after 26 minutes. Run B2's converged route put 1.6% of its wire and none of its 9 markers on M1, so M1 stays a
routing layer (section on B2 above).
