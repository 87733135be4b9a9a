Honeybee-RMW interface
======================

Honeybee-RMW takes request packets from four link ports, runs each one as a
read, write or read-modify-write of one 32-byte block of DRAM in the vault
that owns the block, and answers on the link that sent it. This page gives
what is seen at the ports and through the register ring of both levels,
``honeybee`` and ``vault``, in enough detail to build a testbench from. The
floorplan, clocking and sizing are derived in ``plan.rst``.

All numbers are decimal unless written as ``0x``. Bit ranges are
``[msb:lsb]``. A transfer on a valid/ready port happens at a rising clock
edge at which both are high.

Top level ports
---------------

N is 0 to 3 for link ports and 0 to 7 for vault ports.

.. list-table::
   :header-rows: 1
   :widths: 28 6 8 14 44

   * - port
     - dir
     - width
     - clock
     - use
   * - ``clk_core``
     - in
     - 1
     -
     - 1.0 GHz main clock; 100 MHz scan shift clock in test mode
   * - ``clk_ring``
     - in
     - 1
     -
     - 100 MHz register ring clock, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low, for ``clk_core`` and the divided clocks
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``linkN_rx_valid``
     - in
     - 1
     - clk_core
     - request flit valid
   * - ``linkN_rx_ready``
     - out
     - 1
     - clk_core
     - block takes the flit
   * - ``linkN_rx_data``
     - in
     - 128
     - clk_core
     - request flit
   * - ``linkN_tx_valid``
     - out
     - 1
     - clk_core
     - response flit valid
   * - ``linkN_tx_ready``
     - in
     - 1
     - clk_core
     - link takes the flit
   * - ``linkN_tx_data``
     - out
     - 128
     - clk_core
     - response flit
   * - ``tsvN_clk_d2``
     - out
     - 1
     - generated
     - vault N's 500 MHz clock, forwarded to its TSV PHY
   * - ``tsvN_clk_d4``
     - out
     - 1
     - generated
     - vault N's 250 MHz clock, forwarded to its TSV PHY
   * - ``tsvN_rd_valid``
     - in
     - 1
     - clk_d2_vN
     - read beat valid
   * - ``tsvN_rd_data``
     - in
     - 288
     - clk_d2_vN
     - read beat, four (72,64) codewords
   * - ``tsvN_wr_valid``
     - out
     - 1
     - clk_d2_vN
     - write beat valid
   * - ``tsvN_wr_data``
     - out
     - 288
     - clk_d2_vN
     - write beat, four (72,64) codewords
   * - ``tsvN_cmd``
     - out
     - 128
     - clk_d4_vN
     - four 32-bit command slots
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - clk_ring
     - register ring input
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - clk_ring
     - register ring output
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test: bypasses the dividers and opens the entry and link
       clock gates
   * - ``scan_en``
     - in
     - 1
     - clk_core
     - 1 while scan chains shift; also opens every other clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - clk_core
     - scan chains, stitched after synthesis (``scan_out`` is 0 in the RTL)

In functional use ``test_mode`` and ``scan_en`` are 0.

Vault ports
-----------

A vault has the TSV, ring, clock, reset and test ports of the top, without
the vault number (``tsv_rd_valid``, ``tsv_clk_d2`` and so on). Toward the
spine it has two flit lanes in each direction. Every vault output is driven
by a register and every vault input is registered inside the vault, clocks,
resets and scan aside.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - use
   * - ``req_valid``
     - in
     - 2
     - a request flit on lane 1 or 0
   * - ``req_sop``
     - in
     - 2
     - the flit is a packet's header
   * - ``req_data``
     - in
     - 256
     - lane 1 flit in ``[255:128]``, lane 0 in ``[127:0]``
   * - ``req_credit``
     - out
     - 2
     - one pulse returns one flit credit of that lane
   * - ``rsp_valid``
     - out
     - 2
     - a response flit on lane 1 or 0
   * - ``rsp_sop``
     - out
     - 2
     - the flit is a packet's header
   * - ``rsp_link``
     - out
     - 4
     - destination link of the flit, lane 1 in ``[3:2]``, lane 0 in ``[1:0]``
   * - ``rsp_data``
     - out
     - 256
     - lane 1 flit in ``[255:128]``, lane 0 in ``[127:0]``
   * - ``rsp_credit``
     - in
     - 2
     - one pulse returns one flit credit of that lane

