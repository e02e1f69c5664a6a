Vireo-GSC specification
=======================

The Vireo-GSC drives a galvanometer scan head for laser micromachining. A host
writes motion segments over a 16-bit vector port. The chip plans a
jerk-limited velocity profile over a window of look-ahead segments, sends a
field-corrected head position every 32 core cycles over a 4-bit head link, and
fires the laser at every fixed arc-length spacing with a 7-bit fine-delay code
for the board's delay line. It is built in IHP SG13G2 as one flat level of
about 31,000 cells, nine SRAMs and a 64-pad ring, and closes at 120 MHz at the
slow corner (1.08 V, 125 C) with 5% OCV.

What is seen at the pins and in the registers is defined in the Vireo-GSC
interface. This note is the plan behind it. Sizes marked as estimates are
recomputed from the first synthesis.

Data flow
---------

A segment record is four 16-bit words with the X, Y and Z end points, a speed
class and the LASER and STOP flags. A segment passes through these steps:

#. ``vec_rx`` assembles four words into a record in the ``vec_clk`` domain.
#. ``vec_fifo`` carries whole records into the core clock domain.
#. ``seg_queue`` keeps the record in a 512x64 SRAM until its motion is done.
#. ``intake`` computes length, unit direction, cruise velocity, corner limit
   and allowance.
#. The planner chain runs the backward-forward recursion on squared velocity.
#. ``profile_gen`` executes the head cell, integrating jerk, acceleration,
   velocity and arc position every cycle.
#. ``pulse_sync`` accumulates arc length and fires the laser at each spacing.
#. ``point_sampler`` takes the position every 32 cycles, ``field_corr``
   corrects it and ``head_link`` sends it as a 64-bit frame.

The queue frees a word only when the profile generator has finished that
segment, because the sampler reads the end point again at segment start.
Planner cells therefore hold only kinematic state and no geometry.

The planner is a linear chain with cell 0 at the head. A new segment enters at
the tail and moves one cell per cycle towards the first free cell. No segment
is written to every cell at once. Each cell updates its squared entry
velocity once per cycle from its two neighbours, and the last valid cell
always plans to stop at its end.

The intake takes a segment every 10 cycles. Square root and reciprocal are
split over stages, or duplicated, and no stage holds a segment for more than
10 cycles.
The cruise velocity is the least of the speed class, a term in the length that
keeps a segment near ten cycles, and the pulse cap, which keeps pulses at
least 12 cycles apart. The allowance is the most that the squared velocity may
change over the segment. For a long segment it is set by half the acceleration
limit, and for a short one by the quadratic term of a jerk-limited ramp.
A short last segment is thus never entered faster than a jerk-limited stop
allows.

The profile generator decides in four registered stages whether to brake,
speed up, slow to cruise or let the acceleration relax. It brakes when the
square of the highest velocity that it can still reach, if the decisions in
the stages and the one being taken all raise the acceleration, meets an
envelope built from the exit target and the distance left less two jerk
ramps and five cycles at that velocity. Where the head's end lies within
that reserve, the peak can fall beyond it, so the motion is also held to
the envelope of the next segment's exit target and end. Beyond the head's
end the velocity can rise to the next segment's cruise velocity, so that
envelope takes its own bound, held to the higher cruise velocity of the two
segments, with its own reserve. Where that reserve passes the next
segment's end a later segment can be faster still, and the generator brakes
unless the unheld bound squares to zero. The second envelope is not clamped
at zero distance and therefore also covers every later end. A bound whose
square is zero passes it, so that a motion at a floor of zero goes on. One
square serves both envelopes: where the first bound is held to the head's
cruise velocity, its square is compared with the exit target as the test
that the exit target is below the square of that velocity, which the
planner gives from the next segment's velocity cap and a flag that the
intake sets where that cap is the square of the velocity before it. The acceleration limit is rounded
down to the jerk grid, so that a ramp takes exactly 2^k cycles and the
acceleration is always a whole number of jerk steps. The bound therefore
adds the exact velocity that a ramp back to zero gives, which a register
tracks, and near rest it is about 25 jerk steps. At a floor of zero, a brake
is skipped in the update after the velocity was clamped there, which moves
the head on at a velocity whose square is zero in the planner's units.
Every segment of non-zero length then ends, and every segment is entered no
faster than the planner's entry velocity, or at the creep floor.
Acceleration carries across segment boundaries instead of returning to zero
at each. At a segment end that goes on, the velocity is held above the next
segment's floor and below the lower cruise velocity of the two segments, and
the part of the step carried into it is cut to its cruise velocity.

The arc accumulator holds minus the distance to the next pulse. In every
running cycle the part of the step that lies in LASER segments is added, and a
result of zero or more is a crossing, after which one spacing is subtracted.
The overshoot over the arc step is the part of a cycle since the crossing. The
board's delay line adds time, and the fine code is therefore the complement of
that fraction. The accumulator is loaded with minus the spacing on a spacing
write, a flush, a reset and in every cycle that counts no LASER step.
The first pulse of a mark then comes one spacing after it starts.

Field correction spreads the grid points over four banks by the parity of
their two indices. The four corners of any cell then lie in four banks and are
read in one access, and a 43 x 43 grid needs at most 22 x 22 = 484 words a
bank. One multiplier pipeline, used in turn for X, Y and Z, finishes within
the 32-cycle frame. A frame sample is corrected if it is taken in motion, or
while ``GRID_VALID`` is set and BIST leaves the grids alone. Otherwise the
head link repeats the last corrected position (the uncorrected field centre
after ``rst_n``). While the motion runs, ``GRID_VALID`` can be cleared only by
a write that flushes the core or starts BIST, so the link follows every
motion. While ``GRID_VALID`` is clear ``vec_ready`` is low.

Planning registers can only be written while the motion pipeline is idle,
and only with values that the pipeline can serve (``SPACING`` of 12 or more,
``ACCEL`` and every ``SPEEDn`` other than 0). The pulse cap applied at intake
thus always matches the spacing in use, and every segment of non-zero length
ends. The exact arithmetic is in the Vireo-GSC interface, sections "Motion"
and "Pulses".

Level and units
---------------

We harden one level. The chip top is ``vireo`` (pads and ``u_core``) and the
core is ``vireo_core``, which is not hardened on its own. At about 73,000
cells (see Trial synthesis) a flat run to placement takes about half an hour
on eight threads. A partition would add
abstracts, boundary antenna work and a split IR budget with no timing gain, and
the planner chain is kept short by the floorplan instead. Sign-off is
configured in ``signoff/vireo.toml``, which includes the locked limits.

