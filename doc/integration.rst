Meadowlark-OBS integration
==========================

``obs_analyzer`` is a flat hard macro of 274.320 um by 171.450 um on ASAP7,
with eight SRAMs inside. The chip carries two copies. This guide gives what
you need to place, connect, clock and time the block, and how to rebuild its
two databases: the frozen one and the one after the late kit update (ECO).

Views
-----

``make views`` and ``make eco-views`` write the hand-off views of each
database to ``build/obs_analyzer/views`` and ``build/eco/views``:

=================================  ==============================================
file                               contents
=================================  ==============================================
``obs_analyzer.gds``               layout, with the SRAMs' and cells' layouts
``obs_analyzer.lef``               abstract: pins, obstructions and the M9 straps
``obs_analyzer_slow.lib``          timing model at SS, 0.63 V, 100 C
``obs_analyzer_typ.lib``           timing model at TT, 0.70 V
``obs_analyzer_fast.lib``          timing model at FF, 0.77 V
``obs_analyzer.v``                 netlist, without physical-only cells
``SS.spef``, ``TT.spef``,          extracted parasitics of each corner
``FF.spef``
``common.sdc``, ``func.sdc``,      the constraints of each mode
``shift.sdc``
``ir/``                            sign-off's static IR figures and voltage
                                   map of each rail
=================================  ==============================================

Each timing model is written in a session with only its corner loaded, and
from constraints without the input driving cell, so the chip's own repeater
is not counted twice.

Pins
----

Signal pins are on M4 (west and east edges) and M5 (north and south edges).

=====  =====  ==========================================================
edge   pins   ports
=====  =====  ==========================================================
west   25     ``obs_valid``, ``obs_i[11:0]``, ``obs_q[11:0]``, below the
              keep-out (y 5.6 to 43.6 um)
south  68     ``clk``, ``rst_n``, ``ref0_*``, ``ref1_*`` (x 105.6 to 134.5 um)
east   327    the error streams of both bands and the coefficient stream,
              with their valid and ready
north  133    ``ring_clk``, ``ring_rst_n``, the ring frames, ``scan_en``,
              ``scan_in[15:0]``, ``scan_out[15:0]``, east of the keep-out
=====  =====  ==========================================================

Each input must be driven by a BUFx4_ASAP7_75t_L or stronger at the block
edge, and each output sees at most 5 fF (a repeater's input and about 20 um
of M4 or M5). Every input of the block meets a buffer or a register near its
pin.

Keep-out
--------

The northwest corner, 54.864 um wide and 51.570 um tall (x 0 to 54.864 um,
y 119.880 to 171.450 um), is left for the chip's process and thermal
monitor. It holds no cell of the block and no metal of the block below M6,
power included. You may place the monitor there and route it on M1 to M5.

Clocks and resets
-----------------

=============  ============  ==============================================
clock          period        notes
=============  ============  ==============================================
``clk``        909 ps        core, 1.1 GHz; 10 ns in scan shift
``ring_clk``   10 ns         register ring, asynchronous to ``clk``
=============  ============  ==============================================

In scan shift mode both clocks run at 100 MHz and ``scan_en`` is 1.
``shift.sdc`` holds the scan flops' SE pins at 1 rather than the ``scan_en``
port, because OpenSTA passes no clock through a clock gate whose test enable
is constant. Keep it that way when you merge the constraints, or the flops
behind the four unit clock gates are untimed in shift mode. The
block has its own clock trees. The timing models give the latency from the
``clk`` pin to the registers, and the port arcs include it, so you balance
the block's ``clk`` pin against the flops it talks to by that latency.

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low and asynchronous at
the pins. Each enters a two-stage synchronizer of its own domain. Hold each
low for at least 8 periods of ``clk`` and at least 4 periods of
``ring_clk``. Either reset may be asserted alone. The interface
specification gives what each does.

Scan
----

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains
0 to 14 hold 863 or 864 flops on ``clk``, and chain 15 holds the 456 flops
on ``ring_clk``. Each flop inverts the bit that it shifts, because the scan
flops have only an inverted output. The flow sets the order after the clock
tree, by leaf buffer, and writes it to ``build/obs_analyzer/scan/chains.txt``
(chain, position, clock and instance, from ``scan_in`` to ``scan_out``), so
you take the list from the build of the database that you integrate.

Power
-----

The block's supply pins are its M9 straps, 13 for each rail, 1.6 um wide and
running the full height of the block at a 21.6 um pitch (VDD from x = 7.74
um, VSS from x = 5.14 um). You connect the chip's grid to every strap. M8 and
M9 carry the block's mesh and are reserved for power over the whole block, so
the chip routes no signal there. The block's own grid reaches M1 through M7
straps and the SRAMs' M4 supply stripes.

The static drop inside the block, fed at its M9 pins, is part of the chip's
2.5% per rail, because the drops of the levels add. Sign-off gives the
frozen database of release 1.2 (run ``release_1_2``, TT at 0.70 V on the
workload, 106.5 mW) 1.66% (11.6 mV) on VDD and 1.38% (9.65 mV) on VSS, both
worst at the working-matrix SRAM, so the chip's grid down to the straps has
0.84% on VDD and 1.12% on VSS. The ECO database (107.0 mW) has 1.61%
(11.3 mV) on VDD and 1.33% (9.34 mV) on VSS at the same place, so the
frozen figures bound both. Both rest on the SRAMs' estimated power.

The late kit update
-------------------

