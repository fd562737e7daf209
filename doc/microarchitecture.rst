Springsnail-VLSU microarchitecture
==================================

The unit is one flat block with one module per file. Every module runs on ``clk`` except the AHB slave and the bus reset synchronizer, which run on ``hclk``. Inside the core domain every register has a synchronous reset from the synchronized ``rst_n`` (``core_rst_n`` below), or none. Common types and sizes are in the package ``vlsu_pkg``. Each unit is described in its own section of the Springsnail-VLSU specification, section Units, and this manual gives the units and the signals between them.

Units
-----

=====================  ========================================================================================
Module                 Job
=====================  ========================================================================================
``vlsu``               top: ports, four reset synchronizers, the reset gates of the core handshake outputs, wiring
``vlsu_lsq``           issue register, range check with youngest-older select, 16-entry store queue, store data row allocation, source beat requests and routing, load dispatch, full stall
``vlsu_agen``          load line requests: unit-stride and segment lines, strided and indexed coalescing over ``LANES`` elements, two 4-beat index buffers, forward requests, request spacing, load descriptors
``vlsu_load``          response buffer, response port register and credits, write-port schedule of segment loads, 32-entry descriptor table, forward buffer and merge, load rotator, beat assembly, extraction lanes and element placement, segment stream beats and parts, wake
``vlsu_xpose``         segment transposer: chunk former and its inverse, eight 64x64 banks in two halves, bank table, bank-select muxes, selection of written, staged and kept chunks
``vlsu_wb``            register-file write port: stage register for load beats, write-port register, priority of load beats over transposer beats
``vlsu_sdb``           store data buffer: four 64x256 macros as two row-interleaved banks of 512-bit rows, bank arbitration, skid register, read data registers
``vlsu_drain``         oldest store's lines in order, store rotator, byte mask, scatter lanes, forward line former, request port registers and credits
``vlsu_ahb``           AHB-Lite slave and register file in the ``hclk`` domain
``vlsu_csr``           control copy and event counters in the ``clk`` domain, core side of both crossings
``vlsu_sram_sdb``      wrapper of one ``fakeram7_64x256``
``vlsu_sram_xp``       wrapper of one ``fakeregfile_64x64``
``vlsu_clock_gate``    integrated clock gate with test enable
``vlsu_sync``          two-flop synchronizer
``vlsu_reset_sync``    reset synchronizer, asynchronous assertion and release after two edges
=====================  ========================================================================================

Internal interfaces
-------------------

All signals below are in the ``clk`` domain, except those of the configuration crossing. A valid and ready pair transfers at an edge where both are high. ``op_t`` is the operation as registered at the issue port (219 bits, the fields of the issue port less ``issue_valid``). Unit names in the tables are the module names without the prefix ``vlsu_``.

Queue to address generator
~~~~~~~~~~~~~~~~~~~~~~~~~~

====================  ======  =====  =====  ==============================================================
Signal                Bits    From   To     Meaning
====================  ======  =====  =====  ==============================================================
``ld_valid``          1       lsq    agen   a load is dispatched, in issue order
``ld_ready``          1       agen   lsq    the load is taken at this edge, and once high it stays high until a load is dispatched
``ld_op``             op_t    lsq    agen   the load
``ld_fwd``            1       lsq    agen   forward from queue entry ``ld_fwd_entry``
``ld_fwd_entry``      4       lsq    agen   youngest older overlapping store, which is unit-stride
``ld_done``           1       agen   lsq    one-cycle pulse, one cycle after the last request of the oldest dispatched load is taken
``idx_buf_free``      1       agen   lsq    an index buffer is neither taken nor being taken in this cycle
====================  ======  =====  =====  ==============================================================

The queue keeps these rules for dispatch and for freeing entries:

* An entry is not freed at an edge at which a load dispatches with a forward from it. The load's reference counts from that edge, so the entry stays until that load's ``ld_done`` (rule Q1 of the protocol models, section Rules).
* A store that enters the queue counts the loads that have not sent all their line requests after that edge. An ``ld_done`` at the same edge is not counted (rule Q3).
* Loads finish in dispatch order, so every count of loads falls by one on each ``ld_done``. At most 31 loads are dispatched and not yet done.
* An indexed load is accepted only while ``idx_buf_free`` is high, and a second one is not accepted before beat 0 of the first one's index has arrived.

