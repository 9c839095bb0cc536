m1: mutants
===========

sign-off's mutants check first ran on commit cc65cc1 (``--only
coverage,mutants``). Coverage passed, but the bench caught too few
mutants::

   fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

Most survivors sat in one generate instance, such as a set's parking list
(sets 1, 20, 25 and 53) or a table row (rows 8, 83, 121 and 127), or behind
a rare condition such as a full victim queue. The bench reached only a few
sets and rows in the situations that matter. Four cases were added inside
existing runs, each justified by the interface specification:

- ``+test=parking`` parks a victim and two requests in every one of the 64
  sets and checks that the victim goes first when a way frees;
- ``+test=directory`` builds a dispatch backlog so that four victims wait
  at once, one per bank;
- ``+test=reset`` resets while updates of each bank wait, then checks that
  the lines miss;
- ``+test=table_full`` uses every table entry, the kept ones included, and
  checks that each response keeps its own message.

==========================  ==========  ==========  =====
Mutants caught              Before      After       Bar
==========================  ==========  ==========  =====
All, of 30                  23          27          26
Control, of 20              13          16          14
==========================  ==========  ==========  =====

Seven mutants still survive, and none can be seen at the ports within what
the specification states. Three drop reset from the enable of a clock gate
on a data register that is always written before it is read. One lets the
reset synchronizer release a cycle early, within the stated bound of 260
cycles. Two delay a pending way write or a directory merge without
changing any result. One loses a kept table entry, which shows only as a
response leaving its queue later while ``dsp_ready`` is low. The twelve
runs take 3.7 s of simulation together, and coverage stays at 99.7% of
lines and 99.3% of branches.
