Springsnail-VLSU verification
=============================

The unit is verified by one self-checking testbench, ``vlsu_tb``, written from the Springsnail-VLSU interface manual. It holds a single instance of ``vlsu`` and a model of every neighbour on its ports: vector issue, the register file, the L1 data cache and an AHB-Lite master. A reference model takes the operations in issue order and gives the register writes and cache traffic that the manual allows. Every output is checked in every cycle against that model and against the rules of the manual. Nothing inside the unit is judged or reached.

The bench runs in Verilator (``--binary --timing``) and in the four-state simulator, without DPI and without writing files. A run is chosen by plusargs, ends with ``BENCH PASS`` when no check failed, and prints ``BENCH FAIL`` with the reason at the first mismatch. Every run has a watchdog.

Structure
---------

==============================  ==============================================================================================================================================
File                            Contents
==============================  ==============================================================================================================================================
``tb/vlsu_tb_pkg.sv``           constants of the interface manual, a random generator that gives the same sequence in every simulator, the memory model, the operation record
``tb/vlsu_ref_model.sv``        reference model: architectural memory and registers, expected writes, the checks on both register-file ports, the request channel and the wake
``tb/vlsu_issue_driver.sv``     vector issue: offers one operation at a time and holds it until it transfers
``tb/vlsu_regfile_model.sv``    register file: 32 registers of 4 beats, read answer two cycles after the request, writes under byte enables
``tb/vlsu_cache_model.sv``      L1 data cache and memory: credits, in-order responses, latency and credit delay set by each run
``tb/vlsu_ahb_master.sv``       AHB-Lite master: pipelined transfers, narrow writes, idle and busy transfers, wait states of another slave
``tb/vlsu_tb.sv``               top: clocks, resets, the instance, the monitors of both clock domains and the runs
``tb/vlsu_bank_probe.sv``       probe bound to the transposer macro model, which counts the edges at which a bank reads the row that it writes; compiled in only by hand
``tb/vlsu_hold_probe.sv``       probe bound to ``vlsu``, which counts the cycles in which a third segment load's first line waits for a transposer half and the loads of a half timer with its largest value; compiled in by ``make segment-rate``
==============================  ==============================================================================================================================================

The bench compiles with every file of ``rtl/`` (``rtl/vlsu_pkg.sv`` first) and the macro and cell models in ``models/``. The bank probe is not in the design description, because the sign-off checks allow no bench that reaches inside the design. Compiled in by hand, it lets ``review_4`` print how often it reaches the case of a bank reading the row that it writes. The hold probe is left out for the same reason (see Segment-load holds).

Clocks and resets
~~~~~~~~~~~~~~~~~

``clk`` runs at the period given by ``+period_ns`` (1.111 ns when it is absent) and ``hclk`` at 2.5 ns, with an unrelated phase. Both resets start high, fall together shortly after time zero, stay low for 6 ``hclk`` cycles with both clocks running, and rise at phases that are not aligned to either clock, so that every asynchronous assertion sees an edge. Nothing is judged before the first fall of a domain's reset.

The bench's sequences act on falling clock edges, and its models of the neighbours are clocked processes that sample at the rising edge. This keeps every input change away from the edge at which the unit samples it, in both simulators.

Neighbour models
~~~~~~~~~~~~~~~~

The issue model behaves as vector issue must. It holds an operation back while a load still has a write to come to one of its source registers (store data or index), and computes ``issue_lo`` and ``issue_hi`` from the architectural state at the time of the offer. The bounds are exact, except for some indexed accesses whose range is widened on purpose. Fields that are not used by the operation carry random values, and all fields carry random values while nothing is offered. A run can also mark an operation as dependent on a load. Such an operation is offered on the load's wake alone, as issue does with its fixed count, and requests its first source beat in the cycle after the last write that the wake promises.

The register-file model answers a read in the second cycle after the request with the value as of the request cycle, and drives random data in every other cycle. Other units of the core are represented by writes of random values into registers that no outstanding read or load write involves. Index vectors are written the same way before an indexed access, so that its addresses stay in a small region.

The cache model handles requests in arrival order, which keeps the order of requests to one line. A store writes its masked bytes at once. A load line is read when it arrives and returned after the run's latency, in request order, with the id and mask echoed and random bytes outside the mask. Request credits come back after the run's credit delay, and can be held back entirely to keep stores in the queue. A run can give single lines a latency of their own, such as a miss on the last line of a load while the lines behind it hit. Responses still leave in request order, so the hits then follow the miss back to back. A run can also hold back every response, and the responses that fell due in the meantime then leave back to back, as far as the unit's response credits allow. Lines that were never written hold a hash of their address. The model is reset with ``rst_n``, which drops its pending responses and credits, and keeps its memory.

The AHB master issues NONSEQ and SEQ transfers back to back. Narrow writes carry random data on the byte lanes they do not use. It can insert IDLE and BUSY transfers and transfers to another slave whose data phase is stretched by wait states, during which ``ahb_hready`` is low. Outside a data phase of another slave, ``ahb_hready`` follows ``ahb_hreadyout`` by default. A run can instead have the bus drive it high while no data phase is pending, as a default slave does, so that an address phase can end while the unit holds ``ahb_hreadyout`` low.

Reference model
~~~~~~~~~~~~~~~

At every transfer on the issue port the model executes the operation on its own copy of memory and registers. A load records, for each beat of each register it writes, the expected data and byte enables, and which cache lines supply each beat. A store records the final value of every byte it writes and, for bytes written by more than one of its elements, the set of values those elements carry. Element values are read little-endian from the register, element ``i`` occupying bits ``8wi`` to ``8wi+8w-1``.

A core reset drops every operation in the model, as it does in the unit. The model's memory and registers are then taken from the cache and register-file models, which hold what the unit completed before the reset.

Checks
------

The following rules are checked in every run. Numbers refer to the constants of the interface manual.

Issue and register-file read port
  * ``issue_ready`` is low from the transfer edge until the cycle before the operation's last source-beat request.
  * Source beats are requested from the cycle launched by the transfer edge on, one per cycle, in the order of the manual, and in no other cycle.

Register-file write port
  * Every write belongs to an accepted load, and is matched to the oldest load that still has that register and beat to write. A write that matches none fails.
  * The byte enable equals the bytes of the load's active elements in that beat, and the enabled bytes equal the model's data.
  * Every beat with an active element is written exactly once, a beat without one is never written, and every load completes.
  * Beats of a unit-stride, strided or indexed load are written in beat order. For a segment load, beat ``b`` is written in field order.
  * The final register contents equal the model's, which also covers two loads writing one register.

