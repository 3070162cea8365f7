Release check: make signoff with the release bars on both databases
===================================================================

This run tried the release procedure's last part on the results that
``route_p5`` and ``eco_r1`` had built: ``make signoff NUM_CORES=10
SIGNOFF_FLAGS=--release`` on a clean clone of commit 455628f whose
``build/`` held those results. Every stage key was current, so ``make``
rebuilt no stage. It wrote both databases' views again, ran ``signoff run
--release`` on the frozen database, then on the ECO database, and then the
project's own checks. It is not the release run, which must start from an
empty ``build/`` folder.

Sign-off, with the release bars (no open item allowed)::

    SIGNOFF PASS obs_analyzer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS obs_analyzer_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed on both (18 of 18 figures within 2% of
``runs/signoff.csv``). The frozen run took 26 minutes and the ECO run 25,
one after the other, as ``make signoff`` now runs them.

The project's own checks, in the same run::

    scan shift, frozen netlist       16 passed, 0 failed
    scan shift, ECO netlist          16 passed, 0 failed
    scan bad copies                  4 passed, 0 failed (broken chains, garbled list, missing netlist fail)
    four-state reset simulation      3 passed, 0 failed
    Floorplan check: 9 of 9 checks pass       (frozen: SLVT 692 of 110748, 0.6%)
    Floorplan check: 9 of 9 checks pass       (ECO: SLVT 753 of 111002, 0.7%)
    Floorplan cases: 0 of 9 did not fail as expected
    Banned cell check: 4 of 4 checks pass
    Frozen layout check: 5 of 5 checks pass
    Exit cases: 15 of 15 bad inputs fail as expected
    Variant cases: 0 of 4 did not fail as expected
    make signoff: passed

The whole run took 85 minutes. Since no stage was rebuilt, this run shows
that ``make signoff`` runs to its end in its new order and that both
databases meet the release bars; it does not show that an empty ``build/``
rebuilds them, which is left to the release run.
