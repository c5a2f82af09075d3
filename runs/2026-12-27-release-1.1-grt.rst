Release 1.1 to global routing: soft-bit array, RTL freeze and the new outline
=============================================================================

Release 1.1 shares the soft-bit array's accumulate paths between four lanes,
gives each entry its own clock gate and drops the saturation (specification,
section "Soft-bit array"). The RTL was frozen at commit 14f3d00, the outline
derived again from its netlist (commit 7aca57e, ``flow/outline.tcl``), and the
flow run through global routing five times, each time from the stage that
changed. Run 5, at commit dada199, is the result. Release 1.0.1's figures are build H's and build I's
(``runs/2026-12-26-build-h.rst``), on the same machine.

Synthesis
---------

Cells per unit from ``build/flow/synth/units.rpt`` (the memories and the
one-flop units left out):

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.0.1 cells
     - release 1.1 cells
     - release 1.0.1 um2
     - release 1.1 um2
   * - u_softbits
     - 25,159
     - 6,001
     - 275,833
     - 173,819
   * - u_dematch
     - 3,798
     - 2,027
     - 44,429
     - 26,658
   * - u_viterbi
     - 30,503
     - 30,447
     - 373,029
     - 372,902
   * - u_symbol
     - 8,377
     - 8,430
     - 109,484
     - 110,872
   * - u_list
     - 2,987
     - 2,987
     - 66,662
     - 66,662
   * - block
     - 71,761
     - 50,829
     - 1,324,310
     - 1,205,786

The soft-bit array holds 1,272 flip-flops (1,200 entries, 32 early-read
registers, 24 read registers, 16 for the all-zero test), 150 clock gates, 1,216
select cells in the four lanes' trees, 1,200 in the write selects and 408 in
the step read. The dematcher lost its four 150-entry rank tables, which became
the array's wiring. Without 4:1 select cells the first version (read inside
the loop, its selects left to ABC) came to 17,222 cells for the array.

Outline
-------

The floorplan stage measures the instance area after scan replacement, with
synthesis buffers removed and tie cells split: 1,298,794 um2 (release 1.0.1:
1,393,201 um2). At 47% and a die of 3.5:1 this gives the outline of
``doc/plan.rst``, section "Floorplan":

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - release 1.1
   * - die (um)
     - 3,274.08 x 933.66
     - 3,157.92 x 903.42
   * - die area
     - 3.057 mm2
     - 2.853 mm2
   * - core (um)
     - 3,253.92 x 910.98
     - 3,137.76 x 880.74
   * - utilization at the floorplan
     - 47.0%
     - 47.0%
   * - placed utilization (cells and memories)
     - 50.1%
     - 49.6%
   * - east end past the stack
     - 380 um
     - 160 um
   * - channels between memories, north / south
     - 260.1, 260.1 / 140.0, 380.2 um
     - 312.2, 312.2 / 140.0, 484.3 um

Runs
----

Each run used a copy of the working tree with ``build/`` under
``/var/cache``, on this machine beside other work, with its thread count
pinned. Runs 2, 3 and 5 used the flow of commits 7aca57e, 7ce6fed and dada199;
run 1 the RTL before the early read, and run 4 commit 7ce6fed with the repair
stage's chain removal written inline. Runs 4 and 5 began from run 3's database
after the clock tree, whose inputs they did not change.

