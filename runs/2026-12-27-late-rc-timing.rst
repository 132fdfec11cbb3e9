Run late-rc-timing
==================

The final database of run ``fifth-pass-repair`` (RTL b7ac170, repair,
final and GDS stages of commit 3773b90) timed with the late kit release
by ``make late-rc-timing`` at commit 2972380, at 3 threads.
The release was derived from the installed kit by ``make late-release``.
The database was read only, and neither the flow nor sign-off ran.

Method
------

The target extracts the database once with the kit's rules and once with
the release's, each in a session of its own, and times each extraction
at SS and at FF in a session per corner, reading the SPEF before and
after the SDC as the repair stage does.
A first trial loaded both corners in one session, with sign-off's SPEF,
and read hold at SS as +14.2 ps against sign-off's +12.6 ps, because the
port budgets took another register.
With one corner a session the kit's extraction gives sign-off's figures
exactly.
Both extractions found 123,274 nets and 1,253,699 segments; with the
release 1,991,833 coupling capacitors were kept against 1,991,563, since
more of them pass the 0.1 fF threshold.

Each extraction took about 2 minutes and 1.6 GB, and each timing session
4.5 to 6 minutes and 4.8 GB.

Results
-------

.. code-block:: text

   figure                                        kit     late   shift  late path
   setup SS                                     +2.8    -33.8   -36.6  tns -168.1, 17 violators
   hold SS                                     +12.6    +15.1    +2.5  tns 0.0, 0 violators
   setup FF                                   +270.2   +258.3   -11.9  tns 0.0, 0 violators
   hold FF                                     +12.4    +12.5    +0.1  tns 0.0, 0 violators

   setup at SS, endpoints under +100 ps in both runs: 781, shift from -45.6 to -7.9 ps, median -30.8 ps
   hold at FF, endpoints under +50 ps in both runs: 18783, shift from -5.8 to +7.2 ps, median +0.5 ps

The worst path is still bank 2's check stage, from
``u_bank2.g_decode[6].u_decode.codeword[11]`` to ``u_bank2.s4_writes``.
Its data path grew from 1,099.0 to 1,133.1 ps, the launch clock from
557.9 to 571.0 ps and the capture clock from 444.1 to 454.4 ps.

===================================  ============  ============  =======
figure (ps)                          kit rules     late rules    shift
===================================  ============  ============  =======
setup at SS                          +2.8          -33.8         -36.6
setup at FF                          +270.2        +258.3        -11.9
hold at SS                           +12.6         +15.1         +2.5
hold at FF                           +12.4         +12.5         +0.1
bank 0 check stage, setup at SS      +24.5         -21.1         -45.6
bank 1 check stage, setup at SS      +23.1         -5.2          -28.3
bank 2 check stage, setup at SS      +2.8          -33.8         -36.6
bank 3 check stage, setup at SS      +27.4         -9.0          -36.4
bank 2 check stage, hold at FF       +19.1         +17.3         -1.8
setup endpoints failing at SS        0             17            
===================================  ============  ============  =======

Of the 20 worst setup endpoints at SS with the release, 17 fail.
Twelve are in the check stages of the four banks, and five are enables
on the issue side (the address clock gates of banks 0, 2 and 3, the gate
of victim entry 15 and an SRAM enable register of bank 3), each of which
lost 37 to 45 ps.

The banned-cell check passed on the final netlist and DEF of the run
(121,073 instances, 1,535,689 components with fill, no banned cell), the
netlist linked with the release's Liberty at SS, FF and TT, and the check
failed on its bad input as it must.

Not checked
-----------

The TT corner, mode ``shift``, slew and capacitance limits, power and IR
drop were not timed or analysed with the release.
The release's layer RC enters only the estimates of the flow stages,
which did not run.
Sign-off reads the installed kit and was not run on the release.
