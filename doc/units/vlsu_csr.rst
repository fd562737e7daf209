vlsu_csr
~~~~~~~~

``vlsu_csr`` holds the core's copy of the control register and the six event counters. It runs on ``clk`` and forms the core side of both crossings with ``vlsu_ahb``.

Ports
^^^^^

====================  =====  ==========  ==============================================================
Port                  Dir    Bits        Description
====================  =====  ==========  ==============================================================
``clk``               in     1           core clock
``core_rst_n``        in     1           synchronized core reset, active low
``hclk_active``       in     1           low while the bus side is in reset
``ctrl_req``          in     1           control request
``ctrl_data``         in     3           held control word
``ctrl_ack``          out    1           control acknowledge
``ctrl_reload``       out    1           high from a core reset until a current control word has been loaded
``count_req``         in     1           counter sample request
``count_ack``         out    1           counter sample acknowledge
``count_data``        out    6 x 32      held counter sample
``clk_active``        out    1           low while the core is in reset
``ctrl_ready``        out    1           the copy may be used, low after a core reset until CTRL is in
``ev_load_op``        in     1           one-cycle event pulses, one per counter
``ev_store_op``       in     1
``ev_load_line``      in     1
``ev_store_line``     in     1
``ev_forward``        in     1
``ev_full``           in     1
``ctrl_forward_en``   out    1           ``CTRL.FORWARD_EN`` as held in the core
``ctrl_coalesce_en``  out    1           ``CTRL.COALESCE_EN`` as held in the core
``ctrl_count_en``     out    1           ``CTRL.COUNT_EN`` as held in the core
====================  =====  ==========  ==============================================================

Control copy
^^^^^^^^^^^^

When the synchronized ``ctrl_req`` is high, ``ctrl_ack`` is low and the core is out of reset, ``ctrl_ack`` rises. ``ctrl_ack`` falls when the synchronized request has fallen. The copy loads ``ctrl_data`` and ``ctrl_reload`` falls at the edge where ``ctrl_ack`` rises, provided that ``ctrl_current`` is set. The ``ctrl_*`` outputs come straight from the copy, so a new value takes effect in the cycle after the load.

``ctrl_current`` is cleared by ``core_rst_n`` and set at the first edge from the second edge after the release on at which the synchronized request is low. The request was then low at the bus side at the release, so any request that rises later was started after it, with ``CTRL`` as it was at the release or later. A request that was already up at the release may have been started before a write that ``CTRL`` holds at the release, whether it was under way when the core reset began or started during it. It is acknowledged but not loaded, and ``ctrl_reload`` stays high, so the bus side starts a fresh handshake once it has ended.

Issue after a core reset
^^^^^^^^^^^^^^^^^^^^^^^^

``ctrl_ready`` is cleared by ``core_rst_n`` and rises at the edge that loads a control word, so the queue, which ``vlsu`` holds in reset while ``ctrl_ready`` is low, opens only once the copy holds the value of ``CTRL`` at the release or a later one. It also rises when the synchronized ``hclk_active`` is low, because a bus side in reset sends nothing until its release and then sends the defaults, and after 64 cycles (``RELOAD_LIMIT``) of waiting, so that a stopped ``hclk`` cannot hold the core. In both cases the core runs on the defaults until the handshake completes. ``ctrl_ready`` stays high until the next core reset.

At the functional clocks the bus side starts the fresh handshake when it sees ``clk_active`` high, and the copy is in about 10 cycles after the release. The longest wait is for a request that was up at the release. That handshake must finish its four phases before the fresh one starts, which takes about 20 ``clk`` cycles in all, well inside the limit.

Counters
^^^^^^^^

Each counter adds one in every cycle in which its event pulse is high and ``COUNT_EN`` is set in the copy. Counters are 32 bits wide and wrap. When the synchronized ``count_req`` is high, ``count_ack`` is low and the core is out of reset, all six counters are copied into ``count_data`` at one edge and ``count_ack`` rises. ``count_data`` has no reset and loads only there, so it stays stable until the bus side has taken it and lowered its request.

Reset
^^^^^

``core_rst_n`` returns the copy to 0x7, raises ``ctrl_reload``, clears ``ctrl_current`` and ``ctrl_ready``, and clears the counters. The bus side sees ``ctrl_reload`` and, once it sees ``clk_active`` high again, sends its current ``CTRL`` in a fresh handshake. Because ``ctrl_reload`` stays high until a current word is loaded, a core reset of any length is seen, also one that follows another before the copy is in. While the core is in reset it acknowledges nothing, so the bus side keeps its last counter copy until a sample taken after the release completes.

``ctrl_ack`` and ``count_ack`` are not cleared by ``core_rst_n`` alone. They are cleared only while the bus side is also in reset (``hclk_active`` low), so a core reset never cuts an acknowledge short and the bus side never takes a sample while ``count_data`` changes. The synchronizers for ``ctrl_req``, ``count_req`` and ``hclk_active`` have no reset.

Crossings
^^^^^^^^^

Every signal that crosses between ``hclk`` and ``clk`` leaves a register and enters either a two-flop synchronizer or a register that is qualified by a synchronized handshake.

===================  ===========  ===========  =================================================================
Signal               From         To           Scheme
===================  ===========  ===========  =================================================================
``ctrl_req``         ``hclk``     ``clk``      two-flop synchronizer
``ctrl_data``        ``hclk``     ``clk``      qualified by the synchronized ``ctrl_req``, held from the start of the handshake
``hclk_active``      ``hclk``     ``clk``      two-flop synchronizer
``count_req``        ``hclk``     ``clk``      two-flop synchronizer
``ctrl_ack``         ``clk``      ``hclk``     two-flop synchronizer
``ctrl_reload``      ``clk``      ``hclk``     two-flop synchronizer
``clk_active``       ``clk``      ``hclk``     two-flop synchronizer
``count_ack``        ``clk``      ``hclk``     two-flop synchronizer
``count_data``       ``clk``      ``hclk``     qualified by the synchronized ``count_ack``, held until the request falls
===================  ===========  ===========  =================================================================

Each qualified path carries a maximum delay of one destination period, which is less than the two destination edges that the qualifying synchronizer adds.

Reset of both domains
^^^^^^^^^^^^^^^^^^^^^

The handshake registers on each side are cleared when their own domain and the other domain are in reset together, as at power-up. Each side learns of the other's reset through a synchronizer, so both resets must overlap by at least four ``hclk`` cycles for both sides to clear. A reset of one domain that starts less than four ``hclk`` cycles after the other domain left reset may be taken as a reset of both. After a reset of both, the core copy holds the defaults and loads ``CTRL`` again by a fresh handshake, and counter reads return zero until a fresh sample completes, so a sample cut by such a reset is never read.
