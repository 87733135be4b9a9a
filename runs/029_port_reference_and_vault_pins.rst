Port budgets from a fixed register, and the vault pins evened out
=================================================================

Run 34 passed the sign-off command's clocks check, but its slack check
found setup 8.2 ps short at SS on the scan input into vault 0, where the
flow's last report read +4.2 ps::

    fail setup/func/SS: -0.00818 ns (at least 0), scan_in[4] to u_vault0/scan_in[4];
      2 of 43708 endpoints miss, by 0.01142 ns in all

The ``clk_core`` skew over the block had also grown to 471.7 ps at SS,
past the 456.5 ps of run 26.

Cause
-----

Run 34's routed top was timed in one session of the place-and-route tool
with the flow's SPEF and then with the sign-off command's. The scan path
(ps, SS):

.. list-table::
   :header-rows: 1

   * - reading
     - reference register, late arrival
     - data at the vault pin
     - setup asked by the vault's model
     - slack
   * - flow's SPEF, flow's session
     - ``u_link_tx2.tx_data[44]``, 1,134.1
     - 1,800.8
     - 83.9
     - +8.0
   * - sign-off's SPEF, flow's session
     - ``u_spine...entries[1][98]``, 1,132.4
     - 1,808.2
     - 80.4
     - -2.1
   * - sign-off's SPEF, sign-off's session
     - ``u_link_rx1.port_data[9]``, 1,138.5
     - 1,814.3
     - 80.3
     - -8.2

Two things differ. The router's extraction is not OpenROAD's: on the last
net of the path it read 21.3 fF in 27 segments, where sign-off's read
23.0 fF in 8, so the bit came 7.4 ps later on sign-off's wires and with a
slower edge, for which the vault's model asks 3.5 ps less setup. Setting
the kit's via resistances made no difference to the router's extraction.
And the port budgets count from the register nearest the mean clock
arrival, which each session picks afresh. The two sessions found the same
mean (1,061.37 and 1,061.35 ps), but the SDC helper's branch for the
place-and-route tool counts the request buffers' SRAM clock pins and not
the scan lockup latches, and with many registers within a picosecond of
the mean the two picked registers 6.1 ps apart in late arrival.

The skew: the vault pins lay from 852.6 ps (vault 0) to 972.0 ps (vault
5) after the block pin, and the earliest register of vault 0 and the
latest of vault 5 end the span, so the 119 ps between the pins counts in
full.

Run 35
------

Run 35 is an ECO on run 34's routed database: the setup stage gave vaults
0, 1 and 6 one more entry buffer each (vault 0's inputs had -1.9 ps, vault
6's pin lay 98 ps ahead of the latest). It also showed how loosely the
port budgets sit. After the first late capture round the stage read
+3.4 ps; the second round's one buffer moved the mean arrival, the pick
went from a head register to ``u_spine.g_column[1]...entries[2][94]``, and
the outputs of link 1 fell to -29.2 ps. Taking that round back restored
+3.4 ps, but the first hold buffers at SS moved the pick again, and the
flow ended at -29.1 ps::

    link1_tx_data[38] (output)           1494.5 1523.6  -29.1 (VIOLATED)
    link1_tx_data[39] (output)           1494.5 1520.3  -25.8 (VIOLATED)

A head register shares most of its clock path with the head's port
registers, and the timer removes that part's pessimism; a spine register
shares little. The clock check on run 35 read ``clk_core`` skew 448.2 ps
and latency 1,343.0 ps at SS, the latest register now in vault 1, whose
pin the new buffer had put 7.8 ps after vault 5's.

Fix
---

The top's timing ECO (``c77f55c``):

* counts the link and scan budgets from one register that it picks
  itself on each extraction, the one furthest east among those within
  3 ps of the mean, which shares the least of the tree with the head's
  port registers, and names it to the SDC in ``port_reference``. The
  sign-off command reads the SDC without it and keeps its own pick, which
  shares about as much of the tree with the port registers or more;
* extracts the layout in OpenROAD from its DEF in the setup stage, and
  for the final SPEF, which reproduces the sign-off command's file (the
  net above: 23.0 fF in 8 segments). The hold stages keep the router's
  extraction, on which run 34's hold read about 4 ps worse than sign-off;
* gives a vault whose inputs have under 40 ps, or whose pin lies more
  than 90 ps ahead of the latest vault's, one BUFx2 ahead of its entry
  chain (about 31 ps at SS), where its outputs keep 10 ps and the pin
  does not pass the latest;
* takes back a late capture round that loses.

Run 36
------

Run 36 is the whole top rebuilt at 8 threads. Up to the routing ECO it
repeats run 34. The ECO counted the budgets from
``u_spine.g_column[3].g_lane[1].entries[1][51]`` throughout (mean
1,061.4 ps at SS), and its setup stage ran as follows (SS, OpenROAD's
extraction, ps):

.. list-table::
   :header-rows: 1

   * - step
     - worst setup
   * - after routing
     - -56.0
   * - vaults 0 and 6 one entry buffer each (vault 0: inputs -8.8 to
       +19.3, outputs +17.3 to -16.0)
     - -56.0
   * - SLVT twins, routed repair
     - -50.0
   * - 3 hold buffers off late paths, 15 ends padded
     - -21.6
   * - late capture, 5 buffers
     - +5.3

The hold stages padded 10, 9 and 298 ends at SS, TT and FF. The finish
stage, on OpenROAD's extraction and the SDC's own pick, reads setup
+4.6 ps and hold +17.3 ps at SS, with no routing violation and 209,220
um2 of cells and macros (64%).

.. list-table:: The project's clock check, SS (ps)
   :header-rows: 1

   * - figure
     - run 34
     - run 36
   * - ``clk_core`` latency
     - 1,335.6
     - 1,338.8
   * - ``clk_core`` skew over the block
     - 471.7
     - 443.2
   * - divided and exported clocks, latest
     - 1,365.4
     - 1,366.9
   * - crossing skew
     - 57.0
     - 57.0

Run 34's figures rest on the router's extraction, run 36's on OpenROAD's,
which the final SPEF now takes.

No check of the sign-off command reports on run 36. Its whole run of the
top was stopped with the session, in its constraint audit, and the
machine went with its results; the figures above are the flow's and the
project's clock check's. Run 37 (``030_port_reference_from_signoff.rst``)
takes up the same cause.
