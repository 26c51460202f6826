Plankton-DIR specification
==========================

Plankton-DIR is the blocking directory home slice of a scale-up node controller. The controller joins
64 caching agents across four sockets and interleaves lines over eight home slices, and this block is
one of them. The slice keeps, for every line that maps to it, the agents that hold it, orders the
requests to each line, and sends the snoops, responses and memory requests that each request needs.
A line under transaction is busy in the transaction table, and later requests to it wait on a
per-line chain until the owner's writeback, the owner's forward or the last invalidation ack makes it
stable again.

The block is built in ASAP7 as one flat level, ``plankton_dir``, with its core clock at 800 MHz at
the SS corner (0.63 V, 100 C), eleven SRAM macros and about 48,000 standard cells.

The port, message and register behaviour is in the Plankton-DIR interface document. The protocol and
pipeline decisions are in the Plankton-DIR protocol and pipeline document. Integration rules are in
the Plankton-DIR integration notes.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Placed in
   * - Ingress for requests and acks
     - ``dir_ingress``
     - Center, north
   * - Entry arbiters
     - ``dir_bank_arbiter`` (2)
     - Center, beside each bank
   * - Directory banks
     - ``dir_bank`` (2) with ``dir_next_state``
     - Channel of each bank sandwich
   * - Transaction table
     - ``dir_txn_table``
     - Center
   * - Chain store
     - ``dir_chain_store``
     - Center, lower half, with its macro
   * - Snoop sequencer
     - ``dir_snoop_seq``
     - Center
   * - Egress
     - ``dir_egress``
     - Center, north (snoops and responses), east strip (memory requests)
   * - Configuration and counters
     - ``dir_ahb_slave``, ``dir_regs``
     - Center, south

Each bank reads four ways of tag and state from a fakeram_256x128 and the four sharer vectors from
four fakeram_256x64. The chain store is one more fakeram_256x64.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - Directory
     - 2 banks x 256 sets x 4 ways
     - 2,048 lines tracked; a way is 32 bits (28-bit tag, 2-bit state, NRU bit, reserved bit)
   * - Sharer vector
     - 64 bits per way
     - One bit per agent
   * - Transaction table
     - ``TT_ENTRIES`` entries, 32 planned
     - Bounds the transactions in flight; 24 to 36 accepted after the first synthesis
   * - Chain store
     - 256 slots
     - One empty tail slot per live INV or FWD entry (an EVICT entry takes none), so at least 220
       requests can wait
   * - Request queue
     - 4 per bank
     - Two lookups of a bank in flight and two waiting keep one lookup per bank every two cycles
   * - Ack buffer
     - 8
     - Equals the credits returned; one ack is consumed per cycle

The table is the largest unit and moves the size most. The first synthesis of the whole RTL gave
37,818 logic cells (buffers and ties aside) at 32 entries, so ``TT_ENTRIES`` is set to 36, the
largest accepted size. With the balanced mapping of the current synthesis script the netlist then
holds 44,779 logic cells, 6.7% under the planned 48,000. The design is not padded to close the gap,
and its function is not cut.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk``, southwest corner
     - 1.25 ns in ``func``, 10 ns in ``shift``
     - Everything except the AHB-Lite slave
   * - ``hclk``
     - ``hclk``, south edge
     - 5 ns in ``func``, 10 ns in ``shift``
     - AHB-Lite slave and its half of the register access handshake

The clocks are asynchronous. The crossings are the register access handshake (address, write data and
read data held and qualified by synchronized toggles) and the two reset-state flags. Each crossing
and each asynchronous input is bounded by ``set_max_delay`` of 1.25 ns.

Each domain has its own reset (``rst_n``, ``hresetn``), asserted asynchronously and released through
a ``dir_reset_sync``. Functional flops take a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. The AHB-Lite slave and the register block register the synchronized reset twice
and take their reset from the second register, which is also their in-reset flag.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1, both clocks run at 10 ns, and
16 chains run from ``scan_in[15:0]`` to ``scan_out[15:0]``. A chain holds flops of one clock only,
and the chains of each domain are balanced within one flop. Synchronizer flops are not on chains.
The chains are stitched by location after placement and restitched after the clock tree, so that
the flops of one clock leaf follow each other. A shift path then crosses from leaf to leaf about
once per leaf, and only those crossings carry the skew between leaves into hold repair.

