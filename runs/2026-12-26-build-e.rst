Build E: one uninterrupted make signoff of commit f1e215d, and its faults
=========================================================================

Release 1.0.1 needs one uninterrupted ``make signoff`` from a clean checkout
that gives SIGNOFF PASS on both revisions. Build E was that attempt for
commit f1e215d: a fresh clone under ``/work`` (so that the sign-off command's
lock check has its reference), ``build/`` linked to an empty folder under
``/var/cache``, started at 13:18 UTC on 2026-12-26 on this machine (15
cores, 47 GB)::

   make signoff SIGNOFF_ARGS="--record -j 11" NUM_THREADS=11

Build F ran beside it from another fresh clone of the same commit,
``make route NUM_THREADS=4``, for the second thread count.

Result
------

Build E stopped after 2 h 44 min at the end of the first eco round, on the
stage's own placement check::

   eco: routing round 3 leaves 0 antenna violations
   [INFO DPL-0001] Placed 127760 filler instances.
   [WARNING DPL-0008] Region placement check failed (1).
    ANTENNA_81
   [ERROR DPL-0033] detailed placement checks failed.
   Error: eco.tcl, 608 eco: check_placement finds illegal cells (DPL-0033), see build/flow/eco/placement_check.rpt and eco_illegal.odb
   make: *** [flow/flow.mk:99: build/flow/eco/eco.odb] Error 1

No sign-off command ran; ``runs/signoff.csv`` was not renewed.

Build F reached its detailed routes: ``make route`` exited 0 after 3 h 16 min,
with 0 DRC markers and 23 nets over the antenna rule (the eco rounds repair
those).

Cause of the stop
-----------------

Read from the stage's saved database (``eco_illegal.odb``) and the build's
earlier databases:

- ``ANTENNA_81`` is a diode that the antenna stage's repair placed at
  x 1,312.32 um, y 782.46 um, 3.78 um tall. The ACS region ends at
  y 782.684 um, 0.224 um above the bottom of that row, so the diode's origin
  lies inside the region and its body across the edge.
- In the antenna and route databases the diode belongs to no group, which is
  legal: ``check_placement`` passed on the routed database.
- The eco stage lets new cells inside the region join its group
  (``join_acs_region``), and that test looked at a cell's origin only; it took
  the diode in (24 cells joined at the start of the stage), while the diode,
  an old cell, stayed locked where it was for every legalization of the
  stage. The final check then found a member of the group outside its
  region.
- With the diode taken out of the group again, ``check_placement`` passed on
  ``eco_illegal.odb``. On the routed database (fill cells included), the old
  join took in 30,219 cells and the check then failed on 430 of them, the
  diode among them; the new join (below) took in 29,789 and the check passed.

The release 1.0 run's second invocation stopped on DPL-0033 in the same
stage; its database was not kept, so whether it was the same cause is not
known.

Fault found beside it
---------------------

The eco stage left four files in the checkout's top folder, named ``\001``,
a byte string, ``sg13g2_sdfrbpq_1`` and ``_0c1c6d575b550000_p_odb__dbBox``,
each a congestion report of the global router (one gcell, capacity 21,
usage 22, at x 2,138.4 um, y 806.4 um). The router keeps the report's name as
a pointer into the Tcl string of the call that gave it, and the routes inside
``repair_antennas`` and ``global_route -start_incremental``, which pass no
name, wrote their reports under that pointer after the string was freed. The
stages' own overflow checks read the router's output, so their verdicts did
not depend on these files; no report was written where the flow expected
one for those routes.

Changes
-------

- Commit 3ba736e: a cell joins the ACS region's group only when its whole
  box lies inside the region (``inside_region_box`` in ``flow/settings.tcl``,
  used by ``join_acs_region`` and by the antenna buffers' ``join_acs_group``).
  A cell across the edge stays out of the group, where it is legal.
- Commit 6fcd4cb: after each call, ``route_globally`` leaves the router a name
  held for the whole session, ``congestion_later.rpt`` beside the stage's
  report, and the antenna stage reads that report after its repair. A probe
  on build E's global routing database (a full route without a report name,
  after ``route_globally``) wrote its 10 MB report there and nothing in the
  working folder.

Both change ``flow/settings.tcl``, which every stage reads, so every stage
rebuilds; builds E and F do not stand for the present commit.

Stage figures
-------------

WNS, TNS and worst hold in ns, the worst over the corners that each stage
loads, as the stage prints them; each stage's end is given as the time since
the build began.

.. list-table::
   :header-rows: 1

   * - stage
     - build E (11 threads)
     - build F (4 threads)
   * - placement
     - WNS -0.016, utilization 50.1% with macros; 0 h 16 min in
     - the same figures; 0 h 17 min in
   * - global routing stage
     - 11 of 100 extra iterations; WNS +0.073, TNS 0, hold +0.038; every route
       without overflow; 0 h 56 min in
     - 28 of 100 extra iterations; WNS +0.074, TNS 0, hold -0.044; every
       route without overflow; 1 h 18 min in
   * - antenna stage
     - 22 of 100 iterations; the report file listed one gcell one track over
       (x 2,138.4 um, y 806.4 um) where the router counted none; 96 diodes,
       154 jumpers; 54 nets with diodes, 8 over 8 loads; no overflow after
       the repair; 1 h 8 min in
     - 29 of 100 iterations; one gcell in the report file (x 2,138.4 um,
       y 655.2 um); 107 diodes, 144 jumpers; 55 nets with diodes, 11 over 8
       loads; no overflow after the repair; 1 h 39 min in
   * - detailed route
     - 0 DRC markers, 29 nets over the antenna rule, 4,944,636 um, 583,183
       vias; 1 h 48 min in
     - 0 DRC markers, 23 nets over the antenna rule, 4,943,668 um, 583,107
       vias; 3 h 16 min in
   * - eco round 1
     - before it WNS +0.077, hold -0.027, 1 slew and 8 capacitance
       violators; 84 hold buffers; 10 nets split for their diodes; three
       routing rounds left 8, 1 and 0 antenna violations; stopped at the
       placement check, 2 h 44 min in
     - not run (``make route``)

