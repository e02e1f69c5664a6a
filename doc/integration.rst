Vireo-GSC integration notes
===========================

The Vireo-GSC is hardened as one flat level, ``vireo``, which carries its own
pad ring, seal ring and metal fill. It is therefore the whole die, and
integrating it means bonding it, connecting it to the board, reserving the
corner of the process monitor and taking the hand-off views. Behaviour at
the pins and in the registers is defined in the Vireo-GSC interface, and the
reasons behind the sizes and budgets are in the Vireo-GSC specification.

These notes cover release 1.5, which ``make signoff ECO_ROUNDS=2`` builds
from the sources of this checkout with the floorplan, pad ring and
constraints of release 1.0. Positions are those of that floorplan, which
every release shares. Figures are those of release 1.0, which is run 17
(``runs/17_release.rst``, ``make signoff`` from a clean checkout of commit
1fc7b9d), unless a section names run 34, release 1.5's run, or run 32,
release 1.4's run (``runs/30_short_head.rst``, ``runs/29_ring_space.rst``). The releases
are listed near the end, and what is still open at the end.

Die
---

The die is 2,690 um square (7.236 mm\ :sup:`2`). Every position below is
in um from its south-west corner.

.. list-table::
   :header-rows: 1

   * - item
     - position (um)
     - contents
   * - seal ring
     - 32.2 to 36.4 in from each die edge
     - the kit's seal ring cell, added by ``make gds``
   * - bond pads
     - 70 to 140 in from each die edge
     - ``bondpad_70x70`` on TopMetal2, one outside each pad cell
   * - pad cells
     - 140 to 320 in from each die edge
     - 64 pads, 80 um wide, with ``sg13g2_Corner`` cells at the corners and
       ``sg13g2_Filler`` cells between the pads
   * - core ring
     - 5 um outside the core
     - VDD outside and VSS inside, 10 um wide and 5 um apart, TopMetal1 on
       the upright sides and TopMetal2 on the others
   * - core
     - (382.08, 381.78) to (2307.84, 2309.58)
     - 1,925.76 x 1,927.80 um of rows, the nine SRAMs and the keep-out
   * - keep-out
     - (2007.84, 381.78) to (2307.84, 681.78)
     - reserved for the process monitor (see below)

The core grid has Metal1 rails along the rows, TopMetal1 straps (3 um wide)
and TopMetal2 straps (6 um wide) at a 75.6 um pitch per net, and Metal5
straps over the SRAMs. ``make gds`` adds the seal ring and the fill inside
it, with no fill in the keep-out. The sizes are derived in the specification,
section "Floorplan".

The ring's two nets stand 5 um apart because a TopMetal2 line wider than
5 um needs 5 um of space over a run of more than 50 um (rule TM2.bR of the
SG13G2 layout rules, section 5.25). The sign-off DRC run does not report
that rule, so ``make tm2-space`` checks it on the sealed and filled GDS.

Pads
----

The ring holds 64 pads: 42 signal pads and 22 supply pads. Inputs use
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut30mA``, all of them 3.3 V
I/O cells. The west edge holds the vector port (23 pads), the north edge SPI,
clock, reset and the test pins (12), the east edge the head link and laser
(21), and the south edge supplies only (8). Supply pads are spread between
the signal pads so that core and pad supplies alternate along each edge.

.. list-table::
   :header-rows: 1

   * - net
     - pads
     - cell
     - nominal
     - feeds
   * - ``VDD``, ``VSS``
     - 5 each
     - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
     - 1.2 V
     - the core ring, the grid and the SRAMs, and the core side of every pad
   * - ``IOVDD``, ``IOVSS``
     - 6 each
     - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     - 3.3 V
     - the pad drivers and receivers

All four supplies run around the ring through the pad cells by abutment.
The core ring is fed by the ten core supply pads alone, with one 10 um strap
from each. The sign-off corners put the core at 1.08, 1.20 and 1.32 V and
the pads at 3.0, 3.3 and 3.6 V (slow at 125 C, typical at 25 C, fast at
-40 C).

