vlsu_xpose
~~~~~~~~~~

``vlsu_xpose`` is the segment transposer. It turns the memory-order records of a segment load into the field registers vd to vd+nf-1, and the field registers of a segment store back into memory-order rows for the store data buffer. It holds eight ``fakeregfile_64x64`` banks behind ``vlsu_sram_xp``, each 64 rows of 64 bits. Rows 0 to 31 of every bank form half 0 and rows 32 to 63 form half 1. A segment operation takes one half, and successive operations of one direction take the halves in turn, so one operation can be written while the previous one is still being read. Loads and stores never use the transposer at the same time.

Ports
^^^^^

====================  =====  ======  ==============================================================
Port                  Dir    Bits    Description
====================  =====  ======  ==============================================================
``clk``               in     1       core clock
``core_rst_n``        in     1       synchronized core reset, active low
``seg_valid``         in     1       one stream beat of a segment load
``seg_data``          in     512     memory bytes ``base + 64k`` to ``base + 64k + 63``
``seg_first``         in     1       first beat of the operation
``seg_last``          in     1       last beat of the operation
``seg_bytes``         in     7       bytes present from the beat's start, 64 for a whole beat
``seg_nf``            in     3       field count less one, sampled with ``seg_first``
``seg_ew``            in     2       element width code, sampled with ``seg_first``
``seg_vd``            in     5       first register, sampled with ``seg_first``
``seg_vl``            in     9       records, sampled with ``seg_first``
``xw_valid``          out    1       a register beat for the write port
``xw_valid_next``     out    1       a register beat is read in this cycle, for the wake of ``vlsu_load``
``xw_reg``            out    5       register
``xw_beat``           out    2       beat
``xw_data``           out    512     beat data
``xw_be``             out    64      byte enable, active elements only
``xw_hold``           in     1       no beat read in this cycle, a load beat takes the write port
``xs_op_valid``       in     1       a segment store was accepted
``xs_op``             in     op_t    the store (``nf``, ``ew`` and ``vl`` are used)
``src_valid``         in     1       a source beat
``src_data``          in     512     beat data
``src_beat``          in     2       beat number
``src_field``         in     3       field
``src_to_xpose``      in     1       the beat belongs to a segment store
``xs_row_valid``      out    1       a row of the store in memory order
``xs_row_ready``      in     1       the row is taken at this edge
``xs_row_data``       out    512     row k holds store bytes ``base + 64k`` on
``xs_row_last``       out    1       last row of the store
``xp_load_busy``      out    1       a segment load is in the transposer
``xp_load_done``      out    1       pulse: the last register beat of a segment load is read
``xp_store_busy``     out    1       a segment store is in the transposer
``xp_store_full``     out    1       both halves hold segment stores
``xp_store_freeing``  out    1       the older store is written and has at most three groups left to read
``scan_en``           in     1       test enable of the clock gates
====================  =====  ======  ==============================================================

Chunks and banks
^^^^^^^^^^^^^^^^

Below, nf is the field count (2 to 8) and w the element width in bytes. Field f of record i lies at stream bytes ``(i * nf + f) * w`` to ``(i * nf + f) * w + w - 1``, counted from the base.

A chunk is 8 bytes of one field register, that is, lane ``c mod 8`` of beat ``c / 8`` of register vd+f, holding field f of the ``8/w`` records ``c * 8/w`` to ``c * 8/w + 8/w - 1``. Chunk ``(c, f)`` gets the number ``j = c * nf + f``, and its place in chunk order is bytes ``8j`` to ``8j + 7``. Its first byte lies at stream byte ``8j - (8 - w) * f`` and its last byte at ``8j + 7 + (8 - w) * (nf - 1 - f)``. A chunk therefore spans at most 57 bytes, and never ends before its own place in chunk order.

The ``8/w`` records of chunk column c form block c. It covers stream bytes ``8 * nf * c`` to ``8 * nf * c + 8 * nf - 1`` and holds exactly the chunks ``c * nf`` to ``c * nf + nf - 1``, whose places in chunk order cover the same bytes. The transposition is therefore a fixed permutation inside each block:

  stream byte ``8 * nf * c + (r * nf + f) * w + b`` is chunk-order byte ``8 * nf * c + 8 * f + r * w + b``

