Synthesis trial over LANES
==========================

The whole design was synthesized at the slow corner (SS, 0.63 V, 100 C) with the LVT, RVT and SLVT libraries, every register kept and the ``func`` constraints, once for each lane count (``make synth LANES=N``). All three runs read one snapshot of the RTL, taken once the top elaborated and before the units were finished. The slacks rest on the estimate of the layout that synthesis makes, and on the macros' typical-only views, so they are estimates.

========  =======  =========  ===========  ========================  ================================  ===========
LANES     Cells    Registers  SLVT share   Setup (estimate)          Run                               Commit
========  =======  =========  ===========  ========================  ================================  ===========
2         125,703  26,184     13.5%        met, 1 ps to spare        ``make synth LANES=2``            uncommitted
4         135,756  27,108     12.8%        missed by 77 ps           ``make synth LANES=4``            uncommitted
8         160,931  28,956     9.4%         missed by 339 ps          ``make synth LANES=8``            uncommitted
========  =======  =========  ===========  ========================  ================================  ===========

Cells count standard cells without the 12 macros. Every count is more than 2.5 times the planned 50,000, and a doubling of the lanes adds only 10,000 to 25,000 cells, so the lane count alone cannot reach the plan. LANES = 2 comes nearest. LANES = 8 is also over the 150,000 cells that sign-off allows the synthesized netlist (1.5 times the locked 100,000). A fifth of the cells are registers. Each unit alone, at LANES = 4 with its ports timed at 300 ps, gave these counts against the plan's estimates:

==============  =======  =========  ==========
Unit            Cells    Registers  Plan
==============  =======  =========  ==========
``vlsu_xpose``  52,248   3,971      10,000
``vlsu_drain``  26,137   2,959      8,000
``vlsu_load``   24,385   7,038      16,000
``vlsu_agen``   16,837   6,116      6,000
``vlsu_lsq``    12,404   4,773      6,000
``vlsu_sdb``    3,130    1,026      1,000
``vlsu_wb``     1,761    584        1,000
==============  =======  =========  ==========

The transposer alone is larger than the planned block, so its bank-select and chunk logic should be looked at first, then the registers of the load path and the address generator.

The latest paths at LANES = 4, from ``report_estimate``:

.. code-block:: text

   Path from u_core_reset.rst_n_out$_DFF_PN0_/QN to dc_rsp_credit: ... slack -76.750
   Path from u_core_reset.rst_n_out$_DFF_PN0_/QN to dc_req_valid: ... slack -70.358
   Path from u_drain.data_bank$_DFFE_PP_/QN to u_drain.lane_addr[1][47]$_DFFE_PP_/D: ... slack -57.631
   Path from u_core_reset.rst_n_out$_DFF_PN0_/QN to u_xpose.u_form_gate.u_icg/ENA: ... slack -54.705
   Path from u_agen.current_kind[0]$_DFFE_PP_/QN to u_agen.current_address[46]$_DFFE_PP_/D: ... slack -54.125

At LANES = 8 the drain's scatter lanes lead (``u_drain.lane_addr[0][9]`` to ``u_drain.p3_data[13]``, -339 ps). At every lane count the core reset synchronizer's output is on the worst port paths. It reaches every register of the core and then passes the gate that closes each handshake output, so its large tree lies on paths with the cache budget of 610 ps. A copy of the synchronized reset for the port gates alone would take those paths off the tree. The port paths here also carry the clock tree latency of the estimate, which the sign-off budget from the mean clock arrival does not.

The LANES = 4 design of the same RTL was then taken through the layout stages. Placement gave 161,997 cells (11,830 of them buffers) at 53% utilization, with 38.6 ps of setup slack under ideal clocks, and the floorplan check passed. The equivalence check proved the placed netlist, with its scan chains stitched, equal to the RTL in 152 s. The netlists of LANES = 2 and 8 were neither placed nor checked.

Decision
--------

LANES is set to 2, the count nearest the planned size. No locked throughput figure depends on the lane count: the gather figure is measured with one element per line, where a request never holds more than one element. Strided and indexed accesses with several elements per line send more requests than with four lanes, which costs throughput there only.
