Probe: the eco stage's estimate for the nets that its repair makes
==================================================================

In build H (``runs/2026-12-26-build-h.rst``) the second eco round began at
-1.098 ns of setup slack at the slow corner, TNS -77.933 ns. The worst paths
ran from ``u_list.nbiot_reg`` through two ``sg13g2_buf_1`` that the first
round's ``repair_design`` had inserted (``eco2/setup_before.rpt``)::

   4    0.241    1.504    1.200    4.142 ^ fanout34636/X (sg13g2_buf_1)
   8    0.171    1.080    1.148    5.289 ^ fanout34635/X (sg13g2_buf_1)

The first round itself had ended its setup repair at +0.083 ns, so it had
seen neither the load nor the slack.

Cause
-----

The driver ``u_list.nbiot_reg_D_sg13g2_a21oi_1_Y_A2_sg13g2_inv_4_Y`` stands
at (2,315.5, 808.9) um, just north of ``u_decision0.u_macro`` (x 2,099.3 to
2,883.8 um, y 733.6 to 798.0 um). In the routed database its net has 11
loads: 6 antenna diodes of the antenna stage, 4 gates south of the memory
(y 682 to 709 um) and one north of it. The diodes take the net over the
fanout limit of 8, which is one of the 10 fanout violations that
``repair_design`` reported in the first round. Its fanout repair put each new
buffer at the load nearest the driver, as their places show, so both buffers
landed north of the memory. ``fanout34635`` (8 loads) sits beside ``place28382`` and
``fanout34636`` (4 loads) beside ``fanout34635``, and each of them drives wire
to the loads south of the memory.

The stage estimated every net that an edit changed from the placement
(``estimate_parasitics -placement`` under the extraction). A Steiner tree
runs straight across the memory, whose blockage covers Metal1 to Metal4 and
leaves only the horizontal Metal5. The global route and the detailed router
took both nets round the memory's west end. The probe below reads the
routed result of build H's first round::

   on the extraction: fanout34636 sg13g2_buf_1 at (2290.1, 816.5) um
   on the extraction:   fanout34636/X drives net34636: 4 loads in x 2289.1 to 2731.0, y 678.5 to 825.9 um,
      0.2411 pF (wire 0.2317 pF), routed 1121.5 um reaching x 2094.2 um, slack -1.098 ns
   on the extraction: fanout34635 sg13g2_buf_1 at (2288.2, 816.5) um
   on the extraction:   fanout34635/X drives net34635: 8 loads in x 2284.1 to 2419.4, y 682.3 to 814.6 um,
      0.1707 pF (wire 0.1519 pF), routed 677.6 um reaching x 2098.6 um, slack -1.098 ns

When the repair ran, the same nets were estimated at 0.1208 pF and 0.0711 pF
(wire 0.1114 pF and 0.0523 pF, which at the signal wire's 0.188 fF/um stand
for about 590 um and 280 um). A sg13g2_buf_1 is allowed 0.30 pF and 2.51 ns of slew, so
neither ``repair_design`` nor the setup repair, which saw +0.166 ns through
the buffers, had reason to resize them. The detailed placement moved the
buffers by less than 2 um, and the wire capacitance per micron of the
extraction (0.207 fF/um on net34636, mostly Metal3) agrees with the fitted
layer figures, so neither placement nor the layer RC was the cause. It was
the length.

Change
------

``flow/eco.tcl`` now estimates the nets under the extraction with
``estimate_parasitics -global_routing`` instead of ``-placement``. The
extraction is still read over it, so every unchanged net keeps its extracted
parasitics. A net that an edit changes is estimated from its incremental
global route, which goes round the memories.

Probe
-----

``runs/2026-12-27-eco-buffers-probe.tcl``, run with ``openroad -no_init -exit``
from a clone of commit 69c9401 with ``build/flow/route`` linked to build H's
routed database, on 2026-12-27 with 4 threads. It runs the eco script
(``ECO_FROM=route``) up to the write of ``eco_placed.odb`` and reports the
buffers behind the driver after the repairs, after the legalization and the
incremental global route, and with every net estimated from that route. With
``PROBE_ROUTED_DB`` set it extracts a routed database and reports the same
buffers. The script of commit ccdd813 was taken with
``git show ccdd813:flow/eco.tcl``::

   export FLOW_BUILD=build/flow DESIGN_TOP=chindwin_pbch NUM_THREADS=4 CORE_PERIOD_NS=7.30
   ECO_FROM=route ECO_STAGE=probe_before PROBE_ECO_SCRIPT=build/probe/eco_ccdd813.tcl \
     openroad -no_init -no_splash -exit runs/2026-12-27-eco-buffers-probe.tcl
   ECO_FROM=route ECO_STAGE=probe_after openroad -no_init -no_splash -exit runs/2026-12-27-eco-buffers-probe.tcl
   ECO_STAGE=probe_routed_before PROBE_ROUTED_DB=/var/cache/chindwin/d19_build/flow/eco/eco.odb \
     openroad -no_init -no_splash -exit runs/2026-12-27-eco-buffers-probe.tcl

