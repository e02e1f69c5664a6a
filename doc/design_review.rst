Vireo-GSC design review
=======================

The plan was reviewed before design work by reviewers who had no part in it.
They were given only the requirements and the plan, worked concrete cases
through it (area and pin counts, timing budgets across boundaries and corners,
clocks, power and the design's own hazards) and reported only faults they
could show with a failing case. Cases S1 to S8 were added later. S2 to S5
were fixed in the plan. S1 was fixed in the plan for the planner and in the
RTL of release 1.5 for the braking of the profile generator. S6 to S8 are
restrictions of the interface in release 1.0 and are fixed in the RTL of
release 1.2. The last column of
every row names the run of ``tb/vireo_tb.sv``, of the model's tests or of
the flow that shows the fix.

.. list-table::
   :header-rows: 1
   :widths: 14 36 8 30 12

   * - finding
     - failing case
     - severity
     - fix
     - test or run
   * - R1 SPI reset released by SCLK
     - A synchronizer on the idle ``spi_sclk`` takes the first two edges of
       the first transfer, and the command then decodes two bits late and
       can write ``CONTROL``.
     - serious
     - No SPI synchronizer. Reset while ``rst_n`` is low or ``spi_cs_n`` is
       high, released by ``spi_cs_n`` falling (a recovery check).
     - resets, spi
   * - R2 chip select wipes a write
     - The core sees a write 8.3 to 25 ns after the last SCLK edge, but a
       mode 0 host may raise ``spi_cs_n`` after 20 ns and reset the holding
       register.
     - serious
     - Hand-off register and toggle loaded at the last edge, cleared only by
       ``rst_n``, taken by the core within four cycles.
     - spi
   * - R3 soft resets break the vector path
     - ``VEC_RESET`` lost up to eight accepted records in ``vec_fifo``.
       ``CORE_FLUSH`` left a partial record in ``vec_rx`` and misaligned every
       later record.
     - serious
     - ``VEC_RESET`` clears only ``vec_rx``. ``CORE_FLUSH`` clears
       ``vec_rx``, ``vec_fifo`` and the core pipeline.
     - vec_reset, core_flush
   * - R4 flush loses the head position
     - The next segment started from the origin, a jump of up to 90% of the
       field in one frame, possibly with the laser on.
     - serious
     - The flush loads the intake's previous end point and the sampler's
       start point with the last sampled position, which the head link holds.
     - core_flush
   * - R5 BIST during motion
     - March C- overwrote the queue and grids in use (an all-ones word sets
       LASER), ``vec_ready`` stayed high and the queue kept stale entries.
     - serious
     - BIST flushes the core and refuses grid writes from its write until
       it ends, then leaves the queue empty and ``GRID_VALID`` clear.
     - mbist
   * - R6 halos fill the register channels
     - 40 um halos in 60 um channels left no site, so capture flops sat 470
       to 870 um from the far ``A_DOUT`` pins against 64 fF (about 350 um),
       and 752 pin nets met about 500 tracks.
     - serious
     - 2 um halo on the pin edge and 40 um on the others, 100 um channels,
       capture flops under their pins.
     - placement run, floorplan check script
   * - R7 pulse latency not fixed
     - ``laser_fire`` on ``clk_half`` gave latencies of 12 and 13 (spread 1
       against 0), and 14 register cycles plus about 4.8 ns of register and
       pad reach the pin after 14.6 cycles.
     - serious
     - The top delay bit adds the missing cycle on the board, so launch plus
       that bit is 13 for every pulse, and the limit is 13.
     - workload, pulse_phase, sign-off run (laser pad path)
   * - R8 outputs cannot drive 10 pF
     - The 16 mA pad's transition reaches 3.75 ns at 10 pF against 2.5 ns, and every
       output pad's limit (2.1 to 2.6 pF) lies below 10 pF.
     - serious
     - 30 mA pads. Outside pins are listed as macro pins, held to their
       tables' range.
     - sign-off run, electrical check
   * - R9 arc accumulator sign
     - With ``r`` as the remaining distance, ``r + v`` is never negative and
       no pulse fires.
     - minor
     - ``r`` holds minus the remaining distance, in [-spacing, 0).
     - model self-checks, workload
   * - R10 spacing changed in motion
     - After the spacing was halved, cells capped from the old one gave a
       pulse every 6 cycles.
     - minor
     - Planning writes only while idle, others refused with
       ``CFG_REFUSED``.
     - spacing
   * - R11 rails in the keep-out
     - A placement blockage alone leaves Metal1 rails and their vias inside
       the keep-out.
     - minor
     - No rows in the keep-out, and routing blockages on Metal1 to Metal5.
     - floorplan check script
   * - S1 planner ignores jerk
     - With an allowance of 2aL, at a = 1000, J = 10000 and L = 5, a last
       segment may be entered at 100, but a jerk-limited stop from 100 needs
       10 units.
     - serious
     - Allowance min(A * L, J * L^2 / (2 * vc)) with J = A / 2^k. The
       profile brakes when the square of ``lb``, the velocity that it can
       still reach if the five decisions up to the present one raise the
       acceleration, exceeds an envelope of the exit target and the
       distance left with two jerk ramps and five cycles at ``lb`` kept
       back, or an unclamped envelope of cell 1's exit target and end,
       since the peak can fall beyond the head's end. That envelope takes
       its own bound, held to the larger ``vc`` of the head and cell 1,
       and brakes unless the unheld bound squares to 0 where the held
       bound's reserve passes cell 1's end. ``amax`` lies on the
       jerk grid, so a ramp takes exactly 2^k cycles and ``lb`` holds the
       exact ramp of ``a`` back to 0. At a floor of 0 a brake is skipped
       after ``v`` was clamped there, so every segment ends. At a segment
       end the velocity stays below the lower ``vc`` of the two segments.
       The acceleration carries across segment boundaries.
     - workload, corners_long_moves, entry (cases ``stop_entry``,
       ``reversal_entry``, ``zero_creep_k0``, ``zero_creep_k9``,
       ``zero_creep_k4``, ``jerk_shift_15``, ``lower_vc_entry``,
       ``lower_vc_clamp``, ``short_cell_entry``, ``short_cells_entry``,
       ``zero_floor_join``, ``short_head_entry`` and ``slow_pair_entry``),
       model self-checks and the model's entry check (``EntryTest``, with
       random jobs)
   * - S2 fine delay of the wrong sense
     - Overshoot over v is time since the crossing, but the delay line adds
       time. Crossings 0.25 and 0.75 cycles before an edge fired 13.5 and 14.5
       cycles after them.
     - serious
     - ``laser_delay[5:0]`` = 63 - floor(64 * overshoot / v).
     - pulse_phase, workload
   * - S3 soft reset inside a record
     - The sender sees a reset pulse as back-pressure and goes on with word
       2, which the receiver takes as word 0, so every later record is
       misaligned.
     - serious
     - Level bits that hold ``vec_ready`` low until cleared. The host
       restarts with word 0 before clearing.
     - vec_reset, core_flush
   * - S4 stale arc distance
     - ``r`` kept its old distance after a spacing write, and the first
       pulse of a mark depended on where the last mark stopped.
     - minor
     - ``r`` = -spacing on a spacing write, flush, reset and every cycle
       that is not a running LASER cycle.
     - spacing, pulse_phase
   * - S5 head driven from invalid grids
     - After power-up or BIST the grids hold random data or test patterns,
       and the head was moved by up to 32,768 units.
     - serious
     - While ``GRID_VALID`` is clear, ``vec_ready`` is low and the head
       repeats its last corrected position (the uncorrected field centre
       after ``rst_n``). ``rst_n`` and BIST clear it, and the host sets it
       after loading the grids. During motion it is cleared only by a
       flush or a BIST start.
     - grid, mbist
   * - S6 pulses due on consecutive cycles
     - At ``SPACING`` 0 with back-to-back zero-length LASER segments a pulse
       is due on two or three consecutive cycles. ``pulse_sync`` restarts its
       launch count on each, so only the last is launched, where the
       interface asks for one launch per crossing. One half-rate edge cannot
       carry two fine codes, so no RTL could meet that text.
     - minor
     - A ``SPACING`` below 12 is refused, and counted steps of at most ``P``
       keep due pulses 12 cycles apart. Release 1.0 has no fix, and its
       interface requires ``SPACING`` of at least 12 x 2^-16 unit.
     - unserved (case ``zero_spacing_merge``); model test ``UnservedTest``
   * - S7 LASER segment at zero spacing
     - At ``SPACING`` 0, ``P`` is 0, so a LASER segment of non-zero length
       gets ``vc`` = 0 and the motion never ends.
     - minor
     - A ``SPACING`` below 12 is refused, so ``P`` is at least 1. Release
       1.0 has the same restriction as for S6.
     - unserved (case ``zero_spacing_stall``); model test ``UnservedTest``
   * - S8 first step of a mark above the spacing
     - With ``SPACING`` below about 0.03 unit after 1-unit segments, the
       first arc step of a mark entered from a faster move can exceed
       ``SPACING``, so ``r`` leaves ``[-SPACING, 0)`` and the next fine code
       is negative. In a random search of the model, 2,511 jobs with
       ``SPACING`` of 1 unit or more gave no bad code.
     - minor
     - At a segment end the velocity is clamped to the next segment's range
       and the carried part of the step cut to its ``vc``, so no counted
       step exceeds ``P``. Release 1.0 has no fix, and its interface states
       the range that was searched.
     - unserved (case ``fast_entry``); model test ``UnservedTest``