===============================  =============  =============================================  ======  =====
instance                         clock          function                                       cells   flops
===============================  =============  =============================================  ======  =====
``u_vec_rx``                     vec_clk        takes words, builds 64-bit records             400     150
``u_vec_fifo``                   vec_clk, clk   8 x 64 flop FIFO, Gray pointers                1,100   560
``u_seg_queue``                  clk            512x64 SRAM FIFO, three pointers               700     200
``u_intake``                     clk            length, direction, velocity limits, allowance  4,000   500
``u_planner``                    clk            ``PLANNER_CELLS`` x ``planner_cell``           12,800  2,700
``u_profile_gen``                clk            jerk-limited profile, arc position             2,500   300
``u_pulse_sync``                 clk, clk_half  arc accumulator, fine delay, fixed latency     1,200   200
``u_point_sampler``              clk            position every 32 cycles                       1,500   200
``u_field_corr``                 clk            four-corner read, bilinear X, Y, focus         3,500   600
``u_head_link``                  clk_half       64-bit frame, 4 bits a ``head_clk`` period     500     120
``u_spi_slave``, ``u_cfg_regs``  spi_sclk, clk  SPI mode 0 slave, register file                2,000   800
``u_mbist``                      clk            March C- controller, collar per SRAM           1,200   300
``u_clk_rst``                    all            divider, group gates, reset synchronizers      200     20
total                                                                                          31,600  6,650
===============================  =============  =============================================  ======  =====

Cell and flop counts in this table are the plan's estimates.

Trial synthesis
~~~~~~~~~~~~~~~

The first synthesis of the full RTL gave 96,971 cells with 32 planner cells
and 73,097 with 16 (69,420 logic cells, buffers and ties aside, and 6,729
flops). A planner cell synthesizes to about 1,440 cells and 117 flops against
the estimate of 400 and 84, the intake to 14,900 cells and the profile
generator to 10,500. The exact arithmetic of the interface at one segment
every ten cycles accounts for the difference.

``PLANNER_CELLS`` is set to 16, the end of the accepted range of 16 to 48
nearest 31,000 logic cells. The planned size of the chip is corrected to
about 73,000 cells and 1.1 mm\ :sup:`2` of standard cells after placement.
The reference model gives the same workload frames and pulses with 16 and 32
cells, because the workload's braking distance lies well inside 15 segments.

===================  ======
unit                 cells
===================  ======
planner (16 cells)   23,024
intake               14,929
profile_gen          10,475
field_corr           5,909
point_sampler        5,423
cfg_regs             3,227
vec_fifo             2,532
seg_queue            1,584
pulse_sync           1,267
other units          1,050
===================  ======

Memories
--------

=====================================  ===============================  ===============  =======================
instance under ``u_core``              macro                            size (um)        use
=====================================  ===============================  ===============  =======================
``u_seg_queue/u_ram``                  RM_IHPSG13_1P_512x64_c2_bm_bist  784.48 x 191.34  segment queue
``u_field_corr/u_xy_0`` to ``u_xy_3``  RM_IHPSG13_1P_512x32_c2_bm_bist  416.64 x 191.34  X/Y banks, ``{DY, DX}``
``u_field_corr/u_z_0`` to ``u_z_3``    RM_IHPSG13_1P_512x16_c2_bm_bist  236.8 x 191.34   focus banks
=====================================  ===============================  ===============  =======================

Every SRAM sits behind a wrapper (``sram_512x64``, ``sram_512x32``,
``sram_512x16``) that places the macro as ``u_macro`` with ``A_DLY`` high,
both bit masks all ones and ``A_BIST_CLK`` on ``clk``. Address and control are
registered next to the macro. A read is registered on arrival by capture flops
under the macro's pins, with no logic in between, and BIST compares against
the same registers.

The queue serves its write, the intake read and the sampler read, at most
three accesses in 10 cycles, in the order given in the interface. SPI grid
writes wait for a cycle in which field correction does not read.

Clocks
------

================================  =============================================================  ===========  ===========
clock                             source                                                         period (ns)  modes
================================  =============================================================  ===========  ===========
``clk``                           pad ``clk``                                                    8.333        all
``clk_half``                      ``clk`` gated on alternate cycles, in phase with ``head_clk``  16.667       func, mbist
``head_clk``, ``laser_clk``       toggle flops on ``clk``, defined on the ports                  16.667       func, mbist
``vec_clk``                       pad ``vec_clk``, asynchronous                                  20.0         func, mbist
``spi_sclk``                      pad ``spi_sclk``, asynchronous, not free running               40.0         func, mbist
``shift_clk0`` to ``shift_clk3``  ``clk`` through group gate k, one pulse in four                33.333       shift
================================  =============================================================  ===========  ===========

Setup uncertainty is 250 ps and hold uncertainty 50 ps on all clocks. All flops
are rising-edge.

``clk``, ``clk_half`` and the forwarded clocks form one synchronous family.
``vec_clk`` and ``spi_sclk`` are asynchronous to it and to each other. Every
crossing goes through a wrapper (``sync_2ff``, ``reset_sync``) or a held
hand-off register:

* ``vec_fifo`` pointers, Gray coded, in both directions, with each entry read
  only after its write has crossed,
* the vector FIFO's write clear, the receiver's clear and the port-open
  level into ``vec_clk``, through one synchronizer. The port-open level is
  formed from the values that the ``CONTROL`` bits take at one ``clk`` edge,
  and the receiver opens only while it is high and the clear is low, so a
  ``CONTROL`` write opens or closes the port as one step,
* the SPI write and read request toggles into ``clk``, with address and data
  held stable until the request has been taken,
* the release of ``rst_n`` in the ``clk`` and ``vec_clk`` domains.

We bound each crossing with a maximum delay of one core period instead of
cutting it with clock groups, so that the skew between Gray pointer bits stays
under one period of the receiving clock.

Every scan flop belongs to one of four shift groups, and each group's clock
passes through its own root gate (``clk_g0`` to ``clk_g3``). In ``func`` and
``capture`` all gates are open and the whole core runs on one ``clk`` tree,
with no clock mux in the functional path. ``clk_half`` is group 3's clock
through one more gate. In ``shift`` gate k opens when a free-running 2-bit
counter equals k, which gives four 30 MHz clocks 8.333 ns apart. With
``test_mode`` high, ``vec_clk`` and ``spi_sclk`` are replaced by group 0's
clock through a ``clock_mux``. Because no chain crosses a group, each shift
path launches and captures on one group clock.

The clock tree is built by the flow from one ``clk`` root through the four
group gates and the half-rate gate, with separate trees for ``vec_clk`` and
``spi_sclk`` behind their test muxes. Before the tree, each group gate and
each test mux is moved to the centre of the registers it clocks. The
builder balances each gate's subtree on its own, so after the tree we add
delay cells ahead of the early gates until the four groups' mean register
latencies are within 0.15 ns (``flow/balance_groups.tcl``). In run 07 they
were 4.05, 4.08, 3.97 and 4.05 ns at placement parasitics.

