Release run
===========

``make signoff`` from a clean clone of commit 1fc7b9d, with eight flow
threads and eight ECO threads and the run's name for the report by mode::

    make signoff ECO_THREADS=8 NUM_CORES=8 REPORT_RUN='run 17, the release run, make signoff of 1fc7b9d'

and then ``signoff run signoff/vireo.toml --release`` on the same database
with its own output folder. This run is release 1.0. Every stage ran in
one pass, from synthesis through the ECO, the sealed GDS, the views, the
sign-off run and the own checks, and ``make signoff`` exited 0. The name
given in ``REPORT_RUN`` is the one in the header of the report by mode.

Without ``REPORT_RUN`` on the command line, the same command from a clean
checkout of 1fc7b9d fails in its last step after every check has passed,
and exits 2::

    report-by-mode FAIL: REPORT_RUN names no run, for example REPORT_RUN='run 14'

``flow/checks.mk`` set an empty default before the Makefile's default to
the commit could apply. The default is now set once, in ``flow/checks.mk``,
to ``make signoff of`` and the checkout's commit, so the release command
runs as documented from the commit that made that change on. Without
``REPORT_RUN``, the step now names the checkout (``make -n report-by-mode``
at 26769be)::

    python3 flow/report_by_mode.py --signoff build/signoff/vireo --power build/power \
        --run "make signoff of 26769be" --own-run "make signoff of 26769be" --out doc/report_by_mode.rst

and with the default taken away (``REPORT_COMMIT=``, as outside a git
checkout) it still fails with the message above. The step itself has not
run on a sign-off folder since the change, because no sign-off folder of
release 1.0 was at hand on the machine that made it.

The flow stages, the ECO scripts and the RTL are those of run 16, which
was pieced together from three commits. Run 17 shows that the checkout
alone rebuilds it: global routing used 14.39% of the resources, the ECO
measured the same slack before and after its edits, and the recorded
figures in ``signoff.csv`` came out unchanged.

What the run showed
-------------------

Detailed routing ended with 0 violations after two antenna rounds, and
the antenna check found 0 nets. The ECO took one round of 36 minutes::

    mode     corner     setup     after      hold     after
    func     slow      -0.172     0.072     0.186     0.186
    func     fast       4.883     4.883     0.005     0.006
    shift    slow       0.092     0.095     0.186     0.186
    capture  slow      -0.172     0.072     0.186     0.186
    mbist    slow      -0.172     0.072     0.186     0.186
    detailed_route: 0 violations at the end
    run time: 36 min
    PASS eco

Sign-off gave OPEN, with the top-layer tool row as the only open item::

    OPEN  routing      5 of 6 items passed, 1889 s
    PASS  drc          3 of 3 items passed, 3521 s
    SIGNOFF OPEN vireo (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The release run fails on the same item, since a release allows nothing
open. Its record check passes against the committed figures::

    FAIL  routing      5 of 6 items passed, 2425 s
    SIGNOFF FAIL vireo (not signed off): 28 passed; failed: routing; not applicable: lock, frozen, rebuilt, levels, faults

The failing item counts the 42 port shapes on the TopMetal2 bond pads::

    fail top_layer: 42 nets above Metal5: clk on TopMetal2 at 1426.000 2585.000 um, head_clk on TopMetal2 at 2585.000 2311.000 um, ...

.. list-table::
   :header-rows: 1

   * - figure
     - run 16
     - run 17
   * - setup, slow, func/capture/mbist (ns)
     - +0.072
     - +0.072
   * - setup, slow, shift (ns)
     - +0.095
     - +0.095
   * - hold, fast (ns)
     - +0.006
     - +0.006
   * - clock pin slew at typical (ps)
     - 128
     - 128
   * - capture port skew (ns)
     - 0.335
     - 0.335
   * - IR drop, func, VSS (%)
     - 0.958
     - 0.958
   * - power (mW)
     - 113.8
     - 113.8
   * - DRC markers (main deck and density)
     - 0
     - 0
   * - LVS
     - 26 of 26
     - 26 of 26
   * - utilization, routed
     - 52.90%
     - 52.90%

The own checks passed on the same database: scan shift (8,154 bits, 0
errors), four-state (17 of 17), scan capture (7,374 flops, 0 errors),
March C- on the final netlist (5,127 cycles, fail map 0), utilization
52.90%, hold cells 0.82%, IR drop in shift (0.569% VSS), capture (1.225%
VSS) and mbist (1.233% VSS), current density (worst 52.4% at 1.25 times,
capture, Metal1 VDD), the layer check, the floorplan check and the scan
protocol (0 protocol failures). The views were written and read back: the
LEF with 46 pins, three Liberty views with 71 arcs each, the SPEF of each
corner on the netlist with every loaded net of 86,532 annotated, the five
SDC files and the GDS with 317 cells on 58 layers.

Open and noticed
----------------

* The top-layer item stays open, so release 1.0 is not signed off.
* The sign-off clock slew item covers the 7,379 register clock pins and
  leaves out the nine SRAM clock pins. An own session on sign-off's
  typical extraction and SDC gives the same worst register pin (128.1 ps,
  ``laser_toggle``) and 170.9 and 165.6 ps at the clock pins of ``u_z_0``
  and ``u_xy_3``, under the SRAMs' Liberty limit of 476 ps. This explains
  the difference noted in run 16.
* The own checks ran after the sign-off run, and the release run ran beside
  them on the same database.
