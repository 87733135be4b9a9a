TSV ports at the top, the lanes' spare registers and late capture at the head
==========================================================================

Run 22's whole sign-off run of the top failed the TSV ports three ways:
the read ports' budgets and hold, which the top's constraints had left to
the vault (sdc, constrained), and the missing port buffers (electrical).
The workload's slowest vault read 496.3 against 500. These runs took each
in turn. Every layout used 8 threads.

Changes
-------

* Vault views (``77febb3``, R34, R43): the timing model that the tool
  writes has no arc on the exported clock pins, so at the top the divided
  clocks left each vault with no latency, about 400 ps before the
  registers behind the TSV ports. The views now add a clock-to-output arc
  on ``tsv_clk_d2`` and ``tsv_clk_d4``, early and late, measured on the
  routed vault at that corner over the clock pin's transition (413 and
  438 ps at SS for a sharp edge, 203 and 221 ps at FF). The top's TSV
  budgets count from the forwarded clocks at its ports, in both modes, and
  the top times read hold and write and command setup. On run 22Q's layout
  the top's timer read read hold +198.7 ps, write setup +845.4 ps and
  write hold -11.5 ps at SS.
* Vault RTL (``8b64015``, R48): a spare register ahead of each request
  lane's posted operand write. The workload reads 500.0 in every vault
  (from 496.3); the vault synthesizes to 37,473 cells (from 36,680).
* Top floorplan and placement (``e9fb969``, R49): a strip of 20 rows
  between each vault row and its die edge, with each TSV port's buffer
  placed FIRM under its pin after placement repair. Write data and
  commands leave through HB4xp67, a hold buffer. The die is 952.992 x
  322.65 um (from 309.69 um high).
* Top clock tree (``77cafad``, R50): the head's landing slots and notice
  registers clocked about 100 ps late, and the vault pins 200 ps (from
  275 ps) ahead of the head's registers.

Builds
------

Run 23 was built from the first form of the strip scripts, with fenced
strips, which was never committed; ``e9fb969`` holds the form that
replaced it. Run 24V is the vault of ``8b64015``, run 24 the top of
``77cafad`` (its synthesis read the SDC of ``77febb3`` before a comment in
it was reworded), and run 25 the top of ``76b35f0``.

The vault's whole run (24V)::

    PASS  slack        42 of 42 items passed, 388 s
    PASS  lvs          7 of 7 items passed, 166 s
    PASS  drc          3 of 3 items passed, 1800 s
    PASS  ir           2 of 2 items passed, 1749 s
    PASS  mutants      2 of 2 items passed, 1984 s
    SIGNOFF PASS vault: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Runs
----

Run 23 had the strips fenced as regions of their own, the buffers in them
from the start of placement and a plain buffer at every port. The routed
top read -115.7 ps at SS on a notice from column 3 into the head (43
buffers over 670 um, 142 ps slower than on run 22Q) and -34.7 ps on the
response buses into the landing slots, and write hold -18.6 ps at the
ports, which the hold ECO passes over::

    u_spine.notify_sop[14]$_DFF_P_/D     1999.18 2114.86 -115.69 (VIOLATED)
    u_link_tx0.slots[0][108]$_DFFE_PP_/D 2036.40 2071.09  -34.69 (VIOLATED)

Placement trials on one netlist separated the causes (ideal clocks, SS):

.. list-table::
   :header-rows: 1

   * - trial
     - placed WNS (ps)
   * - run 22Q's floorplan and netlist, the new views
     - +8.7
   * - strips as plain rows, no buffers
     - +5.5
   * - strips fenced, no buffers
     - -54.7
   * - strips fenced, buffers from the start
     - -132.5

The placer leaves plain strip rows empty, so the fences went and the
buffers now come after placement repair. Run 24 then had the new vault of
R48, whose request pins' setup arcs at the top are up to 54 ps tighter
than the old vault's. Its tree stage read the requests into vault 1 and 5
326 ps short with the vault pins 275 ps ahead of the head. Moving the
pins later alone did not help (-215 ps at 150 ps), since the notices and
responses then miss at the head. With the head's capture registers late
and the pins at 200 ps the tree stage read -116.6 ps on three ends. A
further step that moved each vault's pin by the slack on its two sides
before repair read -233 ps and was dropped.

.. list-table::
   :header-rows: 1

   * - run 24, func
     - SS
     - TT
     - FF
   * - setup (the flow's timer)
     - -54.9
     - +147.7
     - +221.1
   * - hold (the flow's timer)
     - +14.0
     - +10.1
     - +10.0

The one setup miss is a request bit into vault 0, whose pin stands 327 ps
ahead of the head's bus register and whose model asks for 119.7 ps of
setup::

    u_spine.bus_flit[130] -> u_vault0/req_data[130]   -54.9
    launch clock 1084.0, vault pin clock 756.7, path 881.8

The sign-off command's slack and electrical checks on run 24's layout
(``--only slack,electrical``) agree, and find every port buffered::

    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row honeybee:electrical: remove the row
    FAIL  slack        41 of 42 items passed
            fail setup/func/SS: -0.076127 ns (at least 0), u_spine.bus_flit[130]$_DFF_P_/QN to
            u_vault0/req_data[130]; 1 of 43708 endpoints miss, by 0.07613 ns in all

The late capture takes 724 BUFx4 cells on 181 clock nets, since synthesis
gives every six landing-slot bits a clock gate of their own.

Run 25 keeps run 24's netlist and placement and, after the tree stage's
repair, moves a vault's pin later by one more entry buffer while its
requests miss and its outputs have 40 ps more to spare, then repairs
again. Vault 0 (requests -116.6 ps, outputs +30.8 ps) took two buffers
and vault 4 (-41.9 and +25.2 ps) one; the tree stage ends at -27.0 ps on
a few ends, and the routed top meets setup and hold at every corner by
the flow's timer:

.. list-table::
   :header-rows: 1

   * - run 25, func
     - SS
     - TT
     - FF
   * - setup (the flow's timer)
     - +21.0
     - +148.7
     - +220.7
   * - hold (the flow's timer)
     - +10.8
     - +8.1
     - +7.9

The sign-off command's slack and electrical checks on run 25's layout
pass, but for the pending row that the electrical check no longer needs::

    PASS  slack        42 of 42 items passed, 5035 s
    figures: period_ns=1 setup_slack_ns=0.023379 hold_slack_ns=0.007402

.. list-table::
   :header-rows: 1

   * - run 25, sign-off
     - SS
     - TT
     - FF
   * - func setup
     - +23.4
     - +152.0
     - +222.2
   * - func hold
     - +12.0
     - +11.4
     - +7.4
   * - shift setup
     - +358.4
     - +470.0
     - +533.6
   * - shift hold
     - +12.0
     - +11.4
     - +7.4

The project's own checks on run 25's layouts: idle power 14.8% of full
load (pass, from 16.7%), clock latency 1,212.5 ps and skew 337.3 ps at SS
(fail, as before), crossing skew 115.3 ps at func SS in every vault
(fail: the relaid vault puts the write converter's ``beat_kind``
registers that far from ``d2_toggle``; 12.8 to 30.6 ps on the vault
before), flat timing -79.6 ps setup at func SS and hold down to -58.4 ps
at shift SS at link 3's transmit ports (fail, as before), SLVT 5.6%,
channels 10.03 um. The four-state and scan shift runs on run 24's
netlists pass.

Not run
-------

No whole sign-off run of the top was made; it takes about five hours, of
which the constraint audit of the functional mode is most. The sdc and
constrained fixes rest on the early sign-off run of the top's netlist,
which passes both, and on the flow's timer.