Latency and wake
  * For every written beat, the write cycle ``w``, the edge ``n`` at which the last response for a line holding any of the beat's bytes entered the load pipeline, and the queueing ``q`` satisfy ``w - n - q <= LOAD_LATENCY``. Responses and credits keep their order, so edge ``n`` is the edge that launches the cycle in which that response's credit comes back. ``q`` counts the cycles between ``n`` and ``w`` in which ``rf_wr_`` carried other beats of the same segment load, and is 0 for other loads. While a run lets the cache answer at a varying latency, ``q`` counts the beats of every other operation as well, because the manual allows a beat to wait behind them then.
  * Every wake belongs to the oldest load without a wake and must name its destination. It fails if that load still waits for a response, or if it comes before the cycle in which the credit of the load's last response comes back. It must come exactly in that cycle (interface manual, Latency and wake), and a load whose credit cycle passes without its wake fails then. The last response is the one to the load's last request, which the request check below identifies, because responses keep request order.
  * While the cache latency varies, a segment load may wake later. Its wake must then come within 2 cycles of the first cycle, after its last credit and once every older load has its wake, in which the beats still owed to it and to older segment loads, with the unwritten beats of other loads whose lines have all answered, number at most ``2*nf + 3``. That many fit the ``2*nf + 4`` slots up to the edge that the wake promises (vlsu_load, Write-port schedule), and the transposer reads a beat before it is written.
  * Every write of a load comes no later than ``WAKE_TO_WRITE`` cycles after the wake, or ``WAKE_TO_WRITE + 2*nf - 1`` for a segment load. This bound holds at every cache latency, because issue reads the register on the count and cannot know how the responses were spaced. A write after that cycle fails, and so does a beat still unwritten once the cycle has passed.

Request channel
  * A request is sent only with a credit. The bench counts ``REQ_CREDITS`` after reset, one less for each request and one more for each credit cycle, and a request at a count of zero fails. All credits are back at the end.
  * A store line has id 0 and belongs to the oldest store that is not complete, or to the next one once the oldest is complete. Every masked byte lies in that store's footprint and carries one of the values that its elements write there. A store is complete when the last value written to each of its bytes is the final one, so stores drain one after the other in issue order, and the element with the higher index wins.
  * A load line carries zero data, and its mask asks only for bytes that a load in flight needs on that line.
  * A unit-stride or segment load asks for each byte once. Where it requests its last line twice, the two masks are disjoint (checked where only one load in flight needs the line).
  * Loads send their requests one load after the other, and each request must be the next one that the model derives from the load's shape (vlsu_agen). A unit-stride or segment load asks for its lines in address order with the bytes it needs, and splits its last line at the base offset where the manual says so. A strided or indexed load takes windows of ``LANES`` elements from the first element of each register beat. Each request holds the first element of the window not yet requested and, while ``COALESCE_EN`` is high, every later element of the window in the same line, up to one that crosses into the next line. That element's remaining bytes follow alone in the next request. A load that forwards from a store asks for the same bytes as any other load (interface manual, Order). After a mismatch the load is no longer judged, and the check resumes at the first request that fits the next load.
  * No request reaches the cache model while it is in reset.
  * At the end, the cache model's memory equals the model's memory.

Response channel
  * The unit returns one credit per response accepted outside reset, in response order, and never more credits than responses. While the cache answers at a fixed latency, each credit comes back within ``2`` cycles. The cache model never exceeds ``RSP_CREDITS``.

Resets
  * While a domain is in reset, from the fall of its reset input until two rising edges after the rise, every handshake output of that domain is low at every rising edge: ``issue_ready``, ``issue_wake_valid``, ``rf_rd_valid``, ``rf_wr_valid``, ``dc_req_valid`` and ``dc_rsp_credit`` for the core, ``ahb_hreadyout`` for the AHB side.
  * Outside reset, no handshake output is unknown, and no payload field is unknown while its valid is high.
  * ``ahb_hreadyout`` is high whenever ``hresetn`` is low, from the second ``hclk`` edge of the power-up reset on. It is sampled 1 ps after every change of either signal, so a reset that cuts a data phase is judged from its fall and not only at the clock edges. A transfer in its data phase when ``hresetn`` falls is abandoned, also where ``hresetn`` rises again before the next edge, and no address phase is taken at an edge while ``hresetn`` is low.

AHB
  * ``ahb_hresp`` is OKAY in every cycle outside reset, and every transfer completes.
  * Read data equal the register map. For ``CTRL`` only bits 2 to 0 are compared, because the manual defines no other bits.
  * Counter reads are taken at least 40 ``hclk`` cycles after the last event, beyond the 32 cycles that a sample may lag, and ``LOAD_OPS``, ``STORE_OPS``, ``LOAD_LINES`` and ``STORE_LINES`` must equal the bench's own counts since a baseline read. ``FORWARDS`` is compared exactly where a run knows the number of forwarded loads, and is otherwise at most the number of loads. ``FULL_CYCLES`` is at most the number of cycles in which an offered store waited, and, in the full-queue cases, at least the number of those cycles that lie after the source-beat window of the previous operation.

Runs
----

Each run is one line of plusargs and takes a few thousand cycles, because the sign-off checks repeat the runs many times. A run names one test, or several separated by commas, which then run in order in one simulation with a watchdog that is the sum of theirs. The sign-off checks allow twelve runs, so the AHB tests share one run (``+test=ahb,reset_ahb,ahb_cut``, in that order, because ``ahb`` reads the reset values of the counters), ``ctrl_reset`` runs behind ``reset_core``, and ``wake``, the eleven review tests and ``wake_burst`` share another. ``wake_burst`` runs last, because ``review_5`` counts requests in the model's record of the last 4,096 requests, which its traffic would fill. ``segment_rate`` runs behind ``corners`` (``+test=corners,segment_rate``). ``segment_mix`` runs behind ``segment``, and its operations and cache timing take seeds of their own. The corners run draws nothing from the bench's random stream, so the longer run name leaves its traffic as it was. Each test can still be run alone.

Between tests and at the end, the bench waits until issue is idle, the model has no load or source beat outstanding, every store is complete, the cache model is idle, and the request channel has been silent for 24 cycles. The last condition is needed because a store whose elements repeat a byte's final value looks complete before its last line (a stride-0 store of 48 halfwords sends 24 lines to one pair of bytes). Without it, a sweep of ``+test=random`` over seeds 7 to 300 failed seed 269, where the final memory check ran while such a store still had 9 lines to send.

