Sargasso-HSC specification
==========================

Sargasso-HSC is the handler state cache and pending-transaction table of one
directory slice in a NUMA server processor, which carries 32 such slices. The
block takes coherence messages from its mesh stop and finds out whether the
line of each message already has a transaction at the handler engines. Messages
to such a busy line wait in a chain of that line. Any other message looks its
line up in a directory cache and is dispatched to the microcoded handler
engines. When an engine finishes a transaction it returns a completion, which
carries the line's directory entry and wakes the next message of the line.

The block takes one message and issues one dispatch a cycle, and a message to
a busy line costs no bubble. At full rate, issue holds a message back only
when the directory reserves the bank of its line. The testbench's workload
sustains 999.6 messages per 1,000 cycles, and a stream that appends to and
wakes chains in one way every cycle keeps 1,000 (f3). The block is one flat
level in ASAP7, clocked by one clock at 900 MHz (1,111 ps) at the SS corner
(0.63 V, 100 C). What you see at the ports and in the configuration registers
is given in *Sargasso-HSC interface*.

==========================  =====================================================
Item                        Name
==========================  =====================================================
Level and top module        ``hsc``
Clock                       ``clk``, one domain
Reset                       ``rst_n``, active low, synchronized inside
Modes                       ``func`` (1.111 ns) and ``shift`` (scan shift, 10 ns)
Sizing parameter            ``ENTRIES``, table entries, 128 (accepted 96 to 128)
==========================  =====================================================

The table size bounds the transactions in flight. A request may take an entry
only while more than 8 are free, so at 128 entries up to 120 requests are in
flight. At one message a cycle this covers a mean time of about 120 cycles from
issue to completion. If you set ``ENTRIES`` to 96, it covers about 88 cycles.
At 128 entries synthesis gave 47,956 cells (s2), just under the planned 48,000.
The valid bits, woken bits and heads of the ways, moved into flops so that
completions no longer use the way macros' port, took it to 55,699 (s3), 16%
over the plan and well inside the 96,000 allowed. ``ENTRIES`` stays at the top
of its range, because at 96 the table would save about 3,700 cells and take
away a quarter of the transactions in flight.

Units
-----

The RTL has one module per unit. SRAMs, clock gates and the reset synchronizer
sit behind wrappers. The flops and clock gates below are counted in the RTL as
Yosys elaborates it, at ``ENTRIES`` = 128 (s3). The netlist of s3 has 55,699
cells, 51,582 of them without buffers and ties, in 7,998 um2 before the scan
flops are swapped in, and 12.8% of its cells are SLVT. The table alone took
14,899 cells in s2 and has not changed since.

===================  ========================================================  ======  =====
Unit                 Contents                                                  Flops   Gates
===================  ========================================================  ======  =====
``hsc_ingress``      request and response queues of 8 entries of 144 bits,     2,336   16
                     pointers, credit counters
``hsc_issue``        source choice, issue stalls, read-stage and busy-stage    108     1
                     registers, configuration decode
``hsc_state_cache``  four way macros, their write and read registers, valid,   3,989   392
                     woken and head flops of every way and set, completion
                     register, busy compare and bypass, parking lists of the
                     64 sets, replay
``hsc_table``        header, next pointer, way, mark and kind of each entry,   3,728   384
                     free flags, free count, lowest free entry
``hsc_directory``    bank macros, lookup pipeline with SEC-DED decode, four    1,692   16
                     update queues of 2, merge and write registers, history
                     of written entries, two victim records, ``ECC_INJECT``
                     and the error count
``hsc_completion``   completion queue of 4, busy-stage register, wake and      343     4
                     free
``hsc_dispatch``     dispatch queue of 16 slots, payload macros, gather,       1,172   19
                     output and skid registers
``hsc_reset_sync``   two-flop synchronizer                                     2       0
Total                                                                          13,370  832
===================  ========================================================  ======  =====

Memories
--------

=============================  =====  ====================================================  ===============
Macro                          Count  Use                                                   Size (um)
=============================  =====  ====================================================  ===============
``fakeregfile_64x64`` (1R1W)   4      state-cache way w, sets 0 to 63                       8.36 x 28.0
``fakeregfile_128x64`` (1R1W)  2      message bits [63:0] and [127:64] of each table entry  8.36 x 33.6
``fakeram_256x128`` (1 port)   4      directory bank b holds lines with bits [1:0] = b      16.72 x 84.0
=============================  =====  ====================================================  ===============

All macro pins are on M4 at the west edge of the abstract. The kit ships
typical timing views only (218 ps from clock to read data, 50 ps setup and
hold), so sign-off derates the macros by 10%, and the figures below that rest
on these views are marked as estimates. The kit's register-file models have the
wrong ports and its bank model merges a write into the old word, so the project
keeps a model of each macro. In these models a read and a write of one address
on the same edge return the old word, a register-file write takes its bit mask,
and a bank write replaces the whole word. Each wrapper holds chip enable and
write enable low while ``scan_en`` is high.

