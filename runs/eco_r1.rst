First ECO run: the late kit update on the frozen database
==========================================================

This run took the frozen final database of ``route_p5`` through the late
kit update with ``make eco NUM_CORES=10`` in the working checkout, whose
``build/`` holds the clean-checkout results of ``route_p5`` (every frozen
stage key unchanged). The ECO recipe then had one round of routed repair
and closing ECO. Its sign-off failed on slew at FF, on one net, so the
recipe got a second round (``ECO_ROUNDS``), which was run on the first
round's result with ``make eco-round ECO_ROUND=2 ECO_ROUND_INPUT=6_1_fill``
and the final step of the recipe, exactly as ``make eco`` now runs them.

Banned cells
------------

The variant kit names 244 banned cells: 61 in each of the L, R, SL and
SRAM threshold-voltage sets, all of them below x1 drive (xp2, xp25, xp33,
xp5, xp67 and xp75), and the 56 AOI and OAI gates of six or more inputs
among them. ``eco/replace_banned.tcl`` searched the frozen database::

    banned cells in the variant kit      244
    banned instances before replacement  0
    banned instances after replacement   0

``tests/eco/check_banned.py`` counted none in either netlist or GDS::

    PASS ECO netlist free of banned cells
        0 banned of 110918 instances in 1 module(s), 2.0 s
    PASS ECO GDS free of banned cells
        0 banned of 1515931 cell references under obs_analyzer, 3.3 s

So the ECO's whole load is the added wire capacitance.

Round 1
-------

The routed repair on the variant's extraction of the frozen route
(``build/eco/reports/5_4_repair_round1.txt``)::

    before  slow  setup WNS    -12.3  TNS    -156.5  hold WNS     16.0  TNS       0.0
    before  fast  setup WNS    212.2  TNS       0.0  hold WNS      2.7  TNS       0.0
    before  max slew violations 0, max capacitance violations 0

It buffered 60 nets over its slew margin (88 buffers), resized 17 cells
for setup (12 of them in threshold voltage, 5 up in drive) and added 74
hold buffers, then routed every net again (53 minutes, 0 violations,
624.2 mm). The closing ECO on the variant's extraction of the new route
(``5_5_route_eco_round1.txt``)::

    before  slow  setup WNS    -18.7  TNS     -18.7  hold WNS     20.4  TNS       0.0
    before  fast  setup WNS    211.5  TNS       0.0  hold WNS      4.0  TNS       0.0
    before  max slew violations 24, max capacitance violations 0
    after   slow  setup WNS      8.9  TNS       0.0  hold WNS     20.4  TNS       0.0
    after   max slew violations 24, max capacitance violations 0
    threshold-voltage swaps 3, of them for hold 0; no cell moved

``signoff run signoff/obs_analyzer_eco.toml --record`` on this database
passed 28 checks and failed one::

    FAIL  electrical   11 of 13 items passed, 455 s
            fail slew/func/FF: 24 pins over; worst u_engine.g_lane[2].u_lane/_08414_/B 0.3342 ns (at most 0.32), ...
    SIGNOFF FAIL obs_analyzer_eco (not signed off): 28 passed; failed: electrical; ...

All 24 pins are loads of one net, lane 2's ``net11969``: a BUFx10 (LVT)
placement buffer with 92 loads, driven by the register
``rounded_first``. The same pins read 319.8 ps at SS and 318.7 ps at TT.

Diagnosis
---------

The net's slew moved with its route, not with the kit update:

==========================================  ======  ========  ==========
route and parasitics                        wire    wire cap  worst load
                                            (um)    (fF)      slew (ps)
==========================================  ======  ========  ==========
frozen route, sign-off's kit extraction     98.5    17.3      174
frozen route, variant's extraction          98.5    19.9      180
ECO round 1 route, variant's extraction     98.3    19.2      334
==========================================  ======  ========  ==========

On the variant's extraction the net's resistors add up to 8,328 ohm on the
frozen route and 8,559 ohm on the new one.
Wire length, capacitance and total resistance hardly changed, and the
driver's input slew (34 ps) and clock are the same, so the new route gave
the far loads a longer path of resistance. The routed repair saw 180 ps,
well under its 240 ps margin, and had nothing to do on this net. A
threshold-voltage swap of the driver to SLVT, tried in a scratch session,
took 2.4 ps off, so the closing ECO, which changes no wire, cannot mend
it. The net needs a buffer, and so a new route.

Fix: the ECO recipe runs the routed repair and the closing ECO once more
while the closing ECO still counts a slew miss (two rounds at most). The
second round judges the wires of the first round's route.

Round 2
-------

