Honeybee-RMW plan
=================

Honeybee-RMW sits on the logic die of a memory cube and runs bit-writes,
masked writes, dual 64-bit adds and plain reads and writes on the DRAM of
eight vaults. Each operation covers one 32-byte block, which is one 288-bit
TSV beat of four (72,64) codewords. Instead of shipping a block to a host
and back, the host sends one request packet, and the vault that owns the
block reads it, corrects it, merges or adds the operands, re-encodes it and
writes it back. The ports and packets are specified in the interface
specification. This page explains how the block is built, why it has the
sizes it has, and how it is clocked and laid out.

The block is laid out in ASAP7 at 1.0 GHz as a top level, ``honeybee``,
and one hardened partition, ``vault``, placed eight times (``u_vault0`` to
``u_vault7``). The top was planned at about 16,000 cells and eight SRAMs
(see Size of the top), a vault at about 24,000 cells and three SRAMs.

Data flow
---------

A request enters on one of four link ports on the west edge as 128-bit
flits on ``clk_core``. The top decodes the header, stores the packet in the
link's request buffer and steers it over the spine to the vault that owns
the address (block address bits ``[2:0]``, so consecutive blocks go to
consecutive vaults). A vault has two flit lanes in each direction, so two
links can feed it at once.

Inside the vault an operation goes through these steps:

#. Ingress assembles the packet, writes the operands into the 64x256
   operand SRAM and the header into the 64x28 header SRAM, and gives the
   operation a slot (one of 64, the entries of the operand SRAM).
#. The lock table takes an acquire pass for the operation's address. If
   the entry is idle the operation is granted at once. Otherwise it waits
   in the entry's queue.
#. The granted operation joins a row chain, so that operations to an open
   row issue without a new activate.
#. The scheduler issues the DRAM read once egress has reserved room for the
   response, and reserves the write slot that belongs to it.
#. The read beat comes back on ``clk_d2``, is split into two 144-bit
   halves on ``clk_core``, and runs through ``rmw_pipe``: syndrome and
   correction, merge or add, and encoding, one half a cycle.
#. The write beat leaves on ``clk_d2`` in the reserved slot.
#. Egress sends the response, and the release pass frees the lock entry or
   hands it to the next waiting operation.

Plain reads skip the merge and the write-back. Full writes skip the read
and only go through the encoder. The response travels back over the spine
to the link that sent the request.

Units
-----

.. list-table:: Top units
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - ``link_rx`` (x4)
     - port registers, packet decode, request buffer of 128 flits in two
       1R1W 128x64 SRAMs, discard counter
   * - ``req_xbar``
     - per-vault round-robin over the links, a free lane with credits for
       the whole packet, up to two links into one vault at once
   * - ``rsp_xbar``
     - per-link round-robin over the vault lanes, whole packets, started
       once the link's transmit buffer has room for the packet
   * - ``link_tx`` (x4)
     - port registers, valid/ready
   * - ``spine_stage``
     - head registers of every spine bus, and the four column taps
   * - ``ring_top``
     - the top's ring node: ``LINK_ENABLE`` and the discard counters
   * - ``top_clock_reset``
     - core reset synchronizer, clock gates of the link slices

.. list-table:: Vault units
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - ``vault_ingress``
     - ungated lane and credit registers, lane buffers behind a small gate,
       packet assembly in header-arrival order, operand and header writes,
       byte masks in flops, slot free list, credit return
   * - ``lock_table``
     - 128 hashed entries in a 1R1W 128x64 SRAM, a 128-bit entry-valid
       vector and a 64-entry next-slot array in flops
   * - ``row_chain``
     - ``CHAIN_ENTRIES`` open-row chains (planned 16, accepted 8 to 32)
   * - ``cmd_sched``
     - bank state, command slots, the reserved write slot, refresh, the
       operand feed to ``rmw_pipe``
   * - ``rd_convert``
     - one 288-bit ``clk_d2`` beat to two 144-bit ``clk_core`` halves
   * - ``rmw_pipe``
     - SEC-DED (72,64) on two codewords a cycle, merge, add, encode, Gray
       error counters
   * - ``wr_convert``
     - two halves to one 288-bit ``clk_d2`` beat, cancel on an
       uncorrectable error
   * - ``vault_egress``
     - response queue reserved at issue, read data and completions on two
       lanes, lock release, response credits
   * - ``vault_ring``
     - ring node, ``VAULT_CONTROL`` and ``REFRESH_INTERVAL``, counter reads
   * - ``vault_clocks``
     - entry clock gate, phase counter, dividers, scan bypass mux, reset
       sequence, idle and wake, refresh timer

Operation timing
----------------

The DRAM side sets the rhythm. A command word of four 32-bit slots leaves
every ``clk_d4`` cycle, and a slot pair (slots 0 and 1, or 2 and 3) falls in
each ``clk_d2`` cycle. A pair carries at most one read and one write.

Let E be the ``clk_core`` edge at which the vault samples a read beat (a
``clk_d2`` edge). The beat then moves as follows:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - edge
     - event
   * - E
     - ``clk_d2`` port registers sample ``tsv_rd_valid`` and the beat
   * - E+1
     - ``clk_core`` registers take the whole beat
   * - E+1 to E+3
     - half 0 enters ``rmw_pipe`` in the cycle after E+1, half 1 in the
       cycle after E+2
   * - E+5, E+6
     - the halves leave ``rmw_pipe`` (fixed latency of four cycles)
   * - E+7
     - ``wr_convert`` has both halves, decides merge or cancel, and reports
       the beat to egress
   * - E+8
     - ``clk_d2`` port registers launch the write beat
   * - E+10
     - the DRAM samples the write beat

The write is sampled five ``clk_d2`` cycles (10 ns) after the read, inside
the 12 ns that the architecture allows, so the scheduler can reserve it
when it issues the read. In command slots this means that a read in slots
0 or 1 of word n pairs with a write in slots 2 or 3 of word n+3, and a read
in slots 2 or 3 with a write in slots 0 or 1 of word n+4, both seven slot
pairs later. Because the slot is reserved, ``rmw_pipe`` never stalls.

An uncorrectable error in a codeword that the operation does not wholly
overwrite cancels the write. ``wr_convert`` then sends the four codewords
as read in the same slot, so the error stays visible to the next read, and
the completion carries status 2. A correctable error is corrected before
the merge and written back corrected.

Full writes use the same timing from a virtual read edge at which no beat
arrives, with nothing to decode. A lock entry is released no earlier than
the launch of its write beat at E+8, so the next owner's read cannot reach
the DRAM before the write.

Throughput
----------

At its peak a vault retires one operation every two ``clk_core`` cycles,
500 per 1,000 cycles. Every resource on the operation's path is sized to
that rate:

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - resource
     - capacity
     - need at one operation per two cycles
   * - TSV read and write data
     - one beat each per ``clk_d2`` cycle
     - one read and one write beat
   * - command slots
     - one read and one write per slot pair, one pair per ``clk_d2``
       cycle
     - one read and one write (row hits need no activate)
   * - spine lanes
     - two flits a cycle in each direction
     - three flits in (write, masked write) or three out (read)
   * - lock table
     - one pass a cycle
     - two passes (acquire and release), one while no entry holds a
       queue
   * - operand SRAM (single port)
     - one access a cycle
     - one write of the operands and one read for the merge
   * - header SRAM (single port)
     - one access a cycle
     - one write, and a read only for a hand-over from a lock queue
   * - ``rmw_pipe``
     - one half a cycle
     - two halves

The operand SRAM is therefore fully used at the peak rate, and the lock
table and the header SRAM would be too if every operation took both passes
and both header accesses. The quick release and the direct grant (see the
lock table) leave them a cycle in two while operations do not collide. A bit-write needs two operand entries (data and bit mask), so it
takes two writes and two reads of the operand SRAM, four accesses of its
single port. Bit-writes are therefore held to one every four cycles, 250 per
1,000 cycles. A masked write needs only a 32-bit byte mask, which does not
fit the 28-bit header entry, so the byte masks of masked writes are kept in
flops beside ingress (32 slots of 32 bits), and masked writes reach the full
rate. The operand SRAM is a single-port macro, so the bit-write limit is a
property of the design, and the interface states it.

The four links together bring at most four flits a cycle, so no workload
drives all eight vaults at their peak at once. The sustained workload of
the testbench therefore drives each measured vault from two links, measures
the vaults two at a time through all eight, and reports the slowest vault
as ``FIGURE vault_ops_per_kcycle`` against the target of 500. It counts
the operations retired in a window of 3,000 cycles after 800 of warm-up.
Measured on the RTL, every vault runs the sustained mix at 500 operations
per 1,000 cycles, and bit-writes at 250.

