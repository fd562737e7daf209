Segment-load hold in the load path, laid out as R11
===================================================

Back-to-back segment loads with few fields missed one line per cycle at a long cache round trip (design review, X1): 0.45 lines per cycle with 2 fields at a latency of 29, because the address generator held the first request of a third segment load until the transposer had read out the first. The fix moves that hold to the third load's first line, which waits in the load path's response buffer while both transposer halves are taken, and spaces the first request of a segment load ``t + 5`` cycles after the last request of the segment load two before it. It stood on a branch (commits e2db1ae, description and review, and e178780, RTL), not on the main line, because its layout R11 did not close. That branch is not in this repository. The fix was written again from this record and reviewed afresh (design review, Review of the segment-load hold), and it is on the main line since release 1.1 (record: Placement guides that hold the unit arrangement).

Function
--------

The description was reviewed on its own cases before the RTL, and its findings X12 to X16 stood in the design review on that branch. The review of the fix written again found X12 to X17, which are in the design review. On the branch's RTL the twelve bench runs pass (``review_1`` to ``review_11`` among them, and a new run ``halves`` with a bursty cache and many one-line loads, which fails on a copy without the buffer hold and on one without the spacing), random seeds 7 to 300 pass, the function checks of the sign-off command pass (``--only lock,design,bench,mutants,coverage``: coverage 100% of lines and branches, mutants 28 of 30 and 20 of 20, the two survivors the known equivalent mutants of the transposer), and ``make equiv`` proves the placed netlist of R11 equal to the RTL.

=============  ===============  ===============  ===============  ===========
Cache latency  2 fields         4 fields         8 fields         unit-stride
=============  ===============  ===============  ===============  ===========
4              0.9552 / 1.0000  1.0000 / 1.0000  1.0000 / 1.0000  1.0000
20             0.5565 / 1.0000  0.7950 / 1.0000  1.0000 / 1.0000  1.0000
29             0.4507 / 1.0000  0.6809 / 1.0000  0.9143 / 1.0000  1.0000
30             0.4414 / 0.9846  0.6702 / 0.9771  0.9014 / 0.9734  0.9846
=============  ===============  ===============  ===============  ===========

Lines per cycle of ``+test=segment_rate``, on the main line's RTL (2c790ae) and on the branch. At 30 cycles the 32 descriptors no longer cover the round trip, so unit-stride loads fall too.

Layout
------

``make gds`` on the branch (flow as at ed951cf, 8 threads) gives R11. Synthesis adds 78 cells (130,548) and 18 registers, but the placer arranged the units differently from R10: the load path moved from the east half to the west (centroid (218, 67) to (116, 78) um), the address generator from the west to the east ((105, 122) to (207, 104)), the writeback to the middle, and the store data buffer's cells spread east to x = 269 um, away from its macros in the south-west. The store data buffer's routed wire doubled and the crowded share of the die went from a fifth to a third.

=================================================  ==============  ==============
Figure                                             R10             R11
=================================================  ==============  ==============
cells after placement (no taps)                    155,271         158,428
worst setup after placement (estimates)            +101.0 ps       +79.5 ps
first global route: die over detailed capacity     20%             34%
first global route: tracks over 115%               7,852           11,505
first global route: wire length                    2.41 m          2.77 m
first global route: worst setup                    -105.8 ps       -430.2 ps
full global route: worst setup                     -44.7 ps        -90.7 ps
detailed routing                                   0 violations,   0 violations,
                                                   3 min 21 s      24 min 32 s
routed, before the ECO: worst setup / TNS          -7.7 / -7.7 ps  -47.0 / -621.4 ps
after ECO round 2: router markers                  0               595
after ECO round 2: worst setup                     -0.8 ps         -105.0 ps
routed signal wire, store data buffer              181 mm          367 mm
routed signal wire, all units                      2,002 mm        2,314 mm
=================================================  ==============  ==============

Figures from the stage reports and logs of each build (``reports/5_4_eco.rpt``, ``logs/5_route.log``) and ``make wire-demand``. R11's worst paths after the ECO run from the transposer's store rows to the store data buffer's macros (-105.0 and -98.2 ps), none through the new logic.

Diagnosis
---------

The new logic is small and off the failing paths. The cause is the placement: with the same floorplan and settings, a change of 78 cells gave the global placer another arrangement of the units, in which the store path from the transposer row to the store data buffer's macros crosses the die. R10's closure therefore rests on one arrangement that the flow does not hold. Before the branch can be taken, the floorplan has to hold the units where R10 has them (regions for the load path, the address generator, the writeback and the store data buffer's logic, derived from the macros they serve), and R10 and R11 both have to close with it.

Placement guidance trials
-------------------------

Regions during global placement were tried on both RTLs (on a branch that is not in this repository; the guides of the main line are in Placement guides that hold the unit arrangement): a cell joins the unit of its name or of most of its nearest loads, as in the wire-demand table, a region is sized to its unit's cell area at the placement density, and the regions are removed after global placement, so repair, legalization and later stages run without them. A region takes its area from the other cells' capacity whatever its type, so loose boxes from the specification's bands stopped the placer (GPL-0301 at 642%). Each trial was judged at global route, two side by side on four threads.

====================================================  ==================  ============================================================  =======================================================
Trial                                                 Placement WNS (ps)  First global route: die over capacity, tracks over 115%, WNS  Full global route: die over capacity, tracks, WNS (TNS)
====================================================  ==================  ============================================================  =======================================================
R10, no region                                        +101.0              21.3%, 7,852, -105.8                                          21.1%, 7,970, -44.7 (-70.5)
R11, no region                                        +79.5               34.0%, 11,505, -430.2                                         35.1%, 12,723, -90.7
T1, address generator and store data buffer, R10 RTL  +64.6               28.1%, 25,860, -389.7                                         stopped
T1, R11 RTL                                           +88.0               36.5%, 16,812, -510.3                                         stopped
T2, address generator alone, R10 RTL                  +5.1                25.1%, 19,343, -275.4                                         25.5%, 5,663, -32.7 (-459)
T2, R11 RTL                                           +95.8               26.7%, 26,293, -233.5                                         27.3%, 6,603, -107.0 (-3,817)
T3, address generator as R10's L shape, R10 RTL       +4.6                23.3%, 26,418, -341.0                                         stopped
T3, R11 RTL                                           +73.8               29.0%, 13,800, -638.1                                         29.8%, 18,276, -252.8 (-29,147)
====================================================  ==================  ============================================================  =======================================================

Every trial held the planned arrangement on both RTLs (address generator in the west column, load path east, writeback north-east), but none routed as well as R10. In T1 the store data buffer's box filled the gap between the two macro pairs where R10 has drain logic, and the drain became the hot spot. In T2 the load path moved wholly east (x 136 to 326 um for the middle 80% of its cells, against 43 to 326 on R10), so the response data run east along the south band through the drain, whose crossings in the router's leftover overflow rose from 139 to 350. T2 on the R10 RTL went through detailed routing with 4 M2 end-of-line violations left in 3 min 51 s, and no further. The next trial is a box for the load path's response-port cells in the south band, from the span of the ``dc_rsp`` pins, with T2.

Not run on R11: the sign-off command's layout and timing checks, the ECO of the kit update, views.
