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

Grade trials T24 to T26
-----------------------

T23's worst paths all start at bank 1's request flops, which sit below ``u_bank1.u_gate_u`` and were
the latest sinks of the tree at global route (``u_request_q[10]`` to ``[18]`` at 345 to 353 ps, the
rising-edge spread of the tree 273 to 387 ps), while their own inputs kept 280 to 490 ps::

    u_bank1.u_request_q[11]_reg clk 352.3 D 490.6 Q 12.4
    u_bank1.u_request_q[12]_reg clk 351.7 D 490.8 Q 11.4
    START u_bank1.u_request_q[12]_reg/QN   11.4 u_snoop.g_job[1].u_gate.u_icg/ENA
    START u_bank0.u_hit_q_reg/QN           12.0 u_snoop.g_job[1].u_gate.u_icg/ENA
    START u_bank1.u_request_q[11]_reg/QN   12.4 u_snoop.g_job[1].u_gate.u_icg/ENA

The enable path is 921 ps of logic, most of it a chain of eleven OR and OA cells that synthesis
built, so sizing can take little more from it. The tree can instead clock those flops earlier.
``advance_launches`` in ``flow/cts.tcl`` (``CTS_LAUNCH_ADVANCE``, the most flops in a round) moves
each scan flop that launches a path below the tree's margin from its leaf net onto the net ahead of
its leaf buffer, where its inputs keep the margin and 30 ps beyond the advance, so that it stays
below the same clock gate and about 25 to 40 ps earlier. At most four flops go onto one net. The
three trials start from T19's placement with the grade's settings and ``CTS_LAUNCH_ADVANCE=32``, in
clones of their own at 2 threads (T24, T25) and 4 (T26), beside run B10.

T24 moved five flops after the tree's second repair::

    Clock tree: u_bank1.u_request_q[11]_reg launches at 22.6 ps, inputs 501.6 ps, advanced 34.6 ps onto clknet_1_0_0_u_bank1.u_clk
    Clock tree: u_bank1.u_request_q[12]_reg launches at 26.9 ps, inputs 494.5 ps, advanced 27.8 ps onto clknet_1_0_0_u_bank1.u_clk
    Clock tree: u_bank1.u_request_q[15]_reg launches at 31.3 ps, inputs 438.6 ps, advanced 27.5 ps onto clknet_1_0_0_u_bank1.u_clk
    Clock tree: u_bank1.u_request_q[10]_reg launches at 33.7 ps, inputs 449.2 ps, advanced 39.4 ps onto clknet_1_1_0_u_bank1.u_clk
    Clock tree: u_bank1.u_request_q[14]_reg launches at 34.9 ps, inputs 418.0 ps, advanced 27.2 ps onto clknet_1_0_0_u_bank1.u_clk

Its global route ended at +45.9 ps with no overflow. The worst paths then start at the flops left on
their leaves, ``u_request_q[16]`` and ``[17]`` and ``u_hit_state_q[1]``, all into ``g_job[1]``'s
enable, with a broad band of other paths from 46 to 50 ps. T25 allowed eight flops onto one net, so
``u_request_q[13]`` moved as well, and ended at +20.7 ps, at ``u_request_q[16]`` once more: after
the advance and its repair, the flops that were above the margin when the advance ran set the worst
paths, and how far the repair gets on the OR chain varies by more than the advance itself. T26
therefore runs a second round after the repair, which takes the flops that then launch the worst
paths (four onto one net in each round, each flop moved once).

T26's first round moved the same five flops as T24, and its second round, after the repair, moved
``u_request_q[16]``, ``[17]`` and ``[13]``, ``u_hit_q`` and ``u_hit_vector_q[0]``. Its global route
ended at +32.4 ps, between T25's and T24's.

