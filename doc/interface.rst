Meadowlark-OBS interface
========================

This document gives what you see at the ports and registers of
``obs_analyzer``. The data path that produces the results is defined in the
specification (``doc/plan.rst``).

Ports
-----

Every data port is sampled or driven at the rising edge of its clock, and
every output comes straight from a register.

===========================  =====  =========  ====================================================
port                         dir    clock      function
===========================  =====  =========  ====================================================
``clk``                      in                core clock, 1.1 GHz
``rst_n``                    in                core reset, active low, asynchronous
``obs_valid``                in     clk        observation sample valid
``obs_i[11:0]``, ``obs_q``   in     clk        observation sample
``ref0_valid``               in     clk        band 0 reference valid
``ref0_i[15:0]``, ``ref0_q`` in     clk        band 0 reference (DPD output)
``ref1_*``                   in     clk        band 1 reference, as band 0
``err0_valid``               out    clk        band 0 error sample valid
``err0_ready``               in     clk        band 0 error sample accepted
``err0_lin_i[31:0]``, ``_q`` out    clk        band 0 linear error
``err0_imd_i[31:0]``, ``_q`` out    clk        band 0 intermodulation estimate
``err1_*``                   out    clk        band 1 error stream, as band 0
``coef_valid``               out    clk        coefficient beat valid
``coef_ready``               in     clk        coefficient beat accepted
``coef_last``                out    clk        last beat of the 24
``coef_data[63:0]``          out    clk        coefficient, I in 63:32, Q in 31:0
``ring_clk``                 in                register ring clock, 100 MHz
``ring_rst_n``               in                ring reset, active low, asynchronous
``ring_in_valid``            in     ring_clk   frame valid
``ring_in_frame[47:0]``      in     ring_clk   frame from the previous node
``ring_out_valid``           out    ring_clk   frame valid
``ring_out_frame[47:0]``     out    ring_clk   frame to the next node
``scan_en``                  in     both       scan shift enable, 0 in functional mode
``scan_in[15:0]``            in     both       scan chain inputs
``scan_out[15:0]``           out    both       scan chain outputs
===========================  =====  =========  ====================================================

A stream beat is transferred in a cycle in which its valid and ready are both
high. The outputs keep their values while valid is high and ready is low.
The two error streams are independent apart from their order: band 1's
first sample is computed after band 0's last, but ``err1_valid`` can rise
while the last band 0 samples still wait in the ``err0`` output buffer. The
ready inputs go straight into a skid buffer at the edge, so no port path
crosses the block.

Observation and reference inputs have no ready. The capture takes what it is
offered, as the specification describes, and ignores the inputs outside a
capture.

Scan chain 15 holds the ``ring_clk`` flip-flops and chains 0 to 14 the
``clk`` flip-flops. The RTL drives ``scan_out`` low, and the flow replaces the
tie with the chains.

Updates and timing at the ports
-------------------------------

While the active ``CTRL.ENABLE`` is 1 and no update is in progress, the core
waits for a capture. The capture starts at the first rising edge of ``clk``
at which ``ref0_valid`` is sampled high while the core waits, and that edge
samples capture sample 0. The core waits again at most 8 cycles after both
bands' last error beats have been accepted, so ``ref0_valid`` sampled at edge
E + 8 starts the next capture, where E is the edge that accepts the later of
the two.

Number the rising edges of ``clk`` so that edge 0 is the first at which
``rst_n`` is sampled high after a core reset. If capture sample 0 is sampled
at edge K, the NCO time of the capture is ``T0 = K - 2``, and each band's
latched phase is ``phase0_b = (NCO_FREQb x T0) mod 2^16``. Sample k of the
capture therefore has phase ``NCO_FREQb x (T0 + k) mod 2^16``, which keeps
sums coherent across captures.

``UPDATE_CYCLES`` is E - K, where E is the edge at which the 24th
coefficient beat is accepted.

Register ring
-------------

The ring is a chain of register nodes on ``ring_clk``. This block is one node
and adds exactly one register stage between ``ring_in_*`` and ``ring_out_*``.
A frame has 48 bits.

