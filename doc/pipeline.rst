Plankton-DIR protocol and pipeline
==================================

This document gives the decisions inside the slice that the port behaviour in the Plankton-DIR
interface rests on: the units, the lookup pipeline of each bank, the transaction table and chain
store, and the rules that keep every request moving. It is the reference for the RTL, the
protocol models and the testbench's directed cases.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - Ingress
     - ``dir_ingress``
     - Request pin register, format checks, a four-entry request queue per bank; ack pin register,
       format checks and the eight-entry ack buffer with its credit returns
   * - Bank arbiters
     - ``dir_bank_arbiter`` (2)
     - Entry arbiter per bank (new request against replay, round robin) with the reservation checks,
       a round robin among the bank's ready chains, the blocked-request mask
   * - Directory banks
     - ``dir_bank`` (2)
     - Stages A, L and U of the lookup, the same-set bypass, tag compare, victim choice and the
       write-back of the set in W
   * - Next-state logic
     - ``dir_next_state``
     - The protocol table of the interface document, as combinational logic
   * - Transaction table
     - ``dir_txn_table``
     - ``TT_ENTRIES`` entries in flops, line and set CAMs, the ack path, the free list and the
       occupancy count
   * - Chain store
     - ``dir_chain_store``
     - The 256x64 macro of queued requests with next pointers, the slot free list, the parked
       append register of each bank
   * - Snoop sequencer
     - ``dir_snoop_seq``
     - Snoop job queue, turning a sharer vector into one snoop per cycle
   * - Egress
     - ``dir_egress``
     - Response queue, memory request queue, credit counters and the output registers
   * - Registers
     - ``dir_ahb_slave``, ``dir_regs``
     - AHB-Lite slave on ``hclk``, registers and event counters on ``clk``, the access handshake
   * - Wrappers
     - ``dir_sram_256x128``, ``dir_sram_256x64``, ``dir_clock_gate``, ``dir_sync``,
       ``dir_reset_sync``
     - Every macro, clock gate and synchronizer

``dir_pkg`` holds the parameters and the message formats.

Pipeline
--------

Each bank alternates lookup and update slots. Bank 0 presents a read address to its macros in even
cycles and writes them in odd cycles, and bank 1 does the opposite. A cycle's parity comes from a
free-running phase flop that reset clears.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - G
     - The entry arbiter grants the queue head or a replay, with every reservation checked; the grant
       is registered
   * - A
     - Set index to the directory macros, chain head to the chain store (replays only), line and set
       CAMs against the table
   * - L
     - Macro data; same-set bypass and predecessor compares; tag compare, hit way, busy ways, victim
       choice, sharer vector; all registered
   * - U
     - Next state; cancel, commit, table allocation or chain append; write data registered; snoop job,
       response and memory request queued; the first snoop or response loaded into its output
       register
   * - W
     - Directory write in the bank's update slot

Consecutive lookups of one bank are two cycles apart, so a lookup's A stage meets its
predecessor's U stage and its L stage meets the predecessor's W stage. The predecessor's directory
write lands one cycle after the lookup's read, and its table entry is written too late for the
lookup's CAMs. In L, the lookup therefore compares its set and line with the predecessor in W:

- same set: the tag row and the four sharer vectors come from the predecessor's write data;
- same line and the predecessor left the line with a table entry: the lookup joins that entry's
  chain;
- the predecessor's victim line: the lookup is cancelled;
- the way that the predecessor left with a table entry (its own line's or its victim's) is added to
  the busy ways from the set CAM, before the victim is chosen.

A request at the ingress pin register is visible to its bank's arbiter in the same cycle when the
bank's queue is empty, so stage G can be the first cycle after acceptance. The first snoop or
response is then loaded at the end of U and sampled by the receiver at the fifth edge after
acceptance, or the sixth when the request waits one cycle for its bank's slot. To make this possible,
a response goes straight from U into the output register when the response queue is empty and a
credit is held, and the first snoop of a job does the same when no job waits and no response queued
in an earlier cycle is still waiting.

The grant register holds the request fields of a new request, or only the entry index of a replay.
In A, the set index of a replay is read from its table entry and passes through the slot multiplexer
to the macro address pins, so the macro pins are driven from logic and not straight from flops. The
CAMs look only at new requests, because a replay's line is known to be its own entry's.

Directory ways
~~~~~~~~~~~~~~

