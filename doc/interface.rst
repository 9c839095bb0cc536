Sargasso-HSC interface
======================

This document gives what is seen at the ports of ``hsc`` and in its
architectural registers. A testbench can be written from it alone. Cycle
numbers count edges of ``clk``: cycle 0 is the cycle in which a valid input is
high at its pin, and edge k ends cycle k.

Ports
-----

========================  =========  =====  ===========================================
Port                      Direction  Width  Use
========================  =========  =====  ===========================================
``clk``                   in         1      core clock, 900 MHz; scan shift 100 MHz
``rst_n``                 in         1      reset, active low, asynchronous assertion
``req_valid``             in         1      request message present
``req_data``              in         144    request message
``req_credit``            out        1      one request queue entry returned
``rsp_valid``             in         1      response message present
``rsp_data``              in         144    response message
``rsp_credit``            out        1      one response queue entry returned
``dsp_valid``             out        1      dispatch present
``dsp_data``              out        224    dispatch
``dsp_ready``             in         1      handler engines take the dispatch
``cpl_valid``             in         1      completion present
``cpl_data``              in         80     completion
``cpl_credit``            out        1      one completion queue entry returned
``scan_en``               in         1      scan shift enable; low in functional mode
``scan_in``               in         8      scan chain inputs
``scan_out``              out        8      scan chain outputs
========================  =========  =====  ===========================================

Every input is sampled on the rising edge of ``clk``. Every output comes
straight from a register. ``scan_en`` must be low whenever functional
traffic runs. In the RTL the scan outputs are driven low. The chains are
stitched in the netlist, where each scan output shows the last register of
its chain. In functional mode that register holds data, so the scan
outputs are not defined there.

Credits
-------

The request, response and completion channels are credit based. The
sender keeps a count for each channel, starting at zero. A one-cycle pulse
on ``req_credit``, ``rsp_credit`` or ``cpl_credit`` adds one to that count. A
sender may raise ``req_valid`` (``rsp_valid``, ``cpl_valid``) in a cycle
only while its count is above zero, and each such cycle takes one from the
count. The block never refuses a message that was sent with a credit, and
it holds no ``ready`` signal on these channels.

========================  ==============  =================================
Channel                   Queue entries   Credits returned after reset
========================  ==============  =================================
Request                   8               8
Response                  8               8
Completion                4               4
========================  ==============  =================================

A credit is returned, one pulse for each entry, once the message has left
its queue. A request or response leaves its queue when it issues, and its
credit pulse comes two or more cycles later. Credit pulses of one channel
come at most one a cycle. A pulse may be used in the cycle in which it is
high.

Message formats
---------------

Ingress message, 144 bits, on ``req_data`` and ``rsp_data``:

==========  ==================  =============================================
Bits        Field               Use
==========  ==================  =============================================
[143:138]   opcode              passed to the handler engines; 6'h3F on the
                                request channel is a configuration write
[137:134]   source node
[133:128]   source tag
[127:88]    line address        40 bits
[87:0]      message data        passed through
==========  ==================  =============================================

The line address selects the state-cache set with bits [5:0]. It selects
the directory bank with bits [1:0] and the word in that bank with bits
[9:2]. The directory tag is bits [39:10].

Dispatch, 224 bits, on ``dsp_data``:

==========  ==================  =============================================
Bits        Field               Use
==========  ==================  =============================================
[223:222]   kind                0 new, 1 woken, 2 response, 3 victim
[221:215]   table index         the entry that holds the message
[214:187]   directory result    see below
[186:180]   active index        for a response: the line's active entry;
                                zero for other kinds
[179:36]    message             the 144-bit message as received
[35]        active valid        for a response: the line was busy; zero
                                for other kinds
[34:27]     error count         the double-error count (see registers)
[26:0]      spare               zero
==========  ==================  =============================================

Directory result, 28 bits (bit 27 is ``dsp_data[214]``):

