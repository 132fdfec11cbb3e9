Run eco-views
=============

The hand-off views and the project's own checks of the ECO build, on the
final database of run ``eco-trial`` (the late release taken on the layout
of run ``fifth-pass-repair``) with the release of that run.
The views were written by ``make views`` with the script and rules of
commit 0d655d1, and the checks are those of ``make eco-own-checks`` at
commit c846a81, run with three threads.
No sign-off run judged the views.

Views
-----

Each view took an OpenROAD session of its own, with the release's
Liberty and extraction rules.

==========================  ===========  =======  =========
file                        bytes        session  peak
==========================  ===========  =======  =========
``snoop_filter.lef``        79,738       64 s     2.1 GB
``snoop_filter.v``          14,892,201
``snoop_filter.SS.spef``    265,967,901  208 s    4.0 GB
``snoop_filter.SS.lib``     256,810
``snoop_filter.FF.spef``    265,967,901  199 s    4.1 GB
``snoop_filter.FF.lib``     255,929
``snoop_filter.func.sdc``   160,789      173 s    5.4 GB
``snoop_filter.shift.sdc``  154,034      144 s    4.3 GB
``snoop_filter.gds``        275,677,342  copy
==========================  ===========  =======  =========

The two SPEF files differ only in their header, since the release has
one set of rules.
No path from an input port reaches a macro pin, and none from a macro
pin reaches an output port (``find_timing_paths`` at SS), so no arc of
the timing models passes through a macro.

Drivers in the timing model
---------------------------

The views script used to read ``constraints/func.sdc`` and then give every
input ``set_drive 0`` before ``write_timing_model``.
On the test netlist of the banned-cell check, a model written that way
was identical to one written with the SDC's driving cells, and one written
without them differed, so ``set_drive 0`` does not remove a driving cell.
The model now reads the SDC with its ``set_driving_cell`` commands left
out (two commands, for the clocks and for the other inputs).

Both models at SS on this database, from the same SPEF:

=====================================  ===============  ================
arc (ps)                               ``set_drive 0``  drivers left out
=====================================  ===============  ================
``clk`` to ``snoop_ready``, 2.88 fF    969.15           956.29
``hclk`` to ``hrdata[0]``, 2.88 fF     1,142.06         1,122.01
``snoop_valid`` setup                  -39.29           -35.55
``snoop_valid`` hold                   424.34           417.73
``snoop_addr[18]`` setup               -186.12          -232.18
``snoop_addr[18]`` hold                401.06           443.67
``hsel`` setup                         -152.91          -141.56
=====================================  ===============  ================

Every clock-to-output arc loses the clock driver's delay, 12.86 ps for
``clk`` and 20.05 ps for ``hclk``.
The setup and hold arcs move by the clock driver's delay less that of the
input's own driver, which grows with the input's load (10.45 fF on
``snoop_addr[18]``, whose setup falls by 46.07 ps).
The model's pin capacitance includes that load, so the tile's timer
charges its own driver with it.

Own checks
----------

==================  ===========================================  ======================================
check               ECO build, release's files                   start, kit's files (fifth-pass-repair)
==================  ===========================================  ======================================
banned cells        pass, 0 of 121,073 instances, links at SS,   not run
                    FF and TT
SLVT share          pass, 0.02% (27 instances)                   not run
scan shift          pass, 2,061 bits over 8 chains, no error     not run
unknown outputs     pass, none on the RTL or the netlist         not run
idle power          fail, 15.95%: idle 3.491 mW (cells 1.944),   fail, 16.13%: idle 3.446 mW (cells
                    workload cells 21.891 mW                     1.899), workload cells 21.364 mW
==================  ===========================================  ======================================

.. code-block:: text

   ratio 15.95% against 15%, 407786 pins annotated, 1097 open outputs propagated, parasitics extract, Liberty build/late_release/lib/NLDM
   POWER FAIL idle power is 15.95% of the workload's standard-cell power

The idle power miss is that of the tree of run ``fifth-pass-repair``,
which the tree of run ``sixth-pass`` cures (14.57%).
The banned-cell check failed on its bad input as it should.
The frozen level's checks and both sign-off runs were not run here.
