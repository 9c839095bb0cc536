e1: the ECO revision on f6's routed database
============================================

e1 is the first run of the ECO revision on a closed base. It started from
f6's final database (``build/hsc/final/hsc.odb`` and its SPEF files) and ran
in ``build/hsc_eco`` inside f6's last ``make THREADS=12 signoff``, at commit
3f8ba7e. The ECO's flow stages had been built ahead by
``make THREADS=4 eco-flow`` in the same folder while the base was signed
off, so the main run found them current. A first attempt stopped in the
reroute stage (ODB-0370): the repair's do-not-touch marks on the clock tree,
added for review finding E1, stayed in the saved database and kept the
router from detaching the held nets' pins. The repair now clears them after
its tree check.

What the ECO does
-----------------

The 82 completion pins (``cpl_credit``, ``cpl_valid``, ``cpl_data[0]`` to
``[79]`` in the order of ``eco/completion_pins.txt``) move to the north edge
between x 198.712 and 214.704 um, east of the north-east macros' halo and
inside the eastern third (x 145.152 um and east), on alternate M5 and M7
tracks clear of the supply straps. The ingress input budget becomes 580 ps
and the dispatch output budget 610 ps. The clock tree's 2,180 nets and the
15,643 cells with a pin on one are held do-not-touch during repair.

Port paths at SS
----------------

The repair stage's figures, on the base's extracted parasitics and the
placement estimate of the moved nets, against the ECO's budgets:

=====================  ===========  ============  ============  ============
Port group             Budget (ps)  Base pins     Pins moved    After repair
=====================  ===========  ============  ============  ============
ingress inputs         580          +128.4        +128.4        +128.4
ingress credits        500          +410.9        +410.9        +410.9
completion inputs      450          +289.6        +270.4        +270.4
completion credit      500          +401.3        +379.9        +379.9
dispatch ready         450          +263.8        +263.8        +263.8
dispatch outputs       610          +302.8        +302.8        +302.8
=====================  ===========  ============  ============  ============

Every port path met its ECO budget on the base already, as the plan asks,
so repair changed no cell. Only the 82 nets of the moved pins were routed
again, with 65,147 other nets held, in 118 s, and the router left no
violation.

Changes against the 3% bound
----------------------------

``make eco-count`` compares every instance of the ECO's final database
with the base's, fill left out::

   eco-count: added         0
   eco-count: resized       0
   eco-count: moved         0
   eco-count: removed       0
   eco-count: 0 of 64173 cells changed (0.00%), at most 1925 allowed

No flop was added and no clock cell changed: sign-off's frozen check found
0 changes in ports, logic, clock tree, outline, pins and pin order, the
completion pins excepted. The count was seen to fail on its bad case, a
copy of the base with 2,553 cells moved (3.98%).

Sign-off
--------

``signoff run signoff/hsc_eco.toml`` ended::

   SIGNOFF FAIL hsc_eco (not signed off): 28 passed; failed: routing; not applicable: antenna, rebuilt, levels, faults, record

The routing check found 8 corner-spacing errors, 2 on M2 and 6 on M3,
each between a rerouted completion net and a held wire, for example::

   fail rules/Corner_Spacing/M2: 2 ... _12800_ and cpl_data[60] at 209.329 123.183 um, cpl_data[68] and net13659 at 210.450 125.451 um
   fail rules/Corner_Spacing/M3: 6 ... cpl_data[16] and net13477 at 211.131 117.353 um, ...

This is the fault of f6's second pass again. The router sees the held
wires as special wiring and does not hold corner spacing to them, so its
own count reads no violation. Every other check passed: slack (setup
+17.2 ps at SS, hold +0.3 ps at FF and +1.8 ps at SS, the tightest at
``scan_in[2]``), frozen (7 of 7), lvs, drc (no rule beyond the stock
blocks'), ir (1.10% on each rail), clocks (port registers within 23.3 ps,
slew 44.7 ps), equivalence with the base netlist, bench, coverage, mutants
and goals. The routed signal wire is 485,665 um.

The ECO's own checks after sign-off: ``eco-count`` passed (above), the
floorplan check in its ECO mode passed (the 82 completion pins east of
x 145.152 um on the north edge, in the file's order), ``eco-port-budgets``
read the ingress inputs at +127.9 ps against 580 ps, the dispatch outputs
at +303.3 ps against 610 ps and the completion inputs at +276.7 ps on the
extracted ECO layout, ``eco-slvt-share`` 6.2%, ``eco-scan-shift`` shifted
a pattern through all 8 chains, ``eco-xcheck`` found no unknown control
output, and ``eco-clock-report`` held the 2,805 port registers within
30 ps of the mean arrival. ``make signoff`` therefore ended with the base
signed off and the ECO revision failed on sign-off's routing check alone.

``runs/layout-eco.png`` is the ECO revision's routed layout.

What is open
------------

- The 8 corner-spacing errors. The reroute stage must check its routed
  nets against the held wires with the router's checker and route both
  nets of each error again as regular nets, or the held wires must keep
  their corner spacing rule in the router.
- Release 1.0 (``--release`` at both levels) was not run.
