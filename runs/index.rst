Runs
====

One row for each run that decided something. Timing is at the slow corner
(SS, 5% OCV, the specification's uncertainties, scan flops and clock gates
in) and in ps: with ideal clocks and placement parasitics up to placement,
propagated clocks and extracted wires once routed. Hold is the worst hold
slack, at the fast corner where a run names it. Overflow is of global
routing, DRC the router's violations.
Area is the placed cell and macro area the tool reports.

.. list-table::
   :header-rows: 1
   :widths: 6 10 14 10 10 8 8 6 10 18

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area um2
     - record
   * - 1
     - vault
     - global placement (failed)
     - n/a
     - n/a
     - n/a
     -
     -
     - 10,226
     - ``001_vault_first_synthesis.rst``
   * - 2
     - vault
     - placement, 240 x 120 um trial
     - +22.6
     - 0
     - +12.3
     -
     -
     - 11,805
     - ``001_vault_first_synthesis.rst``
   * - 3
     - honeybee
     - placement, stub vault views
     - -522.7
     - -2,640,345
     -
     -
     -
     - 114,815
     - ``002_top_first_placement.rst``
   * - 4
     - vault
     - placement, 154 x 77 um, clock gates inferred
     - +34.9
     - 0
     - +12.3
     -
     -
     - 9,726 (82%)
     - ``003_vault_outline.rst``
   * - 5
     - vault
     - placement, 203.0 x 101.5 um
     - +47.9
     - 0
     - +12.3
     -
     -
     - 9,775 (47%)
     - ``003_vault_outline.rst``
   * - 6
     - honeybee
     - placement, 926 x 270 um, real vault views
     - -1041.8 (clk_core -645)
     - -1,777,845
     - +12.6
     -
     -
     - 185,314 (75%)
     - ``004_top_resized.rst``
   * - 7
     - honeybee
     - placement, designed floorplan
     - clk_core -164.3
     - -35,562
     - +39.5
     -
     -
     - 76% with the vaults
     - ``006_top_floorplan.rst``
   * - 8
     - vault
     - placement, after the throughput changes
     - +0.2
     - 0
     - +10.4
     -
     -
     - 10,162 (49%)
     - ``007_vault_and_top_after_rtl_fixes.rst``
   * - 9
     - honeybee
     - placement, header registers in the link slices
     - clk_core -104.3
     - -18,614
     - +42.0
     -
     -
     - 187,137 (76%)
     - ``007_vault_and_top_after_rtl_fixes.rst``
   * - 10
     - vault
     - routed, extracted (commit ``b44270c``)
     - +30.0
     - 0
     - +21.9
     - 2 gcell edges
     - 0
     - 10,763 (52%)
     - ``010_vault_routed.rst``
   * - 11
     - vault
     - whole sign-off run, every mode and corner (commit ``3ee9ec5``)
     - +60.8
     - 0
     - +8.3 (FF)
     -
     - 0
     - 8,667 cells, 51.8%
     - ``011_vault_signoff.rst``
   * - 12
     - honeybee
     - placement, spine on M4 to M6, routed vault's model (``3ee9ec5``)
     - -85.3
     - -3,545
     - +36.3
     - 4% of the die
     -
     - 74% with the vaults
     - ``012_top_routing.rst``
   * - 13
     - honeybee
     - routed with faults, extracted past them (commit ``df87f0c``)
     - -173.1
     - -65,505
     - +2.9
     - 4% of the die, up to 259%
     - 534,589
     - 190,675 (77%)
     - ``013_top_signoff_and_own_checks.rst``
   * - 15
     - honeybee
     - routed, spine 100 um, SLVT repair (attempt C, commit ``5b7654f``)
     - -205.4
     - -8,102
     - -5.9
     - 1,948 gcell edges, all with free tracks
     - 0
     - 191,446 (65%)
     - ``015_top_routed_clean.rst``
   * - 15D
     - honeybee
     - routed, vault clock entry chains (commit ``42d93c5``)
     - -147.9
     - -4,681
     - +4.1
     - as C
     - 0
     -
     - ``015_top_routed_clean.rst``
   * - 16
     - vault
     - whole sign-off run, gate enables on ``test_mode`` (``5b7654f``)
     - +73.9
     - 0
     - +9.1 (FF)
     -
     - 0
     - 8,673.5 cells, 51.8%
     - ``016_vault_signoff_gatesim.rst``
   * - 17
     - vault
     - whole sign-off run, SIGNOFF PASS (``866e18c``)
     - +22.7
     - 0
     - +6.1 (FF)
     -
     - 0
     - 8,670.0 cells, 51.8%
     - ``017_vault_signoff_pass.rst``
   * - 18
     - honeybee
     - routed with the ECO stage, whole sign-off run (``866e18c``)
     - -91.2 (sign-off, SS)
     - -1,338 (flow)
     - +22.6 (flow)
     - 3,543 gcell edges, all with free tracks
     - 0
     - 190,416 (65%)
     - ``018_top_signoff.rst``
   * - 19
     - honeybee
     - whole sign-off run of run 18's layout to its end, SIGNOFF FAIL
       (timing checks stopped at the time-out, IR drop 6.79%)
     - -91.2 (sign-off report, SS)
     -
     - +1.2 (FF); -187.4 in shift (R43)
     -
     - 0
     - 17,612 (standard cells)
     - ``019_top_signoff_whole.rst``
   * - 20
     - vault
     - whole sign-off run, SIGNOFF PASS, TSV read hold budget
     - +18.8
     - 0
     - +4.3 (FF, shift)
     -
     - 0
     - 8,804.3 cells
     - ``020_link_enables_and_tsv_hold.rst``
   * - 20T
     - honeybee
     - experimental top 3 from the link enable changes, routed, no sign-off
     - -241.5 (flow)
     - -9,931 (flow)
     - -34.2 (flow)
     -
     - 0
     -
     - ``020_link_enables_and_tsv_hold.rst``
   * - 20C
     - honeybee
     - top from the committed files, global route
     - -255.3 (flow)
     - -136,709 (flow)
     - -1.6 (flow)
     -
     - 468
     -
     - ``020_link_enables_and_tsv_hold.rst``
   * - 21A
     - honeybee
     - routed with the notice relays and decap fill (commit ``4b62811``),
       no whole sign-off run
     - -123.2 (flow)
     - -3,068 (flow)
     - -12.6 (flow)
     - 1,714 gcell edges, all with free tracks
     - 0
     - 189,877 (65%)
     - ``021_notice_relay_and_head_grid.rst``
   * - 21
     - honeybee
     - routed with the bundled M8 and M9 supply straps, whole sign-off
       run (commit ``6e2eea0``)
     - -164.8 (sign-off, SS)
     - -979 (sign-off)
     - -0.2 (FF)
     - 1,515 gcell edges, all with free tracks
     - 0
     - 190,720 (65%)
     - ``021_notice_relay_and_head_grid.rst``
   * - 22
     - honeybee
     - routed with the decoded request targets (commit ``980d2fc``),
       whole sign-off run of ``91226f3``
     - -31.7 (sign-off, SS)
     - -89 (sign-off)
     - -1.1 (FF)
     - 4,362 gcell edges, all with free tracks
     - 0
     - 190,126 (65%)
     - ``022_request_targets_and_timing_eco.rst``
   * - 22B
     - honeybee
     - A with buffers on the vaults' control outputs at placement, routed
       (dropped)
     - -79.6 (flow)
     - -4,948 (flow)
     - +19.4 (flow, SS)
     -
     - 0
     -
     - ``022_request_targets_and_timing_eco.rst``
   * - 22D
     - honeybee
     - A with the first timing ECO stage
     - -20.2 (flow)
     - -37.5 (flow)
     - +4.2 (flow, FF)
     -
     - 0
     -
     - ``022_request_targets_and_timing_eco.rst``
   * - 22J
     - honeybee
     - link ports on ``clk_core`` (commit ``b50880d``) with the committed
       timing ECO stage (``fba8474``), no sign-off run
     - +9.1 (flow)
     - 0 (flow)
     - -0.1 (flow, FF)
     - 2,745 gcell edges, all with free tracks
     - 0
     - 189,984 (65%)
     - ``022_request_targets_and_timing_eco.rst``
   * - 22Q
     - honeybee
     - flit gates (``1221267``), SDC read after the parasitics and the
       hold ECO at three corners (``6bf4c7d``), sign-off timing checks
       alone
     - +4.8 (sign-off, SS)
     - 0 (sign-off)
     - +8.6 (FF)
     -
     - 0
     -
     - ``022_request_targets_and_timing_eco.rst``
   * - 23
     - honeybee
     - routed; views with the exported clocks' arcs, TSV budgets from
       the forwarded clocks, fenced TSV buffer strips
     - -115.7
     - -688.5
     - -18.6 (SS, TSV write ports)
     - 0 over
     - 0
     - 187,026 placed (routed figure not kept)
     - ``023_tsv_ports_and_head_capture.rst``
   * - 24V
     - vault
     - whole sign-off run with the lanes' spare registers (R48),
       SIGNOFF PASS, recorded
     - +65.8
     - 0
     - +3.3 (sign-off)
     -
     - 0
     - 9,071.9 cells
     - ``023_tsv_ports_and_head_capture.rst``
   * - 24
     - honeybee
     - routed; new vault, strips unfenced with the buffers placed after
       repair, hold buffers at write and command ports, late capture at
       the head, vault pins 200 ps ahead
     - -54.9 (flow), -76.1 (sign-off, SS)
     - -54.9 (flow)
     - +10.7 / +10.3 / +8.2 (sign-off, SS / TT / FF)
     - 0 over
     - 0
     - 190,158 (62%)
     - ``023_tsv_ports_and_head_capture.rst``
   * - 25
     - honeybee
     - routed; run 24 with the vault pins moved by their slack after the
       tree stage's repair
     - +23.4 (sign-off, SS)
     - 0 (sign-off)
     - +7.4 (sign-off, FF)
     - 0 over
     - 0
     - 190,077 (62%)
     - ``023_tsv_ports_and_head_capture.rst``
   * - 26V
     - vault
     - whole sign-off run with the crossing registers' ``clk_core`` side
       clocked to the divided trees and the scan bypass given the
       dividers' delay (R51), SIGNOFF PASS, recorded
     - +56.1
     - 0
     - +7.9 (sign-off)
     -
     - 0
     - 9,125 cells (54.0%)
     - ``024_vault_crossing_balance.rst``
   * - 26
     - honeybee
     - routed on run 26V's views; loads off buffer detours and late
       capture of the pending counts in the setup ECO
     - +11.8 (ECO, SS)
     - 0
     - +9.6 (ECO)
     - 0 over
     - 0
     - 191,962 (63%)
     - ``024_vault_crossing_balance.rst``
   * - 27V
     - vault
     - routed, RTL of ``574de4a`` in a 210.0 x 104.8 um core (trial, not
       kept)
     - +25.7
     - 0
     - +8.1
     -
     - 0
     - 53.0% (target script)
     - ``025_rtl_repairs.rst``
   * - 27
     - honeybee
     - routed on run 27V's views, die 980.64 x 329.13 um (trial, not
       kept)
     - -8.4 (ECO, SS)
     - -29.8
     - +12.9 (ECO)
     -
     - 0
     -
     - ``025_rtl_repairs.rst``
   * - 28V
     - vault
     - whole sign-off run on the repaired RTL of ``823d7ae``, SIGNOFF
       PASS, recorded
     - +34.2
     - 0
     - +9.2 (sign-off)
     -
     - 0
     - 9,790 cells (57.2%)
     - ``025_rtl_repairs.rst``
   * - 28
     - honeybee
     - routed on run 28V's views
     - +14.1 (ECO, SS)
     - 0
     - +17.5 (ECO)
     -
     - 0
     - 190,566 (63%)
     - ``025_rtl_repairs.rst``
   * - 29V
     - vault
     - routed in the 213.84 x 106.92 um core, spine budgets of 500 ps
       (``e64b0a8``, ``7b1da06``)
     - +31.4
     - 0
     - +9.3
     -
     - 0
     - 51.4% (target script)
     - ``026_vault_outline.rst``
   * - 29
     - honeybee
     - routed on run 29V's views, die 996.19 x 333.45 um (not kept)
     - -81.8 (ECO, SS)
     - -533
     - +11.9
     -
     -
     -
     - ``026_vault_outline.rst``
   * - 30V
     - vault
     - spine outputs at 750 ps (``d2e199b``); whole sign-off run,
       SIGNOFF FAIL (slack, clocks), recorded
     - +31.1 (sign-off)
     - 0
     - -0.3 (sign-off, SS)
     -
     - 0
     - 11,839 with macros (51.8%)
     - ``026_vault_outline.rst``
   * - 30
     - honeybee
     - routed on run 30V's views with the clock-gate ECO (``b8a3b4c``);
       whole sign-off run
     - -31.7 (sign-off, SS)
     - -139
     - -20.9 (sign-off, SS)
     -
     - 0
     - 208,809 (63%)
     - ``026_vault_outline.rst``
   * - 31V
     - vault
     - hold repaired again on the routed extraction (``b57af26``); whole
       sign-off run, SIGNOFF PASS, recorded
     - +31.1 (sign-off)
     - 0
     - +3.6 (sign-off, SS)
     -
     - 0
     - 11,840 with macros (51.8%)
     - ``027_tree_and_hold.rst``
   * - 31
     - honeybee
     - routed, tree built from its sinks (``6be8a94``)
     - -30.4 (ECO, SS)
     - -334
     - +0.1
     -
     - 0
     -
     - ``027_tree_and_hold.rst``
   * - 32
     - honeybee
     - run 31 with the hold-buffer moves and port late capture
       (``83595fb``); whole sign-off run, stopped in its constraint audit
     - -1.6 (sign-off, SS); +6.2 (ECO)
     - -1.6
     - +4.7 (sign-off, SS)
     -
     - 0
     - 209,647 (64%)
     - ``027_tree_and_hold.rst``
   * - 33
     - honeybee
     - run 32 with slew repair from 85% of the limit (``a7a627d``); the
       slack and electrical checks of the sign-off command
     - -0.1 (sign-off, SS); +5.3 (ECO)
     - -0.1
     - +5.1 (sign-off, FF)
     -
     - 0
     -
     - ``027_tree_and_hold.rst``
   * - 34
     - honeybee
     - run 33 with the port registers brought to the mean clock arrival
       (``900d760``); placement, routing, slack, electrical and clocks
       checks of the sign-off command, figures recorded
     - -8.2 (sign-off, SS); +4.2 (flow)
     - -11.4
     - +11.4 (sign-off, FF)
     -
     - 0
     - 209,213 (64%)
     - ``028_port_register_clocks.rst``
   * - 35
     - honeybee
     - ECO on run 34: vault pins evened out, late capture, hold; the pick
       of the budgets' reference register moved twice
     - -29.1 (flow)
     - -133.9
     - +12.5
     -
     - 0
     - 209,213 (64%)
     - ``029_port_reference_and_vault_pins.rst``
   * - 36
     - honeybee
     - whole top rebuilt with the ECO of ``c77f55c`` (budgets from the
       furthest-east register near the mean); no sign-off check reports
       on it
     - +4.6 (flow)
     - 0
     - +17.3
     -
     - 0
     - 209,220 (64%)
     - ``029_port_reference_and_vault_pins.rst``
   * - 37
     - honeybee
     - whole top rebuilt with the ECO of ``d06086b`` (budgets from the
       register that the SDC's helper picks, found in OpenROAD each
       round); whole sign-off run: 24 checks pass, mutants open, the
       constraint audit stopped (no verdict on clocks, sdc, constrained,
       exceptions)
     - +4.7 (sign-off, SS); +4.7 (flow)
     - 0
     - +8.1 (sign-off, SS)
     -
     - 0
     - 209,213 (64%)
     - ``030_port_reference_from_signoff.rst``