==========  ==================  =============================================
Bits        Field               Use
==========  ==================  =============================================
[27]        hit                 the line has a directory entry
[26]        way                 which of the word's two entries; zero when
                                the entry came from the write buffer
[25:24]     stable state        0 uncached, 1 shared, 2 exclusive, 3 owned
[23:8]      presence            one bit for each of 16 nodes
[7:4]       owner               node number
[3:2]       ECC status          0 clean, 1 single error corrected,
                                2 double error detected
[1:0]       spare               zero
==========  ==================  =============================================

With hit low, the way, state, presence and owner fields are zero.

Completion, 80 bits, on ``cpl_data``:

==========  ==================  =============================================
Bits        Field               Use
==========  ==================  =============================================
[79:78]     kind                0 update, 1 release; 2 and 3 are not sent
[77:71]     table index         the entry that completes
[70:31]     line address        the entry's line
[30:29]     stable state        the line's directory entry after the
[28:13]     presence            transaction
[12:9]      owner
[8:0]       spare               ignored
==========  ==================  =============================================

Normal operation
----------------

Every message is accepted in cycle 0, the cycle in which its valid input
is high. The block issues one message a cycle, from the response queue
ahead of the request queue. Each issued message except a configuration
write takes an entry of the pending-transaction table. The table index is
chosen freely among the free entries, and no index is in use twice.
``ENTRIES`` entries exist. A request takes an entry only while more than 8
are free, so that the last 8 serve responses and victims.

A line is busy while one of its transactions is active, that is, from the
busy stage of the transaction's message until its completion. Each state-cache
set holds at most four busy lines. The messages of a line are dispatched as
follows.

* A request to an idle line is dispatched as ``new``, with the directory
  result of its line. Its line is busy until its completion.
* A request to a busy line joins that line's wait chain. When the active
  transaction completes, the oldest waiter is dispatched as ``woken`` and
  becomes the active transaction. Its directory result is the completion's
  entry: hit is 1 when the completion's stable state is not 0, way and ECC
  status are 0.
* A request to an idle line whose set already has four busy lines is
  parked. A request to any line of a set that has parked requests is
  parked too, even when its line is busy, so that no request overtakes an
  older parked request of its line. Each completion of a transaction of
  the set (a wake or a line going idle) lets the oldest parked request of
  the set issue again. It then behaves as a new request would, except that
  it ignores its own list, and one that finds the set still full for its
  idle line is parked again at the head of the list. Requests to other
  sets and responses keep issuing meanwhile.
* A victim takes a free way of its set at once, ahead of parked requests.
  When the set is full it is parked at the head of the set's list.
* A response never waits for a line. It is dispatched as ``response``.
  When its line is busy, active valid is 1 and active index names the
  active entry. When the line is idle, active valid and active index are
  0. Its directory result shows every completion of its line that takes
  effect in or before its busy stage. The response's table entry is free
  again once its payload has been read for the output register, so its
  index may appear in a later dispatch before the response itself is taken.
* A completion of entry t frees t. When t's line has a waiter, the oldest
  is woken. Otherwise the line becomes idle. A completion leaves its queue
  two cycles before its credit pulse and takes effect in the cycle after
  it leaves. A response to its line that is accepted four or more cycles
  before the credit pulse names t as the active entry, and one accepted
  later names the woken entry or finds the line idle. A response that
  waits at issue counts as accepted later by the cycles that it waits.

Requests of one line are dispatched in the order in which they were
accepted. Dispatches that wait together go out in the order of their busy
stages. A message's busy stage is its cycle 3 when it issues at once, and
later by the cycles that it waits at issue. A woken message's busy stage is
the cycle before its completion's credit pulse, and a message whose busy
stage falls in the same cycle goes first. Without a wait at issue, a
message accepted four or more cycles before the completion's credit pulse
therefore goes ahead of the woken message, and one accepted later goes
after it.

The handler engines return exactly one completion for each ``new``,
``woken`` and ``victim`` dispatch, naming its table index and line, at the
earliest in the cycle after the dispatch is taken (``dsp_valid`` and
``dsp_ready`` high). They send none for a response.

