Release 1.2: capture start and shift-mode constraints
=====================================================

This run rebuilds both databases after two changes that reach the layout.
The RTL at commit 6084d4a lets a capture start in the cycle that applies a
held commit or clear. The shift-mode constraints at 4fd0c1e and 890678a
hold the scan flops' SE pins at 1 instead of the ``scan_en`` port, so the
timer passes the clock through the four unit clock gates. The frozen
database was built with ``make final NUM_CORES=14`` and the ECO database
with ``make eco NUM_CORES=14``, in the main checkout, with ``build/``
linked to a folder that started empty. Every stage ran from the inputs of
commit acd3ee3. Synthesis and floorplan ran before that commit, from the
same inputs, and the later commits change no stage input, since no stage
reads ``shift.sdc``.

Each database then had a recording sign-off run of its own, and the
release's steps ran at commit 06a3e47: ``make signoff-frozen``, ``make
signoff-eco`` (both with ``SIGNOFF_FLAGS=--release``) and ``make
own-checks``. They ran as separate commands, partly side by side, rather
than as one ``make signoff``, to fit the session.

Shift mode before and after
---------------------------

The old ``shift.sdc`` set ``scan_en`` to 1 on the port. The constant reached
the test enable of the four unit clock gates, and OpenSTA passes no clock
through a gate whose test enable is constant. The flow check counted the
resulting endpoints in shift mode and passed. It now fails on them. On this
run's first global placement, with the old constraints::

    Warning: There are 12498 unconstrained endpoints.
    FLOW CHECK FAIL: unconstrained endpoint _128644_/SI

11,534 of the 12,498 are SI pins. With the SE pins held instead, both modes
list only the two reset synchronizer inputs, which ``set_max_delay`` bounds,
and the check passes.

Once the gates were open, a shift-mode timing of the clock-tree database on
placement estimates found the four gate enables failing setup by up to
3.37 ns at SS::

    4000.00 4000.00 ^ input external delay
      49.84 4049.84 ^ scan_en (in)
      92.53 4211.88 ^ u_back_gate.u_cell/SE (ICGx2_ASAP7_75t_L)
     909.00  909.00   max_delay
           -3369.67   slack (VIOLATED)

``scan_en`` had an input delay on ``ring_clk`` as well as on ``clk``, for
the ring chain's SE pins. Those pins are now constant, so the ``ring_clk``
delay served only to make a ``ring_clk`` to ``clk`` path into the gates,
where the crossings' one-period bound applies. It was removed (890678a).
Shift-mode setup on the same database and estimates is then at least
+337 ps at SS, and hold into the gate enables at least +221 ps at FF.

Keep-out at global placement
----------------------------

The first global placement of this RTL failed the floorplan check (8 of 9):
``scan_enable_buffer_1_832`` lay in the keep-out. The stitching places each
scan enable buffer at the middle of its run of 32 flops, and one run passed
round the keep-out corner. The keep-out clearance now runs again after the
stitching (acd3ee3), and global placement ran again: 9 of 9 pass, and
``signoff run --early`` on that database passed (lock, placement,
exceptions, constrained, sdc).

Frozen database stages
----------------------

===========================================  =====================================
figure                                       this run
===========================================  =====================================
placed instances, detailed placement         104,601
setup WNS at SS, placed                      +1.4 ps
hold buffers after the clock tree            2,242
scan hops between clock leaves               6,339 before ordering, 779 after
setup at SS and hold at FF after the tree    +25.0 ps, +9.1 ps
global route                                 no overflow, 19.8% of the resources
repair after the global route                51 hold buffers, 6 setup buffers
===========================================  =====================================

Release 1.1's global route also had no overflow at 19.8% of the resources,
and its repair added 91 hold buffers.

First route
-----------

