Layout R12 and its kit-update ECO, release 1.1
==============================================

R12 is the layout that ``make gds`` builds from the RTL of the segment-load hold (commit 3f6c172, design review X1), with the address generator fenced for global placement (record: Placement guides that hold the unit arrangement) and the macro clock branches trimmed with delay cells (design review R12). Its kit-update ECO was built on it by ``make eco-kit``, and both levels were put to whole sign-off runs with ``--record``, neither of which ended within the session.

Build
-----

The flow ran on eight threads from the synthesized netlist (130,802 cells). Placement, the trial route and detailed routing were first built without the trim of the macro branches, then the trim was taken and the flow redone from the tree stage. Both builds are below. Setup and hold are the layout tool's figures on its own extraction after the ECO.

==========================================  ========================  ========================
Figure                                      R12 without the trim      R12
==========================================  ========================  ========================
cells after placement (no taps)             154,665                   154,665
first global route: die over capacity       18%, 5,333 tracks > 115%  18%, 5,726 tracks > 115%
full global route: worst setup              -20.9 ps                  -24.0 ps
detailed routing                            0 violations, 1 min 32 s  0 violations
routed, before the ECO: worst setup / TNS   +24.5 / 0 ps              -28.3 / -327.4 ps
after the ECO: router markers               0                         0
after the ECO: worst setup / hold           +1.7 / +10.8 ps           +1.6 / +9.9 ps
cells after layout                          not counted               168,207, SLVT 13.2%
==========================================  ========================  ========================

The ECO now repairs setup with 5 ps in hand, because its extraction and sign-off's differ by a few ps on the worst input paths in either direction.

Own checks on R12: ``check-final`` 0 misses (SLVT 13.2% of 168,207 cells), ``scan-shift`` 16 chains of 2,153 shift clocks, ``test-scan-shift`` refused the netlist whose chain 7 skips a flop, ``xcheck`` passed, ``segment-rate`` 1.0000 lines per cycle for 2, 4 and 8 fields with the hold probe counting 186 cycles of the line hold and 2 loadings of a half timer to its bound of 18, and ``make equiv`` proved the placed netlist equal to the RTL in 82 s.

Kit-update ECO
--------------

``make eco-kit`` on R12 (four threads): no banned instance left among 168,329, the 12 macros and 89,964 supply shapes on M1 to M7 unchanged, setup 0.0 ps at SS and hold +11.9 ps at FF after two rounds on the layout tool's extraction. On the ECO's layout ``check-final`` found 0 misses and ``scan-shift`` passed its 16 chains, and ``test-check-eco-frozen`` and ``test-check-eco-banned`` each refused their planted fault.

Clock report
------------

On the sign-off parasitics of R12 (``make clock-report``) the macros are 17.9 to 38.2 ps (transposer banks) and 23.1 to 40.5 ps (store data macros) ahead of the registers' mean at SS, against 30 ps within 10 ps, so the report fails on five pins: the pins of banks 6 and 7 lead by 17.9 to 18.8 ps, up to 2.1 ps short of the window, and store data macro 0 by 40.5 ps, 0.5 ps beyond it. The tree stage's estimate put every branch between 29.0 and 32.6 ps. The routed clock wires move the leads by up to 12 ps, so a second trim on extracted parasitics is needed. The registers spread over 69.7 ps at SS against the skew target of 80 ps.

Sign-off runs
-------------

The two whole runs were started side by side with ``--record``, ``vlsu_eco`` on five jobs from commit ec3c7d7 and ``vlsu`` on five from commit e07a0f2. With the function checks of the continuous-integration run beside them and a clock trial of the macro branches, the machine's 47 GB ran out after 15 minutes and the kernel stopped the ``vlsu`` run (its own process at 12 GB). The continuous-integration run was stopped, a 32 GB swap file was added under ``/var/cache``, and ``vlsu`` was started again on four jobs from commit 1765958 (the commits between change documents and a test of the clock report only).

With both runs and the clock trial on the machine, each check took 1.6 to 2.4 times as long as in the runs of release 1.0 (``lvs`` ended at 1,735 s against 1,058 s, ``bench`` at 3,307 s against 1,839 s), with a third of the CPU time stolen by the host. At that pace neither run would have ended within the session, so the run of ``vlsu_eco`` was stopped after 58 minutes, when these checks had passed:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 16 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 292 s
    PASS  size         2 of 2 items passed, 332 s
    PASS  placement    4 of 4 items passed, 388 s
    PASS  structure    7 of 7 items passed, 410 s
    PASS  grid         7 of 7 items passed, 422 s
    PASS  crossings    6 of 6 items passed, 1413 s
    PASS  frozen       8 of 8 items passed, 1426 s
    PASS  lvs          7 of 7 items passed, 2431 s
    PASS  equiv        6 of 6 items passed, 2665 s
    PASS  coverage     3 of 3 items passed, 2901 s
    PASS  bench        16 of 16 items passed, 3307 s

Not run on ``vlsu_eco``: timing, electrical, power, IR drop, routing, DRC, parasitics, clocks, constraints, goals, mutants, gate-level simulation and the record of its figures, so ``runs/signoff.csv`` still holds the kit-update level's figures of R10.

The run of ``vlsu`` went on alone and was stopped after 2 hours 54 minutes, before the end of the session, while its port audit (``sdc``, ``constrained``, ``exceptions`` and ``clocks``) was about 40% through its ports (1,009 of 2,618 audited after 95 minutes). Every check that ended passed:

::

    PASS  lvs          7 of 7 items passed, 1735 s
    PASS  equiv        6 of 6 items passed, 2886 s
    PASS  coverage     3 of 3 items passed, 3420 s
    PASS  power        4 of 4 items passed, 3605 s
    PASS  bench        16 of 16 items passed, 4096 s
    PASS  macros       11 of 11 items passed, 4433 s
    PASS  electrical   13 of 13 items passed, 4547 s
    PASS  parasitics   3 of 3 items passed, 4565 s
    PASS  slack        42 of 42 items passed, 4578 s
    PASS  corners      11 of 11 items passed, 4583 s
    PASS  ir           2 of 2 items passed, 4598 s
    PASS  rtl          7 of 7 items passed, 5899 s
    PASS  routing      6 of 6 items passed, 6417 s
    PASS  gatesim      24 of 24 items passed, 6665 s
    PASS  drc          3 of 3 items passed, 9363 s
    PASS  mutants      2 of 2 items passed, 9698 s

with lock, rebuilt, design, size, placement, structure, grid and crossings before them (24 passed, frozen and antenna not applicable). Not judged: clocks, sdc, constrained, exceptions, goals and record, so no figure was recorded. From the run's own reports: setup +1.7 ps at SS in func mode (+119.5 at TT, +185.4 at FF), hold +9.0 ps at FF (+18.6 at TT, +28.3 at SS), and a drop of 1.61% on VDD and 1.41% on VSS (``timing/*/setup.rpt``, ``hold.rpt`` and ``ir/*.voltage.csv`` of the run's folder).

Next: the two whole runs with ``--record``, each alone on the machine or side by side with nothing else beside them, then ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout.