Timing budgets
--------------

Every figure below is at the SS corner with 40 ps setup uncertainty and 5% on-chip variation on
cells and nets. The macro views are typical only, so sign-off derates them by 10%, and every figure
that rests on them is an estimate.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Derivation
   * - Register to register in ``clk``
     - 1,210 ps less setup
     - 1,250 ps period less 40 ps uncertainty
   * - Macro read to L register
     - about 650 ps of logic
     - 1,210 ps less 240 ps clock-to-output with derate, less wire and setup
   * - Ack register to registered grant
     - about 600 ps planned
     - Entry read by index, decrement, zero test, replay request, arbiter
   * - Input pin to first flop (``req_``, ``ack_``, credits)
     - 710 ps less setup
     - 1,250 ps less 500 ps input delay less 40 ps
   * - Flop to snoop or response pin
     - 650 ps
     - 1,250 ps less 560 ps output delay less 40 ps
   * - Flop to ``mem_`` pin, ``mem_ready`` to its flops
     - 530 ps
     - 1,250 ps less 680 ps less 40 ps
   * - AHB-Lite pin to flop and flop to pin
     - 2,960 ps
     - 5,000 ps less 2,000 ps less 40 ps

Port budgets count from the mean clock arrival at the registers, so the port registers are kept near
the mean arrival of the tree.

Clock tree
----------

``clk`` enters at the southwest corner, about 100 um west and 75 um south of the central tap. A trunk
on M6 and M7 with a double-width rule runs east to the center and then north to the tap, with at most
100 ps from the port to the tap. The tree below the tap has at most 225 ps to every sink, which
leaves 25 ps for the port's driver within the insertion cap of 350 ps, and 80 ps of skew. The
farthest sinks are the east-strip memory request registers and the top of bank 1's outer column, so
both are in the balanced sink list. Trunk and upper-level buffers are SLVT BUFx12f, and clock wires
are estimated with M5 and M6 resistance and capacitance. The SRAM clock pins hang on the register
tree, so the macros are clocked with their flops. The clock gates are SLVT ICGx2 in the layout: the
RTL's wrapper gives the LVT ICGx1, and the clock-tree script swaps each for its faster twin, which has
the same function and pins, because the gated branches set the insertion delay. ``hclk`` enters on
the south edge and clocks only the AHB-Lite slave, so its tree is small.

Floorplan
---------

The die is a landscape rectangle of about 1.4:1 at 52% starting utilization.

.. list-table::
   :header-rows: 1

   * - Item
     - Area
     - Derivation
   * - Macros
     - 9,129 um2
     - 2 x 16.72 x 84.0 um plus 9 x 16.72 x 42.0 um
   * - Standard cells (estimate)
     - about 7,000 um2
     - 48,000 cells at about 0.146 um2 each
   * - Core at 52%
     - about 31,000 um2
     - (9,129 + 7,000) / 0.52
   * - Outline at 1.4:1
     - about 208 x 149 um
     - width = sqrt(1.4 x area)

The floorplan script sizes the core from the synthesized netlist's cell area. For the netlist with
36 table entries (6,619 um2 of cells) it gives a core of 206.0 x 147.2 um (51.9%) in a die of
207.1 x 148.2 um (30,697 um2). The outline joins the limits at RTL freeze.

Each bank is a sandwich of two macro columns with a logic channel between them. The outer column
holds the tag macro and way 0's sharer macro (128.16 um), the inner column holds ways 1 to 3
(130.32 um), and both face their pins into the channel of about 27 um, so the 384 read bits and 384 write bits stay
inside it. Bank 0 is at the west edge and bank 1 mirrors it at the east, leaving a strip of about
10 um at the east edge for the memory request registers. The center, about 65 um wide, holds the
ingress, table, arbiters, snoop sequencer and egress from north to south, with the chain store macro
in its lower half and the AHB-Lite slave and registers at the south edge.

