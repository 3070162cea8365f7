Parasitic correlation at global route (route_p3 database)
=========================================================

Meadowlark-OBS (``obs_analyzer``, ASAP7, 909 ps) is repaired at global route (stage 5_1_grt) on the
parasitics of ``estimate_parasitics -global_routing`` with the layer values of
``flow/scripts/layer_rc.tcl``, and it is signed off on OpenRCX parasitics from the platform's
``rcx_patterns.rules``. In the last run the repair ended with +0.285 ps of setup slack at the slow
corner (``globalroute__timing__setup__ws`` in ``logs/5_1_grt.json``). Sign-off found -17.4 ps on 11
endpoints and a TNS of -61.4 ps, with the worst path from ``u_separation.step[1]`` through the
coefficient select. This record compares the estimate with the extraction on the same netlist and
gives the correction for the pre-route repair.

Running the study
-----------------

``flow/scripts/rc_correlation.tcl`` reads one database with the slow Liberty, the functional SDC
(with ``::clock_tree_built`` set), propagated clocks and either the SPEF or the estimate. It writes its
tables to ``OBS_RC_DIR``. The extracted run picks the 100 worst setup endpoints, and every estimated
run times the same endpoints and wire arcs, so you run the routed database first. ``$OUT`` stands for
any folder outside the repository, and ``CORNERS=slow`` keeps the fast Liberty out of memory::

    ORFS="taskset -c 8-10 make --no-print-directory -C $FLOW_HOME \
      DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/obs_analyzer \
      RESULTS_DIR=$OUT/flow LOG_DIR=$OUT/logs REPORTS_DIR=$OUT/flow OBJECTS_DIR=$OUT/flow \
      NUM_CORES=3 CORNERS=slow RUN_SCRIPT=$PWD/flow/scripts/rc_correlation.tcl"
    RESULTS=$PWD/build/obs_analyzer/results
    $ORFS OBS_RC_ODB=$RESULTS/6_final.odb OBS_RC_DIR=$OUT/extracted \
      OBS_RC_SPEF=build/signoff/obs_analyzer/parasitics/SS.spef RUN_LOG_NAME_STEM=rc_extracted run
    $ORFS OBS_RC_ODB=$RESULTS/5_1_grt.odb OBS_RC_DIR=$OUT/estimated \
      OBS_RC_REFERENCE=$OUT/extracted RUN_LOG_NAME_STEM=rc_estimated run
    python3 tools/rc_correlation.py --extracted $OUT/extracted --estimated $OUT/estimated \
      --spef build/signoff/obs_analyzer/parasitics/SS.spef \
      --layer-rc flow/scripts/layer_rc.tcl --platform-dir $FLOW_HOME/platforms/asap7 --tables $OUT/tables

To time the estimate with other layer values, you add ``OBS_RC_LAYER_RC=file`` to the estimated run,
and you pass that run to the tool with ``--after``. ``--write-layer-rc file`` writes such a file, a
copy of ``layer_rc.tcl`` with the fitted values after it. The routed run takes 2.5 minutes and 2.7 GB
on three threads, an estimated run 1 minute and 2.0 GB, and the tool 20 seconds.

The estimate needs ``read_db`` alone. ``grt::have_routes`` rebuilds the global routes from the guides
that 5_1_grt.odb holds, and the estimate then gives +0.285 ps at ``u_separation.coef_raw_q[18]``, the
endpoint and slack on which the flow's repair ended. Reading ``route.guide`` with ``read_guides`` must
be avoided, because it turns the estimate off (GRT-0008) and leaves other parasitics on 16,934 nets.
The extracted run reproduces sign-off exactly (-17.382 ps, TNS -61.438 ps, 11 endpoints).

The values of ``set_layer_rc`` are in the timer's units, which the ASAP7 Liberty sets to kohm and fF.
Read back through ``est::layer_resistance`` and ``est::layer_capacitance``, M2 holds 46.23 ohm/um and
0.1845 fF/um, so ``4.62311E-02`` and ``1.84542E-01`` are kohm/um and fF/um (not pF/um). The tool
stops when the values read back differ from the file.

Before
------

The estimate carries its worst slack of -5.58 ps at ``u_separation.advance_operand`` from the port
``err0_ready`` (+19.1 ps on extraction). ``func.sdc`` measures that input budget from a reference
register picked anew from the clock arrival on each timing, so part of this 24.7 ps gap comes from the
constraint and not from the wires.

