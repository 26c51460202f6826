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
