Clean make signoff at 3d0b315
=============================

``make signoff`` on a clean clone of commit 3d0b315 (RTL ce2a8a6), seven flow
threads and ``SIGNOFF_JOBS=6``, on the same machine as the sign-off of run 08.
It carries the flow changes judged in run 09: the clock generator
registers balanced to the group trees, wide clock nets split, the gate
enables repaired after the move, chains ordered west to east, the vector and
SPI budgets counted at the pins, and hold repaired per mode and corner after
the tree. The flow reproduced run 09 figure for figure up to global routing.
Detailed routing took 51 min to 0 violations.

Every check but drc and record had reported when the run was stopped in its
drc check, whose extra rule sets had run for 2.5 hours without ending. The
configuration now leaves the extra rules out as at a release
(``extra_rules = false``), and ``signoff run --only drc`` ran on this run's
GDS alone (not finished when this record was written). The own checks were run on the
same database by hand with the same make targets. The clone sits outside the
project tree, so the lock check had nothing to compare (N/A).

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - run 07
     - run 10
   * - setup, func and mbist, slow
     - -0.106 ns
     - met
   * - hold, func and mbist, slow and fast
     - +0.059 and +0.028 ns
     - met inside the core; -1.144 and -0.766 ns at the head and laser pins
   * - hold and removal, shift
     - -2.040 and -0.668 ns
     - met
   * - hold, capture
     - -0.148 ns
     - met
   * - setup, shift and capture, slow
     - -0.034 ns and -0.106 ns
     - -1.302 and -1.447 ns, ``vec_valid`` into the ``vec_fifo`` entries
   * - output setup, shift and capture
     - -2.960 and -0.869 ns
     - -0.710 ns and met
   * - port skew, capture
     - 1.991 ns
     - 0.504 ns (limit 0.5)
   * - slew, worst at slow
     - 3.23 ns, group 1 gate enable
     - 1.70 ns, SRAM ``A_BIST_EN`` (limit 1.0); the gate enables are met
   * - fanout
     - 16 on the ``spi_sclk`` root
     - met
   * - port-budget rule
     - failed in every mode
     - met in func and mbist; shift and capture fail at the pins
   * - IR drop, functional workload
     - VSS 3.00%, VDD 2.30%
     - VSS 0.925%, VDD 0.641%
   * - IR drop, shift workload
     - VSS 2.56%, VDD 2.03%
     - VSS 0.557%, VDD 0.408%
   * - current density at 1.25 times, worst
     - Metal1 93.6%
     - Metal1 38.1%
   * - hold cells
     - 0.77%
     - 1.06%
   * - utilization
     - 57.96%
     - 58.02%
   * - gate-level runs, LVS
     - 24 of 24, 26 of 26
     - 24 of 24, 26 of 26
   * - scan shift, four-state
     - 0 errors, 17 of 17
     - 0 errors in 8,058 bits, 17 of 17

What the run showed
-------------------

The head and laser hold misses come from two faults. The toggles are now
0.16 ns later than the ``clk_half`` launch flops at the fast corner, where the
forwarded clock's rising pad edge also takes 0.57 ns longer than the data's
falling one::

    1.2270 ^ u_core/u_pulse_sync/laser_fire_q$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
    1.3898 ^ u_core/u_clk_rst/laser_toggle$_DFF_PN0_/CLK (sg13g2_dfrbpq_1)
   -0.7655   slack (VIOLATED)

The mode hold stage should have put delay ahead of these pads, but its
functional session timed ideal clocks. The port budgets that count from the
mean arrival had set the clocks propagated, and the vector and SPI budgets
no longer use them. Commit 742cfb3 propagates every clock once the tree
exists, and places delay cells ahead of the head and laser pads, since
``repair_timing`` leaves those paths (RSZ-0064). On this run's tree database
at the fast corner that took the worst hold from -0.596 to +0.057 ns with 45
cells. It has not been through routing and sign-off.

Counting the vector budget at the pin puts about 2.2 ns of hold cells behind
``vec_valid`` and ``vec_data``. The test modes time the same inputs against a
clk edge one core period after the tester's, and miss by 1.3 to 1.45 ns at the
``vec_fifo`` entries. The port skew left in capture is the ``vec_fifo``
entries behind the test clock mux, 0.5 ns late. Both belong to the tester
timing, which is still to be specified.

Not run: ``--record``, which needs a whole sign-off run.
