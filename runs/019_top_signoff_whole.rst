Top: the whole sign-off run to its end
======================================

The top's layout of run 18 (commit ``866e18c``, the vault of run 17) was
given a whole ``signoff run`` with 10 jobs and ``--record`` from commit
``0a0375f``, whose design files are those of ``866e18c``. The run started at
19:21 and ended 4 h 53 min later::

    SIGNOFF FAIL honeybee (not signed off): 17 passed; failed: ir, corners,
    parasitics, clocks, sdc, constrained, exceptions; open: mutants, size,
    slack, electrical, goals; not applicable: frozen, antenna, rebuilt,
    faults, record

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - checks
     - result
   * - lock, structure, design, bench, coverage, equivalence, RTL,
       gate-level runs (24 of 24), crossings (8), grid (7), placement (4),
       macros (11), routing (6), levels
     - pass
   * - DRC
     - pass after 12,671 s: 258 rules on 596 of the die's 2,976 windows
   * - LVS
     - pass: every wire and via of the database in the GDS, 0 shorts, 0 of
       100,972 nets open (the kit has no LVS deck, so the wiring is traced
       to the cells' pins)
   * - power
     - pass: 191.3 mW on the workload at TT, activity on 100% of 334,366
       pins
   * - IR drop
     - fail: VDD 5.85%, VSS 6.79% against 2.5% (R45)
   * - static timing (slack, electrical, clocks, corners, SDC, exceptions,
       constrained, parasitics)
     - error: the functional mode's timing run at SS stopped at the
       command's 60-minute time-out
   * - size
     - open: 48,575 cells against 48,000
   * - mutants
     - open: 24 of 30 (80%)
   * - goals
     - open: 496.3 operations per 1,000 cycles against 500

Static timing
-------------

Each mode and corner is one OpenROAD run, and the runs went one after
another. Those of the functional mode ran into the time-out while they were
writing their tables of every endpoint; the shift mode's took 6 to 7
minutes each. Every run had written its reports by then, and they read:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup ps
     - hold ps
     - pins over the slew limit
   * - func SS
     - -91.2
     - +22.6
     - 32, up to 1,006 ps
   * - func TT
     - +73.1
     - +9.9
     - 21, up to 951 ps
   * - func FF
     - +163.0
     - +1.2
     - 21, up to 926 ps
   * - shift SS
     - +315.6
     - -187.4
     - 32, up to 1,006 ps
   * - shift TT
     - +444.6
     - -130.7
     - 21, up to 951 ps
   * - shift FF
     - +517.1
     - -104.4
     - 21, up to 926 ps

The setup miss is R38 (``link3_tx_ready`` into link gate 3's enable). The
worst slew is on ``test_mode``'s buffer tree (``rebuffer13/A``, R40). The
shift mode's hold misses are 2,312 paths from the TSV read ports into the
vaults, which the top's constraints leave to the vault and to flat timing
in the functional mode only (R43). The vault's own sign-off passes hold in
shift, and flat timing in shift at SS reads the read ports at +44.4 ps or
more once the vault budgets the top's longer tree (run 20), though the
write ports there at -11.0 ps.

The whole run takes this long because the command runs its OpenROAD steps
one at a time for a database of this size: ``6_final.odb`` is 1.06 GB, of
which about 740 MB are the 3.18 million filler cells in the top's empty
rows (R44). The top's configuration now sets ``patience = 3``, which
triples the time-out.

IR drop
-------

The drop is concentrated at the head. Sampled over the VDD pins of the
cells, by distance from the west edge::

    x um        0     50    100    150    200    400    600    900
    min V    0.662  0.663  0.677  0.685  0.689  0.693  0.680  0.698

The worst points are the request buffers of links 2 and 3 (41.0 mV on VDD,
47.5 mV on VSS at x = 35 um), which stand among the link slices and the
crossbars, the densest logic of the top, on the same 50 um bump pitch as
the rest of the die.

Scan shift of the top
---------------------

With the sign-off run over, the project's scan script ran on the same
layout's netlists (the top and its eight vaults, with the chains stitched
at placement) in the simulator: 19,014 shift cycles in 1,485 s, about
4.4 GB::

    scan chain 0: 18757 flops, inverting, 257 bits compared, 0 wrong
    scan chain 6: 18711 flops, inverting, 303 bits compared, 0 wrong
    scan chain 7: 1570 flops, not inverting, 17444 bits compared, 0 wrong
    scan shift passed: 8 chains

Chains 1 to 5 read the same, with 0 wrong bits. The attempt of run 18
did not finish.

Report excerpt
--------------

The check lines of the run, with the time since its start. Slack and
electrical read OPEN only because pending rows name them; they stopped at
the time-out like the other timing checks.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    OPEN  size         1 of 2 items passed, 83 s
    PASS  structure    7 of 7 items passed, 87 s
    PASS  design       14 of 14 items passed, 98 s
    PASS  bench        16 of 16 items passed, 123 s
    PASS  coverage     3 of 3 items passed, 124 s
    PASS  equiv        6 of 6 items passed, 129 s
    N/A   antenna      the kit has no antenna rules
    PASS  rtl          6 of 6 items passed, 215 s
    PASS  gatesim      24 of 24 items passed, 483 s
    OPEN  mutants      1 of 2 items passed, 594 s
    PASS  crossings    8 of 8 items passed, 8712 s
    PASS  grid         7 of 7 items passed, 9033 s
    PASS  drc          3 of 3 items passed, 12671 s
    PASS  macros       11 of 11 items passed, 13197 s
    PASS  lvs          7 of 7 items passed, 13575 s
    PASS  placement    4 of 4 items passed, 14175 s
    PASS  power        4 of 4 items passed, 14549 s
    ERROR parasitics   0 of 1 items passed, 14938 s
    OPEN  slack        0 of 1 items passed, 14938 s
    ERROR clocks       0 of 1 items passed, 14938 s
    OPEN  electrical   0 of 1 items passed, 14938 s
    ERROR sdc          0 of 1 items passed, 14938 s
    ERROR exceptions   0 of 1 items passed, 14938 s
    ERROR constrained  0 of 1 items passed, 14938 s
    ERROR corners      5 of 6 items passed, 14938 s
    FAIL  ir           0 of 2 items passed, 16125 s
    PASS  routing      6 of 6 items passed, 17490 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        0 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       9 figures were written to runs/signoff.csv, not compared

Not run
-------

The record check is not applicable in a ``--record`` run; the nine
figures of this run are in ``runs/signoff.csv``.