A state-cache set is the line address bits [5:0]. Each way of each set holds
one busy line in a word of four fields. The macro of the way, addressed by the
set, keeps the tag, the tail and the head that the take wrote. The valid bit of
every way and set is a flop with reset, and so is a woken bit, which a wake
sets and a take clears. A wake writes the new head into a 7-bit register of
its way and set, and while the woken bit is set that register gives the head.
These 256 valid bits, 256 woken bits and 256 head registers (2,304 flops) sit
beside the macros, because completions write them and the macro has a single
write port, which the busy stage needs in every cycle.

=======  ================  =================  ============================================
Bits     Field             Kept in            Use
=======  ================  =================  ============================================
[50]     valid             flop               the way holds a busy line
[47:14]  tag               macro              line address bits [39:6]
[13:7]   head              macro, or the      the active entry, at the handler engines
                           head register
                           when woken
[6:0]    tail              macro              the last waiter, or the active entry when
                                              none waits
=======  ================  =================  ============================================

The macro's bits [63:48] are spare and never written or read. A way whose valid
bit is 0 is free. The transient state of a busy line is its valid bit together
with the kind of its head entry, which the table keeps (a victim or a request).
The writes are the following.

======  ===========================================  =====================================================
Write   Fields written                               Made by
======  ===========================================  =====================================================
take    valid set and woken cleared (flops), tag,    the busy stage, for a request or victim that takes a
        head and tail (macro)                        free way
append  tail (macro)                                 the busy stage, for a request to a busy line
wake    woken set and head register (flops)          the busy stage of a completion whose entry has a
                                                     waiter
free    valid cleared (flop)                         the busy stage of a completion whose entry has no
                                                     waiter
======  ===========================================  =====================================================

The macro is written only by the busy stage and the reset sweep, at most once a
cycle, so it never holds a write back. A take writes the flops of one way and
set on the edge that ends its busy stage, and a completion writes them on the
edge that ends its own busy stage, even in the same cycle and the same way at
another set. The two never meet on one way and set, because a take only takes a
way that its busy stage saw free and a completion only writes a busy way. The
RTL asserts this. Every way write carries its field mask, and the write
register, the read merge and the busy bypass lay a write over the word field by
field, so writes to different fields of one word, such as an append and a wake,
never undo each other.

The payload macros are addressed by the table index. Macro 0 holds message
bits [63:0] and macro 1 holds bits [127:64], so the line address
(bits [127:88]) lies in bits [63:24] of macro 1. The message header
(bits [143:128]) is kept in flops. A victim stores its evicted directory
result in data bits [27:0] of its payload, and the gather stage sends zero
data for a victim.

A directory bank word holds two entries, slot 1 in bits [127:64] and slot 0 in
bits [63:0]. Each entry is a 64-bit extended Hamming codeword with the check
bits in [63:57] and the data in [56:0]. The word is chosen by line bits [9:2].

=======  ================  =========================================================
Bits     Field             Use
=======  ================  =========================================================
[56]     valid             the slot holds a line
[55]     recent            the slot was written last of the two
[54:25]  tag               line address bits [39:10]
[24:23]  stable state      0 uncached, 1 shared, 2 exclusive, 3 owned
[22:7]   presence          one bit for each of 16 nodes
[6:3]    owner             node number
[2:0]    spare             zero
=======  ================  =========================================================

The all-zero codeword is valid and means an empty slot. Each table entry has
the following flops.

===========  ======  =================================================================
Field        Bits    Use
===========  ======  =================================================================
free         1       the entry is free
next         7 + 1   the entry behind this one in its chain or waiting list, and valid
mark         1       the entry's release is sent as an update (see Victims)
kind         1       the entry holds a victim
header       16      message bits [143:128]
way          2       the way that holds the entry's line
===========  ======  =================================================================

The set is not kept, because every completion carries its line. The rows load
from shared write buses. In each row the header and kind, the next pointer and
the way each have a clock gate that is enabled only when that row's group is
written, so no row field needs a hold multiplexer. The free, next-valid and
mark flags are plain flops with reset. Issue takes the lowest-numbered free
entry, which the table finds one cycle ahead. Taking an entry at issue clears
its next-valid bit and its mark. A message that takes a way or appends clears
its own next-valid bit in its busy stage, after the head of its set's list
has copied it.

Message pipeline
----------------

Cycle 0 is the cycle in which ``req_valid`` or ``rsp_valid`` is high at the
pin, and edge k ends cycle k.

=====  ==========  ===========================================================================
Cycle  Stage       Work
=====  ==========  ===========================================================================
0      capture     The message is written into its ingress queue on edge 0.
1      issue       Issue chooses a source, takes a table entry, writes the payload macros and
                   the header flops, and drives the read addresses of the four way macros and
                   of the directory bank. The macros sample them on edge 1.
2      read        The four way words load into the read registers on edge 2: the valid bits,
                   and the heads of woken ways, as the flops hold them in cycle 2, and the
                   macro fields merged with the way write made on edge 1. The bank word is
                   registered on edge 2.
3      busy        The busy decision is made, and its way and table writes happen on edge 3.
                   A message to be dispatched is written into the dispatch queue. The
                   directory corrects both entries of the word and compares the line with
                   its forwarding sources.
