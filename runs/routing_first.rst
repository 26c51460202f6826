First routed pass
=================

These runs took the placement of run P4 (reproduced from a clean build of commit 54d46bf with the
same figures: setup +21.0 ps after repair, hold -14.6 ps unrepaired, 0.1% SLVT) through a second
clock tree, four global-route settings, detailed routing, fill, GDS and the first whole sign-off
run. Every stage ran at 8 threads unless a run says otherwise.

Clock tree
----------

Run C1 (the clock tree first record) had its latest rising-edge arrival at 349.7 ps and its latest
falling-edge arrival at 361.4 ps, at SS with the 5% late derate, on placement wiring. The gated
branches set both: four levels of tree above each clock gate, the LVT ICGx1 (30 ps), and three
levels below it.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Port to tap
     - Latest leaf (falling edge)
     - Latest sink (rising edge)
     - Setup / hold after repair
   * - C1
     - (first clock tree)
     - 103.2 ps
     - 361.4 ps
     - 349.7 ps
     - +14.8 / +7.9 ps
   * - C2
     - five trunk buffers, SLVT ICGx2 gates (6 threads, stopped before repair)
     - 131.0 ps
     - 379.2 ps
     - not measured
     - not repaired
   * - C3
     - three trunk buffers, SLVT ICGx2 gates (6 threads)
     - 103.2 ps
     - 351.8 ps
     - 340.5 ps
     - +15.7 / +6.2 ps

A trunk buffer costs more than the wire that it saves, so the trunk keeps three. The gates' swap
took 10 ps off the gated branches. In C3 the latest sink is the clock pin of bank 0's way-0 sharer
macro, and the arrivals at the flops and macros spread over 58.3 ps (rising edge). The tree repair
inserted 6,173 hold buffers, most of them on the scan paths that the flow leaves free.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Layers and adjustment
     - Extra rounds
     - Overflow
     - Wire
     - Setup before / after repair
     - Hold after repair
   * - G1
     - C1
     - M1 to M7, M2 and M3 at 0.4
     - 18
     - 0
     - 669,165 um
     - -602.8 / +1.2 ps
     - +7.0 ps
   * - G2
     - C1
     - M2 to M7 at 0.25
     - 124, stopped after 20 minutes
     - not cleared
     - -
     - -
     - -
   * - G3
     - C1
     - M1 to M7 at 0.25
     - 53, stopped
     - not cleared
     - -
     - -
     - -
   * - G4
     - C1
     - M1 to M7, M2 and M3 at 0.25
     - 11
     - 0
     - 630,758 um
     - -41.1 / +10.1 ps
     - -4.3 ps
   * - G5
     - C3
     - as G4
     - 11
     - 0
     - 635,196 um
     - -60.5 / +10.0 ps
     - -1.9 ps

M1 is the only vertical layer under M3, so without it (G2) every short vertical hop in the rows
lands on M3; holding back a quarter of M4 to M7 as well (G2, G3) left the router short where
long nets climb out of the table area. G4 and G5 free M4 to M7 and hold back a quarter of M2 and M3
for pin access. G4 used 12.4% of M1, 41.7% of M2, 40.2% of M3, 19.8% of M4, 8.7% of M5, 16.1% of
M6 and 2.7% of M7, and its worst setup before repair was 560 ps better than G1's, with no detoured
net. The worst gcell of G5 holds 109% of its tracks, in the table area west of the chain store,
where the horizontal streaks in the map are the table's compare and update nets:

.. image:: congestion_g5.png
   :width: 600

G5's only hold miss after repair is a scan path, ``u_bank0.a_request_q[9]`` to the scan input of
``u_ingress.g_queue[0].g_entry[1].request_q[9]``, with its capture clock 27 ps later than its launch
clock; it is left to the repair on the routed database.

Power grid
----------

A dry run of fill, GDS and the kit's deck on G5's database (``signoff --only drc`` with the result
folder pointed at a scratch copy) found 33 M6.W.2 and 11 V7.M7.EN.1 markers in the sampled windows,
all at the stacks of vias from the M5 straps to the M8 straps: pdngen drew M6 pads 1.5 um tall, where
the deck allows 0.64 um, and M7 pads too narrow to enclose their V7 cuts. The grid now joins M6 to
M8 through M7 straps of 0.544 um at a 12.5 um pitch (commit 8c963aa); the new grid alone showed
neither rule in 63 of 315 windows. The same dry run found that fill needs SLVT fillers beside SLVT
cells (DPL-0050). Run P5 placed the netlist again on the new grid, with P4's figures to the digit, and
runs C4 and G6 followed: C4 equals C3 (port to tap 103.2 ps, latest rising-edge arrival 340.5 ps).
G6 used 13.0% of M1, 42.1% of M2, 40.6% of M3, 20.5% of M4, 8.7% of M5, 15.6% of M6 and 3.0% of M7,
636,325 um of wire, with no overflow; setup was -142.4 ps before repair and +9.9 ps after, hold
-20.0 ps before and -1.3 ps after. Its worst gcell holds 113% of its tracks, in the same two places
as G5's:

.. image:: congestion_g6.png
   :width: 600

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Global route
     - Threads
     - Rounds
     - Markers after each round
     - Time
   * - R1
     - G5 (old grid)
     - 8, beside other runs
     - 3, stopped in the third
     - 21,950, 3,787, then 2,788 at 80% of the third
     - 87 minutes
   * - R2
     - G6
     - 8
     - 3, stopped in the fourth
     - 22,754, 3,681, 3,106
     - 88 minutes
   * - R3
     - G6
     - 14, ``ROUTE_ITERATIONS=2``
     - 3 (rounds 0 to 2)
     - 22,754 (as R2), 3,681, 3,106
     - 61 minutes

The router does not converge at this placement: its third round took about half an hour and cleared
575 of 3,681 markers. R3 was limited to three rounds so that
the whole sign-off could run on a complete, if dirty, layout. Its 3,106 markers are 1,182 end-of-line
keep-outs, 898 metal spacings, 394 shorts, 279 end-of-line spacings, 208 rechecks, 136 cut spacings,
6 cut shorts and 3 non-sufficient metal overlaps. In 25 um bins, 1,081 of them lie in x = 75 to 100 um,
y = 50 to 125 um (the table, west of the chain store) and 852 in x = 75 to 125 um, y = 0 to 50 um
(south of the chain store, the arbiters and the AHB-Lite slave): the two hot spots of the congestion
map. The cure is less logic in those two areas at placement, not more router rounds.

.. image:: route_r3.png
   :width: 600

Fill and extraction (run F1) read R3's database directly; the repair stage on the routed database
(``flow/route_eco.tcl``) was left out of this pass for time and has run only as a dry run. With
extracted parasitics at each corner on its own:

::

    worst slack max -21.61
    tns max -35.36
    worst slack min 0.42
    tns min 0.00

The worst setup path runs from ``u_bank0.u_valid_q`` through 24 levels of the chain store's
free-slot choice to ``u_chain.free_slot_q[1]``, with its launch clock 36 ps later than its capture
clock (289.2 against 252.8 ps at SS). Hold is met at FF with 0.4 ps to spare.

Whole sign-off run S1
---------------------

S1 is ``make signoff-run SIGNOFF_FLAGS=--record JOBS=12`` on F1's database and its GDS, both modes
(``func`` and ``shift``) at every corner, then ``scripts/own_checks.sh``. The sign-off took about
9 minutes and ended::

    SIGNOFF FAIL plankton_dir (not signed off): 21 passed; failed: routing, ir, drc, lvs, slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routing
     - 318 shorts and rule breaks in 30 rules (the router's 3,106 markers)
   * - drc
     - 162 markers in 14 rules that stock blocks do not break, in 63 sampled windows; 25,570 more in 17
       rules that stock blocks break too, not judged
   * - lvs
     - 2,530 shorts traced in the GDS; the GDS matches the database, and opens, ports, wells and device layers pass
   * - slack
     - setup -21.6 ps at SS in ``func`` (3 of 17,538 endpoints); hold +0.4 ps; every other mode
       and corner met
   * - clocks
     - 78.7 ps clock slew at TT on 31 of 8,257 clock pins, against 60 ps
   * - electrical
     - 68 to 95 pins over the 320 ps slew limit, worst 2.2 ns; at SS 34 of the 77 are the inputs of
       the reserved-bit output buffers, which one TIELO cell drives across the die (the flow keeps
       synthesis's single tie cell and never splits its net); the others, table flops and repair
       buffers among them, are not yet traced one by one
   * - ir
     - VSS 3.34% (23.4 mV) at bank 1's way-0 sharer macro on the east edge; VDD within 3%
   * - power
     - 73.7 mW on the bench's workload run
   * - passed
     - lock, design, bench, coverage (99.8% lines, 99.7% branches), mutants (survivor:
       ``u_regs.u_sync_ahb_reset.meta`` stuck at 0), gatesim (24 of 24), size, equiv, rtl,
       structure, crossings, placement, macros, grid, corners, parasitics, constrained,
       exceptions, sdc, power, goals

Each failure stands in ``signoff/pending`` with its figure. The project's own checks passed on the
same layout: four-state simulation of the RTL and the synthesized netlist, scan shift through all 16
chains of the final database, and the targets: SLVT 2.9% (1,660 of 57,506 cells), die 207.090 x
148.230 um (1.397:1), 51.9% starting utilization, clock skew 48.5 ps over 8,209 sinks and insertion
219.4 ps to ``u_table.g_entry[10].head_q[0]`` (rising edge, SS, late derate, extracted). With the
extracted M6 and M7 clock wires the insertion is 121 ps lower than the placement estimate of C3.
``runs/signoff.csv`` holds S1's main figures, written by sign-off's ``--record``.

The own-checks runner was then given a bad input, the placed database (no clock tree) as the
target check's database: it failed with ``clock_skew`` and ``clock_insertion`` unlisted (exit 1),
and passed with both listed in a scratch copy of ``signoff/pending`` (0 failed, 2 open).

Next
----

One tie cell per constant output, placed at its port, removes the worst slews. The routing
failures, and with them most of the others, come from the two hot spots: the next
placement must hold less logic there (lower target density or padding for the table's cells) before
routing is tried again at full length. The routed-database repair then takes the setup miss. The
VSS drop at the east edge needs the grid's VSS feed near bank 1's outer column read from
``ir/VSS.voltage.csv``.
