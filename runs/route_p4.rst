Fourth routed pass: routed repair in the chain
==============================================

This pass rebuilt ``obs_analyzer`` with ``make signoff`` from the frozen RTL
(commit 8cb0036), from global placement on, with the flow of commit 41ddc33
(the clock tree stage of commit 858634d, the first route stopped after one
pass). It is the first pass whose final database comes from the routed
repair stage. Synthesis and the floorplan were current from ``route_p3`` and
were not repeated. ``make`` was stopped once the final database and GDS were
written, and ``signoff`` and the project's checks were then run by hand, so
that the ECO, which ``make signoff`` now runs too, was left for a later
pass.

.. image:: route_p4.png

Changes from ``route_p3``
-------------------------

* Routed repair (``flow/scripts/route_repair.tcl``) in the chain between
  routing and the final report, with a new route of every net.
* Setup repaired 25 ps beyond the target after the tree and at global route
  (``SETUP_SLACK_MARGIN``), from the correlation study in
  ``rc_correlation.rst``.
* The tree stage moves registers and gates off branch nets, and corrects
  each SRAM clock chain by its stage count on a fixed tap.
* The first detailed route stops after its first pass, since the routed
  repair routes every net again.
* The stock IR analysis of the final report is switched off.

The routed repair on route_p3
-----------------------------

The repair stage of ``route_p2`` had stopped in detailed routing. Its log
shows why: with the old wires kept, the first iteration of the router
reported millions of violations and the run grew past 40 GB before it
stopped on broken nets::

    Completing 30% with 1331583 violations.
    elapsed time = 00:03:20, memory = 41703.37 (MB).
    Completing 100% with 3406222 violations.
    Error: checkConnectivity break, net ring_in_frame[27]

16,453 nets were reported broken, nearly all of them untouched by the repair.
The stage now removes every signal wire and runs global and detailed routing
afresh on the repaired netlist.

Run on the ``route_p3`` database, the stage's own extraction (the kit's
rules with sign-off's via resistances) gave exactly sign-off's figures,
so the repair works on what sign-off will judge::

    before  slow  setup WNS    -17.4  TNS     -61.4  hold WNS     12.8
    before  fast  setup WNS    229.1  TNS       0.0  hold WNS    -14.0
    before  max slew violations 21, max capacitance violations 0

Slew repair added 5 buffers in 5 nets. Setup repair to a 12 ps margin took
38 threshold-voltage swaps and 2 pin swaps (WNS +12.5 ps), and hold repair to
10 ps inserted 397 buffers. That trial was stopped before its detailed route
to leave the memory to this pass.

A fan-out limit that was tried
------------------------------

The slew miss of ``route_p3`` sat on one BUFx10 that drives 72 partial-product
gates of lane 2's multiplier from operand bit ``b_q[7]``. A first start of
this pass limited repair to 32 loads a net from detailed placement on::

    [INFO RSZ-0035] Found 727 fanout violations.
    [INFO RSZ-0038] Inserted 1160 buffers in 731 nets.

Setup at SS after placement fell from -13.5 ps to -247.7 ps (TNS -70,149 ps).
Repair had split the nets into chains of BUFx2 of about 100 ps each, four of
them on the worst path. The limit was taken out again, and the slew is left
to the repair on extracted wires with its 10% margin.

The second start stopped in the tree stage on a dummy load of the tree
builder (a BUFx12f with an open output) that the SRAM clock search walked
into (``invalid command name "NULL"``). The search now skips open outputs.
A third start was stopped by the kernel in its detailed route (``Command
terminated by signal 9``), when two sign-off runs started by mistake beside
it took the memory. The pass was then restarted from the tree stage.

Clock tree
----------

The tree stage of this pass moved 32 branch buffers and one register off a
branch net::

    Clock tree: u_sequencer.start_solver$_SDFF_PP0_ moved from clknet_3_1_0_clk_regs to the leaf of clkbuf_leaf_33_clk_regs
    Clock tree: registers and gates on branch nets, 1 before and 0 after

The SRAM clock chains were corrected by stage count on a fixed tap. On
estimated wires after the tree, seven leads came within 38 to 50 ps and one
(capture 1) at 16 ps. After repair at the slow and fast corners with the 25
ps setup margin, setup at SS stood at +25.2 ps and 4,134 hold buffers were in
the design (3,977 with the chains of ``route_p3``'s method, 4,686 in
``route_p3``).

Routing and the routed repair
-----------------------------

Global routing repaired setup to +25.2 ps on its estimate. The first detailed
route stopped after its first pass (37,122 violations), since its wires only
feed the extraction of the repair stage. On those wires the repair stage
measured:

==============================  =============  ==========
figure                          slow           fast
==============================  =============  ==========
setup WNS                       +14.7 ps       +228.1 ps
hold WNS (TNS)                  +2.7 ps        -2.4 ps (-24.6 ps)
pins over the slew limit        25
==============================  =============  ==========