Because the operand port is needed in every cycle at that rate, a cycle in
which it idles is lost for good, and two such cycles cost an operation.
With one posted write a lane the slowest vault reached only 496.3: a lane
stood behind its posted write while egress reads took the free cycles, the
port idled later while both lanes refilled, and the reads that followed
came close together, so a read's block waited for the port and its
response entry was still held when the queue was full (R48). Each lane
therefore keeps two operand writes waiting and two ready operations (see
Operand SRAM port).

Vault control
-------------

Operation slots
~~~~~~~~~~~~~~~

A slot indexes both the operand and the header SRAM, so a vault has 64. A
slot is taken when a header leaves its lane buffer and returned when the
response has left and the lock has been released. The header entry holds
the command and the vault-local address, and the tag, link and dual-add half
of each slot are kept in flops. Masked writes and bit-writes need a slot
below 32, where the 32-bit byte masks are kept, so at most 32 of them are in
flight. A bit-write also takes a slot from the upper half for its bit mask,
and its low slot records that partner. Other kinds take an upper slot
first. The lowest free slot of each half is offered from a register, which
keeps the priority encoders out of the header path.

Row chains and commands
~~~~~~~~~~~~~~~~~~~~~~~

An acquire that finds its entry idle is offered to the row chains in its
compare cycle with its address and kind, and is placed at once if a chain
entry is free and no header lookup is being placed on that edge. Other
grants, hand-overs from a lock queue among them, queue in a grant list,
linked like the lock queues through a next-slot array. The list is popped
only while free chain entries remain for every grant already looked up, and
one entry is kept spare for a direct grant, so placement never waits. A
popped slot reads its header, then joins the chain of its bank and row or
takes a free chain entry. A direct grant can be placed ahead of older
grants on the list, which always hold other lock entries, so the order per
address is kept. With row chaining off in ``VAULT_CONTROL`` every operation gets
a chain of its own, and a bank is precharged as soon as its chain is empty
and its writes have been issued.

The scheduler works one slot pair at a time. In the phase 1 and phase 3
cycles it picks an operation (round-robin over the open chains), an
activate (the lowest chain whose bank is closed) and a precharge (the lowest
open bank with no open chain holding work, no write outstanding and a chain
waiting for another row). In the following phase 0 and phase 2 cycles it
commits the pair into slots 0 and 1 or 2 and 3 of the command word, which
the ``clk_d4`` port register takes at the end of phase 3. A commit at edge
t is due at the DRAM at t+7, so its read beat is sampled at E = t+15.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - slot of a pair
     - command
   * - first (0 or 2)
     - the write reserved for the operation issued seven pairs earlier,
       else a bank command
   * - second (1 or 3)
     - the operation's read, else a bank command if the first slot holds a
       write

A read is always in the second slot of its pair and its activate was
committed in an earlier pair, so the two-slot gap after an activate holds.
No activate follows a precharge in the next pair, and a bank is not
precharged while a write to it is still reserved.

Operand SRAM port
~~~~~~~~~~~~~~~~~

The single port serves, in this order, the scheduler's reads, a held
write-back of a plain read's data that is two cycles old or is pushed out
by the next one, egress reads of that data, a younger held write-back, a
new write-back, the ingress operand writes posted by the lanes (the
acquiring lane's first), and a bit-write's first data write. A write-back
that finds the port taken by an egress read waits in a one-entry back
register, so a read's block fetch is not held up by another read's
write-back in its header cycle, and an entry's own fetch comes at least
three cycles after its write-back.

Each lane puts the operand write of its last flit straight into its posted
register when that is free, and otherwise into a spare register that hands
it on (two registers of 256 bits a lane). An operation with an operand
write is acquired only once that write has landed, or in the cycle in
which it lands, so the write always lands before the scheduler reads the
entry, whatever the port's load. Assertions check this for both registers.
So that a lane goes on taking packets meanwhile, each lane keeps two ready
operations. The scheduler reads an operation's entry at edge E and a
bit-write's mask entry at E-1, and the halves reach ``rmw_pipe`` from
registers at E+1 and E+2. A plain read's corrected data is written back
into its own entry at E+7, which is E-1 of the pair four later, so a
bit-write is not issued four pairs after a plain read, nor in the pair
after another bit-write.

Responses
~~~~~~~~~

An entry of the 24-entry response queue (slot, kind, lock index) is
reserved when the operation is issued, and the scheduler issues nothing
while all are taken. From issue to dispatch takes about 25 cycles, so about
13 entries are busy at the peak rate, and the rest cover reads whose lane
waits for its credits or for the operand port. With 16 entries a mix of
reads and writes filled the queue and the scheduler lost issue cycles.
Entries complete in issue order, a read when its second half leaves
``rmw_pipe`` (E+7), other kinds with the write-beat report (E+8). The lock
release is sent when the entry completes, which is after the write beat has
been launched. The eight oldest completed entries that wait for a lane are
staged with their tags and links. A free lane takes the oldest of them whose link differs
from that of the other lane's latest packet, or the oldest where none does,
because two lanes with packets for one link share that link's one flit a
cycle at the head. The oldest entry is passed over once at most. Both lanes
can take an entry in the same cycle, lane 0 the oldest and lane 1 the
oldest for another link (or the next oldest), and where both are free and
one entry is staged, the lane with more credits after the cycle takes it.
The lane sends the header once it has a credit, and reads the block once it
holds the credits for the flits ahead, from a last-read register that keeps
the latest plain read's block beside its write-back if the block is still
there, and from the operand SRAM otherwise.

A stream of plain reads reaches 500 operations per 1,000 cycles only when
the vault samples ``rsp_credit`` for each flit at most three ``clk_core``
edges after the edge at which the flit is taken. Each column registers its
flit before the bus, so ``rsp_credit`` comes four edges after its flit and
the spine's response loop, from the edge at which the vault registers a
flit to its earliest next flit on that credit, is six cycles. Four credits
then carry 0.67 flits a cycle on a lane, and a vault doing only plain reads
reaches about 444. In columns 2 and 3 the notice relay makes it five edges,
a loop of seven cycles and about 381. The specification's mix
needs 0.75 flits a cycle a vault and is not held back by it. A fifth credit
a lane would lift plain reads to 500 in columns 0 and 1 and to about 476
in columns 2 and 3, for about 2,000 flops at the top.

Size of the vault
~~~~~~~~~~~~~~~~~

The vault was planned at about 24,000 cells. Its first synthesis, with RVT
cells and clock gates inferred for register enables, gives:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25

   * - ``CHAIN_ENTRIES``
     - cells
     - registers
   * - 8
     - 34,300
     - 13,400
   * - 16
     - 37,100 to 37,500
     - 13,800
   * - 32
     - 42,200
     - 14,400

All three meet the 1.0 ns clock in the synthesis tool's layout estimate,
with a few picoseconds to spare. Each chain entry costs about 320 to 350
cells.

Without clock-gate inference the same RTL came to 57,201 cells, because
every register enable became a multiplexer; the flow infers clock gates
since. The vault as it stands (run 31V) counts:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure
     - value
   * - cells
     - 41,508 in the sign-off count (planned 24,000; the sign-off bound is
       1.5 times 48,000)
   * - registers
     - 15,862
   * - placed standard-cell area after scan
     - about 9,070 um\ :sup:`2`, against 3,300 planned
   * - placement in the 213.84 x 106.92 um outline
     - 48.5% with the SRAMs, setup +24.6 ps with ideal clocks

.. list-table:: Largest register groups
   :header-rows: 1
   :widths: 20 80

   * - bits
     - storage
   * - 3,072
     - ingress lane buffers (12 flits of 128 bits on two lanes)
   * - 1,024
     - byte masks of slots 0 to 31
   * - 512
     - slot tags, and the egress lane buffers
   * - 384
     - next-slot arrays of the lock table and of the row chains (each)
   * - 1,152
     - TSV beat registers of the two converters
   * - 1,052
     - spare and posted operand writes of the two lanes (256 data bits and
       a 6-bit slot each)

The spare registers (R48) added 526 registers and 793 cells to the 36,683
cells that the same synthesis counts without them; the area and placement
rows above are from before them. By unit the registers
are about 6,100 in ingress, 1,750 in ``rmw_pipe``,
1,550 in egress, 1,500 in the scheduler and 1,450 in the row chains. The
size is an open finding of the design review, taken up under Vault
outline.

Spine and crossbars
-------------------

All arbitration sits in the head region at the west end of the spine. The
spine itself carries flits, pops, flit notices and credits, and its only
logic is in the column taps and merges. Column c holds vault c (north row)
and vault c + 4 (south row). Lanes are numbered 2 x vault + lane in both
directions. Every spine bus has a register at each end and none between, so
a crossing costs one ``clk_core`` cycle whichever column it reaches.

Request path
~~~~~~~~~~~~

A link slice decodes each flit in its port register, writes the link number
into header bits ``[13:12]``, and stores the flit in its request buffer the
next cycle. A header with a reserved command is dropped and counted. The
read side of the buffer only reaches complete packets, and keeps the next
flit in the register file's output register, so the arbiters see the
waiting header without another stage. ``linkN_rx_ready`` is a register that
never depends on ``linkN_rx_valid``.

Each vault's arbiter grants one packet a cycle, round-robin over the links
whose waiting header names it. The packet gets lane 0 if that lane is free
and holds credits for the whole packet, else lane 1, so two links can feed
one vault at once. The link then sends one flit a cycle onto its request
bus, with one bit for each of the 16 vault lanes, of which only the target's
is set. Each column taps the four buses into the lanes of its two vaults,
and the vault's own lane input register is the east end of the bus.

Credits are charged for the whole packet at its grant and come back one per
flit. With V the vault's cycles from its lane input register to its
``req_credit`` register, a credit returns 4 + V cycles after the grant
cycle:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - edge
     - event
   * - t
     - grant, credits charged, first flit into the bus head register
   * - t + 1
     - flit in the vault's lane input register
   * - t + 1 + V
     - ``req_credit`` high at the vault
   * - t + 2 + V
     - credit in the head's capture register
   * - t + 3 + V
     - counter updated, usable by a grant in that cycle

A lane carries one flit a cycle with packets of L flits when its credits
cover 3 + V + L. The 12 credits of a lane (``REQ_LANE_DEPTH``) therefore
sustain bit-writes (L = 5) up to V = 4, writes and masked writes up to
V = 6 and dual adds up to V = 7. A vault needs less than that, since at
its peak it takes 1.5 flits a cycle over both lanes (three-flit writes every
two cycles) and bit-writes only 1.25. In columns 2 and 3 the flit passes
the request bus relay and the credit a relay of its own (R37), so their
loop is two cycles longer and their lanes sustain each kind with V two
cycles shorter. The sustained workload is unchanged by it.

Response path
~~~~~~~~~~~~~

The vault's response registers feed the lane buffer at its column (4 flits
a lane, ``RSP_LANE_DEPTH``), where the top writes the vault number into
header bits ``[22:20]``, and at the same time a flit notice (valid, start of
packet, link, length) that runs to the head. The head counts the waiting
flits of each lane and queues the link and length of each header. A link's
arbiter picks, round-robin, a lane whose oldest packet is for it, once the
link's landing buffer has room for the whole packet, and then pops that
lane one flit a cycle. A pop is registered at the head and captured at the
column, which puts the lane's oldest flit on the link's response bus and
decodes ``rsp_credit``. The columns OR their flits onto the bus on its way
west.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - edge
     - event
   * - e
     - flit in the vault's response registers
   * - e + 1
     - flit in the column's lane buffer, notice in the head's capture
       register
   * - e + 2
     - lane count and packet queue updated, pop decided in this cycle
   * - e + 3
     - pop in the head register
   * - e + 4
     - pop captured at the column, flit on the response bus,
       ``rsp_credit`` high
   * - e + 5
     - credit in the vault's input register
   * - e + 6
     - earliest next flit on that lane

