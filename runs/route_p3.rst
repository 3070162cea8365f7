Third routed pass, on the frozen RTL and outline
================================================

This pass rebuilt ``obs_analyzer`` with ``make signoff`` from the frozen RTL
(commit 8cb0036) and the frozen outline, with the flow of commit d7efb07. It
ran the flow from the floorplan to GDS and the views, then ``signoff run``
whole and the project's own checks. Synthesis had been run by ``make synth``
from the same RTL, so its stage was current and not repeated.

.. image:: route_p3.png

Changes from ``route_p2``
-------------------------

* RTL: the stall of the separation pipeline is registered in nine copies,
  one for each group of pipeline registers (the worst setup path of
  ``route_p2``).
* Scan: every scan port gets a BUFx4 when the chains are stitched.
* Repair aims 10% inside the slew and capacitance limits.
* Power grid: M8 at 10.8 um and M7 straps at 5.4 um over the working SRAM.
* Clock tree: branch buffers more than 20 um from their loads are moved to
  their middle (below).

Attempts that stopped
---------------------

The first start stopped in global placement on a missing bracket in the new
scan port test of the stitch script. The second stopped in resizing::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'scan_out_buffer_0/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net u_demux/_00119_

The scan port buffers had been marked do-not-touch, and repair could then not
buffer the net of the last flop of chain 0. They are left free now.

Clock tree
----------

The third start reached the clock tree with setup at SS of -13.5 ps (TNS
-25.0 ps) after placement, against -23.2 ps in ``place_r5``. After the tree
and its repair, setup at SS was -53.2 ps, all of it on the reference input
registers, and 5,076 hold buffers stood in the design. The worst path had 13
hold buffers between ``ref0_q[10]`` and its register::

    clock network delay (propagated)   380.7   (launch, the mean arrival)
    input external delay               455.0
    ... 13 x BUFx2 hold buffers ...
    clock network delay (propagated)   402.3   (capture)
    slack (VIOLATED)                   -53.2

The capture register's leaf buffer was driven by ``clkbuf_3_4_0_clk_regs``,
a branch buffer of the H-tree at (60.8, 57.0) um, 109 um from the middle of
its 16 leaf buffers in the SRAM channels. The net's slew was 349 ps at the
leaf inputs, and the registers there were clocked about 100 ps after the
mean. Input hold at FF then needed 130 ps of delay on each reference port,
and the 13 buffers that hold repair put there cost setup.

The tree stage now moves every branch buffer that stands more than 20 um
from the middle of its loads (32 of them) and legalizes them before the SRAM
clocks are joined. A trial of the tree stage and then the rerun gave:

===================================  ==============  ==============
after the tree and its repair        before          branch moved
===================================  ==============  ==============
setup WNS / TNS, slow (ps)           -53.2 / -372.6  +0.1 / 0
hold WNS, slow / fast (ps)           +12.1 / +9.8    +11.1 / +9.4
hold buffers                         5,076           4,686
instances after repair               117,120         116,818
===================================  ==============  ==============

Results
-------

=============================================  ==============================  ==============================
figure                                         route_p2                        route_p3
=============================================  ==============================  ==============================
die (um), rows                                 274.32 x 171.45, 635            274.32 x 171.45, 635 (frozen)
placed cells (no fill or taps)                 109,685                         110,440
cell area                                      15,288 um2                      15,338 um2
setup WNS / TNS at SS after placement (ps)     -23.2 / -66.0                   -13.5 / -25.0
hold buffers after the tree                    3,867                           4,686
global route usage, overflow                   19.44%, 0                       19.60%, 0
detailed route violations                      0 (42.4 min, 12 threads)        0 (59.1 min, 10 threads, 36.6 GB)
setup WNS, func, SS / TT / FF (ps)             -13.3 / +170.4 / +238.1         -17.4 / +161.5 / +226.9
setup WNS, shift, SS (ps)                      +280.2                          +365.0
hold WNS, both modes, SS / TT / FF (ps)        +14.2 / +7.2 / +2.5             +19.9 / +8.4 / -14.0
clock latency at SS, skew, port skew (ps)      306.5, 63.0, 35.4               315.1, 57.9, 27.5
worst clock pin slew at TT (ps)                under 60                        76.8
static IR drop, VDD / VSS                      2.58% / 2.10%                   1.66% / 1.38%
power on the workload (TT)                     106.2 mW                        106.1 mW
scan ports without a buffer                    16                              0
pins over the slew limit, SS / TT / FF         14 / 11 / 23                    14 / 14 / 21
=============================================  ==============================  ==============================

