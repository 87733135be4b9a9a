Integration notes
=================

Honeybee-RMW is delivered as one hard macro, ``honeybee``, that contains
eight placed copies of the hardened partition ``vault``. This page is for
the team that places the macro on the logic die and connects it to the
link controllers, the TSV PHYs, the register ring and the power bumps. The
ports and their behaviour are specified in ``interface.rst``; the
floorplan and clocking are derived in ``plan.rst``.

Views
-----

``make handoff`` collects the views of both levels from their routed
layouts into ``build/handoff/``. The vault's abstract and timing views are
written one corner a session from the routed vault, from constraints without
a driving cell on the ports. The timing model that the tool writes has no
arc on the exported clock pins, so the views add one on ``tsv_clk_d2`` and
``tsv_clk_d4``: the latency from ``clk_core`` measured on the routed vault
at that corner, early and late, over the clock pin's transition.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - content
   * - ``honeybee.gds``, ``vault.gds``
     - layout, with the vault merged into the top
   * - ``vault.lef``
     - the vault's abstract, with pins on their layers and obstructions
   * - ``vault_{SS,TT,FF}.lib``
     - the vault's timing views, one corner a file
   * - ``6_final.v`` of each level
     - final netlists
   * - ``6_final.spef`` of each level
     - extracted parasitics; the kit has one set of extraction rules, so one
       file serves every corner
   * - ``constraints/*.sdc``
     - constraints of both levels in the ``func`` and ``shift`` modes

The SRAM macros are ASAP7 ``fakeram7`` and ``fakeregfile`` abstracts with
typical-only timing and no layout, so every figure that rests on them is an
estimate and the GDS holds them as empty cells. No abstract or timing view
of the whole block is written yet.

Placement and pins
------------------

The block is a rectangle of 996.19 x 333.45 um. The link ports, the ring,
the clock and reset pins and the test pins sit on the west edge. Each
vault's TSV pins sit above its outer long edge: vaults 0 to 3 on the north
edge from west to east, vaults 4 to 7 on the south edge. Each TSV port has
a buffer of its own in a strip of rows between the vault and the die edge.
The TSV PHY of vault N must be placed opposite those pins.

Clocks
------

``clk_core`` must come from the die's clock root at the middle of the west
edge. The specification allows the block's own tree 600 ps to its registers
and 715 ps to the divided-clock registers and to ``tsvN_clk_d2`` and
``tsvN_clk_d4``; the present layout takes about 1 ns (see the README), so
the PHY's capture window must be checked against the measured figures. The TSV PHY must take its data with the forwarded clocks,
not with a copy of ``clk_core``. ``clk_ring`` is asynchronous to all other
clocks.

Resets
------

``rst_core_n`` and ``rst_ring_n`` may be asserted at any time and must be
released while their clocks run. The first core reset after power-up lasts
at least 9 ``clk_core`` cycles, and the DRAM side must ignore the TSV
outputs until ``rst_core_n`` rises. A vault leaves its core reset 17 or 18
``clk_core`` cycles after the top, so link traffic may start as soon as
``linkN_rx_ready`` is high. The DRAM sees a precharge-all command before
the first activate after each core reset.

Test
----

``test_mode`` is 1 for the whole of a scan test, and ``scan_en`` is 1 while
the chains shift at 100 MHz. The block has eight chains from
``scan_in[7:0]`` to ``scan_out[7:0]``. Chains 0 to 6 hold the ``clk_core``
and divided-clock registers and shift on ``clk_core``; chain 7 holds the
ring registers and shifts on ``clk_ring``. Every chain leaves the block
through a lockup latch, so its bit changes on the falling edge, and
through an AND with ``scan_en``, so ``scan_out`` is low in use. A top chain
holds about 18,650 flops (chain 7 about 1,570).

Power
-----

The block is fed from bumps on M9, with each rail on its own 50 um grid. It
draws its own drop of up to 2.5% of the supply, and each vault up to 0.5%
more. Its SRAM power is assumed at 4 mW per 64x256, 2 mW per 128x64 and
1 mW per 64x28.
