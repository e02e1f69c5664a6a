Run 33, braking past a short head
==================================

Release 1.4 tested the envelope of cell 1's end with the head's bound
``lb``, held to the head's ``vc``. A 1-unit head at vc 6,554 ahead of a
2-unit cell 1 at vc 13,108 (``ACCEL`` 0xC0B0, ``JERK_SHIFT`` 2) then passed
both envelopes while the motion still sped up. Once the motion was inside
cell 1 the first brake was decided, but the velocity peaked at vv 7,383 and
could not fall within the 2 units, and the next segment was entered above
its ``e``. The model of release 1.4 reports::

    segment entered at vv 5167 (squared 407) against e = 384 at cycle 619

The cause is the bound itself. The velocity never exceeds the ``vc`` of the
segment it runs in, so the head's ``vc`` bounds a peak inside the head, but
a peak in cell 1 is bounded by cell 1's ``vc``, and one beyond cell 1 by the
``vc`` of a later segment.

Fix
---

Cell 1's envelope takes its own bound, ``lbf = min(reach >> 16, max(vc,
vc1))``, and its own reserve ``er1`` from ``rem + (L1 << 16)`` (9964862).
While the reserve at ``lbf`` ends inside cell 1 the motion covers at most
``lbf`` per cycle, so it cannot pass cell 1's end and ``lbf`` bounds the
peak. Where ``lbf`` is held to that ``vc`` and ``er1`` is negative, no bound
below the reach is known, and the brake is taken unless the reach squares
to 0. Every generated case but the new ones is unchanged.

A second square of ``lb`` would cost three 10 by 10 multipliers, and
release 1.4 stood at 54.42% against the 55% edge of the utilization band.
The generator therefore squares once, in stage 3, ``lbf`` for a negative
``er`` and ``lb`` otherwise. An unheld ``lb`` equals ``lbf``, and a held one
squares to the head's ``vc2``. Cell 1's ``cap2`` is at most the head's
``vc2``, so exit2 is too, and the two are equal only where exit2 is cell 1's
``cap2`` and that ``cap2`` is the head's ``vc2``. The intake now sets a flag
where ``cap2`` is the previous segment's ``vc2``, and the planner carries it
with each segment. The model raises an error should exit2 ever exceed the
head's ``vc2``, and its test forces exit2 to 0xFFFFFF to see the check fail.
The reserve shift ``k + 1`` became a register, which took the adder and the
``JERK_SHIFT`` register's wire off the ``er2`` paths.

The bench's ``entry`` run plays two new cases. On release 1.4's RTL::

    BENCH FAIL cycle 138121: short_head_entry: 37 of 120 frames differ from the model
    BENCH FAIL cycle 147351: slow_pair_entry: 8 of 62 frames differ from the model

``short_head_entry`` is the job above, now entered at vv 2,373 (squared 85).
``slow_pair_entry`` has a head and cell 1 whose ``vc`` squares to 0 ahead of
a faster STOP segment, so only the brake taken where ``lbf``'s reserve
passes cell 1's end changes it. The RTL with that brake taken out fails it
with the same 8 frames, and the mended RTL passes all 12 bench runs.

In 100,000 random model jobs (``JERK_SHIFT`` 0 to 9, segments of 1 to 2,000
units) neither law entered a segment above its ``e``, so these jobs do not
show the defect. The mended law changed the length of 551 of them: 293 took
longer, by at most 30.9%, and 258 less, by at most 11.7%. All jobs together
took 0.001% longer. 65 jobs ran out of 400,000 cycles and 21 planners did
not settle under both laws.

Run 33
------

Run 33 is ``make signoff`` of a clean checkout of 9964862, with the
default threads and one ECO round, in one pass. Synthesis put
``profile_gen`` at 199,474 um2 against 187,300 in run 32, and the design at
1,773,366 um2 before placement against 1,759,358. Global routing gave 0
overflow, 15.27% of the resources and 5.24 m of wire, and detailed routing
ended with 0 violations. Before the closing ECO the profile generator's
paths met setup, and one BIST collar register missed, behind a net of
4.96 ns slew::

    setup_end func slow u_core/u_field_corr/u_collar_xy_2/fail_q$_DFFE_PN0P_/D -0.955966
    violation func slow slew signal u_core/u_field_corr/_6327_/Y 2.5074 4.9609

The ECO sized eight buffers for slew and capacitance, sized eleven cells
for setup (the collar's nor4 among them) and moved five register clock pins
to leaves. Its routing needed one antenna diode and a second pass, and
took 76 minutes. After it, setup was +0.051 ns at the slow corner, but the
rerouted address net of one SRAM went over its slew limit::

    violation func slow slew signal u_core/u_field_corr/u_xy_0/u_macro/A_ADDR[2] 0.5952 0.6043
    FAIL eco: 1 pins over the slew limit on signal nets at slow

Sign-off of that database failed on this pin and on one register clock
pin::

    FAIL  electrical   33 of 37 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core/u_field_corr/u_xy_0/u_macro/A_ADDR[2] 0.6043 ns (at most 0.5952)
    FAIL  clocks       37 of 41 items passed
            fail slew/func/typ_1p20V_25C: 168.42 ps (at most 150), u_core/u_clk_rst/laser_toggle$_DFF_PN0_/CLK; 1 of 7628 pins over
    SIGNOFF FAIL vireo (not signed off): 25 passed; failed: clocks, electrical; open: routing; ...

The own checks of run 33 were stopped before they ran, in favour of run 34.

Run 34
------

Run 34 is run 33's database after a second ECO round, the round that
``ECO_ROUNDS=2`` adds on the first round's output. It ran in a copy of run
33's build folder, as the ECO stage runs it (round 1's folders moved to
``eco_round1``, then ``make eco-round ECO_FROM=eco_round1``), with the
final database's checksum file written as for ``ECO_ROUNDS=2``. ``make
signoff ECO_ROUNDS=2`` at 9964862 then made the GDS and the views, and
sign-off and the own checks ran at 2b55d74, which adds the pending row for
the clock pin. A pass of ``make signoff ECO_ROUNDS=2`` from a clean
checkout, which would run both rounds, was not made. The second round
sized the SRAM address net's buffer and two cells on setup paths, and
routed with 0 violations in 40 minutes::

    [INFO FLW-0981] u_core/u_field_corr/u_xy_0/net29906: sized sg13g2_buf_4 to sg13g2_buf_8
    [INFO FLW-0987] Setup at slow: 0.051 to 0.066 ns, 2 changes, 0 of them buffers taken out.
    PASS eco

