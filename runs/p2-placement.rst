p2: placement after the second review
=====================================

The RTL of commit d3fbe36, in which completions that only free a way leave
without a dispatch slot, was placed with the flow of commit 83f6d40 (payload
macros a halo apart) from a clean checkout, as CI runs it, on 5 threads
(synthesis 47 s, floorplan 51 s, placement 441 s). Clocks are ideal,
parasitics come from placement, and the macros carry their 10% derate.

Setup now misses by 48.7 ps at SS, inside the 55 ps (5% of the period)
allowed at this stage but 73 ps worse than ``p1``::

   Startpoint: u_completion.u_queue.read_pointer[0]$_SDFFE_PN0P_
   Endpoint: u_directory.override_fields_4[1]$_DFF_P_
   ...
                                 -48.7   slack (VIOLATED)

The path starts at the completion queue, which sits at the completion pins
in the north-east corner, goes through the queue's head multiplexer and
about 300 ps of buffers across the die, and ends in the directory's
forwarding compare of the update accepted in the same cycle, beside the
banks in the south. The change of ``d3fbe36`` added the waiter test of the
slot claim to the same head multiplexer's fan-out. The 33 failing endpoints
are the forwarding registers and the completion queue's read pointer. The
directory update is not on the wake latency path, so the fix is a register
between the completion unit and the directory, which is being written.

==============================  ===============  ===============
Figure                          p1               p2
==============================  ===============  ===============
Setup WNS, SS                   +24.6 ps         -48.7 ps
Setup TNS, SS                   0                -987.3 ps
Hold WNS, SS / FF               +17.9 / -9.9 ps  +22.5 / -9.6 ps
Synthesized cells               47,956           48,150
Logic cells                     44,622           44,817
Placed cells                    48,810           48,800
SLVT share, placed              5.6%             8.0%
Cell area                       7,806 um2        7,952 um2
Utilization                     51.4%            51.9%
Global placement overflow       0.099            0.0998
Global route estimate           15.8%, none      16.6%, none
Ingress slack, ECO budget       +191.1 ps        +78.3 ps
Dispatch slack, ECO budget      +329.7 ps        +318.7 ps
==============================  ===============  ===============

The ingress figure fell because the response queue's counter now feeds the
completion's slot test as well. It still meets the ECO's 580 ps budget.
The same run passed the function checks, sign-off's early checks and the
floorplan check with its bad case. ``runs/place.png`` is this placement.