.. list-table::
   :header-rows: 1

   * - Stage
     - T23 (no advance)
     - T24 (one round, four a net)
     - T25 (one round, eight a net)
     - T26 (two rounds)
   * - Flops advanced
     - 0
     - 5
     - 6
     - 10
   * - Tree: setup and hold after repair
     - +22.5 ps, +2.9 ps
     - +11.9 ps, +0.7 ps
     - +5.2 ps, +0.7 ps
     - +11.9 ps, +2.4 ps
   * - Global route: setup and hold after repair
     - +11.4 ps, +3.0 ps
     - +45.9 ps, +3.0 ps
     - +20.7 ps, +3.0 ps
     - +32.4 ps, +3.2 ps

Each variant clears the paths from the flops that it moves, and the worst path then starts at a
flop that it left or at the next band (46 to 50 ps in T24, from ``u_ingress``, ``u_arb0`` and bank
1's valid flops). The differences between the variants at global route are larger than the advance
itself, so they come from how far the repairs get on the OR chain, not from the flops moved. The
grade keeps T24's form (``CTS_LAUNCH_ADVANCE=32``, one round, four a net), since the flow repeats a
run exactly from the same placement, and T19's placement is the one that ``make grade-signoff``
builds from this RTL: the same synthesis and placement scripts, and the stages through the tree's
second repair gave the same figures at 2, 4 and 6 threads (T23 to T26). None of these trials was
routed.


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

Clean-clone run B10
-------------------

B10 is ``make signoff FLOW_THREADS=13 SIGNOFF_FLAGS=--record`` in a fresh clone of commit 765f3d2
beside the locked limits, with an empty build folder and HOME, started at 17:32. During its detailed
route the clone was fast-forwarded to 9b855f5, which changes only the bench (the gate-level fix
above) and the records, and the ECO revision's sources were copied and synthesized again from it
(the same ``synth.v``, md5 0cd31e80). No layout stage reads the bench.

Synthesis gave T22's ``synth.v`` (md5 af4f163e), and placement the database with the spares'
supply pins joined. The stages read::

    Placement:     before timing repair -54.44 ps, after +22.07 ps
    Clock tree:    before timing repair -118.23 ps, after +10.74 ps (hold +3.02 ps)
    Global route:  before timing repair -47.73 ps, after +9.12 ps (hold +0.34 ps), no overflow
    Detailed route: 0 markers left after at most 16 rounds (1 h 15 min, peak 28.0 GB)
    Route repair: 11 nets split with 18 buffers; routed edit clean in 4 passes (15, 1, 1, 0 markers by the check)
    Flavor paths: mode func, slow corner alone, worst setup 10.653 ps, 0 paths under 5.0 ps
    Flavor paths: mode func, fast corner alone, worst hold 5.004 ps, 0 paths under 5.0 ps
    Flavor paths: mode shift, fast corner alone, worst hold 2.344 ps, 1 paths under 5.0 ps

The flavor passes swapped 13 cells faster and 167 slower (T22: 13 and 169). The final netlist is
T22's but for the flavors of two hold buffers, two flops and 42 fillers, and the placed, routed and
congestion pictures are byte for byte T22's (``runs/place_t22.png``, ``runs/final_t22.png``,
``runs/congestion_t22.png``). Sign-off of the base::

    SIGNOFF PASS plankton_dir: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  gatesim      24 of 24 items passed, 632 s
    PASS  grid         7 of 7 items passed, 58 s
    PASS  ir           2 of 2 items passed, 638 s
    figures: setup_slack_ns=0.010653 hold_slack_ns=0.005004 power_mw=73.886 synth_cells=50794
    own: 0 failed, 0 open

