Springsnail-VLSU specification
==============================

Springsnail-VLSU is the vector load-store unit of one core of a 16-core vector processor with HBM3 memory. It takes decoded vector memory operations from vector issue, moves their data between the 2,048-bit vector register file and the L1 data cache at one 64-byte line per cycle, and holds up to 16 store operations until they drain. It is implemented and signed off as one flat block on the ASAP7 PDK at 900 MHz. The ports, registers, order rules and latencies that can be seen from outside are given in the Springsnail-VLSU interface manual, and the signals between the units in the Springsnail-VLSU microarchitecture manual. Each unit is described in section Units below.

Operation
---------

Vector issue offers one operation at a time on a valid and ready port. An operation is a unit-stride, strided, indexed or segment access with 8, 16, 32 or 64-bit elements, and moves one register, or one register per field for a segment access. Source beats (store data, then the index vector) are requested from the register file one 512-bit beat per cycle, the first of them launched by the edge that transfers the operation. The next operation can be accepted at the earliest at the edge that ends the cycle of the last request. Issue therefore knows when every source register has been read, and a stream of unit-stride stores transfers one register every 4 cycles. With the first request one cycle after the transfer, as first built, such a stream took 5 cycles for every 4 lines (0.80 lines per cycle).

Stores. An accepted store takes a queue entry and its store data rows: 4 for one register, 4 per field for a segment store, and 8 for an indexed store, which keeps its index beats beside its data. Beats are written into the store data buffer in register order. Segment store beats pass through the transposer first, so that the buffer holds the records in memory order. The drain sends the oldest store's lines to the cache one per cycle, rotating the rows to line alignment and forming the byte mask. Strided and indexed stores fill each line through the scatter lanes, up to ``LANES`` elements per line. A store sends no line before every older load has sent all of its line requests.

Loads. A load is registered at the issue port and, in the next cycle, its byte range is checked against all 16 queue entries with the youngest older overlapping store selected. A load that overlaps nothing goes to the address generator. A load whose overlapping stores are all unit-stride waits until one of them is left and is then forwarded from it: that store's rows are read and rotated into a forward buffer before the line request is sent, and the line is merged with the cache's response. Any other overlap waits for the drain. The address generator splits each load into line requests and coalesces up to ``LANES`` strided or indexed elements that fall in one line. Indexed loads keep their index beats in two index buffers of 4 beats each, so that the next indexed load's indices are read while the previous load still sends requests. The plan has one buffer of 4 beats, with which back-to-back indexed loads miss the gather throughput bound of 0.97 lines per cycle.

``LANES`` is 2, where the plan has 4. The synthesized netlist is 125,703 cells at ``LANES`` = 2 and 135,756 cells at 4, against the 50,000 of the plan, and the setup estimate is met only at 2 (Synthesis trial over LANES). The lane count sets the gather bound, one coalesced line per cycle with up to one element per lane, which at two lanes asks for the full rate with up to two elements in each line. Strided and indexed accesses with more than two elements per line send more requests than with four lanes. The workload measures the bound with back-to-back indexed loads of full registers whose indices put ``LANES`` consecutive elements in each line, one per lane, at every element width, and prints the worst rate as ``FIGURE gather_coalesced_lines_per_cycle``, which must be at least 0.97.

Responses
---------

The cache returns load lines in request order with the request's id. Each response is registered together with its descriptor (edge 0) and passes a fixed pipeline with no stall. Ahead of the response register, a response buffer holds ``RSP_CREDITS`` lines, as in the plan. A line passes it in the cycle in which it arrives. It waits there only to keep the wake count of a segment load, or while the first line of a segment load finds both transposer halves taken (see below). Each credit is returned in the cycle after its line is registered. The descriptor table holds 32 requests in flight, which covers a round trip of about 30 cycles at one line per cycle.

