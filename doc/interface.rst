Vireo-GSC interface
===================

This note defines what is seen at the pins and in the registers of the
Vireo-GSC release 1.5, closely enough to write a testbench from it. Numbers in
the arithmetic sections are exact. The reference model
(``model/vireo_model.py``) implements the same rules and is the tie-breaker
where a sentence here is unclear. Releases 1.0, 1.2, 1.3 and 1.4 differ in
the points listed at the end of this note.

Ports
-----

All signal pads are 3.3 V I/O cells. Outputs use ``sg13g2_IOPadOut30mA``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 120 MHz
   * - ``rst_n``
     - in
     - async
     - chip reset, active low, asserted asynchronously
   * - ``test_mode``
     - in
     - static
     - selects scan and test clocking, low in normal use
   * - ``scan_en``
     - in
     - static in func
     - scan shift enable, low in normal use
   * - ``vec_clk``
     - in
     -
     - vector port clock, 50 MHz, asynchronous to ``clk``; see Resets for
       when it must run
   * - ``vec_valid``
     - in
     - vec_clk
     - word on ``vec_data`` is valid
   * - ``vec_data[15:0]``
     - in
     - vec_clk
     - segment word; scan-in of chain k on bit k when ``test_mode`` is high
   * - ``vec_ready``
     - out
     - vec_clk
     - the port takes a word at this edge if ``vec_valid`` is high
   * - ``spi_sclk``
     - in
     -
     - SPI clock, up to 25 MHz, runs only during transfers
   * - ``spi_cs_n``
     - in
     - spi_sclk
     - chip select, active low
   * - ``spi_mosi``
     - in
     - spi_sclk
     - serial data in, sampled on the rising edge
   * - ``spi_miso``
     - out
     - spi_sclk
     - serial data out, changes on the rising edge
   * - ``head_clk``
     - out
     -
     - forwarded head-link clock, ``clk`` divided by two
   * - ``head_frame``
     - out
     - head_clk
     - high during the first nibble of a frame
   * - ``head_data[3:0]``
     - out
     - head_clk
     - frame nibbles; with ``test_mode`` high, bit i is the scan-out of
       chain i
   * - ``laser_clk``
     - out
     -
     - forwarded laser clock, same frequency and phase as ``head_clk``
   * - ``laser_fire``
     - out
     - laser_clk
     - one ``laser_clk`` period high for each pulse
   * - ``laser_delay[6:0]``
     - out
     - laser_clk
     - fine-delay code, valid while ``laser_fire`` is high; with
       ``test_mode`` high, bit i (0 to 3) is the scan-out of chain i + 4

``head_clk`` and ``laser_clk`` are low after reset and rise at the third
``clk`` edge after ``rst_n`` rises, the first after the core's reset
synchronizer releases, then toggle on every ``clk`` edge.
A ``clk`` edge at which ``head_clk`` rises is called a half-rate edge below.
Every head-link and laser output changes only just after a half-rate edge and
is sampled by the board at the next rising edge of its forwarded clock.

Vector port
-----------

A word is transferred at a rising edge of ``vec_clk`` at which both
``vec_valid`` and ``vec_ready`` are high. Four words make one segment record,
word 0 first. The record is 64 bits, and word k holds bits ``16k+15:16k``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 19:0
     - X
     - end point X, unsigned
   * - 39:20
     - Y
     - end point Y, unsigned
   * - 55:40
     - Z
     - end point Z (focus), unsigned
   * - 59:56
     - SPEED
     - speed class, index into the ``SPEED`` registers
   * - 60
     - LASER
     - the laser fires during this segment
   * - 61
     - STOP
     - the motion stops at the end of this segment
   * - 63:62
     -
     - reserved, ignored

The port has no start-of-record signal, so the host and the chip must agree on
word alignment. The chip starts counting at word 0 after ``rst_n`` and after
each soft reset of the receiver. ``vec_ready`` is low while any of these
holds:

- ``rst_n`` is low, or either of its synchronizers has not released,
- ``CONTROL.VEC_RESET`` or ``CONTROL.CORE_FLUSH`` is set,
- memory BIST is requested or running, from the ``BIST_START`` write until
  after BIST ends,
- ``CONTROL.GRID_VALID`` is clear,
- the vector FIFO has no room for a record.

The core forms one port-open level from the values that the ``CONTROL`` bits
take at the same ``clk`` edge, so a ``CONTROL`` write opens or closes the port
as one step, and ``vec_ready`` never rises during a write that sets
``VEC_RESET`` or ``CORE_FLUSH``.

``vec_ready`` may fall between the words of a record for any of these reasons.
The words already taken are kept, except after a soft reset (see Resets).
Segments pass in order through the vector FIFO (8 records) into the segment
queue (512 records), which frees a record once its motion has finished.

Positions and units
-------------------

X and Y are 20-bit and Z 16-bit unsigned position units. Inside the motion
pipeline distances carry 16 fraction bits and velocities are in units per
core cycle.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - least significant bit
   * - segment length ``L``
     - 21
     - 1 unit
   * - arc position ``s``, pulse spacing, arc step ``darc``
     - 37 to 40
     - 2^-16 unit
   * - velocity ``v`` (internal)
     - 36
     - 2^-32 unit per cycle
   * - velocity ``vv = v >> 16``, ``vc``, ``CREEP``
     - 20
     - 2^-16 unit per cycle
   * - acceleration ``a`` (internal, signed)
     - 27
     - 2^-32 unit per cycle squared
   * - squared velocity (planner)
     - 24
     - 2^-16 (unit per cycle) squared

