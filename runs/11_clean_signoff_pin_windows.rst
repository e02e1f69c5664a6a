Clean make signoff at 7b49ea5
=============================

``make signoff`` on a clean clone of commit 7b49ea5 (RTL ce2a8a6), seven flow
threads and ``SIGNOFF_JOBS=8``, with ``--record``. Two of its changes are new
against run 10: the supply pad straps keep clear of the grid's stripes and
the TopVia2 vias that the grid's own pad straps left in the core ring are
removed, and the tester's windows in shift and capture count from the
``clk`` edge at the pin. It also carries commit 742cfb3 (every clock
propagated once the tree exists, delay cells ahead of the head and laser
pads), which run 10 had not been through routing. The flow ran beside runs
12 and 13 on the same machine; detailed routing with its antenna rounds
took 1 h 49 min to 0 violations. The clone sits outside the project tree,
so the lock check had nothing to compare (N/A); the same configuration
passes it in the project.

What the run showed
-------------------

The floorplan stage removed 80 orphan ring vias (FLW-955). On the floorplan
of eeb31c9 the same script took the TopVia2 cuts closer than 1.06 um from 55
pairs, one for each TV2.a and TV2.b marker of run 08, to none, and the drc
check on this run's GDS (main deck and density, 73 minutes) counted no
marker. An MFil.b space check of the fill layers alone, which the main deck
leaves to the extra rules, marked two corners of the gap fill on this GDS;
the fill script was changed after the run (commit 0bc15f2) and marks none
on the same GDS filled again, where the kit's density deck, run alone
(17 minutes), marks nothing either. The rest of the drc check has not run
on that fill.

The sign-off port rule now passes in every mode: the tester's windows are
set at the pins, where the rule reads them. Setup inside the core passes in
all four modes, the test modes included, since the vector inputs no longer
carry the tester's window counted from the mean arrival. What is left in
the test modes is at the output pins, and it is the bound that the
specification now describes: no strobe against ``clk`` serves a slow-corner
output that leaves 12.7 ns after its edge and a fast-corner one that leaves
3.1 ns after it::

    output_setup/shift/slow_1p08V_125C: -1.2365 ns, u_core/u_field_corr/z_capture[42]$_DFF_PN0_/Q to laser_delay[3]; 13 of 17 endpoints miss
    output_hold/shift/fast_1p32V_m40C: -0.3956 ns, u_core/u_clk_rst/head_toggle$_DFF_PN0_/Q to head_clk; 4 of 17 endpoints miss

The delay cells ahead of the head and laser pads (45, FLW-1031) took the
functional output hold at the slow corner from -1.144 ns to met, and at the
fast corner from -0.766 to -0.245 ns (``laser_delay[5]``); the cells were
sized at placement parasitics and the routed paths are shorter.

Slew and capacitance are as in run 10: 14 pins over slew at the slow corner
(``A_BIST_EN`` of ``xy_1`` and ``xy_3`` at 1.706 ns, driven by a
``sg13g2_buf_1`` that repair put in at placement, 181 fF over 300 um) and 10
over capacitance (``xy_3`` ``A_DOUT[7]`` 160.6 fF against 64, its capture
flop 250 um away). On this run's global routes about 80 core pins broke the
limits at the slow corner, which led to the repair step of run 13.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - run 10
     - run 11
   * - setup, func and mbist, slow
     - met
     - +0.024 ns
   * - hold, func and mbist
     - -1.144 ns slow, -0.766 ns fast at the head and laser pins
     - +0.049 ns slow; -0.106 ns typical, -0.245 ns fast at ``laser_delay[5]``
   * - setup inside the core, shift and capture, slow
     - -1.302 and -1.447 ns
     - met
   * - output setup, shift and capture, slow
     - -0.710 ns and met, windows at the mean arrival
     - -1.237 ns in both, windows at the pins
   * - output hold, shift and capture, fast
     - met, windows at the mean arrival
     - -0.396 ns, ``head_clk`` and ``laser_clk``
   * - port-budget rule
     - fails in shift and capture
     - passes in every mode
   * - port skew, capture
     - 0.504 ns
     - 0.514 ns (limit 0.5), the ``vec_fifo`` entries behind the test clock mux
   * - slew and capacitance at slow
     - 20 and 8 pins over
     - 14 and 10 pins over
   * - DRC, main deck and density
     - 55 TV2 markers (run 08's GDS)
     - 0 counted markers (889 Pad.fR inside the pads, not counted)
   * - IR drop, functional and shift workloads
     - 0.925% and 0.557%
     - 0.953% and 0.572%
   * - current density at 1.25 times, worst
     - Metal1 38.1%
     - Metal1 36.8%
   * - hold cells, utilization
     - 1.06%, 58.02%
     - 0.93%, 57.97%
   * - LVS, gate-level runs, crossings, equivalence, mutants, coverage
     - pass
     - pass
   * - record
     - none
     - 18 figures written to ``runs/signoff.csv``
