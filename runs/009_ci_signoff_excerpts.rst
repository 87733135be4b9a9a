Sign-off excerpts of the CI run
===============================

``make test`` from a clean clone of commit ``bcb6d8e``, and again of ``5b95ae2``, with an empty home
folder ran in 24 minutes, each sign-off run on seven cores. The lock check reads N/A
there, since a clean clone has no copy of the locked limits to compare
against; in the working tree ``signoff lock`` passes.

Top, function checks::

    PASS  design       14 of 14 items passed, 11 s
    PASS  bench        16 of 16 items passed, 103 s
    PASS  coverage     3 of 3 items passed, 112 s
    OPEN  mutants      1 of 2 items passed, 592 s
            fail all: 83.333 % (at least 85), 25 of 30 caught

Vault, function checks::

    PASS  design       14 of 14 items passed, 11 s
    PASS  coverage     3 of 3 items passed, 123 s
    PASS  bench        16 of 16 items passed, 124 s
    PASS  mutants      2 of 2 items passed, 396 s

Placed vault::

    placed-design failures: 0        (func and shift)
    equivalence of vault: exit 0 after 31 s

Early sign-off, vault on its placed DEF and top on its netlist::

    PASS  placement    2 of 2 items passed, 18 s
    PASS  exceptions   3 of 3 items passed, 244 s
    PASS  constrained  19 of 19 items passed, 244 s
    PASS  sdc          21 of 21 items passed, 246 s
    figures: timed_endpoints=58286 exceptions=18 excepted_endpoints=11688 max_delays_ns=3 multicycles=10

Not run: gate-level simulation, the netlist checks (size, equiv, rtl,
structure, crossings), every layout, timing and deck check, power and IR
drop. They need the routed levels.
