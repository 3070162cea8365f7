Fifth routed pass: a clean checkout to sign-off
===============================================

This pass ran ``make signoff NUM_CORES=10`` on a clean clone of the
repository, with ``build/`` linked to an empty folder, so every stage from
synthesis on came from committed files. The clone started at commit
da3c1f2 and was brought forward while it ran: to 90b09e7 before the clock
tree stage ended (the routed repair's route and margin, below), and to
1caa2d8 after the routed repair, which put the closing ECO stage between
the repair and the final report. For that step the repair's output was
copied to the name that the new recipe gives it (``6_1_repaired``), and
``make`` went on from the new stage. Every stage's key equals that of
commit 1caa2d8, so ``make`` on that commit rebuilds these results.

.. image:: route_p5.png

Changes from ``route_p4``
-------------------------

* The first detailed route runs to its end (``route_p4`` stopped it after
  one pass), so the routed repair judges finished wires.
* The routed repair repairs slew to 25% under the limit, where it was 10%.
* The tree stage gives a register on a clock branch net a leaf buffer of
  its own (commit 17ac520).
* A closing ECO stage (``make close``) after the routed repair mends the
  last misses by threshold-voltage swaps, without changing a wire.

Slew on large nets
------------------

The slew misses of ``route_p4`` sat on the loads of two placement buffers
(``net9886``, a BUFx10 with 91 loads, and lane 2's ``net12052``, a BUFx10
with 62 loads), within boxes of about 12 by 12 um. Sign-off's FF run gave
344 ps where the limit is 320 ps; the worst corner is FF because the loads'
input capacitance is highest there (94.5 fF on ``net10510`` at FF) while
the wire resistance is the same at every corner (one extraction serves all
three). The extracted tree of ``net10510`` has 264 resistor segments and
8.2 kohm in all; 86.6 ps of its delay is wire, against 28 ps of driver.

``tools/slew_correlation.tcl`` compared, for the 3,248 nets of 16 loads or
more of ``route_p4``, the worst load slew on the placement estimate (the
platform's layer RC, as the repairs before routing see it) with the worst
load slew on sign-off's FF parasitics:

=======================================  =====  =========  ==========  =====
net                                      loads  estimate   extracted   ratio
                                                (ps)       (ps)
=======================================  =====  =========  ==========  =====
``net9886``                              91     91.9       344.2       3.75
``u_engine.g_lane[2].u_lane/net12052``   62     91.5       338.9       3.70
``u_engine.g_lane[0].u_lane/net12379``   68     162.3      305.2       1.88
``net10510``                             94     95.6       288.6       3.02
``u_demux/net12833``                     48     144.8      283.7       1.96
``net11018``                             78     96.0       274.8       2.86
=======================================  =====  =========  ==========  =====

For nets of 48 loads or more the extracted slew was 1.63 times the estimate
at the median, 2.18 at the 90th percentile and 3.75 at worst; for smaller
nets 1.12 at the median. No net came over 288 ps (the 10% margin) on the
estimate, and 4 did on extraction. So no margin on the estimate can find
these nets before routing, short of buffering every large net (the fan-out
limit of 32 tried in ``route_p4a``). The one step that can see them is the
routed repair, and in ``route_p4`` it could not: it judged the wires of a
first route stopped after one pass, then routed every net afresh, so the
final wires were never those it had judged. Both nets passed its 10%
margin there and ended 24 ps over the limit on the new route.

The fix was first sought in the flow's structure: a routed repair that
keeps the wires of every net it leaves alone would judge their final slew.
That needs an incremental route, which failed (next section). What went in
instead: the first detailed route runs to its end, so the repair judges
finished wires, and the repair's slew margin is 25% (repair above 240 ps)
where it was 10%, to cover the new route, on which ``net9886`` and
``net12052`` came at least 19% above what the repair had judged. In this
pass the repair buffered 41 nets over 240 ps, and sign-off found no pin
over the limit at any corner.

An incremental route that was tried
-----------------------------------

Before this pass, the routed repair was changed to keep the wires of every
net it does not change: an incremental global route started before the
edits, the wires of each net whose pins changed removed, the global route
ended, and a detailed route over the kept wires. It was tried as the ECO
stage (variant kit, ``eco/replace_banned.tcl`` and the repair) on a copy of
the ``route_p4`` final database, on five cores. The repair on the variant's
extraction found what the ECO has to mend, and mended it:

=================================  =================  =================
figure                             before repair      after (estimate)
=================================  =================  =================
setup WNS at SS                    -14.5 ps (TNS      +12.2 ps
                                   -38.2 ps)
hold WNS at FF                     +3.4 ps            +10.0 ps
pins over the slew limit           52                 0
banned instances                   0                  0
=================================  =================  =================

It took 14 slew buffers in 14 nets, 18 threshold-voltage swaps and 9 pin
swaps for setup, and 113 hold buffers; 317 nets changed and the wires of 190
were removed. The detailed route then went wrong as that of ``route_p2``
had::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 20% with 0 violations.
        Completing 30% with 1349852 violations.
        Completing 50% with 1349852 violations.

with 42 GB of the machine's 47 in use, beside the placement of this pass,
and it was stopped. The violations come in one step of the first pass, on a
database in which every net with wires keeps its guides (110,811 of
110,906 nets have both); the cause is not found. The repair
therefore routes every net afresh again, as in ``route_p4``, and the slew
margin of its repair was raised instead.

Placement and clock tree
------------------------

Setup at SS after placement on estimated wires and ideal clocks was -21.5 ps
(TNS -35.5 ps). The tree stage moved 31 branch buffers to the middle of
their loads and found no register or gate on a branch net (0 before and 0
after), so the new leaf buffer was not needed in this pass. After the
repairs of the tree stage (setup at SS +25.1 ps on estimated wires, with its
25 ps margin), 4,239 hold buffers were in the design. The SRAM clock leads
on estimated wires came to 27.2 to 46.5 ps.

Global routing repaired 251 setup endpoints to +25.1 ps (309 cells resized,
269 of them in threshold voltage) and 219 hold endpoints, with no overflow.
The detailed route ended with 0 violations after its eighth pass, 47 minutes
on 10 cores.

Routed repair
-------------

On the finished route's extraction:

==============================  =============  ==========
figure                          slow           fast
==============================  =============  ==========
setup WNS                       +17.9 ps       +205.0 ps
hold WNS (TNS)                  +3.2 ps        -5.2 ps (-59.9 ps)
pins over the slew limit        5
==============================  =============  ==========

===========================  =========  =============  ==============
SRAM                         lead (ps)  input hold     read setup
                                        (ps)           (ps, SS)
===========================  =========  =============  ==============
u_accumulator_ram            36.9       +0.4           +181.8
u_band_store_ram             32.8       +6.3           +134.3
u_capture0_ram               41.5       +1.0           +427.5
u_capture1_ram               46.2       +4.6           +428.0
u_product_cross_ram          16.8       -1.4           +110.7
u_product_self_ram           28.3       -2.9           +151.3
u_reference_ram              43.7       +4.2           +174.3
u_working_ram                28.6       -5.2           +512.8
===========================  =========  =============  ==============

With the 25% margin, slew repair found 43 nets over 240 ps and inserted 53
buffers in 41 of them (3 drivers resized). No setup endpoint was under the
12 ps margin. Hold repair to 10 ps inserted 629 buffers. The 685 new or
changed cells were legalized around the locked others, and the wires of all
110,362 routed signal nets were removed for the new route.

Closing ECO
-----------

The new route moved a few endpoints. On sign-off's extraction of the
repaired database (the closing ECO stage's report; its figures before the
swaps equal those of ``signoff run --only slack,electrical,clocks,ir`` on
the repaired database, ``build/signoff/quick_r1``):

==============================  =================  =================
figure                          before (repaired)  after closing ECO
==============================  =================  =================
setup WNS at SS                 -6.8 ps (8         +14.0 ps
                                endpoints, TNS
                                -29.4 ps)
hold WNS at SS                  -16.0 ps (1)       +16.2 ps
hold WNS at FF                  -13.1 ps (2)       +2.9 ps
pins over the slew limit        0                  0
clock pins over 60 ps at TT     0                  0
==============================  =================  =================

The setup miss was again a large net: lane 2's operand ``b_q[13]``, a
BUFx10 with 67 loads whose wire took 70 ps (47.8 ps of slew at the driver,
216.7 ps at the far load), 25 ps more than on the first route, where the
repair had judged +17.9 ps. The hold miss was a scan hop from
``u_separation.imd_q[13]`` to ``u_engine.bank_i[0][2]/SI`` across two gated
branches of the tree (73 ps of skew), which the new route of the clock
nets had moved.

Routing again would move other endpoints, so the last misses are mended by
threshold-voltage swaps alone, which leave every wire in place
(``flow/scripts/route_eco.tcl`` finds them on sign-off's extraction,
``flow/scripts/route_eco_apply.tcl`` applies them on the database without
the timer). Seven swaps: three cells of the ``b_q[13]`` path to a faster
flavour for setup, two launching registers (L to R) and two clock buffers
of the ``back_clk`` branch that launches the hop (``clkbuf_leaf_136`` and
``clkbuf_4_8_0``, L to R) for hold. 111,044 nets had wires before and
after.

Three starts of the stage failed before this one: the resizer's first swap
crashed in the global router's callback (``GlobalRouter::addDirtyNet``)
until the router was started in incremental mode; in that mode it removed
the wires of the 11 nets of the swapped cells, which is why the swaps are
applied in a session of their own; and the hold search first read the
launching register at the wrong point of the path.

Sign-off
--------

The clean-checkout ``make signoff`` reached the ECO after the frozen
database's final report and views. Its ECO stage was stopped in its
detailed route, and a first sign-off run beside it (``frozen_r1``) was cut
short when the machine ran out of memory (its IR analysis was killed), so
that the frozen database could be signed off within the session: ``signoff
run signoff/obs_analyzer.toml -j 11`` on the clean build, then the
project's own checks of the frozen database as ``make signoff`` runs them
(scan shift through every chain with its bad copies, the four-state reset
simulation, the floorplan check with its bad inputs), by hand::

    SIGNOFF PASS obs_analyzer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=======================================  ==================  ==================
figure                                   ``route_p4``        ``route_p5``
=======================================  ==================  ==================
setup WNS at SS, func / shift            +14.9 / +367.3 ps   +14.0 / +339.2 ps
hold WNS at SS / TT / FF                 +16.5 / +14.4 /     +16.2 / +9.3 /
                                         +2.2 ps             +2.9 ps
worst pin slew (limit 320 ps)            344 ps, 5 to 41     285 ps (FF), none
                                         pins over           over
worst clock pin slew at TT (60 ps)       70.5 ps             33.9 ps
port skew at SS (limit 45.45 ps)         40.6 ps             33.8 ps
IR drop VDD / VSS                        1.66% / 1.38%       1.66% / 1.38%
power on the workload                    106.4 mW            106.4 mW
placed instances                         110,503             110,748
cell area                                15,352 um2          15,379 um2
wire length                              627.0 mm            624.3 mm
SLVT share (project's check)             0.7%                0.6% (692 cells)
DRC, LVS, routing                        clean               clean
=======================================  ==================  ==================

The SRAM clock leads on sign-off's extraction of the final database
(``make sram-report``, which reads sign-off's SS and FF parasitics):

===========================  =========  =============  ==============
SRAM                         lead (ps)  input hold     read setup
                                        (ps, FF)       (ps, SS)
===========================  =========  =============  ==============
u_accumulator_ram            38.0       +9.6           +183.3
u_band_store_ram             32.8       +10.1          +156.3
u_capture0_ram               43.5       +10.8          +429.3
u_capture1_ram               48.0       +12.0          +426.0
u_product_cross_ram          20.8       +13.4          +115.1
u_product_self_ram           23.5       +7.1           +147.7
u_reference_ram              44.5       +5.9           +168.1
u_working_ram                32.1       +13.2          +516.3
===========================  =========  =============  ==============

No pin is within 10% of the slew limit (over 288 ps), where ``route_p4``
had 101.

The record check found every main figure within 2% of ``runs/signoff.csv``,
so the file was not written again. Own checks: scan shift 16 of 16 chains
on the final netlist, and the bad copies (broken chains, garbled chain
list, missing netlist) each failed; four-state reset 3 of 3; floorplan,
layout and SLVT 9 of 9, and 9 of 9 bad inputs failed.

The frozen database's views (``make views``, each timing model in a
session of its own) were written by the clean run into
``build/obs_analyzer/views``: ``obs_analyzer.gds``, ``obs_analyzer.lef``,
``obs_analyzer_slow.lib``, ``obs_analyzer_typ.lib``,
``obs_analyzer_fast.lib``, ``obs_analyzer.v``, ``obs_analyzer.spef`` (the
final report's extraction) and the three mode files. Sign-off's
``SS.spef``, ``TT.spef`` and ``FF.spef`` and its IR results
(``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv``, ``ir/figures.txt``) were
copied in by hand with the commands of ``make signoff``, since that step
comes after the ECO there.

What this pass leaves open: the ECO database (its stage was stopped, see
above), its views, sign-off and exit checks, and release 1.0.
