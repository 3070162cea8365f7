Runs
====

Each row is one run of the flow on the whole ``obs_analyzer``. Setup slack is
at the slow corner with 5% OCV and 27 ps of setup uncertainty. Placement rows
use estimated wire parasitics and ideal clocks. Sign-off rows are signoff's
own figures on extracted parasitics, with hold the worst over the corners.
Overflow is the global router's, DRC the detailed router's violation count,
and area the standard-cell area without SRAMs.

==========================  ==========  =============  ===================  ==========  ========  ======  ==========
run                         stage       WNS (ps)       TNS (ps)             hold (ps)   overflow  DRC     area (um2)
==========================  ==========  =============  ===================  ==========  ========  ======  ==========
trial_place_l3              placement   -284.6         -57,973              -12.2       0         n/a     15,226
place_r2                    placement   -165.3         -11,634              -11.9       0         n/a     14,384
place_r3                    placement   -88.9          -3,775               -12.0       0         n/a     14,571
place_r4                    placement   -27.7          -30.7                -11.8       0         n/a     14,649
place_r5                    placement   -23.2          -66.0                -11.7       0         n/a     14,654
route_p1                    signoff     -13.3          -66.3                +2.9        0         0       15,288
route_p2                    signoff     -13.3          -66.3                +2.5        0         0       15,288
route_p3 (placed)           placement   -13.5          -25.0                -11.9       0         n/a     14,634
route_p3                    signoff     -17.4          -61.4                -14.0       0         0       15,338
route_p4a                   placement   -247.7         -70,149              -11.9       0         n/a     14,717
route_p4 (routed)           extraction  +14.7          0                    -2.4        0         37,018  n/a
route_p4                    signoff     +14.9          0                    +2.2        0         0       15,352
route_p5 (placed)           placement   -21.5          -35.5                -11.8       0         n/a     14,634
route_p5 (routed)           extraction  +17.9          0                    -5.2        0         0       n/a
route_p5 (repair)           extraction  -6.8           -29.4                -16.0       0         0       n/a
route_p5                    signoff     +14.0          0                    +2.9        0         0       15,379
eco_r1 (round 1)            signoff     +8.9           0                    +4.0        0         0       15,396
eco_r1                      signoff     +9.1           0                    +7.3        0         0       15,405
release_1_0                 signoff     +14.0          0                    +2.9        0         0       15,379
release_1_0 (ECO)           signoff     +9.1           0                    +7.3        0         0       15,405
route_p6 (placed)           placement   -22.3          -117.6               -11.9       0         n/a     14,768
route_p6 (routed)           extraction  +13.2          0                    -5.2        0         0       n/a
route_p6 (repair)           repair      n/a            n/a                  n/a         n/a       2.2 M   n/a
route_p7 (repair)           extraction  +13.2          0                    +5.2        0         0       n/a
route_p7                    signoff     +13.2          0                    +5.2        0         0 (1)   15,366
route_p7 (ECO)              extraction  +6.9           0                    +10.1       0         0       n/a
route_p8 (trial 1)          signoff     +13.2          0                    +5.2        0         0 (2)   n/a
route_p8 (trial 2)          signoff     +15.1          0                    +5.5        0         0 (2)   n/a
route_p8 (trial 3)          repair      n/a            n/a                  n/a         n/a       64 (3)  n/a
release_1_1 (routed)        extraction  +12.9          0                    -4.5        0         0       n/a
release_1_1                 signoff     +15.1          0                    +6.4        0         0       15,372
release_1_1 (ECO routed)    extraction  -27.7          -258.2               +3.6        0         0       n/a
release_1_1 (ECO)           signoff     +15.5          0                    +9.5        0         0       15,375
release_1_2 (placed)        placement   +1.4           0                    -11.7       0         n/a     14,759
release_1_2 (routed)        extraction  +29.9          0                    -3.3        0         0       n/a
release_1_2                 signoff     +22.8          0                    +5.0        0         0       15,327
release_1_2 (ECO routed)    extraction  -6.8           -8.2                 +7.8        0         0       n/a
release_1_2 (ECO round 1)   extraction  +16.3          0                    +8.9        0         0       n/a
release_1_2 (ECO)           signoff     +15.3          0                    +4.4        0         0       15,330
==========================  ==========  =============  ===================  ==========  ========  ======  ==========

