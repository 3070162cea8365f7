Trial placement at three lanes
==============================

The first full synthesis gave 127,712 cells at four lanes and 117,999 at
three, against the plan's 42,000. Three lanes come nearest the planned 50,000
placed instances, so the trial placement was run at three lanes, with scan
replacement, at 1.1 GHz.

Result
------

======================================  ==================
figure                                  value
======================================  ==================
placed instances (taps and SRAMs out)   116,637
cell area                               15,226 um2
SLVT share                              3.5%
setup WNS, slow                         -284.6 ps
setup TNS, slow                         -57,973 ps
hold WNS, fast, ideal clocks            -12.2 ps
hold buffers, functional estimate       556
global route usage, overflow            18.75%, 0
======================================  ==================

.. image:: trial_place_l3.png

The picture colours cells by unit: demux orange, MAC engine blue, product
builder red, solver teal, separation green. Cells that synthesis flattened
into the top are grey.

Paths
-----

The failing endpoints group by unit as follows.

==========================  ==========  ==============================================
unit                        worst (ps)  stage that does not fit
==========================  ==========  ==============================================
product builder             -284.6      squarer partial products and their sum
MAC engine, SAT flags       -204.3      64-bit saturating add deciding the flag
demux mixers                -183.3      mixer partial products
separation product          -175.7      16x8 partial products
MAC engine, update          -156.6      accumulator write data after the 64-bit add
demux second half-band      -116.6      outer sum
separation outputs          -104.0      36-bit accumulate followed by saturation
solver                      -101.6      logic straight after the accumulator read
capture                     -56.5       arm from the held clear into the flush logic
==========================  ==========  ==============================================

The worst path, in the product builder, runs 29 gates deep from
``operand_part`` through the squarer's partial products to
``self_partial_low``::

    u_products.operand_part[7]/QN   SDFHx3      86.9   86.9
    place28325/Y                    BUFx5       76.1  163.0   fanout 27
    ...
    _126624_/Y                      XOR2x2_SL   53.7 1101.8
    u_products.self_partial_low[23]/D          1138.1 arrival, 853.5 required

The MAC lanes, whose multiply is split over two stages, and the SRAM read to
operand register path met timing. Global routing used 18.75% of the
resources with no overflow, so the die, sized from the synthesized area, has
room and congestion does not limit the placement.

Fix
---

The long stages are split in the RTL of the product builder, the demux, the
MAC engine's flag and update logic, the separation and the solver, and the
capture's start decision is registered. The next placement judges the
change.

Not checked
-----------

Hold was estimated with ideal clocks in functional mode only. The floorplan
check was not run on this database.