=====  =================================  =================================  ======================================================
Edge   Unit-stride                        Strided and indexed                Segment
=====  =================================  =================================  ======================================================
1      forward merge, shifts 32, 16, 8    forward merge                      forward merge, shifts 32, 16, 8
2      shifts 4, 2, 1                     extraction lanes                   shifts 4, 2, 1, stream beat to the transposer
3      beat assembly                      element placement                  chunk former, bank write, bank read of the first readable beat
4      stage register of the write port   stage register of the write port   bank-select muxes, write-port register
5      write-port register                write-port register
=====  =================================  =================================  ======================================================

A beat of a unit-stride, strided or indexed load reaches the write-port register 5 edges after the response that completes it. A beat of a segment load reaches it 4 edges after the response whose line closes the stream beat that makes it readable, and 5 edges after it when the beat ends in a part (see below). A segment line can complete one beat of every field at once, and the single write port takes them one per cycle in field order, so beat b of field f is written f cycles after the first. The bound of the interface manual, ``LOAD_LATENCY`` of 6 edges plus that queueing, therefore holds with one edge to spare for every kind.

The plan brings all three columns to the write port at edge 4. The built pipeline differs in two ways:

* Beats on ``lw_*`` wait one cycle in a stage register of the write port, which gives the long wires from the load path to the write-port registers at the north edge a cycle of their own. On the trial route of the first netlist, paths from the load path into the write port missed by up to 583 ps (First placement).
* The segment stream beat is formed at edge 2, beside the last rotator shifts, and the transposer forms chunks from whole stream beats. When the base is not line-aligned, a stream beat spans two lines, and a register beat that ends in the first of them would wait for the second. A gap in the responses would then delay it beyond the bound. The load path therefore sends the start of the next stream beat ahead as a part, which makes such a beat readable one cycle after its own line.

The transposer and the load path share the write port. Load beats have priority, because the load path cannot hold a beat, and a transposer read is skipped in every cycle in which a load beat enters the stage register. The address generator spaces the first request of each load after the last request of the previous one so that, with a fixed cache latency, no beat ever waits behind a beat of another load. The spacing allows for the transposer reads that a segment load of F fields still has pending after its last line, F for its last register beat and, when that beat is short, F more for the beat before it (see vlsu_agen, Spacing at the write port).

Segment transposition. A chunk is 8 bytes of one field register, holding 8/w elements of one field from consecutive records (w is the element width in bytes). The 8/w records of one chunk column take 8 bytes per field in memory and give exactly one chunk per field, in the same bytes of chunk order, so the transposition permutes the bytes inside each such block. The transposer rotates each window of two lines down by whole chunks to the first block boundary, passes it through the fixed de-interleave wiring of the operation's field count and width, and rotates the chunks into their banks. Stores take the inverse path: a rotation of three groups to a block boundary, the interleave wiring and a rotation into the row. Completed chunks are written 8 per cycle into eight 64x64 banks. Each chunk's bank is its number plus a rotation that depends on the field count and the group modulo the field count, chosen so that every 8 chunks written together and every 8 chunks of one register beat lie in 8 different banks, for every width. The banks are split into two halves of 32 rows, each holding one segment operation, so the next operation fills one half while the last beats of the previous one are read from the other.

A cache that returns responses in bursts can undo the request spacing. When the last line of a segment load misses and the lines of younger loads hit, they arrive right behind it, and their beats take the write port first while the segment beats wait in the transposer. The segment load's writes would then come later than its wake promised, and a dependent operation would read the old register. The first RTL had no response buffer and returned every credit in the next cycle, so it could not hold the younger lines back. The load path therefore keeps a schedule of the write slots that each segment load needs up to the edge that its wake promises (vlsu_load, Write-port schedule). It raises a segment load's wake only when its remaining beats fit, and it holds a line of a unit-stride, strided or indexed load in the response buffer while its beat would take one of those slots. A held line returns its credit late, so the cache stops after ``RSP_CREDITS`` lines. With a fixed cache latency no line is held and no wake is delayed, so the figures of the workload run are unchanged.

