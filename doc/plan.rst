Meadowlark-OBS specification
============================

Meadowlark-OBS (top module ``obs_analyzer``) is the observation analyzer of a
radio unit's digital front end. It captures a burst of the wideband
observation receiver's output, splits it into the two transmit bands, aligns
each band with the DPD output that produced it and fits a small memory model
per band by least squares. It sends the fitted coefficients to the DPD
adapter and streams each band's error, separated into its linear part and its
cross-band intermodulation part.

The block is hardened flat on ASAP7 at 1.1 GHz and placed twice on the chip.
The ports, registers and reset rules are in the interface specification
(``doc/interface.rst``). This document gives the data path bit-exactly, the
schedule, the clocking and the floorplan. The Python reference model
(``model/obs_model.py``) implements the same definitions, and where the two
disagree the document is corrected.

Notation
--------

All values are two's complement integers unless they are called unsigned. A
complex value has an I part and a Q part of equal width, and a complex word
holds I in its upper half and Q in its lower half. The following operators
are used throughout.

==================  ==========================================================
operator            definition
==================  ==========================================================
``a >> n``          arithmetic shift right, rounding toward minus infinity
``rnd(a, n)``       ``(a + 2^(n-1)) >> n`` for n > 0, and ``a`` for n = 0
``sat(a, w)``       ``a`` clamped to the range of a w-bit signed integer
``sym(a, w)``       ``a`` clamped to ``[-(2^(w-1) - 1), 2^(w-1) - 1]``
``conj(a)``         ``a`` with its Q part negated
``a * b``           exact complex product
==================  ==========================================================

Operation
---------

Processing runs in updates. One update is a capture followed by demux,
alignment, accumulation, solve, coefficient output and separation. While
``CTRL.ENABLE`` is 1 the core starts a new update as soon as the previous
separation has finished, on the first cycle in which ``ref0_valid`` is high.
The update phases and the memories that each phase uses are listed below.

=====  ===================  ================================  ====================================
phase  name                 reads                             writes
=====  ===================  ================================  ====================================
1      capture              ports                             capture 0 and 1, reference
2      demux                capture 0 and 1, reference        band store, product self and cross
3      alignment            reference, band store             lag registers
4      accumulation         reference, products, band store   accumulator
5      solve                accumulator, working              working, coefficient registers
6      coefficient output   coefficient registers             ``coef_*`` port
7      separation           reference, product cross,         ``err0_*`` and ``err1_*`` ports
                            band store
=====  ===================  ================================  ====================================

The product builder runs during demux, because it reads only the reference
store, which is complete when the capture ends.

Capture
~~~~~~~

A capture starts on a cycle with ``ref0_valid`` high while the core waits for
an update and ``CTRL.ENABLE`` is 1. That cycle is capture cycle k = 0, and the
capture lasts exactly 2,048 cycles (k = 0 to 2,047). In cycle k the
observation sample ``obs[k] = (obs_i, obs_q)`` is stored if ``obs_valid`` is
high. If ``obs_valid`` is low, the sample is stored as zero and
``FLAGS.OBS_GAP`` is set for this update, so the time base of the capture
never slips.

Capture SRAM ``c = k / 1024`` holds sample k at row ``(k / 4) mod 256``, slot
``s = k mod 4``, bits ``[24s+23 : 24s]`` as ``{I[11:0], Q[11:0]}``. Bits 127
to 96 are written as zero.

During the same 2,048 cycles the reference store takes, for each band b, the
first 512 cycles in which ``refb_valid`` is high. The m-th of them
(m = 0 to 511) is ``x_b[m]``, stored in the reference SRAM at row
``128 b + m / 4``, slot ``m mod 4``, bits ``[32s+31 : 32s]`` as
``{I[15:0], Q[15:0]}``. A band that receives fewer than 512 references in the
capture has the rest stored as zero and sets ``FLAGS.REF_SHORTb``. References
arriving outside a capture are ignored.

Band demux
~~~~~~~~~~

Both bands are formed in parallel from one read of the capture SRAMs, one
wideband sample a cycle.

NCO. The phase of a sample follows from its time since the core reset, so
captures taken at different times are mixed coherently. The capture's NCO
time ``T0`` is defined at the ports (``doc/interface.rst``), the start phase
is ``phase0_b = (NCO_FREQb * T0) mod 2^16`` with the active frequency word,
computed when the demux starts and reported in ``PHASE0``. The phase of capture sample k is
``phi_b[k] = (phase0_b + k * NCO_FREQb) mod 2^16``. Its table index is
``i = phi_b[k] >> 8``, and the table gives

* ``cos_tab[i] = round(32767 * cos(2 pi i / 256))``
* ``sin_tab[i] = round(32767 * sin(2 pi i / 256))``

rounded to the nearest integer (no entry lies on a half).

Mixer. The wideband sample is shifted down by the band's frequency:

* ``z_i[k] = rnd(obs_i[k] * cos_tab[i] + obs_q[k] * sin_tab[i], 12)``
* ``z_q[k] = rnd(obs_q[k] * cos_tab[i] - obs_i[k] * sin_tab[i], 12)``

Both fit in 16 bits (at most 23,170 in magnitude), so no saturation is
needed.

Half-band stages. With ``z[k] = 0`` for k < 0, the first stage gives 1,024
samples and the second 512, for I and Q alike:

* ``h1 = [-1, 0, 9, 16, 9, 0, -1]``,
  ``u[m] = rnd(sum over j = 0..6 of h1[j] * z[2m - j], 5)``, m = 0 to 1,023
* ``h2 = [3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3]``,
  ``y[m] = rnd(sum over j = 0..10 of h2[j] * u[2m - j], 9)``, m = 0 to 511,
  with ``u[m] = 0`` for m < 0

The gains bound ``u`` to 26,066 and ``y`` to 28,861 in magnitude, so both fit
in 16 bits. Sample ``y_b[m]`` is stored in the band store at row
``128 b + m / 4``, slot ``m mod 4``, in the reference layout.

Product builder
~~~~~~~~~~~~~~~

For each band b and index m = 0 to 511, with ``x = x_b[m]`` and
``o = x_(1-b)[m]`` (the other band's reference at the same index):

* ``q_s = min((x_i^2 + x_q^2 + 2^14) >> 15, 65535)`` (unsigned)
* ``q_c = min((o_i^2 + o_q^2 + 2^14) >> 15, 65535)`` (unsigned)
* ``self_b[m] = rnd(x * q_s, 16)`` per part
* ``cross_b[m] = rnd(x * q_c, 16)`` per part

Both fit in 16 bits because ``q`` is at most 65,535.

``self_b`` approximates ``x_b |x_b|^2 / 2^31`` and ``cross_b`` approximates
``x_b |x_o|^2 / 2^31``. They are stored in the product self and product cross
SRAMs in the reference layout.

Basis
~~~~~

The basis at sample n (n = 0 to 511) has twelve complex columns, numbered
``c = 4 t + d`` for term t and tap d (d = 0 to 3):

* term 0: ``x_b[n - d]``
* term 1: ``self_b[n - d]``
* term 2: ``cross_b[n - d]``

with every value zero for an index below 0. The observation paired with
sample n is ``v_b[n] = y_b[n + lag_b - 1]``, zero for an index outside 0 to
511, where ``lag_b`` is the band's locked lag.

The reference and both product SRAMs are read at the same row, 384 bits, and
a register holds the previous row. A shared window shift picks the four taps
of each term for sample phase ``n mod 4`` from the two rows, which gives the
twelve columns (the basis bus). The band store is read at row
``(n + lag_b - 1) / 4`` to give ``v_b[n]``.

MAC lanes
~~~~~~~~~

The core has ``MAC_LANES`` lanes (package ``obs_pkg``, 3 to 6, set to 3). A
lane takes two complex 16-bit operands ``a`` and ``b`` per cycle and forms
``p = conj(a) * b``. Each part of ``p`` (33 bits) is rounded to 27 bits,
``p' = rnd(p, 6)``, and added into a 36-bit accumulator per part. A rounded
part is at most 2^25 in magnitude (both operands at -32,768), so 512 of them
cannot overflow the accumulator.

Alignment
~~~~~~~~~

For each band and each lag l = 0 to 15, one lane forms

``C_b[l] = sum over n = 0..496 of rnd(conj(x_b[n]) * y_b[n + l], 6)``

Lane j of pass p takes lag ``p * MAC_LANES + j``, so a band takes
``ceil(16 / MAC_LANES)`` passes. The measured lag of the band is the l with
the largest ``|C_I| + |C_Q|``, the smallest such l on a tie, and is reported
in ``LAGS``.

The locked lag ``lag_b`` is set to the measured lag by the first accumulation
after the band's sums are empty, and is used by every later accumulation and
separation until the sums are cleared. Every capture in one sum therefore
uses one lag. A fresh alignment runs in every update so that software can
watch the delay drift.

Accumulation
~~~~~~~~~~~~

Per band the accumulation forms the 78 entries of the upper triangle of the
Hermitian Gram matrix and the 12 entries of the cross vector:

* ``G_b[j][k] = sum over n = 3..496 of rnd(conj(col_j[n]) * col_k[n], 6)``,
  j <= k
* ``r_b[j] = sum over n = 3..496 of rnd(conj(col_j[n]) * v_b[n], 6)``

The sums leave out the samples whose taps reach before the capture (n < 3),
because such incomplete samples bias the fit, and end with the alignment
window (n = 496), which keeps every observation inside the capture. A pass still
streams all 512 samples of the band, and the lanes add only in range.

Entry e = 0 to 77 is ``G[j][k]`` in row-major order of the upper triangle
((0,0), (0,1), ..., (0,11), (1,1), ..., (11,11)), and e = 78 to 89 is
``r[e - 78]``. Lane j of pass p takes entry ``p * MAC_LANES + j``, so a band
takes ``ceil(90 / MAC_LANES)`` passes over its 512 samples.

After each pass every lane's 36-bit sums are added into the accumulator SRAM,
row ``90 b + e``, as ``{I[63:0], Q[63:0]}``. If the band is empty the sum is
written sign-extended. Otherwise the stored value becomes
``sat(old + sum, 64)`` per part, and ``FLAGS.SATb`` is set if any part
saturates. The band's empty flag is cleared when all 90 entries of the
accumulation have been stored. A core reset or a clear sets both empty flags,
clears the saturation flags and unlocks both lags.

Note that saturation needs more than 2^28 full-scale captures, so a bench run
cannot reach it. The saturating adder is covered by its own proof.

Solver
~~~~~~

The solver runs once per band and update, on the accumulated sums, band 0
first. Its values are 16-bit complex mantissas whose scale is set per column
by a power of two, and its dot products run on lane 0.

Every lane sum in the solver starts from zero, and the solver subtracts it
from its own term, so each product is rounded exactly as in the
accumulation. Negating an operand instead would round differently.

Column scaling. For each column j, ``D_j`` is the I part of ``G[j][j]``, and
``s_j`` is the smallest integer s >= 0 with ``D_j < 2^(14 + 2s)``. The scaled
matrix and the right-hand side are

* ``A[j][k] = sym(rnd(G[j][k], s_j + s_k), 16)`` per part, for j <= k, and
  ``A[k][j] = conj(A[j][k])``
* ``t`` is the smallest integer t >= 0 such that, for every j and both parts,
  ``r[j] >> (s_j + t)`` lies in ``[-2^14, 2^14)``
* ``w_j = sym(rnd(r[j], s_j + t), 16)`` per part

Cholesky. With the loading ``LOAD`` (unsigned) and ``L`` held as 16-bit
mantissas, for j = 0 to 11:

1. ``acc = (A[j][j]_I + LOAD) << 10`` minus the lane sum of
   ``rnd(conj(L[j][k]) * L[j][k], 6)`` over k < j. If ``acc <= 0`` the pivot
   is not positive: ``FLAGS.PIVOTb`` is set, the solve of this band stops,
   and its twelve coefficients are zero.
2. ``d_j = acc``. Its reciprocal square root is ``(R_j, e_j)``: ``e_j`` is the
   integer (possibly negative) with ``2^14 <= d_j / 4^(e_j) < 2^16``,
   ``m_j = d_j >> (2 e_j)`` for ``e_j >= 0`` and ``d_j << (-2 e_j)``
   otherwise, and ``R_j`` is the largest integer with
   ``R_j^2 * m_j <= 2^46`` (17 bits unsigned).
3. For i = j + 1 to 11: ``num = (A[i][j] << 10)`` minus the lane sum of
   ``rnd(conj(L[j][k]) * L[i][k], 6)`` over k < j, per part, and
   ``L[i][j] = sym(rnd(num * R_j, 20 + e_j), 16)`` per part.

Forward substitution. For i = 0 to 11: ``acc = (w_i << 8)`` minus the lane
sum of ``rnd(conj(conj(L[i][k])) * z_k, 6)`` over k < i, and
``z_i = sym(rnd(acc * R_i, 20 + e_i), 16)``.

Back substitution. For i = 11 down to 0: ``acc = (z_i << 6)`` minus the lane
sum of ``rnd(conj(L[k][i]) * c_k, 6)`` over k > i, and
``c_i = sym(rnd(acc * R_i, 20 + e_i), 16)``.

Every solver value is clamped symmetrically, so its conjugate or negation
always fits in 16 bits.

Output scaling. Coefficient j of the band, in signed Q8.24 per part, is
``coef_j = sat(c_j << (t - s_j + 14), 32)``, where a negative shift count n
means ``rnd(c_j, -n)``.

The scales follow from ``Lq = 2^8 L``, ``zq = 2^6 z`` and ``cq = 2^10 c`` in
units of the scaled system, so each division by the pivot is the same
multiply by ``R_j`` and shift by ``20 + e_j``. The shift ``s_j`` equalizes every
column whose diagonal sum reaches 2^12 to within a factor of two, which keeps
the small nonlinear columns from losing their precision in 16 bits. Weaker
columns are left unscaled, and the loading then dominates them. Lane sums in the solver stay below
2^30 in magnitude.

L (78 entries), w, z and c are kept in the working-matrix SRAM as
``{I[31:0], Q[31:0]}`` words, sign-extended from 16 bits.

Coefficient output
~~~~~~~~~~~~~~~~~~

The coefficient stream has 24 beats per update: band 0 coefficients 0 to 11,
then band 1 coefficients 0 to 11, in column order. ``coef_data`` is
``{coef_I[31:0], coef_Q[31:0]}`` and ``coef_last`` is 1 on the 24th beat.

Separation
~~~~~~~~~~

Separation uses each band's linear-tap coefficients (columns 0 to 3) and
cross-term coefficients (columns 8 to 11), each reduced to Q4.12 as
``k_j = sat(rnd(coef_j, 12), 16)``. The self-term stays in the linear error.
For n = 0 to 511:

* ``e[n] = (v_b[n] << 12) - sum over d = 0..3 of k_d * x_b[n - d]``
* ``imd[n] = sum over d = 0..3 of k_(8+d) * cross_b[n - d]``
* ``errb_imd = sat(imd[n], 32)`` and ``errb_lin = sat(e[n] - imd[n], 32)``
  per part

The outputs are in units of 2^-12 of an input LSB. Band 0 is streamed first,
then band 1, each with its own valid and ready. Separation holds the
reference, product and band store SRAMs, so the next capture waits until both
bands' 512 samples have been accepted.

Schedule and throughput
-----------------------

The update time runs from capture cycle 0 to the cycle in which the last
coefficient beat is accepted, and must be at most
``160,000 / MAC_LANES + 6,000`` cycles. The split at three lanes, as the
units' own tests and the bench's workload run count it:

=========================================  ===========================  =================
phase                                      cycles                       at 3 lanes
=========================================  ===========================  =================
capture                                    2,048 and 2 to leave         2,050
demux and products, side by side           2,048 and the filter delay   2,077
alignment                                  ceil(16/L) x 497 x 2         6,000
accumulation                               ceil(90/L) x 512 x 2         30,729
solve, two bands                           at most 6,000                about 5,000
coefficient output                         24 beats                     about 30
sum, workload run                                                       46,016
limit                                                                   59,333
=========================================  ===========================  =================

Each accumulation pass streams all 512 samples, and its sums are written
while the next pass runs, so a pass costs about 16 cycles beyond its samples.
Separation follows the coefficients and is outside the update time, but the
next capture waits for it. It takes 8 cycles a sample on one complex
multiplier, about 8,200 cycles for both bands with every ready high. A
capture whose band received too few references writes its missing reference
rows as zeros after the 2,048 cycles, which takes up to 256 cycles more.

Size and lane count
-------------------

The plan's figure of 42,000 synthesized cells at four lanes was too low for
this data path. The flow's synthesis gives the following, and the lane count
is set to three because that comes nearest the planned 50,000 placed
instances. No logic was added or removed to approach the figure.

==================  =====================  =========================  ===========================
lanes               synthesized cells      synthesized area (um2)     placed instances (trial)
==================  =====================  =========================  ===========================
4                   127,712                25,352                     not placed
3                   117,999                24,202                     116,637 and 556 hold buffers
==================  =====================  =========================  ===========================

The largest units at three lanes are the demux (about 25,000 cells, two NCOs,
six mixer products and four half-band filters), the MAC engine (about 39,000
with its three lanes of about 8,100 each), the solver and the separation
(about 13,000 each) and the product builder (about 7,000).

RTL freeze
----------

The RTL is frozen at commit 8cb0036, and the outline with it (see
Floorplan). The last change before the freeze came from the routed pass
``route_p2``, where the stall of the separation pipeline drove about 1,600
register enables from one gate and missed setup at SS by 13.3 ps. The stall
is now registered in nine copies, one for each group of pipeline registers.
Each copy is loaded with the stall's next value, so it equals the stall in
every cycle.

A later RTL change needs a reason from a report, a review or a failing test,
and is listed here with that reason.

=======  =================================================================
commit   change and reason
=======  =================================================================
6084d4a  A capture can start in the cycle that applies a held commit or
         clear, with the enable that the request brings. Before it, the
         ``ref0_valid`` edge of that cycle started no capture, so the
         capture began one reference late (unit test ``control``, cases 1
         to 5). The outline, pins and floorplan are unchanged.
=======  =================================================================

Clocks and resets
-----------------

``clk`` runs the core at 1.1 GHz (909 ps). ``ring_clk`` runs the register
ring at 100 MHz, asynchronous to ``clk``. In scan shift mode both run at
100 MHz with ``scan_en`` at 1. Every control flip-flop is reset
synchronously, each reset pin enters a reset synchronizer in its own domain,
and every clock gate is forced open while its domain is in reset. The gates
take a registered copy of the core reset, so they open on the second cycle of
the reset and close one cycle after it ends, and the reset's fan-out tree
stays off the gate enables, whose clock arrives ahead of the registers. Data
registers that are always loaded before they are read have no reset: the
input registers at the pins and the held data of the crossings. The held
data must not change while the other domain samples it, so a reset of its
own domain must not clear it either. The crossings are toggle
handshakes with held data, described with the reset rules in the interface
specification.

The SRAM clock pins get about 40 ps less latency than the registers that
drive their inputs, where the setup of the address, data and control inputs
affords it. An SRAM input needs about 63 ps of hold at the fast corner
against about 36 ps of clock-to-output, so a later SRAM clock would add to
the hold buffers instead of saving them. The clock tree stage sets this and
its run record reports the hold buffers.

Clock tree
----------

The tree is built after placement in these steps:

#. Clock wires are estimated with the M5 resistance and capacitance of the
   kit, since the tree is routed on M5 and above. The platform's default
   clock wire (51 ohm per um) is near M1.
#. The SRAM clock pins are taken off ``clk``, so the tree builder does not
   put them on a macro tree of their own.
#. The tree builder makes one tree of BUFx12f for the ungated registers of
   ``clk``, one below each of the four unit clock gates and one for
   ``ring_clk``. The gates hang near the root, so their enable paths have
   about 220 ps less than a register path. The registered reset copy keeps
   those paths down to the sequencer's state decode.
#. Every branch buffer that stands more than 20 um from the middle of its
   loads is moved there and legalized. The tree builder leaves branch
   buffers at the points of its H-tree, and one stood 109 um from its 16
   leaf buffers in the SRAM channels, which clocked the reference input
   registers 100 ps late (run ``route_p3``).
#. Every register or clock gate that the tree builder hung directly on a
   branch net gets a BUFx12f of its own beside it, driven from that branch
   net. Such a register is one buffer earlier than its neighbours, and once
   the branch buffers are moved it sits at the end of a long branch wire
   with a slow edge (77 ps at TT on ``u_sequencer.start_solver`` in run
   ``route_p3``, against the 60 ps limit). Moved to the nearest leaf below
   its branch instead, it was 86 um from that leaf's buffer and still had
   70.5 ps (run ``route_p4``). The stage fails if one remains on a branch
   net, and its summary counts them before and after.
#. The scan chains are cut and ordered again on the built tree
   (``flow/scripts/scan_order.tcl``). The stitch after global placement
   orders each chain by location alone, before the tree exists, so its hops
   cross leaf buffers and branches whose skew then needs hold buffers in
   shift mode: on the tree stage of release 1.0, 1,936 of the 4,239 hold
   buffers served scan hops alone, 1,844 of them on hops between leaves of
   different branches (``tools/hold_buffers.py``). The flops are grouped by
   leaf buffer, and the leaves by the clock gate or branch buffer above
   them. The leaves are sorted from west to east and cut into the 15 core
   chains at 1.0's lengths, so a chain boundary splits at most one leaf. Each
   chain then walks its groups down the west half of its strip and back up
   the east half, so both ends stay north with the scan ports. The first
   and last flops of a chain are port registers, which sign-off holds
   within 45.45 ps of the mean clock arrival of the port registers. Walked
   by place alone, the chain ends of run ``route_p8`` lay from 37 ps early
   to 44 ps late at SS, and the ECO's extra wire capacitance widened that
   spread by a tenth. So each end of a core chain takes the leaf of its half
   whose estimated arrival lies nearest the mean of the chains' registers,
   with 0.2 ps counted against each um south of the half's northmost leaf,
   which costs at most two more hops between leaves per chain. The 16 chains
   keep their ports, their lengths (863 or 864 flops, 456 on ``ring_clk``)
   and the rule that none ends on a synchronizer's first stage. Buffers that
   the placement repair had put on a scan hop and that feed nothing after
   the new order are removed, and the chain list that the scan shift
   simulation reads is written again. In run ``route_p6`` the hops between
   leaves fell from 6,179 to 774, and the tree stage's shift-only hold
   buffers from 1,936 to 139.
#. Each SRAM clock pin is fed by a chain of BUFx12f from the ungated tree,
   chosen from the tree nets by their arrival and distance so that the pin's
   clock arrives 40 ps ahead of the mean of the registers that drive the
   SRAM. A chain has at least one stage for each 80 um of its length. The
   chains are then measured up to six times. Each chain keeps its tap on the
   tree and only its stage count changes, by the error over the stage delay
   that the chain showed, so a correction moves one SRAM's clock alone. A
   chain that is late at its shortest moves its tap to an earlier tree net.
   The correction stops when every lead is within 8 ps, and the best chain
   seen is kept for each SRAM. On the ``route_p3`` placement this brought
   seven leads to 38 to 50 ps and one to 16 ps, where choosing tap and
   length together each round had swung between 12 and 79 ps.
#. The constraints are read again, so the port budgets count from the
   built tree's mean arrival, and setup and hold are repaired at the slow
   and fast corners. ``scan_en`` is left free in this repair, so the scan
   hops of shift mode get their hold buffers in the same pass. Nothing
   switches ``scan_en`` while the clocks run, so the pin itself is not
   timed.

The constraints set no slew limit on clock paths. The measured leads,
buffer counts and slacks are in the run records. The leads are set on
estimated clock wires, and the routed tree moved them by up to 20 ps in run
``route_p3``. The routed repair reports the lead of every SRAM on the
extracted wires and repairs the hold that is left.

Routing and routed repair
-------------------------

Signals are routed on M2 to M7 and clocks on M4 to M7. The detailed route
runs to its end.

A large net's slew rests on its detailed wires. On the ``route_p4``
database the extracted slew of nets of 48 loads or more was 1.63 times the
placement estimate at the median and up to 3.75 times (``net9886``, a
BUFx10 with 91 loads in a 12 um box: 92 ps estimated, 344 ps extracted at
FF; ``tools/slew_correlation.tcl``), where smaller nets came 1.12 times at
the median. These nets are made by the timing-driven global placement. Its
first timing pass runs the repair while the cells are still bunched
(overflow 0.63), buffers 955 nets there and keeps the result, so a single
BUFx10, BUFx6f or BUFx5 that it put in can drive up to 135 loads. Once the
cells have spread, the estimate still keeps these nets under the limit, and
no later repair looks at them again. After the placement repair, ``flow/scripts/large_nets.tcl``
therefore cuts every signal net of 48 loads or more into clusters of at
most 24 nearby loads, halving the loads across the longer side of their
box until each part fits. A net driven by a buffer gets a copy of that
buffer for each further cluster, fed from the buffer's input, so its paths
keep their stage count, and any other net gets a BUFx6f for each cluster.
The placement repair then sizes the new buffers. On release 1.0's global
placement this made 915 copies and 25 new buffers in 311 nets, and on the
first route no net of 16 loads or more came over 264.5 ps at FF, where
``route_p4`` had 4 over 288 ps and one at 344.2 ps (run ``route_p6``). A fan-out limit of 32 loads from detailed placement on was
tried before (run ``route_p4a``): the resizer met it with chains of BUFx2
that cost 234 ps of setup after placement, and it was taken out. The flow
sets no fan-out limit, and sign-off reads none from the mode files.

After detailed routing, ``make repair`` extracts the routed wires as
sign-off does, with the kit's rules and its via resistances
(``flow/scripts/route_extract.tcl``). The extraction runs in a session of
its own and writes only the parasitics, because the extractor rewrites
every wire in its own order and drops most of the router's patch
rectangles (192,348 of them became 2,067 on run ``route_p6``'s first
route). A database written after it carries wires that break the spacing,
enclosure and minimum-area rules that the route had met.
``flow/scripts/route_repair.tcl`` reads the parasitics at both corners on
the unchanged database. It then repairs slew and
capacitance to the 10% margin of the other stages, setup at the slow corner
and hold at both corners, on those parasitics. New and changed nets carry no
wire estimate in that session, so setup is repaired to a 12 ps margin and
hold to 10 ps. Unchanged cells are locked while the new ones are legalized.
The global router runs in incremental mode around the edits and gives each
net that they touched a new global route. Those nets lose their wires, and
so would any net with a wire on M1 inside a new or changed cell.

``flow/scripts/route_changed.tcl`` then removes every signal wire and
routes every net again from its guides (the first route's for the nets that
the repair left alone, the incremental global route's for the rest), to the
end of the router's passes, as release 1.0 did. This is the flow's setting
(``OBS_ROUTE_CHANGED_ONLY = 0``) because the route of the changed nets
alone, described next, still leaves faults that the router does not see.
``flow/scripts/route_check.tcl`` then checks for antennas, counts the nets
whose wires differ from the first route, places the fill and writes the
repaired database.

With ``OBS_ROUTE_CHANGED_ONLY = 1`` the script routes the unwired nets
alone, in a session without the parasitics (with them, the detailed router
ran the machine out of memory). Every net that still has a wire is held:
its wire is copied into special wires, its own wire and its guides are set
aside, and the net is marked special, so the detailed router takes it as
fixed metal, routes around it and never moves it. The copy holds the
segments, the vias and the router's patch rectangles, which are read from
the wire's own entries because the wire path iterator skips them. After
the route the held nets get their wires and guides back unchanged. Each
route stops after six passes on 8 threads: the seventh, the router's first
stubborn-tiles pass, grew past 37 GB without fixing any of the violations
left, which lie against held wires that it cannot move. The access points
of the first route are removed before each route, because the router
crashed while it wrote its own over them. Each route runs in a session of
its own, because a second route in one session rejected the guides of the
nets given back to it.

The router does not report every fault between a wire that it routes and a
held one. On the final database of run ``route_p8``'s first trial, where
the router had reported none, sign-off's routing check found 166. With the
patches held, the 15 end-of-line and spacing faults went away and 151
corner-spacing faults on M2 and M3 stayed. So after each route
``flow/scripts/route_check.tcl`` runs the router's own check over the die,
in a session of its own with every wire in place (about 8 minutes and
42 GB, so nothing large can run beside it). It found all 151. In the
route's own session the same check found only one. A fault between two nets, one of them routed in
that attempt, sends both nets to the next attempt, up to four attempts.
Faults within one net are left out, since the check found 1,234 of them on
that database and sign-off judges those against a stock block. In run
``route_p8`` this left 183 faults after the first attempt, 83 after the
second and 64 after the third, nearly all of them corner spacing between a
new wire and a held one, so the route of the changed nets does not yet
converge. Holding the nets near the routed ones as regular wires without
guides, so that the router would see their corners, made the router's
first pass several times slower (20% of it in 10 minutes), and that trial
was stopped.

The stage's report (``5_4_repair.txt``) gives the figures before the
repair, each SRAM's clock lead, worst input hold and worst read setup, and
for each route the nets routed and held, its time, the router's violations
and the check's faults at its end, with a count of the nets whose wires
differ from the first route.

A detailed route over the kept wires without holding them went to over 1.3
million violations in its first pass three times (runs ``route_p2`` and
``route_p6`` and the ECO trial recorded with ``route_p5``). The router
routes every net that has guides from those guides again, over its own
kept wires, and in each of those attempts the kept wires were the ones
that the extraction in the same session had rewritten. Release 1.0's
repair routed every net again and kept a 25% slew margin for the moves of
large nets on the new route. With the large nets split, the repair keeps
the 10% of the other stages.

The new route moves a few endpoints by some ps either way: in run
``route_p5`` a 67-load operand net of lane 2 lost 25 ps of setup against
the repair's judgement, and a scan hop across two gated branches lost
19 ps of hold, as the clock nets were routed again. Routing once more would
move others, so ``make close`` ends the chain with a closing ECO that
changes no wire: ``flow/scripts/route_eco.tcl`` extracts the repaired
database as sign-off does and finds threshold-voltage swaps (setup by
``repair_timing`` with swaps alone, to a 15 ps margin; a hold miss under
3 ps gets a slower flavour on its launching cells where their setup slack
allows, then on the clock buffers that launch it, from the leaf up, where
that raises the design's worst hold slack). The routed repair aims at
12 ps of setup on the wires before its route, and the new wires of the nets
that it changes take some of that, so at a 5 ps margin the swaps left setup
at +13.2 ps on run ``route_p7``'s frozen database and +6.9 ps on its ECO
database. The 15 ps margin holds both above release 1.0. A load whose slew
is over the repair's target (288 ps, 10% inside the 320 ps limit) gets a
faster flavour on its driver, where hold keeps its margin: on the frozen
database of the 1.1 release run, five loads of one net behind an
``OA21x2`` had come to 294.5 ps at SS on the new route, and one swap of
that driver from R to L took them under 288 ps, which left the design's
worst pin at 287.4 ps on another net. The kit's L, R and SL flavours
of a cell have the same size and the same pin and obstruction shapes on
every routing layer, so the route stays valid.
``flow/scripts/route_eco_apply.tcl`` applies the swaps on the database
without the timer, checks that each is a swap of flavour alone and that
every net keeps its wires, and writes the database that the final report,
the GDS and sign-off read. The swaps are found and applied in two sessions
because the resizer's swaps call the global router, which crashes unless
started in incremental mode and, once started, removes the wires of the
swapped cells' nets.

The flow's stock final report has its own static IR analysis, which gave
89 mV (14.2%) on VDD in run ``route_p3`` where sign-off gave 11.6 mV (1.66%).
Both feed the rail at the block's M9 pins, since the analysis uses a net's
pins whatever source type it is given. The stock one runs at the slow corner
(0.63 V) with the timer's default input activity, which
gives 375 mW, 339 mW of it in logic. Sign-off runs at TT (0.7 V) on the
workload's activity, 106 mW with 85 mW in the SRAMs' estimates. The stock
analysis does not describe the block, so it is switched off in
``flow/config.mk``, and the drop is judged by sign-off only.

Floorplan
---------

The outline is a 1.6:1 rectangle, snapped to the site (0.054 um) and row
(0.27 um) grid, sized so that the cells after scan replacement fill 52% of the
area that the SRAMs with 3 um halos and the keep-out leave free:

``die area = (14,941 + (synthesized area + 0.073 x flip-flops) / 0.52) / 0.94``

The 0.94 is the keep-out's share (20% of the width by 30% of the height is 6%
of the die), 14,941 um2 are the eight SRAMs with their halos, and 0.073 um2 is
the growth of a flip-flop from DFFHQNx1 to SDFHx1. The seven tall SRAMs form
one row along the south, ordered west to east by the data flow (capture 0,
capture 1, band store, reference, product self, product cross, accumulator),
and the working-matrix SRAM stands on the accumulator. The lanes, the solver,
the product builder and the demux filters sit in the band north of the SRAM
row, east of the keep-out.

The outline is fixed at RTL freeze. The frozen RTL (commit 8cb0036)
synthesizes to 14,269.6 um2 of cells and 13,412 flip-flops, so the die is
274.320 um by 171.450 um (635 rows) with the keep-out 54.864 um by 51.570 um,
and the cells after scan replacement fill 52.11% of the 29,262 um2 of free
area. ``flow/scripts/floorplan.py`` holds these 635 rows and reports the row
count that a later netlist would give.

Power grid
----------

The grid is built by ``flow/scripts/pdn.tcl`` and judged with the block's own
M9 straps as its supply pins, 13 for each rail. The SRAMs' estimated 8 mW
(256x128) and 4 mW (128x64) and the cells' power on the workload make up the
load. The limit is 2.5% of 0.7 V, or 17.5 mV, on each rail.

=====  ==============  ===========  ======================================
layer  width (um)      pitch (um)   role
=====  ==============  ===========  ======================================
M1-M2  0.018           0.54         rails on every row
M5     0.12            5.4          straps, which also reach the SRAMs' M4
                                    supply stripes
M6     0.288           5.4          straps
M7     0.544           21.6         straps, and 5.4 over the working SRAM
M8     1.6             10.8         mesh
M9     1.6             21.6         mesh and the block's supply pins
=====  ==============  ===========  ======================================

The working-matrix SRAM draws 4 mW on a quarter of the area of a 256x128
SRAM, which is twice their power density. With M7 and M8 both at 21.6 um, half
of its 18.1 mV drop (run ``route_p2``) was current running sideways along the
thin M6 straps to the nearest M7 strap, 7 um off the macro. M8 was halved to
10.8 um, so a strap crosses the middle of that SRAM, and the SRAM has its own
M7 straps at 5.4 um. A model of the grid that reproduced the 18.1 mV of
``route_p2`` gave 11.6 mV (1.66%) on VDD and 9.7 mV (1.38%) on VSS with the
change, for 0.11% more M7 track length, and the sign-off run of ``route_p3``
measured the same 1.66% and 1.38%. Signals do not use M8, so its pitch
costs no routing.

The keep-out carries no power below M6. Its routing blockage covers M1 to M5,
and the floorplan check (``make check-floorplan``) fails on any power or
signal shape below M6 inside it.

Late kit update
---------------

The late kit update bans every logic cell below x1 drive and every AOI and
OAI gate of six or more inputs, and raises the wire capacitance of M1 to M5
by 15%. It is taken by ECO on the frozen final database, which stays as it
is, so ``make`` still rebuilds the frozen design.

``eco/variant_kit.py`` builds the variant kit from the installed one into
``build/eco/platform``, and nothing of it is committed. It finds the banned
cells by query: the drive from the cell name (xp2, xp25, xp33, xp5, xp67 and
xp75 are below x1) and the inputs from the Liberty pins. That gives 244
cells, 61 in each of the L, R, SL and SRAM threshold-voltage sets, and all
56 AOI and OAI gates of six or more inputs are among them. The script takes
them out of every Liberty file, the cell LEFs and the flow's cell lists and
maps. The adder map used HAxp5, which has no x1 twin, so the variant maps
half adders to FAx1 with its carry input tied low. Physical-only cells
(FILLER, FILLERxp5, DECAP and TAPCELL) are not logic cells and stay. M1 to
M5 capacitance is scaled by exactly 1.15 in the layer RC (``setRC.tcl``) and
in every capacitance table of the extraction rules whose wire lies on M1 to
M5. Resistance and every layer above M5 stay as they are. The average
signal and clock wire values of the layer RC are left alone, because the
ECO repairs only on extracted and global-route parasitics, which use the
per-layer values. ``tests/eco/check_variant.py`` holds the variant to this,
and fails on a copy with one banned cell left or one layer unscaled.

``make eco`` then runs these steps on a copy of the frozen final database,
with the variant as the flow's platform:

#. Every instance of a banned cell is replaced by the smallest drive of
   the same function and pins at x1 or above (``eco/replace_banned.tcl``).
   The frozen flow already keeps every drive below x1 out of the netlist,
   so none is expected, and the step stops if one has no such twin.
#. The routed repair of the frozen flow runs on the variant: extraction
   with the variant's rules, repair of slew, capacitance, setup and hold,
   a new route of every signal net from its guides, and fill.
#. The closing ECO of the frozen flow runs on the variant's extraction:
   threshold-voltage swaps for what the new route left, no wire changed.
#. If the closing ECO still counts a pin over its slew limit, the routed
   repair and the closing ECO run once more on its result. A new route can
   move a large net's slew far from what the repair saw: in the first ECO
   run, one net of 92 loads went from 180 to 334 ps (worst corner) with the same
   wire length and capacitance, because its route took a longer path of
   resistance to its far loads. ``ECO_ROUNDS`` in the Makefile sets the
   rounds at most (two).
#. The final report writes the database, netlist and SPEF, and the GDS is
   streamed with the variant's cells.

SRAMs, pins, the keep-out and the outline are fixed throughout. The ECO
changes no RTL and no test, so ``eco/`` holds no patch.
``signoff/obs_analyzer_eco.toml`` signs off the result against the same
limits, with the variant under ``[platform]`` and ``[[corner]]`` and the
frozen database under ``[frozen]``. Two scripts of the project check the
exit criteria that sign-off does not: ``tests/eco/check_banned.py`` counts
banned cells in the netlist and in the GDS's cell references of both
databases, and ``tests/eco/check_frozen.py`` compares every SRAM's master,
origin and orientation, every pin shape, the keep-out's placement and
routing blockages and the outline with the frozen database. Both run in
``make signoff``, with bad copies that each must fail.
