Plankton-DIR integration notes
==============================

You place Plankton-DIR eight times in the node controller, once for each home slice, and set each
copy's ``CTRL.SLICE_ID`` over AHB-Lite before you send it requests. Change ``SLICE_ID`` only while
no request is in flight. A write of ``CTRL`` with requests in flight carries the current
``SLICE_ID``. The block is one flat hard
macro with its pins on three edges, its own power grid up to M9, and timing views at the SS, TT and
FF corners.

Connections
-----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Connect to
   * - ``req_``, ``ack_``, ``snp_``, ``rsp_``
     - North, over the center
     - The mesh stop of the fabric
   * - ``mem_``
     - East
     - The memory controller, across the die
   * - ``ahb_``
     - South
     - The configuration fabric on ``hclk``
   * - ``scan_``
     - South
     - The chip's scan controller; 16 chains
   * - ``clk``
     - Southwest corner
     - The chip's clock spine
   * - ``hclk``, ``rst_n``, ``hresetn``
     - South
     - Fabric clock and the two resets

Rules
-----

- The fabric must deliver the snoops and responses of one slice to one agent in the order the slice
  sent them, and the agents must keep the agent rules of the interface document. The slice does not
  detect a second InvAck from the same agent.
- The memory controller must keep requests to one address in the order that they arrive.
- Reset the fabric links and the memory link together with ``rst_n``, because the credit counts on
  both sides start at zero. Hold each reset for at least 32 cycles of ``clk`` and 8 of ``hclk``, with
  both clocks running.
- Keep every fabric and memory port within its budget at the block edge: inputs arrive 500 ps after
  the clock (680 ps for ``mem_ready``), and outputs are needed 560 ps before it (680 ps for ``mem_``).
  AHB-Lite has 2.0 ns each way. The budgets count from the mean clock arrival at the port registers.
- The block's insertion delay from ``clk`` to its registers is at most 350 ps, so that it matches
  the mesh stop's tree.
- The static IR-drop limit of 3% per rail is the block's own share. The chip's drop above the block
  adds to it, so the chip's budget for its own grid must leave this share free.
- Feed the supplies through the bump pattern in the table below, which the block's drop figures
  assume.

.. list-table:: Bump pattern assumed by the block (block coordinates, bump centres)
   :header-rows: 1

   * - Rail
     - x (um)
     - y (um)
     - Pad
   * - VDD
     - 19.04, 69.04, 119.04, 169.04
     - 36, 86, 136
     - 16 um, over a VDD M9 strap
   * - VSS
     - 6.54, 56.54, 106.54, 156.54
     - 11, 61, 111
     - 16 um, over a VSS M9 strap

Each rail has a bump every 50 um in both directions, and the VSS bumps sit 12.5 um west and
25 um south of the VDD bumps. The block's east 51 um has no VSS bump, so its grid carries VSS there
from the last column on M8, with a strap of each rail every 12.5 um. If the chip's pattern is
shifted against the block, the drop must be analyzed again with the real bump positions.

Pin order
---------

Pins sit on the die edge, on M5 at the north and south edges and on M4 at the east edge, spread
evenly over their span in port order. ``build/plankton_dir/views/plankton_dir_pins.txt`` lists every
signal pin with its edge, layer and centre, west to east and south to north.

.. list-table::
   :header-rows: 1

   * - Edge
     - Span
     - Ports, in order
   * - North, west half of the center
     - From 2 um east of bank 0's inner column to the center line
     - ``req_valid``, ``req_data``, ``req_ready``, ``ack_valid``, ``ack_data``, ``ack_credit``
   * - North, east half of the center
     - From the center line to 2 um west of bank 1's inner column
     - ``snp_valid``, ``snp_data``, ``snp_credit``, ``rsp_valid``, ``rsp_data``, ``rsp_credit``
   * - East
     - 20 um either side of the die's half height
     - ``mem_valid``, ``mem_data``, ``mem_ready``
   * - South, center
     - From 6 um east of bank 0's inner column to 6 um west of bank 1's
     - ``hresetn``, ``hclk``, ``ahb_*``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
   * - South, west corner
     - x = 2.988 um
     - ``clk``

Port budgets by mode
--------------------

