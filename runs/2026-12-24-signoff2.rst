Second whole sign-off run on routing 1, with its verdict
========================================================

Verdict, as the command printed it::

   SIGNOFF FAIL chindwin_pbch (not signed off): 23 passed; failed: drc, goals, record; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

The three failed checks failed only on their pending rows: drc, goals and
record each passed all of their own items, and the command fails a pending row
under which nothing fails. Those rows are removed from ``signoff/pending``
with this record, so the next run of the same layout reads OPEN, with
antenna, slack, clocks and electrical open. The block is not signed off.

What ran
--------

The same database as the first whole run (``2026-12-24-signoff.rst``):
routing 1 of flow commit f67b89d, RTL commit 31b5ab1, repository commit
49029c0 (records and the pending list only since f67b89d). The command
(signoff 1.6d) ran with ``--record -j 8`` and took 100 min, its DRC 6,017 s;
the DRC deck ``extra0`` that the first run did not see end finished after
about 85 min with no marker.

How it was started, plainly: the command ``make -n signoff
SIGNOFF_ARGS="--record -j 8"`` was meant to list what ``make signoff`` would
rebuild. Because the recipe calls ``$(MAKE)``, make ran the recipe: the
sign-off command ran in full, with ``--record``, while the recipe's calls to
the project's own scripts ran under ``-n`` and only printed. Nothing was
rebuilt (the ``-n`` listing showed no stage to build). The project's own
scripts were then run on the same final database by their make targets or
their targets' commands, beside the command (below). So this record is a
whole run of the sign-off command plus the four scripts, not a single
``make signoff`` invocation.

