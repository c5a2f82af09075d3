Whole sign-off run on routing 1
===============================

**The run did not reach its verdict line.** At 21:17, 1 h 19 min into the
command's DRC, its deck ``extra0`` was still running, and the session had to
end, which ends every run; so no ``SIGNOFF`` line was printed and
``runs/signoff.csv`` was not written. The decks that had finished (front,
back, wells and extra1 to extra5) had no marker in their result databases
(``<item>`` entries counted in each ``.lyrdb``); that count is the project's
reading of the tool's files, not the command's verdict.

``make signoff SIGNOFF_ARGS="--record -j 7"`` at flow commit f67b89d (RTL
31b5ab1), on the database of routing 1 (``2026-12-24-route1.rst``), with the
pending list of that commit. The make target rebuilt nothing: every stage's
database was up to date. The sign-off command (signoff 1.6d) ran beside the
project's own scripts. Its lines, as it printed them, with the item lines that
carry a figure (the full log is ``build/signoff.log`` of the run)::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 4 s
   FAIL  size         2 of 3 items passed, 27 s
           fail pending/*: nothing fails under the pending row chindwin_pbch:size: remove the row
   FAIL  structure    7 of 8 items passed, 86 s
           fail pending/*: nothing fails under the pending row chindwin_pbch:structure: remove the row
   PASS  bench        16 of 16 items passed, 106 s
   FAIL  placement    3 of 4 items passed, 216 s
           fail pending/*: nothing fails under the pending row chindwin_pbch:placement: remove the row
   OPEN  antenna      0 of 1 items passed, 259 s
           fail nets: 34 nets break an antenna rule: u_softbits.entry[467]_sg13g2_inv_1_A_Y on Metal4 at ... (ratio 203.67, at most 200.00), ...
   FAIL  crossings    6 of 7 items passed, 274 s
           fail pending/*: nothing fails under the pending row chindwin_pbch:crossings: remove the row
   PASS  coverage     3 of 3 items passed, 337 s
   FAIL  equiv        6 of 7 items passed, 350 s
           fail pending/*: nothing fails under the pending row chindwin_pbch:equiv: remove the row
   FAIL  grid         7 of 8 items passed, 403 s
           fail pending/*: nothing fails under the pending row chindwin_pbch:grid: remove the row
   FAIL  parasitics   3 of 4 items passed, 699 s
           fail pending/*: nothing fails under the pending row chindwin_pbch:parasitics: remove the row
   OPEN  electrical   7 of 19 items passed, 699 s
           fail slew/func/slow_1p08V_125C: 3 pins over; worst u_decision0.u_macro/A_REN 1.371 ns (at most 0.5952), u_decision0.u_macro/A_ADDR[5] 0.7245 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 11 pins over; worst u_list.delta_state[0]_reg/Q 356.6 fF (at most 300), fanout32276/X 326.9 fF (at most 300)
           (the same pins in mode shift, and one slew and one to four capacitance misses at the typical and fast corners)
   OPEN  slack        32 of 39 items passed, 736 s
           fail setup/func/slow_1p08V_125C: -1.5123 ns (at least 0), u_list.delta_state[0]_reg/Q to u_list.delta_value[0]_reg/D; 65 of 12781 endpoints miss, by 17.9 ns in all
           fail hold/func/slow_1p08V_125C: -0.093001 ns (at least 0), u_list.decision_din[319]_reg/Q to u_decision4.u_macro/A_DIN[63]; 9 of 12774 endpoints miss, by 0.1664 ns in all
           fail hold/func/typ_1p20V_25C: -0.07082 ns (at least 0), u_list.decision_din[319]_reg/Q to u_decision4.u_macro/A_DIN[63]; 7 of 12774 endpoints miss, by 0.09577 ns in all
           fail hold/func/fast_1p32V_m40C: -0.073832 ns (at least 0), u_list.decision_din[319]_reg/Q to u_decision4.u_macro/A_DIN[63]; 24 of 12774 endpoints miss, by 0.2523 ns in all
           (the same in mode shift)
   FAIL  corners      12 of 13 items passed, 741 s
           fail pending/*: nothing fails under the pending row chindwin_pbch:corners: remove the row
   FAIL  macros       11 of 12 items passed, 957 s
           fail pending/*: nothing fails under the pending row chindwin_pbch:macros: remove the row
   PASS  constrained  19 of 19 items passed, 994 s
   PASS  exceptions   3 of 3 items passed, 994 s
   OPEN  clocks       14 of 16 items passed, 994 s
           fail slew/func/typ_1p20V_25C: 165.15 ps (at most 150), u_list.decision_din[60]_reg/CLK; 7 of 6074 pins over
           fail slew/shift/typ_1p20V_25C: 165.15 ps (at most 150), u_list.decision_din[60]_reg/CLK; 7 of 6074 pins over
   PASS  sdc          23 of 23 items passed, 995 s
   FAIL  power        4 of 5 items passed, 1046 s
           fail pending/*: nothing fails under the pending row chindwin_pbch:power: remove the row
   FAIL  routing      6 of 7 items passed, 1325 s
           fail pending/*: nothing fails under the pending row chindwin_pbch:routing: remove the row
   FAIL  gatesim      24 of 25 items passed, 1421 s
           fail pending/*: nothing fails under the pending row chindwin_pbch:gatesim: remove the row
   FAIL  ir           2 of 3 items passed, 1668 s
           fail pending/*: nothing fails under the pending row chindwin_pbch:ir: remove the row
   FAIL  lvs          11 of 12 items passed, 1726 s
           fail pending/*: nothing fails under the pending row chindwin_pbch:lvs: remove the row
   FAIL  rtl          6 of 7 items passed, 1880 s
           fail pending/*: nothing fails under the pending row chindwin_pbch:rtl: remove the row
   PASS  mutants      2 of 2 items passed, 2007 s

Every FAIL above is a pending row that this run no longer needed: each of
those checks passed all of its own items, and the command fails the stale row.
The rows are removed from ``signoff/pending`` with this record, and the open
items that remain are listed there with the figures above.

From the command's tool logs (``build/signoff/chindwin_pbch/ir/``), static IR
drop with ideal supplies at the chip grid's crossing points::

   ir/VDD.log:Worstcase IR drop: 1.63e-03 V
   ir/VDD.log:Percentage drop  : 0.14 %
   ir/VSS.log:Total power      : 4.74e-02 W
   ir/VSS.log:Worstcase IR drop: 1.17e-03 V
   ir/VSS.log:Percentage drop  : 0.10 %

The command notes that antenna diodes count as capacitance and not as fanout,
so the twelve diode nets over eight loads that the antenna stage lists do not
fail its electrical check.

The project's own scripts, from the same make run::

   reset_four_state: PASS, 800 checks of sym_ready, res_valid, ring_out_valid and scan_out
   scan_shift: PASS 8 chains, 6074 scan flops, 8006 bits compared, 119 clock gates held off
   clock_tree: PASS worst insertion 2.336 ns (clk_core slow func) against 2.7 ns, worst skew 0.602 ns (clk_core slow func), extracted parasitics
   check_floorplan: PASS utilization: 47.0% at the floorplan, target 47 +- 3
   check_floorplan: PASS block_pins_VSS: 1 layers: TopMetal1

Correction, made with the record of the second run
(``2026-12-24-signoff2.rst``): this record first gave ``check_floorplan: all
checks passed`` here, which the run's log does not hold. The log of this run
ends at the supply-pin check, the last line above; the next check, the layers
of the signal wiring, never ended on the routed database (its walk of each
wire stopped only on an opcode that in this release marks a patch), and the
session's end stopped it. So ``make check-final`` had no verdict in this run.

The clock-tree script takes its slew limit from the SDC's
``set_max_transition`` commands, and the SDC sets none on clock paths (the
``slew_limit_ns`` column of ``build/clock_tree/clock_tree.csv`` is empty), so
it passes on slew, while the command's clocks check, with its bar of 150 ps,
finds seven sink pins over at the typical corner (the script's own figure
there is 0.167 ns at the sinks). The SDC should carry that limit; it does not
yet, and this is listed as a weakness of the script's check.
