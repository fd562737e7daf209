Springsnail-VLSU design review
==============================

The plan was reviewed against the requirements before design work started, by working concrete cases through it: ordinary operation, limits and mode changes, and budgets. Each finding below has its failing case, its severity, the fix taken into the specification, and the testbench run or flow run that covers it. Testbench runs are named by their plusargs (``test=kinds`` is the run with ``+test=kinds``). Flow runs are recorded under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A segment line can complete one beat of every field at once. With 8 fields of 64-bit elements the last line completes the last beat of all 8 registers, and one 512-bit write port takes them over 8 edges, so no single-port pipeline meets 6 edges for every beat of a 7- or 8-field load.
     - serious
     - The latency bound is read per written beat, from the last response that the beat needs to the write-port register, with queueing behind beats of the same operation at the port counted as the contention that the requirement excludes. Beats leave in field order, issue's wake count for register vd + f is the load's count plus f, and the next load is spaced so that it never queues behind an earlier operation.
     - ``test=segment`` (every field count and width, latency per beat); ``test=workload`` prints ``load_latency_cycles`` and ``load_tail_cycles``
   * - R2
     - A strided load of 32-bit elements with an 8-byte stride coalesces offsets 0, 8, 16 and 24 into one line. A plain rotate puts the gap bytes 4 to 7 into element 1's slot.
     - serious
     - Strided loads use the extraction lanes and element placement, as indexed loads do.
     - ``test=kinds`` (strides equal to and different from the width, every width, negative and zero strides)
   * - R3
     - An indexed store (data v8, indices v4) waits behind a long store, and a later load writes v4 before the store drains, so the store scatters v8 to wrong addresses.
     - serious
     - Every source beat is requested right after acceptance, one per cycle, before the next operation is accepted. An indexed store keeps its index beats in the store data buffer (8 rows), and an indexed load keeps them in the index buffer.
     - ``test=order`` (indexed store followed by a load that rewrites its index register; full queue with 8-row stores)
   * - R4
     - With one segment operation in the transposer at a time, back-to-back 8-field segment loads give 32 lines in 40 cycles (0.80 lines per cycle).
     - moderate
     - The transposer holds one segment operation per half, in issue order, and beats are read as soon as they are complete.
     - ``test=workload`` (``segment_load_lines_per_cycle`` and ``segment_store_lines_per_cycle``, bound 0.97); ``test=segment``
   * - R5
     - Loads are at the cache when the unit alone resets and drops their responses. The cache keeps stale credits, or the unit returns too many, and a response can match a reused id after release.
     - serious
     - ``rst_n`` is the core's reset and also resets vector issue, the register file and the L1 data cache. Both channels restart empty with their credits at the reset values, and responses that arrive during reset are discarded.
     - ``test=reset_core`` (``rst_n`` alone in mid-traffic, an access in the first cycle after release); the message model checks a reset
   * - R6
     - ``rst_n`` falls mid-cycle while ``issue_ready`` stays high from its register, and issue hands over a store at the next edge while the issue register resets, so the store is lost.
     - serious
     - Reset synchronizers assert at once and release after two edges, and every handshake output is gated by the synchronized reset.
     - ``test=reset_core`` (assertion that no handshake completes while its domain is in reset, reset at random phases)
   * - R7
     - ``hresetn`` clears a control register while the ``clk`` side samples the held word, so the core keeps a mixed word. The same holds for the counter holding register under ``rst_n``.
     - moderate
     - The held-data registers of both crossings have no reset and load only while their handshake is idle. A fresh handshake carries the defaults after ``hresetn``.
     - ``test=reset_ahb`` (``hresetn`` alone in the middle of a write and of a counter read); ``test=reset_core``; sign-off crossings check
   * - R8
     - A queue entry's valid bit behind a clock gate that reset holds closed keeps its power-up value, so the drain sends a random line.
     - moderate
     - Clock gates are held open while their domain is in reset (enable, reset or ``scan_en``).
     - four-state reset run (no control output unknown after reset); gate-level simulation from random starts in sign-off
   * - R9
     - With two store data macros above the keep-out, the band left above it was 23.5 um high, about 1,050 tracks, against 2,256 wires for three rotators.
     - serious
     - The keep-out moves into the south-east corner. The store and forward rotators sit with the cache registers and all four store data macros west of it, and only the load rotator and extraction lanes use the full-width band above it.
     - placement and global route runs in ``runs/`` (overflow, congestion map, layout picture)
   * - R10
     - ASAP7 has no AOI21, AOI22, AOI211, OAI21 or OAI22 above x1, so the ECO must use weaker xp5 or xp33 cells (19 to 55 ps slower at SS), and the rotators and muxes are built from exactly these gates.
     - moderate
     - The kit update is tried by script on the first placed database, and the design keeps at least the slack that the trial shows for each path group.
     - kit-update trial on the placed database in ``runs/``
   * - R11
     - Rows cut by the keep-out are fed from one side. A 69 um dead-end row at a 69 um strap pitch drops about 12%, and a strip east of the old keep-out could be unfed.
     - moderate
     - The corner keep-out removes the strip, and a VDD and VSS strap pair runs just outside each edge of the keep-out and of each macro group.
     - sign-off ``ir`` (limit 3% per rail) and ``grid`` checks
   * - R12
     - 1,680 macro inputs need 50 ps of hold at every corner, 16 to 25 ps more than a flip-flop gives at FF, which takes 3,400 to 8,400 buffers, and eight abutted transposer banks leave no room for pins.
     - moderate
     - The macros are clocked about 30 ps early from their own branch, the hold buffers are counted in the cell estimate, and the macros are placed as mirrored pairs with pin channels of 6 to 8 um. Since release 1.1 each branch is trimmed with delay cells to within 2 ps of 30 ps on the placement estimate. On the routed layout the leads spread from 18 to 41 ps at SS, so the 10 ps window is missed at five pins (specification, Clocks, resets and test).
     - routed hold at SS and FF in sign-off; cell count per run in ``runs/``; ``make clock-report``, which judges each macro's lead against 30 ps within 10 ps at SS (scaled at TT and FF) and fails on a miss (``test-clock-report`` plants a bank clocked through a delay cell)

