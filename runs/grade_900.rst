900 MHz grade runs
==================

These runs close the base revision's frozen RTL at 1.111 ns in release 1.0's die (specification, 900
MHz grade). Each ran from the checkout of its time with ``CLOCK_PERIOD_PS=1111`` and the die fixed,
at 12 threads, in a folder of its own. Timing is at SS for setup and FF for hold with 5% on-chip
variation and the specification's uncertainties. Before the clock tree the clocks are ideal and the
parasitics are placement estimates; from the tree on the clocks are propagated.

Calibration run N0: release 1.0's placement at 1.111 ns
-------------------------------------------------------

Release 1.0's placement script, run unchanged at 1.111 ns, ended its repair at -662.3 ps:

::

    [INFO RSZ-0094] Found 6341 endpoints with setup violations.
        final |       0 |     613 |        8 |     11 |     0 |    +0.1% | -662.347 |   -69815.4 |  -128909.5 |   2343 | u_ahb.hs_ahb_in_reset_reg/SE
    [WARNING RSZ-0062] Unable to repair all setup violations.

Two flow artefacts, not the design, made these misses. The flow leaves ``scan_en`` free with a delay
that counts from ``clk``, and at 1,111 ps against ``hclk``'s 5,000 ps the clocks share no period, so
the timer put a ``clk`` edge 1 ps ahead of an ``hclk`` edge (``clock clk (rise edge) 9999.0`` against
``clock hclk (rise edge) 10000.0``) on every path from ``scan_en`` to an ``hclk`` flop. Second, the
scan swap at placement replaces the flops that the constraints name, so the crossing exceptions on
``u_ahb.hs_*_reg`` and ``u_regs.hs_*_reg`` were lost in that session and the crossings were timed
the same way. At 1,250 ps both cases see a whole core period, which is why release 1.0 never showed
them. The repair spent its iterations on those paths and left the real ones alone.

The flow now drops ``scan_en``'s setup to ``hclk`` flops, and the placement reads the constraints
again after the scan swap, both only where the core period does not divide ``hclk``'s. The base
rebuilt with these changes gives synth, floorplan, power grid, placement and clock tree databases that
are the same files as run B5's (commit f683e71).

Run N1: release 1.0's netlist
-----------------------------

N1 placed release 1.0's netlist (synthesis does not read the period, so the netlist is the same file)
with the grade's settings: setup margins of 30, 40 and 70 ps at placement, tree and global route,
leaf clusters of at most 20 sinks within 30 um, and SLVT free for repair from placement on.

.. list-table::
   :header-rows: 1

   * - Stage
     - Before repair (ps, ns)
     - After repair (ps, ns)
     - Hold after (ps)
     - SLVT
     - Swaps to SLVT in the stage
   * - Placement
     - -209.2, -48.67
     - +30.2, 0
     - -5.2 (ideal clocks)
     - 1,065 (1.9%)
     - 1,113
   * - Clock tree
     - -188.4, -14.47
     - -46.1, -0.22
     - +3.0
     - 3,560 (5.9%)
     - 1,248
   * - Global route
     - -166.6, -2.13
     - -111.8, -0.50
     - +1.1
     - 4,250 (7.0%)
     - 718

The tree's rising edge reached the flops at 276.8 to 396.1 ps at SS, as in B5 (273.8 to 392.0 ps).
After its repair only four endpoints missed by more than 9 ps: the enables of the snoop sequencer's
four job clock gates, from ``u_bank0.u_request_q[10]_reg``. Each gate is clocked at 214 to 220 ps and
its 125 flops at 310 to 320 ps, so an enable loses about 100 ps against a register-to-register path.
At global route the same gates, now from ``u_bank0.u_requester_in_vector_q_reg`` in bank 0 at the
west edge, missed by 93 to 112 ps, and the snoop sequencer's counters by up to 37 ps. Global route
had no overflow (26.7% of the resources, worst gcell 117%).

.. image:: congestion_n1.png
   :width: 600

N1 was not routed: its global-route miss is more than the flavor repair on the routed database
recovered in release 1.0 (-64 to +7 ps), on paths that are already largely SLVT.

Run N2: synthesis with three more restructuring rounds
------------------------------------------------------

