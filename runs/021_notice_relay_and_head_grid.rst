Notice relay, fill cells, the head's power grid and the top's sign-off
=====================================================================

Run 19 left the top with its timing checks stopped at the time-out and an
IR drop of 5.85% (VDD) and 6.79% (VSS) at the head. Its reports read the
east columns' flit notices 69 ps and their request credits 55 ps short at
the head (R37), and a top built from the committed files missed by 255 ps
on global routes (run 20). This run made three changes, built the top
twice from them, and gave the second build a whole sign-off run. All
layouts used 8 threads; the vault is that of run 20, unchanged.

Changes
-------

* RTL (``626d37e``): the notices and request credits of columns 2 and 3
  pass a relay register in their column (R37). The testbench passes with
  the same workload figure (496.3) and the mutants give the same 24 of 30
  with the same six survivors.
* Finish stages (``4b62811``): decap cells fill the top's wide gaps, and
  the netlists leave out taps and fillers by master name. The top's fill
  went from 3,180,400 instances to 385,001, its database from 1.06 GB to
  410 MB, and its netlist from 3.2 million filler lines to none (R44).
  The vault's layout, GDS and timing views are unchanged byte for byte.
* Top power grid (``6e2eea0``): bundles of three 2 um straps on M8 and M9
  under each row and column of bumps, and two more M8 straps of each rail
  between the bundles (R45). The feed points are regenerated from the new
  grid.

Top builds
----------

Top A is commit ``4b62811`` (relay and fill cells); top B adds the grid
(``6e2eea0``). Both come from the same synthesized netlist (48,662 cells).

.. list-table::
   :header-rows: 1

   * - stage
     - run 20, top 4
     - top A
     - top B
   * - placement, WNS / TNS ps
     - -81.4 / -1,788
     - -7.2 / -7.2
     - +15.3 / 0
   * - tree, repaired
     - -239.4 / -9,223
     - -82.9 / -1,198
     - -74.0 / -2,556
   * - global route, after repair
     - -255.3 / -136,709
     - -200.7 / -11,765
     - -278.4 / -13,630
   * - router violations at the end
     - 468
     - 0
     - 0
   * - finish, extracted, SS
     - not reached
     - -123.2 / -3,068, hold -12.6
     - -170.7 / -4,765, hold +9.6
   * - fill instances, database
     -
     - 389,577, 400 MB
     - 385,001, 410 MB

The placed top improved by 74 to 97 ps, and no notice or credit path is
among the misses after the tree or on extracted wires. The grid change
touches only M8 and M9, yet top B came out 47 ps worse than top A: the
flow still moves by that much between runs whose inputs differ little.

Three classes of path set the top's slack now:

* The requests into the vaults of columns 0 and 1. A vault's clock pin
  comes 275 ps (early arrivals) before the top's registers that feed it,
  so that its responses, 640 ps after the pin, reach the head; with the
  late launch and the early capture the head register's clock is 412 ps
  after the vault pin's in top B. ``u_vault5/req_valid`` reads -170.7 ps
  and ``u_vault1/req_valid`` -162.2 ps there, while every other class is
  better than -60 ps.
* ``linkN_tx_ready`` into the transmit counts, ``reserved`` and the slot
  clock gates, and the link gates' enables (R38). The input's budget
  counts from the mean clock arrival, and the hold buffers that the same
  input needs at registers clocked after the mean delay every path from
  it.
* The spine buses on global routes. The placement estimate reads the
  response bus from column 3 into link 1's landing buffer at -2.2 ps
  (top A, after the tree); on global routes the same path reads
  -274.8 ps, with every wire's capacitance up by 60 to 110%, and the
  extracted layout lands between the two. Repair on global routes
  therefore buffers and sizes against a pessimistic estimate.

Three trials were built and not committed, the first two from top A's
files and the third from top B's:

* a 150 ps tighter clock in synthesis (49,118 cells): tree -87.8 ps;
* the higher synthesis effort (48,204 cells): tree -88.2 ps;
* the column's expected-response count formed from its five possible
  next values, so that the vault's late valid and start bits only select
  one (the ripple adder took about 350 ps after the vault's clock to
  output; the testbench passes with it, at 496.3), with the clock pins
  of the west columns' vaults 150 ps rather than 275 ps ahead of the
  registers that feed them: the requests into vaults 1 and 5 left the
  list of misses, but the pins came 10 ps after the column's own
  registers, and the count read -121.2 ps on extracted wires, beside
  -109.4 ps on ``linkN_tx_ready``.

None moved the result enough to be worth a second sign-off run, and the
first two not at all.

Power grid
----------

The top's grid was solved on the placed database of an experimental top
of run 20, with the instance powers of run 19's sign-off (172.5 of its
191 mW; the clock tree and hold buffers do not exist yet at placement),
in the router's own solver and in OpenROAD's, which the sign-off command
runs. The baseline gives 36.9 mV (VDD) and 43.7 mV (VSS),
against the sign-off's 41.0 and 47.5, at the same place, the head's
request-buffer SRAMs by the west edge.

