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

The block takes one message and issues one dispatch a cycle, except in a cycle
in which the directory reserves a bank, and a message to a busy line costs no
bubble. It is one flat level in ASAP7, clocked by one clock at 900 MHz
(1,111 ps) at the SS corner (0.63 V, 100 C). What you see at the ports and in
the configuration registers is given in *Sargasso-HSC interface*.

==========================  =====================================================
Item                        Name
==========================  =====================================================
Level and top module        ``hsc``
Clock                       ``clk``, one domain
Reset                       ``rst_n``, active low, synchronized inside
Modes                       ``func`` (1.111 ns) and ``shift`` (scan shift, 10 ns)
Sizing parameter            ``ENTRIES``, table entries, 128 planned, 96 to 128
==========================  =====================================================

The table size bounds the transactions in flight. A request may take an entry
only while more than 8 are free, so at 128 entries up to 120 requests are in
flight. At one message a cycle this covers a mean time of about 120 cycles from
issue to completion. If you set ``ENTRIES`` to 96, it covers about 88 cycles.

Units
-----

The RTL has one module per unit. SRAMs, clock gates and the reset synchronizer
sit behind wrappers. Cell counts and areas are estimates. Flops are
counted at ``ENTRIES`` = 128, and the area uses a scan flop (SDFHx1, 0.36 um2)
and about 0.065 um2 for any other cell.

===================  ========================================================  ======  ======  =======
Unit                 Contents                                                  Cells   Flops   um2
===================  ========================================================  ======  ======  =======
``hsc_ingress``      request and response queues of 8 entries of 144 bits,     6,000   2,330   1,090
                     write pointers, credit counters
``hsc_issue``        queue choice, configuration registers, entry allocation,  2,500   150     210
                     issue stalls, replay of parked requests
``hsc_state_cache``  four way macros, read, write and pending-write            6,500   1,900   990
                     registers, busy compare and bypass, waiting lists
``hsc_table``        state, next pointer, mark, header, set and way of each    13,000  4,700   2,250
                     entry
``hsc_directory``    bank macros, SEC-DED decode and encode, tag compare,      8,000   1,300   910
                     write buffer of 8, victim queue of 2, forwarding
``hsc_completion``   completion queue of 4, wake logic                         2,000   350     240
``hsc_dispatch``     dispatch and wake queues, oldest-first arbitration,       6,000   1,000   690
                     payload macros, gather, output register and skid
other                clock gates, reset synchronizer and sweep, hold and       4,000   2       330
                     repair buffers
tap and end cells    about 5,000 physical cells, not counted in the cells                      150
Total                                                                          48,000  11,730  6,860
===================  ========================================================  ======  ======  =======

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
on the same edge return the old word, and a bank write replaces the whole
word. Each wrapper holds chip enable and write enable low
while ``scan_en`` is high.

A state-cache set is the line address bits [5:0] and the way macros are
addressed by the set. A way holds a busy line in the following word.

=======  ================  =========================================================
Bits     Field             Use
=======  ================  =========================================================
[63]     valid             the way holds a busy line
[62:29]  tag               line address bits [39:6]
[28:27]  transient state   kind of the active transaction (0 request, 1 victim)
[26:20]  head              the active entry, at the handler engines
[19:13]  tail              the last waiter, or the active entry when none waits
[12:0]   spare             zero
=======  ================  =========================================================

A way whose valid bit is 0 is free, so an all-zero word is a free way. The
busy stage writes whole words. A completion writes only the head field or the
valid bit, with the macro's bit mask, because it has no read of the word.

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
state        3       free, parked, waiting, active, or response until dispatched
next         7 + 1   the entry behind this one in its chain or waiting list, and valid
mark         1       the entry's release is applied as an update (see Victims)
header       16      message bits [143:128]
set, way     6, 2    where the entry's line is held
===========  ======  =================================================================

The free list is the set of entries in state free, and issue takes the
lowest-numbered one.

Message pipeline
----------------

Cycle 0 is the cycle in which ``req_valid`` or ``rsp_valid`` is high at the
pin, and edge k ends cycle k.

