s1 and s2: first synthesis and the table size
=============================================

The first synthesis of the complete RTL (commit 9008f27, ``flow/synth.tcl``
at SS with LVT and SLVT) gave 62,233 cells, well over the plan's 48,000.
The table alone took 29,183 cells and 4,617 flops. Every row field had a
hold multiplexer and its own write decoder, although each row already sat
behind a clock gate.

The rows were changed to load from one shared write bus, with the clock
gate of each field group enabling only the rows being written (commit
bc9a2c6). The same commit moved the way word to head and tail with masked
writes, which removed a search of the table for active entries. The
second synthesis, at ``ENTRIES = 128``:

============================  ==========  ==========
Figure                        s1          s2
============================  ==========  ==========
Cells                         62,233      47,956
Logic cells (no buffers,      not taken   44,622
ties)
Flops                         not taken   11,109
SLVT share                    not taken   10.6%
Table cells                   29,183      14,899
============================  ==========  ==========

``s2`` lies 44 cells under the planned 48,000, and every smaller table
only moves further from it, so ``ENTRIES`` stays at 128, the top of the
accepted range. The figures of ``s1`` come from a run in a scratch folder
on that commit, and its total of logic cells was not recorded.

The report's own line for ``s2``::

   cells 47956
   logic_cells 44622
   flops 11109
   slvt_cells 5081
