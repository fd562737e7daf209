Layout R13 of the port repairs and its kit-update ECO
=====================================================

R13 is the layout that ``make gds`` builds from the RTL frozen at commit ed79c21, which repairs six faults found at the ports (design review, Repairs at the ports), with the outline sized from the cells that placement starts from (record: Outline sized with the scan flip-flops). Its kit-update ECO was built on it by ``make eco-kit`` with the repair step that the routed ECO uses. The level ``vlsu`` was put to a whole sign-off run with ``--record``, and ``vlsu_eco`` to a run of the checks that judge its layout and timing.

Build
-----

The flow ran on eight threads from synthesis to the GDS in 8 minutes. Setup and hold are the layout tool's figures on its own extraction, except where the line says otherwise.

==========================================  ========================  ============================
Figure                                      R12 (3f6c172)             R13 (ed79c21)
==========================================  ========================  ============================
synthesized cells, registers                130,802, 31,113           130,569, 31,125
outline                                     340.20 x 170.10 um        354.24 x 177.12 um
starting utilization with scan flip-flops   54.4%                     50.1%
placement: worst setup (ideal clocks)       not recorded              +57.3 ps
first global route: die over capacity       18%, 5,726 tracks > 115%  14%, 3,220 tracks > 115%
full global route: worst setup              -24.0 ps                  -22.6 ps
detailed routing                            0 violations              0 violations, 55 s
routed, before the ECO: worst setup / hold  -28.3 / not recorded ps   +11.5 / -0.2 ps
after the ECO: router markers               0                         0
after the ECO: worst setup / hold           +1.6 / +9.9 ps            +11.5 / +11.7 ps
cells after layout, SLVT share              168,207, 13.2%            166,684, 12.6%
==========================================  ========================  ============================

The ECO's first round added 384 cells and routed 873 nets again, the second 19 cells and 46 nets. The placed cells keep the arrangement of R12 (``doc/images/vlsu_units.png``). On the wider die the transposer and the writeback stand about 21 um further east than on R12, so ``make arrangement`` against R12's placement would exceed its 10 um bound, as the run on the new outline with R12's RTL showed (record: Outline sized with the scan flip-flops).

Own checks on R13: ``check-final`` 0 misses, among them the starting utilization of 50.1% read from the floorplan database (27,796 um2 of cells and macros in 55,497 um2) and SLVT 12.6% of 166,684 cells; ``scan-shift`` 16 chains in 2,154 shift clocks; ``test-scan-shift`` refused the netlist whose chain 7 skips a flop; ``xcheck`` passed.

Kit-update ECO
--------------

``make eco-kit`` on R13 (four threads, 6 minutes) now repairs with the routed ECO's step: slew, load and hold with ``scan_en`` freed, then setup with 5 ps in hand. From the ECO's report:

::

    banned instances swapped       31,416
    cells added 532, removed 0, resized or swapped 31,517, moved 14,286
    stage                 SS setup   SS hold  TT setup   TT hold  FF setup   FF hold
    before                   -32.4      -9.8     152.3      -5.9     206.4      -7.9
    round 1 routed             2.6      34.9     148.0      22.0     202.3      12.9
    round 2 routed             7.2      34.9     147.7      22.0     202.0      13.0

The slew and load repair found 32 pins over their limits after the swaps and left none. No banned instance is left among 167,228, the 12 macros and 91,855 supply shapes on M1 to M7 are unchanged, ``check-final`` found 0 misses on the ECO's layout, ``scan-shift`` passed its 16 chains, and ``test-check-eco-frozen`` and ``test-check-eco-banned`` each refused their planted fault. The kit-update ECO of R12 had ended at 0.0 ps at SS with no setup margin, and its sign-off timing and electrical checks were never run.
