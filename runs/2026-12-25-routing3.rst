Routing 3: setup, electrical and correlation fixes from the sign-off of routing 2
=================================================================================

Routing 3 is a whole flow run from synthesis, on RTL commit 2e698b3, with every
fix below in one run. Routing 2 (``runs/2026-12-25-eco.rst``) is the reference.
The run used 8 threads in ``build/flow`` (``make gds NUM_THREADS=8``).

Causes and fixes
----------------

Setup
~~~~~

Every one of the 98 failing endpoints of routing 2 started at
``u_list.delta_state[0]_reg``, the delayed traceback state that selects one bit
of each of the four metric-difference read words. The words are registered
beside ``u_decision1`` to ``u_decision4``, up to about 2 mm apart, so one
register drove four 64-to-1 select trees across the die. Each read word now has
its own copy of the state in ``pbch_delta_select``, a module of its own so that
synthesis does not merge the copies (24 registers in place of 6). The bench,
mutants and coverage pass on the change.

Correlation
~~~~~~~~~~~

The placement and global-route stages estimated wires with the platform's RC
figures, which give Metal2 six times and Metal3 three times the resistance that
the extraction finds, and vias a tenth of it (2 ohm against 20 ohm). The
estimates now come from ``flow/layer_rc.tcl``, which ``flow/fit_layer_rc.py``
fits to the extraction of routing 2: a least-squares fit of each net's extracted
capacitance and resistance against its routed length on each layer and its vias
(7,561 signal nets of 50 um or more; capacitance to 22.9% rms, resistance to
0.5% rms). The slow corner takes 1.12 times the nominal capacitance and the fast
corner 0.88 times, as the sign-off command's extraction does.

.. list-table:: Fitted layer RC, nominal corner
   :header-rows: 1

   * - layer
     - share of routed length
     - C (fF/um)
     - R (ohm/um)
     - platform R (ohm/um)
   * - Metal2
     - 15.9%
     - 0.134
     - 0.43
     - 2.54
   * - Metal3
     - 32.5%
     - 0.184
     - 0.44
     - 1.54
   * - Metal4
     - 16.0%
     - 0.129
     - 0.43
     - 0.63
   * - Metal5
     - 35.7%
     - 0.187
     - 0.44
     - 0.68

On the routed database of routing 2 (one database, func mode, slow corner):

.. list-table:: Flow against the sign-off command on routing 2
   :header-rows: 1

   * - timing of
     - WNS (ns)
     - TNS (ns)
   * - placement estimate, platform RC
     - -0.455
     - -9.3
   * - placement estimate, fitted RC
     - -0.787
     - -44.6
   * - the flow's extraction (final stage)
     - -1.439
     - -48.4
   * - the sign-off command (``--only``, slow corner)
     - -1.330
     - -32.1

The fitted figures move the estimate toward the extraction, but on routing 2
half of the gap stays: its worst paths run through the fanout tree that the eco
stage built on estimated wires, which the placement estimate reads as Steiner
trees.

Typical corner and margins
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command judges slew and capacitance at the typical corner too, where
the SRAM pins' limits are tighter (``u_decision0.u_macro/A_REN`` at 0.708 ns
against 0.476 ns on routing 2). Every stage now loads the slow, typical and fast
corners (``flow/settings.tcl``), every ``repair_design`` runs with 10% slew and
capacitance margins, and the setup repairs after the clock tree and at global
route aim at +0.1 ns.

Macro read registers
~~~~~~~~~~~~~~~~~~~~

On routing 2 a read register of ``u_decision0`` sat far enough from
``A_DOUT[19]`` to load it with 83 fF against 64 fF. Each flip-flop that alone
takes a macro output is now placed in the two rows beside the macro's pin edge,
in pin order, after global placement (``flow/place.tcl``).

A first trial held these registers, and the write registers, fixed at the pin
edges through global placement. The placement then ended at WNS -1.684 ns, on
the end-state ranking of the Viterbi decoder
(``u_viterbi.lane_registered[37]_reg`` to ``u_viterbi.half_registered[0][55]_reg``
through ``sg13g2_buf_16`` repeaters at 0.2 pF each), against +0.006 ns for the
same run without them; read with the platform RC, the same placement gave
-1.810 ns, so the RC fit was not the cause. That trial was stopped after the
repair stage (-1.81 ns, 948 hold buffers).

Antenna diodes
~~~~~~~~~~~~~~

The eco stage's antenna repair had put 11 diodes on one net of 8 loads
(``net33199``, 587 fF against 300 fF). After each antenna repair the stage now
splits every net that its diodes take over the fanout limit of 8: the eastern
half of its loads, diodes included, gets a buffer of its own at their centre
(``split_diode_nets`` in ``flow/eco.tcl``).

Run
---