=====  ==========  ===========================================================================
Cycle  Stage       Work
=====  ==========  ===========================================================================
0      capture     The message is written into its ingress queue on edge 0.
1      issue       Issue chooses a queue, takes a table entry, writes the payload macros and
                   the header flops, and drives the read addresses of the four way macros and
                   of the directory bank. The macros sample them on edge 1.
2      read        The four way words load into the read registers on edge 2, merged with the
                   way write made on edge 1. The bank word is registered on edge 2.
3      busy        The busy decision is made and its writes happen on edge 3. The directory
                   corrects both entries of the word.
4      arbitrate   The directory compares tags and forwards from its write buffer. The oldest
                   candidate wins the dispatch stage and reads the payload macros.
5      gather      Payload, header and directory result are collected and cross the block
                   eastward into the output register on edge 5.
6      dispatch    ``dsp_valid`` is high.
=====  ==========  ===========================================================================

In the busy stage the four tags are compared with the message's line, on the
read registers with two updates laid over them: the way write of edge 2 (the
busy bypass) and any pending completion write to the set. The outcome depends
on the message.

* A request that hits a busy line is appended to its chain. Its entry becomes
  the way's tail, and the next pointer of the old tail is set to it.
* A request that misses in a set with no free way, or in a set that already
  has parked requests, is parked (see Parking).
* Any other request that misses takes the lowest free way of its set. The way
  gets the line's tag, with the request as head and tail, and the request is
  dispatched as new.
* A response does not write the way. It is dispatched with the way's head as
  its active index when it hits, or as an unexpected response when it misses.
* A configuration write takes no table entry and reads neither the ways nor
  the directory. It updates its register in this cycle and leaves the
  pipeline.
* A victim is handled as described under Victims.

The way written on edge 3 is also loaded into the write register of that way,
where it stays for one cycle. A message whose read was sampled on edge 3
merges it when its read registers load on edge 4, and the message in the busy
stage in cycle 4 sees it through the bypass. These two paths cover all updates
that a read misses, because the macro returns the old word when a read and a
write meet on one edge.

Completions
-----------

A completion of entry t is written into the completion queue on edge 0.

=====  ==========  ===========================================================================
Cycle  Stage       Work
=====  ==========  ===========================================================================
0      capture     The completion is written into its queue on edge 0.
1      read        It reads next[t] with its valid bit, the mark, the set and the way of t.
                   An append behind t or a mark made by the busy stage in the same cycle is
                   written through. The completion leaves its queue and hands its directory
                   update to the write buffer.
2      busy        It takes part in the busy stage. When t has a waiter, next[t] becomes the
                   head and is woken, and otherwise the way is freed. Entry t becomes free.
3      arbitrate   The woken message competes for the dispatch stage and reads the payloads.
4      gather      As for a message.
5      dispatch    ``dsp_valid`` is high for the woken message.
=====  ==========  ===========================================================================

An append behind t and the completion of t in the same busy stage are merged.
When the appended message is the only waiter, it becomes head and tail and is
woken at once. The woken message is dispatched with the completion's entry as
its directory result, with hit set when the stable state is not 0.

A completion leaves its queue only when the pending register of its way has
room, when the directory write buffer has room, and when the wake queue has
room for it. It hands the directory an update, or a release whose mark is set,
and its credit returns as it leaves.

Each way macro has one write port, and the busy stage has it first. A
completion's way write (new head, or valid cleared) waits in a pending register
of two entries for that way. It is written in the next cycle in which the busy
stage leaves that macro alone. The read merge and the busy bypass see both
pending entries. When the busy stage writes the same set and way as a pending
entry, the busy stage's word already holds the pending change, and the pending
entry is dropped. When a pending entry has waited 4 cycles, issue leaves one
cycle empty, so that two cycles later the busy stage leaves the way macros
alone and the pending register drains.

Dispatch and latency
--------------------

The dispatch stage takes one candidate a cycle, oldest first, where a woken
message is as old as its completion. A candidate that loses waits in the
dispatch queue (new, response and victim) or in the wake queue (woken). Issue
stalls when the dispatch queue has no room for the messages between issue and
the dispatch stage. When ``dsp_ready`` is low, the output register holds, the
skid register takes the dispatch already in the gather stage, and the dispatch
stage grants nothing until the skid register has drained.