Function runs
-------------

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - run
     - check
     - result
   * - F1
     - bench, both levels
     - 12 of 12 runs pass after the ring's first-frame edge was corrected
       in the specification (``005_bench_first_runs.rst``)
   * - F2
     - sustained workload
     - ``FIGURE vault_ops_per_kcycle 363.1`` against 500;
       ``bitwrite_ops_per_kcycle 250.0`` against 250
   * - F3
     - mutants, top draw
     - 22 of 30 caught (73%, bar 85%); control mutants passed
   * - F4
     - sustained workload after the ingress change
     - 463.9 (``008_sustained_rate.rst``)
   * - F5
     - sustained workload after the direct grant and quick release
     - 496.3; vaults 1 and 3 at 496.3, the others at 500.0
   * - F6
     - mutants in CI, commit ``e18fa02``
     - top 25 of 30 (83%), control passed; vault 26 of 30 and control
       passed
   * - F7
     - coverage, commit ``e18fa02``
     - top 1,661 of 1,661 lines and 672 of 672 branches; vault 1,252 lines
       and 508 branches, all covered; now part of CI
   * - F8
     - the whole CI test from a clean clone, commits ``bcb6d8e`` and ``5b95ae2``
     - passes in 24 minutes (``009_ci_signoff_excerpts.rst``)
   * - F9
     - mutants after the idle-power changes, commit ``3ee9ec5``
     - top 24 of 30 (80%, bar 85%), six survivors listed in
       ``doc/testplan.rst``; vault 26 of 30 (86.7%) in run 11
   * - F10
     - idle against full-load standard-cell power at TT (target script)
     - 23.6% before the idle-power changes, 9.3% after (6.2 of 67.0 mW;
       vault routed, top placed); record ``014_idle_power.rst``
   * - F11
     - netlist benches on the routed layouts
     - scan shift through every chain of the vault and of the top with its
       eight vaults, 0 wrong bits; four-state reset of both levels passes
       (``013_top_signoff_and_own_checks.rst``)
   * - F12
     - gate-level runs from random starts, synthesized and routed netlists
     - vault 24 of 24 items after the assertions' arming and the clock
       gates' move to ``scan_en`` (``016_vault_signoff_gatesim.rst``,
       ``017_vault_signoff_pass.rst``); top in run 18
   * - F13
     - the whole CI test from a clean clone, commit ``866e18c``
     - passes in 27 minutes
   * - F14
     - idle against full-load standard-cell power at TT, routed top
     - 17.6% (14.87 of 84.64 mW), over the 15% target; the top's clock
       tree draws 6.97 mW of the idle figure (run 18)
   * - F15
     - the whole CI test from a clean clone, commits ``e203750`` and
       ``cfca054``
     - passes in 25 and 26 minutes
   * - F16
     - scan shift of the top with its eight vaults, run 18's layout
     - 8 chains of 1,570 to 18,757 flops, 0 wrong bits, 1,485 s
       (``019_top_signoff_whole.rst``)
   * - F17
     - testbench and mutants after the notice relays, commit ``626d37e``
     - bench passes, workload 496.3 as before; top mutants 24 of 30 with
       the same six survivors
   * - F18
     - netlist benches and target scripts on run 21's layouts
     - scan shift through every chain of the top with its eight vaults
       (8 chains of 1,570 to 18,767 flops, 0 wrong bits, 1,667 s) and of
       the vault; four-state reset passes at both levels; idle power
       17.6%; SLVT 10.9% at the top
   * - F19
     - the whole CI test from a clean clone, commits ``6e2eea0`` and
       ``b782909``
     - passes in 32 and 36 minutes, beside the top's sign-off run
   * - F20
     - testbench after the decoded request targets and after the link
       ports on ``clk_core``, commits ``980d2fc`` and ``b50880d``
     - bench passes both times, workload 496.3 and bit-writes 250 as
       before
   * - F21
     - own checks on run 22's layouts
     - four-state reset passes at both levels; clock latency 1,224.8 ps
       and skew 412.7 ps at SS (fail); flat timing func SS -126.2 ps
       (fail); idle power 18.1% (fail); utilization 52.4%, aspect 1.979,
       channels 10.03 um, SLVT 12.6% at the top (pass)
   * - F22
     - the whole CI test from a clean clone, commits ``d971cac`` and
       ``f882ed5``
     - passes in 22 and 27 minutes, beside the top's sign-off run
   * - F23
     - own checks on run 26's layouts
     - scan shift through every chain of the top with its eight vaults
       (8 chains of 1,570 to 19,377 flops, 0 wrong bits, 2,189 s) and of
       the vault; four-state reset passes at both levels; crossing skew
       62.6 ps at SS (pass); clock latency 1,345.8 ps and skew 456.5 ps at
       SS (fail); flat timing func SS -16.8 ps on 3 scan-only ends (fail),
       func FF and shift pass; idle power 14.3%, utilization 54.0%,
       aspect 1.979, channels 10.03 um, SLVT 4.3% at the top (pass)
   * - F24
     - testbench of ``823d7ae`` in the sign-off command, both levels
     - 12 of 12 runs pass; steady-state workload 500 in every vault,
       writes from four links 500, plain reads 443 and 380 against the
       credit loop's 444 and 381, bit-writes 250 (on ``28e6270`` the new
       runs fail: mix 461, four-link writes 294, reads 354 and 312)
   * - F25
     - own checks on run 28's layouts
     - scan shift through every chain of the top with its eight vaults
       (8 chains of 1,570 to 20,470 flops, 0 wrong bits, 1,945 s) and of
       the vault; four-state runs pass at both levels from random starts,
       the first reset at 9 cycles, TSV ports judged from the pin's rise;
       crossing skew 55.2 ps at SS (pass); clock latency 1,339.2 ps and
       skew 482.1 ps at SS (fail); flat timing func SS -51.7 ps on 8
       scan-only ends (fail), func FF and shift pass; idle power 13.2%,
       aspect 1.979, channels 10.03 um, SLVT 6.4% at the top (pass);
       vault utilization 57.2% (fail)
   * - F26
     - own checks on run 30's layouts
     - scan shift through every chain of the top with its eight vaults
       (8 chains of 1,570 to 20,471 flops, 0 wrong bits, 1,694 s) and of
       the vault; four-state runs pass at both levels; crossing skew
       57.0 ps at SS (pass); clock latency 1,493.7 ps and skew 433.3 ps at
       SS (fail); flat timing func SS -33.5 ps on 10 ends and hold
       -25.6 ps, FF hold -10.0 ps (fail), setup inside every vault
       +20.3 ps; idle power 14.3%, utilization 51.8%, aspect 1.980,
       channels 10.03 um, SLVT 8.7% at the top (pass)
   * - F27
     - own checks on runs 31V and 37 (the layouts of ``d06086b``)
     - scan shift through every chain of the top with its eight vaults
       (8 chains of 1,570 to 20,470 flops, 0 wrong bits, 2,086 s) and of
       the vault (pass); four-state runs pass at both levels; flat timing
       passes in both modes at SS and FF (func SS setup +4.5 ps, hold
       +8.1 ps; FF hold +7.3 ps); crossing skew 57.0 / 43.2 / 35.8 ps at
       SS / TT / FF in func (pass); clock latency 1,338.8 ps and skew
       443.2 ps at SS (fail, pending); utilization 51.8%, aspect 1.980,
       channels 10.03 um, SLVT 0% in the vault and 6.2% at the top, idle
       power 13.0%, IR drop of the two levels added 1.801% (pass)