The five clock generator flops sit on a short branch of their own, and in run
07 they were clocked about 2 ns ahead of the groups. The toggle flops are port
registers in the test modes, where every port register must lie within 0.5 ns
of the mean, so delay cells now go ahead of that branch until the toggles are
0.4 ns ahead of the latest group. The 0.4 ns lead is kept because the head
and laser data leave ``clk_half`` registers behind one more gate, and their
hold at the pins is measured against the forwarded clocks. In run 09 five
delay cells took the toggles from 1.81 to 3.65 ns, against groups at 4.06 ns.
``head_clk`` and ``laser_clk`` leave through their toggle flops and output
pads.

The tree builder left the ``spi_sclk`` root buffer driving 16 buffers in run
07. Any clock net over the kit's fanout limit of 8 is now split among new
buffers of the driver's size, one level below it, so that every branch keeps
the same depth (``flow/split_clock_nets.tcl``).

Hold is repaired twice. The flow repairs setup and hold on its own SDC with
both corners loaded, less the head and laser outputs, whose forwarded clocks
take the slow latency at the fast corner in such a session (run 07 put 1.8 ns
of delay cells ahead of ``head_frame`` for a miss that one corner at a time
does not show). Then each sign-off mode whose hold the flow's SDC does not
cover is read alone with one corner, and its hold is repaired on the tree's
database before global routing (``flow/mode_hold.tcl``): ``capture`` and
``shift`` at both corners and ``func`` at the fast corner. ``repair_timing``
leaves the head and laser pins, whose capture clocks are generated on the
ports themselves, so the stage puts delay cells ahead of those pads until
their hold is met.

Resets
------

``rst_n`` asserts all resets asynchronously. Its release is handled per
domain.

============  =================================================================  ==================================================================
domain        reset                                                              release
============  =================================================================  ==================================================================
``clk``       ``rst_n``, and the flush of ``CORE_FLUSH`` or BIST                 two ``clk`` edges after ``rst_n`` rises
``vec_clk``   ``rst_n``, and the receiver's clear (``VEC_RESET`` or the flush)   two ``vec_clk`` edges after ``rst_n`` rises
``spi_sclk``  ``rst_n`` low or ``spi_cs_n`` high                                 ``spi_cs_n`` falling, a recovery check against the first SCLK edge
============  =================================================================  ==================================================================

The SPI domain has no synchronizer because ``spi_sclk`` runs only during
transfers. A completed write is copied at its last SCLK edge into a hand-off
register with a request toggle. Only ``rst_n`` clears that register, because
the host may raise ``spi_cs_n`` before the core has taken the write. The core
takes it within four cycles, and the next write completes 16 SCLK periods
later at the earliest.

A reset of one domain alone acts as follows:

* ``VEC_RESET`` clears only ``vec_rx`` and drops a partly received record.
  Whole records in ``vec_fifo`` are kept, because ``vec_rx`` writes only
  whole records.
* ``CORE_FLUSH`` clears ``vec_rx``, both sides of ``vec_fifo``, the queue,
  intake, planner, profile, pulse and sampler pipelines, and stops pulses.
  Configuration and grids are kept. The last sampled position stays on the
  head link and becomes the intake's previous end point and the sampler's
  start point, and motion resumes where the head stopped.
* ``spi_cs_n`` high clears the SPI bit counter and shift register and keeps
  the hand-off register.

``VEC_RESET`` and ``CORE_FLUSH`` are level bits. Each holds its clear, with
``vec_ready`` low, until the host clears it, and the host must start again
with word 0 of a record. Both sides of ``vec_fifo`` stay in clear while the
bit is set, which lets the two pointers agree before ``vec_ready`` rises. This
rests on ``vec_clk`` running while the bit is set: the receiver and the write
side take the clear only at ``vec_clk`` edges, and the read side leaves it as
soon as the bit is cleared. No port accepts a transfer while the logic
behind it is in reset. With ``test_mode`` high the synchronizers are bypassed
and ``rst_n`` drives all resets directly. The outcome at the ports is listed
in the Vireo-GSC interface, section "Resets".

Modes
-----

===========  =============  ===========  ========================================  =====================
mode         ``test_mode``  ``scan_en``  clocks                                    use
===========  =============  ===========  ========================================  =====================
``func``     0              0            all functional clocks                     normal operation
``shift``    1              1            ``shift_clk0`` to ``shift_clk3``, 30 MHz  scan load and unload
``capture``  1              0            ``clk`` at 120 MHz, group gates open      at-speed capture
``mbist``    0              0            all functional clocks                     BIST drives the SRAMs
===========  =============  ===========  ========================================  =====================

The ``mbist`` mode is the functional mode with the BIST engine running. It
keeps all functional clocks and port budgets.

Floorplan
---------

Sizes
~~~~~

These sizes are plan estimates, recomputed from the first synthesis.

* Standard cells: 6,650 scan flops at 64 um\ :sup:`2` (``sg13g2_sdfrbpq_1``
  is 63.5) make 425,600 um\ :sup:`2`, and 25,000 other cells at 10
  um\ :sup:`2` make 250,000. With 15% for the clock tree, hold and repair the
  total is 1.15 x 675,600 = 776,900 um\ :sup:`2`.
* SRAMs: 784.48 x 191.34 + 4 x 416.64 x 191.34 + 4 x 236.8 x 191.34 =
  150,100 + 318,900 + 181,200 = 650,200 um\ :sup:`2`.
* Core: utilization is counted as cells and SRAMs over the core less the
  keep-out. At 53%, the core less keep-out is 1.427 / 0.53 = 2.693
  mm\ :sup:`2`, and with the 0.090 mm\ :sup:`2` keep-out the core is 2.783
  mm\ :sup:`2`, about 1,668 um square. We use a 1,665 um square core, which
  gives 1.427 / (2.772 - 0.090) = 53.2%.
* Die: the pad ring takes 320 um from each die edge (70 um seal ring offset,
  70 um bond pad, 180 um pad). The core with its 60 um core ring needs
  1,665 + 2 x 60 + 2 x 320 = 2,425 um. The west edge needs
  23 x 80 + 2 x 320 = 2,480 um. The die is therefore 2.48 mm square with the
  core centred in it, 27.5 um clear between core ring and pads.