SPI
---

The SPI slave works in mode 0 with the most significant bit first. A transfer
starts with ``spi_cs_n`` falling and ends with it rising. The first byte is a
command: bit 7 is 1 for a read and 0 for a write, and bits 6 to 0 give the
register address. Registers are 16 bits wide.

- Write: the command byte, then 16 data bits (24 clock edges). The write
  takes effect at the 24th rising edge. Edges after the 24th are ignored.
- Read: the command byte, one dummy byte, then 16 data bits on ``spi_miso``
  (32 clock edges). ``spi_miso`` changes just after a rising edge and the host
  samples it at the next rising edge, so data bit 15 is driven after the 16th
  rising edge and sampled at the 17th. The value is taken in the core during
  the dummy byte. ``spi_miso`` is low outside the data phase of a read.

A transfer with fewer edges than these does nothing. The host may raise
``spi_cs_n`` as early as half an ``spi_sclk`` period after the last rising
edge, and must keep it high for at least one period between transfers. A
write reaches the core within four ``clk`` cycles of its last edge.
``spi_cs_n`` must be high while ``rst_n`` rises.

Registers
---------

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ``ID``
     - R
     - 0x5647
     - fixed identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0000
     - bit 0 ``VEC_RESET``, bit 1 ``CORE_FLUSH``, bit 2 ``GRID_VALID``,
       bit 3 ``HOLD``, bit 4 ``BIST_START`` (reads 0)
   * - 0x02
     - ``STATUS``
     - R, W1C
     - 0x0040
     - bit 0 ``BUSY``, bit 1 ``CFG_REFUSED`` (W1C), bit 2 ``GRID_REFUSED``
       (W1C), bit 3 ``BIST_RUNNING``, bit 4 ``BIST_DONE``, bit 5
       ``BIST_FAIL``, bit 6 ``QUEUE_EMPTY``, bit 7 ``QUEUE_FULL``, bit 8
       ``MOVING``
   * - 0x03
     - ``BIST_MAP``
     - R
     - 0x0000
     - failing SRAMs of the last BIST run: bit 0 queue, bits 1 to 4 X/Y banks
       0 to 3, bits 5 to 8 focus banks 0 to 3
   * - 0x04
     - ``QUEUE_LEVEL``
     - R
     - 0
     - records held in the segment queue, 0 to 512
   * - 0x10
     - ``ACCEL``
     - RW, planning
     - 0x0100
     - ``A``, acceleration limit, LSB 2^-24 unit per cycle squared, used
       rounded down to the jerk grid (see Profile generator); 0 is refused
   * - 0x11
     - ``JERK_SHIFT``
     - RW, planning
     - 0x0008
     - ``k`` (bits 3:0): the acceleration ramps between 0 and its limit in
       exactly 2^k cycles, or in ``A << 8`` cycles if that is fewer
   * - 0x12
     - ``JUNCTION``
     - RW, planning
     - 0x0100
     - acceleration times junction deviation, LSB 2^-16 (unit per cycle)
       squared
   * - 0x13
     - ``CREEP``
     - RW, planning
     - 0x0100
     - lowest velocity inside a segment, LSB 2^-16 unit per cycle
   * - 0x14
     - ``SPACING_LO``
     - RW, planning
     - 0x0000
     - pulse spacing bits 15:0, LSB 2^-16 unit; a ``SPACING`` below 12 is
       refused
   * - 0x15
     - ``SPACING_HI``
     - RW, planning
     - 0x0010
     - pulse spacing bits 31:16
   * - 0x20 to 0x2F
     - ``SPEED0`` to ``SPEED15``
     - RW, planning
     - 0x1000
     - cruise velocity of each speed class, LSB 2^-12 unit per cycle; 0 is
       refused
   * - 0x30
     - ``GRID_POINTS``
     - RW, planning
     - 43
     - grid points per axis (bits 5:0), 3 to 43
   * - 0x31
     - ``GRID_SHIFT``
     - RW, planning
     - 15
     - grid pitch 2^GRID_SHIFT units (bits 4:0), 14 to 19
   * - 0x32
     - ``GRID_INDEX``
     - RW
     - 0
     - point of the next grid write: bits 5:0 ``gx``, bits 13:8 ``gy``
   * - 0x33
     - ``GRID_DX``
     - RW
     - 0
     - X correction of the point, signed units
   * - 0x34
     - ``GRID_DY``
     - W
     -
     - Y correction; the write stores ``{GRID_DY, GRID_DX}`` in the point's
       X/Y word
   * - 0x35
     - ``GRID_DZ``
     - W
     -
     - focus correction; the write stores it in the point's focus word and
       advances ``GRID_INDEX``

Reads of an unlisted address, and of a write-only register, return 0. Writes
to them are ignored. Values outside a field's stated range are clamped to the
range (``GRID_POINTS`` to 3..43, ``GRID_SHIFT`` to 14..19). Bits outside a
register's fields are ignored on write and read as 0, and a clamp applies to
the field's value (``GRID_POINTS`` written as 0xFF05 reads 0x0005).