The detailed route took 75.7 minutes on 14 threads (83.9 minutes for the
step) and ended with no violations and 637.0 mm of wire, at 37.3 GB at most.
Most of the time goes to the first two passes, which each walk the whole die::

    [INFO DRT-0199]   Number of violations = 36516.
    [INFO DRT-0267] cpu time = 05:04:41, elapsed time = 00:23:49, memory = 31441.37 (MB), peak = 34018.80 (MB)
    [INFO DRT-0199]   Number of violations = 4652.
    [INFO DRT-0267] cpu time = 05:33:26, elapsed time = 00:25:59, memory = 33166.49 (MB), peak = 37264.11 (MB)
    [INFO DRT-0199]   Number of violations = 3025.
    [INFO DRT-0267] cpu time = 03:02:58, elapsed time = 00:14:31, memory = 32364.61 (MB), peak = 37264.11 (MB)
    [INFO DRT-0199]   Number of violations = 79.
    [INFO DRT-0267] cpu time = 01:34:07, elapsed time = 00:07:42, memory = 32086.48 (MB), peak = 37264.11 (MB)

The routed repair read the route's extraction::

    before  slow  setup WNS     29.9  TNS       0.0  hold WNS     -2.6  TNS      -2.6
    before  fast  setup WNS    230.8  TNS       0.0  hold WNS     -3.3  TNS     -51.3
    before  max slew violations 0, max capacitance violations 0
    cells before repair 115310, after 115937, new or changed 627

Release 1.1's first route had +12.9 ps of setup at SS and -4.5 ps of hold
at FF on the same extraction.

The repair added 627 cells (hold buffers and resized cells), and the flow
then routed every signal net again from its guides, in 81.4 minutes on 14
threads, with no violations. 47,635 of the 109,770 signal nets got new
wires, and the wire came to 637.6 mm::

    detailed route attempt 1: 109675 nets routed around 0 held, 81.4 minutes, 0 violations
    detailed route: signal nets 109770, wires changed 47635, at the end 0 router violations and 0 check faults

The closing ECO, on sign-off's extraction of the repaired database, found
setup and hold met at both corners and four pins over the 288 ps slew
target, and swapped one inverter to a faster flavour::

    before  slow  setup WNS     22.8  TNS       0.0  hold WNS     12.4  TNS       0.0
    before  fast  setup WNS    235.8  TNS       0.0  hold WNS      8.6  TNS       0.0
    route_eco: _099200_ from INVx4_ASAP7_75t_R to INVx4_ASAP7_75t_L for slew
    pins over 288.0 ps of slew, 4 before and 0 after

.. image:: release_1_2.png
   :width: 480

Sign-off of the frozen database
-------------------------------

``signoff run signoff/obs_analyzer.toml -j 14 --record`` on the final
database took 52 minutes and wrote the frozen database's figures into
``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 698 s
    SIGNOFF PASS obs_analyzer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Shift mode is now timed with the flops behind the clock gates, and its
worst hold is the same scan hop from a port as in functional mode.

=================================  ======================  ======================
figure                             release 1.1, frozen     this run, frozen
=================================  ======================  ======================
setup at SS, func                  +15.1 ps                +22.8 ps
setup at SS, shift                 +336.8 ps (a)           +328.2 ps
hold at SS, TT, FF, both modes     +29.4, +16.6, +6.4 ps   +6.2, +8.2, +5.0 ps
                                   (a)
worst pin slew                     287.4 ps (SS)           278.9 ps (SS)
clock pin slew at TT               32.1 ps                 36.8 ps
port skew at SS                    29.0 ps                 22.4 ps
IR drop, VDD and VSS               1.66%, 1.38%            1.66%, 1.38%
power on the workload              106.6 mW                106.5 mW
wire                               639.2 mm                637.6 mm
shift-only hold buffers            200                     163
=================================  ======================  ======================

(a) without the flops behind the four unit clock gates, which release 1.1's
shift-mode constraints left unclocked.

This run's worst hold at every corner is a hop from a ``scan_in`` port
into a flop behind a clock gate (``scan_in[0]`` to a demux flop at SS,
``scan_in[12]`` to a solver flop at FF), and it is the same in both modes.
Release 1.1's functional mode timed such hops too, on its own layout.

ECO on the variant kit
----------------------

``make eco NUM_CORES=14`` took the frozen database through the late kit
update in 210 minutes, in two rounds. The frozen database holds no banned
cell, so none was replaced::

    banned cells in the variant kit      244
    banned instances before replacement  0
    banned instances after replacement   0

