vlsu_wb
~~~~~~~

``vlsu_wb`` is the register-file write port. Its output register is the write-port register that the load latency is counted to. It takes a beat either from the load path (``lw_*``), one edge after staging it, or from the segment transposer (``xw_*``), and registers it on ``rf_wr_*``.

Ports
^^^^^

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
``xw_hold``        out    1      the transposer must not read a beat in this cycle
``rf_wr_valid``    out    1      a beat is written
``rf_wr_reg``      out    5      register
``rf_wr_beat``     out    2      beat
``rf_wr_data``     out    512    data
``rf_wr_be``       out    64     byte enable
``scan_en``        in     1      test enable of the clock gate
=================  =====  =====  ==============================================================

Operation
^^^^^^^^^

A beat from the load path is held for one cycle in a stage register (edge 4 from the response register) and written into the write-port register at edge 5, within the ``LOAD_LATENCY`` bound of 6. The stage splits the long wires between the load rotators and the write-port registers at the edge of the block. A beat from the transposer goes straight into the write-port register, 4 edges after the response whose stream beat makes it readable, or 5 edges when the part of a stream beat makes it readable.

Load beats have priority, because the load path cannot hold a beat. ``xw_hold`` is ``lw_valid`` passed through: a transposer read in the cycle in which ``lw_valid`` is high would reach the write-port register at the same edge as that load beat, so the transposer skips the read and the beat stays in its banks until the next free cycle. The two sources therefore never meet at the register, and an assertion checks it. With a fixed cache latency the spacing of the address generator keeps the hold from ever delaying a beat. Only a cache whose latency varies can bunch a segment load's beats against the next load's beats, and then the transposer beats wait instead of the load beats. They still meet the wake count of their load, because the load path holds back the load lines whose beats would take the slots that they need (vlsu_load, Write-port schedule). A held segment beat is still written before any beat of a younger load to the same register, because the address generator holds that load's requests until the segment load's beats to the register are read (vlsu_agen, Registers of segment loads).

The stage and the payload register are clocked through ``vlsu_clock_gate`` only in a cycle with a beat or in reset. ``rf_wr_valid`` is the registered valid ANDed with ``core_rst_n``, so the port closes in the same cycle as the reset asserts.