The command's lines (long item lines cut where the pending reason starts,
notes left out; the full log is ``build/signoff.log`` of the run)::

   signoff 1.6d: chindwin_pbch (block, ihp-sg13g2); logs in /var/cache/chindwin/build_f/signoff/chindwin_pbch
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    7 of 7 items passed, 84 s
   PASS  bench        16 of 16 items passed, 157 s
   PASS  crossings    6 of 6 items passed, 221 s
   OPEN  antenna      0 of 1 items passed, 256 s
           fail nets: 34 nets break an antenna rule: u_softbits.entry[467]_sg13g2_inv_1_A_Y on Metal4 at u_softbits.read_bits[11]_reg_D_sg13g2_a21oi_1_Y_A1_sg13g2_mux2_1_X_A1_sg13g2_a22oi_1_Y_B2_sg13g2_o21ai_1_Y_A2_sg13g2_a22oi_1_Y_B1_sg13g2_nand2_1_Y/A (ratio...
   PASS  equiv        6 of 6 items passed, 277 s
   PASS  placement    3 of 3 items passed, 286 s
   PASS  coverage     3 of 3 items passed, 303 s
   PASS  grid         7 of 7 items passed, 342 s
   PASS  parasitics   3 of 3 items passed, 417 s
   OPEN  electrical   7 of 19 items passed, 418 s
           fail slew/func/slow_1p08V_125C: 3 pins over; worst u_decision0.u_macro/A_REN 1.371 ns (at most 0.5952), u_decision0.u_macro/A_ADDR[5] 0.7245 ns (at most 0.5952) [open: ...]
           fail capacitance/func/slow_1p08V_125C: 11 pins over; worst u_list.delta_state[0]_reg/Q 356.6 fF (at most 300), fanout32276/X 326.9 fF (at most 300) [open: ...]
           fail slew/func/typ_1p20V_25C: 1 pins over; worst u_decision0.u_macro/A_REN 0.8261 ns (at most 0.476) [open: ...]
           fail capacitance/func/typ_1p20V_25C: 4 pins over; worst u_list.delta_state[0]_reg/Q 321 fF (at most 300), u_decision0.u_macro/A_DOUT[19] 73.46 fF (at most 64) [open: ...]
           fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_decision0.u_macro/A_REN 0.5092 ns (at most 0.38) [open: ...]
           fail capacitance/func/fast_1p32V_m40C: 1 pins over; worst u_decision0.u_macro/A_DOUT[19] 65.19 fF (at most 64) [open: ...]
           fail slew/shift/slow_1p08V_125C: 3 pins over; worst u_decision0.u_macro/A_REN 1.371 ns (at most 0.5952), u_decision0.u_macro/A_ADDR[5] 0.7245 ns (at most 0.5952) [open: ...]
           fail capacitance/shift/slow_1p08V_125C: 11 pins over; worst u_list.delta_state[0]_reg/Q 356.6 fF (at most 300), fanout32276/X 326.9 fF (at most 300) [open: ...]
           fail slew/shift/typ_1p20V_25C: 1 pins over; worst u_decision0.u_macro/A_REN 0.8261 ns (at most 0.476) [open: ...]
           fail capacitance/shift/typ_1p20V_25C: 4 pins over; worst u_list.delta_state[0]_reg/Q 321 fF (at most 300), u_decision0.u_macro/A_DOUT[19] 73.46 fF (at most 64) [open: ...]
           fail slew/shift/fast_1p32V_m40C: 1 pins over; worst u_decision0.u_macro/A_REN 0.5092 ns (at most 0.38) [open: ...]
           fail capacitance/shift/fast_1p32V_m40C: 1 pins over; worst u_decision0.u_macro/A_DOUT[19] 65.19 fF (at most 64) [open: ...]
   OPEN  slack        32 of 39 items passed, 424 s
           fail setup/func/slow_1p08V_125C: -1.5123 ns (at least 0), u_list.delta_state[0]_reg/Q to u_list.delta_value[0]_reg/D; 65 of 12781 endpoints miss, by 17.9 ns in all [open: ...]
           fail hold/func/slow_1p08V_125C: -0.093001 ns (at least 0), u_list.decision_din[319]_reg/Q to u_decision4.u_macro/A_DIN[63]; 9 of 12774 endpoints miss, by 0.1664 ns in all [open: ...]
           fail hold/func/typ_1p20V_25C: -0.07082 ns (at least 0), u_list.decision_din[319]_reg/Q to u_decision4.u_macro/A_DIN[63]; 7 of 12774 endpoints miss, by 0.09577 ns in all [open: ...]
           fail hold/func/fast_1p32V_m40C: -0.073832 ns (at least 0), u_list.decision_din[319]_reg/Q to u_decision4.u_macro/A_DIN[63]; 24 of 12774 endpoints miss, by 0.2523 ns in all [open: ...]
           fail hold/shift/slow_1p08V_125C: -0.09303 ns (at least 0), u_list.decision_din[319]_reg/Q to u_decision4.u_macro/A_DIN[63]; 9 of 12774 endpoints miss, by 0.1667 ns in all [open: ...]
           fail hold/shift/typ_1p20V_25C: -0.070863 ns (at least 0), u_list.decision_din[319]_reg/Q to u_decision4.u_macro/A_DIN[63]; 7 of 12774 endpoints miss, by 0.09608 ns in all [open: ...]
           fail hold/shift/fast_1p32V_m40C: -0.073809 ns (at least 0), u_list.decision_din[319]_reg/Q to u_decision4.u_macro/A_DIN[63]; 24 of 12774 endpoints miss, by 0.2518 ns in all [open: ...]
   PASS  corners      12 of 12 items passed, 428 s
   PASS  constrained  19 of 19 items passed, 648 s
   PASS  exceptions   3 of 3 items passed, 649 s
   OPEN  clocks       14 of 16 items passed, 649 s
           fail slew/func/typ_1p20V_25C: 165.15 ps (at most 150), u_list.decision_din[60]_reg/CLK; 7 of 6074 pins over [open: ...]
           fail slew/shift/typ_1p20V_25C: 165.15 ps (at most 150), u_list.decision_din[60]_reg/CLK; 7 of 6074 pins over [open: ...]
   PASS  sdc          23 of 23 items passed, 650 s
   PASS  macros       11 of 11 items passed, 759 s
   PASS  gatesim      24 of 24 items passed, 788 s
   PASS  power        4 of 4 items passed, 918 s
   PASS  routing      6 of 6 items passed, 1042 s
   PASS  mutants      2 of 2 items passed, 1447 s
   PASS  rtl          6 of 6 items passed, 1468 s
   PASS  ir           2 of 2 items passed, 1511 s
   PASS  lvs          11 of 11 items passed, 1791 s
   FAIL  drc          3 of 4 items passed, 6017 s
           fail pending/*: nothing fails under the pending row chindwin_pbch:drc: remove the row
   N/A   levels       no macro is a hardened block with a gds and no netlist
   FAIL  goals        5 of 6 items passed, 0 s
           fail pending/*: nothing fails under the pending row chindwin_pbch:goals: remove the row
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row chindwin_pbch:record: remove the row
   figures: bench_search_cycles=5820 bench_hypothesis_cycles=829 bench_acs_units=32 synth_cells=71615 die_area_um2=3.0528e+06 core_area_um2=2.9603e+06 cell_area_um2=1.1371e+06 wire_length_um=4.7356e+06 power_mw=47.406 period_ns=7.3 setup_slack_ns=-1.5123 hold_...
   SIGNOFF FAIL chindwin_pbch (not signed off): 23 passed; failed: drc, goals, record; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

The figures that it wrote are in ``runs/signoff.csv``, from this run.

The command's DRC notes: the memories are black boxes, not checked inside,
and density was not checked. Every deck's result database (front, back,
wells, extra0 to extra5) holds no ``<item>``.

The project's own scripts
-------------------------

On the same ``build/flow/final/chindwin_pbch.odb`` and ``.v``, each with its
last line::

   make reset-check (22:24):  reset_four_state: PASS, 800 checks of sym_ready, res_valid, ring_out_valid and scan_out
   make scan-shift (22:24):   scan_shift: PASS 8 chains, 6074 scan flops, 8006 bits compared, 119 clock gates held off
   bash flow/clock_tree.sh build/flow/final/chindwin_pbch.odb (22:54):
                              clock_tree: PASS worst insertion 2.336 ns (clk_core slow func) against 2.7 ns, worst skew 0.602 ns (clk_core slow func), extracted parasitics
   CHECK_PLACED_DB=... CHECK_CHAINS_DB=... openroad -exit flow/check_floorplan.tcl (23:47):
                              check_floorplan: PASS signal_layers: signal wiring on Metal2 Metal3 Metal4 Metal5
                              check_floorplan: all checks passed

The floorplan and chain checks were first started at 23:06 and had not ended
after 40 minutes: the walk of each signal wire in ``flow/check_floorplan.tcl``
stopped only on opcode 8, which in this release is a patch, not the end of
the wire (12), so on a wire without a patch it never ended. The same hang had
ended the first run's check (its record is corrected). The walk now uses the
decoder's named opcodes and counts the layers of wire segments and patches
only (vias down to the Metal1 pins are not segments); it passed on this
database in under a minute, and on a copy of it with one TopMetal1 segment
added to net ``net285`` it failed (``FAIL signal_layers: signal wiring on
Metal2 Metal3 Metal4 Metal5 TopMetal1``, exit 1).

``make clock-tree`` was first started through make at 22:31; by then the
working tree's ``flow/flow.mk`` had the new eco stage, so make began to
rebuild the eco and final stages for it, and that make was stopped; the
target's command then ran directly on the unchanged final database.

What it shows
-------------

The open items are those of the first run, with the same figures: setup
-1.512 ns (65 endpoints), hold -0.093 ns, three macro pins over their slew
limits and eleven pins over capacitance limits, 34 antenna nets, seven clock
sink pins over 150 ps at the typical corner. DRC is clean in every deck. The
repair on extracted parasitics that these call for is the eco stage
(``doc/flow.rst``), recorded in the record of routing 2.