The trial synthesis changed these figures. After scan replacement and
placement the standard cells take 1.107 mm\ :sup:`2`, 12% of it added by
buffering for the fanout limit of 8. The core less keep-out is then
(1.107 + 0.650) / 0.53 = 3.315 mm\ :sup:`2`, and with the keep-out 3.405
mm\ :sup:`2`. The core is 1,843.2 x 1,844.6 um, snapped to the 0.48 um site
and the 3.78 um row. With a 62 um band for the core ring and the pad straps,
the die is 1,843 + 2 x 62 + 2 x 320 = 2,608 um square. The west edge needs
only 23 x 80 um plus fillers of the 1,968 um between the corners, so the core
now sets the die, not the pads. The clock tree and later repair are expected
to add another 15 to 20% of cell area.

Run 11 routed 1.2685 mm\ :sup:`2` of cells beside the 0.6502 mm\ :sup:`2` of
SRAMs in that core, 57.97% of the core less keep-out, outside the 53 +- 2%
band. The outline is therefore set from the routed area at RTL freeze:
1.919 / 0.53 = 3.620 mm\ :sup:`2` less keep-out, 3.710 mm\ :sup:`2` with it.
The core is 1,925.76 x 1,927.80 um (4,012 sites by 510 rows), which gives
52.97% on run 11's cells, and the die is 2,690 um square, 7.236
mm\ :sup:`2`, with about 382 um from each core edge to the die edge as
before. The SRAMs stay against the core corners (run 15 tried them inset by
the growth and lost 0.27 ns of setup after the tree).

Note that the sign-off layout figure counts utilization over the whole core,
keep-out included, and so reads about 1.5 points lower for the same design.

Pad ring
~~~~~~~~

=====  ===========================  ===  ===  =====  =====  =====
edge   signals                      VDD  VSS  IOVDD  IOVSS  total
=====  ===========================  ===  ===  =====  =====  =====
west   19 (vector port)             1    1    1      1      23
north  8 (SPI, clock, reset, test)  1    1    1      1      12
east   15 (head link, laser)        1    1    2      2      21
south  0                            2    2    2      2      8
=====  ===========================  ===  ===  =====  =====  =====

The 42 signal pads and 22 supply pads make 64. The west edge is full at an
80 um pitch. Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut30mA``.

Macros and channels
~~~~~~~~~~~~~~~~~~~

The placement follows the data flow from west to east. The macros' pins lie on
one long edge, which faces south in the macro's own orientation. Macros are
flipped but never rotated by 90 degrees.

* The segment queue sits in the core's south-west corner with its pins facing
  north. ``vec_rx`` and ``vec_fifo`` sit above it near the west pads, and the
  intake beside it.
* The planner chain fills the middle of the core as a snake that keeps
  neighbouring cells adjacent, with the tail near the intake and the head
  near ``profile_gen``.
* The four X/Y banks form a facing pair of rows at the north-east corner, the
  upper row pins down and the lower row pins up, with a 100 um channel between
  them. The four focus banks form a second facing pair below along the east
  edge. Capture flops, address registers and BIST collars sit in the channels,
  which open to the west towards the interpolation logic.
* ``profile_gen``, ``pulse_sync``, ``point_sampler`` and ``head_link`` sit on
  the east side between the focus banks and the keep-out, next to the head
  link and laser pads.
* ``spi_slave``, ``cfg_regs`` and the MBIST controller sit in the north-west
  by the SPI pads.

SRAMs keep a 40 um halo on their three sides without pins and 2 um on the pin
edge, where flops sit right under the pins. About 224 nets leave the X/Y
channel to the west. At the 0.42 um pitch of Metal3 and Metal5, 100 um gives
about 238 tracks on each, and those nets take under half of the two layers
(estimate). The east column needs 40 + 191.34 + 100 + 191.34 + 40 um for each
bank pair, 1,125 um for both, which leaves 1,843 - 1,125 - 300 = 418 um of
height for the east-side logic above the keep-out.

Keep-out
~~~~~~~~

A 300 x 300 um area at the core's south-east corner is reserved for the
process monitor. It has no rows (so no Metal1 rails or their vias), a
placement blockage and routing blockages on Metal1 to Metal5. Only the
TopMetal1 and TopMetal2 straps of the grid cross it.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

Signals are routed on Metal1 to Metal5. The grid has a 60 um core ring tied to
the five VDD and five VSS core pads, TopMetal1 and TopMetal2 straps across the
core, Metal1 rails along the rows, and Metal5 straps over the SRAMs that cross
the macros' Metal4 supply pins. Strap width and pitch are set in the grid
script from the IR results.

The grid generator reads an SRAM's halo without the macro's orientation. On
the SRAMs flipped to face north it took the 40 um side halo for the pin edge
and left the rows there without vias down to Metal1, which set the worst IR
drop and current density of run 07. The grid script therefore builds the grid
with the 2 um pin-edge halo on every side of every SRAM and restores the
placement halos afterwards. The floorplan check holds every row's rails to a
via at least every 155 um, one missing crossing of the 75.6 um strap pitch.

Timing budgets
--------------

Core loops
~~~~~~~~~~

Two loops are fixed at one cycle. The planner cell update is a 24-bit add, two
compares and the move mux, and reaches only the two neighbouring cells. The
arc accumulator forms ``r + darc`` and ``r + darc - spacing`` together and
selects by the sign of the first, a 40-bit add and compare with nothing else
in the cycle. The planner's shift strobe is the one signal that reaches all
cells. It is launched from a register and drives only the move mux of each
cell, which leaves room in the cycle for its buffer tree (about 1 to 2 ns,
estimate).

The profile generator's update is also one cycle. At a segment end that goes
on, the velocity is tested against the head's range and against cell 1's
range side by side from registers, and the end test picks the result as
gates, so that synthesis does not share one adder between the two ranges
with the end test ahead of it. The cut of the carried step is read from one
carry-save sum of registers, so that no chain waits for the carried
distance.

SRAM read
~~~~~~~~~

The macro's clock-to-output is about 6.5 ns at the slow corner (6.42 to 6.73
ns over its table). Of the 8.333 ns period this leaves
8.333 - 6.5 - 0.25 = 1.58 ns, and the 5% derate on the macro takes about
0.33 ns more. The remaining 1.25 ns must hold the ``A_DOUT`` wire, the capture
flop's setup and the skew between ``A_CLK`` and the flop. ``A_DOUT`` may drive
at most 64 fF, which is about 350 um of wire, while the data pins of the queue
macro span 763 um. The capture flops are therefore placed under the pins they
capture. These figures are estimates until the placement run reports the
``A_DOUT`` capacitance and the read slack. From there a capture flop drives
the field correction's interpolator over up to about 1 mm of wire (321 fF
routed in run 14, against 300 fF allowed for ``sg13g2_sdfrbpq_1``), so the
capture flops are the drive-2 cell ``sg13g2_sdfrbpq_2``, which allows 600 fF
and has the same ``D`` capacitance.

