Placement guides that hold the unit arrangement
===============================================

R10 closed on one arrangement of the units that the global placer happened to choose, and the first fix of design review X1 (R11, 78 more cells) gave another one, with the load path west, the address generator east and a third of the die over detailed capacity (record: Segment-load hold in the load path, laid out as R11). The flow now fences the address generator in a box beside the issue pins for global placement, removes the fence, and runs global placement once more from the places it left (``flow/regions.tcl``, settings ``place_fence_units`` and ``place_seed``). Repair, legalization and every later stage run without a fence.

Boxes
-----

Every box is derived at run time from the core, the keep-out, the two macro groups, the pin spans and each unit's cell area at the placement density, with each cell in the unit that the wiring-demand table gives it (``scripts/unit_map.py`` on the grid stage's DEF). On the RTL of R10 the script gives the boxes below. Only the address generator's is used.

=======  ===========  ================================  ====================================================
Unit     Cells (um2)  Box (um)                          Derived from
=======  ===========  ================================  ====================================================
u_lsq    2,129        (1.1, 76.0) to (48.8, 169.0)      west edge, store data macros' top, core top
u_agen   3,021        (48.8, 76.0) to (105.2, 169.0)    east of the queue, to the transposer row's west edge
u_sdb    725          (36.3, 74.9) to (219.4, 82.0)     on the store data macros
u_drain  2,382        (1.2, 1.1) to (220.5, 76.0)       cache pins' span to the store data macros' east edge
u_xpose  5,188        (106.3, 93.0) to (235.2, 149.0)   the bank row and a row height below it
u_wb     863          (236.2, 121.0) to (339.1, 169.0)  east of the bank row, up to the write-port pins
u_load   4,961        (220.5, 68.3) to (339.1, 121.0)   above the keep-out, up to the bank row
=======  ===========  ================================  ====================================================

Trials
------

Each trial was judged first by a global route of the placed design (``scripts/route_trial.tcl``), two side by side on four threads. Trials near R10's crowded share went on through detailed routing and the ECO on eight threads. The share is the router's figure of the die above what detailed routing can fill (GRT-9011 for the trial route, GRT-9012 in the route stage).

=========================================  =============  ====================================  ====================================================================
Trial (RTL)                                Placement WNS  Trial route: crowded share, WNS, TNS  Route stage: first global route, detailed routing, ECO
=========================================  =============  ====================================  ====================================================================
R10, no guide (R10)                        +101.0 ps      17.7%, -51.3 ps, -123 ps              20%, 7,852 tracks over 115%; 0 violations; 0 markers, -0.8 / +9.9 ps
U2, no guide, placer seed 2 (R10)          +95.6 ps       16.4%, -70.6 ps, -615 ps              not run
T4, every unit seeded in its box (R10)     +32.0 ps       34.2%, -391.2 ps, -64,709 ps          dropped
T5, agen fenced, then free (R10)           +14.1 ps       18.4%, -71.3 ps, -2,656 ps            21%, 3,235; 0 violations; 0 markers, +0.3 / +10.1 ps
T5, placer seed 2 (R10)                    +21.8 ps       18.5%, -151.2 ps, -5,027 ps           not run
T6, agen box to the row's middle (R10)     +20.5 ps       18.5%, -175.0 ps, -12,344 ps          dropped
T7, T6 and response registers boxed (R10)  +25.8 ps       20.0%, -90.3 ps, -4,385 ps            dropped
no guide (fix)                             +72.3 ps       15.8%, -80.5 ps, -1,054 ps            not run
T5 (fix)                                   +15.1 ps       16.6%, -31.4 ps, -387 ps              18%, 5,333; 0 violations; 0 markers, +1.7 / +10.8 ps
=========================================  =============  ====================================  ====================================================================

Setup and hold after the ECO are the layout tool's figures on its own extraction. "fix" is the RTL of the segment-load hold (design review X1), 130,802 cells after synthesis. Seeding every unit's cells over its box (T4) left the placer a start it could not untangle: 2.86 m of trial-route wire against 2.25 m, and the transposer and queue pulled 39 and 40 um off. A wider box for the address generator (T6) let it spread under the bank row, where the transposer's wiring already fills the tracks. Boxing the load path's response registers under the store data macros (T7) moved none of the load path west and cost two points of crowded share.

Arrangement
-----------

The same scripts on both RTLs, and with the placer's other seed, give the same arrangement. Each unit's centroid and the x and y span of its middle 80% of cells, after placement, with the cell count of the reference (``make arrangement``, ``scripts/arrangement.py``, bound 10 um on the centroid, about 3% of the die width):

=======  ======  =========================================  =========================================  ======================  ===========================
Unit     Cells   T5 on R10's RTL (reference)                T5 on the fix's RTL                        Off, fix / seed 2 (um)  R10 unguided
=======  ======  =========================================  =========================================  ======================  ===========================
u_xpose  51,742  (208, 116) x 128-274 y 83-158              (204, 118) x 125-270 y 84-158              5.0 / 2.0               (213, 114) x 122-288 y 84-152
u_load   32,260  (251, 70) x 130-326 y 9-124                (250, 70) x 120-325 y 8-126                0.5 / 0.9               (222, 71) x 46-327 y 9-141
u_drain  22,523  (80, 36) x 14-149 y 9-77                   (87, 37) x 15-158 y 9-78                   7.1 / 1.6               (87, 42) x 19-152 y 9-82
u_agen   17,405  (72, 127) x 45-100 y 94-159                (71, 126) x 44-99 y 92-159                 1.2 / 0.9               (105, 123) x 48-213 y 90-160
u_lsq    10,733  (38, 129) x 7-58 y 77-168                  (37, 126) x 7-55 y 72-167                  2.5 / 8.0               (40, 135) x 8-60 y 86-168
u_wb     7,698   (274, 133) x 225-308 y 97-160              (271, 132) x 219-307 y 97-160              3.0 / 1.6               (279, 135) x 239-320 y 103-162
u_sdb    5,341   (119, 90) x 67-183 y 44-135                (122, 89) x 71-186 y 46-131                3.5 / 1.6               (124, 85) x 71-181 y 66-111
=======  ======  =========================================  =========================================  ======================  ===========================

The guided arrangement keeps R10's: the queue and the address generator in the west column under the issue pins, the drain and the store data buffer on the store data macros in the south band, the transposer on its row, the load path east above the keep-out and the writeback in the north-east corner. Against R10 unguided, the address generator is held 34 um further west (it no longer spreads under the west half of the bank row) and the load path's west tail (x 46 to 130 on R10) moves east, 29 um on the centroid. The arrangement script fails on T4 (four units off by 39 to 65 um against the 30 um it was given then), so the check can fail.

Not shown: the crowded share at which detailed routing stops converging. Every trial that went through detailed routing (18% to 21%) converged within 2 minutes on eight threads, and none was tried between 21% and R11's 34%. No unguided layout of this session changed arrangement, since the placer's other seed (U2) and the fix's RTL without a guide both kept R10's, so the guide is shown to hold the arrangement, not that the unguided flow would have lost it on these RTLs. R11's RTL, on which it did, is not on this machine.
