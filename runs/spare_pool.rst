Spare pool runs
===============

These runs put the spare-cell pool (the specification, section "Spare cells") into the 800 MHz base
and tried the replay-priority patch on it. T17 is the trial base, built in the checkout at 8 threads
from release 1.1's synthesis and floorplan, with the die set rather than sized. Every figure against
release 1.1 compares with run B5, whose databases B8 reproduced.

Trial placement T17
-------------------

The pool went in after global placement, in 30 groups: four in the center, three in the south and
23 on the spread grid. The first pool had 715 cells. Placement repair met its margin as B5's did,
and every later stage counted the pool unchanged::

    Spare pool: 715 cells in 30 groups, 23 of them spread
    Spare pool after place: 715 cells, as placed
    after timing repair  worst slack max 21.25

The first tree stopped its hold repair early (RSZ-0064 after 125 buffers, -36.7 ps left at
``u_bank1.u_mask_q[3]_reg/SI``), and a tree built again from the same placement without the new
constraint order stopped the same way (153 buffers). The paths are chain links from the registers'
early leaves to bank 1's late ones, and their setup slack is above 1 ns. A second
``repair_timing -hold`` on the stopped database closed every path with 22 more buffers, so the tree
and global-route stages now call the hold repair again while it leaves misses (``repair_hold`` in
``flow/setup.tcl``). The tree built with that change closed in one call.

The pool's arbiter groups were first placed at the centroid of each arbiter's flops (y = 50 um),
while the arbiters' flops reach from y = 11 to 97 um and the change joins the grant at each
``prefer_replay_q`` flop (y = 90 and 97 um). They now sit at that flop. T17 was built three times
in the checkout: T17a is the first placement above, T17b has the arbiter groups moved and was taken
through the tree and global route, and T17c is T17b with the south inverters raised (below).

.. list-table::
   :header-rows: 1

   * - Figure
     - B5 (release 1.1)
     - T17
   * - Cells after placement repair
     - 55,408
     - 56,131 (T17a), 56,144 (T17c)
   * - Setup after placement repair
     - +20.09 ps
     - +21.25 ps (T17a), +20.49 ps (T17c)
   * - Tree (T17b): hold buffers, setup and hold after repair
     - 2,029, +9.29 ps, +0.71 ps
     - 1,737, +6.35 ps, +1.06 ps
   * - Global route (T17b): wire, overflow
     - 696,654 um, 0
     - 699,384 um, 0
   * - Global route (T17b): setup and hold after repair
     - +3.91 ps, +1.57 ps
     - +6.97 ps, +3.11 ps
   * - Worst gcell, gcells at 90% of their tracks or more (T17b)
     - 117%, 508
     - 124%, 508

Neither placement meets the global-route judgement of a worst gcell under 113%. The hot gcells are
as many as B5's, and the map shows the same bands west of the chain store and in the table's north
half, so the pool adds no hot area of its own. B5's placement routed to 0 markers, so the pool's
base goes on to detailed routing (run B9).

.. image:: congestion_t17.png
   :width: 600

On T17a's placement, sign-off's structure, equiv, crossings and gatesim checks passed with
the pool (spare logic with open outputs, spare flops in the chains), as did ``--early``.

Mapping trial
-------------

``make spare-trial`` took the ECO netlist patch on T17b's placement: 12 flops, 48 gates and 9 moved
pins, the same patch as on release 1.1's base. ABC mapped the 48 gates onto 64 cells of the pool's
kinds (INVx1 27, OAI21x1 13, AO22x1 7, AOI21x1 7, NOR2x1 4, AOI22x1 3, NAND2x1 2, OAI22x1 1).
Every element found a spare, the mapped netlist passed the simulation against the ECO netlist, and
no cell was added, removed, moved or resized. The write data flops took spares on the gated write
data leaf, and no flop had under 10 ps of hold at placement. The farthest spare used lay 36.0 um
from a directory macro. The trial failed on one count::

    fault INVx1 in south: 13 of 16 used, over half

.. list-table:: Spares used of those available on the 715-cell pool
   :header-rows: 1

   * - Kind
     - Center
     - South
     - Spread
   * - AO22x1
     - 1 of 12
     - 6 of 16
     - 0 of 23
   * - AOI21x1
     - 3 of 16
     - 2 of 7
     - 2 of 23
   * - AOI22x1
     - 3 of 8
     - 0 of 4
     - 0 of 23
   * - BUFx2
     - 0 of 8
     - 6 of 26
     - 0 of 46
   * - INVx1
     - 11 of 32
     - 13 of 16
     - 3 of 46
   * - NAND2x1
     - 1 of 12
     - 0 of 5
     - 1 of 46
   * - NOR2x1
     - 4 of 12
     - 0 of 5
     - 0 of 46
   * - OAI21x1
     - 7 of 24
     - 2 of 8
     - 4 of 23
   * - OAI22x1
     - 1 of 8
     - 0 of 3
     - 0 of 23
   * - SDFHx1
     - 3 of 12
     - 6 of 12
     - 3 of 46

