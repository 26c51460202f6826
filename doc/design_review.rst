Plankton-DIR design review
==========================

Before the design work, the plan was read by reviewers who had no part in it, given only the
requirements and the plan, and a second reading followed. Each finding below has a failing case that
was worked through the plan step by step. The table keeps the fix now in the specification and the
testbench run, model property or flow run that covers it. Bench runs are named by their plusargs
(``test=NAME``), and model checks by model and property (the Plankton-DIR protocol models document).

First reading
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Back-to-back lookups of one bank to one line: the second one's CAM in A misses the first one's
       entry, which is written at the end of U, so it forwards to the new owner and allocates a second
       entry. A victim line chosen by the first lookup is missed the same way
     - Serious
     - L compares against the predecessor in W: same set takes the pending row, same line joins its
       chain, its victim line cancels
     - ``test=collisions``; pipeline model, one entry per line and one way per line
   * - O2
     - A replay read in A and an append in U of one bank meet at the chain store; the append was
       served first and the replay lost its fields
     - Serious
     - The replay read wins; the append waits in a one-entry register per bank; no replay is granted
       while it is full
     - ``test=chains``; pipeline model, chain order and no lost request
   * - O3
     - An owner forwards on a read shared and keeps S with dirty data; both copies are later evicted
       clean and memory is stale
     - Serious
     - Forward and writeback acks carry a dirty flag; a dirty forward on a read shared pulls the line
       to memory before the line is stable
     - ``test=races`` (data-value check through M, forward, evict, reread); message model, data
   * - O4
     - A new request granted in the cycle that the line became stable overtook the chain
     - Serious
     - Any request whose line has an entry, busy or not, appends; the replay request is a level
     - ``test=collisions`` (a new request in each cycle around the last ack); pipeline model, order
   * - O5
     - A snoop reached an agent whose granted read still waited for memory data
     - Serious
     - The agent holds a snoop to a line whose grant came before its data (interface, agent rules)
     - ``test=races`` with memory latency longer than the snoop path; message model
   * - O6
     - A writeback crossing a forward left a phantom sharer and could lose data if the agent freed
       its buffer on the response
     - Serious
     - An evict or writeback from a non-owner clears its sharer bit and completes; buffers are freed
       on the pull only
     - ``test=races`` (writeback and forward race with a slow memory channel); message model
   * - O7
     - A request that joined a chain after the zero event was never replayed
     - Serious
     - The replay request is a level (stable, chain not empty, no replay in flight)
     - ``test=collisions``; pipeline model, every request answered
   * - L1
     - Lookups that could not finish were granted: memory queue overflow, too many snoop jobs, a full
       chain store, five lines in one set with four busy
     - Serious
     - Reservation of every resource at grant, with room of its own for the ack path; cancel of a
       lookup that finds every way busy
     - ``test=credits``, ``test=full``, ``test=victims``; pipeline model, reservations
   * - L2
     - Chain store port conflict (as O2)
     - Serious
     - As O2
     - As O2
   * - L3
     - An owner that dropped a clean line got a forwarding snoop and had no data to send
     - Serious
     - The writeback ack has a dirty flag; clean means no memory write, and the home reads memory
       for the requester
     - ``test=races``; message model
   * - L4
     - The tag macros are not reset, and flops behind a closed clock gate never saw the reset
     - Serious
     - All tag sets are written invalid after reset (256 cycles, ``req_ready`` low); the reset
       forces every clock gate open
     - ``test=resets``, gate-level runs from random and all-ones starts, four-state simulation
   * - L5
     - The register access handshake broke under a reset of one domain alone
     - Serious
     - Superseded by case S6 below
     - ``test=reset_access``
   * - L6
     - A duplicate invalidation ack reached zero early
     - Minor
     - Acks with an out-of-range index, an idle entry or a wrong opcode are dropped and counted;
       duplicates from a valid sharer cannot be told apart and are excluded by the agent rules
     - ``test=malformed``
   * - L7
     - ``req_ready`` was high on the first edge of reset
     - Minor
     - Ready and credit returns are gated by the synchronized reset after their pin flops
     - ``test=resets``
   * - L8
     - A writeback was answered before memory pulled its data
     - Minor
     - Agents keep the buffer until the pull (interface, agent rules)
     - ``test=races`` with ``mem_ready`` held low
   * - L9
     - Registered AHB-Lite pins broke the first data-phase cycle
     - Minor
     - The slave decodes the address phase within its 2 ns budgets
     - ``test=ahb``
   * - B1
     - The chain store could not face its pins north: M4 is horizontal, so no pin on a horizontal
       face has an access point
     - Serious
     - Macros in R0 or MY only; the chain store faces east or west
     - Floorplan check in CI (orientation); first global and detailed route
   * - B2
     - Insertion delay from the corner had no budget and estimated 390 to 460 ps
     - Minor
     - 100 ps trunk, 225 ps tree, SLVT BUFx12f upper levels, M5 and M6 wire estimate
     - First clock tree run; insertion delay script
   * - B3
     - Chain store overflow (as L1)
     - Serious
     - Rule 4
     - ``test=full``
   * - B4
     - Same-line compare in the wrong stage (as O1)
     - Serious
     - As O1
     - As O1
   * - B5
     - AHB-Lite IDLE and the first data-phase cycle (as L9)
     - Serious
     - As L9
     - ``test=ahb``

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A granted read's response waits for credit while a later read unique sends the requester an
       invalidation, which it acks with no copy; the stale grant then installs an unlisted copy
     - Serious
     - A Grant for every read, forwarded ones included (sent at the owner's ack); a snoop leaves only
       after every response queued in an earlier cycle; the fabric keeps one slice's snoops and
       responses to an agent in order
     - ``test=credits`` (response credits starved across snoops); message model, ordered channel
   * - S2
     - An entry was freed while an append to its chain was parked, and the parked request was never
       replayed
     - Serious
     - A parked append counts as a request on its chain until the store write and tail update
     - ``test=chains``; pipeline model
   * - S3
     - A miss in L chose as victim the way that its predecessor in W had just made busy
     - Serious
     - The predecessor's way joins the busy ways before the victim choice
     - ``test=victims``; pipeline model, one line per way
   * - S4
     - A new request to a set with every way busy cancelled the replay behind it in every round, so
       the bank hung
     - Serious
     - The cancelled new request stays out of arbitration until an entry that blocked it is freed,
       and replays are granted meanwhile
     - ``test=victims`` (all ways busy with waiting chains); pipeline model, deadlock
   * - S5
     - A replayed writeback set the way to I, another line took the way, and a later replay on the
       chain needed a victim
     - Serious
     - A replayed evict or writeback that would leave I leaves S with an empty vector instead; a read
       unique or eviction with no sharer to invalidate completes at once
     - ``test=chains``; pipeline model, rule 3
   * - S6
     - Toggles copied during a reset of one domain made the access handshake circulate
     - Serious
     - Each reset reaches the other domain through a synchronizer; both toggles are cleared while
       either reset is active; no access starts until both domains are out of reset
     - ``test=reset_access``

Spare cells and the metal-only ECO
----------------------------------

The plan for the spare-cell pool (release 1.2) and the metal-only revision (release 1.3) was read
against the requirements, the project as release 1.1 left it, and the sign-off command's help. The
IDs of this reading are its own.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A dont_touch spare flop stops the tree builder (ODB-0370), and the scan restitch after the
       tree removes every buffer and inverter that drives nothing, so the pool would reach masks
       without the cells that a change needs
     - Serious
     - Spare flops are not dont_touch and are kept by name; the restitch skips every ``spare_``
       cell; every stage counts the pool against the list written at placement and stops on a
       change
     - ``check_spare_pool`` after each stage of runs T17 and B9; ``make spares`` on the final
       databases
   * - S2
     - The write data bits 13:8 sit on the gated ``hclk`` leaf of the slave's write data register,
       so a spare flop on another leaf needs an enable multiplexer that the patch does not count
     - Serious
     - Twelve spare flops hang on that gated leaf (group ``south_data``); the metal-only
       configuration names the used spares in its crossings entry
     - Mapping trial (``make spare-trial``); the crossings entry comes with the metal-only
       revision and is not yet run
   * - S3
     - The routed edit strips a touched net's whole wire and routes it again on M1 to M7, so frozen
       M6 and M7 would fail at the last step
     - Serious
     - Only M8 and M9 with their vias are frozen layers in the metal-only revision, and the layers
       that change are recorded
     - The metal-only revision's sign-off; not yet run
   * - S4
     - The starting utilization is measured on the floorplan, which holds no spares; sizing the core
       with the pool would add a row and leave the grade's die
     - Serious
     - The die is set to release 1.1's (``DIE_SIZE_UM``), and the target check adds the pool's area
       to the floorplan's cells
     - Target check ``starting_utilization`` on B9
   * - S5
     - A clean build of base and ECO takes about four hours, and a pool that is not a setting would
       force the grade's sign-off again
     - Serious
     - The pool is a flow setting (``SPARE_POOL``) that the grade leaves off; the metal-only revision
       comes in its own release on a frozen base 1.2
     - ``check_spare_pool`` in the grade's build (no spare allowed); the grade's clean-clone run

Register access around resets
-----------------------------

These faults were found in release 1.1's RTL, constraint handling and own checks after its sign-off.
The IDs are this section's own.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A transfer whose address phase fell at the second or third ``hclk`` edge after ``hresetn`` rose
       found the slave still in reset, idle with ``ahb_hreadyout`` high, and ended with a zero-wait
       OKAY and no effect, so a boot write of ``SLICE_ID`` was lost
     - Serious
     - While in reset the slave answers every transfer with ERROR, through the fourth ``hclk`` edge
       after the release (the fifth when the synchronizer resolves late)
     - ``test=reset_access``: the first transfer after each ``hresetn`` release, a ``CTRL`` write read
       back and a ``CTRL`` read, over 14 release phases
   * - R2
     - The asynchronous assertion of either synchronized reset reached the handshake registers' D
       logic, clock-gate enables and hold multiplexers along untimed paths of different lengths, so
       a write could take effect with bits of the previous write and a read could end OKAY with
       mixed data
     - Serious
     - Each module registers its synchronized reset twice and takes its reset from the second
       register, its in-reset flag
     - ``make reset-paths`` on the synthesized and final netlists (53 paths on release 1.1's RTL);
       ``test=reset_access`` checks whole values after writes and reads cut by either reset
   * - R3
     - With one reset released tens of nanoseconds before the other, the reset age of the domain
       still in reset, which had no reset value, stayed unknown, and so did its handshake clear
     - Moderate
     - The reset ages shift in ones while the flag is set, so they are known after their length
     - Four-state simulation in each release order, RTL and netlist, with the clear terms and the
       ages checked
   * - R4
     - The views stage read each mode's constraints without the sign-off setting, which frees
       ``scan_en`` and gives it a 500 ps budget, so the hand-off SDC and timing models differed from
       the signed-off constraints
     - Serious
     - The views stage reads the constraints as sign-off does
     - ``make views`` checks both written SDCs and the func timing models
       (``scripts/check_view_modes.py``)
