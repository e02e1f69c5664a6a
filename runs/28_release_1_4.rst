Release 1.4, braking past a short segment
=========================================

Release 1.3 (run 26) held ``lb`` to the head's envelope only, whose target
is cell 1's ``e``. Within the braking reserve that envelope is the exit
target alone. Cell 1's ``e`` is cell 2's plus cell 1's allowance ``D``,
which the motion can shed only if it brakes inside cell 1. A motion that
enters a short cell 1 while it still speeds up reaches its peak at or after
that cell's end. In the reported job (``ACCEL`` 0x97AE, ``JERK_SHIFT`` 4, a
9-unit segment between moves of 717 and 46 units) the decisions of cycles
755 to 764 saw ``lb`` up to 40,844, whose square of 25,455 was within cell
1's ``e`` of 25,738, and the 46-unit LASER segment was entered at ``vv``
40,844 against its ``e`` of 25,312. The model raised::

    segment entered at vv 40844 (squared 25455) against e = 25312 at cycle 782

Of 2,000 random model jobs with segments of a few units, eight entered a
segment above its ``e``, by at most 3.5%.

Fix
---

``lb`` is also held to ``env1``, the envelope of cell 1's end:
``env1 = exit3 + (((amax >> 8) * (er + (L1 << 16))) >> 23)``, where
``exit3`` is cell 2's ``e`` (0 after a STOP cell 1 or with cell 2 empty).
``env1`` is left unclamped where ``er + (L1 << 16)`` is negative. Every
``e`` is at most the next ``e`` plus ``D``, and ``D`` is at most half the
envelope's slope, so ``env1`` also bounds the envelope of every later end.
Where ``env1`` is below 0, an ``lb`` whose square is 0 still passes. Without
that pass, a move at ``CREEP`` 0 into a zero-length STOP segment (random job
1,855 of the model's first sweep) held its velocity below one unit step per
cycle and never ended. Where ``er`` is 0 or more, ``env1`` is at least the
head's envelope, so the check is taken for a negative ``er`` only, where the
head's envelope leaves its multipliers unused. Stage 2 then feeds them
``er + (L1 << 16)`` in place of ``er``, and stage 3 sets the target to
``exit3``, less ``A << 14`` where that sum is negative too (the products
take it as a 37-bit wrap). The model raises an error wherever ``env1`` is
below the head's envelope with ``er`` at 0 or more.

The model follows the same law. The reported job now enters the LASER
segment at ``vv`` 38,673 (squared 22,821) and ends in 2,919 cycles. 20,000
random model jobs (``CREEP`` 0 to 0x8000, ``JERK_SHIFT`` 0 to 15, moves of
up to 5,000 units an axis) and 40,000 jobs of moves of up to 2,000 units an
axis at ``JERK_SHIFT`` 2 to 7 entered no segment above its ``e``, and none of
them stood still for 10,000 cycles. Against release 1.3's law, the same 2,000
jobs that both laws finished took as long at ``JERK_SHIFT`` 0 to 6 (the
worst 2.7% longer), and up to 1.84 times as long at 10 and 12.

Bench
-----

Three cases join the ``entry`` run:

=======================  =======  ==================================  ==================================
case                     cycles   on release 1.3's RTL                with the part named taken out
=======================  =======  ==================================  ==================================
``short_cell_entry``     2,919    56 of 95 frames differ              clamped ``env1``: 62 of 95 differ
``short_cells_entry``    3,262    72 of 105 frames differ             clamped ``env1``: 69 of 105 differ
``zero_floor_join``      945      passes                              no pass at a square of 0: stops 1
                                                                      unit short, STATUS 0x0101
=======================  =======  ==================================  ==================================

``short_cells_entry`` has cell 1 and cell 2 of 3 and 4 units, so its peak
can fall two ends beyond the head's, which a clamped ``env1`` does not
cover. ``zero_floor_join`` guards the pass at a square of 0 only. The
last column was run on the first form of the mend (75f8cb6) and again on
the final RTL (1e22552), with the same result. The final form gives the
same frames and pulses as the first in every generated case, and the same
result in each of 2,000 random model jobs. Of release 1.3's generated cases
only ``workload`` changed (6,018 motion cycles against 6,023), and it keeps
its 12-cycle pulse intervals.

Runs 28 to 30
-------------

Run 28 laid out the first form (75f8cb6), which had its own 40-bit ``er``
for cell 1, three products of it and 243 flops. Synthesis gave
``profile_gen`` 216,597 um2 against 171,833 in run 26, and global route put
the core at 55.56%, over the 53 +- 2% band (run 26: 53.72%)::

    FAIL utilization: 55.56% (cells 1.3624 mm2, SRAMs 0.6502 mm2 over 3.6225 mm2), band 53.0 +- 2.0

It was stopped in detailed routing. Run 29 (4161b17) took ``A * er`` from
the head's products and added a 16 x 21 multiplier for ``A * L1``.
``profile_gen`` came to 204,132 um2 and detailed placement to 52.05%
(run 26: 50.51%), so it was stopped in the clock tree.

Run 30 laid out the final form of the law (5dc2f16): ``profile_gen`` at
180,627 um2, 51.05% after detailed placement and 54.35% after global route
(0 overflow, 15.08% of the resources). Detailed routing ended with 0
violations, but the profile generator's one-cycle update loop missed setup
at 182 endpoints, none of which the mend touched::

    setup_end func slow u_core/u_profile_gen/a_minus[21]$_DFF_PN1_/D -0.522339

The path runs from ``v[2]`` through the 40-bit clamp compares of ``v + a'``
to the clamp flag, which cleared the acceleration by the loads of eleven
registers: about 200 inputs, reached through four buffers, 1.42 ns from the
last compare to ``a_minus[21]``. In run 26 the same endpoint had +0.350 ns,
with a data path 0.82 ns shorter after a different synthesis and placement
of the same loop. The closing ECO brought the loop to -0.466 ns only (15
changes), and the run was stopped while it wrote the views.

The clamp now clears the acceleration through one flop (``zeroed``), which
is applied where the acceleration and its derived values are read
(1e22552). That takes the fanout off the end of the loop, for a 2:1 select
ahead of the jerk mux. The model is unchanged, and every bench run passes.

Run 31
------

``make signoff`` of a clean checkout of 1e22552, with the default threads
(eight for the flow, four for the ECO, eight for sign-off) and
``REPORT_RUN`` naming run 31, in one pass. ``profile_gen`` synthesized to
187,300 um2. Synthesis to detailed placement took 5 minutes, the clock tree
5, global routing 5 (0 overflow, 15.21% of the resources, 5.21 m of wire)
and detailed routing 28, ending with 0 violations. The update loop met.
Before the ECO, setup missed at 12 ``er2`` endpoints of decision stage 2::

    setup_end func slow u_core/u_profile_gen/er2[21]$_DFF_PN0_/D -0.101359

That path runs from the ``JERK_SHIFT`` register through the reserve's
shift, the sums of ``er`` and ``er + (L1 << 16)`` and ``er``'s sign, which
selects between them for 37 register inputs through three buffers. The
closing ECO sized three cells and took out one buffer (estimate -0.019 ns),
and after routing::

    mode     corner     setup     after      hold     after
    func     slow      -0.101    -0.047     0.202     0.202
    func     fast       4.690     4.707     0.034     0.034
    shift    slow       0.276     0.279     0.202     0.202
    capture  slow      -0.101    -0.047     0.202     0.202
    mbist    slow      -0.101    -0.047     0.202     0.202
    detailed_route: 0 violations at the end
    FAIL eco: setup in func at slow is -0.047 ns

Sign-off (``signoff`` 1.6d)::

    FAIL  slack        81 of 84 items passed
            fail setup/func/slow_1p08V_125C: -0.047221 ns (at least 0), u_core/u_cfg_regs/jerk_shift_q[1]$_DFFE_PN0P_/Q to u_core/u_profile_gen/er2[34]$_DFF_PN0_/D; 10 of 15894 endpoints miss, by 0.1891 ns in all
    OPEN  routing      5 of 6 items passed
            fail top_layer: 42 nets above Metal5: clk on TopMetal2 at 1426.000 2585.000 um, ...
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL vireo (not signed off): 26 passed; failed: slack; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passes, among them clocks (41 of 41), electrical (37 of
37), equivalence (6 of 6), the bench (17 of 17), 24 of 24 gate-level runs,
coverage (1,409 lines and 732 branches), mutants (29 of 30 caught, 2 more
proved equivalent, control 20 of 20), crossings (13 of 13), DRC (591 rules
and density), LVS (26 of 26, 495,852 instances and 92,238 nets), antennas,
IR drop and the goals. The top-layer row was tried again and counts the
same 42 bond-pad nets. The survivor is the mutant listed since run 26, bit
2 of ``a_plus`` inverted where a negative acceleration relaxes, now at
``rtl/profile_gen.v`` line 147.

=================================  ==========  ==============================
figure                             run 26      run 31
=================================  ==========  ==============================
setup, slow, func (ns)             +0.041      -0.047 (``er2``, stage 2)
setup, slow, shift (ns)            +0.106      +0.279
hold, fast (ns)                    +0.023      +0.034 (``vec_data[3]``)
port skew, capture (ns)            0.362       0.346
clock pin slew, typical (ps)       93          84
logic cells                        76,118      76,839
scan flops                         7,475       7,580
utilization, routed                53.73%      54.42%
power on the workload (mW)         113.9       114.8
IR drop, func, VSS                 0.943%      0.952%
IR drop, capture, VSS              1.608%      1.342%
current density, worst (capture)   66.4%       62.3%
=================================  ==========  ==============================

Own checks on the same database, all passing:

* scan shift through all eight chains (937 to 958 flops), 8,428 bits, 0
  errors; scan capture, 0 errors; four-state, 17 of 17 output bits known;
* March C- on the final netlist: 5,127 cycles, fail map 0;
* utilization 54.42% (53.10% over the whole core), hold cells 0.83% of
  cell area;
* IR drop: shift 0.594% (VSS), mbist 1.217% (VSS), capture 1.342% (VSS)
  and 1.042% (VDD);
* current density at 1.25 times, worst Metal1: capture 62.3%, func 57.0%,
  mbist 53.8%, shift 24.6%, against 70%;
* layers (91,404 nets, 1,284,309 shapes, none above Metal5 outside the pad
  cells), all 79 floorplan items, and the scan protocol (3 patterns, 22,692
  unloaded bits and 51 strobed outputs equal to the RTL, 0 failures).

The capture workload's drop, which missed at 1.608% in run 26, came to
1.342%. That workload is one random chain load, so its current follows
the bits that the load leaves in the SRAM enables and elsewhere, and the
two runs' splits were not compared.

What is open
------------

* Setup at the slow corner, -0.047 ns on 10 ``er2`` endpoints, listed in
  ``signoff/pending``. A register stage ahead of the select by ``er``'s
  sign, or a written multicycle from the planning registers, which change
  only while the motion is idle, was not tried.
* Sign-off's top-layer row, a 'tool:' row.
* The surviving mutant above.
* At a large ``JERK_SHIFT``, jobs of short segments take longer than with
  release 1.3's law, and stops take longer than with release 1.1's.
