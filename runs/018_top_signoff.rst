Top: routing ECO, SLVT recovery and the whole sign-off run
==========================================================

The top was rebuilt at commit ``2f9f15a`` with the routed vault of run 17
(the clock gates' test enables on ``scan_en`` at both levels), then taken
through the new ECO stage at ``6a88e91`` and ``866e18c`` and given a whole
``signoff run`` with ``--record``. All runs used 8 threads.

Layout
------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS ps
     - TNS ps
     - hold ps
     - other
   * - placement
     - +13.6
     - 0
     - +33.3
     - 187,007 um2 with the vaults (64%)
   * - clock tree, repaired
     - -100.0
     - -7,509
     - +0.9
     - three or four entry buffers a vault
   * - global route, after repair
     - -126.1
     - -7,899
     - +1.0
     - 3,543 gcell edges over the adjusted capacity by 4,014 tracks, all
       with free tracks
   * - detailed route
     -
     -
     -
     - 26,857 ... 162 violations; the router stopped, since the rest sat
       at fixed shapes, and its finish
       left 31, all at the pins of the request buffers (x = 31 and 61 um)
   * - routing ECO
     -
     -
     -
     - the nets at the violations lose their wires and are routed again:
       0 violations in about a minute
   * - SLVT recovery
     - -143.1
     - -13,792
     -
     - on global-route estimates, before and after alike; 19,871 SLVT
       cells take their LVT twins, none goes back
   * - finish, extracted
     - -103.9
     - -1,338
     - +22.6
     - 190,416 um2 (65%), final DRC report empty

The SLVT share after repair was 37.6% (34,516 of 91,769 cells), over the
25% limit; placement had left 18.8% (15,747 of 83,807), and repair at the tree and on
global routes took the rest. The ECO stage gives every SLVT cell whose output has
80 ps of setup slack its LVT twin, which has the same footprint, and
takes back any whose slack then falls under 30 ps. The share is now 16.0%
(14,645 cells, target script) and setup did not move.

Sign-off
--------

The whole run started at 16:45 with 8 jobs. When this record was
written, two and a quarter hours in, these groups had ended:

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - lock, structure, design, bench, coverage, equivalence, RTL
     - pass
   * - crossings, placement
     - pass
   * - DRC
     - pass, after 7,118 s
   * - size
     - open: 48,555 synthesized cells against 48,000
   * - mutants
     - open: 24 of 30 (80%), the same six survivors as before
   * - gate-level runs
     - every one of the 24 items passed; the group failed only because
       its pending row was now stale. Run again alone with the row
       removed: ``PASS gatesim 24 of 24 items passed``

Static timing runs one mode and corner at a time on the flat design, and
each took 8 to 60 minutes. The slow corner's reports in func mode were
written::

    link3_tx_ready -> u_clock_reset.u_link_gate3.u_icg   -0.0912 slack (VIOLATED)
    worst hold, func SS                                  +0.0226 slack (MET)
    max slew: 31 pins over 0.320 ns, up to 1.006 ns at rebuffer13/A
    min period at u_vault0/clk_core: 0.028 ns to spare

The fast corner's func reports were written too: setup +163.0 ps and
hold +1.2 ps. Timing at TT and in shift at SS and FF, and the
electrical, LVS, IR drop and power groups had not ended. The slew misses are on the buffer
tree of ``test_mode``, which the flow's constraints hold by case analysis,
so repair never saw them (design review R40).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func SS
     - setup -195.4 ps (771 ends, the worst the link inputs into the link
       gates' enables and transmit counters), hold -68.6 ps (2,631 ends)
   * - flat timing, func FF
     - setup +112.2 ps, hold -44.2 ps (2,798 ends)
   * - flat timing, shift SS and FF
     - setup +239.0 ps; hold -76.3 ps and -54.8 ps
   * - clock tree, clk_core latency, SS / TT / FF
     - 1,137.9 / 814.0 / 629.6 ps against 600 (fail)
   * - clock tree, divided and exported clocks, SS
     - up to 1,164.3 ps against 715 (fail)
   * - clock tree, clk_core skew over the block, SS
     - 384.0 ps against 100 (fail): the vaults' dividers, clocked ahead of
       the gated tree by design
   * - crossing skew at each vault's converters and command registers
     - 12.8 to 34.4 ps over the corners and modes (pass, within the 40 ps
       aim)
   * - clock tree check, parasitics
     - fail: one leaf buffer in each vault (``clkbuf_leaf_314``) drives no
       sink, so it has no parasitics
   * - channels between vaults
     - 9.98 to 10.03 um (pass)
   * - SLVT share
     - vault 0%, top 16.0% (pass)
   * - idle against full-load standard-cell power, TT
     - 17.6% (14.87 of 84.64 mW; fail): the top draws 10.44 mW idle, of
       which 6.97 mW in its clock tree
   * - four-state reset, vault and top
     - pass: every control output known from cycle 24 after each of five
       resets
   * - scan shift, top
     - not run on this layout: the simulation of the 19,014-cycle shift
       needs 32 GB and would not fit beside the sign-off run; it passed
       on the layout of run 13, before the clock gates' test enables
       moved to ``scan_en``, and the vault's chains, which go through the
       same kind of gates, pass on this one

Every hold miss of flat timing is at the vaults' TSV read registers. Their
input budget counts from the mean clock arrival, and 5% OCV moves that by
about 55 ps over the 1.1 ns tree of the whole block; in the vault's own
sign-off, with its 0.4 ns tree, hold there passes. The fix is a hold
budget on the TSV read inputs in the vault's constraints that allows for
the top's tree, which was not made in this run.