SRAM input hold
~~~~~~~~~~~~~~~

SRAM inputs need up to about 1 ns of hold at the slow corner. One
``sg13g2_dlygate4sd3_1`` (about 0.6 ns at the slow corner) and the launching
flop's own clock-to-output (about 0.4 ns) cover it. Each macro has 24 + 4W
such inputs (address, three enables, data and bit mask, on the functional and
the BIST port), which makes 280 + 4 x 152 + 4 x 88 = 1,240. At 16.3
um\ :sup:`2` a cell this is 20,300 um\ :sup:`2`, about 2.6% of cell area,
inside the 8% limit on hold buffers in all modes. The count is an upper bound
(estimate), because the bit-mask pins are tied high.

Ports
~~~~~

The host and the board see the chip at its pins, so the vector and SPI
budgets count from the clock's edge at its pin, and the insertion delay of
each clock tree falls inside the chip's share. The head link and laser outputs
count from the forwarded clock at its pin. The chip's share is what remains
after the outside delay and 0.25 ns of uncertainty.

A tester cannot follow the chip's insertion delay, so in ``shift`` and
``capture`` it drives and strobes the pins against the ``clk`` edge at the
pin. No window against every ``clk`` edge serves both corners: in run 11 the
latest output left 12.7 ns after its edge at the slow corner (``head_data[2]``:
4.0 ns of tree, 1.3 ns in the chain's last flop, 1.9 ns of delay cells, 4.7 ns
in the pad at 10 pF) and the earliest 3.1 ns after it at the fast corner. The
test protocol therefore works at the shift rate, and the constraints follow
it.

* In ``shift`` the tester drives each scan-in from 5 to 15 ns after the
  ``clk`` edge on which the chain's group shifts, and strobes the chain's
  scan-out from 20 to 25 ns after that edge, once per 33.333 ns shift period.
  The SDC times these pins against the group's shift clock, whose edges are
  those ``clk`` edges. A scan-in reaches the flops of the other groups only at
  their functional data pins, which ``scan_en`` leaves unselected through the
  whole shift, so those paths are false.
* The other inputs are held for the whole shift and keep the window of
  ``capture``. The other outputs (``vec_ready``, ``spi_miso``, ``head_clk``,
  ``laser_clk``, ``head_frame``, ``laser_fire``, ``laser_delay[6:4]``) carry
  chain contents through functional logic. The tester does not compare them
  in ``shift``, and they are not timed there.
* In ``capture`` the tester stops ``clk`` after the last shift edge. It
  changes the inputs only while ``clk`` is stopped, from 1.5 to 3.5 ns after
  the end of the first stopped period, and holds them through the capture
  pulses. It strobes the outputs in the same stop, from 2.2 to 3.2 ns after
  the end of the fourth stopped period, and gives the first capture pulse at
  least one period after the strobe. Paths from the inputs and to the
  outputs therefore have four periods for setup, and their hold is checked
  against the pulse one period ahead of the edge they count from
  (``set_multicycle_path -setup 4`` and ``-hold 4``). The scan protocol
  testbench (``make scan-protocol``) drives the netlist by this protocol, a
  monitor on the pins asserts the stops and the drive and strobe times, and
  the strobed outputs and captured chains are compared with the RTL run
  through the same sequence. It refills the SRAMs in the stop before
  capture, which a tester cannot do, and runs without delays, so it checks
  the protocol and the function, not the pin timing.

The windows are set at the pins in ``constraints/io.tcl`` and repeated as port
budgets in the sign-off settings. On run 11's routed database, timed again
with these constraints, every output and input path of ``shift`` and
``capture`` meets setup and hold at the three corners.

===========================  ==================  ====================  =================
ports                        clock (ns)          outside delay (ns)    chip's share (ns)
===========================  ==================  ====================  =================
``vec_data``, ``vec_valid``  ``vec_clk``, 20.0   input 9.0             10.75
``vec_ready``                ``vec_clk``, 20.0   output 9.0 (assumed)  10.75
``spi_mosi``, ``spi_cs_n``   ``spi_sclk``, 40.0  input 18.0            21.75
``spi_miso``                 ``spi_sclk``, 40.0  output 20.0           19.75
head link and laser data     forwarded, 16.667   output 7.5            8.92
===========================  ==================  ====================  =================

Board loads are 10 pF. At the slow corner the pad tables give a 3.75 ns
transition at 10 pF for the 16 mA pad, and about 2.4 ns rising and 2.55 ns
falling for the 30 mA pad, which all outputs use. The output pads' Liberty
capacitance limits (2.1 pF for 16 mA, 2.6 pF for 30 mA) lie below 10 pF
although their delay tables reach it. Each outside pin is therefore listed as
a macro pin and held to its tables' range. The 2.5 ns transition limit in the
pad library sits on the core-side input (``c2p``) and does not apply to the
pad pin.

``spi_miso`` is launched on the rising SCLK edge and held for a whole period.
The SCLK input pad, the clock tree, the register and the 30 mA pad (about 4 ns
at 10 pF) take about 7 ns, which leaves about 13 ns of slack against 20 ns
(estimate). A falling-edge launch would leave nothing. No budget is given for
``vec_ready``. It leaves a register at its pad on the rising ``vec_clk`` edge,
and we assume that the host needs the same 9 ns as the chip gets for the
data.

The head link and laser data leave ``clk_half`` registers at the east pads, so
they change on the forwarded clock's rising edge and the board samples them on
the next one. Data and forwarded clock leave on the same ``clk`` edge through
like pads, and the 8.92 ns only has to cover their skew. Hold is the tight side
at the 0 ns minimum output delay. At the fast corner the forwarded clock's
rising pad edge takes about 0.57 ns longer than a falling data edge, and the
toggle flops sit within 0.5 ns of the port registers for the capture port
skew, so each data output needs delay cells ahead of its pad. The mode hold
stage places them at placement parasitics, one corner per session, until
every head and laser output has 0.40 ns of hold margin at the fast corner.
The margin covers what routing takes off these paths: in run 11, sized for
0.05 ns, they came out 0.30 ns shorter than estimated and missed hold by
0.245 ns at the fast corner. In run 14 the stage placed 66 delay cells. At
sign-off the worst hold at these pins is +0.243 ns fast, +0.644 ns typical
and +1.485 ns slow (``laser_delay[6]``), and the worst setup +4.267 ns at
the slow corner (``head_data[1]``).

Pulse latency
~~~~~~~~~~~~~

