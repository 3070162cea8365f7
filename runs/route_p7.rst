Seventh routed pass: the routed repair routes only the nets that it changes
=========================================================================

This pass ran the routed repair again on the first route of ``route_p6``
(same build folder, so the same placement, tree and first route), with a
new way of keeping every wire that the repair does not touch. It then went
on through the closing ECO and the final report, sign-off's run on the
frozen database and the ECO. The route of the changed nets worked in both
routed repairs, and sign-off failed on the frozen database's wires in three
checks (routing, drc and lvs). The cause, found at the end, is the
extraction in the repair's own session, which had rewritten the kept
wires. The fix was committed and run through the repair only.

The build folder's placement stage was made before the placement-stage
shift hold report was taken out of the flow, so its key differed from
the current one. That report wrote no database, so ``3_place.odb`` is the
one that the current flow makes, and the placement stamp was touched
rather than the stage run again. The first route is the one recorded in
``route_p6.rst`` (0 violations, 1 hour 39 minutes on 14 cores).

Holding the unchanged nets
--------------------------

``route_p6`` showed that the detailed router routes every net that has
guides again from those guides, over its own kept wires. A first trial
cleared the guides of the unchanged nets and kept their wires, and its
first pass ended at 315 violations, but each later pass still walked the
whole die among 109,000 kept regular nets. The fix is to take the
unchanged nets out of the router's hands altogether. In a session without
the parasitics, each net that still has a wire is held: its wire shapes are
copied into special wires (109,103 nets, 2.1 million boxes, in 27 seconds),
its own wire is detached and set aside with its guides, and the net is
marked special. The router then sees fixed metal of that net, routes only
the unwired nets around it, and never moves it. After the route the held
nets get their wires and guides back.

Three faults showed on the way, each in a trial on this database:

* The router crashed at the end of its first held route, while it wrote its
  access points into the database::

      2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
      3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)
      Command terminated by signal 11

  With the first route's access points removed beforehand (20,072 of them),
  the same route ended cleanly, and pin access took 22 seconds instead of
  6 minutes 22.
* Run in the repair's own session, beside the timer and both corners'
  parasitics, the router's seventh pass (its first stubborn-tiles pass)
  drove the session to 49 GB, and the kernel killed it. In a session of
  its own on 14 threads the same pass passed 46 GB and was stopped, and
  on 8 threads it was at 37 GB at 30% of the pass. The passes before it
  held 15 to 17 GB. The 57 violations that it was working on lay against
  held wires, which it cannot move. So the route runs in a session of its
  own (``flow/scripts/route_changed.tcl``) on 8 threads and stops after
  six passes, and the nets named in the violations left are routed again.
* A second route in the same session rejected the guides of the nets given
  back to it (``DRT-0218 Guide is not connected to design`` on 43 nets,
  and ``DRT-0215 Pin not covered by guide`` on every pin of those nets),
  though the same guides, put back in a session that had not routed yet,
  passed. The router appears to keep state from one call to the next. So each
  attempt is a session of its own, which writes the database for the next.

Repair and route
----------------

The repair's figures on the first route's extraction are those of
``route_p6``, and with the slew margin back at 10% it still found no slew
or capacitance miss::

    before  slow  setup WNS     13.2  TNS       0.0  hold WNS      9.1  TNS       0.0
    before  fast  setup WNS    228.0  TNS       0.0  hold WNS     -5.2  TNS     -96.4
    before  max slew violations 0, max capacitance violations 0
    cells before repair 115580, after 116357, new or changed 777
    nets to route again 1550, 1550 changed and 0 with a wire on M1 inside a changed cell, wires removed 0

Hold repair made the 777 new cells. The incremental global route gave the
1,550 nets that the edits touched new guides and took their wires. Then
(``5_4_repair.txt``)::

    detailed route attempt 1: 1552 nets routed around 108528 held, 15.8 minutes, 57 violations
    detailed route attempt 2: 106 nets routed around 109974 held, 12.2 minutes, 0 violations
    detailed route: signal nets 110175, wires changed 1605, violations at the end 0

The first attempt's first pass ended at 725 violations and its sixth at 57:
52 shorts, 2 spacing and 3 end-of-line violations, all but one on M2, and
each between a new net and a held one (a hold buffer's net against a held
net over its pins, for example ``u_demux/net16593`` against
``band_store_wdata[96]``). The second attempt routed both nets of each
violation, 106 nets, with everything else held, and ended at 0 in its
fourth pass. The wires of 1,605 signal nets of 110,175 differ from the first
route (the routed nets and the nets that the repair removed or renamed),
by a signature of each wire's entries, so 108,570 nets kept their wires
exactly.