The macros' signal pins are on M4 along one long face, and M4 is horizontal, so a macro is placed in
R0 or MY only. The chain store turns its pin face east or west toward the table and arbiter logic
beside it. Every macro has a 2 um halo. Every point of the center lies within 40 um of a directory
macro, which leaves room near the arbiters and registers for a later change.

Stacked macros stand 2.16 um apart. A macro's lowest read-data pin lies 48 nm above its bottom edge,
and with the macros abutted the route that leaves it breaks M4 spacing to the macro below.

The fabric pins (``req_``, ``ack_``, ``snp_``, ``rsp_``) are on the north edge over the center, the
memory request pins on the east edge, AHB-Lite and scan pins on the south edge near the center, and
``clk`` at the southwest corner. The M5 pins on the north and south edges keep 0.15 um from the M5
supply straps, which run to the core's edge.

Power
-----

Signals route on M1 to M7. M8 and M9 carry the main grid, with rails on M1 and M2, straps on M5
and M6 at a 5.4 um pitch that also cross the macros' M4 supply strips, and M7 straps at a 12.5 um
pitch that join M6 to M8. The kit's deck limits an M6 shape to 0.64 um across, so M5 does not join M8
by a direct stack of vias. Sign-off feeds each rail through the chip's
bumps, 50 um apart per rail, as points on the M9 straps under each bump. The static drop is at most
3% of the supply per rail, with each 256x64 at 3 mW and each 256x128 at 5 mW. In a hierarchy the
drop limit is shared between the levels, because their drops add, so the chip's own share above this
block must be set by chip integration.

Verification
------------

The protocol is model-checked in two Murphi models before and beside the RTL (the Plankton-DIR
protocol models document). A reference model written from the interface document drives the
self-checking top-level testbench, whose runs are listed in the Plankton-DIR design review table with
the findings that each covers. Sign-off is the installed ``signoff`` command with the configuration
``signoff/plankton_dir.toml``. The project's own scripts cover a scan shift simulation through every
chain, a four-state simulation in which no control output is unknown after reset, and each target
that the command does not measure.

RTL freeze
----------

The RTL is frozen: the files that ``design.json`` lists, as they stood at commit 37f5b72,
through which the first whole sign-off run (run S1 in the runs) was made. From here on an RTL
change needs a reason from a report, a review or a failing test, and the change is listed below
with that reason and its commit.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Commit
   * - The chain store finds the next free slot both with and without the slot that stage U may
       take, from registers alone, and U's new request only selects between the two.
     - Run S1's worst setup path (-21.6 ps at SS) ran from bank 0's U valid flop through 24
       levels of the free-slot choice to ``free_slot_q``.
     - 0e02838
   * - Bit 31 of each tag-row way is reserved and written as 0, in place of a parity bit that was
       written and never checked.
     - The parity trees served no function, because no read checked them.
     - 0e02838
   * - The AHB-Lite slave and the register block register the synchronized reset twice, and the
       second register drives every D, enable and hold term of the handshake registers, of the
       in-reset flags and of the rest of both modules. While in reset the slave answers every
       transfer with ERROR. Both reset ages shift in ones.
     - A transfer at the second or third ``hclk`` edge after ``hresetn`` rose ended with a zero-wait
       OKAY and no effect, although the requirements let no port accept a transfer while the logic
       behind it is in reset. The asynchronous assertion of either reset reached the handshake
       registers along untimed paths of different lengths, so a write could take effect with bits
       of the previous write, and a read could end OKAY with mixed data. With ``rst_n`` released
       before ``hresetn``, the slave's reset age stayed unknown in the four-state simulation.
     - 76ce9f8

ECO revision
------------

The slice ships in two revisions. The base revision is built from the frozen RTL, and the ECO
revision adds a replay threshold to the entry arbiters. The ECO revision's RTL change is the patch
``eco/rtl.patch``, which make applies with ``patch -p0`` to a copy of the checkout, so the frozen RTL
stays as it is and make still rebuilds the base database from it.

