Springsnail-VLSU integration notes
==================================

The unit is delivered as a hard block for each core of the chip. Its hand-off views are written from the routed database of each level: ``vlsu``, the signed-off layout, and ``vlsu_eco``, the same layout after the kit update. The chip sees a rectangle of 354.24 x 177.12 um with its signal pins on the north, south and west edges, its supply pins on M9, and a keep-out in the south-east corner that leaves M1 to M4 to the chip.

Views
-----

=======  =========================================  =========  =============================================================
View     File                                       Committed  Use
=======  =========================================  =========  =============================================================
LEF      ``vlsu.lef``                               yes        abstract for chip floorplanning and routing
Liberty  ``vlsu_SS.lib``, ``_TT``, ``_FF``          yes        timing model, one file for each corner
SDC      ``vlsu_func.sdc``, ``vlsu_shift.sdc``      yes        the block's constraints, one file for each mode
GDS      ``vlsu.gds``                               no         layout, merged with the PDK cells and the macros' abstracts
Netlist  ``vlsu.v``                                 no         final netlist with scan and clock tree, without taps and fill
SPEF     ``vlsu_SS.spef``, ``_TT``, ``_FF``         no         parasitics of the routed wires, one file for each corner
Pin map  ``vlsu_pins.txt``                          no         edge, layer and centre of every signal pin
=======  =========================================  =========  =============================================================

The views are written by ``make views`` into ``views/`` of the build folder, from the routed database that the flow left there (``6_final.odb``, ``6_final.v`` and ``6_final.gds``). The target never runs the flow itself, so a fresh checkout needs ``make gds views``. ``VIEWS_DIR`` writes the views to another folder, for example when they are taken from the layout of another build. The layout tool runs once for the abstract and once for each corner, one session at a time.

The LEF, the three timing models and the two SDC files are kept in the repository under ``views/vlsu/`` and ``views/vlsu_eco/``. ``make views-update`` copies the ones just built there, and the sign-off check ``rebuilt`` (``make check-views``) compares each committed file with the one built from the current database. The LEF and SDC must be equal, and every Liberty figure must agree within 1% or 0.5 ps. Each committed file names the script that wrote it in its first line.

The views in ``views/vlsu/`` were written from layout R13 of the RTL at commit ed79c21, and those in ``views/vlsu_eco/`` from the kit-update ECO of R13. The LEF differs from that of R10 and R12, because the outline is now sized with the scan flip-flops. The pins keep their order and layers but stand at new positions, and the keep-out and the supply stripes follow the new outline. The SDC files differ from R12's in a comment only.

Pins
----

Every signal pin is a rectangle on the edge of the outline, 0.096 um deep, on M5 at the north and south edges and on M6 at the west edge. The east edge has none. The table counts them from the pin map. Positions are the centres of the first and last pin of each group, in um from the south-west corner.

=====  ===============================  ======  =======  ================  =====
Edge   Group                            Inputs  Outputs  From - to (um)    Layer
=====  ===============================  ======  =======  ================  =====
north  vector issue (``issue_*``)       220     7        1.16 - 38.89      M5
north  register file (``rf_*``)         512     592      39.08 - 310.81    M5
north  ``clk``, ``rst_n``               2       0        176.84, 177.37    M5
south  data cache (``dc_*``)            584     627      1.16 - 253.88     M5
west   scan (``scan_*``)                17      16       18.77 - 87.50     M6
west   AHB-Lite (``ahb_*``)             48      34       97.81 - 167.82    M6
west   ``hresetn``, ``hclk``            2       0        126.54, 127.38    M6
=====  ===============================  ======  =======  ================  =====

The register file pins are in lane order from west to east, and the clock and core reset sit at the middle of the north edge between lanes 3 and 4. The cache pins are in byte-lane order and stop west of the keep-out. ``hclk`` and ``hresetn`` sit inside the span of the AHB pins.

Every input and output port but the two clocks has a buffer of its own beside its pin, so the chip sees one cell input at each input and one cell driving each output. ``scan_en``, which the functional mode holds by case analysis, gets its buffer tree instead.

Obstructions and keep-out
-------------------------

The abstract covers M1 to M8 over the whole outline. Around each signal pin the cover of the pin's layer leaves a hole of that layer's minimum spacing, through which the chip reaches the pin from outside. M9 carries only the supply pins.

