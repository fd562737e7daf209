Wrappers
~~~~~~~~

Memories, clock gates and synchronizers are reached only through these wrappers, so that a change of kit or cell touches one file each.

Memories
^^^^^^^^

``vlsu_sram_sdb`` wraps one ``fakeram7_64x256`` (single port, 64 rows of 256 bits). ``vlsu_sram_xp`` wraps one ``fakeregfile_64x64`` (one read and one write port, 64 rows of 64 bits) with both port clocks on ``clk`` and the bit write mask tied high, so every write writes a whole row.

==============  ===========================  ============================================================
Wrapper port    Macro pin                    Behaviour
==============  ===========================  ============================================================
``clk``         ``clk``                      rising edge
``ce``          ``ce_in``                    active high
``we``          ``we_in``                    active high, with ``ce``
``addr``        ``addr_in[5:0]``
``wdata``       ``wd_in[255:0]``
``rdata``       ``rd_out[255:0]``            a read gives the row after the edge and holds it until the next access; after a write it is undefined
==============  ===========================  ============================================================

==============  ===========================  ============================================================
Wrapper port    Macro pin                    Behaviour
==============  ===========================  ============================================================
``clk``         ``wclk``, ``rclk``           rising edge
``wen``         ``wen_in``                   active high
``waddr``       ``waddr_in[5:0]``
``wdata``       ``wdata_in[63:0]``           ``wmask_in[63:0]`` is all ones
``ren``         ``ren_in``                   active high
``raddr``       ``raddr_in[5:0]``
``rdata``       ``rdata_out[63:0]``          a read gives the row after the edge and holds it until the next read; a read of the row written at the same edge is undefined
==============  ===========================  ============================================================

The PDK provides abstract and timing views of both macros but no simulation model. The behavioural models in ``models/`` carry the macros' own module and pin names and are read only by simulation. Synthesis takes the macros as black boxes from their timing views. Where the behaviour above is undefined, the models return a word that differs from both the old and the new row (the inverse of the new row, with bit 0 flipped where that equals the old one), in two-state simulation as well as in four-state. A design that relied on either value would then fail in every simulator. The store data buffer takes read data only in the cycle after a read, and the transposer bypasses a read of the row it writes.

Clock gate
^^^^^^^^^^

``vlsu_clock_gate`` places one ``ICGx1_ASAP7_75t_R``. Its enable (``ENA``) is ``enable`` and its test enable (``SE``) is ``test_en``. The cell latches their OR while ``clk`` is low and gives ``gclk`` as ``clk`` AND the latched value, so ``gclk`` has no glitch. Callers put their domain's reset into ``enable`` so that every register with a reset sees edges during reset, and ``scan_en`` into ``test_en``. ``models/ICGx1_ASAP7_75t_R.sv`` is a behavioural model of the cell, so that RTL simulation needs none of the PDK's cell models.

Synchronizers
^^^^^^^^^^^^^

``vlsu_sync`` is a two-flop synchronizer of ``WIDTH`` independent bits with a synchronous reset. Its first stage is named ``first_stage``, which the constraints use to find every crossing. Bits that must keep following the far side through a local reset tie ``rst_n`` high.

``vlsu_reset_sync`` is the reset synchronizer. Both flops clear at once when ``rst_n_in`` falls, and ``rst_n_out`` rises at the second rising edge of ``clk`` after ``rst_n_in`` rises. These two flops are the only ones with an asynchronous clear and the only ones kept out of scan.