Each bump lands on M9 about 22 um from the nearest M8 strap of its rail,
so the head's current ran 15 to 20 um along one 1.6 um M9 strap: that
strap carried 19.0 of the 34.9 mV at the worst VDD point. Vias (V1 to V8)
held under 1 mV.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD / VSS, sign-off's solver
     - M7 tracks
   * - run 19's grid
     - 36.9 / 43.7 mV
     -
   * - M8 moved under the bumps, nothing added
     - 22.5 / 19.2 mV (router's solver)
     - unchanged
   * - bundles of three straps on M8 and M9
     - 10.4 / 9.7 mV
     - unchanged
   * - bundles, and two more M8 straps a rail (committed)
     - 7.1 / 7.3 mV
     - unchanged
   * - bundles, and M7 at twice the density
     - 9.3 / 10.1 mV (router's solver)
     - 9.6% of the die's M7 to 13.4%

The feed point script now stops where a bump has no M8 strap of its rail
under it; on run 19's grid it stops at the first VDD bump, (36.080,
13.571).

Sign-off run
------------

Top B went through the sign-off command from a checkout of
``6e2eea0``, every mode and corner, with ``-j 6`` and ``--record``,
started at 02:56; it ended after 4 h 27 min in SIGNOFF FAIL, with 16
checks passed. The vault's run of ``3bbdf8c`` (run 20) stood in for the
level below.

.. list-table::
   :header-rows: 1

   * - checks
     - result
   * - lock, design, structure, coverage, bench, equiv, placement, grid,
       crossings, rtl, gatesim (24 of 24), power, macros, lvs, routing,
       drc
     - pass
   * - ir
     - VDD 1.02%, VSS 1.07% at 192 mW (limit 2.5%); the check fails only
       on run 19's pending row, which no longer fails and is removed
   * - parasitics, corners
     - pass but for the same: run 19's rows of no verdict, removed
   * - slack
     - open: setup -164.8 ps at func SS on 33 of 43,584 endpoints, the
       requests from the head's bus registers into vaults 5, 1 and 0;
       +111.3 and +206.7 ps at TT and FF; hold +12.0 / +2.6 / -0.2 ps at
       SS / TT / FF in both modes, the miss on one endpoint
       (``link1_tx_ready`` into the crossbar's slot count); shift setup
       +386.1 ps or more
   * - electrical
     - open: slew, capacitance and fanout pass; the 5,664 TSV ports have
       no buffer at the top
   * - size, mutants
     - open, as before (48,644 cells; 24 of 30)
   * - clocks, sdc, constrained, exceptions
     - no verdict: the command's audit of func SS, port by port, stopped
       at its 180-minute time-out; the shift audit finished in about 170
       minutes
   * - levels
     - fails: the vault's run of ``3bbdf8c`` reads the top's RTL through
       the shared testbench, and ``rtl/top/spine_stage.sv`` changed since
       (the notice relay); the vault's layout, GDS and views are unchanged
   * - goals
     - open, 496.3 against 500 as before
   * - record
     - figures written to ``runs/signoff.csv``

From its reports:

::

    drc    the deck ran on 596 of the die's 2976 windows; 760719 markers
           lie in 16 rules that stock blocks break too, and are not judged
    power  192 mW at the workload; each vault counts with the 13.57 mW of
           its own run
    setup/func/SS: -0.16476 ns, u_spine.bus_valid[2]$_DFF_P_/QN to
           u_vault5/req_valid[1]; 33 of 43584 endpoints miss
    hold/func/FF: -0.000191 ns, link1_tx_ready to
           u_rsp_xbar.reserved[3]$_DFF_P_/D; 1 of 41190 endpoints miss

The static timing runs of the functional mode took about 80 minutes a
corner, side by side, where run 19's had each stopped at 60 minutes with
the command running them one at a time (R44). The sign-off report's setup
misses are far fewer than the flow's own timing of the same extracted
layout found (33 endpoints against 361).

Project's own checks
--------------------

Run on top B's layouts (``make signoff``'s list, by hand):

::

    four-state          pass, control outputs known from clk_core cycle 24
                        after each of 5 resets, both levels
    scan shift          vault and top pass; top chains of 1,570 to 18,767
                        flops, 0 wrong bits, 1,667 s
    flat timing         func SS setup -170.9 ps (779 ends), hold -56.8 ps
                        (link outputs); func FF hold -43.2 ps; shift SS
                        hold -58.4 ps, FF -44.2 ps; TSV read registers'
                        hold +67.9 ps or more at func SS, +21.7 at func
                        FF, and -3.1 ps (vault 4) to +26.7 ps at shift FF
    clock tree          clk_core 1,197.9 ps latency and 405.2 ps skew (SS),
                        divided clocks up to 1,227.9 ps; crossing skew 12.8
                        to 30.6 ps; no clock driver without parasitics
    utilization         52.4% (vault)      aspect 1.979      channels 10.03 um
    SLVT                vault 0%, top 10.9% (10,370 of 95,466 cells)
    idle power          17.6% (15.09 of 85.68 mW at TT); the top's clock
                        tree draws 7.26 mW of the idle figure

The IR target script, run on the finished reports, reads 0.286% for the
vault (run 20) and 1.070% for the top: ``TARGET ir_drop 1.356 <=3 PASS``. The same checks on top A's
layouts gave flat timing func SS setup -200.0 ps, and its scan shift was
stopped when top B replaced it.

What was not run or not settled
-------------------------------

* Top A went through the sign-off command only as far as the checks
  that finished before top B was built (size open at 48,644 cells, lock,
  design, structure, coverage, bench, equiv, placement, grid, crossings
  and rtl passing); its run was stopped so that top B's could run alone.
* No DRC was run on the grid trials; the committed grid's DRC is the
  sign-off run's.
* The vault was not run again, so the levels check stays open until its
  next whole run.
* The top's timing is not closed, and the three path classes above have
  no fix in this run.
