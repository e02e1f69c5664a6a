SRAMs inset from the core corners
=================================

The flow of commit 0d842bb (1926 um core in a 2690 um die, shift groups cut
along the data flow, capture flops under their SRAM pins) with one change on
a side branch: every SRAM moved 41.28 um in from its core corner, which puts
the SRAM block where run 11 had it relative to the core's centre and leaves
the added area as a strip along the core's edges. Four flow threads, beside
run 14, to the clock tree and mode hold. It was a placement experiment and
did not go on to routing.

What the run showed
-------------------

The setup repair after the tree ended further from zero than run 14's first
start on the same commit, which had the SRAMs against the corners. From the
tree stage's log (columns: removed, resized and inserted buffers, cloned
gates, pin swaps, area, WNS, startpoint TNS, endpoint TNS, violating
endpoints)::

    run 14, first start, SRAMs at the corners
        final |   1 |  67 | 103 | 0 | 35 | +0.1% |  0.000 |  0.0 |  0.0 |  0 | u_core/u_planner\/g_cell\[13\].u_cell/e\[1\]$_DFF_PN0_/D
    run 15, SRAMs inset
        final |   0 |  91 |  54 | 0 | 50 | +0.0% | -0.268 | -1.0 | -2.4 | 40 | u_core/u_profile_gen/vv_k\[23\]$_DFF_PN0_/D

The worst paths are again in the profile generator. The placement was not
studied further, since the corner arrangement already met at this stage.

The run also met a fault in the flow. The rebuffer chain step found 12 cells
in chains and passed their database names, which carry escaped separators,
to ``remove_buffers``. The names matched nothing, and the command then
removed every buffer in the design::

    [INFO FLW-0990] 12 rebuffer cells in chains of three or more.
        final | 12407 | 1 | 54 | 0 | 0 | +0.0% | -782.356 | -42740.4 | -1061311.5 | 15364 | u_core/u_head_link\/rest\[11\]$_DFF_PN0_/RESET_B

Commit 06d2610 matches the cells by name first and stops the flow if any
name is not found. Run 11 had no chain of three, so the fault had not shown.

Decision
--------

The SRAMs stay against the core corners, and the added area stays inside
the core, where the placer uses it. The tree stage figures of this run after
the buffer removal are not used.

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - run 14, first start (corners)
     - run 15 (inset 41.28 um)
   * - worst setup after the tree's repair, flow SDC, placement parasitics
     - 0.000 ns
     - -0.268 ns
   * - violating endpoints there
     - 0
     - 40
   * - group latencies before balancing (ns)
     - 3.645, 3.711, 4.282, 3.205
     - 3.659, 3.717, 4.222, 3.190
   * - global placement's overflowed tiles (last estimate)
     - not kept
     - 8.37%
