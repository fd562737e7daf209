Kit-update trial on the placed database
=======================================

The kit update of the specification (section Kit update) was tried on the placed database, as design review finding R10 asks, so that the design can keep the slack that the update will take from each path group.

Both parts of the update are built from the installed kit by the scripts in ``eco/kit_update``. ``banned_cells.py`` reads every slow-corner Liberty file and lists the x1 drive of every scan flip-flop and of every AOI and OAI gate with three or four inputs, in the L, R, SL and SRAM flavours. It finds 28 cells (SDFHx1, SDFLx1, AOI21x1, AOI22x1, AOI211x1, OAI21x1 and OAI22x1 in four flavours each) and gives each the nearest legal cell of the same function and flavour: the xp5 gate, or SDFHx2 and SDFLx2 for the flip-flops. ``raise_capacitance.py`` scales the capacitance of M1 to M4 by 1.12 and of M5 to M7 by 1.06, both in the layer values used for estimates and in the coupling and fringe tables of the extraction rules. The layer-independent wire values are scaled by the rise weighted over the layers that they stand for (1.091 for signals on M2 to M7, 1.077 for clocks on M4 to M7). ``trial.tcl`` times the placed database at SS with the kit as installed, swaps every banned instance, legalizes, loads the raised values and times it again. ``make kit-update-trial`` runs the three.

Result on the placement at LANES = 2
------------------------------------

The trial was run on both placements of the run Placement at LANES = 2, in which synthesis, repair and the scan swap use the kit as installed. Every banned instance was swapped and legalized, and none is left. On the c76fe92 placement::

    SDFHx1_ASAP7_75t_R            27348 -> SDFHx2_ASAP7_75t_R
    SDFHx1_ASAP7_75t_L              384 -> SDFHx2_ASAP7_75t_L
    SDFHx1_ASAP7_75t_SL              34 -> SDFHx2_ASAP7_75t_SL
    OAI22x1_ASAP7_75t_R             121 -> OAI22xp5_ASAP7_75t_R
    AOI22x1_ASAP7_75t_R              83 -> AOI22xp5_ASAP7_75t_R
    ...
    banned instances left: 0

The flip-flops take the x2 scan cell of the same flavour, and the gates the xp5 cell of the same function, which is the only legal one. 27,766 flip-flops and 441 gates were swapped there, 28,287 instances in all on the af1fa2f placement, 28,380 on the b5c5f96 placement and 28,927 on the 72cbf50 placement.

==============  ==========  =========  =======  ==========  =========  =======  ==========  =========  =======  ==========  =========  =======
run             c76fe92                         af1fa2f (e5acf3a)               b5c5f96 (6b5e815)               72cbf50 (d8c096d)
--------------  ------------------------------  ------------------------------  ------------------------------  ------------------------------
path group      WNS before  WNS after  change   WNS before  WNS after  change   WNS before  WNS after  change   WNS before  WNS after  change
==============  ==========  =========  =======  ==========  =========  =======  ==========  =========  =======  ==========  =========  =======
issue           119.3       120.7      +1.4     103.2       101.5      -1.7     82.7        74.0       -8.7     107.9       106.9      -1.0
register_file   189.4       172.7      -16.7    221.4       207.2      -14.1    174.3       165.8      -8.6     232.7       216.6      -16.1
cache           137.3       127.7      -9.6     136.4       125.8      -10.6    146.7       136.9      -9.8     144.4       134.0      -10.4
ahb             797.0       786.1      -10.9    739.8       729.6      -10.2    779.1       768.1      -11.1    767.4       757.5      -9.9
scan            344.3       324.4      -19.8    324.3       323.3      -1.0     342.7       339.7      -3.1     310.7       310.4      -0.2
macros          110.2       67.6       -42.6    106.4       59.0       -47.3    105.6       60.4       -45.2    105.7       66.9       -38.8
clk             100.8       44.4       -56.4    104.7       50.5       -54.1    117.0       67.2       -49.8    103.6       37.6       -66.0
hclk            1687.1      1676.2     -10.9    1797.0      1783.2     -13.8    1736.0      1720.0     -16.0    1782.9      1765.2     -17.6
==============  ==========  =========  =======  ==========  =========  =======  ==========  =========  =======  ==========  =========  =======

Slack is in ps at SS with the 5% derates, on placement wire estimates with ideal clocks. The total negative slack stays 0 in every group. The groups are those of the trial script: paths from and to each port group, paths into and out of the macros, and the remaining register-to-register paths of each clock.

Consequence
-----------

The update costs the core clock's register paths 50 to 66 ps and the macro paths 39 to 47 ps. The trial applies the swap and the raised capacitance together, so it does not split the cost between them. The earlier trial below measured the capacitance alone at up to 24 ps. The placed design keeps more than that in every group, so the trial closes at placement. Setup repair keeps 30 ps in hand today (``setup_margin`` in the flow settings), less than the 66 ps that the clk group needs on the latest placement, so the margin must rise to about 70 ps before the routing stages. The routing stages must keep at least the change of each group above until the trial is run again on the routed database with extraction.

Earlier trial
-------------

On the first placement the flow kept the banned cells out from the start, so the trial there found nothing to swap and measured only the raised capacitance (at most 24 ps, on the macro paths). That hid the cost of the swap, so the flow now uses the kit as installed and leaves the swap to the update.

Not checked
-----------

The raised extraction rules are written but not used, because the placed database has no routes. Clocks were ideal, and hold was not timed.
