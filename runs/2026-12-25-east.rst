East-pin revision, first ECO run
================================

The east-pin revision (``make east``, ``eco/``) ran on a copy of routing 2
(flow commit 62510fa, RTL commit 31b5ab1), the best routed base database when
the ECO scripts were written, at 4 threads. It has not yet run on routing 3.

Wire estimate before the change
-------------------------------

``make east-estimate`` (``eco/stream_estimate.tcl``) times the planned path of
the longest stream net at the slow corner with the 5% derate: the east pin,
370 um to a repeater in the south-east corner, 1,010 um to a repeater in the
channel between ``u_decision2`` and ``u_decision3``, and 1,010 um to the base's
hold cell and port register, on Metal5 at 0.44 ohm/um and 0.25 fF/um times
1.12::

   estimate: sg13g2_buf_4 input pin to hold cell 1.637 ns, to register D 2.669 ns; sym_ready register Q to pin 1.879 ns
   estimate: sg13g2_buf_8 input pin to hold cell 1.163 ns, to register D 2.119 ns; sym_ready register Q to pin 1.245 ns
   estimate: sg13g2_buf_16 input pin to hold cell 0.978 ns, to register D 1.895 ns; sym_ready register Q to pin 1.072 ns

With a 50% budget the stream inputs have 2.76 ns from pin to register (7.30 ns
less 3.65 ns outside, 0.22 ns of uncertainty, 0.425 ns of setup and 0.244 ns
by which the port register's clock is early). sg13g2_buf_8 repeaters leave
about +0.64 ns; they were chosen. ``sym_ready`` has 2.89 ns from its register
to the pin, and about +1.65 ns with them.

The change
----------

From ``east.log``::

   east: 97 repeaters (sg13g2_buf_8) inserted on 50 stream nets
   east: 0 repeaters moved by legalization
   east: 96 of 96 stream nets that cross u_decision2 or u_decision3 stay on Metal5 in the band there; 75310 um in the band, 0 um elsewhere over the macros

``sym_side[10]`` and ``sym_side[11]`` have no load, so their pins only moved.
The global router gives Metal5 over these SRAMs no capacity, although their
LEF blocks only Metal1 to Metal4; on the first trial every stream net under the
macros went through the die margin below the core, and with obstructions a
probe net went round the macro through the logic band. ``eco/east.tcl``
therefore writes the guides of the 96 crossing nets itself, gcell by gcell,
through the four gcell rows of the band, and the detailed router followed them
(one round, 0 violations, 0 antenna violations). The stage removes the Metal5
routing obstructions over ``u_decision2`` and ``u_decision3`` that the base
floorplan placed to reserve the band.

The sign-off command's frozen check counted 97 cells added, 0 resized, 0 moved,
0 removed and 166 nets routed again; the goal ``eco_changed_cells`` was 97
against 2,000. ``eco/check_frozen.tcl`` found the 7 macros in place and the
29,429 VDD and 29,926 VSS shapes unchanged; it failed as it should on a copy with
``u_decision3`` moved 0.48 um and on one with a VDD Metal5 stripe removed.

Worst port paths
----------------

Worst slack in ns per port group, from ``eco/port_paths.tcl`` with the flow's
extraction (``build/eco/ports/``). "Base" is the routing 2 database at its own
budgets (mode ``func``); "east, before" is the same database at the east
budgets (mode ``func_east``); "east, after" is the ECO result.

.. list-table:: Setup and hold at the slow and fast corners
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
     - 2.528
     - 1.798
     - 0.547
     - 3.509
     - 2.779
     - 2.232
   * - stream inputs
     - hold
     - 0.367
     - 0.367
     - 1.398
     - 0.046
     - 0.046
     - 0.523
   * - ``sym_ready``
     - setup
     - 3.308
     - 2.578
     - 1.604
     - 3.823
     - 3.093
     - 2.638
   * - ``sym_ready``
     - hold
     - 0.678
     - 0.678
     - 1.529
     - 0.241
     - 0.241
     - 0.643
   * - result outputs
     - setup
     - 3.385
     - 2.655
     - 2.655
     - 3.996
     - 3.266
     - 3.266
   * - result outputs
     - hold
     - 0.738
     - 0.738
     - 0.738
     - 0.330
     - 0.330
     - 0.330
   * - ``res_ready``
     - setup
     - 1.095
     - 1.095
     - 1.095
     - 3.246
     - 3.246
     - 3.245
   * - ``res_ready``
     - hold
     - 0.864
     - 0.864
     - 0.864
     - 0.200
     - 0.200
     - 0.200

The ring and test ports are unchanged by the ECO. The stream inputs measured
2.21 ns from pin to register after the ECO, against the 2.12 ns estimate.

Sign-off
--------

``signoff run signoff/chindwin_pbch_east.toml --only function,logic,timing,layout,project,lvs -j 4``
on that result, with drc left out: lock, design, size, structure, crossings,
equiv, antenna, placement, grid, parasitics, corners, power, exceptions,
clocks, constrained, sdc, routing, bench, coverage, macros, gatesim, lvs, rtl,
ir, mutants and goals passed. Slack (setup -1.330 ns, from
``u_list.delta_state[0]_reg``) and electrical failed with exactly the figures of
the routing 2 base, so the ECO added none. Frozen first failed on an ``except``
entry that matched nothing; without it, a second run passed frozen (9 of 9).
The record check failed because ``runs/signoff.csv`` has no row for
``chindwin_pbch_east`` yet.

Not run on the east revision: DRC, the scan shift simulation, the clock-tree
figures and the hand-off views. The ECO must run again on routing 3.
