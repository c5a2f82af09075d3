Routing 2: the eco stage on the routed database of routing 1
============================================================

The eco stage (``flow/eco.tcl``, ``doc/flow.rst``) repairs the routed
database of routing 1 on its extracted parasitics and routes the changed nets
again. Three trials ran here, each by hand with the stage's own environment
(``FLOW_BUILD``, ``DESIGN_JSON``, ``DESIGN_TOP``, ``CORE_PERIOD_NS``,
``NUM_THREADS``) in a build folder of its own, on the same routed database
(routing 1 of flow commit f67b89d, RTL commit 31b5ab1).

Trials that stopped
-------------------

The first two trials extracted in the stage's own session. Both stopped in
detailed routing with DRT-1010 ("Unsupported non-orthogonal wire", 45 and 44
nets) and DRT-1231 (``u_viterbi.half_registered[0][48]_reg/SCD`` without an
access point). The routed database as the router wrote it has no wire that
turns into a point with a wire extension; after extraction in the same
session, which orders the wires again, 1,931 nets had one, which this router
release reads as a diagonal segment. The extraction also drops the router's
patches. The stage now extracts in a session of its own
(``flow/extract_spef.tcl``); it also removes the wires of such nets, and of
the nets at cells within 2 um of a changed cell, before routing.

The first trial read the SPEF at nominal capacitance and found WNS -1.058 ns
where the sign-off run had -1.512 ns; the sign-off command's SPEF files carry
``*C_UNIT 1.12 PF`` (slow) and ``0.88 PF`` (fast). With that spread and the
technology LEF's 20 ohm vias, the stage reads -1.652 ns, TNS -45.3 ns, hold
-0.121 ns and 11 capacitance violators on routing 1, close to and slightly
worse than the sign-off run.

Trial at commit 29f0818
-----------------------

From the trial's ``eco.log`` (6 threads)::

   eco: before: WNS -1.652 ns, TNS -45.254 ns, worst hold -0.121 ns, 3 slew and 11 capacitance violators
   eco: 0 nets with a turn into an extended point in the routed database
   eco: clock buffer clkbuf_3_5__f_u_list.clk_gated_copy12 moves from 2460000 808920 to 2481840 706050 (u_list.decision_din[25]_reg/CLK at 0.208 ns)
   [INFO RSZ-0038] Inserted 19 buffers in 45 nets.
       final |       0 |      43 |        0 |      0 |     7 |    +0.0% |    0.053 |      -19.8 |        0.0 |      0 | u_softbits.entry\[450\]_reg/D
   [INFO RSZ-0032] Inserted 183 hold buffers.
   eco: 84369 cells locked, 253 others
   eco: 515 nets changed their pins; wires of 313 of them removed for routing
   [INFO GRT-0015] Inserted 93 diodes.
   eco: 339 cells new, resized or moved; wires removed from 3527 nets at them and 0 nets that the router would misread
   [INFO DRT-0199]   Number of violations = 0.
   eco: routing round 1 leaves 11 antenna violations
   eco: 363 cells new, resized or moved; wires removed from 3629 nets at them and 0 nets that the router would misread
   eco: routing round 2 leaves 6 antenna violations
   eco: 369 cells new, resized or moved; wires removed from 3751 nets at them and 0 nets that the router would misread
   eco: routing round 3 leaves 1 antenna violations

Each routing round took 20 to 25 minutes, 10 of them in the router's pin
access. The repair met setup (+0.053 ns, on the estimate of the changed nets)
and hold (+0.050 ns) with 19 design-repair buffers, 43 resized cells and 183
hold buffers.

The final stage then stopped: reading its extracted SPEF failed
(``STA-1670 ... syntax error``) because two nets, ``clk_core`` and
``ring_clk``, had no pin in it. Their wires had lost the segment from the
port: in the database before routing (``eco_placed.odb``) the path is
``PATH RULE (1729920 420 ext 0) (1729920 36000 ext 200)``, and after routing
``PATH RULE (1729920 420 ext 0)`` alone. The router, reading back a net with
a non-default rule, dropped the segment whose two ends carry different
extensions. The stage now routes every net with a non-default rule afresh in
each round (commit 62510fa), and routes the later antenna rounds only at the
cells that their repair added.

