Port registers at the mean clock arrival
========================================

A whole ``make signoff`` of ``6279e07`` (the layouts of run 33, rebuilt
from a clean checkout) failed two checks of the top that no pending row
covers. The clocks check holds the registers on port paths within 5% of
the period (50 ps for ``clk_core``) of the mean clock arrival over the
level's registers, at every corner. The vaults are timed by their models
at the top, so the mean is that of the top's own registers::

    honeybee:clocks:port_skew/func/SS/clk_core: 0.081878 ns (at most 0.05),
      u_link_tx2.tx_data[74]$_DFFE_PP_/CLK at 0.9695, mean 1.051; 502 of 1064 port registers over
    honeybee:clocks:port_skew/func/TT/clk_core: 0.061043 ns (at most 0.05),
      u_link_tx2.tx_data[74]$_DFFE_PP_/CLK at 0.7042, mean 0.7652; 265 of 1064 port registers over

The record check failed on the top's areas, since ``runs/signoff.csv``
still held run 28's, from before the vault's present outline::

    honeybee:record:cell_area_um2: 18525, recorded as 17734 (within 355)
    honeybee:record:core_area_um2: 3.2931e+05, recorded as 3.0473e+05 (within 6.09e+03)
    honeybee:record:die_area_um2: 3.3218e+05, recorded as 3.0748e+05 (within 6.15e+03)

Cause
-----

The head lies next to the clock pin at the middle of the west edge, and
the tree reaches it sooner than the spine's columns, whose registers run
with the vaults that they face. The routing ECO already kept its own late
clocks on port registers within 40 ps of the mean, but nothing brought the
early ones up. On the placed tree of run 34, before the new step and with
placement parasitics, the 1,064 port registers (the link ports' data,
valid and ready registers, and 28 registers of the transmit counts and
the response reservations) lay as follows against the mean (ps):

.. list-table::
   :header-rows: 1

   * - corner
     - mean
     - earliest
     - latest
     - over 50 ps
   * - SS
     - 1,120.8
     - -84.2
     - -14.6
     - 591
   * - FF
     - 646.5
     - -50.9
     - -10.0
     - 9

The transmit data registers came earliest (-84.3 to -49.7 ps at SS), then
the transmit valid, count and ready registers, then the receive data
(-58.1 to -24.6 ps). None lay after the mean.

Fix
---

The top's tree stage now brings the port registers to the mean once the
head's late capture has its buffers (``flow/honeybee/cts.tcl``,
``flow/register_clock.tcl``). The port registers are grouped by the clock
net that feeds them or their clock gate, and each group whose earliest
register lies more than 20 ps before the mean at SS takes a BUFx4 ahead of
its loads, round by round. Arrivals are taken midway between early and
late, as the sign-off check takes them. 1,064 port registers are found,
as many as the sign-off check counts. The routing ECO's late capture now
judges a port register by its midway arrival too, where it took the late
one, which lies about 5% above it.

Run 34
------

Run 34 is run 33 with the new step (``900d760``), at 8 threads. The step
put in 150 buffers, and on the placed tree the port
registers lay from -22.7 to +11.3 ps of the mean at SS and from -21.9 to
-0.3 ps at FF. On the routed layout's own extraction (``6_final.spef``)
they read:

.. list-table::
   :header-rows: 1

   * - corner
     - mean
     - earliest
     - latest
     - over 50 ps
   * - SS
     - 1,062.5
     - -23.8
     - +41.8
     - 0
   * - TT
     - 771.4
     - -20.2
     - +23.4
     - 0
   * - FF
     - 603.3
     - -19.3
     - +12.9
     - 0

The latest are bits 36 to 41 of the transmit data of links 1 and 3, whose
groups took the most buffers: the buffers keep their delay, while the
routed tree came out about 58 ps faster at SS than the tree stage's
estimate. The flow ends at setup +4.2 ps and hold +7.0 ps at SS on its
own extraction, with 0 routing violations.

The sign-off command's placement, routing, slack, electrical and clocks
checks were started on run 34 (``--only``, 8 jobs). Placement, routing and
electrical pass, and slack is open on the top's pending row::

    PASS  placement    4 of 4 items passed, 83 s
    PASS  electrical   13 of 13 items passed, 4754 s
    OPEN  slack        41 of 42 items passed, 4754 s
            fail setup/func/SS: -0.00818 ns (at least 0), scan_in[4] to u_vault0/scan_in[4];
            2 of 43708 endpoints miss, by 0.01142 ns in all
    PASS  routing      6 of 6 items passed, 5388 s

Hold reads +15.0, +13.0 and +11.4 ps at SS, TT and FF in both modes. The
scan input into vault 0 was -0.1 ps on run 33. Its port now counts from a
link receive register 382.7 ps after vault 0's pin, against 376 ps on run
33: the reference register, the one nearest the mean, is now one of the
port registers, which lie later. ``scan_in[6]`` into vault 0 misses by
3.2 ps as well. Both stay
on the pending row for slack.

The clocks check waits for the constraint audit, which traces every port
of the top alone in each mode, and ended 4 hours 22 minutes into the run.
It passes, with every port register within 50 ps of the mean at every
corner::

    PASS  clocks       16 of 16 items passed, 15729 s

.. list-table::
   :header-rows: 1

   * - corner
     - mean
     - furthest port register
     - over 50 ps
   * - SS
     - 1,061.4
     - +38.9, ``u_link_tx1.tx_data[37]``
     - 0 of 1,064
   * - TT
     - 774.1
     - +21.5, ``u_link_tx1.tx_data[37]``
     - 0 of 1,064
   * - FF
     - 607.4
     - -19.6, ``u_link_tx3.tx_data[66]``
     - 0 of 1,064

A run of the placement check alone (``--only placement --record``) wrote
the top's areas to ``runs/signoff.csv``: cell area 18,079.7 um2, core
329,313 um2 and die 332,180 um2, in place of run 28's. The run of the five
checks, also with ``--record``, then wrote those areas again with setup
slack -8.2 ps, hold slack +11.4 ps and 3,006,470 um of wire.

The project's clock check on run 34 reads a ``clk_core`` latency of
1,335.6 ps, and skew of 471.7 ps over the block, at SS (971.2 and
342.9 ps at TT, 760.1 and 269.7 ps at FF), against 1,332.0 and 474.8 ps
on run 33. Vault 5's pin arrives 111.8 ps after vault 0's on the flow's
extraction at SS (8 entry buffers against 5). The crossing skew is as on
run 33 (57.0, 43.2 and 35.8 ps at SS, TT and FF in func, 53.7, 42.0 and
36.3 ps in shift).

Not run on run 34: the whole sign-off command, and of its checks DRC,
LVS, IR drop, power, the constraint checks, the gate-level runs and the
rest of the logic and function checks; the project's scan shift,
four-state, flat timing and target scripts. The power figure in
``runs/signoff.csv`` is still run 28's.