======================================  ==================  ==================
routed repair                           1.0 flow            this pass
======================================  ==================  ==================
nets routed again                       every signal net    1,552 + 106
detailed route                          about 1 h 40 min    28 minutes in two
                                        (the first route    attempts
                                        on this machine,
                                        14 cores)
largest process in the route            38.6 GB             16.2 GB
whole repair stage                      55 minutes on the   46 minutes (14
                                        faster machine of   repair, 32 route,
                                        release 1.0         this machine)
slew margin of the repair               25%                 10%
======================================  ==================  ==================

The whole stage is the repair session (14 minutes) and the two route
sessions (31.6 minutes, ``/usr/bin/time``), each with the database load,
the hold and the release of the nets and the write.

Closing ECO, final report and sign-off
--------------------------------------

The closing ECO read the repaired database's extraction and found nothing
to swap::

    before  slow  setup WNS     13.2  TNS       0.0  hold WNS     17.0  TNS       0.0
    before  fast  setup WNS    228.0  TNS       0.0  hold WNS      5.2  TNS       0.0
    before  max slew violations 0, max capacitance violations 0
    threshold-voltage swaps 0, of them for hold 0; no cell moved

``tools/hold_buffers.py`` on the final database (1.0's counts are those of
its global route, from ``route_p6.rst``; 1.0's final database is not on
this machine):

=====================  ==================  ==================
hold buffers           1.0, global route   this pass, final
=====================  ==================  ==================
shift only             2,099               183
shift and functional   320                 17
functional             1,444               2,256
SRAM inputs            594                 690
all                    4,457               3,146
=====================  ==================  ==================

The routed repair's hold repair added most of the rise in functional hold
buffers between the global route (1,640 in ``route_p6``) and the final
database.

``signoff run signoff/obs_analyzer.toml -j 7`` on the final database (not
a ``make signoff`` run):

::

    SIGNOFF FAIL obs_analyzer (not signed off): 26 passed; failed: routing, drc, lvs
    FAIL  lvs          6 of 7 items passed
            fail gds/wires: 7 wires, vias or pins of the database are missing from the GDS: on M2 at 9.114 68.463 um, ...
    FAIL  drc          2 of 8 items passed
            fail rule/M2.S.6: 424 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
            fail rule/M3.S.6: 2706 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
            fail rule/V1.M2.EN.2: 28551 of 'enclosure of V1 by M2 on one side : 5nm' ...
            fail rule/V1.S.3: 24 of 'Min. corner-to-corner spacing between two V1 instances ...'
            fail rule/M2.S.2: 1 of 'Min. spacing between two M2' edges, when one edge is > 36 nm : 25nm' ...
            note: the deck ran on 101 of the die's 504 windows; --seed draws others
    FAIL  routing      4 of 23 items passed
            fail rules/Corner_Spacing/M2: 1271 ...
            fail rules/Corner_Spacing/M3: 8939 ...
            fail rules/Corner_Spacing/M4: 1332 ...
            fail rules/Corner_Spacing/M5: 51 ...

Every other check passed, timing, slew, clocks, IR and power among them:

==================================  =====================  =====================
figure (sign-off)                   1.0 frozen             this pass, frozen
                                    (``release_1_0``)
==================================  =====================  =====================
setup at SS, func                   +14.0 ps               +13.2 ps
hold at SS, TT, FF                  +16.2, +9.3, +2.9 ps   +22.9, +16.0, +5.2 ps
worst pin slew                      285 ps (FF)            285.7 ps (SS,
                                                           ``large_net_buffer_660/A``)
clock pin slew at TT                33.9 ps                32.2 ps
port skew at SS, ``clk``            33.8 ps                44.2 ps (limit 45.45)
IR drop, VDD and VSS                1.66%, 1.38%           1.66%, 1.38%
power on the workload               106.4 mW               106.6 mW
cells (buffers and ties aside)      98,023                 98,023
cell area without SRAMs, taps and   15,379 um2             15,366 um2
fill
==================================  =====================  =====================

Setup is 0.8 ps under 1.0's, and port skew 10.4 ps higher, 1.3 ps under
its limit (``u_engine.g_lane[0].u_lane/product_i[0][10]``, a port register
of the lane operand path). Hold improved at every corner. No pin is over
288 ps at any corner of this database.

The three failing checks are about the wires, not the repair:

* The 7 ``gds/wires`` misses are wire ends of the first route that the
  repair kept. At each, the detailed router ended a segment at a pin with a
  3 nm stub of zero extension, for example on ``_001498_``::

      ... VIA23 ( 200640 * ) ( 200637 * 0 )

  The database draws the segment to 200640 with the default half-width
  extension, so its shape reaches 200631, while the GDS stream reads the
  path as one line that ends at 200637 with no extension. The two differ
  by 6 nm at 7 places.