Checked and found sound: die and macro areas fit 50% utilization, pin counts use under a third of the M5 tracks on each edge, the port budgets, the range check (about 600 ps of the 940 ps available) and the first rotator edge (about 530 ps), and bank tables for field counts 2 to 8.

Second review of the plan
-------------------------

A second reading of the plan found six more cases, each worked by hand. Every case held for the plan as written. Each now has a directed testbench run, and the table gives what the RTL did with it.

.. list-table::
   :header-rows: 1
   :widths: 36 8 34 22

   * - Case
     - Severity
     - Outcome
     - Covered by
   * - A wake raised at a fixed count after the last line is not kept when responses arrive back to back. A segment load whose last line misses is followed by younger loads whose lines hit, and their beats take the write port first, so the segment beats are written after the promised edge and a dependent operation reads the old register.
     - serious
     - Fixed. The response path has a buffer of ``RSP_CREDITS`` lines and a schedule of the segment beats still to be written. A line of another load waits in the buffer while its beat would take a write slot that a segment load needs, and a segment wake is held back while its beats cannot be written in time. With a fixed cache latency nothing waits, so the load latency is unchanged.
     - ``test=review_1`` (a wake-to-write assertion in every run); ``test=workload``
   * - A store that drains while a younger load still forwards from it frees its store-data rows, and a store issued after the load overwrites them before the load's last forward read.
     - serious
     - Already handled. A drained store keeps its queue entry and rows until every load that forwards from it has sent its last line request (rule Q1 of the queue model). The interface manual, section Order, now states it.
     - ``test=review_2``
   * - A segment load and a segment store in the two transposer halves need the same bank write ports in one cycle, and neither side can wait.
     - serious
     - Already handled. A segment store is not accepted while a segment load is in flight, and a segment load is not dispatched while a segment store uses the transposer. The interface manual, section Order, now states it.
     - ``test=review_3``
   * - A transposer bank is read at the edge at which the same row is written, which a 1R1W macro need not answer with the new data.
     - serious
     - Already handled. Every chunk whose write meets its read is taken from the write register. The macro models now return a corrupted word on a read of the row being written, so a missing bypass fails in every run.
     - ``test=review_4``; ``test=segment``
   * - After a reset of the core alone, the core's copy of ``CTRL`` is back at its defaults while the AHB side holds the programmed value.
     - serious
     - Partly handled. The copy was loaded again by a fresh handshake, but operations were accepted before it arrived. The queue now stays closed until the copy is in, opens at once on the defaults while the AHB side is in reset, and opens after 64 cycles if ``hclk`` has stopped.
     - ``test=review_5``
   * - A transfer whose address phase ends at the first ``hclk`` edge after ``hresetn`` rises is lost, because the address-phase registers are still held by the synchronized reset.
     - serious
     - Fixed. The address-phase registers have no reset and sample the bus at every edge, and the data phase of a transfer taken before the release waits with ``ahb_hreadyout`` low until the release.
     - ``test=review_6``; four-state reset run