The second round's repair on the variant's extraction of the first
round's route (``5_4_repair_round2.txt``) found 23 nets over its slew
margin, lane 2's ``net11969`` among them, and buffered them (29 buffers).
It resized 5 cells for setup (4 in threshold voltage) and added 63 hold
buffers, since FF hold (+4.0 ps) was under its 10 ps margin. The new route
took 46 minutes and ended with 0 violations. The closing ECO
(``5_5_route_eco_round2.txt``)::

    before  slow  setup WNS     -1.4  TNS      -1.4  hold WNS     18.4  TNS       0.0
    before  fast  setup WNS    211.7  TNS       0.0  hold WNS      7.3  TNS       0.0
    before  max slew violations 0, max capacitance violations 0
    after   slow  setup WNS      9.1  TNS       0.0  hold WNS     18.4  TNS       0.0
    threshold-voltage swaps 1, of them for hold 0; no cell moved

``signoff run signoff/obs_analyzer_eco.toml --record`` on the final ECO
database::

    PASS  electrical   13 of 13 items passed, 633 s
    PASS  frozen       4 of 4 items passed
    SIGNOFF PASS obs_analyzer_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It wrote the ECO's rows of ``runs/signoff.csv`` (there were none).

.. image:: eco_r1.png

Figures
-------

Sign-off's figures of the frozen database (``route_p5``) and of the ECO
database after each round:

=======================================  ==============  ==============  ==============
figure                                   frozen          ECO round 1     ECO round 2
=======================================  ==============  ==============  ==============
verdict                                  PASS            FAIL (slew)     PASS
setup at SS, func / shift (ps)           +14.0 / +339.2  +8.9 / +314.2   +9.1 / +320.6
hold at SS / TT / FF (ps)                +16.2 / +9.3    +20.4 / +12.0   +18.4 / +14.3
                                         / +2.9          / +4.0          / +7.3
worst pin slew (limit 320 ps)            285 ps (FF)     334 ps (FF),    319.1 ps (FF),
                                                         24 pins over    none over
worst clock pin slew at TT (60 ps)       33.9 ps         n/a             41.3 ps
port skew at SS (limit 45.45 ps)         33.8 ps         n/a             37.4 ps
IR drop VDD / VSS                        1.66% / 1.38%   1.61% / 1.33%   1.61% / 1.33%
power on the workload                    106.4 mW        106.9 mW        106.9 mW
placed instances                         110,748         110,910         111,002
cell area                                15,379 um2      15,396 um2      15,405 um2
wire length                              624.3 mm        624.2 mm        624.6 mm
=======================================  ==============  ==============  ==============

Round 1's clock slew and port skew were not read from its report. The
worst pin slew passes by 0.9 ps, on the load ``_116423_/B``; it is listed
as a weakness in README.

Exit and own checks
-------------------

Run by hand with the commands of ``make signoff`` on the final ECO
database:

* banned cells (``tests/eco/check_banned.py``): 0 of 111,010 instances in
  the ECO netlist, 0 of 1,517,467 cell references in its GDS, and 0 in the
  frozen netlist and GDS
* frozen layout (``tests/eco/check_frozen.py``): die and core, the 8 SRAMs'
  masters, origins and orientations, 555 pins with 579 shapes, the
  keep-out's placement blockage and its routing obstructions on M1 to M5,
  5 of 5 equal to the frozen database
* bad inputs of the exit checks (``tests/eco/cases/run_exit_cases.sh``):
  15 of 15 failed as expected (moved, flipped and unfixed SRAM, moved pin,
  blockage, obstruction, die, missing and truncated database, banned cell
  in the netlist, escaped name, truncated netlist, banned cell in the GDS
  top and in a sub-cell, truncated GDS)
* variant kit bad copies (``tests/eco/cases/run_variant_cases.sh``): 4 of 4
  failed as expected
* scan shift through the whole ECO netlist: 16 of 16 chains
* floorplan, layout and SLVT (``make check-floorplan``): 9 of 9, utilization
  at the start 52.12% of the frozen outline, SLVT 0.7% (753 of 111,002)

Views
-----

``make eco-views`` wrote ``build/eco/views``: ``obs_analyzer.gds``,
``obs_analyzer.lef``, ``obs_analyzer_slow.lib``, ``obs_analyzer_typ.lib``,
``obs_analyzer_fast.lib`` (each in a session of its own),
``obs_analyzer.v``, ``obs_analyzer.spef`` and the three mode files.
Sign-off's ``SS.spef``, ``TT.spef`` and ``FF.spef`` and its IR results
(``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv``, ``ir/figures.txt``) were
copied in with the commands of ``make signoff``.

What was not run: the ECO inside one ``make signoff`` from an empty build
folder. Round 2 and the final step were run by hand with the recipe's own
commands, and the stage key was then written by ``make``.