.. list-table:: Routing 3 by stage (slow corner, func mode)
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - other
   * - placement (estimate, ideal clocks)
     - -0.000
     - -0.000
     -
     - congestion probe overflow 134 (placement 8: 120)
   * - clock tree, before repair
     - -1.55
     -
     - -0.93
     - insertion 0.60 to 1.80 ns (placement 8: 0.68 to 2.21)
   * - repair (estimate, margin 0.1 ns)
     - +0.11
     - 0
     - +0.02
     - 650 hold buffers (placement 8: 680)
   * - global route (estimate)
     - +0.040
     - 0
     - +0.050
     - no overflow, 63 hold buffers (placement 8: 203)
   * - antenna stage
     -
     -
     -
     - 102 diodes on 52 nets, 10 of them over 8 loads
   * - detailed route
     -
     -
     -
     - 0 violations after 5 iterations
   * - detailed route, the eco stage's extraction
     - +0.065
     - 0
     - -0.049
     - 1 slew and 8 capacitance violators (routing 1: -1.652 ns)

The fitted estimates held: the detailed routes, extracted, read +0.065 ns
where global routing had read +0.040 ns. On routing 1 the same step went from
-0.002 ns to -1.652 ns.

First eco round
---------------

The eco stage added 14 design-repair buffers and 63 hold buffers, then 61
antenna diodes on the changed global routes, and split six nets that the
diodes took over 8 loads. From ``eco.log``::

   eco: before: WNS 0.065 ns, TNS 0.000 ns, worst hold -0.049 ns, 1 slew and 8 capacitance violators
   [INFO GRT-0015] Inserted 61 diodes.
   eco: net30237 had 16 loads with its diodes, 8 after the split
   eco: net34214 had 16 loads with its diodes, 8 after the split
   eco: routing round 1 leaves 6 antenna violations
   eco: routing round 2 leaves 0 antenna violations

The final stage then read WNS -0.464 ns, TNS -4.965 ns, hold +0.021 ns. A run
of the sign-off command on it (``--only function,logic,timing,layout,project,lvs``,
stopped after 9 minutes, before lvs and the rest had ended) gave::

   OPEN  slack  fail setup/func/slow_1p08V_125C: -0.36637 ns (at least 0), u_seq.list_start_reg/Q to u_list.u_gate.u_cell_copy4/GATE; 10 of 12818 endpoints miss, by 1.389 ns in all
   OPEN  electrical  fail capacitance/func/slow_1p08V_125C: 9 pins over; worst fanout34214/X 389.8 fF (at most 300), place29440/X 351.1 fF (at most 300)
   FAIL  parasitics  fail slow_1p08V_125C: 11 of 84918 loaded nets have no or partial parasitics (unrouted or open?): net34295, net34294, net34293, net34292, net34291 and 6 more
   PASS  antenna, equiv, crossings, structure, placement, grid, corners

Slew passed at every corner, ``u_decision0.u_macro/A_REN`` and ``A_DOUT[19]``
among them. Both misses came from the splits. Every split buffer was added after
the global route, so its new net had no route guide and the detailed router left
it open (the 11 nets). The split also moved loads behind buffers on the
gate-enable net of the ``u_list`` clock gate copies, whose driver
``fanout34214`` (sg13g2_buf_1) then carried 0.392 pF and 2.46 ns of slew, the
worst setup path.

Fixes: ``split_diode_nets`` now routes its new nets globally (incremental global
route around the split), every routing round first routes any open net globally
again, and the stage fails on a net left without a wire. A second eco round
(``make eco2``, the same script on the first round's result) repairs what the
first round's own changes left.

Second eco round
----------------

The second round (``make eco2``, flow commit 5d78e56) read the first round's
result at WNS -0.464 ns, TNS -4.965 ns, hold +0.021 ns and 9 capacitance
violators, and its repairs reached +0.056 ns of setup and +0.050 ns of hold on
their estimate (2 cells resized and 1 buffer for design rules, 4 resized for
setup, 7 hold buffers). Its three routing rounds left 5, 3 and 1 antenna
violations and split four more nets. It then stopped on its own check::

   eco: 11 open nets routed globally again
   eco: routing round 3 leaves 1 antenna violations
   Error: eco.tcl, 453 eco: 11 nets without a wire, first net34295

Touching one pin of each open net inside an incremental global route did not
give those nets a guide, so the detailed router left them open again. The nets
that this round's own splits made were routed. The flow's final database is
therefore still that of the first round, with the 11 open nets, and the
routing 3 figures in the README are that database's.

Not run on routing 3: DRC, LVS, IR drop, gate simulation, the clock-tree
figures and the floorplan checks on the final database (the scan shift
simulation passed on the first round's netlist: 8 chains, 6,092 flops). The next
step is a global route of the open nets that gives them guides (a full
``global_route`` on the routed database, or guides written by the stage as the
east ECO writes its own), then the eco round again.

Figures
-------

.. list-table:: Routing 2 against routing 3, sign-off command, slow corner
   :header-rows: 1

   * - figure
     - routing 2
     - routing 3, first eco round
   * - setup WNS
     - -1.330 ns, 98 endpoints
     - -0.366 ns, 10 endpoints
   * - setup TNS
     - -32.1 ns
     - -1.389 ns
   * - hold
     - +0.063 ns
     - met (flow: +0.021 ns)
   * - pins over slew limits (all corners)
     - 23 at slow, A_REN at typical and fast
     - 0
   * - pins over capacitance limits, slow corner
     - 7
     - 9
   * - nets without parasitics
     - 0
     - 11
   * - hold buffers in the netlist
     - 1,066
     - 776
