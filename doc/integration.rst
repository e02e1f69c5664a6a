Vireo-GSC integration notes
===========================

The Vireo-GSC is hardened as one flat level, ``vireo``, which carries its own
pad ring, seal ring and metal fill. It is therefore the whole die, and
integrating it means bonding it, connecting it to the board, reserving the
corner of the process monitor and taking the hand-off views. Behaviour at
the pins and in the registers is defined in the Vireo-GSC interface, and the
reasons behind the sizes and budgets are in the Vireo-GSC specification.

Positions and figures are those of run 11
(``runs/11_clean_signoff_pin_windows.rst``) unless another run is named. The
design is not signed off. What is still open is listed at the end.

Die
---

The die is 2,608 um square in run 11. Every position below is in um from
its south-west corner. For the die-area goal of the locked limits (7.0 to
7.3 mm\ :sup:`2`) the flow now sets a 2,690 um die with its core from
(382.08, 381.78) to (2307.84, 2309.58). No run has been through it yet, and
the pads, the keep-out and every other position will move with it.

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
     - VDD outside and VSS inside, 10 um wide and 3 um apart, TopMetal1 on
       the upright sides and TopMetal2 on the others
   * - core
     - (382.08, 381.78) to (2225.28, 2226.42)
     - 1,843.2 x 1,844.64 um of rows, the nine SRAMs and the keep-out
   * - keep-out
     - (1925.28, 381.78) to (2225.28, 681.78)
     - reserved for the process monitor (see below)

The core grid has Metal1 rails along the rows, TopMetal1 straps (3 um wide)
and TopMetal2 straps (6 um wide) at a 75.6 um pitch per net, and Metal5
straps over the SRAMs. ``make gds`` adds the seal ring and the fill inside
it, with no fill in the keep-out. The sizes are derived in the specification,
section "Floorplan".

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
a run moves the die or the pads. The copy below comes from run 11's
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
rise at the first ``clk`` edge after ``rst_n`` is released and then toggle on
every ``clk`` edge.

``rst_n`` is asserted asynchronously and clears the whole chip. The core is
released two ``clk`` edges after ``rst_n`` rises and the vector port two
``vec_clk`` edges after it, so both clocks must run at the release.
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

In run 11 the sign-off port-budget rule passes in all four modes and setup
is met at every functional port. Hold at the head and laser pins is not met.
Against the board's 0 ns hold time they miss by 0.245 ns at the fast corner
(9 of 15 outputs, ``laser_delay[5]`` worst) and by 0.106 ns at the typical
corner.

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
   (0x31). ``CREEP`` must not exceed ``floor(SPACING / 12)``. A refused write
   sets ``STATUS.CFG_REFUSED``, which is cleared by writing 1 to it.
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

Every write of ``CONTROL`` sets all of its bits. A write that sets a soft
reset must carry ``GRID_VALID`` too, or the grids fall out of use and
``vec_ready`` stays low until ``GRID_VALID`` is written again.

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
     - 0x0010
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

Scan is full scan with eight chains, two to each shift group. Scan-in pads
are on the west edge and scan-out pads on the east edge. Chain lengths are
those of run 11 (7,374 scan flops).

.. list-table::
   :header-rows: 1

   * - chain
     - group
     - flops
     - scan-in
     - scan-out
   * - 0
     - 0
     - 922
     - ``vec_data[0]``
     - ``head_data[0]``
   * - 1
     - 0
     - 922
     - ``vec_data[1]``
     - ``head_data[1]``
   * - 2
     - 1
     - 922
     - ``vec_data[2]``
     - ``head_data[2]``
   * - 3
     - 1
     - 922
     - ``vec_data[3]``
     - ``head_data[3]``
   * - 4
     - 2
     - 921
     - ``vec_data[4]``
     - ``laser_delay[0]``
   * - 5
     - 2
     - 922
     - ``vec_data[5]``
     - ``laser_delay[1]``
   * - 6
     - 3
     - 921
     - ``vec_data[6]``
     - ``laser_delay[2]``
   * - 7
     - 3
     - 922
     - ``vec_data[7]``
     - ``laser_delay[3]``

The tester applies ``clk`` at 120 MHz in both test modes and sets
``test_mode`` once for a test. It holds ``spi_cs_n`` low, because a high
``spi_cs_n`` holds the SPI shift register, which leads a group 0 chain,
in reset.
``vec_clk`` and ``spi_sclk`` are not used, since group 0's clock replaces
them. ``rst_n`` is changed only while the clocks are stopped, and with
``test_mode`` high it drives every reset directly.