Setup at SS was 10 ps short of the global route's estimate, against 17.7 ps
in ``route_p3``, and positive without any routed repair. The eight SRAM clock
leads on the routed tree:

===========================  =========  =============  ==============
SRAM                         lead (ps)  input hold     read setup
                                        (ps)           (ps, SS)
===========================  =========  =============  ==============
u_accumulator_ram            34.8       +8.9           +145.8
u_band_store_ram             30.2       +0.1           +151.9
u_capture0_ram               45.6       -2.1           +439.4
u_capture1_ram               27.5       +9.2           +428.8
u_product_cross_ram          22.6       -2.2           +108.6
u_product_self_ram           20.8       -2.4           +148.2
u_reference_ram              50.2       +10.4          +113.7
u_working_ram                60.7       +9.3           +505.9
===========================  =========  =============  ==============

The routed leads are 21 to 61 ps, where the tree's estimate had 16 to 50 ps.
The repair added 5 buffers for slew in 5 nets, found no setup endpoint under
its 12 ps margin, and inserted 603 hold buffers for the 536 endpoints under
10 ps of hold, among them SRAM inputs of the capture and product SRAMs.
Every signal net was then routed again.

Sign-off
--------

``signoff run signoff/obs_analyzer.toml`` on the final database ended
``SIGNOFF FAIL`` with 26 checks passed and three failed: ``clocks``,
``electrical`` and ``record``. The pending rows of ``route_p3`` had been
taken out before the run, so a miss shows as a failure here. ``record``
failed because ``runs/signoff.csv`` still held the setup slack of
``route_p2`` (-13.3 ps); it now holds this run's figures.

=======================================  ==================  ==================
figure                                   ``route_p3``        ``route_p4``
=======================================  ==================  ==================
setup, func, SS / TT / FF (ps)           -17.4 / +161.5 /    +14.9 / +161.3 /
                                         +226.9              +224.2
hold, both modes, SS / TT / FF (ps)      +19.9 / +8.4 /      +16.5 / +14.4 /
                                         -14.0               +2.2
pins over the slew limit, SS / TT / FF   14 / 14 / 21        5 / 8 / 41
worst slew (ps)                          346                 344 (FF)
clock pin slew at TT (ps)                76.8                70.5
IR drop VDD / VSS                        1.66% / 1.38%       1.66% / 1.38%
power on the workload (mW)               106.1               106.4
placed cells (signoff)                   110,440             110,503
SLVT cells                               0.4%                0.7% (738)
DRC, LVS, routing                        clean               clean
=======================================  ==================  ==================

The worst setup path at SS runs from lane 0's operand register ``b_q[3]``
into the multiplier's product register. The separation's coefficient select
of ``route_p3`` is met. Hold is met at every corner, the worst at FF being an
address input of the band store SRAM (+2.2 ps).

On sign-off's extraction of the final database (``make sram-report``), the
leads and the SRAM paths are:

===========================  =========  =============  ==============
SRAM                         lead (ps)  input hold     read setup
                                        (ps)           (ps, SS)
===========================  =========  =============  ==============
u_accumulator_ram            34.2       +9.3           +148.7
u_band_store_ram             26.5       +2.2           +143.3
u_capture0_ram               42.1       +4.1           +435.0
u_capture1_ram               27.3       +6.0           +430.8
u_product_cross_ram          24.3       +11.1          +108.1
u_product_self_ram           20.6       +10.8          +126.0
u_reference_ram              51.2       +10.6          +126.5
u_working_ram                66.6       +13.1          +513.9
===========================  =========  =============  ==============

The input hold column is the worst over the slow and fast corners, which is
the fast one's. Against the 40 ps aim the leads on the routed tree run from
21 to 67 ps, and the repair's hold buffers make up where they are short.
On the same parasitics 101 pins have more than 288 ps of slew, one 10%
margin step from the 320 ps limit.

Two classes stay open:

* Slew at 5 to 41 pins: the loads of two placement buffers, one BUFx10 with
  91 loads (``net9886``, worst 344 ps at FF) and one with 62 loads in lane 2
  (``net12052``, 324 ps at TT). The repair mended 5 nets on the wires of the
  first route, and these two are over on the new route.
* Clock pin slew of ``u_sequencer.start_solver`` (70.5 ps at TT). It was
  taken off its branch net as planned, but the nearest leaf buffer below that
  branch stood 86 um away, at the other end of the ungated tree's sparse
  leaves in the lane area. The tree stage now gives such a register a leaf
  buffer of its own beside it.

What was not run
----------------

The ECO was not run in this pass, and the hand-off views were written but
sign-off's parasitics and IR results were copied into them with the commands that ``make signoff`` now runs.
