Test plan
=========

The top-level testbench ``honeybee_tb`` drives the block only through its
ports, as the interface specification describes them. It is written from
that specification alone and never reads a signal inside ``dut``.

Bench structure
---------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - contents
   * - ``tb/honeybee_tb_pkg.sv``
     - the (72,64) code (columns, encode, decode), the lock hash, the
       request packet class with its merge and cover rules, the ring frame
       class, and a seeded generator of our own
   * - ``tb/reference_model_pkg.sv``
     - the reference model and scoreboard: DRAM image of every block with
       its version history, the operation semantics, completion status and
       cancel rule, ECC and discard counters with their recent values, the
       ring registers, and the final checks
   * - ``tb/dram_model.sv``
     - one per vault on the forwarded ``tsvN_clk_d2`` and ``tsvN_clk_d4``:
       command slots and due edges, read latency 4 and write latency 2,
       sparse storage of 288-bit beats starting at zero, error injection
       (stored bit flips, stuck data lane) and every command rule as a check
   * - ``tb/link_agent.sv``
     - one per link: sends packets with random pauses between flits, takes
       responses under random or held-low ``linkN_tx_ready``
   * - ``tb/ring_host.sv``
     - sends whole frames by hop count and checks every frame that leaves
   * - ``tb/honeybee_tb.sv``
     - clocks, resets, the watchdog and the runs

``clk_core`` takes its period from ``+period_ns`` (1.0 ns if absent).
``clk_ring`` runs at 10.002 ns with a start phase set by ``+seed``, so its
edges sweep across ``clk_core``. ``+test=NAME`` selects the run and
``+seed=N`` the random choices. A run ends with ``BENCH PASS`` or prints
``BENCH FAIL`` and calls ``$error``. ``+verbose`` prints resets, TSV commands
and ring words.

Every run starts the block from a random state. The runs in
``design.json`` carry Verilator's random reset with a seed of their own
(``+verilator+rand+reset+2 +verilator+seed+N``), and a direct run in the
simulator starts module ``honeybee`` from a random two-state state. A
four-state start from X does not work with this bench, because a vault's
phase counter is loaded only after its reset and stays unknown through a
short first reset. Both reset pins fall before the first ``clk_core`` edge.
``rst_core_n`` rises after exactly 9 rising ``clk_core`` edges, the first
reset's minimum, and ``rst_ring_n`` after 6 ``clk_ring`` edges.

The link agents take transfers at the rising edge of ``clk_core`` and choose
the next flit and ``linkN_tx_ready`` at the falling edge, each from a random
source of its own. The ring host sends no frame in the time step in which
it was queued, and the runs read the agents' counts a quarter cycle after
the rising edge. No call draws two random numbers in its arguments, whose
order the language leaves open. A run therefore gives the same cycle count
in the simulator and in Verilator.

How results are checked
-----------------------

Order between links is not defined, so the scoreboard does not predict an
order. It resolves it from what the DRAM model sees instead. Every DRAM
write of a block must equal the result of the first waiting operation of
some link on that block, applied to the last DRAM read of the block (full
writes need no read). The matched operation gets the next version of the
block, and its completion status is fixed then. Operations of one link on
one address must match in that link's order.

A read response must equal the decoded beat of a DRAM read of its block
made after the read was sent, at a version no older than any write of the
same link sent before the read, and older than any write of that link sent
after it. A read may not return before an earlier write of its own link
has reached the DRAM.

Each response is also checked for kind, tag, link and vault fields, and
zero reserved bits. Each read of an ECC or discard counter must be a value
that the model's counter held in the six ``clk_ring`` cycles before the
reply left its node, widened by 40 ``clk_core`` cycles for the pipeline.
Quiet reads are exact.

The DRAM model checks, at every edge:

* at most one read and one write in slots 0 and 1, and in slots 2 and 3
* activate only to a precharged bank, at least two slots after its
  precharge and nine after a refresh; read and write only to an open row,
  two slots after its activate
* refresh only with every bank precharged, at least every 4,096
  ``clk_core`` cycles of the testbench's own clock while enabled, and never
  while ``VAULT_CONTROL`` disables it
