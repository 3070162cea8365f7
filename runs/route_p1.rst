First routed pass and sign-off run
==================================

This run took ``place_r5`` (RTL of commit 89d2b6b) through the clock tree,
global and detailed routing, the final report and GDS with the flow of
commit a321acd, and then ran ``signoff run signoff/obs_analyzer.toml`` whole
on the result (``build/signoff/p1``, 55 minutes on 4 threads).

==========================================  ==================
figure                                      route_p1
==========================================  ==================
instances after the tree's repair           116,035
hold buffers after the tree                 3,867
global route usage, overflow                19.44%, 0
detailed route violations                   0 (42.8 min, 12 threads, 37 GB)
placed cells (signoff, no fill or taps)     109,685
cell area (signoff)                         15,288 um2
setup WNS, func, SS / TT / FF (ps)          -13.3 / +170.4 / +238.1
hold WNS, func, SS / TT / FF (ps)           +14.2 / +7.2 / +2.9
setup WNS, shift, SS (ps)                   +280.2
clock latency at SS, skew, port skew (ps)   306.5, 63.0, 35.4
clock pin slew, worst (ps)                  33.9
SLVT share                                  0.4%
DRC, LVS, routing                           pass, pass, pass
==========================================  ==================

Most of the hold buffers serve shift mode: of the 3,867 added after the
tree, 1,598 drive a scan input directly and 1,407 more stand in series on
scan hops, against 293 on SRAM inputs. The SRAM clock chains reached leads
of 19 ps to 80 ps against the 40 ps aimed at.

What failed
-----------

Every check that reads the final netlist stopped in Yosys::

    ERROR: Cannot add cell `\scan_enable_0_0' because a signal with the same
    name was already created

The chain stitching gave each scan enable buffer its output net's name, and
the SRAM clock chains did the same. Those nets also had no parasitics in the
SPEF (442 nets). This stopped ``gatesim`` on the final netlist, ``equiv``,
``rtl``, ``structure``, ``crossings``, ``power`` and ``ir``, and failed
``parasitics``. Both scripts now name the buffers apart from their nets.

The remaining misses were real:

* ``slack``: setup at SS, -13.3 ps on 11 endpoints (TNS -66 ps), worst from
  ``u_separation.u_err1_skid.skid_valid`` to ``u_separation.imd_i_pair``.
* ``electrical``: 14 to 23 pins slightly over the 320 ps slew limit (worst
  336 ps at FF), and 16 scan ports with no buffer, because the chains are
  stitched after the flow buffers the ports.
* ``mutants``: 25 of 30 caught in the draw for this RTL (85% needed).
* ``record``: no ``runs/signoff.csv`` yet.

A repair stage on the routed database was added for the slack, slew and
port buffer misses. On this database its own extraction read the same
worst setup slack as signoff (-13.3 ps) before repair.

Not checked
-----------

Gate-level simulation, equivalence, power and IR drop did not run on this
database (see above). The DRC deck ran on 101 of the die's 504 windows, as
signoff draws them, and 42,523 markers in 16 rules that stock blocks also
break were not judged.
