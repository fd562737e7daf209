Function checks of the sign-off command
=======================================

The CI command runs the sign-off command's lock, design and bench checks first. This is its report on a fresh clone of commit 6b5e815, with the pending row of seed 233 in force::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 23 s
    OPEN  bench        14 of 15 items passed, 183 s
            fail run/test=random,seed=233: BENCH FAIL rf_wr v17 beat 0 in cycle 1372 for random#49
            load segment ew8 nf5 vl11 v14 base 000000010ade: byte 8 is f1, expected db
    figures: bench_unit_load_lines_per_cycle=1 bench_unit_store_lines_per_cycle=1
             bench_segment_load_lines_per_cycle=1 bench_segment_store_lines_per_cycle=0.9796
             bench_gather_lines_per_cycle=1 bench_load_latency_cycles=5 bench_load_tail_cycles=11

The same bench in the four-state simulator (``make bench``) gave the same figures and verdicts on commit e5acf3a for the runs that it reached. It stops at the first failing run, which was seed 54 then, so the later runs were not repeated there.

The mutant check was tried on commit 6b5e815 and refused to start, because one run fails with no mutant in place::

    ERROR mutants      0 of 1 items passed, 288 s
            error run: with no mutant on, run test=random,seed=233 of vlsu_tb does not pass on the RTL as Yosys reads it

Coverage was not run.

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
==========  ======================================  ============================================================