The notices and request credits of columns 2 and 3 pass a relay register
in their column, because after the vault's clock to output they have over
800 um to go (R37). Their notice reaches the head at e + 2, and every later
event of the table comes a cycle later.

With 4 credits and a loop of 6 cycles a lane carries 0.67 flits a cycle,
and a vault's two lanes 1.33, short of the 1.5 that reads at the peak rate
need (three flits every two cycles). In columns 2 and 3 the loop is 7
cycles and a lane carries 0.57 flits a cycle. The specification's mix
needs about 0.75 flits a cycle a vault. The rate holds only if the vault
spends a credit in the cycle after it registers it. A lane carries packets
for any link, so the two lanes' oldest packets can name one link, and the
vault steers its responses to keep them apart where it can.

Each link's landing buffer holds 7 flits. A slot is reserved at the pop
decision and freed four cycles later when its flit moves into the port
register. A three-flit packet starts only with three slots free, so a link
that takes a flit every cycle needs the four slots in flight and three
more. A link that holds ``linkN_tx_ready`` low stops new
pops for itself, and every flit already popped has its slot.

A lane buffer loads its entries only while its vault can still send. Every
request header that a column taps into a vault is answered by exactly one
response packet, which ends with its header (a completion) or with its
second data flit (a read). Each column therefore counts, for each of its
vaults, the headers tapped less the response packets ended, and both of the
vault's lanes are closed while the count is zero. A vault can have at most
90 packets outstanding (64 slots, 24 request flits and its two output
registers), so the count has 7 bits. An assertion checks that no flit
reaches a closed lane.

Size of the top
~~~~~~~~~~~~~~~

The top was planned at about 16,000 cells. Its first synthesis, without the
eight request-buffer SRAMs and the vaults, gives about 52,600 cells and
13,980 registers, and most of the registers are storage:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - storage
     - bits
   * - response lane buffers, 16 lanes of 4 flits
     - 8,192
   * - landing buffers, 4 links of 6 flits
     - 3,072
   * - link port registers
     - 1,032
   * - request bus head registers
     - 536
   * - control, counters and queues
     - about 1,150

In that run 9,408 buffer bits were built with a multiplexer each instead of
a clock gate, because their enables came from vault outputs that were not
yet constrained. With the vault's output budget in the constraints those
rows get gates, and the count is expected to fall to about 32,000, twice
the plan and at the limit of the top's cell count. The flow's synthesis of
the top counts 60,069 cells, 14,096 registers and 35,865 um\ :sup:`2`,
with 9,056 of the registers in the spine. The response lane buffers alone,
set by ``RSP_LANE_DEPTH`` on 16 lanes, are half the planned size. This is an
open finding of the design review.

Link slices
~~~~~~~~~~~

Each link slice has a clock gate of its own. Its enable covers the port
register, a waiting flit or a complete packet in the buffer, a coming
change of ``linkN_rx_ready`` (which covers a ``LINK_ENABLE`` write to a
stopped slice), a flit in the landing buffer or at the transmit port, and a
response flit landing at the next edge, and every term comes from a
register. The receive port registers run on ``clk_core`` ahead of the gate,
so a flit that reaches a stopped slice is taken on the edge at which it
arrives, and the slice's clock runs from the next edge, when the flit is
decoded. The gate's clock comes about 350 ps ahead of the mean arrival from
which the link pins are budgeted, which leaves no room for
``linkN_rx_valid`` or ``linkN_tx_ready`` in its enable. A slice whose
transmit port waits for the link therefore keeps its clock running. The crossbar
control and the spine stay on ``clk_core`` with load enables on every wide
register, which synthesis turns into gates.

Ordering and the lock table
---------------------------

Ordering rule
~~~~~~~~~~~~~

A vault takes complete packets from its two lanes in the order in which
their headers arrived, whichever lane they used, and the acquire passes
follow that order. A link sends its packets one after another and whole, so
one link's operations to one address keep the link's order, even when the
top puts a link's second packet on the vault's other lane. A short packet
on one lane must not overtake the longer packet whose header arrived first
on the other lane, even when the short one is complete earlier.

Ingress therefore stamps each header with a 5-bit arrival number as it is
written into a lane buffer, in reserved bits ``[84:80]`` of the buffered
flit, lane 0 first for headers that arrive on the same edge. At most 24
headers are buffered and two packets assembled, so the stamp never wraps
between its writing and its use. Headers leave the buffers in stamp order,
one a cycle, while the data flits of both lanes are taken in parallel.

Operations that meet on one lock entry, because they have the same address
or because two addresses hash to the same index, run one at a time in the
order of their acquires. The outcome of each case is listed in the
interface specification, section Operation and ordering.

Entry and passes
~~~~~~~~~~~~~~~~