A beat of an older segment load can also wait in the transposer while a beat of a younger load to the same register reaches the write port. The address generator therefore holds the first request of a unit-stride, strided or indexed load while its register is a field register of a segment load that the transposer has not read out, which keeps the order that the interface manual gives for two loads writing one register. The transposer keeps the partial chunks of each half apart, and the first line of a third segment load waits in the response buffer until the first load has been read out, so a burst cannot make one segment load read or overwrite the chunks of another (vlsu_xpose, Limits with a bursty cache). The lines of the second load reach the buffer first, because responses come in request order, so they are never held behind it.

The requests of the third load are not held. If they were, the request port would idle for most of a round trip in every second load, which gives 0.45 lines per cycle for back-to-back segment loads of 2 fields at a cache latency of 29 (design review, X1). Instead, the address generator sends the first request of a segment load at least ``t + 5`` cycles after the last request of the segment load two before it, t being that load's read tail (vlsu_agen, Transposer halves). By then, with a fixed cache latency, the transposer has read out the older load and the load path has seen it, so no line waits and back-to-back segment loads of full registers keep one line per cycle for a stream of one field count, as long as the descriptor table covers the round trip.

When the field count changes from load to load, the spacing at the write port sets the rate, and the spacing from the segment load two before never binds, because the load in between still sends four requests per field. A load of 2 fields after a load of 8 fields waits ``t + 1 - g`` = 7 cycles (vlsu_agen, Spacing at the write port), so back-to-back loads of full registers alternating 8 and 2 fields give 40 lines in 46 cycles at a cache latency of 29 (0.87 lines per cycle).

Memories
--------

===================  =====  ===================  ===================================================================
Macro                Count  Use                  Organisation
===================  =====  ===================  ===================================================================
fakeram7_64x256      4      store data buffer    single port, 33.25 x 46.8 um; bank 0 holds even rows (macros 0 and 1 for bits 0 to 255 and 256 to 511), bank 1 odd rows (macros 2 and 3); 128 rows of 512 bits
fakeregfile_64x64    8      transposer banks     1R1W, both ports on ``clk``, 8.36 x 28 um; one 64-bit bank each
===================  =====  ===================  ===================================================================

The PDK ships no usable simulation model for either macro, so the project has its own behavioural models. Their Liberty views are typical only, so every timing figure that depends on them is an estimate and carries a 10% derate. In each cycle one bank of the store data buffer serves either a write or a read. Register-file writes and drain reads alternate banks when both stream, so both run at one row per cycle. A register beat cannot be refused, because its latency from the register-file request is fixed. When it meets a drain read or a transposer row on its bank, it waits one cycle in a skid register of 519 bits, and it and the beats behind it are written one cycle late on the bank that the read left. The plan has no skid register. The read data of each bank are registered beside the macros and held until the next read of that bank, so that a scatter store's data and index rows stay in place while its lines are formed.

Clocks, resets and test
-----------------------

========  ==========  =========================================================================
Clock     Period      Source
========  ==========  =========================================================================
clk       1.111 ns    north edge, middle; half the HBM3 command clock at 7.2 Gb/s per pin
hclk      2.5 ns      west edge, asynchronous to ``clk``
both      10 ns       scan shift, same pins
========  ==========  =========================================================================

The modes are ``func`` (900 MHz and 400 MHz) and ``shift`` (both clocks at 100 MHz). The core clock runs at half the HBM3 command clock, so the memory-side queues keep a fixed ratio. Setup uncertainty is 33 ps and hold uncertainty 8 ps in both modes, with 5% on-chip variation derates on cells and nets.