Source beats
~~~~~~~~~~~~

``rf_rd_data`` is registered in the queue, so a beat requested in cycle m appears here in cycle m + 3, with the routing tag that followed its request. ``src_data`` is also the write data of the store data buffer (``bw_data``).

====================  ======  =====  =================  ==============================================================
Signal                Bits    From   To                 Meaning
====================  ======  =====  =================  ==============================================================
``src_valid``         1       lsq    agen, xpose        a source beat
``src_data``          512     lsq    agen, xpose, sdb   beat data
``src_beat``          2       lsq    agen, xpose        beat number
``src_field``         3       lsq    xpose              field of a segment store beat, else 0
``src_to_agen``       1       lsq    agen               index beat of an indexed load
``src_to_xpose``      1       lsq    xpose              data beat of a segment store
====================  ======  =====  =================  ==============================================================

Queue to store data buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~

====================  ======  =====  =====  ==============================================================
Signal                Bits    From   To     Meaning
====================  ======  =====  =====  ==============================================================
``bw_valid``          1       lsq    sdb    write ``src_data`` into row ``bw_row``, never refused
``bw_row``            7       lsq    sdb    buffer row of the beat
``xs_row_addr``       7       lsq    sdb    buffer row of the transposer row offered in this cycle
====================  ======  =====  =====  ==============================================================

A register beat that finds its bank taken waits one cycle in the buffer's skid register and is written in the next cycle. The last beat written sets the entry's data ready flag, and for a segment store the row that the transposer marks last sets it.

Queue to drain
~~~~~~~~~~~~~~

====================  ======  =====  =====  ==============================================================
Signal                Bits    From   To     Meaning
====================  ======  =====  =====  ==============================================================
``st_valid``          1       lsq    drain  the oldest undrained store may drain
``st_kind``           2       lsq    drain  its access kind
``st_ew``             2       lsq    drain  its element width code
``st_nf``             3       lsq    drain  its field count less one
``st_vl``             9       lsq    drain  its element count
``st_base``           48      lsq    drain  its base address
``st_stride``         48      lsq    drain  its stride
``st_row``            7       lsq    drain  its first buffer row
``st_entry``          4       lsq    drain  its queue entry
``st_take``           1       drain  lsq    the drain takes that store
``st_done``           1       drain  lsq    the last line of entry ``st_done_entry`` is at the request port
``st_done_entry``     4       drain  lsq    that entry
``rows_ready``        16      lsq    drain  every row of each entry has been written
====================  ======  =====  =====  ==============================================================

``st_valid`` requires the store's rows to be written and its count of older loads to be zero. A store line therefore waits for every older load, even though load lines have priority at the request port, because the address generator can hold back a load's next request (rule Q4). The drain takes the next store while it still sends the current one, and starts it in the cycle after the current store's last line is launched.

Drain to store data buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~

====================  ========  =====  =====  ==============================================================
Signal                Bits      From   To     Meaning
====================  ========  =====  =====  ==============================================================
``dr_valid``          2         drain  sdb    read of bank 0 and of bank 1
``dr_addr``           2 x 6     drain  sdb    macro address in each bank
``dr_ready``          1         sdb    drain  every requested bank is read in this cycle
``rd_data``           2 x 512   sdb    drain  read data of each bank
====================  ========  =====  =====  ==============================================================

Each bank serves one request per cycle, in this order: the beat in the skid register, a transposer row, a drain read, the register beat arriving in this cycle. A read of two banks is granted only when both are free, and a read that is not granted is repeated in the next cycle. A read granted in cycle t gives ``rd_data`` of its bank in cycle t + 2, which holds until the next read of that bank. A write leaves ``rd_data`` unchanged.

