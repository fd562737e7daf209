ECO stage, full reroute and port buffers
========================================

The frozen RTL (commit c18159a) was built again from an empty build folder on a fresh machine, an ECO stage on the routed database was added, and the whole sign-off was run on the result (R8). Trials on the crowded middle of the die followed while that run went on (T1 to T3), and the two changes that they and the sign-off run called for were taken into the flow and built as R9.

R8: the flow of the first full pass, with the ECO stage
-------------------------------------------------------

``make gds`` with eight threads, flow of commit b20d6b7. Up to the clock tree the figures equal those of the first full pass to the last digit (placement +64.8 ps, tree +4.721 ps setup and +10.019 ps hold, global route -176.977 ps and TNS -5,906.7 ps after its repairs), so the stages repeat exactly at a pinned thread count.

=====================  ============================================================================
Stage                  Result
=====================  ============================================================================
global route           41% of the die over detailed capacity; 13,625 tracks over 115% before the
                       repairs and 42,830 after their incremental routes (141% at (197.2, 127.7) um)
detailed route         ended by itself after 28 min 34 s with 2,772 violations
second detailed route  ended by itself with 2,841 violations
ECO, before repair     the mending command left 2,806 markers; on the layout tool's extraction
                       setup -149.7 ps (TNS -1.98 ns), hold -27.8 ps (558 endpoints)
ECO repair             48 buffers and 57 resized cells for slew and load, 2,993 hold buffers,
                       128 cells resized for setup; 5,347 nets routed again
ECO, after             setup -35.9 ps (TNS -0.14 ns), hold +12.5 ps; 5,281 router violations,
                       5,318 after mending
=====================  ============================================================================

The ECO's route doubled the violations, nearly all in the same crowded area south and east of the transposer row ((200, 120) to (240, 160) um: 1,853 markers against 665 before it), where the setup repair resized the drivers of the bank inputs.

Whole sign-off on R8
~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/vlsu.toml -j 4 --record`` on the layout of R8, 184,477 cells, ended after 2 hours 36 minutes with at most 28 GB in use: SIGNOFF FAIL, with 21 checks passed. The slow part is the constraint audit of the ``sdc`` check, which times each of the 2,618 ports at SS in each mode (about 2 hours 10 minutes); it ran to its end this time, and the first full pass had been stopped in it. The ``routing`` check waited for it and then ran in about 25 minutes.

===============  =======  ======================================================================================
Check            Result   Figures and first failing items
===============  =======  ======================================================================================
lock, size,      pass     132,103 synthesized cells; structure with the tied response and 37 unread inputs
design,                   listed
structure
placement,       pass     184,477 placed cells, 56.4% of the core
grid, macros
crossings,       pass     210 crossings; the final netlist equals the synthesized one and the RTL (one compare
equiv, rtl                point of 95,991 by 20,000 random cycles, ``u_agen.current_multiple[2][0]``)
bench,           pass     100% of lines and branches, 30 of 30 and 20 of 20 mutants; every run on the RTL and
coverage,                 on both netlists
mutants,
gatesim
corners,         pass     every loaded net annotated
parasitics
power, ir        pass     105.4 mW at TT on the workload; drop 1.61% (VDD) and 1.41% (VSS), worst at the
                          transposer bank 5
sdc,             pass     every port budget, driver, load and exception as the specification gives them
constrained,
exceptions
clocks           pass     port registers of clk within 36.7 ps of the mean arrival at SS (limit 55.6), 34.0
                          at TT, 33.3 at FF; clock slew 33.9 ps at TT (limit 60); failed only on its pending
                          row, which is now removed
goals            pass     1.00, 1.00, 1.00, 0.98 and 1.00 lines per cycle, load latency 5; failed only on its
                          pending row, now removed
slack            fail     setup -16.5 ps at SS in func mode, on 4 of 62,620 endpoints (TNS -46 ps),
                          ``u_load.seg_nf[2]`` to the write data of transposer bank 0; hold met at every corner
                          in both modes (+11.7 ps at FF)
electrical       fail     114 pins over the 320 ps slew limit at SS (worst 456 ps), 5 at TT, 1 at FF; 557
                          ports meet logic with no buffer between
routing          fail     6,343 rule markers, nine in ten of them between x = 123 and 240 um and y = 101 and
                          162 um, and 1,304 shorts; no open net among 188,575 signal nets
lvs              fail     571 shorts
drc              fail     287 markers in 7 spacing rules in the 126 of 630 windows checked, between (233, 106)
                          and (251, 122) um
record           written  20 figures to ``runs/signoff.csv``
===============  =======  ======================================================================================