Every register has a synchronous reset or none, because no ASAP7 scan flip-flop has an asynchronous reset. Each reset synchronizer asserts at once and releases after two edges. Its two flip-flops have an asynchronous clear and stay out of scan. The bus side also has a single flip-flop cleared by ``hresetn`` with its synchronizer and released one edge ahead of it, which keeps ``ahb_hreadyout`` high from the assertion of ``hresetn`` on, and it stays out of scan too. The handshake outputs are gated by a synchronized reset, so every port closes as soon as its domain enters reset and opens only after the logic behind it has left reset. Clock gates are held open while their domain is in reset, so that every register with a reset sees an edge.

The core has three synchronizers of ``rst_n``. One drives the reset of every core register, and the other two drive only the gates of the north and the south handshake outputs. In the plan one synchronized reset does both. Its tree reaches every register of the core, and the synthesis trial put it on the worst port paths at ``LANES`` = 4, 77 ps late into ``dc_rsp_credit`` and 70 ps into ``dc_req_valid`` against the cache budget of 610 ps (Synthesis trial over LANES). All three assert together, and a gate that opens one cycle early opens nothing, because the register behind it is still held by the core reset.

Control registers cross from ``hclk`` to ``clk`` by a request and acknowledge handshake whose data are held stable. Counters live in the ``clk`` domain and are sampled into a holding register on a synchronized request. The held-data registers of both directions have no reset and load only while their handshake is idle, so a reset of one domain in the middle of a handshake cannot change data that the other domain is sampling. Every crossing has a maximum delay of one destination period and no hold check.

The macros are clocked ahead of the registers, because their inputs need 50 ps of hold at every corner, 16 to 25 ps more than a flip-flop gives at FF, and an early clock at the macro takes that from the hold buffers (design review, R12). Each macro has its own clock buffer off the register tree, 30 ps ahead of the registers' mean arrival at SS, within 10 ps. The buffer is first moved up the tree until it is at least 30 ps ahead on the placement estimate, and a stage of the tree is 15 to 65 ps at SS, so delay cells are then put in front of it, each of the buffer or delay cell that brings the lead nearest 30 ps on the timer, until it is within 2 ps. The target at TT and FF is the SS target scaled by the registers' mean insertion delay at that corner. The registers' skew target is 80 ps at every corner, the spread of insertion delay from the earliest to the latest register. The 130 ps that the clock report gave for R10 counted the macro clock pins among the registers, and the registers alone spread over 70.6 ps at SS on R10's sign-off parasitics. The worst setup paths at SS run from the cache response and issue ports into their port registers, and they lose by the spread, because those registers are clocked up to 43 ps ahead of the mean (the worst, ``dc_rsp_mask[11]``, has +14.3 ps in the layout tool on the sign-off parasitics and is clocked 37 ps ahead). The worst hold paths at FF are scan shifts between neighbouring flip-flops of one leaf, clocked within 5 ps of each other, which the spread neither helps nor harms. The target is set at the spread that the tree reaches with about 10 ps in hand, and a tighter tree, which would give the port paths back part of that time, was not tried.

The clock report on the sign-off parasitics of the layout built at release 1.1 gives these leads over the registers' mean and this spread (``make clock-report``). The delay cells bring the branches to within 3 ps of their target on the placement estimate, but the routed clock wires move them by up to 12 ps, so five macro pins miss the 10 ps window at SS. The target is therefore not met yet, and a second trim on extracted parasitics in the ECO stage is still to be written.

======  ========================  ====================  ===============  ===================
Corner  Transposer banks (ps)     Store data (ps)       Target (ps)      Register spread (ps)
======  ========================  ====================  ===============  ===================
SS      17.9 to 38.2              23.1 to 40.5          30 +- 10         69.7 (target 80)
TT      3.8 to 27.2               12.0 to 27.6          22 +- 10         58.5
FF      -1.4 to 21.6              6.0 to 20.5           18 +- 10         53.7
======  ========================  ====================  ===============  ===================

