vlsu_agen
~~~~~~~~~

``vlsu_agen`` is the load address generator. It takes dispatched loads in issue order, splits each one into 64-byte line requests for the request port in ``vlsu_drain``, and writes one descriptor per request into the load path, which uses it to place the returned bytes. It sends at most one request per cycle. An indexed load keeps its index register in the unit's own index buffers, and a forwarded load asks the drain to form each of its lines in a forward slot before the line's cache request is sent.

Ports
^^^^^

=======================  =====  =============  ==============================================================
Port                     Dir    Bits           Description
=======================  =====  =============  ==============================================================
``clk``                  in     1              core clock
``core_rst_n``           in     1              synchronized core reset, active low
``scan_en``              in     1              test enable of the unit's clock gates
``ctrl_coalesce_en``     in     1              ``COALESCE_EN`` of ``CTRL``
``ld_valid``             in     1              a load is dispatched
``ld_ready``             out    1              the load is taken at this edge
``ld_op``                in     op_t           the load
``ld_fwd``               in     1              forward from queue entry ``ld_fwd_entry``
``ld_fwd_entry``         in     4              queue entry
``ld_done``              out    1              pulse: the oldest dispatched load has sent all its requests
``src_valid``            in     1              a source beat
``src_data``             in     512            beat data
``src_beat``             in     2              beat number
``src_to_agen``          in     1              the beat is index data of an indexed load
``idx_buf_free``         out    1              an index buffer is free for another indexed load
``lreq_valid``           out    1              a load line request
``lreq_ready``           in     1              the request port takes it at this edge
``lreq_addr``            out    42             line address
``lreq_mask``            out    64             bytes needed
``lreq_id``              out    6              descriptor number
``fwd_valid``            out    1              form line ``fwd_line`` of entry ``fwd_entry`` in slot ``fwd_slot``
``fwd_ready``            in     1              the drain takes the forward request
``fwd_entry``            out    4              queue entry
``fwd_line``             out    42             line address
``fwd_slot``             out    2              forward slot
``fwd_wr_valid``         in     1              the drain has written a forward slot
``fwd_wr_slot``          in     2              that slot
``fwd_free_valid``       in     1              the load path has merged a forward slot
``fwd_free_slot``        in     2              that slot
``desc_*``               out    see below      descriptor of the request taken at this edge
``desc_free``            in     1              the load path has taken one descriptor out of its table
``xp_load_done``         in     1              pulse: the transposer has read the last register beat of a segment load
=======================  =====  =============  ==============================================================

Structure
^^^^^^^^^

A load passes through four registers:

* a two-entry load queue, written when ``ld_valid`` and ``ld_ready`` are high;
* the current load, set up from the head of the queue in the cycle in which the previous load issues its last item, so that loads follow each other without a gap;
* the window register, which holds one item: a whole line request for a unit-stride or segment load, or up to ``LANES`` element addresses of a strided or indexed load;
* a two-entry request queue. Its head drives ``lreq_*`` and ``fwd_*``.

The window register is loaded when it is empty or hands its last request to the request queue in the same cycle. The request queue takes a request whenever it has a free entry, so one line per cycle flows through with the queue holding one entry.

Unit-stride and segment loads
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A segment load is read as one contiguous run of ``n = vl * nf * w`` bytes from base, where nf is the field count. A unit-stride load is the same run with one field. The run takes the lines from ``base / 64`` to ``(base + n - 1) / 64``. The first line needs the bytes from the base offset ``o = base mod 64`` up, the last line the bytes up to ``(o + n - 1) mod 64``, and every other line all 64 bytes.

The load path builds 64-byte beats of the run (register beats of a unit-stride load, stream beats of a segment load). With ``o`` = 0 every line is one beat. Otherwise line k holds the end of beat k-1 in its bytes 0 to ``o - 1`` and the start of beat k above them, so line k completes beat k-1. When the last beat is shorter than 64 bytes and ends in the same line as the beat before it, that line would complete two beats, and the second would wait at the write port. The line is therefore requested twice, first with its bytes below ``o`` and then with the rest, so that no response completes more than one beat. Such a load sends one request more than it has lines (for example, 96 bytes from line offset 32).

Strided and indexed loads
^^^^^^^^^^^^^^^^^^^^^^^^^

Elements are taken in windows of up to ``LANES`` consecutive elements. The windows of a register beat start at its first element and at every ``LANES`` elements after it, and end at the beat's last element or at vl. The window's lane addresses are ``base + i * stride`` for a strided load, kept as a running address and the products ``l * stride`` formed at set-up, and ``base + zext(index[i])`` for an indexed load.

