Electrical repair at global route
=================================

The flow of run 11 with one more step: ``make grt-repair`` (commits 79c1fa4,
0545bad, 0bc15f2), which ran ``repair_design`` twice on the global routes'
parasitics in a session of its own on ``5_1_grt.odb`` and routed the
touched nets again. Clean clone, seven flow threads, beside run 11. The
stages up to the tree were built at 79c1fa4 and are the same as run 11's
figure for figure (mode hold FLW-1030 lines equal); global routing failed
twice as a hook inside the stage and ran from there as the separate step
(see below). Sign-off ran on the routed database for slack, clocks and
electrical only (``signoff run --only slack,clocks,electrical``), since a
whole run would not have ended in this session; drc, lvs and the rest were
not run on it.

What the run showed
-------------------

As a hook at the end of the global route stage, ``repair_design`` stopped
both times, once inside an incremental routing session and once before it::

    [ERROR EST-0104] inconsistent parasitics state
    Error: global_route.tcl, 121 EST-0104

The stage had just inserted antenna diodes. In a session of its own on the
stage's database the step ran in 5 minutes::

    [INFO RSZ-0034] Found 20 slew violations.
    [INFO RSZ-0035] Found 49 fanout violations.
    [INFO RSZ-0036] Found 15 capacitance violations.
    [INFO RSZ-0038] Inserted 117 buffers in 74 nets.
    [INFO FLW-1050] Electrical repair at global route: 96 slew and 30 capacitance violations before, 17 slew and 18 capacitance after.

(the counts include the 17 output pads' outside pins.) At sign-off the
slew and capacitance misses fell, but functional setup, which run 11 met,
now misses::

    setup/func/slow_1p08V_125C: -0.45125 ns, u_core/u_intake/u_cosine/count[0]$_DFFE_PN0P_/Q to u_core/u_intake/u_cosine/accel[19]$_DFFE_PN0P_/D; 14 of 15480 endpoints miss

The path runs through two buffers that the step put in, named by its
fanout repair, each a ``sg13g2_buf_1``, 1.6 ns between them::

     5  163.8001    1.0349    0.8207    5.5397 ^ fanout29604/X (sg13g2_buf_1)
     8   87.5505    0.5560    0.7862    6.3259 ^ fanout29603/X (sg13g2_buf_1)

Which of the 49 fanout violations were real was not traced: the repair
counts the SRAMs' antenna diodes as fanout, and sign-off does not. The
second pass upsizes only drivers over their slew limit, and these two are
within the core cells' 2.5 ns.

Decision
--------

The step left the flow (commit 7762f21): it trades 0.475 ns of functional
setup for 8 slew and 6 capacitance pins. A repair of slew and capacitance
alone, without the fanout repair, or an ECO on the routed database with the
extracted parasitics, is still to be tried.

Figures
-------

.. list-table::
   :header-rows: 1

   * - item (sign-off)
     - run 11
     - run 13
   * - setup, func and mbist, slow
     - +0.024 ns
     - -0.451 ns, 14 endpoints
   * - slew at slow, pins over
     - 14, ``A_BIST_EN`` 1.706 ns (limit 1.0)
     - 6, ``u_field_corr/_6165_/B`` 2.742 ns (limit 2.507)
   * - capacitance at slow, pins over
     - 10, ``xy_3`` ``A_DOUT[7]`` 160.6 fF (limit 64)
     - 4, ``z_capture[62]`` 369.8 fF (limit 300), ``xy_2`` ``A_DOUT[24]`` 81.4 fF
   * - port skew, capture
     - 0.514 ns
     - within 0.5 ns
   * - output setup, shift and capture, slow
     - -1.237 ns
     - -1.213 ns
   * - output hold, func fast; shift and capture fast
     - -0.245 ns; -0.396 ns
     - -0.228 ns; -0.400 ns
   * - hold cells, utilization (own checks)
     - 0.93%, 57.97%
     - 0.92%, 58.00%
   * - detailed routing with antenna rounds
     - 1 h 49 min, 0 violations
     - 1 h 45 min, 0 violations