The patch adds the 6-bit field ``CTRL.REPLAY_THRESHOLD`` (bits 13:8, reset value 24). While the
table's count of entries in use is at or above it, each bank's entry arbiter grants a waiting replay
ahead of a new request, and below it the base revision's round robin stays. The field crosses from
``hclk`` through the register access handshake, as ``SLICE_ID`` does. The AHB-Lite slave holds
write data bits 13:8 in its write data register, and the core loads them into the threshold register
in the cycle that serves the write. One 6-bit compare of the two registers is shared by both
arbiters and joins each grant at the same gate as the round robin flag. It is not registered,
because both operands come from flops and the path is short.

The change adds twelve flops: six threshold bits on the ungated ``clk`` leaf of the control
register, and six write data bits on the slave's gated ``hclk`` leaf. Module synthesis of the
changed units gives about 49 cells for the change, and the ECO stage's patch of the base netlist is
60 cells (12 flops, 48 gates). The six write data flops take AHB-Lite bits that the base leaves
unread, so no hold buffer delays those ports; the stage puts buffers ahead of any new flop with less
than 10 ps of hold at the fast corner (two for each of those six on run A1's tree, 72 cells in all).
The occupancy count, the control register and
both entry arbiters are placed in the center within 40 um of the directory macros, so the ECO on the
routed base stays local.

The ECO stage (``make eco``) does not copy the resynthesized netlist, whose gates ABC restructures
throughout. It builds the new flops' inputs, the compare and the grant term from nets that the base
already has, checks the patched netlist against the resynthesized one by simulation, and leaves the
proof to the sign-off equivalence check. Each arbiter's ``prefer_replay_q`` drives the grant through
a new AND with "below threshold" (its output is QN), and keeps its raw value for its own hold term.
The stage then routes the edited nets alone, holding every other wire; where that leaves markers, as
beside the spare pool, it routes the whole database again from its guides, which moves no cell.

Spare cells
-----------

The 800 MHz base carries a pool of spare cells, so that a change approved after the base layers have
gone to masks can still go in by metal alone. The pool is placed and tied off with the base, and a
metal change rewires spares that are already there. It is a flow setting (``SPARE_POOL``), on for
the base and off for the 900 MHz grade, whose build it leaves as it was.

Demand
~~~~~~

The pool is sized from the ECO stage's netlist patch on release 1.1's base (run B8): 12 flops, 48
gates, 6 port buffers on ``ahb_hwdata[13:8]`` and 6 hold buffers ahead of the write data flops. A
metal change can only use the kinds that the pool holds, so the 48 gates are mapped again onto the
pool's logic kinds by ABC, with a library of only those kinds. The mapped patch and the region of
each spare that it takes are those of the mapping trial on run T17's placement (below). The trial
found no write data flop under 10 ps of hold at placement, so the buffer demand for hold is taken
from B8's routed ECO, which needed one buffer ahead of each write data flop.

.. list-table::
   :header-rows: 1

   * - Kind
     - Center
     - South
     - Spread
     - Patch
   * - ``SDFHx1``
     - 3
     - 6
     - 3
     - 12 (6 on the gated ``hclk`` leaf)
   * - ``INVx1``
     - 11
     - 13
     - 3
     - 27
   * - ``BUFx2``
     - 0
     - 6
     - 0
     - 6 ports, and 6 for hold on B8
   * - ``NAND2x1``
     - 1
     - 0
     - 1
     - 2
   * - ``NOR2x1``
     - 4
     - 0
     - 0
     - 4
   * - ``AOI21x1``
     - 3
     - 2
     - 2
     - 7
   * - ``OAI21x1``
     - 7
     - 2
     - 4
     - 13
   * - ``AOI22x1``
     - 3
     - 0
     - 0
     - 3
   * - ``OAI22x1``
     - 1
     - 0
     - 0
     - 1
   * - ``AO22x1``
     - 1
     - 6
     - 0
     - 7

The write data bits 13:8 are stored on the gated ``hclk`` leaf of the AHB-Lite slave's write data
register (``u_ahb.u_gate_wdata``). A spare flop on another leaf would need an enable multiplexer for
each bit, so twelve spare flops hang on that gated leaf.

Groups and regions
~~~~~~~~~~~~~~~~~~

The pool is placed in groups right after global placement, each group at the centroid of the cells
or pins that it serves. The center and south groups hold at least twice the mapped demand of each
kind in their region. A thinner even spread covers the rest of the core for a change that nobody
foresees: one group at each point of an 8 x 5 grid over the core that lies more than 4 um from every
macro, 23 groups in release 1.1's floorplan.

.. list-table::
   :header-rows: 1

   * - Group
     - Region
     - Placed at the centroid of
     - Flops clocked by
   * - ``center_count``
     - Center
     - The table's occupancy count (``u_table.used_q``)
     - ``clk``
   * - ``center_regs``
     - Center
     - The control register (``u_regs.cfg_*``)
     - ``clk``
   * - ``center_arb0``, ``center_arb1``
     - Center
     - Each entry arbiter's replay preference flop (``u_arb0.prefer_replay_q``,
       ``u_arb1.prefer_replay_q``), where a change to the grant joins it
     - ``clk``
   * - ``south_data``
     - South
     - The AHB-Lite slave's write data register (``u_ahb.hs_wdata``)
     - Gated ``hclk`` leaf of ``u_ahb.u_gate_wdata``
   * - ``south_pins``
     - South
     - The pins ``ahb_hwdata[13:8]``, 3 um inside the core
     - None
   * - ``south_read``
     - South
     - The register read data flops (``u_regs.hs_rdata``)
     - None
   * - ``spread_1`` to ``spread_23``
     - Spread
     - A point of the grid
     - ``clk``

