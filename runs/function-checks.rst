Function checks of the sign-off command
=======================================

The CI command runs the sign-off command's lock, design, bench and mutant checks first. This is its report on a fresh clone of commit d8c096d::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 31 s
    PASS  bench        15 of 15 items passed, 238 s
            note: the runs took 50 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 553 s
            note: survivor 15 (all): rtl/vlsu_xpose.sv:662: bit 0 of a constant inverted in 'start + 11'(k)' ...
            note: survivor 94 (control): rtl/vlsu_lsq.sv:112: u_lsq.overlap[15] stuck at 0 in 'bits[a] & bits[b]' ...
    figures: bench_unit_load_lines_per_cycle=1 bench_unit_store_lines_per_cycle=1
             bench_segment_load_lines_per_cycle=1 bench_segment_store_lines_per_cycle=0.9796
             bench_gather_lines_per_cycle=1 bench_load_latency_cycles=5 bench_load_tail_cycles=11

Seven mutants survive, four of the 30 drawn over all modules and three of the 20 in control logic, within the bars. The testbench description lists them. The runs take 50 s together, over the 40 s that the command aims at, since the bench grew to eleven runs with seeds 54 and 233. Coverage was not run.

On commit 6b5e815, before the last transposer fix, the bench failed in the run of seed 233, and the mutant check refused to start::

    ERROR mutants      0 of 1 items passed, 288 s
            error run: with no mutant on, run test=random,seed=233 of vlsu_tb does not pass on the RTL as Yosys reads it

History
-------

The first row is the working tree between commits bb78049 and 7cad27c, as the bench was first run on it.

==========  ======================================  ============================================================
Commit      Runs passing                            Failing run and cause
==========  ======================================  ============================================================
bb78049+    7 of 9                                  segment-load latency (chunks formed only on whole stream beats)
a14e8ea     8 of 9                                  ``random +seed=1``: the same latency miss, with response gaps
e5acf3a     9 of 10                                 ``random +seed=54``: a younger load's beat written before an older segment load's beat to the same register
6b5e815     10 of 11                                ``random +seed=233``: kept partial chunks lost when a segment load completes while the previous one is read
d8c096d     11 of 11                                none
==========  ======================================  ============================================================
