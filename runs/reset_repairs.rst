Runs of the reset repairs
=========================

The repairs of the register access around resets (specification, section "RTL freeze", commit
76ce9f8) change the AHB-Lite slave and the register block, so every revision is laid out again.
These runs judged the changed RTL at global route before any clean-clone run. T18 to T21 ran in
clones of the project with their own build folders, at 6 threads. T20 and T21 ran at the lowest
priority beside T22, so their run times say nothing.

Base trial T18
--------------

T18 built the 800 MHz base with the spare pool from commit 76ce9f8 to global route (12:15 to
12:46). Placement and the tree met their margins. The global route's hold repair left one endpoint::

    after timing repair  worst slack max 9.12  worst slack min -17.18
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.   (three calls, 0 buffers)

The endpoint was a scan input, ``u_bank0.l_line_q[10]_reg/SI``, fed by ``u_bank1.a_request_q[1]``,
which stands 1.1 ps of wire away on a leaf clocked 47.5 ps earlier at FF. Its setup slack was
1,078 ps and no cell on the net was dont_touch, yet ``repair_timing -hold`` added no buffer in any
call. One BUFx2 inserted at the pin by hand gave +24.2 ps on placement estimates and +3.0 ps after
the incremental global route. The hold repair (``repair_hold`` in ``flow/setup.tcl``) therefore
buffers the endpoint pins that the calls leave below the margin, at most three BUFx2 each, timed
with the stage's own parasitics. On T18's database two buffers gave +13.4 ps after the incremental
route. A first form of that loop read paths found before its edits and aborted a trial tree stage
(T21's first start), so the loop lists the endpoints by name before it edits (commit e3a0f79).

.. list-table::
   :header-rows: 1

   * - Stage
     - B9 (release 1.2 trial, commit 797326c)
     - T18 (commit 76ce9f8)
   * - Synthesis
     - 45,366 cells
     - 45,187 cells
   * - Placement repair
     - +20.49 ps
     - +22.07 ps
   * - Tree: hold buffers, setup and hold after repair
     - 1,737, +6.35 ps, +1.06 ps
     - 2,577, +10.74 ps, +3.02 ps
   * - Global route: wire, overflow
     - 0 overflow
     - 663,070 um, 0
   * - Global route: setup and hold after repair
     - +0.54 ps, +2.90 ps
     - +9.12 ps, -17.18 ps (one scan input)

Grade trials T19 to T21
-----------------------

T19 built the 900 MHz grade from commit 76ce9f8 to global route. Its tree repair ended at -19.3 ps
and its global route repair at -33.4 ps, against release 1.1's +14.8 and +39.4 ps (run N4, whose
tree and route N6 reproduced). The misses are enable paths into the snoop job clock gates and, after
global route, a few paths into the table's ``last_q`` registers, all from bank 1's request flops::

    -33.4  u_bank1.u_request_q[11]_reg -> u_snoop.g_job[1].u_gate.u_icg/ENA
           launch clock 361.7 ps, gate clock 177.5 ps (SS)
    -8.5   u_bank1.u_request_q[14]_reg -> u_table.last_q[9]_reg/D

A clock gate's clock pin sits at the top of its gated branch, so an enable path from an ungated
flop starts up to 190 ps after the gate is clocked. T20 tells whether the flow or the RTL caused
the loss: it is the grade built from commit d619096, with release 1.1's RTL and this flow.