Budgets count from the mean clock arrival at the port registers. Minimum delays are 0 in both modes.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func`` (``clk`` 1.25 ns, ``hclk`` 5 ns)
     - ``shift`` (both clocks 10 ns, ``scan_en`` at 1)
   * - ``req_``, ``ack_`` inputs; ``snp_credit``, ``rsp_credit``
     - 500 ps after ``clk``
     - 3 ns
   * - ``req_ready``, ``ack_credit``, ``snp_``, ``rsp_`` outputs
     - 560 ps before ``clk``
     - 3 ns
   * - ``mem_valid``, ``mem_data``; ``mem_ready``
     - 680 ps before ``clk``; 680 ps after it
     - 3 ns
   * - ``ahb_`` inputs and outputs
     - 2.0 ns either way of ``hclk``
     - 3 ns
   * - ``scan_in``, ``scan_out`` of chains 0 to 14
     - 375 ps (30% of the period)
     - 3 ns
   * - ``scan_in[15]``, ``scan_out[15]`` (``hclk`` chain)
     - 1.5 ns (30% of the period)
     - 3 ns

Clock entry and insertion
-------------------------

``clk`` enters at the southwest corner and runs on a trunk of three buffers to a tap in the middle
of the die, 103 ps from the pin at SS on placement wiring. The latest clock pin is reached 247.0 ps
after the ``clk`` pin, and the skew over the 8,263 sinks is 79.4 ps (run B10, extracted, SS; at most
350 ps and 80 ps by the specification). The chip's tree must deliver ``clk`` to this pin that much
earlier than to the mesh stop's registers. The port budgets count from the mean arrival at the port
registers, 282.7 ps at SS in run B10. The figure is taken again from each routed run.

Resets
------

Hold ``rst_n`` and ``hresetn`` for at least 32 cycles of ``clk`` and 8 of ``hclk``, with both clocks
running. They can be released in either order, because no register access starts until both domains
have left reset. Credit returns are counted from the third rising edge of ``clk`` after ``rst_n``
rises (the fourth when the reset synchronizer resolves late), so the receivers return their first
credits at the fourth edge or later. Reset the fabric links and the memory link together with ``rst_n``. After ``rst_n``
is released the slice clears its tag macros for 256 cycles and keeps ``req_ready`` low until
``STATUS.INIT_DONE`` reads 1. The interface document, section "Reset and initialization", gives the
behaviour when one domain is reset alone.

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length, base revision
     - Length, ECO revision
   * - 0 to 10
     - ``clk``
     - 550 flops each
     - chain 6 longer by 6
   * - 11 to 14
     - ``clk``
     - 549 flops each
     - as base
   * - 15
     - ``hclk``
     - 67 flops
     - 73 flops

The lengths are those of runs B10 and B11 (8,313 flops in the base with its 70 spare flops, 8,325
in the ECO revision), read from the flow's chain report and shifted through in simulation. Every scan
flop inverts, because the ASAP7 scan flop has only QN, so a chain of odd length (here chains 11 to
15) inverts and one of even length does not. Synchronizer flops are not on chains.

Revisions
---------

Both revisions share pins, outline, macros and the clock tree's cells. The ECO revision adds
``CTRL.REPLAY_THRESHOLD`` (reset value 24, see the interface document, section "Control register").
You select it by taking its views, which ``make eco-views`` builds under ``build/eco/views/``, in
place of the base revision's. Software that writes ``CTRL`` must write bits 13:8 as well on that
revision, because a write of the slice number alone sets the threshold to 0. The ECO revision
gives its six newly read write-data ports (``ahb_hwdata[13:8]``) a buffer each and the six new
write data flops ten hold buffers, and leaves every base cell as it is; its wires are all routed
again, so its parasitics and clock arrivals differ slightly from the base's (mean arrival at the
port registers 282.4 ps at SS, against 282.7 ps). Run B10, a clean-clone ``make signoff``, signs off
the base revision, and run B11, the ECO stage on B10's base in a clean clone, the ECO revision.

Spare cells
-----------

From release 1.2 the 800 MHz base and its ECO revision carry a pool of 727 spare cells (89.4 um2,
about 1.3% of the cells), so that a change approved after the base layers have gone to masks can
go in by metal alone. The specification (section "Spare cells") lists the pool by master and
region. You see it in the netlist as instances named ``spare_REGION_GROUP_N``:

- In the center, four groups sit at the table's occupancy count, the control register and each
  entry arbiter's replay preference flop.
- In the south, three groups sit at the AHB-Lite slave's write data register, the pins
  ``ahb_hwdata[13:8]`` and the register read data flops. The write data group's twelve spare flops
  hang on the slave's gated ``hclk`` write data leaf.
- A thinner spread of 23 groups covers the rest of the core on an 8 x 5 grid, clear of the macros.

Spare logic has its inputs tied to its group's ``TIELOx1`` and its outputs open, so it draws only
leakage. The 70 spare flops are ``SDFHx1`` sinks of the clock tree and links of the scan chains,
which they lengthen (section "Scan chains"). In functional mode they capture 0. They have no reset,
and their state is unknown until the first clock edge, as for the other flops without one. The
900 MHz grade has no pool.

The 900 MHz grade
-----------------

The third revision, ``plankton_dir_900``, is the base RTL closed with ``clk`` at 1.111 ns
(specification, 900 MHz grade). The grade of the current RTL is signed off by run N8
(``SIGNOFF PASS plankton_dir_900``), and the figures below are N8's. For the chip the grade differs
only in these points:

- Clock: ``clk`` runs at up to 900 MHz; ``hclk`` and the scan clocks are unchanged. The port
  budgets stay in absolute time (inputs 500 ps, outputs 560 ps, memory requests 680 ps, AHB-Lite
  2.0 ns), so the chip's share of each path is the same as for the 800 MHz parts, and the block's own
  share is 139 ps shorter.
- Outline, pins and bumps: the same die (207.468 x 148.500 um), macro placement, pin order and bump
  pattern as release 1.0, so the grade drops into the same place. Its views come from
  ``make grade-views`` under ``build/plankton_dir_900/views/``, with the same file names and cell
  name as the base's.
- Power: the dynamic power scales with the clock, and the grade uses more SLVT cells (8.4% in run
  N8, against 3.4% in the base), so its leakage is higher. N8 read 78.0 mW on the bench's workload at
  TT, and a static drop of 2.17% on VDD and 2.50% (17.5 mV) on VSS with the same bump pattern, within
  the 3% per rail.
- Clock tree: N8's mean arrival at the port registers at SS is 279.6 ps (base, run B10: 282.7 ps),
  with the farthest port register 38.2 ps from it, and its latest clock pin is reached 231.9 ps after
  the ``clk`` pin by the project's target check. The clocks of seven clock gates are delayed by one
  buffer each, and six flops of bank 1 are clocked one tree level earlier, for their paths' setup;
  the timing views carry these latencies.
- Hold: the grade's worst hold at FF is +5.0 ps, against +5.0 ps in the base.
- Functions: the grade carries no ECO; it is the base revision's function at a higher clock.

Release 1.1's grade, of the RTL before the register access repairs, is signed off by run N6,
``make grade-signoff`` from a clean clone of commit 915e880 (``SIGNOFF PASS plankton_dir_900``).

Estimates
---------

The SRAM views are typical only, so every timing figure through a macro, the power figure and the
drop figures, which take each 256x64 at 3 mW and each 256x128 at 5 mW, are estimates. The power of
run B10 is 73.9 mW on the bench's sustained workload at TT, and its static drop is 2.04% on VDD and
2.36% (16.5 mV) on VSS with the bump pattern above.

Hand-off views
--------------

The build writes the GDS, the routed database, a LEF abstract, Liberty timing models for each
corner, the netlist, the SPEF, the SDC of both modes and the pin order under
``build/plankton_dir/views/``. Each timing model is written in a session of its own corner, so the
fast view holds the fast clock-to-output, and from constraints without the ports' driving cells, so
that the chip's own drivers count once. The kit's extraction rules hold one RC corner, so one SPEF,
``plankton_dir.spef``, serves the SS, TT and FF corners. The SDC of each mode names, for each port
budget, the port register whose clock arrival lies nearest the mean. That register is chosen with
the parasitics loaded and at the slow corner, as sign-off chooses it there; at FF, sign-off chooses
again from the fast arrivals.

The base's views are built from the databases of run B10 and the ECO revision's from those of run
B11, and the grade's from those of run N8, the runs that signed them off.
