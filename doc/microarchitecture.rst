Springsnail-VLSU microarchitecture
==================================

The unit is one flat block with one module per file. Every module runs on ``clk`` except the AHB slave, which runs on ``hclk``. Inside the core domain every register has a synchronous reset from the synchronized ``rst_n`` (``core_rst_n`` below), or none. Shared types and sizes are in the package ``vlsu_pkg``.

Units
-----

=====================  ========================================================================================
Module                 Job
=====================  ========================================================================================
``vlsu``               top: ports, reset synchronizers, clock gates, wiring, request channel arbitration hooks
``vlsu_lsq``           issue register, range check with youngest-older select, 16-entry store queue, row allocation, source beat requests and routing, load dispatch, full stall
``vlsu_agen``          load line requests: unit-stride and segment lines, strided and indexed coalescing over ``LANES`` elements, index buffer, forward requests, request spacing, load descriptors
``vlsu_load``          response port registers and credits, descriptor queue, forward buffer and merge, load rotator, beat assembly, extraction lanes and element placement, wake
``vlsu_xpose``         segment transposer: chunk former and its inverse, eight 64x64 banks in two halves, bank table, bank-select muxes, bypass
``vlsu_wb``            registered register-file write port
``vlsu_sdb``           store data buffer: four 64x256 macros as two row-interleaved banks of 512-bit rows, bank arbitration
``vlsu_drain``         oldest store's lines in order, store rotator, byte mask, scatter lanes, forward line former, request port registers and credits
``vlsu_ahb``           AHB-Lite slave and register file in the ``hclk`` domain
``vlsu_csr``           control copy and event counters in the ``clk`` domain, both crossings
``vlsu_sram_sdb``      wrapper of one ``fakeram7_64x256``
``vlsu_sram_xp``       wrapper of one ``fakeregfile_64x64``
``vlsu_clock_gate``    integrated clock gate with test enable
``vlsu_sync``          two-flop synchronizer
``vlsu_reset_sync``    reset synchronizer, asynchronous assertion and release after two edges
=====================  ========================================================================================

Internal interfaces
-------------------

All are in the ``clk`` domain. A valid and ready pair transfers at an edge where both are high. ``op_t`` is the operation as registered at the issue port.

Queue to address generator (load dispatch)

===================  ======  ============  ==============================================================
Signal               Bits    From          Meaning
===================  ======  ============  ==============================================================
``ld_valid``         1       lsq           a load is dispatched, in issue order
``ld_ready``         1       agen          the address generator takes it
``ld_op``            op_t    lsq           the operation
``ld_fwd``           1       lsq           forward from queue entry ``ld_fwd_entry`` (a unit-stride store)
``ld_fwd_entry``     4       lsq           queue entry to forward from
``ld_done``          1       agen          pulse: the oldest dispatched load has sent all its line requests
===================  ======  ============  ==============================================================

An entry that a dispatched load forwards from is not freed before that load's ``ld_done``.

Source beats (register-file read data, registered once at the port)

===================  ======  ============  ==============================================================
Signal               Bits    From          Meaning
===================  ======  ============  ==============================================================
``src_valid``        1       lsq           a requested beat arrives
``src_data``         512     lsq           beat data
``src_beat``         2       lsq           beat number
``src_field``        3       lsq           field (segment store), else 0
``src_to_agen``      1       lsq           index beat of an indexed load
``src_to_xpose``     1       lsq           data beat of a segment store
===================  ======  ============  ==============================================================

