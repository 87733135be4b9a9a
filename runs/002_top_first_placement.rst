Top: first placement
====================

The top's RTL synthesized to 60,069 cells with the vault as a black box,
9,056 registers of them in the spine, against a planned 16,000. It was
placed at 730 x 220 um with the views of a stub vault.

.. list-table::
   :header-rows: 1

   * - group
     - WNS (ps)
     - endpoint
   * - clk_core
     - -522.7
     - ``u_link_tx3.slots[356]`` from ``u_spine.g_column[0].buffer_read[2]``
   * - clk_d2_vN
     - -285 to -295
     - ``tsvN_wr_data`` through the vault model
   * - clk_d4_vN
     - -1042 to -1063
     - ``tsvN_cmd`` through the vault model

The ``clk_core`` miss was real: the column's lane-buffer read, the merge of
the columns and about 600 um of buffered wire to the link's landing buffer
sat in one cycle. Each column now registers its flit onto the response bus,
so every spine crossing runs from register to register, and the head
captures the vaults' flit notices in registers before its arbiters use
them. The response credit loop grew from 5 to 6 cycles.

The storage of the top was built as multiplexers, because synthesis had no
clock-gate inference. With it and per-entry write enables the top came to
45,622 cells, under the bound of 48,000 that the sign-off size check sets
(1.5 times the planned 32,000).

The TSV misses come from the vault's timing model, which relates every TSV
arc to ``clk_core``; the top then times them as ``clk_core`` to
``clk_d2_vN`` or ``clk_d4_vN`` paths in one ``clk_core`` period. They are
the architecture's known risk and are judged by flat timing, which is not
built yet.