* The corner-spacing markers of the routing check and the deck, and the
  deck's V1 enclosure markers, are spread over the whole die, about 300
  enclosure markers in every 10 um square. They fall on the held wires of
  the first route and on the rerouted nets alike: of the 1,271 M2 and 8,939
  M3 corner-spacing markers, 66 and 84 touch one of the 1,605 rerouted
  nets, and a count over every wire found a VIA12 stacked on a VIA23 with
  no M2 wire at 25.8% of the held nets' V1 cuts and at 23.8% of the
  rerouted nets' (the first enclosure marker, at 135.33, 100.02 um, is one
  of these stacks, on ``_045059_``). So the detailed router of this install
  makes them in any route. The next section shows what turns them into
  violations.

ECO
---

``make eco NUM_CORES=8`` ran beside the sign-off run, on this pass's final
database. Its routed repair on the variant's extraction::

    before  slow  setup WNS    -23.8  TNS    -255.7  hold WNS     21.3  TNS       0.0
    before  max slew violations 1, max capacitance violations 0
    cells before repair 116357, after 116383, new or changed 39
    detailed route attempt 1: 92 nets routed around 110014 held, 26.2 minutes, 3 violations
    detailed route attempt 2: 6 nets routed around 110100 held, 3.2 minutes, 0 violations
    detailed route: signal nets 110201, wires changed 95, violations at the end 0

and the closing ECO then read setup +6.9 ps at SS, hold +21.3 ps at SS and
+10.1 ps at FF, with no slew miss, so one round was enough. The whole ECO
took 51 minutes. Its setup is 2.2 ps under 1.0's ECO (+9.1 ps) and 3.1 ps
under the +10 ps aimed at. Sign-off was not run on the ECO database, and
nor were its views or the exit checks.

Cause: the extraction rewrites the wires
----------------------------------------

A count of the wire entries settled where the held wires came from. The
first route (``5_route.odb``) holds 6,962,689 wire entries with 192,348
patch rectangles in 109,303 nets; the final database 3,217,469 entries
with 2,067 patches in 110,080 nets. Net ``_001498_`` has 236 entries in
the first route and 116 in the repair's output. A session that loaded the
first route and printed that net's wire after each step gave::

    order_test: loaded length 236 count 116
    order_test: fillers length 236 count 116
    order_test: start_incremental length 236 count 116
    order_test: extracted length 116 count 24

So ``extract_parasitics`` rewrites every wire in its own order and drops
most of the detailed router's patches, and the routed repair, which
extracted in the session that wrote its database, handed the rewritten
wires on. That gives all three failures: the patches cover V1 enclosure,
minimum area and corners, and the zero-extension stubs are the rewrite's.
The stacked vias counted above come at the same rate in the rerouted nets,
whose wires no extraction touched before the database was written, so the
stacks alone are not the fault. It is also the likely cause of the three earlier failures of a
route over kept wires (``route_p2``, the ECO trial of ``route_p5``,
``route_p6``), each of which kept wires from a session that had extracted
them, though that is not proved. Release 1.0 was not touched by it,
because its repair removed every wire after the extraction, and the flow's
final report writes the final database before it extracts.

The fix moves the extraction into a session of its own
(``flow/scripts/route_extract.tcl``), which writes the parasitics alone,
and the repair reads them on the unchanged database. Run again on this
pass's first route, the repair gave the same figures (777 new cells, 1,550
nets to route), and its database kept the wires whole: 6,915,412 entries
with 191,122 patches in 108,528 wired nets, and 236 entries for
``_001498_``. The first attempt of the route then ended as before::

    detailed route attempt 1: 1552 nets routed around 108528 held, 19.2 minutes, 57 violations
    detailed route attempt 2: 106 nets routed around 109974 held, 11.6 minutes, 0 violations
    detailed route: signal nets 110175, wires changed 1589, violations at the end 0

The repaired database holds 6,988,582 wire entries with 192,916 patches in
110,080 wired nets, where the failed one held 3,217,469 with 2,067. The
closing ECO, the final report and sign-off were not run again on it, so
whether routing, drc and lvs now pass is the first thing to check in the
next pass.

A weakness of the holding step was found at the same time. The held nets'
special wires are built from the wire path iterator, which gives the
segments and vias of a wire but not its patch rectangles: net ``_000000_``
has 12 segments, 15 vias and 2 patches, and the iterator gave 27 shapes.
So the router does not see the held nets' patches, and a new wire can be
placed against one without a violation in its own report. Sign-off's
routing check is the only check of that until the patches are held too.

What was not run
----------------

``make signoff`` was not run: the stages were run one by one, and the
views, the ECO's sign-off, the scan shift simulation, the four-state reset
simulation and the floorplan and exit checks were not run on these
databases. The first route and the rest of the flow up to it were not
rebuilt in this pass. The open questions above (the stricter checks, the
zero-extension stubs) come before the release run.
