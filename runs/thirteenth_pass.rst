Thirteenth pass: trial build of the search ECO
==============================================

``make -j2 signoff NUM_THREADS=8 SIGNOFF_CORES=6`` started at 17:24 UTC in a fresh clone of commit 803c245
with an empty build folder. It is a trial: that commit still held the placeholder list of the ECO's moved
cells and the release 1.3 figures in ``runs/signoff.csv``.

Frozen levels
-------------

The partition's and the frozen top's stages were rebuilt from their own inputs, which the ECO does not
touch. The top's ``final.odb`` is byte for byte the twelfth pass's, and the partition's differs from it in
the database only, as in review finding T-14. Both sign-off runs passed every check but ``record`` (and the
top's ``levels``, which reads the partition's verdict)::

    FAIL  record       16 of 17 items passed, 0 s
            fail power_mw: 43.046, recorded as 52.395 (within 1.05)
    SIGNOFF FAIL cdr_quad (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

    PASS  ir           2 of 2 items passed, 507 s
            note: static, with ideal supplies: VDD at the 54 points of power.sources; VSS at the 54 points of power.sources
            fail power_mw: 199.87, recorded as 244.22 (within 4.88)
    SIGNOFF FAIL hornby_cdr (not signed off): 28 passed; failed: levels, record; not applicable: lock, frozen, rebuilt, faults

Both levels now take power and drop at the slow corner, for which the specification states each level's
share of the drop, so their power moved. The figures were recorded again in ``runs/signoff.csv`` after this
run. With the feed at the ends of every TopMetal2 strap, the frozen top drops 6.04 mV (0.559%) against its
16.2 mV, and the partition 4.36 mV (0.403%). Setup and hold of the frozen top are those of the twelfth pass
(+0.348 ns, +0.112 ns).

Search ECO
----------

The ECO stage repeated the trial on release 1.3's databases exactly up to routing: the same synthesized
netlist, 3,662 cells added, 1,738 dead cells swept, 336 and 183 unchanged cells moved aside, and 5,652 nets to
route, 19 of them trunks. Its detailed routing had 43,232, 18,097, 16,004 and 13,178 markers after its first
four iterations (the frozen top's routing: 13,206, 6,765, 6,613 and 248), crowded in the search engine's part
of the column (run record Search ECO on the frozen top). It was stopped at 20:00 UTC in its fifth iteration,
so the ECO'd top has no sign-off result from this build, and ``make handoff``, the self-tests and the
release runs were not run on it.