4      queue       The directory compares the tags of the bank word and delivers the result.
                   The dispatch queue sends its oldest slot, which reads the payload macros
                   and the header flops.
5      gather      Payload, header and directory result are collected and cross the block
                   eastward into the output register on edge 5.
6      dispatch    ``dsp_valid`` is high.
=====  ==========  ===========================================================================

In the busy stage the four tags are compared with the message's line, on the
read registers with the two writes of edge 2 laid over them (the busy bypass):
the busy stage's own write, which the write register of its way holds, and the
previous cycle's completion, which the completion register holds with its set
and way. A completion's free clears the valid bit and its wake replaces the
head. The outcome depends on the message.

* A request that hits a busy line is appended to its chain. The way's tail
  field is set to the request, and the next pointer of the old tail is set to
  it.
* A request to a set that has parked requests is parked, whether its line is
  busy or not (see Parking). A request that misses in a full set is parked
  too.
* Any other request that misses takes the lowest-numbered free way of its set.
  The way gets the whole word, with the request as head and tail, and the
  request is dispatched as new.
* A response does not write the way. When it hits, it is dispatched with the
  way's head as its active index and active valid set. When it misses, both
  are 0.
* A configuration write takes no table entry and reads neither the ways nor
  the directory. It sets its register in its busy stage and leaves the
  pipeline.
* A victim is handled as described under Victims.

Every way write of the busy stage or the reset sweep is also loaded with its
set and field mask into the write register of that way, where it stays for one
cycle. A message whose macro read was sampled on the edge of the write merges
it when its read registers load, and the message in the busy stage in the next
cycle sees it through the bypass. These two paths cover all updates that a
macro read misses, because the macro returns the old word when a read and a
write meet on one edge. The valid and head flops are read in the read stage, so
only the completion of the edge that ends that stage needs the bypass.

Completions
-----------

A completion of entry t is written into the completion queue on edge 0.

=====  ==========  ===========================================================================
Cycle  Stage       Work
=====  ==========  ===========================================================================
0      capture     The completion is written into its queue on edge 0.
1      read        The completion leaves its queue, when it may, and sends its directory
                   update to the directory's update register, from which it enters the
                   queue of its line's bank on edge 2. It reads next[t] with its valid
                   bit, the mark and the way of t. An append behind t made by the busy stage
                   in the same cycle is written through.
2      busy        When t has a waiter, the waiter becomes the head and is written into the
                   dispatch queue as woken. Otherwise the way is freed. The wake or free
                   is written into the way's flops on edge 2, and entry t becomes free.
3      queue       The woken message is sent when it is the oldest slot and reads the
                   payloads.
4      gather      As for a message.
5      dispatch    ``dsp_valid`` is high for the woken message.
=====  ==========  ===========================================================================

The update register sits beside the banks, so that the directory's forwarding
compare and the clock-gate enables of its bank queues start from local flops
and not from the completion queue at the north-east pins (runs p2 and c1).

An append behind t and the completion of t in the same busy stage are merged.
When the appended message is the only waiter, it becomes the head and is woken
at once. The woken message is dispatched with the completion's entry as its
directory result, with hit set when the stable state is not 0.

Every completion is sent to the directory as what it is, an update or a
release, except that a release of an entry whose mark is set is sent as an
update. The directory applies a release only where a victim record of its line
exists (see Victims). A completion leaves its queue, and its credit is
returned, only in a cycle in which all of the following hold:

* The update queue of its line's bank has room for its update and for the
  one in the directory's update register.
* For a completion whose entry has a waiter, fewer than 16 dispatch slots
  are claimed (see Dispatch and latency).

A completion may leave its queue while a victim is in its read or busy stage.
One that leaves in the victim's busy cycle reads its entry's mark before the
victim sets it, so its release reaches the directory a cycle after the record
has retired. The directory therefore still applies it as an update (see
Victims). One that leaves in the victim's read stage reaches the directory
while the record is in use, and wakes or frees its way in the victim's busy
stage, where the victim still sees the line busy and marks the old head. The
release has then already been applied as an update, and the mark is cleared
when the entry is taken again.

A completion never waits for its way, since its write goes to flops. A wake or
free therefore lands on the edge that ends its busy stage, and no write of an
older transaction can arrive after a take of the same way and set.

Dispatch and latency
--------------------

Dispatches wait in one age-ordered queue of 16 slots. In one cycle it takes the
busy stage's message and then a woken message, so a woken message counts as old
as its completion's busy stage. A new message or a response gets its directory
result one cycle after its slot, and the result bypasses the slot when the slot
is sent at once. The queue sends its oldest slot in each cycle in which the
gather stage or the skid register is free. A victim takes its directory result from its payload.

Slots are claimed ahead. Issue claims one for every message that it issues,
and a completion one as it leaves its queue, but only when its entry already
has a waiter in the table. A waiter that joins in the completion's read or
busy stage is woken on its own message's claim, and the slot limits count it
until the wake takes the slot. A claim is returned when the busy stage parks,
appends or drops its message or takes a configuration write, when an
abandoned replay passes its busy stage without effect, and when the slot is
sent. Issue waits while 15 or
more slots are claimed and a completion while all 16 are, so the two can claim
in one cycle without overfilling the queue. A response's table entry is freed
when its slot is sent, because its payload has then been read for the output
register.

