Vault: outline from the first synthesis
=======================================

With clock gates inferred the vault came to 34,577 cells (13,785 registers)
and 8,253 um2, SRAM included. Placed in the planned 154 x 77 um core it
reached 82% utilization before the clock tree and hold repair, far from the
52% that the specification sets for the routed layout::

    worst slack max 34.9
    Design area 9726 um^2 82% utilization.

The outline was derived again from the measured area: 7,860 um2 of placed
cells after the scan swap, about 12% more for the clock tree and hold
repair, and 1,925 um2 of SRAM give 10,700 um2, which at 52% needs a core of
20,600 um2, or 203.0 x 101.5 um at 2:1.

.. list-table::
   :header-rows: 1

   * - figure
     - 154 x 77 um
     - 203.0 x 101.5 um
   * - utilization after placement
     - 82%
     - 47%
   * - WNS ``clk_core`` (ps)
     - +34.9
     - +47.9
   * - worst hold, ideal clocks (ps)
     - +12.3
     - +12.3

The worst path is now the Gray error counters (``u_pipe.u_corrected_count1``,
+47.9 ps), then the lock table's write data (+69.7 ps). The placed-design
check then ran on this database and failed on its first pass: the eight
scan end buffers that stitching adds had no supply connection
(``SUPPLY-OPEN scan_end_buffer0/VDD`` and 15 more). A ``global_connect``
after stitching mended it. The outline check passes; the utilization is
judged again on the routed layout.

The check's other failure was shown on a copy of the project whose
functional SDC named a port that does not exist; make stops on the line::

    [WARNING STA-0366] port 'no_such_port' not found.