Run 1 (the RTL with the lanes' selects inside the one-cycle loop, 8 threads)
was stopped after placement. Placement ended at WNS -1.558 ns and TNS
-1,348 ns, all on the loop: the rank register, 1.4 ns of fanout buffers to
the select trees, 3.4 ns through four levels of 4:1 cells and the mode select,
the add, and 1.6 ns of fanout from the lane's sum to its 105 write selects.
The read moved one cycle ahead (commit 14f3d00), which costs no cycle because
an entry is revisited only 30 or more cycles later.

Run 2 (frozen RTL, new outline, 8 threads) was stopped in its global routing
stage. Placement ended at WNS -1.435 ns (TNS -17.9 ns) on 48 endpoints, 38 of
them the Viterbi decoder's decision write registers, which are outside the ACS
fence and were placed from x 811 to 2,973 um, up to 1.8 mm from their units;
the repair stage ended at -1.65 ns. Its first global route needed 37 extra
iterations. The decision write registers joined the ACS fence (commit 7ce6fed,
``flow/floorplan.tcl``), and the fence grew from 631.7 um to 678.0 um in
height.

Run 3 (6 threads) placed at WNS -0.037 ns, but the repair stage ended at
-0.190 ns and the global routing stage at -0.327 ns (TNS -5.975 ns), with
every global route free of overflow. The repair stage's worst path carried a
chain of ten ``sg13g2_buf_1`` rebuffers (1.1 ns) between an ACS unit's metric
select and its adder, and the database held 314 rebuffers, 115 of them driven
by another rebuffer (build H's repair stage: 10 and 2). A probe on run 3's
repair database removed the 117 chained rebuffers (-0.134 ns) and repaired
setup again: +0.094 ns, TNS 0. The repair stage now does the same
(``flow/repair.tcl``).

Run 4 (6 threads) restarted run 3's build at the repair stage with that
change. The repair stage ended at +0.11 ns, as build H's had. The first
global route read -0.65 ns (build H: -0.67 ns), but the design repair on the
global routes left -1.119 ns for the setup repair (build H: -0.413 ns), and the
setup repair ended at -0.232 ns (TNS -2.053 ns) on 59
endpoints, the worst the end-state search's group select
(``u_viterbi.search_select[0]`` to ``u_viterbi.lane_registered[113]``) through a
``sg13g2_nand4_1`` at 0.121 pF and 2.29 ns. That repair had added about 200
rebuffers, and 95 of the database's 489 were chained again. A probe on run 4's
database removed the 97 chained rebuffers, routed the change and repaired setup
again: +0.057 ns, TNS 0, worst hold +0.048 ns, without overflow. The global
routing stage now does the same after its repairs (``flow/grt.tcl``, commit
dada199).

Run 5 (6 threads, commit dada199) restarted at the repair stage, whose result
equals run 4's.

.. list-table:: Stage figures at the slow corner (hold at the fast corner)
   :header-rows: 1

   * - stage
     - build H (release 1.0.1, 11 threads)
     - run 5 (release 1.1, 6 threads)
   * - placement: WNS, TNS (ideal clocks)
     - -0.016 ns, -0.016 ns
     - -0.037 ns, -0.364 ns
   * - placement: worst hold before hold repair
     - -0.288 ns
     - -0.291 ns
   * - clock tree: ``clk_core`` insertion, min to max (limit 2.7 ns)
     - 0.65 to 2.01 ns (rise), 0.64 to 2.05 ns (fall)
     - 0.64 to 1.99 ns (rise), 0.63 to 2.04 ns (fall)
   * - clock tree: ``ring_clk`` insertion
     - 0.33 to 0.90 ns
     - 0.34 to 0.91 ns
   * - clock tree: setup skew of ``report_clock_skew``
     - 1.27 ns
     - 1.17 ns
   * - repair stage: WNS, worst hold
     - +0.11 ns, +0.04 ns
     - +0.11 ns, +0.03 ns
   * - first global route, before any repair: WNS, TNS
     - -0.67 ns, -18.09 ns
     - -0.65 ns, -31.65 ns
   * - start of the setup repair on the global routes (after the design repair)
     - -0.413 ns, 149 endpoints
     - -1.119 ns, 396 endpoints
   * - global routing stage: WNS, TNS, worst hold
     - +0.023 ns, 0, +0.038 ns
     - +0.079 ns, 0, +0.050 ns
   * - overflow after every global route of the stage
     - none
     - none (five routes)
   * - extra iterations of the first global route (budget 100)
     - 26 (build I: 19)
     - 15 (run 2: 37, run 3: 15)
   * - placed utilization
     - 50.1%
     - 49.6%

The report of ``report_clock_skew`` counts gated and ungated leaves alike,
which is why its skew reads over a nanosecond; the sign-off command's clocks
check judges the tree, at a later stage.

Stack channel
~~~~~~~~~~~~~

Nets on each horizontal gcell edge of the channel between ``u_decision4`` and
``u_decision0``, counted from the global routes' guides
(``flow/gcell_usage.tcl``; the router's capacity of an edge is about 26):

.. list-table::
   :header-rows: 1

   * - database
     - channel rows filled
     - horizontal guides
     - worst edge
     - edges at 20 nets or more
   * - build H, global routing stage
     - 46%
     - 1,515
     - 25 (x 2,138.4 um, the west mouth)
     - 79
   * - run 5, global routing stage
     - 38%
     - 1,264
     - 23 (x 2,613.6 um, mid-channel)
     - 54

The maps below (``flow/gcell_map.py``; white is empty, red the capacity, west
on the left) show build H's channel and run 5's. Build H's worst edges were at
the west mouth; in run 5 the load is spread along the channel, whose east
mouth the 160 um east end keeps open.

.. image:: 2026-12-27-build-h-stack-channel.png
   :width: 100%

.. image:: 2026-12-27-release-1.1-stack-channel.png
   :width: 100%

The layout at the global routing stage of run 5 (cells, no routes drawn; the
darker rectangle is the ACS fence). The list unit now fills the east end under
and beside the stack:

.. image:: 2026-12-27-release-1.1-grt.png
   :width: 100%

Power estimate
--------------

``make power-estimate`` (``runs/2026-12-27-power-estimate.rst``) gives power
at the typical corner and the workload's activity, from a zero-delay
gate-level simulation of the database's netlist under the locked bench, on
the global routes' parasitics. It ran on build H's global-routing database
(release 1.0.1) and on run 5's. On run 5's netlist Verilator stopped with an
internal fault (V3Localize) whenever tracing was on, with its default
optimizations and with localize, DFG, inlining, deduplication or life
analysis turned off, so its own optimizations are off (``-O0``) and the C++ is
compiled at -O0 (commit of this record). That simulation was built by hand
with the script's command and those flags (37 minutes) and run with the
script's steps (16.5 minutes of simulation, 1 minute of power). On build H's
database the figures were the same with and without localize (49.645 mW);
build H's were not repeated at -O0. The bench passed on both netlists with
the RTL's cycle counts (search 5,820, hypothesis 829).

.. list-table:: Power on the global routes, typical corner, workload (mW)
   :header-rows: 1

   * - part
     - release 1.0.1 (build H)
     - release 1.1 (run 5)
   * - block
     - 49.65
     - 51.73
   * - soft-bit array cells (``u_softbits``)
     - 2.30
     - 3.89
   * - its own clock buffers
     - 2.07 (279)
     - 0.10 (450 cells named after its gated clocks)
   * - soft-bit array with its clock buffers
     - 4.37
     - 3.99
   * - clock network (clock group and flip-flop clock pins)
     - 29.95
     - 28.24
   * - dematcher
     - 1.38
     - 0.94
   * - cells outside the units: clock buffers, repair and delay buffers
     - 25.24
     - 26.12

The array's own power fell by only 0.38 mW, and the block's rose by 2.08 mW.
Inside the array the flip-flops still take 1.67 mW (1.78 mW before): each
entry's data pin follows the lane sums, which change every cycle of the walk,
though its clock runs only when the entry is written. The 2,824 select cells
take 1.72 mW, since the lanes read every cycle of the walk and the step read
every trellis step, and the 150 clock gates 0.33 mW, each clocked every cycle.
Release 1.0.1's 22,000 adder and select cells took 0.42 mW, because only the
four addressed entries' inputs changed in a cycle. Outside the array, the
repair buffers (``place*``, +0.72 mW), the tree's delay buffers at the root
(``delaybuf*``, +0.60 mW), fanout buffers (+0.32 mW) and rebuffers (+0.20 mW)
grew more than the array's clock buffers shrank.

Build H's estimate was 1.68 mW above its signed-off 47.96 mW. Scaled alike,
run 5 would sign off near 50 mW, above the 46.76 mW that the signed-off figure
of release 1.1 must stay under. This is an estimate before routing, eco and
sign-off, but as it stands the change does not meet its power goal, and the
causes above are where the next part must look.

What was not run
----------------

Detailed routing, the eco rounds, the final stage, the sign-off command, the
east revision, the hand-off views and the release runs were not run on
release 1.1. The locked outline goal (die area 2.99 to 3.115 mm2) does not yet
carry the new figures, so a sign-off run would fail it. Run 2's and run 3's
builds were stopped or superseded; only run 4's database is current.