* precharge all before the first activate after every core reset
* every command word and ``tsv_wr_valid`` from the first rise of
  ``rst_core_n`` on; while the first core reset is applied the TSV outputs
  are ignored
* the write beat exactly at its sample edge and ``tsv_wr_valid`` low at
  every other edge
* the write beat of a read-modify-write at most 6 ``clk_d2`` edges after
  its read beat (checked when the write is matched)
* bits ``[24:17]`` of every slot zero, no opcode 7, no unknown command or
  write valid
* no runt pulse on either exported clock, no low level longer than
  nominal (a vault stops both clocks just after a wrap edge, so only a high
  level is stretched), ``clk_d4`` rising only with ``clk_d2``, and
  ``clk_d4`` edges a whole number of cycles apart outside a reset (clocks
  stop and restart in phase)
* with row chaining off, at most one operation for each activate

At every ``clk_core`` edge the DRAM model also checks that the write valid
and data, and its own read valid and data, differ from their values at the
previous edge only if ``tsv_clk_d2`` rose at that edge, and the command only
if ``tsv_clk_d4`` rose there. These checks back the multicycle paths that
the top's constraints put on the TSV ports (2 cycles on read and write data,
4 on commands). Like the clock checks, they are off in scan test mode and
through the core reset that follows it.

The link agents check that ``linkN_rx_ready`` and ``linkN_tx_valid`` are
low from the second ``clk_core`` edge after ``rst_core_n`` falls until the
reset ends, that a response flit stays unchanged until taken, and that
outputs are known after reset. A transfer at the first edge counts and is
lost with the rest of the link's traffic. The ring host checks the ring
latency of 9 cycles, ``ring_out_valid`` low from the second ``clk_ring``
edge after ``rst_ring_n`` falls, whole frames, and the first frame at the
fifth ``clk_ring`` edge after release.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - plusargs
     - what it covers
     - review finding
   * - ``+test=directed``
     - every packet kind on every link and every vault, masks of none and
       all bytes, a full-word bit mask, add carries, reserved commands 5 to
       15 on every link and the discard counters
     - R7 (first access after start-up)
   * - ``+test=conflicts``
     - adds to one address at header spacings of 0, 1, 2 and 3 cycles from
       one and two links and all four; three addresses on one lock entry;
       link 0 write then read of one block while link 1 keeps the vault's
       lanes busy with bit-writes; 300 mixed operations on six addresses
     - R5
   * - ``+test=full``
     - nine rounds of operand stress (below); 96 adds queued on one lock
       entry; 160 operations into one vault with responses held (operation
       slots, operand entries, credits); 128 addresses with distinct lock
       indexes; write floods with 20 % transmit ready
     - R1, R12
   * - ``+test=backpressure``
     - read-heavy streams on all links while each link holds transmit ready
       low for 500 to 800 cycle stretches
     - R2
   * - ``+test=wake``
     - a request into every vault at each of the four ``clk_core``
       positions of its stopped ``clk_d4`` cycle, with the response held
       so its credit comes home as the vault stops; 9,000 idle cycles in
       which every vault must refresh at least twice
     - R3
   * - ``+test=ecc``
     - single, double and stuck-lane errors under masked writes (covering
       and not covering), bit-writes (full word and partial), adds to each
       half, full writes and reads; a stuck lane with stored errors at the
       peak read rate from two links; ring reads of every counter
     - R8, R9
   * - ``+test=ring``
     - reset values and unused addresses of all nine nodes, frames with
       hops 9 to 15, replies passing, two quick writes, writes to read-only
       registers, ``LINK_ENABLE`` off and on, row chaining off, refresh at
       interval 100, refresh disabled, interval 10 acting as 64, counters
       and discard counts read while they count
     - R9
   * - ``+test=reset_core``
     - the core reset alone in mid-traffic, four times, once in each
       ``clk_d4`` phase, at exactly 8 cycles or a random length, with a
       header waiting in the first ready cycle; ring registers kept and
       counters cleared; traffic to the same addresses after; four resets
       that fall just after an edge at which every link is ready and
       offers a response flit; scan test mode with the divided clocks at
       the ``clk_core`` rate
     - R6, R7
   * - ``+test=reset_ring``
     - the ring reset alone at 4 cycles and longer in mid-traffic with the
       first frame at the fifth edge after release, ``LINK_ENABLE`` and
       ``REFRESH_INTERVAL`` back to reset values; both resets at their
       minimum lengths in each ``clk_d4`` phase; a core reset and a ring
       reset in each cycle of a register write crossing to ``clk_core``
     - R6, R7
   * - ``+test=workload``
     - the sustained workload and the response-path rates (below);
       bit-writes into vaults 3 and 7, ``FIGURE bitwrite_ops_per_kcycle``
       (target 250)
     - R1, R4, R12
   * - ``+test=random +seed=1``
     - 1,200 random operations, 70 % on hash-colliding and row-neighbour
       pools, 2 % reserved, random pauses and back-pressure, ring reads
       while running
     - R5
   * - ``+test=random +seed=2``
     - the same with other choices
     - R5

