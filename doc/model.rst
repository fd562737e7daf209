Protocol models
===============

The load-store ordering of Springsnail-VLSU is checked by two Murphi models in ``model/``. The message model (``messages.m``) covers the channels between the unit and the L1 data cache. The queue model (``queue.m``) covers the load-store queue pipeline one clock cycle at a time. Both are explicit-state models at the smallest size at which requests meet on one line or byte. ``make model`` generates each verifier with rumur, compiles it with ``cc -O2 -mcx16``, runs it on 4 threads and fails on any error, and also on a run longer than 300 s. It runs outside CI. A model that needs more than 300 s is cut down, and the parts it leaves out are listed below.

Message model
-------------

The unit sends load lines with a tag and store lines with data, one request credit each. The cache takes requests into a buffer of ``REQ_CREDITS`` entries, works on one line in request order and on different lines in any order, and returns load lines in request order with the tag echoed, spending one response credit each. The unit holds ``RSP_CREDITS`` responses and returns a credit when it frees one. Every message and credit in flight is a separate step, so any arrival order that the channels allow is reached. The unit's choice of requests is free: any load or store line to any line address, whenever it has a credit and a free tag.

``rst_n`` can fall in any state. It resets both sides at once and marks every message in flight as stale. The cache and the unit then leave reset separately.

=====================  ==========  ==============================================
Size                   Model       Unit
=====================  ==========  ==============================================
``REQ_CREDITS``        2           8
``RSP_CREDITS``        2           4
load tags              2           64
line addresses         2           2^42
line data              3 values    512 bits with a byte mask
=====================  ==========  ==============================================

A message that its receiver does not expect is an error. These are the errors:

* a request that reaches a full cache buffer (request credit overdrawn);
* a response that reaches a full unit buffer (response credit overdrawn);
* a credit that would take a count above its reset value;
* a response with no load outstanding, or with a tag other than the oldest outstanding load's;
* a response whose data differ from the last store line sent to that line before the load;
* a request, response or credit that reaches a side in reset, other than a stale one;
* a stale message that reaches a side out of reset.

Outside reset, the credits in the counter, in flight and held by the receiver add up to ``REQ_CREDITS`` and ``RSP_CREDITS``. From every state, a state with no load outstanding and one with every credit home can be reached.

Queue model
-----------

One rule firing is one clock cycle, and every register is computed from the values of the previous cycle. The model has the issue register, the store queue with its byte ranges, kinds, data rows, sent lines, older-load counts and forward references, the address generator's load, and the request port. In each cycle the environment chooses whether an operation is offered and which, whether the request port has a credit, whether the next store's data rows arrive in the store data buffer, and whether the address generator holds back its next request.

* A load in the issue register is checked in that cycle against every valid entry. With no overlap it dispatches. With one overlapping entry, of kind unit-stride, it dispatches with a forward from that entry. Otherwise it waits in the issue register.
* A forwarding load forms each line that the store touches into a forward slot, then sends that line's request. A load sends its lines in address order, one per cycle.
* The request port sends one line per cycle, a load line ahead of a store line. A store line comes from the oldest entry, after its rows are written and once every older load has sent all its line requests.
* The oldest entry is freed at the edge at which its last line is sent, or later, once no load forwards from it.
* A store is accepted only when an entry is free, counting a store in the issue register.

The cache is taken as answering a load line with the bytes written by every store line sent before it, which is what per-line request order gives. The forward merge and the cache's bytes are checked when each line request is sent.

==============================  ==========================================  ==============================
Size                            Model                                       Unit
==============================  ==========================================  ==============================
queue entries                   2                                           16
loads in the address generator  1                                           several
address space                   3 bytes (line 0 holds bytes 0 and 1,        2^48 bytes, 64-byte lines
                                line 1 holds byte 2)
store shapes                    unit-stride on any contiguous bytes, other  four kinds, any layout
                                kinds on any byte set
load shapes                     any byte set                                four kinds, any layout
``FORWARD_EN``                  1                                           0 or 1
==============================  ==========================================  ==============================

Values are kept for one byte per start state, and each of the three start states watches another byte. Every byte is handled alike, so a wrong value on any byte shows in one of them. Stores that write the watched byte write 1 and 2 in turn, and memory starts at 0.

The checks are:

* every byte that a load reads, from the forward slot or from the cache, equals the value given by the operations in issue order;
* a load's forward entry stays valid, and its reference count equals the number of loads that forward from it, so that no entry is freed or taken again while referenced;
* whenever the queue is empty and no store is in the issue register, memory equals the issue-order value, so stores reach memory in order;
* no deadlock. Issue can stop in any cycle, after which credits and rows arrive at once. Every change from then on is progress, so a state that cannot drain stops changing, which the checker reports.

Results
-------

=============  ===========  ===========  ===========  ==========
Model          States       Rules fired  Time         Errors
=============  ===========  ===========  ===========  ==========
message        88,253       355,537      1 s          none
queue          4,311,376    69,135,608   180 s        none
=============  ===========  ===========  ===========  ==========

Both ran on 4 threads with rumur 2025.02.02. The message model was also run with 3 request credits and 3 tags (3,411,012 states, 56 s, no error), which ``make model`` does not repeat.

To show that each check can fail, each rule below was removed from a copy of the model, and the checker reported the fault named.

