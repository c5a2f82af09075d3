Routing 3 closure: eco rounds on extracted parasitics, and whole sign-off runs of both revisions
================================================================================================

Routing 3 (RTL commit 2e698b3, ``runs/2026-12-25-routing3.rst``) was taken
again from its detailed routes through both eco rounds, the final stage and
the GDS with ``flow/eco.tcl`` of flow commit 9f46e8e, in ``build/flow`` at 12
threads (``make gds NUM_THREADS=12``). Placement to detailed routing were not
run again: their scripts and inputs were unchanged, so the stages rebuilt from
``eco`` on. The east-pin ECO then ran on the new base
(``runs/2026-12-25-east-routing3.rst``), and the sign-off command ran whole on
both revisions. None of these runs started from a clean checkout.

Causes and fixes
----------------

The first eco round of routing 3 (flow commit 566d57f) had left setup at
-0.366 ns, 9 pins over their capacitance limits and 11 nets without a wire at
sign-off. Three causes were found; the fixes went into one run.

Nets that the eco's repair made had no parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The eco stage reads the extraction of the detailed routes and repairs on it.
A net that the repair itself creates or changes then has no extracted
parasitics and, with no estimate set up, only pin capacitance. A probe session
on the first round's database (``report_net`` after ``estimate_parasitics
-placement``) showed the gate-enable net of ``fanout34214`` spread over 730 um
with 0.37 pF of wire; ``repair_design`` had given it a ``sg13g2_buf_1``, whose
2.46 ns of slew made the 10 failing setup endpoints. The stage now sets up the
placement estimate and reads the extraction over it, so that each edited net is
estimated again from the placement while every other net keeps its extracted
parasitics.

The first trial (flow commit adebda7) set up the estimate before the clock
leaf moves and stopped 25 minutes in::

   [ERROR EST-0104] inconsistent parasitics state

The resizer refuses to start while an edit has left nets without a new
estimate. The estimate now follows the moves, and the extraction is read again
over it. Probe sessions on the same database repaired, inserted a buffer and
repaired again in that order without the error.

Antenna splits made after the global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 11 open nets were the new nets of the first round's diode splits, made
outside the global router's incremental window of flow commit 566d57f, so they
had no route guide. Flow commit 5d78e56 splits inside the window; that script
had only run as a second round on the old first round. Run from the detailed
routes, the first round split 5 nets behind 7 buffers and then 3 nets behind 3
buffers in its second routing round, and every new net was routed
(``eco: 0 open nets`` at the second round's start; the stage stops on any net
without a wire).

