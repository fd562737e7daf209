vlsu_load
~~~~~~~~~

``vlsu_load`` is the load path. It owns the response channel of the cache port. Each response is registered, merged with the store bytes of its forward slot, aligned by the load rotator or by the extraction lanes, and assembled into register beats. Beats of unit-stride, strided and indexed loads go to the write port on ``lw_*``, and stream beats of segment loads go to the transposer on ``seg_*``. From the response register on, every stage advances in every cycle. A response buffer ahead of it holds lines back only to keep the wake count of a segment load and to keep a third segment load out of the transposer, and with a fixed cache latency it holds none.

Ports
^^^^^

=======================  =====  =============  ==============================================================
Port                     Dir    Bits           Description
=======================  =====  =============  ==============================================================
``clk``                  in     1              core clock
``core_rst_n``           in     1              synchronized core reset, active low
``scan_en``              in     1              test enable of the unit's clock gates
``dc_rsp_valid``         in     1              a load line is returned
``dc_rsp_credit``        out    1              one response credit is returned
``dc_rsp_id``            in     6              the request's id
``dc_rsp_data``          in     512            line data
``dc_rsp_mask``          in     64             bytes returned
``desc_*``               in     see agen       descriptor written with each request sent
``desc_free``            out    1              one descriptor has left the table
``fwd_wr_valid``         in     1              the drain writes a forward slot
``fwd_wr_slot``          in     2              slot
``fwd_wr_data``          in     512            the store's bytes at their line offsets
``fwd_wr_mask``          in     64             the store's bytes in that line
``fwd_free_valid``       out    1              a forward slot has passed the merge
``fwd_free_slot``        out    2              that slot
``lw_valid``             out    1              beat of a unit-stride, strided or indexed load
``lw_reg``               out    5              register
``lw_beat``              out    2              beat
``lw_data``              out    512            data
``lw_be``                out    64             byte enable
``seg_valid``            out    1              one stream beat of a segment load
``seg_data``             out    512            memory bytes ``base + 64k`` to ``base + 64k + 63``
``seg_first``            out    1              first stream beat of the load
``seg_last``             out    1              last stream beat of the load
``seg_bytes``            out    7              bytes of the stream beat present from its start, 64 for a whole beat
``seg_nf``               out    3              field count less one
``seg_ew``               out    2              element width code
``seg_vd``               out    5              first register
``seg_vl``               out    9              records
``xw_valid``             in     1              a transposer beat reaches the write-port register at the next edge
``xw_valid_next``        in     1              a transposer beat is read in this cycle, and ``xw_valid`` is high in the next
``xp_load_done``         in     1              pulse: the transposer has read the last register beat of a segment load
``issue_wake_valid``     out    1              a load's last response has entered the pipeline, or a delayed segment wake
``issue_wake_vd``        out    5              destination register of that load
=======================  =====  =============  ==============================================================

Descriptors and credits
^^^^^^^^^^^^^^^^^^^^^^^

The descriptor table has 32 entries, one for each request in flight. The address generator writes entry ``desc_id`` when it sends a request, and stops sending while all 32 are in use. With one line per cycle this covers a round trip of up to about 30 cycles from the request port to the response register. Because the cache returns responses in request order, the table is read in order from a head pointer. The head entry is read ahead, so it is registered at edge 0 together with the response, and ``desc_free`` returns the entry in the next cycle. ``dc_rsp_id`` is only compared with the head pointer in an assertion.

A line enters the pipeline at the response register, and ``dc_rsp_credit`` is high in the cycle after each line it registers. No stage after the response register waits: the write port takes every beat, and the transposer takes a stream beat in every cycle.

While ``core_rst_n`` is low the response buffer and the response register discard ``dc_rsp_valid``, so a response in reset returns no credit, and ``dc_rsp_credit`` and ``issue_wake_valid`` are held low. Reset clears the table pointers, the buffer, the count of taken transposer halves with its registered ``xp_load_done`` (``half_freed``), and every valid bit of the pipeline. The transposer is reset with the unit, so a line held for a half in reset is discarded with the load it starts.

Response buffer
^^^^^^^^^^^^^^^

The buffer holds ``RSP_CREDITS`` lines with their mask and id, in arrival order. While it is empty, a response goes straight to the response register in the cycle in which it arrives, so the pipeline keeps its latency. The line at its head, or the arriving line when it is empty, enters the pipeline unless one of these holds:

* it would give a load beat (a unit-stride, strided or indexed line with ``desc_emit`` set) and the write-port schedule blocks such beats;
* it starts a segment load and both transposer halves are taken (see Transposer halves).

A blocked line waits, and the lines behind it wait with it. Because each credit returns only when its line enters the pipeline, the cache can send at most ``RSP_CREDITS`` lines that have not entered, so the buffer never overflows. With a fixed cache latency no line ever waits. After a wait, the buffer drains only in a cycle without a response, so the lines of a continuous stream stay a few cycles behind until the cache leaves a gap.

Transposer halves
^^^^^^^^^^^^^^^^^

