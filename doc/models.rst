Protocol models
===============

The lane caches, the edge stores, the AXI4 read master and the invalidate
and flush sequencer are checked in two Murphi models before their RTL is
written. ``model/murphi/messages.m`` holds the messages between two lanes
and the top. ``model/murphi/lookup.m`` holds one lane's lookup pipeline
cycle by cycle. Both are explicit-state models for rumur, small enough for
every state to be visited.

Running the models
------------------

You run both models with ``make model`` from the top of the checkout, or
with ``make -C model/murphi``. Each model is translated by rumur, compiled
with ``cc -O2 -mcx16`` and run on 2 threads under a limit of 300 seconds.
The target prints one verdict line for each model and fails if a model
finds an error, fails to build or runs past the limit. Logs are written to
``build/murphi``. The models are not part of CI.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``all``
     - builds and runs both models, prints ``PASS``, ``FAIL`` or ``TIMEOUT`` with the state count and run time
   * - ``faults``
     - builds every planted fault listed in ``FAULTS`` and fails unless each of them is found
   * - ``clean``
     - removes the generated verifiers and logs

A planted fault is selected by the constant ``FAULT`` at the top of each
model, which is 0 in the committed files. The ``faults`` target copies the
model with another value into ``build/murphi`` and runs the copy.

Results
-------

Run on 2 threads, rumur v2025.02.02:

.. list-table::
   :header-rows: 1

   * - model
     - verdict
     - states
     - rules fired
     - time
   * - ``messages``
     - no error
     - 5,814,874
     - 31,018,175
     - 83 s
   * - ``lookup``
     - no error
     - 514,345
     - 4,339,963
     - 48 s

Neither model finds an error in the design as it is specified. Every
planted fault below is found, most of them within 3 seconds and the
deadlock of the lookup model, which needs the liveness check, in 49 seconds.

Message model
-------------

The message model holds two lanes, each with its own queue, line slots,
hold register and edge store, the AXI4 read master, a memory and the
sequencer. Each step of the model is one message or one handshake, so any
interleaving of the agents is explored. A message that the receiving state
does not expect stops the run with an assertion.

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - size
   * - lanes
     - 2, symmetric
   * - line slots per lane
     - 2 (direct mapped, three line addresses, row ``r`` of a request reads slot ``r``)
   * - queue depth
     - 2
   * - rows per request
     - 2, one line per row
   * - beats per line read
     - 2
   * - edge stores
     - one per lane, one segment, one edge word address
   * - outstanding reads
     - 2, shared by the four IDs
   * - picture age
     - 0 to 2, saturating

A request is either a cache request for two lines or an edge request for one
edge word. The lookahead pins a line that is present or pending, or takes a
free slot and raises a miss, and waits when the slot is pinned for another
line. The row stream returns the head request's rows once its lines are
valid, and releases each pin as it reads. The read master issues lane and
edge-store misses under the shared limit, with one ID for each requester.
The memory returns reads in any order across IDs and in order within an
ID, and a line read may interleave its beats with those of other IDs.

The picture is modelled as an age. Data takes age 0 when memory accepts the
read, and the clear of an invalidate adds one to every age in the engine,
so that data of the current picture is always age 0. A request carries the
age of the picture at its acceptance and ages with it. A row checks that its
line or edge word has the request's age. A register reset makes every age in
the engine the oldest, and reads issued while ``STATUS.flushing`` is high are
the oldest too, because their sample values are left open. Rows of requests
in flight across a register reset are checked for their number and order
only.

The model checks that:

* every row reads a line or edge word of its request's picture, so a request
  accepted after an invalidate's response never reads older data, and one
  accepted before sees the old picture;
* a fill beat lands only in a slot that is pending for that line, and an
  edge word only in an edge store and hold register that asked for it;
* rows of each request come in order and a request returns exactly its rows;
* ``ctl_clear`` reaches a lane only while it is idle, and an edge store only
  with no read in flight;
* no more reads are outstanding than the limit, and a pending slot is always
  pinned;
* every state other than the idle one has a step of the engine or the memory
  left (the invariant ``no deadlock``).

The environment may write ``CTRL.invalidate`` again as soon as the B
response is taken, so two invalidates in a row are covered. It may apply a
register reset in any state in which ``CTRL.enable`` is set, and set the
enable bit again afterwards.

Lookup model
------------