All lane signals are on ``clk_core``. The vault carries no number of its
own: the top adds the vault number to each response, and the ring finds a
vault by its position.

Request packets
---------------

A packet is one to five 128-bit flits, header first, sent on one link
without other flits between them. Every operation covers one 32-byte block
aligned to 32 bytes.

.. list-table:: Request header flit
   :header-rows: 1
   :widths: 14 16 70

   * - bits
     - field
     - meaning
   * - ``[3:0]``
     - command
     - 0 read, 1 write, 2 masked write, 3 bit-write, 4 dual add
   * - ``[11:4]``
     - tag
     - returned unchanged in the response
   * - ``[13:12]``
     - link
     - ignored on input; the top puts the receiving link's number here
   * - ``[16]``
     - half
     - dual add: 0 adds to words 0 and 1, 1 to words 2 and 3
   * - ``[47:20]``
     - address
     - block address; vault ``[22:20]``, column ``[26:23]``, bank ``[30:27]``, row ``[47:31]``
   * - ``[79:48]``
     - byte mask
     - masked write: bit i set writes byte i of the block
   * - other
     -
     - reserved, ignored

.. list-table:: Request packets
   :header-rows: 1
   :widths: 18 10 72

   * - command
     - flits
     - flits after the header
   * - read
     - 1
     - none
   * - write
     - 3
     - block bytes 0 to 15, then bytes 16 to 31
   * - masked write
     - 3
     - as for write; only bytes with a mask bit set are written
   * - bit-write
     - 5
     - two data flits as for write, then two mask flits with one bit for each
       data bit; a set mask bit writes that bit
   * - dual add
     - 2
     - addend A in ``[63:0]``, addend B in ``[127:64]``

A block holds four 64-bit words, word w being bytes 8w to 8w+7, least
significant byte first. A data flit carries words 0 and 1 (first flit) or 2
and 3 (second flit), the lower word in bits ``[63:0]``. A dual add with half
h adds A to word 2h and B to word 2h+1, each modulo 2^64.

A header with command 5 to 15 is a one-flit packet that the block discards.
It counts in that link's discard counter (see the register map) and gets no
response.

The address splits as the table gives, so consecutive blocks go to
consecutive vaults. Inside a vault the 25 upper bits form the vault-local
address ``{row, bank, column}``.

Response packets
----------------

.. list-table:: Response header flit
   :header-rows: 1
   :widths: 14 16 70

   * - bits
     - field
     - meaning
   * - ``[3:0]``
     - kind
     - 8 read data, 9 completion
   * - ``[11:4]``
     - tag
     - the request's tag
   * - ``[13:12]``
     - link
     - the link the response is sent on
   * - ``[17:16]``
     - status
     - 0 good, 1 corrected, 2 uncorrectable
   * - ``[22:20]``
     - vault
     - the vault that ran the operation (added by the top)
   * - other
     -
     - 0

A read returns a read-data header and two data flits laid out as the write
data. Every other command returns one completion flit. The flits of one
response follow each other on the link with no other flits between them.

Status is 1 when at least one of the block's codewords had a single-bit
error that was corrected, and no other status applies. A corrected
codeword counts for status 1 even where the operation overwrites it
wholly. Status 2 means that
a codeword that the operation does not wholly overwrite holds an
uncorrectable error:

* a read returns the stored data bits of that codeword as they are, and the
  corrected data of the others;
* a write of any other kind is cancelled: the block is written back with
  its original four codewords unchanged, so the error stays visible to the
  next read.

A codeword is wholly overwritten by a write, by a masked write whose mask
covers all eight bytes of its word, and by a bit-write whose mask covers
all 64 bits of its word. A dual add never overwrites. A full write reads
nothing and always completes with status 0.

Link ports
----------

``linkN_rx_ready`` comes from a register. It is low while the link's
receive buffer lacks room, while the link is disabled in ``LINK_ENABLE``,
and at every ``clk_core`` edge from the second after ``rst_core_n`` falls
until the core reset ends. The link keeps a packet's flits in order;
the link may pause between flits of one packet.