A way is 32 bits of the tag row: the tag in bits 27:0, the state in 29:28 (0 I, 1 S, 2 O), the
use bit of the not-recently-used replacement in 30. Bit 31 is reserved and is written as 0 with
every way. The tag rows carry no check bit, because the slice has no action for a corrupted row.

ReadShared, ReadUnique and Upgrade set the use bit of their way at the lookup that serves them, also
when it sends snoops, and clear the bit in the other three ways when all four would be set. A lookup
that only appends the request to a chain changes no use bit. An Evict or Writeback leaves the bits as they are. The victim is the first way,
in way order, among the ways that no entry holds: first an invalid way, then a way in S with an
empty vector, then a way whose use bit is clear, and otherwise the first free way.

The tag row is always written whole, from the row read in L (or taken from the predecessor's write
data), with only the changed way and the use bits altered. Only the sharer macro of the changed way
is written.

Transaction table
-----------------

Each entry holds:

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Use
   * - ``valid``
     - 1
     - Entry allocated
   * - ``kind``
     - 2
     - INV (invalidations for a read unique or upgrade), FWD (forwarding snoop), EVICT (victim
       eviction)
   * - ``busy``
     - 1
     - Acks outstanding
   * - ``line``
     - 37
     - Line address without the slice bits (bank, set and tag)
   * - ``way``
     - 2
     - Directory way of the line
   * - ``count``
     - 7
     - Acks outstanding
   * - ``opcode``, ``requester``, ``transaction``
     - 3, 6, 10
     - The request that made the line busy, for its Grant and memory Read
   * - ``owner``
     - 6
     - The agent that got the forwarding snoop or the eviction snoop to an owned line
   * - ``owned``
     - 1
     - EVICT of an owned line (accepts a WbAck)
   * - ``head``, ``tail``
     - 8, 8
     - Chain head slot and the chain's empty tail slot
   * - ``nonempty``
     - 1
     - The head differs from the tail, kept as a flag so that no compare sits in the ack path
   * - ``last``
     - 1
     - ``count`` is 1, kept as a flag for the same reason
   * - ``replay_in_flight``
     - 1
     - A replay of this chain is between G and U

The line CAM matches a lookup's line against every valid entry. The set CAM gives, for a lookup's
set, the ways held by valid entries. Both are read in stage A.

An entry is allocated in U by a new request that makes its line busy (INV or FWD) or by a victim
eviction (EVICT). A lookup never allocates two entries: a read that evicts a victim is served as from
I and is not busy itself. The two banks' U stages fall in different cycles, so one entry is
allocated per cycle at most. The index of the next free entry is precomputed in a register. Each
cycle it is chosen again from the free entries, leaving out the one that the U stage of that cycle
may take, so the U stage of the next cycle, which belongs to the other bank, gets a different entry.

The ack path takes one ack per cycle from the ack buffer. In that cycle it reads the entry by index,
checks the ack, decrements the count and tests it for zero. A zero result makes the line stable in
the same cycle, raises the chain's replay request at its bank's entry arbiter, queues the Grant
where one is owed, and queues the memory requests of the ack. A dirty WbAck to a forwarding snoop
needs a Write and a Read, so it holds the ack path for a second cycle, in which the Read and the
Grant are queued. The entry cannot be freed during that second cycle. An ack is started only when
the response and memory request queues have room for two, so the second cycle never waits.

An entry is freed when its line is stable, its chain is empty, no replay of it is in flight, no
lookup between A and U holds its index, and the ack path is not in its second cycle on it. An EVICT
entry, which has no chain, is freed after its last ack. At most one entry is freed per cycle. The
candidate is chosen one cycle ahead. A new lookup in A or L that matches the entry in the cycle of
the free sees no entry for its line, which is correct because the line is stable and nothing waits
for it. Each free is a one-cycle pulse, which the entry arbiters also see.

Chain store
-----------

The chain store holds the requests that wait for a busy line, as singly linked lists in the 256x64
macro. A slot holds the request's opcode, requester and transaction and the next slot. Every chain
keeps one empty slot at its tail, so that an append is one write: the request is written into the
current tail slot with a newly allocated slot as its next pointer, and that new slot becomes the
tail. A chain is empty when its head equals its tail. An entry takes its tail slot when it is
allocated and returns it when it is freed.

