East-pin revision on routing 3
==============================

``make east NUM_THREADS=6`` ran the east-pin ECO (``eco/``, flow commit
500a38d) on a copy of the base database of routing 3 after its second eco
round (``runs/2026-12-25-closure.rst``), RTL commit 2e698b3. The first ECO
run, on a copy of routing 2, is ``runs/2026-12-25-east.rst``; its wire
estimate before the change applies here unchanged, since the stream's path
and the port registers' places are the same.

The first trial
---------------

On this base the legalizer found no site for one repeater::

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  east_channel_sym_side_9
   [ERROR DPL-0036] Detailed placement failed.

Every base cell is locked during the ECO's legalization, and fill was cleared
only under the planned repeaters, so a repeater whose planned site holds a
logic cell had no free site to go to. ``eco/east.tcl`` now clears fill within
20 um of each repeater, in its row and the rows next to it (521 fill cells in
place of 193); new fill goes into the gaps after routing.

The change
----------

From ``build/eco/east/east.log``::

   east: 97 repeaters (sg13g2_buf_8) inserted on 50 stream nets
   east: 521 fill cells removed from the repeaters' sites
   east: 15 repeaters moved by legalization
   east: global route: 96 of 96 stream nets that cross u_decision2 or u_decision3 stay on Metal5 in the band there; 75310 um in the band, 0 um elsewhere over the macros
   east: routing round 1 leaves 0 antenna violations
   east: detailed route: 96 of 96 stream nets that cross u_decision2 or u_decision3 stay on Metal5 in the band there; 75310 um in the band, 0 um elsewhere over the macros
   east: against the base, 97 cells added, 0 resized, 0 moved and 0 removed
   east: against the base, 462 fill added, 0 resized, 0 moved and 521 removed

.. image:: 2026-12-25-east-routing3.png
   :width: 100%

The picture is the east revision's final database (``build/eco/final/final.png``).

The 15 repeaters that legalization moved are new cells; no base cell moved.
``eco/check_frozen.tcl`` (``build/eco/check_frozen.log``)::

   check_frozen: PASS macros: 7 macros in the start, 7 in the final database; none moved
   check_frozen: PASS grid_VDD: 29429 pins, wires and vias in the start; 0 lost and 0 gained
   check_frozen: PASS grid_VSS: 29927 pins, wires and vias in the start; 0 lost and 0 gained

The floorplan and chain checks with the stream's pins on the east edge
(``make east-check-floorplan``) passed: eight chains, 6,092 of 6,092 scan
flip-flops on a chain.

Worst port paths
----------------

Worst slack in ns per port group, from ``eco/port_paths.tcl`` on the flow's
extraction (``build/eco/ports/``). "Base" is the routing 3 database at its own
budgets (mode ``func``); "east before" is the same database at the east
budgets (mode ``func_east``); "east after" is the ECO result. Ring and test
ports keep their budgets; their worst slacks after the ECO are in
``build/eco/ports/after_func_east.rpt`` (ring inputs +22.509 ns setup and
+0.254 ns hold at the fast corner, test inputs +0.114 ns hold at the fast
corner).

.. list-table:: Setup and hold at the slow and fast corners (ns)
   :header-rows: 1

   * - group
     - check
     - base, slow
     - east before, slow
     - east after, slow
     - base, fast
     - east before, fast
     - east after, fast
   * - stream inputs
     - setup
     - 2.558
     - 1.828
     - 0.682
     - 3.536
     - 2.806
     - 2.267
   * - stream inputs
     - hold
     - 0.290
     - 0.290
     - 1.145
     - 0.053
     - 0.053
     - 0.426
   * - ``sym_ready``
     - setup
     - 3.337
     - 2.607
     - 1.656
     - 3.848
     - 3.118
     - 2.666
   * - ``sym_ready``
     - hold
     - 0.657
     - 0.657
     - 1.489
     - 0.223
     - 0.223
     - 0.624
   * - result outputs
     - setup
     - 2.784
     - 2.054
     - 2.069
     - 3.865
     - 3.135
     - 3.149
   * - result outputs
     - hold
     - 0.557
     - 0.557
     - 0.544
     - 0.231
     - 0.231
     - 0.219
   * - ``res_ready``
     - setup
     - 0.672
     - 0.672
     - 0.659
     - 3.108
     - 3.108
     - 3.096
   * - ``res_ready``
     - hold
     - 1.254
     - 1.254
     - 1.269
     - 0.336
     - 0.336
     - 0.350

The result outputs and ``res_ready`` move by up to 15 ps only through the
extraction of the rerouted neighbourhood. The stream inputs keep +0.682 ns at
the 50% budget, against the estimate's +0.64 ns for sg13g2_buf_8 repeaters.

Sign-off
--------

See ``runs/2026-12-25-closure.rst`` for the whole run of the sign-off command on
this revision.