Its verdict line::

    SIGNOFF FAIL vlsu (not signed off): 21 passed; failed: slack, clocks, goals, record; open: routing, drc, lvs,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO stage took setup from -257 ps on 43 endpoints (first full pass) to -16.5 ps on 4, and hold from -29 ps on up to 141 endpoints to met. It did so at the price of routing: the router's count rose from 2,841 to 5,318 in the ECO's route.

Trials on the crowded area
--------------------------

Each trial starts from the stage databases of R8 and is judged before detailed routing.

T1 and T2 put a partial placement blockage over the crowded area before global placement and were judged by the router's own routability estimate on the placed design, which routes a copy without timing:

============================  ==================================  =================  ===============
Placement                     Area over 100% / tracks over 115%   Predicted first    Verdict
                                                                  route violations
============================  ==================================  =================  ===============
R8 (no blockage)              35% / 7,631                         74,373             reference
T1: 40% density over (170,    36% / 6,813                         83,950             worse: the
90) to (262, 165) um                                                                 crowding moved
                                                                                     to the east edge
                                                                                     of the blockage
T2: 48% density over (150,    53% / 328,727, 22,511 edges short   not routable       worse
60) to (300, 168) um
============================  ==================================  =================  ===============

T3 kept the placement and added one full global route of all nets after the two repair rounds of the route stage. The repairs' incremental routes had tripled the tracks over 115% (13,625 to 42,830) and detoured the repaired nets; the full route put them back:

=========================  ====================  =====================
Global route               R8 (incremental)      T3 (full, after them)
=========================  ====================  =====================
tracks over 115%           42,830                16,373
worst setup                -177.0 ps             -58.2 ps
TNS                        -5.91 ns              -0.76 ns
worst hold                 +11.2 ps              -2.9 ps
detailed route             2,772 (ended itself)  421 after 28 min, when stopped for R9
=========================  ====================  =====================

An earlier full reroute after repairs (R3, record: Clock tree, scan restitch and global route) lost 71 ps; there the repairs had met timing on estimates, and the reroute took them away. Here the repairs' own routes are the detours, and the ECO stage repairs timing on the extracted wires afterwards.

R9: port buffers and the full reroute
-------------------------------------

Two changes went into the flow. Placement now puts a buffer on every port but the clocks (the sign-off electrical check of R8 found 557 ports that met logic directly), and the scan stitch keeps those buffers at the chain ends when it stitches again after the clock tree. The route stage routes all nets once more after its repairs, as in T3. The layout was built by ``make BUILD=build/trial gds THREADS=8`` with the flow of commit fc25d1f, in a second build folder so that the sign-off run of R8 could go on reading the first.

=====================  ============================================================================
Stage                  Result
=====================  ============================================================================
placement              164,873 cells and 7,192 taps, 53%; 1,316 input and 1,275 output port buffers;
                       worst setup +73.3 ps, TNS 0
clock tree             worst setup +3.2 ps, hold +10.1 ps; chains stitched again by leaf with the port
                       buffers kept
global route           13,024 tracks over 115% before the repairs, 49,857 after their incremental
                       routes, 17,521 after the full route; then -60.0 ps (TNS -1.27 ns), hold -10.1 ps
detailed route         stopped by its 2,400 s limit at 607 violations
second detailed route  ended by itself at 212 violations
ECO                    see below
final                  183,828 cells (19.6% SLVT), 7,192 taps
=====================  ============================================================================

The ECO stage was first run as one round with the 10 ps hold margin of the earlier stages. On this layout it did harm: 838 hold buffers for 26 failing ends (the margin padded every end within 10 ps), 1,715 nets routed again, setup from -17.8 to -78.8 ps on a path through a slew buffer that drove a 51 fF wire at 424 ps of slew, and 205 router markers to 733. It now runs two rounds with a 4 ps hold margin:

==================  ================  ==================  ===================
On its extraction   before the ECO    after round 1       after round 2
==================  ================  ==================  ===================
worst setup         -17.8 ps          -69.9 ps            -16.4 ps
TNS                 -0.136 ns         -0.140 ns           -0.037 ns
worst hold          -5.2 ps (26       +9.8 ps             +11.3 ps
                    ends, scan
                    inputs)
new cells           n/a               541                 54
nets routed again   n/a               1,167               124
router markers      205               955                 763
==================  ================  ==================  ===================

The second round mends what the first round's routes cost in timing, not in markers: each route through the crowded area leaves more violations than it found.

Own checks on R9: ``make BUILD=build/trial check-final`` 0 misses (outline, keep-out, pins, macros, 16 chains of 2,035 or 2,036 flops and 255, no signal wire above M7); the scan shift passes through all 16 chains and refuses the planted chain that skips a flop.

Sign-off of R9
~~~~~~~~~~~~~~