The keep-out for the core's thermal sensor and droop detector spans x from 265.68 to 354.24 um and y from 0 to 70.974 um. It holds no cells and no block metal on M1 to M4, followpin rails included, and the abstract leaves M1 to M4 open there. The block's own signal wires cross the keep-out on M5 to M7 and its power mesh on M8 and M9. The chip may therefore route over the keep-out on M1 to M4 only, and the sensor's wiring must use these layers. Both open sides of the keep-out lie on the block's south and east edges, so the sensor's wires enter from there. ``make views`` fails if any block metal lies in a routing blockage, because the chip would then route into it.

The PDK's technology LEF has no overlap layer, so the abstract is a full rectangle and the sensor lies inside the block's outline at chip level. The chip's placement check must allow that overlap for the sensor alone.

Supply pins and grid
--------------------

``VDD`` and ``VSS`` are pins on M9, made of vertical stripes 1.6 um wide at a pitch of 10.8 um, 32 for ``VDD`` and 33 for ``VSS``. The first ``VSS`` stripe starts at x = 4.28 um and the first ``VDD`` stripe at x = 6.88 um, and all run from y = 1.071 to 176.049 um. Horizontal M8 straps of the same width and pitch lie under them and are covered in the abstract. The mesh feeds straps on M5 to M7 and the M1 and M2 followpin rails. The chip grid must join every M9 stripe. The static drop limit of 3% per rail is the block's own, so the chip grid above the block must keep its share of the drop in addition.

Clocks and resets
-----------------

``clk`` must be half the HBM3 command clock, so that the memory-side queues keep a fixed ratio. ``hclk`` is asynchronous to it. In scan shift both run at 100 MHz. The block's port budgets count from the mean clock arrival at its port registers, so the chip clock tree must balance to the block's clock pins with the latency given in the timing model. The figures below are those of the models now committed, for a rising edge at the smallest input transition. Minimum and maximum are the early and late arrivals over all sinks of the tree, with the derates of the functional constraints.

======  ================  =================  =====================  ======================
Corner  ``clk`` latency   ``hclk`` latency   ``clk`` min. period    ``hclk`` min. period
======  ================  =================  =====================  ======================
SS      288 - 380 ps      76 - 82 ps         1,100 ps               685 ps
TT      220 - 292 ps      59 - 64 ps         869 ps                 467 ps
FF      181 - 241 ps      50 - 54 ps         772 ps                 350 ps
======  ================  =================  =====================  ======================

The earliest ``clk`` arrival is a macro clock pin. On the sign-off parasitics of R13 the macro clock pins, whose branches are trimmed, lead the registers' mean by 17.0 to 36.0 ps at SS, where R10's macros were up to 84 ps ahead. On the layout tool's extraction of R13, ``clk`` meets its 1,111 ps period at SS with 11.5 ps to spare after the ECO, and the sign-off run of R13 finds +19.6 ps of setup slack at SS and +10.4 ps of hold slack at FF (see Timing model). After the kit-update ECO of R13 the setup slack at SS is +7.2 ps on the layout tool's extraction and +11.6 ps at sign-off.

``rst_n`` is the core's reset and must also reset vector issue, the register file and the L1 data cache, because both cache channels restart empty with their credits at their reset values. ``hresetn`` may be asserted alone. Both are asynchronous inputs and are synchronized inside.

Budgets
-------

The port budgets are those of the specification's timing budget, measured outside the block from the mean clock arrival at the port registers.

=====================  ======  =================  ==============
Ports                  Clock   Functional mode    Scan shift
=====================  ======  =================  ==============
``issue_*``            clk     500 ps             4 ns
``rf_*``               clk     445 ps             4 ns
``dc_*``               clk     610 ps             4 ns
``ahb_*``              hclk    1.25 ns            4 ns
``scan_*``             both    500 ps             4 ns
=====================  ======  =================  ==============

Scan chain 15 and its ports run on ``hclk``, every other chain and ``scan_en`` on ``clk``. Every port is driven by a BUFx4 of the PDK and loaded with 10 fF in sign-off.

Timing model
------------

=======  ===========================  ===================
Corner   Liberty of the cells         Library name
=======  ===========================  ===================
SS       0.63 V, 100 C                ``vlsu_SS``
TT       0.70 V, 25 C                 ``vlsu_TT``
FF       0.77 V, 0 C                  ``vlsu_FF``
=======  ===========================  ===================