========  ========  ==================================================
bits      field     meaning
========  ========  ==================================================
47        write     1 for a write, 0 for a read
46        ack       set by the node that performed the frame
45:42     hop       nodes still to pass before the target
41:32     address   register address
31:0      data      write data, or read data on return
========  ========  ==================================================

A node performs a frame whose hop is 0 and whose ack is 0. A write stores the
data in the addressed register and forwards the frame unchanged but for ack.
A read forwards the frame with the register value in the data field. In both
cases ack is set to 1. Any other frame is forwarded with its hop decremented
if it is not zero, and unchanged if it is zero, so a frame that a node has
acknowledged, whose hop is 0, passes through untouched. An unmapped address
reads as 0 and ignores writes, and the frame is still acknowledged. A write to
a read-only register is ignored.

Registers
---------

Configuration registers hold values on the ring side. They take effect in the
core only when they are committed, and then as one set.

=======  ===============  ======  ==========  =========================================================
address  name             access  reset       fields
=======  ===============  ======  ==========  =========================================================
0x000    ID               RO      0x0B5A0001  block identifier
0x001    CTRL             RW      0x00000000  bit 0 ENABLE: run updates back to back
0x002    NCO_FREQ0        RW      0x00000000  15:0 band 0 phase increment per clk cycle, unsigned
0x003    NCO_FREQ1        RW      0x00000000  15:0 band 1 phase increment per clk cycle, unsigned
0x004    LOAD             RW      0x00000010  15:0 diagonal loading of the solver, unsigned
0x008    COMMIT           WO      0           bit 0 COMMIT sends CTRL, NCO_FREQ0, NCO_FREQ1 and LOAD;
                                              bit 1 CLEAR empties the sums of both bands; reads as 0
0x009    RING_STATUS      RO      0x00000002  bit 0 a commit or clear is waiting or in transfer;
                                              bit 1 a reload from the core is outstanding
0x010    STATE            RO      0           2:0 update phase; 3 commit held in the core;
                                              4 clear held in the core; 5 core fresh
0x011    FLAGS            RO      0           0 SAT0; 1 SAT1; 2 PIVOT0; 3 PIVOT1; 4 OBS_GAP;
                                              5 REF_SHORT0; 6 REF_SHORT1; 7 EMPTY0; 8 EMPTY1
0x012    LAGS             RO      0           3:0 measured lag band 0; 7:4 band 1;
                                              11:8 locked lag band 0; 15:12 band 1
0x013    UPDATE_COUNT     RO      0           capture starts since the core reset
0x014    COMMIT_AT        RO      0           first update that used the last committed set
0x015    CLEAR_AT         RO      0           first update that started from sums cleared by software
0x016    ACTIVE_CTRL      RO      0           the core's active CTRL
0x017    ACTIVE_FREQ0     RO      0           the core's active NCO_FREQ0
0x018    ACTIVE_FREQ1     RO      0           the core's active NCO_FREQ1
0x019    ACTIVE_LOAD      RO      0           the core's active LOAD
0x01A    UPDATE_CYCLES    RO      0           cycles of the last update
0x01B    PHASE0           RO      0           15:0 band 0 start phase of the last capture; 31:16 band 1
=======  ===============  ======  ==========  =========================================================

Bits outside the listed fields read as 0 and ignore writes.

The update phases in ``STATE`` are 0 idle, 1 capture, 2 demux, 3 alignment,
4 accumulation, 5 solve, 6 coefficient output and 7 separation. "Core fresh"
means that the core has been reset and has received no configuration since.

A measured lag keeps the value of the last alignment, through a clear too. A
locked lag reads 0 while its band is unlocked, which is from a core reset
or a clear until the band's next accumulation. ``PHASE0`` is
computed when the demux starts, so it changes within 20 cycles after the
capture ends. ``SAT0`` and ``SAT1`` are
sticky until the sums are cleared. ``PIVOT`` describes the last solve.
``OBS_GAP`` and ``REF_SHORT`` are cleared when a capture starts and describe
the running or last capture. ``EMPTY`` is set by a
core reset and by a clear, and cleared when a band's accumulation has been
stored.

Registers 0x010 to 0x01B read the ring side's copy of the core's status,
which the core sends continuously. Until the first status arrives after a
ring reset they read 0, and they follow the core with a delay of at most 8
``ring_clk`` cycles.

