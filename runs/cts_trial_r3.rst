Trial clock tree on the place_r3 database
========================================

This run built the clock tree on the ``place_r3`` database (the RTL before
the last placement fixes) to try the tree stage's scripts before the final
placement. The tree was built from BUFx12f on M5 wire estimates, with the
SRAM clock pins taken off the tree first and joined afterwards by short
buffer chains from the ungated tree of ``clk``. The repair then ran at both
corners with ``scan_en`` free, so hold on the scan hops was repaired
together with the functional paths.

The tree builder made one tree for the ungated registers (1,482 sinks, depth
4 to 5), one below each of the four unit clock gates (2,600 to 3,300 sinks,
depth 4 to 6) and one for ``ring_clk`` (482 sinks). Register clock arrival
at the slow corner ran from 115 ps to 411 ps, with a median of 352 ps. The
gates sit near the root at about 130 ps, so every gate enable path loses
about 220 ps against a register path::

    Startpoint: u_core_reset.u_sync_reset.stage[1]$_DFF_P_
    Endpoint: u_engine_gate.u_cell (rising clock gating-check end-point clocked by clk)
        ... place13337/Y (BUFx2_ASAP7_75t_L)      733.9
        ... u_engine_gate.u_cell/ENA              1025.4
        -87.5   slack (VIOLATED)

The gate enable took the core reset from the end of its fan-out tree. The
RTL was changed so that the gates take a registered copy of the reset.

==========================================  ============  ============
figure                                      before repair after repair
==========================================  ============  ============
setup WNS, slow (ps)                        -126.9        -0.8
setup TNS, slow (ps)                        -6,102        -0.8
hold WNS, slow (ps)                         -111.9        +10.1
hold WNS, fast (ps)                         -71.0         +9.7
hold TNS, fast (ps)                         -27,116       0
instances                                   111,628       114,298
==========================================  ============  ============

The repair resized 124 instances (107 of them Vt swaps) and added 2,537
hold buffers, which took 68 seconds on 6 threads. The worst hold endpoints
before repair were the observation input registers (-71 ps at the fast
corner), whose clock arrives late at the west edge against the port budget
at the mean arrival, and scan hops between registers on different leaves.

The SRAM clock chains reached leads of -31 ps to +55 ps against the 40 ps
aimed at, because chains that share a tree net load each other and a chain
stage was modelled as 30 ps. The script was changed to measure every SRAM
before it rebuilds any chain, with up to three rounds.

Not checked
-----------

Parasitics were placement estimates. Routing, extraction and sign-off were
not run on this database.