======================  ===================================================================================================================================================================================================================================================================================================================================================================================================================================================================================
Plusargs                Traffic, and what it checks beyond the common rules
======================  ===================================================================================================================================================================================================================================================================================================================================================================================================================================================================================
``+test=workload``      Sustained streams against a cache with a fixed latency of 4 cycles and immediate credits: unit-stride loads, unit-stride stores, 8-field segment loads, 8-field segment stores, and gathers with one element per line, each stream back to back; then a short random mix that exercises the rest of the datapath for power; then, at a fixed latency of 10 cycles, 30 back-to-back gathers of full registers for each element width whose indices put each window of ``LANES`` elements in a line of its own, one element per lane. Prints the throughput figures.
``+test=kinds``         Every kind and element width in both directions: full and short ``vl``, aligned and misaligned bases, strides equal to the element width and different from it (twice, width plus one, 64 bytes, 4,104 bytes), zero and negative strides, indexed accesses with exact and conservative ranges, segment accesses with 2, 5 and 8 fields. The stored areas are read back by unit-stride loads, and accesses that wrap at the top of the address space are included. The strided loads at 4,104 bytes include 8-byte elements, eight requests for each register beat, and the misaligned unit-stride loads of each width come ahead of its segment loads. Seven of the eight requests of each beat of such a strided load, and the first line of a misaligned unit-stride load, emit no beat, like the first line of a misaligned segment load. A load path that lets a line of another kind take a transposer half therefore hangs in this run (design review X12). A copy of the load path without that kind check ends at the watchdog, and so does each copy that lets only strided, only unit-stride or only indexed lines take a half.
``+test=random``        Random mixed traffic in three small regions, so that loads and stores overlap and forward, with random cache latency, credit delays, response gaps and stretches of held credits that fill the queue. Run with ``+seed=1``, ``+seed=2``, ``+seed=54`` and ``+seed=233``. Seeds 54 and 233 were found by a sweep over seeds 7 to 300: seed 54 bunches responses so that a younger load reaches the write port while an older segment load to the same register still waits in the transposer, and seed 233 completes a segment load while the previous one is still read. Both pass since the transposer keeps partial chunks for each half and the address generator holds loads off the registers of segment loads in flight. Seed 269 of the same sweep passes since the bench waits for a silent request channel (see above), and so do all seeds from 7 to 300 in the simulator on the working tree after commit c18159a.
``+test=order``         One case for each row of the Order table of the interface manual, listed below.
``+test=segment``       Segment stores and loads for every field count and element width, then back-to-back 8-field segment loads, back-to-back segment stores, and alternating directions.
``+test=segment_mix``   Six passes of 200 operations: segment stores of 2 to 8 fields and every element width, with unit-stride and strided register stores and a few loads between them, under changing cache timing and held credits. Most steps repeat a pattern in which a segment store is accepted while both transposer halves hold stores (vlsu_lsq, Issue register)
                        and register beats wait in the buffer's skid. Every pass fails without the guard's buffer-beat condition, and with its group threshold at 4.
``+test=wake``          The first load after reset, unit-stride with 8-byte elements, ``vl`` 32 and base 0x1000, at a fixed latency of 5 cycles: its wake must come in the cycle in which the credit of its fourth response comes back, cycle 46 of the bench (interface manual, Latency and wake). Runs ahead of the review tests.
``+test=reset_core``    ``rst_n`` alone, asserted and released at random phases in mid-traffic, four times. The access offered during the reset is taken in the first cycle in which ``issue_ready`` rises. Then a counter read and a ``CTRL`` write, each cut by a core reset: the read returns the held value or zero, the counters restart from zero, and the core takes the ``CTRL`` value of the AHB side again (shown by ``COALESCE_EN``).
``+test=ctrl_reset``    ``CTRL`` written around a core reset, each case followed by a strided load of 64 bytes with stride 1 (base 0x40000) offered from the release: a word write of 5 three cycles after ``rst_n`` falls, whose data phase ends in the reset; a handshake carrying 1 with 3 written behind it, cut by ``rst_n`` at twelve half-cycle steps; and a write of 5 between two core resets while the core fetches its copy of 7, the second fall at twelve half-cycle steps. The load must run under the value that ``CTRL`` holds when the core leaves reset (interface manual, Clocks and resets): one element per request under 5, coalesced under 3, which the request check judges. Runs behind ``reset_core``.
``+test=reset_ahb``     ``hresetn`` alone in the middle of a ``CTRL`` write and of a counter read, with core traffic running. The read offered during the reset completes in the first cycle in which ``ahb_hreadyout`` rises and returns the default ``CTRL``. The core returns to the default controls, the counter holding registers keep their values, and core traffic is unaffected by a long AHB reset.
``+test=ahb_cut``       Twice, ``hresetn`` low for two ``hclk`` cycles, then a read of ``ID`` driven from the release, whose address phase ends at the first edge after it, and a second fall of ``hresetn`` 0.453 ns into that data phase, for two cycles and then for half a cycle. ``ahb_hreadyout`` must be high from the fall (interface manual, Clocks and resets), and high in the six cycles after the second release, since the cut read is dropped. Runs behind ``reset_ahb``.
``+test=ahb``           Every register and its reset value, unmapped offsets, writes to read-only and unmapped offsets, byte and halfword writes to each lane of ``CTRL``, a second ``CTRL`` write while ``CTRL_BUSY`` is high, pipelined NONSEQ and SEQ transfers with IDLE, BUSY and another slave's wait states, the counters, and the effect of each ``CTRL`` bit.
``+test=wake_burst``    200 rounds of 3 to 5 loads issued while the cache model holds back its responses for 8 to 40 cycles and then releases them back to back. A round starts with a one-line segment load of 2 to 8 fields and a segment load of whole registers with 2 to 4 fields. In most rounds a segment load of 1 to 4 lines follows, and random segment and unit-stride loads end the round. The one-line load's reads delay those of the next load, whose wake the schedule then holds back while the short load behind it closes. The run counts, from the ports, the closes that come in the cycle of an older load's delayed wake and those that come before it, and fails unless both occur. In its run it gives 132 delayed wakes, 16 closes in the cycle of a delayed wake and 6 before an older wake in the four-state simulator, and 122, 13 and 7 in Verilator, in which the core resets of ``review_11`` fall in other cycles. The common wake checks judge them, so a close that does not wait loses a wake or puts the wakes out of order.
``+test=review_N``      One test for each case of the two reviews listed under Review cases, with N from 1 to 11. The eleven run in one simulation.
``+test=segment_rate``  Back-to-back segment loads of full registers at a cache latency of 29 cycles, with figures of their rate, then 30 back-to-back segment stores of full registers of 4-byte elements for each of 2, 4 and 8 fields at a latency of 8, with figures of their rate, then segment loads alternating 8 and 2 fields, short segment loads and segment stores alternating 8 and 2 fields, then bursts of short segment loads that reach the hold of a third segment load (see Segment load rate and Segment-load holds). Unit-stride loads at the same latency must take one line per cycle. Runs behind ``corners`` in one run of the design description, and alone by ``make segment-rate``.
``+test=corners``       Directed cases that reach code and mutants that the other runs miss, listed under Cases of the corners run.
======================  ===================================================================================================================================================================================================================================================================================================================================================================================================================================================================================