``linkN_tx_valid`` and ``linkN_tx_data`` come from registers and hold their
value until the flit is taken. ``linkN_tx_valid`` is low at every edge from
the second after ``rst_core_n`` falls until the core reset ends. A response header is never followed by
another response's flit before the rest of its packet.

Spine lanes of a vault
----------------------

A lane carries one packet at a time, all of its flits in order, with
``req_sop`` set on the header. The top sends a flit on request lane l only
while it holds a credit for that lane, and uses one credit a flit. The
vault holds ``REQ_LANE_DEPTH`` (12) flits a lane. Its credit counters in
the top start at 0 after reset, and the vault returns all 12 credits of
each lane, one pulse a cycle, once its own core reset has ended. After that
it returns one credit for each flit that leaves its lane buffer. A flit
that arrives with no credit is an error that an assertion in the vault
reports. A vault's ``req_credit`` and ``rsp_valid``, and the top's
``req_valid`` and ``rsp_credit`` toward it, are low from the second
``clk_core`` edge after ``rst_core_n`` falls until the vault's core reset
ends.

On the response side the vault starts with ``RSP_LANE_DEPTH`` (4) credits
a lane and uses one a flit. The top takes a flit at each edge at which it
samples ``rsp_valid[l]`` high, and pulses ``rsp_credit[l]`` once for each
flit of lane l that leaves its buffer. ``rsp_link`` is valid with every
flit of a packet.

The vault's lane input registers and its credit registers in both
directions run on its ungated clock, so a flit or a credit that reaches a
vault whose clock is stopped is kept, and wakes it.

Operation and ordering
----------------------

A vault takes each complete request packet from its two lanes in the order
in which the packets' headers reached it, whichever lane they used. Each
operation then acquires the lock of its vault-local address in that order.
An operation whose address is locked waits behind the operations already
waiting for that lock entry, and runs when they have released it. Two
addresses that share a lock entry (a hash collision) wait for each other in
the same way.

.. list-table:: Where requests meet
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - one link, one address
     - run in the link's order; each sees the results of all earlier ones;
       responses in any order
   * - one link, two addresses in one vault
     - acquire in the link's order; may complete and respond in any order
   * - one link, two vaults
     - no order; responses may come back in any order
   * - two links, one address
     - run one at a time, in the order their headers reached the vault,
       which the block does not define; each sees the complete result of
       the one before it
   * - two lanes into one vault
     - headers are taken in arrival order; on the same edge, lane 0 first
   * - a lock-table hash collision
     - the later operation waits as for a conflict; results are as if the
       addresses were unrelated
   * - one link's responses from several vaults
     - whole packets, in any order between vaults
   * - ring read of a counter that is counting
     - a value the counter held during the read; see Register ring

