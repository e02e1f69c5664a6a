Release 1.1 ECO, first run
==========================

The functional ECO of release 1.1 on release 1.0's final database. The
database was rebuilt first from the checkout (``make final`` with eight flow
and eight ECO threads), and its closing ECO measured what run 17 measured:
setup from -0.172 to +0.072 ns at the slow corner, hold +0.006 ns at the fast
corner, 0 router violations. Then ``make eco11`` ran with twelve threads on
the patched copy of commit 0e9492b.

Changed registers and cones
---------------------------

``eco/cones.py`` compared the release netlist with the patched one::

    7382 registers: 2424 with the same cone, 508 differ on 65536 random vectors, 103 more on the
    same buses; of 601 other registers in their modules z3 proved 556 equal and 0 different and
    left 45 undecided (10 s each); 3746 elsewhere agree on every vector; 611 changed
    6165 cells in the copied cones

The 611 registers are the ones the patch changes: ``v``, ``vv_k``, ``s``,
``rem``, the acceleration terms and ``rise``/``fall`` of the profile
generator, ``step`` and ``marking`` of the pulse path, and ``ACCEL``,
``SPACING``, the ``SPEEDn`` registers, the reload strobe and ``CFG_REFUSED``.
The 45 undecided registers are squares and products in the profile
generator's decision stages, which the patch does not touch. A first version
of the script simulated 4,096 uniform vectors only and found no changed
register in the register file, since a refused value is one word in 2^16;
the bus values and z3 were added for that reason.

Edit and legalization
---------------------

::

    [INFO FLW-1110] 6165 cells copied, 611 register inputs moved.
    [INFO FLW-1111] 4733 cells, 1 antenna diodes and 4733 nets swept; 971 nets lost a load.
    [INFO FLW-1113] 6165 new cells placed beside their logic.
    max displacement           54.2 u
    delta HPWL                    1 %
    [INFO FLW-1000] 6165 cells new, resized or moved; wires of 1108 of their 7273 nets removed.

Every other cell stayed locked. The new cells moved 0.5 um on average from
the centre of the cells they join.

Routing
-------

The release's ECO routing script (``flow/eco.tcl``) routes the edited nets
with ``global_route -end_incremental``. On the 7,273 nets of this edit that
call was still in the router's maze passes after 45 minutes on one thread,
and was stopped. A test session on the same database showed the cause: a
new session's global router holds no route of the nets that already have
wires (demand 0 on every layer), and ``flow/eco.tcl`` never sets the flow's
routing layers, which the release's closing ECO did not need for its few
dozen nets. With the layers set and a plain ``global_route`` before the
edit, the incremental pass again sat in maze passes after eight minutes.

``eco/route.tcl`` is the release's script with the flow's layers and
adjustments set after reading the database and a plain global route of the
nets without wires in place of the incremental one, bounded at 30
congestion passes. It routed the edited nets in about seven minutes::

    Total          2940673        146336            4.98%             3 /  0 / 33

The overflow of 33 is on Metal3 and Metal5, in a grid that holds only the
edited nets. Detailed routing took about 20 minutes, from 13,112 violations
after the first pass to 0.

Antennas
--------

The antenna check then named 38 nets (43 gate pins), and ``repair_antennas``
stopped the session with a segmentation fault::

    [INFO GRT-0006] Repairing antennas, iteration 1.
    [INFO GRT-0012] Found 38 antenna violations.
    Signal 11 received
     2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
     3# grt::RepairAntennas::setDiodeLoc(...)

Its global router had been set up again with no nets (minimum degree
2147483647), so the repair ran without routes. ``eco/route.tcl`` now ends
after detailed routing and writes the routed database, and
``eco/antennas.tcl`` repairs antennas in a session of its own: a diode beside
every gate pin that the check names, the diodes alone legalized, the nets
routed again, three rounds at most. On the routed edit of the second
attempt (detailed routing 13,112, 4,929, 5,107, 215, 4, 1, 1 and 0
violations) it took two rounds::

    [INFO FLW-1122] Round 0: 43 gate pins on 38 nets, 43 diodes in all.
    [INFO FLW-1122] Round 1: 2 gate pins on 2 nets, 45 diodes in all.
    [INFO ANT-0002] Found 0 net violations.

and detailed routing ended with 0 violations after each round. Fill went
back in, and the flow's final report and GDS merge wrote the edited
database (``build/eco11/work/results/ihp-sg13g2/vireo/base/6_final.odb``).

Open
----

* The release's closing ECO on the edited database (``make eco`` with
  ``ECO_WORK=build/eco11/work``, the last step of ``make eco11``) has not
  run, so slew, capacitance, hold and setup of release 1.1 are not yet
  measured or repaired.
* No GDS with seal ring and fill, no view, no sign-off run and no own check
  of release 1.1 exists yet, so none of the targets of
  ``signoff/vireo_eco.toml`` is measured.
* ``make eco11`` has not yet run in one pass with the present scripts: this
  run reached the edited database in three sessions (edit and routing, the
  antenna session, the final report), started by hand after the fixes
  above.