Cases of the order run
~~~~~~~~~~~~~~~~~~~~~~

Most cases keep stores in the queue by first spending every request credit on loads while the cache model holds the credits back. Nothing then reaches the cache until the run releases them, so the order in which the unit sends lines afterwards is its own choice.

=========================================  ========================================================================================================================================================================================================================================================================================
Order row                                  Case and check
=========================================  ========================================================================================================================================================================================================================================================================================
load after an older store, no overlap      The load is accepted at the first edge that the store's source beats allow, although the store cannot drain.
load overlaps only unit-stride stores      One overlapping store: the load is forwarded. Two overlapping stores: no line of the load reaches the cache before the older store has drained, and no further operation is accepted before that. ``FORWARDS`` counts both loads.
load overlaps any other store              Strided, indexed and segment stores, each behind a unit-stride store: no line of the load before the store's last line.
``FORWARD_EN`` low                         In the AHB run: the overlapping load sends no line before the store's last line, and ``FORWARDS`` stays unchanged.
store after an older load                  A strided load whose lines trickle out as credits return one at a time, then a store to the same bytes: no store line before the load's last line, and the load returns the old data.
store after an older store                 Overlapping unit-stride and strided stores, read back. Store lines follow the order of the store operations.
two elements of one store on one byte      Strided stores with stride 0 and with a negative stride smaller than the element, and an indexed store with repeated indices.
two loads writing one register             A slow strided load without coalescing followed by fast loads of the same register.
queue full                                 ``QUEUE_ENTRIES`` stores are accepted and the next one waits, while nothing drains. By rows: an 8-field segment store and 11 indexed stores of 8 rows, then a unit-stride store is accepted and an indexed store waits. ``FULL_CYCLES`` is checked as above.
indexed store, index register rewritten    An indexed store waits in the queue while a later load rewrites its index register. Its lines still use the indices it read (design review R3).
=========================================  ========================================================================================================================================================================================================================================================================================

The order run ends with the cases that the protocol models found, as the protocol model manual gives them.

======  ======================================================================================================================================================================================================================================================================================================================================================================================================================================================================================
Rule    Case and check
======  ======================================================================================================================================================================================================================================================================================================================================================================================================================================================================================
Q1      With every credit spent on other store lines, a one-line unit-stride store, then a load of the same bytes once the store's rows are written. One credit comes back so that the store's line leaves in one of the cycles around the load's range check, five cases in all. Stores to other lines then fill the queue before the credits return. The load must be accepted at the edge it was offered for, write the store's data once, and ``FORWARDS`` may count at most one per case.
Q2      A unit-stride store and a load of its bytes offered back to back, with credits returned at once.
Q3      A one-line load with no credit, then a store to another line. One credit comes back 1, 3, 5 or 7 cycles after the load transfers, and nothing more is issued. The store's line must still be sent.
Q4      A 4-line unit-stride load, then a store of new data to the same lines. The load returns the old data.
M1      ``rst_n`` pulsed with load lines and responses in flight, while the cache model stays in reset until the edge at which ``issue_ready`` first rises. A load offered during the reset transfers then. No request may reach the cache model in reset, no response from before the reset may reach ``rf_wr_``, and the load returns the cache's data.
======  ======================================================================================================================================================================================================================================================================================================================================================================================================================================================================================

Cases of the corners run
~~~~~~~~~~~~~~~~~~~~~~~~

The cache answers at a fixed latency of 4 cycles unless a case says otherwise.

==============================  ==================================================================================================================================================================================================================================
Case                            Traffic and check
==============================  ==================================================================================================================================================================================================================================
tail lengths                    2-field segment loads of bytes with ``vl`` from 1 to 64 and of halfwords with ``vl`` from 1 to 32, back to back, so that the last beat ends at every byte of a lane. The byte enables are checked as everywhere.
second half tails               Pairs of segment loads, the second of 2 to 8 fields of 73 bytes at line offset 35, so that it fills the second transposer half and a beat takes partial chunks from the kept tail of that half.
split lines                     Unit-stride loads of ``128 - o`` bytes at every line offset ``o`` from 1 to 63. Each requests its last line twice, and the two masks must be disjoint.
register spacing                At a latency of 12 cycles, segment loads of 32 records and 2 to 8 fields ending at v9 or v10, each followed by a unit-stride load of v11. Its first line must follow the segment load's last line within 15 cycles, because only a load to a field register waits for the transposer (vlsu_agen, Registers of segment loads), and the read tail is at most 14.
queue ring                      The two-store case of the order run with the stores in queue entries 14 and 15, and in 15 and 0. No operation may be accepted before the older store has drained.
dispatch timing                 A load that overlaps no store, and one that overlaps one unit-stride store that cannot drain. The next operation must transfer two edges after the load (vlsu_lsq, Issue register).
drain stream                    Eight queued 4-line stores drain once the credits return, while four more stores send their beats, with the credits released at both bank phases. The 32 queued lines must leave in 32 consecutive cycles (Springsnail-VLSU specification, Memories).
segment wake                    An 8-field segment load whose last line misses (40 cycles), then a segment load of 2, 4 or 8 fields whose lines return right behind it. In the first two variants the second load's wake is held back. A store of its last field register is offered on that wake alone.
gather windows                  A byte gather of 256 elements at base 0xE000000 whose index of element ``i`` is ``(i mod 2) * 128 + i / 2``, so that each window holds its even elements in line 0x380000 or 0x380001 and its odd ones two lines above. Every window of two or more elements takes exactly two requests, the first of line 0x380000 with the even elements of window 0 (mask 0xF at ``LANES`` = 8), as the request check and a count of the requests judge (vlsu_agen, Strided and indexed loads).
==============================  ==================================================================================================================================================================================================================================

Review cases
~~~~~~~~~~~~

A review of the plan worked the first six cases below through the design, and a review of the transposer's chunk and row formers found the other six. The review of the segment-load hold in the load path (design review X12 to X17) added the last cases of ``review_11`` and two streams of ``segment_rate``. Each case has a test of its own. The eleven review tests form one run of the design description, and the segment load rate is measured outside it.

