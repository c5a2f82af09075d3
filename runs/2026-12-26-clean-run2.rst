The second clean run: make signoff from an empty build folder, commits 0a77a72 to 98d3a5d
=========================================================================================

``make signoff SIGNOFF_ARGS="--record -j 6" NUM_THREADS=12`` in a fresh
clone of commit 0a77a72 under ``/var/cache``, with ``build/`` linked to an
empty folder, on a machine new to this project (15 cores, 47 GB), with
nothing else running. It stopped twice in the first eco round. Each time the
cause was fixed and committed, the clone was brought to the new commit with
``git pull``, and the same command ran again in it; the stages rebuild on the
content of their inputs, so each restart began at the eco stage and kept the
earlier stages of the first invocation. The result is therefore three
invocations, not one: synthesis to detailed routing from commit 0a77a72, the
rest from commit 98d3a5d. The earlier stages' scripts and inputs are the
same in both commits.

.. list-table::
   :header-rows: 1

   * - invocation
     - commit
     - started
     - wall time
     - ended
   * - 1
     - 0a77a72
     - 23:32
     - 1 h 46 min (610% of a CPU, 5.9 GB peak)
     - first eco round: ``net25379 has 16 loads with its diodes and too few gates to move``
   * - 2
     - dcf818c
     - 01:24
     - 39 min (714%, 9.9 GB)
     - first eco round: ``DPL-0033`` at the placement check after the fill
   * - 3
     - 98d3a5d
     - 02:04
     - 3 h 17 min (769%, 10.2 GB)
     - SIGNOFF PASS on both revisions; make exited 0

Short excerpts of the three invocations' output are in
``runs/2026-12-26-clean-run2.log``; ``runs/2026-12-26-clean-run2.png`` is the
final base layout (the flow's ``final.png``).

Verdict
-------

**SIGNOFF PASS on both revisions**, from the sign-off command run by ``make
signoff`` beside the project's own scripts, all of which passed; make exited
with status 0::

   PASS  drc          3 of 3 items passed, 5597 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chindwin_pbch: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 5592 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chindwin_pbch_east: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The lock check reads "not applicable" here because the clone lies outside
the project's home, where the locked limits are compared; the release runs
below ran from the project's checkout and passed it. ``runs/signoff.csv`` is
this run's, copied from the clone.

.. list-table:: Sign-off figures of this run (``runs/signoff.csv``)
   :header-rows: 1

   * - figure
     - chindwin_pbch
     - chindwin_pbch_east
   * - worst setup slack, every corner and mode
     - +0.248 ns
     - +0.248 ns
   * - worst hold slack, every corner and mode
     - +0.067 ns
     - +0.074 ns
   * - power
     - 46.76 mW
     - 48.03 mW
   * - cell area
     - 1,147,130 um2
     - 1,149,410 um2
   * - die area, aspect ratio
     - 3,056,880 um2, 3.507
     - the same
   * - wire length
     - 4,844,960 um
     - 4,962,810 um
   * - synthesized cells
     - 71,754
     - 71,754
   * - ECO cells added, resized or moved
     -
     - 97

The project's own scripts in the same run::

   reset_four_state: PASS, 800 checks of sym_ready, res_valid, ring_out_valid and scan_out
   scan_shift: PASS 8 chains, 6092 scan flops, 8020 bits compared, 120 clock gates held off
   clock_tree: PASS worst insertion 2.147 ns (clk_core slow func) against 2.7 ns, worst skew 0.491 ns (clk_core slow func), extracted parasitics
   check_floorplan: all checks passed
   scan_shift: PASS 8 chains, 6092 scan flops, 8020 bits compared, 120 clock gates held off   (east)
   clock_tree: PASS worst insertion 2.149 ns (clk_core slow func) against 2.7 ns, worst skew 0.491 ns (clk_core slow func), extracted parasitics   (east)
   check_frozen: PASS macros: 7 macros in the start, 7 in the final database; none moved
   check_frozen: PASS grid_VDD: 29429 pins, wires and vias in the start; 0 lost and 0 gained
   check_frozen: PASS grid_VSS: 29927 pins, wires and vias in the start; 0 lost and 0 gained
   check_floorplan: PASS pins_symbol: 50 pins on the east edge from 11.3 to 75.7 um; outside: none

What this run is not
--------------------

It is not one invocation from a clean checkout: synthesis to detailed
routing ran in the first invocation at commit 0a77a72, and the eco rounds,
the final stage, the east ECO, both sign-offs and the scripts in the third,
at commit 98d3a5d, in the same clone and build folder. The first two
invocations stopped on faults of the eco script, which were fixed between
them. A single invocation of commit 98d3a5d or later from an empty build
folder has not run; on this machine it would take about 5 h (1 h 39 min to
the detailed routes, 3 h 17 min after them).

Release bars
------------

After the run, ``signoff run signoff/NAME.toml --release -j 7 --out
/var/cache/...`` ran for each revision from the project's checkout (commit
6acf7bb, which differs from 98d3a5d in ``doc/flow.rst`` only), with
``build/`` linked to this run's build folder and this run's
``runs/signoff.csv`` in the working tree. The two first ran beside each
other; the east run was then ended by the kernel's out-of-memory killer (a
7.7 GB sign-off process, with the base run's DRC and LVS beside it on 47 GB)
after its gatesim check, and ran again alone. Logs:
``runs/2026-12-26-release-base.log`` and
``runs/2026-12-26-release-east.log``::

   PASS  drc          3 of 3 items passed, 1367 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS chindwin_pbch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 1156 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS chindwin_pbch_east: 31 passed; not applicable: rebuilt, levels, faults