.. list-table::
   :header-rows: 1

   * - Figure
     - B8 (release 1.1)
     - B10
   * - Setup at SS, func
     - +7.0 ps
     - +10.653 ps, ``u_bank1.a_valid_q`` to ``u_egress.ack_memory_data_q[29]``
   * - Hold at FF
     - +1.1 ps
     - +5.004 ps (func and shift), ``u_bank0.w_row_q[12]`` to ``u_bank0.u_tag.u_macro/wd_in[12]``
   * - Port skew at SS, clock slew at TT
     - 57.1 ps, 48.2 ps
     - 54.4 ps (mean 282.7 ps), 44.6 ps
   * - Signal slew at SS
     - 312.7 ps
     - 300.9 ps
   * - Skew and insertion (own target check, extracted)
     - 66.0 ps, 234.2 ps
     - 79.4 ps, 247.0 ps
   * - SLVT share
     - 4.4%
     - 3.4% (1,836 of 54,212)
   * - Static IR drop, VDD and VSS
     - 2.03%, 2.34%
     - 2.04%, 2.36% (16.5 mV)
   * - Power (estimate)
     - 74.1 mW
     - 73.9 mW
   * - Scan
     - 15 chains of 546 or 545 and 53 on ``hclk``
     - 11 chains of 550, 4 of 549 and 67 on ``hclk`` (8,313 flops, the 70 spares included)
   * - Routing, DRC, LVS
     - clean
     - 0 routing markers, 0 DRC in the sampled windows, LVS pass

The skew target passed by 0.6 ps, as in T22. The own checks are the four-state simulation in each
release order on the RTL and the netlist, the reset-path check on the final and synthesized
netlists, the scan shift through all 16 chains, the pool check and the target check.

The ECO revision's stage stopped on its own last check, the compare of the patched layout netlist
with the ECO netlist::

    Simulation: 16 endpoints differ in 10240 random patterns, 0 are new, 4 are missing
    Simulation: 4 register inputs or outputs differ, first spare_spread_11_2/D
    Error: eco.tcl, 809 child process exited abnormally

The global route's hold repair had put a BUFx2 between four spare flops (``spare_spread_11_2``,
``14_1``, ``21_2`` and ``9_2``) and the next scan input, and the check's test for an idle spare
accepted only scan inputs and scan-out port buffers as loads. So those four spares stayed in the
compare, where the ECO netlist has none. The test now follows buffers whose outputs are scan-only
as well (commit 405cf67). On the same patched netlist the compare then finds 697 idle spares (693
before), and 16 endpoints differ, all of them scan outputs, with none new or missing. The make was
stopped, and ``make eco-views eco-signoff-run SIGNOFF_FLAGS=--record`` built and judged the ECO
revision in the same clone at 11 threads.

The ECO patched 12 flops, 51 cells and 9 pins, added 6 port buffers and 10 hold buffers (79 cells,
farthest 37.17 um from a directory macro), and put the six new write data flops on chain 15 and
the six threshold flops on chain 6. Its routed edit then did not converge::

    Routed edit: 199 nets edited, 114 wires stripped, 0 local nets given guides
    Routed edit: pass 1, 199 nets routed, 12 router markers, 33 markers on routed nets by the check
    Routed edit: pass 2, 304 nets routed, 0 router markers, 47 markers on routed nets by the check
    Routed edit: pass 3, 380 nets routed, 0 router markers, 42 markers on routed nets by the check
    Routed edit: pass 4, 464 nets routed, 0 router markers, 67 markers on routed nets by the check
    ECO: 67 route markers left

On release 1.1's base the same edit routed 220 nets with 16, 3, 3 and 5 markers by the check
(trial E7, ``runs/closure.rst``), and sign-off found none. The base now carries the spare pool, whose
south and center groups stand at the write data register, the ``ahb_hwdata[13:8]`` pins and the
control register, where the ECO's new cells go, and the edit grew instead of settling. Sign-off of
the ECO revision::

    SIGNOFF FAIL plankton_dir_eco (not signed off): 27 passed; failed: routing, drc;
      not applicable: antenna, rebuilt, levels, faults, record
    fail rules/Lef58EolKeepOut/M4: 18 ..., rules/Corner_Spacing/M2: 12 ..., 47 markers in all
    fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (87.77, 16.19)
    figures: setup_slack_ns=0.010588 hold_slack_ns=0.004192 cells_added=79 power_mw=73.894
    ECO check: 79 cells added, 0 moved, 0 resized (79 of at most 200), 0 removed, farthest 37.17 um (at most 40.0)
    scan_shift_sim: PASS, 16 chains and 8325 flops shifted

All 47 router-rule markers lie between x 33 and 123 um and below y 52 um. Every other check passed,
and so did the ECO's own checks (extent, scan shift with chains 6 and 15 at 556 and 73 flops, the
pool check). Both misses stand in ``signoff/pending``. ``runs/signoff.csv`` holds B10's figures for
both revisions, the ECO's from this failed run.