=====================================  =================  ==========================================================================================================================================================================================================================================================================================================================================
Case                                   Run                Traffic and check
=====================================  =================  ==========================================================================================================================================================================================================================================================================================================================================
Wake count and write-port contention   ``review_1``       An 8-field segment load whose last line misses (40 cycles), then unit-stride loads whose lines hit and so return right behind it, in five variants of width, field count, base offset and number of loads. A store of each loaded register is offered on the wake count alone. The common wake check fails any write after the promised cycle, and the store must carry the loaded data.
Forward source freed during a forward  ``review_2``       All 128 store data rows taken, the oldest store a unit-stride store of 4 rows, and an indexed load of 256 bytes that alternate between two of its lines, so that it forwards over 256 line requests at a cache latency of 12. A store issued after the load needs the oldest store's rows and must not be accepted before the load's last line request. The load must return the forwarded bytes.
Segment load and store together        ``review_3``       A segment load whose lines return 4 to 40 cycles late, with a segment store offered right behind it, and the reverse order, for several field counts and widths. Both must give the model's data, and a store behind a load must not be accepted before the load's last write.
Bank read of a row being written       ``review_4``       Segment loads of every field count and element width, aligned and at a random offset, then back-to-back streams at fixed and varying latency. Every beat must carry the model's data. With the bank probe compiled in, the simulator counted 1,104 edges at which a bank reads the row that it writes over the single loads and 163 in the streams, in the run of the eleven review tests.
Core reset with ``CTRL`` programmed    ``review_5``       ``CTRL`` programmed with ``COALESCE_EN`` or ``FORWARD_EN`` low, then a core reset of half a cycle to four cycles, with a strided load of four elements per line, or a store and an overlapping load, offered as the core leaves reset. Each line request must hold one element, and the load must wait for the drain with ``FORWARDS`` at zero. Then a core reset inside an AHB reset, after which the core must accept a load within 40 cycles and run it on the defaults.
First AHB transfer after ``hresetn``   ``review_6``       ``hresetn`` rises in the cycle in which a NONSEQ write of ``CTRL`` or a read of ``ID`` is driven, with ``ahb_hready`` high from the bus because no data phase is pending. The data phase may have one wait state at most. The write must take effect and reach the core, and the read must return ``ID``.
Forming at every field count           ``review_7``       Segment loads of full registers with 2 to 8 fields of 1, 2, 4 and 8-byte elements, each at a line-aligned base and at an offset at which its first record straddles two lines, back to back at a fixed latency of 4 cycles. Each load therefore follows one of another field count or offset, and a misaligned one starts with a part. Segment stores of the same shapes follow each width, so that every last row of a full store is formed. Every beat and store line must carry the model's data, and every beat must meet the latency bound. With the bank probe compiled in, the simulator counted 944 edges at which a bank reads the row that it writes.
Misaligned lines, adjacent and apart   ``review_8``       One segment load at a time of 2 to 8 fields at line offset 8 or 36 (32 for 8-byte elements), whose lines return back to back, with an idle cycle after each line, in pairs two idle cycles apart, or with every third line 5 cycles late. Back-to-back lines bring the part of one stream beat and the whole next beat to the transposer in one cycle. Every beat must carry the model's data within the latency bound, counted from the line that holds its last byte. The largest ``w - n - q`` is 5. A copy of the load path that sends no part after the first line fails the second and third patterns, with beats up to 10 edges after their line. Of the other runs, only ``+test=random +seed=1`` and the AHB run fail it, through random gaps.
Field count changed at a part          ``review_9``       A segment access of one field count, then a segment load of another whose base offset makes its first transfer a part, back to back and with a drain between them. The pairs are 5 to 3 fields of bytes and of words at offset 8, 2 to 7, 8 to 6, 3 to 5, 6 to 3 with both at offset 8, 7 to 4, and a 5-field store before a 3-field load. The second load must use its own field count and width from its part on. A copy of the transposer that takes them only with the part fails the first pair at byte 1 of beat 0.
Segment load and store at offsets      ``review_10``      The cases of ``review_3`` with both bases off the line and other field counts, then eight segment accesses of alternating direction with random ``vl`` and offsets, at a fixed and at a varying latency. Then, for 2 to 8 fields, a load of 8 byte records, whose only line completes beat 0 of every field, followed at once by a unit-stride load and another segment load. At the fixed latency the address generator's spacing must keep the beats of the three loads apart, which the latency bound checks.
Core reset in a segment access         ``review_11``      A 5-field load of halfwords at offset 8 with an 8-field load behind it, and the same pair as stores, cut by a core reset 2 to 75 cycles after the first transfers. The load is cut before its first line, after 5, 10 and 16 of its 20 beats, and while the second load is in the transposer. The store is cut before its first line, while both transposer halves are taken, and after 10 and 21 lines, and twice more while the cache holds every credit. The unit description gives no reset state for the transposer, so the test checks what the interface manual gives for a core reset. No line or register write of a dropped operation may follow it, and a 3-field load that starts with a part, a 7-field store and a load of the stored records must then give the model's data. A copy of the transposer whose load or store flags keep their value through a core reset fails. Two more cases, of doublewords and of bytes, cut a third segment load while its first line waits for a transposer half (design review X15). An 8-field load of full registers at v0 has its last line returned 40 cycles late, and a one-line 2-field load of v8 and v9 and a 2-field load of full registers at v10 follow it. Their lines arrive right behind the late one, about 10 cycles before the first load's half is free. The core reset comes once the third load's first line has kept its credit for 3 cycles, which only the wait for a half causes there, and the case fails if that never happens. A unit-stride load of v0 must then send its first line within 10 cycles of its transfer at the issue port (6 on this RTL). With the hold probe compiled in, the case also fails unless the probe counted the wait. A copy of the address generator that keeps its segment count and field-register mask through a core reset fails the case, and the run ends at the watchdog. One that keeps its half timers through a core reset, from a known start, passes, because the timers hold back only segment loads and run out within 18 cycles. Timers without any reset fail every four-state run of the bench at its first segment load, with ``dc_req_valid`` unknown.
Segment load rate                      ``segment_rate``   Back-to-back segment loads of 2, 4 and 8 fields at a long round trip, listed under Segment load rate.
Alternating segment loads              ``segment_rate``   Twelve segment loads of full registers, 8 and 2 fields in turn, each width in three loads, at line-aligned bases and the rate latency (design review X13). After an 8-field load, a 2-field load waits for the write-port spacing, and the transposer halves cost nothing. The run prints ``segment_load_alternating_lines_per_cycle`` (see Figures), which has no bound. It is 0.8696, 200 lines in 230 cycles, the 40 lines in 46 cycles of the review.
Short segment loads                    ``segment_rate``   32 segment loads of 2 fields of 64 bytes, two lines each, at line-aligned bases and the rate latency (design review X14). Every second load waits for the spacing from the segment load two before it, 3 cycles beyond the write-port spacing. The run prints ``segment_load_short_lines_per_cycle``, which has no bound. It is 0.5714, 60 lines in 105 cycles, the 4 lines in 7 cycles of the review.
Alternating segment stores             ``segment_rate``   Twelve segment stores of full registers, 8 and 2 fields in turn, each width in three stores, at line-aligned bases and a cache latency of 4. Every 8-field store after the first waits until the 8-field store two places ahead of it has left its transposer half. The run prints ``segment_store_alternating_rows_per_cycle`` (see Figures), which has no bound. It is 0.6349, 40 rows in 63 cycles (see Known misses).
=====================================  =================  ==========================================================================================================================================================================================================================================================================================================================================

