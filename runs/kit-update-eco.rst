Kit-update ECO on the routed layouts R9 and R10
===============================================

The kit update was built from the installed kit by the scripts in ``eco/kit_update`` and taken by the ECO stage (``make eco-kit``) first onto a copy of the routed database of the layout R9 (``build/trial``), while R10 was being built, and then onto R10, the database that the whole sign-off run of that name judges. Neither start database is signed off yet.

Kit update
----------

``banned_cells.py`` reads every Liberty file that the flow reads (flow/settings.tcl, L, R and SL at SS, TT and FF) and classes each cell by its function. A cell is an AOI or OAI gate when its output is the complement of a sum of disjoint products or of a product of disjoint sums of all its inputs, and a scan flop when its next state is a 2:1 selection between two of its inputs. The x1 drive of these, with three or four inputs for the gates, gives the same 21 cells at all three corners:

===========================  ======================  ======  ============================
Banned (L, R and SL each)    Kind                    Inputs  Nearest legal cell
===========================  ======================  ======  ============================
AOI21x1, OAI21x1             AOI, OAI                3       AOI21xp5, OAI21xp5
AOI22x1, AOI211x1, OAI22x1   AOI, OAI                4       AOI22xp5, AOI211xp5, OAI22xp5
SDFHx1, SDFLx1               scan flop               4       SDFHx2, SDFLx2
===========================  ======================  ======  ============================

The kit has no x1 drive of AOI31, OAI31 or OAI211, and no drive above x1 of any of the five gates. Their complements with an inverter (AO21x1 and x2, AO22x1 and x2, AO211x2, OA21x2, OA22x2) are listed in ``replacements.txt`` but not used, because every gate has an xp5 cell of the same function. The committed list ``eco/kit_update/banned_cells.txt`` is written again by every ``make kit-update``, which stops when it differs (``make test-kit-banned-list`` drops one line and sees the build refuse it). ``update_liberty.py`` writes the 15 cell files of each corner without the banned cells (2 or 3 cells fewer in each AO, OA and SEQ file) and ``libs.tcl`` with the lists for the layout tool.

``raise_capacitance.py`` scales the layout tool's layer RC and the coupling and fringe columns of the extraction rules that the sign-off command uses at every ASAP7 corner (``rcx_patterns.rules``), and prints each figure::

    M2                   capacitance 1.845420E-01 -> 2.066870E-01  x 1.1200
    M5                   capacitance 1.715930E-01 -> 1.818886E-01  x 1.0600
    set_wire_rc -signal  capacitance 1.733230E-01 -> 1.890907E-01  x 1.0910
    M2 (Metal 2 OVER 1 UNDER 3, spacing 0.018): coupling 8.125e-05 -> 9.1e-05, fringe 3.3198e-05 -> 3.7182e-05  x 1.12
    165 tables scaled on M1 to M7

``make kit-net-capacitance`` reads the routed R9 DEF in OpenROAD, extracts it once with each rule set (about 6 minutes at one thread) and prints one net, by default the two-pin net with the most wire both below and above M5::

    net _031692_ in build/trial/6_final.def
      M2      59.54 um of wire
      M3      64.72 um of wire
      M4      49.28 um of wire
      M5      85.59 um of wire
      M6      73.10 um of wire
      M7       9.79 um of wire
    capacitance with the kit's rules     0.07259 pF
    capacitance with the raised rules    0.07887 pF
    rise 8.65%, expected 9.06% from the wire length by layer (6% to 12% by layer)

The expected figure weights each layer's rise by its wire length and the layout tool's layer capacitance, which leaves out coupling across layers, so it is only a guide. A net on M2 and M3 alone (_069501_) rose by exactly 12.00%. The target fails when the rise falls outside 6% to 12%.

ECO stage on R9
---------------

