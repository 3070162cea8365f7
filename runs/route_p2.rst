Second routed pass and sign-off run
===================================

This run rebuilt ``obs_analyzer`` from global placement to GDS with the
scan enable buffers and the SRAM clock chain buffers named apart from their
nets (RTL of commit 89d2b6b, flow of commit 55669b4 with the final stage
starting from the routed database, as in commit 7276992's Makefile). It then
ran ``signoff run signoff/obs_analyzer.toml --record`` whole
(``build/signoff/p2``, 6 threads).

.. image:: route_p2.png

=============================================  ==============================
figure                                         route_p2
=============================================  ==============================
die, core (um)                                 274.32 x 171.45, 273.24 x 170.37
placed cells (no fill or taps)                 109,685
cell area                                      15,288 um2
hold buffers after the tree                    3,867
global route usage, overflow                   19.44%, 0
detailed route violations                      0 (42.4 min, 12 threads)
setup WNS, func, SS / TT / FF (ps)             -13.3 / +170.4 / +238.1
setup WNS, shift, SS (ps)                      +280.2
hold WNS, func and shift, SS / TT / FF (ps)    +14.2 / +7.2 / +2.5
clock latency at SS, skew, port skew (ps)      306.5, 63.0, 35.4
static IR drop, VDD / VSS                      2.58% / 2.10%
power on the workload (TT)                     106.2 mW, 84.9 mW of it the SRAMs
mutants caught, all / control                  93.3%, 100%
SLVT share                                     0.4% (448 of 109,685 cells)
scan shift simulation, whole netlist           16 of 16 chains pass
floorplan and layout check                     9 of 9 pass, bad inputs 9 of 9 fail
=============================================  ==============================

Sign-off passed ``design``, ``bench``, ``coverage``, ``gatesim`` (24 of 24,
synthesized and final netlists), ``size``, ``equiv``, ``rtl``,
``structure``, ``placement``, ``macros``, ``grid``, ``routing``, ``power``,
``drc``, ``lvs``, ``corners``, ``parasitics``, ``clocks``, ``sdc``,
``constrained`` and ``exceptions``. ``crossings`` failed in this run because
the handshake crossings were not listed. They were listed afterwards, and
``signoff --only crossings`` then passed on the same database.

What failed
-----------

* ``slack``: setup at SS, -13.3 ps on 11 endpoints (TNS -66 ps). The worst
  path runs from the error 1 skid buffer's valid through the stall enable
  of the separation pipeline (an AND3 with 50 loads, then a BUFx10 with 91)
  to ``u_separation.imd_i_pair``::

      u_separation.u_err1_skid.skid_valid$_SDFF_PN0_/QN   0.4196
      _122176_/Y (AND3x4_ASAP7_75t_SL)                    0.8861
      place9300/Y (BUFx10_ASAP7_75t_L)                     1.0108
      u_separation.imd_i_pair[0][44]$_SDFFCE_PN0P_/D      1.1811
      -0.0133 slack (VIOLATED)

  The enable needs a registered copy for each group of registers, which is
  an RTL change.
* ``electrical``: 14 to 23 pins over the 320 ps slew limit (worst 336 ps
  at FF), and 16 scan ports with no buffer.
* ``ir``: VDD 2.58% against 2.5%, worst at the working-matrix SRAM on the
  east side.

The routed repair stage (``make repair``) buffered the scan ports, mended
two slew nets, repaired setup and added 496 hold buffers on this database,
but its detailed routing rerouted every net and stopped with a segmentation
fault after a connectivity break on ``ring_in_frame[27]``. It is not in the
chain to the final database until that is found.

Hand-off views were written from this database (slow, typical and fast
Liberty models each in a session of its own, LEF abstract) by the commands
of ``make views``, run by hand because the build folder was moved in from
another path.

Not checked
-----------

The SRAM views are typical only, so SRAM paths, power and IR drop are
estimates. The DRC deck ran on a sample of the die's windows, as signoff
draws them.
