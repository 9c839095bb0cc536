p3: placement with the update register and cloned clock gates
=============================================================

The RTL of commit f9ba497, which registers each directory update beside
the banks, was placed with the flow of commit bee0e3a from a clean
checkout, as CI runs it, on 6 threads (synthesis 63 s, floorplan 54 s,
global placement and stitching 397 s, placement 197 s). The flow now
clones every clock gate that drives more than 16 registers and repairs
with the gates clocked 60 ps early, as they will be after the tree. Clocks
are otherwise ideal, parasitics come from placement, and the macros carry
their 10% derate.

Setup meets at SS with 23.0 ps to spare and no failing endpoint. The path
of ``p2`` from the completion queue to the directory's forwarding
registers now ends in the update register after the head multiplexer and
a short wire, and the bank-queue gate enables start beside the banks.

==============================  ===============  ===============
Figure                          p2               p3
==============================  ===============  ===============
Setup WNS, SS                   -48.7 ps         +23.0 ps
Setup TNS, SS                   -987.3 ps        0
Hold WNS, SS / FF               +22.5 / -9.6 ps  +18.5 / -9.5 ps
Synthesized cells               48,150           48,626
Logic cells                     44,817           45,288
Flops                           11,110           11,173
Placed cells                    48,800           50,177
SLVT share, placed              8.0%             5.4%
Cell area                       7,952 um2        8,156 um2
Core                            202.608 x        203.472 x
                                144.720 um       145.260 um
Utilization                     51.9%            52.2%
Global placement overflow       0.0998           0.0995
Global route estimate           16.6%, none      19.3%, none
Ingress slack, ECO budget       +78.3 ps         +153.7 ps
Dispatch slack, ECO budget      +318.7 ps        +317.7 ps
==============================  ===============  ===============

The placed cells include the 617 clock-gate clones. The core grew with
the synthesized area, since the floorplan sizes it for 52%. The same run
passed the function checks, sign-off's early checks and the floorplan
check with its bad case. ``runs/place.png`` is this placement. The clock
tree and routing have not yet been run on this RTL.