Each transposer half holds one segment load, and a third load writes into the half of the first, which must have been read out by then. The unit counts the halves taken in a 2-bit register (``halves_taken``). A line starts a segment load when its descriptor has ``desc_kind`` 3 (segment) and either ``desc_emit`` clear, which among segment lines only the first line of a misaligned load has, or ``desc_first`` set and ``desc_merge`` clear. Lines of other kinds never change ``halves_taken`` and never wait for a half. The kind must be checked, because lines of other kinds meet both conditions too. Line 0 of a misaligned unit-stride load and every request of a strided or indexed beat but its last have ``desc_emit`` clear, the first beat of a unit-stride load has ``desc_first`` set, and the table keeps ``desc_first`` in a bit that a strided or indexed request uses for its lanes. The count rises when such a line enters the pipeline and falls one cycle after ``xp_load_done``. The pulse comes late in the cycle from the transposer's read logic, so it is registered first (``half_freed``). While the count is 2, a line that starts a segment load waits at the head of the buffer, and ``half_wait`` is high in every such cycle.

The lines of the two loads in the transposer are ahead of the held line, because responses come in request order, so every one of them has entered the pipeline and the first load's reads end without any line behind it. The held line keeps its credit, so the cache can send at most ``RSP_CREDITS - 1`` lines behind it. The address generator spaces the first request of a segment load from the last request of the segment load two before it (vlsu_agen, Transposer halves), so with a fixed cache latency no line waits here, and every credit is still returned in the cycle after its response.

Write-port schedule
^^^^^^^^^^^^^^^^^^^

Load beats take the write port before transposer beats (``vlsu_wb``), and the beats of a segment load wait in the transposer. A cache that returns the lines of younger loads right behind the last line of a segment load would therefore push the segment load's writes past the bound that its wake promises, which is edge ``w + 2F + 4`` for F fields, w being the cycle of the wake. Unless the wake is delayed, w is the edge e that registered the load's last line. The schedule prevents this.

Every segment load whose last line has been registered keeps an entry until the transposer has read all its beats. There are at most two, one per transposer half, kept oldest first. An entry holds the beats still to be read for it and for the older segment load, and its slack: the write slots up to its promised edge, less the load beats already in the pipeline and the beats still to be read. A transposer read or a load beat uses one slot and one unit of demand, so it leaves the slack unchanged. An idle slot and a load line admitted with its beat inside the window each lower it by one. The unread beats of all segment loads are counted from the first line of each load, which adds F times the beats of one field register, and fall with each ``xw_valid``.

=====================================  ===================================================================================
Event                                  Rule
=====================================  ===================================================================================
last line of a segment load            the wake goes out at once, in cycle e, if the slack is at least 2, no older entry is without a wake and no delayed wake goes out in that cycle, else the entry waits for it
entry without a wake                   its wake is raised once the slack that a wake in the next cycle would leave covers the idle slots still possible; no load line is admitted meanwhile
load line with a beat                  waits in the buffer while any entry whose window holds the beat's slot (edge c + 6) has no slack above the idle slots still possible
=====================================  ===================================================================================

Idle slots can only occur in the two cycles after the last line of an entry is registered, before its last beats become readable. From then on the transposer reads in every slot that a load beat leaves free, which an assertion checks, together with a slack that never falls below zero. Each wait ends: the window of a woken entry closes within 2F cycles, and an entry without a wake loses one beat to read in every cycle once the load beats already in the pipeline have been written, because no load line is admitted meanwhile. Wakes keep the order of the loads, because a delayed wake also holds the lines of every younger load. The transposer reports its reads one cycle late on ``xw_valid``, so the counts are kept for slot c + 1 onward in cycle c. The decisions take only registered values, apart from ``dc_rsp_valid`` for a line that passes straight through. The slack of a close is computed while its line is at the head of the buffer and loaded into a register (``close_margin``) with the response, so that in cycle e only the read on ``xw_valid`` is added to it.

Pipeline
^^^^^^^^

Edges are counted from the response register (edge 0).

=====  ============================================  ============================================  ============================================
Edge   Unit-stride                                   Strided and indexed                           Segment
=====  ============================================  ============================================  ============================================
0      response register, descriptor                 response register, descriptor                 response register, descriptor
1      forward merge, rotator shifts 32, 16, 8       forward merge (the rotator passes the line)   forward merge, rotator shifts 32, 16, 8
2      rotator shifts 4, 2, 1                        extraction lanes                              rotator shifts 4, 2, 1, stream beat ``seg_*``
3      beat assembly, ``lw_*``                       element placement, ``lw_*``
=====  ============================================  ============================================  ============================================

``vlsu_wb`` stages ``lw_*`` at edge 4 and loads its write-port register at edge 5, within the ``LOAD_LATENCY`` bound of 6. The extra stage splits the long wires from the load path to the write port. The transposer takes ``seg_*`` from edge 2 on, and its beats reach the write-port register at edge 4.

Edge 1. The forward merge replaces every byte that the slot's ``fwd_wr_mask`` marks with the store's byte, so store bytes win over cache bytes. The slot is read only when the descriptor's ``desc_fwd`` is set, and ``fwd_free_valid`` returns it in the next cycle. The rotator turns the line down by ``desc_rotate`` bytes, so that the byte at line offset ``o`` lands in beat byte 0. The response mask is turned with the data.

