Testbench: first runs on the RTL
================================

The twelve runs of the top-level testbench were first run on the full RTL
in Verilator. Eleven passed. ``test=reset_ring`` failed at cycle 603::

    BENCH FAIL: ring frame header 0000 left without its data word

The specification had said that the ring takes a frame from the third
``clk_ring`` edge after ``rst_ring_n`` rises. A node's reset flop falls on
the third edge and the node takes words from the fourth, and a node whose
synchronizer sees the rise one edge later starts on the fifth. The first
frame then lost its header at one node, and the alternation of header and
data words was off from there on. The specification now gives the fifth
edge, and the testbench sends the first frame there. All twelve runs pass
at both levels::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        16 of 16 items passed, 87 s
    figures: bench_cycles=3494 bench_vault_ops_per_kcycle=363.1 bench_bitwrite_ops_per_kcycle=250

The sustained workload reads 363 operations per 1000 cycles for the
slowest vault against the target of 500. Single-kind streams reach 500 for
writes, masked writes and dual adds, and about 430 for plain reads, which
the response credit loop limits. The mix is open.

The first mutant run at the top caught 22 of 30 mutants over all modules
(73% against 85%); the control mutants passed. The survivors are in the
row chains' precharge-all, one lane's request credit check, the Gray to
binary conversions of long counters, the refresh interval taken during a
ring reset, the link slice's clock-gate term, a reset synchronizer's first
stage and a clock gate's test pin. Better tests are being written for them.
