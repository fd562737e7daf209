Transposer forming structure, wiring demand and grid (R10)
==========================================================

The routed layout of R9 did not close: after global route 43% of the die asked for more than detailed routing can fill, detailed routing stopped at its time limit with 607 violations, and each ECO route through the area south and east of the transposer row left more markers than it found. Blockages over that area moved the crowding (T1, T2). This record measures the wiring demand by unit, takes the transposer's byte selectors out (an RTL change after the freeze), narrows the M7 straps, and builds the result as R10.

Wiring demand by unit on R9
---------------------------

``make wire-demand`` (``scripts/wire_demand.py``) gives each cell the unit in its name (registers and macros) or the unit of the nearest register, macro or output port that it drives, and charges each net to the unit of its driver. Demand is taken from the guides of the route stage's last full global route, which the route stage now writes (``5_1_route.guide``). On R9 they agree with the router's own demand within 0.4% on every layer. The router's figure of "more than detailed routing can fill" could not be rebuilt from the free tracks: the free tracks put only 7 gcells over capacity, and half of them put 42.4% of the die over, near the router's 42.6%, but with 569,855 tracks over 115% against the router's 17,521. The table therefore gives the share of the demand in gcells over half their supply as an observation, next to the share of the router's own leftover overflow (its 62 gcells).

=============  =====  ===========  ==============================  ==========================
Unit           Cells  Routed wire  Crowded area, over half supply  Router's leftover overflow
=============  =====  ===========  ==============================  ==========================
u_xpose        35.3%        36.9%                           57.0%                       34.2%
u_load         19.0%        12.6%                            0.2%                        0.2%
u_drain        12.5%        11.7%                            0.0%                        3.3%
u_agen         10.5%         9.1%                           10.5%                       16.1%
u_lsq           6.8%         3.2%                            0.8%                        4.8%
u_wb            5.6%         6.7%                           20.0%                       16.2%
u_sdb           3.9%        11.7%                            6.1%                        4.0%
ports           1.5%         2.2%                            2.0%                       15.9%
clock           1.4%         3.5%                            1.7%                        3.0%
other           2.4%         2.1%                            1.5%                        2.1%
total          183,840   2,501 mm                     333,996 tracks               1,570 crossings
=============  =====  ===========  ==============================  ==========================

The crowded area is (185, 105) to (245, 160) um. The transposer takes 57% of its demand with 35% of the cells, and the writeback 20% with 5.6%. The writeback's share comes from its output registers and the 512-bit wires to the north-edge pins, which pass over the transposer's logic. The drain's scatter lanes and the load path's extraction hold their share or less of the demand and none of the crowded area. The "other" row is mostly scan-enable and scan-chain buffers.

The transposer's forming structure
----------------------------------

The chunk former of the load direction and the row former of the store direction were byte selectors over a 128-byte and a 192-byte window, about 29,000 selector inputs. They are now a shift of the window to a block boundary (three levels of 8, 16 and 32 bytes, since a block boundary always lies a whole number of chunks from the window start), one fixed de-interleave wiring per field count and width (2,345 selector inputs in all), and a chunk rotation into the banks, with the inverse path for stores (transposer description, sections Segment load, Segment store and Sizes). The change had the review that the requirements ask for (design review, section Later changes), and the bench, coverage and mutants were run on it.

============================================  ============  =================
Cells (synthesis, slow corner)                First pass    Commit 2c790ae
============================================  ============  =================
whole design                                  132,103       130,470
transposer alone, as top with its own SDC     51,815        48,363
transposer after layout (by unit, above)      64,957 (R9)   52,159 (R10)
load path after layout                        34,964 (R9)   36,699 (R10)
drain after layout                            23,040 (R9)   24,155 (R10)
address generator after layout                19,227 (R9)   18,117 (R10)
queue after layout                            12,443 (R9)   11,870 (R10)
writeback after layout                        10,278 (R9)   8,365 (R10)
store data buffer after layout                7,230 (R9)    5,850 (R10)
all cells after layout                        183,840 (R9)  168,228 (R10)
routed signal wire                            2,501 mm (R9) 2,002 mm (R10)
============================================  ============  =================