The deep paths of B5 at 1.111 ns need shorter logic, not only a faster flavor (specification, setup at
1.111 ns). N2 is N1 with three more rounds in ABC's script (``SYNTH_EXTRA_ROUNDS=3``: choices computed
again with ``&dch -f``, resynthesis, then choices again, each followed by SOP balancing and mapping).
Of the variants tried in synthesis alone, one more round gave 973.8 ps, three gave 958.2 ps and five
1,028.0 ps of ABC's zero-load delay, against 983.8 ps for release 1.0's script.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0's script
     - Three more rounds
   * - ABC zero-load delay
     - 983.8 ps
     - 958.2 ps
   * - Logic cells, buffers and ties aside
     - 45,366
     - 43,066
   * - Cell area at synthesis
     - 6,652.1 um2
     - 6,542.4 um2
   * - Starting utilization in release 1.0's core
     - 51.9%
     - 51.5%

.. list-table::
   :header-rows: 1

   * - Stage
     - Before repair (ps, ns)
     - After repair (ps, ns)
     - Hold after (ps)
     - SLVT
     - Swaps to SLVT in the stage
   * - Placement
     - -157.4, -40.60
     - +29.9, 0
     - -14.5 (ideal clocks)
     - 572 (1.1%)
     - 603
   * - Clock tree
     - -96.0, -14.16
     - -21.1, -0.04
     - -16.3
     - 2,631 (4.5%)
     - 825
   * - Global route
     - -108.9, -3.12
     - +33.7, 0
     - +2.0
     - 3,479 (6.0%)
     - 912

