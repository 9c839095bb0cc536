d1: directory update rate
=========================

The directory's own unit bench offered an update every cycle together with
a lookup every cycle on random banks. With one in-order write buffer of 8
entries (commit 9008f27) the directory applied 0.52 updates a cycle. A
merge read waited whenever the write in flight used the same bank (about
20% of cycles) or the lookup took its bank (about 19%). The workload asks
for about 0.5 updates a cycle (half of one completion a cycle), so the
buffer was full most of the time and completions stalled.

The buffer was split into one queue of two entries for each bank, each
applied in order, so that order is kept for every word and line and the
banks progress independently (commit bc9a2c6). Releases that meet a victim
record of their line are applied as updates, which cancels the stale
victim.

========================================  ===========  ===========
Updates a cycle                           One buffer   Bank queues
========================================  ===========  ===========
Lookup every cycle, offer held            0.52         0.61 to 0.63
No lookups                                0.80         0.81 to 0.83
========================================  ===========  ===========

With the bank queues the testbench's workload run gives 999.8 messages
per 1,000 cycles (``+test=workload``). The single write register is the
remaining limit: lookups block it about a quarter of the time. A second
write register was estimated at about 190 flops and was not built, since
the workload meets its goal without it.