The synthesized count fell by only 1.2%, because the shift and rotation stages on the 1,536-bit windows take about 13,000 cells. The wiring fell more: the transposer's routed wire went from 922 to 504 mm, and the selectors' long wires across the window are gone. The cell area barely moved (25,327 against 25,380 um2), so the outline derived at 50% starting utilization snaps to the same 340.20 x 170.10 um (57,868 um2, the locked ceiling).

Power grid
----------

The M6 and M7 strap pairs took 12.3% and 9.5% of their layers' width. Each candidate was laid again on the routed layout of R9 (``scripts/grid_trial.tcl``: the grid is ripped up and rebuilt with the flow's grid script at other pitches) and judged by sign-off's ``ir`` check alone, which extracts the layout, simulates the workload for its activity and solves both rails (about 24 minutes each).

============================================  ========  ========  ====================  =================
Grid (M6 / M7 strap pitch, um)                M6 width  M7 width  Worst drop            Worst point
============================================  ========  ========  ====================  =================
10.8 / 10.8, rebuilt (control)                12.3%     9.5%      1.61%                 transposer bank 5
10.8 / 21.6                                   12.3%     4.9%      2.85% VDD, 2.48% VSS  transposer bank 1
21.6 / 21.6                                   7.2%      4.8%      8.11% VDD, 7.06% VSS  transposer banks 1, 2
10.8 / 21.6, 10.8 kept over the bank row      12.3%     7.1%      1.61%                 transposer bank 5
============================================  ========  ========  ====================  =================

The rebuilt control gives R9's figure to the last digit, so the method holds. The banks draw 1.5 mW each through their M5 macro straps into the M6 straps, so M6 keeps its pitch, and M7 keeps it over the bank row, where the drop is set. Elsewhere M7 is at 21.6 um. The grid gives back a quarter of the M7 strap width (9.5% to 7.1%) at no cost in drop on R9.

R10: global route, before and after
-----------------------------------

``make gds`` with eight threads, RTL 2c790ae, flow 589ff11.

====================================================  ======================  ======================
Global route (route stage)                            R9                      R10
====================================================  ======================  ======================
first route: die over what detailed routing can fill  41.1%                   21.3%
first route: tracks over 115%                         13,024                  7,852
first route: worst setup                              -484.1 ps               -105.8 ps
full route after the repairs: die over                42.6%                   21.1%
full route after the repairs: tracks over 115%        17,521                  7,970
full route after the repairs: overflow                76 tracks               92 tracks
full route after the repairs: worst setup, TNS        -60.0 ps, -1,271 ps     -44.7 ps, -70.5 ps
full route after the repairs: worst hold              -10.1 ps                +0.5 ps
====================================================  ======================  ======================

====================================================  ======================  ======================
Detailed route and ECO                                R9                      R10
====================================================  ======================  ======================
detailed route                                        607 at its 2,400 s      0 in 3 min 21 s
                                                      limit
