Tree balance, pin budgets and mode hold, trial to global route
==============================================================

The floorplan of run 08 (commit ce60122, RTL ce2a8a6) taken through
placement, the tree, the new mode hold stage and global routing with the
flow of commit 3d0b315, to judge the changes before a full run. Timing below
is from ``make report-modes``: each sign-off mode alone with one corner, at
placement parasitics on the tree's database and at global-route parasitics
on ``5_1_grt.odb``. These are estimates, not sign-off figures.

What changed
------------

* The clock generator flops were clocked about 2 ns ahead of the group trees
  in run 07, which set the capture port skew (1.99 ns) and moved the test
  modes' port reference 2 ns early. Five delay cells now go ahead of their
  branch::

    [INFO FLW-0981] Group latencies (ns): 4.061, 4.096, 3.982, 4.043
    [INFO FLW-1012] Generator registers at 1.810 ns, target 3.696 ns.
    [INFO FLW-1012] Generator registers at 3.645 ns, target 3.661 ns.
    [INFO FLW-1013] 5 delay cells ahead of the clock generator registers.
    [INFO FLW-1020] clknet_0_u_core\/spi_sclk_int: 16 loads split into 2 branches.

* ``repair_design`` after the gates are moved found 3 slew and 3
  capacitance violations on the gate enables and put in 8 buffers.
* Chains are ordered along upright strips from west to east, so each one
  ends on the east side of its region. Lengths 922, 922, 922, 922, 921, 922,
  921 and 922; the floorplan check passes, with its four failing cases.
* The vector and SPI budgets count from the clock pin. The sign-off rule
  reads every budget at the pins of a block that carries its pads, and run 07
  failed it with windows shifted by the mean clock arrival.
* The flow's SDC no longer asks for hold at the head and laser outputs, and
  ``flow/mode_hold.tcl`` repairs hold per mode and corner after the tree::

    [INFO FLW-1030] Mode capture at slow: hold -0.308 to 0.108 ns, setup -2.554 to -2.554 ns.
    [INFO FLW-1030] Mode capture at fast: hold 0.015 to 0.052 ns, setup 2.702 to 2.702 ns.
    [INFO FLW-1030] Mode shift at slow: hold -0.144 to 0.102 ns, setup -1.636 to -1.636 ns.
    [INFO FLW-1030] Mode shift at fast: hold -0.063 to 0.052 ns, setup 2.691 to 2.691 ns.
    [INFO FLW-1030] Mode func at fast: hold -0.162 to 0.050 ns, setup 4.850 to 4.850 ns.

Global route had no overflow (15.6% of resources, 4.93 m of wire) and no
antenna violation after four rounds of diodes.

Estimated timing
----------------

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup, tree (ns)
     - hold, tree (ns)
     - setup, global route (ns)
     - hold, global route (ns)
   * - func slow
     - 0.011
     - 0.072
     - -0.899
     - -0.415
   * - func fast
     - 4.850
     - 0.050
     - 4.629
     - -0.189
   * - shift slow
     - -1.636
     - 0.371
     - -1.320
     - 0.276
   * - shift fast
     - 2.691
     - 0.075
     - 3.150
     - 0.070
   * - capture slow
     - -2.555
     - 0.212
     - -1.986
     - -0.296
   * - capture fast
     - 2.702
     - 0.074
     - 2.925
     - -0.181

The global-route estimate of func setup is pessimistic in this flow: the run
08 database read -0.84 ns there with the flow of ce60122, and run 07 ended at
-0.106 ns after extraction. The func hold misses at global route sit on SRAM
address and data inputs (``u_z_0`` ``A_ADDR[1]`` -0.415 ns), which the
extracted run 07 database met.

Shift and capture setup now miss at the ``vec_fifo`` entries, from
``vec_valid`` and ``vec_data``. Counting the vector budget at the pin puts
2.2 ns of hold cells behind the input pads (the ``vec_clk`` tree is about
3.5 ns deep), and the test modes time the same inputs against 120 MHz with a
2 ns tester delay. The capture hold miss at global route is
``grid_valid_q`` into the ``vec_sync`` first stage, where the test clock mux
puts the ``vec_clk`` side 0.46 ns later; the repair at placement parasitics
had met it.

Tried and not kept
------------------

* Test-mode windows counted from the mean clock arrival by
  ``against = "mean"`` in the configuration: the sign-off lock check refuses
  it, because it moves the locked budgets.
* Scan-in k timed against its own group's shift clock with a mid-cycle
  drive: every scan-in also reaches ``vec_rx`` data pins on group 0, and
  those paths then missed by 13.75 ns.

Both leave the tester's timing in the test modes open.