Load requests and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================  ======  =====  ==========  ==============================================================
Signal                Bits    From   To          Meaning
====================  ======  =====  ==========  ==============================================================
``lreq_valid``        1       agen   drain       a load line request
``lreq_ready``        1       drain  agen        the request port takes it at this edge
``lreq_addr``         42      agen   drain       line address
``lreq_mask``         64      agen   drain       bytes needed
``lreq_id``           6       agen   drain       descriptor number
``fwd_valid``         1       agen   drain       form line ``fwd_line`` of entry ``fwd_entry`` into slot ``fwd_slot``
``fwd_ready``         1       drain  agen        the forward request is taken
``fwd_entry``         4       agen   drain, lsq  queue entry of the store, held with the request
``fwd_line``          42      agen   drain       line address
``fwd_slot``          2       agen   drain       forward slot
``fwd_base``          48      lsq    drain       base address of entry ``fwd_entry``
``fwd_vl``            9       lsq    drain       element count of that entry
``fwd_ew``            2       lsq    drain       element width code of that entry
``fwd_row``           7       lsq    drain       first buffer row of that entry
``fwd_wr_valid``      1       drain  load, agen  a forward slot is written, not registered in the drain
``fwd_wr_slot``       2       drain  load, agen  that slot
``fwd_wr_data``       512     drain  load        the store's bytes at their line offsets
``fwd_wr_mask``       64      drain  load        the store's bytes in that line, empty for a line outside the store
``fwd_free_valid``    1       load   agen        a forward slot has passed the merge
``fwd_free_slot``     2       load   agen        that slot
====================  ======  =====  ==========  ==============================================================

Every request of a forwarded load takes a free slot, and its cache request is sent only after ``fwd_wr_valid`` has reported that slot. The forward line former holds each request until ``rows_ready`` of its entry is high, so a forward line is formed only after every data row of its store has been written (rule Q2). A load request takes the request port in any cycle in which no store line reaches it and a credit is free, so a load line always goes ahead of a store line (rule Q5). Forward reads of the buffer go ahead of store reads, except while a strided or indexed store holds its rows in the read data registers.

Load descriptors
~~~~~~~~~~~~~~~~

One descriptor is written into the load path with each request taken by the request port. The table in the load path has 32 entries, and the address generator stops sending while all of them are in use.

======================  ==========  =====  =====  ==============================================================
Signal                  Bits        From   To     Meaning
======================  ==========  =====  =====  ==============================================================
``desc_valid``          1           agen   load   a request is taken, write the descriptor
``desc_id``             6           agen   load   descriptor number, equal to ``lreq_id``
``desc_kind``           2           agen   load   access kind
``desc_ew``             2           agen   load   element width code
``desc_nf``             3           agen   load   field count less one (segment)
``desc_vl``             9           agen   load   vl (segment)
``desc_vd``             5           agen   load   destination register
``desc_rotate``         6           agen   load   base offset of a unit-stride or segment load, else 0
``desc_beat``           2           agen   load   register beat that the response completes or adds to
``desc_emit``           1           agen   load   the response completes that beat
``desc_merge``          1           agen   load   the beat already holds bytes from earlier responses
``desc_first``          1           agen   load   the beat is the first beat of a unit-stride load or the first stream beat of a segment load
``desc_last``           1           agen   load   last request of the load
``desc_fwd``            1           agen   load   the line was formed in a forward slot
``desc_fwd_slot``       2           agen   load   that slot
``desc_lane_valid``     LANES       agen   load   lanes of a strided or indexed request
``desc_lane_offset``    6 x LANES   agen   load   line offset of each lane's element
``desc_position``       6           agen   load   byte position in the beat of lane 0's element
``desc_free``           1           load   agen   one descriptor has left the table
======================  ==========  =====  =====  ==============================================================

Segment path
~~~~~~~~~~~~

====================  ======  =====  ==========  ==============================================================
Signal                Bits    From   To          Meaning
====================  ======  =====  ==========  ==============================================================
``seg_valid``         1       load   xpose, lsq  one stream beat or part of a segment load, at edge 2
``seg_data``          512     load   xpose       memory bytes ``base + 64k`` to ``base + 64k + 63``
``seg_first``         1       load   xpose       first stream beat of the load
``seg_last``          1       load   xpose, lsq  last stream beat of the load
``seg_bytes``         7       load   xpose       bytes present from the beat's start, 64 for a whole beat
``seg_nf``            3       load   xpose       field count less one
``seg_ew``            2       load   xpose       element width code
``seg_vd``            5       load   xpose       first register
``seg_vl``            9       load   xpose       records
``xs_op_valid``       1       lsq    xpose       a segment store was accepted at the last edge, and its beats follow on ``src_*``
``xs_op``             op_t    lsq    xpose       that store
``xs_row_valid``      1       xpose  sdb, lsq    one 512-bit row of the store in memory order
``xs_row_ready``      1       sdb    xpose, lsq  the row is written in this cycle
``xs_row_data``       512     xpose  sdb         row k holds store bytes ``base + 64k`` on
``xs_row_last``       1       xpose  lsq         last row of the store
``xp_load_busy``      1       xpose  lsq         a segment load is in the transposer
``xp_load_done``      1       xpose  agen, load  pulse: the last register beat of a segment load is read
``xp_store_busy``     1       xpose  lsq         a segment store is in the transposer
``xp_store_full``     1       xpose  lsq         both halves hold segment stores
``xp_store_freeing``  1       xpose  lsq         the older store is written and has at most three groups left to read
====================  ======  =====  ==========  ==============================================================