for record r of the block (below ``8/w``), field f and byte b of the element (below w). The de-interleave wiring D(nf, w) applies this rule from stream order to chunk order to a byte string that starts at a block boundary, block after block. The interleave wiring I(nf, w) is its inverse. There is one wiring of each kind for each of the 28 pairs of field count and width, and for w = 8 both are the identity.

Write group g is the eight chunks ``8g`` to ``8g + 7``. It is written in one cycle to row g of the operation's half, one chunk per bank:

``bank(j) = (j + r) mod 8``, where r depends on the field count and on ``g mod nf``:

=============  ============================================
Field count    r
=============  ============================================
3, 5, 7        0
2, 4, 8        ``g mod nf``
6              0 for ``g mod 6`` below 3, else 1
=============  ============================================

A write group is a rotation, so its chunks lie in eight banks. The eight chunks of one register beat (``c = 8b`` to ``8b + 7``, one field) also lie in eight banks for every field count, so a beat is read, or written from the register file, in one cycle. The eight chunks are not all in one row, so each bank has its own read and write row. The bank of a chunk depends only on its number and the field count, so both properties hold for every width.

Segment load
^^^^^^^^^^^^

Every whole stream beat (line n) is one step. Its window is 128 bytes: line n-1 in bytes 0 to 63 and line n in bytes 64 to 127, that is, stream bytes ``64(n-1)`` to ``64n + 63``. A chunk with all its bytes present is complete. For slot t of group g (chunk ``j = 8g + t``, field ``f = j mod nf``) let ``L = 8t + 7 + (8 - w) * (nf - 1 - f)`` be its last byte counted from stream byte ``64g``. Line n then completes these chunks:

=========  ===========================================================================================
Group      Chunks that line n completes
=========  ===========================================================================================
n-1        the late chunks, with ``L`` of 64 or more. The others were completed by line n-1 and staged
n          the chunks with ``L`` below 64. The others are the late chunks of the next step
n+1        none. Its leading elements can be present, and on the last line they hold the last active records
=========  ===========================================================================================

The chunks are formed in three steps.

1. Rotation. Let ``a = (-8(n-1)) mod nf``. The first block boundary at or after the window start lies ``8a`` bytes into the window. The window is rotated down by ``8a`` bytes, so that byte k of the result is window byte ``k + 8a``. The bytes from ``128 - 8a`` on hold no window byte, and no chunk that the step completes takes a byte from them. The amount is 0 for 2, 4 and 8 fields, and otherwise one of 0 to ``nf - 1`` chunks.
2. Wiring. D(nf, w) turns the rotated window into 24 chunks in chunk order. Chunk d of the result is chunk number ``8(n-1) + a + d``, and a byte whose source lies beyond the window is not used by any chunk that the step completes.
3. Placement. Group ``n - 1 + s`` (s = 0, 1, 2) takes into bank b the chunk ``8s - a + ((b - r) mod 8)`` of the result, r being the bank table's value for that group. The index is negative only for slots of group n-1 below a, which lie in the block across the window start. Line n-1 completed those, and their banks are undefined.

For example, with 3 fields of 8 bits at line 2, a is 1, the window holds stream bytes 64 to 191, and block 3 (chunks 9 to 11) starts at byte 72. Slot 7 of group 1 is chunk 15 (``c = 5``, ``f = 0``), whose last byte is stream byte 141, so ``L`` is 77 and the chunk is late. It is chunk 6 of the wiring's result and goes to bank 7.

Edges are counted from the response register (edge 0), as in the load response pipeline.

=======  ======================================================================================
Edge     Step
=======  ======================================================================================
2        line n registered by the load path (``seg_*``)
2 to 3   chunk forming from line n and line n-1: rotation, wiring and placement of groups n-1, n and n+1 in bank order
3        group n-1 (late chunks formed now, and chunks staged by line n-1) written to row n-1 of the eight banks. Group n is staged and group n+1 is kept for the half of the load. The first register beat that line n completes reads the banks
3 to 4   each bank's word is taken from the bank, the group written at edge 3, the staged group or the kept group of the half being read. The bank-select multiplexer places each bank's word in its lane
4        write-port register in ``vlsu_wb``
=======  ======================================================================================

The rotation amount, the bank rotations of the three groups, the late chunks of group n and the wiring of the operation are registered for the next step, so the forming path starts at registers. The first line of an operation takes them from ``seg_nf`` and ``seg_ew`` instead.