Drivers that ``repair_design`` leaves over their capacitance limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the first round, eight ``sg13g2_buf_1`` repeaters on the write data of
the decision memories (``place29440`` and others, placed in the placement
stage's repair of long wires) drove 0.30 to 0.35 pF of extracted wire against
their limit of 0.30 pF. ``repair_design`` reported them (``RSZ-0036 Found 17
capacitance violations``) and changed nothing, in both rounds. The rounds that
start from an eco result now replace each driver still over its limit by the
next size of its function. A probe session on the old first round's database
replaced its nine violators by ``sg13g2_buf_2`` and left none. The first round
does not run this step, so its database of this session was kept when the step
was added (the stage's checksum file was written again by hand; a clean build
runs the same script).

The runs
--------

First eco round, from ``build/flow/eco/eco.log``::

   eco: before: WNS 0.065 ns, TNS 0.000 ns, worst hold -0.049 ns, 1 slew and 8 capacitance violators
   eco: 2 clock leaf buffers moved
   [INFO RSZ-0038] Inserted 15 buffers in 28 nets.
   [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 63 hold buffers.
   [INFO GRT-0015] Inserted 56 diodes.
   eco: 5 nets split behind 7 buffers for their diodes
   eco: routing round 1 leaves 7 antenna violations
   eco: routing round 2 leaves 1 antenna violations
   eco: routing round 3 leaves 0 antenna violations

Second eco round, from ``build/flow/eco2/eco2.log``::

   eco: before: WNS 0.035 ns, TNS 0.000 ns, worst hold 0.024 ns, 0 slew and 8 capacitance violators
   eco: place29440/X over its capacitance limit: sg13g2_buf_1 replaced by sg13g2_buf_2
   eco: 0 capacitance violators left after 8 upsizings
   [INFO RSZ-0032] Inserted 7 hold buffers.
   eco: routing round 1 leaves 0 antenna violations

Final stage, from ``build/flow/final/final.log``::

   final: WNS 0.055 ns, TNS 0.000 ns, worst hold 0.016 ns with extracted parasitics

The first round took 60 minutes, the second 20 minutes, and the final stage
and the GDS 4 minutes. The final netlist has 783 hold buffers
(routing 2: 1,066; routing 3's first attempt: 776), 175 antenna diodes and 10
split buffers.

Before and after
----------------

"Before" is routing 3 after its first eco round of flow commit 566d57f, read by
the sign-off command with ``--only`` (``runs/2026-12-25-routing3.rst``).
"After" is this run, read by the whole sign-off run below.

.. list-table::
   :header-rows: 1

   * - class
     - before
     - after
   * - setup, slow corner, mode func
     - -0.366 ns, 10 endpoints, TNS -1.389 ns
     - +0.153 ns
   * - hold, every corner and mode
     - met
     - met, worst +0.054 ns (fast corner)
   * - capacitance, every corner
     - 9 pins at the slow corner, 3 at the typical, 1 at the fast
     - none
   * - slew, every corner
     - met
     - met
   * - nets without a wire
     - 11
     - 0
   * - LVS
     - not run (a probe run of the command found the same 11 opens)
     - see below
   * - DRC
     - clean in a probe run of the command on that GDS
     - see below

The probe run (``signoff run ... --only drc,lvs,ir,power,routing,gatesim`` on
a copy of the first round's GDS) passed drc, ir, power and gatesim and failed
routing and lvs on the 11 open nets only; its DRC took 97 minutes at 4 jobs.

Clock tree
~~~~~~~~~~

``make clock-tree`` on the final database, extracted parasitics::

   clock_tree: PASS worst insertion 1.992 ns (clk_core slow func) against 2.7 ns, worst skew 0.360 ns (clk_core slow func), extracted parasitics; see build/clock_tree/clock_tree.csv

Routing 2 had 2.37 ns of insertion and 0.63 ns of skew at the slow corner.

Whole sign-off runs
-------------------

Both runs started at 13:42 and 13:52 on this machine, beside each other and
beside the hand-off and the project's scripts, from the final databases above,
with ``signoff/pending`` empty:

- ``signoff run signoff/chindwin_pbch.toml --record -j 6``, about 72 minutes
  (``runs/2026-12-25-closure-signoff-base.log``)::

     PASS  slack        39 of 39 items passed, 281 s
     PASS  electrical   19 of 19 items passed, 274 s
     PASS  lvs          11 of 11 items passed, 1237 s
     PASS  drc          3 of 3 items passed, 4269 s
     SIGNOFF PASS chindwin_pbch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

- ``signoff run signoff/chindwin_pbch_east.toml --record -j 6``, about 73 minutes
  (``runs/2026-12-25-closure-signoff-east.log``)::

     PASS  frozen       9 of 9 items passed, 714 s
     PASS  slack        39 of 39 items passed, 443 s
     PASS  drc          3 of 3 items passed, 4343 s
     PASS  goals        8 of 8 items passed, 0 s
     SIGNOFF PASS chindwin_pbch_east: 30 passed; not applicable: rebuilt, levels, faults, record

The record check is not applicable in a run with ``--record``: each run wrote
its figures to ``runs/signoff.csv``. A first base run, started at 13:21 with
the old pending rows, had passed every check it reached and failed slack,
electrical and parasitics only because nothing failed under their pending
rows; it was stopped, the rows were removed, and the run above was started.

.. list-table:: Main figures (``runs/signoff.csv``)
   :header-rows: 1

   * - figure
     - base
     - east
   * - setup slack, worst over modes and corners
     - +0.153 ns
     - +0.167 ns
   * - hold slack, worst over modes and corners
     - +0.054 ns
     - +0.065 ns
   * - die area
     - 3,056,878 um2 (3,274.08 by 933.66 um)
     - same
   * - cell area
     - 1,147,006 um2
     - 1,149,290 um2
   * - wire length
     - 4.847 m
     - 4.964 m
   * - power at 7.30 ns, workload activity
     - 46.77 mW
     - 48.02 mW
   * - static drop, VDD / VSS
     - 0.20% / 0.12%
     - 0.20% / 0.12%
   * - instances added, resized or moved by the ECO
     - 
     - 97 (goal at most 2,000)

The project's own scripts, run beside the command on the same databases:

.. list-table::
   :header-rows: 1

   * - script
     - base
     - east
   * - ``make reset-check``
     - PASS, 800 checks (12 s)
     - same RTL
   * - ``make scan-shift`` / ``scan-shift-east``
     - PASS, 8 chains, 6,092 scan flops, 8,020 bits compared (308 s)
     - PASS (334 s)
   * - ``make clock-tree`` / ``clock-tree-east``
     - PASS, insertion 1.992 ns, skew 0.360 ns, slow corner
     - PASS, insertion 1.979 ns, skew 0.346 ns, slow corner
   * - ``make check-final`` / ``east-check-floorplan``
     - PASS, 6,092 of 6,092 scan flops on a chain
     - PASS
   * - ``make east-check`` (``eco/check_frozen.tcl``)
     - 
     - PASS, 7 macros in place, grid unchanged

Release bars
------------

After the recorded runs, ``signoff run signoff/chindwin_pbch.toml --release -j
7`` and the same for the east revision ran whole, beside each other, on the
same databases and with the renewed ``runs/signoff.csv`` in the working tree
(logs ``runs/2026-12-25-release-base.log`` and
``runs/2026-12-25-release-east.log``, about 27 minutes each, DRC 1,399 s and
1,531 s)::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS chindwin_pbch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS chindwin_pbch_east: 31 passed; not applicable: rebuilt, levels, faults

What these runs are not
-----------------------

They are not the decisive run that the closure asks for: no ``make signoff``
ran in one invocation from a clean checkout. The flow ran from the detailed
routes of routing 3, whose stages were kept because their scripts and inputs
had not changed; the command and the scripts ran as separate commands; the
first eco round was kept when the second round's upsizing step was added (see
above). Release 1.0 waits for that run.
