Vault: sign-off passes
======================

The clock gates that synthesis infers now take ``scan_en`` as their test
enable (design review R39). The vault was rebuilt from synthesis to GDS
at commit ``2f9f15a`` (8 threads) and given a whole ``signoff run`` with
``--record`` at commit ``866e18c``; the vault's files are the same at
both::

    SIGNOFF PASS vault: 27 passed; not applicable: frozen, antenna, rebuilt,
      levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup, func, SS / TT / FF
     - +22.7 / +162.0 / +240.4 ps
   * - hold, func, SS / TT / FF
     - +14.3 / +10.6 / +6.1 ps
   * - setup and hold, shift, SS / FF
     - +526.3 and +28.1 ps / +614.1 and +1.7 ps
   * - utilization (sign-off)
     - 51.8% (8,670.0 um2 of cells and 1,924.8 um2 of SRAM in a
       20,612.6 um2 core)
   * - IR drop, VDD / VSS
     - 0.286% / 0.267% against 0.5%
   * - gate-level simulation
     - 24 of 24 items: 12 tests from four starts on the synthesized and
       on the routed netlist
   * - coverage
     - 1,282 of 1,282 lines, 522 of 522 branches
   * - mutants
     - 26 of 30 (86.7%), control 16 of 20 (80%)
   * - router violations, DRC, LVS, equivalence, crossings
     - 0, pass, pass, pass, pass
   * - power at TT, workload
     - 13.52 mW (9.45 mW of it the SRAMs' assumed power)

Setup at SS fell from +73.9 ps in run 16 to +22.7 ps. The worst end at
every corner is now the path from the first lockup latch of scan chain 0
into the scan input of the ``clk_d2`` divider.

The rebuilt vault placed at +47.4 ps with ideal clocks at SS, and the
flow read +15.5 ps setup and +18.1 ps hold on its own extraction of the
routed layout. The vault's own checks ran on the same layout: scan shift through all 8
chains with 0 wrong bits (2,029 flops in chains 0 to 5, 2,028 in chain 6
and 176 in chain 7), the four-state reset check (every control output
known from ``clk_core`` cycle 24 after each of five resets), utilization
51.8% and aspect ratio 1.979 (target scripts).