A spare's instance name begins with ``spare_``, its region and its group, for example
``spare_south_data_7``. The pool is the following, by master and region. The project's pool check
(``make spares``) reads this table and compares the final database with it.

.. list-table::
   :header-rows: 1

   * - Master
     - Center
     - South
     - Spread
     - Total
   * - ``SDFHx1_ASAP7_75t_L``
     - 12
     - 12
     - 46
     - 70
   * - ``INVx1_ASAP7_75t_L``
     - 32
     - 28
     - 46
     - 106
   * - ``BUFx2_ASAP7_75t_L``
     - 8
     - 26
     - 46
     - 80
   * - ``NAND2x1_ASAP7_75t_L``
     - 12
     - 5
     - 46
     - 63
   * - ``NOR2x1_ASAP7_75t_L``
     - 12
     - 5
     - 46
     - 63
   * - ``AOI21x1_ASAP7_75t_L``
     - 16
     - 7
     - 23
     - 46
   * - ``OAI21x1_ASAP7_75t_L``
     - 24
     - 8
     - 23
     - 55
   * - ``AOI22x1_ASAP7_75t_L``
     - 8
     - 4
     - 23
     - 35
   * - ``OAI22x1_ASAP7_75t_L``
     - 8
     - 3
     - 23
     - 34
   * - ``AO22x1_ASAP7_75t_L``
     - 12
     - 16
     - 23
     - 51
   * - ``XOR2x1_ASAP7_75t_L``
     - 8
     - 1
     - 23
     - 32
   * - ``XNOR2x1_ASAP7_75t_L``
     - 8
     - 1
     - 23
     - 32
   * - ``TIEHIx1_ASAP7_75t_L``
     - 4
     - 3
     - 23
     - 30
   * - ``TIELOx1_ASAP7_75t_L``
     - 4
     - 3
     - 23
     - 30

The pool holds 727 cells, about 1.3% of the base's 56,000 cells, and 89.4 um2. The die stays
release 1.1's (207.468 x 148.500 um), set as the die (``DIE_SIZE_UM``) rather than sized from the
netlist, since with the pool counted the sizing would add a row and leave the grade's die. The
starting utilization that the target check judges adds the pool's area to the floorplan's cells:
52.2% of the core.