Register rules and segment-end carry
------------------------------------

The change that answers S6 to S8 (the register rules, the clamp and cut at
a segment end and the counted steps, which release 1.1 applied as an ECO)
was reviewed before its RTL was settled by a reviewer who had no part in
it, with the requirements, the specification and the plan. The reviewer
worked the failing cases, the register write orders, the new logic's timing
at the slow corner, scan and BIST through the change, and ran the model, a
bench of the register file alone, a bench of the motion units against the
model (389 random jobs, 22.1 million cycles) and OpenSTA on the synthesized
netlists with and without the change. E5 comes from the planning of the
change.

.. list-table::
   :header-rows: 1
   :widths: 14 36 8 30 12

   * - finding
     - failing case
     - severity
     - fix
     - test or run
   * - E1 end test on the velocity loop
     - The planned select of cell 1's range comes from the segment end test
       (``rem <= vv``, which starts at ``v``) and fed the bound operand of
       both 38-bit compares. Synthesis put it in series ahead of the carry
       chains: slack at synthesis fell by 0.75 to 1.05 ns on ``v``,
       ``vv_k``, ``rise``, ``rise_k`` and ``s``, whose release 1.0 slack
       after the clock tree is 0.20 to 0.39 ns.
     - serious
     - Both ranges compared side by side from registers (cell 1's floor as
       ``CREEP`` and ``vc`` apart), the end test picking the results as
       gates. Written as a mux, Yosys shared one adder between the ranges
       and the loss was still 0.5 to 0.7 ns.
     - STA at synthesis; sign-off setup (specification, section "Core
       loops")
   * - E2 carried distance not counted
     - The first plan clamped only the velocity. The step that ends a fast
       move still carried up to its ``vc`` into the mark uncounted:
       ``SPACING`` 804, a mark entered 15 spacings deep, 5,935 pulses where
       its length gives 5,950, with nothing at the pins.
     - serious
     - The carried part is cut to the next segment's ``vc`` and counted by
       the pulse path when that segment is a LASER segment; the step that
       ends a mark counts only the part inside it. A mark gets exactly one
       pulse for each whole spacing of its length.
     - model test ``UnservedTest`` (pulses per mark of every case); bench
       ``unserved``
   * - E3 documents of release 1.0
     - The interface kept the ``CREEP`` rule and the head-only clamp, and
       gave no order for the ``SPACING`` halves: written ``SPACING_HI``
       first from reset, 0x0000_0800 becomes 0x0010_0800 with only
       ``CFG_REFUSED`` set.
     - serious
     - The interface describes the design (refusals, write order, clamp,
       carry, counted steps) and lists release 1.0's differences.
     - bench ``unserved`` (planning writes in both orders)
   * - E4 model tests of release 1.0
     - Two model tests still expected release 1.0's behaviour at
       ``SPACING`` 0, and the generator's pulses-per-mark check failed on
       the new cases.
     - minor
     - Tests rewritten (``UnservedTest``), and with E2 fixed the
       generator's check passes.
     - ``make model``, in CI
   * - E5 values that stop a segment
     - A ``SPEEDn`` of 0 gives every segment of that class ``vc`` = 0, which
       never ends, as S7 does for LASER segments; ``ACCEL`` 0 with
       ``CREEP`` 0 leaves the velocity at 0.
     - minor
     - ``ACCEL`` 0 and ``SPEEDn`` 0 are refused like a ``SPACING`` below 12.
     - bench ``unserved`` (planning writes)

The reviewer also noted what was not checked: the full bench, gate-level
runs and mutants on the changed RTL, a ``CORE_FLUSH`` in the middle of a mark
(reasoned only) and a proof of the liveness argument.

Checked and found to hold
-------------------------

* Pad counts (42 signals, 64 pads, the per-edge totals), die 2,480 um, core
  1,665 um, SRAM area 0.650 mm\ :sup:`2` and utilization 53.2% on the
  estimate.
* Grid bank mapping, with four banks per cell and at most 484 words a bank.
* Rates: 80 ns per record on the vector port against 83.3 ns, three queue
  accesses in ten cycles, and a 32-cycle head-link frame.
* ``spi_miso`` launched on the rising edge, with about 13 ns of slack.
* IR scaling (1.6% at 1.0 times the workload) and the electromigration
  margins on the TopMetal straps.
* SRAM input hold, at about 2.6% of cell area in delay cells against the 8%
  limit.
