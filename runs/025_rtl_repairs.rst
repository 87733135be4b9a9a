RTL repairs: operand writes, response steering and ports in reset
=================================================================

Simulation through the ports found three faults of the RTL that runs 26V
and 26 were built from. A vault could read an operand entry before its
posted write had landed and merge stale operands; response steering held
a vault well below one operation per two cycles; and the link ports took
a transfer at the second ``clk_core`` edge of a core reset. The sustained
workload had measured a short regular burst, so it showed none of the
rate loss. These runs lay out the repaired RTL once at both levels. Every
layout used 8 threads.

Changes
-------

* Vault ingress (``b9ac8e9``): an operation with an operand write is
  acquired only once that write has landed, each lane keeps two ready
  operations, and a plain read's write-back that meets an egress read
  waits in a one-entry register, so a read's block fetch keeps its
  header cycle.
* Vault egress (``5c85c46``, ``9384030``, ``6938d2f``, ``a6c8315``,
  ``823d7ae``): a response takes any free lane, the response queue holds
  24 entries, a last-read register serves a plain read's block, and the
  eight oldest completed responses are staged so that each lane takes
  one for a link other than the other lane's. Row chains were tried with a
  rotating free pointer (``4e901db``) and set back (``a822e0e``), since
  the staging made it gain nothing.
* Both levels (``5be1a06``): each synchronizer's output also clears the
  ready, valid and credit registers of the level's ports, which close from
  the second edge after the pin falls.
* Testbench (merged in ``19fd317``): operand stress rounds in ``full``,
  port checks from the second edge of each reset, the first core reset at
  its 9-cycle minimum from random start states with the TSV ports judged
  from the pin's rise, and the workload measured in the steady state, with
  the response-path rates, failing under its targets.

Rates in the testbench's workload (Verilator, seed 10), the slowest vault of
each case:

.. list-table::
   :header-rows: 1

   * - case
     - RTL of run 26
     - after the repairs
   * - mix, two links a vault, every vault
     - 461
     - 500
   * - writes of three kinds from four links into vault 6
     - 294
     - 500
   * - plain reads, vaults 1 and 6 (credit loop 444 and 381)
     - 354 and 312
     - 443 and 380

The reads reached 394 and 346 with the any-lane steering alone: a quarter
of the flits had a credit loop of 8 or 9 cycles, since both lanes held
packets for one link and that link's arbiter pops one lane's packet after
the other's. The scheduler turns the two links' strictly alternating
requests into runs of up to four for one link, and the egress had staged
only the oldest response.

Outline
-------

The repairs add about 2,500 cells to the vault (37,473 to 41,376 in the
sign-off count). Run 27 tried the vault in a larger outline, 210.0 x
104.8 um of core (3,888 sites by 388 rows), on the RTL of ``574de4a``: the
routed vault came to 53.0% and passed its flow at +25.7 ps, but the top,
27.7 um wider and 6.5 um taller (980.64 x 329.13 um), ended its setup ECO
at -8.4 ps on five ends, the link slices' clock-gate enables, transmit
counts and a spine pending count, against +11.9 ps for the same RTL in
the frozen outline. The outline change was not kept, and run 28 uses the
frozen 203.0 x 101.5 um core, where the routed vault fills 57.2%, over the
specification's 52% and the project's band of 50 to 54%.

Builds
------

Run 28V is the vault of ``823d7ae``; run 28 is the top of the same commit on
run 28V's views.

.. list-table::
   :header-rows: 1

   * - run
     - setup SS
     - hold
     - DRC
     - cells
   * - 28V, flow
     - +20.0 ps
     - +27.9 ps
     - 0
     - 11,794 um2 with macros (57%)
   * - 28, flow after the ECO stages
     - +14.1 ps
     - +17.5 ps
     - 0
     - 190,566 um2 with macros (63%)

The top's tree stage ended at -51.8 ps and the routing ECO at -59.4 ps; the
setup ECO reached +15.3 ps, and the hold stages added 2, 12 and 122
buffers at SS, TT and FF.