A stream beat with ``seg_bytes`` below 64 is a part. It holds the start of the next stream beat of a load whose base is not line-aligned, and the whole beat of the same position always follows it. The queue counts dispatched segment loads until their ``seg_last``, and covers the transposer with that count until ``xp_load_busy`` rises. A segment store is not accepted while a segment load is counted, in the issue register or busy, or while ``xp_store_full`` is high and the older store's last groups are not sure to be read by its transfer (``vlsu_lsq``, Issue register). A segment load is not dispatched while ``xp_store_busy`` is high.

Write port inputs
~~~~~~~~~~~~~~~~~

====================  ======  =====  =====  ==============================================================
Signal                Bits    From   To     Meaning
====================  ======  =====  =====  ==============================================================
``lw_valid``          1       load   wb     beat of a unit-stride, strided or indexed load, at edge 3
``lw_reg``            5       load   wb     register
``lw_beat``           2       load   wb     beat
``lw_data``           512     load   wb     data
``lw_be``             64      load   wb     byte enable
``xw_valid``          1       xpose  wb     beat of a segment load
``xw_reg``            5       xpose  wb     register
``xw_beat``           2       xpose  wb     beat
``xw_data``           512     xpose  wb     data
``xw_be``             64      xpose  wb     byte enable, active elements only
``xw_hold``           1       wb     xpose  no transposer read in this cycle
====================  ======  =====  =====  ==============================================================

The write port stages ``lw_*`` for one cycle and loads its write-port register at edge 5. A transposer beat goes straight into the write-port register. ``xw_hold`` is ``lw_valid`` itself, because a transposer read in that cycle would reach the write-port register at the same edge as the staged load beat. The load path cannot hold a beat, so load beats have priority and the transposer beat waits in its banks. An assertion checks that the two sources never meet at the register. The load path also takes ``xw_valid``, which counts the transposer's reads for its write-port schedule, and ``xw_valid_next``, the read of the current cycle, with which it registers the wake of a segment load.

Control and events
~~~~~~~~~~~~~~~~~~

======================  ======  =====  ===========  ==============================================================
Signal                  Bits    From   To           Meaning
======================  ======  =====  ===========  ==============================================================
``ctrl_forward_en``     1       csr    lsq          ``CTRL.FORWARD_EN`` as held in the core
``ctrl_coalesce_en``    1       csr    agen, drain  ``CTRL.COALESCE_EN`` as held in the core
``ctrl_count_en``       1       csr    csr          ``CTRL.COUNT_EN``, used inside the counters only
``ev_load_op``          1       lsq    csr          a load was accepted
``ev_store_op``         1       lsq    csr          a store was accepted
``ev_load_line``        1       drain  csr          a load line was sent at the request port
``ev_store_line``       1       drain  csr          a store line was sent at the request port
``ev_forward``          1       lsq    csr          a load was dispatched with forwarding
``ev_full``             1       lsq    csr          an offered store waited for an entry or rows
======================  ======  =====  ===========  ==============================================================

Every event is a one-cycle pulse.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

====================  ======  =====  =====  ==============================================================
Signal                Bits    From   To     Meaning
====================  ======  =====  =====  ==============================================================
``hclk_active``       1       ahb    csr    low while the bus side is in reset
``ctrl_req``          1       ahb    csr    control request
``ctrl_data``         3       ahb    csr    held control word, ``CTRL`` bits 2 to 0
``ctrl_ack``          1       csr    ahb    control acknowledge
``ctrl_reload``       1       csr    ahb    high from a core reset until a control word has been loaded
``count_req``         1       ahb    csr    counter sample request
``count_ack``         1       csr    ahb    counter sample acknowledge
``count_data``        6 x 32  csr    ahb    held counter sample, in register order from ``LOAD_OPS``
``clk_active``        1       csr    ahb    low while the core is in reset
====================  ======  =====  =====  ==============================================================