Trial T27: the ECO database routed again whole
----------------------------------------------

T27 destroyed every signal and clock wire of B10's ECO database (``build/eco/route_eco.odb``, 54,633
wires) and ran ``flow/route.tcl`` on it at 11 threads, with the guides that the ECO stage left in
the database. The router reached 0 markers in its seventh round, in 1 h 18 min with a peak of
23.8 GB::

    Number of violations = 19844, 2744, 2136, 50, 1, 1, 0
    Detailed route: 0 markers left after at most 16 rounds

The stage then stopped on its pool check (``727 spare cells in a build without the pool``), because
the trial did not set ``SPARE_POOL``, so it wrote no database. Its timing, extraction and sign-off
were not run. A whole detailed route of the ECO revision in place of the routed edit is the
candidate fix for the ECO's routing.

Run B11: the ECO revision routed whole
--------------------------------------

B11 builds and judges the ECO revision on B10's base in a fresh clone of commit a7f5877 beside the
locked limits, with an empty HOME. That commit adds the whole route to the ECO stage
(``flow/route_whole.tcl``): when the routed edit leaves markers, every signal and clock wire is
destroyed and the database is routed again from its guides, as in T27. The base was not built
again: B10's ``build/plankton_dir`` and ``build/flow`` were copied into the clone's empty build
folder, and ``make -o build/plankton_dir/route_eco.odb FLOW_THREADS=8 FLOW_TIMEOUT=7200 eco-views``
built the ECO revision from them (``FLOW_TIMEOUT`` doubled because the whole route was held stopped
from 00:02 to 02:32, while N7 routed, since two routes do not fit in 47 GB together). The ECO's
synthesis gave B10's ``synth.v`` (md5 0cd31e80), and the stage up to the routed edit repeated
B10's, markers included::

    ECO: patch of 12 flops, 51 cells, 9 pins moved
    ECO: 63 cells added, 0 cells left without loads removed; 6 port buffers, 10 hold buffers
    Routed edit: pass 1 to 4, 199 to 464 nets routed, 33, 47, 42 and 67 markers on routed nets by the check
    ECO: the routed edit left 67 markers, so the whole database is routed again
    Route whole: 54633 wires destroyed, every net with pins to join has guides
    Number of violations = 19844, 2744, 2136, 50, 1, 1, 0   (1 h 16 min at 8 threads, peak 24.2 GB)
    ECO: 0 drivers swapped faster for slew, 0 nets over 300.0 ps left
    ECO: 0 cells swapped slower for hold, 1 paths under 3.0 ps with no cell to swap (u_ahb.reset_q_reg/SI, +2.840 ps in shift)
    extracted, after the ECO: worst slack max 8.04 ps, worst slack min 3.06 ps

The router's rounds gave T27's counts exactly, at 8 threads where T27 ran 11. The stage's message
then read ``0 markers left route markers left``, a parsing fault of the count that changed nothing
else (mended in commit 95e7a3f). The views were rebuilt and ``View modes: PASS``.

