vlsu_lsq
~~~~~~~~

``vlsu_lsq`` holds the issue port register, the 16-entry store queue and the allocation of store data rows. It requests every source beat of an accepted operation on the register-file read port, routes the returned beats, and decides when each load may go to the address generator.

Ports
^^^^^

=====================  ======  ==========  ==============================================================
Port                   Dir     Bits        Description
=====================  ======  ==========  ==============================================================
``clk``                in      1           core clock
``rst_n``              in      1           synchronized core reset, active low
``scan_en``            in      1           test enable of the clock gates
``issue_*``            in/out              vector issue port of the interface manual, less the wake outputs
``rf_rd_valid``        out     1           beat request, registered
``rf_rd_reg``          out     5           register of the request
``rf_rd_beat``         out     2           beat of the request
``rf_rd_data``         in      512         returned beat, registered here
``ctrl_forward_en``    in      1           ``CTRL.FORWARD_EN``
``ld_valid``           out     1           load dispatch, with ``ld_op``, ``ld_fwd`` and ``ld_fwd_entry``
``ld_ready``           in      1           the address generator takes the load; once high, stays high until a load is dispatched
``ld_op``              out     op_t        the operation as registered at the issue port
``ld_fwd``             out     1           forward from entry ``ld_fwd_entry``
``ld_fwd_entry``       out     4           youngest older overlapping store
``ld_done``            in      1           the oldest dispatched load has sent all its line requests
``idx_buf_free``       in      1           the address generator can take one more indexed load's index beats
``src_*``              out                 source beats, see the microarchitecture manual
``xs_op_valid``        out     1           a segment store transferred at the last edge
``xs_op``              out     op_t        that store
``xp_load_busy``       in      1           a segment load is in the transposer
``xp_store_busy``      in      1           a segment store is in the transposer
``xp_store_full``      in      1           both transposer halves hold a segment store
``xp_store_freeing``   in      1           the older store in the transposer has at most three groups left to read
``seg_valid``          in      1           segment stream beat from the load unit
``seg_last``           in      1           last beat of a segment load
``xs_row_valid``       in      1           transposer row offered to the store data buffer
``xs_row_last``        in      1           last row of the segment store
``xs_row_ready``       in      1           the buffer writes the row this cycle
``xs_row_addr``        out     7           buffer row for that transposer row
``bw_valid``           out     1           write ``src_data`` into buffer row ``bw_row``
``bw_row``             out     7           buffer row of the beat
``st_valid``           out     1           the oldest undrained store may drain
``st_kind``            out     2           its access kind
``st_ew``              out     2           its element width code
``st_nf``              out     3           its field count less one
``st_vl``              out     9           its element count
``st_base``            out     48          its base address
``st_stride``          out     48          its stride
``st_row``             out     7           its first buffer row
``st_entry``           out     4           its queue entry
``st_take``            in      1           the drain takes that store
``st_done``            in      1           the drain sent the last line of entry ``st_done_entry``
``st_done_entry``      in      4
``fwd_entry``          in      4           entry looked up for the forward line former
``fwd_base``           out     48          base address of that entry
``fwd_vl``             out     9           element count of that entry
``fwd_ew``             out     2           element width code of that entry
``fwd_row``            out     7           first buffer row of that entry
``rows_ready``         out     16          data ready flag of every entry, for the forward line former
``ev_load_op``         out     1           a load was accepted
``ev_store_op``        out     1           a store was accepted
``ev_forward``         out     1           a load was dispatched with forwarding
``ev_full``            out     1           an offered store waited for an entry or rows
=====================  ======  ==========  ==============================================================

Issue register
^^^^^^^^^^^^^^

``issue_ready`` comes from a register. It is computed in each cycle for the next one from the queue state and from the operation offered now, which stays offered until it transfers. With nothing offered, the largest store (32 rows and an entry) is assumed, so an operation offered after an idle cycle may see one cycle of ``issue_ready`` low that its own needs would not have caused. ``issue_ready`` is low in the cycle after every transfer, while source beats of the last operation remain to be requested after the current cycle (it is high again in the cycle of the last request), while a load sits in the issue register and will not be dispatched in the next cycle, and in the cases that the interface manual lists:

* A store needs an entry and rows that are not free.
* A segment store meets a segment load that sits in the issue register or is dispatched but whose last stream beat has not yet reached the transposer, or a segment load in the transposer, or a transposer with both halves holding stores whose older store is not sure to be read out by the transfer (below).
* An indexed load meets an address generator without a free index buffer, or an earlier indexed load whose first index beat has not yet been delivered.

While both transposer halves hold stores, a segment store may still transfer two edges after a cycle in which ``xp_store_freeing`` is high and no beat for the store data buffer is on ``bw_valid`` in that cycle, the cycle before or the cycle after. The older store's last groups then leave the transposer one per cycle and are all read by the cycle that the transfer edge launches, because only a beat that waits in the buffer's skid can hold a transposer row. A segment store of a stream of one field count therefore transfers as soon as the source beats of the store before it have been requested.

