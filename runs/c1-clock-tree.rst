c1: clock tree
==============

The first trees were built on the placed design of the RTL of commit
bc9a2c6 (47,956 cells, 577 clock gates). These runs were made in the
project's build folder with the stage scripts as they stood just before commit bee0e3a, and
their figures are at the slow corner with placement parasitics.

The tree builder put the 577 clock gates on its macro tree and the 1,092
ungated registers on a register tree, and balanced them coarsely::

   [INFO CTS-0011]  Clock net "clk" for macros has 577 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1092 sinks.
   0* | ... |    +0.0% | -230.375 |   -10675.1 |   -47089.3 |   2768 | u_directory.gen_queue\[0\].gen_slot\[0\].u_gate.u_cell/ENA

The gates were clocked at 214 to 296 ps, the gated registers at a mean of
352 ps and the free registers at 381 ps, so every enable path lost the
gate's lead. The worst enable, from the completion queue's read pointer
to the clock gate of a directory queue slot through about 30 cells, missed
by 230 ps, and repair made no progress in seven minutes. Smaller clusters
and a delay at the clock port balanced the gated and free registers
(379 ps against 379 ps), but a gate with 60 registers still got a tree of
its own and led them by 150 ps.

The fix has three parts. Placement clones every clock gate that drives
more than 16 registers, one clone for each group of nearby registers (617
clones, 1,194 gates in all), and repairs with the gates clocked 60 ps
early. The tree is built on the clock net alone, so that each gate drives
its registers without a tree below it and leads them only by its own
delay. Each macro gets a clock buffer beside its pins, fed from the net
above the nearest register leaf, and slow edges are mended by splitting
buffers and upsizing gates.

================================  ==============  ==============
Figure (slow corner)              First tree      Final tree
================================  ==============  ==============
Mean insertion delay              348 ps          302 ps
Register skew                     101 ps          120 ps
Gate lead over its registers      up to 166 ps    gate delay only
Clock slew at typical, worst      145 ps          69 ps
Port registers over 30 ps         2               2 (5 at FF)
Setup WNS                         -230 ps         +8.6 ps
Hold WNS at FF, after repair      not reached     -26.0 ps, 9,927 buffers
================================  ==============  ==============

Still open after this run: twelve clock drivers give over 50 ps of slew
at the slow corner and the worst register clock pin sees 69 ps at typical,
against sign-off's 60 ps. Most hold buffers mend scan paths between
registers behind different gates, which ordering the chains by clock gate
as well as by place would avoid. The worst enable path of the first tree
is also the worst path of run ``p2``, and a register between the
completion unit and the directory is the RTL fix that removes it.