Each bond pad is centred on its pad cell, and the pin of each port in the
LEF abstract is its bond pad's 70 x 70 um square on TopMetal2. In the table,
west and east pads are counted from north to south and north and south pads
from west to east. The table is written from a routed database by
``make pads-table`` (``flow/report_pads.tcl``), and we run it again whenever
a run moves the die or the pads. The copy below comes from run 17's
database.

.. include:: integration_pads.rst

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - frequency
     - notes
   * - ``clk``
     - in
     - 120 MHz (8.333 ns)
     - core clock, and the tester's clock in shift and capture
   * - ``vec_clk``
     - in
     - 50 MHz (20 ns)
     - vector port, asynchronous to ``clk``
   * - ``spi_sclk``
     - in
     - up to 25 MHz (40 ns)
     - SPI, asynchronous, runs only during transfers
   * - ``head_clk``
     - out
     - 60 MHz (16.667 ns)
     - ``clk`` divided by two, clock of the head link data
   * - ``laser_clk``
     - out
     - 60 MHz (16.667 ns)
     - same frequency and phase as ``head_clk``, clock of the laser data

The constraints carry 250 ps of setup and 50 ps of hold uncertainty on
every clock, with 5% OCV. ``head_clk`` and ``laser_clk`` leave toggle flops
on ``clk`` through the same 30 mA pads as the data. Both are low after reset,
rise at the third ``clk`` edge after ``rst_n`` rises, the first after the
core's reset synchronizer releases, and then toggle on every ``clk`` edge.

``rst_n`` is asserted asynchronously and clears the whole chip. The core is
released two ``clk`` edges after ``rst_n`` rises and the vector port two
``vec_clk`` edges after it, so both clocks must run at the release.
``vec_clk`` must run at 50 MHz while ``VEC_RESET`` or ``CORE_FLUSH`` is set
and while BIST runs.
``spi_cs_n`` must be high while ``rst_n`` rises. ``test_mode`` and
``scan_en`` must be held low in normal use.

Board timing
------------

The host and the board see the chip at its pins, so every budget counts
from the clock's edge at its pin and the chip's clock trees fall inside the
chip's share. For an input, the maximum is the latest time after the edge
at which the board's data may arrive, and the minimum the earliest time at
which it may change. For an output, the maximum is what the board needs
ahead of its sampling edge (setup and trace), and the minimum is the board's
hold time. Every output is loaded with 10 pF, and every input is driven by
a ``sg13g2_buf_4`` in the timing model.

.. list-table::
   :header-rows: 1

   * - ports
     - clock at the pin
     - board's delay, max and min (ns)
     - chip's share (ns)
   * - ``vec_data[15:0]``, ``vec_valid``
     - ``vec_clk`` rising
     - input 9.0 and 0.0
     - 10.75
   * - ``vec_ready``
     - ``vec_clk`` rising
     - output 9.0 and 0.0 (assumed)
     - 10.75
   * - ``spi_cs_n``, ``spi_mosi``
     - ``spi_sclk`` rising
     - input 18.0 and 0.0
     - 21.75
   * - ``spi_miso``
     - ``spi_sclk`` rising
     - output 20.0 and 0.0
     - 19.75
   * - ``head_frame``, ``head_data[3:0]``
     - ``head_clk`` rising
     - output 7.5 and 0.0
     - 8.92
   * - ``laser_fire``, ``laser_delay[6:0]``
     - ``laser_clk`` rising
     - output 7.5 and 0.0
     - 8.92

The head and laser outputs change just after a rising edge of their
forwarded clock, and the board samples them at the next rising edge. The
board's delay line adds ``laser_delay[6]`` core cycles plus
``laser_delay[5:0] / 64`` of a core cycle to each pulse (interface, section
"Pulses").

In run 17 the sign-off port-budget rule passes in all four modes, and setup
and hold are met at every functional port at the three corners. The outputs
keep at least 2.73 ns of setup (``vec_ready`` at the slow corner). Hold at
the head and laser pins, the tight side against the board's 0 ns hold time,
is met by 0.122 ns at the fast corner and 0.461 ns at the typical corner
(``laser_delay[6]`` at both).

