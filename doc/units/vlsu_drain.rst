vlsu_drain
~~~~~~~~~~

``vlsu_drain`` sends the stores' lines to the cache, oldest store first, and owns the cache request port. It also forms the forwarded lines that a load takes from a unit-stride store. The parameter ``LANES`` (2 to 8, default 2) sets the number of scatter lanes.

Ports
^^^^^

=====================  ======  ==========  ==============================================================
Port                   Dir     Bits        Description
=====================  ======  ==========  ==============================================================
``clk``                in      1           core clock
``rst_n``              in      1           synchronized core reset, active low
``scan_en``            in      1           test enable of the clock gates
``ctrl_coalesce_en``   in      1           ``CTRL.COALESCE_EN``
``st_valid``           in      1           oldest undrained store, see ``vlsu_lsq``
``st_kind``            in      2
``st_ew``              in      2
``st_nf``              in      3
``st_vl``              in      9
``st_base``            in      48
``st_stride``          in      48
``st_row``             in      7
``st_entry``           in      4
``st_take``            out     1           the store is taken
``st_done``            out     1           the store's last line is at the request port
``st_done_entry``      out     4           its entry
``dr_valid``           out     2           buffer read of each bank
``dr_addr``            out     2 x 6       macro address in each bank
``dr_ready``           in      1           the read is granted
``rd_data``            in      2 x 512     buffer read data
``lreq_*``             in/out              load line requests, see the microarchitecture manual
``fwd_valid``          in      1           form line ``fwd_line`` of entry ``fwd_entry`` into slot ``fwd_slot``
``fwd_ready``          out     1           the request is taken
``fwd_line``           in      42
``fwd_slot``           in      2
``fwd_entry``          in      4           queue entry of the store, held with the request
``rows_ready``         in      16          the rows of each queue entry are written, from the queue
``fwd_base``           in      48          entry fields looked up by the queue
``fwd_vl``             in      9
``fwd_ew``             in      2
``fwd_row``            in      7
``fwd_wr_valid``       out     1           forward slot write, not registered here
``fwd_wr_slot``        out     2
``fwd_wr_data``        out     512
``fwd_wr_mask``        out     64
``dc_req_*``           in/out              cache request channel of the interface manual, registered
``ev_load_line``       out     1           a load line was sent
``ev_store_line``      out     1           a store line was sent
=====================  ======  ==========  ==============================================================

Store sequence
^^^^^^^^^^^^^^

The drain takes the next store from the queue while it still sends the current one, and starts it in the cycle after the current store's last line is launched, so stores follow each other with no gap. A store with ``st_valid`` has its rows written and no older load left that has line requests to send.

Unit-stride and segment stores
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A unit-stride store covers ``len = vl * w`` bytes from ``base``, and a segment store ``vl * nf * w`` bytes. Row k of either holds the bytes from ``base + 64k``. With ``o`` = ``base`` modulo 64, the store has ``L = (o + len - 1) / 64 + 1`` lines and ``ceil(len / 64)`` rows. Line j takes its bytes at offsets ``o`` and above from row j, rotated left by ``o`` bytes, and its bytes below ``o`` from row j - 1 rotated the same way. One line is launched per cycle, each with the read of its row. The last line of a store with ``L`` above its row count reads no row.

================  ==========================================================================
Stage             Work
================  ==========================================================================
launch            read request to the buffer, credit check
P1                macro read
P2                row registered in the buffer, rotation by 32, 16 and 8 bytes, byte mask
P3                rotation by 4, 2 and 1 bytes, bytes below ``o`` from the previous row
port              request registers
================  ==========================================================================

The byte mask of line j covers offsets ``o`` and above in the first line, up to offset ``(o + len - 1)`` modulo 64 in the last line, and every byte in between.

Strided and indexed stores
^^^^^^^^^^^^^^^^^^^^^^^^^^

Element i of a strided store is written at ``base + i * stride``, and of an indexed store at ``base + zext(index[i])``. The data and index rows of one register beat are read in one cycle from both banks and stay in the buffer's output registers while their elements are sent. Each line request then takes two cycles. In the first, the addresses of elements i to i + ``LANES`` - 1 are formed and registered. In the second, a group is chosen and placed into the line:

* The group starts at element i and takes the following elements while each lies in the same register beat and in the same line as element i, up to ``LANES`` elements.
* With ``COALESCE_EN`` low, the group is element i alone.
* An element that crosses a line boundary is sent alone, its lower bytes in one line request and its upper bytes in the next.
* Where two elements of a group write one byte, the element with the higher index wins.

A line is placed by one insertion lane per element: the element is taken from its row at byte ``(i * w)`` modulo 64 and moved to its offset in the line.

Forwarded lines
^^^^^^^^^^^^^^^

A forward request is taken when the former is idle. Its load can be dispatched before the store's last rows are written, so the former holds the line until ``rows_ready`` of the request's entry is high. The line's distance j from the store's first line gives the rows j - 1 and j, which lie in opposite banks and are read together. In P2 the bytes below ``64 - o`` come from row j and the rest from row j - 1, and the result takes the same two rotation stages as a store line. It leaves P3 on ``fwd_wr_*`` instead of the request port, with the store's bytes in that line as the mask. A line outside the store gives an empty mask. Forward reads go ahead of store reads, except while a strided or indexed store holds its rows in the buffer's output registers.

Request port
^^^^^^^^^^^^

The port registers ``dc_req_*``. Store bytes outside the mask and the data of a load request are sent as zero. A load request from the address generator takes the port in any cycle in which no store line reaches it and a credit is free. The order rules already keep back every load that could see a store line out of order, so loads go first. A store line is launched only when a credit is free beyond those reserved for store lines already in flight and no load request is waiting, so it never stops once launched.

The credit count starts at ``REQ_CREDITS`` after reset, falls by one with each request and rises by one in the cycle after each cycle with ``dc_req_credit`` high. ``st_done`` is raised with the last line of a store, and the queue then marks the entry drained.

Sizes
^^^^^

Synthesis at the slow corner, with the internal ports budgeted at 300 ps, gives these figures (estimates, without layout):

==========  =======  ==========  ==============================
``LANES``   Cells    Registers   Worst path against 1,111 ps
==========  =======  ==========  ==============================
2           19,100   2,770       met
4           26,600   2,960       met
8           39,900   3,350       195 ps late, group to P3
==========  =======  ==========  ==============================