Planning registers are written only while the motion pipeline is idle
(``STATUS.BUSY`` clear), and only with values that the pipeline can serve. A
write at other times, and a write that would leave ``SPACING`` below 12,
``ACCEL`` at 0 or a ``SPEEDn`` at 0, is refused: the register keeps its value
and ``STATUS.CFG_REFUSED`` is set. ``BUSY`` is set while the segment
queue holds a record, the intake or planner holds a segment, or the profile
generator runs. A write of ``SPACING_LO`` or ``SPACING_HI`` that is taken also
reloads the arc accumulator (see Pulses).

A ``CONTROL`` write that would clear a set ``GRID_VALID`` while ``BUSY`` is
set, and sets neither ``CORE_FLUSH`` nor ``BIST_START``, is refused in the
same way: ``CONTROL`` keeps its value and ``CFG_REFUSED`` is set. The head
link therefore follows every motion, and each pulse lands where the head is.

``SPACING`` is judged as the 32-bit value that the write would leave, with the
other half as it stands. A host therefore writes the two halves in an order
that never passes through a value below 12: ``SPACING_LO`` first when the new
``SPACING_HI`` is 0, and ``SPACING_HI`` first otherwise. Both orders are
accepted wherever neither step falls below 12. In the other order one half is
refused, so the register holds a mix of the old and new halves (writing
0x0000_0800 from the reset value 0x0010_0000 with ``SPACING_HI`` first leaves
0x0010_0800) and ``CFG_REFUSED`` is the only sign. A host should read
``STATUS`` after configuring and clear ``CFG_REFUSED``.

``GRID_INDEX`` advances after each ``GRID_DZ`` write: ``gx`` counts up, and
after ``GRID_POINTS - 1`` it returns to 0 and ``gy`` counts up. Grid data
writes are accepted during motion and take effect within one frame. From a
``BIST_START`` write until BIST ends, writes of ``GRID_DY`` and ``GRID_DZ``
are refused: nothing is stored, ``GRID_INDEX`` does not advance, and
``STATUS.GRID_REFUSED`` is set. Writes of ``GRID_INDEX`` and ``GRID_DX`` are
taken.

``STATUS`` bits marked W1C are cleared by writing 1. If the core sets such a
bit in the same cycle, the bit stays set. ``BIST_DONE`` and ``BIST_FAIL`` are
cleared when BIST starts.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - queue write, intake read and sampler read in one cycle
     - one access a cycle, in the order sampler read, intake read, write;
       the write waits, which the vector FIFO absorbs
   * - SPI grid write and a correction read
     - the write waits until field correction does not read (at most 8 cycles)
   * - SPI write of a W1C bit and the core setting it
     - the bit stays set
   * - planning write while ``BUSY``
     - refused, ``CFG_REFUSED`` set
   * - ``CONTROL`` write that clears ``GRID_VALID`` while ``BUSY``
     - refused unless it sets ``CORE_FLUSH`` or ``BIST_START``;
       ``CFG_REFUSED`` set
   * - planning write that would leave ``SPACING`` below 12, ``ACCEL`` at 0 or
       a ``SPEEDn`` at 0
     - refused, ``CFG_REFUSED`` set, the arc accumulator is not reloaded
   * - ``SPACING_LO`` and ``SPACING_HI`` writes
     - each judged on the 32-bit value it would leave; the order is free
       where neither step falls below 12
   * - planning write and a record still in the vector FIFO or receiver
     - the record's segment takes the values in force when the intake takes
       it, so the order is free
   * - ``CREEP`` and ``SPACING``
     - independent; any ``CREEP`` is taken with any ``SPACING``
   * - ``GRID_VALID`` write while BIST runs
     - ignored; BIST clears the bit when it ends
   * - ``BIST_START`` while BIST runs
     - ignored
   * - ``GRID_DY`` or ``GRID_DZ`` write after a ``BIST_START`` write, until
       BIST ends
     - refused, ``GRID_REFUSED`` set
   * - segments arriving after a ``BIST_START`` write, until BIST ends
     - not accepted (``vec_ready`` low)

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what it keeps
   * - ``rst_n`` low
     - everything: registers to their reset values, all pipelines, the SPI
       slave; the head position returns to the field centre
     - SRAM contents (undefined after power-up)
   * - ``CONTROL.VEC_RESET`` set
     - the vector receiver and any partly received record
     - whole records already in the vector FIFO, the queue and the motion
   * - ``CONTROL.CORE_FLUSH`` set
     - the receiver, both sides of the vector FIFO, the queue, intake,
       planner, profile, pulse and sampler pipelines; pulses stop at once
     - configuration, grid contents, ``GRID_VALID``; the head holds its last
       sampled position
   * - ``spi_cs_n`` high
     - the SPI bit counter and shift register
     - a completed write, which still reaches the core
   * - memory BIST
     - the same flush as ``CORE_FLUSH``, from the cycle after the
       ``BIST_START`` write until BIST ends, then leaves the queue empty and
       ``GRID_VALID`` clear
     - configuration registers; the head holds its last sampled position

