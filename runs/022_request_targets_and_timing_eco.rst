Request targets, link ports on the free clock and the top's timing ECO
======================================================================

Run 21's sign-off read setup -164.8 ps at func SS, from link 2's request
bus register into the lane inputs of vaults 5, 1 and 0, and its audit of
the functional constraints stopped at the 180-minute time-out, so the
clocks, sdc, constrained and exceptions checks had no verdict. This run
made one RTL change for the requests, gave the top a whole sign-off run
with a longer time-out, and, beside that run, made two more RTL changes, a
timing ECO for the routed top and a change to how the flow reads the
constraints, which were judged by the flow's own timing and by sign-off
timing runs of two of the builds. Every layout used 8 threads and the vault
of run 20, whose views are unchanged.

Changes
-------

* RTL (``980d2fc``, R46): the head decodes each link's target vault lane
  ahead of its bus register, 16 register bits a link, and the column 2
  relay loads on a register of its own. The old ``bus_valid`` register
  drove the compares of both west columns and the relay's 128 load
  enables, so its net ran east to column 2 and back (about 670 um for a
  pin 352 um from the head). Testbench figures are unchanged (496.3).
* Sign-off configuration (``91226f3``): ``patience = 6``. A trace from one
  input port took about 2.2 s on run 21's layout (measured on 12 ports
  with the command's own settings), and the audit traces from each of the
  2,857 input ports twice.
* Place-and-route hooks (``176248d``, ``c48f7c0``): the tool's own
  commands and options leave the layout scripts for ``tools/``. The vault
  rebuilt from scratch gives the same DEF, SPEF, netlist and views, and a
  GDS that differs only in its time stamps.
* RTL (``b50880d``, R38): the receive port registers run on ``clk_core``
  ahead of the slice's gate, so the gate's enable comes from registers
  alone. Testbench figures are unchanged.
* Timing ECO (``4200da7``, ``fba8474``, then ``7c6c1a5`` and
  ``6bf4c7d``): after the routing ECO, on extracted wires with the fill
  in, the cells on paths under 20 ps at SS take their SLVT twins and the
  tool's routed repair sizes and buffers what still misses; then, at SS,
  TT and FF in turn, each hold miss under 10 ps gets delay buffers where
  its setup at SS keeps 40 ps. Each stage loads one corner, as sign-off
  does.
* RTL (``1221267``, R47): a clock gate for each link's flit registers at
  the head and at the column 2 relay, which synthesis had left with a
  multiplexer on each of their 1,024 bits. The top's synthesis counts
  48,214 cells (from 48,695); testbench figures are unchanged.
* Flow (``6bf4c7d``): the tree, route, ECO and finish stages read the SDC
  again once the wires have parasitics. The port budgets count from the
  register nearest the mean clock arrival, which the SDC picks as it is
  read; read ahead of the parasitics, it took a register 50 ps from the
  mean on J's layout.

Top builds
----------

A is commit ``980d2fc`` and went through the whole sign-off run. B put a
buffer on each vault's control outputs at placement; E is commit
``b50880d`` (the link ports on ``clk_core``) through the routing ECO; D
and J are A and E with versions of the timing ECO stage. Each build comes
from one synthesis: 48,672 cells for A and B, 48,695 for E.

