Eighth routed pass: the held nets' patches, a check after each route, and the closing ECO's margin
==================================================================================================

This pass ran three trials on the first route of ``route_p6`` (the build
folder of ``route_p7``), to find out whether the extraction split of
``route_p7`` made the route of the changed nets clean, and to close what it
left. Each trial ran the later stages on copies of that folder, and each
was judged with ``signoff run signoff/obs_analyzer.toml --only
routing,drc,lvs,timing,electrical,clocks`` (not a ``make signoff`` run).

Trial 1: the extraction split alone
-----------------------------------

The repaired database of ``route_p7``, made with the extraction in its own
session (commit 5ffb487), went through the closing ECO at its 5 ps setup
margin (no swap) and the final report. Sign-off passed lvs, timing, slew
and clocks, and failed routing and drc on far fewer faults than before::

    FAIL  routing      4 of 14 items passed
            fail rules/Corner_Spacing/M2: 71 ...
            fail rules/Corner_Spacing/M3: 80 ...
            fail rules/Corner_Spacing/M4: 2 ...
            fail rules/Lef58EolKeepOut/M3: 3 ...   (and M4 3, M5 3)
            fail rules/Lef58SpacingEndOfLine/M3: 1 ...   (and M4 1, M5 1)
            fail rules/Metal_Spacing/M5: 1 ...
    FAIL  drc          3 of 6 items passed
            fail rule/M2.S.6: 22 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
            fail rule/M3.S.6: 17 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
            fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' ...

The V1 enclosure markers (28,551 in ``route_p7``) and the lvs misses are
gone, so the extraction was their cause. Of the 166 routing faults, 136
lie between a net that the repair routed again and a held one, 4 between
two routed nets, and the other 26 name a bus net that the counting
script could not look up. 151 lie within 60 nm of a patch rectangle of one
of the two nets, so the held nets' patches, which the router did not see,
were the first suspect.

Trial 2: the patches held
-------------------------

The held nets' special wires now carry the patch rectangles as well
(``wire_patches`` in ``flow/scripts/wires.tcl``). The path iterator skips
them, and the Tcl decoder cannot return them, so they are read from the
wire's raw entries: each patch is four offsets from the wire's current
point, on the layer that the decoder gives at that patch. On the repaired
database this gives 192,916 patches in 33 seconds, and each of them equals
the ``RECT`` of the same net in a DEF written from that database.

The closing ECO's setup margin went from 5 to 15 ps in the same trial (see
below). The repair and route ran again::

    detailed route attempt 1: 1552 nets routed around 108528 held, 24.6 minutes, 56 violations
    detailed route attempt 2: 106 nets routed around 109974 held, 19.8 minutes, 0 violations
    detailed route: signal nets 110175, wires changed 1590, violations at the end 0

Sign-off again passed lvs, timing, slew and clocks. The end-of-line,
metal-spacing and M4 faults were gone, and the corner-spacing faults on M2
and M3 stayed, at the same places::

    FAIL  routing      4 of 6 items passed
            fail rules/Corner_Spacing/M2: 72 ...
            fail rules/Corner_Spacing/M3: 79 ...
    FAIL  drc          3 of 5 items passed
            fail rule/M2.S.6: 23 ...
            fail rule/M3.S.6: 17 ...

So the patches were not what the router missed. One fault, for example,
is between ``_002222_`` (routed again) and ``_044919_`` (held) on M3 at
152.19, 117.78 um: a 5 nm patch of the new wire comes 18 nm from the
corner of the held net's VIA23 enclosure. The router's own check
(``drt::check_drc``) on a 4 by 5 um box there reports it, on the final
database and with ``_044919_`` held as in the route, and reports nothing
there on the first route::

    violation type: Corner Spacing
            srcs: net:_002222_ net:_044919_
            bbox = (152.1900, 117.7790) - (152.2080, 117.7820) on Layer M3

Over the whole die the check took 9.9 minutes on 7 threads and gave 1,535
markers: 1,234 within one net and 301 between two nets. All 151 of
sign-off's routing faults are among the 301, by net pair.

Trial 3: a check after each route
---------------------------------

A first version ran the check in the route's session after the held nets
got their wires back. There it found 73 markers after the first attempt,
52 of them the router's own shorts, and only one corner-spacing fault,
likely because in that session the check reuses the router's view of the
design. It also looked nets up by names with the report's escapes taken
out, and the database's names keep them, so 11 of the named nets were
missed. That trial was stopped in its second attempt.

