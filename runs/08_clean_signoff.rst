Clean make signoff at ce60122
=============================

``make signoff`` on a clean clone of commit ce60122 (RTL ce2a8a6), with
``build/`` empty, eight flow threads and ``SIGNOFF_JOBS=8``. It rebuilt
synthesis, floorplan, placement with scan, the tree, routing, GDS with seal
ring and fill, and the views, then ran ``signoff run --record`` and the
project's own checks. The flow took 2 h 15 min, sharing the machine with the
trial of run 09; the sign-off run started at 07:42, and it was stopped
in its drc check after two and a half hours, with the extra rule sets still
running. The clone sits outside the
project tree, so the lock check had nothing to compare (N/A); CI runs it on
the project itself.

Changes against run 07
----------------------

* The grid is built with the SRAMs' pin-edge halo on every side. The grid
  generator had read the halos without the macros' orientation and left the
  rows beside the five flipped SRAMs without vias down to Metal1.
* The supply-pad straps keep TopMetal1's spacing from the other net (the
  run 07 grid had a VDD and a VSS shape 0.02 um apart at x 1188).
* The fill adds gap rectangles between routed wires on Metal1 to Metal4.

Flow
----

Global placement took 577 s, the tree and its repair 12 min, global routing
no overflow (15.4% of resources, 4.89 m of wire), and detailed routing 47
min to 0 violations, then two antenna rounds (10 and 1 diodes) of a few
minutes each. Chains of 922, 922, 922, 922, 921, 922, 921 and 922 flops.

IR drop
-------

The drop fell from run 07's 3.00% (VSS) and 2.30% (VDD) to 0.93% and 0.63%,
under the 1.6% limit, so the pending row for it failed as empty::

    fail pending/drop/*: nothing fails under the pending row vireo:ir:drop/*: remove the row

Worst drop by 300 um tile across the core, VSS in mV, north at the top::

    9.9   9.9   9.8   9.4   7.7   6.1   0.1
   10.8  10.9  10.8  10.3   8.9   8.1   7.2
   11.0  11.2  11.0  10.6  10.1   8.8   7.5
   10.7  10.8  10.8  10.1   9.8   8.6   7.8
    9.8  10.0  10.0   9.5   8.8   8.0   6.1
    8.1   8.7   8.7   8.2   7.8   7.0   5.7
    5.9   6.3   6.6   6.6   6.1   5.2   0.0

In run 07 the tiles along the X/Y banks' pin edges read 20 to 36 mV and the
tile above the queue 17.5 mV.

Sign-off
--------

Passed: design, size, structure, equiv, bench (17 of 17), crossings (13 of
13), coverage, antenna, placement, grid, parasitics, power (the functional
workload), corners, gatesim (24 of 24, BIST on the final netlist), exceptions,
constrained, macros, mutants, rtl and lvs (26 of 26). Failed outside the
pending list: the emptied IR row, the shift setup row that now passes, and a
func and mbist hold miss of 0.014 ns at the queue SRAM's ``A_DIN[48]`` at the
slow corner. Open as listed: setup -0.069 ns (three planner endpoints),
shift hold -1.949 ns, shift removal -0.551 ns, shift output setup -2.804 ns,
capture port skew 1.985 ns, electrical, the port-budget rule and the top
layer.

The drc check did not end, but every part of the kit's main deck did: front
end (17 min), wells (20 min), back end (19 min) and density (30 min). Four of
the six extra rule sets also ended (22 to 33 min each); the other two (NWell
extras and latch-up) were still running after 2.5 hours when the run was
stopped. Markers::

    536 Pad.fR_M2   97 Pad.fR_TM2   64 Pad.fR_M3, M4, M5 and TM1 each
     35 TV2.b       20 TV2.a
      8 M2Fil.b      4 M4Fil.b       2 M3Fil.b

Pad.fR is the kit's recommended exit length of 7 um for metal leaving a
bond pad, which the kit's bond pad against its I/O cell breaks, and which
the sign-off check notes and does not count. TV2.a and TV2.b are TopVia2
cuts in the west side of the core ring near x 368, y 537, 1.105 um tall where the rule wants 0.9 um cuts 1.06 um
apart. The MxFil.b markers are corner-to-corner gaps of the gap fill. None of
them has been traced to its script yet. The supply-strap TM1.b marker of run
07 did not recur.

Not changed from run 07 and still open: the capture port skew of the toggle
flops (1.98 ns), the gate enable slew (3.83 ns on group 1's gate), the
``A_DOUT`` load of ``xy_3`` (157 fF), the ``spi_sclk`` root fanout (16), the
test-mode port timing, and the port-budget rule, whose cause is now known:
the sign-off rule reads every budget at the pins of a block that carries its
pads, and the SDC counted them from the mean clock arrival. Run 10 takes the
flow of the fixes.
