Integration notes
=================

These notes tell you how to connect Chindwin-PBCH at chip level and how the
protocol MCU runs a search. Two revisions ship. The base block
(``chindwin_pbch``) takes the symbol stream on its south edge, from a
demodulator to the south. The east-pin revision (``chindwin_pbch_east``), for
the floorplan that puts the demodulator at the block's east end, takes it on
the east edge. Both revisions are one cell, ``chindwin_pbch``, with the same
function, clocks, resets and supplies; the east revision is an engineering
change on the routed base that moves the stream pins and adds repeaters. The
port and register details are in the interface specification.

Hand-off views
--------------

``make handoff`` writes the views of both revisions into
``build/handoff/chindwin_pbch/`` and ``build/handoff/chindwin_pbch_east/``.

.. list-table:: Views of each revision
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``REVISION.gds``
   * - abstract, every used layer blocked up to TopMetal1
     - ``REVISION.lef``
   * - final netlist
     - ``REVISION.v``
   * - pin order (edge, order, offset, layer and box of every pin)
     - ``REVISION_pins.csv``
   * - parasitics at the slow, typical and fast corners
     - ``REVISION_slow.spef``, ``_typ.spef``, ``_fast.spef``
   * - constraints by mode
     - ``REVISION_func.sdc`` and ``_shift.sdc`` (base), ``_func_east.sdc`` and
       ``_shift_east.sdc`` (east)
   * - timing models by mode and corner
     - ``REVISION_MODE_slow.lib``, ``_typ.lib``, ``_fast.lib``

Each timing model is written in a session that loads only its corner, from
constraints without driving cells, so that your own drivers are counted once.

Pins
----

The pin spans and the die in this section are those of release 1.0.1, the
released design.

.. list-table:: Pin sides
   :header-rows: 1

   * - pins
     - base
     - east revision
     - layer
   * - ``sym_valid``, ``sym_iq[31:0]``, ``sym_side[15:0]``, ``sym_ready``
     - south edge, x = 804.6 to 924.6 um, between ``u_softbuf1`` and
       ``u_decision2``
     - east edge, y = 12.2 to 73.9 um, at the height of the south macro row,
       ``sym_valid`` northmost
     - Metal4 (south), Metal3 (east)
   * - ``res_valid``, ``res_data[47:0]``, ``res_ready``
     - north edge, x = 2,893.8 to 3,254.0 um
     - as the base
     - Metal4
   * - ``clk_core``, ``rst_core_n``
     - south edge, x = 1,729.0 to 2,089.3 um, between ``u_decision2`` and
       ``u_decision3``
     - as the base
     - Metal4
   * - ``ring_*``, ``rst_ring_n``, ``ring_clk``, ``scan_*``, ``test_mode``
     - west edge, y = 140.1 to 793.5 um
     - as the base
     - Metal3

In the release 1.0.1 run (build H, ``runs/2026-12-26-build-h.rst``) the pins
stand at x = 805.9 to 923.5 um (symbol port, base), y = 12.2 to 73.9 um (symbol
port, east), x = 2,896.3 to 3,013.9 um (result port), x = 1,729.9 and 1,732.3 um
(``clk_core``, ``rst_core_n``) and y = 295.7 to 373.4 um (west pins), as the
pin order files of that run's hand-off views give them. Buses keep their bit
order along each edge. The exact order and offsets are in the pin order file
of each revision. The die is 3,274.08 um by 933.66 um.

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period
     - entry
     - insertion delay, slow corner
   * - ``clk_core``
     - 7.30 ns (137 MHz) in function, 40 ns in scan shift
     - south edge, channel between ``u_decision2`` and ``u_decision3``
     - 2.306 ns (base), 2.308 ns (east); limit 2.7 ns
   * - ``ring_clk``
     - 40 ns (25 MHz), asynchronous to ``clk_core``
     - west edge
     - 0.927 ns (both revisions); limit 2.7 ns

Hold ``rst_core_n`` and ``rst_ring_n`` low for at least 160 ns (4 ``ring_clk``
periods). You can assert them together or alone at any time. Each is released
through a synchronizer in its own domain. After you release ``rst_ring_n``,
keep ``ring_in_valid`` low for at least 4 ``ring_clk`` cycles before the first
packet. The station discards beats until it has seen an idle cycle, so a packet
sent earlier is lost, not misread.

Port budgets
------------

Every port is timed against the budget of the specification, with the clock's
latency at the port register counted. Drive the inputs with a buffer of at least
the strength of sg13g2_buf_2; outputs are timed into 20 fF.

.. list-table:: Budgets, share of the clock period taken outside the block
   :header-rows: 1

   * - ports
     - base
     - east revision
   * - symbol inputs and ``sym_ready``
     - 40% (2.92 ns)
     - 50% (3.65 ns)
   * - ``res_valid``, ``res_data``
     - 35% (2.56 ns)
     - 45% (3.29 ns)
   * - ``res_ready``
     - 35% (2.56 ns)
     - 35% (2.56 ns)
   * - ring ports
     - 40% of the ring period
     - 40% of the ring period

The insertion delays are from ``make clock-tree`` and ``make clock-tree-east``
on the final databases of the release 1.0.1 run (build H, commit ccdd813,
extracted parasitics, ``runs/2026-12-26-build-h.rst``).

The table gives the worst slack of each port group against its budget, from
``eco/port_paths.tcl`` on the flow's extraction of the release 1.0.1 run
(build H, ``runs/2026-12-26-build-h.rst``): the base after its second eco
round (mode ``func``, ``build/eco/ports/before_func.rpt``) and the east ECO
on it (mode ``func_east``, ``build/eco/ports/after_func_east.rpt``). Before
the ECO, the base at the east budgets read +1.804 ns (slow) and +2.759 ns
(fast) on the stream inputs. The sign-off command's slack check passed on
the base in every mode at every corner in that run.

