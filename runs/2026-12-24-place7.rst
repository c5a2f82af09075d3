Placement 7, clock tree trial 9 and its global route
=====================================================

RTL 31b5ab1 (RTL freeze). Flow scripts as committed with this record; the
stages ran with 12 threads (placement variants with 5 each). Slack is at the
slow corner (1.08 V, 125 C).

Cause: placement 6 diverged
---------------------------

Placement 6, the first of the pipelined end-state search, left an estimated
overflow of 10,307 and a global route that had not ended after 2 h 20 min.
Its log shows why::

   [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
   [WARNING GPL-0999] Revert to iter:  405 overflow: 0.202 HPWL: 4738631629

The global placer stopped at 20% cell overlap and the legalizer packed the
rest. The overflow of the report route, summed over bins of 100 um, lay in one
band of horizontal overflow from x = 1,500 to 2,200 um over the whole core
height, and nowhere else (horizontal 9,183, vertical 1,124). That band is the
east edge of the ACS fence (x = 884 to 1,884 um). The fence holds only the
``u_acs`` cells; the metric and tag registers (named ``u_viterbi.end_state[*]_reg``
by synthesis), the predecessor selects of each ``g_unit`` and the decision
write registers stand outside it, and all of them were placed at the fence's
east edge, beside the ACS cells, which filled only the fence's east part.
2,707 nets cross x = 1,800 um.

Variants
--------

Three placements ran side by side from the same power-grid database, each
with the congestion estimate of the place stage (adjustments 0.65, 0.5 and
0.15):

.. list-table::
   :header-rows: 1

   * - variant
     - global placement
     - WNS (ns)
     - TNS (ns)
     - estimated overflow
   * - A (placement 7)
     - ``-timing_driven -routability_driven -density 0.60``
     - -0.000
     - -0.000
     - 5,302
   * - B
     - ``-timing_driven -routability_driven -density 0.50``
     - -3.227
     - -2,458
     - 16,692
   * - C
     - ``-routability_driven -density 0.55``
     - legalization failed (DPL-0017 in the ACS region)
     -
     -

Variant A also reverted once (GPL-0999 at overflow 0.197), after the
routability passes; its band of overflow is the same but half as deep. The
lower density of B spread the recursion and lost 3.2 ns. A global route of A
with the routing stage's own adjustments (0.5, 0.35 and 0.1, ten congestion
iterations) left an overflow of 608 (Metal3 141, Metal5 465) and 7.27 m of
wire. A became placement 7 (``flow/place.tcl``).

.. image:: 2026-12-24-place-run7.png
   :width: 100%

::

   place: slow corner WNS -0.000 ns, TNS -0.000 ns, utilization 51.6% with macros
   Metal3          405180        256448           63.29%             7 /  1 / 2111
   Metal5          606680        305340           50.33%             7 /  0 / 2422
   Total          1806273        806358           44.64%            16 /  9 / 5302

Variant E, tried after placement 7, moved the ACS fence east as far as the
``u_decision0`` stack allows (x = 1,087 to 2,087 um) and added an inclusive
region ``west_band`` from the core's west edge to 20 um short of the fence,
holding ``u_softbits`` and ``u_viterbi.u_bmu`` (24,741 instances), so that the
soft-bit array and the branch metrics stand west of the ACS array as the
floorplan plan has them; on placement 7 the soft-bit array's centre lies at
x = 2,073 um, east of the fence, while it is written from the west. Its
global placement did not converge: after 5,000 iterations the overflow still
swung between 0.24 and 0.28, at about three times the wire length of variant
A, and the run was stopped there. Whether a wider band or a lower density in
it would serve was not tried.

Not tried: putting the metric registers and selects into the fence group.
By the cell areas of the floorplan database (ACS cells 164,381 um2, the rest
of ``g_unit`` 26,086 um2, the metric and tag registers 73,157 um2,
``g_store_shared`` 50,420 um2) that would take the fence from 34% to about 64%
of its free area before timing repair.

Clock tree trial 9 and repair
-----------------------------

The clock-tree stage is unchanged from trial 8. On placement 7 it made 108
clock-gate copies, rebuilt the synchronized core reset with 584 buffers for
3,495 loads, and gave 72 registers on trunk nets a buffer of their own. The
repair after the tree (placement parasitics, propagated clocks)::

   worst slack max -0.07
   tns max -0.13
   worst slack min 0.04
   [INFO RSZ-0032] Inserted 819 hold buffers.

The worst setup paths run from ``u_viterbi.softbits_read_step[1]_reg`` to
``u_softbits.read_bits[21]_reg`` (-0.070 ns) and ``read_bits[16]`` (-0.060 ns);
all ACS paths meet. Trial 8 on placement 6 ended at -0.35 ns.

.. image:: 2026-12-24-cts-trial9.png
   :width: 100%

Faults found in the repaired database
-------------------------------------

``report_check_types`` after the repair (``build/flow/repair/electrical.rpt``,
scan_en free) lists:

- 121 scan-enable pins (SCE) of clock gates, among them every copy made by
  the clock-tree stage, at about 7 ns of slew against 2.51 ns. The clock-tree
  stage runs ``repair_design`` with scan_en held at 0 by the functional
  constraints, so the enables of the new copies are never buffered. The
  placement stage releases scan_en around its own repair; the clock-tree
  stage must do the same. This breaks shift mode only.
- 26 clock-tree root buffers (``clkbuf_0_*`` of the ``u_list`` gate copies and
  others) driving 16 sinks against the kit's fanout limit of 8.
- four repair buffers (``fanout39404`` and others) at up to 6.9 ns of slew.

Neither is fixed in this run; both need the clock-tree stage again.

Global route of trial 9
-----------------------

``make grt`` (12 threads, 30 congestion iterations, adjustments 0.5, 0.35
and 0.1) took 7 minutes for pin access and then routed on one thread. It was
stopped after 3 h 50 min, with a debugger's stack still in FastRoute's maze
routing; it wrote no database and no congestion report, so this run gives no
overflow figure after the clock tree. The next trial takes the clock-tree stage
again (with the scan-enable repair) and judges the global route after fewer
congestion iterations.
