Release 1.0: make signoff from an empty build folder
=====================================================

This is the release run. A clean clone of the repository, with ``build/``
linked to an empty folder, ran ``make signoff NUM_CORES=10
SIGNOFF_FLAGS=--release``. It rebuilt the frozen database from the RTL
through synthesis, floorplan, placement, clock tree, routing, the routed
repair, the closing ECO and the final report, wrote its views and ran
``signoff run --release`` on it. It then built the variant kit, ran the ECO
on the new frozen database in two rounds, wrote the ECO's views, ran
``signoff run --release`` on the ECO database, and ended with the project's
own checks of both databases.

The clone started at commit f41a30c and was brought forward to commit
7a4b64e before its first sign-off run. The commits between them changed
only ``README.rst``, which no stage and no check reads, so every figure
below belongs to commit 7a4b64e.

Sign-off
--------

Both configurations passed with the release bars, in which no item may be
open::

    SIGNOFF PASS obs_analyzer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS obs_analyzer_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed on both (18 of 18 figures within 2% of
``runs/signoff.csv``). No view is committed, so ``rebuilt`` has nothing to
compare, the block has no hardened level below it, and no fault is
planted.

Both databases came out equal to the ones that ``route_p5`` and ``eco_r1``
built. The final netlist and DEF of each have the same checksum as before,
and so do the ECO's repair and closing reports of both rounds::

    6_final.v     frozen  015282cb4e574d04d2416081437686ee  equal
    6_final.def   frozen  8064ee484b9ccd0ba9e493d665b500f4  equal
    6_final.v     ECO     5151723272a00d85883e73a65f8bc792  equal
    6_final.def   ECO     6b24e177182ada2f1e56c07793b4cc90  equal

The figures of ``runs/route_p5.rst`` and ``runs/eco_r1.rst`` therefore
stand for release 1.0. Note that the second ECO round of ``eco_r1`` was
run by hand with the recipe's commands. Here ``make`` ran it by itself
and gave the same database.

===============================  ===============  ===============
figure (signoff, this run)       frozen           ECO
===============================  ===============  ===============
setup slack, SS, func            +14.0 ps         +9.1 ps
setup slack, SS, shift           +339.2 ps        +320.6 ps
hold slack, SS / TT / FF         +16.2 / +9.3 /   +18.4 / +14.3 /
                                 +2.9 ps          +7.3 ps
worst pin slew, FF (max 320)     284.6 ps         319.1 ps
clock pin slew                   33.9 ps          41.3 ps
port skew                        33.8 ps          37.4 ps
IR drop, worst rail              1.66%            1.61%
power                            106.4 mW         106.9 mW
placed instances                 110,748          111,002
cell area                        15,379 um2       15,405 um2
wire length                      624.3 mm         624.6 mm
DRC, router violations           0, 0             0, 0
update time, workload run        46,016 cycles    46,016 cycles
===============================  ===============  ===============

Own checks
----------

The project's own checks ran after both sign-off runs, as ``make signoff``
orders them::

    scan shift, frozen netlist       16 passed, 0 failed
    scan shift, ECO netlist          16 passed, 0 failed
    scan bad copies                  4 passed, 0 failed (broken chains, garbled list, missing netlist fail)
    four-state reset simulation      3 passed, 0 failed
    Floorplan check: 9 of 9 checks pass       (frozen: SLVT 692 of 110748, 0.6%)
    Floorplan check: 9 of 9 checks pass       (ECO: SLVT 753 of 111002, 0.7%)
    Floorplan cases: 0 of 9 did not fail as expected
    Banned cell check: 4 of 4 checks pass     (ECO: 0 of 111010 instances, 0 of 1517467 GDS references)
    Frozen layout check: 5 of 5 checks pass
    Exit cases: 15 of 15 bad inputs fail as expected
    Variant cases: 0 of 4 did not fail as expected
    make signoff: passed

Time
----

On 10 cores, from the stage stamps:

===================================  ========  ========
step                                 end       time
===================================  ========  ========
start                                17:07
synthesis to detailed placement      17:30     23 min
clock tree                           17:37     7 min
routing                              18:36     59 min
routed repair                        19:31     55 min
closing ECO and final report         19:37     6 min
views and sign-off, frozen           20:03     26 min
variant kit and ECO, two rounds      21:56     113 min
views and sign-off, ECO              22:26     30 min
own checks                           22:43     17 min
===================================  ========  ========

The whole run took 5 hours 37 minutes (``/usr/bin/time``: 5:36:39, exit
status 0), and its largest process held 39.4 GB.

What was not run: the flow's own ``make lvs``, which fails as installed
(signoff's LVS passed on both databases). ``signoff/pending`` holds no
row. The weaknesses that ``README.rst`` lists still hold, among them the
ECO's worst pin slew at 0.9 ps inside its limit and the two mutants that
no test at the ports can reach.
