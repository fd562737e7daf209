Placement at LANES = 2
======================

The RTL was synthesized at LANES = 2 and taken through the floorplan, grid and placement stages twice: first with the RTL of commit c76fe92 (first source request at the transfer edge, reset copies for the port gates, load beats first at the write port) and the flow of commit 893291a, then with the RTL of commit af1fa2f (segment chunks completed at line boundaries) from a fresh clone of commit e5acf3a by the CI command, then with the RTL of commit b5c5f96 (loads held off the registers of segment loads in flight) from a fresh clone of commit 6b5e815, and last with the RTL of commit 72cbf50 (kept chunks for each transposer half) from a fresh clone of commit d8c096d, eight threads throughout. The last run gives the figures of the README.

Results
-------

===========================================  ====================  ====================  ====================  ====================  ====================
figure                                       first placement       c76fe92               af1fa2f (e5acf3a)     b5c5f96 (6b5e815)     72cbf50 (d8c096d)
===========================================  ====================  ====================  ====================  ====================  ====================
LANES                                        4                     2                     2                     2                     2
synthesized cells (macros aside)             135,768               126,713               126,171               126,429               127,511
placed cells, taps aside                     161,963               156,137               155,493               155,480               155,572
tap and end cells                            6,476                 6,381                 6,381                 6,395                 6,444
registers                                    27,108                27,812                27,835                27,873                28,398
buffers                                      11,836                13,327                13,207                12,697                12,949
outline (um)                                 336.96 x 168.48       332.64 x 166.32       332.64 x 166.32       333.72 x 166.86       334.8 x 167.4
starting utilization                         50.0%                 50.1%                 50.1%                 49.8%                 49.9%
cells and macros over the core after repair  53%                   53%                   53%                   53%                   53%
SLVT share of placed cells                   10.5%                 12.3%                 13.9%                 14.0%                 12.4%
worst setup slack at SS, placement wires     +52 ps                +101 ps               +103 ps               +83 ps                +104 ps
total negative slack                         0                     0                     0                     0                     0
worst setup slack on trial global route      -742 ps               -233 ps               -179 ps               -221 ps               -324 ps
gcell edges short of tracks, final           0                     0                     6                     4                     3
equivalence with the RTL                     proved, 152 s         not run               proved, 82 s          proved, 87 s          proved, 89 s
===========================================  ====================  ====================  ====================  ====================  ====================

Setup repair keeps 30 ps in hand for the kit update. The floorplan and scan check (``make check-floorplan``) passes every rule, and the early sign-off run passes lock, placement taps, exceptions, constrained and sdc in both modes::

    PASS  exceptions   3 of 3 items passed, 528 s
    PASS  constrained  19 of 19 items passed, 530 s
            note: timed by set_max_delay alone, with no port budget: hresetn, rst_n
    PASS  sdc          21 of 21 items passed, 536 s

Trial global route
------------------

On the c76fe92 placement the trial route (``make route-trial``) ended with no gcell edge short of tracks, after 14 edges overflowed during its iterations. On the af1fa2f placement 6 edges stay short at the end::

    [WARNING GRT-9012] 32% of the die asks for more than detailed routing can fill, up to 152% near (80.9, 25.1) um.
    With 10475 tracks over 115% and 6 gcell edges short of free tracks (0.2 tracks a crowded gcell), most such dies close.

Both runs crowd the same spot, the pin channel between the west pair of store data macros, where the two macros' 1,042 signal pins face each other. Widening that channel, or a soft blockage that keeps logic out of its mouth, is the first change to try before detailed routing. On the routed wires, before any repair on them, the worst paths are in the drain:

====================  =========  ========  =========  ========
run                   c76fe92              af1fa2f
--------------------  -------------------  -------------------
from -> to            endpoints  worst ps  endpoints  worst ps
====================  =========  ========  =========  ========
u_drain -> u_drain    147        -232.9    32         -179.2
u_sdb -> u_drain      221        -179.2    172        -174.8
u_drain -> u_load     37         -196.5    32         -160.9
u_lsq -> u_xpose      6          -96.9     5          -152.4
u_xpose -> u_wb       10         -60.8     19         -109.3
u_load -> u_xpose     120        -81.9     86         -84.8
u_xpose -> u_xpose    7          -151.4    2          -4.1
u_agen -> u_agen      1          -2.9      0          met
====================  =========  ========  =========  ========

On the b5c5f96 placement the trial route leaves 4 edges short, with the fullest spot (144%) at (71.8, 11.4) um below the same macro pair, and the worst routed-wire paths are u_drain -> u_drain (138 endpoints, -220.7 ps), u_xpose -> u_xpose (16, -218.7 ps), u_drain -> u_load (67, -196.5 ps) and u_xpose -> u_wb (42, -168.3 ps). On the 72cbf50 placement 3 edges stay short, the fullest spot (141%) is at (82.1, 46.7) um beside the same macro pair, and the worst paths are u_drain -> u_drain (73 endpoints, -324.1 ps), u_sdb -> u_drain (272, -322.8 ps), u_xpose -> u_wb (98, -227.0 ps) and u_xpose -> u_xpose (50, -171.2 ps). The order of the groups moves from run to run with small changes of the netlist, and every run puts the drain and the transposer first.

In the c76fe92 run the worst path spends 291 ps in an INVx1 that placement repair inserted to drive 40 fF of routed wire with a 626 ps slew::

     2    9.3  122.7  134.9  134.9 v u_drain.p3_data[329]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     1   39.6  625.9  291.4  426.3 ^ rebuffer43368/Y (INVx1_ASAP7_75t_R)
     2   11.8  219.2  258.2  684.4 v rebuffer43369/Y (INVx2_ASAP7_75t_R)

Such a driver is sized on placement wire estimates, which miss the detours of the crowded channel between the store data macros. Design repair on global-route parasitics resizes it, so these paths are left to the routing stages, which repair after global routing. The transposer paths, which failed by up to 742 ps in the first placement, now fail by at most 151 ps. Two changes came between the runs: the transposer pairs stand 4.32 um apart instead of 2.16 um, and load beats take a register stage on their way to the write port. These runs do not separate the two effects.

Not checked
-----------

Hold, the clock tree, detailed routing, extraction and the full sign-off are later stages. The static drop was estimated on the first placement (record: Power grid sizing and first drop estimate), not on these.