``signoff run signoff/vlsu.toml -D layout=build/trial --only placement,macros,grid,structure,crossings,equiv,rtl,gatesim,routing,lvs,drc,corners,parasitics,slack,electrical,clocks,power,ir --out build/signoff/r9 -j 4 --record``, every check that reads the layout or the final netlist. The run was stopped after 1 hour 42 minutes, when all but two had reported: the clocks check waits for the two port audits at SS, which took over two hours in R8, and the routing check's tiles wait behind them for free slots. The stop left ``runs/signoff.csv`` with the figures of R8. The routing check was then run alone (``--only routing --out build/signoff/r9-routing``); the clock check was not run on R9, and the project's clock report below stands in for it.

===============  =======  ======================================================================================
Check            Result   Figures and first failing items
===============  =======  ======================================================================================
placement,       pass
grid, macros,
structure,
crossings
equiv, rtl,      pass     the final netlist with its port buffers equals the synthesized one and the RTL, and
gatesim                   every run passes on both netlists
corners, power,  pass     drop 1.61% (VDD) and 1.41% (VSS), as in R8
ir
slack            pass     setup +9.8 ps at SS in func mode, hold +11.1 ps at FF, the worst of both modes and
                          all corners; failed only on the two pending rows of R8, now removed
electrical       fail     83 pins over the 320 ps slew limit at SS (worst 484 ps at ``remap79934/C``), 5 at TT,
                          3 at FF; every port has its buffer
lvs              fail     206 shorts; one open net, ``net3085`` (``_169278_/A2`` on M1 at (217.2, 151.6) um does
                          not reach ``_158414_/A2``)
parasitics       fail     all loaded nets annotated but ``net3085``, which is open
drc              fail     52 markers in 6 spacing rules (M2.S.6, M4.S.2, M5.S.2, M6.S.2, V5 and V6 spacing)
                          in the 126 of 630 windows checked, 51 of them between (234, 108) and (243, 118) um
                          and one V6 marker at (83.6, 49.5) um
routing          fail     875 rule markers and 269 shorts; of the markers 732 lie between (185, 105) and (245,
                          160) um and 81 at the store-data channel near (69, 25) um; the open ``net3085`` (run of its own,
                          34 minutes)
clocks           not run  stopped while it waited for its port audits; R8 passed it
===============  =======  ======================================================================================

Excerpt of the run's log (lines cut at the first failing items)::

    PASS  equiv        6 of 6 items passed, 305 s
    FAIL  lvs          5 of 7 items passed, 1916 s
            fail opens: 1 of 187914 nets open: net3085 (_169278_/A2 on M1 at 217.161 151.568 um does not reach _158414_/A2)
            fail shorts: 206 shorts: _032083_ to net83697, _032215_ to net3144, ... and 201 more
    PASS  gatesim      24 of 24 items passed, 2813 s
    PASS  rtl          7 of 7 items passed, 2882 s
    OPEN  electrical   7 of 13 items passed, 2962 s
            fail slew/func/SS: 83 pins over; worst remap79934/C 0.4842 ns (at most 0.32), rebuffer7565/A 0.4551 ns (at most 0.32)
    FAIL  parasitics   0 of 3 items passed, 2975 s
            fail SS: 1 of 187851 loaded nets have no or partial parasitics (unrouted or open?): net3085
    FAIL  slack        42 of 44 items passed, 2984 s
            fail pending/setup/func/SS: nothing fails under the pending row vlsu:slack:setup/func/SS: remove the row
            fail pending/hold/*: nothing fails under the pending row vlsu:slack:hold/*: remove the row
    OPEN  drc          3 of 9 items passed, 4809 s
            fail rule/M4.S.2: 22 of 'Min. horizontal spacing between M4 : 40nm' at (239.82, 111.80) in vlsu, ...

The project's clock report on the parasitics of this run (``make BUILD=build/trial clock-report CLOCK_SPEF_DIR=build/signoff/r9/parasitics``)::

    clock  corner group               pins    min ps   mean ps    max ps    off ps
    clk    SS   registers          30548     339.7     379.8     456.9      77.0
    clk    SS   port registers      4947     358.0     379.8     407.2      27.4
    hclk   SS   registers            257      85.4      86.2      86.7       0.7
    clk    TT   port registers      4947     270.1     286.9     307.5      20.6
    clk    FF   port registers      4947     219.5     234.8     252.0      17.2

The store-data macros are clocked 27 to 37 ps ahead of the registers' mean at SS, transposer banks 0, 1, 6 and 7 36 to 40 ps ahead, and banks 2 to 5 only 11 to 16 ps ahead; at FF banks 2 to 5 are 6 to 10 ps behind the mean. The largest clock slew at a register pin is 39.4 ps at TT and 50.0 ps at SS (a transposer bank's read clock).