Tie-off, clocks and chains
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each group has one ``TIELOx1`` (``spare_GROUP_tie_low``) that ties every input of the group's spare
logic and the D pin of its spare flops. Outputs of spare logic are left open. A ``TIEHIx1`` in each
group is itself a spare, for a change that needs a constant 1.

Spare flops are ``SDFHx1``. They are sinks of the clock tree on their group's clock, with SE on
``scan_en``, and the chain stitch links them like any other flop, so a metal change touches no
clock net and no chain order and its flops are tested. A spare flop shifts the chain's patterns and
captures 0 in functional mode.

How each stage keeps the pool
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Spare logic, the ties and the tie nets are dont_touch from placement on, so no repair sizes,
buffers or removes them. Spare flops are not dont_touch, because the tree builder stops on a
dont_touch sink (ODB-0370). They are kept by name. The chain restitch after the tree removes buffers
and inverters that drive nothing, and it skips every cell named ``spare_``. Every stage that writes a
database (placement, tree, global route, detailed route, route repair, fill, and the ECO stage)
counts the pool by master and region against the list written at placement and stops on a missing,
resized or added spare, or on spare logic that has lost dont_touch. The all-layer ECO adds new cells
as before and leaves the pool whole.

Mapping trial
~~~~~~~~~~~~~

Before the base is routed, the ECO's netlist patch is mapped onto the pool of a placed trial base
(``make spare-trial``): ABC maps the patch's gates onto the pool's logic kinds, each mapped cell
takes the nearest free spare of its kind, each patch flop the nearest free spare flop on the same
clock source, each newly read port a spare buffer, and each patch flop with under 10 ps of hold a
spare buffer ahead of its D pin. The mapped netlist is then checked against the ECO's resynthesized
netlist by simulation, as the ECO stage checks its own. The pool is accepted when the patch is
covered and no kind in any region uses more than half of its spares. On T17's pool the south region
used 13 of its 16 inverters, so its groups now hold 28. The trial fails, as it must, on a pool
without spare flops.

900 MHz grade
-------------

The 900 MHz grade, ``plankton_dir_900``, is the base revision's frozen RTL closed with ``clk`` at
1.111 ns at SS. It takes the 800 MHz grade's die as it is (207.468 x 148.500 um), with the same
macro placement, pin order and bump pattern, so that it drops into the same place on the die.
Every other limit is the 800 MHz grade's. The port budgets stay in absolute time, because the delays
outside the block do not scale with the clock, so the block's own share of every ``clk`` port path
shrinks by the full 139 ps.

.. list-table::
   :header-rows: 1

   * - Path
     - 800 MHz
     - 900 MHz
   * - Register to register in ``clk``
     - 1,210 ps less setup
     - 1,071 ps less setup
   * - Input pin to first flop (``req_``, ``ack_``, credits)
     - 710 ps less setup
     - 571 ps less setup
   * - Flop to snoop or response pin
     - 650 ps
     - 511 ps
   * - Flop to ``mem_`` pin, ``mem_ready`` to its flops
     - 530 ps
     - 391 ps
   * - Scan ports in ``func`` (30% of the period)
     - 375 ps delay
     - 333 ps delay
   * - Port registers against the mean arrival (5% of the period)
     - 62.5 ps
     - 55.6 ps

You build the grade with ``make grade-STAGE`` (``grade-place``, ``grade-gds``, ``grade-views``), which
runs the same scripts and constraint files with ``CLOCK_PERIOD_PS`` at 1111, the die fixed by
``DIE_SIZE_UM`` and its own result folders. The floorplan step then measures the starting utilization
instead of sizing the core from it.

Setup at 1.111 ns
~~~~~~~~~~~~~~~~~

Run B5's signed-off layout, timed as sign-off times it (SS alone, its own extraction read before
the constraints) with the period at 1.111 ns, has 1,402 of its 18,082 setup endpoints failing, with
a worst slack of -132.0 ps and a total of -78.6 ns. At 1.25 ns the same session gives +6.956 ps on the
same path, as sign-off does.