The variant's heavier wires cost 29.6 ps of setup at SS, from +22.8 ps at
sign-off to -6.8 ps on the round's extraction. The first round's repair put
10 buffers on 8 nets for slew, swapped the threshold voltage of 17 cells
for setup and added 15 hold buffers, and the flow routed every signal net
again from its guides (84.3 minutes, no violations)::

    before  slow  setup WNS     -6.8  TNS      -8.2  hold WNS     17.1  TNS       0.0
    before  fast  setup WNS    215.1  TNS       0.0  hold WNS      7.8  TNS       0.0
    detailed route: signal nets 109795, wires changed 46871, at the end 0 router violations and 0 check faults

The new route raised the slew of several large nets, and the closing ECO
found 22 pins over 288 ps and four over the 320 ps limit. Its swaps left
nine over 288 ps and one over the limit::

    after   max slew violations 1, max capacitance violations 0
    pins over 288.0 ps of slew 22 before and 9 after

So the second round ran. Its repair put 3 buffers on the 2 nets still over
288 ps and added 4 hold buffers, and the route of every net took 97.1
minutes, again without violations. The closing ECO then swapped 9 cells and
left no pin over 288 ps::

    after   slow  setup WNS     15.3  TNS       0.0  hold WNS     17.3  TNS       0.0
    after   fast  setup WNS    199.8  TNS       0.0  hold WNS      9.9  TNS       0.0
    after   max slew violations 0, max capacitance violations 0
    pins over 288.0 ps of slew 4 before and 0 after

``make hold-buffers`` counts on both final databases:

=======================  ========  ========
hold buffers             frozen    ECO
=======================  ========  ========
shift only               163       166
shift and functional     23        24
functional               2,071     2,086
SRAM inputs              582       582
all                      2,839     2,858
=======================  ========  ========

``signoff run signoff/obs_analyzer_eco.toml -j 7 --record`` on the ECO
database took 60 minutes and wrote its figures into ``runs/signoff.csv``
in place of release 1.1's (commit 06a3e47)::

    SIGNOFF PASS obs_analyzer_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release sign-off
----------------

The frozen database's release run (``make signoff-frozen``, 7 jobs) ran
beside the ECO's recording run and took 65 minutes with its views. The
ECO's (``make signoff-eco``, 8 jobs) took 54 minutes, and ``make
own-checks`` ran beside it in 38 minutes::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS obs_analyzer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS obs_analyzer_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    Floorplan check: 9 of 9 checks pass       (frozen and ECO; SLVT 625 of 109360 and 658 of 109392)
    Exit cases: 15 of 15 bad inputs fail as expected
    own checks: passed

=================================  ===============  ===============  ===============
figure                             1.1 ECO          1.2 frozen       1.2 ECO
=================================  ===============  ===============  ===============
setup at SS, func                  +15.5 ps         +22.8 ps         +15.3 ps
setup at SS, shift                 +318.3 ps (a)    +328.2 ps        +314.8 ps
hold at SS, TT, FF, both modes     +29.8, +17.4,    +6.2, +8.2,      +9.1, +10.1,
                                   +9.5 ps (a)      +5.0 ps          +4.4 ps
worst pin slew (limit 320 ps)      284.0 ps (SS)    278.9 ps (SS)    287.9 ps (FF)
clock pin slew at TT               34.5 ps          36.8 ps          40.8 ps
port skew at SS, ``clk``           32.2 ps          22.4 ps          20.5 ps
IR drop, VDD and VSS               1.61%, 1.33%     1.66%, 1.38%     1.61%, 1.33%
power on the workload              107.0 mW         106.5 mW         107.0 mW
cell area                          15,375 um2       15,327 um2       15,330 um2
placed instances                   109,864          109,360          109,392
wire length                        639.1 mm         637.6 mm         637.6 mm
=================================  ===============  ===============  ===============

(a) without the flops behind the four unit clock gates.

What was not run
----------------

The flow's own ``make lvs``, which fails as installed (signoff's LVS passed
on both databases). ``make signoff`` was not run in one piece, and the
databases were not rebuilt from a clean clone of the release commit, since
the frozen database, the ECO and the sign-off runs take about ten hours in
all. ``.ci/run`` on a clean clone of commit c3adb8c, with an empty HOME,
passed its 13 steps in 26.4 minutes on 8 cores.