The second database (``build/eco``) is the frozen one taken through the
late kit update by ECO: the kit's cells below x1 drive and its AOI and OAI
cells of six inputs or more are banned, and the wire capacitance of M1 to M5
is 1.15 times the kit's. Outline, pins, SRAM places and the keep-out are
those of the frozen database, and the project's exit checks compare them
shape by shape. For the chip, the ECO changes only the block's inside: the
abstract's pins are the same, and the timing models and
the IR figures are those of the ECO views.

What the ECO does: it replaces every banned instance by the smallest
drive of the same function at x1 or above, extracts the frozen database
with the variant's rules, repairs slew, capacitance, setup and hold, routes
every signal net again from its guides, ends with the closing ECO's
threshold-voltage swaps, and streams the GDS with the variant's cells. The
repair and the closing ECO run a second time while a pin is still over
288 ps of slew, 10% under its limit.

What it changed in release 1.2 (run ``release_1_2``):

=====================================  ==================  ==================
figure                                 frozen              ECO
=====================================  ==================  ==================
banned instances, netlist and GDS      0                   0
placed instances                       109,360             109,392
cell area (um2)                        15,327              15,330
setup at SS, func (ps)                 +22.8               +15.3
hold at FF (ps)                        +5.0                +4.4
worst pin slew (ps, limit 320)         279 (SS)            288 (FF)
power on the workload (mW)             106.5               107.0
IR drop, VDD and VSS                   1.66%, 1.38%        1.61%, 1.33%
=====================================  ==================  ==================

No banned cell was in the frozen database, so none was replaced. The whole
change comes from the added wire capacitance, which cost 29.6 ps of setup
at SS before the repair. The first round's repair put 10 buffers on 8
nets for slew, swapped the threshold voltage of 17 cells for setup and
added 15 hold buffers. Its new route left one pin over the slew limit
after the closing ECO, so a second round put 3 buffers on 2 nets, added 4
hold buffers and routed again, and its closing ECO left no pin over
288 ps. The pins, the outline, the SRAMs and the keep-out are unchanged,
and the project's exit checks compare them shape by shape.

Estimates
---------

The SRAMs have only typical timing views. Sign-off derates them by 10% at
the slow and fast corners, so every path into or out of an SRAM, the power
and the IR drop rest on estimates. The SRAM power of 8 mW (256x128) and
4 mW (128x64) a macro is an estimate of the requirements, not a
characterized figure.

Rebuilding the databases
------------------------

From a clean checkout, ``make signoff`` rebuilds both databases to their
views and signs them off. It runs synthesis, floorplan, placement, the clock
tree, routing, the routed repair, the closing ECO, the final report and
GDS of the frozen database and its views, and ``signoff`` on
``signoff/obs_analyzer.toml``. It then builds the variant kit, the ECO and
its views, runs ``signoff`` on ``signoff/obs_analyzer_eco.toml``, and ends
with the project's own checks of both databases. ``make final`` stops at
the frozen database and ``make eco`` at the ECO database. ``build/`` holds
every result. Set ``NUM_CORES=14`` to repeat the release run of 1.2 exactly: the
flow gives the same result only at the same core count. On 14 cores the
frozen database takes about four and a half hours to its final report, and
the ECO 3 hours 30 minutes in two rounds (run ``release_1_2``).

Port timing
-----------

The timing models of the frozen and the ECO database of release 1.2 (run
``release_1_2``) give these figures, each the worst over the
ports of its group. Times are measured at the block's pins from the ``clk``
or ``ring_clk`` pin, with 5 fF on every output. Latency is the models'
clock tree path from the ``clk`` pin to the registers. Setup and hold are
what the block needs at its pins, and a negative setup means that data may
arrive after the clock edge at the pin, because the registers are clocked
later by the tree's latency. The figures come from ``tools/port_timing.py``
on the slow and fast models.

=================================  =========  ==========  ==========  ==========  ==========
figure (ps)                        clock      frozen SS   frozen FF   ECO SS      ECO FF
=================================  =========  ==========  ==========  ==========  ==========
latency, min to max                ``clk``    291 to 369  173 to 243  299 to 384  177 to 254
input setup, ``obs_*``             ``clk``    -131        -109        -143        -115
input hold, ``obs_*``              ``clk``    201         145         212         151
input setup, ``ref0_*, ref1_*``    ``clk``    -132        -105        -141        -110
input hold, ``ref0_*, ref1_*``     ``clk``    216         145         224         150
input setup, ready inputs          ``clk``    29          -2          33          -5
input hold, ready inputs           ``clk``    218         152         229         159
clock to output, error streams     ``clk``    550         311         594         332
clock to output, ``coef_*``        ``clk``    704         439         765         482
input setup, ``ring_in_*``         ring_clk   677         361         695         370
clock to output, ``ring_out_*``    ring_clk   292         152         300         156
=================================  =========  ==========  ==========  ==========  ==========

The SS column is at 0.63 V and 100 C, the FF column at 0.77 V. The ECO's
wires are 15% heavier, so its latency and its clock-to-output times are
longer by 4 to 61 ps.

The block meets its port budgets against the mean clock arrival at its
registers, which these figures contain. In the chip you therefore launch the
block's inputs and capture its outputs with the same clock that reaches the
block's ``clk`` pin, and you keep the budgets below on the chip's side.

=================================  ======================  =====================
port                               budget of the chip      in the block
=================================  ======================  =====================
``obs_*``                          365 ps input delay      517 ps, first register
                                                           within 20 um of its pin
``ref0_*``, ``ref1_*``             455 ps input delay      427 ps
``err0_ready``, ``err1_ready``,    410 ps input delay      straight into a register
``coef_ready``                                             at the edge
error and coefficient streams      410 ps output delay     472 ps, output registers
                                                           at the east edge
ring and scan ports                4 ns (ring), 40% of     remainder
                                   the period (scan)
=================================  ======================  =====================
