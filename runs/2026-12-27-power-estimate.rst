Power estimate on the global routes, release 1.0.1
==================================================

``flow/power_estimate.sh`` estimates the block's power at the typical corner
(``sg13g2_stdcell_typ_1p20V_25C`` and the memories' typical views) on a
global-routing database, at the activity of the testbench's workload run. It
was run on the global-routing database of build H (release 1.0.1, commit
ccdd813) so that the same script can later be run on the revised soft-bit
array and compared with it::

   make power-estimate DB=/var/cache/chindwin/d19_build/flow/grt/grt.odb \
     RTL_ROOT=build/d19 OUT=build/power_1.0.1

``RTL_ROOT`` is the folder that holds ``design.json``, the testbench and
``tests/cases`` (here an export of commit ccdd813), and ``OUT`` receives every
output. The settings, layer RC and constraints come from the checkout that
runs the script.

Method
------

The activity comes from a zero-delay gate-level simulation of the database's
own netlist, not from the RTL.

1. ``flow/power_netlist.tcl`` writes the database's netlist for simulation,
   each net named ``n_ID`` after its database id.
2. Yosys turns the typical Liberty functions into cell models. The clock gate
   ``sg13g2_slgcp_1`` (a Liberty state table) has its own model in
   ``flow/power_slgcp.sv``, and the memories use the kit's Verilog models with
   ``FUNCTIONAL`` defined.
3. Verilator 5.046 builds the unchanged testbench around that netlist, and
   ``flow/power_dump.sv`` writes a SAIF file of every net under
   ``chindwin_pbch_tb.dut``.
4. The testbench runs ``+test=workload +period_ns=7.3`` and must pass.
5. ``flow/power_estimate.tcl`` loads the database with the typical views,
   ``flow/layer_rc.tcl``, the functional constraints and
   ``estimate_parasitics -global_routing``. It then sets each net's toggle
   density and duty on every pin of the net and reads OpenSTA's power.

The window is the whole run, 0 to 196,486 ns. The sign-off configuration's
``[power]`` section names the workload and no window, so the sign-off command
also counts the whole run (its own simulation ended at 196,485.77 ns). On the
netlist the testbench passed with the figures of the RTL::

   FIGURE search_cycles 5820
   FIGURE hypothesis_cycles 829
   [196485.8 ns] test workload done: 24 results checked, 3 searches

Annotation
----------

Of 266,832 cell pins, 264,544 (99.14%) carry the simulated activity as set.

* 1,392 pins on ungated clock nets take OpenSTA's own clock activity (two
  transitions a period, duty 0.5) whatever is set. The script compares them
  with the simulation, and all 1,392 are within 1% of it.
* 896 pins have no activity: ``A_DOUT`` of the seven memories (448 pins) and
  the 448 flip-flop inputs that they drive. The kit's views time ``A_DOUT``
  from the ``A_CLK`` edge, and OpenSTA then drops the set activity there and
  on the loads. ``u_list``, which holds those loads, comes out 0.035 to
  0.041 mW below the sign-off figure, which is about what is lost. Copies of
  the memory views with those arcs made combinational, as in the sign-off
  command's own copies, were tried. With the clocks defined the power session
  then ran for over 10 minutes without a result, so they were left out.

Results
-------

``build/power_1.0.1/summary.txt``::

   window_us 196.486
   pins_annotated 264544 of 266832 (99.14%)
   block_mw 49.645
   softbits_mw 2.298 (23388 cells)
   softbits_clock_buffers_mw 2.069 (279 cells)
   clock_group_mw 20.847
   flop_clock_pins_mw 9.099
   clock_network_mw 29.946

.. list-table::
   :header-rows: 1

   * - figure
     - estimate (mW)
     - definition
   * - block
     - 49.65
     - every cell and memory
   * - soft-bit array
     - 2.30
     - the 23,388 cells named ``u_softbits.*``
   * - soft-bit array's clock buffers
     - 2.07
     - the 279 clock tree buffers named after its clock nets, reported apart
   * - clock network
     - 29.95
     - OpenSTA's clock group (20.85) and the flip-flops' clock-pin internal
       power (9.10)

OpenSTA's clock group holds the clock tree buffers and the clock gates, with
the switching power of the nets that they drive, so the clock pins' load on
those nets is in it. The flip-flops' internal power at the clock pin is in the
sequential group. The script finds it by computing the power again with every
flip-flop pin except the clock held still (duty kept). The memories' clock
pins stay in the macro group (4.31 mW).

Comparison with the sign-off command
------------------------------------

The sign-off command read 47.96 mW for release 1.0.1 at the final, routed
stage and 46.76 mW for release 1.0. The estimate is 1.68 mW (3.5%) above
release 1.0.1 and 2.89 mW (6.2%) above release 1.0.