Full scan uses 16 chains, each in one clock domain, stitched by location after placement and again by clock leaf after the clock tree. There are 15 chains of 2,055 or 2,056 flip-flops on ``clk`` and one of 255 on ``hclk`` (run R10). The plan asks for chains of about equal length, but the bus side has only 255 registers, and a longer chain would mix the clock domains. Clock gates are integrated clock gate cells whose test enable is ``scan_en``. No chain ends on a synchronizer's first stage.

The ASAP7 scan flip-flops have only an inverted output, and each flip-flop of a chain passes that output to the next one. The values along a chain therefore alternate in polarity, and a chain of an odd number of flip-flops inverts from ``scan_in`` to ``scan_out``. Test patterns must be generated from the stitched netlist, which holds the order of every chain. The chain report of the build (``build/vlsu/reports/4_scan_chains.rpt``, written after the chains are stitched again by clock leaf) gives each chain's clock, length and end flip-flops.

Floorplan
---------

The outline is a 2:1 rectangle, W wide and H high. It is sized from the cells that placement starts from, so that cells and macros fill 50% of the core less the keep-out. Every flip-flop but the nine with an asynchronous clear (the reset synchronizers' eight and the bus side's early reset flip-flop) is replaced by its scan twin before the outline is solved, which adds 0.0729 um2 for each flip-flop. Tap cells are inserted once the rows exist and are left out of the sum. The core is inset 1.08 um from each edge, H is rounded to the 0.54 um outline grid, and W is 2H. The figures of the RTL frozen at commit ed79c21 are these (floorplan area report of run R13):

=============================================  ==================
Item                                           Value
=============================================  ==================
synthesized cell area                          17,431 um2
cell area with 31,116 scan flip-flops          19,699 um2
macro area, 4 + 8 macros                       8,097 um2
needed at 50%                                  55,593 um2
outline W x H                                  354.24 x 177.12 um
core less keep-out                             55,497 um2
starting utilization                           50.1%
=============================================  ==================

The core less the keep-out is ``(W - 2.16) * (H - 2.16) - (0.25 W - 1.08) * (0.40 H - 1.08)`` in um2. The floorplan check judges the starting utilization on the cells of the floorplan database, taps left out, within one point of 50%. The plan's outline of 270 x 135 um assumed 50,000 cells. The synthesized netlist of commit ed79c21 has 130,569 cells with 12 macros, about 2.6 times the plan's estimate: the units came to two to three times their estimates at the lowest lane count, and the transposer alone is about 48,000 cells, of which the shift and rotation stages on its 1,536-bit windows take about 13,000 (see vlsu_xpose, Sizes). The outline of 62,743 um2 lies under the locked die-area ceiling of 64,000 um2.

.. code-block:: text

                 north: issue | lane0 lane1 lane2 lane3 clk lane4 lane5 lane6 lane7
       +------------------------------------------------------------------------+
       | issue, queue | write-port and register-file read registers, by lane    |
   AHB | agen, drain  |   transposer banks as four mirrored pairs, centre        |
   CDC | control      |   load rotator, extraction lanes (full-width band)       |
  scan |   store data buffer macros (mirrored pairs)        +-------------------|
       |   store rotator, forward rotator                   |     keep-out      |
       |   response and request port registers              |   (0.1 outline)   |
       +------------------------------------------------------------------------+
                 south: dc_req_ and dc_rsp_ in byte-lane order, x < 0.72 W

The thermal sensor and droop detector of the core need a keep-out of one tenth of the outline, off centre in the south-east quadrant. It spans x from 0.75 W to W and y from 0 to 0.40 H, centred at (0.875 W, 0.20 H). Placing it in the corner leaves no strip of dead-end rows to its east or south. It has a hard placement blockage and routing blockages on M1 to M4, followpin rails included. Wires may cross it on M5 to M7, and the power mesh on M8 and M9.

The cache pins are confined west of the keep-out, and the lane pins span the north edge. The store and forward rotators have their line side toward the cache, so they sit with the cache port registers and the four store data macros in the south band west of the keep-out. The load rotator and the extraction lanes take the full-width band above the keep-out, about 0.55 H high, where the response data fan out to the lanes.