When ``dsp_ready`` is low, the output register holds and the skid register
takes the dispatch from the gather stage. The gather stage then keeps its own
dispatch, and the payload macros keep their read data, so the queue sends
nothing while both the gather stage and the skid register hold one. Three
dispatches can so wait in the output register, the skid register and the
gather stage.

Counted at the ports, a message to an idle line or a response is dispatched in
cycle 6 and a woken message in cycle 5 after its completion. Each may meet one
older candidate at the queue and still keep within its bound. The testbench's
latency case measures at most 7 and 6 cycles, the bounds (b1). A burst that
asks for more than one dispatch a cycle delays the younger candidates. Both
latencies forbid an extra stage anywhere on these paths.

Wait chains
-----------

The chain of a busy line starts at its active entry. The way holds that entry
as head and the last waiter as tail, and each waiter is linked from the entry
before it by its next pointer. A completion of t wakes next[t] when its valid
bit is set and frees the way otherwise, so the completion does not need the
way's tail. Requests of one line are dispatched in the order in which they
were accepted.

Parking
-------

A request that misses in a full set would otherwise block its whole class, so
it is parked in its table entry on the waiting list of its set. Each of the
64 sets has a head, a tail, a non-empty bit and a replay count in flops, and
parked entries are linked by their next pointers. While a set has parked
requests, every request to that set parks, even one to a busy line, so no
request overtakes an older one to its line.

Each completion of a transaction of the set, a wake or a free, adds one to the
set's replay count, which saturates at 7. A park into an empty list sets the
count to the completions of the set in the same cycle, 0 or 1, because the
park has seen every earlier one. The
lowest-numbered set with parked entries and a count above zero starts a replay
of the head of its list and takes one from its count. One replay is in flight
in the block at a time.

The replay reads its line from payload macro 1 in a cycle in which the dispatch
queue leaves the payload macros free, or takes their read port after 8 cycles
of waiting. It then
issues ahead of every other source, looks up the directory again and behaves
as a new request, except that it ignores its own list. It appends when its
line is busy, takes a free way when the set has one, and otherwise stays at the
head of the list for the next completion. It leaves the list only at its busy
stage, so a younger request to its line still finds the list not empty and
parks behind it. Requests to other sets and responses keep issuing meanwhile.

Directory
---------

The bank samples the address of a lookup on edge 1 and the word is registered
on edge 2. The directory corrects both entries of the word in cycle 3 and
compares the tags in cycle 4. A single-bit error is corrected in the result. An
entry with a double-bit error counts as absent, the ECC status of the result is
2, and the error count rises by one, up to 255. The ECC status of a result is
the worse of the two entries read, also when the entry itself is forwarded.
Each lookup counts, including that of a request that is then chained or parked
and that of a replay.

Each bank has an update queue of two entries, eight in all. A completion's
update enters the queue of its line's bank, and each queue is applied in
order, so order is kept for every word and line while the banks progress
independently. An update is applied by a read, a merge and a write of its word,
in bank cycles that lookups leave free.

* Each bank offers its oldest unread update, unless an earlier update of the
  same word is still on its way to the bank.
* One merge read is sent a cycle, to the first ready bank from a rotating
  pointer, or to the second when the lookup of that cycle takes the first one's
  bank.
* The merge register corrects the word, chooses the slot and encodes both
  entries.
* The write register writes the word in the next cycle in which no lookup uses
  its bank.

When the write, or a ready read, has lost its bank to lookups for 8 cycles, the
directory reserves that bank for one cycle and issue holds any lookup to it.

The slot that holds the line is used first, then an empty or double-error slot,
and otherwise the slot whose recent bit is 0 is evicted. The written slot gets
its recent bit set and the other slot's bit is cleared. A stable state of 0
clears the line's slot and evicts nothing. Every update rewrites the whole word,
so the other entry is written back corrected and an entry with a double-bit
error is written empty. ``ECC_INJECT`` applies to the next update that writes
or removes an entry.

A lookup takes a matching entry, newest first, from the update held in the
directory's update register in its cycle 3, the queue of its bank, the merge register, the write register and a
history of the last three bank writes, and after these from a victim record of
its line that is not cancelled. A forwarded entry reports way 0. The history
keeps a written entry visible for three cycles after its bank write, so a
lookup sampled before that write still finds it.

With a lookup every cycle the directory applies 0.61 to 0.63 updates a cycle,
and 0.81 to 0.83 with no lookups (d1). The workload asks for about 0.5. The
single write register is the limit that remains, because lookups take its bank
about a quarter of the time.

Victims
-------

An update that evicts an entry writes the evicted line and entry into one of
two victim records as its merged word moves from the merge register to the
write register, and that move waits while both records are in use. A record stays
visible to lookups of its line until its victim has passed its busy stage. When
an update of the record's line is accepted into a bank queue, or already waits
there when the record is made, the record is cancelled. A cancelled record is
hidden from lookups, because the update holds the newer entry, and its victim
is dropped. A release of a line that has a victim record is applied as an
update and cancels the record. This covers a request that took the line after
the eviction and completed before the victim reached its busy stage. For
releases alone, a record counts for one more cycle after its victim has passed
the busy stage. It is free in that cycle, so a new eviction may take it on the
edge that ends it, and its cancel bit and lookups are no longer affected.