The first sign-off, ``make -o build/plankton_dir/route_eco.odb eco-signoff-run`` with
``SIGNOFF_FLAGS=--record``, found nothing under either of the two pending rows of B10's misses::

    SIGNOFF FAIL plankton_dir_eco (not signed off): 27 passed; failed: routing, drc
    fail pending/*: nothing fails under the pending row plankton_dir_eco:routing: remove the row
    fail pending/*: nothing fails under the pending row plankton_dir_eco:drc: remove the row

Its ECO check and scan shift passed. Its pool check, run by a make below without the ``-o``, began
to rebuild the base from synthesis, since the copied databases are older than the clone's scripts,
and was stopped before it wrote a placement; the rewritten ``synth.v`` equalled B10's (md5
af4f163e), and B10's floorplan and grid databases were copied back. The rows were removed (commit
9d5a915), the clone fast-forwarded to it, and the four steps of ``eco-signoff-run`` were run one by
one, the pool check as ``make -o build/eco/final.odb spares``::

    SIGNOFF PASS plankton_dir_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  frozen       6 of 6 items passed
    figures: setup_slack_ns=0.008043 hold_slack_ns=0.003056 cells_added=79 power_mw=73.902
    ECO check: 79 cells added, 0 moved, 0 resized (79 of at most 200), 0 removed, farthest 37.17 um (at most 40.0)
    scan_shift_sim: PASS, 16 chains and 8325 flops shifted
    Spares: PASS, every spare placed, tied and unloaded, counts as specified

.. list-table::
   :header-rows: 1

   * - Figure
     - B10's ECO revision (routed edit)
     - B11
   * - Setup at SS, func
     - +10.588 ps
     - +8.043 ps, ``u_bank1.a_valid_q`` to ``u_egress.ack_memory_data_q[29]``
   * - Hold at FF
     - +4.192 ps
     - +3.056 ps (func and shift), ``u_bank1.w_alloc_index_q[2]`` to ``u_bank1.u_mask_q[7]``
   * - Port skew at SS, clock slew at TT
     - 54.4 ps, 44.6 ps
     - 54.5 ps (mean 282.4 ps), 45.2 ps
   * - Signal slew at SS
     - 300.9 ps
     - 311.7 ps (``place7776/A``)
   * - Static IR drop, VDD and VSS
     - 2.04%, 2.36%
     - 2.04%, 2.36% (16.5 mV)
   * - Power (estimate)
     - 73.9 mW
     - 73.9 mW
   * - Cells
     - 79 added, none moved, resized or removed
     - the same (extent check: farthest 37.17 um, 79 of at most 200)
   * - Scan
     - chains 6 and 15 at 556 and 73 flops, 8,325 in all
     - the same; all 16 shift in simulation
   * - Routing, DRC, LVS
     - 47 router-rule markers, 2 DRC markers (M4.S.2)
     - 0 routing markers, 0 DRC in the sampled windows, LVS pass

Setup lost 2.5 ps and hold 1.1 ps against the routed edit, since every net was laid again. The frozen
check passed on pins, pin order, outline, clock tree and placement: the whole route changes wires
only. ``runs/signoff.csv`` holds B11's figures for ``plankton_dir_eco``.

Clean-clone run N7: the 900 MHz grade
-------------------------------------

N7 is ``make grade-signoff FLOW_THREADS=12 SIGNOFF_FLAGS=--record`` in a fresh clone of commit
c714e41 beside the locked limits, with an empty build folder and HOME, from 23:27 to 02:47. Its
synthesis and placement gave T19's files (``synth.v`` md5 94c2adf8, the same placement report), and
its tree moved T24's five flops and reproduced T24's figures::

    Placement:     before timing repair -161.03 ps, after +27.70 ps
    Clock tree:    4 snoop job gates delayed by 3 or 4 buffers, 3 more gates by 2; 5 launching flops advanced one level
    Clock tree:    before timing repair -211.55 ps, after +11.92 ps (hold +0.72 ps)
    Global route:  before timing repair -26.46 ps, after +45.86 ps (hold +3.02 ps), no overflow
    Detailed route: 0 markers left after at most 16 rounds (21,719, 3,807, 3,027, 330, 97, 39, 10, 10, 0;
                    1 h 51 min, peak 28.0 GB)
    Route repair:  3 clock nets split; 229 cells swapped slower for hold
    Flavor paths:  mode func, slow corner alone, worst setup 25.665 ps
    Flavor paths:  mode func, fast corner alone, worst hold 2.399 ps; mode shift 2.814 ps

The routed picture is ``runs/final_n7.png``. Sign-off::

    SIGNOFF FAIL plankton_dir_900 (not signed off): 27 passed; failed: clocks;
      not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail port_skew/func/SS/clk: 0.071529 ns (at most 0.05555), u_snoop.g_job[0].job_q[98]_reg/CLK
      at 0.3532, mean 0.2816; 4 of 329 port registers over
    fail slew/func/TT: 101.25 ps (at most 60), u_bank0.w_set_q[2]_reg/CLK; 1 of 8255 pins over
    (slew/shift/TT the same)
    figures: setup_slack_ns=0.025665 hold_slack_ns=0.002399 power_mw=78.09 synth_cells=48873
    own: 1 failed, 0 open
    FAIL  clock_skew: 105.8 ps over 8205 sinks, u_regs.g_counter[3].count_high[0]_reg/CLK at 170.2
      to u_snoop.g_job[0].job_q[119]_reg/CLK at 275.9 (at most 80, extracted)

.. list-table::
   :header-rows: 1

   * - Figure
     - N6 (release 1.1's grade)
     - N7
   * - Setup at SS, func
     - +13.8 ps
     - +25.7 ps, ``a_bank_q`` to ``u_chain.u_store.u_macro/addr_in[0]``
   * - Hold at FF
     - +5.0 ps
     - +2.4 ps (func)
   * - Port skew at SS (limit 55.6 ps)
     - 33.8 ps
     - 71.5 ps (mean 281.6 ps), 4 of 329 port registers over, the worst ``u_snoop.g_job[0].job_q[98]`` at 353.2 ps
   * - Clock slew at TT (limit 60 ps)
     - 39.2 ps
     - 101.3 ps at ``u_bank0.w_set_q[2]_reg/CLK``, 1 pin over
   * - Skew and insertion (own target check, extracted; skew at most 80 ps)
     - 59.5 ps, 215.6 ps
     - 105.8 ps, 275.9 ps
   * - Signal slew at SS
     - 275.3 ps
     - 275.2 ps
   * - SLVT share
     - 7.8%
     - 8.0% (4,346 of 54,016)
   * - Static IR drop, VDD and VSS
     - 2.15%, 2.49%
     - 2.17%, 2.50% (17.5 mV)
   * - Power (estimate)
     - 77.8 mW
     - 78.1 mW
   * - Routing, DRC, LVS
     - clean
     - 0 routing markers, 0 DRC in the sampled windows, LVS pass

Setup, hold, routing, DRC, LVS, grid, IR, gatesim and the rest passed, and so did the other own
checks: the four-state simulation in each release order on the RTL and the netlist, the reset-path
check on the final and synthesized netlists, and the scan shift through all 16 chains (8,243
flops). ``make grade-views`` rebuilt the views and ``View modes: PASS``.

Two causes lie behind the three misses:

- The grade closes the snoop job gates' enables by useful skew: ``CTS_GATE_SKEW=4`` gave
  ``u_snoop.g_job[0]`` and ``[2]`` four delay buffers each and ``[1]`` and ``[3]`` three (about 18 ps
  each), after their enables missed by 18.1 to 18.9 ps at the tree. The registers below those gates
  include the snoop jobs' port registers, which the port budgets bound to 55.6 ps round the mean
  arrival, and the latest sinks of the whole tree, so the same delay that closes the enables breaks
  the port skew at SS and the block's skew target. The launch advance, which came after the gate
  delay and took its five flops 27 to 39 ps earlier, has not been tried without the gate delay.
- The route repair split ``clknet_4_15_0_u_bank0.u_gate_w.gclk`` (4 loads, 64.8 ps at SS against
  its 50 ps target) by copying its driver at (41.1, 54.0) um. The driver kept
  ``u_bank0.w_row_q[74]`` at (33.5, 69.1) um and ``u_bank0.w_set_q[2]`` at (117.4, 77.2) um, 76 um
  away, whose clock pin then read 101.3 ps at TT. The split cuts the loads into groups of equal
  count along their longer extent and does not check the slew that it leaves.

The grade of the current RTL is therefore not signed off, and ``signoff/pending`` carries it with
these figures. ``runs/signoff.csv`` holds N7's figures for ``plankton_dir_900``.

Grade trial T28: the launch advance without the gate delay
----------------------------------------------------------

T28 starts from N7's placement (T19's) with the grade's settings but ``CTS_GATE_SKEW=0``, in a clone
of commit b3ea204 at 4 threads, beside run B11's detailed route, to global route. Without the
delay buffers the advance takes 19 flops (five in N7), all it finds below the margin with room at
their inputs, and still the job gates' enables miss::

    Clock tree: 19 launching flops advanced one level
    Clock tree:    after timing repair -52.41 ps (hold +2.79 ps)
    Global route:  before timing repair -111.36 ps, after -9.04 ps (hold -0.41 ps), no overflow
    -9.0 u_bank1.u_request_q[11]_reg to u_snoop.g_job[1].u_gate.u_icg
    -5.8 u_bank1.u_request_q[11]_reg to u_snoop.g_job[2].u_gate.u_icg
    -4.0 u_bank1.u_request_q[11]_reg to u_snoop.g_job[0].u_gate.u_icg

So the gate delay is what closes the enables, and N7's three or four buffers a gate are about
three times what T28 lacks. A grade with one delay buffer a gate and the advance (about 18 ps more
at each enable than T28, and about 54 ps less at the job registers than N7) is the next trial. It
needs a routed clean-clone run of about 3 h 20 min, which was not started after B11.

Grade trial T29: one delay buffer a gate
----------------------------------------

T29 repeats T28 with ``CTS_GATE_SKEW=1``, in a clone of commit 95e7a3f at 4 threads: each of the
seven gates that N7 delayed takes one buffer, and the advance then moves six flops::

    Clock tree: 7 gates delayed by 1 buffer each; 6 launching flops advanced one level
    Clock tree:    after timing repair -26.85 ps (hold +2.86 ps)
    Global route:  before timing repair -80.29 ps, after +25.31 ps (hold -3.64 ps), no overflow
    hold -3.6 ps: u_bank0.w_vector_q[63]_reg to u_bank0.u_sharers_1.u_macro

Setup at global route is 20.6 ps below N7's +45.9 ps, which signed off at +25.7 ps, and one hold
path into a macro input is left for the route repair, whose flavor swaps took N7 from -4.77 ps to
+2.40 ps. With a quarter of N7's delay on the snoop job gates, their port registers should lie
about 54 ps earlier; T29 was not routed, so its port skew, clock skew and slews are not known.

Run N8: the 900 MHz grade with one delay buffer a gate
------------------------------------------------------

N8 is ``make grade-signoff FLOW_THREADS=12 SIGNOFF_FLAGS=--record`` in a fresh clone of commit
63911d7 beside the locked limits, with an empty build folder and HOME, from 05:39. Commit 63911d7
sets ``CTS_GATE_SKEW=1`` for the grade (T29's form) and forms a clock net's split groups by
distance (``flow/slew_split.tcl``). Synthesis gave N7's ``synth.v`` (md5 94c2adf8) and placement
N7's figures; the tree and global route repeated T29's choices::

    Placement:     before timing repair -161.03 ps, after +27.70 ps
    Clock tree:    4 snoop job gates and 3 more gates delayed by 1 buffer each; 6 launching flops advanced one level
    Clock tree:    before timing repair -211.55 ps, after -26.85 ps (hold +2.86 ps)
    Global route:  8 clock nets split (12 buffers), 5 left over 45 ps in the estimate
    Global route:  before timing repair -80.29 ps, after +31.20 ps (hold -3.64 ps), no overflow
    Detailed route: 0 markers left after at most 16 rounds (21,597, 3,762, 2,926, 205, 99, 18, 4, 4, 0;
                    1 h 58 min, peak 26.4 GB, 549,379 um of wire)

The first route repair, at commit 63911d7, split ``clknet_leaf_17_clk_tap_net`` (3 loads, 65.2 ps at
its worst load against the 50 ps clock target). Its loads were the input of a snoop job gate's
delay buffer, which gave that worst figure, and the clock pins of two table entry gates, which do not
count. Copying the driver moved the branches below all three, and hold at FF went from -2.61 ps
before the split to -18.90 ps (244 paths under the 5 ps target). Thirteen passes of flavor swaps
(694 cells slower) left -5.68 ps with 59 paths under the target, and the run was stopped before its
fill stage. Commit c9cc889 makes the route repair judge a clock net by its registers' and SRAMs'
clock pins against the clock target, and the inputs of its tree buffers against the signal target,
as sign-off bounds them; the global route's split, which hold repair follows, judges as before, by
the same code path. The clone was fast-forwarded to c9cc889, ``grt.odb`` and ``route.odb`` were
touched so that make kept them, and ``make grade-gds`` and ``make -k -j3 grade-views grade-images
grade-signoff-run`` ran the rest from 09:07::

    Route repair:  0 nets over their slew targets; 226 cells swapped slower for hold in 4 passes
    Flavor paths:  mode func, slow corner alone, worst setup 27.155 ps
    Flavor paths:  mode func, fast corner alone, worst hold 5.002 ps; mode shift 5.383 ps

Sign-off then stopped at once with ``SIGNOFF ERROR: signoff/pending: plankton_dir_900:targets:
clock_skew must name one check of this configuration``: the pending file may name only sign-off's
own checks, and the own target check had passed. Commit 12f6f9f empties the pending file, and
``make grade-signoff-run SIGNOFF_FLAGS=--record`` in the clone, fast-forwarded to it, gave from 09:43
to 10:04::

    SIGNOFF PASS plankton_dir_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.027155 hold_slack_ns=0.005002 power_mw=78.02 synth_cells=48873
    own: 0 failed, 0 open
    PASS  clock_skew: 61.7 ps over 8205 sinks, u_regs.g_counter[3].count_high[0]_reg/CLK at 170.2
      to u_bank1.u_sharers_0.u_macro/clk at 231.9 (at most 80, extracted)

.. list-table::
   :header-rows: 1

   * - Figure
     - N7
     - N8
   * - Setup at SS, func
     - +25.7 ps
     - +27.2 ps, ``u_chain.free_slot_q[4]`` to ``u_chain.free_slot_q[0]``
   * - Hold at FF
     - +2.4 ps (func)
     - +5.0 ps (func and shift), ``u_snoop.g_job[1].job_q[39]`` to ``u_snoop.g_job[0].job_q[31]/SI``
   * - Port skew at SS (limit 55.6 ps)
     - 71.5 ps, 4 of 329 port registers over
     - 38.2 ps (mean 279.6 ps), ``u_bank1.u_hit_vector_q[29]`` at 317.8 ps, none over; 32.8 ps at TT, 30.8 ps at FF
   * - Clock slew at TT (limit 60 ps)
     - 101.3 ps, 1 pin over
     - 34.5 ps at ``u_bank1.l_mask_q[2]_reg/CLK``, none of 8,255 over
   * - Skew and insertion (own target check, extracted; skew at most 80 ps)
     - 105.8 ps, 275.9 ps
     - 61.7 ps, 231.9 ps
   * - Signal slew (limit 320 ps)
     - 275.2 ps
     - 263.4 ps at SS, none over
   * - SLVT share
     - 8.0%
     - 8.4% (4,541 of 53,813)
   * - Static IR drop, VDD and VSS
     - 2.17%, 2.50%
     - 2.17%, 2.50% (17.5 mV)
   * - Power (estimate)
     - 78.1 mW
     - 78.0 mW
   * - Routing, DRC, LVS
     - clean
     - 0 routing markers, 0 DRC in the 63 sampled windows, 0 LVS shorts or opens

The other own checks passed: the four-state simulation in each release order on the RTL and the
netlist, the reset-path check on the final and synthesized netlists (50 handshake registers and
3 clock gates), and the scan shift through all 16 chains (8,243 flops). ``make grade-views`` rebuilt
the views and ``View modes: PASS``. The routed picture is ``runs/final_n8.png``; ``runs/signoff.csv``
holds N8's figures for ``plankton_dir_900``.

N8 is a clean-clone run through detailed routing only. Its route repair and later stages ran at
commit c9cc889 on that routed database, and its sign-off at commit 12f6f9f, which changes only the
pending file. Built from c9cc889 in one run, the global route would take the same path through
``slew_nets`` and ``split_slew_nets``, since the change leaves the global route's reading as it was;
that run was not made.
