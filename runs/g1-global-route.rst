g1: global route
================

Global routing with repair followed the final tree of run ``c1`` (same
RTL, commit bc9a2c6) on layers M2 to M7, with timing from global-route
parasitics, in 1,386 s on 8 threads::

   [INFO GRT-0096] Final congestion report:
   Total          3790191        731264           19.29%             0 /  0 /  0
   [INFO RSZ-0094] Found 3227 endpoints with setup violations.
        0* | ... |  -78.989 |    -9087.4 |   -49023.6 |   3227 | u_table.g_row\[63\].g_used.next_valid_q$_SDFFE_PN0P_/D
     final | ... |   13.467 |    -8020.2 |        0.0 |     47 | u_table.g_row\[124\].g_used.u_allocate_gate.u_cell_clone_1/ENA
   [INFO RSZ-0032] Inserted 908 hold buffers.

The routed wires cost about 90 ps against the placement estimate on the
table's next-pointer paths. Repair met setup without extra area. The 47
endpoints that it reports lie inside its 20 ps margin and all have
positive slack.

===========================  ================  ==================
Figure                       After the tree    Global route
===========================  ================  ==================
Setup WNS, SS                +8.6 ps           +8.5 ps
Hold WNS, FF                 -26.0 ps          +11.2 ps
Hold WNS, SS                 -11.5 ps          +15.5 ps
Setup and hold TNS           0 and -718 ps     0 and 0
Routing usage, overflow      not routed        19.3%, none
===========================  ================  ==================

Usage by layer was M2 34.3%, M3 27.6%, M4 24.5%, M5 6.8%, M6 19.2% and M7
0.7%. With no overflow and timing met, detailed routing was started on
this database. Its result, the GDS and the whole sign-off run belong to the
next record.
