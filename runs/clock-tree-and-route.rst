Clock tree, scan restitch and global route
==========================================

The first runs past placement decided how the macros are clocked, how the scan chains are stitched and how much of the routing resource the global route keeps back. Each run below was judged at the clock tree or at global route. Slacks are at SS with the 5% derates, hold at FF.

Macros on the clock tree
------------------------

The tree builder balances the macro clock pins against the flops, so the macros are taken off the clk net before the tree is built and hung on it afterwards, one stage above the leaves, which clocks them early as design review finding R12 asks.

Hung straight on the input net of the nearest leaf buffer, the 25 fF clock pins of the macros (two on each transposer bank) slowed that net and every leaf below it. The hold check then saw 257 ps of skew between neighbouring flops::

    187.6  clock network delay (propagated)   u_load.aligned_desc[21]   launch
    444.7  clock network delay (propagated)   u_sdb.skid_data[2]        capture

and hold repair took 17,179 buffers. Each macro now gets its own BUFx12f from the ungated tree. A first try took its feed from the nearest leaf of any kind, which put two store-data macros behind the clock gate of another unit; the feed is now traced to the clk port through buffers alone. The flow then moves each macro buffer one stage up the tree until the macro is clocked at least 15 ps ahead of the mean of the registers. With a BUFx4 the transposer banks saw 80 ps of clock slew at TT, over the 60 ps limit, so the buffer is a BUFx12f.

Scan chains stitched again by leaf
----------------------------------

Hold repair after the tree took 17,961 buffers on the first netlist with the response buffer (``make synth`` of commit 286f2db). 14,464 of them ended at a scan input. The chains had been stitched by location after global placement, before any leaf existed::

    same leaf: 8286 (buffered 183); different leaf: 22384 (buffered 14682)

A step between flops of one leaf almost never needs a buffer, because the two clock paths are shared up to the leaf. After the tree the chains are stitched again with each flop placed at the centre of its leaf's flops, so that a chain runs through a leaf before it moves on.

=====================  ============  ===========================
Tree stage             by location   by leaf
=====================  ============  ===========================
hold buffers           17,961        4,113
on scan inputs         14,464        815
worst setup            +9.9 ps       +9.8 ps
utilization            56%           54%
=====================  ============  ===========================

A hold margin of 3 ps instead of 10 ps, on the chains by location, saved only 1,279 buffers, so the margin stays at 10 ps.

Global route
------------

=====  ==========================================  ================  ==========================================
Run    Change                                      Short edges       Most crowded spot
=====  ==========================================  ================  ==========================================
R1     store-data channel 7.0 um, 15 um above the  34                west store-data channel and the strip
       south edge, 30/20/10% kept back on M2/M3/                     below it; 4,163 nets across the edge of
       M4-M7, placement density 0.62                                 the west 191 um against 4,697 tracks
R2     channel 14.0 um, 26 um above the edge       50                same area; 4,460 nets against 4,676 tracks
R3     15% kept on M2, 10% on M3, none above,      0                 145% of detailed capacity at
       placement density 0.56                                        (80.9, 57.0) um, in the west channel
R4     new netlist, store-data pairs back to back  130               163% at (224.6, 57.0) um, between the
       with their pins towards open rows                             east pair and the keep-out
R5     new netlist, R3's floorplan                 0                 134% at (67.3, 37.6) um
R6     R5 after the repair rounds, chains by leaf  0                 148% at (207.5, 143.6) um, over the
                                                                     transposer row; 57,024 tracks over 115%
R7     transposer pairs 10.8 um apart instead of   0                 147% at (232.6, 122.0) um; 48,060 tracks
       4.32 um                                                       over 115%
=====  ==========================================  ================  ==========================================

R1 to R3 ran on the netlist of commit 72cbf50 and R4 and R5 on that of commit 286f2db, which has the response buffer. The router's own note after R1 reads::

    [INFO GRT-1286] Routing has little room in the area from (0.0, 0.0) to (191.5, 166.3) um: 4163 nets must cross
    its edge, and at these settings the router counts 4697 tracks across it.

The west third of the die needs nearly every track across its edge, so capacity is kept back only on M2 and M3, where the cells' pins are reached, and the lower placement density moves logic into the sparse middle of the south half. The wider channel stays, because the 1,046 pins of a store-data pair still end in it.

The first repair after global route was followed by a full second route, which took other detours and left -71 ps and slews of 620 ps against the 320 ps limit. Repair now runs between incremental routes. Even so, the routes of the repaired nets detour through the crowded areas: R6 was at +43 ps after its second repair and at -297 ps once those nets were routed, and R7 at -227 ps. Most of the failing paths end at the data inputs of the transposer banks, on wires of 200 to 250 ps, and on the worst path of R7 the bank is clocked 130 ps ahead of the launching register (398.1 against 527.8 ps), where the placement estimate gave the banks 40 to 50 ps ahead of the registers' mean.

Detailed route trials
---------------------

R3 was routed in detail as a trial, with its repairs undone by the full second route above. The router started from 495,738 violations and was at 4,716 after 94 passes and 46 minutes, still falling by about a tenth every six passes, when it was stopped to free the cores for the netlist with the response buffer. No DRC figure of that trial is kept.

R6 was routed in detail to the end on 8 threads. With the chains stitched by leaf it started from 155,770 violations, and it ended by itself after 50 minutes with 2,810 left::

    [WARNING DRT-9910] 2810 violations are left after 7 rounds; this call does not close the route.
    [INFO DRT-9984] Why: the count falls too slowly to reach 0 (2508 to 2651 in 16 passes).

The router gives no option of OpenROAD's to end it earlier, so a hook of the layout tool (see the tools description) now gives it a time limit. The layout of R7 is the one signed off (record: First full pass to GDS and sign-off).
