Release 1.1: the release run
============================

This is the release run of 1.1. A clean clone with ``build/`` linked to an
empty folder runs ``make signoff SIGNOFF_FLAGS=--release NUM_CORES=14``,
one session after another, each starting again from the stages that are
done. Its synthesis, floorplan and placement stages ran at commit ccb5ecc,
and their stage keys are unchanged since then. The clone was brought
forward to commit 94876f5 for the scan chain ends, which changed the clock
tree stage, and that stage ran at 94876f5. The route and the routed repair
ran at commit 1735019, whose changes from 94876f5 are records only. The
closing ECO, the final report, the variant kit and the ECO ran at commit
f208741, after a change to the closing ECO (below). The release's sign-off
ran at commit 9418994, which adds only the ECO database's recorded figures
and ``signoff/pending``.

Frozen database
---------------

.. image:: release_1_1.png
   :width: 480

The global route had no overflow (823 mm of routing demand, 19.8% of the
resources), and the repair after it added 91 hold buffers. The first
detailed route took 101 minutes on 14 threads and ended clean at
638.4 mm::

    [INFO DRT-0199]   Number of violations = 0.
    Elapsed time: 1:41:07[h:]min:sec. CPU time: user 72449.03 sys 1597.03 (1220%). Peak memory: 38300296KB.

The routed repair read the first route's extraction, found setup met and
738 hold misses at FF (worst -4.5 ps), and added 803 hold buffers and 3
buffers on two slew misses. The flow then removed every signal wire and
routed all nets again from their guides::

    before  slow  setup WNS     12.9  TNS       0.0  hold WNS     24.1  TNS       0.0
    before  fast  setup WNS    233.1  TNS       0.0  hold WNS     -4.5  TNS     -69.4
    cells before repair 115600, after 116406, new or changed 806
    detailed route attempt 1: 110129 nets routed around 0 held, 98.1 minutes, 0 violations
    detailed route: signal nets 110224, wires changed 47786, at the end 0 router violations and 0 check faults

The new route gave 62,438 nets (57%) exactly the wires that they had
before, so a route of every net from kept guides moves fewer wires than
its name suggests. At commit 1735019 the closing ECO had nothing to do at
its 15 ps margin::

    before  slow  setup WNS     15.1  TNS       0.0  hold WNS     23.9  TNS       0.0
    before  fast  setup WNS    231.0  TNS       0.0  hold WNS      6.4  TNS       0.0
    threshold-voltage swaps 0, of them for hold 0; no cell moved

Sign-off then found five pins over the 288 ps slew target (below), and the
closing ECO was given a slew step at commit 883134e. Built again at
f208741, it swapped the one driver of those pins and left setup and hold
as they were::

    route_eco: _121770_ from OA21x2_ASAP7_75t_R to OA21x2_ASAP7_75t_L for slew
    route_eco: pins over 288.0 ps of slew, 5 before and 0 after
    route_eco_apply: 1 swaps, 110129 nets with wires before and after

``tools/hold_buffers.py`` on the final database:

=====================  ===================  ===============
hold buffers           1.0, global route    1.1, final
=====================  ===================  ===============
shift only             2,099                200
shift and functional   320                  20
functional             1,444                2,267
SRAM inputs            594                  698
all                    4,457                3,185
=====================  ===================  ===============

1.0's final database is not on this machine, so its counts are those of
its global route (``runs/route_p6.rst``). Of the 200 shift-only buffers,
19 serve a hop between sibling leaves, 141 a hop between branches and 40
a scan input port.

Recording sign-off, frozen database
-----------------------------------

