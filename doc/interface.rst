Springsnail-VLSU interface
==========================

Springsnail-VLSU moves vector register data between the vector register file and the L1 data cache for one core. This manual gives what can be seen at its ports and registers, and is the reference that the testbench and the reference model are written from. Timing is given in cycles of ``clk`` unless a port belongs to ``hclk``. A cycle is the interval between two rising edges, and a signal "in cycle n" is the value launched by edge n and sampled by edge n+1.

Parameters and constants
------------------------

=====================  =======  ====================================================================
Name                   Value    Meaning
=====================  =======  ====================================================================
``LANES``              2        gather and scatter element lanes (legal 2 to 8)
``VLEN``               2048     register length in bits, 4 beats of 512 bits
``QUEUE_ENTRIES``      16       store operations held in the load-store queue
``SDB_ROWS``           128      512-bit rows of the store data buffer
``REQ_CREDITS``        8        request credits held by the unit after reset
``RSP_CREDITS``        4        response credits held by the cache after reset
``LOAD_LATENCY``       6        edges from a beat's last response to its write-port register, at most
``WAKE_TO_WRITE``      5        cycles from ``issue_wake_valid`` to the last write of register vd, at most
=====================  =======  ====================================================================

Clocks and resets
-----------------

===========  =====  ==========================================================================================
Port         Dir    Description
===========  =====  ==========================================================================================
``clk``      in     core clock, 1.111 ns (900 MHz) in function, 10 ns in scan shift
``rst_n``    in     core reset, active low, asynchronous assertion; also resets vector issue, the register file and the L1 data cache
``hclk``     in     AHB clock, 2.5 ns (400 MHz), asynchronous to ``clk``; 10 ns in scan shift
``hresetn``  in     AHB reset, active low, asynchronous assertion
===========  =====  ==========================================================================================

At power-up both resets must be asserted together for at least 4 ``hclk`` cycles with both clocks running, because the handshake registers of the clock-domain crossings are cleared only while both domains are in reset. After that, either reset alone may be of any length, also shorter than a clock cycle, and ``hclk`` may stop at any time. The core keeps working while ``hclk`` is stopped, and control updates and counter samples resume when it runs again.

Each reset is synchronized to its own clock. Its synchronizer asserts at once and releases two rising edges after the reset input rises. The core handshake outputs (``issue_ready``, ``issue_wake_valid``, ``rf_rd_valid``, ``rf_wr_valid``, ``dc_req_valid`` and ``dc_rsp_credit``) are forced low by the synchronized reset, so no core port completes a transfer while the core is in reset. The first operation after a core reset may transfer in the first cycle in which ``issue_ready`` is high again.

``ahb_hreadyout`` is high while the AHB side is in reset, as AHB-Lite asks of a slave, and it is known from the assertion of the power-up reset. An AHB-Lite slave cannot refuse an address phase, and the unit takes every transfer whose address phase ends at a rising edge of ``hclk`` after ``hresetn`` has risen, the first edge included. When that edge comes before the synchronizer has released, the data phase is extended with ``ahb_hreadyout`` low and ends at the first edge after the release, so it has at most one wait state. If ``hresetn`` falls again before that data phase ends, ``ahb_hreadyout`` rises at once and the transfer is dropped. A write then takes effect, and a read returns the register values after reset. The master must drive ``ahb_htrans`` IDLE while ``hresetn`` is low, as AHB-Lite requires.

Reset of the core alone (``rst_n`` low, ``hresetn`` high):

* every queued and in-flight operation is dropped, and no further cache request or register write is made for it;
* the request credit count returns to ``REQ_CREDITS``, and the cache is reset by the same signal, so both cache channels restart empty;
* a response that arrives while the unit is in reset is discarded and returns no credit, and ``dc_req_credit`` is ignored while the unit is in reset. The cache ignores ``dc_rsp_credit`` while it is in reset;
* the cache must leave reset no later than the unit, because the unit's first request after release would otherwise be lost with its credit;
* a store line sent before ``rst_n`` fell may or may not have been written;
* the event counters return to zero. The AHB side keeps answering counter reads with the last sampled values until a sample taken after the reset completes;
* the control registers held in the core return to their defaults and are then loaded again from the AHB side by a fresh handshake. ``issue_ready`` stays low until the core holds the value that ``CTRL`` held when the core left reset, or a later one, whatever handshake was under way when ``rst_n`` fell or started during the reset, so no operation after the reset runs under a value that ``CTRL`` no longer holds. At the functional clocks the copy is in within about 25 cycles of the release, the longest wait being for a handshake that was under way when ``rst_n`` fell;
* while the AHB side is in reset, the core does not wait. It runs on the defaults and takes ``CTRL`` by the handshake that follows the AHB release, which carries the defaults unless ``CTRL`` is written first;
* if no copy has arrived 64 cycles after the core leaves reset (``hclk`` stopped, for example), ``issue_ready`` rises with the defaults in force, and the copy is loaded when the handshake completes.

