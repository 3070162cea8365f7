Design review record
====================

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. Each row gives the failing case, its
severity, the fix that is now in the specification, and the test or run that
covers it. Bench runs are named by their ``+test`` argument
(``tb/obs_analyzer_tb.sv``), model checks by their group in
``tests/model/run_model_tests.py``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 16x16 complex product part has 33 bits, so a 512-sample pass needs
       42 bits. A Gram diagonal near full scale wraps the 36-bit lane sum and
       can turn a pivot negative. Sums across captures had no bound.
     - serious
     - Each product part is rounded to 27 bits before the 36-bit add. The
       64-bit sums saturate and set ``SATb``.
     - ``fullscale`` (bench, every output against the model);
       ``test_sums`` (model). The flag itself needs over 2^28 full-scale
       captures, so no bench run reaches it.
   * - R2
     - At power-up the first update adds onto undefined accumulator
       contents, and a core reset in mid-accumulation leaves entries with
       unequal numbers of captures.
     - serious
     - An empty flag per band in flip-flops, set by reset and clear. A pass
       on an empty band writes instead of adding.
     - ``reset_accumulate`` (bench), the four-state reset simulation
   * - R3
     - With ``err0_ready`` low, the next capture rewrote reference rows that
       separation had not read.
     - serious
     - Separation holds the reference, product and band store SRAMs, and the
       next capture starts only when it has finished.
     - ``backpressure`` (bench)
   * - R4
     - After a ring reset alone the ring registers returned to defaults, so a
       partial write and commit reverted other fields. A commit during a core
       reset was acknowledged and lost.
     - serious
     - The core receives the ring's committed set when it leaves reset. The
       ring reloads its registers from the core after a ring reset.
     - ``config_resets``, ``resets`` (bench)
   * - R5
     - A commit or clear that lands mid-update took effect mid-update, for
       example a new NCO frequency for part of a band.
     - serious
     - The handshake completes at once, and the request is held and applied
       before the next capture starts.
     - ``commits`` (bench)
   * - R6
     - Separation subtracted the raw reference, so gain, phase and delay
       never cancelled.
     - serious
     - The linear error is the observation less the fitted linear taps, and
       the intermodulation estimate is the fitted cross terms. Both bands'
       coefficients are kept.
     - ``test_linear`` (model), ``model`` (bench)
   * - R7
     - Captures at different reference phases, and an NCO restarted at a
       fixed phase, summed incoherently.
     - serious
     - A capture starts on a ``ref0_valid`` cycle and the NCO phase is taken
       from the time since reset.
     - ``test_coherent`` (model), ``model`` (bench)
   * - R8
     - A tap window on one side of the correlation peak lost about 15 dB in
       half the cases.
     - serious
     - ``y[n + lag - 1]`` is paired with taps n to n - 3.
     - ``test_delays`` (model), ``model`` (bench)
   * - R9
     - The lane cluster could not face four SRAMs and the channels were about
       7.6 um wide.
     - serious
     - One SRAM row along the south with paired channels, lanes in the band
       north of the row, read pins flipped to the top.
     - trial placement and global route, floorplan check in CI
   * - R10
     - The outline was sized before scan replacement, so placement would
       start at 57% of the free area.
     - serious
     - The die formula counts the scan flip-flops.
     - floorplan check in CI (utilization after scan replacement)
   * - R11
     - A core reset with a unit's clock gate closed never reached its
       flip-flops.
     - minor
     - Every clock gate is forced open during its domain's reset.
     - ``resets`` (bench, reset while idle), the four-state reset simulation
   * - R12
     - A tap could come from seven positions, a 21:1 select on 672 bits.
     - minor
     - A shared window shift forms the twelve columns, each lane selects
       12:1.
     - placed timing of the SRAM to operand path
   * - R13
     - 32-bit solver values did not fit the 16x16 lane multipliers.
     - minor
     - 16-bit mantissas with power-of-two column scaling, so every solver
       product is one lane product.
     - ``workload`` (update time), ``pivot`` (bench), ``test_solver``
       (model)
   * - R14
     - Hold buffers on SRAM inputs and shift paths were missing from the
       cell plan.
     - minor
     - The placed count that sets the lane count includes an estimate of
       them, and the tree stage counts them.
     - trial placement instance count, ``runs/route_p1.rst`` (3,867 after
       the tree), ``runs/route_p3.rst`` (4,686 on the frozen RTL),
       ``runs/route_p4.rst`` (4,134 after the tree, 603 more in the routed
       repair), ``runs/route_p5.rst`` (4,239 after the tree, 629 more in
       the routed repair)
   * - R15
     - Alignment was counted as if lags split evenly over lanes.
     - minor
     - The schedule uses ``ceil(16 / MAC_LANES)`` passes.
     - ``workload`` (update time)
   * - R16
     - The outline was not exactly 1.6:1 nor on the row grid.
     - minor
     - Width and height are snapped to sites and rows at 1.6:1.
     - floorplan check in CI
   * - R17
     - Observation pins behind capture SRAM 0 had no register site within
       20 um.
     - minor
     - A west channel of at least 5 um holds the observation registers.
     - floorplan check in CI (register distance)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The lag was chosen afresh for each capture while the sums added
       across captures. At a true delay of 5.5 samples, captures at lags 5
       and 6 fitted the average of two responses a sample apart.
     - serious
     - The lag is locked on the first accumulation after the sums are
       emptied and kept until they are cleared.
     - ``test_lag_lock`` (model), ``clear`` case in ``commits`` (bench)
   * - S2
     - A ring reset while a commit was held in the core reloaded the old
       active set, and a later partial write and commit reverted the held
       one.
     - serious
     - The reload takes the held set when one is held.
     - ``config_resets`` (bench)
   * - S3
     - After both resets each side took its configuration from the other,
       so a commit made while the core was still in reset was overwritten or
       both sides waited.
     - serious
     - A fresh core cancels the reload, so the ring is the source. A reload
       never overwrites a field written since the ring reset, and commits
       wait for it.
     - ``config_resets`` (bench)
   * - S4
     - Clocking the SRAMs later than their input registers adds to the hold
       the SRAM inputs need.
     - minor
     - SRAM clock pins get less latency than the registers that drive them,
       where the read paths afford it.
     - ``runs/route_p1.rst`` (leads of 19 to 80 ps), ``runs/route_p3.rst``
       (12 to 44 ps, one SRAM input 14 ps short of hold at FF),
       ``runs/route_p4.rst`` (21 to 67 ps routed, every SRAM input meets
       hold), ``runs/route_p5.rst`` (21 to 48 ps on sign-off's extraction,
       every SRAM input meets hold with 5.9 ps or more)