Later changes
-------------

Changes to the architecture made during the design were reviewed in the same way. Each row gives the change with the case that made it necessary, its severity, the reason for the form it takes, and the testbench run or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Change and its case
     - Severity
     - Reason
     - Covered by
   * - Two index buffers of 4 beats instead of one. With one buffer, back-to-back indexed loads of 64-bit elements give 32 lines in 38 cycles.
     - moderate
     - The next indexed load's index beats arrive while the previous load still sends requests, which the gather bound of 0.97 lines per cycle needs.
     - ``test=workload`` (``gather_lines_per_cycle``, ``gather_coalesced_lines_per_cycle``)
   * - The first source beat is requested by the transfer edge itself. With the first request one cycle after the transfer, aligned unit-stride stores took 5 cycles for every 4 lines (0.80 lines per cycle).
     - moderate
     - The request register takes the first request straight from the issue port, so an operation with k source beats holds ``issue_ready`` low for k - 1 cycles and unit-stride stores transfer one register every 4 cycles.
     - ``test=workload`` (``unit_store_lines_per_cycle``); every run checks that requests start in the cycle launched by the transfer edge
   * - Skid register in the store data buffer. A register beat can meet a drain read or a transposer row on its bank, and it cannot be refused, because its latency from the register-file request is fixed.
     - moderate
     - The beat waits one cycle in a 519-bit skid register, which has the first claim on its bank in the next cycle. Beats and drain reads both keep one row per cycle, and a store whose base is not line-aligned leaves the drain one free cycle in which the skid catches up.
     - ``test=workload`` (``unit_store_lines_per_cycle``); ``test=random``
   * - Separate reset synchronizers for the port gates. The core reset reached every register of the core and then the gate of each handshake output, and synthesis at ``LANES`` = 4 put it on the worst port paths: -76.8 ps into ``dc_rsp_credit`` and -70.4 ps into ``dc_req_valid``, against the cache budget of 610 ps.
     - moderate
     - Two more synchronizers of ``rst_n`` drive only the gates of the north and south outputs. They assert with the core reset, and a gate that opens one cycle early opens nothing, because the register behind it is still held by the core reset.
     - ``test=reset_core`` (no handshake output high in reset); Synthesis trial over LANES; First placement (worst placed paths start in the address generator and at the issue port)
   * - Load beats take the write port first and the transposer holds its read. The request spacing allowed for F transposer reads after the last line of a segment load with F fields, but when its last register beat is short the F reads of the beat before it can still be pending, so a load beat and a transposer beat could reach the write-port register at one edge.
     - serious
     - The address generator's read tail counts those reads (at most 14 cycles). The write port gives priority to ``lw_*``, because the load path cannot hold a beat, and ``xw_hold`` makes the transposer skip its read, so the two never meet. So that a cache that returns responses in bursts cannot make a held segment beat be written after a younger load's beat of the same register, the address generator holds the first request of a load to a field register of a segment load until the transposer has read that load out (address generator description, section Registers of segment loads).
     - ``test=segment`` (every field count and width, write-port assertion); ``test=random`` (varying cache latency)
   * - Segment stream beats leave the load path at edge 2, and the start of the next stream beat goes ahead as a part. As first built, the chunk former took assembled stream beats at edge 3, so segment beats reached the write port at edge 5. With a base that is not line-aligned, a register beat that ends in the first of the two lines of its stream beat waited for the second line, and a gap in the responses delayed it beyond ``LOAD_LATENCY``.
     - serious
     - The stream beat is formed beside the last rotator shifts. A segment beat reaches the write-port register 4 edges after the line that closes its stream beat, and 5 edges after its line when it ends in a part, whatever the gaps between the responses.
     - ``test=segment``; ``test=kinds`` (misaligned bases); ``test=random`` (response gaps); latency checked per beat in every run
   * - Beats of unit-stride, strided and indexed loads are staged once in the write port and reach the write-port register at edge 5 instead of 4. On the trial route of the first netlist, paths from the load path into the write port missed by 583 ps.
     - minor
     - The stage gives the long wires from the load path to the write-port registers at the north edge a cycle of their own. The bound of 6 edges holds with one to spare.
     - ``test=kinds`` (latency per beat); First placement
   * - ``LANES`` = 2 instead of 4. At 4 lanes the synthesized netlist has 135,756 cells against the planned 50,000 and misses setup by 77 ps, and at 8 lanes it has 160,931 cells, above the 150,000 that sign-off allows.
     - moderate
     - 2 lanes come nearest the planned size (125,703 cells, setup met). The gather bound is one coalesced line per cycle with up to one element per lane, so at 2 lanes strided and indexed accesses with more than two elements per line send more requests than at 4.
     - Synthesis trial over LANES; ``test=workload`` (``gather_coalesced_lines_per_cycle``)
   * - Outline of 332.64 x 166.32 um instead of 270 x 135 um. The transposer synthesizes to about 52,000 cells against the planned 10,000, mainly in the byte selectors of its chunk and row formers, and the store data buffer to about 5,200 against 1,000, including its 1,024 read data registers and 519 skid registers. The netlist of the full RTL has 125,671 cells.
     - moderate
     - The outline is sized from the netlist with its scan flip-flops at the same 50% utilization, and every floorplan rule still holds. A cheaper exact transposer (a whole-element rotation followed by one fixed wiring per field count and width) has not been built, because its group staging and bank rotation would have to be derived again.
     - First placement (outline, floorplan check); Synthesis trial over LANES (cells per unit)
   * - Transposer pairs 4.32 um apart, which makes the row 109.4 um wide instead of about 100 um. At 2.16 um, the width of the two halos, no routes but those over the macros passed between the pairs, and the trial route had its worst slack (-742 ps) and its densest area at that row.
     - moderate
     - The wider gap gave -241 ps on the trial route of the same netlist. Each gap was tried in one run only, and the spread between such runs is large.
     - First placement
   * - Power straps on M5 to M7 between the rails and the mesh, with M6 at 0.544 um and M7 at a pitch of 10.8 um. With M6 at 0.288 um and M7 at 21.6 um, current into the transposer row ran along the narrow M6 straps and the banks dropped 4.58%.
     - moderate
     - The wider M6 straps and the halved M7 pitch bring the banks to 1.78%. Before the clock tree, rows of adjacent clock gates still read up to 5.59%, which must be analysed again after the clock tree.
     - Power grid sizing and first drop estimate; sign-off ``ir`` (limit 3% per rail)
   * - Store-data pairs face a pin channel of 14 um, and their row stands 26 um above the south edge, instead of a 6-8 um channel 15 um above it. On the global route the 1,046 pins of the west pair and the cache wires below the pair made the most crowded spots of the die, with 34 gcell edges short of tracks.
     - moderate
     - The wider channel and the higher row, with less capacity kept back above M3 and a lower placement density, route globally with no edge short of tracks. Pairs turned back to back, with their pins towards open rows, did worse (130 edges short, beside the keep-out). The transposer pairs keep the plan's channel.
     - Clock tree, scan restitch and global route (runs R1 to R5); floorplan check
   * - ``ahb_hreadyout`` high in reset. The plan's list of gated outputs left it out, and the first design held it low in reset, which AHB-Lite does not allow a slave.
     - minor
     - It is low only while a transfer taken in the first cycle after ``hresetn`` rises waits for the release. A single flip-flop cleared by ``hresetn`` with the synchronizer, and released one edge ahead of it, masks that wait, so a reset that cuts the waiting data phase raises ``ahb_hreadyout`` at once and the transfer is dropped.
     - every run (assertion: ``ahb_hreadyout`` high while ``hresetn`` is low; bench AHB monitor); ``test=ahb_cut``; four-state reset run
   * - A load waits while its register is a field register of a segment load in flight. Under the random cache timing of seed 54 a younger unit-stride load's lines returned before the older segment load's last beats were read, and because load beats take the write port first, its beat to v29 was written before the older segment beat.
     - serious
     - The address generator keeps the field registers of segment loads in flight in a mask until the transposer reports their last beat read, and holds the first request of a unit-stride, strided or indexed load whose register is in it. Loads to other registers do not wait.
     - ``test=random +seed=54``
   * - Partial chunks kept for each transposer half, and a third segment load held. Under the random cache timing of seed 233 a segment load completed while the previous one was still read, and its last partial chunks were dropped, because the one kept register served only the half being read.
     - serious
     - Each half keeps its own partial chunks (about 512 flip-flops), and the address generator holds the first request of a segment load while two are in flight, so a third cannot write into a half that is still read.
     - ``test=random +seed=233``; a sweep over seeds 7 to 300 of ``test=random``
   * - Transposer chunk and row formers as a shift to the block boundary, one fixed de-interleave wiring per field count and width, and a chunk rotation into the banks, in place of byte selectors over 128- and 192-byte windows. On the routed layout of R9, 43% of the die asked for more than detailed routing can fill, and the transposer took 57% of the wiring demand of the crowded area with 35% of the cells.
     - serious
     - The selectors had about 29,000 inputs, each wired across the window. The new structure has 2,345 selector inputs and keeps the function, the bank table, one line per cycle and the latency bound. The share of the die over detailed capacity fell from 41% to 21% at the first global route, and detailed routing ended with no violation (R10). The structure had a review of its own, below.
     - every bench run; ``review_7`` to ``review_11``; Transposer forming structure, wiring demand and grid (R10)