The south groups were given 28 inverters in place of 16 (727 cells in all), which the
specification's table now holds. On T17c's placement with that pool the trial passed: the same
mapping and spares, the south inverters at 13 of 28, and the south spare flops at 6 of 12, which is
half and so allowed. No kind in any region uses more than half::

    Spare map: 56155 cells, none added, removed, moved or resized
    Farthest used spare: spare_south_read_4 (INVx1, cell eco_map_net_9) at (96.04, 5.80), 35.12 um from a directory macro
    Simulation: pass
    Verdict: PASS

.. image:: place_t17.png
   :width: 600

T17c's placement by unit, with the pool in magenta.

The trial must fail on a pool without a kind. With the spare flops taken out
(``SPARE_MAP_WITHOUT=SDFHx1_ASAP7_75t_L``) it failed with 14 faults: no free spare for each of the
12 flops, the south inverters over half, and the simulation differing on 138 register inputs. With
OAI21x1 taken out, ABC mapped onto 72 cells and the simulation passed, but south AOI21x1 (7 of 7),
south NOR2x1 (5 of 5), center NOR2x1 (8 of 12) and south INVx1 went over half.

The project's pool check (``make spares``) passed on T17c's placement (727 cells, 89.4 um2). It read
T17a's 715-cell placement against the 727-cell table, and a copy of T17c's placement with one spare
inverter's output joined to a logic net and one spread inverter removed, and failed on both, as it
must::

    Spares: FAIL 16 INVx1_ASAP7_75t_L in the south region, the specification has 28
    Spares: FAIL spare_center_regs_5/Y drives place8742/A
    Spares: FAIL 45 INVx1_ASAP7_75t_L in the spread region, the specification has 46

Clean build B9
--------------

B9 is ``make signoff FLOW_THREADS=13 SIGNOFF_FLAGS=--record`` in a fresh clone of commit 797326c
beside the locked limits, with an empty build folder and HOME, started at 01:28. Its synthesis and
floorplan are release 1.1's, and its placement, tree and global route repeat T17c's pool, B5's
congestion and T17b's tree:

::

    Spare pool after place: 727 cells, as placed
    after timing repair  worst slack max 20.49
    Clock tree:  [INFO RSZ-0032] Inserted 1737 hold buffers.  setup +6.35 ps, hold +1.06 ps
    Global route: 699,516 um, 0 overflow, setup +0.54 ps, hold +2.90 ps after repair
    Congestion: worst gcell at 127% of its tracks (493 gcells at 90% or more)
    Spare pool after grt: 727 cells, as placed

The detailed route took its markers from 21,394 to 3,849, 3,424, 482, 102, 57, 22 and 14 in eight
rounds, held 14 in the ninth (2 M2, 6 M3, 2 M4 and 1 M7 spacing markers, 2 shorts and a V6 cut
spacing marker) and reached 0 in the tenth: 2 h 58 min at 13 threads, 26.8 GB peak, 585,218 um of
wire. B8's route of release 1.1's layout reached 0 in its ninth round (2 h 11 min at 12 threads).
The route repair had begun when the session's landing time came, so B9 has no repaired database
and no sign-off. The global route's setup, +0.54 ps against B5's +3.91 ps, is thinner than T17b's
+6.97 ps from the same tree. Since B9's route needed ten of its twelve rounds, the router now runs
up to 16 in the base as in the grade; it stops at the first round without a marker.

Not done in these runs
----------------------

- The trial's hold figures come from placement estimates with ideal clocks, over both corners.
  B8's routed ECO needed a buffer ahead of each write data flop, which the buffer count allows for.
- The spare flops that take the write data bits are not the registers that the constraints' crossing
  exceptions name, so their paths to ``clk`` are timed as ordinary paths in the trial. The
  metal-only revision's constraints and crossings entry must name them.
- The all-layer ECO stage ran on T17b's placement without routing (``ECO_SKIP_ROUTE=1``). Its
  simulation passed and the pool stayed whole. Its timing there means nothing, because that base has
  no clock tree.
- T17c went through placement and the floorplan check (15 passed) only.