Commit and clear
----------------

A write to ``COMMIT`` with bit 0 or bit 1 set starts one transfer to the
core. The core takes the configuration only for bit 0 and empties the sums for
bit 1. A write with neither bit does nothing. The core completes the handshake
at once and holds the request. It takes effect in the first cycle in which no
update is in progress. When the core is idle that is at once, and with ``clk``
at 1.1 GHz the request takes effect within 2 ``ring_clk`` cycles of the ring
edge that performs the write. Otherwise it takes effect when the running
update ends, before the next capture starts. At that moment the active
configuration is replaced, a clear empties the sums of both bands, and
``COMMIT_AT`` or ``CLEAR_AT`` is set to ``UPDATE_COUNT + 1``, the number of
the first update that uses it. A capture can start in that same cycle, and it
then runs with the new set. The set that the ring sends when the core
leaves reset counts as a commit, so ``COMMIT_AT`` reads 1 after a core
reset.

The outcome where requests meet:

=============================================  ==============================================================
case                                           outcome
=============================================  ==============================================================
commit during capture, demux, alignment,       held; the running update finishes with the old set, the next
accumulation, solve, coefficient output or     uses the new one
separation
second commit while one is held                the later set replaces the held one
clear during any phase of an update            held; the running update adds into and solves the old sums,
                                               the next starts from empty sums with a newly locked lag
commit and clear in one write                  both take effect together
ring access while the core is in reset         configuration registers are written and read as usual;
                                               status reads the last copy; a commit waits and reaches the
                                               core when it leaves reset
backpressure on an error stream                separation stalls; the next capture waits until both bands'
                                               512 samples have been accepted
a gap in ``obs_valid`` during a capture        the sample is stored as zero and ``OBS_GAP`` is set
references that stop during a capture          the missing references of that band are zero and
                                               ``REF_SHORTb`` is set
no ``ref0_valid`` while the core waits          no capture starts
a pivot that is not positive after loading     ``PIVOTb`` is set; the band's 12 coefficients are zero, so its
                                               linear error is the aligned observation and its
                                               intermodulation estimate is zero
a 64-bit sum saturates                         the sum stays at the limit and ``SATb`` is set until a clear
an output stream held off                      the block waits; nothing is dropped
=============================================  ==============================================================

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring. Each is asynchronous
at the pin and enters a two-stage reset synchronizer in its own domain, so
the internal reset follows the pin by two edges of that domain's clock. Each
reset must be held low for at least 4 periods of ``ring_clk`` and at least 8
periods of ``clk``. That covers both synchronizers, the synchronous clear of
every pipeline (every clock gate is forced open during reset) and the other
domain's view of the reset through its own synchronizer.

While the core is in reset no output stream is valid, no observation or
reference sample is stored, and the core accepts no transfer from the ring.
A core reset clears every pipeline and sets both bands' sums empty. A clear
that is in transfer or held when the core is reset is dropped, because the
reset empties the sums anyway, and a clear still waiting on the ring side is
sent afterwards. A clear written within 4 ``ring_clk`` cycles after ``rst_n``
falls may be dropped or sent afterwards. The core then starts with the reset
configuration (``ENABLE`` 0) and is fresh. When the ring sees the core leave
reset it sends its committed set, so the core receives the configuration
before its first capture. A commit made during a core reset is therefore not
lost.

While the ring is in reset ``ring_out_valid`` is 0 and frames are dropped.
The ring's configuration registers return to their reset values and are then
reloaded from the core's latest configuration, which is the held set if a
commit is held and the active set otherwise. A field written over the ring
after the ring reset is not overwritten by the reload. If the core is fresh,
because it was reset too, the reload is cancelled and the ring is the source
of the configuration. A commit or clear written while the reload is
outstanding waits until it finishes, and then sends the registers as they
stand. ``RING_STATUS`` bit 1 is set from the ring reset until the first
status arrives. The first status arrives within 8 ``ring_clk`` cycles after
``ring_rst_n`` rises, or after the core leaves reset if it is in reset then. A
later partial write and commit therefore never reverts a field that software
did not touch.

Each side of each handshake is cleared while the other domain is in reset, so
a reset of one domain alone leaves no half-finished transfer behind.