``VEC_RESET`` and ``CORE_FLUSH`` are level bits: each holds its reset, with
``vec_ready`` low, until the host clears it. Before clearing either, the host
must withdraw any word it was offering and start again with word 0 of a
record, because the receiver restarts at word 0. ``vec_clk`` must run at
50 MHz while ``VEC_RESET`` or ``CORE_FLUSH`` is set and while BIST runs. After
``CORE_FLUSH`` or BIST the last sampled position becomes the start of the next
segment, so motion resumes from where the head stopped.

Motion
------

Each accepted record becomes one segment from the previous end point to its
own. After ``rst_n`` and after each flush the previous end point is the held
head position (the field centre, X = Y = 0x80000 and Z = 0x8000, after
``rst_n``).

Intake
~~~~~~

For each segment the intake computes, from the deltas ``dx``, ``dy``, ``dz``
to the previous end point:

- ``L = floor(sqrt(dx^2 + dy^2 + dz^2))``.
- ``R = floor((2^32 - 1) / L)``, or 0 if ``L`` is 0, and the unit vector
  ``u = (d * R) >> 17`` for each axis (arithmetic shift). Because ``L`` is
  rounded down, a component of a very short segment can exceed 2^15, so
  ``u`` and ``c`` are kept at full width (18 and 20 bits signed).
- The corner cosine ``c = (u . u_prev) >> 15`` (arithmetic), where
  ``u_prev`` is the previous segment's unit vector, or zero after a reset or
  a STOP segment.
- The corner limit ``corner2``: 0xFFFFFF if ``c >= 32736``; otherwise
  ``min((F[i] * JUNCTION) >> 8, 0xFFFFFF)`` with
  ``i = clamp((c + 32768) >> 11, 0, 31)`` and the table ``F`` of
  ``model/vireo_model.py``, which holds ``round(256 * t / (1 - t))``,
  ``t = sqrt(i / 32)``, capped at 0xFFFF.
- The cruise velocity ``vc = min(SPEED[class] << 4, L * 6554, P)``,
  saturated to 20 bits, where ``P = floor(SPACING / 12)`` for a LASER segment
  and 0xFFFFF otherwise. The second term holds the mean time per segment at
  ten cycles (9.9994 at the cap), and the third keeps pulses twelve cycles or
  more apart.
- ``cap2 = min(vc2, vc2_prev, corner2)`` with ``vc2 = (vc * vc) >> 16``,
  where ``vc2_prev`` is the previous segment's ``vc2``, or 0 after a reset or
  a STOP segment.
- The allowance ``D``, the most that the squared velocity may change over
  the segment: ``AL = (A * L) >> 8``; ``D = AL`` if ``vc`` is 0 or
  ``L << 16 >= vc << (k + 1)``, and otherwise
  ``D = (AL * q) >> 16`` with ``q = floor((L << 32) / (vc << (k + 1)))``;
  then ``D = min(D, 0xFFFFFF)``.

The intake takes a new segment every 10 cycles at most. It holds one
finished segment at a time, the waiting segment that the planner's tail can
take. The edge at which a segment becomes waiting is free within this rate:
at least 10 cycles after the edge at which the segment before it did, and at
least one cycle after the edge at which the planner took that one.

Planner
~~~~~~~

The planner is a chain of cells, cell 0 at the head. The chain has 16 cells.
Each valid cell holds one segment's ``L``, ``vc``, ``cap2``, ``D``, flags and
its squared entry velocity ``e``. Every cycle, every cell except a running
head computes

``e' = min(cap2, bwd, fwd)``, where ``bwd = e[i+1] + D[i]`` if cell ``i+1`` is
valid and cell ``i`` is not a STOP segment, else ``D[i]``; and
``fwd = e[i-1] + D[i-1]`` for ``i > 0`` with cell ``i-1`` valid, and 0 for an
idle head or behind an empty cell (a segment still moving up the chain). Sums saturate at
0xFFFFFF.

After computing ``e'``, the cells move:

- when the profile generator finishes the head segment (a STOP segment
  too), every cell takes the contents of the cell behind it, and the tail
  takes the waiting segment from the intake, if there is one;
- otherwise an empty cell takes the contents of a valid cell behind it, which
  leaves that cell empty, and an empty tail takes the waiting segment.

A segment enters with ``e = 0``.

Profile generator
~~~~~~~~~~~~~~~~~

The generator executes the head cell. Motion starts at a cycle at which the
frame counter is 0 (see Head link), when ``HOLD`` is clear, ``GRID_VALID`` is
set, the head cell is valid, no planner cell's ``e``, compared position by
position, changed at the edge that began that cycle (a move that leaves every
position's ``e`` as it was is no change), and either the planner is full or
the queue and intake hold nothing. These conditions are taken in the cycle
before the start edge.
From then on, cycle by cycle, with ``A`` the acceleration limit,
``exit2`` the head's exit target (``e`` of cell 1, or 0 if cell 1 is empty or
the head is a STOP segment), ``exit3`` cell 1's exit target (``e`` of cell 2,
or 0 if cell 2 is empty or cell 1 is a STOP segment), ``L1`` cell 1's
length and ``vc1`` cell 1's ``vc``:

- ``j = max((A << 8) >> k, 1)``,
- ``amax = ((A << 8) >> k) << k`` if ``(A << 8) >> k`` is at least 1, and
  ``A << 8`` otherwise, so that a ramp between 0 and ``amax`` takes exactly
  2^k cycles, or ``amax`` cycles if ``(A << 8) >> k`` is 0.

Since ``amax`` is a multiple of ``j``, ``a`` is always ``n * j`` for a whole
``n``, and ``R = j * n * (n - 1) / 2`` for ``n`` above 0 (0 otherwise) is the
velocity that a ramp of ``a`` down to 0 adds. ``F = min(CREEP, vc) << 16`` is
the head's floor.

1. Four registered decision stages. From the state of cycle t, with
   ``exit2``, ``exit3``, ``L1`` and ``vc`` of cycle t:
   ``lu = min(vv + (max(a, 0) << k >> 17), 2^21 - 1)``,
   ``ld = max(vv - (max(-a, 0) << k >> 17), 0)``,
   ``reach = max(v, F) + R + 10 * max(a, 0) + 25 * j``,
   ``lb = min(reach >> 16, vc)``,
   ``er = (L << 16) - s - (lb << (k + 1)) - 5 * lb``, which can be negative,
   ``sq = (lb * lb) >> 16`` (below 2^24, because ``lb`` is below 2^20),
   ``env = min(exit2 + (((amax >> 8) * max(er, 0)) >> 23), 0xFFFFFF)``,
   and for cell 1's end, with ``vcf = max(vc, vc1)``,
   ``lbf = min(reach >> 16, vcf)``,
   ``er1 = (L << 16) - s + (L1 << 16) - (lbf << (k + 1)) - 5 * lbf``,
   ``sq1 = (lbf * lbf) >> 16`` and
   ``env1 = exit3 + (((amax >> 8) * er1) >> 23)``, in which the shift rounds
   towards minus infinity, then ``up = lu < vc`` and ``dn = ld > vc``.
   ``brake`` is ``sq > env``, or, with ``er`` below 0, a valid cell 1 and a
   head that is not a STOP segment, also ``reach >> 24`` above 0 where
   ``reach >> 16`` is at least ``vcf`` and ``er1`` is below 0, and
   ``sq1 > max(env1, 0)`` otherwise. The update of cycle t + 4 uses these.
   The stages hold zeros while motion is stopped, so the first four updates
   after a start see no decision.
2. Jerk: if ``brake``, ``a' = max(a - j, -amax)``; else if ``up``,
   ``a' = min(a + j, amax)``; else if ``dn``, ``a' = max(a - j, -amax)``;
   else ``a`` moves by ``j`` towards 0 without crossing it. A ``brake`` is
   not taken in the update that follows one in which ``v'`` was clamped to a
   floor of 0, and the other rules apply instead.
3. Velocity: ``v' = v + a'``, clamped to
   ``[min(CREEP, vc) << 16, vc << 16]``; when clamped, ``a' = 0``. In a cycle
   in which the segment ends and motion goes on (step 4), the range is
   ``[min(CREEP, vc1) << 16, min(vc, vc1) << 16]`` with ``vc1`` the ``vc`` of
   cell 1, whose segment runs in the next cycle. The lower bound is tested
   first: ``v + a'`` below it is raised to it, and otherwise ``v + a'`` above
   the upper bound is lowered to that, so where the two cross, ``v + a'`` at
   or above the lower bound takes the upper bound.
4. Position: ``s + vv``. If ``s + vv >= L << 16`` the segment ends and the
   planner shifts. With a valid cell 1 and no STOP flag, motion goes on with
   cell 1's segment, entered at ``s' = min(s + vv - (L << 16), vc1)``, where
   ``vc1`` is cell 1's ``vc``: the part of the step beyond the end is cut to
   the next segment's velocity. Otherwise motion stops: ``s``, ``v``, ``a``
   and the decision stages clear.

``reach >> 16`` bounds the velocity that the motion can still reach if the
four decisions in the stages and the one being taken raise ``a`` and braking
begins after them. Five updates from ``a`` add at most ``10 * a + 25 * j``
with the growth of ``R``, and the ramp back to 0 adds ``R``. The velocity
never exceeds the ``vc`` of the segment it runs in, so inside the head the
bound is ``lb``. The envelope keeps back two jerk ramps and five cycles at
``lb``, and where ``er`` is 0 or more the motion stays inside the head until
it brakes.

Where the head's end lies within that reserve, the motion can reach its peak
in cell 1 or beyond, so it is also held to ``env1``, the envelope of cell 1's
end. In cell 1 the velocity is bounded by ``vc1``, which can exceed ``vc``,
so ``lbf`` is held to the larger of the two and keeps back its own reserve
in ``er1``. That bound holds while the reserve at ``lbf`` ends inside cell
1, because the motion covers at most ``lbf`` per cycle until then. Where
``lbf`` is held to ``vcf`` and ``er1`` is below 0, a segment after cell 1
can have a higher ``vc`` still, so no bound below ``reach`` is known and the
brake is taken unless ``reach`` squares to 0. Otherwise ``lbf`` bounds the
peak, either as ``reach >> 16`` itself or because the reserve ends inside
cell 1.