Counted at the ports, a message to an idle line or a response is dispatched in
cycle 6 and a woken message in cycle 5 after its completion. Each may meet one
older candidate at the dispatch stage and still keep within its bound. A burst
that asks for more than one dispatch a cycle delays the younger candidates.
Both latencies forbid an extra stage anywhere on these paths.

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
64 sets has a head, a tail and a non-empty bit in flops, and parked entries are
linked by their next pointers. A request that misses in a set whose list is not
empty joins the list too, so no request overtakes an older one to its line.

When a way of a set is freed, the oldest parked entry of that set replays
through issue. It reads its line address from payload macro 1 in the cycle
before its issue cycle, in a cycle in which the dispatch stage does not read
the payload macros. It then behaves as a new request, looking up the directory
again. Requests to other sets and responses keep issuing meanwhile.

Directory
---------

The bank samples the address of a lookup on edge 1. The directory corrects
both entries of the word in cycle 3 and compares tags in cycle 4. A single-bit
error is corrected in the result. An entry with a double-bit error counts as
absent, its ECC status is set in the result and the error count rises. The ECC
status of a result is the worse of the two entries read. Each lookup counts,
including that of a request that is then chained or parked.

Updates from completions enter a write buffer of 8 entries in completion order.
Each is applied by a read of its word, correction, slot choice, encoding and a
write, all in cycles in which no lookup uses the bank. The slot that holds the
line is used first, then an empty or double-error slot, and otherwise the slot
whose recent bit is 0 is evicted. The written slot gets its recent bit set and
the other slot's bit is cleared. A stable state of 0 clears the line's slot,
and writes nothing when the line has none. When a read or write of the buffer
has waited 8 cycles for its bank, the directory reserves the bank for one cycle
and issue holds any lookup to it.

A lookup takes a matching entry from the write buffer in place of the bank's,
newest first, and reports way 0 for it. A written entry stays visible to
forwarding for three cycles after its bank write, so a lookup sampled before
that write still finds it.

At full load the four banks serve one lookup a cycle, a quarter each, and at
most one update a cycle, two bank cycles each, so a bank is busy in at most
three cycles out of four.

Victims
-------

An update that evicts an entry puts the evicted line and entry into a victim
queue of two. The merge of such an update waits while that queue is full. The
evicted entry stays visible to lookups of its line until the victim has passed
its busy stage.

Issue takes a victim when a table entry is free for it. Victims and responses
share the last 8 entries, and a victim takes one only while more than 4 are
free, so that responses always find an entry. The victim passes issue and the
busy stage as a message of kind victim. It does not look up the directory,
because it carries its entry in its payload.

* When its line is idle, the victim takes a way and is dispatched, with the
  evicted entry as its directory result. The line stays busy until the
  victim's completion, so requests to it chain behind the victim and responses
  name the victim's entry as active.
* When its line is busy, the entry is dropped and no victim is sent. The busy
  stage sets the mark of the line's head entry, so that the release of that
  entry writes the directory as an update would. When the head completes in
  the same busy stage, the entry that it wakes is marked in its place, and
  when nothing waits the line is idle and the victim takes its way.
* When its set has no free way, or has parked requests, the victim is parked
  like a request and replays with the entry that its payload holds.

Stalls
------

The ingress only stalls at issue, so no stall signal crosses the block. Issue
holds a message when no table entry is free for its class, when the dispatch
queue has no room for the messages in flight, when the directory reserves the
bank of its line, or when a pending way write has waited 4 cycles. A replay
goes first, because it has already used a payload read, then a victim, a
response and a request. A class held for want of an entry or by a reserved
bank does not hold the others.

Reset
-----