Each single-bit signal enters the other domain through a ``vlsu_sync``. ``ctrl_data`` and ``count_data`` are held stable while their handshake runs and are qualified by the synchronized request or acknowledge.

Resets and clock gates
----------------------

=====================  ========  ============  ==================  ==================================================================
Instance               Clock     Input         Output              Drives
=====================  ========  ============  ==================  ==================================================================
``u_core_reset``       ``clk``   ``rst_n``     ``core_rst_n``      synchronous reset of every unit in the core domain
``u_bus_reset``        ``hclk``  ``hresetn``   ``hresetn_sync``    reset of ``vlsu_ahb``, which also drives ``ahb_hreadyout`` with it
``u_north_reset``      ``clk``   ``rst_n``     ``north_rst_n``     gates of ``issue_ready``, ``issue_wake_valid``, ``rf_rd_valid``, ``rf_wr_valid``
``u_south_reset``      ``clk``   ``rst_n``     ``south_rst_n``     gates of ``dc_req_valid``, ``dc_rsp_credit``
``hresetn_early``      ``hclk``  ``hresetn``   ``hresetn_early``   one flip-flop, released one edge before ``hresetn_sync``, masks the wait of ``ahb_hreadyout``
=====================  ========  ============  ==================  ==================================================================

Each core handshake output is its unit's output ANDed with the reset of its edge. The two copies for the gates keep the reset tree of the whole core off the port paths. All three core synchronizers assert together when ``rst_n`` falls, so every port closes before the registers behind it take their reset. A copy that releases one cycle before ``core_rst_n`` opens nothing, because the register behind the gate is still held in reset by ``core_rst_n``.

The larger register groups are clocked through ``vlsu_clock_gate``, so that they see an edge only when they load. Every gate is enabled by its load condition or by the domain's reset, and ``scan_en`` drives its test enable.

==============  =====  ==========================================================================================
Module          Gates  Registers behind them
==============  =====  ==========================================================================================
``vlsu_lsq``    17     the fields of each of the 16 entries, the source beat data register
``vlsu_agen``   9      each of the 8 index buffer beats, the index shift register
``vlsu_load``   39     each of the 32 descriptor table entries, each of the 4 forward slots, the edge-2 register, the stream beat, the assembly register
``vlsu_xpose``  7      previous line, staged group, kept partial chunks, written group, the two store groups, store row, chunk offsets
``vlsu_wb``     2      stage register, write-port payload register
``vlsu_sdb``    3      skid register, the read data register of each bank
``vlsu_drain``  2      third drain stage, previous row
==============  =====  ==========================================================================================

Wrappers
--------

======================  ==============================================================================================
Module                  Ports
======================  ==============================================================================================
``vlsu_sram_sdb``       ``clk``, ``ce``, ``we``, ``addr[5:0]``, ``wdata[255:0]``, ``rdata[255:0]``. A read (``ce`` high, ``we`` low) gives the row after the edge, and ``rdata`` holds until the next read. A write leaves ``rdata`` unchanged.
``vlsu_sram_xp``        ``clk``, ``wen``, ``waddr[5:0]``, ``wdata[63:0]``, ``ren``, ``raddr[5:0]``, ``rdata[63:0]``. Both macro clocks are ``clk`` and the bit write mask is tied high. A read of the row written at the same edge returns the old data. ``rdata`` holds until the next read.
``vlsu_clock_gate``     ``clk``, ``enable``, ``test_en``, ``gclk``. One ``ICGx1_ASAP7_75t_R``. The gated clock runs while ``enable`` or ``test_en`` is high, latched while ``clk`` is low.
``vlsu_sync``           ``#(WIDTH)``, ``clk``, ``rst_n`` (synchronous), ``d``, ``q``. Two flops per bit, the first named ``first_stage``.
``vlsu_reset_sync``     ``clk``, ``rst_n_in`` (asynchronous), ``rst_n_out``. Two flops with asynchronous clear, released at the second rising edge after ``rst_n_in`` rises, kept out of scan.
======================  ==============================================================================================