Directory
---------

The directory holds up to two entries in each of the 1,024 words (4 banks
of 256), 2,048 lines in all. An update completion writes its entry for its
line: an existing entry of the line is replaced, else a free slot of the
word is taken, slot 0 first, where an empty slot and a slot with a
double-bit error both count as free. A stable state of 0 removes the
line's entry. A release
writes nothing, with the exception given under victims.

When an update finds both slots of its word taken by other lines, the slot
written less recently is evicted. The evicted line's fate is decided a few
cycles later, when its victim reaches the busy stage:

* If the evicted line is idle then and no completion of that line came
  after the eviction, it is dispatched as ``victim`` with a table entry of
  its own. Its message field holds opcode 0, source node and tag 0, the
  evicted line's address and zero data. Its directory result is the
  evicted entry (hit 1) with the slot that it was evicted from as way, and
  the ECC status of the word as the evicting update read it. The line is busy until the victim's completion, so requests to
  it chain behind the victim and responses name the victim's entry.
* Otherwise no victim is dispatched and the line's entry counts as
  dropped. The first completion of the line after the eviction, release
  or update, then writes its entry as an update does, and a later release
  of the line writes nothing.

A completion of the evicted line that leaves its queue in or after the
cycle in which the victim issues comes after the eviction. The eviction
is made a few cycles after the evicting update leaves its queue, so a
completion that leaves its queue just behind the update may come before
it.

Between the eviction and that decision a request of the line still finds
the evicted entry, while a response may show either the evicted entry or
a miss. A victim whose set is full is parked at the head of the set's
list, and requests of its line park behind it.

An update with stable state 0 for a line that has no entry changes no
entry and evicts nothing. Every update rewrites its whole word, so a
single-bit error in the word's other entry is corrected in the array and
an entry with a double-bit error is cleared, after which it reads as empty
with clean ECC status.

Updates of one bank are applied in the order of their completions. The hit,
stable state, presence and owner fields of a ``new`` dispatch reflect every
earlier completion of its own line. Its way and ECC status fields may show
the word before or after updates of other lines of the same word that are
still waiting in the write buffer.

Updates of different banks pass each other. When lookups take one bank in
every cycle, an update of that bank waits for a free cycle of its bank twice,
once to read its word and once to write it, and the block reserves the bank
when the update has waited 8 cycles. Updates of the other banks are held
only while the write waits, so each update of the busy bank delays their
completions by 10 cycles at most.

Each entry is stored with 7 SEC-DED check bits. A single-bit error is
corrected before use, and the ECC status of the result reads 1. A
double-bit error makes that entry count as absent (it neither matches nor
holds a slot), the ECC status reads 2 and the error count rises by one.
Every message except a victim and a configuration write makes one lookup
when it issues, a parked request again when it is issued again.
The ECC status is the worse of the two entries of the word that was read.

Configuration
-------------

A message on the request channel with opcode 6'h3F is a configuration
write. It takes no table entry, is not dispatched, and returns its credit
like any request. Its data field names a register in bits [87:80] and
gives the value in bits [63:0]. A write to any other address is ignored.

=======  =============  ===========================================================
Address  Register       Use
=======  =============  ===========================================================
8'h00    ECC_INJECT     bits [1:0]: 1 flips bit 0, 2 or 3 flips bits 0 and 1, of
                        the stored codeword of the entry written by the next
                        directory update; cleared once applied; reset 0
8'h01    ERROR_CLEAR    a write clears the error count; a clear and a
                        count on one edge leave it at zero
(none)   error count    8 bits, saturates at 255, counts lookups that found a
                        double-bit error; shown in every dispatch; reset 0
=======  =============  ===========================================================