The lookup model is one lane, clocked. One rule firing is one cycle, and its
parameters choose the inputs of the cycle: a dispatched request of any of 8
kinds or none, a fill beat for either slot or none, and ``row_ready``.
Every register is read as it was at the start of the cycle.

.. list-table:: Pipeline as modelled
   :header-rows: 1

   * - stage
     - in a cycle
   * - queue
     - takes the dispatched request at the end of the cycle; the head leaves in the cycle of its last row read
   * - tag port
     - writes last cycle's allocation, or else reads the line after the one being compared (or the first line not looked up); the address comes from registers only
   * - compare
     - checks last cycle's read against valid, pending and pins; hits pin the slot, misses take a slot with no pins and no pending fill and register the tag write; otherwise the line is read again next cycle
   * - fill
     - a beat for a pending slot goes into a write buffer of 2 words
   * - bank
     - a full write buffer writes, else the row stream reads, else the buffer writes; the line becomes valid when its last word is written
   * - capture
     - takes the bank read of last cycle, always, and releases its pin
   * - output
     - a skid buffer of 2 rows; a bank read is issued only while the rows held and the read in flight number fewer than 2

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - size
   * - queue depth
     - 3
   * - line slots
     - 2, two tags each
   * - rows per request
     - 2, one line per row, the two lines on different slots in either order
   * - beats per line
     - 2
   * - write buffer
     - 2 words
   * - skid buffer
     - 2 rows

The model checks that a hit is only taken on a slot that holds the line,
that the row stream reads only a valid slot owned by the line that it
expects, that the captured bank data is the whole line and was written
after the last ``ctl_clear``, that no fill word is written to a slot that is
not pending, that pins never overflow or underflow and always equal the
lines held by queued requests and the read being captured, that neither
buffer overflows, and that rows leave in order. A rumur liveness property
checks that the idle state can be reached from every state, which covers
deadlock and a retry that never ends. ``ctl_clear`` is applied only while
the lane is idle.

What the models leave out
-------------------------

The message model was cut down to finish within the limit. It has one edge
word address per lane, so edge segment replacement is not modelled. With two
edge addresses it had not finished after 300 seconds and 23 million states,
and with two edge addresses and one beat per line it took 241 seconds for
16.9 million states. Its deadlock check is an invariant over the enabled
steps, because rumur's liveness check had not finished after 150 seconds on
an earlier, smaller form of the model. It leaves out the dispatcher pipeline and the credit
return delay, the bounds table, plane-3 requests, the core reset, AXI4
error responses, multi-word edge requests and the AXI4-Lite channels other
than the invalidate write and its response.

The lookup model leaves out the edge path and the hold register, the merge
stages (folded into the skid buffer), the miss handshake (a miss may be
answered from the cycle after its allocation, earlier than the top can),
the fill order (a beat may arrive for any pending slot in any order, which
includes the in-order return per ID) and the four banks (one bank resource
stands for all four). A row reads one line where the RTL reads up to two.

Rules for the RTL
-----------------

The documents did not settle the following points. The models hold them,
and the RTL must follow them.

#. The drain of an invalidate or a flush ends only when every lane reports
   ``ctl_idle``, every edge store is idle, the dispatcher is empty and no
   AXI4 read is outstanding. ``ctl_clear`` then reaches every lane and edge
   store in one cycle, and the B response (or the fall of
   ``STATUS.flushing``) comes no earlier than the cycle after it.
   ``req_ready`` stays low until then.
#. ``ctl_idle`` is high only with the queue empty, no tag read or write in
   flight, the write buffers empty, no bank read, row or skid entry held, no
   pending slot, every pin count zero and no edge request outstanding.
#. The read master routes each R beat by the head of the FIFO kept for its
   ``axi_rid``, never by the global issue order, and frees the outstanding
   count on the last counted beat.
#. A fill beat is accepted only for a pending slot. A line becomes valid in
   the cycle in which its last word is written into the bank from the write
   buffer, not when its last beat arrives.
#. The tag port gives the allocation write priority. The write is issued in
   the cycle after the compare that decided it, and the read address comes
   from registers only: the line after the one being compared, or the first
   line not yet looked up. A compare that stalls drops the read issued
   behind it, and the stalled line is read again.
#. The compare takes valid, pending and pins from the registers and the tag
   from the SRAM, except when the tag write register holds a write to the
   same slot in that cycle, whose tag it must use instead. A read of slot
   ``s`` issued in the cycle in which an earlier compare allocates ``s``
   returns the old tag, and without this bypass the next line takes a false
   hit (fault 1 below). Re-reading the line instead is also correct but
   costs a cycle on every such pair.