Review of the transposer's forming structure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new structure was reviewed against the requirements and the transposer's description only, by working the cases below through it with scripts that model the description's formulas against the definition of a chunk: every line of every field count and width, every store row, the bank table, parts, delayed reads and resets. The chunk forming, the placement into banks, the bank table and the row forming held in every case. The findings are these.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - Back-to-back full segment loads with 2 fields at a cache round trip of about 30 cycles. A third segment load sends no request until the first has been read out, which leaves the response channel idle for about 26 cycles in every pair of loads: 0.45 lines per cycle with 2 fields, 0.68 with 4 and 0.91 with 8 at a latency of 29, and 0.96 with 2 fields even at a latency of 4. The requirement is one line per cycle for segment access.
     - serious
     - The hold moves from the third load's requests to its first line, which waits in the load path's response buffer while both transposer halves are taken. The second load's lines reach the buffer first, so they are never held behind it. The address generator spaces the first request of a segment load at least ``t + 5`` cycles after the last request of the segment load two before it, so a fixed cache latency never meets the hold, and back-to-back full segment loads give 1.00 lines per cycle with 2, 4 and 8 fields at a latency of 29. The change had a review of its own (Review of the segment-load hold, X12 to X17).
     - ``make segment-rate``; the run ``corners,segment_rate``, whose figures meet the sign-off goals ``bench_segment_rate_nf2_lines_per_cycle``, ``nf4`` and ``nf8`` of at least 0.97
   * - X2
     - Base not line-aligned, lines one cycle apart. As written, a part of beat n and the whole beat n could both be due on the stream port at one edge.
     - serious as written
     - The load path sends the part in the cycle after its line only when no line arrives in that cycle. Otherwise the next line's whole beat takes the port, and the register beat still reaches the write-port register within 5 edges.
     - ``review_8`` (fails on an RTL that sends no part, beats up to 10 edges late)
   * - X3
     - A misaligned first line is sent as a part with ``seg_first``, and the whole beat of position 0 follows without it. If only the part carried the field count and width, the whole beat would form with the previous load's (5 fields, then 3).
     - minor
     - The load path gives ``seg_nf`` and ``seg_ew`` with every transfer, so the whole beat forms with its own load's wiring.
     - ``review_9`` (fails on an RTL that takes them with the part alone)
   * - X4
     - One line of 8 fields of 8-bit elements completes a register beat of every field at once, and the specification's spacing sentence reads as if only two reads were counted.
     - editorial
     - The address generator's read tail counts F reads for the last register beat and F more for the beat before it when the last is short (at most 14 cycles). The sentence now says so.
     - ``review_10`` (one-line loads of every field count followed at once by other loads)
   * - X5
     - The last row of a full store would be formed when group 32 leaves the banks, a group outside the store and its half.
     - minor
     - No byte of the last row comes from the group after it. Stated in the description.
     - ``review_7`` (stores of every field count and width, full registers)
   * - X6
     - Segment stores alternating 8 and 2 fields give 40 rows in 61 cycles, because the third store waits for the first half.
     - minor
     - None. The description states one row per cycle for back-to-back stores of one field count. Not introduced by the change.
     - ``segment_rate`` (``segment_store_alternating_rows_per_cycle``, measured only: 0.6349, 40 rows in 63 cycles)
   * - X7
     - A core reset in the middle of a segment load or store: the description gives no reset state.
     - minor
     - The half pointers, busy, full and done flags, the head beat and the part state are reset; banks and data registers are not. After the reset the next segment load and store run as on a fresh block.
     - ``review_11`` (fails on an RTL that keeps the load or the store flags through reset)
   * - X8 to X11
     - Wording: rows of a register beat, bytes beyond the window, rotation by whole records, the store column of the sizes table.
     - editorial
     - Corrected in the description.
     - none needed

