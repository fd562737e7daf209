Layout R13 of the port repairs and its kit-update ECO
=====================================================

R13 is the layout that ``make gds`` builds from the RTL frozen at commit ed79c21, which repairs six faults found at the ports (design review, Repairs at the ports), with the outline sized from the cells that placement starts from (record: Outline sized with the scan flip-flops). Its kit-update ECO was built on it by ``make eco-kit`` with the repair step that the routed ECO uses. Both levels passed whole sign-off runs with ``--record``.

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

Sign-off runs
-------------

``make signoff-vlsu SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` at commit e6eaf9d ran ``check-final``, ``scan-shift``, ``test-scan-shift`` and ``xcheck`` (all passed), then the whole run of ``vlsu`` (1 hour 53 minutes), which wrote its figures to ``runs/signoff.csv``:

::

    PASS  crossings    7 of 7 items passed, 458 s
            note: listed with a reason, and not verified: other/hresetn
    PASS  lvs          7 of 7 items passed, 875 s
    PASS  bench        16 of 16 items passed, 2045 s
    PASS  electrical   13 of 13 items passed, 2194 s
    PASS  slack        42 of 42 items passed, 2212 s
    PASS  coverage     3 of 3 items passed, 2218 s
    PASS  gatesim      24 of 24 items passed, 3173 s
    PASS  drc          3 of 3 items passed, 4945 s
            note: the deck ran on 130 of the die's 648 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 5192 s
    PASS  sdc          21 of 21 items passed, 6757 s
    PASS  goals        14 of 14 items passed, 0 s
    SIGNOFF PASS vlsu: 29 passed; not applicable: frozen, antenna, levels, faults, record

Worst items:

=========================  ====================================================================
Item                       R13
=========================  ====================================================================
setup, func, SS            +19.6 ps, ``dc_rsp_data[60]`` to ``u_load.response_data[60]``
hold, func, FF             +10.4 ps, ``scan_in[15]`` to ``u_ahb.count_copy[153]`` (scan input)
hold, func, TT and SS      +20.1 ps and +29.3 ps
slew and load              0 pins over at any corner, worst slew 316 ps at SS (limit 320)
port skew, clk             37.2 ps at SS (limit 55.6), 0 of 4,962 port registers over
clock slew                 28.6 ps at TT (limit 60)
static drop                1.81% VDD, 1.70% VSS at transposer bank 2
power at TT                102.2 mW on the workload, 74.1 mW of it in the macros
coverage, mutants          100% of 1,978 lines and 760 branches; 28 of 30 and 20 of 20
=========================  ====================================================================

After the run, ``make clock-report`` on its parasitics failed, as on R12: the transposer banks lead the registers' mean by 17.0 to 28.2 ps at SS and the store data macros by 23.0 to 36.0 ps, so the four clock pins of banks 3 and 5 (17.0 to 19.1 ps) fall short of 30 ps within 10 ps, and 6 pins miss at TT and FF. The registers spread over 59.1 ps at SS, 49.3 at TT and 42.9 at FF, against 80. ``make test-clock-report`` refused the layout with bank 0 clocked through a delay cell.

The testbench that this run judged is that of e6eaf9d. The tests added after it change no RTL, and the continuous-integration run at 677a91b (13 minutes) passed the bench, coverage at 100% of the same 1,978 lines and 760 branches, and mutants at 28 of 30 and 20 of 20 with the same two survivors.

The first run of the kit-update level's checks, with ``--only`` on the layout and timing checks at commit 6839f04, passed all 14 (setup +11.6 ps at SS, hold +11.0 ps at FF, 0 slew and load misses). A second ``--only`` run of the other checks failed ``crossings``, because the kit-update configuration did not list the early reset flop that the ``vlsu`` configuration lists; with the same entry (commit 6effff2) ``crossings`` passed 7 of 7.

The whole run of ``vlsu_eco`` with ``--record`` at commit 1095d46 (five jobs, 1 hour 47 minutes) judged the ECO's layout and the testbench with the tests added after e6eaf9d:

::

    PASS  frozen       8 of 8 items passed, 566 s
    PASS  electrical   13 of 13 items passed, 1660 s
    PASS  slack        42 of 42 items passed, 1677 s
    PASS  mutants      2 of 2 items passed, 3362 s
    PASS  sdc          21 of 21 items passed, 6082 s
    PASS  routing      6 of 6 items passed, 6444 s
    SIGNOFF PASS vlsu_eco: 30 passed; not applicable: antenna, levels, faults, record

Setup +11.6 ps at SS (+143.5 at TT, +203.8 at FF), hold +11.0 ps at FF, 0 slew and load pins over (worst slew 317 ps at SS, limit 320), port skew 40.2 ps at SS, clock slew 31.4 ps at TT, drop 1.81% on VDD, 103.1 mW at TT, coverage 100% of 1,978 lines and 760 branches, mutants 28 of 30 and 20 of 20. The continuous-integration run at f1ce00f passed in 13 minutes.
