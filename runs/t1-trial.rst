Run t1: the smallest case of the error overflow change
======================================================

Run t1 is the trial that the plan asks for before the whole change is
built: the flag's flop and the output bit's flop connected to
``dsp_data[26]`` on a copy of release 1.2's routed base (run r3's
``build/hsc/final/hsc.odb``, input stamps equal to commit 74849ac), with
``eco/overflow_trial.patch`` holding exactly those two registers (the skid
bit stays zero), routed by the reroute stage and run through sign-off's
frozen, equiv and rtl checks alone. It is level ``hsc_fix_trial`` of
``eco/fix.mk`` (``FIX_TRIAL=1``), with ``signoff/hsc_fix_trial.toml``.

Attempts
--------

The layout took four attempts, each a fault of the change's scripts that
the next commit mended. The full change's scripts carry every fix.

==========  ========  ===========================================================
Attempt     Commit    Outcome
==========  ========  ===========================================================
1           b7c18b5   routed, but the reroute stage's check of its one window
                      reached 30 GB and was killed for memory while a bench ran
                      beside it; resumed at pass 3, it then cycled: a
                      corner-spacing error on M2 at (210.44, 76.54) um between
                      the rerouted ``spare_12_5_tie_net`` and the held wire of
                      ``_26352_`` came back in passes 1 and 3, and the blockage
                      over it closed the tie's only access to
                      ``spare_12_5_oai22`` (a short in passes 2 and 4)
2           7ef6ba8   ``_26352_`` released (``eco/fix_release.txt``): the
                      incremental global router gave it no guides, since its
                      pins did not change, and detailed routing left it without
                      a wire (``1 nets have no wire, first _26352_``)
3           f65e9d9   joining one of its pins again did not mark it for the
                      global router either; same stop
4           e932675   released nets guided along their old wires on whole
                      gcells, and guides above M5 folded down: routed in
                      2 passes, no error left on the 23 nets routed
==========  ========  ===========================================================

Attempt 4 took the keep term (neither reset nor ERROR_CLEAR) from
``_37327_``, a two-pin net beside the issue unit at x 92 um, since its pins
spanned least; from commit 017bb8c the change takes each term from the net
with a pin nearest the count (``net8653`` for the keep term).

What the checks said
--------------------

``signoff run signoff/hsc_fix_trial.toml --only frozen,equiv,rtl`` on
attempt 4's final database (commit 017bb8c's configuration):

::

    PASS  equiv        6 of 6 items passed, 69 s
            note: compared only with scan_en = 0
    FAIL  frozen       6 of 15 items passed, 104 s
            fail layer/M1: 23 changes: _26352_ (VIA12 new at 206.685 79.425), ...
            fail layer/M6 ... (second run, below)
    PASS  rtl          6 of 6 items passed, 187 s

- equiv proved 228 of 228 outputs and 13,343 register next states equal to
  the trial RTL's own synthesis (``build/fix_trial/synth/hsc.v``). Run r3's
  base proved 228 outputs and 13,342 registers. ``dsp_data[26]`` is one of
  the 228 outputs, so the flag's flop, its set and clear terms and the
  output bit are compared through the port, and ``points.txt`` lists no
  undecided point. The spare flops keep their spare names
  (``spare_12_5_flop`` holds ``error_overflow``, ``spare_12_0_flop``
  holds ``dsp_data[26]``); sign-off matched them to the RTL's registers
  without any entry, and its count rose by one.
- rtl proved 228 outputs and 13,473 register next states equal to the
  patched RTL, the same counts as r3's base.
- frozen kept base_layers (the same cells in the same places, fill
  included), clock_tree, ports, pins, pin_order and outline: 0 changes
  each. It failed every layer listed under ``layers``, since sign-off holds
  the layers that [frozen] names unchanged, and the configuration had named
  the layers that the change alters (M1 to M5, V1 to V4). The
  configurations now name M6 to M9 and V5 to V8.
- Run again with those layers (commit 1535227), frozen failed on M6 and
  V5: three nets whose guides ended on M5 (``_37316_``, ``_37327_``,
  ``u_dispatch.u_output_gate.enable``) were routed with M6 wires. The
  change now folds its guides to M4 and below (commit 98f6419), one layer
  under its top layer, since the router strays one layer above its guides.

::

    FAIL  frozen       12 of 14 items passed, 86 s
            fail layer/M6: 3 changes: _37316_ (VIA56 new at 188.316 100.432), _37327_ (VIA56 new at 105.756 76.176), u_dispatch.u_output_gate.enable (VIA56 new at 208.38 109.072)
            fail layer/V5: 3 changes: ...

The trial's layer report (``eco/fix_layers.tcl``) gave M1 to M6 and V1 to
V5 on 24 changed nets, the old wires having used M1 to M4 and V1 to V3.

Spares and timing
-----------------

Flop arrivals against the registers' mean, ps (SS / TT / FF):
``spare_12_0_flop`` (output bit) +0.3 / +1.2 / +1.3, ``spare_12_5_flop``
(flag, no bound) -24.7 / -17.7 / -13.9. Fourteen spares were used: the two
flops, three inverters, a NAND2 and an AOI22 in cluster 12_5 beside the
count, the output enable's buffer and the skid valid tap in cluster 12_3,
and the output select (NOR2), the hold AOI22 and two inverters in clusters
12_0 and 12_1 beside the port. The skid valid inverter in cluster 12_0
drove nothing in the trial (its load is the full change's select) and is
left out of the trial's gate list from commit 98f6419.

Before routing, on r3's extraction with the 24 changed nets estimated from
placement (``eco/fix_timing.tcl``), the change's own worst paths had setup
+207.8 / +333.9 / +401.0 ps and hold +82.5 / +56.1 / +37.9 ps at SS / TT /
FF; the design's setup and hold stayed r3's (+8.6 and +12.8 at SS, +6.5
hold at FF). The trial was not timed after routing.

What it decided
---------------

The trial showed that equiv and rtl compare the spare registers through
``dsp_data[26]`` with no entry, and it found five faults of the change's
scripts (a tie's blocked access, a released net without guides, guides
above the change's layers, the router's stray layer, and the meaning of
[frozen] layers). Not quite in the planned order: the base level's change
stage was started about three minutes before the trial's sign-off ended,
and the second frozen run and the guide fold came after that stage's
first start, which was stopped and run again with the fold.
