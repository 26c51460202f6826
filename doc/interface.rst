Plankton-DIR interface
======================

Plankton-DIR is one home slice of the node controller's coherence directory. It takes requests
from 64 caching agents for the lines that map to it, keeps the sharers of each line, and sends the
snoops, responses and memory requests that each request needs. This document gives what is seen at
the ports and registers, fully enough to verify the slice from it. The protocol and pipeline
decisions behind it are in the Plankton-DIR protocol and pipeline document.

Ports
-----

Every fabric and memory port is registered in a flop at its pin. The only input that drives logic
ahead of a flop is ``mem_ready``, which loads the memory output register.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 800 MHz (1.25 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, asserted low asynchronously, released through a synchronizer
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite fabric clock, 200 MHz (5 ns), asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - async
     - AHB-Lite reset, asserted low asynchronously, released through a synchronizer
   * - ``req_valid``
     - in
     - 1
     - ``clk``
     - A request is offered
   * - ``req_data``
     - in
     - 80
     - ``clk``
     - Request message
   * - ``req_ready``
     - out
     - 1
     - ``clk``
     - The slice accepts a request at this edge
   * - ``ack_valid``
     - in
     - 1
     - ``clk``
     - An ack is sent (one credit is used)
   * - ``ack_data``
     - in
     - 48
     - ``clk``
     - Ack message
   * - ``ack_credit``
     - out
     - 1
     - ``clk``
     - One ack credit is returned in each cycle that this is high
   * - ``snp_valid``
     - out
     - 1
     - ``clk``
     - A snoop is sent (one credit is used)
   * - ``snp_data``
     - out
     - 72
     - ``clk``
     - Snoop message
   * - ``snp_credit``
     - in
     - 1
     - ``clk``
     - One snoop credit is returned in each cycle that this is high
   * - ``rsp_valid``
     - out
     - 1
     - ``clk``
     - A response is sent (one credit is used)
   * - ``rsp_data``
     - out
     - 56
     - ``clk``
     - Response message
   * - ``rsp_credit``
     - in
     - 1
     - ``clk``
     - One response credit is returned in each cycle that this is high
   * - ``mem_valid``
     - out
     - 1
     - ``clk``
     - A memory request is offered
   * - ``mem_data``
     - out
     - 64
     - ``clk``
     - Memory request message, held while ``mem_valid`` is high and ``mem_ready`` is low
   * - ``mem_ready``
     - in
     - 1
     - ``clk``
     - The memory controller accepts the request at this edge
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - AHB-Lite slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - Byte address within the slice's 4 KiB window
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - Transfer type (IDLE, BUSY, NONSEQ, SEQ)
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - Write when high
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - Transfer size; only 32-bit (``010``) is supported
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - Write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - The previous transfer on the bus has ended
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - The slave's transfer ends at this edge
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - ERROR response when high
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - Read data
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable; 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs

The fabric ports are on the north edge, the memory ports on the east edge, AHB-Lite and scan on
the south edge, and ``clk`` at the southwest corner.

Addresses
---------

Lines are 64 bytes in a 46-bit physical address, so a line address has 40 bits.

.. list-table::
   :header-rows: 1

   * - Line address bits
     - Use
   * - 2:0
     - Slice number; must equal ``CTRL.SLICE_ID``
   * - 3
     - Bank
   * - 11:4
     - Set within the bank
   * - 39:12
     - Tag

Message formats
---------------

Every message has an even parity bit in its top position: the exclusive OR of all its bits,
parity included, is 0. Reserved bits are sent as 0. An input message whose parity fails, whose
reserved bits are not 0, or whose opcode is not listed is malformed.

Request (``req_data``, 80 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 3:0
     - Opcode
     - 1 ReadShared, 2 ReadUnique, 3 Upgrade, 4 Evict (clean), 5 Writeback (dirty)
   * - 9:4
     - Requester
     - Agent number, 0 to 63
   * - 19:10
     - Transaction
     - The requester's transaction number; for a Writeback it also names the writeback buffer
   * - 59:20
     - Line address
     -
   * - 78:60
     - Reserved
     - 0
   * - 79
     - Parity
     -

A request whose line address bits 2:0 differ from ``CTRL.SLICE_ID`` is also malformed.

Ack (``ack_data``, 48 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 1:0
     - Opcode
     - 1 InvAck, 2 FwdAck, 3 WbAck
   * - 2
     - Dirty
     - For FwdAck and WbAck: the agent's copy was modified. Must be 0 on InvAck
   * - 8:3
     - Sender
     - Agent number
   * - 14:9
     - Table index
     - Copied from the snoop
   * - 24:15
     - Buffer transaction
     - For a dirty FwdAck or WbAck, names the buffer that memory pulls the line from
   * - 46:25
     - Reserved
     - 0
   * - 47
     - Parity
     -

Snoop (``snp_data``, 72 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 1:0
     - Opcode
     - 1 SnpInv (invalidate), 2 SnpFwdShared (send the line to the requester and keep S),
       3 SnpFwdUnique (send the line to the requester and invalidate)
   * - 7:2
     - Target
     - The agent snooped
   * - 13:8
     - Requester
     - The agent whose request caused the snoop
   * - 23:14
     - Transaction
     - The requester's transaction number
   * - 63:24
     - Line address
     -
   * - 69:64
     - Table index
     - To be copied into the ack
   * - 70
     - Reserved
     - 0, kept for a later message version
   * - 71
     - Parity
     -

Response (``rsp_data``, 56 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 1:0
     - Opcode
     - 1 Grant, 2 Completion (of an Evict or Writeback)
   * - 7:2
     - Target
     - The requester
   * - 17:8
     - Transaction
     - The requester's transaction number
   * - 19:18
     - Granted state
     - 0 none (Completion), 1 S, 2 E
   * - 21:20
     - Data source
     - 0 none (the requester keeps its own copy), 1 memory, 2 forwarded by the previous owner
   * - 54:22
     - Reserved
     - 0, kept for a later message version
   * - 55
     - Parity
     -

Memory request (``mem_data``, 64 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 1:0
     - Opcode
     - 1 Read (send the line to the agent for its transaction), 2 Write (pull the line from the
       agent's buffer named by the transaction and write it to memory)
   * - 41:2
     - Line address
     -
   * - 47:42
     - Agent
     -
   * - 57:48
     - Transaction
     -
   * - 62:58
     - Reserved
     - 0, kept for a later message version
   * - 63
     - Parity
     -

Handshakes
----------

A request is transferred at each rising edge of ``clk`` at which ``req_valid`` and ``req_ready``
are both high. ``req_ready`` comes from a flop, so it can fall in the cycle after the sender sees it
high, and the sender can drop ``req_valid`` at any time.

The ack, snoop and response channels use credits. A credit is returned by holding the credit
signal high for one cycle, and a message is sent by holding valid high for one cycle, with its
data in the same cycle. The sender of a message must hold a credit for it.

- Ack channel: the slice owns an ack buffer of 8 entries. After each release of ``rst_n`` and the
  end of initialization, the slice returns 8 credits, one per cycle, and then one credit for each ack
  that it has consumed.
- Snoop and response channels: the slice holds no credit after reset. The receiver returns its
  buffer depth in credits after reset and then one credit for each message that it has consumed. It
  must never give the slice more than 15 credits of one channel.

A memory request is transferred at each rising edge of ``clk`` at which ``mem_valid`` and
``mem_ready`` are both high. ``mem_data`` is held while ``mem_valid`` is high and ``mem_ready`` is
low.

While ``rst_n`` is asserted, and until its release has passed the reset synchronizer, the slice
accepts no request, sends nothing, returns no ack credit and ignores credit returns. Credit returns
are counted from the third rising edge of ``clk`` after ``rst_n`` rises (the fourth when the reset
synchronizer resolves late), so the receivers return their first credits at the fourth edge or
later. The fabric and
memory links must be reset together with the slice, because the credit counts on both sides start
at zero.

Protocol
--------

Directory state
~~~~~~~~~~~~~~~

The slice keeps one of three states for each line in its directory: I, S (a sharer vector lists
the agents that can hold clean copies) or O (exactly one agent, the owner, holds the line in E or M).
A line that is not in the directory is I. A line can be in S with an empty sharer vector, which
behaves as I for every request.

Requests to one line take effect in the order in which the slice accepted them. Requests to
different lines can take effect in any order. A line is busy from the request that sends it a
forwarding snoop or invalidations until the ack that ends that request, and later requests to the
line wait until then.

Requests
~~~~~~~~

In the table, ``r`` is the requester, ``x`` the owner and ``v`` the sharer vector. Every request
gets exactly one response. The response of a request that makes the line busy is sent at the ack
that ends it, together with any memory request that the ack calls for.

.. list-table::
   :header-rows: 1

   * - Request
     - State
     - Snoops and memory requests
     - Response
     - New state
   * - ReadShared
     - I, or O by ``r``
     - Read for ``r``
     - Grant E, from memory
     - O by ``r``
   * - ReadShared
     - S
     - Read for ``r``
     - Grant S, from memory
     - S with ``v`` and ``r``
   * - ReadShared
     - O by ``x``
     - SnpFwdShared to ``x``; busy until ``x`` acks
     - Grant S at the ack: forwarded after a FwdAck, from memory after a WbAck
     - S with ``x`` and ``r``
   * - ReadUnique
     - I, or O by ``r``
     - Read for ``r``
     - Grant E, from memory
     - O by ``r``
   * - ReadUnique
     - S
     - SnpInv to each agent of ``v`` other than ``r``, Read for ``r``; busy until the last InvAck
       if any snoop was sent
     - Grant E, from memory, at the last InvAck (at once if no snoop was sent)
     - O by ``r``
   * - ReadUnique
     - O by ``x``
     - SnpFwdUnique to ``x``; busy until ``x`` acks
     - Grant E at the ack: forwarded after a FwdAck, from memory after a WbAck
     - O by ``r``
   * - Upgrade
     - S with ``r`` in ``v``
     - SnpInv to each other agent of ``v``; busy until the last InvAck if any snoop was sent
     - Grant E, no data, at the last InvAck (at once if no snoop was sent)
     - O by ``r``
   * - Upgrade
     - O by ``r``
     - None
     - Grant E, no data
     - O by ``r``
   * - Upgrade
     - Any other
     - As ReadUnique
     - As ReadUnique
     - As ReadUnique
   * - Evict
     - ``r`` in ``v``, or O by ``r``
     - None
     - Completion
     - ``v`` without ``r``; I if that is empty
   * - Writeback
     - O by ``r``
     - Write from ``r``, buffer named by the request's transaction
     - Completion
     - I
   * - Evict or Writeback
     - Any other
     - None; the requester's sharer bit is cleared if it is set
     - Completion
     - ``v`` without ``r``

Acks to a forwarding snoop:

.. list-table::
   :header-rows: 1

   * - Ack
     - After SnpFwdShared
     - After SnpFwdUnique
   * - FwdAck, clean
     - None
     - None
   * - FwdAck, dirty
     - Write from ``x``, then the line is stable
     - None (the modified line moves to ``r``)
   * - WbAck, clean
     - Read for ``r``
     - Read for ``r``
   * - WbAck, dirty
     - Write from ``x``, then Read for ``r``
     - Write from ``x``, then Read for ``r``

After a WbAck to a SnpFwdShared, the old owner stays listed as a sharer although it holds no copy.
It acks a later invalidation for the line as any agent does for a line that it no longer holds.

An Evict or Writeback that had to wait for a busy line, and would leave the line in I, leaves it in
S with an empty vector instead, so the line keeps its directory way.

Victim eviction
~~~~~~~~~~~~~~~

A read that finds no directory way for its line takes one of the four ways of its set as a victim.
It takes an invalid way first, then a way in S with an empty vector, and otherwise the first way
that is not recently used. A way whose line is busy or has requests waiting, or whose former line is still under eviction, is
never a victim.
If the victim line has sharers, the slice sends SnpInv to each of them, or to its owner, and the
victim line is busy until the last ack. The owner answers with InvAck when it holds no modified copy
and no unanswered Writeback of the line, and otherwise with a dirty WbAck, which makes the slice send a
Write from the owner. A request for a line under
eviction waits until the eviction ends. The read itself is served as from I.

Agent rules
~~~~~~~~~~~

The slice relies on these rules, which every agent and the fabric must keep:

- The fabric delivers the snoops and responses of one slice to one agent in the order that the slice
  sent them. A response and a snoop sent in the same cycle can be delivered in either order.
- An agent answers every snoop with exactly one ack, copying its table index. It answers an
  invalidation for a line that it does not hold with InvAck.
- An agent answers a forwarding snoop with FwdAck, unless it has sent an Evict or Writeback for the
  line that has not had its Completion. It then answers with WbAck: dirty with its Writeback's
  buffer, as the rule on Writebacks says, and clean otherwise.
- An agent answers a snoop without waiting for any of its own requests, with one exception: an
  agent that has received the Grant for a read but not yet its data holds a snoop to that line until
  the data arrives. An agent whose read has not been granted answers at once.
- An agent keeps a writeback buffer until memory has pulled it, never only until the Completion of
  its Writeback. A buffer named by a dirty FwdAck or WbAck is pulled exactly once.
- An agent sends an Evict or Writeback before it drops a line, and never sends a second request for
  a line while its first one has no response.
- An agent whose Writeback of a line has not had its Completion answers every snoop to that line,
  the SnpInv of a victim eviction included, with a dirty WbAck that names the Writeback's buffer. It
  answers later snoops to the line as an agent without a copy.
- Data forwarded after a SnpFwdUnique carries the modified state of the line, and the requester takes
  the line in M when it was modified, because the slice sends no Write for it.
- An agent sends a read only while it has a free writeback buffer for every line that it holds in E
  or M or has a read outstanding for, because it cannot hold a snoop while it waits for a buffer.

Ordering of outputs
~~~~~~~~~~~~~~~~~~~

- A response that the slice decides in one cycle leaves before every snoop that the slice decides in
  a later cycle. A Grant therefore reaches its requester before any later snoop to the same line.
- Memory requests for one line leave in the order in which the slice decides them, so a Write that
  pulls a line always reaches memory before a later Read of it.
- The snoops of one request leave in ascending order of agent number. Snoops, responses and memory
  requests of different lines can leave in any order.

Acks
~~~~

An ack is checked against its table entry. The slice drops an ack and counts it in
``ERRORS.ACK`` when it is malformed, its index is ``TT_ENTRIES`` (the table size in the package
``dir_pkg``) or more or names an idle entry (one that waits for no ack), or its opcode
does not fit the entry: an InvAck for an entry that waits for a forward ack, a FwdAck for an entry
that waits for invalidation acks or for an eviction, a WbAck for an invalidation entry, or an ack
to a forwarding snoop whose sender is not the owner. A second InvAck from the same agent is not
detected, so agents must keep the rule of exactly one ack per snoop.

Malformed requests
~~~~~~~~~~~~~~~~~~

A malformed request is accepted, dropped without a response, and counted in ``ERRORS.REQUEST``.

Performance
-----------

With no busy lines, credits available and ``mem_ready`` high, the slice accepts one request in
every cycle when the requests alternate between the two banks, and one every two cycles when they
go to one bank.

From an idle slice, the first snoop or response of a request is sampled by the receiver at most 6
rising edges of ``clk`` after the edge that accepted the request. Most requests take 5, and a request
that arrives in its bank's update slot takes 6.

Reset and initialization
------------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 32 cycles of ``clk`` and 8 cycles of ``hclk``
     - The core: table, chain store control, queues, credit counters, registers and counters
   * - ``hresetn``
     - 32 cycles of ``clk`` and 8 cycles of ``hclk``
     - The AHB-Lite slave and its half of the register access handshake

Both clocks must run during either reset. The minimum length lets each reset reach the other
domain through its synchronizer and clear the handshake there.

After ``rst_n`` is released, the slice writes every set of both tag macros to four invalid ways,
which takes 256 cycles. ``req_ready`` stays low and no ack credit is returned until this ends, and
``STATUS.INIT_DONE`` then reads 1. A request offered in the first cycle in which ``req_ready`` is
high is accepted.

A reset of one domain alone leaves the other domain working:

- During a core reset, the AHB-Lite slave answers every access with an ERROR response. An access
  that was under way when the core reset began also ends with ERROR, unless it ended within four
  ``hclk`` edges after ``rst_n`` fell (five when a synchronizer resolves late), before the slave
  could see the reset; it can then end OKAY.
- During an AHB-Lite reset, the core serves no register access. A write that was under way when
  ``hresetn`` was asserted takes effect whole or not at all.
- After either reset, no register access starts until both domains have left reset. For up to
  20 ns (four ``hclk`` cycles) after ``rst_n`` rises, an access can still get ERROR.
- While the AHB-Lite slave is in reset, it answers every transfer with the two-cycle ERROR
  response, and the transfer has no effect. After ``hresetn`` rises, the slave is still in reset at
  the first four ``hclk`` edges (five when the reset synchronizer resolves late), so a transfer whose
  address phase falls at one of them gets ERROR. Every later transfer is served. After ``hresetn``
  falls, ``ahb_hreadyout`` is high from the third ``hclk`` edge while the masters drive IDLE.
- An access that finds the handshake not yet settled, which can only follow a reset shorter than its
  minimum length, gets ERROR.
- An ``hresetn`` pulse shorter than its minimum length can make the core serve the last register
  access again, so a write can take effect twice (a counter clear, for example).

Registers
---------

The registers are reached over AHB-Lite as 32-bit words. An access with ``ahb_hsize`` other than
``010`` or with ``ahb_haddr[1:0]`` other than 0 gets an ERROR response. An address that is not
listed reads 0, ignores writes and gets an OKAY response. Every access inserts wait states while it
crosses to the core clock and back, and each register is read or written in one ``clk`` cycle.
An IDLE or BUSY transfer gets a zero-wait OKAY response.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - 0x000
     - ``CTRL``
     - RW
     - 2:0 ``SLICE_ID``, 13:8 ``REPLAY_THRESHOLD`` (ECO revision only)
     - 0, 24
     - Slice number that request line addresses must carry, and the table occupancy at which
       replays go first. Other bits read 0
   * - 0x004
     - ``STATUS``
     - RO
     - 5:0 ``TABLE_USED``, 6 ``INIT_DONE``, 16:8 ``CHAIN_USED``
     - 0
     - Table entries in use, initialization done, chain store slots in use
   * - 0x008
     - ``ERRORS``
     - RW
     - 15:0 ``REQUEST``, 31:16 ``ACK``
     - 0
     - Malformed requests and dropped acks, each saturating at 0xFFFF. A write of any value clears
       both
   * - 0x010
     - ``REQUESTS``
     - RW
     - 31:0
     - 0
     - Requests accepted, malformed ones included
   * - 0x014
     - ``LOOKUPS``
     - RW
     - 31:0
     - 0
     - Lookups not cancelled, of new requests and replays, including those that only append the
       request to a chain. A malformed request makes no lookup
   * - 0x018
     - ``REPLAYS``
     - RW
     - 31:0
     - 0
     - Lookups completed by replays from a chain
   * - 0x01C
     - ``CANCELS``
     - RW
     - 31:0
     - 0
     - Lookups cancelled and granted again
   * - 0x020
     - ``SNOOPS``
     - RW
     - 31:0
     - 0
     - Snoops sent
   * - 0x024
     - ``RESPONSES``
     - RW
     - 31:0
     - 0
     - Responses sent
   * - 0x028
     - ``MEMORY``
     - RW
     - 31:0
     - 0
     - Memory requests transferred (``mem_valid`` and ``mem_ready`` high)
   * - 0x02C
     - ``ACKS``
     - RW
     - 31:0
     - 0
     - Acks consumed, dropped ones included

The event counters at 0x010 to 0x02C wrap at 2^32, and a write of any value clears the counter.
When a clearing write and an event fall in the same ``clk`` cycle, the counter holds that event's
count afterwards (1, or 2 for ``CANCELS``), and ``ERRORS`` behaves the same way. A read takes three
or four wait states and a write four or five, one more when a synchronizer resolves late.
``STATUS.CHAIN_USED`` counts the slots that hold a queued request or a chain's empty tail slot.

Control register
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Access
     - Description
   * - 2:0
     - ``SLICE_ID``
     - 0
     - RW
     - Slice number that request line addresses must carry
   * - 13:8
     - ``REPLAY_THRESHOLD``
     - 24
     - RW in the ECO revision. The base revision reads 0 and ignores writes
     - Table occupancy at which each bank's entry arbiter puts a waiting replay ahead of a new
       request
   * - 7:3, 31:14
     - Reserved
     - 0
     - RO
     - Read 0, writes ignored

Snoops and memory requests take their slice bits from ``CTRL.SLICE_ID`` at the moment they leave.
Change ``SLICE_ID`` only while no request is in flight. A write of ``CTRL`` with requests in flight
carries the current ``SLICE_ID``.

A write to ``CTRL`` sets both fields. To change one of them, read ``CTRL`` and write the other
field back with its current value. In the ECO revision a write of the slice number alone sets
``REPLAY_THRESHOLD`` to 0, which puts replays first at every occupancy.

Replays and new requests
~~~~~~~~~~~~~~~~~~~~~~~~

A request that finds its line busy waits in the line's chain and is replayed when the line is
stable again. In each of its grant cycles a bank grants one lookup, either the head of its request
queue or a replay. The choice never changes the outcome of a request, because a new request for a
line with a waiting chain joins that chain, so requests to one line still take effect in the order
of acceptance. It changes only the order in which requests to different lines take effect, which
is free, and their latency.

When a new request and a replay can both be granted in a bank's grant cycle, the arbiter chooses by
the table occupancy at the start of that cycle, which is the value that ``STATUS.TABLE_USED`` reads.
Lookups in flight that will take an entry are not counted.

.. list-table::
   :header-rows: 1

   * - Occupancy
     - Base revision
     - ECO revision
   * - Below ``CTRL.REPLAY_THRESHOLD``
     - Round robin
     - Round robin
   * - At or above ``CTRL.REPLAY_THRESHOLD``
     - Round robin
     - The replay

Round robin grants the replay when the bank's last grant was a new request, and the new request
when it was a replay. After reset the new request goes first. Every grant updates this choice,
including grants made at or above the threshold and grants without a competitor, so the first
contest after the occupancy falls below the threshold goes to the new request when the bank last
granted a replay. A threshold of 0 puts replays first at every occupancy. Any value above 36 (the
table size), such as 63, keeps the round robin at every occupancy, as in the base revision. A replay
that cannot be granted, because its bank's parked append register is full, does not hold a new
request back.

A write to ``REPLAY_THRESHOLD`` takes effect in the ``clk`` cycle after the one in which the core
performs the write, and a grant in that write cycle still uses the old value. The write's AHB-Lite
response ends later, because the acknowledge crosses back to ``hclk``, so every grant after the
response uses the new value. The write changes no lookup that was granted before it. It decides
only which of two requests that can both be granted goes first, and the other one is granted in a
later grant cycle. A write at any time, with requests in flight, therefore loses no request and
duplicates none.