``signoff run`` (``build/signoff/obs_analyzer``, 10 threads) passed 25
checks, among them ``design``, ``bench``, ``coverage`` (99.5% of lines,
98.9% of branches), ``mutants`` (93.3% and 100%), ``gatesim`` (24 of 24,
synthesized and final netlists), ``equiv``, ``crossings``, ``drc``, ``lvs``,
``routing``, ``power``, ``grid``, ``placement``, ``macros``, ``sdc``,
``constrained`` and ``exceptions``. It failed ``slack``, ``electrical``,
``clocks`` and ``ir``. The ``ir`` failure is only the pending row for VDD,
which no longer fails, and the row was removed, as was the row for the scan
port buffers. ``antenna`` does not apply to this kit.

What failed
-----------

* ``slack``, setup at SS: -17.4 ps on 11 endpoints (TNS -61 ps), from
  ``u_separation.step[1]`` through the coefficient select to
  ``coef_raw_q``. Repair after global routing had ended at +0.06 ps, and the
  extracted wires take it back.
* ``slack``, hold at FF in both modes: -14.0 ps on one endpoint,
  ``u_engine.u_update.accumulator_we`` to the accumulator SRAM's write
  enable. That SRAM's clock chain ended 11.7 ps ahead of its registers, not
  the 40 ps aimed at (``reports/4_sram_clock.txt``), and routed wires took
  the rest.
* ``electrical``: 14 pins at SS and TT and 21 at FF over the 320 ps slew
  limit, up to 346 ps. All of them are loads of one BUFx10 with 72 loads in
  lane 2. Repair at global routing aims 10% inside the limit and saw it
  inside.
* ``clocks``: the clock pin of ``u_sequencer.start_solver`` has 76.8 ps of
  slew at TT against 60 ps. It is the only one of 13,404 pins over. The
  register hangs directly on the branch net ``clknet_3_1_0_clk_regs``
  beside eight leaf buffers, 75 um from the branch buffer, so a buffer of
  its own near the register is what it lacks.

The project's own checks in ``make signoff`` all passed: the scan shift
simulation through the 16 chains of the whole final netlist (16 of 16, and
the copy with broken chains fails), the four-state reset simulation (3 of 3),
and the floorplan, layout and SLVT check on the routed database (9 of 9,
SLVT 435 of 110,440 cells or 0.4%, utilization 52.12% at the start), whose
nine bad inputs each failed. ``make signoff`` itself ended FAILED, because
``signoff`` did.

Every one of these needs a repair on the extracted wires of the routed
design. The routed repair stage (``make repair``) does that, but its
detailed routing stopped on a broken net in ``route_p2`` and it has not been
run again, so it is not in the chain.

Not checked
-----------

The SRAM views are typical only, so SRAM paths, power and IR drop are
estimates. The DRC deck ran on a sample of the die's windows, as signoff
draws them. The IR figures before the change (``route_p2``) and after
(this run) are signoff's. The 1.66% predicted by the model of the grid
matched, but that model itself is not part of the repository. The flow's
own final report prints a much larger drop (89 mV on VDD, 111 mV in
``route_p2``) from its stock analysis, with the flow's default activity and
sources rather than the workload and the block's M9 pins. That difference
was not examined.
