Clock tree, hold margins and the link enables
=============================================

Runs 30V and 30 left both levels short of setup or hold: the vault by
0.3 ps of hold on ``rsp_credit[1]`` at SS, the top by 31.7 ps of setup and
20.9 ps of hold. Their clock tree also put the vault pins about 200 ps
later than run 29's in the same outline. These runs find the tree's
cause, repair hold on the routed vault's extraction, and move the top's
ECO off the paths from the link ports. Every layout used 8 threads, and
the ECO trial of run 32 6 threads.

Why the tree came late
----------------------

The tree builder times the data paths while it builds, unless told not
to. A probe built run 30's top tree again on run 30's placement, with the
flow's command and nothing else changed, and read the arrivals on placement
parasitics at SS (ps):

.. list-table::
   :header-rows: 1

   * - tree
     - latest top register
     - median top register
     - vault pins
   * - as built in run 30
     - 1,489.9
     - 1,368.3
     - 854 to 971
   * - the same with run 28's vault views
     - 1,441.5
     - 1,291.2
     - 735 to 801
   * - built from the sinks alone (``-no_timing``)
     - 1,307.6
     - 1,167.6
     - 711 to 770

The vault views of the 750 ps spine budget (run 30V) changed what the
builder saw on the paths into and out of the vaults, and it answered by
putting the vault pins, and with them every register that it balances
against them, later. Built from the sinks alone the tree comes out about
180 ps shorter on the same placement. The top's tree is now built so
(``tree_untimed``). The same probe on the vault's placement moved its
tree by under 10 ps (registers 340 to 366 ps against 340 to 360 ps after
the pin), so the vault keeps its tree.

Hold against the flow's own extraction
--------------------------------------

The vault repaired hold to 10 ps on global-route estimates and was then
routed. On its own extraction run 30V kept +3.7 ps at SS on the credit
input, which sign-off read 0.3 ps short: its port reference register
arrives 3.1 ps earlier there, and the input's two cells are about 1 ps
faster. Setting the via resistances of
the kit on the flow's extraction changed nothing there. A margin of 20 ps
at global route was tried first: with the fast corner loaded, the repair
found 6,268 ends under it and added 6,828 buffers, and the vault came to
54%. On the routed extraction only 13 ends at FF and 2 at SS are under
10 ps, so the routed vault now repairs hold once more on its extraction,
to 10 ps. Without ``-hold_missed_only`` that repair put 907 buffers on
the 10 ends (52.2%); with it, 9 cells, and the vault stays at 51.8%. The
top's hold stages pad to 15 ps (10 before).

Runs 31V and 31
---------------

Run 31V is run 30V with the routed hold repair. Its flow ends at hold
+10.3 ps on its extraction, and its whole run of the sign-off command
ends in SIGNOFF PASS with 27 checks passed, in 41 minutes::

    PASS  slack        42 of 42 items passed
    PASS  clocks       22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS vault: 27 passed; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults, record

Setup is +31.1 ps at SS, and hold +3.6, +6.6 and +6.6 ps at SS, TT and FF
in func, +5.2, +6.8 and +8.0 ps in shift. Mutants: 26 of 30 caught
(86.7%), control 15 of 20. IR drop 0.27%.

Run 31 is the top on run 31V's views with the untimed tree and the first
ECO changes: a survey of hold at FF, hold buffers taken off late paths
where no end behind them needs them, and the port registers kept off late
capture. The tree put the vault pins 808 to 891 ps after the block pin
before the entry chains' last buffers (run 30: 994 to 1,049).

