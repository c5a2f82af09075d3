Placement runs 1 to 5
=====================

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

Run 3
-----

Run 3 repeated run 2 with ``repair_tie_fanout`` at the floorplan. The slew
violations on tied reset pins went from 2,999 to 0, and the worst slack moved
from -3.849 to -3.682 ns (TNS -1,192 ns, overflow 6,618, hold +0.468 ns at the
fast corner).

A full repair, tried on the run 2 database
------------------------------------------

``repair_timing -repair_tns 100 -max_passes 200`` on the run 2 database (six
threads, six minutes) moved the worst slack from -3.85 to -3.00 ns and TNS from
-1,545 to -403 ns. The worst endpoints were then the registered metric
differences of the write bus::

   u_viterbi.g_unit[9].g_shared.unit_phase_reg/Q      0.326
   ...metric_b[4] select (o21ai_1)                     1.310
   ...u_acs difference and clip (17 cells, 6 buffers)  8.917
   u_viterbi.decision_write_delta[233]_reg/D           9.639
   slack (VIOLATED)                                    -3.005

The place stage now runs the full repair (run 4).

Run 4
-----

.. image:: 2026-12-24-place-run4.png
   :width: 100%

Run 4 is the committed flow (commit of the full repair) on the same netlist as
runs 2 and 3. The repair now covers all 1,255 violating endpoints, but a fresh
placement does not reproduce the gain seen on the run 2 database::

   place: slow corner WNS -3.775 ns, TNS -597.134 ns, utilization 51.8% with macros
   Total          1796880        879604           48.95%            15 / 16 / 8984

The worst endpoints are again the registered metric differences
(``u_viterbi.decision_write_delta[184]_reg``, -3.775 ns).

.. image:: 2026-12-24-place-run4-congestion.png
   :width: 100%

The estimated congestion (RUDY) of run 4, drawn by OpenROAD's ``save_image``
from the placed database, is highest in the upper part of the ACS region below
``u_decision1`` and in a horizontal band along the south of the logic band. The
upper part of the region holds most of the array, and its lower part is nearly
empty, so the array packs toward the decision macros that its write bus feeds.

Diagnosis
---------

On the repaired run 2 database the worst slack of each endpoint group was:

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - worst slack (ns)
   * - metric differences of the write bus
     - 256
     - -3.005
   * - path metrics (``end_state`` registers)
     - 931
     - -2.595
   * - decisions of the write bus
     - 64
     - -2.108
   * - start tags
     - 780
     - -1.964
   * - soft-bit array
     - 1,663
     - -0.066
   * - dematcher, list unit, symbol unit
     - 300 to 995
     - +0.190 to +0.989

The recursion itself (metrics and tags) misses by about 2.6 ns, so pipelining
the metric-difference clip out of the loop (it is outside the recursion) would
gain only about 0.4 ns. Closing the rest needs the add-compare-select unit and
its placement reworked: in these runs one unit's logic takes about 8 ns with
wires, against about 5 ns in unit synthesis without wires, and its cells spread
over the ACS region because every unit reads the metric registers of four
states. These were not tried.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - run 1
     - run 2
     - run 3
     - run 4
   * - WNS (ns)
     - -6.953
     - -3.849
     - -3.682
     - -3.775
   * - TNS (ns)
     - -7,389
     - -1,545
     - -1,192
     - -597
   * - overflow
     - 151,099
     - 4,526
     - 6,618
     - 8,984
   * - wire length (m)
     - 10.4
     - 7.57
     - not kept
     - 8.02
   * - slew violations
     - not kept
     - 2,999
     - 0
     - 0

Run 5
-----

The repair table of run 4 ended at a worst slack of -0.144 ns, yet the stage
reported -3.775 ns after the final legalization. Legalizing the run 4 database
again after a second repair showed why::

   exp2: after repair, before legalization wns -2.03e-9
   exp2: after legalization wns -4.34e-9
   exp2: 653 cells moved more than 20 um in legalization
   exp2:   319.5 um rebuffer40561 sg13g2_buf_1 from 1201 474

Repair buffers join no group, and the legalizer moves a cell that is not a
member of the ACS region's group out of the region. The buffers on the ACS paths
were all inserted inside the region, so each ended up about 300 um from its
driver and load.

Fix: before each legalization the place stage adds every ungrouped cell that
lies inside the region to its group (2,509 cells after ``repair_design``).

.. image:: 2026-12-24-place-run5.png
   :width: 100%

::

   place: 2509 new cells inside the ACS region joined its group
   max displacement           12.2 u
   place: slow corner WNS -0.258 ns, TNS -1.289 ns, utilization 51.6% with macros
   Total          1796880        746226           41.53%            11 /  7 / 1338

The worst path of run 5 is the end-state search of the Viterbi decoder, not the
recursion::

   u_viterbi.search_select[2]_reg/Q                    0.374
   ...group select and compare (end_state)              3.710
   ...u_viterbi.half[33] select                         4.480
   rebuffer40084/X ... rebuffer40076/X (9 buffers)      5.501
   u_viterbi.half_registered[0][75]_reg/D
   slack (VIOLATED)                                     -0.258

The repair built a chain of nine buffers on that path. The next worst endpoints
are ``u_softbits.read_bits[7]_reg`` (-0.074 ns) and a second search register
(-0.069 ns).

.. list-table:: Run 4 against run 5
   :header-rows: 1

   * - figure
     - run 4
     - run 5
   * - WNS (ns)
     - -3.775
     - -0.258
   * - TNS (ns)
     - -597
     - -1.3
   * - overflow
     - 8,984
     - 1,338
   * - wire length (m)
     - 8.02
     - 6.94
   * - largest legalization move (um)
     - 310.7
     - 12.2
   * - slew violations
     - 0
     - 0

Run 5 meets the placement goal of -0.37 ns (5% of the period). These figures
rest on ideal clocks and placement parasitics, with the SRAMs' own Liberty
views. No clock tree, routing or scan stitching has been run, and the worst
paths are expected to move once the tree and the routed parasitics are in.