``rst_n`` passes a two-flop synchronizer, which asserts the internal reset at
once and releases it two edges after the pin rises. The block has one clock,
so a reset is always of the whole block. ``clk`` must run while ``rst_n`` is
low, and the valid and credit outputs are low from the first edge after
``rst_n`` falls. The internal reset clears control state only (valid bits,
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

The data flows from west to east and the floorplan follows it. The core is
193.9 um east-west by 138.5 um north-south (513 rows), from the areas in
Budgets, and is set again at RTL freeze from the synthesized area.

===========  ============================  ===================================================  ===========  =======
Region       Extent (um)                   Contents                                             Cells (um2)  Density
===========  ============================  ===================================================  ===========  =======
West band    x 0 to 25                     ingress queues against the pins, issue               1,300        38%
South-west   x 25 to 64, y 0 to 86         table header rows, directory write buffer,           1,390        41%
                                           forwarding and victim queue
Bank row     x 64 to 179, y 0 to 86        four banks flush with the south edge, SEC-DED        460          17%
                                           and compare in the two 20 um channels
Way row      x 25 to 94, y 86 to 138.5     four way macros, busy logic in their channels and    990          49%
                                           below them, read, write and pending registers,
                                           waiting lists
Table        x 94 to 150, y 86 to 138.5    next pointers, state, set and way, mark,             1,310        44%
                                           allocation
North-east   x 150 to 179, y 86 to 138.5   payload macros                                       small
East band    x 179 to 193.9                dispatch and wake queues, arbitration, gather,       930          45%
                                           output register and skid, completion queue in the
                                           north-east corner
===========  ============================  ===================================================  ===========  =======

Clock gates, hold and repair buffers and tap cells (about 480 um2) spread over
all regions. Densities are over the area left after macros and their halos.

Macros keep a 2 um halo. Their pins face the channel or the logic that uses
them, so only R0 (pins west) and MY (pins east) are used.

=================  =================  ===============  ===========  =======================
Macro              Lower left (um)    Orientation      Pins face    Channel
=================  =================  ===============  ===========  =======================
bank 0             (66.02, 0)         MY               east         20 um to bank 1
bank 1             (102.74, 0)        R0               west
bank 2             (123.46, 0)        MY               east         20 um to bank 3
bank 3             (160.18, 0)        R0               west
way 0              (30.0, 100.0)      MY               east         12 um to way 1
way 1              (50.4, 100.0)      R0               west
way 2              (62.8, 100.0)      MY               east         12 um to way 3
way 3              (83.2, 100.0)      R0               west
payload 0          (152.18, 102.9)    MY               east         8 um to payload 1
payload 1          (168.54, 102.9)    MY               east         east band
=================  =================  ===============  ===========  =======================

The ingress queue entries are the capture flops of their pins and sit against
the west edge. Each output is driven by a flop next to its pin. The
completion queue sits in the north-east corner, so that the completion pins of
both revisions are close to it.

Signal pins lie on M4 on the west and east edges and on M5 on the north and
south edges.

=====================  ===================================================  ======  =========================
Edge                   Pins                                                 Count   Place
=====================  ===================================================  ======  =========================
West                   ``req_*`` in the north half, ``rsp_*`` in the south  292     whole edge, 0.47 um apart
                       half
East                   ``cpl_valid``, ``cpl_data``, ``cpl_credit``          82      y 96 to 136
East                   ``dsp_valid``, ``dsp_data``, ``dsp_ready``           226     y 2 to 94
South                  ``clk``, ``rst_n``, ``scan_en``, ``scan_in``,        19      x 28 to 62
                       ``scan_out``
=====================  ===================================================  ======  =========================

Clocking
--------

One clock tree is built from ``clk`` on the south edge. The clock pins of the
macros are balanced against the registers that they talk to. Port budgets
count from the mean clock arrival at the registers, and sign-off holds the
registers on port paths within 30 ps of that mean, so port registers get no
useful skew and the insertion delay does not enter a port budget. Setup
uncertainty is 33 ps and hold uncertainty 8 ps.

Clock gates (ICGx1 behind a wrapper, test enable from ``scan_en``) gate the
queue entries, table rows, waiting lists and wide pipeline registers, about
250 gates in all. A gate sits above its flops in the tree, so an enable path
loses the delay of the gated branch against a path to a flop. For that reason
no valid input and no ``dsp_ready`` reaches a gate enable. The queue entry at
the write pointer is clocked in each cycle whether a message arrives or not,
and the output register holds through a multiplexer.

Scan
----

Full scan uses eight chains, ``scan_in[i]`` to ``scan_out[i]``, stitched by
location after placement and shifted at 100 MHz with ``scan_en`` high. With
11,730 flops a chain holds about 1,470 flops, or about 1,300 with ``ENTRIES``
set to 96, so a load takes about 15 us. The first stage of the reset
synchronizer is kept out of the chains. While ``scan_en`` is high the macro
wrappers hold their macros idle and all clock gates are open. In the RTL the
scan outputs are driven low.

Power grid
----------

Standard-cell rails on M1 and M2 are strapped on M5 (vertical) and M6
(horizontal). The main grid uses M8 and M9 only, and its M9 stripes are the
block's ``VDD`` and ``VSS`` pins. M7 is left to signals except for the via
stacks from M6 to M8. The M5 straps also cross the macros and connect to their
M4 power stripes.

Budgets
-------

These figures are derived from the targets and from the estimates above.
Measured results are kept with the runs.

=====================================  ======================================================  ==============
Item                                   Derivation                                              Figure
=====================================  ======================================================  ==============
Macro area                             4 x 8.36 x 28.0 + 2 x 8.36 x 33.6 + 4 x 16.72 x 84.0    7,116 um2
Standard-cell area (estimate)          sum of the units table                                  6,860 um2
Core area at 52%                       (7,116 + 6,860) / 0.52                                  26,880 um2
Core height, width at aspect 1.4       sqrt(26,880 / 1.4), then 1.4 x height                   138.5, 193.9 um
SLVT cells, at most 32%                0.32 x 48,000                                           15,360
=====================================  ======================================================  ==============

Utilization is the area of the standard cells (taps counted, fill left out)
and the macros over the core area, on the placed design.

The busy stage starts at the read, write and pending registers and ends at the
write pins of the way macros and at the next-pointer flops. The macro setup is
the tightest end. The stages that start at a macro output are the read stage,
the directory read and the gather stage.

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

The margin of the busy stage goes to wires. Its decision reaches the four way
macros in two channels about 35 um apart, the next-pointer flops in the table
region, and the completion's write-through, so the placement of these flops
decides its closure.

Port budgets count from the mean clock arrival. A port register at the edge of
the 30 ps window leaves 598 and 548 ps in the base revision, and 468 and
438 ps in the ECO revision, for its input and output paths. The queue entries
and output registers sit against their pins, so these paths are short. The
base revision is closed with port paths that already meet the ECO budgets.

The minimum input delay is 0 from the mean arrival. The pin wire and input
buffer give 10 to 15 ps at FF, so about one hold cell (HB3xp67 or HB4xp67,
30 to 38 ps at FF) is needed for each of the 372 input bits.

Power is an estimate at 0.7 V. Each flop takes about 1.2 fJ inside and 0.24 fJ
on its clock pin a cycle, so the 11,730 flops take 15 mW if all are clocked in
every cycle, and the tree adds about half as much again. The clock gates leave
about a quarter of the flops clocked in a typical cycle, which gives about
7 mW for the clock. The logic cells switching in 15% of cycles add about 8 mW,
and leakage at 100 C with the SLVT share at its limit about 1 mW. Logic power
is thus about 16 mW with the gates working and 32 mW without them. The macros
are taken as 2.0 mW for each bank and 1.0 mW for each register file, 14 mW in
all. The grid is sized for 40 mW of logic and 14 mW of macros, 54 mW, or
about 86 mA at 0.63 V.

The static IR drop limit is 2% of each rail, 12.6 mV at 0.63 V, measured from
the block's M9 pins. The drop of the chip grid above those pins is budgeted at
the top, because the drops of the levels add. Inside the block the share is
about 6 mV for M8 and M9, 4 mV for the M5 and M6 straps with their vias, and
2.6 mV for the rails and their via stacks.

ECO revision
------------

The ECO revision starts from the routed base database and is a script on it.
It moves the completion pins (``cpl_valid``, ``cpl_data``, ``cpl_credit``) to
the eastern third of the north edge (x 129.3 to 193.9, M5, 0.79 um apart) and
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

The completion queue stays in the north-east corner, so the new pin nets are
at most about 70 um long. The clock tree is frozen and no clock cell changes.
No flop is added or moved. Data cells added, resized or moved stay within 3%
of the instances, about 1,440 of 48,000, which is why the base revision
already meets the ECO port budgets. The RTL and the latencies are unchanged.
The routed result is proved equivalent to the base netlist and signed off
again, with the same limits, a table of what is frozen and its own port
targets.