``flow/gcell_usage.tcl`` in the stack channel (nets on each horizontal gcell
edge, from the guides), beside the figures of
``runs/2026-12-26-stack-channel.rst``:

.. list-table::
   :header-rows: 1

   * - database
     - channel rows filled
     - horizontal guides
     - worst edge
     - edges at 20 nets or more
   * - release 1.0 run, global routing stage
     - 80%
     - 2,999
     - 25
     - 251
   * - build E, global routing stage
     - 45%
     - 1,553
     - 25
     - 76
   * - build E, antenna stage
     - 45%
     - 1,512
     - 25
     - 74

``runs/2026-12-26-build-e-antenna81.png`` shows ``eco_illegal.odb`` from
x 1,296 to 1,330 um and y 770 to 796 um, written by ``save_image`` without a
display: the ACS region is the shaded area below, and ``ANTENNA_81`` stands
in the row that crosses its top edge.

Continuation of build E with the fix
------------------------------------

To try commit 3ba736e on the same routes before a deciding run, build E's
clone was brought to 3ba736e and its ``make signoff`` run again with the
routed database kept (``make signoff -o build/flow/route/route.odb
SIGNOFF_ARGS="-j 11" NUM_THREADS=11``, at 16:34). This is not an
uninterrupted build and not a sign-off of any commit. The route
database is build E's; every stage from the eco stage on ran again:

- eco round 1: the same repairs as in build E (84 hold buffers, 10 nets split
  for their diodes, rounds leaving 8, 1 and 0 antenna violations), and the
  placement check passed; the stage took 64 minutes.
- eco round 2: before it WNS +0.072 ns, TNS 0, worst hold +0.038 ns, 1 slew
  and 8 capacitance violators; 8 drivers upsized (0 capacitance violators
  left), 9 hold buffers, rounds leaving 4 and 0 antenna violations; 51
  minutes.
- final stage: WNS +0.055 ns, TNS 0, worst hold **-0.008 ns** with extracted
  parasitics, on one path at the fast corner, ``u_list.decision_din[299]_reg``
  through two placement buffers to ``u_decision4.u_macro/A_DIN[43]`` (the
  memory's clock 0.270 ns later than the register's, hold time 0.344 ns);
  the second round repaired hold to a margin of 0.05 ns on its own
  estimate. The GDS was written.
- The east ECO then started on it; the checkout's folder again took the
  router's congestion reports under names of freed memory (this clone's
  flow is from before 6fcd4cb).
- The east ECO ended (its final stage read the same WNS +0.055 ns and hold
  -0.008 ns). The sign-off command had begun on the base, and the project's
  scan shift script beside it had begun to rebuild from placement (the
  ``-o`` of the outer make does not reach that inner make), when the
  session's runs were stopped at about 19:00; neither has a result.
- ``signoff run signoff/chindwin_pbch.toml --only timing -j 2`` on the
  continuation's base (its own ``--out``): SIGNOFF FAIL. slack 39 of 39
  passed (setup +0.232 ns, hold +0.020 ns: the command's one-corner view
  does not see the flow's -0.008 ns), parasitics, corners, constrained,
  clocks, exceptions and sdc passed; **electrical failed** (17 of 19)::

     fail slew/func/slow_1p08V_125C: 1 pins over; worst u_decision2.u_macro/A_DIN[49] 0.6427 ns (at most 0.5952)
     fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_decision2.u_macro/A_DIN[49] 0.6427 ns (at most 0.5952)

  The pin's net is driven by ``hold33983``, a ``sg13g2_dlygate4sd3_1`` that
  the repair stage's hold repair placed at x 1,317.1 um, y 94.5 um, 383 um
  east of the memory pin at x 934.6 um; the flow's own electrical reports
  list the same pin at 0.64 ns against 0.60 ns before the first eco round,
  before the second and at the final stage. The eco rounds upsize drivers
  over their capacitance limit only, and the delay cell has no stronger
  size, so nothing repaired it. This fault would have failed build E's
  sign-off too.

Build G, a fresh clone of commit 6fcd4cb, ``make route NUM_THREADS=4``
beside the continuation from 16:41: placement the same (WNS -0.016 ns,
50.1%); global routing stage 27 of 100 iterations, WNS +0.083 ns, TNS 0,
hold +0.045 ns, every route without overflow; antenna stage 21 of 100
iterations, two gcells in the report file (x 2,095.2 to 2,116.8 um,
y 806.4 to 813.6 um), 54 nets with diodes, 10 over 8 loads, no overflow
after the repair; detailed routing had begun when the runs were stopped. No
file appeared in its checkout's folder.
