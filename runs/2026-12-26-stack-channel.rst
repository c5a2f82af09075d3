The stack channel, a fixed outline and overflow checks: commits 8a4d259 and 6ba2bf4
===================================================================================

Release 1.0 (commit 98d3a5d) did not rebuild from its checkout: one
uninterrupted ``make signoff SIGNOFF_ARGS="--record -j 6" NUM_THREADS=12`` of
commit 3303a1e, in a clean checkout on this machine, stopped after 50 minutes
in detailed routing with DRT-0352 ("Input route guides are congested"): the
antenna stage's global route had kept overflow on Metal5 (1 / 0 / 4 in the
router's table), all of it in the horizontal gcells between x 2,138 and
2,600 um and y 799 and 842 um, in the 60 um channel between ``u_decision4``
and ``u_decision0``. This record gives the cause as read from the release 1.0
run's databases, the changes, and the builds of the changed commits made on
2026-12-26 on this machine (15 cores, 47 GB).

Cause
-----

Read from the databases of the run that signed off release 1.0 (the second
clean run, ``runs/2026-12-26-clean-run2.rst``):

- The channel's whole rows (29,650 um2 inside the macros' 10 um halos) held
  1,198 cells of 23,627 um2 after the global routing stage, 80% of the rows;
  15,156 um2 of them were list-unit cells other than its read selects (the
  CRC, payload, slot and result registers and their logic). The
  specification gives the channel ``u_decision4``'s write registers and read
  select only; the list unit belongs below ``u_decision0`` and in the north-east
  corner.
- The nets of the cells in the channel crossed each vertical cut of it 100 to
  165 times (probe of the nets' spans at x = 2,150 to 2,850 um), while nets of
  ``u_decision4``'s own pins crossed a cut 2 to 24 times.
- The global routing stage's last incremental route of that run already ended
  with the router's warning GRT-0115 and two gcells one track over, at
  x 2,613.6 y 820.8 um (capacity 26) and x 2,138.4 y 842.4 um (capacity 20),
  the stage going on regardless; the antenna stage's fresh route came out
  clean there and not on the failing build.
- ``flow/gcell_usage.tcl`` (nets on each horizontal gcell edge of the channel,
  from the guides): 2,999 horizontal guides in the channel, worst edge 25
  nets, 251 edges at 20 or more, against the router's capacity of 20 to 26.

Changes
-------

Commit 8a4d259:

- ``flow/outline.tcl`` holds release 1.0's outline as figures (die 3,274.08
  by 933.66 um, core margins 10.08 and 11.34 um, the seven memory places and
  orientations, the four pin spans); the floorplan uses them, and
  ``flow/check_floorplan.tcl`` holds the placed and final designs to them to
  the database unit and reports the utilization. Seen to fail on a copy of
  the release 1.0 placement with ``u_decision0`` moved one row down::

     check_floorplan: FAIL outline_u_decision0: at 2099.280 729.820 R0, figures 2099.280 733.600 R0
     check_floorplan: 1 checks failed

- A partial placement blockage over the channel lets global placement fill at
  most half of its sites; the placement stage removes it after global
  placement (the detailed placer and the tree builder would read it as a full
  blockage).
- ``route_globally`` and ``check_global_route`` in ``flow/settings.tcl``: every
  global route of the grt, antenna, eco and east stages, and the antenna
  repair's reroutes, stop their stage when the router warns GRT-0115, when
  its congestion report lists a gcell, or when a guide carries the congestion
  mark. Seen to fail on the release 1.0 run's own grt congestion report::

     test: ERROR the global route (report) ends with overflow: 2 gcells over capacity between x 2138.4 and 2620.8 um, y 820.8 and 849.6 um, 0 guides marked congested; see .../bad.rpt

Commit 6ba2bf4: a budget of 100 congestion iterations in place of 30 for the
full global routes (see the builds below), and ``make signoff`` runs the two
revisions' sign-off one after the other instead of side by side.

Commits after them: 954a473 (the second eco round finds a capacitance
violator whose name has bus-bit brackets), fd5d49c (the east revision's
floorplan check takes the east edge as the symbol span of the outline) and
e7e26b8 (``check_global_route`` takes overflow from the router itself, see
build B below).

Builds
------