===============================================  ==============================================================
Rule removed                                     Result
===============================================  ==============================================================
per-line request order at the cache              a load line returns data older than the store before it
cache out of reset no later than the unit        a request reaches the cache in reset
same-edge forward keeps the entry (rule Q1)      a load takes a reference to a freed entry
forward reads wait for the rows (rule Q2)        a forward reads an unwritten row
older-load count after the edge (rule Q3)        deadlock: a store waits for a load that is done
store waits for older loads (rule Q4)            a load reads a younger store's byte from the cache
===============================================  ==============================================================

Rules
-----

Writing the models required these rules. Each is part of the specification.

Message channels

M1. The L1 data cache leaves reset no later than the unit. The unit can send a request a few cycles after its synchronized reset is released, and a request that reaches a cache still in reset is lost with its credit.

M2. No message crosses a reset. Both sides clear their channel registers while ``rst_n`` is low, and neither side leaves reset while a message that was launched toward it before ``rst_n`` fell can still arrive. ``dc_req_credit`` is ignored while the unit is in reset, as a response is, and the cache ignores ``dc_rsp_credit`` while it is in reset.

M3. A store line that was sent before ``rst_n`` fell may or may not be written. The testbench accepts either value for its bytes after the reset.

Queue pipeline

Q1. An entry is not freed at an edge at which a load dispatches with a forward from it. The load's reference counts from that edge, so the entry stays until that load's ``ld_done``.

Q2. A forward line is formed only after every data row of its store has been written into the store data buffer. A load can dispatch before that, because a store's last source beat returns two cycles after its request.

Q3. A store that enters the queue counts the loads that have not sent all their line requests after that edge. An ``ld_done`` at the same edge is not counted.

Q4. A store line waits for every older load even though load lines have priority at the request port, because the address generator can hold back a load's next request.

Q5. The request port always takes a load line ahead of a store line. No order rule requires a store line to go first, because every dispatched load is already free to pass every queued store.

Counterexamples
---------------

Two faults were found while the models were written. Each is fixed by a rule above and is replayed by a test.

Forward from an entry freed at the same edge (rule Q1). The first queue model freed the oldest entry at the edge that sent its last line whenever its reference count was zero, and a load that dispatched at that edge with a forward from it raised the count of a freed entry. The trace is four cycles long: a unit-stride store of byte 0 is accepted, it enters the queue, a load of byte 0 is accepted while the store's rows arrive, and in the next cycle the load's range check selects the store for forwarding while the request port sends the store's only line. The entry is freed, so a later store can take it and the forward reads the wrong data.

Test through the ports:

1. After reset, spend the 8 request credits on store lines to other addresses, and return no credit.
2. Issue a unit-stride store S of one line (``issue_ew`` 3, ``issue_vl`` 8, base A aligned to 64 bytes, ``issue_lo`` A, ``issue_hi`` A+63) with data D1.
3. Issue a unit-stride load L of the same bytes at the first edge n at which ``issue_ready`` is high.
4. Return one request credit so that S's line is sent in the cycle after edge n, the cycle of L's range check. The delay from ``dc_req_credit`` to ``dc_req_valid`` is internal, so the test repeats with the credit returned at each cycle from n-4 to n+2.
5. Issue stores of other data D2 to other lines until ``FULL_CYCLES`` counts, so that S's entry and rows are taken again, then return credits at once.

Expected: L writes D1 to its register, once, and ``FORWARDS`` counts one or zero.

Cache leaving reset after the unit (rule M1). With the release order free, the message model released the unit first and the unit sent a load line while the cache was still in reset.

Test through the ports: pulse ``rst_n`` low while load lines and responses are in flight. The testbench's cache model leaves reset at the edge at which ``issue_ready`` first rises. Issue a unit-stride load in that cycle. Expected: the load is answered with the data in the cache model, the unit sends at most 8 requests before the first credit returns, and no response that was in flight at the reset reaches ``rf_wr_``. The cache model asserts that no request arrives while it is in reset.

The tests for rules Q2 to Q4 are:

* Q2: a unit-stride store followed by a load of the same bytes at the earliest edge, with the cache returning credits at once. Expected: the load returns the store's data.
* Q3: a one-line load L0 of line B, then a store S of line C, with the cache returning the credit for L0's line so that L0's request leaves at the edge at which S enters the queue, then no further operation. Expected: S's line is sent.
* Q4: a unit-stride load of 4 lines at A, then a store of new data to A, with credits returned at once. Expected: the load returns the old data.

Order table
-----------

The Order table of the interface held in every case that the models reached, and no change to it is proposed. The faults were in the freeing of forwarded entries (rule Q1) and in the reset of the cache channels (rules M1 and M2).

Left out
--------

The queue model with two loads in the address generator did not finish in 300 s, so the model holds one. Forward reference counts and older-load counts therefore never exceed 1 in the model. For the same reason a load never meets an entry whose lines have all been sent but which another load still forwards from, so the model does not decide whether the range check counts such an entry. Counting it keeps its bytes in the forward path, and not counting it leaves them to the cache, which already has them. Neither choice is checked. ``FORWARD_EN`` low is left out, because it only sends a unit-stride overlap down the wait path that other overlaps already take. Neither model has the full queue depth, the row count of the store data buffer, segment and indexed element layouts, conservative ranges wider than the bytes accessed, two elements of one store on one byte, the register-file ports, or the AHB side. The queue model has no reset, and the message model has no byte masks and treats a line as one value.