Edge 2, segment. The stream beat is formed beside the last rotator shifts. For a response whose descriptor has ``desc_merge`` set, it takes the bytes below ``64 - o`` from the previous line, held rotated in the edge-2 register, and the bytes from ``64 - o`` up from the new line. Otherwise it takes the new line. A whole stream beat goes out on ``seg_*`` when the descriptor has ``desc_emit`` set, with ``seg_bytes`` = 64. Because the edge-2 register is clocked only with a response, it still holds the previous line after a gap in the responses.

When the base offset o is not zero, a line also holds the first ``64 - o`` bytes of the next stream beat, and the unit sends them ahead as a part, with ``seg_bytes`` = ``64 - o`` and the bytes beyond undefined. This lets the transposer write the register beats that end in those bytes without waiting for the next line. The first line of the load sends its part at once, with ``seg_first`` set, because it emits no whole beat. Any later line that is not the load's last sends its part in the next cycle from the edge-2 register, unless the response is the first of the two requests for a last line, which does not ask for those bytes and shows it by a clear bit 0 of its turned mask, or unless the next line of the load reaches edge 2 in that cycle, in which case the whole beat replaces the part. A part is never the last stream beat, and the whole beat of the same stream position always follows it.

Edge 2, strided and indexed. Each extraction lane takes the element at its line offset: it selects the two 8-byte words that hold the element and shifts them by the offset's low three bits. An element that crosses into the next line wraps around within its lane, and the request for the next line fills the bytes that the first line did not have. The lane repeats its element over its 8 bytes, so that the placement can take byte ``p mod 8`` for beat byte p.

Edge 3. The assembly register holds the beat under construction. For a unit-stride response whose descriptor has ``desc_merge`` set, the beat takes the held bytes below ``64 - o`` and the new line's bytes from ``64 - o`` up. Otherwise it takes the new line. The held register is then loaded with the new line. For a strided or indexed response, each lane places its element at beat byte ``desc_position + l * w``. The beat takes the placed bytes that the response returned and keeps the held bytes elsewhere, unless ``desc_merge`` is clear, which starts a new beat. The held register is then loaded with the beat. A beat goes out on ``lw_*`` when the descriptor has ``desc_emit`` set.

Byte enables are the response mask, turned, extracted and placed with the data. Because the address generator asks only for the bytes of active elements, a beat enables exactly those bytes, and a beat without an active element never goes out. The beats of one load go out in beat order, one per cycle at most.

Wake
^^^^

``issue_wake_valid`` is high for one cycle, with ``issue_wake_vd`` set to vd, in the cycle after the edge that registered a response whose descriptor has ``desc_last`` set, which is the cycle in which that response's credit is returned, unless the write-port schedule delays the wake of a segment load. Both ports are driven by registers (``wake`` and ``wake_vd``), and ``issue_wake_valid`` is only ANDed with ``core_rst_n``.

``wake`` is loaded at edge 0 together with the line, from the head descriptor and the schedule's next state. It is set for the last line of a unit-stride, strided or indexed load. The close of a segment load sets it when its slack with the transposer read of the wake cycle will be at least 2, that is when the value loaded into ``close_margin`` is at least 2, or is 1 and ``xw_valid_next`` is high. It also needs that no older entry is still without a wake and that no delayed wake goes out in the same cycle. ``xw_valid_next`` is the value that ``xw_valid`` takes at that edge, so the decision is the close rule of the schedule in cycle e, and an assertion checks it. The transposer's read depends on the load path only through registers (``seg_*``, and ``lw_valid`` as ``xw_hold``), so this path closes no loop. A delayed wake is loaded in the cycle in which the schedule raises it and goes out in the next cycle, in which no other wake goes out. The schedule itself takes the two kinds of wake from ``natural_wake`` and ``delayed_wake``, which are loaded at the same edge as ``wake``.

Storage
^^^^^^^

================================  =============  ==========================================================
Store                             Size           Written
================================  =============  ==========================================================
descriptor table                  32 entries     by ``desc_valid``, one clock gate per entry
response buffer                   4 x 582 bits   by a response that does not enter the pipeline, one clock gate per entry
write-port schedule               2 x 34 bits    in every cycle
taken halves                      3 bits         in every cycle (count and registered ``xp_load_done``)
forward buffer                    4 slots        by ``fwd_wr_valid``, one clock gate per slot
edge-2 register                   576 bits       in every cycle with a response at edge 1, behind a clock gate
stream beat                       540 bits       in every cycle with a segment response at edge 1 or a part sent late, behind a clock gate
assembly register                 576 bits       in every cycle with a response at edge 2, behind a clock gate
================================  =============  ==========================================================

A table entry holds 51 bits at ``LANES`` = 4. The rotation, field count, vl and first-beat flag of a unit-stride or segment request share their bits with the lanes of a strided or indexed request, because a request uses only one of the two. Each clock gate is a ``vlsu_clock_gate`` whose enable is the write condition or reset, with ``scan_en`` on its test enable.