The table has 128 entries, indexed by a hash of the 25-bit vault-local
address ``a``: ``a[6:0] ^ a[13:7] ^ a[20:14] ^ {3'b0, a[24:21]}``. For
example, local addresses 0x000 and 0x081 share index 0. An entry holds:

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - field
     - bits
     - meaning
   * - ``busy``
     - 1
     - an operation owns the entry
   * - ``owner``
     - 6
     - slot of the owning operation
   * - ``head``, ``tail``
     - 6, 6
     - first and last waiting slot
   * - ``count``
     - 6
     - number of waiting operations

An entry takes 25 of the register file's 64 bits. It records the owner's
slot rather than its address tag, because at a hand-over the new owner's
tag is not at hand in the update cycle and no decision depends on it.
Waiting operations are linked through a next-slot array of 64 entries in
flops, indexed by slot. The entry-valid vector (128 flops) is set when an
entry is written busy and cleared when it is freed or by the core reset, so
an entry reads as idle unless it was written busy since the last reset. No
reset reaches the register file itself.

Every operation makes two passes, an acquire on arrival and a release when
its write beat has been launched. One pass is issued a cycle, and a waiting
release always goes before a waiting acquire.

* Acquire, idle entry: the entry becomes busy with the operation as owner,
  and the operation is granted.
* Acquire, busy entry (a conflict or a hash collision): the operation is
  appended at the tail and waits.
* Release, empty queue: the entry is freed.
* Release, non-empty queue: the head becomes the owner and is granted, and
  the head moves to its next slot.

A pass runs over three edges:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - edge or cycle
     - what happens
   * - edge c
     - the pass is issued: its slot, kind and index are registered
   * - edge c+1
     - the register file reads the entry, and the valid bit of the index is
       sampled with it
   * - cycle c+1
     - the current entry is taken from the bypass register if it holds
       the index written at edge c+1, else from the read data if the valid
       bit is set, else it is idle. It is compared and updated.
   * - edge c+2
     - the register file, the valid vector and the next-slot array are
       written, the bypass register takes the new entry and its index, and
       a grant leaves the table

A pass issued at c+1 to the same index reads at edge c+2, the edge at which
the pass from c writes. A same-edge read and write of one address in the
register file returns undefined data, so that pass takes the bypass
register instead. A pass issued at c+2 reads at c+3 and finds the written
value in the register file. These two spacings are the only ones that
touch a pending write, so no stall is needed. The next-slot array is in
flops written at c+2 and read combinationally in the compare cycle, so a
release that follows an append in the next cycle already sees the new link.

Quick release
~~~~~~~~~~~~~

Most releases find an empty queue, and their pass only frees the entry. A
release therefore skips the pass when no entry in the table has a queue and
no pass on its index is in the issue or the compare stage. It then only
clears the entry's valid bit at the next edge, writes nothing to the
register file and grants nothing, and the waiting acquire is issued at the
same edge. The table counts the entries with a queue (``queued_entries``),
updated at every write from the count before and after the pass. Releases
of entries with a queue, and every release while any queue exists, take the
normal pass.

The two stage checks close the only ways the entry could hold a queue that
the count does not show yet. An acquire to the same index in the compare
stage may be appending at that very edge, and one in the issue stage samples
the valid bit at that edge, before the clear, and would then wait behind an
owner that has gone. An acquire issued at the edge of the clear samples the
valid bit one edge later and finds the entry idle. The register file still
holds the old busy entry, but it is read only while the valid bit is set.

Direct grant
~~~~~~~~~~~~

A valid entry is always busy, so whether an acquire finds its entry idle is
known in its compare cycle from the valid bit and the bypass register alone,
ahead of the register file data. Such an acquire is offered straight to
``row_chain`` in that cycle with its slot, address and kind
(``direct_valid``), and when the row chains take it (``direct_ready``) it is
placed at c+2 without the grant list and without a header SRAM read. When
they refuse it, and for every hand-over at a release, the grant goes on the
grant list as before. A directly placed operation may be placed ahead of
older grants still on the list. It holds a different lock entry from all of
them, because each listed grant owns its entry until after its own write.

The model checks
~~~~~~~~~~~~~~~~

Two Murphi models check the protocol and its pipeline. ``make model``
translates them with rumur, compiles the C output with ``-O2 -mcx16`` and
runs the checkers on four threads. Each finishes in under ten seconds on the
sizes below.

.. list-table::
   :header-rows: 1
   :widths: 18 40 30 12

   * - model
     - what it contains
     - size
     - states
   * - ``lock_protocol.m``
     - the messages arrival, acquire, wait, grant, release and retire
       between links, two lanes, ingress, one lock entry and the
       operations. Every receiver rejects a message that its state does
       not expect.
     - 3 operations, 2 links, 2 addresses sharing one entry, every
       assignment of links and addresses
     - 308,224
   * - ``lock_pipeline.m``
     - the pass pipeline edge by edge: issue and compare registers, the
       register file with a same-edge read returning any entry value, the
       valid vector, the bypass register, the next-slot array, the acquire
       and release queues, the quick release with ``queued_entries``, the
       direct offer (taken or refused at any edge), the grant register and
       the grant list of the row chains, and one core reset at any edge
     - 3 operations, 3 addresses on 2 entries (two sharing one), entries
       left busy at power-up
     - 133,275

Both models check four properties:

* ownership: at most one operation owns an entry (and so an address), and
  only the owner can release it.
* data: every operation is an add of one, and the block never changes
  between an owner's read and its write, so no add is lost.
* order: an entry is granted in the order of its acquires, and one link's
  operations to one address run in the link's order. The pipeline model
  also checks that an entry's operations are placed in the row chains, and
  so read their blocks, in the order of their acquires, whether they come
  directly or from the grant list.
* progress: from every reachable state, every operation that has arrived
  can still retire (a liveness property), and the protocol model has no
  state without a next step.

Fields that hold no value, such as those of an idle entry, an empty queue
place or a register-file output that was not read, are left undefined in
the models, which keeps the state count down. The checker stops on any
read of an undefined value, so the models also show that the design never
uses the stale fields of an idle entry.

Both models pass. To make sure that the checks can fail, the models were
also run with the hazards that the plan guards against put back in. Each
such run failed with a short trace, and each trace is a testbench case:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - change to the model
     - failure
     - testbench case
   * - ingress takes whole packets from either lane as they complete
     - a link's second operation to an address is granted before its
       first
     - one link sends a write and then a read of the same block, the write
       on lane 0 with gaps between its flits and the read on lane 1
       complete first. The read returns the written data.
   * - the bypass register is not used
     - two owners of one entry after acquires one cycle apart
     - dual adds to one address, and to two addresses with one index
       (0x000 and 0x081), one, two and three cycles apart. The sums are
       exact.
   * - the bypass is taken without comparing its index
     - a release pass finds another slot as owner
     - an add to index i granted, an acquire to index j issued in the
       cycle before i's release pass. Both complete with correct results.
   * - the core reset leaves the valid vector set
     - an operation after the reset waits for ever
     - core reset while an entry is owned and another operation waits,
       then adds to that address and to one with the same index from the
       first cycle after the reset
   * - the bypass register keeps its last entry and is not reset
     - as above, through the bypass
     - as above, with the reset starting in the cycle after a pass to that
       index
   * - quick release while an acquire to its index is in the compare stage
     - a third acquire finds the entry idle and is granted ahead of the
       second, which waits for ever
     - an add to an address is granted, and a second add to it (and to
       0x081 for index 0) is issued so that its pass compares in the cycle
       of the first one's release, with a third add right behind. All three
       complete in order with exact sums.
   * - quick release while an acquire to its index is in the issue stage
     - that acquire reads the valid bit before the clear, queues behind the
       departed owner and waits for ever
     - as above, with the second add issued in the cycle of the release
   * - quick release without the queue count
     - the owner's release clears an entry with a waiting operation, and a
       later acquire is granted ahead of the waiting one
     - three adds to one address, the second waiting well before the
       first one's release and the third arriving just after it
   * - the direct offer decided from the valid bit alone, without the bypass
     - an acquire one cycle behind another to the same entry is placed
       directly while the first still owns the entry
     - dual adds to one address one cycle apart while the row chains have
       free entries, so both offers could be taken

Decisions that the models settled:

* The bypass needs the index compare, and it needs its valid bit cleared
  by the core reset unless it is qualified by a write at the previous
  edge. A bypass register that simply keeps the last written entry is also
  correct in normal operation, because no later write to that index can
  have happened, but the reset then has to clear it.
* Freeing an entry clears its valid bit. The valid vector then doubles as
  the table's busy summary for the idle detect.
* A grant is delivered at the write edge c+2, and the granted operation
  reads its block only after that edge.
* Release passes have priority. Acquires cannot starve, because each
  operation makes exactly one release.
* The quick release needs both stage checks and the table-wide queue
  count. A count that only ever grows is still correct, and merely turns
  the quick release off after the first queue.
* A retire (the response to the link) and the release are sent together
  once the write beat has been launched. The response may reach the link
  before the next owner is granted.

The models leave out the DRAM timing (an owner reads its block when it is
placed and writes it at any time after), plain reads (they hold the entry
like an add and write nothing), slot reuse, flit credits and the response
path. Of the row chains the pipeline model keeps only the grant list and
the direct offer, and a listed grant may be placed at any edge after it
joins the list. The protocol model needs no change for the quick release
or the direct grant, because its releases and acquires are already taken
one at a time in any interleaving and its grants reach each operation on a
queue of its own. The protocol model has one entry and the pipeline model
one core reset. With four operations the pipeline model reaches about 3.8
million states in two minutes, but its liveness check had not finished
after nine minutes, over the limit for ``make model``, so both stay at
three.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 58

   * - clock
     - source
     - period
     - what it drives
   * - ``clk_core``
     - pin, middle of the west edge
     - 1.0 ns
     - all core logic of the top and the vaults
   * - ``clk_d2``
     - divide-by-2 in each vault
     - 2.0 ns
     - TSV data port registers, exported as ``tsvN_clk_d2``
   * - ``clk_d4``
     - divide-by-4 in each vault
     - 4.0 ns
     - TSV command registers, exported as ``tsvN_clk_d4``
   * - ``clk_ring``
     - pin, asynchronous
     - 10.0 ns
     - ring nodes of the top and the vaults

The ratios follow the DRAM die's TSV rates. The divided clocks are
synchronous to ``clk_core``, and paths between the three are timed, never
synchronized. At the top the divided clocks of vault N are ``clk_d2_vN``
and ``clk_d4_vN``. Every crossing to or from ``clk_ring`` goes through a
synchronizer: configuration goes to ``clk_core`` as held data with a
synchronized toggle, and error and discard counts go to ``clk_ring`` as
Gray code, one ``sync_2ff`` a bit.

There are two modes. In ``func`` all clocks run as above. In ``shift``
(``test_mode = 1``, ``scan_en = 1``) the chains shift at 10 ns on the
``clk_core`` pin, a clock mux in each vault replaces both divided clocks by
the gated ``clk_core``, every clock gate is held open, and the ring
registers shift on ``clk_ring``.

Clock structure
~~~~~~~~~~~~~~~

``clk_core`` runs from the west pin on a designed trunk to the middle of the
spine and from there on a balanced H-tree to each vault's clock pin and to
the top's own leaf clusters, so that no vault is favoured.

In each vault the pin feeds two branches:

* The ungated branch (``clk_free``) clocks the phase counter, the entry
  gate's enable register, the reset synchronizer and sequence, the refresh
  timer, the ring configuration receiver, and the lane valid and credit
  registers of both directions.
* The entry clock gate gives ``clk_gated``, which clocks all other
  ``clk_core`` logic and the two divider registers.

The phase counter is a free-running 2-bit counter. The divider registers
follow it, so that in a cycle with phase p ``clk_d2`` is ``~p[0]`` and
``clk_d4`` is ``~p[1]``. The rest of the gated logic reads a copy of the
phase in a register on ``clk_gated``, which takes the next phase at every
gated edge. It equals the counter in every cycle that ends on a gated edge
and holds 0 while the gate is closed, so its wide fanout stays still in an
idle vault. Both divided clocks rise at the edge where the
phase wraps from 3 to 0, and ``clk_d2`` alone rises at the edge from 1 to
2. A ``clk_core`` register that feeds a ``clk_d4`` register must hold its
value over the edge that ends a phase-3 cycle.

The enable register changes only at the wrap edge. A stop therefore lasts a
whole number of ``clk_d4`` cycles, the divided clocks resume in phase, and
no pulse is shorter than nominal (only a high level is stretched). The
divided clocks leave the dividers through the scan bypass mux (one
``AO22x2``, kept with dont_touch, because the kit has no clock mux cell),
drive their own trees, and reach the exported clock ports through one
``BUFx4`` each, matched to the tree.

The wide lane data and the lane buffers sit behind a small gate of their
own on ``clk_free``, opened by a valid flit or a non-empty buffer. The
valid and credit bits stay on the always-running ``clk_free``, so a small
gate that is closed never stops a credit.

Idle and wake
~~~~~~~~~~~~~

The gate request is ``core_reset | wake | busy | refresh_due``, sampled
into the enable register in a phase-3 cycle. ``wake`` comes from the
ungated port registers (a valid flit, a non-empty buffer, a returning
response credit, a request credit still to send). ``busy`` is the OR of the
units' idle flags (any slot in use, the lock table not empty, egress not
empty, response credits not all home, the scheduler not idle, initial
credits not all sent). A vault closes its gate only when all of these are
low, so no flit or credit can reach a stopped register.