Reset of the AHB side alone (``hresetn`` low, ``rst_n`` high):

* the control registers return to their defaults, and a fresh handshake carries the defaults to the core once ``hresetn`` is released. Operations in flight continue under the previous control values until then;
* the counter holding registers are not reset. A counter read returns zero until the first sample after release completes.

Operations
----------

An operation moves one 2,048-bit register, or for a segment access one register per field. Element ``i`` of a register occupies register bytes ``i*w`` to ``i*w+w-1``, where ``w = 1 << ew`` is the element width in bytes. Register beat ``b`` holds register bytes ``64b`` to ``64b+63``, and lane ``l`` of a beat holds bits ``64l`` to ``64l+63``. Elements ``0`` to ``vl-1`` are active. Issue never sends ``vl = 0`` or ``vl > 256 >> ew``.

=========  ==========  ==================================================================  ============================================
``kind``   Name        Address of element ``i`` (field ``f``)                              Registers
=========  ==========  ==================================================================  ============================================
0          unit        ``base + i*w``                                                      vd
1          strided     ``base + i*stride``, stride signed, any value including 0            vd
2          indexed     ``base + zext(index[i])``, index of width ``w`` from register vs    vd, index register vs
3          segment     ``base + (i*nf + f)*w`` with ``nf = issue_nf + 1`` fields (2 to 8)  vd to vd+nf-1, field f in register vd+f
=========  ==========  ==================================================================  ============================================

Addresses are 48-bit byte addresses and wrap modulo 2^48. Issue guarantees that a segment access names registers vd to vd+nf-1 within 0 to 31.

Vector issue port (``issue_``)
------------------------------

=======================  =====  =====  =====================================================================
Port                     Dir    Bits   Description
=======================  =====  =====  =====================================================================
``issue_valid``          in     1      an operation is offered
``issue_ready``          out    1      the unit accepts an operation at the next rising edge
``issue_store``          in     1      1 for a store, 0 for a load
``issue_kind``           in     2      access kind, see Operations
``issue_ew``             in     2      element width: 0 for 8, 1 for 16, 2 for 32, 3 for 64 bits
``issue_nf``             in     3      field count less one, segment only (ignored for other kinds)
``issue_vl``             in     9      active element count, 1 to ``256 >> ew``
``issue_vd``             in     5      data register (destination of a load, source of a store)
``issue_vs``             in     5      index register, indexed only
``issue_base``           in     48     base byte address
``issue_stride``         in     48     signed byte stride, strided only
``issue_lo``             in     48     lowest byte address that the operation accesses
``issue_hi``             in     48     highest byte address that the operation accesses (inclusive)
``issue_wake_valid``     out    1      a load's last response has been registered
``issue_wake_vd``        out    5      destination register vd of that load
=======================  =====  =====  =====================================================================

An operation transfers at a rising edge where ``issue_valid`` and ``issue_ready`` are both high. ``issue_ready`` does not depend on ``issue_valid`` in the same cycle. Once offered, an operation and ``issue_valid`` stay unchanged until it transfers. Issue computes ``issue_lo`` and ``issue_hi`` so that every byte that the operation accesses lies between them. For an indexed access they may be a conservative range. A range with ``issue_lo`` above ``issue_hi``, as for an access that wraps at 2^48, overlaps every other range. A range that does not cover the access leaves its order against other operations undefined, and nothing else.

``issue_ready`` is low at least in these cycles, and may also be low while the address generator still splits earlier loads into line requests, while a forwarded load waits for its store data, or while an accepted segment load waits for an older segment store to pass its last row to the store data buffer:

* while the core is in reset, and for two edges after release;
* after a core reset, until the control registers have been copied in (see Clocks and resets);
* while the source beats of the last accepted operation are still being requested (see register-file read port);
* while a store cannot get a queue entry and its store data rows (4 for a unit-stride or strided store, 4 per field for a segment store, 8 for an indexed store);
* while a load waits for an older overlapping store to drain (see Order);
* while a segment store is offered and an older segment load has not written its last beat (see Order).

Register-file read port (``rf_rd_``)
------------------------------------

=====================  =====  =====  ===========================================================
Port                   Dir    Bits   Description
=====================  =====  =====  ===========================================================
``rf_rd_valid``        out    1      a beat is requested
``rf_rd_reg``          out    5      register
``rf_rd_beat``         out    2      beat, 0 to 3
``rf_rd_data``         in     512    beat data, in the second cycle after the request
=====================  =====  =====  ===========================================================

When an operation transfers at edge n, its source beats are requested in cycles n, n+1 and so on, one per cycle with no gap, so the first request is launched by the transfer edge itself. The order is: for a store, the data beats 0 to 3 of vd (for a segment store, field 0 beats 0 to 3 then field 1 and so on, in registers vd to vd+nf-1); then, for an indexed load or store, beats 0 to 3 of vs. A unit-stride, strided or segment load requests nothing. A request in cycle m is answered by ``rf_rd_data`` in cycle m+2, with the register's value as of cycle m. An operation with k source beats holds ``issue_ready`` low in cycles n to n+k-2, so the next operation can transfer at edge n+k at the earliest, the edge that ends the cycle of the last request. Issue therefore knows exactly when each source register has been read, and a stream of unit-stride stores can transfer one register every 4 cycles.

Register-file write port (``rf_wr_``)
-------------------------------------

=====================  =====  =====  ===========================================================
Port                   Dir    Bits   Description
=====================  =====  =====  ===========================================================
``rf_wr_valid``        out    1      a beat is written
``rf_wr_reg``          out    5      register
``rf_wr_beat``         out    2      beat, 0 to 3
``rf_wr_data``         out    512    beat data
``rf_wr_be``           out    64     byte enable, bit k enables bits 8k to 8k+7
=====================  =====  =====  ===========================================================

A load writes only the bytes of its active elements, and only those that the cache returned under ``dc_rsp_mask`` or that were forwarded from a store. Inactive (tail) bytes keep their old value. A beat with no active element is not written. Each beat of a register is written exactly once per load. For a unit-stride, strided or indexed load the beats of vd are written in beat order. For a segment load, beat b of every field register is written in field order, vd first.

Data cache request channel (``dc_req_``)
----------------------------------------

=====================  =====  =====  ===========================================================
Port                   Dir    Bits   Description
=====================  =====  =====  ===========================================================
``dc_req_valid``       out    1      a request is sent; uses one credit
``dc_req_credit``      in     1      the cache returns one request credit
``dc_req_write``       out    1      1 for a store line, 0 for a load line
``dc_req_addr``        out    42     line address, byte address bits 47 to 6
``dc_req_id``          out    6      load: tag echoed in the response; store: 0
``dc_req_data``        out    512    store data, byte k at line offset k; 0 for a load
``dc_req_mask``        out    64     store: bytes written; load: bytes needed
=====================  =====  =====  ===========================================================

The unit holds ``REQ_CREDITS`` credits after reset, spends one for each cycle with ``dc_req_valid`` high, and gains one for each cycle with ``dc_req_credit`` high. It never sends with no credit. A unit-stride or segment load requests each line that it needs once, with one exception: when the last two beats that it writes both end in its last line, that line is requested twice (96 bytes from line offset 32 give three requests). While ``COALESCE_EN`` is high, strided and indexed elements share requests as follows. A load splits the active elements of each register beat into windows of ``LANES`` consecutive elements from the beat's first element, the last window taking what is left, and each request takes the first element of its window that has not been requested and every later element of the window in the same line. A store's request takes up to ``LANES`` consecutive elements from the first one not yet sent, within one register beat and one line.

The cache processes requests to one line in request order, so a load line requested after a store line to the same address returns the stored bytes.

Data cache response channel (``dc_rsp_``)
-----------------------------------------

