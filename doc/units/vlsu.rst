vlsu
~~~~

``vlsu`` is the top of the block. Its ports are exactly those of the interface manual, with the parameter ``LANES`` (default 2, legal 2 to 8). It holds the reset synchronizers, the units and their wiring, and the gating of the handshake outputs.

Resets
^^^^^^

``u_core_reset`` synchronizes ``rst_n`` to ``clk`` and gives ``core_rst_n``, the synchronous reset of every unit in the core domain. ``u_bus_reset`` synchronizes ``hresetn`` to ``hclk`` and feeds ``vlsu_ahb``. Every synchronizer asserts at once and releases two edges after its input rises.

Each core handshake output is the AND of its unit's output and a port gate reset. The gate resets come from two more synchronizers of ``rst_n``, which drive nothing but the gates:

=====================  ===============  ==================================================================================
Instance               Reset            Gated outputs
=====================  ===============  ==================================================================================
``u_north_reset``      ``north_rst_n``  ``issue_ready``, ``issue_wake_valid``, ``rf_rd_valid``, ``rf_wr_valid``
``u_south_reset``      ``south_rst_n``  ``dc_req_valid``, ``dc_rsp_credit``
=====================  ===============  ==================================================================================

``core_rst_n`` fans out to every register of the core, so a gate driven by it would put the whole reset tree in front of the cache ports, which have only 610 ps outside the block. The separate copies keep the gates on short nets. They are safe because all copies assert together as soon as ``rst_n`` falls, so every port closes before the registers behind it take their reset at the next edge. On release, a copy that lets its gate open a cycle before ``core_rst_n`` opens nothing, because the register behind the gate is still held in reset by ``core_rst_n`` until that copy releases too. ``vlsu_ahb`` gates ``ahb_hreadyout`` itself. Every synchronizer is an instance of ``vlsu_reset_sync``, which the constraints and the scan insertion find by its module name and keep out of the chains.

The queue (``u_lsq``) takes ``core_rst_n`` ANDed with ``ctrl_ready`` from ``vlsu_csr`` as its reset, so after a core reset it stays in reset until the core holds the control word again. ``issue_ready`` and ``rf_rd_valid`` come from the queue, so issue stays closed in that time while the other units are already out of reset and idle.

Units
^^^^^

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

The queue's ``src_data`` register feeds the address generator, the transposer and the store data buffer. The forward request ``fwd_entry`` of the address generator goes to the queue, which looks up the entry's fields for the drain, and to the drain, which waits on the queue's ``rows_ready`` flag of that entry before it reads the rows. ``ctrl_forward_en`` goes to the queue and ``ctrl_coalesce_en`` to the address generator and the drain. ``ctrl_count_en`` is used inside ``vlsu_csr`` only.

Scan
^^^^

``scan_en`` is the test enable of every clock gate. ``scan_out`` is tied to zero and ``scan_in`` is left open in the RTL, because the chains are stitched after placement.