After the tree only three paths missed, all from ``a_bank_q_reg`` to the chain store's address pins,
and the snoop gates' enables kept more than 35 ps. The tree needed 13 padding buffers (N1: 101) and
put the rising edge at 245.6 to 344.7 ps, with bank 0's sharer macro ``u_sharers_1`` as the latest
sink. Hold at that macro's write data missed by 16 ps after the tree's repair, which global route's
repair then closed. Hold buffers were 610 at the tree and 229 at global route (B5: 2,029 and 26).
Global route had no overflow (25.1% of the resources, worst gcell 117%, 671,090 um of wire against
N1's 710,405 um), and its hot gcells lie west of the chain store as in B5.

.. image:: place_n2.png
   :width: 600

.. image:: congestion_n2.png
   :width: 600

N2 met setup at global route with 33.7 ps to spare and was sent to detailed routing. The grade's
build now uses three extra rounds.

N2's detailed route
~~~~~~~~~~~~~~~~~~~

The router converged more slowly than in B5 (no marker after nine rounds there):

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
     - 9
     - 10
     - 11
     - 12
   * - Markers
     - 4,381
     - 3,353
     - 669
     - 473
     - 409
     - 399
     - 379
     - 370
     - 338
     - 304
     - 138
     - 30

From the fifth round each took 15 to 19 minutes at an effective two threads, working on a few hard
regions. At 3 h 3 min, after nine rounds, the stage would have reached its four-hour limit before its
last round, so the limit's process was ended by hand and the router ran on; the stage now allows
five hours. The route took 3 h 49 min (15 h 36 min of CPU, 27.0 GB at its peak) and left 30 markers,
mostly M2 and M3 spacing and end-of-line rules (``Detailed route: 30 markers left after at most 12
rounds``), with 555,648 um of wire and 681,003 vias. The route repair was given a reroute of the
markers' nets in its routed edit (commit 7364c51), which the next section shows diverging; it was
taken out again.

Trial T15: the marker-net reroute on an older base
--------------------------------------------------

The marker-net reroute was tried on an earlier routed base database with 9 router markers, at
3 threads, while N2 was routing. The repair read the 9 marker nets and routed them with 40 split
nets in its first pass (``Routed edit: pass 1, 49 nets routed, 9 router markers, 34 markers on routed
nets by the check``). Its second pass, which routes the held nets that the check pairs with them
again (about 230 nets), was ended by the kernel at 23 GB (``Out of memory: Killed process ...
(openroad.bin) ... anon-rss:22922256kB``), while N2's router held 22 GB of the machine's 47 GB. A
routed edit of that size needs the machine nearly to itself.

Trial T14: the grade's flavor repair on B5's route
--------------------------------------------------

Before N2's route finished, the grade's routed-database repair (``SIGNOFF_TIMED_SWAPS=1``) ran on
run B5's routed database at 1.111 ns, at 3 threads, to try the stage and to measure what flavor swaps
alone give on a layout closed at 1.25 ns. After the slew repair (15 nets split and routed again),
each of 12 passes listed the setup misses at SS alone and the hold misses at FF alone in sessions of
their own:

::

    Route ECO: pass 1, Flavor paths: mode func, slow corner alone, worst setup -203.000 ps, 1564 paths under 5.0 ps
    Route ECO: pass 1, Flavor paths: mode func, fast corner alone, worst hold -7.007 ps, 214 paths under 5.0 ps
    Route ECO: pass 12, Flavor paths: mode func, slow corner alone, worst setup -112.506 ps, 120 paths under 5.0 ps
    Route ECO: pass 12, Flavor paths: mode func, fast corner alone, worst hold 2.758 ps, 4 paths under 5.0 ps
    Route ECO: 5027 cells swapped faster, 369 slower

The repair stopped at -112.5 ps, the figure that the planning analysis of B5 reached by swapping
every LVT cell with negative slack (-112.1 ps, specification, setup at 1.111 ns). Flavor swaps on a
routed database cannot reach the grade from release 1.0's layout. A first attempt of this trial
stopped after its twelfth pass on writing its swap list (``wrong # args: should be "dict subcommand
?arg ...?"`` at the list's ``dict for``), which could not be reproduced in a separate session; the
stage now writes the swaps from the ordered list that its passes keep, and the rerun wrote them.

N2's route repair
~~~~~~~~~~~~~~~~~

With extracted parasitics and both corners in the flow's session, N2's routed database met setup
before any repair:

::

    extracted, before repair
    worst slack max 4.72
    tns max 0.00
    worst slack min -20.24
    tns min -756.56

Release 1.0's B5 read -64.1 ps at the same point. The repair split 18 nets over their slew targets,
8 of them clock leaves of the ingress queues and others (worst 69.5 ps at the worse of SS and FF,
against the flow's 50 ps), and added the 27 nets that the router's 30 markers name. Its routed edit
did not converge:

.. list-table::
   :header-rows: 1

   * - Pass
     - Nets routed
     - Router markers
     - Markers on routed nets by the check
   * - 1
     - 79
     - 6
     - 54
   * - 2
     - 149
     - 22
     - 111
   * - 3
     - about 280
     - 1,932, 1,822, 1,363 and 1,288 in its first rounds
     - -

Each pass routes again the held nets that the check pairs with the edited ones, and in N2's dense
table area that drew in more held nets each time. Pass 3 was stopped after 55 minutes, since the
stage could not have finished its flavor passes within its two-hour limit, so N2 has no repaired
database and no sign-off verdict yet. The router's own last rounds did better (304, 138 and 30
markers in rounds 10 to 12), so the next route should give the router more rounds rather than
route the markers' nets again in the routed edit, whose check-driven passes suit a few edited nets.


Where N2's markers lie
~~~~~~~~~~~~~~~~~~~~~~

All 30 markers lie in 8 x 3 um (x 87.8 to 95.4 um, y 76.1 to 79.3 um), at the north-east corner of
the chain store's placement region (x 76.3 to 94.3 um, y 24.2 to 78.2 um, which the placement holds
for the 4,053 cells that the netlist traces to the chain store) and 2 um west of the store's
north-west corner, inside the hottest global-route area west of the store. The nets that they name
are gated clocks of the table's entries (``u_table.g_entry[N].chain_clk`` and their tree nets), the
register tree's leaf ``clknet_leaf_10_clk_tap_net_regs`` and a few signal nets. Measured on the
databases of N2 and B5 (scratch scripts, not kept):

.. list-table::
   :header-rows: 1

   * - Measure
     - B5
     - N2
   * - Clock tree buffers and clock gates, densest 8 um bin
     - 67
     - 48 (the markers' bin: 47)
   * - Cell area, densest 5 um bin, routed
     - 89%
     - 85% (the markers' bins: 78% and 74%)
   * - Chain region, area of its members
     - 52.3% (4,035 cells)
     - 52.6% (4,053 cells)
   * - Strip of 6 um above the region (x 76.3 to 94.3 um), placed
     - 41%
     - 48%
   * - The same strip, routed
     - 44%
     - 65%
   * - Cells in the 10 x 5.5 um round the markers, routed
     - -
     - 276: 107 of the chain region, 46 of the clock tree, 16 of the repairs, 40 of the table, 67 others

B5 had denser clock-buffer bins and denser cell bins elsewhere, and routed clean, so neither
density alone explains the markers. What sets N2 apart is the strip above the region, which filled
from 48% to 65% between placement and routing. The legalizer keeps every cell that is not a member
out of an inclusive region, so the tree's buffers and the repairs' cells whose best place lies in
the region are put at its edge; N2's table entries' gated-clock trees stand there, beside the store.

A padding of eight sites on each side of the tree's buffers and clock gates, to spread them, was
tried on N2's tree database: the legalizer stopped with signal 11 in
``dpl::PlacementDRC::checkPadding`` (called from ``diamondSearch``), with the padding given by
master and again by instance. It was not taken further.

Trial T16: routing the markers' area again
------------------------------------------

A scratch stage freed every net with a wire in the markers' boxes widened by 1.5 um (612 nets, 86 of
them clock nets, in 25 boxes over 10.6 x 6.2 um) and routed them again with the routed edit, every
other net held, at 12 threads on N2's routed database:

::

    Route window: 30 markers in 25 windows over 10.6 x 6.2 um, 612 nets with wires there (86 clock)
    Routed edit: 612 nets edited, 612 wires stripped, 0 local nets given guides

Its first pass's router went from 5,236 markers after its first round to 1,884 and 1,637 (about 11
minutes a round, 30.9 GB at its peak), spread over M2 to M7, most of them end-of-line and spacing
rules against the held wires, which the router cannot move. The freed clock nets span the table, so
held wires lie along their whole length. At that rate the pass alone would have taken over two
hours with no sign of reaching zero, and it was stopped in its fourth round. The stage was not kept.

Run N3: N2's global route with 16 rounds
----------------------------------------

N3 routed N2's global-route database (the same file) again with 16 rounds allowed, at 12 threads,
to let the router finish what its twelfth round left. Its first rounds gave 22,607 and 4,381
markers, N2's own figures, so the router repeats a run round for round at a fixed thread count.
N3 was stopped in its third round, 55 minutes in, for N4, whose tree and global route had emptied
the strip where N2's markers lay; both routes could not run together in the machine's 47 GB.

Run N4: the chain store's region freed at the tree stage
--------------------------------------------------------

N4 starts from N2's placement (the same file) and frees the chain store's region at the start of
the tree stage (``CTS_FREE_CHAIN_REGION=1``), so that the tree's buffers and the later repairs can
use the free space inside it; the 4,053 chain cells stay where global placement put them. It ran
the tree and global route at 3 threads and the detailed route at 12, with 16 rounds allowed
(``ROUTE_ITERATIONS=16``), from commit aab09e9 with this change (committed as 3d88280).

.. list-table::
   :header-rows: 1

   * - Stage
     - Before repair (ps, ns)
     - After repair (ps, ns)
     - Hold after (ps)
     - SLVT
     - Swaps to SLVT in the stage
     - Hold buffers
   * - Placement (N2's)
     - -157.4, -40.60
     - +29.9, 0
     - -14.5 (ideal clocks)
     - 572 (1.1%)
     - 603
     - -
   * - Clock tree
     - -97.4, -14.68
     - +14.8, 0
     - -15.4
     - 2,498 (4.3%)
     - 694
     - 609
   * - Global route
     - -48.3, -0.35
     - +39.4, 0
     - +2.9
     - 3,992 (6.8%)
     - 1,541
     - 502

Against N2, the tree's repair ended 35.9 ps better and the global route's 5.7 ps better. Global
route had no overflow, with 24.70% of the resources used (N2: 25.11%). Cell area by 6 um strip
across the region's width (x 76.3 to 94.3 um), in percent of the strip:

.. list-table::
   :header-rows: 1

   * - Strip (y, um)
     - 54
     - 60
     - 66
     - 72
     - 78 (above the region)
     - 84
   * - N2, global route
     - 56
     - 53
     - 54
     - 50
     - 65
     - 43
   * - N4, global route
     - 62
     - 62
     - 74
     - 65
     - 46
     - 43

The strip above the region is back at B5's level, and the tree's buffers now stand among the chain
logic, whose top strips fill to 65 to 74%. The densest 5 um bins at global route are 85%, 83% and
82% (N2: 85%, 78% and 77%); B5's routed database had bins of 89% and 88% and routed clean.

The guide-based demand map puts N4's worst gcell at 109% of its tracks (N2 and B5: 117%), and the
area of 90% or more west of the chain store is smaller than N2's:

.. image:: congestion_n4.png
   :width: 100%

N4's detailed route
~~~~~~~~~~~~~~~~~~~

The router reached no marker in its fourteenth round, after 3 h 9 min (20 h 38 min of CPU, 25.6 GB at
its peak), with 547,798 um of wire and 673,865 vias (``Detailed route: 0 markers left after at most
16 rounds``):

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
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
   * - N4
     - 21,273
     - 3,662
     - 2,848
     - 290
     - 82
     - 39
     - 26
     - 20
     - 20
     - 2
     - 2
     - 1
     - 1
     - 0
   * - N2
     - 22,607
     - 4,381
     - 3,353
     - 669
     - 473
     - 409
     - 399
     - 379
     - 370
     - 338
     - 304
     - 138
     - -
     - -
   * - B5
     - 20,658
     - 3,274
     - 2,723
     - 202
     - 80
     - 45
     - 18
     - 18
     - 0
     - -
     - -
     - -
     - -
     - -

N2's twelfth round (30 markers) is left out of its row for want of a column; its rounds from the
fourth on took 15 to 19 minutes each; N4's took 9 to 23 minutes up to the tenth and 1 to 10 minutes
after it. N4 needed two rounds
more than the 12 that the 800 MHz grade allows, which the grade's 16 cover.

.. image:: route_n4.png
   :width: 100%

The routed database by unit: the chain logic (pending chains) west of the store, and the clock
tree's cells (black) now also inside its area.

N4's route repair
~~~~~~~~~~~~~~~~~

The route repair (``make route-eco`` with the grade's settings, 12 threads) read the routed
database with extracted parasitics in the flow's two-corner session:

::

    extracted, before repair
    worst slack max 29.26
    tns max 0.00
    worst slack min -6.16
    tns min -72.15

Setup is met with 29.3 ps to spare before any swap (N2: +4.7 ps, release 1.0's B5: -64.1 ps), and
hold misses by 6.2 ps. The repair split 14 nets over their slew targets, 8 of them clock leaves
(worst 132.2 ps on ``clknet_3_2__leaf_clk_tap_net_regs`` with 23 loads, the others 53 to 65 ps) and 6
signal nets (worst 365.5 ps). Its routed edit, which routes the split nets with every other net
held and then routes again the held nets that the router's check pairs with them, did not converge
in the table's area:

.. list-table::
   :header-rows: 1

   * - Pass
     - Nets routed
     - Router markers
     - Markers on routed nets by the check
   * - 1
     - 43
     - 0
     - 20
   * - 2
     - 60
     - 0
     - 21
   * - 3
     - 108
     - 2
     - 52

The fourth and last pass was running when this record was written, so N4 has no repaired
database free of markers, and the fill, GDS and the grade's sign-off on N4 are open. Release 1.0's
routes needed the same edit for 15 nets and converged (11, 1 and 0 markers in B4 and B5); in the
grade's denser table each pass draws in more held nets, as in N2. Splitting nets after routing is
the step to replace for the grade: the slew targets could be met before routing, at the global
route's repair, so that the routed database needs flavor swaps alone.

Check B6: the base's later stages with the grade's script changes
-----------------------------------------------------------------

The grade changed the route repair, the ECO stage's hold listing, the stages' reports and the
sign-off configuration (its shared part moved to ``signoff/plankton_dir.common.toml``). B6 ran the
base's later stages with the scripts of commit 3d88280 in a folder of its own, at 3 threads, from
B5's routed database. Clean clones of commits 1df4390 and a9b520b had rebuilt the base's synthesis,
floorplan, power grid, placement and tree databases as the same files as B5's, as the build of
commit f683e71 had (N0 above); commit
3d88280 adds only the grade's region setting to the tree stage, which the base does not set.

- Global route from B5's tree database, at 3 and at 12 threads: the same cells, places,
  connections and guides as B5's (``route.guide`` the same file), but ``grt.odb`` differed from
  B5's in a few bytes in both runs (65,622,949 and 65,622,933 bytes against 65,622,957), so the
  global-route database is not a byte-for-byte check. The detailed route was not run again; N3
  (below) shows the router repeating a run's markers round for round from the same global route.
- Route repair on B5's routed database: the same 15 nets split, the routed edit's check at 11 and 1
  markers as in B4 and B5, 866 swaps, and ``route_eco.odb`` the same file as B5's
  (md5 d0ba845b...). ``final.odb`` is the same file as B5's as well (903fd109...). The GDS differs
  in bytes from B5's.
- Sign-off of the base on B6's databases with the current configuration:
  ``SIGNOFF PASS plankton_dir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
  (setup +6.956 ps, hold +1.067 ps, port skew 57.1 ps, clock slew 48.2 ps, drop 2.34%).
- The ECO revision from B6's base, with the ECO stage's hold listing now timed as sign-off times it
  (``flow/flavor_paths.tcl``): 72 cells added, 5 resized (4 slower for hold, one faster driver),
  none moved, farthest 34.28 um, extent check PASS, and ``route_eco.odb`` and ``final.odb`` the same
  files as B5's ECO databases. Sign-off:
  ``SIGNOFF PASS plankton_dir_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``
  (setup +6.689 ps, hold +2.758 ps, port skew 56.9 ps).

B6 is not a clean-clone ``make signoff``: it started from B5's routed database, and its global route
was compared only by content. It shows that the script changes since release 1.0 leave the base's
and the ECO revision's databases from the route repair on as they were.

Run N5: slews met before routing
--------------------------------

N4's route repair had to split 14 nets after routing, and its routed edit did not converge in the
table's area. N5 moves that work ahead of the route: the global route's stage (commit 9bcfa60)
splits the clock leaves whose estimated slew passes 45 ps (``GRT_CLOCK_SLEW_TARGET=45``) with the
route repair's own procedure, now in ``flow/slew_split.tcl``, and gives its slew repair a margin of
30% (``GRT_SLEW_MARGIN=30``, 224 ps against the kit's 320 ps). The figures come from N4's databases:

- Signal nets: the global routes' estimate on N4's repaired global route read up to 1.42 times
  less than extraction on the routed database (``net11886``, 75 loads: 246.6 ps estimated,
  349.5 ps extracted; ``_00218_``: 286.7 and 365.5 ps; ``_15873_``: 246.4 and 319.0 ps).
  320 ps / 1.42 is 225 ps.
- Clock leaves: the estimate read 0.9 to 1.5 times the extracted slew (148.8 against 132.2 ps on
  ``clknet_3_2__leaf_clk_tap_net_regs``, 97.8 against 62.7 ps on an ingress entry's leaf). All eight
  leaves that the route repair split lay over 45 ps in the estimate.
- Sign-off bounds clock pins at TT. On N4's routed database, timed one corner a session, the worst
  leaves read 0.91 to 0.97 times their SS slew at TT (132.2 and 120.1 ps; 64.6 and 62.0 ps): clock
  slew here is the wire's, and the route repair's 50 ps target at the worse of SS and FF leaves
  about 10 ps to sign-off's 60 ps.

N5 ran the global route from N4's tree database (the same file) at 12 threads, and the detailed
route at 12 threads with the grade's 16 rounds allowed.

.. list-table::
   :header-rows: 1

   * - Global route
     - N4
     - N5
   * - Before repair (ps, ns)
     - -48.3, -0.35
     - -48.3, -0.35
   * - Clock leaves split (buffers added)
     - -
     - 19 (22), worst 148.8 ps
   * - Slew repair
     - 35 buffers in 18 nets
     - 144 buffers in 73 nets, 9 cells resized
   * - Setup repair: swaps to a faster flavor, cells sized up
     - 1,541, 330
     - 1,693, 305
   * - Hold buffers
     - 502
     - 343
   * - After repair: setup, TNS; hold (ps, ns)
     - +39.4, 0; +2.9
     - +26.5, 0; +3.0
   * - SLVT
     - 3,992 of 58,533 (6.8%)
     - 4,193 of 58,508 (7.2%)
   * - Resources used, overflow, worst gcell
     - 24.70%, 0, 109%
     - 24.70%, 0, 113%

After the repairs the estimate put the worst signal net at 233.1 ps and the worst clock leaf at
48.6 ps (``clknet_4_7_0_u_bank0.u_gate_w.gclk``, one of the two halves of a leaf split from 8 loads
at 63.1 ps), with four more leaves between 42 and 45 ps. The setup repair ended 12.9 ps lower than
N4's. The demand map:

.. image:: congestion_n5.png
   :width: 100%

N5's detailed route
~~~~~~~~~~~~~~~~~~~

The router reached no marker in its tenth round, after 2 h 58 min (18 h 23 min of CPU, 26.3 GB at
its peak), with 548,277 um of wire and 673,883 vias (``Detailed route: 0 markers left after at most
16 rounds``):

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
     - 9
     - 10
   * - N5
     - 21,507
     - 3,549
     - 2,969
     - 375
     - 134
     - 68
     - 43
     - 18
     - 18
     - 0
   * - N4
     - 21,273
     - 3,662
     - 2,848
     - 290
     - 82
     - 39
     - 26
     - 20
     - 20
     - 2

.. image:: route_n5.png
   :width: 100%

The final database by unit (after the route repair and fill).

N5's route repair
~~~~~~~~~~~~~~~~~

The route repair (``make route-eco`` with the grade's settings, 12 threads) found one net over its
slew target on the extracted routed database: the clock leaf ``clknet_4_7_0_u_bank0.u_gate_w.gclk``
(4 loads, 55.0 ps at the worse of SS and FF against the flow's 50 ps; one half of the leaf that the
global route had split at 63.1 ps). It copied the leaf's buffer once, and the routed edit of the
three nets ended with 0 router markers and none from the check in its first pass (N4: 20, 21 and
52 in three passes over 43 to 108 nets).

The flow's two-corner session read the extracted database at setup -8.98 ps (TNS -15.89 ps) and
hold -4.36 ps. Timed as sign-off times it, one corner a session with the parasitics read ahead of
the constraints (``flow/flavor_paths.tcl``), the same database read setup +13.763 ps at SS, with no
path under the 5 ps target, and hold -4.353 ps at FF (118 paths under 5 ps) and +3.892 ps in shift
mode. The 22.7 ps between the two setup readings is the port budgets' reference register and the
mixed corners of the flow's session, which the README lists as open. The flavor passes then took
177 cells to a slower flavor for hold and none to a faster one:

.. list-table::
   :header-rows: 1

   * - Pass
     - Setup at SS (ps)
     - Hold at FF (ps), paths under 5 ps
     - Shift hold at FF (ps)
     - Cells swapped slower
   * - 1
     - +13.763
     - -4.353, 118
     - +3.892
     - 118
   * - 2
     - +13.763
     - -1.036, 34
     - +5.247
     - 34
   * - 3
     - +13.763
     - -0.139, 15
     - +5.247
     - 15
   * - 4
     - +13.763
     - +1.578, 9
     - +5.247
     - 9
   * - 5
     - +13.763
     - +4.651, 1
     - +5.247
     - 1
   * - 6
     - +13.763
     - +5.006, 0
     - +5.247
     - -

N5's sign-off
~~~~~~~~~~~~~

Fill, GDS, views and pictures followed with the grade's settings, and ``signoff run
signoff/plankton_dir_900.toml -D dir=build/n5 -j 8`` judged N5's databases with commit c94dfee's
configuration. Every check passed but ``record``, which stopped because ``runs/signoff.csv`` held
no row for the grade:

::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for plankton_dir_900: run once with --record, and commit it
    SIGNOFF FAIL plankton_dir_900 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The same run with ``--record`` wrote the grade's 15 rows to ``runs/signoff.csv`` (its record check
is then not applicable, since nothing is compared):

::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS plankton_dir_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - N5 (900 MHz, 1.111 ns)
     - B5 (800 MHz, 1.250 ns)
   * - Setup at SS
     - +13.8 ps
     - +7.0 ps
   * - Hold at FF (functional and shift)
     - +5.0 ps
     - +1.1 ps
   * - Clock slew at TT (limit 60 ps)
     - 39.2 ps
     - 48.2 ps
   * - Port skew at SS, ``clk`` (limit 55.6 ps; 62.5 ps at 800 MHz)
     - 33.8 ps, mean 256.7 ps
     - 57.1 ps, mean 287.0 ps
   * - Worst signal slew (limit 320 ps)
     - 275.3 ps at SS
     - 312.7 ps
   * - Static IR drop, VDD and VSS
     - 2.15%, 2.49%
     - 2.03%, 2.34%
   * - Power on the bench's workload at TT
     - 77.8 mW
     - 74.1 mW
   * - Routing markers, DRC, LVS shorts and opens
     - 0, 0, 0
     - 0, 0, 0
   * - Cells placed; logic cells (size check)
     - 53,463; 43,055
     - 53,881; 45,355
   * - SLVT (own target check)
     - 7.8% (4,192)
     - 4.4% (2,352)
   * - Clock skew, insertion at SS (own target check, extracted)
     - 59.5 ps, 215.6 ps
     - 66.0 ps, 234.2 ps

The project's own checks (``make own-checks`` with N5's folders) gave ``own: 0 failed, 0 open``:
four-state simulation of the RTL and the netlist, the scan shift through all 16 chains (8,229
flops), and the targets that sign-off does not measure (starting utilization 51.5%, aspect ratio
1.397:1).

The worst setup paths at SS, from sign-off's report:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - From
     - To
   * - +13.8
     - ``u_bank0.u_index_q[2]_reg``
     - ``u_table.g_entry[28].u_gate_fields.u_icg`` (clock gate enable)
   * - +17.0
     - ``a_bank_q_reg``
     - ``u_bank1.l_line_q[13]_reg``
   * - +28.2
     - ``a_bank_q_reg``
     - ``u_bank0.l_line_q[18]_reg``
   * - +28.9
     - ``a_bank_q_reg``
     - ``u_chain.u_store.u_macro`` (address)

The worst path is bank 0's index into a table entry's clock-gate enable: 11 gates and 845 ps of data
from the launching flop's clock pin, of which 121 ps is the scan flop's clock-to-output with 9
loads, and 95 ps the last inverter driving the gate's enable over 24.5 fF. The worst hold paths at FF
end at +5.0 ps, the flavor repair's target, on bank 1's tag macro and mask registers.

N5 is not a clean-clone run: it reused N2's synthesis and placement and N4's tree (the same files),
and its folders held reports copied from those runs. The grade's sign-off stands on a clean-clone
``make grade-signoff``, which has not run.

Check B7: the base's route repair and ECO stage with the shared procedures
--------------------------------------------------------------------------

Commit 9bcfa60 moves the route repair's split into ``flow/slew_split.tcl``. B7 ran the base's
route repair with it on B5's routed database (B6's copy) at 3 threads: the same 15 nets split,
``route_fix.odb`` the same file as B6's (md5 1f5c4f5c...), 866 swaps, and ``route_eco.odb`` the same
file as B5's (md5 d0ba845b...). The ECO stage now legalizes its new cells with the same procedure
(``legalize_new_cells``) in place of its own copy of the lock-and-legalize block; B7 ran it at 3
threads on that base database with B6's ECO netlist, and its ``route_eco.odb`` is the same file as
B5's and B6's ECO database (md5 349798e5...), with the same cell list. With ``GRT_SLEW_MARGIN`` and
``GRT_CLOCK_SLEW_TARGET`` unset, the global route runs the same commands as before; it was not run
again for the base.

Run N6: the clean-clone ``make grade-signoff``
----------------------------------------------

N6 is ``make grade-signoff FLOW_THREADS=12 SIGNOFF_FLAGS=--record`` in a fresh clone of commit
915e880, with an empty build folder and an empty HOME, started at 13:14 and ended with exit code 0
after 4 h 22 min. The target builds the grade from synthesis to GDS at 12 threads, then its views,
pictures, sign-off and own checks side by side at 4 threads (``make -k -j3``). The clone held no
lock beside it, so sign-off's lock check was not applicable there; ``signoff lock`` passes in the
project's checkout.

::

    SIGNOFF PASS plankton_dir_900: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    own: 0 failed, 0 open

N6 reproduced N5 at every stage that both ran:

.. list-table::
   :header-rows: 1

   * - Stage
     - N6 against N5 (and the runs that N5 reused)
   * - Synthesis, floorplan, power grid, placement
     - ``synth.v``, ``floorplan.odb``, ``pdn.odb`` and ``place.odb`` the same files as N2's
   * - Clock tree (12 threads)
     - ``cts.odb`` the same file as N4's (3 threads)
   * - Global route
     - ``route.guide`` the same file as N5's; the stage's five reports (slack, setup paths, hold paths,
       splits, antennas) the same files; ``grt.odb`` differs in its bytes
   * - Detailed route
     - the same markers in each of the 10 rounds (21,507 to 0), 548,277 um of wire and 673,883 vias,
       2 h 59 min (18 h 53 min of CPU, 26.0 GB at its peak)
   * - Route repair
     - the same clock leaf split, ``route_fix.nets``, ``route_eco_swaps.txt`` (177 slower, 0 faster,
       in five passes) and timing report as N5's; routed edit clean in one pass
   * - Fill and extraction
     - ``final.v`` the same file as N5's
   * - Sign-off
     - every figure of its report the same as N5's but the RTL simulation's run time (8.0 s against
       7.0 s): setup +13.763 ps at SS, hold +5.006 ps at FF,
       power 77.8 mW, drop 2.49% (17.4 mV), 0 routing markers and 0 DRC; the 15 figures that
       ``--record`` wrote left ``runs/signoff.csv`` unchanged
   * - Own checks
     - the same: SLVT 7.8% (4,192 of 53,463), skew 59.5 ps, insertion 215.6 ps, starting utilization
       51.5%, scan shift through all 16 chains
   * - Pictures
     - ``final.png`` and ``congestion.png`` the same files as ``route_n5.png`` and
       ``congestion_n5.png``

The grade's figures in the README are therefore N6's, of commit 915e880. The commits after 915e880
change only records and documents; no file that the grade's build reads.

After run B8, ``signoff run signoff/plankton_dir_900.toml --release`` (4 cores, in N6's clone, on
N6's databases) read ``SIGNOFF PASS plankton_dir_900: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults``, with the same figures. Release 1.1 is commit 64e4b04, whose base
and ECO revisions B8 built (:doc:`closure`, section "Clean build B8: release 1.1").
