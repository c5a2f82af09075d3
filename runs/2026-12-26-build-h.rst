Build H: one uninterrupted make signoff of commit ccdd813 (release 1.0.1)
=========================================================================

Build H is the run that decides release 1.0.1: one uninterrupted
``make signoff`` of commit ccdd813 from a clean checkout. This machine came up
with an empty ``/var/cache``, so no database of an earlier build was at hand.
A fresh clone of ``main`` under ``/work``, ``build/`` linked to an empty folder
under ``/var/cache``, 15 cores and 47 GB, started at 20:02 UTC on
2026-12-26::

   make signoff SIGNOFF_ARGS="--record -j 11" NUM_THREADS=11

Build I ran beside it from another fresh clone of the same commit, with
another thread count, to its detailed routes::

   make route NUM_THREADS=4

Commit ccdd813 differs from the builds of ``runs/2026-12-26-build-e.rst`` by
the fixes of that record (3ba736e, 6fcd4cb) and by ``buffer_slow_loads`` in the
eco stage (``runs/2026-12-26-slew-probe.rst``).

Result
------

``make signoff`` exited 0 after 3 h 57 min (20:02 to 23:59, 10.3 GB peak),
with SIGNOFF PASS on both revisions. The project's own scripts passed on both
revisions: the four-state reset simulation, scan shift (8 chains, 6,092 scan
flip-flops, 8,020 bits compared, each revision), the clock-tree figures, the
floorplan and chain checks, the frozen check and the east-pin port paths.

Build I reached its detailed routes after 1 h 42 min with 0 DRC markers and
no overflow in any global route.

Stage figures
-------------

WNS, TNS and worst hold in ns, the worst over the corners that each stage
loads, as the stage prints them; the time is the clock time at which the
stage wrote its database (both builds began at 20:02).

.. list-table::
   :header-rows: 1

   * - stage
     - build H (11 threads)
     - build I (4 threads)
   * - placement
     - WNS -0.016, TNS -0.016, utilization 50.1% with memories; die 3,274.08
       by 933.66 um, 47.0% of the core; 20:12
     - the same figures; 20:12
   * - repair after the clock tree
     - WNS +0.11, hold +0.04 (placement estimates); 20:20
     - 20:21
   * - global routing stage
     - first route 26 of 100 extra iterations; WNS +0.023, TNS 0, hold
       +0.038; every route without overflow; 20:32
     - first route 19 of 100 extra iterations; WNS +0.038, TNS 0, hold
       +0.043; every route without overflow; 20:35
   * - antenna stage
     - first route 31 of 100 extra iterations; its report file listed one
       gcell one track over (x 928.8 um, y 518.4 um) where the router
       counted none; 115 diodes, 159 jumpers; 57 nets with diodes, 10 over
       8 loads; no overflow after the repair; 20:38
     - first route 31 of 100 extra iterations; 110 diodes, 156 jumpers; 55
       nets with diodes, 8 over 8 loads; no overflow after the repair; 20:47
   * - detailed route
     - 0 DRC markers, 22 nets over the antenna rule, 4,944,894 um, 584,576
       vias; 21:02
     - 0 DRC markers, 28 nets over the antenna rule, 4,943,386 um, 584,258
       vias; 21:44
   * - eco round 1
     - before it WNS -0.097, TNS -0.165, hold -0.060, 1 slew and 7
       capacitance violators; ``repair_design`` 17 buffers in 29 nets; the
       slew violator ``u_decision0.u_macro/A_DIN[8]`` got
       ``slew_buffer_134643``, 0 slew violators left; 24 hold buffers; 6
       then 3 nets split for their diodes; routing rounds left 8, 1 and 1
       antenna violations; 21:33
     - not run
   * - eco round 2
     - before it WNS **-1.098**, TNS -77.933, hold +0.030, 0 slew and 7
       capacitance violators; 7 drivers upsized (0 capacitance violators
       left), no slew violator, 5 cells resized by the setup repair, 24 hold
       buffers; routing rounds left 1 and 0 antenna violations; 21:56
     - not run
   * - final stage
     - WNS +0.055, TNS 0, hold +0.047 with extracted parasitics, no slew,
       capacitance or fanout violator; GDS at 21:57
     - not run
   * - east ECO
     - 97 repeaters on 50 stream nets, 0 resized, 0 moved; 96 of 96 stream
       nets over the memories on Metal5 in the band; final WNS +0.054, hold
       +0.047; GDS at 22:07
     - not run

