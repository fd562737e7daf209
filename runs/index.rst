Runs
====

Each run that decided something has a record in this folder. Slacks are at SS (0.63 V, 100 C) with 5% derates and 33 ps of setup uncertainty, on placement wire estimates with ideal clocks unless the stage says otherwise. Hold, DRC and routed overflow are given once a run reaches the stage that has them.

==================================  ===========================  ==============  ===========  ======  ======  =================  =====  ========================
Run (record)                        RTL and flow                 Stage reached   WNS (ps)     TNS     Hold    Overflow           DRC    Area
==================================  ===========================  ==============  ===========  ======  ======  =================  =====  ========================
Synthesis trial over LANES          snapshot before bb78049      synthesis       -156 to      n/a     n/a     n/a                n/a    126,349 to 164,985
                                                                                 -361 (est.)                                              cells
First placement                     snapshot before bb78049,     placement and   +52;         0       n/a     0 edges;           n/a    29,438 um2 of cells
                                    LANES = 4                    trial route     -742 routed                  34% of die over                 and macros, 53%
                                                                                                              detailed capacity
Kit-update trial                    as the run above             placement       see record   n/a     n/a     n/a                n/a    n/a
Placement at LANES = 2              c76fe92 RTL, 893291a flow    placement and   +101;        0       n/a     0 edges;           n/a    28,787 um2 of cells
                                                                 trial route     -233 routed                  36% of die over                 and macros, 53%
                                                                                                              detailed capacity
Placement at LANES = 2, second run  af1fa2f RTL, e5acf3a clone   placement and   +103;        0       n/a     6 edges;           n/a    28,700 um2 of cells
                                    by the CI command            trial route     -179 routed                  32% of die over                 and macros, 53%
                                                                                                              detailed capacity
Kit-update trial, second run        as the run above             placement       clk -54,     0       n/a     n/a                n/a    n/a
                                                                                 +50 left
Placement at LANES = 2, third run   b5c5f96 RTL, 6b5e815 clone   placement and   +83;         0       n/a     4 edges;           n/a    28,798 um2 of cells
                                    by the CI command            trial route     -221 routed                  35% of die over                 and macros, 53%
                                                                                                              detailed capacity
Kit-update trial, third run         as the run above             placement       clk -50,     0       n/a     n/a                n/a    n/a
                                                                                 +67 left
Placement at LANES = 2, fourth run  72cbf50 RTL, d8c096d clone   placement and   +104;        0       n/a     3 edges;           n/a    28,929 um2 of cells
                                    by the CI command            trial route     -324 routed                  32% of die over                 and macros, 53%
                                                                                                              detailed capacity
Kit-update trial, fourth run        as the run above             placement       clk -66,     0       n/a     n/a                n/a    n/a
                                                                                 +38 left
==================================  ===========================  ==============  ===========  ======  ======  =================  =====  ========================

The power grid was sized on the first placement (record: Power grid sizing and first drop estimate).
