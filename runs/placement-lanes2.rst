Placement at LANES = 2
======================

The RTL of commit c76fe92 (first source request at the transfer edge, reset copies for the port gates, load beats first at the write port) was synthesized at LANES = 2 and taken through the floorplan, grid and placement stages with the flow of commit 893291a, eight threads for synthesis and four for layout. It is the run that the figures of the README come from.

Results
-------

===========================================  ====================  ====================
figure                                        first placement       this run
===========================================  ====================  ====================
LANES                                         4                     2
synthesized cells (macros aside)              135,768               126,713
placed cells, taps aside                      161,963               156,137
tap and end cells                             6,476                 6,381
registers                                     27,108                27,812
buffers                                       11,836                13,327
outline (um)                                  336.96 x 168.48       332.64 x 166.32
starting utilization                          50.0%                 50.1%
cells and macros over the core after repair   53%                   53%
SLVT share of placed cells                    10.5%                 12.3%
worst setup slack at SS, placement wires      +52 ps                +101 ps
total negative slack                          0                     0
worst setup slack on trial global route       -742 ps               -233 ps
gcell edges short of tracks, final            0                     0
===========================================  ====================  ====================

Setup repair keeps 30 ps in hand for the kit update. The floorplan and scan check (``make check-floorplan``) passes every rule, and the early sign-off run passes lock, placement taps, exceptions, constrained and sdc in both modes::

    PASS  exceptions   3 of 3 items passed, 528 s
    PASS  constrained  19 of 19 items passed, 530 s
            note: timed by set_max_delay alone, with no port budget: hresetn, rst_n
    PASS  sdc          21 of 21 items passed, 536 s

Trial global route
------------------

The trial route (``make route-trial``) ends with no gcell edge short of tracks, after 14 edges overflowed during its iterations. The router warns that 36% of the die asks for more than detailed routing can fill, up to 147% near (81, 25) um, in the channel between the west pair of store data macros. On the routed wires, before any repair on them, the worst paths are in the drain:

====================  =========  ========
from -> to            endpoints  worst ps
====================  =========  ========
u_drain -> u_drain    147        -232.9
u_drain -> u_load     37         -196.5
u_sdb -> u_drain      221        -179.2
u_xpose -> u_xpose    7          -151.4
u_lsq -> u_xpose      6          -96.9
u_load -> u_xpose     120        -81.9
u_xpose -> u_wb       10         -60.8
u_agen -> u_agen      1          -2.9
====================  =========  ========

The worst path spends 291 ps in an INVx1 that placement repair inserted to drive 40 fF of routed wire with a 626 ps slew::

     2    9.3  122.7  134.9  134.9 v u_drain.p3_data[329]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     1   39.6  625.9  291.4  426.3 ^ rebuffer43368/Y (INVx1_ASAP7_75t_R)
     2   11.8  219.2  258.2  684.4 v rebuffer43369/Y (INVx2_ASAP7_75t_R)

Such a driver is sized on placement wire estimates, which miss the detours of the crowded channel between the store data macros. Design repair on global-route parasitics resizes it, so these paths are left to the routing stages, which repair after global routing. The transposer paths, which failed by up to 742 ps in the first placement, now fail by at most 151 ps. Two changes came between the runs: the transposer pairs stand 4.32 um apart instead of 2.16 um, and load beats take a register stage on their way to the write port. These runs do not separate the two effects.

Not checked
-----------

Hold, the clock tree, detailed routing, extraction and the full sign-off are later stages. The static drop was estimated on the placement before this one (``runs/power-grid.rst``), not on this one.