.. list-table::
   :header-rows: 1

   * - Class
     - Failing
     - Worst (ps)
     - 0 to -50 ps
     - -50 to -100 ps
     - below -100 ps
   * - Bank victim choice and next state (``u_bank0``, ``u_bank1``)
     - 335
     - -113.8
     - 264
     - 64
     - 7
   * - Table CAM and occupancy (``u_table``)
     - 471
     - -122.9
     - 154
     - 251
     - 66
   * - Chain store free slot (``u_chain``)
     - 261
     - -126.3
     - 22
     - 230
     - 9
   * - SRAM address and write data
     - 52
     - -100.2
     - 36
     - 15
     - 1
   * - SRAM read data
     - 0
     - +19.2 (worst path)
     - 0
     - 0
     - 0
   * - Port paths (``mem_ready`` only)
     - 10
     - -33.7
     - 10
     - 0
     - 0
   * - Egress, ingress, arbiters, snoop sequencer, registers
     - 273
     - -132.0
     - 167
     - 104
     - 13

The failing paths start almost all in the banks' request and lookup registers. 72 of the failing
endpoints are clock-gate enables, 65 of them in the table. An enable is checked at its gate's clock
pin, which the clock reaches about 100 ps before the leaves' mean, so these paths lose that much
against a register-to-register path. The other port groups keep at least 88 ps. The SRAM figures
rest on the typical-only macro view and are estimates.

At SS the SLVT flavor takes 0.80 to 0.84 of the LVT delay on the gates most common on these paths
(AO21, OA21, AO221, OA211, NAND2, NOR2, BUF, INV, XNOR2), and 0.79 on a scan flop's clock-to-output.
Swapping every LVT data cell with negative slack on B5's layout (11,562 cells, 25.8% SLVT with
B5's own) leaves 95 endpoints failing at -112.1 ps, and none of their failing paths has an LVT cell
left: they are 20 to 28 SLVT cells deep with 930 to 950 ps of data delay. Swapping the whole fan-in
of the failing endpoints (63.9% SLVT) still leaves 84. The 35% budget is therefore not what limits
the grade. The flavor alone can't close it, and the deep paths need sizing, buffering and shorter
wires as well, from placement on. Hold at FF falls from +1.1 ps to -1.4 ps after the 11,562 swaps, so
hold repair follows every flavor step.

Clock tree of the grade
~~~~~~~~~~~~~~~~~~~~~~~

The tree does not depend on the period, so run B5's figures hold as they are: clock-pin slew 48.2 ps
at TT (limit 60 ps), mean insertion 287.0 ps at SS (limit 350 ps) and port skew 57.1 ps at SS, now
1.5 ps over the grade's 55.6 ps. Five registers lie over it, all late, all scan chain ends in bank
1's row register on the gated branch ``u_bank1.u_clk`` at the south edge. The next port register is
19 ps inside the bar. The grade's tree must therefore keep every chain end and port register within
55.6 ps of the mean at every corner, hold the clock slew at TT under 60 ps before routing rather than
after the route repair, and keep the insertion under 350 ps.

Settings of the grade
~~~~~~~~~~~~~~~~~~~~~

The grade runs the 800 MHz grade's scripts with the settings below, which ``make grade-STAGE`` passes
to every stage. The 800 MHz grade keeps the scripts' own values.

