.. ==============================================================================
.. 15_utilization.rst  Utilization of run 57 and E11 listed as a miss
.. ==============================================================================

====================================================
Run 57 and E11: the utilization listed as a miss
====================================================

Run 57 and its ECO revision E11 fill 58.28% and 58.29% of the core fixed at
RTL freeze, against the target of 54% +- 1. At commit 01d9f9f the floorplan
and targets checks reported a figure between 55% and a ceiling of 60%, set in
the flow's settings, as waived, and the targets check counted that row as
passed. That relaxed the target instead of listing the miss. This record
gives how the waiver was taken out, how the miss is listed, where the area
lies, and the recorded run of the result. No layout changed: the layouts
below are run 57 and E11, rebuilt from committed files.

1. Checks
=========

Commit 52ddcbc takes the waiver and its ceiling out, so that both checks fail
again on a utilization outside 54% +- 1 (the floorplan check, on the placed
layout, from 8 under the target). On run 57, rebuilt in a development folder
with final DEFs byte for byte equal to those of the recorded run of commit
01d9f9f, the two checks as commit 52ddcbc has them failed:

.. code-block:: text

   check_floorplan: utilization 56.1%
   check_floorplan: FAIL utilization 56.1% is not near 54%
   check_floorplan: 1 failures

   check_targets: FAIL utilization_pct 58.28
   utilization_pct                     58.28      54 +- 1  FAIL
   check_targets: 1 failures

Commit 8bac51d lists the miss. Both checks read the pending list, in which a
row keyed ``own:CHECK:ITEM`` lists a miss of the check that the make target
CHECK runs. A failed item under such a row is printed as MISS with the row's
reason, and the check ends OPEN rather than PASS. A failed item under no row
fails the check, and so does a row under which nothing fails, a line that is
not a key and a reason, or a missing list. The list holds three rows:
``own:floorplan-check:utilization_pct`` (56.1% placed),
``own:targets:utilization_pct`` (58.28%) and
``own:eco-targets:utilization_pct`` (58.29%), each with its cause. On run 57
the checks now end as follows.

.. code-block:: text

   check_floorplan: MISS utilization 56.1% is not near 54%, listed under own:floorplan-check:utilization_pct: ...
   check_floorplan: OPEN, listed misses: 1

   utilization_pct                     58.28      54 +- 1  MISS
   check_targets: OPEN, listed misses: 1

Each of the following was run on run 57 and failed, as it must:

- the floorplan check with a list without the utilization row, with a list
  that adds a row under which nothing fails, and with a list whose row has
  no reason (``make floorplan-check-pending-bad``, in ``make ci``);
- the targets check on the routed base with a list without the utilization
  row (``make targets-pending-bad``).

2. Where the area lies
======================

The following table gives the cell area by class of run 57
(``make area-classes``) beside that of run 38 (run record 09), in cells and
um2. Run 38 came before the spare cells (run record 10), the six mends (run
record 12) and the range banks (run record 14).

======================  =================  =================
Class                   Run 38             Run 57
======================  =================  =================
Taps                    6,314 / 184.1      6,314 / 184.1
Spare cells             --                 2,124 / 237.4
Clock gates             121 / 31.8         153 / 40.3
Clock tree              3,511 / 493.0      4,641 / 618.7
Scan enable tree        1,837 / 156.7      2,055 / 179.7
Hold cells              3,445 / 223.3      5,017 / 339.5
Repair buffers          15,803 / 1,140     16,929 / 1,232.6
Registers               21,699 / 6,328     24,819 / 7,238.0
Scan swap growth        1,578.5            1,806.0
Inverters on outputs    4,687 / 222.6      4,694 / 220.3
Load-enable cells       1,882 / 221.7      1,867 / 220.4
Other logic             26,221 / 3,091     28,758 / 3,437.4
Cell area, taps out     13,485.7           15,570.3
======================  =================  =================

The core is 44,104.5 um2 and the macros take 9,950.5 um2 and the taps
184.1 um2, so the standard cells may take 14,122.9 um2 at 55% and
13,681.8 um2 at 54%. Run 57 holds 15,570.3 um2: 1,447.4 um2 over the upper
edge of the target and 1,888.5 um2 over the target itself. Run 52, the same
flow on the RTL before the banks, ended at 14,103 um2 and 54.96%. The banks'
2,838 registers alone take 1,034 um2 as scan flops (0.364 um2 each), and the
routed cells grew by 1,467 um2 from run 52 to run 57.

Without a change of the RTL, the flow would have to take 1,447 um2 out of the
clock tree, scan enable tree, hold cells and repair buffers of run 57, which
hold 2,370.5 um2 together after the area recovery of run record 09: more than
all the repair buffers, or three fifths of the four classes. Returning the
area would need a change of the RTL. Fewer banks than walks would make a
descent wait for a free bank, the wait that the banks removed. The first
coding of the mend, which copied the ranges of pushed parents at each push,
added about as many registers (2,844) and needed about 3,000 hold buffers (run
record 14). Keeping the ranges in the walk stack macros was not analysed. The
outline is fixed at RTL freeze. No layout was made to recover the area, and
the miss stays listed with the figures of run 57 and E11.

3. Sign-off
===========

The recorded run is ``make -j 3 signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=4`` on a clean checkout of commit 8bac51d with an empty build
folder (run record 13 gives what it runs). Both layouts equalled byte for byte
those of run 57 and E11 (the final DEFs of both revisions), and the run took
2 hours 26 minutes. The base ended with SIGNOFF PASS on 28 checks and the ECO
revision on 29, with the constraint audit's four checks among them, and wrote
the same figures to ``signoff.csv`` as the recorded run of commit 01d9f9f
(run record 14). The targets checks of both revisions ended OPEN on the
listed miss, and the scan shift runs of both revisions (8 of 8 chains), the
four-state reset run, the fabric reset run and the ECO's constraint, frozen
cell and hold share checks passed. The make target exited with 0. The
following lines are quoted from its output.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7337 s
   PASS  mutants      2 of 2 items passed, 7584 s
   SIGNOFF PASS mkr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 7589 s
   PASS  mutants      2 of 2 items passed, 7700 s
   SIGNOFF PASS mkr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   check_targets: MISS utilization_pct 58.28
   check_targets: OPEN, listed misses: 1
   check_targets: MISS utilization_pct 58.29
   check_targets: OPEN, listed misses: 1

The three rows of the pending list have keys of the project's own checks,
which the sign-off command leaves alone. It gave SIGNOFF PASS, since its
limits for this block bound the die area and not the utilization. The base
and ECO revisions are therefore not signed off, though both sign-off runs
pass.