The requests of a window are formed one per cycle. Each takes the first element not yet requested and, while ``ctrl_coalesce_en`` is high, every other element of the window not yet requested that lies in the same line, wherever it sits in the window. The first element is found by a priority pick over the lanes, and the line of every lane is compared with its line. Of the elements in that line, the request takes those up to the first one, in element order, whose bytes cross into the next line. The next request asks for the remaining bytes of that element in the next line, with no other element, and the elements of the line that follow it in the window are left to later requests. With ``ctrl_coalesce_en`` low every request holds one element. Because a window lies within one register beat, no request holds elements of two register beats. For example, at ``LANES`` = 8 a window whose even elements lie in one line and whose odd elements lie in another takes two requests.

The index register of an indexed load arrives on ``src_*`` with ``src_to_agen`` high, beats 0 to 3 on consecutive cycles. Two index buffers of four beats each are kept, so the index beats of the next indexed load can arrive while the previous load is still generating requests. The plan calls for one 4-beat buffer. The second is needed to reach the gather throughput of one line per cycle across back-to-back indexed loads. The buffers are filled in turn. A buffer counts as taken from the cycle in which beat 0 of its index arrives, and it is freed when its load issues its last item. ``idx_buf_free`` is high while at least one buffer is neither taken nor being taken in the current cycle. The queue accepts an indexed load only while ``idx_buf_free`` is high, and must not accept a second one before the first one's beat 0 has arrived. The current beat of the index is copied into a shift register, which moves by ``LANES`` elements for each window. The shift register takes the next beat of the index in the cycle in which the last window of the current beat is formed, and beat 0 of the next indexed load in the cycle of that load's set-up, so a beat that is already in its buffer costs no idle cycle. A beat that has not yet arrived is copied in the cycle after it arrives, and the load forms no window before the copy (``index_ready`` low). Each buffer beat and the shift register are written through their own ``vlsu_clock_gate``, whose enable is the write condition or reset, with ``scan_en`` on its test enable.

Forwarding
^^^^^^^^^^

For a load dispatched with ``ld_fwd`` high, every request first takes a free forward slot. The slots are used in turn. ``fwd_valid`` is raised with the request's line and ``ld_fwd_entry``, and the cache request is held until ``fwd_wr_valid`` reports that slot. The slot stays taken until ``fwd_free_valid`` returns it, which the load path raises after the response has passed its merge. Any kind of load can be forwarded.

Sending a request
^^^^^^^^^^^^^^^^^

The head of the request queue is sent (``lreq_valid`` high) when all of these hold:

* its forward slot has been written, for a forwarded load;
* an entry of the load path's descriptor table is free. An entry is taken when a request is sent and returned by ``desc_free``. ``lreq_id`` is the entry number, counting up through the table and wrapping;
* for the first request of a load, the spacing below allows it;
* for the first request of a unit-stride, strided or indexed load, its register vd is not a field register of a segment load that the transposer has not yet read out (see Registers of segment loads);
* for the first request of a segment load, the timer of its transposer half has run out (see Transposer halves).

``lreq_valid``, ``fwd_valid`` and ``ld_ready`` are low while ``core_rst_n`` is low. ``ld_done`` is high for one cycle, one cycle after the last request of the load is taken.

Spacing at the write port
^^^^^^^^^^^^^^^^^^^^^^^^^

The write port takes one beat per cycle. A beat of a unit-stride, strided or indexed load reaches the write-port register 5 edges after the response that completes it, and a beat of a segment load 4 edges after the response whose stream beat makes it readable, or 5 edges when the part of a stream beat makes it readable, plus the cycles it waits for earlier beats of its own load. A part is never readable sooner than the whole beat could be with back-to-back responses, so the figures below hold with parts. The address generator spaces requests so that, with a fixed cache latency, no beat waits behind a beat of another load. The rule uses these figures of a segment load with F fields, element width w and S stream beats:

* the gap g, the stream beat that completes the first register beat, ``floor(((min(vl, 64 / w) - 1) * F * w) / 64)``;
* the read tail t, the transposer reads after the stream beat of the last response. With ``e = floor((((vl - 1) * F + 1) * w - 1) / 64)``, the stream beat that completes field 0 of the last register beat B, t is ``e + F - 1 - (S - 1)``. When B is not 0, t is the larger of this and ``F * (B + 2) - 2 - (S - 1)``, because the F reads of register beat B - 1 can still be pending when beat B is short. t is at most 14.

The first request of a load is sent k cycles after the last request of the load before it, where k is at least:

=====================  =========================  =========================
Previous load          Next load not segment      Next load segment
=====================  =========================  =========================
not segment            1                          ``2 - g``
segment                t                          ``t + 1 - g``
=====================  =========================  =========================

A stream of segment loads with the same field count and full vl has t = F - 1 and g = F - 1, so it never waits, and neither do loads that follow a load of another kind apart from a segment load whose first line completes a register beat. A segment load also keeps its distance from the segment load two before it (see Transposer halves).

Registers of segment loads
^^^^^^^^^^^^^^^^^^^^^^^^^^

