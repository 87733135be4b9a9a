Request targets, link ports on the free clock and the top's timing ECO
======================================================================

Run 21's sign-off read setup -164.8 ps at func SS, from link 2's request
bus register into the lane inputs of vaults 5, 1 and 0, and its audit of
the functional constraints stopped at the 180-minute time-out, so the
clocks, sdc, constrained and exceptions checks had no verdict. This run
made one RTL change for the requests, gave the top a whole sign-off run
with a longer time-out, and, beside that run, made a second RTL change and
a timing ECO stage, which were judged by the flow's own timing. Every
layout used 8 threads and the vault of run 20, whose views are unchanged.

Changes
-------

* RTL (``980d2fc``, R46): the head decodes each link's target vault lane
  ahead of its bus register, 16 register bits a link, and the column 2
  relay loads on a register of its own. The old ``bus_valid`` register
  drove the compares of both west columns and the relay's 128 load
  enables, so its net ran east to column 2 and back (about 670 um for a
  pin 352 um from the head). Testbench figures are unchanged (496.3).
* Sign-off configuration (``91226f3``): ``patience = 6``. A trace from one
  input port took about 2.2 s on run 21's layout (measured on 12 ports
  with the command's own settings), and the audit traces from each of the
  2,857 input ports twice.
* Place-and-route hooks (``176248d``, ``c48f7c0``): the tool's own
  commands and options leave the layout scripts for ``tools/``. The vault
  rebuilt from scratch gives the same DEF, SPEF, netlist and views, and a
  GDS that differs only in its time stamps.
* RTL (``b50880d``, R38): the receive port registers run on ``clk_core``
  ahead of the slice's gate, so the gate's enable comes from registers
  alone. Testbench figures are unchanged.
* Timing ECO stage (``4200da7``, ``fba8474``): after the routing ECO, on
  extracted wires at SS and FF, the cells on paths under 15 ps take their
  SLVT twins, the tool's routed repair sizes and buffers what still
  misses, and each hold miss under 10 ps at FF gets a delay buffer where
  its setup keeps 40 ps.

Top builds
----------

A is commit ``980d2fc`` and went through the whole sign-off run. B put a
buffer on each vault's control outputs at placement; E is commit
``b50880d`` (the link ports on ``clk_core``) through the routing ECO; D
and J are A and E with versions of the timing ECO stage. Each build comes
from one synthesis: 48,672 cells for A and B, 48,695 for E.

.. list-table::
   :header-rows: 1

   * - stage, WNS / TNS ps
     - A
     - B
     - E
   * - placement, ideal clocks
     - +15.6 / 0
     - +22.5 / 0
     - -185.5 / -7,191
   * - tree, repaired
     - -55.6 / -943
     - -34.3 / -636
     - -51.7 / -177
   * - global route, after repair
     - -79.9 / -1,939
     - -96.9 / -21,036
     - -127.8 / -21,835
   * - router violations at the end
     - 0
     - 0
     - 0
   * - final, extracted, SS
     - -27.6 / -92, hold +3.3
     - -79.6 / -4,948, hold +19.4
     - -26.3 / -333, hold -1.2 (with D's ECO stage)
   * - area um2 (utilization)
     - 190,126 (65%)
     -
     - 189,984 (65%)

B's buffers cost nothing on their own paths, but its tree put the link
slices about 166 ps before the mean arrival, and its link inputs missed by
up to 80 ps; it was dropped. E's placement missed by 185 ps on the
response bus from column 3 to link 0's landing slots, which repair on
global routes took only to -128 ps. E has no path into a link gate's
enable among its misses.

Timing ECO
----------

.. list-table::
   :header-rows: 1

   * - build, stage
     - setup SS
     - TNS
     - hold
   * - A, after routing
     - -27.4
     - -88.4
     - -8.8 (FF)
   * - D = A with SLVT twins, vault pin buffers and hold buffers
     - -20.2
     - -37.5
     - +7.5 (SS), +4.2 (FF, before fill)
   * - E, after routing
     - -92.7
     - -3,014
     - -6.1
   * - E with SLVT twins alone
     - -26.1
     - -426
     - -6.1
   * - J = E with the committed stage
     - +9.1
     - 0
     - +2.3 (SS), +11.6 (TT), -0.1 (FF)

D left the two link gates' enables (-20.2 ps) and nothing else; J, with
the link change, meets setup everywhere. J's one hold miss,
``link0_tx_ready`` into ``u_link_tx0.count[0]`` at -0.1 ps at FF, keeps
16.5 ps of setup, less than the 40 ps that the stage asks before it adds a
delay cell. Two other versions were tried on E and dropped: repair on
global-route parasitics of the failing paths alone read them 64 ps worse
than extraction and gained little (-22.0 ps, 126 hold buffers), and the
tool's routed repair with its electrical pass rebuffered 10,869 nets and
was stopped.

Sign-off run of A
-----------------

Run 22 is the whole sign-off run of top A at commit ``91226f3``, with the
vault's whole run of the same commit (SIGNOFF PASS, 27 checks, recorded).
It started at 08:10 and was still in the audit of the functional
constraints when this record was written. The static timing runs had
finished:

::

    setup/func/SS  -0.0317 ns  u_clock_reset.u_link_gate1.u_icg/ENA  from link1_rx_valid
                   -0.0301 ns  u_clock_reset.u_link_gate3.u_icg/ENA  from link3_rx_valid
                   -0.0139 ns  u_spine.g_column[2].g_pending[0].pending[6]  from u_vault2/rsp_sop[0]
                   -0.0050 ns  u_clock_reset.u_link_gate0.u_icg/ENA  from link0_rx_valid
    hold/func/FF   -0.0011 ns  u_vault0/scan_in[0]  from scan_in[0] (the same in shift)

These are the classes that the link change and the ECO stage take on (J
above). Sign-off has not been run on J.

Own checks on A
---------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset, both levels
     - pass
   * - clock tree, flat
     - clk_core latency 1,224.8 ps at SS (limit 600), skew 412.7 ps (limit
       100); crossing skew 12.8 to 30.6 ps (aim 40); fail
   * - flat timing
     - func SS setup -126.2 ps on 751 ends (the link gates' enables, link
       inputs into the response crossbar's slot counts and the receive
       port registers), hold +0.4 ps; func FF hold -15.2 ps; shift hold
       -16.4 ps at SS and -22.5 ps at FF; fail
   * - utilization, aspect, channels
     - 52.4%, 1.979, 10.03 um; pass
   * - SLVT share
     - vault 0.0%, top 12.6%; pass
   * - idle power
     - 18.1% (14.88 of 82.14 mW at TT); fail

Flat timing counts the port budgets from the mean clock arrival over the
registers of both levels, later than the top's own, so the link inputs
have less time there than in the top's sign-off.

Not run
-------

Sign-off of the committed head (E's RTL with the ECO stage) was not run,
nor the vault's whole run at that commit, which the top's levels check
needs since ``rtl/top/link_rx.sv`` changed. The scan shift simulation on
A's layouts and the IR target script, which needs both sign-off reports,
had not finished when this record was written.
