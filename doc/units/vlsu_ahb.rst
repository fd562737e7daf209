vlsu_ahb
~~~~~~~~

``vlsu_ahb`` is the AHB-Lite slave of the unit. It runs on ``hclk`` and holds the ``CTRL`` register, the ``STATUS`` bit, the counter copies that bus reads return, and the bus side of both crossings to the core. ``vlsu_csr`` holds the other side. The register map and the bus behaviour seen from outside are given in the interface manual, section AHB-Lite slave.

Ports
^^^^^

=================  =====  ==========  ==============================================================
Port               Dir    Bits        Description
=================  =====  ==========  ==============================================================
``hclk``           in     1           bus clock
``hresetn``        in     1           bus reset, already synchronized, active low
``hresetn_early``  in     1           copy of the bus reset released one ``hclk`` edge ahead of ``hresetn``
``ahb_*``          \-     \-          the AHB-Lite ports of the interface manual
``hclk_active``    out    1           low while the bus side is in reset
``ctrl_req``       out    1           control request
``ctrl_data``      out    3           held control word, ``CTRL`` bits 2 to 0
``ctrl_ack``       in     1           control acknowledge from the core
``ctrl_reload``    in     1           the core has had no control word since its reset
``count_req``      out    1           counter sample request
``count_ack``      in     1           counter sample acknowledge from the core
``count_data``     in     6 x 32      held counter sample, in register order from ``LOAD_OPS``
``clk_active``     in     1           low while the core is in reset
=================  =====  ==========  ==============================================================

Bus transfers
^^^^^^^^^^^^^

A transfer is taken in its address phase when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are high. The address-phase registers have no reset. ``addr_valid`` samples that condition at every edge, and ``addr_write``, ``addr_word`` and ``addr_low_lane`` load with each transfer. The bus side therefore takes a transfer in the first cycle after ``hresetn`` rises, while the synchronizer still holds the rest of it. ``ahb_hresp`` is tied to OKAY.

``ahb_hreadyout`` is high in reset, because AHB-Lite asks that of a slave, and low only while a transfer taken before the release waits for it. Outside reset every transfer has one data phase with no wait state. A transfer taken at one of the two edges before the release waits in its data phase until the release. ``addr_waiting`` is set for a transfer that was taken while the synchronized reset was low and is still in its data phase, and holds it over the stalled edges until the release. The data phase ends at an edge where the bus side is out of reset and ``addr_valid`` or ``addr_waiting`` is high.

Both flags hold ``ahb_hreadyout`` low only while ``hresetn_early`` is high. This copy of the bus reset is a single flip-flop in ``vlsu``, cleared by the ``hresetn`` input together with the synchronizer and released at the first ``hclk`` edge after the input rises. When ``hresetn`` falls again before the release, ``ahb_hreadyout`` therefore rises at once, ``addr_waiting`` is not set, and the cut transfer is dropped. A transfer offered while the ``hresetn`` input is low is dropped in the same way. Because ``hresetn_early`` is cleared from the assertion of the power-up reset, ``ahb_hreadyout`` is known from then on although the flags have no reset.

The read data register is loaded at the edge that ends the address phase, also before the release, when every register that a read can return still holds its reset value. A read of ``CTRL`` or ``STATUS`` that directly follows a write to ``CTRL`` returns the values after that write, because the write's data are forwarded into the read. A write takes effect at the edge that ends its data phase. Only byte lane 0 holds writable bits, so a write changes ``CTRL`` when it covers that lane (a byte at offset 0x04, a halfword at 0x04 or a word).

Control handshake
^^^^^^^^^^^^^^^^^

A write to ``CTRL`` sets a pending flag. While the handshake is idle (``ctrl_req`` low and the synchronized ``ctrl_ack`` low), the synchronized ``clk_active`` is high and either the pending flag or the synchronized ``ctrl_reload`` is high, the bus side loads ``ctrl_data`` from ``CTRL``, clears the pending flag and raises ``ctrl_req``. It lowers ``ctrl_req`` when the acknowledge arrives, and the handshake is idle again once the acknowledge has fallen. This is a four-phase level handshake. ``ctrl_data`` loads only at the start of a handshake and is not reset, so it is stable for as long as the core can sample it. A write during a handshake updates ``CTRL`` and the pending flag, and the new value goes in the next handshake. No handshake starts while the core is seen in reset, because the core would acknowledge it without loading it (see vlsu_csr, Control copy). A handshake that starts after the core is seen out of reset carries ``CTRL`` as it was after the core's release.

``STATUS.CTRL_BUSY`` is high while the pending flag, ``ctrl_req``, the synchronized acknowledge or the synchronized ``ctrl_reload`` is high.

Counter sampling
^^^^^^^^^^^^^^^^

The bus side requests a counter sample whenever the sampling handshake is idle, so sampling runs without a break. When the synchronized ``count_ack`` rises while ``count_req`` is high, the six words of ``count_data`` are copied and ``count_req`` falls. A counter read returns the copy of the last completed sample. Each of the four phases waits for one synchronizer, so a round takes at most about six ``hclk`` and six ``clk`` cycles, and a copy is at most about twelve ``hclk`` cycles old at the functional clocks.

Reset
^^^^^

``hresetn`` returns ``CTRL`` to its default and sets the pending flag. The defaults therefore go to the core in a fresh handshake once ``hresetn`` is released. A write whose data phase has not ended when ``hresetn`` falls is dropped, because its data phase can only end outside reset. A counter copy becomes readable only when a sample requested after the release completes, and until then reads return zero. The copy itself has no reset.

``ctrl_req`` and ``count_req`` are not cleared by ``hresetn`` alone. They are cleared only while the core is also in reset (``clk_active`` low). A handshake that was under way when ``hresetn`` fell therefore completes by the usual four phases, with its data held, and no request is cut short. A cut request could leave an acknowledge on its way that the next handshake would take for its own, while the held data were changing. Starting a new handshake waits for the release.

The synchronizers that bring ``ctrl_ack``, ``ctrl_reload``, ``count_ack`` and ``clk_active`` into ``hclk`` have no reset, so they follow the core side through a bus reset.

The address-phase registers are not reset and are known from the first edge of a reset on, because the master drives IDLE while ``hresetn`` is low and ``hresetn_early`` is low. After a power-up reset of the required length every output of the unit is known.
