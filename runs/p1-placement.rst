p1: placement at 900 MHz
========================

The RTL of commit bc9a2c6 was taken through synthesis, floorplan, power
grid, scan-flop swap, global placement, repair and detailed placement with
the flow of commit d4ebbca on 8 threads (synthesis 57 s, floorplan 54 s,
placement 428 s). Clocks are ideal, parasitics come from placement, and
the macros carry their 10% derate.

Setup meets at SS with 24.6 ps to spare. The worst paths start at the
busy-stage line register and end in a dispatch-queue slot::

   Startpoint: busy_line[0]$_DFF_P_
   Endpoint: u_dispatch.g_slot[8].active_index_q[2]$_SDFFCE_PN0P_
   ...
                                 24.6   slack (MET)

They run about 28 gate levels: the four tag compares, the bypass and the
way choice of the busy stage, then the active index into the slot. The
next group ends on the table's free flags (27 ps) and a bank address pin
(28 ps). The port paths meet the ECO's budgets already, because the
ingress and completion queues and the output registers sit at their pins:

==============================  ===============  ===============
Port paths, worst slack (ps)    Base budgets     ECO budgets
==============================  ===============  ===============
Ingress inputs                  +321.1           +191.1
Completion inputs               +378.7           +378.7
Dispatch outputs                +439.7           +329.7
Credit outputs                  +401.3           +401.3
==============================  ===============  ===============

Hold misses by 9.9 ps at FF, on the write data of bank 0 into the bank
macros, which need 50 ps of hold. Hold repair waits for the clock tree.

==============================  ====================================
Figure                          p1
==============================  ====================================
Core                            202.608 x 144.720 um (1.400 : 1)
Die                             206.928 x 149.040 um
Utilization                     51.4% (target 52% within 2 points)
Placed cells                    48,810, SLVT 5.6%
Cell area                       7,806 um2, taps 159 um2, macros
                                7,116 um2
Global placement overflow       0.099
Global route estimate           15.8% usage, no overflow
Slew, capacitance, fanout       no violation
==============================  ====================================

Not run: clock tree, scan stitching, routing and every sign-off check but
the early one, which passed on this database. ``runs/place.png`` is the
placed design.