A configuration write takes effect two cycles after it issues, which is
its cycle 3 when the request queue is empty. It issues in order with the
requests, so every request accepted after it sees it. A response accepted
after it can issue before it and may not see it. ECC_INJECT applies to the
next update that writes or removes an entry. An update of stable state 0
for a line that has no entry leaves it armed. Updates of different
banks are merged in any order, so a test that must corrupt one chosen
entry sends the configuration write while no update is waiting and then
sends that entry's completion.

Dispatch handshake
------------------

``dsp_valid`` and ``dsp_data`` come from the output register. A dispatch is
taken on an edge where both ``dsp_valid`` and ``dsp_ready`` are high. While
``dsp_valid`` is high and ``dsp_ready`` low, ``dsp_data`` holds. While
``dsp_valid`` is low, ``dsp_data`` keeps the dispatch that was taken last, so
the bus does not toggle between dispatches. After a reset its value is not
defined until the first dispatch, and you must not use it then. The block
keeps accepting messages and completions while ``dsp_ready`` is low until
its credits run out. A completion whose entry has a waiter needs room for
the woken dispatch before it leaves its queue, and later completions wait
behind it. The handler engines must therefore never make ``dsp_ready``
wait for a completion credit, and must take dispatches within a bounded
time while they hold completions that they cannot send.

Latencies
---------

Both are counted at the ports, with ``dsp_ready`` high:

==============================================  ========  =====
Path                                            Cycles    Bound
==============================================  ========  =====
message at ``req_valid`` or ``rsp_valid`` to    6         7
``dsp_valid``, line idle or response
completion at ``cpl_valid`` to ``dsp_valid``    5         6
of the woken message
==============================================  ========  =====

The figures hold for a message that meets at most one older dispatch at
the dispatch stage. The bounds are missed in these cases:

* a burst that asks for more than one dispatch a cycle, which delays the
  younger messages and stops issue until the backlog has cleared, and
  traffic that goes on at one message a cycle behind such a backlog;
* a message that issues behind a victim, a replay, a configuration write or
  a directory bank reservation, each of which takes the issue cycle first;
* a completion that waits for room in its bank's update queue;
* a message or woken message whose dispatch waits while a parked request
  that has waited 8 cycles reads its line from the payload macros, which
  the dispatch queue cannot read in that cycle.

Parked requests wait for a completion of their set, and victims and
configuration writes have no bound. The testbench measures each case in a
burst against a stream of one message a cycle, and the workload run sends
a message whenever it holds a credit, with ``dsp_ready`` high, up to cycle
12,000:

==========================================================  ======================
Case                                                        Worst latency (cycles)
==========================================================  ======================
two victims issued back to back                             8
one replay, its payload read and its issue                  8
two configuration writes beside responses                   10
one bank reservation among lookups of the bank              8
completion with a waiter behind two updates of its bank     16 (woken message)
replay payload read alone, message and woken message        7 and 6
four wakes in a request stream, message and woken message   10 and 9
workload, message (a parked request) and woken message      47 and 24
==========================================================  ======================

Reset
-----

``rst_n`` resets the whole block, which has one clock, and ``clk`` must run
while it is low. From the second edge after ``rst_n`` falls, and after it
rises, the block drives every valid and credit output low, and it takes no
message or completion. The first edge can still load normal values when
``rst_n`` falls shortly before it, so a credit pulse or a dispatch can show
in the next cycle, and a message or completion sent in the cycle in which
``rst_n`` fell can be taken and then lost. The block then writes zero to
every state-cache set and every directory word, which takes 260 cycles or
less, and then returns its full credit on each channel, one pulse a cycle.
Every message, completion and dispatch in flight when ``rst_n`` fell is
lost, and the directory is empty. From the fall of ``rst_n`` until the
reset's credits, the sender and the handler engines must ignore credit
pulses and dispatches. The sender counts the reset's credits from zero,
and the handler engines drop every transaction that they hold.

The sweep always takes the same time. Counting the cycle in which ``rst_n``
rises as cycle 0, the first credit pulse of each channel is high in cycle
259, so blocks that leave reset together return their credits in the same
cycle.