The spacing keeps the write order only with a fixed cache latency. A cache that bunches responses can return a younger load's lines while beats of an older segment load still wait in the transposer, and the write port, which gives load beats priority, would then write the younger load's beat first. The address generator therefore counts segment loads from their first request until ``xp_load_done`` reports their last register beat read, and keeps the field registers of the counted loads, vd to ``vd + nf - 1``, in a 32-bit mask. The mask is cleared when the count returns to zero. The first request of a unit-stride, strided or indexed load waits while its vd is in the mask, so none of its beats can reach the write port before the older segment load's beats to that register. A load to other registers does not wait, and a segment load does not wait for its registers, because the transposer reads segment loads in order. At most 34 segment loads are counted, two in the transposer and one for each descriptor in flight, so the count has 6 bits.

Transposer halves
^^^^^^^^^^^^^^^^^

The transposer holds two segment loads, one in each half, and a third one writes into the half of the first. The load path holds the first line of a segment load in its response buffer while both halves are taken (vlsu_load, Transposer halves), so the requests of a third segment load go out while the first is still read. The address generator spaces them so that, with a fixed cache latency, that line never waits: the first request of a segment load is sent at least ``t + 5`` cycles after the last request of the segment load two before it, t being the read tail of that older load.

The figure follows from the pipeline. Edge 0 is the response register of the older load's last line. Its last register beat is read in the cycle that ends at edge ``3 + t`` at the latest, with ``xp_load_done`` high. The load path registers the pulse and lowers its count of taken halves at edge ``4 + t``, so a line that arrives in the cycle ending at edge ``t + 5`` or later finds a free half. In a stream of segment loads of one field count F and full registers, each load sends 4F requests and the spacing at the write port gives k = 1, so the first request of a load comes ``4F + 1`` cycles after the last request of the load two before it. That is at least ``t + 5 = F + 4`` for every field count, and such a stream never waits for this spacing.

The spacing binds only when the load in between, with the spacing at the write port on both sides of it, spans fewer than ``t + 5`` cycles. A stream of loads of one shape, each sending n requests, then waits when ``n + 2k < t + 6``, which with k = 1 means fewer than ``t + 4`` requests per load. Such a stream gives ``2n / max(2(n - 1 + k), n + t + 4)`` lines per cycle, where the spacing at the write port alone would give ``n / (n - 1 + k)``. Back-to-back 2-field loads of 64 bytes per field (n = 2, t = 1, k = 1) give 4 lines in 7 cycles (0.57 lines per cycle).

Two timers of 5 bits (``half_timer``) count the spacing, one for each half, and segment loads take them in turn (``half_select``). The last request of a segment load sets the timer of its turn to ``t + 4`` and moves the turn to the other timer. The timer falls by one in every cycle until it is 0. The first request of a segment load waits while the timer of its turn, last set by the segment load two before it, is not 0. The turn must move at the last request, the one that sets the timer. If it moved at the first, each load would set the timer that the next load reads, and every segment load would wait ``t + 5`` cycles after the one before it. Loads of other kinds leave the timers and the turn alone. Because t is at most 14, a timer never exceeds 18. ``half_spacing_wait`` is high while the entry at the head of the request queue is the first request of a segment load and the timer of its turn is not 0. Together with a valid head it marks every cycle in which that request waits for the spacing.

A core reset clears the count of segment loads, the register mask, both timers and the turn, so the next segment load runs as on a fresh block. The loads that a reset drops never report ``xp_load_done``, so a count kept through the reset would never return to zero, and a later unit-stride, strided or indexed load to one of their registers would wait for ever.

Descriptor
^^^^^^^^^^

One descriptor is written into the load path with each request sent, at the edge where ``lreq_valid`` and ``lreq_ready`` are both high.

=======================  =============  ==============================================================
Signal                   Bits           Meaning
=======================  =============  ==============================================================
``desc_valid``           1              a request is taken, write the descriptor
``desc_id``              6              descriptor number, equal to ``lreq_id``
``desc_kind``            2              access kind
``desc_ew``              2              element width code
``desc_nf``              3              field count less one (segment)
``desc_vl``              9              vl (segment)
``desc_vd``              5              destination register
``desc_rotate``          6              base offset ``o`` of a unit-stride or segment load, else 0
``desc_beat``            2              register beat that the response completes or adds to
``desc_emit``            1              the response completes that beat
``desc_merge``           1              the beat already holds bytes from earlier responses
``desc_first``           1              the beat is the first beat of a unit-stride load or the first stream beat of a segment load
``desc_last``            1              last request of the load
``desc_fwd``             1              the line was formed in a forward slot
``desc_fwd_slot``        2              that slot
``desc_lane_valid``      LANES          lanes of a strided or indexed request
``desc_lane_offset``     6 x LANES      line offset of each lane's element
``desc_position``        6              byte position in the beat of lane 0's element
=======================  =============  ==============================================================

Lane l of a strided or indexed request holds element ``i0 + l`` of the window, at beat byte ``desc_position + l * w``.