Other beats (store data and an indexed store's index) go from the queue to the store data buffer in the queue's own module group.

Load requests and forwarding

===================  ======  ============  ==============================================================
Signal               Bits    From          Meaning
===================  ======  ============  ==============================================================
``lreq_valid``       1       agen          a load line request
``lreq_ready``       1       drain         taken this edge by the request port
``lreq_addr``        42      agen          line address
``lreq_mask``        64      agen          bytes needed
``lreq_id``          6       agen          tag (descriptor slot)
``fwd_valid``        1       agen          form the line ``fwd_line`` of entry ``fwd_entry`` into forward slot ``fwd_slot``
``fwd_ready``        1       drain         the request is taken
``fwd_entry``        4       agen
``fwd_line``         42      agen
``fwd_slot``         2       agen
``fwd_wr_valid``     1       drain         forward slot written
``fwd_wr_slot``      2       drain
``fwd_wr_data``      512     drain         the store's bytes at their line offsets
``fwd_wr_mask``      64      drain         the store's bytes in that line
===================  ======  ============  ==============================================================

A forwarded line's cache request is sent only after its slot has been written. The drain gives load requests priority over store lines only where the order rules allow.

Segment path

===================  ======  ============  ==============================================================
Signal               Bits    From          Meaning
===================  ======  ============  ==============================================================
``seg_valid``        1       load          one assembled stream beat of a segment load (edge 3)
``seg_data``         512     load          memory bytes ``base + 64k`` to ``base + 64k + 63``
``seg_first``        1       load          first beat of the operation
``seg_last``         1       load          last beat of the operation
``seg_nf``           3       load          field count less one
``seg_ew``           2       load          element width code
``seg_vd``           5       load          first register
``seg_vl``           9       load          records
``xs_op_valid``      1       lsq           a segment store was accepted; its beats follow on ``src_*``
``xs_op``            op_t    lsq
``xs_row_valid``     1       xpose         one 512-bit row of the store in memory order (row k holds bytes ``base + 64k`` on)
``xs_row_ready``     1       sdb           row written
``xs_row_last``      1       xpose         last row of the operation
``xp_load_busy``     1       xpose         a segment load is in the transposer
``xp_store_busy``    1       xpose         a segment store is in the transposer
===================  ======  ============  ==============================================================

Write port inputs

===================  ======  ============  ==============================================================
Signal               Bits    From          Meaning
===================  ======  ============  ==============================================================
``lw_valid``         1       load          beat of a unit-stride, strided or indexed load
``lw_reg``           5       load          register
``lw_beat``          2       load          beat
``lw_data``          512     load          data
``lw_be``            64      load          byte enable
``xw_valid``         1       xpose         beat of a segment load
``xw_reg``           5       xpose         register
``xw_beat``          2       xpose         beat
``xw_data``          512     xpose         data
``xw_be``            64      xpose         byte enable
===================  ======  ============  ==============================================================

The address generator spaces requests so that ``lw_valid`` and ``xw_valid`` are never high together. The write port asserts this.

Events to the counters

``ev_load_op``, ``ev_store_op`` (lsq), ``ev_load_line`` and ``ev_store_line`` (drain, at the request port), ``ev_forward`` (lsq), ``ev_full`` (lsq), each a one-cycle pulse. Control from ``vlsu_csr``: ``ctrl_forward_en``, ``ctrl_coalesce_en``, ``ctrl_count_en``.

Wrappers
--------

======================  ==============================================================================================
Module                  Ports
======================  ==============================================================================================
``vlsu_sram_sdb``       ``clk``, ``ce``, ``we``, ``addr[5:0]``, ``wdata[255:0]``, ``rdata[255:0]``. A read (ce high, we low) gives the row after the edge, and ``rdata`` holds until the next read. A write leaves ``rdata`` unchanged.
``vlsu_sram_xp``        ``clk``, ``wen``, ``waddr[5:0]``, ``wdata[63:0]``, ``ren``, ``raddr[5:0]``, ``rdata[63:0]``. Both ports on ``clk``. A read of the row written at the same edge returns the old data. ``rdata`` holds until the next read.
``vlsu_clock_gate``     ``clk``, ``enable``, ``test_en``, ``gclk``. The gated clock runs while ``enable`` or ``test_en`` is high, latched while ``clk`` is low. Callers put their domain's reset into ``enable``.
``vlsu_sync``           ``#(WIDTH)``, ``clk``, ``rst_n`` (synchronous), ``d``, ``q``: two flops.
``vlsu_reset_sync``     ``clk``, ``rst_n_in`` (asynchronous), ``rst_n_out``: two flops with asynchronous clear, released after two edges, kept out of scan.
======================  ==============================================================================================