Programming over SPI
--------------------

The SPI slave works in mode 0, most significant bit first, on 16-bit
registers. A write is a command byte (bit 7 low, bits 6 to 0 the address)
and 16 data bits, 24 rising edges in all. A read is a command byte with bit 7
high, a dummy byte and 16 data bits on ``spi_miso``, 32 edges in all. The
host may raise ``spi_cs_n`` half an SCLK period after the last edge and keeps
it high for at least one period between transfers. The register map is in
the interface, section "Registers".

A job is set up and started as follows:

#. Hold ``rst_n`` low with ``spi_cs_n`` high, start ``clk`` and
   ``vec_clk``, and release ``rst_n``.
#. Read ``ID`` (0x00), which returns 0x5647.
#. Write the planning registers while ``STATUS.BUSY`` is clear: ``ACCEL``
   (0x10), ``JERK_SHIFT`` (0x11), ``JUNCTION`` (0x12), ``CREEP`` (0x13),
   ``SPACING_LO`` and ``SPACING_HI`` (0x14, 0x15), ``SPEED0`` to
   ``SPEED15`` (0x20 to 0x2F), ``GRID_POINTS`` (0x30) and ``GRID_SHIFT``
   (0x31). A write that would leave ``SPACING`` below 12, ``ACCEL`` at 0 or
   a ``SPEEDn`` at 0 is refused, and the interface, section "Registers",
   gives the order of the two ``SPACING`` halves. A refused write sets
   ``STATUS.CFG_REFUSED``, which is cleared by writing 1 to it.
#. Load the correction grid. Write 0 to ``GRID_INDEX`` (0x32), then
   ``GRID_DX`` (0x33), ``GRID_DY`` (0x34) and ``GRID_DZ`` (0x35) for each
   point. The ``GRID_DZ`` write stores the point and advances the index,
   along X first.
#. Write 0x0004 to ``CONTROL`` (0x01), which sets ``GRID_VALID``. The head
   link then sends corrected positions and ``vec_ready`` rises.
#. Send segment records, four 16-bit words each, on the vector port. Motion
   starts by itself once the planner is full or the queue and intake hold
   nothing more (interface, section "Profile generator"). To collect a
   batch first, write 0x000C (``HOLD`` with ``GRID_VALID``), send the
   records and then write 0x0004.

``STATUS`` (``MOVING``, ``QUEUE_EMPTY``, ``QUEUE_FULL``) and
``QUEUE_LEVEL`` (0x04) show the progress of a job. Grid writes are accepted
during motion and take effect within one frame.

Every write of ``CONTROL`` sets all of its bits, so each write during a job
carries ``GRID_VALID`` (``HOLD`` is set with 0x000C). While ``STATUS.BUSY``
is set, a write that would clear ``GRID_VALID`` is refused with
``CFG_REFUSED``, unless it sets ``CORE_FLUSH`` or ``BIST_START``. A soft
reset written without ``GRID_VALID`` leaves the grids out of use and
``vec_ready`` low until ``GRID_VALID`` is written again.

.. list-table::
   :header-rows: 1

   * - action
     - ``CONTROL`` writes
     - effect
   * - realign the vector port
     - 0x0005, then 0x0004
     - ``VEC_RESET`` drops a partly received record and keeps the whole
       records, the queue and the motion
   * - abort a job
     - 0x0006, then 0x0004
     - ``CORE_FLUSH`` clears the receiver, the vector FIFO, the queue and
       the motion pipelines and stops pulses at once. Configuration, grids
       and ``GRID_VALID`` are kept, and the next job starts where the head
       stopped.
   * - run memory BIST
     - 0x0010 or 0x0014
     - see Test

Both soft resets are level bits, and each holds ``vec_ready`` low until it
is cleared. Before clearing either, the host withdraws any word it was
offering and starts again with word 0 of a record. The interface, section
"Resets", gives the full list of what each reset clears.

