Placement runs 1 and 2
======================

Both runs took the full design from synthesis through global placement,
``repair_design``, detailed placement and a bounded ``repair_timing`` (worst
endpoints, 20 passes), with ideal clocks, scan flip-flops, clock gates, 5% OCV
and 0.22 ns of setup uncertainty at the slow corner. The congestion figure comes
from a short global route made for the report only.

Run 1
-----

The netlist of commit 0748bb5 (32 add-compare-select units) gave a worst slack
of -6.953 ns. The report's worst path started at the single phase register of
the 32-unit array::

   u_viterbi.acs_phase_reg/Q (sg13g2_sdfrbpq_2)       0.659
   fanout45019/X (sg13g2_buf_1)                       1.206
   fanout44979/X (sg13g2_buf_1)                       1.847
   fanout44975/X (sg13g2_buf_1)                       2.283
   fanout44973/X (sg13g2_buf_1)                       2.749
   ...
   u_viterbi.decision_write_delta[182]_reg/D          13.605
   slack (VIOLATED)                                   -6.953

That register selects the metric, tag and predecessor inputs of every unit,
about 1,300 select pins, and its buffer tree alone took 2.7 ns. The global route
overflowed by 151,099 (all layers) with 10.4 m of wire.

Fix: each unit registers its own copy of the phase and first-step flags from the
same stage (commit 94c445c). The ACS region was also set back to the plan's
1,000 um by 560 um, since a region sized to twice the array's cell area packed
the array too tightly and gave -9.34 ns in a run of the flow scripts' author.

Run 2
-----

.. image:: 2026-12-24-place-run2.png
   :width: 100%

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - worst setup slack, slow (ns)
     - -6.953
     - -3.849
   * - total negative slack (ns)
     - -7,389
     - -1,545
   * - worst hold slack, fast, ideal clocks (ns)
     - not kept
     - +0.294
   * - placed utilization with macros
     - 53.2%
     - 51.4%
   * - global route overflow (estimate)
     - 151,099
     - 4,526
   * - wire length (estimate)
     - 10.4 m
     - 7.57 m

The worst path of run 2 runs through one add-compare-select unit::

   u_viterbi.g_unit[13].g_shared.unit_phase_reg/Q     0.600
   place33893/X (sg13g2_buf_1)                        1.013
   ...metric_a[1] select (o21ai_1)                    1.573
   ...u_acs.metric ... (14 cells, 5 placement buffers) 9.964
   u_viterbi.end_state[1064]_reg/D                    10.599
   slack (VIOLATED)                                   -3.849

The unit's own logic takes 8.4 ns here, against about 5 ns without wires in the
unit synthesis. Most of the difference is in weak cells (x1) driving slews of
0.5 to 1.1 ns and five placement buffers on the path, so the bounded repair did
not reach it. The electrical report still listed 2,999 slew violations, all on
reset pins of registers without a reset, which one tie cell drove. The floorplan
stage now gives each tied pin its own tie cell.

What is open: the placed slack misses the goal of -0.37 ns by about 3.5 ns.
The next runs test a full timing repair and the tie-cell fix. No clock tree,
routing or scan stitching has been run.