The macro does not define a read of the row that it writes at the same edge. A bank whose read row is the row written at that edge, by a line, a part or the write of the staged group after the last line, therefore always takes its word from the written group, for every register beat and not only the first. The store direction never meets this case, because a group is read only once the beat that completes it has been written at an earlier edge.

A stream beat with ``seg_bytes`` below 64 is a part. Its first ``seg_bytes`` bytes are present and the rest are undefined, and the whole beat of the same stream position always follows it. A part runs the step of its position like a whole beat: it writes group n-1, stages group n and keeps group n+1. It leaves the stream position, the previous line and the registered forming state of the next step alone, so the whole beat repeats the step. By then the staged group holds group n, and the whole beat takes the early chunks of group n-1 from the written group instead, where the part put them one cycle or more before. A chunk that a part forms from absent bytes is wrong in the banks until the whole beat writes it again, and no beat that needs it is readable before then.

Register beats leave in beat order and, within a beat, in field order, one per cycle. The head beat is readable once the last byte of its active elements is present, in a whole stream beat or in the present bytes of a part. A head that belongs to a load not yet recorded is not tested against a part, so a beat that the part of line 0 completes is read one cycle after that part. The first register beat that a whole stream beat makes readable reaches the write-port register 4 edges after the response register of that stream beat's last line, and a beat that waits behind q earlier beats of the same operation reaches it 4 + q edges after. While ``xw_hold`` is high no beat is read, and the beats wait in the banks. With a fixed cache latency the address generator's spacing keeps the hold and the reads apart. A beat with no active element is not written, and ``xw_be`` enables only the bytes of active elements. In the cycle after the last line the staged group n is written. That write never meets a bank write of the next load, because the first line of an operation, whole or part, writes no group.

When the base is not line-aligned, every line but the last closes one stream beat and starts the next, and ``vlsu_load`` sends the start as a part. A register beat therefore waits only for the line that holds its own last byte, whatever the gaps between the responses. Counted from that line's response register, it reaches the write-port register after 4 edges when the line closes the stream beat, and after 5 edges when the beat ends in a part, which leaves one cycle after its line or, for line 0, is tested one cycle late. 5 edges is within the ``LOAD_LATENCY`` bound of 6. Beats of a load read before its last line closes the stream can end the reads before ``seg_last``, and the queue's count of segment loads covers the transposer until then.

Limits with a bursty cache
^^^^^^^^^^^^^^^^^^^^^^^^^^

The interface lets the cache return responses in bursts. The load path holds a response back only to keep a segment load's wake count (``vlsu_load``, Write-port schedule) or a free half for a segment load (see below), not to restore the spacing that the requests had.

Write order. ``vlsu_wb`` gives the write port to ``lw_*``, and while ``xw_hold`` is high the transposer reads nothing. A burst can therefore bring a beat of a younger unit-stride, strided or indexed load to the write port while a beat of an older segment load to the same register still waits in the transposer. The address generator prevents this: such a load sends no request until ``xp_load_done`` has reported the last register beat of every older segment load that writes its register (``vlsu_agen``, Registers of segment loads). ``xp_load_done`` is high in the cycle in which that beat is read, one edge before it reaches the write-port register.

Halves and kept chunks. Each half has its own kept partial chunks, and every step of a load keeps its chunks in the register of the load's half. A cache that returns the next load's lines sooner than its requests were spaced, or a run of ``xw_hold`` that delays the reads, can bring every line of the next load, its last line included, while the previous load is still read. The previous load's beats then read their own kept chunks, and the next load's beats find theirs once its half is read. A third segment load writes into the half of the first. The load path holds the first line of a third segment load in its response buffer until ``xp_load_done`` has reported the last register beat of the first (``vlsu_load``, Transposer halves), so its lines cannot reach a half that is still read, whatever the cache's bursts. An assertion checks this in simulation.

Segment store
^^^^^^^^^^^^^

``xs_op_valid`` takes the next half for the store. Its source beats follow at least one cycle later, field 0 beats 0 to 3 first, one per cycle. Each beat writes its eight chunks at once, lane l to ``bank(j)``, row ``j / 8``. Groups below ``nf * (b + 1)`` are complete once beat b of the last field is written, and from then on groups are read in order, one per cycle, and kept in bank order. A low ``xs_row_ready`` holds the group reads.