.. table:: Setup at SS, func mode

   =========================  =============  ===============
   Figure                     Estimate       Extraction
   =========================  =============  ===============
   Worst slack                -5.58 ps       -17.38 ps
   TNS                        -5.58 ps       -61.44 ps
   Violating endpoints        1              11
   Worst slack, coef_raw_q    +0.29 ps       -17.38 ps
   =========================  =============  ===============

On the 100 worst endpoints of the extraction the nets and wire arcs compare as follows
(extracted over estimated). Wire delay is the timer's interconnect delay from driver pin to load pin,
before derating.

.. table:: Nets of the 100 worst paths

   =============================  =====  =====  =====  =====  ======
   Ratio, extracted/estimated     Nets   Mean   Std    p95    Sum
   =============================  =====  =====  =====  =====  ======
   Data net total capacitance     1008   0.909  0.085  1.026  \-
   Data net wire capacitance      1006   0.601  0.296  1.043  0.897
   Data wire delay (>= 0.5 ps)    294    1.049  0.239  1.446  1.139
   Clock net total capacitance    118    0.894  0.070  0.977  \-
   Clock net wire capacitance     118    0.749  0.105  0.937  0.750
   Clock wire delay (>= 0.5 ps)   246    0.847  0.341  1.230  0.831
   =============================  =====  =====  =====  =====  ======

.. table:: Endpoint slack, estimate minus extraction

   ==================================  =====  ======  =====  ======  =====  =====
   Endpoints                           n      Mean    Std    p5      p95    Max
   ==================================  =====  ======  =====  ======  =====  =====
   100 worst on extraction             100    -2.48   12.00  -19.79  21.04  28.92
   Under 50 ps on the estimate         690    -21.83  14.38  -41.81  2.48   28.92
   Every endpoint                      28164  -14.92  16.75  -51.54  0.42   37.31
   Failing on extraction               11     16.92   8.25   2.74    26.20  28.92
   ==================================  =====  ======  =====  ======  =====  =====

The layer values come from a least-squares fit of each net's SPEF capacitance and resistance on its
routed length per layer, decoded from the dbWire of 6_final.odb, over 109,803 signal nets. The
resistance fit holds the vias at their ``layer_rc.tcl`` values, which are also those that sign-off
set on the cut layers (17.2, 11.8 and 8.2 ohm). With the vias left free, the fit finds 17.6 to
17.8 ohm for V1 to V3.

.. table:: Per layer, on the routed lengths

   =====  =======  ==========  ===========  =====  ============  =============  =====
   Layer  Routed   C layer_rc  C extracted  Ratio  R layer_rc    R extracted    Ratio
   =====  =======  ==========  ===========  =====  ============  =============  =====
   M2     165 mm   0.1845      0.1837       0.995  46.23         31.45          0.680
   M3     219 mm   0.1540      0.1492       0.969  36.33         31.90          0.878
   M4     140 mm   0.1894      0.1884       0.995  20.31         18.20          0.896
   M5     27 mm    0.1716      0.1554       0.906  19.30         18.99          0.984
   M6     47 mm    0.1761      0.1593       0.904  11.86         11.95          1.007
   M7     1 mm     0.1470      0.1594       1.084  12.53         12.57          1.003
   =====  =======  ==========  ===========  =====  ============  =============  =====

Capacitance is in fF/um and resistance in ohm/um. The capacitance fit has an R² of 0.980, and the
resistance fit 0.9998. No signal wire is on M1.

.. table:: Global route against detailed route

   =================  ======  =========  ==========  =========  ===========
   Nets               GRT     Routed     Routed/GRT  GRT vias   Routed vias
   =================  ======  =========  ==========  =========  ===========
   Every signal net   775 mm  596 mm     0.769       617,228    1,089,531
   Every clock net    38 mm   27 mm      0.724       31,678     49,534
   Data, 100 paths    9.6 mm  7.8 mm     0.805       6,635      12,540
   =================  ======  =========  ==========  =========  ===========

Cause
-----

Per unit length the extraction agrees with ``layer_rc.tcl`` on capacitance within 10% on M2 to M6.
On resistance ``layer_rc.tcl`` is 47%, 14% and 12% above the extraction on M2, M3 and M4. Those values
are effective ones, though. Fitted on the global-route lengths with the global-route via count, the
extracted resistance comes to within 6% of ``layer_rc.tcl`` on M2 to M6, because the routed nets
carry 1.77 times as many vias as the global routes.

The global routes are 30% longer than the detailed routes (gcell centres and pin access), so the
estimate puts 23% more wire capacitance on the signal nets (124 pF against 101 pF) and 32% more on the
clock nets. Most endpoints are therefore pessimistic on the estimate, by 22 ps on average among those
under 50 ps.

