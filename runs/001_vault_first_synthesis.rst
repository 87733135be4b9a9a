Vault: first synthesis and placement
====================================

The first synthesis of the full vault RTL (``CHAIN_ENTRIES`` 16, no clock-gate
inference) gave 57,201 cells, of them 14,176 registers, and 8,300 um2 of
standard cells beside 1,868 um2 of SRAM. The plan had sized the vault for
about 24,000 cells and 3,300 um2. With scan flops swapped in, the cells
needed 86% of the planned 154 x 77 um core before any repair, and global
placement stopped::

    GPL-0301: cells need 9,305 um2, the free rows hold 9,233 um2

The registers alone take 5,170 um2 as scan flops. The largest groups are the
two request lane buffers (3,072 bits, 12 flits of 128 bits a lane), the byte
masks of masked writes (1,024), the per-slot tags (512) and the response
lane buffers (512).

A throwaway 240 x 120 um copy of the floorplan placed the same netlist at
41% with a WNS of +22.6 ps on ``clk_core`` and all eight scan chains
complete, which showed that the RTL meets the clock and that only the
outline was wrong.

.. list-table::
   :header-rows: 1

   * - ``CHAIN_ENTRIES``
     - cells, clock gates inferred
     - registers
   * - 8
     - 34,300
     - 13,400
   * - 16
     - 37,100
     - 13,800
   * - 32
     - 42,200
     - 14,400

Each chain entry costs about 330 cells; the fixed cost is the lane
buffers, the slot fields and the data path. ``CHAIN_ENTRIES`` is set to 8,
the value nearest the 24,000-cell estimate, and clock-gate inference was
added to synthesis, which turns the storage multiplexers into gates.

Worst paths of the trial (``clk_core``, 1000 ps)::

    +22.6  u_chain.chain_head[60] -> u_chain.chain_head[60]   13 levels, wide OR over chains
    +36    u_chain.chain_head[93]
    +45.6  -> u_pipe.s2_uncorrect[0..1]                       syndrome decode
    +49    -> u_ingress.u_operand_sram.u_macro/wd_in[*]       SRAM setup at 920 ps

The chain head and the lane-buffer read in front of the operand SRAM were
then given registers of their own (run 5 shows them gone from the worst
list).