The frozen database's figures had moved from those in ``runs/signoff.csv``
(the recorded wire length is 627.0 mm, and this route has 639.2 mm, at
the edge of the record's 2% band). So ``make signoff`` was stopped once the
final stage was done and started again with ``SIGNOFF_FLAGS='--release
--record'``, which ``signoff`` refused, because a release must compare its
figures with the record, and the record is written by a run of its own::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So ``signoff run signoff/obs_analyzer.toml -j 14 --record`` ran on the
frozen database in the clone (40 minutes). It passed every check and
wrote the frozen database's figures into ``runs/signoff.csv``::

    SIGNOFF PASS obs_analyzer: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` had nothing to compare in the clone's folder, and ``record`` wrote
16 figures instead of comparing them. Its figures are in the table of 1.0
against 1.1 below.

The worst pin slew misses the 288 ps that the release aims at (10% under
the limit): 294.5 ps at SS on ``large_net_buffer_660/A``. Its net
(``_063709_``, 95 um) is driven by an ``OA21x2``, the largest OA21 of the
kit, and carries seven ``BUFx10`` cluster buffers that the large-net split
put on it, plus eight other buffers. The routed repair judged it on the
first route's wires, and the new route of every net after the repair moved
it past 288 ps. A timing run of its own on sign-off's SS extraction,
with the transition limit set to 288 ps, found five pins over it, all
loads of that net::

    large_net_buffer_660/A                288.00  294.54   -6.54 (VIOLATED)
    large_net_buffer_661/A                288.00  294.45   -6.45 (VIOLATED)
    large_net_buffer_664/A                288.00  293.82   -5.82 (VIOLATED)
    large_net_buffer_665/A                288.00  292.14   -4.14 (VIOLATED)
    large_net_buffer_663/A                288.00  289.67   -1.67 (VIOLATED)

The worst slews at TT and FF are 236.9 ps and 238.3 ps.

The closing ECO now gives the driver of each pin over 288 ps a faster
flavour, where hold keeps its margin (``flow/scripts/route_eco.tcl``). A
trial of that script on this run's repaired database, outside the clone,
swapped one cell and left no pin over 288 ps, with setup and hold as
before, as the rebuilt stage then did::

    route_eco: _121770_ from OA21x2_ASAP7_75t_R to OA21x2_ASAP7_75t_L for slew
    pins over 288.0 ps of slew 5 before and 0 after
    threshold-voltage swaps 1, of them for hold 0 and for slew 1; no cell moved

The first run of that trial stopped in the closing ECO's hold step, before
the new code, with an error that names a keyword that the script does not
contain (``[ERROR STA-0563] find_timing_paths -slack_marner is not a known
keyword or flag``). The same script ran through in the next run, and the
script without the change did too, so the cause is not known. The change
alters the closing ECO stage, so the release run built the frozen database
again from that stage (above). A swap of one cell's threshold voltage moves
none of the recorded figures by 2%, so the frozen record was not written
again, and the release's sign-off compared the rebuilt database with it
(18 of 18 figures within 2%, below).

The hold buffers and port skew show the scan order after the tree: 200
shift-only hold buffers against 2,099 in 1.0's global route, and the port
skew down from 44.2 ps on the ``route_p8`` trials to 29.0 ps. The port
register furthest from the mean is now ``u_ctrl.commit_at[27]``, 29.0 ps
early (0.2966 ns against a mean of 0.3256 ns).

ECO database
------------

.. image:: release_1_1_eco.png
   :width: 480

``make eco NUM_CORES=14`` took the rebuilt frozen database through the late
kit update in 113 minutes, in one round. The variant kit names 244 banned
cells, and the frozen database has no instance of any of them::

    replace_banned: 244 banned cells in the variant kit
    replace_banned: 0 banned instances found in the frozen database

The routed repair on the variant's extraction of the frozen route found
setup 27.7 ps short at SS on 38 endpoints, and 4 pins over the slew limit
less its 10% margin::

    before  slow  setup WNS    -27.7  TNS    -258.2  hold WNS     25.8  TNS       0.0
    before  fast  setup WNS    229.8  TNS       0.0  hold WNS      3.6  TNS       0.0
    before  max slew violations 4, max capacitance violations 0

It put 10 buffers on 8 nets for slew, swapped the threshold voltage of 21
cells and the pins of 7 for setup (+12.4 ps on its estimate), and added 25
hold buffers. The flow then routed every net again from its guides::

    cells before repair 116406, after 116441, new or changed 56
    detailed route attempt 1: 110164 nets routed around 0 held, 90.0 minutes, 0 violations
    detailed route: signal nets 110259, wires changed 45696, at the end 0 router violations and 0 check faults

The closing ECO on the new route's extraction swapped 11 cells, one of
them (``u_separation.op_observation[30]``, SDFHx1 L to SL) for slew::

    before  slow  setup WNS      1.2  TNS       0.0  hold WNS     25.9  TNS       0.0
    before  fast  setup WNS    228.9  TNS       0.0  hold WNS      9.5  TNS       0.0
    after   slow  setup WNS     15.5  TNS       0.0  hold WNS     25.9  TNS       0.0
    after   fast  setup WNS    228.9  TNS       0.0  hold WNS      9.5  TNS       0.0
    pins over 288.0 ps of slew 4 before and 0 after
    threshold-voltage swaps 11, of them for hold 0 and for slew 1; no cell moved

With no slew miss left, the recipe stopped after its first round. The ECO
database keeps 64,563 of its 110,259 signal nets' wires exactly as the
frozen database has them. ``tools/hold_buffers.py`` counts 202 shift-only
hold buffers, 20 for shift and functional paths, 2,290 functional, 698 on
SRAM inputs and 3,210 in all.

``signoff run signoff/obs_analyzer_eco.toml -j 14 --record`` ran on the ECO
database (41 minutes) and wrote its figures into ``runs/signoff.csv``, in
place of release 1.0's::

    SIGNOFF PASS obs_analyzer_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Its worst pin slew is 284.0 ps at SS (``_075702_/B``), 243.9 ps at TT and
251.2 ps at FF, each under the 288 ps target.

1.0 against 1.1
---------------

Each figure is signoff's on its own extraction, from the release's
sign-off runs below, except where a note says otherwise. At the precision
shown they equal those of the recording runs above, except the frozen
database's worst pin slew, which the closing ECO's slew swap took from
294.5 ps to 287.4 ps. The 1.0 figures are those of
``runs/release_1_0.rst``.

=================================  =============  =============  =============  =============
figure                             1.0 frozen     1.1 frozen     1.0 ECO        1.1 ECO
=================================  =============  =============  =============  =============
setup at SS, func                  +14.0 ps       +15.1 ps       +9.1 ps        +15.5 ps
setup at SS, shift                 +339.2 ps      +336.8 ps      +320.6 ps      +318.3 ps
hold at SS                         +16.2 ps       +29.4 ps       +18.4 ps       +29.8 ps
hold at TT                         +9.3 ps        +16.6 ps       +14.3 ps       +17.4 ps
hold at FF                         +2.9 ps        +6.4 ps        +7.3 ps        +9.5 ps
worst pin slew (limit 320 ps)      284.6 ps (FF)  287.4 ps (SS)  319.1 ps (FF)  284.0 ps (SS)
clock pin slew at TT               33.9 ps        32.1 ps        41.3 ps        34.5 ps
port skew at SS, ``clk``           33.8 ps        29.0 ps        37.4 ps        32.2 ps
IR drop, VDD                       1.66%          1.66%          1.61%          1.61%
IR drop, VSS                       1.38%          1.38%          1.33%          1.33%
power on the workload              106.4 mW       106.6 mW       106.9 mW       107.0 mW
cell area                          15,379 um2     15,372 um2     15,405 um2     15,375 um2
placed instances                   110,748        109,829        111,002        109,864
hold buffers, shift only           2,099 (a)      200            not counted    202
hold buffers, shift and func       320 (a)        20             not counted    20
hold buffers, functional           1,444 (a)      2,267          not counted    2,290
hold buffers, SRAM inputs          594 (a)        698            not counted    698
hold buffers, all                  4,457 (a)      3,185          not counted    3,210
wire length                        624.3 mm       639.2 mm       624.6 mm       639.1 mm
make signoff, both databases       337 min (b)    531 min (c)    same run       same run
=================================  =============  =============  =============  =============

(a) 1.0's final databases are not on this machine, so its hold buffers are
counted on its global route (``runs/route_p6.rst``), and its ECO database's
are not counted. (b) One run of ``make signoff`` for both databases, on 10
cores. (c) The sum of the stages of this run, on 14 cores (Time, below).

Release sign-off
----------------

At commit 9418994 the clone ran ``make signoff SIGNOFF_FLAGS=--release
NUM_CORES=14``. Every stage key was unchanged, so it wrote both databases'
views and ran ``signoff run --release`` on each, then the project's own
checks. Both configurations passed with the release bars, and the record
check found all 18 figures of each within 2% of ``runs/signoff.csv``::

    SIGNOFF PASS obs_analyzer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS obs_analyzer_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

This time ``lock`` had a lock to compare with, and found none of its 106
files changed. The ECO's figures
are exactly those of its recording run. The frozen database's figures are
those of its recording run, apart from the worst pin slew at SS, which is
now 287.4 ps on ``_087712_/B2``, a pin of another net, 0.6 ps inside the
288 ps target. TT and FF stay at 236.9 ps and 238.3 ps.

Own checks
----------

``make signoff`` ran the project's own checks after both sign-off runs::

    scan shift, frozen netlist       16 passed, 0 failed
    scan shift, ECO netlist          16 passed, 0 failed
    scan bad copies                  4 passed, 0 failed (broken chains 3 8 11 15, garbled list, missing netlist fail)
    four-state reset simulation      3 passed, 0 failed
    Floorplan check: 9 of 9 checks pass       (frozen: SLVT 642 of 109829, 0.6%)
    Floorplan check: 9 of 9 checks pass       (ECO: SLVT 678 of 109864, 0.6%)
    Floorplan cases: 0 of 9 did not fail as expected
    Banned cell check: 4 of 4 checks pass     (ECO: 0 of 109872 instances, 0 of 1522524 GDS references)
    Frozen layout check: 5 of 5 checks pass
    Exit cases: 15 of 15 bad inputs fail as expected
    Variant cases: 0 of 4 did not fail as expected
    make signoff: passed

Most of these checks also ran by hand on both databases before the
release run, with the same results.

Before the release run, the frozen layout check also ran against release
1.0's global-route database, kept from an earlier build. 1.0's final
database and its LEF abstract are no longer on this machine, and no stage
after the global route moves a pin, an SRAM, a blockage or the outline::

    PASS die and core area
    PASS SRAM placement
        8 SRAMs: 1 fakeram7_128x64, 7 fakeram_256x128
    PASS pin shapes
        555 pins with 579 shapes
    PASS placement blockages
    PASS routing obstructions
    Frozen layout check: 5 of 5 checks pass, 6.2 s

Time
----

On 14 cores, from the stage stamps and logs. Each session ended with every
run stopped, so the run was started again from the stages that were done,
and attempts that were stopped by a session's end or by a change of the
flow (``runs/route_p8.rst``) are not counted.

===================================================  ========
step                                                 time
===================================================  ========
synthesis to detailed placement                      37 min
clock tree and scan order                            17 min
global and detailed routing                          129 min
routed repair, with a route of every net             108 min
closing ECO and final report, at f208741             13 min
variant kit and ECO, one round                       113 min
views, both sign-off runs and the own checks         114 min
all                                                  531 min
===================================================  ========

The last step is the ``make signoff`` that found every stage done
(``/usr/bin/time``: 1:53:35, exit status 0, largest process 13.3 GB). The
first detailed route took 101 minutes and the route after the repair 98
minutes, and they needed up to 38.3 GB, so they ran alone.

What was not run
----------------

The flow's own ``make lvs``, which fails as installed (signoff's LVS passed
on both databases). 1.0's ECO database is not on this machine, so its hold
buffers are not counted. The cause of the longer detailed routes of 1.1
(about 100 minutes on 14 threads, against 47 to 59 minutes on 10 threads
in 1.0) was not looked into. The whole run does not fit in one session of
eight hours, so ``make signoff`` was not run in one piece.
