.. ==============================================================================
.. 11_metal.rst  Metal-only change of the check order, run M1
.. ==============================================================================

==================================================
Run M1: the domain check ahead of the rights check
==================================================

The metal revision ``mkr_metal`` takes one late change of the specification,
the domain check ahead of the rights check (Interface Datasheet, section 6.1),
into the ECO revision E7 of run 44 by metal and via masks alone (Block
Specification, section 9.4). M1 was built by ``make metal`` on commit 18eb8a9.

1. Patch
========

The patched RTL was synthesized anew. Its next-state functions were compared
with E7's netlist on 4,096 random vectors at 23,789 points (register data
pins, macro inputs, clock gate enables and outputs, with the scan outputs and
the spare flops left out). Three points changed, the status bits 0 to 2 of
the key context cache's result register (``u_ctx_cache.result[271]`` to
``[273]``). Within their cone, 136 single gates fitted the random vectors.
The solver refuted the first of them with a counterexample, and with that
vector added 4 patches fitted and all 4 were proved. The counterexample itself
was not printed or read.

=====  ==================  ==============  =====  =================  ======
Gate   Nets joined         Inverters       Cells  Setup slack (ps)   Layers
=====  ==================  ==============  =====  =================  ======
AND2   net33703, _035293_  none            1      568.0, 526.7       M1-M4
AND2   _034926_, _035293_  none            1      568.0, 526.7       M1-M4
NOR2   net33703, _035293_  both inputs     3      568.0, 526.7       M1-M4
NOR2   _034926_, _035293_  both inputs     3      568.0, 526.7       M1-M4
=====  ==================  ==============  =====  =================  ======

``net33703`` and ``_034926_`` are driven from the four requested and four
granted rights bits, and carry the rights failure. ``_035293_`` is driven from
the 16 bits of the request's and the context's domain, and carries the domain
match. The patch takes the rights failure only where the domains match, so a
request of another domain passes on to the domain check. The slack of the
altered endpoints, read on E7's extraction before the join was chosen, and
after on M1's, is as follows.

=================================  ===========  ==========  ===========  ==========
Endpoint                           Setup at SS  Hold at FF  Setup at SS  Hold at FF
                                   before       before      after        after
=================================  ===========  ==========  ===========  ==========
``u_ctx_cache.result[271]`` D      +34.7        +62.6       +35.0        +62.5
``u_ctx_cache.result[272]`` D      +77.6        +47.7       +77.6        +47.7
``u_ctx_cache.result[273]`` D      +54.2        +38.9       +53.2        +39.0
=================================  ===========  ==========  ===========  ==========

The joined nets keep over 500 ps of setup slack, since the rights and domain
compares are shallow next to the bounds compare that sets the endpoints'
slack. The first patch was taken. Its AND2x2 is ``spare_90_AND2x2_0`` at
(63.99, 88.42) um, 6.8 um from the centre of the pins it joins, north of the
west context column. On estimated wires its slowest pin, the spare's B input,
reads 57.4 ps at SS against the aim of 108 ps. Three loads moved from
``net33703`` to the spare's output, and no gate was freed. The script's
patches always keep the old net as an input of the new gate, so a patch of
this form leaves no gate without a load; the step that ties the inputs of a
freed gate has not acted on any gate in a run, and is untested.

2. Routing
==========

Four nets changed: ``net33703`` and ``_035293_`` (each gained the spare's
input), the new ``metal_eco_net33703``, and the group's tie net
``spare_90_tie_low``, which lost two inputs. They were routed again on M2 to
M4 with 83,772 other nets held as fixed wiring (1,793,097 shapes), in 9.6 s,
with 0 router violations and 0 antenna violations. The wire comparison with
E7 reads as follows.

====================  =========  =========
Changed net           Before um  After um
====================  =========  =========
spare_90_tie_low      12.42      10.98
net33703              2.48       4.71
_035293_              16.31      22.59
metal_eco_net33703    --         6.49
Total                 31.21      44.76
====================  =========  =========

All 83,772 other nets, the 3,808 clock nets and both supply nets are byte for
byte E7's. The masks that changed are M1, V1, M2, V2, M3, V3 and M4; V0, V4
and M5 to M9 with their vias are unchanged. M4 changes because the old and
new wiring of ``_035293_`` use it. ``patch.png`` shows the spare in red and
the changed nets by layer (M1 blue, M2 green, M3 yellow, M4 pink).

3. Timing and own checks
========================

The flow's extraction of M1 gives the same worst slacks as E7's: setup
+27.1 ps at SS and hold +4.7 ps at FF at the ECO's 10 ps uncertainty, in both
modes. The ECO revision's own checks pass on M1: constraint values, frozen
macros and flops against the base, hold share 2.01%, targets, and scan shift
through all 8 chains.

In the recorded run of commit 0207132 the metal revision's sign-off ended
with SIGNOFF PASS and 29 checks: its frozen check passed 16 of 16 items, with
0 cells added, removed, resized or moved and 4 nets routed again, setup was
+37.3 ps and hold +4.3 ps at FF, and the worst slew 118.7 ps, as on E7
(``signoff.rst``).

The checks written for this revision were each seen to fail on a faulty
input: the patch stops when no spare group lies within reach (search cut to
2 um), the wire comparison fails on a clock wire moved by one track, and the
patched status run fails on the unpatched RTL and on a patch that puts the
domain check ahead of the valid check.