Row k holds stream bytes ``64k`` to ``64k + 63``. It is formed in the cycle in which group k+1 leaves the banks, from that group and groups k and k-1, which two registers hold. Rotated back by their r into chunk order, they are 24 chunks, chunk-order bytes ``64(k-1)`` to ``64(k+2) - 1``, and every block that meets row k lies within them.

1. Rotation. Each group is rotated back by its r, and the 24 chunks are then rotated down by a chunks, ``a = (-8(k-1)) mod nf`` as for line k of a load, so that they start at the first block boundary at or after chunk-order byte ``64(k-1)``.
2. Wiring. I(nf, w) turns them into stream order, byte z of the result being stream byte ``64(k-1) + 8a + z``.
3. Row. Row byte p is byte ``64 - 8a + p`` of the result, a rotation by whole chunks, and is registered on ``xs_row_data``.

Row 0 has no group -1, and the register holds whatever it held before, but no byte of row 0 comes from it. Likewise no byte of the last row comes from the group after it, which lies beyond the store. The last row may be partial, and its bytes beyond the store are undefined.

A half is free again when all beats of its store are written and its last group has been read, because the row registers hold what is left. ``xp_store_full`` is high while both halves are taken. ``xp_store_freeing`` is high while the older store is written and has at most three groups left to read, which leave the banks one per cycle unless ``xs_row_ready`` holds the rows. A store that transfers at edge n takes its half at edge n + 1 and writes its first beat at edge n + 4. The queue therefore accepts it while both halves are taken only when ``xp_store_freeing`` was high in cycle n - 2 and no row can be held in cycles n - 2 to n (``vlsu_lsq``, Issue register). The older store's last group is then read in cycle n at the latest, before the new store replaces the half's field count, width and group counts. With back-to-back stores of one field count the transposer gives one row per cycle, and no store waits for a half.

Busy outputs
^^^^^^^^^^^^

``xp_load_busy`` is high from the edge that registers the first beat of a segment load until its last register beat has left for the write port. The queue covers the cycles from dispatch to the first beat itself. ``xp_store_busy`` is high from ``xs_op_valid`` until the last row has been taken.

Clock gating
^^^^^^^^^^^^

The large register groups sit behind ``vlsu_clock_gate``: the previous line and the next step's forming state (clocked with each whole stream beat), the staged group (clocked with every stream beat and part), the kept group of each half (clocked with every stream beat and part of a load in that half), the written group, the two store groups with the row's forming state, and the store row. Each gate is enabled by its load condition or by reset, and ``scan_en`` drives its test enable. The forming state has no gate of its own: a load's state loads with the previous line and a row's with the store groups.

Sizes
^^^^^

The chunk former and the row former consist of rotations by whole chunks and of the 28 fixed wirings of each direction. Rotations to a block boundary end on a record boundary, as the plan asks for, and are always a multiple of 8 bytes below 64, because a block holds ``8/w`` records of ``nf * w`` bytes. Of the seven levels of a byte shifter over the 128-byte window, only those of 8, 16 and 32 bytes can move, and only they are built. The placement of a load and the rotation of a row each take three levels of 4, 2 and 1 chunks over 24 chunks, a level either moving all chunks by the block shift or rotating each group by its r. Six fields need both, with an even shift and an r of 0 or 1, so a load shifts before its last level and a row rotates in its first.

Each output byte of a wiring selects among the sources that the pairs of field count and width give it, by a one-hot code of the pair that is registered for the step or row. A pair is left out of a byte that no phase uses: a load byte that is absent from the window or lies in a chunk that the step does not need, and a byte of the interleave outside the row. The group phase no longer moves the bytes.

=======================================  ===============================  ==============================
Part                                     Load direction                   Store direction
=======================================  ===============================  ==============================
rotation to the block boundary           128 bytes, 3 levels              24 chunks, 3 levels
wiring select                            192 bytes, 1,228 inputs, 17 max  112 bytes, 1,117 inputs, 16 max
rotation into banks or row               24 chunks, 3 levels              8 chunks, 3 levels
=======================================  ===============================  ==============================

The byte selectors that these replace had about 29,000 inputs, each selected by comparing a chunk offset with the input's position. The wiring selects have about 2,300.

=====================================  ===========
Item                                   Bits
=====================================  ===========
banks                                  8 x 64 x 64
previous line                          512
staged and written groups              2 x 512
kept groups, one set per half          2 x 512
store rows (two groups and the row)    3 x 512
=====================================  ===========