.. list-table::
   :header-rows: 1

   * - stage, WNS / TNS ps
     - A
     - B
     - E
   * - placement, ideal clocks
     - +15.6 / 0
     - +22.5 / 0
     - -185.5 / -7,191
   * - tree, repaired
     - -55.6 / -943
     - -34.3 / -636
     - -51.7 / -177
   * - global route, after repair
     - -79.9 / -1,939
     - -96.9 / -21,036
     - -127.8 / -21,835
   * - router violations at the end
     - 0
     - 0
     - 0
   * - final, extracted, SS
     - -27.6 / -92, hold +3.3
     - -79.6 / -4,948, hold +19.4
     - -26.3 / -333, hold -1.2 (with D's ECO stage)
   * - area um2 (utilization)
     - 190,126 (65%)
     -
     - 189,984 (65%)

B's buffers cost nothing on their own paths, but its tree put the link
slices about 166 ps before the mean arrival, and its link inputs missed by
up to 80 ps; it was dropped. E's placement missed by 185 ps on the
response bus from column 3 to link 0's landing slots, which repair on
global routes took only to -128 ps. E has no path into a link gate's
enable among its misses.

Timing ECO
----------

.. list-table::
   :header-rows: 1

   * - build, stage
     - setup SS
     - TNS
     - hold
   * - A, after routing
     - -27.4
     - -88.4
     - -8.8 (FF)
   * - D = A with SLVT twins, vault pin buffers and hold buffers
     - -20.2
     - -37.5
     - +7.5 (SS), +4.2 (FF, before fill)
   * - E, after routing
     - -92.7
     - -3,014
     - -6.1
   * - E with SLVT twins alone
     - -26.1
     - -426
     - -6.1
   * - J = E with the committed stage
     - +9.1
     - 0
     - +2.3 (SS), +11.6 (TT), -0.1 (FF)

D left the two link gates' enables (-20.2 ps) and nothing else; J, with
the link change, met setup in the flow's timer. Two other versions were
tried on E and dropped: repair on global-route parasitics of the failing
paths alone read them 64 ps worse than extraction and gained little
(-22.0 ps, 126 hold buffers), and the tool's routed repair with its
electrical pass rebuffered 10,869 nets and was stopped.

J then went through the sign-off command's timing checks alone
(``--only slack,electrical``): setup met at every corner (+17.6 ps at SS),
but hold missed by 28.4 to 28.5 ps at SS, TT and FF on the link ports
(``link3_rx_data`` into ``u_link_rx3.port_data``, ``link3_tx_ready`` into
``u_link_tx3.tx_valid``; 295 to 649 endpoints). The flow's timer had read
these ends +2 ps or more: it read the SDC ahead of the parasitics, so the
port budgets counted from a register 50 ps from the mean arrival, and its
ECO loaded both corners in one session, where the budgets took yet another
register. Read as sign-off reads it, J's layout gives -23.1 ps of hold at
SS.

.. list-table::
   :header-rows: 1

   * - build
     - ECO stage
     - setup SS
     - hold SS / TT / FF
   * - K: flit gates (``1221267``)
     - as J, two corners in one session
     - -1.1
     - +10.7 / -- / -1.6
   * - M: K
     - as K, with the fill in
     - +2.7
     - +10.7 / +12.0 / -1.6
   * - O: K
     - one corner a session, hold at FF in rounds
     - +10.7
     - +10.7 / +12.0 / +5.4
   * - Q: K with the SDC read after the parasitics (``6bf4c7d``)
     - hold at SS, TT and FF
     - +14.2
     - +11.3 / +12.4 / +10.1

K to O read the SDC ahead of the parasitics; Q's figures are read as
sign-off reads them. Q's setup at TT and FF is +142.2 and +209.4 ps, and
its shift hold +10.1 ps or more; the ECO added 31 hold buffers and the
router ended with no violation. Q's idle power was not measured; O's, from
the same RTL, is 16.7% (13.58 of 81.17 mW at TT) against 18.1% for A.

Sign-off run of A
-----------------

Run 22 is the whole sign-off run of top A at commit ``91226f3``, beside
the vault's whole run of the same commit (SIGNOFF PASS, 27 checks). With
``patience = 6`` every check ended, the functional audit after about
3 h 20 min. The top's run ends in SIGNOFF FAIL with 19 checks passed,
among them DRC, LVS, routing, crossings, the gate-level runs, IR drop
(1.02% on VDD and 1.06% on VSS) and corners. The checks that failed:

::

    slack        setup/func/SS -0.0317 ns, link1_rx_valid to u_clock_reset.u_link_gate1.u_icg/ENA; 6 of 43700 endpoints
                 hold/func/FF and hold/shift/FF -0.0011 ns, scan_in[0] to u_vault0/scan_in[0]
    clocks       nothing fails under the pending row: remove the row
    exceptions   nothing fails under the pending row: remove the row
    sdc          input_delay/func: tsv0_rd_data[0] and 2311 more: [-1.043, -0.2432] ns against the mean clock
                 arrival at SS (min at most 0, max at least 0.8)
    constrained  port_hold: 2312 ports are timed against a clock for setup, with hold cut
    electrical   port_buffers: 5664 ports meet logic with no buffer or pad between
    levels       vault: no run of its own has judged this GDS
    size         48654 cells (at most 48000); mutants 24 of 30; goal 496.3

The clock tree check passes: port registers within 34.1 ps of the mean
arrival (50 allowed) and clock-pin slew 39.1 ps at TT (60 allowed). The
sdc and constrained misses are the TSV read ports, whose budgets the top
counts from the divided clock that a vault's model exports and whose hold
it cuts (R34, R43); neither check had run before. The levels check looks
for the vault's report when the top's run starts, and the vault's run,
started beside it, wrote its report 35 minutes later. For the same reason
the power check took each vault's power from its Liberty alone: 80.7 mW
against run 21's 191.9 mW, which counted each vault's own run, so the IR
figures here rest on the lower power (run 21 read 1.02% and 1.07% at the
full figure).

Sign-off timing of J and Q
--------------------------

J (commit ``b50880d`` with the first ECO) and Q (commit ``6bf4c7d``, the
head's layout) went through ``signoff run --only slack,electrical``:

.. list-table::
   :header-rows: 1

   * - build
     - setup SS / TT / FF, func
     - hold SS / TT / FF, func
     - shift
   * - J
     - +17.6 / +164.5 / met
     - -28.4 / -27.6 / -28.5 (295 to 649 ends)
     - hold as in func
   * - Q
     - +4.8 / +142.4 / +210.1
     - +13.0 / +13.9 / +8.6
     - setup +390.5 ps or more, hold +8.6 ps or more

Q passes slack in both modes at every corner; the electrical check fails
only on the TSV ports' buffers.

Own checks on A
---------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset, both levels
     - pass
   * - clock tree, flat
     - clk_core latency 1,224.8 ps at SS (limit 600), skew 412.7 ps (limit
       100); crossing skew 12.8 to 30.6 ps (aim 40); fail
   * - flat timing
     - func SS setup -126.2 ps on 751 ends (the link gates' enables, link
       inputs into the response crossbar's slot counts and the receive
       port registers), hold +0.4 ps; func FF hold -15.2 ps; shift hold
       -16.4 ps at SS and -22.5 ps at FF; fail
   * - utilization, aspect, channels
     - 52.4%, 1.979, 10.03 um; pass
   * - SLVT share
     - vault 0.0%, top 12.6%; pass
   * - idle power
     - 18.1% (14.88 of 82.14 mW at TT); fail

Flat timing counts the port budgets from the mean clock arrival over the
registers of both levels, later than the top's own, so the link inputs
have less time there than in the top's sign-off.

Not run
-------

No whole sign-off run judged the head (Q). The vault's whole run at
commit ``03b2a80``, whose RTL is the head's, ends in SIGNOFF PASS with 27
checks (recorded); the top's next run has to start after such a run. Q's own checks (flat timing, clock tree,
scan shift, idle power) were not run; O's idle power stands for its RTL.
On A's layouts the scan shift passed (8 chains, 0 wrong bits) and the IR
target script reads 1.349% added (vault 0.286%, top 1.063%, PASS).