A store leaves the issue register at once. Its entry and rows are allocated at the edge after acceptance. A load stays in the issue register until it is dispatched. A load that can go at once is dispatched in the cycle after its range check, and the next operation can transfer at the edge of that dispatch, two edges after the load's own transfer.

Range check and dispatch
^^^^^^^^^^^^^^^^^^^^^^^^

In the cycle after a load is registered, its bounds ``lo`` and ``hi`` are compared with those of every entry whose store has not sent all its lines (32 comparisons of 48 bits). Ranges overlap when each low bound is at most the other's high bound. An entry or a load with ``lo`` above ``hi`` is taken to overlap everything. The youngest overlapping entry is selected in the same cycle: entries below the allocation pointer are younger than those at or above it. The overlap vector, the youngest entry and whether every overlapping entry is unit-stride are registered at the end of that cycle.

From the next cycle on, the registered overlap vector is masked with the entries still undrained, since no store can be allocated while a load waits. The load is dispatched as soon as one of these holds:

* No overlapping store is left.
* Forwarding was enabled in the range check cycle, every overlapping store was unit-stride, and only the youngest is left. The load goes with ``ld_fwd`` set and ``ld_fwd_entry`` set to that entry. Its rows may still be in flight, because the last beat of a store arrives three cycles after its request. The drain holds each forward line until the entry's ``rows_ready`` flag is set.

A segment load also waits while ``xp_store_busy`` is high. At most 31 loads can be dispatched and not yet done.

The same decision is also made in the range check cycle itself, from the comparison results before they are registered. When it allows the load, ``issue_ready`` rises for the next cycle. The load is then sure to be dispatched in that cycle, because until a dispatch the pending flags, the load count and ``xp_store_busy`` can only fall and ``ld_ready`` stays high.

Store queue
^^^^^^^^^^^

Each entry holds a store's bounds, kind, element width, field count, element count, base, stride, first row and row count. These fields are written once, at allocation, through the entry's own clock gate. Control state per entry:

================  ========================================================================================
State             Meaning
================  ========================================================================================
occupied          the entry and its rows are allocated
pending           the store has not yet sent its last line
data ready        every row of the store has been written
older loads       loads dispatched before the store and not yet done (5 bits)
pin count         loads dispatched up to the last one that forwards from the entry, not yet done (5 bits)
================  ========================================================================================

Both counts fall by one on each ``ld_done``. Loads finish in dispatch order, so a count reaches zero exactly when the last load it covers is done. The oldest entry is freed, with its rows, when it is no longer pending and its pin count is zero. Entries are freed in queue order, one per cycle.

A store can drain while a load that forwards from it is still split into line requests, because the load is younger and does not hold the drain back. The pin count keeps the store's rows until that load's ``ld_done``. This is late enough because a forward line's request waits until the line is written into its slot in the load unit, so the last forward read of the buffer comes before the last request. Without the pin, a younger store accepted into the freed rows would overwrite them and the load would merge its data.

The drain sees the oldest pending store on ``st_*``. ``st_valid`` requires the store's rows to be written and its older load count to be zero, which keeps every store behind the line requests of the loads issued before it.

Store data rows
^^^^^^^^^^^^^^^

The 128 buffer rows are allocated circularly from a row pointer, and freed in the same order with their entries. A store takes 4 rows, an indexed store 8 and a segment store 4 per field. A unit-stride or strided store keeps register beat b in row b. An indexed store keeps data beat b in row 2b and index beat b in row 2b + 1, so that a data row and its index row always lie in opposite banks. A segment store's rows are written by the transposer in memory order. Segment stores are kept in a small queue, in order, to give each transposer row its buffer row.

Source beats
^^^^^^^^^^^^

When an operation transfers at edge n, its beats are requested in cycles n, n + 1 and so on, in the order of the interface manual. The request register takes the first request (beat 0 of ``issue_vd`` for a store, of ``issue_vs`` for an indexed load) straight from the issue port at edge n, together with the first routing tag. The following requests come from a count of beats left and a copy of the operation's registers and row, made at the same edge. An operation with k beats therefore holds ``issue_ready`` low in cycles n to n + k - 2, and a stream of unit-stride stores transfers one every four cycles. ``rf_rd_data`` is registered at the port, so a beat requested in cycle m appears on ``src_*`` in cycle m + 3 with the routing tag that followed its request:

====================  ===========================================================
Beat                  Route
====================  ===========================================================
load index beat       ``src_to_agen``
segment store beat    ``src_to_xpose``
other store beat      ``bw_valid``, written into the store data buffer that cycle or the next
====================  ===========================================================

The last beat written into the buffer sets the entry's data ready flag. For a segment store the flag is set by the row that the transposer marks last.

Sizes
^^^^^

The queue holds 16 entries of 222 bits of fields each. Synthesis at the slow corner gives about 12,500 cells, 4,770 of them registers, and meets 1,111 ps with the issue ports budgeted at 500 ps, the register-file ports at 445 ps and the internal ports at 300 ps (estimate, without layout). The range check into ``issue_ready`` is the closest internal path.
