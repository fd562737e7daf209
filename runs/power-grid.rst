Power grid sizing and first drop estimate
=========================================

The grid follows the specification (section Power): M1 and M2 followpin rails, via stacks to a mesh on M8 and M9, a strap pair just outside each edge of the keep-out and of each macro group, and macros strapped from above. Its pitches and widths are set so that the static drop of each rail stays under 3% of the 0.70 V typical supply, which is 21 mV.

Grid
----

=======  ===============  ==========  =====  ============================
layer    use              width (um)  pitch  joined to
=======  ===============  ==========  =====  ============================
M1, M2   followpin rails  0.018       0.54   each other, M5 by via stacks
M5       straps           0.12        10.8   M2, M6
M6       straps           0.544       10.8   M5, M7
M7       straps           0.544       10.8   M6, M8
M8       mesh             1.6         10.8   M7, M9
M9       mesh, pins       1.6         10.8   M8
M5       macro straps     0.12        2.16   macro pins on M4, core M6
=======  ===============  ==========  =====  ============================

Pitches are per VDD and VSS pair. The vias from M6 to M8 use a cut pitch of 0.078 um and those from M8 to M9 0.114 um, because the default via arrays break the cut spacing there. The kit gives M8 and M9 no resistance, so the PDN stage sets them from the extraction rules (8.4 and 8.9 ohm per um at 40 nm width). Signal routing keeps about 3% of the M5 tracks and 10% of the M6 and M7 tracks for the straps.

Budget
------

The placed design draws about 83 mW at TT with an activity of 0.2 and the specified macro power (3.0 mW for each store data macro, 1.5 mW for each transposer bank), which is 2.1 uA per um2 over the outline of about 335 x 167 um. Each VDD rail serves 0.54 um of row height, so it carries 1.1 uA per um. Fed at both ends of a 10.8 um span, M1 and M2 in parallel (28 ohm per um) drop 0.5 mV. A stack from M2 to M5 carries 12 uA through about 46 ohm, 0.6 mV. An M5 strap gathers 23 uA per um through 3.9 ohm per um, 1.3 mV between M6 crossings. The wide M6 and M7 straps add about 0.5 mV, and M8 and M9 less, since the block is fed over its M9 pins. The sum, about 3 mV or 0.4%, leaves room for local densities several times the mean: a cluster of flops at five times the mean still stays near 2%.

The first grid had M6 straps of 0.288 um, as in the kit's own grid, and M7 at 21.6 um. Current into the transposer row then ran up to 11 um along the narrow M6 straps, and the banks were the worst point. Widening M6 to 0.544 um and halving the M7 pitch fixed that. Both grids were analysed on the same placed design, that of the first netlist:

==============================  ============  ============
worst drop (%), VDD / VSS       first grid    this grid
==============================  ============  ============
transposer banks                4.58 / 3.95   1.78 / 1.45
cells away from clock gates     2.56 / 2.00   1.61 / 1.50
mean over all cell pins         0.50 / 0.42   0.26 / 0.24
==============================  ============  ============

Estimate
--------

``scripts/grid_drop.tcl`` runs the static analysis on the placed layout of the full RTL at TT, with the specified macro power and an activity of 0.2::

    Net              : VSS
    Total power      : 8.29e-02 W
    Average IR drop  : 1.92e-03 V
    Worstcase IR drop: 3.92e-02 V
    Percentage drop  : 5.59 %

==============================================  ========  ========
worst drop                                      VDD       VSS
==============================================  ========  ========
mean over all cell pins                         0.30%     0.28%
cells more than 6 um from a clock gate          1.74%     1.83%
transposer banks                                1.89%     1.73%
clock gates and their neighbours                4.88%     5.59%
==============================================  ========  ========

Before the clock tree is built, each clock gate drives every register behind it, so the whole switching current of its gated clock is drawn at one cell. The worst points are a row of adjacent clock gates at (76, 130) um, those of the index buffer in the address generator and the load stream, where 40 VDD and 33 VSS pins read more than 3%. The tree moves that current into buffers spread over the gated registers. The drop must be checked again after the clock tree, and at sign-off with the real activity, before this estimate is taken as met. If the gates still crowd one row then, they should be spread, or a strap added over them.