With the script of commit ccdd813 the probe repeats build H's first round,
with the same buffer names, 17 buffers in 29 nets and +0.083 ns::

   after the repairs: fanout34636 sg13g2_buf_1 at (2288.6, 816.9) um
   after the repairs:   fanout34636/X drives net34636: 4 loads ..., 0.1208 pF (wire 0.1114 pF), slack 0.166 ns
   after the repairs: fanout34635 sg13g2_buf_1 at (2288.2, 814.8) um
   after the repairs:   fanout34635/X drives net34635: 8 loads ..., 0.0711 pF (wire 0.0523 pF), slack 0.166 ns
   on the global route: fanout34636/X drives net34636: 4 loads ..., 0.2333 pF (wire 0.2239 pF)
   on the global route: fanout34635/X drives net34635: 8 loads ..., 0.1537 pF (wire 0.1349 pF)

The global route gave these nets 97% and 90% of their extracted load. With
the change, ``repair_design`` saw the driver's net at its global route's load,
made one fanout buffer where it had made two, and sized it up. The setup
repair then started from 167 violating endpoints at -1.456 ns, where the
placement estimate had shown it 37 at -1.509 ns (build H's second round found
149 at -1.098 ns on the extraction)::

   [INFO RSZ-0038] Inserted 32 buffers in 29 nets.
   0* | ... |   -1.456 |      -22.8 |      -86.1 |    167 | u_softbits.read_bits\[10\]_reg/D
   final | ... |    0.083 |      -20.1 |        0.0 |      0 | u_viterbi.half_registered\[0\]\[19\]_reg/D
   after the repairs: u_list.nbiot_reg_D_sg13g2_a21oi_1_Y_A2_sg13g2_inv_4_Y/Y drives u_list.nbiot_reg_D_sg13g2_a21oi_1_Y_A2:
      4 loads in x 2289.4 to 2731.0, y 678.5 to 825.9 um, 0.2358 pF (wire 0.2261 pF), slack 0.367 ns
   after the repairs: fanout34637 sg13g2_buf_2 at (2288.2, 816.5) um
   after the repairs:   fanout34637/X drives net34637: 8 loads in x 2284.1 to 2419.4, y 682.3 to 814.6 um,
      0.1505 pF (wire 0.1317 pF), slack 0.367 ns

To check the estimate against the detailed routes, the whole first round
ran with the change from build H's routed database, the way ``flow/flow.mk``
runs the eco stage (4 threads, 02:01 to 03:23 UTC), and the probe then
extracted its result::

   ECO_FROM=route ECO_STAGE=eco openroad -no_init -no_splash -log build/flow/eco/eco.log -exit flow/eco.tcl
   ECO_STAGE=probe_routed_after PROBE_ROUTED_DB=build/flow/eco/eco.odb \
     openroad -no_init -no_splash -exit runs/2026-12-27-eco-buffers-probe.tcl

   on the extraction: setup WNS 0.051 ns, TNS 0.000 ns over the corners
   on the extraction: u_list.nbiot_reg_D_sg13g2_a21oi_1_Y_A2_sg13g2_inv_4_Y/Y drives u_list.nbiot_reg_D_sg13g2_a21oi_1_Y_A2:
      4 loads in x 2289.4 to 2731.0, y 678.5 to 825.9 um, 0.2558 pF (wire 0.2460 pF), routed 1140.5 um reaching x 2092.3 um, slack 0.322 ns
   on the extraction: fanout34637 sg13g2_buf_2 at (2288.2, 816.5) um
   on the extraction:   fanout34637/X drives net34637: 8 loads in x 2284.1 to 2419.4, y 682.3 to 814.6 um,
      0.1622 pF (wire 0.1434 pF), routed 677.2 um reaching x 2096.2 um, slack 0.322 ns