Every run also prints ``FIGURE cycles``. All twelve runs take about 3 s of
simulation in Verilator on the RTL, and the bench check about 45 s with
its build.

Sustained workload
~~~~~~~~~~~~~~~~~~

The workload measures the steady state. Each link keeps four packets
queued, of kinds drawn at random from reads, full writes, masked writes and
dual adds, all row hits in one row per bank. Two links feed each vault of a
pair, and the pairs (0,4), (1,5), (2,6) and (3,7) run in turn. Each link
uses four banks of its own, so every block has a lock entry of its own and
comes back only after the link's other 63. Refresh is off in all vaults
while the rates are measured, since it closes the rows. Each vault's
responses are counted in a window of 3,000 cycles that starts after 800
cycles of warm-up, and the rate is that count per 1,000 cycles, rounded to
a whole operation. The rounding is there because a response that comes a
cycle early or late can fall on either side of an edge of the window,
which moves the count by one (a third of an operation per 1,000 cycles).

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - traffic
     - required
     - output
   * - the mix, two links into each vault of a pair, all eight vaults
     - 500 in the slowest vault
     - ``FIGURE vault_ops_per_kcycle``
   * - full writes, masked writes and dual adds from all four links into
       vault 6, two banks a link
     - 500
     - printed rate
   * - plain reads from links 0 and 1 into vault 1 and from links 2 and 3
       into vault 6
     - 440 in vault 1, 377 in vault 6
     - printed rates

The read floors are 99 % of what the four response credits of a lane
allow on the top's response loop: 444 a vault in columns 0 and 1, where
the loop is six cycles, and 381 in columns 2 and 3, where it is seven. A
rate under its floor fails the run. The bit-write figure is taken
from the first to the last response of its 200 operations, and a figure
under 250 is a note.

Operand stress
~~~~~~~~~~~~~~

Each round of ``full`` starts with a core reset and then sends 600
operations from links 0 and 1 into one vault: 40 % plain reads, 20 %
masked writes, 15 % bit-writes, 15 % dual adds and 10 % full writes, at
random banks and columns of one row per bank. ``linkN_tx_ready`` stays low
for zero or one cycle after each response flit. Both request lanes of the
vault then run nearly out of credits, most operation slots are held, and
the single port of the operand memory is busy in almost every cycle. A
seed picks the vault and the traffic, and the rounds use seeds 5, 38, 64, 88, 115, 135,
137, 157 and 199. The scoreboard fails any block written from another
operation's operands, and the vault's own assertion fails a scheduler read
of an operand entry whose write is still waiting.

Cases added for the lock-table models and the mutant runs
----------------------------------------------------------

* ``directed``: 1,000 and then 1,100 more reserved packets on every link,
  with ``DISCARD_COUNTn`` read exactly at 1,011 and near 2,111, which sets
  every Gray bit up to bit 11.
* ``ecc``: on every vault the uncorrectable count of one lane and the
  corrected count of the other pass 1,085, and are read at two neighbouring
  values, since a broken conversion may show only on odd counts.
* ``ring``: refresh intervals of 101 to 184 cycles, odd and even, on the
  eight vaults, each measured over four idle gaps to within 3 cycles; row
  hits on all 16 banks of each vault while those refreshes close the rows;
  written intervals of 10 to 205.
