Release 1.2, a full run of the mended sources
=============================================

Release 1.1 was an ECO on release 1.0's routed database and stopped at
-0.464 ns of setup (run 23). Four more defects were then found at the pins
of release 1.1 under legal input:

* ``vec_ready`` opened for one ``vec_clk`` cycle after a CONTROL write
  that set ``VEC_RESET`` or ``CORE_FLUSH`` together with ``GRID_VALID``, and
  after the BIST_START write. ``cfg_regs`` set ``grid_valid_q`` at the write
  edge and the two clears a cycle later, and the three bits crossed into
  ``vec_clk`` apart.
* A CONTROL write that cleared ``GRID_VALID`` during motion froze the head
  link while the motion and the pulses went on.
* The braking test kept back one jerk ramp. A stop begun at full
  acceleration also travels three decision cycles and a ramp down to zero
  before braking starts, so a short STOP segment was entered at
  ``vv`` = 148,964 against its ``e`` = 157, and the velocity fell to 0 in
  one cycle.
* BIST started within a few cycles after a frame sample took the SRAMs
  before that sample was read, so the link held the sample before it while
  the sampler held the sample itself.

All four are mended in the RTL and the model, with release 1.1's patch
folded into the sources, and the design was laid out again by a full run.

Fixes
-----

* One port-open level, formed in ``clk`` from the values that the CONTROL
  bits take at the write edge, crosses into ``vec_clk`` (f0cb7e1).
* A CONTROL write that would clear a set ``GRID_VALID`` while ``BUSY``, and
  sets neither ``CORE_FLUSH`` nor ``BIST_START``, is refused with
  ``CFG_REFUSED`` (f0cb7e1).
* BIST flushes from its write and starts its March once no frame sample is
  between the sampler and the frame. A sample is corrected if ``GRID_VALID``
  was set at its edge or the motion was running then (f0cb7e1, 6f96907).
* The profile generator brakes on ``lb = min(lu + M, vc)`` against
  ``exit2 + amax * (rem - (lb << (k + 1)) - 5 lb)``, with four decision
  stages and ``amax`` rounded down to the jerk grid (2f05637, 093191c).
  The model raises on any segment entered above its ``e``. With the old law
  it raises on both new cases::

      stop_entry segment entered at vv 148964 (squared 338596) against e = 157 at cycle 3178
      reversal_entry segment entered at vv 148964 (squared 338596) against e = 0 at cycle 3178

  With the new law ``stop_entry`` enters the STOP segment at ``vv`` 1,922
  (squared 56) and ``reversal_entry`` at the creep floor, 847. The random
  search of the model's ``EntryTest`` (24 jobs, ``CREEP`` 0x100 to 0x2000)
  fails on the old law and passes on the new one; a longer search of 480
  random jobs of the final model (410 ran to their end, the rest met the
  cycle limit or a start too close to a frame boundary) found no entry
  above ``e``.
* The closing ECO replays a resized cell through ``get_cells``, because
  ``replace_cell`` given a name with a generate index stops with STA-0125
  (0f6ec85). A first full run of release 1.1's sources, in a second
  checkout, stopped there in the hold stage; it was then stopped.

The bench cases that show each defect were written from the interface and
run on release 1.1's sources (4b0b0be) and on the mended sources:

=================  =====================================================  ===========
run                on release 1.1's sources                               mended
=================  =====================================================  ===========
``vec_reset``      7 of 16 rounds of 0x000D over 0x0008 open the port      pass
                   and queue the record; 7 of 16 writes of 0x0005 or
                   0x0006 over 0x0000 take a word
``mbist``          0x0014 over 0x0000 opens the port once, 4 of 4;         pass
                   the link holds sample S - 32 for d = 0 to 6 (0x0014)
                   and 0 to 7 (0x0010) and steps when GRID_VALID returns
``spi``            0x0000 and 0x0008 during motion are taken: 50 frames    pass
                   repeat, the head steps 258 units in one frame
``entry``          frames differ from the model's at the STOP entry        pass
=================  =====================================================  ===========

Two existing runs were brought to the new rules: ``resets`` times a
CONTROL write in shift with a ``VEC_RESET`` write and checks that clearing
``GRID_VALID`` while ``BUSY`` is refused there too, and ``intake_range``
holds the 8,203 frames of ``far_moves``. ``corners`` and ``long_moves``
share one run, because the bench allows twelve. The bench passes 17 of 17
items, coverage 99.85% of lines (1,361 of 1,363) and 99.86% of branches
(695 of 696, the relaxing branch of a negative acceleration at
``rtl/profile_gen.v`` line 119 is not reached), and every mutant is caught
(30 of 30, control 20 of 20). The workload's figures are unchanged.

The run
-------

``make final NUM_CORES=8`` from 093191c (the RTL and flow of this release;
later commits change the bench and the documents only), then::

    make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS= REPORT_RUN='run 24, release 1.2, make final of 093191c and make signoff of 5572641'