Both nets still go round the memory's west end, and the estimate that the
repair used was 92% and 93% of the extracted load. The round's routing rounds
left 6, 2 and 1 antenna violations, where build H's left 8, 1 and 1. The
second round repairs the last one. A separate session found no net without a wire,
``check_placement`` passed, and ``clknet_1_1_0_u_viterbi.g_write_shared.clk_write_low_copy3``
kept its ``clock_trunk`` rule. Read with the same extraction, the result has
no slew or capacitance violator, where build H's first round left 7
capacitance violators. It has one hold violator that build H's did not have,
on a path through two buffers of the repair stage::

   electrical: setup WNS 0.051 ns, TNS 0.000 ns, worst hold -0.024 ns, 0 slew and 0 capacitance violators
   u_decision4.u_macro/A_DIN[63] (RM_IHPSG13_1P_64x64_c2_bm_bist)    1.382    1.359   -0.024 (VIOLATED)

.. list-table:: First eco round on build H's routed database
   :header-rows: 1

   * - figure
     - commit ccdd813 (placement estimate)
     - change (global route estimate)
   * - buffers behind the driver
     - fanout34636 and fanout34635, both sg13g2_buf_1
     - fanout34637, sg13g2_buf_2
   * - their loads as the repair saw them
     - 0.121 and 0.071 pF
     - 0.151 pF (the inverter itself 0.236 pF)
   * - their loads on the global route
     - 0.233 and 0.154 pF
     - 0.151 pF (the inverter 0.236 pF)
   * - their loads extracted after detailed routing
     - 0.241 and 0.171 pF (build H)
     - 0.162 pF (the inverter 0.256 pF)
   * - slack through them as the repair saw it
     - +0.166 ns
     - +0.367 ns
   * - slack through them extracted
     - -1.098 ns (build H)
     - +0.322 ns
   * - setup repair, start and end
     - 37 endpoints at -1.509 ns, then +0.083 ns
     - 167 endpoints at -1.456 ns (TNS -86.1 ns), then +0.083 ns
   * - repair_design
     - 17 buffers in 29 nets, 3 resized
     - 32 buffers in 29 nets, 1 resized
   * - round's WNS and TNS extracted
     - -1.098 ns, -77.933 ns (build H)
     - +0.051 ns, 0
   * - round's worst hold and electrical violators extracted
     - +0.030 ns, 0 slew and 7 capacitance violators (build H)
     - -0.024 ns (one endpoint), 0 slew and 0 capacitance violators
   * - probe run time
     - 402 s
     - 482 s

Side effects and what was not checked
-------------------------------------

The change adds warnings to the stage's log. The estimate from the global
route is made after the clock leaves have moved, so the four nets of the two
moved clock buffers print EST-0026 ("Missing route to pin") 12 times before
the extraction is read over them. ``repair_design`` prints RSZ-0104 for 12
nets with one pin, among them the unused inputs ``sym_side[10]`` and
``sym_side[11]``. The repair's incremental global route removes the detailed
wires of the nets that it routes again, so ``destroy_changed_wires`` found
none left to remove (build H's second round printed the same), and the first
routing round found 423 nets with a non-default rule still wired where build
H found 427. The difference was not traced. In the result every one of the
469 nets with a non-default rule has its rule and its wires. The incremental
global route of the repair printed GRT-0273 for
``clknet_1_1_0_u_viterbi.g_write_shared.clk_write_low_copy3``, as build H's
second round had for ``delaynet_7_clk_core``.

The full round's end did not run exactly as written. Its script file was
edited (a comment shortened) while the stage ran, and OpenROAD reads a script
as it goes, so after the routing rounds it read from a shifted place. It
placed the fill and wrote ``eco.odb``, then stopped with
``[ERROR STA-0341] incomplete command at end of file``, so the stage's own
open-net and placement checks and its picture may not have run. The checks
above were run on ``eco.odb`` in a separate session instead. The code that
ran was the change as it stands, and only the comment differs.

Not run: the second eco round, the final stage and the sign-off command on
the changed flow. The second round is still needed for the antenna
violation and the hold violator that the first round leaves. Whether it
takes both, and what the final figures are, will come from the next
``make signoff``. The probe follows this one driver on build H's database. The
167 violating endpoints at the setup repair's start, against 37, include the
payload registers behind this driver. The other nets on which the two
estimates disagree were not listed. The probe's slack and WNS are taken over
the corners that the stage loads, with the 5% derate, as the stage reports
them.