.. list-table::
   :header-rows: 1

   * - Stage
     - N4 (release 1.1)
     - T20 (release 1.1's RTL, this flow)
     - T19 (changed RTL)
   * - Tree: setup before repair
     - -97.4 ps
     - -97.4 ps
     - -211.5 ps
   * - Tree: setup and hold after repair
     - +14.8 ps, -15.4 ps
     - +14.8 ps, +1.8 ps
     - -19.3 ps, +2.9 ps
   * - Global route: setup before repair
     - -48.3 ps
     - -100.7 ps
     - -62.8 ps
   * - Global route: setup and hold after repair
     - +39.4 ps, +2.9 ps
     - +48.6 ps, +2.7 ps
     - -33.4 ps, -3.9 ps

The flow as changed since release 1.1 closes release 1.1's RTL with more margin than before, so the
loss comes with the changed RTL's synthesis and placement, which put the snoop job gates' enable
paths at the limit of what sizing can repair.

T21 and T23 start from T19's placement. Their tree delays the clock of each gate whose enable misses
(``skew_clock_gates`` in ``flow/cts.tcl``, on for the grade with ``CTS_GATE_SKEW=4``): BUFx2 at the
gate's clock pin, about 18 ps each and at most four, while every path launched below the gate keeps
30 ps. The tree's setup repair runs once before the delay and again after it. T21 padded the gates
to zero slack::

    Clock tree: gate u_snoop.g_job\[2\].u_gate.u_icg enable -18.9 ps, launches below it 124.7 ps, 2 buffers
    Clock tree: gate u_snoop.g_job\[1\].u_gate.u_icg enable -18.1 ps, launches below it 86.0 ps, 2 buffers
    Clock tree: gate u_snoop.g_job\[0\].u_gate.u_icg enable -18.1 ps, launches below it 113.3 ps, 2 buffers
    Clock tree: gate u_snoop.g_job\[3\].u_gate.u_icg enable -5.6 ps, launches below it 87.5 ps, 1 buffers

Its tree ended at +19.1 ps and its global route at +5.7 ps, again at ``u_snoop.g_job[3]`` and
``g_job[1]``, the two gates with the fewest buffers. T23 pads toward the tree's margin (40 ps in the
grade) instead of zero, so those four gates take 4, 3, 4 and 3 buffers, and three more gates within
the margin take 2 each.

.. list-table::
   :header-rows: 1

   * - Stage
     - T19 (no delay)
     - T21 (to zero slack)
     - T23 (to the margin)
   * - Buffers ahead of clock gates
     - 0
     - 7 on 4 gates
     - 23 on 7 gates
   * - Tree: setup and hold after repair
     - -19.3 ps, +2.9 ps
     - +19.1 ps, +2.9 ps
     - +22.5 ps, +2.9 ps
   * - Global route: setup before and after repair
     - -62.8 ps, -33.4 ps
     - -19.9 ps, +5.7 ps
     - -4.4 ps, +11.4 ps
   * - Global route: hold after repair
     - -3.9 ps
     - +3.0 ps
     - +3.0 ps

T23's worst paths after global route are the enable of ``u_snoop.g_job[1]`` (+11.4 ps), whose delay
stopped at three buffers because a path launched below the gate had 86 ps, and bank 1's request
flops into the table's ``last_q`` registers (+18.3 ps and up). Release 1.1's N4 reached +39.4 ps at
the same stage and +13.8 ps at sign-off, so T23's margin is thin, and only a routed run can tell
whether the grade closes.

Clean-clone run T22
-------------------

T22 is ``make signoff FLOW_THREADS=13 SIGNOFF_FLAGS=--record`` in a fresh clone of commit 550f63a
beside the locked limits, with an empty build folder and HOME, started at 13:28. It was meant as the
base's sign-off run of these repairs, and it is recorded as a trial, because its sign-off failed
and the commits after it change the placement stage (below).

Synthesis, floorplan, power grid, placement and tree gave the same files as T18 at 6 threads, and
the global route the same figures with the hold repair's new step::

    Hold repair: u_bank0.l_line_q[10]_reg/SI at 3.8 ps after 1 buffers
    after timing repair  worst slack max 9.12  worst slack min 0.34

The placed and routed pictures are ``runs/place_t22.png`` and ``runs/final_t22.png`` (the pool in
magenta). The congestion map at global route (``runs/congestion_t22.png``) has its worst gcell at 135% of its
tracks, against B9's 127%, in the band west of the chain store as before. The detailed route reached
0 markers in its sixth round (20,125, 2,848, 1,959, 20, 7, 7, 0 markers), in 1 h 53 min with a peak
of 27.0 GB, against B9's ten rounds in 2 h 58 min. The route repair split 11 nets with 18 buffers,
and its routed edit needed all four passes (15, 1, 1 and 0 markers on routed nets by the check).
Its flavor passes swapped 13 cells faster and 169 slower, and its last one-corner listing read
setup +10.653 ps at SS and hold +5.004 ps at FF in func, +2.344 ps in shift.