The lock table hashes the vault-local address ``a`` to a 7-bit index
``a[6:0] ^ a[13:7] ^ a[20:14] ^ {3'b0, a[24:21]}``. Its entry is held from
the acquire until the operation has written its block to the DRAM, or has
read it for a plain read.

A vault runs at most one operation every two ``clk_core`` cycles, and
reaches that rate for reads, writes, masked writes and dual adds to open
rows when the vault samples ``rsp_credit`` for each flit at most three
``clk_core`` edges after the edge at which the flit is taken. In the block
``rsp_credit`` comes four edges after its flit (five in vaults 2, 3, 6 and
7), so plain reads alone reach about 444 operations per 1,000 cycles (381
in those vaults), while writes of every kind and the mix of reads, writes,
masked writes and dual adds reach 500. A bit-write needs two entries of
the operand memory and four accesses of its single port, so bit-writes run
at most one every four cycles.

Before a read is issued to the DRAM the vault reserves room for its
response, so read data never waits for a link. A link that holds
``linkN_tx_ready`` low stops that link's responses and, once the buffers
fill, the requests of every vault that has a response for it; it loses
nothing.

TSV port
--------

The DRAM of each vault has 16 banks of 2^17 rows of 16 blocks. Each
``clk_d4`` cycle the vault sends one 128-bit command word with four slots,
slot s in bits ``[32s+31:32s]``, which the DRAM takes in the order 0 to 3.

.. list-table:: Command slot
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - ``[31:29]``
     - opcode: 0 none, 1 activate, 2 read, 3 write, 4 precharge, 5 precharge all, 6 refresh
   * - ``[28:25]``
     - bank (activate, read, write, precharge)
   * - ``[16:0]``
     - row (activate)
   * - ``[3:0]``
     - column (read, write)
   * - other
     - 0

``clk_d2`` and ``clk_d4`` rise together at every ``clk_d4`` edge, so clk_d4
edge n is clk_d2 edge 2n. An idle vault stops ``tsv_clk_d2`` and
``tsv_clk_d4`` together, both high, just after a ``clk_d4`` rising edge, for
a whole number of ``clk_d4`` cycles, and restarts them in phase. A stop
stretches a high level only: a low level always lasts its nominal time (one
``clk_core`` cycle for ``clk_d2``, two for ``clk_d4``). A command word launched at clk_d4 edge n is taken
by the DRAM at edge n+1, and slot s is then due at clk_d2 edge
``e = 2n + 2 + floor(s/2)``.

* Read: the DRAM sends the beat so that the vault samples ``tsv_rd_valid``
  high at clk_d2 edge ``e + 4``.
* Write: the vault drives the beat so that the DRAM samples
  ``tsv_wr_valid`` high at clk_d2 edge ``e + 2``. ``tsv_wr_valid`` is low at
  every other edge, and low at ``e + 2`` only for a write cancelled by a
  missing read beat (see below), which leaves the block unchanged.
* At most one read and one write fall in slots 0 and 1, and likewise in
  slots 2 and 3.
* An activate needs its bank precharged; a read or write needs a row open
  in its bank and at least two slots after the activate; an activate comes
  at least two slots after a precharge of its bank; a refresh needs every
  bank precharged, and no activate comes in the eight slots after it.
* The DRAM binds a write to the row open at its command, so a precharge of
  that bank may follow two slots after the write, before its beat.
* For a read-modify-write, the write beat is sampled by the DRAM at most
  six clk_d2 edges (12 ns) after the vault sampled the read beat of the same
  block. The vault reserves that write slot when it issues the read.

A beat carries codeword i in bits ``[72i+71:72i]``, with data word i in
``[72i+63:72i]`` and its check bits c in ``[72i+71:72i+64]``. The (72,64)
code is SEC-DED. Data bit k has column h(k): h(0) to h(55) are the 8-bit
values with three bits set, in rising order (0x07, 0x0B, 0x0D, 0x0E, 0x13,
...), and h(56) to h(63) the first eight with five bits set (0x1F, 0x2F,
0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57). Check bit j is the XOR of the data
bits k whose h(k) has bit j set. On a read the syndrome is the recomputed
check bits XOR the stored ones: zero is good, a data column or a single set
bit is a corrected single-bit error, and anything else is uncorrectable.
All-zero data with all-zero check bits is a valid codeword. A read beat
that is due but arrives with ``tsv_rd_valid`` low counts as four
uncorrectable codewords, and each lane's uncorrectable counter steps twice.
The cancel rule then applies as for any uncorrectable codeword, except that
there are no original codewords to write back: a cancelled operation's
write slot goes out with ``tsv_wr_valid`` low, which the DRAM takes as a
write of nothing. A masked write or bit-write that wholly overwrites all
four codewords is not cancelled and writes its merged data.

The DRAM's rows need a refresh command at least every 4,096 ``clk_core``
cycles. The vault sends one every ``REFRESH_INTERVAL`` cycles, after
draining its open operations and precharging all banks, and wakes itself
from a stopped clock to do so. After a core reset it sends precharge all
before its first activate, and ignores ``tsv_rd_valid`` until it has issued
its first read.

Register ring
-------------

The ring runs on ``clk_ring`` from ``ring_in`` through the top's node,
then vault 0 to vault 7, to ``ring_out``. Each node adds one ``clk_ring``
cycle. A frame is two words sent in consecutive cycles with valid high: a
header word, then a data word. After a ring reset the first valid word is a
header, and valid words then alternate header and data. A host must send
whole frames.

.. list-table:: Ring header word
   :header-rows: 1
   :widths: 14 16 70

   * - bits
     - field
     - meaning
   * - ``[15:14]``
     - kind
     - 1 write, 2 read, 3 reply
   * - ``[13:10]``
     - hops
     - 0 is the top's node, 1 to 8 are vaults 0 to 7
   * - ``[9:8]``
     - reserved
     - passed on unchanged, in a reply too
   * - ``[7:0]``
     - register
     - register address in the node

A header of kind 0 is reserved and passes every node unchanged.
A node takes a write or read frame whose hops field is 0: it writes the
data word into the register, or puts the register's value into the data
word, and passes the frame on as a reply. Other write and read frames pass
with hops lowered by 1, and replies pass unchanged. A frame that no node
takes leaves the ring as it was sent, with hops lowered by 9. A write to a
read-only or unused address changes nothing; a read of an unused address
returns 0.

.. list-table:: Top node registers (hops 0)
   :header-rows: 1
   :widths: 10 22 10 12 46

   * - addr
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``LINK_ENABLE``
     - rw
     - 0x000F
     - bit N set lets link N take requests; bits ``[15:4]`` read as 0
   * - 0x01 to 0x04
     - ``DISCARD_COUNT0`` to ``3``
     - ro
     - 0
     - packets of links 0 to 3 with a reserved command, modulo 2^16

.. list-table:: Vault node registers (hops 1 to 8)
   :header-rows: 1
   :widths: 10 22 10 12 46

   * - addr
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``VAULT_CONTROL``
     - rw
     - 0x0003
     - bit 0 keeps rows open between operations (row chaining); bit 1
       enables refresh; bits ``[15:2]`` read as 0
   * - 0x01
     - ``REFRESH_INTERVAL``
     - rw
     - 3900
     - ``clk_core`` cycles between refresh commands; values under 64 act
       as 64. A new value takes effect at the timer's next expiry.
   * - 0x02, 0x03
     - ``CORRECTED_COUNT0``, ``1``
     - ro
     - 0
     - corrected codewords of lane 0 (codewords 0 and 2) and lane 1
       (codewords 1 and 3), modulo 2^16
   * - 0x04, 0x05
     - ``UNCORRECTABLE_COUNT0``, ``1``
     - ro
     - 0
     - uncorrectable codewords of lanes 0 and 1, modulo 2^16

The counters count every codeword that a vault decodes, on ``clk_core``.
A codeword counts at most six ``clk_core`` cycles after the edge at which
the vault samples its beat.
The rw registers sit on ``clk_ring``. Each is copied into the ``clk_core``
logic within 4 ``clk_ring`` and 6 ``clk_core`` cycles of the write. A read
of a counter returns a value that the counter held at some time in the six
``clk_ring`` cycles before the reply leaves the node. A read that overlaps
a core reset returns an undefined value.

Resets
------

Both reset pins assert asynchronously and are released in step with their
clock inside each level. ``rst_core_n`` must be low for at least 8
``clk_core`` cycles, and for at least 9 the first time after power-up.
``rst_ring_n`` must be low for at least 4 ``clk_ring`` cycles. Both clocks
run throughout. While the first core reset after power-up is applied, the
TSV outputs are undefined and the DRAM must ignore them. From the rise of
``rst_core_n`` every command slot is 0 (none) and ``tsv_wr_valid`` is low
until the vault sends its first command.

.. list-table:: What each reset does alone
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - ``rst_core_n``
     - Every ``clk_core``, ``clk_d2`` and ``clk_d4`` register returns to
       reset. Requests and responses in flight are lost, the lock table
       reads every entry as free, and the error counters clear. The ring
       keeps running, and the core logic's copies of the rw registers keep
       following them through the reset, so a ring write during a core
       reset is not lost. The link ports and the
       spine lanes take and offer no transfer at the second ``clk_core``
       edge after ``rst_core_n`` falls or later, until the reset ends. The divided
       clocks run while the pin is low, stop for 5 to 9 ``clk_core`` cycles
       after it rises while the vault reloads its phase counter, and
       restart in phase.
   * - ``rst_ring_n``
     - Every ``clk_ring`` register returns to reset: frames in the ring are
       lost, ``ring_out_valid`` is low from the second ``clk_ring`` edge
       after the pin falls, and the rw registers take their
       reset values, which the core logic then uses. Link traffic and the
       counters carry on.

A vault's core reset ends 17 or 18 ``clk_core`` cycles after the top's,
which is why the top waits for the vault's initial credits. The first link
transfer after the core reset is the first cycle in which
``linkN_rx_ready`` is high. A host sends no valid ring word before
the fifth ``clk_ring`` edge after ``rst_ring_n`` rises.
