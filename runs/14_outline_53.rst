Closing run at the 53% outline
==============================

``make signoff`` in a clean clone, eight flow threads. The RTL is the frozen
ce2a8a6. The flow stages ran at commit 06d2610, and the sign-off run and own
checks read the constraints, sign-off settings and check scripts of commit
0670ef6, which differ from 06d2610 only outside the flow stages (test-mode
constraints of ``capture``, pending rows, check scripts, documents) and in one
flow setting that the stages had already passed (the antenna step after
global routing, taken out in a04a564 since it found nothing). A first start
of the same flow was stopped after the tree, because a change to the flow's
SDC pulled into the clone made ORFS rebuild from synthesis without the mode
hold stage; its tree figures equal this run's.

Changes against run 11
----------------------

* Outline: core 1,925.76 x 1,927.80 um in a 2,690 um die (7.236 mm2), sized
  from run 11's routed area for 53%. The SRAMs stay against the core corners.
* Shift groups cut along the data flow instead of by area, so that the
  profile generator, the planner's head cells and the pulse and sample logic
  share one group tree (``scan_group_order`` in the floorplan settings).
* Capture flops placed under their SRAM pins after global placement.
* Repair at placement and after the tree keeps 20% slew and capacitance
  margin.
* The delay cells ahead of the head and laser pads are sized for 0.40 ns of
  hold at placement parasitics, against 0.05 before.
* The test clock muxes take group 0's clock from higher up its tree.
* The rebuffer chain step matches its cells by name first (run 15 showed
  the fault).
* Test-mode ports by the shift-rate protocol (constraints only).

What the run showed
-------------------

Setup after the tree's repair met the flow SDC for the first time at this
stage (run 11: -0.046 ns, run 12 with a 1,920 um core: -0.420 ns)::

    final |  1 | 67 | 103 | 0 | 35 | +0.1% |  0.000 |  0.0 |  0.0 |  0 | u_core/u_planner\/g_cell\[13\].u_cell/e\[1\]$_DFF_PN0_/D
    [INFO FLW-1016] u_core/u_clk_rst/u_vec_clk_mux/u_mux test branch at 4.663 ns, groups' mean 4.187 ns.
    [INFO FLW-1016] u_core/u_clk_rst/u_vec_clk_mux/u_mux test branch at 4.293 ns, groups' mean 4.187 ns.

Global routing had no overflow (14.38% of the resources), and detailed
routing took 1 h 24 min against 1 h 49 min in run 11. It still needed two
antenna rounds: 15 nets broke the ratio after the first pass, although the
step after global routing had found none within a 30% margin. The flow now
writes the breaking nets before each round, so that the next run names them.

Sign-off, from ``build/signoff/vireo``::

    FAIL  slack        81 of 84 items passed
        fail setup/func/slow_1p08V_125C: -0.30623 ns (at least 0), u_core/u_field_corr/xy_capture[16]$_DFF_PN0_/Q to u_core/u_field_corr/u_lerp/delta[15]$_DFF_PN0_/D; 2 of 15481 endpoints miss
    FAIL  clocks       37 of 41 items passed
        fail slew/func/typ_1p20V_25C: 230.16 ps (at most 150), u_core/u_field_corr/xy_men[0]$_DFF_PN0_/CLK; 3 of 7379 pins over
    OPEN  electrical   17 of 37 items passed
        fail slew/func/slow_1p08V_125C: 11 pins over; worst u_core/u_field_corr/u_xy_3/u_macro/A_BIST_DIN[27] 1.085 ns (at most 0.5952)
        fail capacitance/func/slow_1p08V_125C: 15 pins over; worst u_core/u_field_corr/z_capture[5]$_DFF_PN0_/Q 338.6 fF (at most 300)

Hold now meets at every corner in every mode, the head and laser pins
included, and so do the test-mode port paths under the shift-rate protocol.
Port-register skew meets in capture. The A_DOUT nets no longer break their
64 fF limit, but the capture flops that now sit at the SRAM pins drive
their loads (three to five each, among them the next flop of the scan chain)
over long nets with their own ``sg13g2_sdfrbpq_1`` output: 15 of those nets
exceed 300 fF at the slow corner, and two paths from them miss setup by up
to 0.306 ns. The slew misses are SRAM inputs of the X/Y banks (``A_ADDR``,
``A_BIST_DIN``, ``A_BIST_MEN``, ``A_BIST_REN``, ``A_BIST_ADDR``), one or two
pins on each.

The own checks on the same database all pass: scan shift (8,154 bits, 0
errors), four-state (17 of 17 outputs known), the scan protocol against the
RTL (22,086 bits, 0 protocol failures), scan capture and March C- on the
final netlist, utilization 52.91% routed, hold cells 0.85% of cell area, the
layer check, the floorplan check, IR drop in shift (0.571% VSS), capture
(1.217% VSS) and mbist (1.225% VSS), and current density in all four modes
(worst capture, Metal1 on VSS, 67.2% of the limit at 1.25 times). The views
were written and read back.

The drc check marks one window::

    fail rule/AFil.g2: 1 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' at (2000.00, 800.00) in vireo

The 53% outline leaves whitespace at the core's south-east, between the
keep-out and the focus banks, and the filler cells there carry little Activ;
the fill script puts Activ only where no cell stands. Decap cells, whose
Activ is larger, placed in that whitespace ahead of detailed routing are the
next step; they also serve the supply.

Diagnosis and next step
-----------------------

The capture flops belong at the pins, but they need a stronger output or a
buffer right behind them, which repair at placement did not give because
the estimate stayed under its margin. Both this and the BIST data drivers
are sizing on the routed database, which is the closing ECO stage's work,
and so are the three clock pins over the slew limit.

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - run 11
     - run 14
   * - die, core
     - 2,608 um, 1,843.2 x 1,844.6 um
     - 2,690 um, 1,925.8 x 1,927.8 um
   * - utilization (routed, ``make utilization``)
     - 57.97%
     - 52.91%
   * - setup after the tree's repair, flow SDC
     - -0.046 ns, 5 endpoints
     - 0.000 ns, 0 endpoints
   * - worst setup at sign-off, slow corner
     - +0.024 ns (func, mbist); -1.237 ns at the test-mode output pins
     - -0.306 ns (func, capture, mbist), 2 endpoints
   * - worst hold at sign-off
     - -0.245 ns (head and laser pins, fast); -0.396 ns (shift, capture)
     - met in every mode and corner
   * - port-register skew in capture
     - 0.514 ns (limit 0.5)
     - met
   * - slew misses at slow (pins)
     - 14, worst 1.706 ns
     - 11, worst 1.085 ns
   * - capacitance misses at slow (pins)
     - 10, worst 160.6 fF against 64 (A_DOUT)
     - 15, worst 338.6 fF against 300 (capture flop outputs)
   * - clock pin slew at typical
     - met
     - 3 pins at 230 ps (limit 150)
   * - detailed routing
     - 1 h 49 min, 11 then 3 antenna nets
     - 1 h 24 min, 15 then 2 antenna nets