The stage swaps every banned instance in the database before any Liberty is read, reads the updated Liberty at SS, TT and FF, extracts with the raised rules, and then repairs slew and load, hold (4 ps margin, scan_en free) and setup at all three corners. Unchanged cells are locked around the legalization, and only the nets of changed cells or changed pins lose their wires.

It was run twice on R9 at 4 threads, first with one round (ECO_ROUNDS = 1) and then with the default two. The second run repeated the first round to within 3% (its router left 152,045 violations where the first left 128,963), so the table gives the first run's first round and the second run's second round.

=================================  ===================================  ===================================
                                   Round 1 (first run)                  Round 2 (second run)
=================================  ===================================  ===================================
Router markers in the start        755 after mending
Swapped                            31,292: 30,749 scan flops x1 to x2, 543 gates x1 to xp5
Moved by legalization              5,990 cells over 12 rows, up to      none over 12 rows
                                   126.9 um, placed wire length +10%
Cells added (total)                483 (432 HB1xp67 hold buffers)       4,392
Nets routed again (total)          59,188                               80,431
Global route overflow              50,789                               50,408
Detailed route                     stopped at 2,400 s, 128,963          stopped at 2,400 s, 204,570
                                   violations                           violations
Markers after mending              143,776                              246,971
Slew and load violations, SS       2,888 pins                           657 pins
=================================  ===================================  ===================================

Worst slack in ps, second run (path groups in ``reports/eco_kit.rpt``):

=========================  ========  =======  ========  =======  ========  =======
Stage                      SS setup  SS hold  TT setup  TT hold  FF setup  FF hold
=========================  ========  =======  ========  =======  ========  =======
after the swaps            -77.7     32.5     86.3      17.7     179.7     0.5
round 1 repaired           -0.1      32.5     144.4     19.4     222.2     11.5
round 1 routed             -1086.6   9.1      -302.0    2.4      -32.2     -25.5
round 2 repaired           -28.9     22.9     126.6     12.8     191.0     4.4
round 2 routed             -717.6    21.8     -307.2    14.5     -75.0     4.8
=========================  ========  =======  ========  =======  ========  =======

"Repaired" slack is on the extracted wires of the unchanged nets and the global route of the changed ones, and "routed" slack on a new extraction. The first run's round 1 routed at -1117.4 ps (SS setup).

Before repair the swaps and the raised capacitance cost setup at SS in register_file (-77.7 ps), clk (-59.8 ps), macros (-24.0 ps), issue and cache. The repair closed every group within 0.1 ps on the estimated routes. The route then undid it, because the scan flop x2 is one site wider than x1 and most flops had a locked neighbour on both sides. The legalizer could only place those in gaps further off, and the nets routed again met a die where the global route already found 43% short of detailed capacity. The router's violations are shorts and spacing faults on half-finished routes, so the extracted slack after each route is not a figure to close on.

Checks
------

``make check-eco-kit`` on the result of the second run: the 12 macros and 90,540 supply shapes on M1 to M7 are unchanged, and the netlist of 188,232 instances holds no banned cell (184,323 after the first round). Each check failed once on its bad input (``make test-check-eco-frozen``: one store-data macro moved by 54 nm, ``make test-check-eco-banned``: a netlist with one AOI211x1).

The sign-off command's frozen check on the same result (``signoff run signoff/vlsu_eco.toml --only frozen -D layout=build/kit/eco -D start=build/kit/start -D kit=build/kit``) passed all 8 items (ports, pins, pin order, outline, M8, M9, V7, V8) in 468 s. Its figures agree with the stage's report (4,392 cells added, 0 removed, 41,105 resized, 26,355 moved), but it counts 115,517 nets rerouted where the stage took the wires off 80,431. The difference is the router's own rip-up of neighbouring nets while it mends violations, and ``finish_route`` on the start database.

On R9 the ECO as run keeps every unchanged cell in place, so on a layout as crowded as R9 the flop swap could not be routed.

ECO stage on R10
----------------

