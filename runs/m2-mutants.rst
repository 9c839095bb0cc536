m2: mutants
===========

Sign-off's mutants check on the committed bench (``signoff run
signoff/hsc.toml --only mutants -j 8``, at commit 371d8ee) passed its bars but left four survivors
of the default draw::

   pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   pass control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   survivor 13 (all): rtl/hsc_reset_sync.sv:12: u_reset_sync.first_stage is never reset
   survivor 92 (control): rtl/hsc_directory.sv:618: 'read_ready[rotated_bank]' stuck at 0 ...
   survivor 98 (control): rtl/hsc_table.sv:131: ... stuck at 0 in 'reset | link_here' ...
   survivor 104 (control): rtl/hsc_table.sv:119: ... stuck at 0 in 'reset | allocate_here' ...

Mutant 13 drops the asynchronous reset of the synchronizer's first flop,
which then holds 1 from the first edge on. The internal reset is released
on the first edge after ``rst_n`` rises instead of the second, so every
credit comes one cycle early. That is still inside the bound of 260 cycles
in *Sargasso-HSC interface*, so no check saw it. The Reset section now
gives the exact cycle: counting the cycle in which ``rst_n`` rises as cycle
0, the first credit pulse of each channel is high in cycle 259. The bench
checks this after every reset of every run. All twelve runs failed on the
mutant in a scratch build of the bench on sign-off's mutated netlist, run
with ``+signoff_mutant=13``::

   first credit after reset in cycle 258, expected cycle 259 (request 1, response 1, completion 1)

Mutant 92 never lets the fourth bank from the read pointer be the second
choice of the directory's merge read. When a lookup takes the first ready
bank and the only other ready bank is that fourth one, the merge read of
the cycle is lost, and this repeats until the busy bank is reserved. Updates
of that other bank then wait for the busy bank's read as well as its
write. Only completion credits come later, and the interface
put no bound on them. The Directory section now states that updates of
different banks pass each other, and that each update of a bank that
lookups take in every cycle delays the other banks' completions by 10
cycles at most. A new case in ``+test=directory`` sends a response to a
bank 0 line in every cycle while the handler returns an update of bank 1,
2 or 3 in every cycle, first alone and then with a bank 0 update every 20
cycles. It compares the cycles that 48 updates take in the two passes,
here from the ``+test=directory`` logs of the bench check and of mutant 92
in the run after the change (below), with the cost for each bank 0 update
in brackets:

=====  ===========  ============================  ============================
Bank   Alone        With bank 0, unchanged RTL    With bank 0, mutant 92
=====  ===========  ============================  ============================
1      119 cycles   155 (4.5 for each of 8)       222 (9.4 for each of 11)
2      114 cycles   152 (5.4 for each of 7)       227 (10.5 for each of 11)
3      118 cycles   166 (6.0 for each of 8)       258 (11.6 for each of 12)
=====  ===========  ============================  ============================

Mutants 98 and 104 take the reset out of the clock-gate enable of one table
row's next pointer (row 121) and of its header and kind (row 83). These
registers have no reset. The reset term only makes them load whatever the
write bus carries while the reset lasts, and with the mutant the row keeps
its value from before the reset. Neither could be caught, and both are
listed as equivalent on these arguments:

- 98: the next pointer is read by a completion and by a replay. A
  completion uses it only with the entry's next-valid bit set, which reset
  clears and which is set on the edge on which the pointer is written. A
  completion without a waiter still loads it into the way's head register,
  but that completion frees the way, a way's head counts only while its
  valid bit is set, and the take that sets the bit again clears the woken
  bit, so the head comes from the macro until the next wake. A replay loads it as the new head of its set's list.
  When the replayed entry was the tail, the list is empty and the next park
  writes the head again. Otherwise a later park linked the entry, which
  wrote the pointer. No output depends on the value left by the reset.
- 104: header and kind are written together when the entry is taken, and
  are read for a dispatch or a replay of that entry. The only other read is
  made during reset, when the gather and output registers are clocked too
  and load the header of whatever row slot 0 of the dispatch queue names.
  The mutant can therefore change ``dsp_data[179:164]`` while ``dsp_valid``
  is low, from the reset until the first dispatch. The Dispatch handshake
  section now says that ``dsp_data`` is not defined in that window, and that
  it otherwise keeps the last dispatch while ``dsp_valid`` is low, which the
  bench checks in every cycle.

The same command with ``--only design,bench,coverage,mutants`` on the new
bench gives::

   pass all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

==========================  ==========  ==========  =====
Mutants caught              Before      After       Bar
==========================  ==========  ==========  =====
All, of 30                  29          30          26
Control, of 20              17          18          14
==========================  ==========  ==========  =====

Mutant 13 is caught by ``+test=burst`` and 92 by ``+test=directory``, and
98 and 104 survive. Coverage is unchanged at 100% of lines (775 of 775)
and 99.644% of branches (280 of 281), both on the committed bench (``signoff
run signoff/hsc.toml --only design,bench,coverage -j 8`` on an export of
commit 371d8ee) and on the new one. The twelve runs took 11.9 s of
simulation before and 11.2 s after, on a machine shared with other builds.
The bench figures, among them 999.6 messages per 1,000 cycles, did not
change.

The bound of 10 cycles is an estimate from the directory's pipeline and is
not proved. The unchanged RTL stays at 6.0 or less, and the mutant exceeds
it only at banks 2 and 3, by 0.5 and 1.6 cycles for each bank 0 update, so
a change to the directory's timing may need the case looked at again. No
formal proof was written for 98 and 104. Gate-level simulation, the grade
``hsc_1g``, the ECO configuration and the whole sign-off were not run.