The check now runs in a session of its own after each route
(``flow/scripts/route_check.tcl``), on the database that the route wrote
with every wire in place. A fault between two nets, one of them routed in
that attempt, sends both nets to the next attempt, so that the router
routes both wires as its own, and faults within one net are left out.
Up to four attempts run. The repair's database of the stopped trial was
reused (the repair session had not changed), and the route loop ran with
the make recipe.

The route loop ran::

    detailed route attempt 1: 1552 nets routed around 108528 held, 15.4 minutes, 56 violations
    check after attempt 1: 183 faults between two nets at nets routed in it, 6.6 minutes
    detailed route attempt 2: 339 nets routed around 109741 held, 15.0 minutes, 0 violations
    check after attempt 2: 83 faults between two nets at nets routed in it, 9.1 minutes
    detailed route attempt 3: 135 nets routed around 109945 held, 17.9 minutes, 4 violations
    check after attempt 3: 64 faults between two nets at nets routed in it, 8.4 minutes

All 83 faults after the second attempt are corner spacing (51 on M3, 32
on M2), 82 of them between a routed net and a held one. Each attempt
routes both nets of every fault, and each rerouted net meets held nets
again, so the count falls too slowly to reach 0 in four attempts, and the
loop was stopped after the third check. The check session took 42 GB
(41.6 GB for the third check, which ran in four strips of the die, so the
strips saved no memory and were taken out again). Each route took 15 to
18 minutes whatever its number of nets, since every pass walks the die.

A last trial made the router see the neighbours' corners: on the third
attempt's input, every net with a wire shape within about 1 um of a routed
net's guides (13,282 nets) kept its wire as a regular one, with its guides
set aside, and the other 96,663 were held. The router's first pass reached
20% in 10 minutes at 28 GB, several times slower than with every net held,
and the trial was stopped without a result (the route of ``route_p6``
with 109,103 such nets took 39 minutes for its first pass).

Outcome
-------

The flow now routes every signal net again after the routed repair and in
each ECO round, from the guides that the nets have (the first route's for
the nets that the repair left alone, the incremental global route's for
the others): ``OBS_ROUTE_CHANGED_ONLY = 0`` in ``flow/config.mk``. This is
the fallback of keeping every net's guides and removing the wires. It is
1.0's way, except that 1.0 also made a new global route of every net. The
route of the changed nets alone stays in the scripts behind the setting,
with the held patches and the check, and ``signoff/pending`` keeps it
open. The slew margin of the repair stays at 10%, since on the first
route, itself a route of every net, no net of 16 loads or more came over
264.5 ps after the large-net split.

=================================  ===========  ===========  ===========
route of the changed nets          attempt 1    attempt 2    attempt 3
=================================  ===========  ===========  ===========
nets routed                        1,552        339          135
nets held                          108,528      109,741      109,945
router's violations at the end     56           0            4
check's faults between two nets    183          83           64
detailed route                     15.4 min     15.0 min     17.9 min
=================================  ===========  ===========  ===========

Closing ECO margin
------------------

At 5 ps the closing ECO swapped nothing, since setup was +13.2 ps on the
frozen database, 0.8 ps under release 1.0's +14.0 ps, and +6.9 ps on the
ECO database of ``route_p7`` (1.0: +9.1 ps, aim +10 ps). The routed
repair aims at 12 ps on the wires before its route, and the new wires take
some of that. At 15 ps the closing ECO of trial 2::

    before  slow  setup WNS     13.2  TNS       0.0  hold WNS     17.0  TNS       0.0
    before  fast  setup WNS    228.0  TNS       0.0  hold WNS      5.5  TNS       0.0
    after   slow  setup WNS     15.1  TNS       0.0  hold WNS     17.0  TNS       0.0
    after   fast  setup WNS    228.0  TNS       0.0  hold WNS      5.5  TNS       0.0
    threshold-voltage swaps 2, of them for hold 0; no cell moved

and sign-off read the same: setup +15.1 ps at SS, hold +22.9, +16.0 and
+5.5 ps at SS, TT and FF. SLVT cells are 681 of 109,780 (0.6%, limit
28%) on trial 1's final database.

=============================  ==============  ==============  ==============
sign-off, frozen               trial 1         trial 2         1.0
=============================  ==============  ==============  ==============
setup at SS                    +13.2 ps        +15.1 ps        +14.0 ps
hold at SS, TT, FF             +22.9, +16.0,   +22.9, +16.0,   +16.2, +9.3,
                               +5.2 ps         +5.5 ps         +2.9 ps