The second eco round began at -1.098 ns: the worst paths ran from
``u_list.nbiot_reg`` through ``fanout34636`` and ``fanout34635``, two
``sg13g2_buf_1`` that the first round's ``repair_design`` inserted, at
0.241 pF and 0.171 pF of extracted load (1.2 and 1.1 ns each at the slow
corner), into ``u_list.payload[*]``. The second round's setup repair resized
five cells and the final stage read +0.055 ns. Why the first round sized
those buffers for a lighter load was not read further; the second round
exists for such leftovers, and build E's second round had begun at
+0.072 ns.

Nets on each horizontal gcell edge of the stack channel
(``flow/gcell_usage.tcl``, from the guides), beside build E's figures of
``runs/2026-12-26-build-e.rst``:

.. list-table::
   :header-rows: 1

   * - database
     - channel rows filled
     - horizontal guides
     - worst edge
     - edges at 20 nets or more
   * - build H, global routing stage
     - 46%
     - 1,515
     - 25 (x 2,138.4 um, y 799.2 um)
     - 79
   * - build H, antenna stage
     - 46%
     - 1,601
     - 25 (x 2,109.6 um, y 842.4 um)
     - 74

Sign-off
--------

The sign-off command on the base (``build/signoff.log`` of the run), in the
order it printed its results, 29 passed; ``drc`` took 3,074 s of the
command's time::

   PASS  electrical   19 of 19 items passed, 151 s
   PASS  slack        39 of 39 items passed, 153 s
   PASS  lvs          11 of 11 items passed, 734 s
   PASS  drc          3 of 3 items passed, 3074 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chindwin_pbch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The east revision, after the base (``build/signoff_east.log``), 30 passed;
``frozen`` 9 of 9 items::

   PASS  frozen       9 of 9 items passed, 602 s
   PASS  lvs          11 of 11 items passed, 1087 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chindwin_pbch_east: 30 passed; not applicable: rebuilt, levels, faults, record

Both logs are ``runs/2026-12-26-build-h-signoff-base.log`` and
``runs/2026-12-26-build-h-signoff-east.log``; ``runs/signoff.csv`` is the
file that this run's ``--record`` wrote.

Figures of the east revision: setup slack +0.228 ns, hold slack +0.074 ns
(the worst paths are inside the block, away from the stream ports), power
49.23 mW, wire length 5,071,700 um, 97 changed cells. IR drop, both
revisions: 0.21% on VDD, 0.14% on VSS.

Figures of the base: setup slack +0.228 ns, hold slack +0.074 ns, power
47.96 mW, cell area 1,156,650 um2, wire length 4,953,800 um, 33,040 timed
endpoints. The electrical check, which failed in the continuation of build E
on one memory input, passed.

The project's clock-tree figures (``make clock-tree``, extracted
parasitics): ``clk_core`` 5,957 sinks, 1,652 buffers, insertion 2.306 ns and
skew 0.528 ns at the slow corner (1.573 ns and 0.403 ns typical, 1.161 ns
and 0.345 ns fast); ``ring_clk`` 142 sinks, insertion 0.927 ns at the slow
corner. The east revision: 2.308 ns at the slow corner.

Hand-off
--------

``make handoff`` ran in build H's clone and build folder from 22:53, once the
flow and the project's scripts had ended, while the sign-off command's DRC of
the base was still running on the same, unchanged final databases; it
rebuilt no stage. It wrote the views of both revisions to
``build/handoff/``.

Release runs
------------

From build H's clone (commit ccdd813, with this run's ``runs/signoff.csv`` in
the working tree) and its build folder:

- ``signoff run signoff/chindwin_pbch.toml --release -j 4 --out
  /var/cache/...``, from 23:05, beside the east revision's sign-off inside
  ``make signoff``, its out-of-memory score set to 1000 so that the kernel
  would end it before the deciding run; 32 min 7 s, 6.9 GB peak
  (``runs/2026-12-26-build-h-release-base.log``)::

     PASS  drc          3 of 3 items passed, 1691 s
     PASS  goals        7 of 7 items passed, 0 s
     PASS  record       21 of 21 items passed, 0 s
     SIGNOFF PASS chindwin_pbch: 30 passed; not applicable: frozen, rebuilt, levels, faults

- ``signoff run signoff/chindwin_pbch_east.toml --release -j 11 --out
  /var/cache/...``, from 00:08 on 2026-12-27, alone; 14 min 36 s, 9.0 GB
  peak (``runs/2026-12-26-build-h-release-east.log``)::

     PASS  drc          3 of 3 items passed, 861 s
     PASS  goals        8 of 8 items passed, 0 s
     PASS  record       22 of 22 items passed, 0 s
     SIGNOFF PASS chindwin_pbch_east: 31 passed; not applicable: rebuilt, levels, faults
