vlsu_wb
=======

``vlsu_wb`` is the register-file write port. Its output register is the write-port register that the load latency is counted to. It takes a beat either from the load path (``lw_*``) or from the segment transposer (``xw_*``), and registers it on ``rf_wr_*`` at the next edge.

Ports
-----

=================  =====  =====  ==============================================================
Port               Dir    Bits   Description
=================  =====  =====  ==============================================================
``clk``            in     1      core clock
``core_rst_n``     in     1      synchronized core reset, active low
``lw_valid``       in     1      beat of a unit-stride, strided or indexed load
``lw_reg``         in     5      register
``lw_beat``        in     2      beat
``lw_data``        in     512    data
``lw_be``          in     64     byte enable
``xw_valid``       in     1      beat of a segment load
``xw_reg``         in     5      register
``xw_beat``        in     2      beat
``xw_data``        in     512    data
``xw_be``          in     64     byte enable
``rf_wr_valid``    out    1      a beat is written
``rf_wr_reg``      out    5      register
``rf_wr_beat``     out    2      beat
``rf_wr_data``     out    512    data
``rf_wr_be``       out    64     byte enable
``scan_en``        in     1      test enable of the clock gate
=================  =====  =====  ==============================================================

Operation
---------

The address generator spaces load requests so that ``lw_valid`` and ``xw_valid`` are never high together, and an assertion checks it. The payload register is clocked through ``vlsu_clock_gate`` only in a cycle with a beat or in reset. ``rf_wr_valid`` is the registered valid ANDed with ``core_rst_n``, so the port closes in the same cycle as the reset asserts.