The store serves both banks: even cycles belong to bank 0 and odd cycles to bank 1. A replay reads
its chain's head in stage A, in parallel with the directory read, because the address comes from the
table entry. A bank's A and U stages fall in the same bank cycles, so a replay read and an append can
meet. The replay read wins, and the append waits in a one-entry register of its bank until the next
cycle of that bank without a replay read. The entry arbiter grants no replay while that register is
full. When the parked append is written, a new append of the same bank takes its place in the
register.

The chain's tail moves in U, whether the append is written at once or parked. The chain therefore
counts as not empty from U on, so its entry is not freed while the append is parked, and a second
append to the same chain writes the next slot. No replay can read the parked slot before it is
written, because the bank grants no replay while its register is full.

A replay advances the head in U when it commits, and frees the old head slot. Slots are allocated
from a 256-bit free vector. As for table entries, the next free slot is precomputed in a register,
leaving out the slot that the U stage of the cycle may take. An EVICT entry takes no slot.

Forward progress
----------------

1. A way that a table entry holds is never a victim. The set CAM and the predecessor in W give the
   busy ways.
2. A victim eviction takes an EVICT entry, which never holds a chain. A lookup for a line under
   eviction is cancelled and waits at its bank's arbiter until the eviction ends.
3. A replay never needs a victim. An Evict or Writeback that is replayed leaves the way in S with an
   empty vector where it would otherwise leave it in I, so the line keeps its way while its entry
   lives, whatever joins the chain later. Sharers that remain stay in the vector.
4. A lookup is granted only with all that it could use reserved: for a new request a table entry and
   a chain slot, and for every lookup a snoop job, a response and a memory request. The ack path has
   room of its own in the response and memory request queues, two places in each.
5. A lookup that cannot proceed (its line under eviction, or every way of its set busy) is cancelled
   in U without effect, together with the younger lookup of its bank in flight. Both return to the
   heads of their queue or chain and are granted again in order. A replay is cancelled only as such a
   younger lookup.

When a new request is cancelled under rule 2 or 5, its bank's arbiter keeps it out of arbitration
until one of the entries that blocked it is freed: the entries that its set CAM or line CAM found in
A, and the predecessor's entry. The arbiter collects the free pulses of those entries from the
lookup's A stage on, so a free that happens while the lookup is in flight is not missed. Replays are
granted meanwhile, so the chains that hold the set's ways advance and their entries are freed.

A chain's replay request is a level: the line is stable, the chain is not empty, and no replay of
the entry is in flight. A request that arrives in any cycle around the last ack therefore joins the
chain and is replayed, or finds the entry freed and proceeds as new.

Entry arbitration
-----------------

Each bank's entry arbiter chooses between the head of its request queue and a replay of one of its
ready chains, in round robin. A second round robin chooses among the ready chains, starting above
the last chain granted. A lookup can be granted only in its bank's grant cycle, with its
reservations available, and a replay only while the bank's parked append register is empty.

The reservations are counted against every lookup in flight in either bank (stages A, L and U, at
most three at a grant). A grant needs:

.. list-table::
   :header-rows: 1

   * - Resource
     - Condition at a grant
   * - Table entry (new requests)
     - entries in use plus new lookups in flight is less than ``TT_ENTRIES``
   * - Chain slot (new requests)
     - slots in use plus new lookups in flight is less than 256
   * - Snoop job
     - jobs queued plus lookups in flight is less than 4
   * - Response and memory request
     - entries queued plus lookups in flight is less than 6, in each queue

The ack path starts an ack when each of the two queues holds at most 6 less the lookups in flight,
which leaves room for its two cycles.

Queues and reservations
-----------------------

.. list-table::
   :header-rows: 1

   * - Queue
     - Depth
     - Written by
   * - Request queue, per bank
     - 4
     - Ingress; an entry is removed when its lookup commits in U
   * - Ack buffer
     - 8
     - Ingress, as a seven-entry FIFO ahead of the head register that the ack path reads; the depth
       equals the credits returned
   * - Snoop job queue
     - 4
     - U stages
   * - Response queue
     - 8
     - U stages (6 reserved places) and the ack path (2)
   * - Memory request queue
     - 8
     - U stages (6 reserved places) and the ack path (2)

A snoop leaves only after every response queued in an earlier cycle has left, so a Grant always
reaches its requester ahead of a later snoop to its line. The snoop sequencer keeps, for the job at
its head, the number of responses that were queued ahead of it, and starts the job when that number
reaches zero.