In shift, group k's root gate passes one ``clk`` pulse in four. Reset clears
the gate counter, so after the release group k takes ``clk`` edges k + 1,
k + 5, k + 9 and so on. Each chain thus shifts once every four ``clk``
periods (30 MHz), and the two chains of group k take a new scan-in bit and
show a new scan-out bit once per shift period, after their own group's
pulse. A full load takes 922 shifts of every group, 3,688 ``clk`` cycles.
``scan_en`` changes at least one shift period (33.333 ns) ahead of the next
clock pulse. In capture every group takes ``clk`` at the full rate.

The scan shift simulation (``make scan-shift``) drove run 11's routed
netlist in this way and checked 8,058 bits at the scan-outs with no error.
It runs the functional cell models without back-annotated delays. The timing
of the tester's pins is open. The constraints still set the tester's windows
against ``clk`` (inputs change 1.5 to 3.5 ns after an edge, outputs are
strobed 2.2 to 3.2 ns after the next one), and run 11 misses them by 1.237
ns at the slow corner (output setup) and 0.396 ns at the fast corner (hold
at ``head_clk`` and ``laser_clk``). The specification, section "Timing
budgets", describes the shift-rate protocol that is to replace these
windows. It is not constrained yet.

Memory BIST runs in the functional mode and is started over SPI by writing
0x0010 to ``CONTROL``. March C- then runs on all nine SRAMs at once in about
5,200 ``clk`` cycles (43 us). Meanwhile ``vec_ready`` is low, pulses stop,
the head holds its position and grid writes are refused. ``STATUS`` and
``BIST_MAP`` report the result:

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - meaning
   * - ``STATUS`` (0x02)
     - 3 ``BIST_RUNNING``
     - set while BIST runs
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
job. BIST passes on run 11's final netlist in the sign-off gate-level runs.

Process monitor keep-out
------------------------

A 300 x 300 um box at the core's south-east corner is reserved for the
analog process monitor. In run 11 it spans (1925.28, 381.78) to
(2225.28, 681.78), beside the east pads of ``laser_delay[4]`` to
``laser_delay[6]``. It has no rows, a hard placement blockage and routing
blockages on Metal1 to Metal5, and fill keeps 5 um clear of it on every
layer. In run 11's routed database no instance and no signal wire lies
inside it.

.. list-table::
   :header-rows: 1

   * - layers
     - inside the box
   * - every layer from Activ to Metal5, and TopVia1
     - free
   * - TopMetal1
     - four VDD and four VSS straps, 3 um wide, running north to south
   * - TopVia2
     - 32 vias where the straps cross
   * - TopMetal2
     - four VDD and four VSS straps, 6 um wide, running west to east

In run 11 the straps lie at these offsets from the box's south-west corner
(the straps' west or south edges):

.. list-table::
   :header-rows: 1

   * - layer
     - net
     - offsets (um)
   * - TopMetal1
     - VDD
     - x = 18.7, 94.3, 169.9, 245.5
   * - TopMetal1
     - VSS
     - x = 56.5, 132.1, 207.7, 283.3
   * - TopMetal2
     - VDD
     - y = 48.4, 124.0, 199.6, 275.2
   * - TopMetal2
     - VSS
     - y = 10.6, 86.2, 161.8, 237.4

Every TopMetal1 strap runs through the box. Two TopMetal2 straps end inside
it, VDD at y = 275.2 (at x = 248.5) and VSS at y = 86.2 (at x = 286.3), and
the other six reach the core ring.

The monitor belongs to the core's only voltage domain. It can take VDD and
VSS from the TopMetal1 straps through TopVia1 from its own Metal5, which the
grid leaves free inside the box. No pad and no core port is set aside for
it, and all 64 pads are in use, so any signal of the monitor needs a pad or
a port that the present netlist does not have.

IR drop
-------

Static IR drop must stay under 2% per rail at 1.25 times the larger of the
two workloads (functional and scan shift). This level is the whole chip, so
it takes the whole budget. Because static drop scales with current, the
limit at 1.0 times is 1.6% (19.2 mV of 1.2 V).

Both workloads are analysed at the typical corner (1.20 V, 25 C) with the
technology LEF's resistances. Each rail is fed at the bond pads of its five
core supply pads, as ideal sources on TopMetal2, and the drop is taken at
every cell and SRAM pin. The functional workload is the densest stream of
the testbench and is analysed by the sign-off IR check. The shift workload
comes from the scan shift simulation of the final netlist and is analysed by
``make shift-ir``.

.. list-table::
   :header-rows: 1

   * - workload
     - rail
     - worst drop
     - at 1.25 times
     - worst point (um)
   * - functional, 86.3 mW in the grid
     - VDD
     - 8.03 mV, 0.67%
     - 0.84%
     - (1177.2, 1058.4), Metal1
   * - functional
     - VSS
     - 11.44 mV, 0.95%
     - 1.19%
     - (722.6, 1583.8), Metal1
   * - shift, 54.7 mW in the grid
     - VDD
     - 5.13 mV, 0.43%
     - 0.53%
     - (1177.2, 1058.4), Metal1
   * - shift
     - VSS
     - 6.86 mV, 0.57%
     - 0.71%
     - (1670.9, 1697.2), Metal1

The functional workload is the larger one, and its worse rail (VSS) comes
to 1.19% at 1.25 times against 2%. Current density at 1.25 times the
functional workload peaks at 36.8% of the DC limit on the Metal1 rails,
under the 70% limit (``make em``).

The figures leave out the pads' own current (27.4 mW of the 113.7 mW
functional power), the ``IOVDD`` and ``IOVSS`` rails, which feed no core
logic, and everything outside the bond pads (bond wires, package and
board). They are static, and the activity comes from simulations without
back-annotated delays, so glitch power is left out.