Trial at commit 62510fa (routing 2)
-----------------------------------

The same stage with every net of a non-default rule routed afresh in each
round, and the later rounds routed only at their new diodes; 10 threads,
58 minutes. From its ``eco.log``::

   eco: before: WNS -1.652 ns, TNS -45.254 ns, worst hold -0.121 ns, 3 slew and 11 capacitance violators
   [INFO RSZ-0038] Inserted 19 buffers in 45 nets.
   [INFO RSZ-0051] Resized 43 instances: 43 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 183 hold buffers.
   [INFO GRT-0015] Inserted 93 diodes.
   eco: 339 cells new, resized or moved; wires removed from 3527 nets at them, 0 nets that the router would misread and 365 nets with a non-default rule
   eco: routing round 1 leaves 10 antenna violations
   [INFO GRT-0015] Inserted 19 diodes.
   eco: 19 cells new, resized or moved; wires removed from 102 nets at them, 0 nets that the router would misread and 423 nets with a non-default rule
   eco: routing round 2 leaves 2 antenna violations
   [INFO GRT-0015] Inserted 2 diodes.
   eco: routing round 3 leaves 0 antenna violations
   eco: wrote .../eco/eco.odb

The final stage (``make gds``, 12 threads) then read its extraction without
error::

   final: WNS -1.439 ns, TNS -48.410 ns, worst hold 0.032 ns with extracted parasitics

What the flow's final reports show:

- Hold is met at the fast corner (+0.032 ns), and no antenna violation is
  left in the flow's check.
- Setup is not: -1.439 ns, ten paths worse than -0.73 ns, all from
  ``u_list.delta_state[0]_reg`` through its fanout tree to
  ``u_list.delta_value[*]_reg``. The design repair rebuilt that tree on
  estimated wires for the nets it changed; routed, one of its new buffers
  (``fanout33210``, sg13g2_buf_1) drives 0.283 pF at 1.79 ns of slew. The
  register selects a read word across the whole list unit, so one flop's
  output spans hundreds of micrometres; repair on estimates does not hold
  it, and a second round on the new extraction, or a register copy per read
  group in the RTL, is the next step.
- The antenna diodes pile up on a few nets: ``net33199`` (driven by
  ``fanout33199``, sg13g2_buf_1) has 8 loads and 11 diodes, 0.60 pF against
  0.30 pF, and 3.72 ns of slew at two diodes. The stage inserts one diode
  per violating pin and round, so a net that stays over the ratio gathers
  them; the drivers of such nets are not resized after the diodes go in.

Sign-off command on routing 2
-----------------------------