On the RTL of commit 6da4fb9, ``review_1`` fails in two of its five variants (three unit-stride loads behind an aligned segment load, and a 4-field byte segment load at offset 16), because the segment beats wait behind the unit-stride beats beyond their wake bound. ``review_5`` fails because the first operations after a short core reset run on the defaults, and ``review_6`` fails because the unit drops an address phase that ends while its reset synchronizer still holds. The other three pass there. On the RTL of commit 2c790ae all eleven pass, and so do they with the line hold of commit 3f6c172, with the cases of design review X15 included.

Segment load rate
~~~~~~~~~~~~~~~~~

``segment_rate`` issues 8 back-to-back segment loads of full registers for each of 2, 4 and 8 fields against a cache with a fixed latency of 29 cycles and immediate credits, and prints the lines per cycle of each field count as the workload run does. The sign-off goals ask for at least 0.97 for each field count, the bound that the requirement of one line per cycle for segment access is measured against. The test itself does not judge the figures, and ``make segment-rate`` runs it alone and fails when a figure is below 0.97 or missing.

The latency is the longest round trip at which the specification has the descriptor table keep up with one line per cycle (Responses, and vlsu_load, Descriptors and credits). Each of the 32 entries is taken at the edge that loads the request port and is free for another request two edges after the response register, because ``desc_free`` is high in the cycle after that edge and the address generator's count takes it at the next. One line per cycle therefore holds for a round trip of up to 30 cycles from the request port to the response register. The cache model counts its latency from the edge at which it takes the request, one edge after the request port, so that round trip is a latency of 29. The 16 unit-stride loads at the start of the test check this. They must take one line per cycle at any latency up to 29. ``+rate_latency`` sets another latency, and on the RTL of commit 3f6c172 the figures are these:

=============  ========  ========  ========  ===========  ===========  ==========
Cache latency  2 fields  4 fields  8 fields  unit-stride  alternating  short
=============  ========  ========  ========  ===========  ===========  ==========
4              1.0000    1.0000    1.0000    1.0000       0.8696       0.5714
20             1.0000    1.0000    1.0000    1.0000       0.8696       0.5714
29             1.0000    1.0000    1.0000    1.0000       0.8696       0.5714
30             0.9846    0.9771    0.9734    0.9846       0.8547       0.5714
=============  ========  ========  ========  ===========  ===========  ==========

At a latency of 30 the 32 descriptors cover 32 of the 33 cycles of a round trip, for segment loads as for unit-stride loads. On the RTL of commit 2c790ae, whose address generator holds the first request of a third segment load until the transposer has read out the first (design review X1), the three field counts gave 0.4507, 0.6809 and 0.9143 at a latency of 29. The streams of alternating field counts and of short loads (design review X13 and X14) are set by the spacing of the address generator at every latency that the descriptor table covers (vlsu_agen, Spacing at the write port, and Transposer halves).

Segment-load holds
~~~~~~~~~~~~~~~~~~

The load path holds the first line of a third segment load in its response buffer while both transposer halves are taken, and the address generator sends the first request of a segment load at least ``t + 5`` cycles after the last request of the segment load two before it (vlsu_agen, Transposer halves). The last request of a segment load loads the half timer of its turn with ``t + 4``, so a timer reaches its largest value, 18, at the largest read tail of 14. A fixed cache latency never reaches the line hold, and the random runs were not seen to reach it. The last part of ``segment_rate`` therefore drives three patterns at the rate latency.

================================  ===========================================================================================================================================================================================================================================================================================
Pattern                           Traffic
================================  ===========================================================================================================================================================================================================================================================================================
read tails                        For each read tail ``t`` from 1 to 14 (vlsu_agen, Spacing at the write port), a segment load of bytes with that tail, followed at once by a one-line segment load of 2 fields of bytes and one of 3 fields of halfwords. The third load therefore waits for the half timer at every read tail, from 6 to 19 cycles after the last request of the first.
read tails, last line missing     The same, with the first load's last line answered 30 cycles late, so that the lines of the two short loads follow it back to back.
held bursts                       Three bursts of 12 one-line segment loads of 2 and 3 fields in turn, while the cache keeps its request credits and its responses for 20, 40 and 60 cycles. Requests wait for credits while the spacing runs on, and the responses then leave back to back.
================================  ===========================================================================================================================================================================================================================================================================================

The hold probe counts the line hold and the spacing bound. It reads signals inside the unit, which the sign-off checks allow no bench to do, so it is not in the design description, and ``make segment-rate`` compiles it in. With the probe compiled in, the bench prints both counts at the end of every run, and ``segment_rate`` prints them for each pattern.

===============================  =======================================================================================================================================================================
Line                             Count
===============================  =======================================================================================================================================================================
``segment_hold_cycles``          cycles in which the first line of a segment load waits at the head of the response buffer because both transposer halves are taken (``u_load.half_wait``)
``segment_spacing_bound_cases``  loads of a half timer with its largest value, 18 (``u_agen.half_timer``). A timer holds 18 only in the cycle after it is loaded, so each stretch of that value is one load.
===============================  =======================================================================================================================================================================

``segment_rate`` fails when the three patterns together leave either count unchanged. The signals are named by macros at the top of ``tb/vlsu_hold_probe.sv``, which also defines ``VLSU_SEGMENT_LINE_HOLD`` for an RTL with the line hold. The test fails when the probe is compiled in without that definition, and when either signal is tied low. On the RTL of commit 3f6c172 the counts are these:

================================  ================  ===================
Pattern                           Line hold cycles  Spacing bound cases
================================  ================  ===================
read tails                        0                 1
read tails, last line missing     154               1
held bursts                       32                0
================================  ================  ===================