Hand-off views
--------------

``make views`` builds the views into ``build/views/``. It depends on
``make finish`` and ``make gds``, and ``make signoff`` runs it. The
integration set and what the target wrote in run 11 are:

.. list-table::
   :header-rows: 1

   * - view
     - needed
     - written by ``make views`` in run 11
   * - GDS
     - sealed and filled, top cell ``vireo``
     - ``vireo.gds``
   * - LEF abstract
     - size, pins, obstructions
     - ``vireo.lef``, 2,608 x 2,608 um, 46 pins on the TopMetal2 bond pads
       (42 signals and the four supplies), an obstruction on every layer
       from 70 to 2,538 um
   * - Liberty
     - slow, typical and fast
     - ``vireo_slow.lib`` (1.08 V, 125 C) and ``vireo_fast.lib`` (1.32 V,
       -40 C), no typical view
   * - gate netlist
     - final
     - ``6_final.v``
   * - SPEF
     - slow, typical and fast
     - ``6_final.spef``, one extraction with the platform's nominal rules
   * - SDC
     - func, shift, capture and mbist
     - ``6_final.sdc``, the flow's SDC only

The sign-off run takes the slow and fast parasitics as the nominal ones with
the capacitance scaled by 1.12 and 0.88, and no view file holds them. The
mode files ``constraints/vireo_func.sdc``, ``vireo_shift.sdc``,
``vireo_capture.sdc`` and ``vireo_mbist.sdc`` are what sign-off times, but
they source the project's Tcl pieces and the sign-off tool's own port-budget
script, so they do not stand alone. Run 11's GDS carries the fill from
before the gap fill change of commit 0bc15f2, and a fresh ``make views``
writes the changed fill.

Estimated and unchecked
-----------------------

* The design is not signed off. Open in ``signoff/pending``: hold at the
  head and laser pins (-0.245 ns fast), output timing in shift and capture
  (-1.237 ns setup, -0.396 ns hold), port skew in capture (0.514 ns against
  0.5), slew at 14 and capacitance at 10 pins at the slow corner, the 42
  port nets on TopMetal2 at the bond pads against the locked top layer
  Metal5, and utilization (57.97%).
* Every position and chain length here is run 11's. The flow's 2,690 um
  die and its new shift-group cuts have not been run yet.
* The shift-rate test protocol has no constraints yet, and the scan shift
  simulation has no back-annotated delays.
* The host's 9 ns budget for ``vec_ready`` is assumed.
* The typical Liberty view, SPEF for each corner and SDC for each mode are
  not written by ``make views``. The LEF and Liberty abstracts have not been
  compared with the sign-off timing.
* DRC ran the main deck and the density rules on run 11's GDS. The kit's
  extra rule sets were left out, the 889 ``Pad.fR`` markers where a bond pad
  meets its I/O cell are not counted, and on the changed fill only the
  density deck has run.
* The antenna check could not judge the inputs of ``bondpad_70x70`` and
  ``sg13g2_IOPadOut30mA``, whose LEF has no gate area. LVS takes the SRAMs
  and every cell of the pad ring (pads, bond pads, corners and fillers) as
  black boxes.
* IR drop is static and leaves out the pads' current, the pad rails and
  everything outside the bond pads. Dynamic drop is not analysed.
* The process monitor is not in the layout. Its supply connection, its
  signals and the DRC of the box with the monitor inside are unchecked.
* Package, bond wires, bonding diagram, ESD and the board itself have not
  been checked.