Issue takes a victim ahead of responses and requests when a table entry is free
for it. Victims and responses share the last 8 entries, and a victim takes one
only while more than 4 are free, so that responses always find an entry. The
victim passes issue and the busy stage as a message of kind victim. It does
not look up the directory, because its payload holds its entry.

* When its line is idle and its set has a free way, the victim takes the way
  at once, ahead of any parked request, with bit 48 of the word set. It is
  dispatched with the evicted entry as its directory result. The line stays
  busy until the victim's completion, so requests to it chain behind the
  victim and responses name the victim's entry as active.
* When its line is busy, the victim is dropped. The busy stage sets the mark of
  the line's head entry, read from the way with the last completion applied, so
  that the release of that entry is sent to the directory as an update.
* When its record is cancelled, the victim is dropped and nothing is marked.
* When its set is full, the victim parks at the head of the set's list, and
  requests to its line, older ones included, chain behind it once it replays.
  Its record retires as it parks. It replays like a request, with the entry
  that its payload holds and no lookup. A replay of that set already in flight
  is abandoned and the set counts one replay more.

Stalls
------

The ingress only stalls at issue, so no stall signal crosses the block. Issue
sends nothing until the reset sweep is done, or while 15 or more dispatch
slots are claimed. A source is
also held when no table entry is free for its class or when the directory
reserves the bank of its line. A replay goes first, because it has already used
a payload read, then a victim, a response and a request. A source held for want
of an entry or by a reserved bank does not hold the others. A victim and a
configuration write make no lookup, so a reserved bank does not hold them, and
a configuration write needs no entry.

Reset
-----

``rst_n`` passes a two-flop synchronizer, which asserts the internal reset at
once and releases it two edges after the pin rises. The block has one clock,
so a reset is always of the whole block. ``clk`` must run while ``rst_n`` is
low, and the valid and credit outputs are low from the second edge after
``rst_n`` falls. The output, credit and queue registers are reset
synchronously from the synchronizer, on a path bounded by one period from
the pin, so an edge less than that path's delay after the fall still loads
normal values. The sender and the handler engines ignore credit pulses and
dispatches from the fall of ``rst_n`` until the reset's credits, which the
sender counts from zero. The internal reset clears control state only (valid bits,
pointers, counters, entry states, configuration). Message data and pipeline
data registers are not reset. The reset is part of every clock-gate enable, so
a gated register sees its reset edge.

After reset the block writes zero to the 64 sets of the way macros and the
256 words of the banks, the macros of each kind in parallel. It returns no
credit until this sweep is done, so no port accepts a transfer while the logic
behind it is in reset or sweeping. The first credit leaves at most 260 cycles
after ``rst_n`` rises (2 for the synchronizer, 256 for the banks, 2 for
registers).

Floorplan
---------