Every ``e`` is at most the next ``e`` plus ``D``, and ``D`` never exceeds
the envelope's slope of ``(amax >> 8) / 128`` per unit. Where ``er`` is 0 or
more, the envelope of cell 1's end taken at ``lb``,
``exit3 + (((amax >> 8) * (er + (L1 << 16))) >> 23)``, is therefore at least
``env``, so only a negative ``er`` needs ``env1``. ``env1`` is not clamped
where ``er1`` is negative, so it is also below the envelope of every later
end. An ``lbf`` whose square is 0 passes ``env1`` where it is below 0,
because such a velocity enters any segment within its ``e``. So every
segment is entered at a squared velocity no larger than its planned ``e``,
or at its creep floor. The reference model raises an error on any entry
above that, and where ``er`` is 0 or more on a cell 1 envelope taken at
``lb`` below ``env``.

With the motion at rest, ``lb`` is ``(F + 25 * j) >> 16``, and the brake
holds only where that bound still breaks the envelope. At a floor of 0 the
skipped brake then lets ``a`` rise by one ``j``, which takes ``v`` to at most
``j``, below 2^24, so ``vv`` stays below 256 and its square is 0 in the
planner's units. Every segment of non-zero length therefore ends, whatever
``CREEP`` is.

In the model's cases, ``stop_entry`` (``ACCEL`` 0xABED, ``JERK_SHIFT`` 9, a
segment of ``L`` = 8,246 before a STOP segment with ``D`` = 157) enters the
STOP segment at ``vv`` = 3,192 (squared 155, ``e`` = 157), and
``reversal_entry`` enters the reversed segment at its creep floor, ``vv`` =
847 (``e`` = 0).

The arc step ``darc`` is the distance that the pulse path counts in a
running cycle, and a cycle is a marking cycle if it counts any:

- in a cycle in which the segment goes on, ``vv``, and the cycle marks if
  the head is a LASER segment;
- in a cycle that ends the segment and goes on, ``(L << 16) - s`` if the
  head is a LASER segment, plus ``s'`` if cell 1's segment is, and the cycle
  marks if either is;
- in a cycle that stops motion, ``(L << 16) - s``, or 0 if ``s`` already
  reaches the end, and the cycle marks if the head is a LASER segment.

So a mark counts exactly the length of its LASER segments. No counted step
exceeds the ``vc`` of the LASER segment it lies in: inside a segment the
velocity is held to its own range, its first step to the range chosen at
the end of the segment before it, and the part carried into it to its
``vc``. Since ``vc`` never exceeds ``P``, twelve counted steps never exceed
one spacing.

Pulses
~~~~~~

The arc accumulator ``r`` (40-bit signed) holds minus the distance to the next
pulse, in ``[-SPACING, 0)``. In a marking cycle, ``t = r + darc``; if
``t >= 0`` a pulse is due, ``r' = t - SPACING``, and the fine code is
``63 - floor(64 * t / darc)``. Otherwise ``r' = t``. In all other cycles, and
on a spacing write, a flush or ``rst_n``, ``r = -SPACING``, so the first pulse
of a mark comes one spacing after the mark starts, and a mark of length ``L``
gets ``floor((L << 16) / SPACING)`` pulses.

Because every counted step is at most ``P`` and ``P`` is less than
``SPACING``, a crossing leaves ``0 <= t < darc``, so ``r'`` stays in
``[-SPACING, 0)`` and the fine code in 0 to 63. Between two crossings the
counted steps, both ends included, sum to more than ``SPACING``, which is at
least ``12 * P``, so due pulses are at least 12 cycles apart and each is
launched.