``signoff run signoff/chindwin_pbch.toml --only
antenna,parasitics,electrical,slack,clocks,routing,lvs -j 12 --out
build/signoff_eco`` at commit 62510fa, on the final database and GDS of
routing 2, 23 minutes, exit status 1. It read the pending list of commit 62510fa, whose
antenna and clocks rows were those of routing 1; both checks passed all of
their own items and failed only on those rows, which leave
``signoff/pending`` with this record. Its lines (item lines cut where the
pending reason starts, notes left out)::

   signoff 1.6d: chindwin_pbch (block, ihp-sg13g2); logs in /var/cache/chindwin/build_f/signoff_eco
   FAIL  antenna      1 of 2 items passed, 114 s
           fail pending/*: nothing fails under the pending row chindwin_pbch:antenna: remove the row
   PASS  parasitics   3 of 3 items passed, 264 s
   OPEN  electrical   7 of 19 items passed, 264 s
           fail slew/func/slow_1p08V_125C: 23 pins over; worst ANTENNA_168/A 3.669 ns (at most 2.507), ANTENNA_165/A 3.669 ns (at most 2.507) [open: ...]
           fail capacitance/func/slow_1p08V_125C: 7 pins over; worst fanout33199/X 586.6 fF (at most 300), u_decision0.u_macro/A_DOUT[19] 83.36 fF (at most 64) [open: ...]
           fail slew/func/typ_1p20V_25C: 1 pins over; worst u_decision0.u_macro/A_REN 0.7078 ns (at most 0.476) [open: ...]
           fail capacitance/func/typ_1p20V_25C: 3 pins over; worst fanout33199/X 527.8 fF (at most 300), u_decision0.u_macro/A_DOUT[19] 74.88 fF (at most 64) [open: ...]
           fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_decision0.u_macro/A_REN 0.4336 ns (at most 0.38) [open: ...]
           fail capacitance/func/fast_1p32V_m40C: 2 pins over; worst fanout33199/X 469.3 fF (at most 300), u_decision0.u_macro/A_DOUT[19] 66.45 fF (at most 64) [open: ...]
           fail slew/shift/slow_1p08V_125C: 23 pins over; worst ANTENNA_168/A 3.669 ns (at most 2.507), ANTENNA_165/A 3.669 ns (at most 2.507) [open: ...]
           fail capacitance/shift/slow_1p08V_125C: 7 pins over; worst fanout33199/X 586.6 fF (at most 300), u_decision0.u_macro/A_DOUT[19] 83.36 fF (at most 64) [open: ...]
           fail slew/shift/typ_1p20V_25C: 1 pins over; worst u_decision0.u_macro/A_REN 0.7078 ns (at most 0.476) [open: ...]
           fail capacitance/shift/typ_1p20V_25C: 3 pins over; worst fanout33199/X 527.8 fF (at most 300), u_decision0.u_macro/A_DOUT[19] 74.88 fF (at most 64) [open: ...]
           fail slew/shift/fast_1p32V_m40C: 1 pins over; worst u_decision0.u_macro/A_REN 0.4336 ns (at most 0.38) [open: ...]
           fail capacitance/shift/fast_1p32V_m40C: 2 pins over; worst fanout33199/X 469.3 fF (at most 300), u_decision0.u_macro/A_DOUT[19] 66.45 fF (at most 64) [open: ...]
   OPEN  slack        38 of 39 items passed, 266 s
           fail setup/func/slow_1p08V_125C: -1.3301 ns (at least 0), u_list.delta_state[0]_reg/Q to u_list.delta_value[3]_reg/D; 98 of 12781 endpoints miss, by 32.14 ns in all [open: ...]
   FAIL  clocks       16 of 17 items passed, 470 s
           fail pending/*: nothing fails under the pending row chindwin_pbch:clocks: remove the row
   PASS  routing      6 of 6 items passed, 732 s
   PASS  lvs          11 of 11 items passed, 1122 s
   figures: wire_length_um=4.7448e+06 period_ns=7.3 setup_slack_ns=-1.3301 hold_slack_ns=0.062815
   SIGNOFF FAIL chindwin_pbch (not signed off): 3 passed; failed: antenna, clocks; open: slack, electrical; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, power, ir, drc, corners, sdc, constrained, exceptions, rebuil...

Against the sign-off run on routing 1: setup -1.330 ns (98 endpoints, TNS
-32.1 ns) for -1.512 ns (65, -17.9 ns); hold +0.063 ns at the worst corner
for -0.093 ns; no antenna net for 34; no clock sink over 150 ps for seven;
LVS still passes. Electrical limits moved from the repaired nets to the net
that gathered the antenna diodes. DRC, IR drop and the other checks did not
run on routing 2, and the project's own scripts did not run on it either.

The project's own scripts on routing 2
--------------------------------------

``make scan-shift clock-tree check-final`` at commit 931a22e, on the final
database and netlist of routing 2 (nothing was rebuilt), each with its last
line::

   scan_shift: PASS 8 chains, 6074 scan flops, 8006 bits compared, 119 clock gates held off
   clock_tree: PASS worst insertion 2.369 ns (clk_core slow func) against 2.7 ns, worst skew 0.632 ns (clk_core slow func), extracted parasitics; see build/clock_tree/clock_tree.csv
   check_floorplan: all checks passed

The four-state reset simulation reads the RTL, which routing 2 does not
change, and was not run again.