Test
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - use
   * - func
     - 0
     - 0
     - normal operation
   * - mbist
     - 0
     - 0
     - func with the BIST engine running, started over SPI
   * - shift
     - 1
     - 1
     - scan load and unload, four shift groups at 30 MHz
   * - capture
     - 1
     - 0
     - at-speed capture, every group on ``clk`` at 120 MHz

Scan is full scan with eight chains, two to each shift group. Chain i
enters at ``vec_data[i]`` on the west edge and leaves on the east edge, at
``head_data[i]`` for chains 0 to 3 and at ``laser_delay[i - 4]`` for chains
4 to 7. Chain 4 therefore leaves at ``laser_delay[0]`` and chain 7 at
``laser_delay[3]``. The groups are cut along the data flow, and the
specification, section "Scan", lists the blocks of each group. Chain
lengths are those of run 34 (7,623 scan flops), as the flow writes them in
``scan_chains.txt`` beside the routed results.

.. list-table::
   :header-rows: 1

   * - chain
     - group
     - flops
     - scan-in
     - scan-out
   * - 0
     - 0
     - 953
     - ``vec_data[0]``
     - ``head_data[0]``
   * - 1
     - 0
     - 953
     - ``vec_data[1]``
     - ``head_data[1]``
   * - 2
     - 1
     - 970
     - ``vec_data[2]``
     - ``head_data[2]``
   * - 3
     - 1
     - 971
     - ``vec_data[3]``
     - ``head_data[3]``
   * - 4
     - 2
     - 915
     - ``vec_data[4]``
     - ``laser_delay[0]``
   * - 5
     - 2
     - 916
     - ``vec_data[5]``
     - ``laser_delay[1]``
   * - 6
     - 3
     - 972
     - ``vec_data[6]``
     - ``laser_delay[2]``
   * - 7
     - 3
     - 973
     - ``vec_data[7]``
     - ``laser_delay[3]``

The tester applies ``clk`` at 120 MHz in both test modes and sets
``test_mode`` once for a test. It holds ``spi_cs_n`` low, because a high
``spi_cs_n`` holds the SPI shift register, which leads a group 0 chain, in
reset. ``vec_clk`` and ``spi_sclk`` are not used, since group 0's clock
replaces them. ``rst_n`` is changed only while the clocks are stopped, and
with ``test_mode`` high it drives every reset directly.

Pulses are counted from the first rising ``clk`` edge after ``rst_n`` rises
(pulse 0), and the count runs on through both modes. With ``scan_en`` high,
group k passes only the pulses whose count is k modulo 4. Each chain thus
shifts once every four ``clk`` periods (30 MHz, a 33.333 ns shift period),
and the groups step in turn, one period apart. A full load takes 928 shifts
of every group, 3,712 ``clk`` periods. With ``scan_en`` low every group
takes every pulse. ``scan_en`` changes at least one shift period ahead of
the next pulse.

The tester times every pin against the ``clk`` edge at the pin, as the
interface gives in section "Test mode":

.. list-table::
   :header-rows: 1

   * - mode
     - pins
     - tester action
     - time after the reference ``clk`` edge
   * - shift
     - ``vec_data[i]``, the scan-in of chain i
     - drive once per shift period
     - 5 to 15 ns after a pulse of chain i's group
   * - shift
     - the scan-out of chain i
     - strobe once per shift period
     - 20 to 25 ns after a pulse of chain i's group
   * - shift
     - ``vec_valid``, ``vec_data[15:8]``, ``spi_cs_n``, ``spi_mosi``
     - hold
     - no change during the shift
   * - shift
     - ``vec_ready``, ``spi_miso``, ``head_clk``, ``laser_clk``,
       ``head_frame``, ``laser_fire``, ``laser_delay[6:4]``
     - mask
     - not compared
   * - capture
     - ``vec_valid``, ``vec_data``, ``spi_cs_n``, ``spi_mosi``
     - drive only while ``clk`` is stopped, hold through the capture pulses
     - 1.5 to 3.5 ns after the end of the first stopped period
   * - capture
     - every output
     - strobe with ``clk`` stopped after the last shift pulse
     - 2.2 to 3.2 ns after the end of the fourth period that follows the
       last shift pulse