Both macro types have every signal pin on the left edge, on M4. They are placed as mirrored pairs (MY to the west, R0 to the east) facing one pin channel of 7.02 um between them, and are never rotated. A soft blockage keeps the channel free of logic for the pin buffers that timing repair adds. Each macro group stands on the path of its own data. The store data macros take the segment-store rows and the register beats of stores and give rows to the drain, whose lines leave on the cache request pins of the south edge, so they stand in the south band west of the keep-out, above the cache port registers. The transposer banks take segment lines from the load rotator, which spreads over the band above the keep-out where the response data come up from the south edge, and give register beats to the write port at the north edge. They also take store beats from the register-file pins of the north edge and give rows south to the store data macros. Their row therefore stands at the centre of the north band, between the load rotator and the write-port registers, so that each 512-bit bus crosses the die once and the bank-select muxes span one row rather than the die. The pairs are 10.8 um apart, which gives M1 to M4 a way through the row (Clock tree, scan restitch and global route).

The logic is held in this arrangement by a fence for the address generator during global placement. Its box spans the west column from the queue's strip by the west edge to the transposer row, and from the store data macros up to the core's top edge, with the queue's strip sized to the queue's, CSR's and AHB slave's cell area and the box to the generator's, both at the placement density. The fence is removed after global placement, which then runs once more from the places that it left, so repair and legalization see no fence. Without it, a change of 78 cells once moved the load path west and the generator east, and a third of the die asked for more than detailed routing can fill. With it, the RTL of R10 and the RTL of the segment-load hold both place every unit within 8 um of the same centroid (Placement guides that hold the unit arrangement).

Power
-----

The M1 and M2 followpin rails connect through via stacks to straps on M5 to M7 and a mesh on M8 and M9. The pitches and widths are set by the static drop budget of 3% of the 0.70 V typical supply per rail, which is 21 mV. Signals stay on M1 to M7. A VDD and VSS strap pair runs just outside each edge of the keep-out and of each macro group, because rows that end there are fed from one side only. Macros are strapped from above. For drop analysis each fakeram7_64x256 draws 3.0 mW and each fakeregfile_64x64 1.5 mW.

=======  ===============  ==========  ==========  ============================
Layer    Use              Width (um)  Pitch (um)  Joined to
=======  ===============  ==========  ==========  ============================
M1, M2   followpin rails  0.018       0.54        each other, M5 by via stacks
M5       straps           0.12        10.8        M2, M6
M6       straps           0.544       10.8        M5, M7
M7       straps           0.544       21.6        M6, M8
M7       over the banks   0.544       10.8        M6, M8
M8       mesh             1.6         10.8        M7, M9
M9       mesh, pins       1.6         10.8        M8
M5       macro straps     0.12        2.16        macro pins on M4, core M6
=======  ===============  ==========  ==========  ============================

Pitches are per VDD and VSS pair. The straps take about 4% of the width of M5, 12% of M6 and 7% of M7 from signal routing. The plan names only the rails and the M8 and M9 mesh. The intermediate straps carry the current from the via stacks to the mesh. The transposer banks draw their supply through their M5 macro straps into the M6 straps, so M6 is 0.544 um wide at a 10.8 um pitch everywhere, and M7 keeps the 10.8 um pitch over the x span of the bank row and has 21.6 um elsewhere. The first grid, with M6 at 0.288 um and M7 at 21.6 um, dropped 4.58% at the banks (Power grid sizing and first drop estimate). On the routed layout of R9, M7 at 21.6 um everywhere dropped 2.85% at the banks, and this grid 1.61%, the same as M7 at 10.8 um everywhere (Transposer forming structure, wiring demand and grid).