The release DRC leaves out the kit's extra rules for a design of over 10,000
cells (the command's note); the recorded run above ran them and passed.


Stage figures
-------------

The flow's own figures of this run, against the first clean run (commit
b10cdfa, on the earlier machine, ``runs/2026-12-25-clean-run.rst``):

.. list-table::
   :header-rows: 1

   * - stage
     - first clean run (b10cdfa)
     - this run
   * - placement
     - WNS -0.000 ns, utilization 50.0% with macros
     - the same
   * - global route
     - WNS +0.040 ns, hold +0.050 ns
     - WNS +0.035 ns, hold +0.050 ns
   * - first eco round, before repair
     - WNS +0.067 ns, hold -0.039 ns, 0 slew and 5 capacitance violators
     - WNS +0.108 ns, hold -0.120 ns, 1 slew and 7 capacitance violators
   * - first eco round, diode splits before routing
     - (no net short of gates)
     - 5 nets split behind 6 buffers, 61 new cells legalized
   * - first eco round, antenna rounds
     - 5, 1, 0 violations
     - 4, 2, 1 violations (two gates buffered in round 2)
   * - second eco round, before repair
     - WNS -0.005 ns, hold +0.044 ns
     - WNS +0.101 ns, hold +0.039 ns, 0 slew and 5 capacitance violators
   * - second eco round, antenna rounds
     - 4, 1, 2 violations
     - 1, 0 violations
   * - final stage
     - WNS +0.097 ns, hold +0.050 ns
     - WNS +0.101 ns, hold +0.037 ns
   * - east ECO
     - stopped in its antenna repair (DPL-0036)
     - 0 antenna violations after one routing round; 97 cells added, 0 resized, 0 moved, 0 removed; WNS +0.101 ns, hold +0.040 ns

The global route already differs from the first clean run by 5 ps, with the
same scripts and inputs and the same thread count, on a different machine;
the detailed routes and everything after them differ more. Stage times of
invocation 3: first eco round 45 min, second 37 min, final stage and GDS
about 3 min, east ECO with its final stage and GDS about 25 min, then the
sign-off command on both revisions beside the project's own scripts.

The two stops and their fixes
-----------------------------

Invocation 1, commit 0a77a72::

   eco: net25318 had 9 loads with its diodes, 8 after the split
   Error: eco.tcl, 533 eco: net25379 has 16 loads with its diodes and too few gates to move
   make: *** [flow/flow.mk:99: build/flow/eco/eco.odb] Error 1

The first diode round put 9 diodes on net25379, which has 7 gates. The split
of commit 464ace9 moves only gates behind a buffer and keeps the diodes on
the net, so it could not bring 16 loads within the fanout limit of 8. Fix,
commit dcf818c: such a net moves its eastern loads with the diodes among
them, which stand beside the gates they protect, behind the buffer at the
driver::

   eco: net25379 has 9 diodes among 16 loads; 8 eastern loads move, diodes included
   eco: net25379 had 16 loads with its diodes, 8 after the split

Invocation 2, commit dcf818c::

   eco: routing round 2 leaves 0 antenna violations
   [INFO DPL-0001] Placed 128456 filler instances.
   Error: eco.tcl, 580 DPL-0033
   make: *** [flow/flow.mk:99: build/flow/eco/eco.odb] Error 1

check_placement raised its error before the script could print its report,
so the illegal cells were not named, and no database was written. Reading the
script found one path that leaves new cells unlegalized: the diodes that
repair_antennas places, without regard to the ACS region or its group, were
never legalized. The legalization after a split moved only the split buffers
and locked every other cell, the new diodes included, and a round without a
split ran no legalization at all.
Fix, commit 98d3a5d: every diode round legalizes all cells new since its
snapshot, diodes and split buffers, with every other cell locked; the check
writes ``placement_check.rpt`` and ``eco_illegal.odb`` when it fails (seen
to fail on a cell moved onto another). Invocation 3 passed the check in both
eco rounds. The cause of the DPL-0033 of invocation 2 was not confirmed from
its database, since none was written; the fix closes the one path that the
script had for it.