The vault's whole sign-off run (28V), recorded in ``runs/signoff.csv``::

    PASS  slack        42 of 42 items passed, 407 s
    PASS  bench        16 of 16 items passed, 693 s
    PASS  drc          3 of 3 items passed, 1262 s
    PASS  ir           2 of 2 items passed, 1712 s
    PASS  gatesim      24 of 24 items passed, 1788 s
    PASS  mutants      2 of 2 items passed, 1923 s
    SIGNOFF PASS vault: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup is +34.2 ps at SS (from +56.1 ps on run 26V), hold +9.2 ps at FF
(from +7.9 ps), IR drop 0.27%, and mutants 26 of 30 with 75% of the
control mutants.

The top's run on run 28 left out DRC and the clocks, sdc, constrained and
exceptions checks, and ran with 7 cores after the vault's run::

    OPEN  size         1 of 2 items passed, 43 s
    PASS  bench        16 of 16 items passed, 117 s
    PASS  gatesim      24 of 24 items passed, 1153 s
    OPEN  mutants      1 of 2 items passed, 1498 s
    PASS  power        4 of 4 items passed, 1933 s
    PASS  ir           2 of 2 items passed, 2865 s
    PASS  electrical   13 of 13 items passed, 4499 s
    PASS  slack        42 of 42 items passed, 4508 s
    PASS  lvs          7 of 7 items passed, 4975 s
    PASS  routing      6 of 6 items passed, 6058 s
    SIGNOFF PARTIAL honeybee (not signed off): 21 passed; open: mutants, size; not applicable: record; not run: frozen, antenna, drc, clocks, sdc, constrained, exceptions, rebuilt, goals, faults

.. list-table:: Run 28's top in the sign-off command's timing (ps)
   :header-rows: 1

   * - mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - func
     - +10.2 / +119.0 / +175.2
     - +9.8 / +10.5 / +6.9
   * - shift
     - +338.0 / +453.6 / +521.3
     - +9.8 / +10.5 / +6.9

IR drop reads 1.25% on VDD and 1.05% on VSS. Size stays open at 48,191
cells, and mutants at 25 of 30 with the same five survivors as before and
20 of 20 control mutants. The lock, design, coverage, structure,
placement, RTL, equivalence, grid, crossings, macros, parasitics and
corners checks pass too, as do routing, LVS and the hierarchy check. The
target script adds the IR drops of both levels to 1.512%.

Project checks on run 28
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - run 28
     - run 26
   * - crossing skew, func SS / TT / FF
     - 55.2 / 40.5 / 31.7 ps (pass)
     - 62.6 / 43.4 / 33.3 ps
   * - crossing skew, shift SS / TT / FF
     - 52.8 / 35.4 / 25.3 ps (pass)
     - 55.8 / 42.8 / 35.8 ps
   * - ``clk_core`` latency, SS
     - 1,339.2 ps (fail)
     - 1,345.8 ps
   * - ``clk_core`` skew, SS
     - 482.1 ps (fail)
     - 456.5 ps
   * - divided and exported clocks' latency, SS
     - up to 1,362.0 ps (fail)
     - up to 1,403.2 ps
   * - flat timing, func SS
     - setup -51.7 ps on 8 ends (fail), hold +17.5 ps
     - setup -16.8 ps on 3 ends, hold +9.6 ps
   * - flat timing, func FF and shift
     - pass (hold +7.7 ps at FF)
     - pass (hold +8.7 ps at FF)
   * - vault utilization
     - 57.2% (fail, band 50 to 54%)
     - 54.0%
   * - idle power
     - 13.2% (12.27 of 92.88 mW)
     - 14.3%
   * - SLVT at the top
     - 6.4%
     - 4.3%
   * - four-state runs, both levels
     - pass from random starts, first reset at 9 cycles, TSV ports
       judged from the pin's rise
     - pass from X, TSV ports judged from cycle 24
   * - scan shift, top and vault
     - pass (top chains of 1,570 to 20,470 flops, 1,945 s)
     - pass

The eight failing flat ends are each vault's scan lockup latch into the
scan input of ``u_clocks.divide2``, a half-cycle path that carries data
only in shift; the vault alone passes it at +34.2 ps, and flat it reads
the 5% of variation on the top's tree of about 900 ps to the vault pin.

Not run
-------

The top's DRC, which takes over three hours at this size, and the top's
clocks, sdc, constrained and exceptions checks.
The early run on the synthesized top passes sdc, constrained and
exceptions; the last top DRC that passed was run 22's.