A flit captured at edge e raises ``wake`` in the next cycle, the enable
rises at the first wrap edge between e+1 and e+4, and the first gated edge
follows a cycle later. Counting the port and buffer registers, up to seven
flits of a lane can arrive before the first one is taken, and the other
five of the lane's 12 credits cover the spine's credit loop.

Refresh
~~~~~~~

The DRAM needs a refresh at least every 4,096 ``clk_core`` cycles. A 16-bit
timer on ``clk_free`` expires every ``REFRESH_INTERVAL`` cycles (3,900 after
reset, at least 64) and raises ``refresh_due``, which also opens the gate,
so an idle vault wakes itself to refresh. The scheduler then stops issuing
new operations and activates, waits until every reserved write has been
issued, sends precharge all, waits one slot pair, sends the refresh, and
keeps activates back for four pairs (eight slots). The
timer reloads at every expiry, so the cadence stays fixed when a refresh is
served late. The drain takes at most the 10 ns read-to-write distance plus
the command pipeline, a few tens of cycles, well inside the 196 cycles
between the default interval and the DRAM's limit.

Resets
------

Both reset pins assert asynchronously and release through ``reset_sync`` on
an ungated clock in every level. Each synchronizer is followed by ordinary
flops, so the reset that reaches the functional registers (``core_reset``
in each level) asserts and releases on a clock edge, and no DRAM command
can be corrupted by a reset that lands mid-cycle. The synchronizer's
output, which asserts with the pin, also clears the handshake registers of
the level's ports (ready, valid and credit registers), so every port is
closed from the second edge after the pin falls, the first at which the
logic behind it takes the reset. Those registers sample that assertion
like any asynchronous input, as ``core_reset`` does, and their release
follows ``core_reset``. Every other register has a
synchronous reset, because no ASAP7 scan flop has an asynchronous one. The
reset synchronizers are not scanned.

.. list-table:: What each reset does alone
   :header-rows: 1
   :widths: 16 84

   * - reset
     - effect
   * - ``rst_core_n``
     - Every ``clk_core``, ``clk_d2`` and ``clk_d4`` register takes its
       reset value, and requests and responses in flight are lost. The lock
       table reads every entry as idle through its valid vector, the
       scheduler sends precharge all before its first activate, and read
       beats are ignored until the first read has been issued. The divided
       clocks keep running. The ring, its rw registers and their
       ``clk_core`` copies are untouched, and the copies keep following
       ring writes through the reset, so a write is never lost.
   * - ``rst_ring_n``
     - Every ring register returns to reset and frames in the ring are
       lost. The ``clk_core`` copies take the reset values directly. Link
       traffic, the vault clocks and the counters carry on.

Vault reset sequence
~~~~~~~~~~~~~~~~~~~~

The dividers are never held by reset, because a held divider would leave
the ``clk_d2`` and ``clk_d4`` registers unreset. While the pin reset is
applied the gate is held open. After the pin reset ends, a step counter on
``clk_free`` closes the gate for 5 to 9 cycles, loads the phase counter
with 0 while it is closed (so a four-state simulation reaches a known
phase), opens the gate again, and holds ``core_reset`` for eight gated
edges, two of them ``clk_d4`` edges. ``core_reset`` falls at a wrap edge,
so the first cycle out of reset has phase 0.