The first capture pulse comes at least one period after the strobe, so
``clk`` stays stopped for at least five periods after the last shift pulse.
After the capture pulses ``clk`` stops again, at least one period before the
inputs change and ``scan_en`` rises for the next shift.

The constraints of ``shift`` and ``capture`` set these windows at the pins,
and the sign-off settings repeat them as port budgets. In run 17 every path
from an input and to an output meets setup and hold in both modes at the
three corners, and setup and hold inside the core are met in both. The
scan-outs keep 8.67 ns of setup at the slow corner (``laser_delay[1]`` in
shift), and the outputs keep at least 8.00 ns of hold at the fast corner
(``head_clk`` in capture). In capture the port registers lie within
0.335 ns of their mean clock arrival, against 0.5 ns.

Three simulations drive run 17's routed netlist in the test modes. They run
the functional cell models without back-annotated delays, so they check the
protocol and the function and leave the pin timing to the constraints.

.. list-table::
   :header-rows: 1

   * - simulation
     - what it does
     - run 17
   * - ``make scan-shift``
     - shifts random patterns through all eight chains and checks the bits
       at the scan-outs
     - 8,154 bits checked, 0 errors
   * - ``make scan-capture``
     - loads a random pattern through the chains, gives two capture pulses
       at 120 MHz and checks the load and the captured flops
     - 7,374 flops loaded with 0 errors, 1,534 flops changed by capture,
       none unknown
   * - ``make scan-protocol``
     - drives the tester table above on the netlist and on the RTL, compares
       the strobes and the unloaded chains, and asserts the stops, windows
       and ``scan_en`` rule on the pins
     - 3 patterns, 51 strobed outputs and 22,035 unloaded bits equal to the
       RTL, 0 protocol failures, 14,852 ``clk`` pulses

The protocol testbench refills the SRAMs in the stop before capture, which a
tester cannot do. The 87 bits that the RTL run leaves unknown after capture
are not compared.

Memory BIST runs in the functional mode and is started over SPI by writing
0x0010 or 0x0014 to ``CONTROL``. From the write on the core is flushed,
``vec_ready`` is low, pulses stop and ``GRID_DY`` and ``GRID_DZ`` writes are
refused. Within about 30 ``clk`` cycles, once the last frame sample has been
corrected, March C- starts on all nine SRAMs at once and runs for about
5,200 cycles (43 us). The head holds the position sampled before the write
throughout. ``STATUS`` and ``BIST_MAP`` report the result:

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - meaning
   * - ``STATUS`` (0x02)
     - 3 ``BIST_RUNNING``
     - set while the March runs
   * - ``STATUS`` (0x02)
     - 4 ``BIST_DONE``
     - set at the end, cleared when BIST starts
   * - ``STATUS`` (0x02)
     - 5 ``BIST_FAIL``
     - set at the end if any SRAM failed, cleared when BIST starts
   * - ``BIST_MAP`` (0x03)
     - 0, 1 to 4, 5 to 8
     - failing SRAMs of the last run: the queue, X/Y banks 0 to 3, focus
       banks 0 to 3

After BIST every SRAM word is 0, the queue is empty and ``GRID_VALID`` is
clear, so the host reloads the grids and sets ``GRID_VALID`` before the next
job. BIST passes on run 17's final netlist in the sign-off gate-level runs.
The first March C- run of the bench's ``mbist`` test, simulated alone on that
netlist (``make mbist-march``), takes 5,127 ``clk`` cycles and ends done
with no SRAM in the fail map.

Process monitor keep-out
------------------------

A 300 x 300 um box at the core's south-east corner is reserved for the
analog process monitor. In run 17 it spans (2007.84, 381.78) to
(2307.84, 681.78), beside the east pads of ``laser_delay[4]`` to
``laser_delay[6]``. It has no rows, a hard placement blockage and routing
blockages on Metal1 to Metal5, and fill keeps 5 um clear of it on every
layer. In run 17's routed database no instance lies inside it, and in its
GDS no shape on any layer from Activ to Metal5 does.