from 5572641, without ``--record``, so ``signoff.csv`` keeps run 17's
figures. Synthesis to detailed placement took 7 minutes, the clock tree 8,
global routing 6 (0 overflow, 14.54% of the resources, 5.0 m of wire) and
detailed routing 34, ending with 0 violations. The closing ECO ran two
rounds of 27 and 26 minutes::

    mode     corner     setup     after      hold     after
    func     slow      -0.193    -0.138     0.193     0.192
    func     fast       4.761     4.760     0.074     0.071
    shift    slow       0.114     0.118     0.193     0.192
    capture  slow      -0.193    -0.138     0.193     0.192
    mbist    slow      -0.193    -0.138     0.193     0.192
    FAIL eco: setup in func at slow is -0.138 ns

The second round changed nothing. Its setup stage sizes one cell at a time
on the worst path and keeps a size only if the worst slack rises; after two
cells no size did. Moving the core reset synchronizer's clock pins off a
trunk put nine loads on ``clkbuf_leaf_28_u_core/clk_g0_regs``, one over
the fanout limit of eight.

Sign-off
--------

``signoff run signoff/vireo.toml`` (1.6d) gave SIGNOFF FAIL: 25 checks
pass, four fail and the top-layer tool row stays open::

    FAIL  slack        81 of 84 items passed
            fail setup/func/slow_1p08V_125C: -0.13792 ns (at least 0), u_core/u_profile_gen/v[1]$_DFF_PN0_/Q to u_core/u_profile_gen/a_minus[10]$_DFF_PN1_/D; 41 of 15553 endpoints miss, by 2.815 ns in all
    FAIL  clocks       40 of 41 items passed
            fail port_skew/capture/slow_1p08V_125C/clk: 0.5939 ns (at most 0.5), u_core/u_head_link/frame_start$_DFF_PN0_/CLK at 2.985, mean 3.579; 5 of 640 port registers over
    FAIL  electrical   25 of 37 items passed
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_28_u_core/clk_g0_regs/X 9 (at most 8)
    FAIL  record       19 of 21 items passed
            fail excepted_endpoints: 33475, recorded as 33335 (within 0.02)
            fail setup_slack_ns: -0.13792, recorded as 0.071589 (within 0.167)
    OPEN  routing      5 of 6 items passed

Everything else passes: equivalence (6 of 6), the bench (17 of 17),
coverage, mutants, 24 of 24 gate-level runs, crossings (13 of 13), DRC,
LVS (501,192 instances and 88,948 nets compared), antennas, IR drop
(0.953% on VSS and 0.747% on VDD in func), power (112.4 mW on the
workload at typical) and the goals.

=================================  ==========  ==========================
figure                             run 17      run 24
=================================  ==========  ==========================
setup, slow, func (ns)             +0.072      -0.138
hold, fast (ns)                    +0.006      +0.071
port skew, capture (ns)            0.335       0.594
logic cells                        73,941      74,867
power on the workload (mW)         113.8       112.4
IR drop, func, VSS                 0.958%      0.953%
=================================  ==========  ==========================

Own checks on the same database:

* scan shift through all eight chains of the routed netlist: 7,410 flops
  in chains of 911 to 943, 8,358 bits, 0 errors;
* four-state: 17 of 17 output bits known; scan capture: 0 errors;
* March C- on the final netlist: 5,127 cycles, fail map 0;
* utilization 53.33%, hold cells 1.03% of cell area;
* IR drop: shift 0.575% (VSS), capture 1.233%, mbist 1.233%;
* current density at 1.25 times, worst Metal1: capture 54.9%, mbist 52.1%,
  func 50.4%, shift 25.4%;
* layers (88,192 nets, none above Metal5 outside the pad cells), all 79
  floorplan items, and the scan protocol (22,146 bits, 0 failures).

In the first pass ``mbist-ir`` stopped with ``shift_ir.tcl, 188 stoll``:
the March C- dump now begins before the bench's first ``vec_ready`` wait,
and OpenSTA's VCD reader cannot take the bench's 64-bit sentinel of -1.
The sentinels were taken out of the trace (2282af0), and ``mbist-march``,
``mbist-ir``, ``em`` and the report by mode were run again on the same
database. ``make signoff`` exits 1, because the closing ECO's summary
fails on setup and fanout.

What is open
------------

* Setup, 0.138 ns short in func, capture and mbist. Every failing
  endpoint is a register of the profile generator's one-cycle update
  (``a_plus``, ``a_minus``, ``v``), the loop that release 1.1's ECO could
  not close either. The new law removed two shifted registers of this loop
  (``vv_k`` and ``rise_k``), but the loop still passes the jerk select, the
  velocity clamp tests and the acceleration's derived values.
  Not tried: a closing ECO that buffers as well as sizes on these paths,
  and a placement region that keeps the loop's registers and logic
  together.
* The fanout miss comes from the closing ECO itself: it moved the two
  reset synchronizer flops' clock pins to a leaf that already drove seven
  pins. The move must skip leaves at their fanout limit.
* Port skew in capture: five head-link registers take ``clk`` 0.6 ns
  before the mean of the port registers. Not diagnosed.
* The record: run 24 was run without ``--record``, so ``signoff.csv``
  keeps run 17's figures.
* ``make signoff`` was not run in one pass from a clean checkout; run 24
  ran ``make final`` at 093191c and ``make signoff`` at 5572641 in the same
  build folder.