To split that difference, the same script was also run on build H's final
database with the flow's typical extraction in place of the global routes::

   make power-estimate DB=/var/cache/chindwin/d19_build/flow/final/chindwin_pbch.odb \
     SPEF=/var/cache/chindwin/d19_build/flow/final/chindwin_pbch_typ.spef \
     RTL_ROOT=build/d19 OUT=build/power_final_1.0.1

That run annotated 264,949 of 267,238 cell pins (the sign-off command counts
the same 267,238). The sign-off figures below come from build H's
``power/instances.tsv`` and ``report.json``, grouped as the script groups
them.

.. list-table::
   :header-rows: 1

   * - part (mW)
     - estimate, global routes
     - script, final with extraction
     - sign-off, final
   * - block
     - 49.65
     - 48.51
     - 47.96
   * - internal
     - 33.08
     - 33.08
     - 33.21
   * - switching
     - 16.54
     - 15.40
     - 14.74
   * - sequential
     - 13.71
     - 13.66
     - 13.76
   * - combinational
     - 10.78
     - 10.43
     - 10.04
   * - clock group
     - 20.85
     - 20.11
     - 19.85
   * - macro
     - 4.31
     - 4.31
     - 4.31
   * - cells that the flow named
     - 25.24
     - 24.50
     - 24.12
   * - ``u_viterbi``
     - 9.33
     - 9.11
     - 8.92
   * - ``u_symbol``
     - 4.70
     - 4.58
     - 4.60
   * - ``u_softbits``
     - 2.30
     - 2.29
     - 2.27
   * - its clock buffers
     - 2.07
     - 2.02
     - 2.00

Internal power is the same in all three, so the activity agrees with the
sign-off command's, which also simulates its netlist without delays over the
whole run. The difference is switching power, in two parts.

* 1.13 mW comes from the global routes. The estimate uses them with the
  fitted layer RC of ``flow/layer_rc.tcl`` (22.9% rms capacitance error per
  net in its fit), where the final run uses the extraction of the detailed
  routes. The netlists also differ a little, because the eco rounds after the
  global-routing stage add hold and slew buffers (971 delay cells at the final
  stage against 886 here).
* 0.55 mW lies between this script and the sign-off command on the same
  database and nearly the same extraction. The command reads the flow
  platform's copy of the typical Liberty (revision 0.1.3, where the kit's is
  0.1.4), defines no clocks in its power session, and makes the memories'
  read data arcs combinational. Which of these gives the 0.55 mW was not
  found.

Release 1.0 was another build of the flow, and its 1.2 mW below release 1.0.1
is a difference between routed builds that an estimate on one build cannot
show.

The soft-bit array, the unit that release 1.1 changes, came out 1.5% above
the sign-off figure on the global routes and 0.9% above it on the
extraction.

Release 1.1
-----------

For the revised soft-bit array, point the same target at that build's
global-routing database and checkout::

   make power-estimate DB=PATH/grt/grt.odb RTL_ROOT=PATH/checkout OUT=build/power_1.1

The script simulates whatever netlist the database holds, so the RTL enters
through the database, and ``RTL_ROOT`` gives only the testbench and its
cases. It stops if the testbench fails on the netlist or if no cell is named
under ``u_softbits``. Compare ``softbits_mw`` and ``softbits_clock_buffers_mw``
with the figures above, and ``units.tsv`` for the units that should not move.

Run time
--------

Netlist 10 s, simulation build 6 min 14 s (4 compile jobs on a busy
machine), workload 10 s, power 78 s. The whole script took 7 min 52 s, and
8 min on the final database. A second run on the global routes gave the same
figures to the last digit.

Not established
---------------

* The activity on the memories' read data nets, as above.
* Which nets carry the extra switching power on the global routes. No
  net-by-net comparison with the extraction was made.
* The cause of the 0.55 mW between this script and the sign-off command on
  the same database.
* Glitch power. The simulation has no delays, as in the sign-off command.
* Any corner but the typical one.
* The figure for release 1.1. The script has not yet run on its database.
* A check of the flip-flops' clock-pin power by another method.

Release 1.1
-----------

On release 1.1's global-routing database (run 5 of
``runs/2026-12-27-release-1.1-grt.rst``) Verilator stopped with an internal
fault (V3Localize, "AstVarRef not under function") whenever tracing was on,
also with localize, DFG, inlining, deduplication or life analysis turned off
one at a time. Without tracing, or with its own optimizations off (``-O0``),
it verilates. The script therefore verilates at ``-O0`` and compiles the C++ at
-O0; at -O1 one file of that model alone took over 30 minutes. The release 1.1
simulation was built by hand with that command (37 minutes), then run with the
script's steps: the bench passed with search 5,820 and hypothesis 829 cycles,
and the power step read 51.73 mW for the block, 3.89 mW for the soft-bit
array's cells with 0.10 mW in buffers named after its gated clocks, and
28.24 mW for the clock network, with 208,876 of 211,467 pins (98.77%) carrying
the simulated activity. On build H's database the figures were the same with
and without localize; they were not repeated at -O0.