Each model describes one cell, ``vlsu``, and is written in a layout session of its own, with only that corner's Liberty loaded. With several corners in one session the fast model would get the slow clock-to-output. In the same session the routed wires are extracted with the PDK's extraction rules and the via resistances of its RC settings, written as that corner's SPEF, and read back. The PDK has one set of rules, so the three SPEF files are three extractions with the same rules.

The sign-off run makes its own extraction, which reads lower on the longest paths. On R9 the worst setup slack at SS is -16.9 ps on the layout tool's extraction and +11.2 ps on the sign-off extraction, both read in the same session, and the ``clk`` latency differs by 3 ps. ``VIEWS_SPEF_DIR=build/signoff/vlsu/parasitics`` has ``make views`` read the sign-off run's SPEF of each corner instead, so that the models agree with the signed-off figures. The models now committed are on the layout tool's extraction.

The constraints of the model are the functional constraints without their ``set_driving_cell`` line (``func_model.sdc`` in the views folder). The model writer counts the clock port's driving cell into every arc, and the chip brings drivers of its own. The derates of the functional mode stay in the model (5% early and late on every cell and net, 10% on the macros), so the chip must not derate the block's arcs again. The shift mode has no model.

The model holds the setup and hold check of every input against its clock, the delay from each clock to each output, the early and late clock tree paths of both clocks, and their minimum period and pulse width. Each output arc appears twice: the early delays stand in the group with ``sdf_cond : "1'b1"``, the late ones in the other. The crossings' exceptions name internal cells and are not carried into the model, which holds no internal path but the minimum period.

The SRAM macros have a typical view only, which is read at every corner with the 10% derate. No port arc passes through a macro, because no input reaches a macro pin before a register and no output is driven from one, so the model's port arcs rest on each corner's cell Liberty. The figures that rest on the typical views are estimates: the setup and hold slack of the macro paths at SS and FF (on R9 the worst setup slack into a macro is +9.2 ps at SS, on the layout tool's extraction), the minimum period wherever a macro path sets it, and the macros' power and drop (3.0 mW for each fakeram7_64x256 and 1.5 mW for each fakeregfile_64x64).

Kit-update level
----------------

The kit update bans the x1 scan flip-flops and the x1 three- and four-input AOI and OAI gates, and raises wire capacitance by 12% on M1 to M4 and 6% on M5 to M7. It is taken onto the signed-off database by ECO, as the level ``vlsu_eco``, with the outline, pins, pin order, macros and power grid frozen.

==========  ===========================================================================
View        ``vlsu_eco`` against ``vlsu``
==========  ===========================================================================
LEF         unchanged (the committed files are equal byte for byte)
Liberty     new, timed on the Liberty without the banned cells and the raised capacitance
SPEF        new, extracted with the raised capacitance
GDS         banned cells swapped to legal ones, and the touched nets routed again
Netlist     banned cells swapped to legal ones
SDC         unchanged
==========  ===========================================================================

The clock tree is the same, but its cells are slower on the raised wire capacitance, so the chip sees a later ``clk`` with a longer minimum period. The figures are read from the committed models as in the table of Clocks and resets.

======  ================  =================  =====================  ======================
Corner  ``clk`` latency   ``hclk`` latency   ``clk`` min. period    ``hclk`` min. period
======  ================  =================  =====================  ======================
SS      293 - 390 ps      77 - 83 ps         1,104 ps               693 ps
TT      223 - 299 ps      60 - 65 ps         875 ps                 471 ps
FF      184 - 247 ps      50 - 55 ps         773 ps                 350 ps
======  ================  =================  =====================  ======================

Its views are written by ``make views BUILD=build/vlsu_eco LEVEL=vlsu_eco`` once ``make kit-update`` has written the updated Liberty and RC files into ``build/kit_update``, and ``make views-update`` with the same two settings copies them to ``views/vlsu_eco/``.

Scan
----

There are 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``, each in one clock domain, stitched by location after placement and again by clock leaf after the clock tree. Chains made of the ASAP7 scan flip-flops invert, because those cells have only an inverted output, so the chip's test pattern generator must read the chain map in ``build/vlsu/reports/4_scan_chains.rpt``, which ``make cts`` writes once the chains are stitched again by clock leaf (the map of placement, ``3_scan_chains.rpt``, no longer holds after that). The two flip-flops of each reset synchronizer and the bus side's early copy of ``hresetn`` are the only ones outside scan.