(1) The detailed router's own count. Sign-off's routing and drc checks failed on the same
database (``runs/route_p7.rst``).
(2) The detailed router's own count. Sign-off's routing check found 166 and 151 faults on
these databases, and its drc check 41 and 40 (``runs/route_p8.rst``).
(3) Faults between two nets that the router's check found after the third attempt of the
route of the changed nets, which was stopped there.

Records
-------

* ``trial_place_l3.rst``: first placement of the full design, which set the
  lane count and sent the long paths back to the RTL
* ``place_r3.rst``: placement after two rounds of RTL pipelining
* ``place_r5.rst``: placement after the last RTL cuts, within the placement
  target (``place_r4`` is recorded there too)
* ``route_p1.rst``: the first routed pass and whole sign-off run
* ``route_p2.rst``: the second routed pass, whose netlist all of signoff's
  checks could read
* ``route_p3.rst``: the third routed pass on the frozen RTL and outline,
  with the grid change that met IR drop and the clock tree's branch buffers
  moved to their loads
* ``rc_correlation.rst``: the global-route estimate against the extraction
  on the ``route_p3`` database, which set the 25 ps setup margin of the
  repairs before routing
* ``route_p4.rst``: the fourth routed pass, the first through the routed
  repair, with setup and hold met at every corner (``route_p4a`` is its
  start with a fan-out limit, and ``route_p4 (routed)`` the repair stage's
  extraction of the first route, before its repair)
* ``cts_trial_r3.rst``: a trial clock tree and repair on the ``place_r3``
  database, which tried the tree stage's scripts
* ``route_p5.rst``: the fifth routed pass, from a clean checkout, with the
  slew study of large nets, the incremental route that was tried, and the
  closing ECO (``route_p5 (routed)`` is the routed repair's extraction of
  the finished first route, ``route_p5 (repair)`` the closing ECO's
  extraction of the repaired database)
* ``eco_r1.rst``: the late kit update by ECO on the ``route_p5`` database,
  whose first round failed sign-off on one net's slew and whose second
  round signed off (``eco_r1 (round 1)`` is sign-off's run on the first
  round's database)
* ``release_check.rst``: ``make signoff`` with the release bars on a clean
  clone whose build held the results of ``route_p5`` and ``eco_r1``
* ``release_1_0.rst``: the release run, ``make signoff`` with the release
  bars from a clean clone with an empty build folder, which rebuilt both
  databases equal to those of ``route_p5`` and ``eco_r1`` (``release_1_0``
  is the frozen database, ``release_1_0 (ECO)`` the ECO database)
* ``route_p6.rst``: the sixth routed pass, from 1.0's global placement, with
  large nets cut into clusters after placement repair and the scan chains
  ordered after the clock tree; its routed repair tried a route of the
  changed nets alone, which failed (``route_p6 (routed)`` is the routed
  repair's extraction of the first route, ``route_p6 (repair)`` the
  violations at which that route was stopped)
* ``route_p7.rst``: the routed repair on ``route_p6``'s first route with
  every unchanged net held, so that only the changed nets are routed, then
  the closing ECO, the final report, sign-off's run on the frozen database
  (failed on the wires in routing, drc and lvs) and the ECO (``route_p7
  (repair)`` is the closing ECO's extraction of the repaired database,
  ``route_p7 (ECO)`` the ECO's closing extraction)
* ``route_p8.rst``: three trials on ``route_p6``'s first route of the
  repair with the extraction in its own session, the held nets' patches, a
  check after each route of the changed nets and the closing ECO's 15 ps
  margin, after which the flow routes every net again
* ``release_1_1.rst``: the release run of 1.1, with the sign-off runs that
  wrote both databases' figures into ``runs/signoff.csv`` and the table of
  1.0 against 1.1 (``release_1_1 (routed)`` is the routed repair's
  extraction of the first route, ``release_1_1 (ECO routed)`` the ECO
  repair's extraction of the frozen route with the variant kit)
* ``release_1_2.rst``: the release run of 1.2, which rebuilds both
  databases after the capture-start change to the RTL and the shift-mode
  constraints that hold the SE pins, with their sign-off (``release_1_2
  (routed)`` is the routed repair's extraction of the first route,
  ``release_1_2 (ECO routed)`` the ECO repair's extraction of the frozen
  route with the variant kit, ``release_1_2 (ECO round 1)`` the closing
  ECO's extraction after the first ECO round)
