Runs
====

``signoff.csv`` holds the figures of the last recorded sign-off run (run 34),
written by ``signoff run --record`` on the database of ``make signoff``; the
sign-off record check compares later runs with it.

Each row is one run that decided something. Up to run 06, slack is setup at
the slow corner in func mode with 5% derates, 250 ps uncertainty and ideal
clocks, hold is before the clock tree, and overflow is global placement's
estimate of overflowed routing tiles. Runs 07, 08, 10, 11, 14 and 16 give the
sign-off figures on the routed database and global route's overflow, and
runs 09, 12 and 15 estimates before routing.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - trial synthesis (``01_trial_synthesis.rst``)
     - 16:55 to 17:56 working tree, before 7c7313f
     - synthesis
     -
     -
     -
     -
     -
     - 96,971 cells at 32 planner cells, 73,097 at 16
   * - first placement (``02_first_placement.rst``)
     - 17:00 working tree, before 7c7313f
     - detailed placement
     - -4.558
     - -7925.7
     - -0.694
     - 9.6 to 9.9%
     - not run
     - 1.107 mm2 cells, 53.1%
   * - second placement (``03_placement_after_pipelining.rst``)
     - 13100a7, constraints of 0ccc08f
     - detailed placement
     - -2.568
     - -3018.9
     - -0.688
     - 9.71%
     - not run
     - 1.103 mm2 cells, 53.0%
   * - third placement (``04_placement_registered_end.rst``)
     - d7d89e5
     - detailed placement
     - -0.559
     - -91.5
     - -0.698
     - 9.73%
     - not run
     - 1.093 mm2 cells, 52.7%
   * - fourth placement (``05_placement_carry_save.rst``)
     - ff86c31
     - detailed placement
     - -0.435
     - -19.1
     - -0.690
     - 9.98%
     - not run
     - 1.143 mm2 cells, 54.2%
   * - scan chains, registered creep floor (``06_placement_scan_chains.rst``)
     - ce2a8a6, flow of f781cc2
     - detailed placement
     - -0.417
     - -28.3
     - -0.643
     - 9.43%
     - not run
     - 1.152 mm2 cells, 54.4%
   * - first routed pass (``07_first_routed_pass.rst``)
     - ce2a8a6, flow of 3b3f9f5
     - GDS with seal ring and fill; sign-off in all modes
     - -0.106 (func, sign-off)
     - -0.496
     - +0.028 func; -2.040 shift
     - 0 (global route, 15.21% used)
     - 0 router violations; deck not judged
     - 1.268 mm2 cells, 57.96%
   * - clean ``make signoff`` (``08_clean_signoff.rst``)
     - ce2a8a6, flow of ce60122
     - GDS, sign-off without drc
     - -0.069 (func, sign-off)
     - -0.148
     - -0.014 func; -1.949 shift
     - 0 (global route, 15.21% used)
     - 0 router violations; deck not finished, 958 back-end markers so far
     - 1.265 mm2 cells, 57.87%
   * - tree balance and mode hold, trial (``09_tree_and_mode_hold_trial.rst``)
     - ce2a8a6, flow of 3d0b315
     - global route
     - -0.899 (func, estimate)
     - not measured
     - -0.415 func (estimate)
     - 0
     - not run
     - 1.270 mm2 cells, 58.01%
   * - clean ``make signoff`` (``10_clean_signoff_tree_fixes.rst``)
     - ce2a8a6, flow of 3d0b315
     - GDS, sign-off without drc
     - met in func; -1.447 capture
     - not measured
     - -1.144 at the head and laser pins; met in the core, shift and capture
     - 0 (global route, 15.21% used)
     - 0 router violations; deck not finished
     - 1.270 mm2 cells, 58.02%
   * - clean ``make signoff`` (``11_clean_signoff_pin_windows.rst``)
     - ce2a8a6, flow of 7b49ea5
     - full sign-off, recorded (replaced by run 14's record)
     - +0.024 func; -1.237 at the test-mode output pins
     - 5 endpoints under 0 after the tree's repair, flow SDC
     - +0.049 func slow; -0.245 func fast and -0.396 shift fast, at output pins
     - 0 (global route, 15.21% used)
     - 0 router violations; main deck and density: 0 counted markers
     - 1.268 mm2 cells, 57.97%
   * - core of 1920 um (``12_core_1920.rst``)
     - ce2a8a6, flow of 7b49ea5 with a 1920 um core
     - global route
     - -0.420 (flow SDC after the tree's repair, estimate)
     - -16.6
     - not measured
     - 0
     - not run
     - 53.4% planned
   * - electrical repair at global route (``13_grt_electrical_repair.rst``)
     - ce2a8a6, flow of 0bc15f2
     - routed; sign-off of slack, clocks and electrical only
     - -0.451 func (sign-off)
     - 14 endpoints under 0
     - -0.228 func fast; -0.400 shift fast, at output pins
     - 0 (global route, 15.21% used)
     - 0 router violations; deck not run
     - 1.270 mm2 cells, 58.00%
   * - closing run at the 53% outline (``14_outline_53.rst``)
     - ce2a8a6, flow of 06d2610, sign-off settings of 0670ef6
     - full sign-off, recorded in ``signoff.csv``
     - -0.306 func, capture and mbist (2 endpoints); +0.135 shift
     - -0.466 (func, slow)
     - +0.085 (fast); met in every mode, output pins included
     - 0 (global route, 15.21% used)
     - 0 router violations; main deck and density: 1 marker (AFil.g2)
     - 1.267 mm2 cells, 52.91%
   * - SRAMs inset from the core corners (``15_sram_inset.rst``)
     - ce2a8a6, flow of 0d842bb with the SRAMs 41.28 um in
     - tree and mode hold
     - -0.268 (flow SDC after the tree's repair, estimate)
     - -2.4
     - not measured
     - not run
     - not run
     - 52.97% planned
   * - closing run with the ECO stage (``16_eco_closing.rst``)
     - ce2a8a6, flow of c21c423, ECO of bee3e1c, sign-off of 5ecc6bd
     - full sign-off after the ECO, recorded in ``signoff.csv``; SIGNOFF OPEN on the top-layer tool row only
     - +0.072 func, capture and mbist; +0.095 shift (before the ECO -0.172, 2 endpoints)
     - 0.0
     - +0.006 (fast); met in every mode, output pins included
     - 0 (global route, 15.21% used)
     - 0 router violations; main deck and density: 0 markers
     - 1.266 mm2 cells, 52.90%
   * - release run, release 1.0 (``17_release.rst``)
     - ce2a8a6, every stage of 1fc7b9d in one ``make signoff``
     - full sign-off after the ECO, recorded in ``signoff.csv`` (no figure changed); SIGNOFF OPEN on the top-layer tool row only, and ``--release`` FAIL on the same item
     - +0.072 func, capture and mbist; +0.095 shift (before the ECO -0.172, 2 endpoints)
     - 0.0
     - +0.006 (fast); met in every mode, output pins included
     - 0 (global route, 15.21% used)
     - 0 router violations; main deck and density: 0 markers
     - 1.266 mm2 cells, 52.90%
   * - release 1.1 ECO, first run (``18_release_1_1_eco.rst``)
     - release 1.0's database, patched copy of 0e9492b
     - edited database with antennas repaired (45 diodes) and fill; closing ECO and sign-off open
     -
     -
     -
     - 33 (global route of the 7,273 edited nets)
     - 0 router violations
     - 6,165 cells added, 4,733 removed
   * - release 1.1 ECO, placement and repair (``19_release_1_1_placement.rst``)
     - release 1.0's database, patched copy of 0e9492b
     - placement and repair of the copied logic, eighteen trials; not routed
     - -1.137 (trial 17; placement parasitics, slow corner, func)
     - -89.9
     -
     -
     -
     - 3,454 cells copied, 2,270 release cells swept, 683 added by the repair (trial 17)
   * - release 1.1 ECO, routed repaired edit (``20_release_1_1_routed.rst``)
     - release 1.0's database, patched copy of 0e9492b, scripts of 5795d22
     - placement trials 19 to 23, then routing, antennas, closing ECO, GDS and sign-off; SIGNOFF FAIL on setup
     - -1.040 (slow corner; func, capture and mbist)
     - -54.71
     - +0.009 (fast corner; func and mbist)
     -
     - 0 router violations
     - 4,809 cells added, 2,948 removed, 1,195 moved (without fill and diodes)
   * - release 1.1 ECO, pulse-path step from sums of registers (``21_release_1_1_pulse_sum.rst``)
     - release 1.0's database, patch of 4f2f92b, ECO scripts of 5795d22
     - placement trials 25 to 29, then routing, antennas, closing ECO, GDS and sign-off of trial 26; SIGNOFF FAIL on setup
     - -0.610 (slow corner; func, capture and mbist)
     - -20.32
     - +0.005 (fast corner; func and mbist)
     -
     - 0 router violations
     - 4,519 cells added, 2,834 removed, 328 resized, 837 moved, 11,666 nets rerouted
   * - release 1.1 ECO on a rebuilt release 1.0, hold margin (``22_release_1_1_hold_margin.rst``)
     - release 1.0 rebuilt by ``make final`` from 82d5079, patch of 4f2f92b, ECO scripts of 794962e
     - placement trials 30 to 32, a setup round on the routed edit (left off), the hold margin stage, then routing, antennas, closing ECO, GDS and sign-off of trial 30; SIGNOFF FAIL on setup
     - -0.591 (slow corner; func, capture and mbist)
     - -18.90
     - +0.054 (fast corner; capture)
     -
     - 0 router violations
     - 4,527 cells added, 2,834 removed, 332 resized, 837 moved, 11,690 nets rerouted
   * - release 1.1 ECO, weak drivers on the routed edit (``23_release_1_1_weak_drivers.rst``)
     - release 1.0 and trial 30's routed edit of run 22, patch of 4f2f92b, ECO scripts of eae6ddf
     - a restructured patch (trial 33), placement trials 34 to 36, setup repair without the global router (trial 37), the drivers stage and its variants on the routed edit (trials 38 to 43), then hold margin, antennas, closing ECO, GDS and sign-off of trial 39; SIGNOFF FAIL on setup
     - -0.464 (slow corner; func, capture and mbist)
     - -15.05
     - +0.054 (fast corner; capture)
     -
     - 0 router violations
     - 4,699 cells added, 2,834 removed, 323 resized, 834 moved, 11,908 nets rerouted
   * - release 1.2, full run of the mended sources (``24_release_1_2.rst``)
     - 093191c (flow and RTL), bench and sign-off of 5572641
     - synthesis to closing ECO (two rounds), GDS, views, sign-off and own checks; SIGNOFF FAIL on setup, port skew in capture, one clock fanout and the record
     - -0.138 (slow corner; func, capture and mbist)
     - -2.815
     - +0.071 (fast corner; func, capture and mbist)
     - 0 (global route, 14.54% used)
     - 0 router violations
     - 1.282 mm2 of cells, 74,867 logic cells
   * - release 1.2, closing ECO again on run 24's routed database (``25_closing_eco.rst``)
     - 093191c (flow and RTL), ECO and sign-off of 00af22b
     - closing ECO (one round; a second, not used, routed to -0.074), GDS, views, sign-off and own checks; SIGNOFF OPEN on setup, the record and the top-layer tool row
     - -0.037 (slow corner; func, capture and mbist)
     - -0.257
     - +0.073 (fast corner; func, capture and mbist)
     - 0 (global route of run 24)
     - 0 router violations
     - 1.282 mm2 of cells, 74,867 logic cells
   * - release 1.3, full run with the braking mended (``26_release_1_3.rst``)
     - 6709df9 (flow and RTL), closing ECO of 8ddbda5, sign-off of 0f77585
     - synthesis to closing ECO (one round), GDS, views, sign-off and own checks; SIGNOFF OPEN on the top-layer tool row alone, recorded
     - +0.041 (slow corner; func, capture and mbist; -0.412 before the ECO)
     - 0
     - +0.023 (fast corner; func and mbist)
     - 0 (global route, 14.90% used)
     - 0 router violations
     - 1.296 mm2 of cells, 76,118 logic cells
   * - release 1.3 with the bound's base in a loop register (``26_release_1_3.rst``, section "Run 27")
     - eddf85b
     - detailed routing, then the closing ECO stopped after its first measurement
     - -0.110 (slow corner, func, before the ECO; 13 endpoints of the profile generator's loop)
     - -
     - -
     - not read
     - not read
     - not read
   * - release 1.4, first form of cell 1's envelope (``28_release_1_4.rst``, section "Runs 28 to 30")
     - 75f8cb6
     - detailed routing, stopped
     - not read
     - -
     - -
     - 0 (global route, 15.44% used)
     - not read
     - 55.56% after global route, over the 53 +- 2% band; ``profile_gen`` 216,597 um2 synthesized
   * - release 1.4, shared products and an ``A * L1`` multiplier (``28_release_1_4.rst``)
     - 4161b17
     - clock tree, stopped
     - -
     - -
     - -
     - -
     - -
     - 52.05% after detailed placement; ``profile_gen`` 204,132 um2
   * - release 1.4, final braking law (``28_release_1_4.rst``)
     - 5dc2f16
     - closing ECO, stopped while writing views
     - -0.466 (slow corner; func, capture and mbist; -0.522 before the ECO, 182 endpoints of the profile generator's update loop)
     - -
     - +0.053 (fast corner, before the ECO)
     - 0 (global route, 15.08% used)
     - 0 router violations
     - 54.35% after global route; ``profile_gen`` 180,627 um2
   * - release 1.4, ``make signoff`` of a clean checkout (``28_release_1_4.rst``)
     - 1e22552
     - synthesis to closing ECO (one round), GDS, views, sign-off and own checks in one pass; SIGNOFF FAIL on setup, with the top-layer tool row, recorded
     - -0.047 (slow corner; func, capture and mbist; -0.101 before the ECO, 10 ``er2`` endpoints)
     - -0.189
     - +0.034 (fast corner; func and mbist)
     - 0 (global route, 15.21% used)
     - 0 router violations
     - 1.321 mm2 of cells, 76,839 logic cells, 54.42% routed
   * - release 1.4, core ring 5 um apart on TopMetal2, ``make signoff`` of a clean checkout (``29_ring_space.rst``)
     - a515449
     - synthesis to closing ECO (one round), GDS, views, sign-off and own checks in one pass; SIGNOFF FAIL on the setup row of ``signoff/pending`` alone, then SIGNOFF OPEN with the row taken out (1b0a768), recorded
     - +0.0005 (slow corner; func, capture and mbist; -0.073 before the ECO)
     - 0.000
     - +0.032 (fast corner; func and mbist)
     - 0 (global route, 15.21% used)
     - 0 router violations; 0 of TM2.bR
     - 1.321 mm2 of cells, 76,839 logic cells, 54.42% routed
   * - release 1.5, cell 1's envelope with its own bound, ``make signoff`` of a clean checkout (``30_short_head.rst``)
     - 9964862
     - synthesis to closing ECO (one round), GDS, views and sign-off; SIGNOFF FAIL on one SRAM address pin's slew and one register clock pin's slew, with the top-layer tool row; own checks stopped before they ran
     - +0.051 (slow corner; func, capture and mbist; -0.956 before the ECO, one BIST collar register behind a 4.96 ns slew)
     - 0.000
     - +0.025 (fast corner; func and mbist)
     - 0 (global route, 15.27% used)
     - 0 router violations
     - 1.333 mm2 of cells, 78,291 logic cells
   * - release 1.5, run 33's database after a second ECO round (``30_short_head.rst``, section "Run 34")
     - 9964862 (ECO, GDS, views), 2b55d74 (sign-off, own checks)
     - second ECO round, GDS, views, sign-off and own checks; SIGNOFF OPEN with the top-layer tool row and the pending row for one register clock pin's slew (166.9 ps against 150 at typical), recorded
     - +0.066 (slow corner; func, capture and mbist; +0.051 before the second round)
     - 0.000
     - +0.025 (fast corner; func and mbist)
     - 0 (global route, 15.27% used)
     - 0 router violations; 0 of TM2.bR
     - 1.333 mm2 of cells, 78,291 logic cells, 54.74% routed
