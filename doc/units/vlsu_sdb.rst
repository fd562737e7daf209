vlsu_sdb
~~~~~~~~

``vlsu_sdb`` is the store data buffer: 128 rows of 512 bits in four ``vlsu_sram_sdb`` macros. Bank 0 holds the even rows in macros 0 (bits 0 to 255) and 1 (bits 256 to 511), and bank 1 holds the odd rows in macros 2 and 3. A row's bank is bit 0 of its number and its macro address is bits 6 to 1. Each bank serves one write or one read per cycle.

Ports
^^^^^

=====================  =====  ==========  ==============================================================
Port                   Dir    Bits        Description
=====================  =====  ==========  ==============================================================
``clk``                in     1           core clock
``rst_n``              in     1           synchronized core reset, active low
``scan_en``            in     1           test enable of the clock gates
``bw_valid``           in     1           register beat write, never refused
``bw_row``             in     7           row of the beat
``bw_data``            in     512         beat data (``src_data`` of the queue)
``xs_row_valid``       in     1           transposer row write
``xs_row_ready``       out    1           the row is written this cycle
``xs_row_addr``        in     7           row number, from the queue
``xs_row_data``        in     512         row data
``dr_valid``           in     2           drain read of bank 0 and of bank 1
``dr_addr``            in     2 x 6       macro address in each bank
``dr_ready``           out    1           every requested bank is read this cycle
``rd_data``            out    2 x 512     read data of each bank
=====================  =====  ==========  ==============================================================

Arbitration
^^^^^^^^^^^

A register beat cannot be refused, because its latency from the register-file request is fixed. It can wait one cycle in a skid register of 519 bits (row and data). Each bank is given to one request per cycle, in this order:

#. The beat in the skid.
#. A transposer row write, which otherwise waits with ``xs_row_ready`` low.
#. A drain read. A drain read of two banks is granted only when both are free.
#. The register beat arriving in this cycle. If its bank is taken, it goes into the skid.

The skid is always emptied in the cycle after it is loaded, so it can take the next beat in that same cycle. ``xs_row_ready`` depends only on the skid, and ``dr_ready`` only on the skid and the transposer row, so neither waits on the other requests. The grant is combinational, and the macro inputs are driven in the cycle of the grant. A drain read that loses is repeated by the drain in the next cycle.

Register beats come one row per cycle in row order, and so do the drain's reads of a unit-stride or segment store, so each stream alternates banks. When a beat meets a read or a transposer row on its bank, it and the beats behind it are written one cycle late, on the bank that the read left, and the drain keeps one row per cycle. A store whose base is not line-aligned has one more line than rows, so its drain reads leave one cycle free per store, in which the skid catches up. A skidded beat is written one cycle after its store may be marked ready. A read of that row in the same cycle cannot be granted, because the skid takes its bank first.

Read data
^^^^^^^^^

A read granted in cycle t is done by the macro at edge t + 1, and the macro output is registered beside the macros at edge t + 2. ``rd_data`` of a bank therefore holds the row in cycle t + 2 and keeps it until the next read of that bank. The drain relies on this to keep a scatter store's data and index rows in place while it forms their lines. A write leaves ``rd_data`` unchanged. The two output registers and the skid are behind clock gates that open in the cycle after a read and in the cycle of a skid load.

Sizes
^^^^^

Synthesis at the slow corner gives about 5,200 cells, of them 1,024 output registers and 519 skid registers, besides the four macros (estimate, typical-only macro view).