``laser_fire`` is launched on ``clk_half`` and can leave only at a half-rate
edge. A pulse due at edge n is launched at the first half-rate edge
at or after n + 12, which is n + 12 or n + 13. For a launch at n + 12 the top
bit of ``laser_delay`` is set and the board adds one core cycle. The launch
edge plus that bit is thus n + 13 for every pulse, an effective latency of 13
cycles with no spread. The fine-delay divider is pipelined within those
cycles. One cycle is left for the register's clock-to-output and the 30 mA
pad, under 5 ns at the slow corner, and each pulse leaves the chip within
the required 14 cycles.

Throughput
----------

* Vector port: a record is 4 words at 50 MHz, 80 ns or 9.6 core cycles,
  against the 10 cycles that the core needs.
* Intake: no stage holds a segment longer than 10 cycles.
* Motion: the length term of the cruise velocity, ``L * 6554`` in units of
  2\ :sup:`-16` per cycle, caps a segment's speed at a tenth of its length per
  cycle, and a segment takes about ten cycles or more. Note that 6,554 /
  65,536 is 0.100006, and a long run at exactly this cap averages 9.9994
  cycles a segment. In the model the workload's motion takes 5,824 cycles for
  its 495 segments, of which the middle segments take 10.008 cycles each on
  average. The port takes the workload at 9.598 cycles a segment
  (``segment_cycles``).
* Pulses: the cruise velocity is at most ``floor(SPACING / 12)``. Twelve arc
  steps never exceed one spacing, and pulses are at least 12 cycles apart.
* Head link: a 64-bit frame at 4 bits per 60 MHz period takes 16 periods,
  which is 32 core cycles. Frames follow one another without a gap.
* Queue: at most three accesses in 10 cycles on one port.

Power
-----

Static IR drop must stay under 2% per rail at 1.25 times the larger of two
workloads. Static drop scales with current, so at 1.0 times it must stay under
2 / 1.25 = 1.6% (about 19 mV of 1.2 V) on VDD and on VSS. The design is flat,
so the whole budget belongs to one level. Supply current density must stay
under 70% of the technology LEF's DC limit at 1.25 times the workload, which
is 56% at 1.0 times. The sign-off run judges the drop under the functional
workload. It measures neither the drop under the shift workload nor current
density, so our own script covers those from the same grid analysis.

The two workloads are:

* functional: the densest stream, shortest segments at one every 10 cycles
  with one pulse every 12 cycles and the head link busy, from the testbench's
  workload run,
* shift: random patterns shifting through all eight chains on the final
  netlist, from our scan shift simulation.

The requirement names these two, and we check the other two modes against
the same limits, since the report by mode gives IR drop for each:

* capture: one random chain load, then two capture pulses at 120 MHz with
  every group on ``clk`` (``make scan-capture``), the dump taken over the
  pulses only.
* mbist: the first March C- run on all nine SRAMs at 120 MHz, from the
  testbench's ``mbist`` test on the final netlist (``make mbist-march``).

``make shift-ir``, ``capture-ir`` and ``mbist-ir`` run one script with the
sign-off check's corner, supply feed and limit, and ``make em`` reads the
currents of all four. In run 16 the capture and mbist workloads set the
limits' margins: 1.225% and 1.233% of drop on VSS, and 52.4% and 50.1% of
the DC limit at 1.25 times in the Metal1 rails, against 70%.

Scan
----

Scan is full scan with eight chains of about 830 flops, balanced within 5%,
two chains to each shift group. No chain crosses a group and no chain ends on
a synchronizer's first stage. In ``capture`` all groups run on ``clk`` at
120 MHz.

=====  =====  ================================  ======================================
chain  group  scan-in                           scan-out
=====  =====  ================================  ======================================
0, 1   0      ``vec_data[0]``, ``vec_data[1]``  ``head_data[0]``, ``head_data[1]``
2, 3   1      ``vec_data[2]``, ``vec_data[3]``  ``head_data[2]``, ``head_data[3]``
4, 5   2      ``vec_data[4]``, ``vec_data[5]``  ``laser_delay[0]``, ``laser_delay[1]``
6, 7   3      ``vec_data[6]``, ``vec_data[7]``  ``laser_delay[2]``, ``laser_delay[3]``
=====  =====  ================================  ======================================

Balanced chains need groups of about a quarter of the flops each. The RTL
assigns the groups by unit, as below, and that split is not balanced,
because the planner and profile generator alone hold well over a quarter of
the flops. After global placement we therefore regroup the flops
(``flow/scan_stitch.tcl``):

* Flops on ``clk_g0`` to ``clk_g3`` may change group, since all four gates
  are open outside ``shift`` and their clock is then the same ``clk``. The
  ``vec_clk`` and ``spi_sclk`` flops stay in group 0 and the ``clk_half``
  flops in group 3.
* The groups follow the data flow. The flops are ordered by the blocks of
  ``scan_group_order`` in the floorplan settings (units, and the planner by
  cell) and cut at the quarters. A cut moves to a block boundary when one
  lies within 40 flops, which keeps every chain within 5% of the mean, and
  otherwise splits its block by location.
* Paths inside one group share the clock path down to its root gate, so the
  on-chip variation of that path cancels on them. Cut by area (up to run 12),
  the profile generator straddled groups 2 and 3, and its one-cycle loops
  saw about 0.3 ns of derated clock path that no pessimism removal gave
  back. Cut along the data flow, the profile generator, the pulse and sample
  logic and the four head cells of the planner share group 3.
* Each group is cut in two chains, west and east, ordered along upright
  20 um strips from west to east in alternating directions. The scan-in pads
  are on the west edge and the scan-out pads on the east, so every chain
  ends on the east side of its region. The two group 0 chains begin with the
  ``vec_clk`` and ``spi_sclk`` flops, so that the only step between clock
  trees goes from the later tree behind the mux to the earlier one, which is
  safe for hold.
* A chain whose last flop would be a synchronizer's first stage swaps it
  with the nearest flop before it.

The five clock generator flops (``shift_phase``, ``half_phase``,
``head_toggle``, ``laser_toggle``) stay plain flops, because the gates and
forwarded clocks must keep running while the chains shift. The core reset
synchronizer runs on ``clk_g0`` for the same reason as the other flops, so
that it shifts with group 0.

=====  ================================================================
group  units in the RTL
=====  ================================================================
0      ``vec_fifo`` read side, ``seg_queue``, ``intake``, ``cfg_regs``,
       ``mbist``, the core reset synchronizer; in test mode also the
       ``vec_clk`` and ``spi_sclk`` domains
1      planner cells 0 to 7, ``profile_gen``
2      planner cells 8 to 15
3      ``pulse_sync``, ``point_sampler``, ``field_corr``, ``head_link``
=====  ================================================================

After regrouping, with the cuts of the run 14 placement:

=====  ==================================================================
group  blocks
=====  ==================================================================
0      ``vec_clk`` and ``spi_sclk`` domains, ``cfg_regs``, ``seg_queue``,
       ``mbist``, the clock and reset flops, the first 105 ``intake`` flops
1      the rest of ``intake``, planner cells 15 to 12
2      planner cells 11 to 4, ``field_corr``
3      planner cells 3 to 0, ``profile_gen``, ``pulse_sync``,
       ``point_sampler``, ``head_link``, the ``clk_half`` flops
=====  ==================================================================

Until the chains are stitched, each core scan output is tied to its scan
input, so the netlist keeps the test_mode muxes ahead of the scan-out pads.
The floorplan check traces every chain from its scan-in pad through the
scan data pins to its scan-out mux, and holds each chain to its group, its
length to within 5% of the mean and its end to a flop that is not a
synchronizer's first stage.

Memory BIST
-----------

Writing ``CONTROL.BIST_START`` runs March C- on all nine SRAMs at once at
120 MHz, in about 5,200 cycles. The engine drives each macro's BIST port. Each
collar registers and compares next to its SRAM, and only pass, fail and done
travel to the controller, which SPI reads as ``STATUS`` and ``BIST_MAP``.

BIST overwrites the queue and the grids. The register file therefore flushes
the core from the cycle after the ``BIST_START`` write, as ``CORE_FLUSH``
does, and holds the flush until BIST ends. From the write on ``vec_ready`` is
low, pulses stop and SPI writes of ``GRID_DY`` and ``GRID_DZ`` are refused.
The March starts only once no frame sample lies between the sampler and the
frame, that is once the sample cycle, the sampler's ten cycles and the
correction's fifteen steps are past, within about 30 cycles of the write
reaching the core. The sample taken before the write is therefore corrected
and sent, the head link holds it through BIST, and the next segment starts
from it. After BIST the queue is empty and ``GRID_VALID`` is clear until the
host reloads the grids. ``rst_n`` also clears ``GRID_VALID``. Memory BIST
must pass on the final netlist.

RTL freeze
----------

Release 1.0's RTL is frozen at commit ce2a8a6. That commit registered the
creep floor in the profile generator, fed the core's scan outputs from its
scan inputs until the chains are stitched, and moved the core reset
synchronizer to group 0's clock. The runs through the clock tree (run 06)
call for no further RTL change. After the freeze an RTL change needs a
reason from a report, a review finding or a failing test, written in its
commit message, and CI runs the coverage check.

Releases
--------

Release 1.0 is the design that ``make signoff`` builds from a clean
checkout of commit 1fc7b9d, with eight flow threads and eight ECO threads and
the RTL frozen at ce2a8a6. That run is run 17, and its hand-off views,
recorded figures and report by mode are the release's. It passes sign-off but
for one row, the locked top layer of Metal5, which the sign-off command
applies to the 42 signal ports on the TopMetal2 bond pads as well. The
release run of the command allows nothing open, and the own layer check
stands in for that item.

Release 1.1 is a functional ECO on release 1.0's routed database, with the
register refusals and the segment-end clamp and carry cut. It misses setup
at the slow corner and is not handed off. Its scripts and patch are kept in
``eco/`` and run at commit d86aa35.

Release 1.2 is a full run of the flow (runs 24 and 25) from the sources of
commit 093191c, which hold release 1.1's functional change in the RTL. It
misses setup at the slow corner by 0.037 ns and is not handed off. Its
braking can stop a segment short of its end with ``CREEP`` 0.

Release 1.3 is a full run of the flow (run 26) from the sources of commit
0f77585, with release 1.2's braking mended. Its braking can enter a segment
above its planned entry velocity after a short segment.

Release 1.4 is a full run of the flow (runs 31 and 32) from the sources of
commit a515449, with release 1.3's braking mended. Its braking can enter a
segment above its planned entry velocity after a head that is slower than
the segment after it.

Release 1.5 is the design that ``make signoff ECO_ROUNDS=2`` builds from
the sources of this checkout, with release 1.4's braking mended. What a host sees
differently in releases 1.0, 1.2, 1.3 and 1.4 is listed in the Vireo-GSC
interface, sections "Release 1.0", "Release 1.2", "Release 1.3" and
"Release 1.4".

Verification plan
-----------------

The reference model ``model/vireo_model.py`` implements the rules of the
Vireo-GSC interface bit for bit. Its self-checks (``model/test_model.py``)
hold the model to properties that the rules are meant to give:

* the corner table matches its formula and the length is the floor of the
  square root,
* the settled planner entries solve the recursion,
* twelve arc steps of a LASER segment never exceed one spacing, so pulses are
  at least 12 cycles apart, and the pulse count of every mark is the mark
  length over the spacing, rounded down,
* the launch rule gives an effective latency of 13 for both phases,
* every segment is entered at a squared velocity no larger than its planned
  ``e``, or at its creep floor, since the model raises an error on any other
  entry; ``EntryTest`` runs the cases ``stop_entry`` and ``reversal_entry``,
  the entries from a slower segment, after short segments and after a short
  head (``short_head_entry``), and random jobs, among them jobs with
  ``CREEP`` below 0x100 and ``JERK_SHIFT`` up to 15 and jobs of segments of
  a few units at ``JERK_SHIFT`` 2 to 7, in which a job that runs out of
  cycles must still have moved in its last 10,000 and no other error may
  end a job,
* the model raises an error where ``exit2`` exceeds the square of the
  head's ``vc``, which the generator's single square relies on, and the
  check is seen to fail with ``exit2`` forced to 0xFFFFFF,
* the job of ``slow_pair_entry`` takes 1,880 cycles, so the brake taken
  where the reserve passes the end of the segment after the head is in the
  model,
* the move at ``CREEP`` 0 into a zero-length STOP (``zero_floor_join``)
  ends within 1,000 cycles,
* the three STOP segments at ``CREEP`` 0 of the ``zero_creep`` cases end at
  their end points,
* the workload reaches its cruise velocity with 12-cycle pulse intervals,
* grid points are corrected exactly and weights stay in range,
* the committed cases equal a fresh generation.

The model generates the expected cases in ``tests/cases/``: records, register
writes and the frames and pulses that must follow. The testbench
``tb/vireo_tb.sv`` compares the chip against them in these runs:

* ``workload``: the densest stream (segments of length 5 at the velocity
  cap, alternating between two directions 16 degrees apart, laser on). Every frame, pulse and fine code is compared with
  the model. The run prints the FIGURE lines and gives the activity for
  power.
* ``corners_long_moves``: the cases ``corners`` (short segments and sharp
  corners at the jerk limit, ending in stops) and ``long_moves``, each after
  a chip reset and compared with the model frame by frame.