* ``wake``: every vault's refresh spacing during the idle stretch is 3,900
  cycles within 3.
* ``conflicts``: a link's write with idle cycles between its flits, then
  its read of the same block on the other lane while the other link keeps
  that lane busy; dual adds to vault-local 0x000 alone and with its
  colliding 0x081, the second link one to three cycles behind, against
  exact sums; an add to one entry followed 0 to 15 cycles later by an
  acquire of another.
* ``reset_core``: a core reset while an entry is owned and another
  operation waits, then adds to that block and a colliding one in the first
  ready cycle after the reset.

Mutants without a test
----------------------

Five mutants of the current draw survive every run. None of them changes
what a port shows under any input that the interface allows.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - mutant
     - why no port shows it
   * - ``req_xbar``: the credit check of vault 2 lane 1 for a seven-flit
       packet, inverted
     - Packets have one, two, three or five flits, and reserved commands
       are dropped at the port, so the arbiter never reads this bit.
   * - vault 4 ring node: ``take_read`` set after a header of kind 0
     - A node takes only write and read frames, and ``take_read`` acts only
       on a frame that the node takes. The ``ring`` run already sends kind 0
       frames at every hop count and checks that they leave unchanged.
   * - ``link_tx`` of link 1: bit 3 of the count less one stuck at 0
     - The response crossbar reserves a landing slot for every flit, so the
       count with an arriving flit is at most 7. The count less one is used
       only while the buffer holds a flit, and is then at most 6.
   * - vault 3 ring node: first stage of its reset synchronizer never reset
     - The node leaves a ring reset one ``clk_ring`` edge early. The node
       ahead of it is still in reset at that edge, so no word reaches it,
       and its ``clk_core`` copies keep their reset values until a write.
   * - vault 6 ingress: test pin of the flit buffer's clock gate stuck at 1
     - It only keeps the buffer clock running. The buffer registers change
       only with a valid flit, and the data register is read only then.

The entry gate's enable sampled at phase 2 rather than 3 survived the
earlier bench: the divided clocks then stop just before a wrap edge, with
both low. The DRAM models now fail a low level longer than nominal, and
every run catches it.

Netlist benches
---------------

Two benches in ``tb/netlist`` run the netlists of the layout rather than the
RTL, in the four-state simulator, with cell models written at build time
from the kit's Liberty files.

* The scan shift bench traces every chain in the netlist from
  ``scan_in[k]`` to ``scan_out[k]``, through its lockup latches and the AND
  with ``scan_en``, shifts a random pattern longer than the chain through
  it at 100 MHz in the ``shift`` mode, and checks every bit that comes out
  against the chain's length and polarity. A copy with one chain cut must
  fail on that chain alone (``make scan-shift-broken``).
* The four-state bench starts a netlist from a random state, applies the
  first core reset at its minimum of 9 rising edges and four more resets of
  both pins at their minimum lengths, one in each divider phase, and checks
  that every control output is known from cycle 24 after each release
  (``rsp_link`` whenever ``rsp_valid`` is high, since it goes with a flit).
  From the first rise of ``rst_core_n`` on, every TSV command word must
  hold only no-operation and precharge-all slots and ``tsv_wr_valid`` must
  be low, since no request is sent. A copy without a core reset must fail
  (``make four-state-bad``).

The sign-off command's gate-level runs of the top-level bench start one
level as a netlist from random states while the other stays RTL. The
RTL's assertions therefore check only once core reset has been high at
eight edges, since before that the other level's state means nothing,
and the DRAM model reads a stored block only where one exists. With these,
all 12 tests pass from four starts on the synthesized and routed netlists
of both levels. The test-mode check at the end of ``reset_core`` raises
``test_mode`` with ``scan_en`` low in mid-operation, and it found that the
clock gates' test enables had been joined to ``test_mode``.

Readings of the specification
-----------------------------

These points are not spelled out in the specification, and the bench
takes them as follows.

* After a core reset the refresh deadline counts from the release.
* A completion that reached the link before a core reset lost its DRAM
  write is reported as a note.
* The checks of the exported clocks' shape start 24 cycles after each
  release of ``rst_core_n``, when every vault is out of reset and its
  divided clocks have restarted in phase.
