vlsu
====

``vlsu`` is the top of the block. Its ports are exactly those of the interface manual, with the parameter ``LANES`` (default 4). It holds the two reset synchronizers, the units and their wiring, and the gating of the handshake outputs.

Resets
------

``u_core_reset`` synchronizes ``rst_n`` to ``clk`` and gives ``core_rst_n``, the synchronous reset of every unit in the core domain. ``u_bus_reset`` synchronizes ``hresetn`` to ``hclk`` and feeds ``vlsu_ahb``. Both assert at once and release two edges after their input rises.

Each handshake output is the AND of its unit's output and the synchronized reset of its domain: ``issue_ready``, ``issue_wake_valid``, ``rf_rd_valid``, ``rf_wr_valid``, ``dc_req_valid`` and ``dc_rsp_credit`` with ``core_rst_n``. ``vlsu_ahb`` gates ``ahb_hreadyout`` itself. A port therefore closes as soon as the synchronizer asserts, before the registers behind it take their reset at the next edge.

Units
-----

===============  =================  ====================================================================
Instance         Module             Connections
===============  =================  ====================================================================
``u_lsq``        ``vlsu_lsq``       issue port, register-file read port, queue, source beats
``u_agen``       ``vlsu_agen``      load dispatch, index beats, load requests, forward requests, descriptors
``u_load``       ``vlsu_load``      response channel, descriptors, forward slots, write port inputs, segment stream, wake
``u_xpose``      ``vlsu_xpose``     segment stream, segment store beats and rows, write port inputs
``u_wb``         ``vlsu_wb``        register-file write port
``u_sdb``        ``vlsu_sdb``       register beats, transposer rows, drain reads
``u_drain``      ``vlsu_drain``     oldest store, buffer reads, load requests, forward lines, request channel
``u_ahb``        ``vlsu_ahb``       AHB-Lite port on ``hclk``
``u_csr``        ``vlsu_csr``       crossings, event counters, control copy
===============  =================  ====================================================================

The queue's ``src_data`` register feeds the address generator, the transposer and the store data buffer. The forward request ``fwd_entry`` of the address generator goes to the queue, which looks up the entry's fields for the drain. ``ctrl_forward_en`` goes to the queue and ``ctrl_coalesce_en`` to the address generator and the drain. ``ctrl_count_en`` is used inside ``vlsu_csr`` only.

Scan
----

``scan_en`` is the test enable of every clock gate. ``scan_out`` is tied to zero and ``scan_in`` is left open in the RTL, because the chains are stitched after placement.