The data flows from west to east and the floorplan follows it. The outline
was frozen with the RTL. The core is 211.680 um east-west by 151.200 um
north-south (560 rows), as sized from the synthesized cell area under Budgets
(f3), inside a die of 217.728 x 155.520 um (4,032 sites by 72 rows of the
kit's 2.16 um grid), whose east-west side is exactly 1.4 times its
north-south side. The floorplan takes both as fixed numbers, so a small RTL
change no longer resizes them, and reports the core that 52% would ask for.
Coordinates below are those of the die, in which the core starts at
(3.024, 2.160).

Macros keep a 2 um halo. Their pins face the channel or the logic that uses
them, so only R0 (pins west) and MY (pins east) are used. These two keep the
pins on the M4 tracks when the macro's y origin lies on the 2.16 um grid of the
rows.

=========  =================================  ==================  ===========  ==================
Macro      Instance                           Lower left (um)     Orientation  Pins face
=========  =================================  ==================  ===========  ==================
bank 0     ``u_directory.u_bank0``            (73.440, 2.160)     MY           east, 20 um channel
bank 1     ``u_directory.u_bank1``            (110.160, 2.160)    R0           west, same channel
bank 2     ``u_directory.u_bank2``            (130.896, 2.160)    MY           east, 20 um channel
bank 3     ``u_directory.u_bank3``            (167.616, 2.160)    R0           west, same channel
way 0      ``u_state_cache.g_way[0].u_ram``   (90.180, 125.280)   MY           east, 20 um channel
way 1      ``u_state_cache.g_way[1].u_ram``   (118.530, 125.280)  R0           west, same channel
way 2      ``u_state_cache.g_way[2].u_ram``   (130.896, 125.280)  MY           east, 20 um channel
way 3      ``u_state_cache.g_way[3].u_ram``   (159.246, 125.280)  R0           west, same channel
payload 0  ``u_dispatch.u_payload_low``       (188.352, 118.800)  MY           east band
payload 1  ``u_dispatch.u_payload_high``      (188.352, 79.920)   MY           east band
=========  =================================  ==================  ===========  ==================

The banks stand on the south edge of the core in two facing pairs, and the two
pairs stand back to back. The ways stand on the north edge, centred over the
banks, in two facing pairs. The payload macros
are stacked in the north-east, east of bank 3 and of the way row. The east
band of 18 um between them and the core edge holds the gather stage and the
output registers. West of the banks lies a band of 70 um for the ingress queues
and the table, where the macro script requires at least 40 um. No placement
regions are set. The placer puts the ingress queues against the west pins, the
table rows in the west band, the state cache's flops at the west end of the way
row, the directory logic among the banks, and the dispatch logic and the
completion queue in the east, beside the payload macros and the east pins.

Pins on the west and east edges use M4 and M6, and pins on the south edge M5
and M7, at least two tracks apart. The north edge has no pins in the base
revision. The pins of the final layout of f6 are as follows (``make
pin-table``, which also prints the macro places above).

=====  ===========================================  =====  ==============  ================
Edge   Pins                                         Count  Layers          Place (um)
=====  ===========================================  =====  ==============  ================
West   ``req_*`` and ``rsp_*``                      292    M4 162, M6 130  y 94.8 to 150.2
East   ``cpl_valid``, ``cpl_data``, ``cpl_credit``  82     M4 82           y 116.7 to 124.5
East   ``dsp_valid``, ``dsp_data``, ``dsp_ready``   226    M4 100, M6 126  y 2.6 to 116.6
South  ``clk``, ``rst_n``                           2      M5 1, M7 1      x 93.2 to 106.3
South  ``scan_en``, ``scan_in``, ``scan_out``       17     M5 14, M7 3     x 5.1 to 36.8
=====  ===========================================  =====  ==============  ================

The completion pins are confined to the upper quarter of the east edge
(y 116.6 to 155.5), and the pin placer packs them at its foot, next to the
dispatch pins. The ingress pins gather in the upper third of the west edge,
beside the request and response queues. The ingress queue entries are the
capture flops of their pins, and each output is driven by a flop next to its
pin.

Clocking
--------

One clock tree is built from ``clk`` on the south edge. The clock pins of the
macros are balanced against the registers that they talk to. Port budgets
count from the mean clock arrival at the registers, and the registers on
port paths are held within 30 ps of that mean (sign-off allows 5% of the
period, 55.6 ps), so port registers get no useful skew and the insertion delay does not enter a port budget. Setup
uncertainty is 33 ps and hold uncertainty 8 ps.

The flow builds the tree on ``clk`` with clusters of at most 12 sinks
within 12 um; with 20 um, eleven ingress control registers on one leaf came
up to 46 ps after the mean once the slew was repaired. The macros are taken
off the tree and each gets a buffer of its own, fed from the net of the
nearest register leaf. Drivers of clock pins that see over 36 ps of slew at
the slow corner are split, upsized or buffered, on the placement estimate
after the tree and again on the global route's wires, since the router takes
the gates' outputs mostly on M2 and M3, which the estimate misses (f1: 71 ps at
typical against the limit of 60). Buffers at the clock port then bring the
mean arrival of the gated registers within 16 ps of the free ones.

Clock gates (ICGx1 behind a wrapper, test enable from ``scan_en``) gate the
queue entries, table rows, parking lists, dispatch slots and wide pipeline
registers and the woken heads of the ways, 832 gates in all (s3). A gate sits
above its flops in the tree, so an enable path loses the delay of the gated
branch against a path to a flop. An enable is therefore taken from registers
where a wider one does no harm. Each ingress and completion queue entry's gate
opens whenever the write pointer is on it and the queue is not full, since
that entry is free, so the valid inputs reach no gate. With the valid input
in the enable, f5's ingress inputs missed the ECO budget by 6.2 ps at these
gates. A way's head register is clocked on every completion to its line,
woken or not, since a head is read only once its line is woken. Its enable
waited on the busy stage's append decision before and missed setup by
13.1 ps in f5. ``dsp_ready`` still reaches the output and skid registers'
gates, whose port path must keep within its budget with that loss.

The busy-stage registers of issue are not gated. They load in every cycle
from the read-stage registers, which change only at issue, so they hold what a
gated register would. The busy decision starts at them, and at the end of a
gated branch they were clocked 170 ps after the table's gates that its paths
end on, which left the busy stage 18.1 ps short at global route (g2).

Scan
----