Each build ran in a fresh clone of the named commit with its ``build/``
linked to an empty folder under ``/var/cache``, on this machine, two at a
time (D beside B, then beside B').

.. list-table::
   :header-rows: 1

   * - build
     - D
     - B
     - B'
   * - commit, command
     - 8a4d259, ``make signoff SIGNOFF_ARGS="--record -j 6" NUM_THREADS=12``
     - 8a4d259, ``make route NUM_THREADS=4``
     - 6ba2bf4, ``make route NUM_THREADS=4``
   * - placement (slow corner, ideal clocks)
     - WNS -0.016 ns, utilization 50.1%
     - the same figures
     - the same figures
   * - stack channel rows filled at placement
     - 36% (release 1.0 run: 65%)
     - (not measured)
     - (not measured)
   * - first global route, extra iterations
     - 28 of 30, no overflow
     - 28 of 30, no overflow
     - 15 of 100, no overflow
   * - global routing stage, after repair
     - WNS +0.083 ns, worst hold -0.089 ns, all three routes without overflow
     - WNS +0.079 ns, worst hold +0.038 ns
     - WNS +0.044 ns, worst hold +0.029 ns
   * - antenna stage
     - 13 iterations, no overflow; 119 diodes, 138 jumpers; 53 nets with
       diodes, 12 of them over 8 loads; no overflow after the repair
     - stopped: 30 of 30 iterations, final table 0, no GRT-0115, no guide
       marked, but two gcells one track over in the report file, at x 2,138.4
       um, y 655.2 and 806.4 um
     - stopped: 16 of 100 iterations, final table 0, no GRT-0115, no guide
       marked, two gcells one track over in the report file, at x 2,095.2 and
       2,138.4 um, y 813.6 um
   * - detailed route
     - 33 min, 0 DRC markers, 27 nets over the antenna rule
     - not reached
     - see the continuation below
   * - eco round 1
     - 58 min: before it WNS +0.084 ns, hold -0.083 ns; three routing rounds
       left 8, 3 and 1 antenna violations
     -
     -
   * - eco round 2
     - before it WNS -0.310 ns (``u_viterbi.u_bmu.branch[125]_reg`` drove
       0.258 pF with its diodes); stopped on ``no cell
       u_list.read_word[309]_reg for a capacitance violator``; make exited 2
       after 3 h 0 min
     -
     -

Build D is the one uninterrupted ``make signoff`` of commit 8a4d259. It
passed every global route and the antenna stage and stopped in the second eco
round on a fault of the eco script (fixed in 954a473). Had it gone on, its
east floorplan check would have failed too, on the new outline pin check
(fixed in fd5d49c, found by reading the check against the east patch).

Build B shows that the first route's budget of 30 iterations was too tight
(28, 28, and 30 in a probe of D's repaired database at 2 threads, whose
congestion reports every fourth iteration put the last overflow at the west
mouth of the stack channel alone: x 2,138 um, y 820 to 849 um, horizontal,
capacity 20, nets ``u_list.read_word[258]`` to ``[310]``, the read words of
``u_decision4`` leaving the channel westward; in the first iterations the
overflow was vertical, nets of the channel detouring round ``u_decision0``).
Builds B and B' show that the router's congestion report file can list
gcells one track over where the router itself counts no overflow: the check
of 8a4d259 stopped on those, and e7e26b8 takes the router's own verdict
(GRT-0115, its final table, congested guides) and prints the report's
gcells.

The global routing stage of the three builds took 28, 28 and 15 iterations;
with the same placement, the thread count alone (D against B) changed the
repaired routes (WNS +0.083 against +0.079 ns, hold -0.089 against +0.038
ns), and the iteration budget alone (B against B') changed the route.

``flow/gcell_usage.tcl`` in the stack channel (nets on each horizontal gcell
edge, from the guides; the router gives these edges a capacity of 20 to 26):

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
   * - release 1.0 run, antenna stage
     - 80%
     - 2,986
     - 26
     - 255
   * - D, global routing stage
     - 45%
     - 1,534
     - 25
     - 69
   * - D, antenna stage
     - 45%
     - 1,591
     - 25
     - 67

``runs/2026-12-26-stack-channel-grt.png`` shows the north-east of the core
after the global routing stage: the release 1.0 run above, build D below.

Continuations outside make
--------------------------

These ran the later stages' scripts by hand on the builds' databases, to try
the fixes before a deciding run; none is an uninterrupted build and none is a
sign-off of the present commit.

Build D, from its eco stage's database, with the eco script of 954a473 (the
rest of the flow as in 8a4d259): the second eco round upsized
``u_list.read_word[309]_reg``, ``[303]``, ``[318]`` and one repeater over their
capacitance limit (0 left), its two routing rounds left 2 and then 0 antenna
violations, and the final stage read WNS +0.085 ns, TNS 0, worst hold +0.049
ns with extracted parasitics (the release 1.0 run: +0.101 and +0.037 ns). The
final design holds 53.8% of the core without fill cells, and the floorplan
check of the present commit passes on it, outline figures included. Then, in
the same clone with the present ``flow/`` and ``eco/``:

- ``make -f eco/eco.mk east NUM_THREADS=10``: 97 cells added, 0 resized, 0
  moved; the east global route without overflow; 96 of 96 stream nets on
  Metal5 in the bands; 0 antenna violations after one routing round; the
  frozen check and the east floorplan check (with the outline's east span)
  pass; stream inputs +0.406 ns at the slow corner after the ECO.
- ``flow/clock_tree.sh`` on the base: worst insertion 2.272 ns (clk_core,
  slow, func) against 2.7 ns, worst skew 0.468 ns (release 1.0 run: 2.147 and
  0.491 ns).
- ``tests/scan_shift/run.sh`` on the base netlist: 8 chains, 6,092 scan
  flops, 8,020 bits compared, 0 wrong.
- ``signoff run signoff/chindwin_pbch.toml -j 6`` on the base (its own
  ``--out``, beside the east ECO and build B', without ``--record``): every
  check that ended passed (lock 3 of 3, design, size, structure, antenna,
  placement, crossings, equiv, grid, bench 16 of 16, parasitics, electrical
  19 of 19, slack 39 of 39, corners, clocks, constrained, exceptions, sdc,
  coverage, macros, routing, power, lvs 11 of 11, gatesim, ir, rtl, mutants);
  drc had not ended after 2,900 s when this record was written and the
  session's runs were stopped, so the run has no verdict and no figures.
  The east revision's sign-off command was not run.

Build B', from its global routing stage's database, with the antenna and
routing scripts and the check of e7e26b8, at 4 threads: the antenna stage's
first route printed the report's two gcells and went on, the antenna
repair's reroutes ended without overflow, and the detailed router read the
guides without DRT-0352 (its log had reached the setup of its guide regions,
``DRT-0036``, when this record was written); its end is not recorded.
