Placement after the last RTL cuts
=================================

``place_r3`` left five groups of endpoints beyond the -45 ps target. Two
more rounds of RTL changes were judged at placement, both at three lanes
with the flow of commit fd16b8f:

* ``place_r4`` (RTL of commit 89d2b6b without the clock gate change): the
  sum update registers its +1, -1 and limit tests with the halves, so the
  second cycle of the saturating add only selects, and the product builder
  folds the I square's carry-save pair into the Q square's reduction, so
  the magnitude needs no second adder.
* ``place_r5`` (commit 89d2b6b): as ``place_r4``, with the clock gates
  taking a registered copy of the core reset (see ``cts_trial_r3.rst``).

======================================  ============  ============  ============
figure                                  place_r3      place_r4      place_r5
======================================  ============  ============  ============
synthesized cells                       112,307       112,956       113,029
flip-flops                              13,333        13,402        13,403
die (um)                                273.9 x 171.2 274.3 x 171.5 274.3 x 171.5
utilization of the free area            52.03%        52.12%        52.12%
placed instances (taps and SRAMs out)   103,439       104,026       103,933
setup WNS, slow (ps)                    -88.9         -27.7         -23.2
setup TNS, slow (ps)                    -3,775        -30.7         -66.0
hold WNS, fast, ideal clocks (ps)       -12.0         -11.8         -11.7
hold buffers, functional estimate       637           667           667
global route usage, overflow            18.47%, 0     18.40%, 0     18.57%, 0
======================================  ============  ============  ============

.. image:: place_r5.png

The endpoints still negative in ``place_r5``::

    u_products.self_sum[19]                    -23.2
    u_products.self_carry[20]                  -17.1
    u_products.self_sum[20]                    -9.8
    u_engine.u_update.u_add_i.low_lower[17]    -7.1
    u_products.result_self[15]                 -4.8
    u_engine.u_update.u_add_i.lower_carry      -2.5
    u_solver.u_rsqrt.accept_low[15]            -1.4

The worst slack is within the -45 ps target, so the trial netlist's timing
goal is met and the tree stage's repair takes the rest. The placement check
passes all nine of its checks (utilization 52.12% of the free area, 16
chains of 456 to 863 flops, SLVT 0.0%).

Not checked
-----------

Shift-mode hold was again only estimated, as 8 to 11,842 buffers from ideal
clocks to 30 ps of skew on every hop.
