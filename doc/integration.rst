Springsnail-VLSU integration notes
==================================

The unit is delivered as a hard block for each core of the chip. Its hand-off views are written from the routed database, one set before and one after the kit update. The flow of this revision reaches the routed database, the final netlist and the GDS (``make gds``). The LEF, Liberty and SPEF views are not written yet, and the table states what each will hold.

Views
-----

===================  ======================================  ====================================================================
View                 File                                    Use
===================  ======================================  ====================================================================
GDS                  ``vlsu.gds``                            layout, stream merged with the PDK cells and the macros' abstracts
LEF                  ``vlsu.lef``                            abstract for chip floorplanning and routing
Liberty              ``vlsu_SS.lib``, ``vlsu_TT.lib``, ...   timing model, one file per corner, each written in its own session
Netlist              ``vlsu.v``                              final netlist with scan, clock tree and fill removed
SPEF                 ``vlsu_SS.spef``, ...                   extracted parasitics per corner
SDC                  ``vlsu_func.sdc``, ``vlsu_shift.sdc``   the block's constraints, one file per mode
===================  ======================================  ====================================================================


Placement and pins
------------------

The block is a 2:1 rectangle with its issue and register-file pins on the north edge, in lane order from west to east, and the clock and core reset at the middle of that edge between lanes 3 and 4. The cache channels leave from the south edge west of the keep-out, and the AHB port, its clock and reset, and the scan ports from the west edge. Vector issue and the register file lanes sit to the north, the L1 data cache to the south, and the configuration fabric to the west.

The south-east tenth of the block is a keep-out for the core's thermal sensor and droop detector. It carries no cells and no wiring on M1 to M4. Chip-level routing may cross it on M5 to M7. The sensor's own wiring must use M1 to M4 inside it.

Every input and output port but the two clocks has a buffer of its own beside its pin, so the chip sees one cell input at each input and one cell driving each output; ``scan_en``, which the functional mode holds by case analysis, gets its buffer tree instead. Signals use M1 to M7 inside the block. M8 and M9 carry the block's power mesh, which the chip grid joins from above.

Clocks and resets
-----------------

``clk`` must be half the HBM3 command clock, so that the memory-side queues keep a fixed ratio. ``hclk`` is asynchronous to it. In scan shift both run at 100 MHz. The block's port budgets count from the mean clock arrival at its port registers, so the chip clock tree must balance to the block's clock pins with the latency given in the timing model.

``rst_n`` is the core's reset and must also reset vector issue, the register file and the L1 data cache, because both cache channels restart empty with their credits at their reset values. ``hresetn`` may be asserted alone. Both are asynchronous inputs and are synchronized inside.

Budgets
-------

The port budgets are those of the specification's timing budget, measured outside the block: issue 500 ps, register file 445 ps, cache channels 610 ps and AHB 1.25 ns. The static IR drop limit of 3% per rail is the block's own. The chip grid above the block must keep its share of the drop in addition, because the two add.

Scan
----

There are 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``, each in one clock domain, stitched by location after placement and again by clock leaf after the clock tree. Chains made of the ASAP7 scan flip-flops invert, because those cells have only an inverted output, so the chip's test pattern generator must read the chain map in ``build/vlsu/reports/4_scan_chains.rpt``, which ``make cts`` writes once the chains are stitched again by clock leaf (the map of placement, ``3_scan_chains.rpt``, no longer holds after that). The two flip-flops of each reset synchronizer are the only ones outside scan.