.. list-table::
   :header-rows: 1

   * - layers
     - inside the box
   * - every layer from Activ to Metal5, and TopVia1
     - free
   * - NWell, pSD
     - the edges of the cells along the box's west side, at most 0.24 um in
   * - TopMetal1
     - four VDD and four VSS straps, 3 um wide, running north to south
   * - TopVia2
     - 32 vias where the straps cross
   * - TopMetal2
     - four VDD and four VSS straps, 6 um wide, running west to east

In run 17 the straps lie at these offsets from the box's south-west corner
(the straps' west or south edges):

.. list-table::
   :header-rows: 1

   * - layer
     - net
     - offsets (um)
   * - TopMetal1
     - VDD
     - x = 11.74, 87.34, 162.94, 238.54
   * - TopMetal1
     - VSS
     - x = 49.54, 125.14, 200.74, 276.34
   * - TopMetal2
     - VDD
     - y = 48.40, 124.00, 199.60, 275.20
   * - TopMetal2
     - VSS
     - y = 10.60, 86.20, 161.80, 237.40

Every TopMetal1 strap runs through the box. Three TopMetal2 straps end
inside it, VDD at y = 199.60 and 275.20 (both at x = 241.54) and VSS at
y = 86.20 (at x = 279.34). The other five reach the core ring.

The monitor belongs to the core's only voltage domain. It can take VDD and
VSS from the TopMetal1 straps through TopVia1 from its own Metal5, which the
grid leaves free inside the box. No pad and no core port is set aside for
it, and all 64 pads are in use, so any signal of the monitor needs a pad or
a port that the present netlist does not have.

The density rules count the box, which takes no fill. The 800 x 800 um
window from (1600, 400) to (2400, 1200), which holds most of the box, is
the sparsest in Activ. In run 14 it had 24.64% against the 25% minimum of
rule AFil.g2. Decap cells in the row gaps raise it to 26.68% in run 17, and
Activ that the monitor draws in the box counts toward it too.

IR drop
-------

Static IR drop must stay under 2% per rail at 1.25 times the larger of the
functional and scan shift workloads. This level is the whole chip, so it
takes the whole budget. Because static drop scales with current, the limit
at 1.0 times is 1.6% (19.2 mV of 1.2 V). We hold the capture and mbist
workloads to the same limits.

Every workload is analysed at the typical corner (1.20 V, 25 C) with the
technology LEF's resistances. Each rail is fed at the bond pads of its five
core supply pads, as ideal sources on TopMetal2, and the drop is taken at
every cell and SRAM pin. The functional workload is the densest stream of
the testbench and is analysed by the sign-off IR check. The other three come
from gate-level simulations of the final netlist and are analysed on the
same grid by ``make shift-ir``, ``make capture-ir`` and ``make mbist-ir``:

* shift: random patterns shifting through all eight chains
  (``make scan-shift``),
* capture: a random chain load followed by two capture pulses at 120 MHz
  (``make scan-capture``),
* mbist: the first March C- run of the bench's ``mbist`` test
  (``make mbist-march``).

The drop of each rail in each mode, and the current density, are tabled in
the Vireo-GSC report by mode, which ``make signoff`` writes from the same
run. In run 17 the worst drop is 1.233% on VSS under mbist, 1.54% at 1.25
times against 2%. The functional workload, the larger of the two that the
requirement names, comes to 0.958% (1.20% at 1.25 times). In run 34,
release 1.5's run, the functional workload comes to 0.940% on VSS, and the
capture workload, the largest there, to 1.358%.

Current density is taken by ``make em`` on every grid segment and via at
1.25 times each workload's current, as a share of the technology LEF's DC
limit, against 70%. It peaks on the Metal1 rails, at 52.4% under capture, and
every other layer stays lower.

The figures leave out the pads' own current (27.4 mW of the 113.8 mW
functional power), the ``IOVDD`` and ``IOVSS`` rails, which feed no core
logic, and everything outside the bond pads (bond wires, package and
board). They are static, and the activity comes from simulations without
back-annotated delays, so glitch power is left out.

