Both levels after the throughput and timing changes
===================================================

The vault was placed again after the ingress, lock-table and row-chain
changes that raised the sustained mix to 496 operations per 1,000 cycles,
and the top after its link slices started to read each waiting header into
registers and its head end and columns got reset registers of their own.

.. list-table::
   :header-rows: 1

   * - figure
     - vault before (run 5)
     - vault after
     - top before (run 7)
     - top after
   * - cells after synthesis
     - 34,577
     - 36,503
     - 45,614
     - 45,985
   * - WNS ``clk_core`` (ps)
     - +47.9
     - +0.2
     - -164.3
     - -104.3
   * - TNS (ps)
     - 0
     - 0
     - -35,562
     - -18,614
   * - worst hold, ideal clocks (ps)
     - +12.3
     - +10.4
     - +39.5
     - +42.0
   * - utilization with macros
     - 47%
     - 49%
     - 76%
     - 76%

The vault's worst path is now the refresh timer (``u_clocks.refresh_count``,
+0.2 ps), then the slot count of ingress (+47 ps). The top's worst paths
are the two long spine buses, each about 800 um from a far column to the
head in one cycle::

    -104.3  u_spine.g_column[3].column_out[3][125] -> u_link_tx3.slots[2][125]
    -100.8  u_spine head bus register -> u_vault3/req_data[125]
    -97.3   -> u_vault7/req_sop[0]

The worst of them is 67 ps of clock-to-output, two AND stages of the
column merges and 700 ps of buffered wire (16 buffers at about 55 ps each).
Placement estimates every wire with the platform's average resistance,
which is about 2.7 times that of M6, where these buses are to run; the
routed top will tell whether they close. The top is 10% of the period
short of its clock at this stage, against the 5% aimed at, and that is
open.