A pulse due at clk edge n (the edge that writes ``r'``) is launched at the
first half-rate edge m with ``m >= n + 12``: ``laser_fire`` is high from edge
m to edge m + 2, ``laser_delay[5:0]`` is the fine code and ``laser_delay[6]``
is 1 if ``m = n + 12``. ``laser_delay`` is 0 while ``laser_fire`` is low.
The board adds ``laser_delay[6]`` core cycles plus
``laser_delay[5:0] / 64`` of a core cycle, so every pulse leaves a fixed
13 cycles plus the fine delay after the true crossing.

Head link
~~~~~~~~~

A free-running 5-bit frame counter counts core cycles from ``rst_n``. The
sampler takes the motion state of the cycle in which the counter is 0. The
raw position is the held position when motion is stopped (the end point of
the last segment after a stop, the last sampled position after a flush, the
field centre after ``rst_n``), and otherwise
``P0 + (((P1 - P0) * f) >> 16)`` per axis (arithmetic shift), where ``P0`` and
``P1`` are the segment's start and end points and
``f = min(floor(s / L), 65536)``, or 65536 if ``L`` is 0.

Field correction maps the raw position to grid cell
``ix = min(X >> GRID_SHIFT, GRID_POINTS - 2)`` and weight
``fx = min(X - (ix << GRID_SHIFT), 2^GRID_SHIFT)`` scaled to 16 fraction
bits (shifted left by ``16 - GRID_SHIFT``, or right by ``GRID_SHIFT - 16``
with the fraction dropped), so 0 to 65536, and alike for Y. Grid point ``(gx, gy)`` is held in bank
``2 * (gy % 2) + (gx % 2)`` at word ``(gx >> 1) + 22 * (gy >> 1)``. For each of
the corrections X, Y and Z, with corners ``c00 = (ix, iy)``,
``c10 = (ix+1, iy)``, ``c01 = (ix, iy+1)`` and ``c11``:

``top = (c00 * (65536 - fx) + c10 * fx) >> 16``,
``bot = (c01 * (65536 - fx) + c11 * fx) >> 16``,
``corr = (top * (65536 - fy) + bot * fy) >> 16`` (arithmetic shifts),

and the output is the raw coordinate plus ``corr``, clamped to its width.

A frame sample is corrected if ``GRID_VALID`` was set and BIST did not hold
the grids at the edge that took it, or if motion was running at that edge.
Motion runs without ``GRID_VALID`` only in the two cycles in which a flushing
write that clears ``GRID_VALID`` takes effect, and the grids still hold their
words then. The frame of any other sample repeats the last corrected
position, and the first position after ``rst_n`` is the uncorrected field
centre. The sample taken before a flush or BIST is therefore corrected and
sent, the link holds it through the flush or BIST, and that sampled position
is the start of the next segment, so the head does not step.

The frame taken in the cycle that starts at clk edge S is sent from the
half-rate edge S + 33 on, as 16 nibbles, least significant first, one per
``head_clk`` period. ``head_frame`` is high with nibble 0. Frames follow each
other without a gap, one every 32 core cycles.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 19:0
     - corrected X
   * - 39:20
     - corrected Y
   * - 55:40
     - corrected Z
   * - 56
     - LASER: the sampled segment is a LASER segment and motion runs
   * - 57
     - MOVING: motion runs
   * - 59:58
     - 0
   * - 63:60
     - XOR of nibbles 0 to 14

Memory BIST
-----------

Writing 1 to ``CONTROL.BIST_START`` runs March C- on all nine SRAMs at once
(about 5,200 cycles). The grids and the queue are overwritten, so from the
cycle after the write the core is flushed as by ``CORE_FLUSH``, and the flush
is held until BIST ends. The write also closes the vector port and refuses
``GRID_DY`` and ``GRID_DZ`` writes from then on.

The March, and with it ``STATUS.BIST_RUNNING``, starts once no frame sample
lies between the sampler and the frame, that is once the sample cycle, the
sampler's ten cycles and the correction's fifteen steps are past. This is
within about 30 cycles of the write reaching the core. The position sampled
before the write is thus corrected and held on the link (see Head link).

At the end ``BIST_DONE`` is set, ``BIST_FAIL`` is set if any SRAM failed, and
``BIST_MAP`` names the failing ones. BIST then clears ``GRID_VALID``, and
every SRAM word is 0. The host reloads the grids and sets ``GRID_VALID``
before sending segments again.

Test mode
---------

With ``test_mode`` high, the reset synchronizers are bypassed, the vector and
SPI domains take core clock groups, scan-in comes from ``vec_data[7:0]``,
and scan-out drives ``head_data[3:0]`` and ``laser_delay[3:0]``.
``scan_en`` high shifts the chains.

A tester applies ``clk`` at 120 MHz in both test modes. ``test_mode`` is set
once for a test, and ``scan_en`` changes at least one shift period ahead of
the next clock pulse. The clock pulses are counted from the first rising
``clk`` edge after ``rst_n`` rises (pulse 0); the count runs on through every
mode.

With ``scan_en`` high, group k passes only the pulses whose count is k modulo
4, so each chain shifts once every four ``clk`` periods (30 MHz) and the
groups step in turn, one ``clk`` period apart. With ``scan_en`` low every
group takes every pulse. The tester times the pins against the ``clk`` edge
at the pin as below. Chain i belongs to group i / 2.

.. list-table::
   :header-rows: 1

   * - mode
     - pins
     - tester action
     - time after the reference ``clk`` edge
   * - ``shift``
     - ``vec_data[i]``, i = 0 to 7 (scan-in)
     - drive, once per shift period
     - 5 to 15 ns after a pulse of chain i's group
   * - ``shift``
     - ``head_data[i]`` (scan-out of chain i, i = 0 to 3) and
       ``laser_delay[i - 4]`` (chain i, i = 4 to 7)
     - strobe, once per shift period
     - 20 to 25 ns after a pulse of the chain's group
   * - ``shift``
     - ``vec_valid``, ``vec_data[15:8]``, ``spi_cs_n``, ``spi_mosi``
     - hold
     - no change during the shift
   * - ``shift``
     - ``vec_ready``, ``spi_miso``, ``head_clk``, ``laser_clk``,
       ``head_frame``, ``laser_fire``, ``laser_delay[6:4]``
     - mask
     - not compared
   * - ``capture``
     - ``vec_valid``, ``vec_data``, ``spi_cs_n``, ``spi_mosi``
     - drive only while ``clk`` is stopped, hold through the capture pulses
     - 1.5 to 3.5 ns after the end of the first stopped period
   * - ``capture``
     - every output
     - strobe, with ``clk`` stopped after the last shift pulse
     - 2.2 to 3.2 ns after the end of the fourth ``clk`` period that
       follows the last shift pulse

A stopped period is a ``clk`` period in which the tester gives no pulse. The
first capture pulse comes at least one period after the capture strobe, so
``clk`` stays stopped for at least five periods after the last shift pulse.
After the capture pulses ``clk`` stops again, at least one period before
the inputs change and ``scan_en`` rises for the next shift.

Release 1.4
-----------

Release 1.4 differs from release 1.5 in the braking law alone. It tests
cell 1's envelope at ``lb``, held to the head's ``vc``, with
``er + (L1 << 16)`` in place of ``er1``. Where the head is slower than cell
1, the motion can then peak inside cell 1 above the head's ``vc`` and enter
the segment after cell 1 above its ``e``. In the model's case
``short_head_entry`` release 1.4 enters that segment at ``vv`` = 5,167
(squared 407) against ``e`` = 384.

Release 1.3
-----------

Release 1.3 differs from release 1.5 in the braking law alone. It holds
``lb`` to the head's envelope only. A motion that enters a segment shorter
than the braking reserve while it still speeds up can then reach its peak at
the end of that segment, and enter the next segment above its ``e``. Of
2,000 random model jobs with segments of a few units, eight entered a segment
above its ``e``, by at most 3.5%.

Release 1.2
-----------

Release 1.2 differs from release 1.5 in the braking law alone. It has the
difference of release 1.3 and these three.

- Its ``lb`` is ``min(vv + (max(a, 0) << k >> 17) + M, vc)`` with the margin
  ``M = ((5 * amax + 15 * j + ((5 * j) << k >> 1)) >> 16) + 3``, so ``lb`` is
  ``M`` or more at rest. Where ``(M * M) >> 16`` exceeds the exit target,
  which happens from ``ACCEL`` of about 0x0B40 at ``JERK_SHIFT`` 0 and about
  0x2200 at larger ``JERK_SHIFT``, the brake holds the velocity at the floor
  over the last ``M * 2^(k + 1) / 65536`` units of the segment. With
  ``CREEP`` 0 the motion stops there and never ends.
- At ``JERK_SHIFT`` 15 its reserve is ``lb`` instead of ``lb << 16``, so a
  STOP segment can be entered far above its ``e``.
- At a segment end that goes on it clamps ``v'`` to cell 1's range alone. A
  segment that follows a slower one can then be entered one acceleration step
  above the slower ``vc``, up to about 3% above its ``e``.

A host that drives release 1.2 keeps ``CREEP`` at 0x0100 or more and
``JERK_SHIFT`` at 14 or less.

Release 1.0
-----------

Release 1.0 differs from release 1.5 in the planning registers, the motion
at a segment end, the braking law and three control rules. A host that drives
both releases keeps to the rules of release 1.0 below, which release 1.5 also
serves. Release 1.1, which was not handed off, shares the last four points
with release 1.0.

- Release 1.0 takes ``SPACING`` below 12, ``ACCEL`` 0 and ``SPEEDn`` 0. At a
  ``SPACING`` below 12 a LASER segment of non-zero length gets ``vc`` = 0 and
  never ends, and at 0 pulses due on consecutive cycles are launched as one.
  A ``SPEEDn`` of 0 stops every segment of that class in the same way.
- Release 1.0 clamps ``v'`` to the head's range in every cycle and carries
  ``s + vv - (L << 16)`` into the next segment uncut. Its pulse path counts
  ``vv`` in the cycles of LASER segments only, so the part of a step that
  enters a mark is not counted, and the step that ends a mark is counted in
  full.
- A mark entered from a faster move therefore starts at up to the previous
  segment's ``vc``. Below a ``SPACING`` of about 0.03 unit the first counted
  step can exceed ``SPACING`` and a fine code fall outside 0 to 63, and with
  ``CREEP`` above ``SPACING`` two pulses can be due within 12 cycles, of
  which release 1.0 launches one. Release 1.0 is served only with
  ``SPACING`` of at least 1 unit, ``CREEP`` of at most ``floor(SPACING / 12)``
  and no ``SPEEDn`` or ``ACCEL`` of 0.
- Release 1.0 decides in three stages with ``amax = A << 8`` and brakes on
  ``lu`` against ``exit2 + ((A * er) >> 23)``, with
  ``er = max((L << 16) - s - (lu << k), 0)``. It can enter a segment far
  above its planned ``e``, so a short STOP segment, such as that of the
  model's case ``stop_entry``, can end in a stop that is not jerk-limited.
- Release 1.0 carries ``GRID_VALID`` into ``vec_clk`` apart from the clears,
  so ``vec_ready`` can be high for one cycle at a ``CONTROL`` write that sets
  ``VEC_RESET`` or ``CORE_FLUSH`` together with a ``GRID_VALID`` that was
  clear. A host keeps ``vec_valid`` low from such a write until it clears
  the soft reset.
- Release 1.0 takes a ``CONTROL`` write that clears ``GRID_VALID`` during
  motion. The link then repeats its last corrected position while the motion
  and the pulses go on. A host clears ``GRID_VALID`` only while ``BUSY`` is
  clear, or together with ``CORE_FLUSH`` or ``BIST_START``.
- Release 1.0 starts BIST right after the write. If it starts just after a
  frame sample, that sample is not corrected and the link holds the sample
  before it, while the next segment starts from the newer one. A host starts
  BIST with the motion idle, for example after ``CORE_FLUSH`` has been set
  for more than one frame.