second detailed route                                 212                     0
ECO, before (layout tool's extraction)                -17.8 ps setup,         -7.7 ps setup,
                                                      -5.2 ps hold,           -7.8 ps hold,
                                                      205 markers             0 markers
ECO round 1                                           see ECO record          747 new cells, 1,647 nets
                                                                              routed again, 0 markers
ECO round 2                                                                   78 new cells, 172 nets,
                                                                              0 markers
ECO, after                                            -16.4 ps, +11.3 ps,     -0.8 ps, +9.9 ps,
                                                      763 markers             0 markers, no slew, load
                                                                              or fanout miss
cells after layout, SLVT share                        183,828, 19.6%          168,216, 13.2%
====================================================  ======================  ======================

The whole flow from synthesis to GDS took about 30 minutes, against about 1 hour 30 minutes for R9. The layout tool's extraction reads setup about 28 ps worse than sign-off's on R9 (views run on R9, both in one session), so the ECO's last -0.8 ps is expected to be met at sign-off. Detailed routing also reported 8 spacing faults among cells, supplies, fill and blockages that it does not count as its own (first: metal spacing on M4); the sign-off checks below say whether they stand.

The tightest spot of the global route moved from the transposer's logic to the pin channel of the west store-data pair (85.5, 45.6) um, at 122%.

Clock branch of the macros
~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros' clock buffers move up the tree until they are 30 ps ahead of the registers' mean at SS on the placement estimate (design review R12; 15 ps in R9). One stage is coarse: after three rounds the twelve macro branches stood 42 to 89 ps ahead. The routed figures are in the clock report below.

The V6 marker of R9 beside a store-data macro
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The one DRC marker of R9 outside the crowded area, V6.S.1-2-3 at (83.55, 49.47) to (83.58, 49.50) um, is two signal vias from M6 to M7 of the nets ``net33397`` and ``net20789`` on neighbouring M7 tracks (x = 83.536 and 83.600 um) at the same height, 32 nm apart, where the technology LEF asks for 34 nm and the deck for 45 nm. It was one of the router's unresolved violations of R9. The vias stood in the five M7 tracks left between a VDD strap of M7 (ending at x = 83.44 um) and the west edge of the store-data macro at x = 83.81 um, which every net climbing past the macro's pins had to share. With M7 at 21.6 um away from the transposer row, the nearest M7 strap pairs of R10 are centred at x = 71.3 and 72.4 um and at 92.9 and 94.0 um, so the tracks beside the macro edge are open, and the router of R10 ended with no violation.

Whole sign-off on R10
---------------------

``signoff run signoff/vlsu.toml -j 4 --record`` on a checkout of commit 6ed6144, reading the layout of R10. A second build of the same commit from an empty build folder (``make gds BUILD=build/clean``) gave the same final DEF, database and netlist byte for byte; its GDS differs only in the time stamps of its library and structure records.

===============  =======  ======================================================================================
Check            Result   Figures
===============  =======  ======================================================================================
lock, rebuilt,   pass     views rebuilt from the layout equal the committed ones (6 of 6)
design, size              130,470 synthesized cells
placement,       pass     168,216 placed cells
structure, grid,
crossings
equiv, rtl,      pass     final netlist equal to the synthesized one and to the RTL; every bench run on both
gatesim                   netlists
bench, coverage  pass     12 runs; 100% of 1,924 lines and 737 branches
mutants          pass     28 of 30 and 20 of 20; survivors 0 and 15 in the transposer's next-step forming state,
                          both equivalent mutants (verification plan, Mutants)
routing          clean    no rule marker, short or open; failed only on the stale pending row of R9
lvs              clean    no short or open; failed only on the stale pending rows of R9
drc              clean    no marker in the 126 of 630 windows checked (94,787 markers in 17 rules that stock
                          blocks also break are not judged); failed only on the stale pending row
electrical       clean    no slew, capacitance or port-buffer miss; failed only on the stale pending row
parasitics       clean    every loaded net; failed only on the stale pending row
slack            pass     setup +6.2 ps at SS (func), +144.3 at TT, +200.8 at FF; hold +27.0, +15.3 and +9.8 ps
corners, ir,     pass     drop 1.61% (VDD) and 1.41% (VSS) at transposer bank 5
power, macros
clocks           pass     port registers within 45.5 ps of the mean arrival, clock skew 70.6 ps, clock slew 29.1 ps
sdc,             pass     26 exceptions over 840 endpoints; each mode's port audit at SS took about 2 hours
constrained,
exceptions
goals            pass     7 of 7, die area 57,868 um2 against the ceiling of 57,868.1 um2
record           n/a      the 20 figures were written to ``runs/signoff.csv``, not compared
===============  =======  ======================================================================================

The run took 2 hours 17 minutes and ended::

    SIGNOFF FAIL vlsu (not signed off): 24 passed; failed: routing, drc, lvs, parasitics, electrical;
    not applicable: frozen, antenna, levels, faults, record

Each of the five failures is a single item, "nothing fails under the pending row ...: remove the row", for a row written for R9. The rows are removed, so the pending list is empty. With the empty list, ``signoff run signoff/vlsu.toml --only routing,lvs,parasitics,electrical -j 4`` on the same layout passed all four in 29 minutes (DRC was left out for its time). A whole run of the same layout with the empty list and the figures of R10 in ``runs/signoff.csv`` has not been made, and the block is not signed off until it passes.

The hold margin is the ECO's 4 ps on the layout tool's extraction, which leaves +9.8 ps at FF on sign-off's. Flat timing at the chip level can read a block's hold 4 to 6 ps worse than the block alone on this kit, so the margin kept covers that.