Hand-off views
--------------

``make views`` writes the views into ``build/views/`` from the final database
(after the closing ECO) and the sealed GDS, and reads each one back with a
tool that takes it in. It depends on ``make final`` and ``make gds``, and
``make signoff`` runs it. In run 17 every view was written and read back
without a failure.

.. list-table::
   :header-rows: 1

   * - view
     - needed
     - written by ``make views`` in run 17
     - read back by
   * - GDS
     - sealed and filled, top cell ``vireo``
     - ``vireo.gds``, 2,690 x 2,690 um, 317 cells on 58 layers
     - KLayout
   * - LEF abstract
     - size, pins, obstructions
     - ``vireo.lef``, class BLOCK, 2,690 x 2,690 um, 46 pins on the
       TopMetal2 bond pads (42 signals and the four supplies), an
       obstruction on every layer from Metal1 to TopMetal2 from 70 to
       2,620 um
     - OpenROAD, which also finds the same signal pins in each Liberty view
   * - Liberty
     - slow, typical and fast
     - ``vireo_slow.lib`` (1.08 V, 125 C), ``vireo_typ.lib`` (1.20 V, 25 C)
       and ``vireo_fast.lib`` (1.32 V, -40 C), each with 29 inputs, 17
       outputs and 71 arcs
     - OpenSTA, which finds an arc to every output
   * - gate netlist
     - final
     - ``vireo.v``, with the antenna diodes
     - OpenSTA, with each SPEF
   * - SPEF
     - slow, typical and fast
     - ``vireo_slow.spef``, ``vireo_typ.spef`` and ``vireo_fast.spef``
     - OpenSTA on ``vireo.v``, 86,532 nets with every loaded one annotated
   * - SDC
     - func, shift, capture and mbist
     - ``vireo_func.sdc``, ``vireo_shift.sdc``, ``vireo_capture.sdc`` and
       ``vireo_mbist.sdc``, and ``vireo_abstract.sdc`` for the Liberty views
     - OpenSTA on ``vireo.v``

The three SPEF files are one extraction with the kit's rule set, the only
one it qualifies, written under each corner's name, and they differ only in
their date line. Sign-off times the slow and fast corners with that
extraction's capacitance scaled by 1.12 and 0.88, and no view file holds
those scaled parasitics. The port nets end on the bond pads and have no
wire, so they are added to each SPEF as shorts between their pins, and the
netlist keeps the antenna diodes that the extracted networks pass through.

The mode files are the constraints that sign-off reads, written out on the
routed database with every Tcl loop and query resolved, so they need none of
the project's scripts. The Liberty views model the chip in func. Their
timing model takes arcs only from clocks defined on ports, so
``vireo_abstract.sdc`` leaves ``clk_half`` out, and ``head_clk`` and
``laser_clk`` have clock-to-output arcs from ``clk``.

Releases
--------

* Release 1.0 is run 17, with the RTL frozen at commit ce2a8a6, and its
  figures are the ones given in these notes. It passes sign-off but for the
  top-layer row listed below.
* Release 1.1 is a functional ECO on release 1.0's routed database. It misses
  setup at the slow corner and is not handed off. Its scripts and patch are
  kept in ``eco/`` and run at commit d86aa35.
* Release 1.2 is a full run of the flow from the sources of commit 093191c,
  which hold release 1.1's functional change in the RTL. It misses setup
  at the slow corner by 0.037 ns and is not handed off. With ``CREEP`` 0
  its braking can stop a segment short of its end.
* Release 1.3 is run 26, a full run of the flow from the sources of commit
  0f77585, which hold release 1.2's RTL with its braking mended. Its
  sign-off passes every check but the top-layer row listed below, but its
  braking can enter a segment above its planned entry velocity after a
  short segment, so it is not handed off.