The memory request queue is one queue, written in a fixed order when the ack path and a U stage
write in the same cycle, so memory requests for one line leave in the order decided. The response
queue takes the ack path's response ahead of the U stage's in the same way.

``req_ready`` is a flop, so it must promise room for every request that can still land. It is set
when, in each bank, the queue entries after this cycle's write and commit, plus one for a request
that the current ``req_ready`` may let in, leave room for one more. Because the U stage's commit is
counted, a stream of requests that alternates banks is accepted in every cycle.

Timing-critical paths
---------------------

The paths that set the cycle are arranged as follows, at 1,250 ps less the uncertainty.

.. list-table::
   :header-rows: 1

   * - Path
     - Arrangement
   * - Ack to grant
     - The ack at the head of the buffer sits in a register. Each entry decodes the index and checks
       the opcode against its own kind and owner, so no entry is read by index on this path. The
       zero test uses the registered ``last`` flag, and the chain test the ``nonempty`` flag. The
       replay request goes through the bank's chain round robin (two priority encoders of
       ``TT_ENTRIES`` bits, with the mask of chains above the last grant derived from a register)
       and the entry arbiter into the grant register. The table sets its in-flight flag from the
       one-hot pick, without an encode and decode.
   * - Grant to macro address
     - Replay entry index, a ``TT_ENTRIES``-to-1 read of the set, the replay multiplexer and the slot
       multiplexer
   * - Macro data to L registers
     - Same-set bypass multiplexer, four 28-bit tag compares, the victim choice over four ways and
       the 4-to-1 selection of the sharer vectors. The set compare with the predecessor is made in
       A against the predecessor in U and registered, because its select fans out to every row
       and vector bit. The requester's bit, and whether any other agent is listed, are found in
       all four vectors beside the tag compare.
       Popcounts and agent encodes are left to U.
   * - U to output registers
     - The first target and the popcount of both candidate vectors (the sharers other than the
       requester, and the victim's vector) are computed from the U registers beside the protocol
       decode, which only selects among them. The snoop message parity follows.
   * - U to the snoop job queue
     - The job queue's write data is selected from registered state only, and the late job valid
       reaches only the write enables
   * - Ack path to the queues
     - The ack path's response and memory request wait one cycle in a staging register in front of
       the queues, so the entry read by index does not reach them. A staged response counts as
       waiting for the ordering of snoops, and both count in the reservations.
   * - Free entry and free slot
     - Precomputed one cycle ahead, so that U only reads a register. The entry to free is also
       chosen a cycle ahead from registered state only, so the CAM feeds neither the choice nor
       the free counters.
   * - Phase fanout
     - The slot phase has copies: one in each bank for its macro pins, and one for each group of
       multiplexers that selects the bank in A or U for the table, the chain store, the snoop
       sequencer and the egress queues
   * - ``mem_ready``
     - Drives only the load of the memory output register and the pop of the memory queue

Initialization
--------------

After the release of ``rst_n`` an eight-bit counter walks the 256 sets, and both banks write every
set in every cycle. The tag macros receive an all-zero row, which is four invalid ways. The sharer macros are written with zero vectors at the same time, so that no read of a way
returns undefined data. The write data registers of stage W are reset to zero and are not loaded
before the first lookup, so initialization needs no data multiplexer. ``req_ready`` rises in the
second cycle after the last set is written, and the eight ack credits follow, one per cycle.

Register access
---------------

The AHB-Lite slave decodes the address phase within its own cycle, so that ``ahb_hreadyout`` is
valid in the first data-phase cycle. A read toggles the request flag at the end of its address
phase. A write waits one more cycle for ``ahb_hwdata`` and toggles the flag when it registers the
data. The address, direction and write data stay in their registers until the next access. The core
sees the request toggle through a two-flop synchronizer, reads or writes the register in the
following cycle, loads the read data and toggles its acknowledge. The slave ends the transfer when it
sees the acknowledge. A read takes three or four wait states and a write four or five, with one more
when a synchronizer resolves late. The held data is stable whenever the toggles differ, so it
crosses without synchronizers.

An IDLE or BUSY transfer gets a zero-wait OKAY. A transfer with an unsupported size or a misaligned
address gets the two-cycle ERROR response and never reaches the core.

The event inputs are registered once before they are counted. Each event counter is split into a
low byte and 24 upper bits, each behind its own clock gate, and the upper bits are clocked only on a
carry out of the low byte. A clearing write and an event in the same cycle leave the counter at the
count of that event (1, or 2 for ``CANCELS``), so no event is lost. The ``ERRORS`` fields count the
same way and stop at 0xFFFF.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

Each module registers its synchronized reset twice, and the second register is its in-reset flag
(``hs_core_in_reset``, ``hs_ahb_in_reset``), set at the second edge of its own clock after the reset
is asserted. The other domain sees the flag through a ``dir_sync``. Inside the slave and the register
block, the flag and not the synchronized reset drives every D, enable and hold term, so the
asynchronous assertion reaches the handshake registers one edge later along timed paths, and they
all see it at the same edge. A write under way is then captured whole with its request toggle, or
not at all, and read data is loaded whole with its acknowledge. While the slave sees
the core's flag, it answers every access with ERROR, ends an access under way with ERROR, and clears
its request toggle. While the core sees the slave's flag, it serves nothing and clears its
acknowledge toggle. The slave starts an access only when it sees the core out of reset and the two
toggles equal, and otherwise answers ERROR.

The domain in reset does not clear its own toggle and crossing data at once. It holds them until
the other domain has surely seen its flag, and clears them afterwards. A toggle cleared earlier could
reach the other domain ahead of the flag. There it would look like a finished access (an OKAY for an
access that the core never served, and a read of cleared data) or like a new request (an access that
nobody issued). A two-flop synchronizer shows a change after two edges of its clock, or three when
its first stage goes metastable. The slave therefore sees the core's flag at most 15 ns after it
rises, and the core sees the slave's flag within 3.75 ns. The core holds its acknowledge and read
data for 15 ``clk`` cycles (18.75 ns) after its flag is set. The slave holds its request, address
and write data for 3 ``hclk`` cycles (15 ns) after its flag is set. Each hold counts in a register
that shifts in ones while the flag is set, so it is known after the hold's length from any start.

The minimum reset lengths follow from these figures, counted from the flag, which rises and falls
two edges after the synchronized reset. In a core reset, the slave clears its request
within 15 ns, and the core sees this within 18.75 ns. The cleared acknowledge (18.75 ns) reaches the
slave by 33.75 ns, and it must arrive before the slave sees the flag fall. That takes at least one
``hclk`` period after the release, so the core reset must last at least 29 ns. In an AHB-Lite
reset, the core sees the flag and clears its acknowledge within 5 ns, and the slave sees that by
20 ns. The cleared request (15 ns) reaches the core by 18.75 ns. The AHB-Lite reset must therefore
last at least 20 ns. The specification's minimum of 32 ``clk`` and 8 ``hclk`` cycles (40 ns) for
each reset meets both, with 11 ns and 20 ns to spare.

Access after a reset
~~~~~~~~~~~~~~~~~~~~

Both release windows come from the reset synchronizers and the flag crossing:

.. list-table::
   :header-rows: 1

   * - Reset released
     - Window
     - A transfer in the window
   * - ``hresetn``
     - Address phases at the first four rising edges of ``hclk`` after the release, five when the
       reset synchronizer resolves late
     - Gets the two-cycle ERROR response, because the slave is still in reset, and has no effect
   * - ``rst_n``
     - Address phases up to 20 ns (four ``hclk`` cycles) after the release
     - Can get ERROR, because the slave still sees the core in reset

After these windows every access is served.

Clocks and resets
-----------------

Every functional flop takes a synchronous reset from its domain's ``dir_reset_sync``, because no
ASAP7 scan flop has an asynchronous reset. The AHB-Lite slave and the register block take theirs
from their in-reset flags instead (see "Resets of one domain"). Their register handshake flops keep
their value for the first cycles of a reset and are cleared after that, and the slave's state
register has no reset value, because the state must run through the ERROR response while the slave
is in reset. It reaches IDLE within two edges of a reset. Clock gates are ICGs inside
``dir_clock_gate``, with their test enable on ``scan_en``. The synchronized reset, or the in-reset
flag in those two modules, forces every clock gate open, so gated flops see the reset.

The macros are not reset. After the release of ``rst_n``, the slice writes every set of both tag
macros to four invalid ways, using both slots of each bank, and ``req_ready`` stays
low until this ends.
