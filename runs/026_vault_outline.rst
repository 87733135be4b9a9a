Vault outline for the repaired RTL
==================================

The RTL repairs of run 28 added about 2,500 cells to the vault, and in the
203.0 x 101.5 um core frozen at RTL freeze the routed vault filled 57.2%
against the specification's 52%. These runs derive the outline again,
take both levels through their flows, and give both the whole sign-off
run. Every layout used 8 threads. A trial copy of run 30 at 6 and 7
threads gave the same routed DEF at both levels.

Outline
-------

The routed vault holds about 9,850 um2 of cells and taps beside 1,925 um2
of SRAM, which fill 52% of 22,650 um2. A first core of 212.98 x 106.38 um
(3,944 sites by 394 rows) routed at 52.0% by the target script, with
nothing to spare, and there the lock table SRAM at 0.26 of the width
(x = 56.45 um) left the router 279 faults at its pins ("pins or wires
hemmed in by obstructions or supply wires"). The SRAM now keeps the place
against the straps and tracks that it had in the frozen outline, in steps
of 4.32 um (x = 58.19 um), and the core is 213.84 x 106.92 um (3,960 sites
by 396 rows). The top grows with it to 996.19 x 333.45 um.

Scan
----

Run 28's flat timing missed setup by 51.7 ps on eight ends, each a vault's
lockup latch into its divider's scan input. The dividers take the entry
gate's output ahead of every other tree of the vault, so a bit from the
flop before them can't arrive early, and the latch only made a half-cycle
path through the top's whole tree: the launching falling edge, taken late,
and the capturing rising edge, taken early, reached vault 0's entry gate
1,004.8 and 802.3 ps after the pin. Chains now enter the dividers without
a latch, and flat timing reads +20.3 ps inside every vault.

Runs 29V and 29
---------------

Run 29V is the new outline with the spine budgets unchanged: 51.4%
utilization, setup +31.4 ps and hold +9.3 ps in its flow, no router
violation. The top on its views (run 29) took 48,212 cells in the sign-off
count and ended its flow at -81.8 ps::

    u_vault1/clk_core (vault)             956.2
    u_vault1/rsp_data[0] (vault)    610.2 1566.4   fanout 5, 17.8 fF, slew 146 ps
    ... AO33, six FAx1 carries, XOR, AND
    u_spine.g_column[1].g_pending[0].pending[6]/D  2089.6   slack -81.8

A column counts its vaults' unanswered headers from ``rsp_valid``,
``rsp_sop`` and the header in ``rsp_data`` through an adder ahead of its
register. In the larger vault the output registers stood about 12 um
further from the spine edge, and each output had a BUFx2 sized for the 2 fF of
the vault's constraints, so at the top's 17.8 fF the model's clock to
output grew from about 506 ps (run 28V) to 544 ps. The setup ECO's late
capture could not take the counts, whose launches had 108 ps to spare
against the 112 ps that it asks. The clock check on run 29 read
``clk_core`` latency 1,313.2 ps and skew 383.6 ps at SS.

Two synthesis settings were tried on run 29's views for the cell count:
the higher effort and the area goal each kept the build of the default
effort (48,212 cells), the first rating its own 0.2% worse.

Runs 30V and 30
---------------

The vault's spine outputs now get 250 ps, an output delay of 750 ps
(``d2e199b``). Run 30V synthesizes to 41,496 cells (41,364 before), fills
51.8%, and ends its flow at setup +0.9 ps and hold +8.0 ps. At 17.8 fF its
model gives ``rsp_data[0]`` about 464 ps. The top's synthesis on its placed
views takes 47,992 cells.

.. list-table:: Run 30's top through its stages, SS (ps)
   :header-rows: 1

   * - stage
     - setup
     - TNS
     - worst ends
   * - placement
     - +15.1
     - 0
     -
   * - clock tree
     - -94.1
     - -6,725
     - link slices' transmit counts and clock-gate enables
   * - global route and routing ECO
     - -73.4
     - -2,279
     - the same
   * - setup ECO, routed repair
     - -51.6
     - -1,054
     - link slices' clock-gate enables
   * - late capture of registers only, then the hold stages
     - -51.1, then -51.6
     - -833, then -892
     - the same
   * - late capture of clock gates too (``b8a3b4c``)
     - -22.0
     - -22
     - ``clockgate$_1982/ENA``
   * - then the hold stages (132, 68 and 192 buffers)
     - -33.3
     - -164
     - ``scan_in[0]`` into vault 0, clock-gate enables

The link slices' gate enables come from the link ports, whose budgets
count from the port registers' mean arrival, about 250 ps after the gates'
own clock, and the setup ECO now gives such a gate a later clock when the
registers behind it have the spare. The hold stages then padded the port
inputs that these ends share, and ``scan_in`` into vault 0 was left
between setup and hold. Its hold needs 249 ps after vault 0's pin, since
the chain's first flop is clocked about 330 ps after the pin, and its
setup allows 280 ps at most from the port, so the hold stage left
``scan_in[6]`` at -25.9 ps and ``scan_in[0]`` reads -33.3 ps of setup.

Sign-off runs
-------------

The vault's whole run (30V), with 7 cores, recorded in ``runs/signoff.csv``::

    FAIL  slack        41 of 42 items passed, 377 s
          fail hold/func/SS: -0.000323 ns (at least 0), rsp_credit[1] to u_egress.credit_pulse[1]$_DFF_P_/D
    FAIL  clocks       21 of 22 items passed, 1482 s
          fail port_skew/func/SS/clk_core: 0.06569 ns (at most 0.05), u_rd_convert.beat_data[167]$_DFFE_PP_/CLK at 0.3912, mean 0.3255
    PASS  drc          3 of 3 items passed, 2050 s
    PASS  mutants      2 of 2 items passed, 2254 s
    PASS  ir           2 of 2 items passed, 2264 s
    SIGNOFF FAIL vault (not signed off): 25 passed; failed: slack, clocks

Setup is +31.1 ps at SS and hold +3.5 and +1.6 ps at TT and FF. The
flow's last hold figure was +8.0 ps, and the command reads one credit
input 0.3 ps short at SS. The port register of the clocks check heads scan
chain 6 since the new outline's stitching, and is one of the read
converter's beat registers, clocked late for the crossings like the
scheduler's word registers, which the configuration already listed for
the same reason. With the beat registers listed too (``d640742``) a run of
the clocks check alone passes, 22 of 22. The hold miss stands in
``signoff/pending`` as ``vault:slack``. IR drop is 0.27%, mutants 26 of
30 with 15 of 20 control mutants, coverage 100% of lines and branches.

The top's whole run (30), with 7 cores and the vault's run beside it at
first::

    PASS  size         2 of 2 items passed, 47 s
    PASS  gatesim      24 of 24 items passed, 1202 s
    OPEN  mutants      1 of 2 items passed, 3093 s
    PASS  power        4 of 4 items passed, 4496 s
    PASS  electrical   13 of 13 items passed, 4807 s
    OPEN  slack        35 of 42 items passed, 4813 s
          fail setup/func/SS: -0.031672 ns (at least 0), scan_in[0] to u_vault0/scan_in[0]; 11 of 43708 endpoints miss
          fail hold/func/SS: -0.020865 ns (at least 0), scan_in[6] to u_vault0/scan_in[6]; 2 of 43626 endpoints miss
          fail hold/func/FF: -0.013087 ns (at least 0), link3_tx_ready to u_link_tx3.count[3]$_DFF_P_/D; 6 of 43626 endpoints miss
    PASS  ir           2 of 2 items passed, 5567 s
    PASS  drc          3 of 3 items passed, 8012 s
    PASS  lvs          7 of 7 items passed, 13721 s
    PASS  routing      6 of 6 items passed, 13889 s

The clocks, sdc, constrained and exceptions checks wait on the command's
audit of the constraints, which traces every input port in each mode. The
shift audit had ended and the functional one had written 2,088 of the 6,730
port entries of its second pass after four hours, at some 40 a minute, so the
run was stopped with no verdict on those four checks and no SIGNOFF
line.

IR drop reads 1.53% on VDD and 1.05% on VSS, and a run of the IR check
alone gave the same 1.53%, from whose report the IR target script adds the
two levels to 1.800% (limit 3%). Size passes at 47,992 cells,
and its pending row is removed; mutants stay at 25 of 30 with the same five
survivors and 20 of 20 control mutants. A first start of this run was
stopped after its size check failed on that stale row.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - run 30
     - run 28
   * - vault utilization
     - 51.8% (pass, band 50 to 54%)
     - 57.2%
   * - aspect, channels, SLVT at the top
     - 1.980, 10.03 um, 8.7% (pass)
     - 1.979, 10.03 um, 6.4%
   * - crossing skew, func SS / TT / FF
     - 57.0 / 43.2 / 35.8 ps (pass)
     - 55.2 / 40.5 / 31.7 ps
   * - crossing skew, shift SS / TT / FF
     - 53.7 / 42.0 / 36.3 ps (pass)
     - 52.8 / 35.4 / 25.3 ps
   * - ``clk_core`` latency, SS
     - 1,493.7 ps (fail)
     - 1,339.2 ps
   * - ``clk_core`` skew, SS
     - 433.3 ps (fail)
     - 482.1 ps
   * - divided and exported clocks' latency, SS
     - up to 1,521.9 ps (fail)
     - up to 1,362.0 ps
   * - flat timing, func SS
     - setup -33.5 ps on 10 ends, hold -25.6 ps (fail)
     - setup -51.7 ps on 8 ends, hold +17.5 ps
   * - flat timing, FF and shift
     - hold -10.0 ps at FF on 6 ends, shift as func (fail)
     - pass
   * - IR drop of both levels added
     - 1.800% (pass)
     - 1.512%
   * - idle power
     - 14.3% (13.30 of 92.87 mW)
     - 13.2%
   * - cells in the sign-off count of the top
     - 47,992
     - 48,191
   * - scan shift, top and vault
     - pass (top chains of 1,570 to 20,471 flops, 1,694 s)
     - pass
   * - four-state runs, both levels
     - pass from random starts, first reset at 9 cycles
     - pass

The tree of run 30 put the vault pins 994 to 1,049 ps after the block pin
against run 29's 797 to 842 ps, and every ``clk_core`` latency with them;
why the tree builder did so on run 30's netlist was not found. The flat
misses are the top's own (the scan inputs into vault 0, the link slices'
gates and, at FF, the transmit counts whose clocks the setup ECO delayed),
and inside every vault setup reads +20.3 ps.

Not run
-------

The top's clocks, sdc, constrained and exceptions checks (see above). The
early run of the CI test on the synthesized top, at ``d640742``, passes
sdc, constrained and exceptions, with ideal clocks. The top's figures
in ``runs/signoff.csv`` are still those of run 28, since run 30's run was
stopped before it wrote its own.