.. list-table:: Worst port slack in ns, release 1.0.1 run (build H)
   :header-rows: 1

   * - ports
     - check
     - base, slow
     - base, fast
     - east, slow
     - east, fast
   * - symbol inputs
     - setup
     - 2.534
     - 3.489
     - 0.573
     - 2.234
   * - symbol inputs
     - hold
     - 0.310
     - 0.039
     - 1.302
     - 0.478
   * - ``sym_ready``
     - setup
     - 3.198
     - 3.798
     - 1.618
     - 2.671
   * - ``sym_ready``
     - hold
     - 0.767
     - 0.261
     - 1.509
     - 0.614
   * - ``res_valid``, ``res_data``
     - setup
     - 2.165
     - 3.653
     - 1.435
     - 2.923
   * - ``res_valid``, ``res_data``
     - hold
     - 0.512
     - 0.197
     - 0.512
     - 0.197
   * - ``res_ready``
     - setup
     - 0.200
     - 2.871
     - 0.200
     - 2.871
   * - ``res_ready``
     - hold
     - 1.468
     - 0.392
     - 1.468
     - 0.392
   * - ring inputs
     - setup / hold
     - 22.542 / 0.724
     - 23.278 / 0.261
     - 22.542 / 0.724
     - 23.278 / 0.261
   * - ring outputs
     - setup / hold
     - 23.125 / 0.492
     - 23.525 / 0.164
     - 23.125 / 0.492
     - 23.525 / 0.164
   * - scan and test inputs
     - setup / hold
     - 2.611 / 0.250
     - 3.533 / 0.045
     - 2.610 / 0.250
     - 3.533 / 0.045
   * - scan outputs
     - setup / hold
     - 2.589 / 0.416
     - 3.597 / 0.133
     - 2.587 / 0.416
     - 3.596 / 0.133

Routing 3's port figures, published with release 1.0, are in
``runs/2026-12-25-east-routing3.rst``.
The earlier run of the ECO on routing 2 is ``runs/2026-12-25-east.rst``.

Supplies
--------

The supplies ``VDD`` and ``VSS`` are block pins on vertical TopMetal1 stripes.
TopMetal2 is left to your chip grid. The static drop analysis assumes that the
chip grid's TopMetal2 stripes cross the block horizontally, 2.2 um wide, in
``VDD`` and ``VSS`` pairs 4.4 um apart every 75.6 um from y = 13.6 um, and feed the
block where each crosses a TopMetal1 stripe of its own net
(``signoff/power_sources.toml``, written by ``flow/power_sources.tcl``). The
block's own drop is then part of the 3% limit per rail, and the chip level owns
the rest. A chip grid at another pitch needs that file written again.

Running a search
----------------

1. Stream the REs of each segment into its slot, with a subframe-start beat before
   each subframe that sets the phase step. Set the overwrite flag on the subframe
   that brings the first copy of a segment into a reused slot.
2. Write CONFIG (mode, oldest slot, LLR shift) and CELL_ID, then write 1 to CTRL.
3. Read one result per hypothesis from the result port. The last result of the
   search carries the last flag.

Every packet on the ring is four beats on consecutive cycles, followed by at
least one idle cycle. A station acts only on a complete packet. If a reset cuts
a packet, the packet is discarded whole by this station and by the next, and you
must send it again. Responses return on ``ring_out`` with the register value
after the access.

A START or configuration write is refused, and STATUS[1] is set, while the core is
in reset or a start is pending. Check STATUS[1] after each write sequence and
clear it by writing 1.

The LLR shift should make the typical accumulated sum of one segment about 8 to
16 times 2^shift, so that LLRs use their range without clipping most of them. With
N repetitions of REs of amplitude a after rotation and rounding (a is about one
sixteenth of the input amplitude), a shift near log2(N * a / 8) serves.

While the dematcher reads the soft buffers, ``sym_ready`` is low, so the stream
pauses once per hypothesis. A hypothesis that takes the older group of the window
(the whole window when it puts segment 0 in the oldest slot) pauses it for
the whole walk of the TTI, about 400 cycles (NB-IoT) or 480 cycles (LTE-M). One
that takes the newer group pauses it for about 50 cycles (NB-IoT) or 120 cycles
(LTE-M) per segment of its group, 200 to 350 or 240 to 360 cycles.
Send the START write after the last RE of the window has been taken.

Reading the result
------------------

A result with the match bit set carries the payload that passed its CRC, the mask
that names the number of antenna ports, and the TTI bit that tells whether the
payload belongs to the older or the newer TTI of the window. A result with the
no-signal bit set means that the window gave no soft information under that
hypothesis, and you should not use its payload.

What is signed off
------------------

Release 1.0.1 is the design and flow of commit ccdd813, with the RTL of
release 1.0 unchanged. One uninterrupted ``make signoff`` from a clean
checkout of that commit (build H, ``runs/2026-12-26-build-h.rst``) built
both revisions from an empty build folder and ran the sign-off command on
each, with the project's own scripts passing: scan shift through all eight
chains of each revision, the four-state reset simulation, the clock-tree
figures and the floorplan, chain, frozen and east-pin checks. The port
table, the clock figures, the pin positions and the hand-off views above are
from that build; ``make handoff`` ran in its build folder. The README gives
the state of every check, including the release runs, with the run that
measured it.

Release 1.0 was the design and flow of commit 98d3a5d, signed off in three
invocations of ``make signoff`` in one clone
(``runs/2026-12-26-clean-run2.rst``), with hand-off views and port figures
from routing 3 (die 3,269.76 um wide).
