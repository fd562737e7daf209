First full pass to GDS and sign-off
===================================

The frozen RTL (commit c18159a) was taken through every stage by ``make gds`` with the flow of commit e45a952, and the whole sign-off was run once on the result. The layout is not clean: routing leaves violations and setup is missed on routed wires. This record gives what each stage reached, what the project's own checks found, and what the sign-off command reported.

Stages
------

=====================  ============================================================================
Stage                  Result
=====================  ============================================================================
synthesis              132,103 cells, 30,793 registers, 12 macros; 8.2% SLVT
placement              163,375 cells and 7,192 taps, 53% of the core; worst setup +64.8 ps, TNS 0
clock tree             clk latency 364.5 to 384.0 ps at SS on placement estimates (skew 19.5 ps), hclk
                       91.6 to 92.3 ps; macros 37 to 54 ps ahead of the registers' mean; chains
                       stitched again by leaf; 3,471 hold buffers; worst setup +4.7 ps, hold +10.0 ps
global route           no gcell edge short of tracks, 41% of the die over detailed capacity (145% at
                       (230.3, 122.0) um); after two repair rounds -177.0 ps, TNS -5.91 ns, hold
                       +11.2 ps; 6,868 more hold buffers
detailed route         stopped by its 2,400 s limit at 16,684 violations, in the middle of a new
                       start that followed a pass at 3,115
second detailed route  went on from the standing wires and ended by itself at 3,069 violations
final                  181,436 cells (19.0% SLVT), 7,192 taps, 188,410 fill and decap cells
=====================  ============================================================================

The router reports why it stops short of a clean route::

    [WARNING DRT-9910] 3069 violations are left after 5 rounds; this call does not close the route.
    [INFO DRT-9984] Why: the count falls too slowly to reach 0 (3070 to 3146 in 16 passes). Cure: more room at
    the places above: a lower density or more padding, a larger die, or more layers.

Most violations lie east of the centre, south of the transposer row and north of the keep-out, and most are shorts and spacing on M6 and M2 (counted on the first route of the same netlist, at pass 24: 11,540 shorts, 6,291 spacing, 6,252 on M6, 4,480 on M2).

Own checks
----------

============================================  ==========================================================
Check                                         Result on the final layout
============================================  ==========================================================
floorplan and scan (``make check-final``)     0 misses: outline 340.20 x 170.10 um, starting utilization
                                              50.0%, no cell in the keep-out and no M1 to M4 wiring
                                              there, pins by side and lane order, macros in pairs, 16
                                              chains of 2,035 or 2,036 flops (clk) and 255 (hclk), no
                                              signal wire above M7
SLVT share                                    19.0% of 181,436 cells (limit 35%)
scan shift (``make scan-shift``)              all 16 chains shift at 10 ns; the planted chain that
                                              skips a flop is refused (``make test-scan-shift``)
four-state reset run (``make xcheck``)        no control output unknown after reset, and
                                              ``ahb_hreadyout`` high in reset
============================================  ==========================================================

The check of signal wires above M7 first ran on this layout, where it stopped on a database call that the layout tool lacks. It now reads the routed segments from the DEF, and it refused a copy with one segment moved to M8.

Sign-off
--------

``signoff run signoff/vlsu.toml -j 4 --record`` ran on 181,436 cells and 188,410 fill cells, with at most 26 GB in use. It was stopped after 2 hours 20 minutes, when the timing audits of both modes at SS had run for 80 minutes each and the routing, clocks, goals and record checks had not reported. The checks that reported ended as follows:

===============  =======  ======================================================================================
Check            Result   Figures and first failing items
===============  =======  ======================================================================================
lock, size,      pass     132,103 synthesized cells against at most 150,000
design
placement,       pass     taps within reach, supplies in one piece, macros on the grid
grid, macros
structure        fail     ahb_hresp tied low and 37 unread inputs not listed; passes with them listed (run of
                          commit be1ccf9, 116 s)
crossings,       pass     every crossing has its scheme; the final netlist equals the synthesized one and the RTL
equiv, rtl
coverage,        pass     100% of lines and branches; 30 of 30 and 20 of 20 mutants caught; every run passes on
mutants,                  the RTL and on both netlists
bench, gatesim
lvs              fail     501 shorts (``rf_rd_data[355]`` to ``rf_wr_data[435]`` and 500 more)
drc              fail     307 markers in 7 spacing rules on M4 to M7 and V4 to V6, in 126 of the 630 windows,
                          all between (235, 104) and (251, 121) um
corners,         pass     SS, TT and FF with the kit's one set of extraction rules
parasitics
slack            fail     setup/func/SS -257 ps (43 endpoints, ``u_xpose.bank_source[18]`` to
                          ``u_wb.rf_wr_data[109]``); hold -29 ps at SS to -23 ps at FF (105 to 141 endpoints,
                          ``issue_hi[11]`` to ``u_lsq.op_q[11]``), in both modes
electrical       fail     199 pins over the 320 ps slew limit at SS, 18 at TT, 4 at FF; 1 to 2 pins over
                          capacitance
power, ir        pass     drop 1.61% on VDD and 1.41% on VSS against 3%
routing,         open     not reported; the router itself counted 3,069 violations, and the clock report is below
clocks, goals,
record
===============  =======  ======================================================================================

The setup misses follow the routing: their last nets carry 200 to 250 ps of wire, routed around the crowded area east of the centre. The hold misses are the issue input ports, whose budgets count from the clock's mean arrival at the registers, which the router moved after the flow's last hold repair (mean 376.8 ps at SS in the clock report, against 364.5 to 384.0 ps for the tree on placement estimates). Both call for an ECO stage on the routed database with the sign-off run's parasitics, which has not been written.

Clock report
------------

``make clock-report`` on the final layout, with the sign-off run's parasitics (``build/vlsu/reports/clocks.rpt``)::

    clock  corner group               pins    min ps   mean ps    max ps    off ps
    clk    SS   registers          30548     318.4     376.8     434.3      58.4
    clk    SS   port registers      4947     351.4     376.8     411.0      34.3
    hclk   SS   registers            257      85.9      86.6      87.1       0.6
    clk    TT   port registers      4947     265.2     285.4     316.8      31.4
    clk    FF   port registers      4947     216.3     234.0     264.7      30.7

The macros are clocked 17 to 58 ps ahead of the registers' mean at SS and 2 to 31 ps at FF, and the largest clock slew at a register pin is 34.2 ps at TT (limit 60 ps).

Not checked
-----------

No ECO was run, so no failure above has been repaired on the routed database. The kit-update trial was not repeated on the routed design. The LEF and Liberty views were not written.