The clock pin is on a tree net that a 16-drive buffer at (1792.8,
2022.3) drives to two clock toggle registers and a load cell. The laser
toggle sits at (2065.9, 1512.0), about 780 um away. The net has no leaf
buffer, and the ECO moves register clock pins only on nets with a leaf, so
neither round touched it. Its row is in ``signoff/pending``.

Sign-off of run 34 at 2b55d74, with ``--record``::

    PASS  electrical   37 of 37 items passed
    PASS  slack        84 of 84 items passed
    OPEN  clocks       37 of 41 items passed
            fail slew/func/typ_1p20V_25C: 166.88 ps (at most 150), u_core/u_clk_rst/laser_toggle$_DFF_PN0_/CLK; 1 of 7628 pins over [open: ...]
    OPEN  routing      5 of 6 items passed
    SIGNOFF OPEN vireo (not signed off): 26 passed; open: routing, clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

The pending row at 2b55d74 gives run 33's 168.4 ps for the clock pin, and
a later commit puts in run 34's 166.9 ps. Setup at the slow corner is
+0.066 ns in func, capture and mbist, in the planner's cell recursion
(``g_cell[8]`` ``valid`` to its ``e[4]``). The profile generator's update
loop holds +0.067 ns, its ``er2`` paths +0.113 ns and decision stage 1
+0.222 ns. Every other check passes, among them the bench (17 of 17), 24
of 24 gate-level runs, coverage (1,440 lines and 742 branches), mutants
(29 of 30 caught, 2 more proved equivalent, the survivor now at
``rtl/profile_gen.v`` line 152), DRC (591 rules and density) and LVS (26 of
26, 495,468 instances and 93,265 nets).

=================================  ==========  ==========  ==========
figure                             run 32      run 33      run 34
=================================  ==========  ==========  ==========
setup, slow, func (ns)             +0.0005     +0.051      +0.066
setup before the ECO (ns)          -0.073      -0.956      +0.051
setup, slow, shift (ns)            +0.335      +0.142      +0.144
hold, fast (ns)                    +0.032      +0.025      +0.025
SRAM pin slew over the limit       0           1           0
clock pin slew, typical (ps)       92          168.4       166.9
port skew, capture (ns)            0.351       0.311       0.314
logic cells                        76,839      78,291      78,291
cell area (mm2)                    1.321       1.333       1.333
power on the workload (mW)         114.8       114.7       114.7
IR drop, func, VSS                 0.952%      0.940%      0.940%
=================================  ==========  ==========  ==========

Own checks on run 34's database, all passing:

* TopMetal2 space: 145 polygons, 139 of them wider than 5 um, 0 of TM2.bR;
* scan shift through all eight chains (915 to 973 flops, 4.0% from the
  mean), 8,625 bits, 0 errors; scan capture, 0 errors; four-state, 17 of 17
  output bits known;
* March C- on the final netlist: 5,127 cycles, fail map 0;
* utilization 54.74% (53.41% over the whole core), hold cells 0.83% of
  cell area;
* IR drop: shift 0.595% (VSS), mbist 1.217% (VSS), capture 1.358% (VSS)
  and 1.033% (VDD);
* current density at 1.25 times, worst Metal1: capture 65.0%, mbist 57.0%,
  func 42.8%, shift 27.7%, against 70%;
* layers (92,477 nets, 1,301,835 shapes, none above Metal5 outside the pad
  cells), all 79 floorplan items, and the scan protocol (3 patterns, 22,827
  unloaded bits and 51 strobed outputs equal to the RTL, 0 failures).

They ran as ``make signoff`` runs them, but side by side rather than one
after the other, once the sign-off run had ended.

What is open
------------

* Sign-off's top-layer row, a 'tool:' row.
* The register clock pin of the laser toggle, 166.9 ps at typical against
  150 ps, a pending row. A buffer beside it, or a placement region that
  keeps the clock toggles near their tree buffer, was not tried.
* Release 1.5 was not made by one pass. ``make signoff ECO_ROUNDS=2`` of a
  clean checkout of 9964862 would run both ECO rounds, and run 34 took the
  first from run 33's build folder instead.
* The surviving mutant, bit 2 of ``a_plus`` inverted where a negative
  acceleration relaxes (``rtl/profile_gen.v`` line 152).
* The random model jobs do not reach the defect, so the mend rests on the
  two cases and on the argument in the interface. No proof of that
  argument was run.