#. A hit is a tag match on a slot that is valid or pending, and it adds one
   pin. A slot is allocated only with zero pins and no pending fill. The
   lookahead stays in order, so a later request never passes a stalled one.
   The pin count needs values 0 to ``LANE_QUEUE_DEPTH``, because the lines
   of one request lie on different slots.
#. A pin is released in the cycle in which the bank data of the last row
   that reads the line is captured. Bank data is captured in the cycle after
   every read, whatever ``row_ready`` does.
#. The bank goes to the write buffer when the buffer is full, else to the row
   stream, and the buffer writes in every cycle without a row read.
#. A bank read is issued only while the rows held in the skid buffer plus the
   read not yet captured number fewer than the skid depth.
#. A queue entry, and its credit, is freed in the cycle of its last row's
   bank read. An edge request is sent for the oldest queued edge request not
   yet sent, only while a hold register is free and every word of the
   previous edge request has arrived, and a hold register is freed with its
   request's last row. The message model has one hold register for each
   lane, so the second register of the RTL is checked only by the lane smoke
   test and the testbench.
#. The tag SRAM is not initialised. Every compare is qualified by valid or
   pending, so its content after power-up does not matter. The model starts
   the SRAM at zero, because rumur stops on a read of an undefined value, so
   a four-state simulation must confirm that no unknown tag reaches a
   decision.

Counterexamples and bench tests
-------------------------------

Each planted fault gave a counterexample, which calls for a bench test. The
design as specified gave none.

.. list-table::
   :header-rows: 1
   :widths: 8 30 32 30

   * - fault
     - planted change
     - counterexample
     - bench test
   * - messages 1
     - ``ctl_clear`` empties the lane caches but not the edge stores
     - an edge word read before the invalidate is served to a request accepted after its response
     - invalidate after an edge-store hit, change the picture, then request the same edge footprint
   * - messages 2
     - the B response is given when the drain ends and the clear follows a cycle later
     - a request accepted in the cycle after the response reads an old edge word
     - request in the first cycle after the B response, on lines and edge words held before the invalidate
   * - messages 3
     - the drain waits only for the outstanding AXI4 reads
     - ``ctl_clear`` reaches a lane with a request still queued
     - invalidate with every lane queue full and ``row_ready`` low; all old rows must come back with old data, and B only after them
   * - messages 4
     - the read master routes beats by global issue order
     - the memory answers two IDs out of order, and a beat goes to the slot of an older read of the other ID, which is not pending for that line
     - a memory model that answers out of order across IDs, with lane and edge reads interleaved
   * - lookup 1
     - the compare ignores the tag write in flight
     - line X sits in slot ``s``; a request allocates ``s`` for Y, and the next line, X on ``s``, reads the old tag and takes a false hit on Y's pending slot
     - back-to-back requests whose first line is the line that the previous request's last miss evicts from the same slot
   * - lookup 2
     - a line becomes valid when its last beat arrives
     - the slot is valid while its last word is still in the write buffer, so the row stream may read the old word; the model stops when that word is written into a slot that is no longer pending
     - rows streaming on one line while another line's last beats arrive and the write buffers are full
   * - lookup 3
     - allocation ignores the pin count
     - a queued request's pinned line is replaced and the row stream reads another line's slot
     - a full queue whose requests map different lines to one slot, with ``row_ready`` held low
   * - lookup 4
     - the bank read ignores the row being captured when it checks the skid space
     - the skid buffer overflows when ``row_ready`` falls
     - ``row_ready`` toggled at random and held low for long spells
   * - messages 5, lookup 5
     - a valid line is never replaced, only an invalid slot is allocated
     - the lookahead waits for ever on a slot that holds another valid line (the ``no deadlock`` invariant and the liveness property fail)
     - a run that maps many lines to each slot, with evictions of valid lines, which must finish

The bench must also cover two invalidates in a row with misses in flight,
a register reset with requests queued and misses in flight, and an
invalidate while ``row_ready`` is held low, whose B response must come only
after ``row_ready`` rises and the rows have drained.

One more variant was run for the record. Releasing a pin in the cycle of the
bank read, one cycle early, is not found by the lookup model (491,737 states,
no error). A slot freed that way can be allocated in the next cycle, but its
first fill word reaches the bank at least two cycles after the capture. Rule
8 keeps the release at the capture all the same, so that a transport stage
on the fill path cannot remove that margin.
