Outline sized with the scan flip-flops
======================================

The floorplan stage solved the outline from the synthesized cells and then replaced every flip-flop but the eight of the reset synchronizers by its scan twin, which is 0.0729 um2 larger. The floorplan check summed the area of the synthesized netlist file, so it could not see the swap. On RTL 3f6c172, R12's RTL, the flow before the change gives R12's outline again, and the check read 49.9% on a floorplan whose cells fill 54.4% of the core less the keep-out.

The flip-flops now become scan flip-flops before the outline is solved, and the check sums the components of the floorplan DEF, taps left out, after checking that its outline is the layout's. Floorplan area report of the new run::

    standard cell area, scan flops included (um2)  19703.514059998375
    macro area (um2)                               8097.039999999999
    outline W x H (um)                             354.24 x 177.12
    core less keep-out (um2)                       55496.61216
    starting utilization                           0.5009414625139232

Both flows were run on the same synthesized netlist through placement (``make place THREADS=4``), with a trial global route of each placement (``make route-trial``). The placement of the flow before the change is equal to that of trial T5 on the fix's RTL (record: Placement guides that hold the unit arrangement).

=======================================  ==========================  ==========================
Figure                                   Outline before the swap     Outline after the swap
=======================================  ==========================  ==========================
outline W x H                            340.20 x 170.10 um          354.24 x 177.12 um
die area                                 57,868 um2                  62,743 um2
cells and macros at the start            27,801 um2                  27,801 um2
core less keep-out                       51,148 um2                  55,497 um2
starting utilization, old check          49.9% (ok)                  46.0% (MISS)
starting utilization, new check          54.4% (MISS)                50.1% (ok)
placed cells, taps aside                 154,665                     155,520
placement WNS                            +15.1 ps                    +68.8 ps
trial route: crowded share, WNS, TNS     16.6%, -31.4 ps, -387 ps    11.7%, -38.8 ps, -53 ps
=======================================  ==========================  ==========================

The "old check" is the floorplan check as it was, which read the netlist. The new check passes every item on the new placement (``make check-floorplan``, 0 misses), and ``make test-check-floorplan`` refuses a floorplan whose outline is sized before the swap::

    ok    outline 340.20 x 170.10 um is 2:1
    MISS  starting utilization 54.4% of the core less the keep-out (27801 um2 of cells and macros, 51148 um2 free)

The old check passed that floorplan at 49.9%. On the new placement ``make equiv`` proved the placed netlist equal to the RTL in 36 s, and the early sign-off on its DEF passed lock, placement (taps), constrained, exceptions and sdc.

Pins, macros, grid and guides are found by query and followed the new outline. The transposer row stays at the centre of the north band, the store data pairs west of the keep-out, and the keep-out spans x from 265.68 um. The address generator's fence box is (45.5, 76.0) to (99.6, 176.0) um. Against the placement on R12's outline, the transposer's centroid lies 20.8 um further east and the writeback's 21.2 um, so ``make arrangement`` fails its 10 um bound on four units (transposer, writeback, drain and store data), while the address generator and the queue stay within 3 um.

The new outline was then taken to GDS (``make gds THREADS=4``, 8 min 45 s) and through the kit-update ECO (``make eco-kit THREADS=4``, 6 min 17 s). The first global route left 13.8% of the die above what detailed routing can fill (R12: 18%), detailed routing ended with 0 violations, and the routed ECO ended at setup +5.2 ps at SS and hold +11.9 ps on the layout tool's extraction, with 0 router markers. The kit-update ECO, which now repairs with the routed ECO's 5 ps setup margin and with ``scan_en`` freed for slew, load and hold repair, ended at the worst slacks below (layout tool's extraction, raised capacitance), with 0 slew and load misses, no banned instance and the 12 macros and 91,855 supply shapes on M1 to M7 unchanged::

    stage                 SS setup   SS hold  TT setup   TT hold  FF setup   FF hold
    before                   -15.7      15.3     134.5       6.9     198.2       1.7
    round 1 routed           -10.2      32.2     116.3      21.5     183.9      13.5
    round 2 routed             3.3      32.2     135.3      21.5     193.9      13.5

On that ECO's layout ``signoff run signoff/vlsu_eco.toml --only slack,electrical -j 4`` passed both checks (slack 42 of 42, electrical 13 of 13 items) with setup +2.4 ps and hold +13.1 ps. No whole sign-off of either level was run on the new outline, the own checks ``check-final`` and ``scan-shift`` were not run on it, and the hand-off views were not written again.
