First placement
===============

The first full netlist (135,768 cells, 27,108 registers) was taken through the floorplan, power grid and placement stages with four threads. Each stage takes under three minutes.

Floorplan
---------

The outline is sized so that the synthesized cells and macros fill 50% of the core less the keep-out (``reports/1_floorplan_area.rpt``)::

    standard cell area (um2)           17011.96
    macro area (um2)                   8097.04
    core less keep-out needed (um2)    50218.00
    outline W x H (um)                 336.96 x 168.48
    core less keep-out (um2)           50169.43
    starting utilization               0.5005

The netlist is 2.7 times the 50,000 cells of the plan, so the outline is 337 x 168 um rather than the planned 270 x 135 um. Every floorplan rule of the specification still holds, as ``scripts/check_floorplan.tcl`` confirms on the placed layout without a miss.

Placement
---------

==========================================  ==========
figure                                      value
==========================================  ==========
cells, taps left out                        161,963
tap and end cells                           6,476
registers                                   27,108
buffers                                     11,836
SLVT share of cells                         10.5%
cells and macros over the core              53%
worst setup slack at SS, placement wires    +52 ps
total negative slack                        0
==========================================  ==========

The target of no worse than -56 ps is met, with 25 ps kept in hand for the kit update. The 20 worst paths (``reports/3_place_paths.rpt``) all start at ``u_drain.data_bank`` and end in the scatter lane addresses or the third drain stage, at +52 to +57 ps.

The scan chains are 15 chains of 1,790 or 1,791 registers on ``clk`` and one of 252 on ``hclk``. The bus side has only 252 registers, so its chain cannot be as long as the others without mixing clock domains, which the specification forbids. Seven first stages of crossings lie in the chains, and none ends a chain.

Decisions
---------

``scan_en`` is held low in the functional constraints. A first try on an earlier netlist freed it for the whole placement, which put every scan-enable pin on a 1.1 ns path: setup repair started from 4,158 failing scan-enable endpoints at -694 ps. It is now freed only for the first design repair, which builds its buffer tree (one or two buffers left on the port), and held low again before setup repair.

The gap between transposer pairs was 2.16 um, as wide as the two halos, so no routes but those over the macros passed between the pairs. The trial route below put the worst slack and the densest area at that row, so the gap was widened and the same netlist placed and routed again:

==============  =========  =====================  =========  ========================
gap between     row width  worst slack, placed    routed     die over the router's
pairs (um)      (um)       (ps)                   (ps)       fill
==============  =========  =====================  =========  ========================
2.16            103.0      +52                    -742       34%
4.32            109.4      +70                    -241       34%
6.48            115.9      +53                    -526       39%
==============  =========  =====================  =========  ========================

The gap is now 4.32 um. Note that the spread between such runs is large, as the third row shows, so this choice rests on one run each.

On the netlist of a later RTL, setup repair ended at +93 ps, but after legalization one path from ``u_lsq.tag_q`` to the write data of a store data macro read -94 ps, with cells moved by up to 19 um. A second setup repair on the legal placement brought it back to +74 ps and moved nothing more, so the stage now repairs setup twice.

Padding every cell by one site on each side in global placement was tried to spread the dense west half. It changed little (34% of the die over the router's fill against 36%, and the slack after the trial route within the spread of repeated runs), so cells are not padded.

Trial global route
------------------

``scripts/route_trial.tcl`` routes the placed design globally and times it on the routed wires, for design review finding R9::

    [WARNING GRT-9012] 34% of the die asks for more than detailed routing can fill, up to
    146% near (217.7, 110.6) um. With 35110 tracks over 115% and 0 gcell edges short of
    free tracks (0.6 tracks a crowded gcell), most such dies close.

=======  ==========
layer    usage
=======  ==========
M2       36.1%
M3       39.0%
M4       48.5%
M5       35.0%
M6       47.4%
M7       36.0%
=======  ==========

No gcell edge overflows. The horizontal layers carry more than the vertical ones, and the crowded area lies at the east end of the transposer row, where the bank-select muxes fan out to the write-port lanes. The placed density (``doc/images/vlsu_placed.png``) is highest in the west half, around the queue, the address generator and the drain.

On the routed wires the worst slack falls to -742 ps, before any repair on routes:

====================  =========  ========
from -> to            endpoints  worst ps
====================  =========  ========
u_xpose -> u_xpose    138        -742.0
u_load -> u_wb        4          -582.9
u_load -> u_xpose     490        -527.3
u_xpose -> u_wb       97         -462.1
u_load -> u_load      48         -252.5
u_lsq -> u_xpose      20         -191.5
u_agen -> u_agen      90         -189.7
u_drain -> u_drain    195        -82.2
====================  =========  ========

The failing paths end in weak xp33 gates driving 15 to 18 fF of routed wire, mostly around the transposer and its bank-select muxes, which the requirements list as a known risk. They must be repaired after global routing, and the transposer and load-to-transposer paths should be looked at in the RTL if that repair falls short.

After the changes
-----------------

The netlist of the full RTL (125,671 cells, 27,812 registers) was taken through the same stages with the wider transposer gaps, 30 ps kept in hand and the second setup repair. Its outline is 332.64 x 166.32 um at a starting utilization of 50.0%.

==========================================  ==========
figure                                      value
==========================================  ==========
cells, taps left out                        152,177
registers                                   27,812
buffers                                     12,204
SLVT share of cells                         11.9%
cells and macros over the core              53%
worst setup slack at SS, placement wires    +71 ps
total negative slack                        0
worst slack on the trial route              -241 ps
total negative slack on the trial route     -43.7 ns
die over the router's fill                  35%
==========================================  ==========

The 20 worst placed paths start in the address generator's queue and at the issue port, at +71 to +74 ps. The crowded area has moved to the pin channel of the western store data pair, up to 151% of the router's fill, with one overflowing gcell edge on M4. On routed wires the worst paths run from the load path into the transposer (427 endpoints, -241 ps), from the store data macros into the drain (230 endpoints, -216 ps) and inside the transposer (28 endpoints, -200 ps). ``check_floorplan.tcl`` passes on this layout. Its 16 chains hold 1,836 or 1,837 registers on ``clk`` and 252 on ``hclk``, and the eight flip-flops of the four reset synchronizers stay out of scan.

Not checked
-----------

Hold, the clock tree and detailed routing are later stages. The early sign-off run (constraints and taps) passed on the first placement: lock, placement (taps of all 161,963 cells), exceptions, constrained and sdc. It was not repeated on the later layout.