* Release 1.4 is run 32, one ``make signoff`` of a clean checkout of commit
  a515449, which holds release 1.3's RTL with its braking mended again and
  the core ring's nets 5 um apart. Its sign-off passes every check but the
  top-layer row listed below, but its braking can enter a segment above its
  planned entry velocity after a head slower than the segment after it, so
  it is not handed off. Run 31 (commit 1e22552) laid out the same RTL with
  the ring 3 um apart, which breaks rule TM2.bR, and missed setup by
  0.047 ns.
* Release 1.5 is run 34: run 33's routed database (``make signoff`` of a
  clean checkout of commit 9964862, which holds release 1.4's RTL with its
  braking mended) after a second round of the closing ECO. The die, the
  pads and their pin positions, the supply connection, the clocks, the
  board timing budgets and the keep-out are set by the floorplan and
  constraints that release 1.0 also uses. Its register map is that of the
  interface, which lists in its sections "Release 1.0", "Release 1.2",
  "Release 1.3" and "Release 1.4" what a host sees differently in those
  releases. The chain lengths above are run 34's. Its slack, IR drop by
  mode and views come from its own run, in the report by mode and
  ``runs/30_short_head.rst``.

Estimated and unchecked
-----------------------

* Release 1.0 is not signed off. Run 17's sign-off passes every check but
  one: the top layer rule counts the 42 port nets on TopMetal2 at the bond
  pads against the locked top layer Metal5. The release run of the sign-off
  command, which allows nothing open, fails on the same item. ``make
  layers`` finds no signal wire above Metal5 outside the pad and bond pad
  cells. The row is listed in ``signoff/pending``. The thinnest margins are
  hold at the fast corner (+0.006 ns from ``vec_data`` into the vector FIFO
  entries) and setup at the slow corner (+0.072 ns in the planner cell
  loop).
* Release 1.5 is not signed off either. The top-layer row stands as above,
  and one register clock pin, the laser clock's toggle register in the
  clock and reset unit, takes 166.9 ps at typical against sign-off's
  150 ps. It hangs about 780 um from the buffer of its tree net. Sign-off's
  setup and hold, which time that pin with its slow edge, pass. The
  thinnest margins are setup at the slow corner, +0.066 ns (in the
  planner's cell recursion, from cell 8's valid bit into its ``e``), and
  hold at the fast corner, +0.025 ns (from ``vec_data[2]`` into the vector
  FIFO).
* The clock slew limit of sign-off (150 ps at typical) covers the 7,379
  register clock pins and leaves out the nine SRAM clock pins. On
  sign-off's typical extraction those reach 171 ps (``u_z_0``) and 166 ps
  (``u_xy_3``), under the 476 ps limit of the SRAMs' Liberty views, which
  the electrical check holds them to.
* The scan simulations and the protocol testbench have no back-annotated
  delays, so the tester's pin timing rests on the constraints alone. The
  capture multicycle paths rest on the protocol, which the testbench
  asserts at the pins but sign-off does not prove.
* The host's 9 ns budget for ``vec_ready`` is assumed.
* The LEF and Liberty abstracts have not been compared with the sign-off
  timing, and the slow and fast SPEF carry the nominal extraction.
* DRC ran the main deck and the density rules on run 17's GDS. The kit's
  extra rule sets were left out, and the 889 ``Pad.fR`` markers where a
  bond pad meets its I/O cell are not counted.
* The antenna check could not judge the inputs of ``bondpad_70x70`` and
  ``sg13g2_IOPadOut30mA``, whose LEF has no gate area. LVS takes the SRAMs
  and every cell of the pad ring (pads, bond pads, corners and fillers) as
  black boxes.
* IR drop is static and leaves out the pads' current, the pad rails and
  everything outside the bond pads. Dynamic drop is not analysed. Current
  density is not judged on the joins from cell, SRAM and pad pins into the
  grid, which stand for the pins' own metal.
* The process monitor is not in the layout. Its supply connection, its
  signals and the DRC of the box with the monitor inside are unchecked.
* Package, bond wires, bonding diagram, ESD and the board itself have not
  been checked.