The failing endpoints go the other way. Their paths cross nets of 55 to 73 pins driven by placement
buffers (``net9633`` in the coefficient select, ``net12379`` and ``net12017`` in the engine lanes).
On those nets the extracted and estimated wire capacitance agree within 12%, but the routed trees hold
2.2 to 2.4 times the global-route vias and follow another topology, so the wire delay to the far
sinks is 14 to 24 ps longer than estimated. On the worst path ``net9633`` to ``_071192_/C`` takes
51.8 ps against 37.1 ps, and with the slower slew at ``_071192_`` the endpoint loses 21.8 ps against
the estimate. Data nets of 21 pins or more show a wire delay ratio of 1.185, against 1.003 for nets
of up to 5 pins. The gap therefore comes from topology and vias on large nets, which no per-layer
value can follow.

The clock estimate is pessimistic as well. Clock wire delay on the paths is 17% lower in extraction,
and the largest single difference (``clk`` to ``clkbuf_0_clk``, 44.3 ps against 63.4 ps) is common to
launch and capture, so reconvergence pessimism removal cancels most of it.

After
-----

Three corrected layer files were timed on 5_1_grt.odb against the same extraction: the per-layer
values fitted on the routed lengths, the same with the vias scaled by 1.77, and the capacitance of
``layer_rc.tcl`` scaled per layer by the ratio of extraction to estimate on the global-route lengths
(0.825, 0.912, 1.008, 0.893 and 0.894 on M2 to M6).

.. table:: Slack gap (estimate minus extraction) with corrected layer values

   ========================================  ==========  ======  ===========  ================
   Figure                                    layer_rc    Routed  Routed and   Scaled
                                                         fit     vias x1.77   capacitance
   ========================================  ==========  ======  ===========  ================
   Worst slack on the estimate               -5.58       +2.89   +0.70        +9.00
   100 worst paths, mean                     -2.48       10.16   4.98         12.60
   100 worst paths, std                      12.00       15.43   14.56        13.62
   100 worst paths, p95                      21.04       37.38   32.70        36.03
   Every endpoint, mean                      -14.92      -5.53   -10.12       -3.67
   Every endpoint, std                       16.75       11.93   12.98        10.64
   Estimate slack of worst-hidden failure    25.02       41.57   33.86        43.04
   ========================================  ==========  ======  ===========  ================

All figures are in ps. The last row is the largest slack that the estimate gives to an endpoint that
fails on extraction. Every correction centres the design as a whole but makes the estimate more
optimistic on the failing paths, which then need a larger margin.

Recommendation
--------------

You keep ``layer_rc.tcl`` as it is. Its capacitance matches the extraction per unit length, and its
higher resistance on M2 to M4 stands in for the extra vias of the detailed routes. None of the
corrected files narrows the gap on the failing paths.

You set a setup margin of 22 ps for the repair at global route (``SETUP_SLACK_MARGIN``, which reaches
``repair_timing -setup_margin``). It is the 95th percentile of the slack gap on the 100 worst
endpoints of the extraction (21.04 ps), rounded up to the whole picosecond. On this run it would have
brought 196 endpoints into the repair, among them 10 of the 11 that fail on extraction.
``u_separation.coef_raw_q[5]`` had +25.02 ps on the estimate, and a margin of 26 ps would cover it too.
The 25 ps that ``flow/config.mk`` now sets lies between the two and leaves that endpoint outside by
0.02 ps, where the repair of the shared ``net9633`` driver is likely to reach it anyway.

The margin is a stand-in for the large nets. Capping the fanout of the placement buffers, so that no
net on a critical path reaches some 50 pins, would attack the cause. With that in place the scaled
capacitance would centre the estimate (every-endpoint std 10.6 ps against 16.8 ps) and the margin
could be measured again.

What was not checked
--------------------

The margin and the fanout cap were not tried through routing and sign-off, so their effect on the 11
endpoints is a prediction. The study covers the slow corner in func mode alone. The 100 worst paths
of the extraction favour endpoints where the estimate was optimistic, which is why their mean gap
(-2.5 ps) differs from that of the endpoints near critical on the estimate (-21.8 ps). The M7 values
rest on 1 mm of wire and were left as they are. The decoded routed lengths agree with
``report_wire_length`` within 0.4% per layer, and its global-route lengths are taken as what the
estimate routes, although the estimate's own capacitance per global-route micron on M2 is 20% below
``layer_rc.tcl``, so its internal lengths differ. The brief's figure of +0.06 ps for the repair
could not be found, and the run's records give +0.285 ps.