=====================  =====  =====  ===========================================================
Port                   Dir    Bits   Description
=====================  =====  =====  ===========================================================
``dc_rsp_valid``       in     1      a load line is returned; uses one of the cache's credits
``dc_rsp_credit``      out    1      the unit returns one response credit
``dc_rsp_id``          in     6      the request's id
``dc_rsp_data``        in     512    line data, byte k at line offset k
``dc_rsp_mask``        in     64     bytes returned, equal to the request's mask
=====================  =====  =====  ===========================================================

Only load lines get responses. The cache returns them in the order of their requests, with the id echoed. It holds ``RSP_CREDITS`` credits after reset, spends one per response and gains one for each cycle with ``dc_rsp_credit`` high. The unit can always accept a credited response, because it holds up to ``RSP_CREDITS`` lines in a response buffer. A line enters the load pipeline at the edge that ends the cycle in which it arrives, unless it waits in that buffer, and its credit is returned in the cycle after it enters. A line waits only behind an earlier line that waits, while its load beat would take a write slot that a segment load needs to keep its wake count (see Latency and wake), or, when it is the first line of a segment load, while two earlier segment loads are still in the transposer. Such a line enters no earlier than the edge that ends the cycle in which the last beat of the older of the two is written on ``rf_wr_``. With a cache that answers at a fixed latency no line waits, and every credit is returned in the cycle after its response.

AHB-Lite slave (``ahb_``)
-------------------------

=====================  =====  =====  ===========================================================
Port                   Dir    Bits   Description
=====================  =====  =====  ===========================================================
``ahb_hsel``           in     1      slave select
``ahb_haddr``          in     8      byte address within the unit
``ahb_htrans``         in     2      transfer type; NONSEQ (2) and SEQ (3) start a transfer
``ahb_hwrite``         in     1      write
``ahb_hsize``          in     3      0 byte, 1 halfword, 2 word
``ahb_hwdata``         in     32     write data
``ahb_hready``         in     1      the previous transfer on the bus has ended
``ahb_hreadyout``      out    1      this slave ends its data phase
``ahb_hrdata``         out    32     read data
``ahb_hresp``          out    1      always OKAY (0)
=====================  =====  =====  ===========================================================

Every transfer completes with an OKAY response and, apart from the first one after an AHB reset (see Clocks and resets), with no wait state. Writes of a byte or halfword update only their byte lanes. A write to ``CTRL`` that does not cover byte lane 0 changes nothing and starts no control update. Writes to read-only registers are ignored. Unmapped addresses and the bits that the table does not list read as zero and ignore writes.

========  ==================  =====  ===========  =====================================================================
Offset    Register            Type   Reset        Description
========  ==================  =====  ===========  =====================================================================
0x00      ``ID``              RO     0x564C5355   identification
0x04      ``CTRL``            RW     0x00000007   bit 0 ``FORWARD_EN``, bit 1 ``COALESCE_EN``, bit 2 ``COUNT_EN``
0x08      ``STATUS``          RO     0x00000001   bit 0 ``CTRL_BUSY``: a control update is on its way to the core
0x10      ``LOAD_OPS``        RO     0            loads accepted
0x14      ``STORE_OPS``       RO     0            stores accepted
0x18      ``LOAD_LINES``      RO     0            load line requests sent
0x1C      ``STORE_LINES``     RO     0            store line requests sent
0x20      ``FORWARDS``        RO     0            loads forwarded from a store
0x24      ``FULL_CYCLES``     RO     0            cycles in which an offered store waited for a queue entry or rows, whatever else also held ``issue_ready`` low
========  ==================  =====  ===========  =====================================================================

``FORWARD_EN`` low makes every overlapping load wait for the drain. ``COALESCE_EN`` low sends one element per line request for strided and indexed accesses. ``COUNT_EN`` low stops the counters. A write to ``CTRL`` reaches the core by a request and acknowledge handshake. ``CTRL_BUSY`` is high from the write until the core has the new value, and a write while it is high is taken after the current handshake ends. Counters are 32 bits and wrap. They live in the core and are sampled continuously into holding registers on the AHB side. A read returns the value of the last completed sample, which is at most 32 ``hclk`` cycles old when both clocks run. The age counts back from the edge that ends the read's address phase, and an event is counted at most two ``clk`` edges after the edge that ends the cycle in which it is seen at the ports.

