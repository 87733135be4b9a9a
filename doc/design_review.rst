Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Every finding below has a failing case. Every fix is in the
plan or the interface specification. R25 to R27 are
still open, R40 is partly fixed, and the fixes of R34, R38 and
R43 wait for the top's next whole sign-off run. Rows
R1 to R14 come from the review of the architecture, R15 to R19 from the
review of its clocking, reset and ordering rules, and R20 to R27 from the
lock-table models, the review of the clock, reset and spine structure, and
the first synthesis and placement of both levels, R29 to R34 from the
first clock trees, routes and netlist runs, R35 to R40 from the top's
first clean route, the gate-level runs and the top's sign-off run, R41
and R42 from flat timing and the clock check of the routed levels, R43
to R47 from the top's whole sign-off runs, R48 from a cycle trace of
the sustained workload, R49 and R50 from the top's runs 22 to 24,
R51 from the flat clock check of run 25, and R52 to R54 from simulation
through the ports after run 26.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 31 28

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - One-flit vault ports hold reads and full writes to 333 operations
       per 1,000 cycles, and a masked write's data and byte mask fit
       neither an operand entry nor the header, giving 250.
     - serious
     - Two flit lanes each way. Byte masks in flops beside ingress. The
       bit-write limit of one per four cycles is stated.
     - Sustained workload at 500 for reads, writes, masked writes and
       adds. Bit-writes measured against 250.
   * - R2
     - Reads streaming to a link that holds ``linkN_tx_ready`` low: read
       beats keep landing at their fixed latency with nowhere to go.
     - serious
     - A read issues only once egress has reserved room for its response.
     - Reads streaming with transmit ready held low for long stretches:
       no flit lost, every write slot kept.
   * - R3
     - A flit reaching a gated vault lands in registers behind the gate
       before the clock restarts, and a credit returning during idle entry
       is lost. The vault hangs.
     - serious
     - Lane and credit registers and a skid buffer on the ungated clock.
       The gate closes only when nothing is buffered, in flight or owed.
     - Requests at an idle vault in each phase-counter position, credits
       returning during idle entry, credit-count assertion.
   * - R4
     - One link per vault cannot build a backlog, so the workload measures
       the links.
     - minor
     - Two links per measured vault, vaults measured two at a time through
       all eight, slowest reported.
     - The sustained workload.
   * - R5
     - Acquires one cycle apart on one entry read at the edge where the
       earlier pass writes. Two adds run at once and one sum is lost.
     - minor
     - Pass edges fixed (issue c, read c+1, write c+2) with a bypass
       register for the pass one cycle behind.
     - Pipeline model. Adds to one address and to two colliding addresses
       one, two and three cycles apart.
   * - R6
     - Dividers held by reset leave ``clk_d2`` and ``clk_d4`` registers
       unreset, and a mid-phase reset sends a runt exported clock.
     - serious
     - Dividers follow the phase counter through reset. Core reset held
       for eight gated edges and released at phase zero.
     - Four-state simulation with no TSV output unknown after reset.
       Resets at minimum length in each phase. The first core reset at
       its minimum of 9 cycles from random start states, with every TSV
       command and ``tsv_wr_valid`` judged from the pin's rise, in the
       RTL bench and the four-state netlist runs.
   * - R7
     - Busy flags in an unreset register file stall the first add after
       reset. The DRAM keeps rows open that the scheduler thinks closed.
     - serious
     - Entry-valid vector in flops. Precharge all before the first
       activate. Read data ignored until the first read.
     - Access in the first cycle after each reset. Core reset alone with
       busy entries, then traffic to the same addresses.
   * - R8
     - A masked write over a double-bit error in a byte it does not cover
       writes wrong data into a clean codeword.
     - serious
     - The four original codewords are written back and the completion
       carries status 2.
     - Double-bit errors under masked writes, bit-writes and adds, then a
       read that must report them.
   * - R9
     - Counters on ``clk_ring`` fed by a handshake read about a tenth of
       the true count under a stuck data lane.
     - serious
     - Gray counters on ``clk_core``, one per lane, each bit synchronized
       into ``clk_ring``.
     - Stuck-lane injection at the peak rate, counts read over the ring.
   * - R10
     - An outline sized at 52% from the synthesized area ends at 55 to 62%
       once routed.
     - serious
     - Core sized from the routed cell area, 154 x 77 um.
     - Utilization of the first routed vault.
   * - R11
     - A central crossbar puts about 2,100 wires through the spine's
       busiest cut, 96% of the M4 and M6 tracks.
     - serious
     - Buses along the spine with column taps, about 1,100 wires.
     - Global routing of the top without overflow on the spine.
   * - R12
     - A register at every column makes the response credit loop to
       vault 3 about 12 cycles. Three credits then sustain 250.
     - serious
     - One register at each end of each spine bus. Credits sized from the
       measured round trip.
     - Placed timing of the spine buses. The workload on vaults 3 and 7.
   * - R13
     - One feed point per bump on a shared 50 um grid gives about 2.9%
       drop at the top, over a 2% share.
     - serious (estimate)
     - 2.5% top and 0.5% vault. Each rail on its own bump grid. Several
       feed points a bump.
     - Sign-off IR drop at the top at workload power.
   * - R14
     - The ``clk_d4`` command registers have the converters' hold
       exposure, but the skew aim named only the converters.
     - minor
     - The 40 ps aim and the skew measurement cover them.
     - Skew script at every crossing register.
   * - R15
     - An idle gated vault stops refreshing, and the DRAM loses its rows
       after 4,096 cycles.
     - serious
     - Refresh timer on the ungated clock wakes the vault. A busy vault
       drains, precharges all and refreshes.
     - A vault left idle for over 4,096 cycles and one under the
       sustained workload, with the DRAM model checking each refresh
       interval. Interval under 64 acting as 64.
   * - R16
     - A link's write on one lane, then its read of the same block on the
       other lane: the read completes first and overtakes the write.
     - serious
     - Packets taken in header-arrival order across both lanes. A link's
       packets are sent whole and in order.
     - Protocol model. Write with gaps between its flits on lane 0 and a
       read on lane 1 completing first, read returns the new data.
   * - R17
     - A configuration toggle that flips twice while a vault is gated, or
       during a core reset, is missed and the write is lost.
     - serious
     - Receiver on the ungated clock. ``clk_core`` copies reloaded
       unconditionally after either reset.
     - 20 pairs of back-to-back writes to a stopped vault. A write during
       a core reset. Ring reset with a frame in flight.
   * - R18
     - The small ingress gate stops credit registers, so a credit
       returning while it is closed is lost.
     - serious
     - Valid and credit bits of both directions on the ungated clock. Only
       the flit data and lane buffers behind the small gate.
     - Credits returned with the small gate closed, credit-count
       assertion.
   * - R19
     - An asynchronous reset edge reaches synchronously reset registers
       mid-cycle and corrupts a DRAM command.
     - serious
     - Each reset synchronizer followed by ordinary flops, so the reset
       asserts and releases on an edge. The extra edges are counted in
       the minimum lengths.
     - Four-state simulation after reset. Resets asserted at random
       offsets with the DRAM model checking every command from the pin's
       rise, the first reset included.
   * - R20
     - A bypass taken without comparing its index gives a release pass
       the entry of another index, whose owner is another slot.
     - serious
     - The bypass is taken only when its index matches the compared
       pass.
     - Pipeline model. An acquire to another index issued in the cycle
       before a release pass.
   * - R21
     - A core reset that leaves the valid vector or the bypass register
       set makes the first operation after reset wait for ever behind a
       lost owner.
     - serious
     - The core reset clears the valid vector and the bypass valid bit.
     - Pipeline model. Core reset with an owned entry and a waiter, then
       adds to that index from the first cycle after reset.
   * - R22
     - ``linkN_rx_ready`` can still be high at the first edge after
       ``rst_core_n`` falls, because the reset passes a synchronizer and a
       flop.
     - minor
     - The synchronizer's output also clears the ready, valid and credit
       registers of every link port, spine lane and ring output, so each
       is closed from the second edge after the fall, the first at which
       the logic behind it takes the reset. The interface states that
       edge.
     - Link transfers offered at each edge around the fall of the reset,
       and resets that fall just after an edge at which every link is
       ready and offers a response flit.
   * - R23
     - A ring frame sent at the third ``clk_ring`` edge after
       ``rst_ring_n`` rises reaches a node still in reset. The dropped
       header turns the data word into a header.
     - serious
     - The interface asks a host to send no ring word before the fifth
       edge.
     - Ring reset of minimum length at random offsets, then a frame at the
       fifth edge.
   * - R24
     - Reads at the peak rate from two links into vault 3, with each
       response put on whichever lane is free: both lanes often begin with
       the same link, and the head's smoke test measured 1,348 response
       flits per 1,000 cycles, 449 reads against 500.
     - serious
     - Egress stages the eight oldest completed responses, and each lane
       takes one for a link other than that of the other lane's latest
       packet (R53). It spends a response credit in the cycle after it
       registers it.
     - Sustained read workload on vaults 3 and 7 from links 0 and 1, and
       from links 0 and 2.

   * - R25
     - The top synthesizes to 60,069 cells and 14,096 registers, against
       a plan of 16,000 and a limit of 32,000 (a synthesis bound of
       48,000). Storage was built as multiplexers, and the response lane
       buffers at the columns (16 lanes of 4 flits, 8,192 bits) are half
       the plan on their own.
     - serious
     - Clock gates inferred in synthesis and a plain enable for each
       buffer entry: 45,985 cells, under the bound. The plan's estimate
       of 16,000 did not count the response buffers, which the credit
       loop needs. Keeping response flits in the vault until the head pops
       them would remove the column buffers; that changes the spine and
       is not done.
     - Cell count of the top at synthesis.
   * - R26
     - The vault synthesizes to 57,201 cells and 14,176 registers, with
       about 8,360 um\ :sup:`2` of cells after scan against the 3,300
       that the 154 x 77 um outline was sized from. Global placement in
       that outline fails for lack of rows.
     - serious
     - Clock gates inferred (34,600 cells, 36,100 after the throughput
       changes), ``CHAIN_ENTRIES`` at 8, and the outline derived again
       from the placed area: 203.0 x 101.5 um, and the top 926 x 270 um.
     - Utilization after placement (47 to 49%), then of the first routed
       vault.
   * - R27
     - Top placement: a column's lane-buffer read, the merge of four lanes,
       the column ORs and about 600 um of wire into the landing buffer of
       link 3 take one cycle and miss it by 523 ps.
     - serious
     - Each column registers its flit before the bus, so the response
       bus runs from register to register. The response credit loop grows
       to six cycles, which with four credits caps a lane at 0.67 flits a
       cycle and a vault doing only plain reads at about 444 operations
       per 1,000 cycles; the specification's mix needs 0.75 flits a cycle
       a vault and is not limited by it. A fifth credit a lane would lift
       plain reads to 500 in columns 0 and 1 and to about 476 in columns
       2 and 3, for about 2,000 more flops at the top.
     - Placed timing of the top; single-kind read streams in the smoke
       tests.
   * - R28
     - The sustained mix ran at 363 operations per 1,000 cycles, slower
       than each kind alone. Every operation needs the single-port operand
       SRAM twice, the header SRAM twice and the lock table twice, so at
       500 all three are busy every cycle. Lanes stalled at their last
       flit waiting for the operand port, and header writes waited behind
       the grant list's reads.
     - serious
     - Header writes take the header SRAM first, and each lane posts its
       last operand write into a register of its own. The mix then ran at
       464.
     - The sustained workload.
   * - R29
     - First clock tree of the vault: the dividers sat at the end of the
       gated ``clk_core`` tree like any register, so ``clk_d2`` reached its
       registers up to 764 ps after the pin against about 400 ps for
       ``clk_core``, and repair chained hold buffers onto the converters.
     - serious
     - The dividers, and the lockup latch behind them, take the entry
       gate's output ahead of the gated tree. The divided trees now end
       level with ``clk_core``.
     - Runs 10 and 11, the clock tree check.
   * - R30
     - First global route of the top: the TSV ports' buffers had no rows
       outside the vaults, spread into the channels and along thin strips,
       and routing overflowed there by up to 2,900% at a gcell.
     - serious
     - A strip of rows along each die edge, each port's buffer placed and
       held under its pin.
     - Run 12.
   * - R31
     - The scan shift simulation found every chain broken: synthesis ties
       the test enable of the clock gates it infers low, so in shift the
       registers behind 1,834 of the vault's 1,836 gates saw no clock.
     - serious
     - Every inferred gate's test enable joins ``scan_en`` (first
       ``test_mode``, see R39).
     - The scan shift simulation of both levels.
   * - R32
     - Idle standard-cell power read 22 to 24% of full load, over 15%: the
       spine's response lanes loaded an entry every cycle, the column
       output registers had no clock gate, and the vault's phase counter
       drove a wide cone in the stopped domain.
     - serious
     - Lanes load only while their vault owes a response, column outputs
       load on a registered enable, and the gated logic reads a gated copy
       of the phase. Idle is 9.3% of full load.
     - The idle-power target script.
   * - R33
     - After the top's clock tree, the path from a head bus register to
       vault 3's lanes took 1,040 ps over about 850 um (the block is
       926 um wide, not the planned 730), and setup missed by 368 ps.
     - serious
     - A relay register in column 2 for the request buses; the east
       columns tap it a cycle later, inside their 12 credits.
     - Timing of the top after its clock tree; the sustained workload.
   * - R34
     - Through a routed vault's timing model the TSV ports' divided clocks
       have no latency while the model's arcs carry the vault's own tree,
       so the top read about 5,000 hold misses of 900 ps at the TSV read
       pins, which repair would have padded.
     - serious
     - At first the top left TSV read hold and write and command setup to
       the vault's sign-off and to flat timing, which the sign-off's sdc
       and constrained checks failed (run 22). The vault's timing views now
       carry each exported clock's latency as a clock-to-output arc, early
       and late, measured on the routed vault at that corner; the timing
       model that the tool writes has none. The top's TSV budgets count
       from the forwarded clocks at its ports, and it times read hold and
       write and command setup through the models.
     - Run 24 (the flow's timer): read hold +198 ps and write setup
       +845 ps at SS; the early sign-off run passes constrained; the top's
       next whole sign-off run.
   * - R35
     - The top's first detailed route left 534,589 violations. The spine
       was 60 um high and the 6,221 nets over 100 um were held to M4 to
       M6, where it had tracks for about 1,200; once repair has buffered
       them, 1,750 to 2,600 nets cross each cut of the spine.
     - serious
     - Spine and head 100 um high and wide, no layer range on the spine's
       nets, and no rows in the channels between vaults, so no spine
       cell stands there.
     - Run 15: detailed route with 0 violations.
   * - R36
     - The tree balances each vault's clock pin against the vault's
       latest register, but the vault captures its requests on its
       ungated branch. The top's registers launched requests about 360 ps
       after the vault's pin, and requests from the relay in column 2
       missed by 177 ps after the tree.
     - serious
     - A chain of buffers ahead of each vault's clock pin, 275 ps before
       the top's registers that feed it.
     - Run 15: setup after the tree -112.0 ps, from -177.3.
   * - R37
     - The notices from vaults 3 and 7 to the head run 765 to 862 um in
       one cycle after the vault's clock to output of about 500 ps. With
       the vault's pin placed for the requests they miss by about 80 ps
       after the tree, and they set how late the pin may come.
     - serious
     - The notices and request credits of columns 2 and 3 pass a relay
       register in their column. Their response credit loop is then seven
       cycles, and their request credit loop two cycles longer than the
       near columns'. The workload reads 496.3 before and after.
     - Run 21: placed top -7.2 ps (was -81.4), no notice or credit path
       among the misses after the tree or on extracted wires; testbench
       and mutants unchanged.
   * - R38
     - The link inputs, budgeted from the mean clock arrival, reach the
       link gates' enables, whose clock comes about 350 ps ahead of the
       mean, and the transmit counters (about 140 ps ahead). They miss by
       up to 112 ps after the tree.
     - serious
     - The transmit slice leaves ``tx_ready`` out of its clock request
       and takes its count from two values formed ahead of it. The
       receive port registers run on ``clk_core`` ahead of the slice's
       gate and wake the slice for the next edge, so the gate's enable
       comes from registers alone; ``rx_valid`` reaches only the port
       registers' own load gate, whose small tree puts its clock near the
       mean. Runs 21 and 22 still read ``rx_valid`` into the link
       gates' enables 38 and 32 ps short.
     - Run 22E, the flow of the top with the port registers on
       ``clk_core``: no path into a link gate's enable among the misses
       on extracted wires (run 22's sign-off: -31.7 ps there); the top's
       next sign-off run.
   * - R39
     - With the inferred gates' test enables on ``test_mode``, raising
       ``test_mode`` with ``scan_en`` low opened all 1,834 of a vault's
       gates, and their registers loaded every cycle: the routed vault
       returned an extra request credit on every lane in the testbench's
       test-mode check, while the equivalence check, with ``test_mode``
       held low, passed.
     - serious
     - The test enables join ``scan_en``, which the equivalence check
       holds low, so the gates open for shift only.
     - Gate-level runs of the routed netlists, test ``reset_core``.
   * - R40
     - At the top 31 pins exceed the 320 ps slew limit in the sign-off
       run's slow-corner report, up to 1,006 ps: the buffer tree of
       ``test_mode``, which keeps wires of a few hundred microns behind
       small buffers, and about 20 clock-gate enables just over the limit.
       The flow's constraints hold ``test_mode`` by case analysis, so
       repair never saw its slew.
     - minor
     - The top's ECO stage extracts the routed layout, lists the nets
       over a slew or capacitance limit with ``test_mode`` free, and
       repairs them alone, with every other net held. Lifting the case
       analysis at placement only (run 20) had left the routed net at
       734 ps, since repair there sees estimated wires.
     - Run 20, on an experimental top: 213 pins over the limits, up to
       1,034 ps, fell to 11, up to 327 ps; the top's next sign-off run.
   * - R41
     - Flat timing of the routed levels read hold 48 to 51 ps short at the
       TSV read registers of every vault (2,631 endpoints at func SS),
       while the vault's own sign-off met hold there. Their budget counts
       from the mean clock arrival, and 5% of variation on the whole
       block's tree of about 1.1 ns moves their clock by about 55 ps,
       against some 25 ps on the vault's own tree.
     - serious
     - The vault's constraints budget hold on the read data from 60 ps
       before the mean arrival.
     - Run 20: the vault's sign-off passes, and flat timing of an
       experimental top with the new vault reads +67.8 to +70.6 ps at
       the read registers.
   * - R42
     - In each vault one leaf buffer of the clock tree
       (``clkbuf_leaf_314``) drove nothing, since the dividers it fed are
       moved to the entry gate's output after the tree is built. The
       flat clock check failed on it, as a clock driver without
       parasitics.
     - minor
     - The vault's tree step removes every tree buffer left driving
       nothing.
     - Run 20: the flat clock check has no such failure.
   * - R43
     - In shift mode the top's sign-off run read hold -187.4 ps at SS on
       2,312 paths from the TSV read ports into the vaults. It is R34 again:
       through a vault's model the read registers' hold carries the vault's
       own tree, which the top's ports do not see. The top's constraints
       take the read hold out only in the functional mode.
     - serious
     - As for R34: in shift too the top's TSV budgets count from the
       forwarded clocks, which carry ``clk_core`` through each vault's
       bypass, and the read hold is timed at the top.
     - Run 24 in shift (the flow's timer); the top's next whole sign-off
       run.
   * - R44
     - The top's whole sign-off run took 4 h 50 min, and each static timing
       run of the functional mode reached the command's 60-minute time-out,
       so every timing check stopped. The routed top's database is
       1.06 GB, 740 MB of it the 3.18 million filler cells in its empty
       rows, and for a database that large the command runs its
       OpenROAD steps one at a time.
     - serious
     - The top's configuration sets ``patience = 3``, and decap cells
       take the wide gaps ahead of the fillers: 385,001 fill instances
       and a 410 MB database, so the command runs its steps side by side.
       The netlist writers also named the physical cells through Liberty,
       where they have none, and left every filler in the netlist; they
       now name the masters.
     - Run 21: the static timing runs finished, the functional ones in
       about 80 minutes a corner side by side. The command's audit of those
       runs for the clocks, sdc, constrained and exceptions checks goes port
       by port, about 2 s for each input port: in the functional mode it
       stopped at the 180-minute time-out. With ``patience = 6`` (run 22)
       it ended after about 3 h 20 min, and all four checks have verdicts.
   * - R45
     - The top's IR drop at the workload's 191 mW is 5.85% on VDD and
       6.79% on VSS, against 2.5%. The drop is at the head by the west
       edge, where the link slices, the crossbars and the request buffers
       draw their current from the same bumps, one every 50 um; east of
       x = 200 um it is under 1.2%.
     - serious
     - Each bump landed on M9 about 22 um from its rail's nearest M8
       strap, so the head's current ran along one 1.6 um M9 strap. M8
       now has a bundle of three 2 um straps under each row of bumps and
       two more straps a rail between, and M9 a bundle of three under each
       column; M7 and below are unchanged.
     - Run 21: 1.02% (VDD) and 1.07% (VSS) in the sign-off run, at
       192 mW.
   * - R46
     - The top's sign-off run read setup -164.8 ps at func SS from
       ``bus_valid`` of link 2 into the lane inputs of vaults 5, 1 and 0
       (33 endpoints). The register drove the vault and lane compares of
       both west columns and the relay's 128 load enables, so its net ran
       east to column 2 and back, about 670 um for a pin 352 um away, and
       the vault's pin reaches the enable of its flit buffers' clock gate,
       whose clock comes about 230 ps ahead of the vault's registers.
     - serious
     - The head decodes each link's target lane ahead of its register:
       16 bits a link, of which one is set, and a register of its own for
       the relay's load enable. A lane's valid is then an OR of four
       register bits. Latency, credits and the workload (496.3) are
       unchanged.
     - Run 22: the flow's final timing on extracted wires reads -27.6 ps
       (12 endpoints, none of them a request) against -170.7 ps for
       run 21, and the sign-off run -31.7 ps at func SS (from -164.8 ps),
       with no request path among its four misses.
   * - R47
     - Idle standard-cell power read 18.1% of full load (run 22's own
       target script), over 15%. The top drew 10.4 mW idle, 7.1 mW of it
       in its clock network and 2.7 mW in registers clocked every cycle,
       among them the 1,024 flit register bits of the head and the
       column 2 relay, which synthesis had left ungated: it took their
       enables for late and kept a multiplexer on each bit, with over
       300 ps of setup to spare.
     - serious
     - Each link's flit registers at the head and at the relay have a
       clock gate of their own in the RTL. The top's synthesis loses 481
       cells with the multiplexers. The clock network up to the gates
       still runs in idle.
     - Run 22O: 16.7% (13.58 of 81.17 mW at TT). Run 25, with the vault
       of R48 and the top's clock tree of R50: 14.8% (11.83 of
       79.91 mW), within the target by 0.2 points.
   * - R48
     - The sustained workload read 496.3 in vault 1, whose scheduler
       found the 16-entry response queue full at two commits. A trace of
       the vault shows why: a plain read held its entry 31 cycles from
       issue to free instead of 29, since its block read waited three
       cycles for the operand port behind scheduler reads and another
       read's write-back. That port is needed in every cycle at the peak
       rate, and it had idled twice 44 to 60 cycles before each loss,
       just after both lanes had drained posted writes that they had
       stood behind for four cycles while egress reads took the free
       cycles. A room flag that counts the entry freed at the same edge,
       or a queue of 32 entries, moved the loss to the request side:
       491.4, with the chains empty while the lanes held 5 to 10 flits.
     - minor
     - A spare register ahead of each lane's posted operand write, so a
       lane takes its next packet while two writes wait for the port.
       526 registers, 793 cells in synthesis.
     - The sustained workload: 500.0, every vault 397 or 398 cycles for
       200 operations (was 397 to 401). A copy of the bench with the
       pairs' starts delayed by 0 to 7 and 0 to 3 cycles read 473.8 to
       496.3 before and 500.0 in all 32 cases after. The assertion that
       the scheduler reads no entry with a write still waiting covers the
       spare registers.
   * - R49
     - The top's sign-off run found no buffer at any of the 5,664 TSV
       ports (run 22, electrical). Each port met its vault's pin straight
       across the 1.08 um edge margin; buffers placed in the channels, or
       in a fenced strip of 3.24 um (runs 12 and 13), overflowed the global
       route or moved the spine's paths.
     - serious
     - A strip of 20 rows (6.48 um) between each vault row and its die
       edge, left empty by the placer, with each port's buffer placed FIRM
       under its pin after placement repair. Write data and commands leave
       through a hold buffer (HB4xp67): through the model the top sees
       their hold against the exported clocks without the vault's common
       clock path, 18.6 ps short with a plain buffer (run 23).
     - Run 24: hold +14.0 ps at SS with the hold buffers; the sign-off's
       electrical check finds every port buffered on runs 24 and 25.
   * - R50
     - The column registers run with their vaults about 130 ps behind the
       head's registers, so the response buses into the link slices'
       landing slots and the notices from the east columns lose that skew
       at the head: -115.7 and -34.7 ps at SS in run 23. Moving the vault
       pins later for the requests makes it worse.
     - serious
     - The head registers that take them (the landing slots, behind their
       clock gates, and the notice registers) get their clock about
       100 ps late through chains of BUFx4, and the vault pins come 200 ps
       rather than 275 ps ahead of the head's registers. After the tree
       stage's repair a vault whose requests still miss while its outputs
       have more to spare gets its pin later by an entry buffer at a time.
     - Run 24: at the tree stage -116.6 ps against -325.5 ps without
       either change, and -54.9 ps routed on one request end into
       vault 0. Run 25: the sign-off's slack check passes, setup
       +23.4 ps at SS and hold +7.4 ps at FF.
   * - R51
     - On the vault of R48 the divided trees reached their registers
       about 120 ps after the ``clk_core`` registers that they exchange
       data with (run 24V at SS: ``clk_d2`` at 455 ps, the write
       converter's ``beat_kind`` at 334 ps), and the flat clock check of
       run 25 read 115.3 ps of crossing skew at SS against 100 ps. The
       divider register and the bypass mux add about 170 ps ahead of the
       divided trees, and the tree builder balances each clock on its
       own.
     - serious
     - After the tree, the ``clk_core`` registers that feed or take a
       ``clk_d2`` or ``clk_d4`` register in the converters and the
       scheduler get their clock later through chains of BUFx4, to within
       20 ps of the divided registers' mean (130 buffers on 45 clock
       nets). Each bypass mux's ``clk_core`` input gets the dividers'
       delay through buffers as well, so that the crossings line up in
       shift, and the vault's shift budgets on the TSV ports count from
       the forwarded clocks. The vault's latest ``clk_core`` registers
       come about 100 ps later, and the block's ``clk_core`` latency with
       them.
     - Run 26: the flat clock check reads 62.6, 43.4 and 33.3 ps of
       crossing skew at SS, TT and FF in func (55.8 to 35.8 ps in shift),
       the worst between the core reset register, which is balanced to
       the ``clk_d4`` registers, and the read converter's valid. The
       block's ``clk_core`` latency rises from 1,212.5 to 1,345.8 ps at
       SS.
   * - R52
     - At the peak rate a lane's operand write could wait on the operand
       port longer than the 20 or so cycles from the acquire to the
       scheduler's read of the entry, since the lanes' writes came last on
       the port and the acquire did not wait for them. A dual add then
       merged stale operands (about one random run in 700 of one vault
       with both lanes nearly out of credits).
     - serious
     - An operation with an operand write is acquired only once that
       write has landed, and each lane keeps two ready operations so that
       it goes on taking packets. A plain read's write-back that meets an
       egress read waits in a one-entry register.
     - Operand stress rounds of the ``full`` run, nine seeds that each
       tripped the assertion on the earlier RTL; assertions on both
       write registers. Runs 28V and 28.
   * - R53
     - A lane held its link until all its response credits were home,
       and completed responses were staged one at a time. Plain reads
       reached 316 operations per 1,000 cycles in a vault with prompt
       credits, writes from four links into one vault 320 to 336 in the
       block, and the sustained mix 453 to 477. The workload measured a
       short regular burst and did not show it.
     - serious
     - A response takes any free lane. The eight oldest completed
       responses are staged and each lane takes one for another link than
       the other lane's, the response queue holds 24 entries, and a
       last-read register serves a plain read's block. The workload
       measures the steady state and fails under its targets.
     - The workload's rates: the mix at 500 in every vault, writes from
       four links at 500, plain reads at 443 and 380 against the credit
       loop's 444 and 381.
   * - R54
     - From a random power-up state a vault's ``clk_d4`` can first rise at
       the ninth ``clk_core`` edge after ``rst_core_n`` falls. With a first
       reset of 8 cycles the DRAM then takes the power-up contents of
       ``tsv_cmd`` as a command (one power-up state in 85 of a vault).
     - serious
     - The first core reset after power-up lasts at least 9 cycles, and
       the DRAM ignores the TSV outputs until the pin rises.
     - The first core reset at 9 cycles from random start states, with
       the TSV ports judged from the pin's rise, in the RTL bench and the
       four-state netlist runs (at 8 cycles 2 of 40 starts fail).

Review runs
-----------

The runs that the table names for R10 to R14 were made on the routed
layouts of both levels (runs 17 to 19 and run 31V for R10, run 21 for R13,
and runs 25, 26 and 32 for R14).

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - id
     - run
     - result
   * - R10
     - utilization of the routed vault
     - 51.8% by the target script on run 31V, in the 213.84 x 106.92 um
       core (57.2% in the frozen outline, run 28V), against 52%
   * - R11
     - global route of the top
     - no edge over its tracks: 3,543 gcell edges are over their
       adjusted capacity, by 4,014 tracks in all, and every one keeps free
       tracks; the detailed
       route ends with 0 violations after the routing ECO
   * - R12
     - placed timing of the spine buses; workload on vaults 3 and 7
     - the placed top meets the period (+13.6 ps), the spine buses among
       its ends; in the workload vault 7 sustains 500 operations per
       1,000 cycles and vault 3 496.3, which with vault 1 sets the block's
       figure
   * - R13
     - top IR drop at workload power, each rail on its own bumps
     - run 19 failed at 5.85% on VDD and 6.79% on VSS against the top's
       2.5%, at 191.3 mW, worst at the link slices' request buffers by
       the west edge (finding R45); with the bundled M8 and M9 straps of
       run 21 the drop is 1.02% and 1.07% at 192 mW, and the IR target
       script adds the two levels to 1.356%, within 3%
   * - R14
     - skew at every crossing register, flat across the levels
     - 12.8 to 34.4 ps over the corners and modes on runs 17 to 19,
       within the 40 ps aim; 115.3 ps at SS on run 25 (R51); with the
       crossing balance, 57.0, 43.2 and 35.8 ps at SS, TT and FF in func
       and 53.7 to 36.3 ps in shift on run 32, within the 100 ps limit and
       over the aim at SS and TT

The plan was found sound on pin counts of every edge, the port budgets at
the slow corner, the lock-table loop and the ECC stages, the 10 ns from
read beat to write beat, converter setup, the refresh drain against the
4,096-cycle limit, and the latency targets, which are tight but reachable.
