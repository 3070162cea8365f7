Release 1.1: the release run
============================

This is the release run of 1.1, in progress. A clean clone with ``build/``
linked to an empty folder runs ``make signoff SIGNOFF_FLAGS=--release
NUM_CORES=14``, one session after another, each starting again from the
stages that are done. Its synthesis, floorplan and placement stages ran at commit
ccb5ecc, and their stage keys are unchanged since then. The clone was
brought forward to commit 94876f5 for the scan chain ends, which changed
the clock tree stage, and that stage ran at 94876f5. The route and the
stages after it ran at commit 1735019, whose changes from 94876f5 are
records only. The frozen database was
complete, with the figures below, and a later change to the closing ECO
(below) makes the release run build it again from that stage. The ECO
database is not built yet.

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
its name suggests. The closing ECO then had nothing to do at its 15 ps
margin::

    before  slow  setup WNS     15.1  TNS       0.0  hold WNS     23.9  TNS       0.0
    before  fast  setup WNS    231.0  TNS       0.0  hold WNS      6.4  TNS       0.0
    threshold-voltage swaps 0, of them for hold 0; no cell moved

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

Sign-off
--------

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
16 figures instead of comparing them. This is not yet the release's own
sign-off run, which must compare with the new record.

=================================  ==================  ==================
frozen database, sign-off          1.0                 1.1
=================================  ==================  ==================
setup at SS, func                  +14.0 ps            +15.1 ps
setup at SS, shift                 +339.2 ps           +336.8 ps
hold at SS, TT and FF              +16.2, +9.3,        +29.4, +16.6,
                                   +2.9 ps             +6.4 ps
worst pin slew (limit 320 ps)      284.6 ps (FF)       294.5 ps (SS)
clock pin slew at TT               33.9 ps             32.1 ps
port skew at SS, ``clk``           33.8 ps             29.0 ps
IR drop, VDD and VSS               1.66%, 1.38%        1.66%, 1.38%
power on the workload              106.4 mW            106.6 mW
cell area                          15,379 um2          15,372 um2
placed instances                   110,748             109,829
wire length                        624.3 mm            639.2 mm
routing, drc, lvs                  clean               clean
=================================  ==================  ==================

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
before::

    route_eco: _121770_ from OA21x2_ASAP7_75t_R to OA21x2_ASAP7_75t_L for slew
    pins over 288.0 ps of slew 5 before and 0 after
    threshold-voltage swaps 1, of them for hold 0 and for slew 1; no cell moved

The first run of that trial stopped in the closing ECO's hold step, before
the new code, with an error that names a keyword that the script does not
contain (``[ERROR STA-0563] find_timing_paths -slack_marner is not a known
keyword or flag``). The same script ran through in the next run, and the
script without the change did too, so the cause is not known. The change
alters the closing ECO stage, so the frozen database is built again from
that stage in the release run, and its figures are recorded again.

The hold buffers and port skew show the scan order after the tree: 200
shift-only hold buffers against 2,099 in 1.0's global route, and the port
skew down from 44.2 ps on the ``route_p8`` trials to 29.0 ps. The port
register furthest from the mean is now ``u_ctrl.commit_at[27]``, 29.0 ps
early (0.2966 ns against a mean of 0.3256 ns).

What was not run
----------------

The ECO database, its views and sign-off, and the project's own checks of
both databases have not run. After the refused sign-off, ``make signoff``
went on to the variant kit and the ECO, and it was stopped in the ECO's
first steps, since the ECO could not finish within the time left.