``make eco-kit THREADS=4`` on the routed database of R10 (``build/vlsu``, commit 6ed6144), with the default two rounds, took about 15 minutes. The start database had no router marker. The same 21 banned cells were found, and 31,302 instances were swapped: 31,004 scan flops x1 to x2 (688 L, 30,222 R, 94 SL) and 298 gates x1 to xp5.

The cost of the update is read against the start database timed on the kit as installed with the same path groups (``reports/start_slacks.rpt``), both on the layout tool's own extraction, which reads setup about 28 ps worse than sign-off's on R9:

=============  ================  =================  ======  ================  =================
Path group     SS setup, start   after the swaps    cost    FF hold, start    after the swaps
=============  ================  =================  ======  ================  =================
issue          +47.3             +42.0              -5.3    +24.7             +24.9
register_file  +116.8            +91.1              -25.7   +25.4             -5.5
cache          -0.8              -13.0              -12.2   +24.8             -10.3
ahb            +731.5            +712.4             -19.1   +19.0             +17.0
scan           +212.2            +221.5             +9.3    +13.3             +15.7
macros         +25.5             -42.1              -67.6   +29.4             +29.5
clk            +3.8              +3.6               -0.2    +9.9              +10.9
hclk           +1778.0           +1758.8            -19.2   +20.4             +24.8
=============  ================  =================  ======  ================  =================

On the routed database the clk group loses almost nothing, against 66 ps on the placement of commit d8c096d (Kit-update trial). The difference was not analysed path by path. The macro paths lose 67.6 ps with 25.5 ps kept, and hold into the cache and register-file ports falls by up to 35 ps at FF. The slack kept does not cover the macro group, so the ECO recovers it by repair:

=========================  ========  =======  ========  =======  ========  =======
Stage (worst, ps)          SS setup  SS hold  TT setup  TT hold  FF setup  FF hold
=========================  ========  =======  ========  =======  ========  =======
after the swaps            -42.1     +2.3     +137.6    -2.0     +183.8    -10.3
round 1 repaired           +0.2      +30.2    +137.6    +17.8    +183.8    +10.9
round 1 routed             -3.5      +30.0    +141.2    +17.9    +184.9    +11.6
round 2 routed             +0.1      +30.0    +141.2    +17.9    +184.9    +11.6
=========================  ========  =======  ========  =======  ========  =======

Round 1 routed 57,209 nets again and round 2 another 299; both routes ended with no marker, and no slew or load miss was left. In all 643 cells were added (hold buffers), 31,405 swapped or resized and 16,415 moved, the swapped flops that the legalizer could not leave in place. R10 has room where R9 had none: at 55% of the core and with 21% of the die over detailed capacity instead of 43%, every wider flop found a place, and the reroute of its nets converged.

``make check-eco-kit`` passed on the result: the 12 macros and 89,964 supply shapes on M1 to M7 are unchanged, and the 168,740 instances hold no banned cell.

Not done
--------

The kit-update level has not had a whole sign-off run, because the whole run R10 of the vlsu level held the machine. A run of the checks that read its layout (``signoff run signoff/vlsu_eco.toml --only frozen,placement,macros,grid,routing,lvs,parasitics,slack,electrical,corners -j 2``), with the updated Liberty and the raised extraction rules at each corner, passed all ten in 51 minutes: frozen 8 of 8 (ports, pins, pin order, outline, M8, M9 and their vias against R10), routing with no marker, LVS, parasitics, no slew or load miss, and setup +3.0 ps at SS, +141.7 ps at TT and +194.0 ps at FF, hold +30.1, +17.7 and +11.4 ps. The checks of function, DRC, power, drop, clocks and constraints were not run on it. Its hand-off views were written from this database (``make views BUILD=build/vlsu_eco LEVEL=vlsu_eco``) and committed under ``views/vlsu_eco``; on the layout tool's extraction they time at +2.9 ps setup at SS and +11.6 ps hold at FF.
