Top: placement with the resized vault
=====================================

The top's die was derived again from the vault's abstract: 73 um of head,
four vaults of 205.2 um with 10 um channels, two rows of 103.7 um about a
60 um spine, 926 x 270 um. Synthesis gave 45,614 cells (16,708 registers).
Placement gave::

    worst slack max -1041.8
    tns max -1777845.2
    Design area 185314 um^2 75% utilization.

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - endpoint
   * - -644.9
     - ``scan_out[5]`` (chains 0 to 5 alike)
   * - -568.1
     - ``link3_tx_data[37]``
   * - -540.5
     - ``u_vault4/scan_in[2]``
   * - -524.2
     - ``u_rsp_xbar.reserved[5]``
   * - -318.8
     - ``tsv0_wr_data[198]`` (through the vault model)

The scan paths and the transmit data show a placement without guidance:
the link slices' port registers are not next to their west-edge pins, and
the chains run back and forth across the die. The top's floorplan needs
regions for the head, and its chains an order by location. This is open.