At a fixed latency the spacing keeps every line from waiting, as the design intends, and the read tail of 14 loads a timer with 18 once in each of the first two patterns. The one-line loads of the held bursts have short read tails. A copy of this RTL with ``half_wait`` tied low still takes one line per cycle in the rate streams, but fails the second pattern: segment beats are written with wrong data and later than their wakes promised, and wakes name the wrong load. With the probe compiled into every run of the design description, only ``corners,segment_rate`` (186 cycles) and the review run (6 cycles, in the cases of design review X15 at the end of ``review_11``) reach the line hold, and the four random runs never do. ``kinds`` and the review run each load a timer with 18 once.

Figures
-------

The workload run prints these lines, which the locked goals read.

==========================================  =====================================================================================================
Line                                        Measurement
==========================================  =====================================================================================================
``unit_load_lines_per_cycle``               responses accepted over the unit-stride load stream, divided by the cycles from the first to the last
``unit_store_lines_per_cycle``              store lines sent over the unit-stride store stream, divided in the same way
``segment_load_lines_per_cycle``            as for unit-stride loads, over the segment load stream
``segment_store_lines_per_cycle``           as for unit-stride stores, over the segment store stream
``gather_lines_per_cycle``                  as for unit-stride loads, over the gather stream
``gather_coalesced_eN_lines_per_cycle``     as for unit-stride loads, over the 30 gathers of N-bit elements with ``LANES`` elements in each line
``gather_coalesced_lines_per_cycle``        the lowest of the four above
``load_latency_cycles``                     the largest ``w - n - q`` of the latency check, over the run
``load_tail_cycles``                        the largest ``w - n`` of the last beat written by each load, over the run
==========================================  =====================================================================================================

``load_latency_cycles`` and ``load_tail_cycles`` are printed by every run that has loads.

All streams use line-aligned bases, so that a register covers 4 lines and a segment access of 8 fields 32, which a store's source beats deliver in as many cycles.

A response counts for every beat that needs bytes of its line, whatever its mask, because the request for a forwarded line may ask for none of the bytes that the forward supplies. Where a line is read by two loads in flight, the bench cannot tell which response served which load, and takes the later response. The measured latency can then be lower than the true one, never higher. The streams of the workload run touch each line once, so their figures are exact.

For a segment load the count runs from the last line holding bytes of that beat's own field register. A beat whose elements end in an earlier line than the same beat of a later field is therefore held to that earlier line.

The run ``corners,segment_rate`` prints these lines. The sign-off goals read the first six, and the last three have no goal.

==============================================  ==========================================================================================================================================================
Line                                            Measurement
==============================================  ==========================================================================================================================================================
``segment_rate_nf2_lines_per_cycle``            responses accepted over 8 back-to-back segment loads of 2 fields, divided by the cycles from the first to the last, at a cache latency of 29 (see Segment load rate)
``segment_rate_nf4_lines_per_cycle``            the same with 4 fields
``segment_rate_nf8_lines_per_cycle``            the same with 8 fields
``segment_store_rate_nf2_lines_per_cycle``      store lines sent over 30 back-to-back segment stores of 2 fields, divided by the cycles from the first line to the last, at a cache latency of 8
``segment_store_rate_nf4_lines_per_cycle``      the same with 4 fields
``segment_store_rate_nf8_lines_per_cycle``      the same with 8 fields
``segment_load_alternating_lines_per_cycle``    line requests of the first ten of the twelve alternating segment loads, divided by the cycles from the first request of the first load to the first request of the eleventh
``segment_load_short_lines_per_cycle``          line requests of the first 30 of the 32 short segment loads, divided by the cycles from the first request of the first load to the first request of the 31st
``segment_store_alternating_rows_per_cycle``    store rows of the first ten of the twelve alternating segment stores, divided by the cycles from the first line of the first store to the first line of the eleventh
==============================================  ==========================================================================================================================================================

A segment store of full registers at a line-aligned base fills one row of the store data buffer per line of memory, and the drain sends each row as one line, so the bench counts the rows on the request channel. The window of the alternating stores runs from the cycle in which the first store sends its first line to the cycle in which the eleventh store, the sixth of 8 fields, sends its first line, and holds the 200 rows of five pairs. Each pair then takes the same number of cycles, so the figure is the rate of the stream without its start and end. The two load streams are measured in the same way, from request to request. At a fixed cache latency every response follows its request by the same number of cycles, so the rate of the requests is the rate of the responses.

Known misses
------------

At ``LANES`` = 8, back-to-back gathers of 8-byte elements give ``gather_coalesced_lines_per_cycle`` 0.6742 in ``make bench-lanes``, against the requirement's one coalesced line per cycle (1.0000 for 1-, 2- and 4-byte elements, and for every width at 2, 3 and 4 lanes). Each such load sends only 4 requests, and the queue offers the next indexed load 6 cycles after the last, 4 cycles for its index beat to come in and 2 for the registered ``issue_ready``. The block is built and signed off at ``LANES`` = 2, where the figure is 1.0000.

Segment stores of full registers alternating 8 and 2 fields give ``segment_store_alternating_rows_per_cycle`` 0.6349, 40 rows in 63 cycles, against one row per cycle for a stream of one field count (design review X6). The figure has no goal. A third segment store takes the first store's half only once that store has at most three groups left to read, and its rows start about 30 cycles after it is accepted, because they need the beats of its last field. Overlapping the halves group by group, which X6 would need, is not built (design review X17).

Not checked
-----------

* ``scan_out`` and scan shift, which are covered by the scan simulation of the netlist.
* Throughput outside the workload streams and ``segment_rate``, and the order in which loads and stores that do not overlap reach the cache.
* The exact cycle of ``CTRL_BUSY`` falling, beyond that it is high right after a ``CTRL`` write and falls within 100 reads.
* Counter wrap at 2^32, and the age of a counter sample while both clocks run.
* The internal interfaces of the microarchitecture manual, except through the ports.
* That ``issue_ready`` does not depend on ``issue_valid`` in the same cycle.

Running
-------

``make bench`` runs every line of plusargs in the simulator named in ``tools/``. The sign-off bench check builds the same files in Verilator and runs each line with ``+period_ns`` added.

``make segment-rate`` runs ``+test=segment_rate`` alone in the same simulator with the hold probe compiled in, in ``build/vlsu/tests/segment_rate`` unless ``SEGMENT_RATE_DIR`` names another folder, and judges its three rate figures against ``SEGMENT_RATE_MIN`` (0.97).