Sign-off of the base::

    SIGNOFF FAIL plankton_dir (not signed off): 25 passed; failed: gatesim, grid, ir;
      not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail synth/test=ahb: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: [1945] ahb:
      ERROR responses for sizes and alignment
    fail pins: 1314 supply pins are on no net of their kind: spare_spread_3_13/VDD, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - B8 (release 1.1)
     - T22
   * - Setup at SS, func
     - +7.0 ps
     - +10.653 ps (the route repair's last listing: +10.653 ps)
   * - Hold at FF
     - +1.1 ps
     - +5.004 ps (func and shift; the route repair's listing: +5.004 and +2.344 ps)
   * - Port skew at SS, clock slew at TT
     - 57.1 ps, 48.2 ps
     - 54.4 ps, 44.6 ps
   * - Skew and insertion (own target check, extracted)
     - 66.0 ps, 234.2 ps
     - 79.4 ps, 247.0 ps
   * - SLVT share
     - 4.4%
     - 3.4% (1,836 of 54,212)
   * - Starting utilization
     - 51.9%
     - 52.1%, with 89.4 um2 of spares
   * - Power (estimate)
     - 74.1 mW
     - 73.9 mW
   * - Routing, DRC, LVS
     - clean
     - 0 routing markers, 0 DRC in the sampled windows, LVS pass

The route repair's last reading now equals sign-off's at both corners in func. The own checks gave
``own: 0 failed, 0 open``: the four-state simulation in each release order on the RTL and the
synthesized netlist, the reset-path check on the final and synthesized netlists, the scan shift
through all 16 chains, the pool check and the target check. The skew target passed by 0.6 ps.

The grid check found the supply pins of every dont_touch spare open: ``global_connect`` passes over
dont_touch cells, and the spare logic and ties are set dont_touch when they are created. The IR
check could then not count those cells' current and failed too. The pool now joins each spare's
VDD and VSS pins when it creates the cell (commit bb6d4d0). On T22's placed database that join left
no open supply pin on a spare (1,454 before). The placement stage then writes a different database,
so T22 no longer stands for the current commit, and no routed run of it exists.

The gate-level runs of ``test=ahb`` fail on both netlists from every start state, while the RTL run
of the same bench passes. A write of ``CTRL`` with ``HSIZE`` 000 ended with OKAY after wait states,
where it must get ERROR. The equivalence and RTL checks passed on the same netlists, and the
netlist's decode is right: ``OR5x1 _50310_`` takes ``ahb_hsize`` and ``ahb_haddr[1:0]`` and feeds
``state_next[2]``, and no FSM was recoded (``Not marking plankton_dir.u_ahb.state as FSM state
register: Register is connected to module port.``). A rebuild of the same gate-level bench with a
trace of the slave showed that net (``n_so1753`` in the flattened netlist) at 0 for the whole run,
while ``ahb_hsize`` went to 000 and other nets of the same inputs followed it::

    2440350 posedge state=001 next=100 hsize=000 haddr=00 htrans=10 hsel=1 hready=1 hwrite=1 ... n1753(unsup)=0

In the generated C++ that net is assigned only in the initial settle code, never in the run-time
evaluation. It depends on nothing but bus inputs that the bench writes through its interface. A
small case built to show the same defect simulated correctly, so the Verilator fault is not yet
confirmed apart from this bench.

The bench now drives ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize`` and
``ahb_hwdata`` from variables of the bench module. A process copies them from the interface and then
waits for a change of those interface members. A first version copied them in ``always_comb``, but
Verilator read the interface members straight through it, the net was still assigned only in the
settle code, and ``test=ahb`` failed as before. With the waiting process the net is assigned in the
run-time evaluation. A search of the generated C++ of both netlists' benches found no other net of
the slice assigned in the settle code alone (the decode net is ``n_so1753`` in the synthesized
netlist and ``n_so1756`` in the final one), and after the change it found none. The ports of the
core side are still wired to the interface.

``signoff run --only gatesim`` on T22's synthesized netlist and final database, before and after:

.. list-table::
   :header-rows: 1

   * - Bench
     - gatesim
     - ``test=ahb`` (seed 1, synthesized netlist)
   * - Ports wired to the interface
     - ``FAIL gatesim 22 of 24 items passed``, ``synth/test=ahb`` and ``final/test=ahb`` fail from
       seed1, seed2, seed3 and ones
     - ``[1972] 2465350 ERROR transfer of size 0 at 000 answered OKAY``
   * - Ports driven from the waiting process
     - ``PASS gatesim 24 of 24 items passed``
     - ``[1945] ahb: ERROR responses for sizes and alignment``, then ``BENCH PASS``

On the changed bench the RTL checks still pass (lock, design, bench, coverage at 99.8% of lines and
99.7% of branches, mutants 30 of 30 and 20 of 20 caught), and so do the ECO revision's design and
bench checks with ``eco/tb.patch`` applied unchanged. The four-state simulation on the RTL and on
T22's synthesized netlist and the scan shift through T22's placed database, which instance the slice
the same way, pass too. Grid and IR were not run again, because they need a new layout.
