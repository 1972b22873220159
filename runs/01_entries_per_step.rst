.. ==============================================================================
.. 01_entries_per_step.rst  Size and timing at 8 and 4 entries a step
.. ==============================================================================

=============================================
Runs 00 to 02: size at 8 and 4 entries a step
=============================================

The size estimate of the requirements is about 50,000 cells, and the search
width ``ENTRIES_PER_STEP`` was to be set within 4 to 8 to come nearest it.
Run 00 counted the first synthesis, on a draft of the RTL before it was
committed. Runs 01 and 02 took the RTL of commit 8cea709 through synthesis,
scan flop swap, placement, chain stitching and detailed placement at each
setting, with everything else equal. Run 02 changed only the parameter's
default in a copy of ``rtl/mkr.sv`` outside the repository.

The following table gives the counts and the placed timing at SS in ``func``.

=============================  ==========  ==========  ==========
Figure                         Run 00 (8)  Run 01 (8)  Run 02 (4)
=============================  ==========  ==========  ==========
Synthesized cells              53,748      55,356      55,442
Registers                      21,583      21,694      21,358
Synthesized area, um2          19,440      19,596      19,528
Placed cells, taps left out    --          70,800      70,834
Placed cell area, um2          --          12,629      12,531
Worst slack before repair, ps  --          -36.7       -77.0
Worst slack after repair, ps   --          0.0         0.0
=============================  ==========  ==========  ==========

The synthesized area includes the 9,950 um2 of the 12 macros.

1. Diagnosis
============

The parameter moves the count by less than 0.1%. The search pipeline holds
about 3,000 of the 70,800 placed cells. The count is set by the 21,700
register bits, most of them in the 16 walk contexts, the queues and the
fetch engine's two FIFOs, and every register becomes a scan flop with one
inverter in about half of the cases, because the kit's scan flop has only
an inverted output. At 4 entries the compare of the second half moves into
the next-address stage, and the worst placed path before repair was the
search pipeline's half-key compare, 40 ps worse than at 8.

2. Decision
===========

``ENTRIES_PER_STEP`` stays at 8, its planned value, because 4 saves no
cells and costs timing. The placed count is 70,800, 42% above the estimate of
the requirements. No setting of the parameter comes nearer, and no logic was
removed to reach a size. The README lists the count against the estimate.

3. Not checked
==============

The testbench was run at 8 only. Run 02's netlist was not simulated.
