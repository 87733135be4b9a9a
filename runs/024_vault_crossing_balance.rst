Crossing balance in the vault, and the top's pending counts
==========================================================

Run 25's flat clock check read 115.3 ps of skew at SS between the vault's
``clk_core`` and ``clk_d2`` registers at the write converter, over the
100 ps of the specification. The vault of R48 had come out of the tree
builder with its divided trees about 120 ps behind the gated ``clk_core``
tree at the converters (design review R51). These runs balance the
crossings in the vault's tree step and take the top through its flow again
on the new vault. Every layout used 8 threads.

Cause
-----

The divided clocks pass the entry gate, the divider register and the bypass
mux before their trees, about 170 ps that the gated ``clk_core`` tree does
not have, and the tree builder balances each clock on its own. On run 24V
at SS, read from the routed vault alone::

    u_wr_convert  clk_core  beat_kind      333.7 .. 334.0 ps
    u_wr_convert  clk_d2    d2_toggle      455.3 ps
    u_rd_convert  clk_core  beat_data      343.1 .. 351.9 ps
    u_rd_convert  clk_d2    port_data      454.3 .. 461.6 ps
    u_sched       clk_d4    tsv_cmd        409.5 .. 413.9 ps

Before R48 the same trees had ended 22 ps apart, by chance of the build.

Changes
-------

* Vault tree step (``e2457da``): after the tree, the ``clk_core``
  registers that feed or take a ``clk_d2`` or ``clk_d4`` register in the
  converters and the scheduler (589 and 129 of them, or the clock gates
  before them) get their clock later through chains of BUFx4, until their
  earliest arrival lies within 20 ps of the divided registers' mean. Run
  26V took 130 buffers on 45 clock nets.
* Vault tree step (``41dadbb``): the bypass input of each divided clock's
  mux gets the dividers' delay through buffers (3 for ``clk_d2``, 1 for
  ``clk_d4``). Without them the first build of 26V failed the sign-off's
  shift hold at FF on 292 ends (-24.5 ps, ``port_data`` to
  ``beat_data``), since in shift the divided trees then ran ahead of the
  moved registers.
* Vault constraints (``75f82df``): in shift the TSV budgets count from the
  forwarded clocks at ``tsv_clk_d2`` and ``tsv_clk_d4``. Counted from the
  ``clk_core`` mean, the read ports missed hold by up to 30.5 ps at FF (289
  ends) once the bypass carried the dividers' delay. The vault's
  configuration names the forwarded clocks' shift uncertainty, and lists
  the scheduler's command word registers under ``[[timing.offset]]``: one
  of them heads a scan chain, and the sign-off's clocks check read it 80 ps
  from the mean at SS, against 50 ps for a port register.
* Top timing ECO (``8d61a0e``): the setup stage moves a late path's load
  within 60 um of its buffer string's start onto the start's net, and after
  the routed repair gives a register that still misses, while what it
  launches has 30 ps more than the miss to spare, a buffer ahead of its
  clock pin.
* Flat constraints (``f054808``): flat, the top's port budgets count from
  the top's own registers, as at the top level.

Builds
------

Run 26V is the vault of ``41dadbb`` (its layout is the same under
``75f82df``, whose change lies in the shift branch that the flow does not
read). Run 26 is the top of ``f054808`` on run 26V's views.

The vault's whole run (26V), from commit ``dd6ec29``::

    PASS  slack        42 of 42 items passed, 673 s
    PASS  clocks       22 of 22 items passed, 2121 s
    PASS  drc          3 of 3 items passed, 2154 s
    PASS  ir           2 of 2 items passed, 2061 s
    PASS  mutants      2 of 2 items passed, 2350 s
    SIGNOFF PASS vault: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup is +56.1 ps at SS (from +65.8 ps on run 24V) and hold +7.9 ps at FF
(from +3.3 ps), IR drop 0.29%, and the cells hold 9,124.6 um2 (from
9,071.9 um2). The figures are recorded in ``runs/signoff.csv``.

Top
---

The top's placement and tree changed with the new views, and the tree
stage ended at -133.3 ps at SS, against -27.0 ps on run 25, on the spine's
pending response counts. These sit beside the vault pins that they count
from, but repair had strung one response bit of vault 0 through six
buffers and some 400 um before it reached its count, and a vault's clock to
output (515 ps) and the count's 7-bit adder fill the rest of the cycle::

    u_vault0/rsp_data[0] (vault)          1409.4
    load_slew31354 .. load_slew31883      1658.3   (6 buffers)
    _063820_/Y (AO33x2)                   1698.3
    ... FAx1 x 7, XOR2, AND2 ...
    u_spine.g_column[0].g_pending[0].pending[6]/D   2013.0   slack -42.2

