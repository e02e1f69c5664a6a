Core of 1920 um for 53% utilization
===================================

``make signoff`` on a clean clone of commit 7b49ea5 with one change on a
side branch: the core grown from 1843.2 x 1844.6 um to 1920.0 x 1920.2 um
(4000 sites, 508 rows) and the die from 2608 to 2688 um, which would put the
1.92 mm2 of cells and SRAMs that run 10 counted at 53.4% over the core less
the keep-out, inside the 53 +- 2% band. Seven flow threads, beside run 11 on
the same machine. It was stopped after global routing, before detailed
routing, and did not reach sign-off.

What the run showed
-------------------

Placement and the tree gave about the same start as run 11 (worst setup
-1.01 ns against -1.05 ns before repair), but timing repair after the tree
did not recover what the longer wires cost. The profile generator paths
across the wider core stay 0.37 ns worse, and the tree stage took 59 minutes
where run 11's took 13. From the tree stage's log (columns: removed,
resized and inserted buffers, cloned gates, pin swaps, area, WNS,
startpoint TNS, endpoint TNS, violating endpoints)::

    run 11, core 1843 um (4_1_cts.log)
        final |  122 |  101 |  193 | 0 | 43 | +0.0% | -0.046 | -0.1 | -0.1 | 5 | u_core/u_profile_gen/rise_k\[18\]$_DFF_PN0_/D
    run 12, core 1920 um
        final |   60 |  151 |   87 | 0 | 86 | +0.0% | -0.420 | -3.0 | -16.6 | 112 | u_core/u_profile_gen/rise_k\[18\]$_DFF_PN0_/D

Global routing had no overflow (14.13% of the resources used, against 15.59%
in run 11). The mode hold stage gave the same figures as run 11 within
0.12 ns.

Decision
--------

The larger core trades the utilization target for a setup miss of about
0.4 ns at the tree in the functional mode, which run 10 had met. The core
stays at 1843 um and utilization stays open (58.0% in run 10). A core that
meets both needs the floorplan reworked around the planner's chain, not only
a wider core.

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - run 11 (core 1843 um)
     - run 12 (core 1920 um)
   * - worst setup after the tree's repair, flow SDC, placement parasitics
     - -0.046 ns
     - -0.420 ns
   * - endpoint TNS there, and violating endpoints
     - -0.1 ns, 5
     - -16.6 ns, 112
   * - tree stage time
     - 13 min
     - 59 min
   * - global route overflow
     - 0
     - 0
   * - utilization as the flow reports it (whole die area basis)
     - 51%
     - 47%