Scan (``scan_``)
----------------

=====================  =====  =====  ===========================================================
Port                   Dir    Bits   Description
=====================  =====  =====  ===========================================================
``scan_en``            in     1      shift enable; low in function
``scan_in``            in     16     chain inputs
``scan_out``           out    16     chain outputs; 0 in the RTL, driven by the chains after insertion
=====================  =====  =====  ===========================================================

Order
-----

Operations take effect in issue order, with these rules where two of them meet on one address.

=============================================  ==============================================================================
Case                                           Outcome
=============================================  ==============================================================================
load after an older store, no overlap           the load goes ahead; its lines may reach the cache before the store's
load overlaps only unit-stride stores           the load waits until one overlapping store is left, then takes that store's bytes by forwarding and the rest from the cache. A load still behind earlier loads when that store has sent its last line is not forwarded. It takes every byte from the cache, ``FORWARDS`` does not count it, and the store's queue entry is not held for it
load overlaps any other store                   the load waits until every overlapping store has sent all its lines
``FORWARD_EN`` low                              every overlapping load waits for the drain
store after an older load                       the store sends no line until every older load has sent all its line requests, so the load reads the old data
store after an older store                      stores drain in issue order, one operation after the other
two elements of one store on one byte          the element with the higher index wins
two loads writing one register                  the younger load's write of each beat comes last
segment load and segment store                  they never use the transposer together: a segment store is not accepted before every older segment load has written its last beat, and a segment load sends no line request before every older segment store has passed its last row to the store data buffer
queue full                                      the store waits at the issue port; ``FULL_CYCLES`` counts the cycles
=============================================  ==============================================================================

Overlap is decided on the byte ranges ``issue_lo`` to ``issue_hi``, inclusive.

The line requests of a forwarded load still ask for every byte that it needs, and the store's bytes replace the returned ones. The load takes the bytes of the store that it forwards from, also where that store sends its last line before the load's last line request and younger stores are accepted in the meantime. The store's queue entry and data rows therefore stay taken until every load that forwards from it has sent all its line requests. Entries are released in issue order, so the entries of younger stores behind it stay taken too. A store offered in that time can wait at the issue port for rows whose data have already reached the cache, and ``FULL_CYCLES`` counts those cycles. An indexed load that forwards with one element per line holds the rows in this way for several hundred cycles.

Latency and wake
----------------

For every beat that a load writes, the write appears on ``rf_wr_`` no later than the cycle launched by edge ``n + LOAD_LATENCY + q``. Edge n is the edge at which the last response that the beat needs enters the load pipeline, which launches the cycle in which that response's credit is returned. q is the number of cycles after edge n and before the beat's own write in which ``rf_wr_`` carried other beats of the same operation. q can be non-zero only for segment loads, because one line can complete a beat of every field and the port takes one beat per cycle in field order. With a cache that answers at a fixed latency, no response waits in the response buffer, and the unit spaces its load requests so that a beat never waits behind another operation's beats. A cache that returns responses in bursts can make a beat of a segment load wait behind the beats of younger loads. The beat is then written later, within the wake bound below, and never lost.

``issue_wake_valid`` is high for one cycle, with ``issue_wake_vd`` = vd, in the cycle after the edge at which the load's last response enters the load pipeline, which is also the cycle in which that response's credit is returned. The wake of a segment load comes later when the beats that the write port still owes to it and to an older segment load could not all be written within the bound below. This needs a cache that returns responses in bursts. Wakes come in the order of the loads. Every write of the load appears on ``rf_wr_`` no later than ``WAKE_TO_WRITE`` cycles after the wake cycle for a unit-stride, strided or indexed load, and no later than ``WAKE_TO_WRITE + 2*nf - 1`` cycles after it for a segment load with nf fields, whatever the cache latency. The last line of a segment load can complete two beats of every field, which then leave one per cycle in beat order and, within a beat, in field order. A write in cycle m is seen by a register-file read requested in cycle m + 1 or later, so an operation that depends on the load may request its first source beat in the cycle after the bound.

Throughput
----------

With the cache answering every request and returning credits at once, the unit sustains one cache line per cycle in each direction for unit-stride accesses and for back-to-back segment accesses of full registers and one field count. Back-to-back gathers (indexed loads) of full registers take one coalesced line per cycle, with up to one element per lane.