.. list-table::
   :header-rows: 1

   * - Setting
     - 800 MHz
     - 900 MHz
     - Reason
   * - Extra restructuring rounds in synthesis (``SYNTH_EXTRA_ROUNDS``)
     - 0
     - 3
     - The failing paths are deep. Three more rounds of choice computation and SOP balancing took
       ABC's zero-load delay from 984 to 958 ps with 2.6% less logic area (runs N1 and N2).
   * - Setup margin of the placement, tree and global-route repairs
     - 20, 15, 10 ps
     - 30, 40, 70 ps
     - Release 1.0 lost 64 ps between its global-route estimate and extraction, and the grade is
       to reach routing near closure rather than leave the gap to flavor swaps.
   * - Leaf clusters of the tree (``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``)
     - the buffer's load limit
     - 20 sinks within 30 um
     - Leaves of up to 22 flops over some 50 um passed 60 ps of clock slew at TT in run B5.
   * - Buffers ahead of a clock gate whose enable misses the tree's margin (``CTS_GATE_SKEW``)
     - none
     - 1 BUFx2 a gate
     - A gate's clock pin is clocked at the top of its gated branch, up to 190 ps at SS before the
       ungated flops that launch its enable. After the register access repairs the snoop job gates'
       enables missed by 19.3 ps after the tree and by 33.4 ps after global route (run T19). Without
       the delay, and with the launch advance below, they still missed by 9.0 ps at global route
       (run T28). Three or four buffers a gate clocked the snoop jobs' registers, port registers
       among them, as the latest sinks of the tree, 105.8 ps after the earliest and 71.5 ps off
       the port registers' mean (run N7); one buffer a gate left +25.3 ps at global route (run
       T29).
   * - Launching flops clocked one tree level earlier (``CTS_LAUNCH_ADVANCE``)
     - none
     - up to 32, at most 4 onto one net
     - T23's misses start at bank 1's request flops, among the latest sinks of the tree, whose own
       inputs had 280 to 490 ps to spare. Moved onto the net ahead of their leaf buffer, about 25 to
       40 ps earlier and below the same gate, five of them took the global route to +45.9 ps (run
       T24).
   * - Chain store's placement region from the tree stage on (``CTS_FREE_CHAIN_REGION``)
     - held to the end
     - freed after placement
     - The legalizer keeps the tree's buffers and the repairs' cells out of the region, and in run
       N2 they filled the 6 um strip above it from 48% at placement to 65% at detailed route
       (B5: 41 to 44%), where all 30 of the route's markers lay. Freed, the strip held 46% at global
       route, the tree's and global route's repairs ended 35.9 and 5.7 ps better, and the route
       had no marker after 14 rounds (run N4). The chain logic stays where global placement put it,
       beside the store's pin face.
   * - Slew margin of the global route's repair (``GRT_SLEW_MARGIN``)
     - none (320 ps)
     - 30% (224 ps)
     - With the global routes' estimate, N4's slew repair left nets that extraction then read at up
       to 1.42 times their estimate (246.6 ps estimated, 349.5 ps extracted), and the route repair
       had to split six signal nets after routing, where its routed edit did not converge in the
       table. 320 ps / 1.42 is 225 ps.
   * - Clock leaves split at the global route (``GRT_CLOCK_SLEW_TARGET``)
     - none
     - over 45 ps
     - The route repair's own split of 8 clock leaves (worst 132.2 ps, target 50 ps at the worse of
       SS and FF) did not converge after routing (N4). The global routes' estimate read clock leaves
       at 0.9 to 1.5 times their extracted slew, so leaves over 45 ps are split before routing, by
       the route repair's own procedure (``flow/slew_split.tcl``), and routed with the rest.
   * - Rounds of the detailed router (``ROUTE_ITERATIONS``)
     - 16 (12 until release 1.1)
     - 16
     - N2's router still gained in its last rounds (304, 138 and 30 markers in rounds 10 to 12), and
       N4's reached none in its fourteenth. B9, the first base with the spare pool, held 14 markers
       in rounds 8 and 9 and reached none in round 10. The router stops at the first round without
       a marker, so more rounds cost time only where they are needed.
   * - Flavor swaps on the routed database
     - listed at one corner a session (release 1.2 on)
     - listed at one corner a session
     - The port budgets' reference register depends on the corners loaded, so the repair lists its
       setup misses at SS alone and its hold misses at FF alone, as sign-off times them. The grade
       took this first (``SIGNOFF_TIMED_SWAPS`` until release 1.1), and the base followed in release
       1.2, when the setting was retired.

SLVT is free for repair from placement on in both grades. The grade's floorplan keeps release 1.0's
die, macro places and pins, and its starting utilization is measured: 51.5% with the grade's netlist.