A vault's ``core_reset`` ends 17 ``clk_core`` cycles after the top's (18
when the two synchronizers resolve the pin's rise on different edges),
within the 24 that the interface allows. The top's credit counters start at
zero and wait for the vault's initial credits, so the top never sends to a
vault still in reset.

Minimum lengths
~~~~~~~~~~~~~~~

The flop after each synchronizer adds an edge to both the assertion and the
release, and these edges are counted below. The vault stretches its own
reset, so the pin length is set by transfers
between the vaults and the top that are in flight when the reset starts. A
vault's port registers close at the first edge after the pin falls, so the
last credit or response flit that a vault launches leaves at edge 0, and
with a register at each end of the spine it reaches the top by the third
edge. The top's ``core_reset`` covers L + 2 edges for a pin held low for
L cycles. L + 2 must reach 3 plus one edge of synchronizer uncertainty, so
L = 2, and the interface's minimum of 8 ``clk_core`` cycles leaves a wide
margin.

The first core reset after power-up is longer, because it must also clear
registers that start with random values, and the TSV command register is
one that the DRAM reads. Its clock may not be running at power-up. Take a
vault whose entry gate enable and gate request start at 0, whose
``divide4`` starts at 1 and whose phase counter wraps at edge 1, with the
pin falling just after edge 0. The synchronizer's first flop raises the
gate request at edge 1, too late for that wrap, so the enable loads at the
next wrap, edge 5, and gated edges begin at edge 6. ``divide4`` stays high
through edge 6 and first rises at edge 9, the fourth gated edge, which
loads the reset value into the command register. The DRAM samples the
power-up contents at that same edge, so the pin must still be low there:
the first core reset lasts at least 9 ``clk_core`` cycles, and the DRAM
ignores the TSV outputs until the pin rises. From the next ``clk_d4`` edge
(edge 13 at the latest) it sees the reset values. ``tsv_wr_valid`` is
cleared earlier, at the first rise of ``clk_d2`` (edge 7 at the latest).
Later resets find the dividers in step with the phase counter, so 8
cycles serve them.

The ring's nodes all enter reset on the second ``clk_ring`` edge after the
pin falls, so one cycle clears every frame, and the ``clk_core`` side needs
the synchronized ring reset for two ``clk_core`` cycles. Two ``clk_ring``
cycles would do, and the interface's 4 leave margin. A node can take a
word at the fourth ``clk_ring`` edge after the pin rises, so the interface
asks the host to send none before the fifth.

Configuration across both resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ring write flips the node's toggle. The toggle is synchronized into
``clk_free``, and the ``clk_core`` copies are loaded whenever it changes,
by the fourth ``clk_core`` edge after the write. Frames reach a node at
least 20 ns apart, so each toggle level lasts about 20 receiver cycles and
two writes in a row are both seen. Because the receiver runs on the ungated
clock, a write to a stopped vault is never missed, and because the copies
are reloaded unconditionally after either reset, a toggle that flipped
twice during a reset still leaves the current value in the core logic.

Floorplan
---------

Vault outline
~~~~~~~~~~~~~

A vault holds about 3,300 um\ :sup:`2` of standard cells after scan
insertion with 16 chain entries, and three SRAMs. ``CHAIN_ENTRIES`` moves
the size most (it sets the row-hit rate, not the peak rate), so it is set
after the first synthesis to bring the vault nearest 24,000 cells, within
8 to 32.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - macro
     - size (um)
     - area (um\ :sup:`2`)
     - use
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1,556
     - operands and masks
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 281
     - lock table
   * - ``fakeram7_64x28``
     - 14.63 x 6.0
     - 88
     - headers
   * - total
     -
     - 1,925
     -

On this kit timing repair, hold buffers and the clock tree add 10 to 25% to
the synthesized area, and well taps come on top, so we size the core from
the routed cell area. With clock gates inferred the vault comes to about
41,500 cells (see Size of the vault), and the routed vault holds about
9,850 um\ :sup:`2` of cells and taps, of which the 15,900 scan flops
(``SDFHx1``, 0.36 um\ :sup:`2` each) take well over half. Utilization counts
cells, taps and macros over the core area on the routed layout, so at 52%:

   (9,850 + 1,925) / 0.52 = 22,650 um\ :sup:`2`

We take 213.84 x 106.92 um (396 rows of 0.27 um by 3,960 sites of
0.054 um, 22,864 um\ :sup:`2`), a 2:1 rectangle with the long side
east-west, which leaves about half a point of utilization for repair. The
lock table SRAM stands at x = 58.19 um, on the 4.32 um grid of the M5
straps and the tracks, where the router reaches each of its pins.

Inside the vault the data flows from the spine edge to the TSV edge. The
ingress logic, the lock-table SRAM and the header SRAM sit near the spine
edge, the operand SRAM in the middle beside ``rmw_pipe``, and the
converters and the ``clk_d2`` and ``clk_d4`` port registers along the TSV
edge. The entry clock gate and the dividers sit at the middle of the spine
edge, where the clock pin enters.

Vault pins
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - edge
     - pins
     - content
   * - inner (spine), 203 um
     - about 600
     - request and response lanes with their credits (528), ring,
       clocks, resets, test and scan
   * - outer (TSV), 203 um
     - 708
     - read and write beats with valid (578), command (128), exported
       clocks (2)

A 203 um edge has about 4,200 tracks of M5 at 48 nm, so even the outer
edge's 708 pins fit on every fifth track.

Top outline
~~~~~~~~~~~

The top is a spine running west to east with a row of four vaults on each
side. North-row vaults are placed R0 and south-row vaults MX, so each
vault's outer edge faces its own DRAM vault and carries its TSV pins, and
its inner edge faces the spine.

The spine's height is set by its wires. At the head's east edge it
carries:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - bus
     - count
     - width
     - wires
   * - request buses (flit, valid, sop, vault, lane)
     - 4
     - 134
     - 536
   * - response buses (flit only, the head knows its pops)
     - 4
     - 128
     - 512
   * - response flit notices (valid, sop, link, length)
     - 16
     - 5
     - 80
   * - pops (valid, lane)
     - 4
     - 5
     - 20
   * - request credits
     - 16
     - 1
     - 16
   * - total
     -
     -
     - 1,164

East of each column the count falls by that column's notices and credits.
The spine's horizontal layers in 60 um hold 1,250 tracks of M4 (48 nm) and
937 of M6 (64 nm), 2,187 in all. Less the supply straps and the taps'
crossing stubs, about 15%, the buses would fill about 63% of what is left.
The first routes of the top showed that the bus wires are not all that
crosses the spine: once repair has buffered them, the buses' fanout to the
column taps, the credits, notices and pops, and the nets of the head that
reach into the first column put 1,750 to 2,600 nets through each cut of the
spine (counted on the placed top at every 50 um). With the M6 straps and a
routing margin of 15% taken off, M4 and M6 give about 29 tracks a micron,
so the spine is 100 um high. At 60 um the detailed route left 534,589
violations; at 100 um global routing has no overflow along the spine.
A central crossbar would need about 2,100 wires in the same cut before
buffering.

About 800 um of buffered M6 takes roughly 400 ps at the slow corner, which
would leave room in the cycle for the tap logic and the clock skew. The
measured block was 926 um wide, though (996 um now), and after the clock tree the path
from a head register to vault 3's lane pins took 1,040 ps. The request
buses therefore pass a relay register in column 2, midway, and columns 2
and 3 tap the relay a cycle after columns 0 and 1 tap the bus. The extra
cycle lengthens the request credit loop of the east vaults by one, which
their 12 credits a lane cover, and the sustained workload is unchanged. The first
placement of the top showed that it was not enough on the response side:
the path from a column's lane-buffer read through the merge of four lanes,
the column ORs and the wire into the landing buffer of link 3 missed the
cycle by 523 ps. Each column now registers its flit before it joins the
bus, so the response bus also runs from register to register, with one
2-input OR where it passes each column. That adds a cycle to the response
credit loop (six cycles).

At the west end a head region spans the full height. It holds the link port
registers, the eight request-buffer SRAMs with their pins toward the logic,
the decoders, the arbiters and the ring node, so that the link pins spread
over the whole west edge. Each link has a quarter of its height: the port
registers along the west edge, a gap of 8 um, then its two buffers, both
facing west and 30.096 um apart, with the decoders between them, and the
arbiters, ring node and the spine's head-end registers in the east strip.

The outline adds up as follows:

* width: four vaults of 216.0 um (213.84 um of core and the row margins)
  and three channels of 10 um make 894 um, and with the head region of
  100 um and the edge margins the block is 996.19 um wide.
* height: two vaults of 109.08 um and the 100 um spine make 318.2 um.
  Between each vault row and its die edge a strip of 6.48 um holds the TSV ports'
  buffers, 20 rows once the vault's keep-out of 1.08 um is taken off. The
  pins stand 96 nm apart in long runs, and a buffer is 270 or 378 nm wide,
  so every third or fourth pin needs a row of its own; dealt over 20 rows,
  each buffer stands under its pin with 1.9 um to the next in its row.
  With the strips and the edge margins of 1.08 um the block is 333.45 um
  high.

The floorplan script reads the vault's size from its abstract, so these
figures follow the vault.

The channels between the vaults of a row carry no signals, since every
vault signal leaves through its inner or outer edge. Their width covers the
placement halo on both sides and the top's straps, 10 um against a limit
of 12 um.

The west edge of 323 um carries about 1,100 pins (four links of 260,
the ring, clocks, resets and test), on M4 and M6.

Timing budgets
--------------

Setup and hold are met at SS (0.63 V, 100 C) and FF with OCV. The setup
uncertainty is 30 ps on ``clk_core``, 60 ps on ``clk_d2``, 120 ps on
``clk_d4`` and 300 ps on ``clk_ring``, and the hold uncertainty 8 ps.

Clock latency and skew
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - target at the slow corner
     - limit
     - where it is spent
   * - ``clk_core`` latency from the block pin
     - 600 ps
     - about 350 ps of trunk and H-tree to a vault pin, 150 to 250 ps
       inside the vault
   * - divided clock latency, to registers and exported clocks
     - 715 ps
     - the same top share, then the gate, the divider register and the
       bypass mux (about 80 ps) and the divided trees
   * - skew within each domain, whole block
     - 100 ps
     -
   * - skew between ``clk_core`` and the divided clocks at each vault's
       crossing registers
     - 100 ps, aimed at 40 ps
     - the converters and the ``clk_d4`` command registers

The PHY captures the TSV data with the exported clocks, so the latency
limits keep it inside its window. The top balances its own registers
against the 150 to 250 ps that a hardened vault adds after its pin.

As built, the vault's ``clk_core`` tree reaches its registers 337 to
368 ps after the pin at the slow corner, ten levels deep behind the entry
gate and the 1,836 clock gates that synthesis infers, rather than the 150
to 250 ps planned. The dividers take the entry gate's output ahead of the
gated tree, but the divider register and the bypass mux still add about
170 ps, so the divided trees reach their registers about 120 ps after the
gated tree (455 against 334 ps on run 24V). After the tree is built, the
``clk_core`` registers that feed or take a divided-clock register in the
converters and the scheduler (about 720 of them, the beat, launch and
command word registers) get their clock later through chains of BUFx4, to
within about 20 ps of the mean of the divided registers. In shift the
bypass muxes would hand the divided trees their clock without the
dividers' delay, so each mux's bypass input gets that delay through
buffers too, and the crossings line up in both modes (design review R51).
At the top the tree builder balances the top's
registers against the vaults' models. It builds the tree from the sinks
alone: left to time the data paths as well, it put the vault pins and
every register about 180 ps later. The whole block's ``clk_core`` latency
comes to about 1.3 ns: the 600 ps target is missed, by the width of the
block (996 um, its clock pin at the west edge) and the depth of the
vault's gated tree. The project's clock tree check reports the figures on
the routed layouts.

A vault captures its requests on its ungated branch, about 50 ps behind
its pin, but sends its responses from the gated tree, with a clock to
output of 440 to 500 ps. Balanced against the vault's latest register, the
pin came about 360 ps ahead of the top's registers that feed it, and the
requests from the relay missed by 177 ps. After the tree is built, a chain
of buffers ahead of each vault's pin brings it to 200 ps before those
registers (four to nine BUFx4 cells). A later pin helps the requests and
hurts what comes back to the head from the columns, whose registers run
with the vaults about 130 ps behind the head's: the response buses into
the link slices' landing slots and the notices from the east columns,
which run over 800 um. Those head registers therefore get their clock
about 100 ps late, through a chain of buffers at each of their clock
gates or clock pins, since what they feed in the head has over 200 ps to
spare (design review R50).

The port budgets count from the mean arrival over the top's registers,
and the sign-off command holds the registers on the link and scan ports
within 5% of the period (50 ps) of that mean at every corner. The head
lies near the clock pin, so the tree clocks its port registers 15 to 85 ps
ahead of the mean at SS, while the spine's registers come later. Once the
head's late registers have their buffers, each clock net that feeds early
port registers, directly or through a clock gate, gets BUFx4 cells ahead
of them until its earliest port register lies within 20 ps of the mean at
SS. The other registers behind those clock gates move with them.

The crossing registers set the skew aim. About 700 paths in each vault go
from ``clk_core`` registers to ``clk_d2`` or ``clk_d4`` registers (the 288
bits of the write beat, the 128-bit command word) or back (the read beat).
Their hold check sees the whole skew between the trees, so at 100 ps most of
them would need hold buffers. At 40 ps few do. The project's scripts
measure latency and skew flat across both levels at every crossing
register.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival over the level's registers,
except at the TSV ports. In the project's flat timing the vaults'
registers would join that mean and move it about 100 ps later than the
top level sees it, although none of them meets a link, scan or ring port,
so there the mean is taken over the top's own registers. The PHY takes
its data with the exported clocks, so the TSV budgets count from the
forwarded clocks at ``tsvN_clk_d2`` and ``tsvN_clk_d4``.

The link and scan budgets count from one register, the one nearest the
mean at every corner, and the timer removes the pessimism of the clock
path that it shares with the port's own register. Many registers lie
within a picosecond of the mean, in the head and along the spine, so the
pick follows small changes of the layout and of the extraction: on run 35
one hold buffer moved it from a head register to one in the spine, and
the link outputs of link 1 went from +3.4 to -29.2 ps. The SDC's helper
picks the register; the place-and-route tool runs another branch of it,
which counts other registers into the mean. The top's timing ECO and its
finish stage therefore extract each layout in OpenROAD from its DEF,
read the SDC there at the stage's corner as sign-off does, and count the
budgets from the register that the helper picks in that session, named
to the SDC in ``port_reference``. The hand-off SDC names none and lets
the helper pick.

.. list-table:: Block ports
   :header-rows: 1
   :widths: 30 18 16 36

   * - ports
     - clock
     - delay
     - left inside the block
   * - link receive and transmit
     - ``clk_core``
     - 500 ps in, 500 ps out
     - 470 ps after uncertainty, for the pin buffer and the port register
   * - ``tsvN_rd_*``
     - ``clk_d2_vN`` at ``tsvN_clk_d2``
     - 0.8 ns in
     - 1.14 ns
   * - ``tsvN_wr_*``
     - ``clk_d2_vN`` at ``tsvN_clk_d2``
     - 0.9 ns out
     - 1.04 ns
   * - ``tsvN_cmd``
     - ``clk_d4_vN`` at ``tsvN_clk_d4``
     - 1.6 ns out
     - 2.28 ns
   * - ring
     - ``clk_ring``
     - 5 ns in, 5 ns out
     - 4.7 ns

The vault's budgets follow from these. Between its outer edge and the
block's edge the top adds only a port buffer and about 7 um of wire to a
TSV port, so the vault takes the block's budgets unchanged, counted from
the mean arrival of its own divided clocks. In shift the bypass hands the
divided trees ``clk_core`` with the dividers' delay, and there the vault's
TSV budgets count from the forwarded clocks at ``tsv_clk_d2`` and
``tsv_clk_d4``, as the top's do. Its exported clocks leave it
about 40 ps (SS) after that mean, which the top, timing the ports from the
forwarded clocks, sees as it is. The vault's timing views carry that
latency as a clock-to-output arc on ``tsv_clk_d2`` and ``tsv_clk_d4``,
measured on the routed vault at each corner, early and late; the timing
model that the tool writes has no arc there, and without one the top saw
the exported clocks leave the vault with no latency at all. Hold on the read data is
budgeted from 60 ps before the mean arrival, though. At the top the read
registers sit at the end of a clock tree about 1.1 ns long, where 5% of
variation moves their clock by about 55 ps, against some 25 ps on the
vault's own tree. Flat timing of the first routed levels read hold 48 to
51 ps short there in every vault, which the vault alone did not show. The
spine ports are registered at both ends. The top's column registers stand
within about 60 um of the vault's inner edge, so a spine path needs about
250 ps there (60 ps clock to output, 80 ps of buffered wire and up to
100 ps of skew to the mean arrival). The requests get 500 ps, as the link
ports do. Each column also counts its vaults' unanswered headers from
``rsp_valid``, ``rsp_sop`` and the header in ``rsp_data`` ahead of its
registers, through an adder and wire that take about 600 ps at the slow
corner, so the vault's outputs get 250 ps, an output delay of 750 ps.

.. list-table:: Vault ports
   :header-rows: 1
   :widths: 34 14 14 38

   * - ports
     - clock
     - delay
     - reason
   * - ``tsv_rd_*``
     - ``clk_d2``
     - 0.8 ns in, hold from -60 ps
     - block's budget; hold margin for the top's longer tree
   * - ``tsv_wr_*``
     - ``clk_d2``
     - 0.9 ns out
     - block's budget
   * - ``tsv_cmd``
     - ``clk_d4``
     - 1.6 ns out
     - block's budget
   * - ``req_*``, ``rsp_credit``
     - ``clk_core``
     - 0.5 ns in
     - column register, wire and skew, about 250 ps
   * - ``rsp_*``, ``req_credit``
     - ``clk_core``
     - 0.75 ns out
     - the columns' count of unanswered headers, its adder and wire,
       about 600 ps
   * - ``ring_*``
     - ``clk_ring``
     - 5 ns in, 5 ns out
     - the block's budget, since the wires between nodes are short

The vault keeps 470 ps on each spine input and 220 ps on each spine
output for its pin buffer and port register after the uncertainty. The
generated clocks at the vault boundary are ``clk_d2`` and ``clk_d4`` (the
exported ``tsv_clk_d2`` and ``tsv_clk_d4``), so each TSV port gets its own
clock or its phase there.

Power and layers
----------------

The static IR-drop limit of 3% per rail is shared between the levels,
because their drops add. The top takes 2.5% and a vault 0.5%. At the
workload's power density, about 1.7 W/mm\ :sup:`2`, the top's mesh across
730 um carries the whole block from the bumps, whereas a vault only spreads
its own current over 77 um from M7 straps directly above it, so the vault's
share can be small. The top is fed from bumps on M9, each rail on its own
50 um grid offset from the other's, and each bump is given as several feed
points across its pad. With one feed point per bump on a shared grid the
drop would be about 2.9%. The SRAM power assumed for the analysis is 4 mW
per 64x256, 2 mW per 128x64 and 1 mW per 64x28.

The bumps' position on the mesh matters as much as their number. With one
1.6 um strap of each rail every 50 um on M8 and on M9, each bump landed on
M9 about 22 um from the nearest M8 strap of its rail, and the head's
current ran along that one M9 strap: the drop there was 5.9% and 6.8%. So
each row of bumps now sits over a bundle of three 2 um M8 straps (2 um is
the widest the deck allows), each column over a bundle of three M9 straps
that the 16 um pad covers, and M8 has two more straps of each rail between
the bundles. The drop is then about 1% on each rail, and M7 keeps all its
signal tracks.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - layers
     - use
   * - M1 to M6
     - vault signals, vault supply straps on M5 and M6 with M6 supply pins
   * - M7
     - top signals, and straps joining the top's mesh down to the vaults
   * - M8, M9
     - the top's supply mesh, bumps on M9

SLVT cells are at most 25% of the cells at each level. Flops and clock
buffers are RVT, and SLVT goes only where a path needs it, such as the
lock table's compare loop and the ECC stages.

Scan
----

Every register but the reset synchronizers is a scan flop. A vault has
eight chains, from ``scan_in[7:0]`` to ``scan_out[7:0]``. The top strings
its own segment of chain K and the eight vaults' chain K into top chain K,
with a lockup latch wherever a chain leaves one clock tree for another
(top to vault, vault to vault, and between a vault's ``clk_core`` and
divided-clock segments). The ring registers form chains of their own,
shifted on ``clk_ring``. Chains are stitched by location after the first
global placement, and ``scan_en`` gets a buffer tree.

Within a chain the flops of each clock tree stay together, and a lockup
latch (``DLLx1``, open while its clock is low) on the clock of the last flop
before it stands at every change of tree and at the end of every chain
segment. A segment's last bit therefore leaves half a period late, which
is what protects the next segment's first flop from a tree that runs
early, whichever level it sits in. The vault's dividers take the entry
gate's output ahead of the gated tree, so they count as a tree of their
own, and a chain enters them without a latch: no flop before them is
clocked earlier, and a latch there made a half-cycle path through the
top's whole tree. Each chain leaves its level through an AND with
``scan_en``, so a scan output is low in use, as in the RTL, and the hops between levels carry
nothing at the functional clock. The clock gates that synthesis infers
take ``scan_en`` as their test enable, so their registers shift, while in
capture and in use their own enables act. No chain ends on a
synchronizer's first stage.

With the register counts of the first synthesis (about 13,800 in a vault
and 14,000 at the top, reset synchronizers aside), a vault chain holds
about 1,700 flops and a top chain about 15,500, which shift in about
155 us at 100 MHz.

RTL freeze
----------

The RTL of both levels is frozen at commit ``3ee9ec5``, after the changes
that the first routed layouts and netlist runs called for (the idle-power
changes, the request bus relay and the armed assertions). A later RTL
change needs a reason from a report, a review or a failing test, and its
commit names it. The outline of both levels is frozen with it: the vault's
die is 205.2 x 103.68 um (21,275 um2) and the top's 952.992 x 309.69 um
(295,132 um2).

Ten changes came after the freeze, each for a report. The top's first
detailed route left 534,589 violations with a 60 um spine and a 73 um head,
so the spine was raised to 100 um and the head widened to 100 um (the top
was 925.992 x 269.73 um before). The assertions of both levels wait for
eight edges of core reset before they check, because in the gate-level
runs they fired from a random start before any reset had acted; the
netlists of both levels are unchanged by it. The top's sign-off run missed
setup by 91 ps from ``linkN_tx_ready`` into the link gates' enables and the
transmit counters, and flat timing showed ``linkN_rx_valid`` into the same
enables (design review R38). The transmit slice now leaves ``tx_ready`` out
of its clock request and takes its count from two values formed ahead of
it, and ``rx_valid`` meets the slice's other clock request terms only in
the last gate. The same report read the flit notices of the east columns
at the head's capture registers 69 ps short and their request credits
55 ps short (R37), so both now pass a relay register in their column.
The next sign-off run (run 21) missed setup by 165 ps from the head's bus
registers into the lane inputs of vaults 0, 1, 4 and 5 (R46). Each link's
bus now carries a register bit for each vault lane, decoded ahead of the
head, so a vault's tap is an OR of four register bits, and the relay loads
on a register of its own. The latency and the credit loops are unchanged.
Runs 21 and 22 still read ``linkN_rx_valid`` into the link gates' enables
38 and 32 ps short (R38), so the receive port registers now run on
``clk_core`` ahead of the slice's gate, and the gate's enable comes from
registers alone. Run 22's idle power, 18.1% of full load, counted the
1,024 flit register bits of the head and the column 2 relay in every idle
cycle: synthesis had taken their enables for late and kept a multiplexer
on each bit, although they had over 300 ps to spare (R47). Each link's flit
registers at the head and at the relay now have a clock gate of their own.
The workload's slowest vault read 496.3 operations per 1,000 cycles, short
of 500, because the operand port idled while a lane stood behind its one
posted write (R48), so each lane now has a spare register ahead of it.
Run 22's sign-off run also failed the TSV ports' budgets and hold at the
top, which the top's constraints had left to the vault (R34, R43), and found
no buffer at any of the 5,664 TSV ports (R49). The vault's timing views now
carry its exported clocks' latency, the top times its TSV ports from the
forwarded clocks, and each TSV port has a buffer in a strip along its die
edge. The RTL repairs of the operand writes, the response steering and the
ports in reset added about 2,500 cells to the vault. The outlines that the
layouts use are those of the Floorplan section: a vault die of 216.0 x
109.08 um (23,561 um2) and a top of 996.192 x 333.45 um (332,180 um2).

Verification
------------

The specification and a reference model come before the RTL, and the lock
table's protocol and pipeline are model-checked as described above. The
self-checking top-level testbench is written from the interface by someone
other than the RTL's author. It runs directed cases (among them the cases
from the models), random traffic with conflicts, each reset alone and both
together in mid-traffic at their minimum lengths, an access in the first
cycle after each reset, and the sustained workload for throughput and
power. A vault testbench with a DRAM model covers the ECC, merge and add
corners. The review's findings and the test or run that covers each are in
the design review table.