``make bench-lanes`` runs the lines of ``tests/bench_lanes.runs`` with the bench and the instance at ``LANES`` = 3, 4 and 8 (``BENCH_LANES``), in ``build/vlsu/tests/bench_lanes``, prints the coalesced gather figures of each lane count and fails unless every run ends with ``BENCH PASS``. The sign-off checks allow no parameter override, so only this target runs the bench at other lane counts, and ``make ci`` calls it.

Two plusargs help triage. ``+fail_limit=N`` prints up to N failures in place of the first 40, which needs a larger error limit in the simulator as well. ``+trace`` prints every transfer on the core ports with its cycle, so that the runs of two simulators can be compared line by line. The random streams of the bench depend only on ``+seed`` and the run, and are the same in every simulator. The run's whole plusarg seeds them, so a test added to a run changes the draws of the tests before it.

Mutants
-------

The sign-off mutant check drew 30 mutants over all modules and 20 more in control logic, and the runs caught 26 and 17 of them (bars 26 and 14), on commit d8c096d. The seven survivors lie in modules that have not changed since, so each was applied by hand to a copy of the RTL of the working tree and run in the simulator. The ``corners`` run catches every one of them, and every run passes on the unchanged RTL.

=====  =====================================================================================================  ===============================================================================================================
Draw   Mutant                                                                                                 Caught by
=====  =====================================================================================================  ===============================================================================================================
15     ``vlsu_xpose``: bit 0 of the constant in ``start + 11`` inverted, in the logic of ``xw_be``            tail lengths: a 2-field byte segment load of 46 records misses byte enable 45 of its last beat
17     ``vlsu_agen``: bit 1 of a constant inverted in the range check of ``seg_fields_mask``                  register spacing: a load of v11 behind a segment load that ends at v9 sends its first line 18 cycles late
22     ``vlsu_agen``: bit 3 of a constant inverted in ``b >= current_offset``, in the logic of ``line_mask``  split lines: the first of two requests of a last line asks for byte 28 again
26     ``vlsu_xpose``: bit 323 of the kept chunks of half 1 inverted                                          second half tails: a 7-field byte segment load at offset 35 writes one wrong bit
94     ``vlsu_lsq``: ``overlap[15]`` stuck at 0 in the logic of ``forward_now``                               queue ring: issue takes the next load while a load overlapping entries 14 and 15 still waits, and the run hangs
101    ``vlsu_sdb``: the transposer-bank term stuck at 1 in the logic of ``bw_direct``                        drain stream: the 32 queued lines take 33 cycles
108    ``vlsu_lsq``: the overlap pair term stuck at 1 in the logic of ``forward_now``                         dispatch timing: the operation after a forwarded load transfers three edges after it
=====  =====================================================================================================  ===============================================================================================================

Mutants 17, 101 and 108 change only timing. They are caught by rules that the specification gives for the address generator, the store data buffer and the issue register, which the bench checks in directed cases only.

The mutant check was then run again with the same draw seed on the working tree after commit c18159a, with the twelve runs of the design description. It caught 30 of 30 mutants over all modules and 20 of 20 in control logic. Draws 15, 17, 94 and 101 fall on the same mutants as above and are caught by ``corners``, and draw 22 by ``test=random,seed=54``, the first run in the list whose mask check sees it. The edits of ``vlsu_load`` since commit d8c096d moved draws 26 and 108 to other mutants (a lane select of ``xw_data`` in ``vlsu_xpose`` and ``line_room`` of ``group_launch`` in ``vlsu_drain``), which ``reset_core`` catches.

On the RTL of commit 2c790ae, with the eleven review tests in one run, the check caught 28 of 30 mutants over all modules and 20 of 20 in control logic. The two survivors, the same as without ``review_7`` to ``review_11``, change the remainders by 3 and by 4 in the forming state of a load's next step (``next_form`` in ``vlsu_xpose``). Forcing field 0 into the late-chunk test of every 3-field step by hand fails ``review_7``, ``review_8``, ``review_4`` and ``segment``, so the survivors touch less than that, and no run has been found that catches them. Both are equivalent mutants, so no run can catch them. Survivor 0 changes the remainder by 4 only for slot 1 and survivor 15 the remainder by 3 only for slot 3. A chunk of slot 1 is late when ``8 + 7 + gap * (nf - 1 - f)`` reaches 64, with a gap of at most 7 bytes between fields, which 4 fields never give, and the same holds for slot 3 with 3 fields, so the remainder is never read there. ``tools/mutant_proof/run.sh`` synthesizes each mutant of the transposer alone and proves it equal to the RTL with the equivalence checker. A control mutant, the remainder by 4 of slot 7, is refused by the same set-up, at the write data of bank 7. The whole run R10 drew the same two survivors, and its mutant check passed at 28 of 30 and 20 of 20.

On the RTL of commit 3f6c172, with the cases of design review X15 in ``review_11`` and the two load streams of design review X13 and X14 in ``segment_rate``, the check caught 28 of 30 mutants over all modules and 20 of 20 in control logic. The survivors are draws 0 and 15 again, the same two mutants of ``next_form``, because the transposer is unchanged. ``tools/mutant_proof/run.sh`` proved both equal to the RTL of that tree again and refused the control mutant.

Coverage
--------

The sign-off coverage check builds the bench in Verilator with line coverage and adds up all runs. It counts the lines and branches of the RTL (both arms of each ``if`` and ``?:`` and each case item), with the instances of a module counted once, and leaves out constant functions and code that parameters switch off (32 points at ``LANES`` = 2). The bar is 90% of each.

===========  =====================================  =====================================
Item         17 runs, before the corners run        12 runs, with the corners run
===========  =====================================  =====================================
lines        1,925 of 1,932 (99.64%)                1,932 of 1,932 (100%)
branches     731 of 733 (99.73%)                    733 of 733 (100%)
===========  =====================================  =====================================

The first column was measured on the working tree before commit c18159a, whose change to ``vlsu_load`` adds no line or branch, and the second on the working tree after it. The seven lines that were missed are the deferred wake of ``vlsu_load`` (the search for the oldest load without a wake, at ``if (entry_valid[j] && !entry_woken[j])``, and the update when that wake fires). Only a segment load whose last line arrives right behind a late one reaches them, which no run made before the segment wake case of the corners run. No exclusion is needed.

On the RTL of commit 2c790ae with the eleven review tests, the runs cover 1,924 of 1,924 lines and 737 of 737 branches, with 13 points in constant functions and switched-off code not counted. The same holds with ``segment_rate`` in the last run. On the RTL of commit 3f6c172 the twelve runs cover 1,947 of 1,947 lines and 748 of 748 branches, with the same 13 points not counted.
