Placement after two rounds of RTL pipelining
============================================

The trial placement missed setup by 285 ps in five units. The long stages
were split in the RTL in two rounds: Booth rows reduced in carry-save form
with one carry-propagate add a stage, registered carries in the wide adds,
and the SAT flag decided a cycle after the 64-bit add. The first round was
judged by the run ``place_r2`` and the second by this run, both at three
lanes with the flow of commit f2c8071.

======================================  ============  ============
figure                                  place_r2      place_r3
======================================  ============  ============
synthesized cells                       111,921       112,307
flip-flops                              12,710        13,333
die (um)                                272.6 x 170.4 273.9 x 171.2
utilization of the free area            52.08%        52.03%
placed instances (taps and SRAMs out)   103,203       103,439
setup WNS, slow (ps)                    -165.3        -88.9
setup TNS, slow (ps)                    -11,634       -3,775
hold WNS, fast, ideal clocks (ps)       -11.9         -12.0
hold buffers, functional estimate       681           637
global route usage, overflow            18.40%, 0     18.47%, 0
======================================  ============  ============

.. image:: place_r3.png

The worst endpoints left in ``place_r3``::

    u_engine.sat1 / sat0        -88.9   2 endpoints
    u_engine.u_update           -62.8   72 endpoints
    u_products                  -55.4   20 endpoints
    u_solver.u_rsqrt            -39.4   9 endpoints
    u_separation sums           -16.3   6 endpoints

Open
----

The placed worst slack of -88.9 ps misses the target of -45 ps. The SAT flag
is still decided from the 64-bit update in one stage, and the update, the
product builder's upper half and the reciprocal square root each need one
more cut. The SLVT share is 0.0%, because synthesis keeps SLVT out and
placement does no setup repair, so the tree stage's repair, which may swap
to SLVT up to the 28% limit, has room left. A trial tree build of an earlier
RTL by the flow closed setup after the tree with placement parasitics.

Not checked
-----------

Shift-mode hold was estimated only as a range, 8 to 11,842 buffers from ideal
clocks to 30 ps of skew on every hop. The floorplan check passed in CI on the
global placement of the same RTL.
