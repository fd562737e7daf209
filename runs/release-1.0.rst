Sign-off of R10 and its kit-update ECO, release 1.0
===================================================

The whole run R10 of the last revision failed only on pending rows written for R9, under which nothing failed any more. With the pending list empty, the same layout was built again from the checkout and judged by a whole run with the release bars, and the kit-update ECO was built again on it and judged by a whole run of the level ``vlsu_eco``.

Rebuild
-------

``make gds`` at commit ed951cf (8 threads) redid the grid stage, whose stamp had gained ``flow/pdn_grid.tcl``, and found every later stage's inputs unchanged: the grid DEF came out byte-identical and the final DEF, database and netlist stayed R10's. The ECO procedures of the routed-database ECO and of the kit-update ECO were then joined into one file (``flow/eco_procs.tcl``, commit eeac674), and the route, repair and ECO stamps gained the router's hook and time limit. To show that this changes no result, the flow ran again from the synthesized netlist in a new folder (8 threads, 10 minutes) and gave R10's floorplan, grid, placement, tree and final DEF, database and netlist byte for byte, and ``make eco-kit`` (4 threads) gave the earlier kit-update ECO's DEF, database, netlist and report byte for byte. The stage reports were then joined into one file as well (``flow/reports.tcl``, commit 9a97057), and the flow built from the netlist in another new folder gave the same placement, tree and final DEF, database and netlist, and the same stage reports but for the placement report's new hold line. The hand-off views of both levels, written again, equal the committed ones byte for byte.

The vlsu level
--------------

``signoff run signoff/vlsu.toml -j 4 --release`` on R10, started at commit ed951cf. The run reads the RTL, bench, constraints, design description, views and layout, and none of them changed up to the commit of this record. It took 2 hours 22 minutes, most of it in the constraint checks (``sdc``, ``constrained``, ``exceptions`` and ``clocks`` end at 8,512 s).

::

    PASS  lvs          7 of 7 items passed, 1058 s
    PASS  equiv        6 of 6 items passed, 1189 s
    PASS  bench        16 of 16 items passed, 1839 s
    PASS  power        4 of 4 items passed, 1850 s
    PASS  ir           2 of 2 items passed, 2430 s
    PASS  electrical   13 of 13 items passed, 2745 s
    PASS  slack        42 of 42 items passed, 2760 s
    PASS  routing      6 of 6 items passed, 4141 s
    PASS  drc          3 of 3 items passed, 5719 s
            note: the deck ran on 126 of the die's 630 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 5915 s
    PASS  clocks       16 of 16 items passed, 8509 s
    PASS  sdc          21 of 21 items passed, 8512 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS vlsu: 30 passed; not applicable: frozen, antenna, levels, faults

The ``record`` check compared the run's figures with R10's in ``runs/signoff.csv`` and found them within 2%; they are the same to the last digit (setup +6.2 ps at SS, hold +9.8 ps at FF, 105.7 mW, 1.61% drop). Worst items:

=========================  ==========================================================================
Item                       Figure
=========================  ==========================================================================
setup, func, SS            +6.2 ps, ``dc_rsp_data[227]`` to ``u_load.response_data[227]``
hold, func, FF             +9.8 ps, between two drain request registers on a scan path
hold, func, SS and TT      +27.0 ps and +15.3 ps
slew and load              0 pins over at any corner, worst slew 297.7 ps at SS (limit 320)
port skew, clk             45.5 ps at SS (limit 55.6), 0 of 4,946 port registers over
clock slew                 29.1 ps at TT (limit 60)
static drop                1.61% VDD, 1.41% VSS at transposer bank 5
routing, LVS               0 violations, 0 opens of 171,615 nets, 0 shorts
DRC                        no judged marker in 126 of 630 windows; 94,787 markers in 17 rules that
                           stock blocks break too, not judged
=========================  ==========================================================================

Own checks on the same layout: ``make check-final`` 0 misses (SLVT 13.2% of 168,216 cells, now one of its items), ``make scan-shift`` 16 chains in 2,152 shift clocks and ``make test-scan-shift`` refuses the chain that skips a flop, ``make xcheck`` BENCH PASS, and ``make clock-report`` on the run's parasitics: port registers within 45.6, 40.0 and 37.3 ps of the mean at SS, TT and FF, the macros 28.6 to 83.9 ps ahead of the registers' mean at SS and 10.4 to 44.1 ps at FF.

The vlsu_eco level
------------------

``make eco-kit`` on R10 gave the earlier ECO byte for byte (31,302 swaps, 643 cells added, no router marker), and its own checks pass: macros and M1 to M7 supply shapes unchanged, no banned instance, each check refusing its planted fault, ``check-final`` 0 misses, and scan shift through 16 chains.

The first whole run of ``signoff run signoff/vlsu_eco.toml -j 4 --record`` read the block's synthesized netlist, which holds one AOI21x1 and two OAI21x1 cells (SLVT) that the updated Liberty no longer has: ``size`` failed ("2 cell types with no Liberty and no [[macro]] entry") and ``equiv`` could not run. That run was stopped after 55 minutes, with every other check that had ended passing. The level now reads that netlist with the three cells swapped by the ECO's own replacement table (``eco/kit_update/map_netlist.py``, commit b1cc7b5), and the second run, 2 hours 23 minutes, ended:

::

    PASS  size         2 of 2 items passed, 174 s
    PASS  equiv        6 of 6 items passed, 509 s
    PASS  frozen       8 of 8 items passed, 740 s
    PASS  slack        42 of 42 items passed, 2973 s
    PASS  ir           2 of 2 items passed, 3964 s
    PASS  routing      6 of 6 items passed, 5004 s
    PASS  drc          3 of 3 items passed, 6722 s
    PASS  sdc          21 of 21 items passed, 8568 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vlsu_eco: 30 passed; not applicable: antenna, levels, faults, record

=========================  ==================================  ==================================
Item                       vlsu (R10)                          vlsu_eco (ECO of R10)
=========================  ==================================  ==================================
setup, func, SS            +6.2 ps                             +3.0 ps
hold, func, FF / TT / SS   +9.8 / +15.3 / +27.0 ps             +11.4 / +17.7 / +30.1 ps
worst slew at SS           297.7 ps                            286.4 ps
port skew, clk, SS         45.5 ps                             50.4 ps (limit 55.6)
clock slew, TT             29.1 ps                             33.2 ps
static drop VDD / VSS      1.61% / 1.41%                       1.61% / 1.41%
power, TT, workload        105.7 mW                            106.8 mW
cell area                  22,650 um2                          23,122 um2
signal nets, opens         171,615, 0                          172,258, 0
=========================  ==================================  ==================================

Both runs' worst setup path is ``dc_rsp_data[227]`` to ``u_load.response_data[227]``. The ``vlsu_eco`` figures are now in ``runs/signoff.csv``; a run of that level with the release bars, which compares with them, was not made.