Review of the segment-load hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fix of X1 was reviewed against the requirements and its description only, by working the cases below through cycle models of the address generator's spacing, the response buffer, the transposer halves and the write port, at fixed and random cache latencies and with responses held and released in bursts. Findings X12 and X15 were then checked on the RTL. The findings are these.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X12
     - A strided load of 8-byte elements at a stride of 4,104 bytes sends eight requests per register beat, and the first seven have ``desc_emit`` clear. As written, any line with ``desc_emit`` clear starts a segment load, so the first two of them raise ``halves_taken`` to 2 and the third waits at the head of the response buffer for ever, because no segment load is in the transposer to lower the count. Its credit never returns and the unit hangs. Three unit-stride loads of 32 doublewords at line offset 8 hang in the same way at the first line of the third load. Line 0 of a misaligned unit-stride load also has ``desc_emit`` clear, so the description was wrong to say that only the first line of a misaligned segment load has it. ``desc_first`` does not help, because the load path keeps it in a bit that a strided or indexed request uses for its lanes, and the address generator also sets it on the first beat of a unit-stride load.
     - serious as written
     - Only a line of a segment load (``desc_kind`` 3) can start one, when its ``desc_emit`` is clear, which among segment lines only the first line of a misaligned load has, or when ``desc_first`` is set and ``desc_merge`` clear. Lines of other kinds never change ``halves_taken`` and never wait for a half. The RTL already checks the kind. The load path's description now states the check with its reason, and both descriptor tables give ``desc_first`` for unit-stride loads as well.
     - ``test=kinds``, which ends at the watchdog after 22 operations on a copy of the load path without the kind check. There a unit-stride load and a misaligned unit-stride load take both halves, and the first line of the next strided load waits for ever.
   * - X13
     - Back-to-back segment loads of full registers alternating 8 and 2 fields give 40 lines in 46 cycles at a cache latency of 29 (0.87 lines per cycle), and 3, 5 and 7 fields in turn give 60 lines in 64 cycles (0.94). The spacing from the segment load two before costs nothing here, because the first request of a load comes at least ``F + 3F' + 1`` cycles after the last request of that load, against ``t + 5 = F + 4`` (F and F' being the field counts of that load and of the one in between). The spacing at the write port sets the rate, and after an 8-field load a 2-field load waits ``t + 1 - g`` = 7 cycles. The specification said that back-to-back segment loads of full registers keep one line per cycle for every field count, which holds only for a stream of one field count. With the request hold that the change replaces, the stream of 8 and 2 fields gives about 0.56.
     - minor
     - The specification now says "for a stream of one field count", as the address generator's description already did, and gives the figure for alternating field counts with its cause in the spacing at the write port. The RTL is unchanged.
     - ``test=segment_rate`` with a stream of alternating 8 and 2 fields, printed without a bound (0.87 expected)
   * - X14
     - Back-to-back 2-field segment loads of 64 bytes per field (two requests each, t = 1, g = 1) wait for the spacing from the segment load two before. Every second load waits 3 cycles, because its first request may go only ``t + 5`` = 6 cycles after the last request of the segment load two before it, where the spacing at the write port alone would send it after 3. The stream gives 4 lines in 7 cycles (0.57 lines per cycle), where the write port would allow 1.00. One-line 2-field loads give 0.33 against 0.50, and 8-field loads of 64 bytes per field (eight requests, t = 7) give 0.84 against 1.00. The request hold that the change replaces gives 0.11, 0.06 and 0.34. Neither the specification nor the address generator's description gave a rate for short segment loads, and the throughput sentence of the interface manual did not exclude them.
     - minor
     - The address generator's description (Transposer halves) now states when the spacing binds, which is when the load in between, with the spacing at the write port on both sides, spans fewer than ``t + 5`` cycles, and gives ``2n / max(2(n - 1 + k), n + t + 4)`` lines per cycle for a stream of loads of n requests. The interface manual limits its throughput sentence for segment accesses to full registers of one field count. The RTL is unchanged. Whether to shorten the spacing is a design choice outside this change.
     - ``test=segment_rate`` with a stream of 2-field byte loads of vl 64, printed without a bound (0.57 expected over a long stream)
   * - X15
     - A core reset while the first line of a third segment load waits for a half, with A (8 fields, v0 to v7) and B (v8, v9) in the transposer and C (v10, v11) held, so that the address generator counts three segment loads. The description cleared ``halves_taken`` but gave no reset state for the address generator's segment count, its register mask, ``half_timer`` or ``half_select``, nor for ``half_freed``. A count kept through the reset never returns to zero, because the dropped loads never report ``xp_load_done``, so the mask keeps v0 to v11 and the first unit-stride load of any of them after the reset waits for ever. A timer kept through the reset delays the next segment load by up to 18 cycles, and is unknown after power-up.
     - minor
     - A core reset clears the segment count, the mask, both timers, the turn and ``half_freed``, so the next segment load runs as on a fresh block, as in the transposer (X7). The RTL already resets all six, and in a four-state run every one of them is 0 after the reset. The descriptions of the address generator and the load path now give these reset states.
     - ``test=review_11`` ends with two cases, in doublewords and in bytes, cut by a core reset while a third segment load's first line waits: an 8-field load of v0 whose last line returns 40 cycles late, then a one-line 2-field load and a full 2-field load. After the reset a unit-stride load of v0 must send its first line within 10 cycles of its transfer at the issue port (6 on this RTL), which fails on an address generator that keeps its count and mask through the reset. Two 8-field loads cannot reach the hold, because the second one's lines outlast the first one's read-out. Timers without a reset are caught by the bench's four-state runs (``dc_req_valid`` unknown), not by the four-state reset run, which issues no operation.
   * - X16
     - Wording. "Segment loads take them in turn" did not say when ``half_select`` moves. If it moved at a load's first request, the last request would set the timer of the next load's turn, and every segment load would wait ``t + 5`` cycles after the one before it. One-line 2-field loads at a latency of 4 would then fall from 0.35 to 0.17 lines per cycle with no line waiting, so no bench check would see it. "The load in between sends 4F requests, more than ``t + 5``" compared a count with a distance. The interface manual's "while the unit still reads two earlier segment loads" gave no cycle that the testbench can check.
     - editorial
     - Corrected in the descriptions. ``half_select`` moves at the last request of a segment load, the request that sets its timer, as in the RTL. The distance from the older load's last request to the next load's first is ``4F + 1`` cycles, at least ``t + 5 = F + 4`` for every field count. In the interface manual, a held first line enters no earlier than the edge that ends the cycle in which the last beat of the older of the two segment loads is written on ``rf_wr_``. Every held first line of ``segment_rate`` enters at exactly that edge.
     - none needed
   * - X17
     - Segment stores alternating 8 and 2 fields keep the rate of X6. The change does not reach them, because a third segment store is held at the issue port while both halves hold stores, and segment loads and stores never share the transposer. A fix like the one for loads is not small. A store's source beats cannot wait, so a store can only be held before it is accepted, and the four beats of field 0 of an 8-field store write chunks into all 32 row groups of its half. The earliest acceptance at which no beat overwrites a group that the first store has still to read comes only about 6 cycles before the half is free (58 in place of 64 cycles for each pair of stores in a model of the store path), and only while ``xs_row_ready`` never falls, which a skidded register beat can cause. The rows of the third store would still start about 30 cycles after it is accepted, because they need the beats of its last field.
     - minor
     - A third segment store may now take the older half while that store's last three groups are read (Repairs at the ports), which brings stores of one field count to one line per cycle and X6 from 66 to 63 cycles for each pair. The group-by-group overlap that X6 would need is not built.
     - as for X6