.. list-table:: Run 26 setup at SS through the ECO stages
   :header-rows: 1

   * - after
     - WNS (ps)
   * - routing ECO
     - -50.4
   * - one load off its detour
     - -39.8
   * - SLVT twins and routed repair
     - -34.7
   * - late capture, round 1 (4 clock pins)
     - -5.2
   * - late capture, round 2 (1 more buffer)
     - +11.8

The hold stages then added 2, 12 and 91 delay buffers at SS, TT and FF.
The routed top holds 191,962 um2 of cells and macros (63%).

The top's sign-off run on this layout left DRC out, and ran after the
vault's whole run in the same build. A first attempt, beside the top's DRC
and the netlist runs, was stopped by the kernel's out-of-memory killer;
the second ran alone with 5 cores::

    OPEN  size         1 of 2 items passed, 43 s
    PASS  gatesim      24 of 24 items passed, 1313 s
    OPEN  mutants      1 of 2 items passed, 1952 s
    PASS  power        4 of 4 items passed, 5310 s
    PASS  electrical   13 of 13 items passed, 5808 s
    PASS  slack        42 of 42 items passed, 5813 s
    PASS  ir           2 of 2 items passed, 6380 s
    PASS  levels       1 of 1 items passed, 24 s      (a run of its own)

.. list-table:: Run 26's top in the sign-off command's timing (ps)
   :header-rows: 1

   * - mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - func
     - +10.4 / +143.1 / +212.5
     - +10.5 / +13.7 / +6.4
   * - shift
     - +349.2 / +458.2 / +521.5
     - +10.5 / +13.7 / +6.4

IR drop reads 1.14% on VDD and 0.95% on VSS. The lock, design, bench,
coverage, structure, placement, RTL, equivalence, grid, crossings, macros,
parasitics and corners checks pass too.

Not run
-------

The top's DRC, which takes over three hours at this size; the last top DRC
that passed was run 22's. The target script that adds the two levels' IR
drops reads both sign-off reports, and the top's report is written only at
the end of its run.The routing, LVS, clocks, sdc, constrained
and exceptions checks of the top's run had not ended when this record was
written, after two hours and twenty minutes; the constraint audits of both
modes at SS were still running. The early run on the synthesized top at
``dd6ec29`` passes sdc, constrained and exceptions.

Project checks on run 26
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - run 26
     - run 25
   * - crossing skew, func SS / TT / FF
     - 62.6 / 43.4 / 33.3 ps (pass)
     - 115.3 / 73.5 / 51.2 ps
   * - crossing skew, shift SS / TT / FF
     - 55.8 / 42.8 / 35.8 ps (pass)
     - 10.2 to 14.9 ps
   * - ``clk_core`` latency, SS
     - 1,345.8 ps (fail)
     - 1,212.5 ps
   * - ``clk_core`` skew, SS
     - 456.5 ps (fail)
     - 337.3 ps
   * - divided and exported clocks' latency, SS
     - up to 1,403.2 ps (fail)
     - up to 1,363.8 ps
   * - flat timing, func SS
     - setup -16.8 ps on 3 ends (fail), hold +9.6 ps
     - setup -79.6 ps on 736 ends, hold -25.4 ps
   * - flat timing, func FF and shift
     - pass (hold +8.7 ps at FF)
     - hold -37.0, -58.4 and -22.0 ps
   * - vault utilization
     - 54.0% (within 50 to 54%)
     - 53.7%
   * - idle power
     - 14.3%
     - 14.8%
   * - SLVT at the top
     - 4.3%
     - 5.6%

The worst crossing pair at SS is the vault's core reset register, which
takes both kinds of divided register and so is balanced to the earlier
``clk_d4`` ones, against the read converter's valid. The latency and the
domain skew grow by the 100 ps that the crossing registers' ``clk_core``
side now waits. Flat timing's three misses are scan paths from a vault's
lockup latch into its divider's scan input, a half cycle that carries data
only in shift, where it has 10 ns; they read worse flat, through 5% of
variation on the top's tree to the vault pin, than at the vault's level,
where they pass. On run 25's top with the first build of run 26V, the
changed port reference alone read -9.0 ps at func SS.