* ``pulse_phase``: crossings on both ``clk_half`` phases, every fine code and
  laser-off moves between marks. The effective latency must be constant and
  the first pulse must come one spacing into each mark.
* ``resets``: ``rst_n`` in mid-traffic, then an access in the first cycle
  after release, including an SPI write and read-back in the first transfer.
  The run opens in test mode. In shift the pins of group 0 (``vec_ready``,
  ``spi_miso``) and of group 3 (``head_frame``, ``laser_fire``,
  ``laser_delay[6:4]``) may change only after their own group's pulses, and
  ``GRID_VALID`` written in the shift period of a frame start must start the
  move at group 1's next pulse. On a netlist with stitched chains only the
  pin rule applies. The run ends with ``vec_clk`` stopped while
  ``GRID_VALID`` is set. After ``rst_n`` rises, ``vec_ready`` must take
  exactly two more ``vec_clk`` edges from the restart than with the domain
  already running, which are the two synchronizer stages.
* ``spi``: every register, ``spi_cs_n`` raised half a period after the last
  edge at several ``clk`` phases, short transfers and a W1C write meeting a
  core set. Every write must arrive and read back.
* ``vec_reset``: ``VEC_RESET`` with whole records buffered and one partial,
  then a word in the first cycle after the bit is cleared. The whole records
  run, the partial one is dropped and later records stay aligned. Last, 16
  writes of ``CONTROL`` 0x0004 over 0x0005 at swept phases, each with a
  whole STOP record offered across the write, must each take all four words
  and move the head to the record's end point.
* ``core_flush``: ``CORE_FLUSH`` mid-segment with a partial record, then a new
  job at once. Pulses stop, the head moves no faster than the profile allows
  and records stay aligned.
* ``mbist``: BIST started mid-stream, then grid reload and resume. BIST
  passes, and from the write on ``vec_ready`` is low, no pulse fires, the
  head holds and a ``GRID_DY`` write is refused. The queue is left empty and
  ``GRID_VALID`` clear.
* ``grid``: power-up without grids, grid load, writes during motion and cells
  at the grid edges. The head shows the uncorrected centre after ``rst_n``
  and holds its position, with ``vec_ready`` low, while ``GRID_VALID`` is
  clear.
* ``long_moves`` (in ``corners_long_moves``): long deltas on all three
  axes, corners on the steps of the corner table and a 16 unit per cycle
  move. It exercises the intake arithmetic at full width.
* ``spacing``: spacing writes during motion and while idle. A write while busy
  is refused with ``CFG_REFUSED``, and an accepted one reloads the
  accumulator.
* ``unserved``: the planning writes of ``planning_writes``
  (``SPACING`` in both orders across 12 and 65536, ``ACCEL`` 0, every
  ``SPEEDn`` at 0, ``CREEP`` at both ends) checked against the model's
  ``planning_write``, then the cases of S7 (``zero_spacing_stall``), S6
  (``zero_spacing_merge``), S8 (``fast_entry``) and ``CREEP`` above
  ``SPACING`` (``creep_entry``), each after a chip reset and compared with the
  model. ``pulse_phase`` plays inside ``spacing``, from reset, since the
  bench allows 12 runs.
* ``entry``: the cases ``stop_entry`` and ``reversal_entry``, the STOP
  segments at ``CREEP`` 0 (``zero_creep_k0``, ``zero_creep_k9`` and
  ``zero_creep_k4``), a STOP at ``JERK_SHIFT`` 15 (``jerk_shift_15``), two
  entries from a slower segment (``lower_vc_entry``, ``lower_vc_clamp``),
  entries after one and two short segments (``short_cell_entry``,
  ``short_cells_entry``), a move at ``CREEP`` 0 into a zero-length STOP
  (``zero_floor_join``), an entry after a 1-unit head slower than the
  segment after it (``short_head_entry``) and a head and zero-length
  segment whose ``vc`` squares to 0 ahead of a faster STOP segment
  (``slow_pair_entry``), each after a chip reset and compared with the
  model frame by frame. Each
  case must end with the head at rest on its last end point and ``STATUS``
  idle.
* ``intake_range``: a corner on every step of the corner table, frame samples
  that fall before the next end point has been read, moves whose squared
  lengths give the top square-root digits 2, 3 and 5, a negative acceleration
  relaxing to zero, and a zero-length STOP entered with the position already
  past its end. Frames and pulses are compared with the model, except for the
  zero-length STOP, which is not part of a generated case. The testbench
  holds it to the interface (12 pulses, rest at the end point). The model
  tests in ``model/test_model.py`` run the same mark and expect an arc step of
  0 at the STOP, the same 12 pulses and the same rest position.

The ``grid`` run also places static points under grids of pitch 2^16 and
2^17, and the ``spi`` run adds transfers of 40 edges. All runs together reach
every line and branch of the RTL except 14 points that the coverage
configuration excludes with reasons (test-mode arms, an SRAM read mismatch
that fault-free models cannot give, and square-root digits and a clamp that
the operand ranges never reach).

The sign-off limits bound the FIGURE lines that the runs print:

===============================  ==================================================  ===================
FIGURE                           meaning                                             bound
===============================  ==================================================  ===================
``segment_cycles``               mean cycles per accepted segment, sustained stream  at most 10
``point_cycles``                 mean cycles between corrected points                at most 32
``pulse_interval_cycles``        shortest interval between pulses in a run           12 in the workload,
                                                                                     never under 12
``pulse_latency_cycles``         longest effective latency in a run                  at most 13
``pulse_latency_spread_cycles``  longest minus shortest effective latency            0
===============================  ==================================================  ===================

Beside the testbench, these checks of our own exist:

* the floorplan check (utilization, keep-out, pad sides, macro orientation,
  halos and channel widths, routing layers, and each scan chain's pads,
  group, length and end) and the post-placement check (unconstrained
  endpoints, constraints that match nothing, illegal macros, unconnected
  supplies), both in CI,
* the placement report with the ``A_DOUT`` capacitance and the SRAM read
  slack,
* the scan shift simulation (``make scan-shift``), which shifts seeded random
  patterns through all eight chains of a netlist in Icarus and checks every
  bit at its scan-out after exactly the chain's length,
* the four-state simulation (``make four-state``), which fails on any X or Z
  at the 17 output bits after reset in func mode,
* the TopMetal2 space check (``make tm2-space``) on the sealed and filled
  GDS, for rule TM2.bR of the SG13G2 layout rules (section 5.25), which the
  sign-off DRC run does not report, with its cases in CI
  (``make test-tm2-space``).

Everything else, from equivalence and clock-domain crossings to timing in
all modes, IR drop, the rest of DRC and LVS, is judged by the sign-off run.