The following cases held. Back-to-back segment loads of full registers with 2, 4 and 8 fields give 1.00 lines per cycle at cache latencies of 4, 20 and 29, with no line waiting in the response buffer, no wait for a half and no transposer read held. At a latency of 30 they give 0.985, 0.977 and 0.973, because the 32 descriptors cover 32 of the 33 cycles of a round trip, as for unit-stride loads (0.985). The same cycle model with the request hold that the change replaces gives the figures that the bench measures on the RTL before it (verification, Known misses). The last read of a segment load never comes later than its read tail t, for any shape at any line offset (215,040 shapes, parts and split last lines included), and the ``t + 5`` figure rests on it. Random mixes of segment loads of 2 to 8 fields, every width, short and full vl, aligned and misaligned, with unit-stride loads at fixed latencies of 4 to 29 never hold a line and never hold a transposer read. With responses held and released in bursts and with random latencies, one-line loads of 2, 4 and 8 fields and random mixes never put more than ``RSP_CREDITS`` lines in the buffer, return every credit once, keep ``halves_taken`` within 2, never let a third segment load's first line enter before the first load has been read out, keep the writes to each register in load order and always finish. A unit-stride load behind a held line keeps response order. A load to a field register of a segment load in flight waits in the address generator until the count returns to zero, 17 cycles after the oldest load is read out when an 8-field load's last line returns 40 cycles late, and a load to another register passes the held load's beats at the write port, which the order rules allow. The counters stay within their stated bounds: ``half_timer`` reaches 18 (t = 14), ``halves_taken`` 2, the segment count 33 of its bound of 34 with the cache silent for 2,000 cycles, and the buffer 4 lines. The wake is raised when a load's last line enters, so a held line moves the wake with it. A third load's first line enters one cycle after the first load's beats have left the count of the write-port schedule, so the schedule never holds three loads, although the schedule itself was not modelled. The latency bound is counted from the edge at which a line enters the pipeline, and a line held for a half waits for contention that the requirement excludes. A core reset discards a held line with its load, and the cache, reset with the unit, restores its credit.

