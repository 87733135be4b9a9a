Vault: second whole sign-off run
================================

The vault was rebuilt from synthesis to GDS at commit ``5b7654f`` (its
RTL differs from the frozen one only in the arming of the assertions,
and its netlist is the same) and given a whole ``signoff run``. Every
check passes but the gate-level simulation::

    SIGNOFF OPEN vault (not signed off): 27 passed; open: gatesim;
      not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup, func, SS / TT / FF
     - +73.9 / +190.3 / +257.2 ps
   * - hold, func, SS / TT / FF
     - +20.0 / +13.8 / +9.1 ps
   * - setup, shift, SS
     - +779.0 ps
   * - utilization (sign-off)
     - 51.8% (8,673.5 um2 of cells and 1,924.8 um2 of SRAM in a
       20,612.6 um2 core)
   * - IR drop, VDD / VSS
     - 0.286% / 0.267% against 0.5%
   * - coverage
     - 1,282 of 1,282 lines, 522 of 522 branches
   * - mutants
     - 26 of 30 (86.7%), control 16 of 20 (80%)
   * - DRC, LVS, equivalence, crossings
     - pass
   * - gate-level simulation
     - synthesized netlist: 48 of 48 runs (12 tests from four starts);
       routed netlist: 44 of 48, test ``reset_core`` fails from every
       start (below)

Gate-level runs
---------------

Before this run no gate-level run passed. The testbench's top RTL starts
from a random state beside the netlist, and its assertions were armed by
the first cycle of core reset, which can be high by chance in the first
edges; Verilator also evaluates both arms of a conditional on a wide type,
so a read of a missing DRAM block added it to the image with random
contents. The assertions now wait for eight edges of core reset, and the
DRAM model tests ``exists()`` first. Both netlists are unchanged by it
(resynthesized and compared).

With the routed netlist ``reset_core`` stops at the same time from all
four starts, so it does not depend on the random state::

    [9515000] %Error: req_xbar.sv:211: Assertion failed in honeybee_tb.dut.u_req_xbar.unnamedblk17

The assertion bounds a request lane's free credits by the lane depth.
The test ends with a test-mode check, which raises ``test_mode`` for 40
cycles with ``scan_en`` low while the core runs. The scan step had joined
the test enables of the 1,834 clock gates that synthesis infers to
``test_mode``, so they all opened and their registers, whose enables live
only in the gates, loaded every cycle. In every vault the reset sequencer
stepped on and ``initial_left`` went from 0 to 15, 14, 13, so both lanes
returned credits from 9,511.5 ns, and the top's free count went from 12 to
13 at 9,514 ns::

    synthesized netlist:  SE of clockgate$_* on a constant 0   BENCH PASS
    routed netlist:       SE on test_mode                      credit_free 12 -> 13

The equivalence check holds ``test_mode`` low, so it could not see this.
With the test enables tied back to 0 in a scratch copy of the routed
netlist, ``reset_core`` passed from all four starts. The test enables now
join ``scan_en`` (design review R39), which opens the gates for shift only.
