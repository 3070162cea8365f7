Sixth routed pass: large nets, scan order and a route of the changed nets
=========================================================================

This pass tried three changes on the frozen RTL and outline: large nets cut
into clusters after placement repair, the scan chains ordered again once the
clock tree exists, and a routed repair that routes only the nets that it
changes. It reached the routed repair, whose route of the changed nets
failed as before, so the repair in the repository still routes every net
again, and no final database was made.

Release 1.0's build folder was gone, so commit f1f307b was rebuilt first
(``make final NUM_CORES=10`` on a clean clone, ``build/`` linked to an empty
folder). Its tree stage equalled ``route_p5``'s (4,239 hold buffers, setup
at SS +25.1 ps and hold +15.7 ps on estimated wires). Its first detailed
route was stopped in its second pass to give the memory to this pass, so
1.0's figures below are from that rebuild up to global routing and from the
records of ``route_p4`` and ``route_p5``. This pass started from the
rebuild's global placement (``3_3_place_gp.odb``, equal to 1.0's), ran
placement and the tree stage on 5 cores and routing on 14, on a machine on
which a detailed route takes about twice as long as on the one that ran
release 1.0 (the rebuild's first pass alone took 49 minutes on 10 cores
with other jobs beside it, where ``route_p5``'s whole route took 47).

Large nets
----------

The nets of 48 loads or more are made by the timing-driven global
placement. Its first timing pass runs the repair at an overflow of 0.63,
while the cells are still bunched::

    [INFO GPL-0101]    Iter: 243, overflow: 0.632, keep resizer changes at: 1, HPWL: 384416029
    [INFO RSZ-0034] Found 956 slew violations.
    [INFO RSZ-0038] Inserted 3019 buffers in 955 nets.

and it keeps the buffers. Once the cells have spread, one BUFx10, BUFx6f or
BUFx5 drives up to 135 loads, and the placement estimate still keeps it
under the slew limit (the worst of these nets read 172 ps). The placement
repair inserted 38 buffers in 6 nets and left 311 nets of 48 loads or more,
306 of them on buffers. On a route, these nets came 1.63 times their
estimate at the median and up to 3.75 times (``route_p4``), so they are cut
by location where they are made visible to the flow, right after the
placement repair (``flow/scripts/large_nets.tcl``)::

    Large nets: 311 signal nets with 48 loads or more
    Large nets: 915 buffer copies and 25 new buffers in 311 nets

===================================  ================  ================
after detailed placement             1.0 (rebuild)     ``route_p6``
===================================  ================  ================
placed instances                     103,657           104,604
cell area                            14,634 um2        14,768 um2
setup WNS at SS (TNS)                -21.5 ps          -22.3 ps
                                     (-35.5 ps)        (-117.6 ps)
===================================  ================  ================

``tools/slew_correlation.tcl`` on the first route of this pass, against the
routed repair's extraction read with the FF Liberty (the placement estimate
with the platform's layer RC, against extraction):

========================  ====================  ====================
nets                      ``route_p4``          ``route_p6``
========================  ====================  ====================
16 or more loads          3,248                 3,562
of them 48 or more        ratio 1.63 median,    5 nets, ratio 1.53
                          2.18 p90, 3.75 max    median, 1.82 max
16 to 47 loads            1.12 median           1.12 median, 1.41
                                                p90, 2.75 max
worst extracted slew      344.2 ps              264.5 ps (``net13254``,
                          (``net9886``, 91      36 loads)
                          loads)
nets over 288 ps          4                     0
========================  ====================  ====================

On the first route's extraction the routed repair found no net over its
slew margin, where ``route_p5``'s found 43 over 240 ps and 5 pins over the
limit. The wire of the largest nets is still mostly on M2 and M3: the global
route of this pass put 42% of its demand on M2 and 32% on M3, and 4.5%,
10.0% and 0.2% on M5, M6 and M7. No layer range was set, because the split
nets are short. ``-resistance_aware`` global routing was tried on release
1.0's tree database to move long nets up, but it gave no count of nets that
it treated, and its session crashed (segmentation fault) in the estimate
after routing, so it was not followed.

Scan order after the tree
-------------------------

``flow/scripts/scan_order.tcl`` cut and ordered the chains after the tree
stage had placed its buffers::

    Scan order: hops between leaves 6179 before and 774 after, between groups 1561 before and 91 after
    Scan order: 2 buffers without loads removed

The chains kept their ports and lengths (863 or 864 flops, 456 on
``ring_clk``). ``tools/hold_buffers.py`` counted the hold buffers by the
pins that they delay, on the tree stage's and the global route's databases:

=====================  ===========  ===========  ===========  ===========
hold buffers           1.0, tree    p6, tree     1.0, global  p6, global
                                                 route        route
=====================  ===========  ===========  ===========  ===========
shift only             1,936        139          2,099        168
shift and functional   310          11           320          11
functional             1,399        1,590        1,444        1,640
SRAM inputs            594          683          594          683
all                    4,239        2,423        4,457        2,502
=====================  ===========  ===========  ===========  ===========

Of the 1.0 tree stage's shift-only buffers, 1,844 served hops between
leaves of different branches and none a hop inside one leaf. The functional
and SRAM counts rose by 280, on a placement that the large-net split had
changed. The tree stage ended at setup +25.2 ps (SS) and hold +13.5 ps (SS)
and +9.3 ps (FF) on estimated wires. Global routing repaired 296 setup
endpoints to its 25 ps margin (305 cells resized, 265 of them in threshold
voltage) and added 86 hold buffers, with no overflow, in 21 minutes. The
detailed route ended with 0 violations in 1 hour 39 minutes on 14 cores,
38.6 GB at most.

Route of the changed nets
-------------------------

The routed repair was changed to start the global router in incremental
mode before its edits and to end it after them, so that only the nets that
the edits touched got new guides and lost their wires, then to run the
detailed route over every other net's wires. On the first route's
extraction::

    before  slow  setup WNS     13.2  TNS       0.0  hold WNS      9.1  TNS       0.0
    before  fast  setup WNS    228.0  TNS       0.0  hold WNS     -5.2  TNS     -96.4
    before  max slew violations 0, max capacitance violations 0
    cells before repair 115580, after 116357, new or changed 777

Slew repair at 10% found nothing, no setup endpoint was under 12 ps, and
hold repair added the new cells. The detailed route then read every net's
guides and assigned tracks to all of them (483,570 vertical and 337,702
horizontal wires), marked a few via-sized boxes on M2 and M3 of the scan
enable nets (``scan_enable_2_320``, ``scan_enable_12_672`` and others), and
went wrong as in the two attempts before::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 20% with 0 violations.
        Completing 30% with 1379656 violations.
        elapsed time = 00:07:02, memory = 43591.00 (MB).
        Completing 60% with 2200718 violations.
        elapsed time = 00:14:28, memory = 44084.53 (MB).

It was stopped at 44 GB of the machine's 47, before it could write a
violation report. This is the third attempt that failed in one step of the
first pass (``route_p2``, the ECO trial of ``route_p5``, this one). Its
track assignment gives the likely cause: it placed 483,570 vertical and
337,702 horizontal wires, as many as the full route of the same database
(481,625 and 336,549), so the detailed router routed every net from its
guides again while the kept wires stayed in place, and each new wire met
the kept wires of other nets. That is read from the log, not proved by a
violation report. The repository keeps the routed repair that routes every
signal net again, with its 25% slew margin, and ``signoff/pending`` lists
the route of the changed nets and the margin as open. A first trial of the next idea ran at the end of the session, on this
pass's first route and 6 cores, in a scratch session outside the flow: the
guides of 109,103 nets were cleared and their wires kept, 200 nets (every
500th) lost their wires and kept their guides, and the detailed route ran
with ``-droute_end_iter 1``::

    [INFO DRT-0157] Number of guides:     1734
        Completing 30% with 128 violations.
        elapsed time = 00:09:34, memory = 31604.21 (MB).
    [INFO DRT-0199]   Number of violations = 315.

The first pass ended at 315 violations after 39 minutes (32.9 GB at most),
where the full route's first pass ended at 36,764, so the kept wires held.
Its second pass still walked the whole die, and it was stopped at 20% to
end the session, so whether the last violations clear, and how long that
takes, is not known. No violation report was written. The routed repair is
to be rebuilt on this idea and tried again.

Own checks on the first route
-----------------------------

The netlist of the first route (``5_route.odb``, written without fill,
tap and decap cells) went through the scan shift simulation with the new
chain list (``SCAN_FULL=1 tests/scan/run.sh``), and the database through
the floorplan check::

    16 passed, 0 failed
    chain lengths 863, 863, 863, 863, 864, 863, 863, 863, 863, 864, 863, 863, 863, 863, 864, 456
    Floorplan check: 9 of 9 checks pass

What was not run
----------------

No final database, sign-off run or other own check was made for this pass,
and no ECO. The hold buffers of the routed repair are not in the counts above.
The placement and the tree stage ran on 5 cores and routing on 14, so this
pass does not repeat at the release's core count.