Repairs at the ports
--------------------

Checks of the port behaviour against the interface manual found these faults in the RTL. Each repair keeps the ports and the rules of the manual, and each case is a testbench check that failed before the repair.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Fault and its case
     - Severity
     - Repair
     - Covered by
   * - ``issue_wake_valid`` one cycle late. A unit-stride load (ew 3, vl 32) with a cache latency of 5 had its last response enter at edge 38 and its credit returned in cycle 38, and woke in cycle 39. Every load of every kind woke a cycle after the manual's schedule, although its writes met ``WAKE_TO_WRITE``.
     - moderate
     - The wake register is loaded at edge 0 with the last line. The close of a segment load needs the transposer read of its wake cycle, which is taken from that read's next state, so the port stays one register. The write-port schedule moves with the wake: a wake in cycle w promises the last write by edge ``w + 2F + 4``, the close's slack constant is 3, and a close waits in a cycle in which a delayed wake goes out.
     - every run (reference model: the wake in the credit cycle of the load's last response, later only for a segment load that the schedule delays); ``test=wake``
   * - Back-to-back segment stores of one field count under one line per cycle. Stores of 2 fields (ew 2, vl 64) transferred 8 and 10 cycles apart, 0.8955 lines per cycle, and 8 fields gave 0.9717, because a third store waited for the first store's last read.
     - moderate
     - The transposer reports when the older store is written and has at most three groups left to read, and the queue then accepts a segment store while both halves are taken, unless a store data beat is near the buffer's skid. The older store's last group is read by the cycle of the transfer.
     - ``test=corners,segment_rate`` (``segment_store_rate_nf2``, ``nf4`` and ``nf8``); ``test=workload`` (``segment_store_lines_per_cycle``)
   * - The queue opened on a stale ``CTRL`` copy after a core reset. With ``CTRL`` at 7 in the core and a write of 5 during the reset, a strided load ran coalesced 3 cycles after the release, because a handshake started during the reset carried 7 and any loaded word opened the queue.
     - serious
     - The bus side starts no handshake while the core is seen in reset. The core acknowledges, but does not load, a request that was already up at the release, and opens the queue only on a word sent after it.
     - ``test=ctrl_reset`` (the case, a handshake cut by the reset at 12 timings, a write between two core resets at 12 timings)
   * - An indexed load coalesced only a run of consecutive lanes. At ``LANES`` = 8, a window of elements 0, 2, 4 and 6 in one line and 1, 3, 5 and 7 in the next took eight requests in place of two.
     - moderate
     - Each request takes the first pending lane of the window and every pending lane in its line, in element order up to the first element whose bytes cross into the next line. At 2 lanes the requests are unchanged.
     - every run (reference model: each strided or indexed load request as the manual's rule gives it); ``test=gather_windows``; ``make bench-lanes`` (``LANES`` = 3, 4 and 8)
   * - An idle cycle at each index beat and between back-to-back indexed loads. With ``LANES`` elements in each line, gathers of 8-byte elements gave 0.80 lines per cycle at 2 lanes.
     - moderate
     - The index shift register takes the next index beat in the cycle that forms the last window of the current one, and the next load's first beat at set-up. At 8 lanes, 8-byte elements still give 0.67, because the queue offers the next indexed load only 6 cycles after the last, and such a load sends only 4 requests.
     - ``test=workload`` (``gather_coalesced_lines_per_cycle``); ``make bench-lanes`` prints the figure at 3, 4 and 8 lanes
