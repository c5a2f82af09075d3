The clean run of commit b10cdfa: make signoff from an empty build folder
=======================================================================

The decisive run of the closure: one ``make signoff SIGNOFF_ARGS="--record -j
6" NUM_THREADS=12`` in a fresh clone of commit b10cdfa, with ``build/`` linked
to an empty folder under ``/var/cache``, started at 16:17 on this machine with
nothing else running. Short excerpts of its output and stage logs are in
``runs/2026-12-25-clean-run.log``; ``runs/2026-12-25-clean-run.png`` is its
final base layout.

Verdict
-------

**Failed before the sign-off command ran.** The flow built the base design
from synthesis to GDS in 3 h 23 min. The second eco round ended with two
antenna violations, and the east-pin ECO then stopped in its own antenna
repair::

   east: routing round 1 leaves 2 antenna violations
   [INFO DPL-0035]  ANTENNA_160
   [ERROR DPL-0036] Detailed placement failed.
   Error: east.tcl, 690 DPL-0036
   make: *** [eco/eco.mk:61: build/eco/east/east.odb] Error 1

make exited with status 2 after 3 h 39 min (``/usr/bin/time``: 659% of a
CPU, 10.4 GB peak). Since ``make signoff`` needs both GDS files before it
starts the command, neither revision was judged, and neither the project's
own scripts nor ``--record`` ran. ``runs/signoff.csv`` is not renewed by this
run.

What the clean run showed
-------------------------

Every stage up to the routing gave the same figures as routing 3
(placement WNS -0.000 ns, after the tree -1.55 ns before repair, after
repair +0.11 ns, and the same counts), so these stages repeat from a clean
checkout. Routing 3 had routed at 8 threads and this run at 12, and from the
detailed routes on the figures differ a little:

.. list-table::
   :header-rows: 1

   * - stage (the flow's own figures)
     - routing 3, closure run (flow commit 9f46e8e)
     - clean run (commit b10cdfa)
   * - global route
     - same script and inputs
     - WNS +0.040 ns, hold +0.050 ns
   * - first eco round, before repair
     - WNS +0.065 ns, hold -0.049 ns, 1 slew and 8 capacitance violators
     - WNS +0.067 ns, hold -0.039 ns, 0 slew and 5 capacitance violators
   * - first eco round, antenna rounds
     - 7, 1, 0 violations
     - 5, 1, 0 violations
   * - second eco round, before repair
     - WNS +0.035 ns, hold +0.024 ns
     - WNS -0.005 ns, hold +0.044 ns
   * - second eco round, antenna rounds
     - 0 violations
     - 4, 1, 2 violations
   * - final stage
     - WNS +0.055 ns, hold +0.016 ns
     - WNS +0.097 ns, hold +0.050 ns

The sign-off command on the clean run's base
--------------------------------------------

After the make run had stopped, the command judged the clean run's base
database with every check but the bench group, the frozen table, DRC and the
record (``signoff run signoff/chindwin_pbch.toml --only
size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals,gatesim
-j 4`` from the clone's root, 20 minutes; ``runs/2026-12-25-clean-run-signoff-partial.log``)::

   FAIL  antenna      0 of 1 items passed, 130 s
           fail nets: 2 nets break an antenna rule: net34304 on Metal4 at u_viterbi.u_gate.u_cell_copy4/GATE (ratio 220.44, at most 200.00), net33404 on Metal3 at antenna_split_434304/A (ratio 278.62, at most 200.00)
   PASS  slack        39 of 39 items passed, 470 s
   PASS  electrical   19 of 19 items passed, 468 s
   PASS  lvs          11 of 11 items passed, 1158 s
   SIGNOFF FAIL chindwin_pbch (not signed off): 21 passed; failed: antenna, goals; not run: lock, design, bench, coverage, mutants, frozen, drc, rebuilt, levels, faults, record

Setup slack +0.252 ns, hold slack +0.076 ns, power 46.751 mW. The two goals
that failed bound the bench's cycle counts, which this run did not measure
because the bench was left out; the other five goals passed. The antenna
miss is the one the flow's own check had found. This is not the decisive
run, and DRC did not run on this database.

Causes
------

The second eco round's antenna repair did not converge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's ``check_antennas`` on the second round's last routes
(``build/flow/eco2/antennas_3.rpt``)::

   net34304 u_viterbi.u_gate.u_cell_copy4/GATE Metal4 220.44 200.00
   net33404 antenna_split_434304/A             Metal3 278.62 200.00
   net33404 antenna_split_434304/A             Metal4 279.08 200.00

A probe session on ``eco2.odb`` listed the net. Its driver ``wire33404``
stands at x = 1,464 um; its loads are two clock-gate enables near x = 1,230 to
1,270 um, five diodes in their rows, and the buffer of the last split at
x = 2,122 um, which drives ``u_cell_copy4`` back at x = 1,490 um and the
earlier split buffers, all at x = 2,118 to 2,122 um. Two faults of the
script made that chain:

- The split that keeps a net within the fanout limit of 8 moved the eastern
  loads, diodes included, behind a buffer placed on the middle one of them.
  With two loads 630 um apart, the buffer went to the far one, and its input
  became a new gate at the end of a 650 um wire. Each later round added a
  diode beside that input, which was again the eastern load, so the next
  split moved it away again and added a link to the chain.
- In the first antenna round of the second eco round, ``u_cell_copy14/GATE``
  on net33404 read a cumulative ratio of 226.68 against 200 on Metal3 with
  five diodes in its row, as before the diodes: the router joined them to
  the net above the gate's Metal3 wire, so ``check_antennas`` counts no
  diode area for that gate, and another diode changes nothing.

The east ECO's antenna repair found no site
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The east ECO locks every base cell and keeps the fill except around its
repeaters. Its first antenna round met the base's two violations, and
``repair_antennas`` put a diode beside a gate inside the ACS region, where
there was no free site and where a cell outside the region's group may not
stay.

Fixes (flow commit 464ace9)
---------------------------------

- ``flow/eco.tcl``: the split leaves the diodes on the net whose gates they
  protect, and places its buffer beside the net's driver, so that the buffer's
  input adds no wire; split buffers inside the ACS region join its group
  before legalization.
- ``flow/antenna_buffers.tcl`` (new, sourced by both ECO scripts): after the
  first antenna round, each gate still over a rule gets a buffer beside it
  that drives it alone. The buffer is the smallest of sg13g2_buf_4, _8 and
  _16 whose input gate area (0.315, 0.725 and 1.451 um2 in the cell LEF)
  brings the pin's worst ratio 20% under the rule; it joins the ACS group
  where it stands inside the region. The eco rounds add diodes in their first
  antenna round only.
- ``eco/east.tcl``: before each antenna repair, fill within 20 um of each gate
  named in the report comes out, and the gates get buffers in place of
  diodes.

Trials of the fixes
-------------------

Both trials ran the changed scripts on this clean run's databases, as
separate OpenROAD commands, not through make.

East ECO on the clean run's base (two violations), 6 threads::

   east: routing round 1 leaves 2 antenna violations
   east: 121 fill cells removed around 5 gates of violating nets
   eco: u_viterbi.u_gate.u_cell_copy4/GATE at 1.10 times its antenna rule gets sg13g2_buf_4 (antenna_buffer_1)
   eco: antenna_split_434304/A at 1.40 times its antenna rule gets sg13g2_buf_8 (antenna_buffer_2)
   east: routing round 2 leaves 1 antenna violations
   east: 41 fill cells removed around 2 gates of violating nets
   eco: u_viterbi.u_gate.u_cell_copy1/GATE at 1.38 times its antenna rule gets sg13g2_buf_4 (antenna_buffer_3)
   east: routing round 3 leaves 0 antenna violations
   [INFO DPL-0001] Placed 619 filler instances.
   Error: east.tcl, 727 DPL-0033

The new violation of round 2 (``u_cell_copy1/GATE``, 275.57 against 200 on
Metal3) is on a neighbouring net of the same chain, whose wires the round
removed and laid again. The antenna repair converged, but the placement
check after the fill failed. A probe session on the clean run's base found
the cause: the buffers' legalization called the flow's ``join_acs_region``,
which in a filled database also takes the fill cells inside the region into
its group (30,672 cells), and 427 of them stand across the region's edge
(``DPL-0008 Region placement check failed (427)``). The buffers now join the
group alone (``join_acs_group``), and the trial ran again with the scripts
of commit 464ace9::

   eco: 1 antenna buffers inside the ACS region joined its group
   east: routing round 3 leaves 0 antenna violations
   east: detailed route: 96 of 96 stream nets that cross u_decision2 or u_decision3 stay on Metal5 in the band there; 75310 um in the band, 0 um elsewhere over the macros
   east: against the base, 100 cells added, 0 resized, 0 moved and 0 removed
   east: wrote /var/cache/chindwin/exp_east/east/east.odb

The placement check passed, and the 100 added cells are the 97 repeaters and
three antenna buffers. The ECO's final stage, the GDS and its sign-off did
not run on this trial.

Second eco round from the clean run's first eco round, 6 threads
(``build/flow/eco2/eco2.log`` of the trial)::

   eco: before: WNS -0.005 ns, TNS -0.005 ns, worst hold 0.044 ns, 0 slew and 3 capacitance violators
   [INFO GRT-0015] Inserted 1 diodes.
   eco: net33404 had 9 loads with its diodes, 8 after the split
   eco: routing round 1 leaves 4 antenna violations
   [INFO GRT-0015] Inserted 8 diodes.
   eco: net28680 had 11 loads with its diodes, 8 after the split
   eco: net33404 had 9 loads with its diodes, 8 after the split
   eco: 2 nets split behind 2 buffers for their diodes
   eco: routing round 2 leaves 0 antenna violations

With the diodes left beside their gates and the split buffers at the
drivers, the second routing round left no violation, so no gate needed a
buffer. The final stage on the trial's database then read WNS +0.066 ns, TNS
0 and hold +0.036 ns on its own extraction (clean run: +0.097 ns and +0.050
ns). The trial's own ``join_acs_region`` in the split is the flow's, run on a
database whose fill the eco stage has removed.

A first attempt of this trial stopped eight minutes in with a Tcl error
(``wrong # args: should be "puts ..."``) at a line of ``flow/eco.tcl`` that
had not changed and that other runs had passed. ``flow/eco.tcl`` was edited
(110 lines moved into ``flow/antenna_buffers.tcl``) while that run was
reading it. The attempt above ran with the scripts left unchanged until it
ended and passed that line; the edit is the likely cause, but it was not
shown otherwise (a probe session on the same database ran the line's command
without the error).

What stays open
---------------

- ``make signoff`` from a clean checkout has not passed. It has to run again,
  with the fixes, from an empty build folder.
- The routes depend on the thread count: routing 3 at 8 threads and this run
  at 12 threads gave different detailed routes from the same global routes.
  The figures of a run hold for its thread count only.
