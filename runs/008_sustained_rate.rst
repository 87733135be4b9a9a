Sustained workload: from 363 to 496
===================================

The first workload run gave ``FIGURE vault_ops_per_kcycle 363.1``, although
writes, masked writes and adds alone each reached 500 and plain reads about
430. A probe in a private build counted, in vault 0 during its window of
591 cycles, 200 slot pairs with an operation and 95 with nothing to issue;
the operations were still being placed in a chain (48), in the lock pipe
(27) or in the grant list (11). Ingress asked for the operand SRAM 290
times and was refused 140 times, and header pops waited 130 times behind
the grant list's header reads and 162 times behind a lane whose write
waited for the port. Response credits and the spine were not the limit.

Every operation needs the single-port operand SRAM twice, the header SRAM
twice and the lock table twice, so at 500 all three are busy every cycle
and every lost cycle is lost rate.

.. list-table::
   :header-rows: 1

   * - change
     - figure
     - vault cells
   * - none
     - 363.1
     - 34,577
   * - header writes ahead of grant-list reads
     - 402.8
     - about the same
   * - and a posted operand write register per lane
     - 463.9
     - 36,052
   * - and the direct grant (an idle entry's acquire goes straight to the
       row chains with its address and kind, no header read)
     - 480.7 (on a frozen top)
     - 
   * - and the quick release (no table pass while no entry has a queue)
     - 496.3
     - 36,503

Tried and dropped: a 20-entry response queue (491.4) and posting writes
ahead of egress reads (406.1). The quick release and the direct grant were
added to the lock-table pipeline model, which passes; four broken variants
of them fail. The last loss is in vaults 1 and 3 (401 cycles for 200
operations against 398), where their request lanes run empty for a few
cycles. The target of 500 is not reached and stands in
``signoff/pending``.
