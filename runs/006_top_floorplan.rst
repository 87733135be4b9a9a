Top: designed floorplan and scan order
======================================

Run 6 left the top's placement without guidance. The link slices' port
registers sat away from their pins, the chains ran vault 0 to vault 7 in
order and jumped across the die twice, and no setup repair ran after
placement. The floorplan now gives each link a quarter of the head with
its two request buffers and its stretch of the west edge, fences the link
slices, the head's arbiters and each column's spine registers by name, and
strings each chain's top flops in two segments running east to west, one
between vaults 3 and 4 and one from vault 7 to the chain's output.
Placement now runs setup repair and a second detailed placement.

The TSV ports were timed over one ``clk_core`` period because the vault's
timing model hangs every TSV arc on its ``clk_core`` pin. While the vaults
are models, the top gives each TSV port its divided clock's period, with
the reason written above the exception in ``constraints/honeybee.sdc``.

.. list-table::
   :header-rows: 1

   * - group
     - WNS before (ps)
     - TNS before (ps)
     - WNS after (ps)
     - TNS after (ps)
   * - clk_core
     - -644.9
     - -261,281
     - -164.3
     - -35,562
   * - clk_d2_v0 to v7
     - -312 to -322
     - about -66,000 each
     - 0
     - 0
   * - clk_d4_v0 to v7
     - -984 to -1,042
     - about -125,000 each
     - 0
     - 0

Worst hold with ideal clocks is +39.5 ps and utilization 76% with the
vaults. The worst remaining paths were::

    -164.3  u_link_rx0.u_buffer_lo.u_macro/rdata_out[22] -> u_req_xbar.charge[33]
    -140    u_clock_reset.core_reset -> u_spine.g_column[*].column_pop[*]
    -106    u_spine.bus_flit -> u_vault7/req_data
    -96     u_rsp_xbar.pop_current -> waiting

The first is 240 ps of register-file output, 130 ps of wire and about
twenty gates of decode and arbitration. The RTL now reads each waiting
header one flit ahead into registers, gives the head end and every column
a reset register of its own, and keeps a one-hot copy of the lane being
popped. Those changes were not yet placed in this run. The request bus to
the far columns (about 800 um in one cycle) is expected to recover on M6,
whose resistance is well below the platform's average wire value that
placement assumes.