Full scan uses eight chains, ``scan_in[i]`` to ``scan_out[i]``, stitched
after global placement and shifted at 100 MHz with ``scan_en`` high. The
stitching orders the flops by clock net (a gate's output, or the free clock),
each group as a serpentine over 5 um strips, and the groups by their centres,
then cuts the order into eight equal chains. A shift path thus crosses from
one branch of the tree to another only where a group ends, 577 times in all
instead of about 8,800 when stitched by place alone, for about 16% more chain
wire (measured point to point on the placement of f1). Stitched by place
alone, the layout of f1 needed about 11,000 hold buffers, most of them on such
crossings. The
13,304 flops (f3) less the two of the reset synchronizer, which are kept out of
the chains, give 13,302 scan flops, 1,662 or 1,663 a chain, so a load takes
about 17 us. While ``scan_en`` is high the macro wrappers hold their macros idle and
all clock gates are open. In the RTL the scan outputs are driven low.

Capture runs at the same 10 ns test clock, so ``scan_en`` switches in the
shift mode, which leaves it free. Its paths to the scan flops' SE pins, the
clock gates' test enables and the macro wrappers are timed there from its
input budget (3.0 ns for setup, 0 for hold). The functional mode holds it
low. The flow repairs the net's hold together with the functional paths,
whose hold checks are the same, and times its setup in the shift mode
alone.

Power grid
----------

The grid is built as follows. Its M9 stripes are the block's ``VDD`` and
``VSS`` pins.

=====  =============  ==========  ==========  ==========================================
Layer  Direction      Width (um)  Pitch (um)  Use
=====  =============  ==========  ==========  ==========================================
M1     along the row  0.018       0.54        standard-cell rails
M2     along the row  0.018       0.54        standard-cell rails
M5     vertical       0.12        5.4         straps, also across the macros
M6     horizontal     0.288       5.4         straps
M7     vertical       0.544       10.8        straps, one VDD and VSS pair a pitch
M8     horizontal     1.6         10.8        main grid, one VDD and VSS pair a pitch
M9     vertical       1.6         10.8        main grid and block pins
=====  =============  ==========  ==========  ==========================================

Vias connect M1 to M2, M2 to M5, and each strap layer to the next from M5 to
M9, only where two straps cross. Their cuts are spaced wider than the tool's
default arrays, which break the V6 and V8 spacing rules. The first whole
sign-off run (f1) had vias stacked from M5 to M8 instead of M7 straps; their
pads on M6 and M7 broke the deck's width and enclosure rules, and with M8 and
M9 at 21.6 um the drop reached 2.9% at the state-cache ways. The M7 straps
take about 13% of the M7 tracks.

Every macro has its supply pins as horizontal M4 stripes across its width,
about 1.5 um apart. Over the banks, the core's M5 straps cross each bank three
times and reach its stripes through M4 to M5 vias. Over the four way macros and
the two payload macros, each 8.36 um wide, the core's straps crossed only once
or twice, and run f3 dropped 15.9 mV at a way. Taking each layer's resistance
out of that run in turn showed where the drop lay:

==============================  ==========================
Layer taken out (f3 layout)     Worst drop left (mV, VDD)
==============================  ==========================
none                            15.9
M5 straps                       7.1
M6 straps                       10.8
M4 to M5 vias                   12.8
M4 stripes                      14.4
M7 straps                       14.2
M8 straps                       15.1
M5 to M6, M6 to M7, M7 to M8    15.7 to 15.9
==============================  ==========================

The register files therefore have a grid of their own, over each macro only:

=====  ==========  ==========  ========================================
Layer  Width (um)  Pitch (um)  Use
=====  ==========  ==========  ========================================
M5     0.12        2.16        four straps of each rail over a macro
M6     0.288       5.4         as the core's
M7     0.544       4.32        two pairs over a macro, down from M8
=====  ==========  ==========  ========================================

This grid has no halo, so the core's straps run up to each macro's edge, as
they do around the banks. On the placed and routed design of f3, with the
same power per instance, it gave 5.96 mV on VDD and 7.67 mV on VSS (estimate,
scratch analysis by the sign-off method), and sign-off read 6.0 mV (0.86%)
and 7.7 mV (1.10%) on run f5, at a clock buffer and at way 1. Straps on M7 every
8.64 um instead gave 9.1 mV, and M5 straps every 1.08 um with M6 every 2.7 um
gained 1 to 2 mV more at the ways only. Over a register file the grid takes
about 14% of the M5 tracks and 31% of the M7 tracks. The floorplan check finds
every shape of ``VDD`` and ``VSS`` connected.

Budgets
-------

These figures are derived from the targets and from the synthesized and placed
design.

=====================================  ======================================================  ==============
Item                                   Derivation                                              Figure
=====================================  ======================================================  ==============
Macro area                             4 x 8.36 x 28.0 + 2 x 8.36 x 33.6 + 4 x 16.72 x 84.0    7,116 um2
Standard-cell area, synthesized        plain flops (s3)                                        7,998 um2
Standard-cell area for sizing          scan flops swapped in, as the floorplan measures it     8,982 um2
Core area at 52%                       (1.04 x 8,982 + 7,116) / (0.52 - 0.0043 of taps)        31,912 um2
Core height, width at aspect 1.4       sqrt(31,912 / 1.4) rounded up to a row pair, then       151.200,
                                       1.4 x height on the site grid                           211.680 um
Utilization, placed (f3)               (standard cells + taps + 7,116 macros) / 32,006         52.0%
SLVT cells, at most 32%                0.32 x 55,699 = 17,824                                  12.8% (s3),
                                                                                               7.2% (f3)
=====================================  ======================================================  ==============

The factor 1.04 leaves room for the cells that placement and repair add.
Utilization is the area of the standard cells (taps counted, fill left out)
and the macros over the core area, on the placed design.

The busy stage starts at the read, write and completion registers and at the
busy-stage line register. It ends at the write pins of the way macros, at the
valid, woken and head flops of the ways, at the table's next-pointer, way and
free flops, and at the dispatch-queue slots. The
stages that start at a macro output are the read stage, the directory read and
the gather stage.

=====================================  ======================================================  ==============
Path                                   Derivation                                              Budget
=====================================  ======================================================  ==============
Busy stage (estimate)                  (1,111 - 33 - 55 macro setup) / 1.05                    974 ps
Of which after the launching flop      974 - 70 clock to output at SS                          about 900 ps
Stages from a macro output (estimate)  (1,111 - 33 - 240 macro clock to output) / 1.05         798 ps
Input pin to first flop, base          1,111 - 450 - 33                                        628 ps
Input pin to first flop, ECO           1,111 - 580 - 33                                        498 ps
Last flop to output pin, base          1,111 - 500 - 33                                        578 ps
Last flop to output pin, ECO           1,111 - 610 - 33                                        468 ps
Hold at inputs, at FF                  30 ps window + 8 uncertainty + 11 flop hold             49 ps
=====================================  ======================================================  ==============

At placement, with ideal clocks, setup meets with 24.6 ps to spare (p1,
estimate). The worst paths run about 28 gate levels from the busy-stage line
register through the four tag compares, the bypass and the way choice into the
active index of a dispatch slot. The next ends are the table's free flags
(27 ps of slack) and a bank address pin (28 ps). The margin of the busy stage
goes to wires. Its decision reaches the four way macros, whose pin channels lie
about 41 um apart, the table rows and the dispatch queue, so the placement of
these flops decides its closure.

Port budgets count from the mean clock arrival. A port register at the edge of
the 30 ps window leaves 598 and 548 ps in the base revision, and 468 and
438 ps in the ECO revision, for its input and output paths. The queue entries
and output registers sit against their pins, so these paths are short. The
base revision is closed with port paths that already meet the ECO budgets.

==============================  ===============  ===============
Port paths, worst slack (p1)    Base budgets     ECO budgets
==============================  ===============  ===============
Ingress inputs                  +321.1 ps        +191.1 ps
Completion inputs               +378.7 ps        +378.7 ps
Dispatch outputs                +439.7 ps        +329.7 ps
Credit outputs                  +401.3 ps        +401.3 ps
==============================  ===============  ===============

The minimum input delay is 0 from the mean arrival. The pin wire and input
buffer give 10 to 15 ps at FF, so about one hold cell (HB3xp67 or HB4xp67,
30 to 38 ps at FF) is needed for each of the 372 input bits. Before the clock
tree, hold misses by 9.9 ps at FF on the write data of bank 0, because the
bank macros need 50 ps of hold (p1, estimate). Hold is repaired after the
clock tree.

Power is an estimate at 0.7 V. Each flop takes about 1.2 fJ inside and 0.24 fJ
on its clock pin a cycle, so the 11,109 flops take 14 mW if all are clocked in
every cycle, and the tree adds about half as much again. The clock gates leave
about a quarter of the flops clocked in a typical cycle, which gives about
7 mW for the clock. The logic cells switching in 15% of cycles add about 8 mW,
and leakage at 100 C with the SLVT share at its limit about 1 mW. Logic power
is thus about 16 mW with the gates working and 31 mW without them. The macros
are taken as 2.0 mW for each bank and 1.0 mW for each register file, 14 mW in
all. The grid is sized for 40 mW of logic and 14 mW of macros, 54 mW, or
about 86 mA at 0.63 V.

The static IR drop limit is 2% of each rail, measured from the block's M9
pins. Sign-off takes it at 0.7 V with typical power, so it is 14 mV. The drop
of the chip grid above those pins is budgeted at the top, because the drops of
the levels add. The block aims at 1.8% so that the ECO revision keeps the bar.

ECO revision
------------

The ECO revision starts from the routed base database and is a script on it.
It moves the completion pins (``cpl_valid``, ``cpl_data``, ``cpl_credit``) to
the eastern third of the north edge (x 145.2 to 217.7 um) and
tightens the ingress input delay to 580 ps and the dispatch output delay to
610 ps. The other port delays are unchanged.

=====================================  ============  ============
Port path, from the mean arrival       Base          ECO
=====================================  ============  ============
Ingress input to first flop            628 ps        498 ps
Dispatch output from last flop         578 ps        468 ps
Other inputs (completion, dsp_ready)   628 ps        628 ps
Other outputs (credits)                578 ps        578 ps
=====================================  ============  ============

The completion queue is placed at the east edge below the north-east corner,
so the new pin nets are longer than the base revision's. The completion inputs
keep their budget in the ECO and meet it with 378.7 ps to spare at placement
(p1). The clock tree is frozen and no clock cell changes. No flop is added or
moved. Data cells added, resized or moved stay within 3% of the instances,
about 1,740 of 58,052 at placement (f3), which is why the base revision
already meets the ECO port budgets. The RTL and the latencies are unchanged. The routed result is
proved equivalent to the base netlist and signed off again, with the same
limits, a table of what is frozen and its own port targets.