worst pin slew                 285.7 ps (SS)   285.7 ps (SS)   285 ps (FF)
port skew, ``clk`` at SS       44.2 ps         44.2 ps         33.8 ps
routing faults                 166             151             0
drc faults                     41              40              0
lvs                            pass            pass            pass
=============================  ==============  ==============  ==============

Also checked
------------

``tests/eco/check_frozen.py`` compared trial 1's final database with
release 1.0's global-route database (1.0's final database is not on this
machine, and no stage after placement moves a pin, an SRAM, a blockage or
the outline): die and core area, SRAM placement (8 SRAMs), pin shapes
(555 pins with 579 shapes), placement blockages and routing obstructions
all pass, 5 of 5.

A release run started from a clean checkout at the start of this pass was
killed by the kernel in its first detailed route (32.4 GB, signal 9),
while the whole-die check of trial 2 ran beside it. The first detailed
route needs the machine to itself. Started again alone, it was stopped in
its first detailed route when the chain-end change above made its tree
stage stale, and it was started once more from the tree stage. That tree
stage completed (its figures are above), and the route after it was
stopped in its global route, to be run again in full.

Port skew of the scan chain ends
--------------------------------

Port skew on the frozen trials was 44.2 ps of the 45.45 ps allowed
(1.0: 33.8 ps), at ``u_engine.g_lane[0].u_lane/product_i[0][10]``, the
first flop of chain 4, whose SI is fed by ``scan_in[4]``. The chain ends
are port registers, and after the reorder on the tree they lie on whole
leaves, from 37.1 ps early (chain 2's head in ``u_ctrl``) to 44.2 ps late
at SS against the mean of 326.4 ps (the clock arrivals of sign-off's
timing run, first and last four flops of each chain)::

    chain 2  first four [-37.1, -36.9, -37.0, -37.5]  last four [-35.8, -34.9, -35.0, -35.4]
    chain 3  first four [-36.4, -36.4, -35.6, -35.7]  last four [33.9, 33.7, 33.7, 33.6]
    chain 4  first four [44.2, 44.2, 44.2, 44.1]      last four [-12.1, -12.5, -12.6, -12.6]

On ``route_p7``'s ECO database (same tree and first route), sign-off's
clocks check (``signoff run signoff/obs_analyzer_eco.toml --only clocks``)
failed on the same head::

    FAIL  clocks       15 of 16 items passed, 3203 s
            fail port_skew/func/SS/clk: 0.048272 ns (at most 0.04545),
            u_engine.g_lane[0].u_lane/product_i[0][10]$_SDFF_PP0_/CLK at 0.3896, mean 0.3414;
            1 of 456 port registers over

The variant's extra wire capacitance widened the spread between the late
lane head and the early ``u_ctrl`` head from 81.3 to 89.6 ps. So
``flow/scripts/scan_order.tcl`` now puts on each end of a core chain the
leaf of that half of the chain whose estimated arrival lies nearest the
mean, less 0.2 ps for each um that it lies south of the half's northmost
leaf. That changes the tree stage, so the release run was started again
from it. Its tree stage reported the new ends on the placement estimate
(which runs later than sign-off's extraction, with the derates), all
within 28.2 ps of the mean, and the hops between leaves stayed at 774::

    Scan order: chain 3 ends -28.2 and +5.4 ps from the mean clock arrival
    Scan order: chain 4 ends +0.8 and -19.8 ps from the mean clock arrival
    Scan order: hops between leaves 6179 before and 774 after, between groups 1561 before and 110 after

On that tree stage's database ``tools/hold_buffers.py`` counted 145
shift-only hold buffers, 12 for shift and functional paths, 1,589
functional and 683 on SRAM inputs, 2,429 in all (``route_p6``'s tree stage:
139, 11, 1,590, 683 and 2,423), so the moved ends cost 6 shift-only
buffers. The floorplan check passed 9 of 9 on it, with the chain lengths
unchanged, and the scan shift simulation (``SCAN_FULL=1
tests/scan/run.sh``) on that database's netlist, written without tap,
decap and fill cells, passed all 16 chains in the new order (``16 passed,
0 failed``). Whether sign-off's port skew falls with the new ends is known
only after the route.

What was not run
----------------

``make signoff``, the views, the ECO and its sign-off, the scan shift
simulation and the four-state simulation were not run in this pass.