.. list-table:: Runs 30, 31 and 32 through their stages, SS (ps)
   :header-rows: 1

   * - stage
     - run 30
     - run 31
     - run 32
   * - clock tree, setup / hold
     - -94.1 / +0.9
     - -104.2 / +2.0
     - (run 31's)
   * - global route, after repair
     - -93.5 / -11.0
     - -73.6 / +4.7
     - (run 31's)
   * - setup stage of the ECO
     - -22.0
     - -30.0
     - +6.5
   * - final, setup / hold
     - -33.3 / -25.9
     - -30.4 / +0.1
     - +6.2 / +3.3

Run 31 ended with 14 ends short, all from ``link1_tx_ready`` and
``link3_tx_ready``: the enables of the clock gates in front of link 1's
128 ``tx_data`` registers (up to -30.4 ps), one of link 3's, and link 1's
transmit count. The survey found nothing to take off. The one hold buffer
on ``link1_tx_ready``'s trunk left 1.0 ps of hold at FF to
``u_rsp_xbar.reserved[5]``, clocked about 70 ps after the mean, and that
register had 38.1 ps of setup::

    input external delay                       1625.6   (reference register 1125.6)
    link1_tx_ready (in)                12.5    1638.1
    input27747/Y (BUFx6f)              22.3    1660.4
    _060695_/Y (AND2x4)                17.5    1683.8   after an INVx3
    hold82429/Y (BUFx6f)               15.8    1699.7
    _060696_/Y (OR2x6)                 31.1    1730.8   fanout 7
    _060697_/Y (INVx6)                 16.0    1746.8
    rebuffer22292, 22293, 26815        68.8    1815.6   to 19 gates
    clockgate$_1988/ENA                        1818.6
    clockgate$_1988/CLK                        1883.4   setup 65.2   slack -30.4

The gates clock port registers, whose clocks must stay within 50 ps of
the mean arrival, and each gate comes about 45 ps before its registers.

Run 32
------

Run 32 changes only the ECO, from run 31's routed layout:

- A hold buffer on a path that misses comes out, and each end behind it
  that would fall under 15 ps at SS or FF takes a copy at its own pin,
  where its setup allows. The trunk buffer of ``link1_tx_ready`` went to
  the three ``reserved`` registers: -43.5 to -28.3 ps.
- Late capture takes port registers, and the gates in front of them,
  while their clocks stay within 40 ps of the mean at SS (mean 1,055.0 ps):
  a BUFx2 (about 20 ps) for a miss of up to 20 ps, a BUFx4 beyond, aimed
  at 5 ps. 21 gates and registers took one in the first round and one
  more in the second, and the setup stage ended at +6.5 ps.

The flow ends at setup +6.2 ps and hold +3.3 ps at SS, with hold +3.6 ps
at TT and FF in their stages. The setup stage was run again on the
committed script and wrote the same database.

The project's checks on run 32
------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - run 30
     - run 32
   * - flat timing, func SS setup / hold
     - -33.5 / -25.6
     - +6.2 / +3.3 (pass, also FF and shift)
   * - ``clk_core`` latency, SS / TT / FF
     - 1,493.7 / 1,083.9 / 846.2
     - 1,332.0 / 967.8 / 757.0
   * - divided and exported clocks, SS
     - 1,521.9
     - 1,361.9
   * - ``clk_core`` skew, SS / TT / FF
     - 433.3 / 310.7 / 241.1
     - 474.9 / 345.9 / 272.4
   * - crossing skew, func SS / TT / FF
     - 57.0 / 43.2 / 35.8
     - 57.0 / 43.2 / 35.8
   * - idle power
     - 14.3%
     - 12.9%
   * - SLVT, top
     - 8.7%
     - 4.2%

The skew grew by 41.6 ps. Its ends are vault 0's first lockup latch, on
its ungated branch, and vault 5's ingress slot masks. Vaults 1 and 5 took
two more entry buffers after repair for their requests (vault 5 from
-105.2 ps), so vault 5's pin arrives 122.8 ps after vault 0's at SS
(968.2 against 845.4 ps), where run 30's earliest and latest vault pins
were 77.0 ps apart.

Run 32 in the sign-off command
------------------------------

The top's whole run on run 32 was started with the vault's run 31V
passed. It passed 19 checks, left mutants open and failed two::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 6 pins over; worst clockgate$_132/ENA 0.3374 ns (at most 0.32)
    FAIL  slack        41 of 42 items passed
            fail setup/func/SS: -0.001589 ns (at least 0), scan_in[4] to u_vault0/scan_in[4]

Hold passes at SS, TT and FF in both modes (+4.7, +5.5 and +6.0 ps), and
IR drop reads 1.54% on VDD and 1.05% on VSS. A run of the IR check alone
(``--only ir``) gave the report from which the IR target script adds the
two levels to 1.804%, within 3%. The setup miss is a path
that the flow's own extraction read at +7.2 ps: sign-off puts the bit at
vault 0's pin 5.2 ps later, asks 3.3 ps more of it by the vault model's
table at the sharper slews of its extraction, and counts from a reference
register 2.2 ps earlier. The six enables hang on one net that the routing
stage's repair left 5 loads long, 292 ps of slew on the flow's extraction
against sign-off's 337 ps; the routing ECO repairs only nets over the
limit on its own extraction. A repair of every net within 15% of the limit
on the routed top, tried on the ECO's setup stage, buffered 8,676 nets and
was stopped.

The run was stopped before its constraint audit ended. Its timing
sessions, one a mode and corner, waited for free cores behind the other
checks, and the functional mode's slow-corner session ended 79 minutes in
and the typical one 2 hours 10 minutes in. Only then does the audit start, which
traces each of the top's 6,738 ports alone, in each mode. A probe of the
same trace in OpenSTA on run 32's layout took 2.7 to 3.4 s a port, with
the vaults' scan-output multicycles in the constraints or without them,
so the functional mode alone needs about four hours. DRC, clocks, sdc,
constrained and exceptions therefore have no verdict on run 32, and the
top's rows in ``runs/signoff.csv`` are still run 28's.

Run 33
------

Run 33 is run 32 with the routing ECO taking nets for slew repair from
85% of the cells' 320 ps limit (``a7a627d``): within the ECO's session the
design's limit is 272 ps. It repaired 48 nets in its first round and none
in its second, and the flow ends at setup +5.3 ps and hold +3.3 ps at SS.
The sign-off command's slack and electrical checks alone were run on it::

    PASS  electrical   13 of 13 items passed
    OPEN  slack        41 of 42 items passed
            fail setup/func/SS: -9.5e-05 ns (at least 0), scan_in[4] to u_vault0/scan_in[4]

Hold reads +6.2, +5.5 and +5.1 ps at SS, TT and FF in both modes. Flat
timing passes (setup +5.3 ps, hold +3.3 ps at SS and +6.3 ps at FF), and
the clock check, SLVT (4.3%) and idle power (12.9%) read as on run 32.
The other checks of the sign-off command, scan shift and the four-state
runs were run on run 32 only. The ECO also carried a step that would give
a vault a later pin where its inputs come within 10 ps of missing; on
vault 0 the hold of its inputs had 6.4 ps, under the 30 ps that it asks,
so it changed nothing and was left out of the flow. The setup stage was
run again on the committed script, without that step, and wrote the same
database.
