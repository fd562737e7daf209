Runs
====

Each run that decided something has a record in this folder. Slacks are at SS (0.63 V, 100 C) with 5% derates and 33 ps of setup uncertainty, on placement wire estimates with ideal clocks unless the stage says otherwise. Hold, DRC and routed overflow are given once a run reaches the stage that has them.

.. list-table::
   :header-rows: 1
   :widths: 20 14 10 12 8 12 12 6 10

   * - Run (record)
     - RTL and flow
     - Stage reached
     - WNS (ps)
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - Synthesis trial over LANES
     - snapshot before bb78049
     - synthesis
     - -156 to -361 (est.)
     - n/a
     - n/a
     - n/a
     - n/a
     - 126,349 to 164,985 cells
   * - First placement
     - snapshot before bb78049, LANES = 4
     - placement and trial route
     - +52; -742 routed
     - 0
     - n/a
     - 0 edges; 34% of die over detailed capacity
     - n/a
     - 29,438 um2 of cells and macros, 53%
   * - Kit-update trial
     - as the run above
     - placement
     - see record
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - Placement at LANES = 2
     - c76fe92 RTL, 893291a flow
     - placement and trial route
     - +101; -233 routed
     - 0
     - n/a
     - 0 edges; 36% of die over detailed capacity
     - n/a
     - 28,787 um2 of cells and macros, 53%
   * - Placement at LANES = 2, second run
     - af1fa2f RTL, e5acf3a clone by the CI command
     - placement and trial route
     - +103; -179 routed
     - 0
     - n/a
     - 6 edges; 32% of die over detailed capacity
     - n/a
     - 28,700 um2 of cells and macros, 53%
   * - Kit-update trial, second run
     - as the run above
     - placement
     - clk -54, +50 left
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
   * - Placement at LANES = 2, third run
     - b5c5f96 RTL, 6b5e815 clone by the CI command
     - placement and trial route
     - +83; -221 routed
     - 0
     - n/a
     - 4 edges; 35% of die over detailed capacity
     - n/a
     - 28,798 um2 of cells and macros, 53%
   * - Kit-update trial, third run
     - as the run above
     - placement
     - clk -50, +67 left
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
   * - Placement at LANES = 2, fourth run
     - 72cbf50 RTL, d8c096d clone by the CI command
     - placement and trial route
     - +104; -324 routed
     - 0
     - n/a
     - 3 edges; 32% of die over detailed capacity
     - n/a
     - 28,929 um2 of cells and macros, 53%
   * - Kit-update trial, fourth run
     - as the run above
     - placement
     - clk -66, +38 left
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
   * - Clock tree and global route R1
     - 72cbf50 RTL, trial flow
     - global route, failed
     - +4.1 at the tree
     - 0
     - 17,179 buffers with macros on tree nets, 13,548 with own macro buffers
     - 34 edges short
     - n/a
     - 30,081 um2 of cells, 55%
   * - Global route R2 and R3, detailed trial
     - 72cbf50 RTL, wider channel, density 0.56
     - detailed route, stopped
     - +57 at global route, -71 after a full reroute
     - 0
     - 20,099 buffers
     - R2: 50 edges short; R3: none, 45% of die over detailed capacity
     - 4,716 at stop
     - 30,984 um2 of cells, 57%
   * - Global route R4
     - 286f2db netlist, pairs back to back
     - global route, failed
     - n/a
     - n/a
     - n/a
     - 130 edges short
     - n/a
     - n/a
   * - Global route R5 and R6
     - c18159a netlist, 65b0d0c flow
     - detailed route
     - -297 at global route
     - -15.3 ns
     - 11,564 buffers; +11.2 ps
     - none; 43% of die over detailed capacity
     - 2,810
     - 31,902 um2 of cells, 56%
   * - Global route R7, first full pass (record: First full pass to GDS and sign-off)
     - c18159a RTL, e45a952 flow, make gds
     - GDS and whole sign-off
     - -177 at global route; -257 extracted (43 endpoints)
     - -5.91 ns at global route; -1.33 ns extracted
     - 10,339 buffers; -29 ps at input ports (141 endpoints at FF)
     - none; 41% of die over detailed capacity
     - 3,069 router violations; LVS 501 shorts
     - 31,828 um2 of cells, 56%
   * - R8, rebuild with the ECO stage (record: ECO stage, full reroute and port buffers)
     - c18159a RTL, b20d6b7 flow, make gds
     - GDS and whole sign-off
     - -177 at global route; -16.5 extracted (4 endpoints)
     - -5.91 ns at global route; -0.046 ns extracted
     - +11.7 ps at FF, met in both modes
     - none; 41% of die over detailed capacity, 42,830 tracks over 115%
     - 5,318 router violations; sign-off 6,343, LVS 571 shorts
     - 23,706 um2 of cells, 56%
   * - T1 and T2, partial placement blockages
     - as R8
     - placement
     - n/a
     - n/a
     - n/a
     - T1: 36% of die over capacity, 6,813 tracks over 115%; T2: not routable
     - predicted 83,950 and none
     - n/a
   * - T3, one full global route after the repairs
     - as R8
     - detailed route, stopped
     - -58 at global route
     - -0.76 ns at global route
     - -2.9 ps at global route
     - none; 16,373 tracks over 115%
     - 421 at stop
     - as R8
   * - R9, port buffers and full reroute (record: ECO stage, full reroute and port buffers)
     - c18159a RTL, fc25d1f flow, make gds in a second build folder
     - GDS and sign-off of every layout check
     - -60 at global route; +9.8 extracted
     - -1.27 ns at global route; 0 extracted
     - +11.1 ps at FF, met in both modes
     - none; 17,521 tracks over 115%
     - 763 router markers; sign-off 875 and 269 shorts, LVS 206 shorts and 1 open, DRC 52 in the windows checked
     - 31,905 um2 of cells and macros, 56%
   * - Grid trials on R9 (record: Transposer forming structure, wiring demand and grid)
     - c18159a RTL, fc25d1f flow, grid laid again
     - sign-off ``ir`` only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - worst drop 1.61% (control and the adopted grid), 2.85% and 8.11% (rejected)
   * - R10, new transposer forming structure and grid (record: Transposer forming structure, wiring demand and grid)
     - 2c790ae RTL, 589ff11 flow, make gds (and again from an empty folder, same DEF)
     - GDS and whole sign-off
     - -44.7 at global route; +6.2 extracted
     - -0.07 ns at global route; 0 extracted
     - +9.8 ps at FF, met in both modes
     - none; 21% of die over detailed capacity, 7,970 tracks over 115%
     - 0 router violations; sign-off routing, LVS and DRC (126 windows) clean
     - 30,957 um2 of cells and macros, 55%
   * - Kit-update ECO on R9 and R10 (record: Kit-update ECO on the routed layouts R9 and R10)
     - R9 copy, then R10 database; f6e3d0c and 23e12be ECO scripts
     - routed ECO, own checks, partial sign-off of vlsu_eco
     - R9: -717.6 routed; R10: +0.1 (layout tool's extraction)
     - R10: 0
     - R10: +11.6 ps at FF
     - R9: 50,408 tracks; R10: none
     - R9: 204,570 at the time limit; R10: 0 markers
     - R10: 643 cells added, 31,302 swapped
   * - R10 rebuilt, whole sign-off with the release bars (record: Sign-off of R10 and its kit-update ECO, release 1.0)
     - 2c790ae RTL, ed951cf flow; again from the netlist at eeac674, same DEF
     - GDS and whole sign-off, SIGNOFF PASS
     - +6.2 extracted
     - 0 extracted
     - +9.8 ps at FF, met in both modes
     - none; as R10
     - 0 router violations; sign-off routing, LVS and DRC (126 windows) clean
     - 30,957 um2 of cells and macros, 55%
   * - Kit-update ECO of R10 rebuilt, whole sign-off of vlsu_eco (record: Sign-off of R10 and its kit-update ECO, release 1.0)
     - R10 database, eeac674 ECO scripts, b1cc7b5 level configuration
     - routed ECO and whole sign-off, SIGNOFF PASS
     - +3.0 extracted
     - 0 extracted
     - +11.4 ps at FF, met in both modes
     - none
     - 0 router markers; sign-off routing, LVS and DRC (126 windows) clean
     - 643 cells added, 31,302 swapped; 23,122 um2 of cells
   * - R11, segment-load hold in the load path (record: Segment-load hold in the load path, laid out as R11)
     - e178780 RTL on the branch segment-rate, ed951cf flow
     - routed ECO
     - -90.7 at global route; -105.0 after the ECO
     - -424.8 ps after the ECO
     - +10.6 ps (layout tool's extraction)
     - none; 34% of die over detailed capacity, 11,505 tracks over 115%
     - 0 after detailed routing (24 min); 595 markers after the ECO
     - 31,497 um2 of cells and macros, 55%
   * - Placement guide trials T4 to T7 on both RTLs (record: Placement guides that hold the unit arrangement)
     - 2c790ae and 3f6c172 RTL, regions flow of 2c58850
     - placement and trial route; T5 through the ECO on both RTLs
     - T5: +0.3 (R10 RTL), +1.7 (fix RTL) after the ECO
     - 0 after the ECO
     - +10.1 and +10.8 ps (layout tool's extraction)
     - trial route 16.4% to 34.2% of the die over detailed capacity; T5 18.4% and 16.6%
     - T5: 0 violations, 0 markers on both RTLs
     - arrangement within 8 um on both RTLs and a second placer seed
   * - R12, the segment-load hold with placement guides and trimmed macro branches (record: Layout R12 and its kit-update ECO, release 1.1)
     - 3f6c172 RTL, 1f188ba flow
     - GDS, views, own checks, whole sign-off stopped with 24 checks passed
     - +1.6 after the ECO (layout tool's extraction); +1.7 in the stopped sign-off run
     - 0
     - +9.9 ps (layout tool's extraction); +9.0 ps at FF in the stopped sign-off run
     - 18% of die over detailed capacity at the first global route, 5,726 tracks over 115%
     - 0 router violations, 0 markers
     - 168,207 cells, SLVT 13.2%
   * - Kit-update ECO of R12 (record: Layout R12 and its kit-update ECO, release 1.1)
     - R12 database, eco scripts as at 1f188ba
     - routed ECO, own checks, views, whole sign-off of vlsu_eco stopped with 13 checks passed
     - 0.0 at SS (layout tool's extraction); not judged
     - 0
     - +11.9 ps at FF (layout tool's extraction)
     - none
     - 0 router markers
     - 168,329 instances, no banned cell
   * - Outline sized with the scan flip-flops (record: Outline sized with the scan flip-flops)
     - 3f6c172 RTL, flow of this revision
     - GDS and kit-update ECO, no sign-off run
     - +68.8 placed; +5.2 after the ECO, +3.3 after the kit-update ECO (layout tool's extraction)
     - 0
     - +11.9 ps; +13.5 ps after the kit-update ECO (layout tool's extraction)
     - 13.8% of die over detailed capacity at the first global route
     - 0 router violations, 0 markers
     - 354.24 x 177.12 um, 50.1% at the start
   * - R13, the port repairs on the outline with its scan flip-flops (record: Layout R13 of the port repairs and its kit-update ECO)
     - ed79c21 RTL, flow of e6eaf9d
     - GDS, views, own checks, whole sign-off with ``--record``: SIGNOFF PASS vlsu
     - +57.3 placed; +11.5 after the ECO (layout tool's extraction); +19.6 at sign-off
     - 0
     - +11.7 ps (layout tool's extraction); +10.4 ps at FF at sign-off
     - 14% of die over detailed capacity at the first global route, 3,220 tracks over 115%
     - 0 router violations, 0 markers; DRC 0 in 130 of 648 windows
     - 166,684 cells, SLVT 12.6%; 354.24 x 177.12 um, 50.1% at the start
   * - Kit-update ECO of R13 (record: Layout R13 of the port repairs and its kit-update ECO)
     - R13 database, eco scripts of e6eaf9d
     - routed ECO, own checks, views, whole sign-off with ``--record``: SIGNOFF PASS vlsu_eco
     - +7.2 at SS (layout tool's extraction); +11.6 at sign-off
     - 0
     - +13.0 ps (layout tool's extraction); +11.0 ps at FF at sign-off
     - none
     - 0 router markers
     - 167,228 instances, no banned cell

The power grid was sized on the first placement (record: Power grid sizing and first drop estimate). The choices of the clock tree, the scan restitch and the routing settings are recorded in Clock tree, scan restitch and global route, the first pass through every stage and the whole sign-off in First full pass to GDS and sign-off, the ECO stage and the trials on the crowded area in ECO stage, full reroute and port buffers, and the wiring demand by unit, the transposer's new forming structure, the grid trials and the layout that the flow now builds in Transposer forming structure, wiring demand and grid. The whole sign-off of R10 with the release bars, the rebuild that shows the ECO procedures unchanged in effect, and the kit-update level are in Sign-off of R10 and its kit-update ECO, release 1.0, the first layout of the segment-load hold change in Segment-load hold in the load path, laid out as R11, the placement guides that hold the unit arrangement and their trials in Placement guides that hold the unit arrangement, the layout of release 1.1 with its kit-update ECO and sign-off runs in Layout R12 and its kit-update ECO, release 1.1, the outline that holds the scan flip-flops in Outline sized with the scan flip-flops, and the layout of the port repairs with its kit-update ECO and sign-off runs in Layout R13 of the port repairs and its kit-update ECO.
