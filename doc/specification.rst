Springsnail-VLSU specification
==============================

Springsnail-VLSU is the vector load-store unit of one core of a 16-core vector processor with HBM3 memory. It takes decoded vector memory operations from vector issue, moves their data between the 2,048-bit vector register file and the L1 data cache at one 64-byte line per cycle, and holds up to 16 store operations until they drain. It is implemented and signed off as one flat block on the ASAP7 PDK at 900 MHz. The ports, registers, order rules and latencies that can be seen from outside are given in the Springsnail-VLSU interface manual, and the units and their internal interfaces in the Springsnail-VLSU microarchitecture manual.

Operation
---------

Vector issue offers one operation at a time on a valid and ready port. An operation is a unit-stride, strided, indexed or segment access with 8, 16, 32 or 64-bit elements, and moves one register, or one register per field for a segment access. Source beats (store data, then the index vector) are requested from the register file in the cycles right after the operation is accepted, one 512-bit beat per cycle, and the next operation is accepted only after the last of them has been requested. Issue therefore knows when every source register has been read.

Stores. An accepted store takes a queue entry and its store data rows: 4 for one register, 4 per field for a segment store, and 8 for an indexed store, which keeps its index beats beside its data. Beats are written into the store data buffer in register order. Segment store beats pass through the transposer first, so that the buffer holds the records in memory order. The drain sends the oldest store's lines to the cache one per cycle, rotating the rows to line alignment and forming the byte mask. Strided and indexed stores fill each line through the scatter lanes, up to ``LANES`` elements per line. A store sends no line before every older load has sent all of its line requests.

Loads. A load is registered at the issue port and, in the next cycle, its byte range is checked against all 16 queue entries with the youngest older overlapping store selected. A load that overlaps nothing goes to the address generator. A load whose overlapping stores are all unit-stride waits until one of them is left and is then forwarded from it: that store's rows are read and rotated into a forward buffer before the line request is sent, and the line is merged with the cache's response. Any other overlap waits for the drain. The address generator splits each load into line requests and coalesces up to ``LANES`` strided or indexed elements that fall in one line. Indexed loads keep their index beats in an index buffer of two 4-beat halves, so that the next indexed load's indices are read while the previous load still sends requests. This buffer is twice the planned 4 beats, because the gather throughput bound of 0.97 lines per cycle cannot be met with one.

Responses. The cache returns load lines in request order with the request's id. Each response is registered (edge 0) and passes a fixed pipeline with no stall, so the response buffer is the pipeline itself and each response's credit is returned at once.

=====  =================================  =============================  ===================================================
Edge   Unit-stride                        Strided and indexed            Segment
=====  =================================  =============================  ===================================================
1      forward merge, shifts 32, 16, 8    forward merge                  forward merge, shifts 32, 16, 8
2      shifts 4, 2, 1                     extraction lanes               shifts 4, 2, 1
3      beat assembly                      element placement              stream beat assembly
4      write-port register                write-port register            chunk former, bank write, early bank read
5                                                                        first completed beat to the write-port register
=====  =================================  =============================  ===================================================

A segment line can complete one beat of every field at once. The single write port takes them one per cycle in field order, so beat b of field f is written f cycles after the first. The interface manual gives the resulting bound (``LOAD_LATENCY`` of 5 edges plus that queueing) and the wake counts. The plan's segment pipeline reached the write port at edge 4. One edge is added because the chunk former takes assembled stream beats rather than raw rotated lines, which keeps the transposer free of partial-line bookkeeping. The bound of 6 edges still holds.

Segment transposition. A chunk is 8 bytes of one field register, holding 8/w elements of one field from consecutive records (w is the element width in bytes). Completed chunks are written 8 per cycle into eight 64x64 banks. Each chunk's bank comes from a table indexed by field count, field and row modulo 8, chosen so that every 8 chunks written together and every 8 chunks of one register beat lie in 8 different banks. Such a table exists for every field count, because the write groups and the register beats form a regular bipartite graph of degree 8, which is 8-edge-colourable. The banks are split into two halves of 32 rows, each holding one segment operation, so the next operation fills one half while the last beats of the previous one are read from the other.

Memories
--------

===================  =====  ===================  ===================================================================
Macro                Count  Use                  Organisation
===================  =====  ===================  ===================================================================
fakeram7_64x256      4      store data buffer    single port, 33.25 x 46.8 um; bank 0 holds even rows (macros 0 and 1 for bits 0 to 255 and 256 to 511), bank 1 odd rows (macros 2 and 3); 128 rows of 512 bits
fakeregfile_64x64    8      transposer banks     1R1W, both ports on ``clk``, 8.36 x 28 um; one 64-bit bank each
===================  =====  ===================  ===================================================================

The PDK ships no usable simulation model for either macro, so the project has its own behavioural models. Their Liberty views are typical only, so every timing figure that depends on them is an estimate and carries a 10% derate. In each cycle one bank of the store data buffer serves either a write or a read. Register-file writes and drain reads alternate banks when both stream, so both run at one row per cycle.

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

Every register has a synchronous reset or none, because no ASAP7 scan flip-flop has an asynchronous reset. Each reset synchronizer asserts at once and releases after two edges. Its two flip-flops have an asynchronous clear and stay out of scan. The handshake outputs are gated by the synchronized reset, so every port closes as soon as its domain enters reset and opens only after the logic behind it has left reset. Clock gates are held open while their domain is in reset, so that every register with a reset sees an edge.

Control registers cross from ``hclk`` to ``clk`` by a request and acknowledge handshake whose data are held stable. Counters live in the ``clk`` domain and are sampled into a holding register on a synchronized request. The held-data registers of both directions have no reset and load only while their handshake is idle, so a reset of one domain in the middle of a handshake cannot change data that the other domain is sampling. Every crossing has a maximum delay of one destination period and no hold check.

Full scan uses 16 chains of about equal length, each in one clock domain, stitched by location after the first placement. Clock gates are integrated clock gate cells whose test enable is ``scan_en``. No chain ends on a synchronizer's first stage.

Floorplan
---------

The outline is a 2:1 rectangle, W wide and H high. It is sized by the first synthesis so that cells and macros fill 50% of the core less the keep-out.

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

Both macro types have every signal pin on the left edge, on M4. They are placed as mirrored pairs (R0 and MY) facing a shared pin channel of 6 to 8 um and are never rotated. The transposer pairs form a row of about 100 um at the centre of the north band, so the bank-select muxes span one row rather than the die.

Power
-----

The M1 and M2 followpin rails connect through via stacks to a mesh on M8 and M9. The mesh pitch and width are set by the static drop budget of 3% of the supply per rail. Signals stay on M1 to M7. A VDD and VSS strap pair runs just outside each edge of the keep-out and of each macro group, because rows that end there are fed from one side only. Macros are strapped from above. For drop analysis each fakeram7_64x256 draws 3.0 mW and each fakeregfile_64x64 1.5 mW. At chip level the drop limit is shared between this block and the chip grid above it, because their drops add. The block keeps the full 3% that its specification gives it, and the chip integration notes state it.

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