The placed design draws about 83 mW at TT with an activity of 0.2, about 2.1 uA per um2. The rails, the stacks to M5, the M5 straps and the M6 and M7 straps then drop about 0.5, 0.6, 1.3 and 0.5 mV, and M8 and M9 less, about 3 mV or 0.4% in all. The static analysis of the placed layout of the full RTL gives a mean of 0.30% on VDD and 0.28% on VSS, and at most 1.89% at the transposer banks. Before the clock tree is built, each clock gate draws the switching current of all its registers, and a row of adjacent gates of the index buffer and the load stream reads up to 5.59% on VSS (Power grid sizing and first drop estimate). At sign-off, with the clock tree and the workload's activity, the routed layout R10 drops 1.61% on VDD and 1.41% on VSS at most, at transposer bank 5, within the limit.

At chip level the drop limit is divided between this block and the chip grid above it, because their drops add. The block keeps the full 3% that its specification gives it, and the chip integration notes state it.

Timing budget
-------------

At SS, 0.63 V and 100 C, a register-to-register path has about 1,111 ps less 33 ps of uncertainty, 60 ps of clock to output, 25 ps of setup and 50 ps of derate, which leaves 940 ps for logic and wire.

============  =======================  ===================================
Port group    Outside the block        Inside, less uncertainty
============  =======================  ===================================
``issue_``    500 ps                   578 ps
``rf_``       445 ps                   633 ps
``dc_``       610 ps                   468 ps
``ahb_``      1,250 ps (2.5 ns clock)  1,217 ps
``scan_``     500 ps in ``func``       578 ps
============  =======================  ===================================

Every port is registered within about 30 um of its pin. The rotators are split over two edges because their top shifts cross half the datapath. The range check uses 32 comparisons of 48 bits and a 16-way priority select in one cycle, about 600 ps. The macros give read data about 218 ps after the clock at the typical corner, 240 ps with the derate for a typical-only view, and need 50 ps of setup and of hold at every corner.

Kit update
----------

After the first full sign-off the PDK release bans the x1-drive variants of every scan flip-flop and of every three- and four-input AOI and OAI gate in all threshold voltages, and raises wire capacitance per unit length by 12% on M1 to M4 and 6% on M5 to M7. Both are built from the installed PDK by script and applied as an ECO to the signed-off database, with the outline, pins, macros and power grid frozen. The PDK has no larger AOI21, AOI22, AOI211, OAI21 or OAI22 than x1, so the legal replacements are the weaker xp5 and xp33 cells or a restructured gate. The update is therefore tried on the first placed database, and the design keeps at least the setup slack that the trial costs each path group.

The flow before the update uses the PDK as installed, so the placed database holds the cells that the update bans. On the placement of commit e5acf3a the trial swaps 28,287 instances (almost all of them x1 scan flip-flops, which take the x2 cell) and leaves none banned. The clk path group loses 54 ps and keeps +50 ps, the macro paths lose 47 ps and keep +59 ps, and every other group loses less (Kit-update trial on the placed database). On the placement of commit d8c096d the clk group loses 66 ps and keeps +38 ps. On the routed database of R10 the swaps cost far less where the placement trials lost most: the clk group loses 0.2 ps, and the macro paths, which lose 67.6 ps with 25.5 ps kept, and the register-file and cache ports are brought back by the ECO's repair, which ends at +0.1 ps setup at SS and +11.6 ps hold at FF on the layout tool's extraction (Kit-update ECO on the routed layouts R9 and R10). Setup repair therefore keeps its 30 ps in hand at placement, and the ECO recovers what the update takes from the macro paths.

Units
-----

.. include:: units/vlsu.rst

.. include:: units/vlsu_lsq.rst

.. include:: units/vlsu_agen.rst

.. include:: units/vlsu_load.rst

.. include:: units/vlsu_xpose.rst

.. include:: units/vlsu_wb.rst

.. include:: units/vlsu_sdb.rst

.. include:: units/vlsu_drain.rst

.. include:: units/vlsu_ahb.rst

.. include:: units/vlsu_csr.rst

.. include:: units/wrappers.rst
