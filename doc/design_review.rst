Springsnail-VLSU design review
==============================

The plan was reviewed against the requirements before design work started, by working concrete cases through it: ordinary operation, limits and mode changes, and budgets. Each finding below has its failing case, its severity, the fix taken into the specification, and the testbench run or flow run that covers it. Testbench runs are named by their plusargs (``test=kinds`` is the run with ``+test=kinds``). Flow runs are recorded under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A segment line can complete one beat of every field at once. With 8 fields of 64-bit elements the last line completes the last beat of all 8 registers, and one 512-bit write port takes them over 8 edges, so no single-port pipeline meets 6 edges for every beat of a 7- or 8-field load.
     - serious
     - The latency bound is read per written beat, from the last response that the beat needs to the write-port register, with queueing behind beats of the same operation at the port counted as the contention that the requirement excludes. Beats leave in field order, issue's wake count for register vd + f is the load's count plus f, and the next load is spaced so that it never queues behind an earlier operation.
     - ``test=segment`` (every field count and width, latency per beat); ``test=workload`` prints ``load_latency_cycles`` and ``load_tail_cycles``
   * - R2
     - A strided load of 32-bit elements with an 8-byte stride coalesces offsets 0, 8, 16 and 24 into one line. A plain rotate puts the gap bytes 4 to 7 into element 1's slot.
     - serious
     - Strided loads use the extraction lanes and element placement, as indexed loads do.
     - ``test=kinds`` (strides equal to and different from the width, every width, negative and zero strides)
   * - R3
     - An indexed store (data v8, indices v4) waits behind a long store, and a later load writes v4 before the store drains, so the store scatters v8 to wrong addresses.
     - serious
     - Every source beat is requested right after acceptance, one per cycle, before the next operation is accepted. An indexed store keeps its index beats in the store data buffer (8 rows), and an indexed load keeps them in the index buffer.
     - ``test=order`` (indexed store followed by a load that rewrites its index register; full queue with 8-row stores)
   * - R4
     - With one segment operation in the transposer at a time, back-to-back 8-field segment loads give 32 lines in 40 cycles (0.80 lines per cycle).
     - moderate
     - The transposer holds one segment operation per half, in issue order, and beats are read as soon as they are complete.
     - ``test=workload`` (``segment_load_lines_per_cycle`` and ``segment_store_lines_per_cycle``, bound 0.97); ``test=segment``
   * - R5
     - Loads are at the cache when the unit alone resets and drops their responses. The cache keeps stale credits, or the unit returns too many, and a response can match a reused id after release.
     - serious
     - ``rst_n`` is the core's reset and also resets vector issue, the register file and the L1 data cache. Both channels restart empty with their credits at the reset values, and responses that arrive during reset are discarded.
     - ``test=reset_core`` (``rst_n`` alone in mid-traffic, an access in the first cycle after release); the message model checks a reset
   * - R6
     - ``rst_n`` falls mid-cycle while ``issue_ready`` stays high from its register, and issue hands over a store at the next edge while the issue register resets, so the store is lost.
     - serious
     - Reset synchronizers assert at once and release after two edges, and every handshake output is gated by the synchronized reset.
     - ``test=reset_core`` (assertion that no handshake completes while its domain is in reset, reset at random phases)
   * - R7
     - ``hresetn`` clears a control register while the ``clk`` side samples the held word, so the core keeps a mixed word. The same holds for the counter holding register under ``rst_n``.
     - moderate
     - The held-data registers of both crossings have no reset and load only while their handshake is idle. A fresh handshake carries the defaults after ``hresetn``.
     - ``test=reset_ahb`` (``hresetn`` alone in the middle of a write and of a counter read); ``test=reset_core``; sign-off crossings check
   * - R8
     - A queue entry's valid bit behind a clock gate that reset holds closed keeps its power-up value, so the drain sends a random line.
     - moderate
     - Clock gates are held open while their domain is in reset (enable, reset or ``scan_en``).
     - four-state reset run (no control output unknown after reset); gate-level simulation from random starts in sign-off
   * - R9
     - With two store data macros above the keep-out, the band left above it was 23.5 um high, about 1,050 tracks, against 2,256 wires for three rotators.
     - serious
     - The keep-out moves into the south-east corner. The store and forward rotators sit with the cache registers and all four store data macros west of it, and only the load rotator and extraction lanes use the full-width band above it.
     - placement and global route runs in ``runs/`` (overflow, congestion map, layout picture)
   * - R10
     - ASAP7 has no AOI21, AOI22, AOI211, OAI21 or OAI22 above x1, so the ECO must use weaker xp5 or xp33 cells (19 to 55 ps slower at SS), and the rotators and muxes are built from exactly these gates.
     - moderate
     - The kit update is tried by script on the first placed database, and the design keeps at least the slack that the trial shows for each path group.
     - kit-update trial on the placed database in ``runs/``
   * - R11
     - Rows cut by the keep-out are fed from one side. A 69 um dead-end row at a 69 um strap pitch drops about 12%, and a strip east of the old keep-out could be unfed.
     - moderate
     - The corner keep-out removes the strip, and a VDD and VSS strap pair runs just outside each edge of the keep-out and of each macro group.
     - sign-off ``ir`` (limit 3% per rail) and ``grid`` checks
   * - R12
     - 1,680 macro inputs need 50 ps of hold at every corner, 16 to 25 ps more than a flip-flop gives at FF, which takes 3,400 to 8,400 buffers, and eight abutted transposer banks leave no room for pins.
     - moderate
     - The macros are clocked about 30 ps early from their own branch, the hold buffers are counted in the cell estimate, and the macros are placed as mirrored pairs with pin channels of 6 to 8 um.
     - routed hold at SS and FF in sign-off; cell count per run in ``runs/``

Checked and found sound: die and macro areas fit 50% utilization, pin counts use under a third of the M5 tracks on each edge, the port budgets, the range check (about 600 ps of the 940 ps available) and the first rotator edge (about 530 ps), and bank tables for field counts 2 to 8.

Later changes
-------------

=========================================================  =========  ========================================================================  ===========================
Change and its case                                        Severity   Reason                                                                    Covered by
=========================================================  =========  ========================================================================  ===========================
Index buffer of two 4-beat halves instead of one           moderate   back-to-back indexed loads of 64-bit elements give 32 lines in 38 cycles  ``test=workload`` (``gather_lines_per_cycle``)
Segment beats reach the write port at edge 5, not 4        minor      the chunk former takes assembled stream beats; the bound of 6 holds       ``test=segment``
=========================================================  =========  ========================================================================  ===========================
