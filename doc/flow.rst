Flow
====

The physical flow is a chain of Yosys and OpenROAD scripts in ``flow/``, one
script a stage, driven by ``make`` from the repository root. Each stage reads
the database of the stage before it and writes its own to
``build/flow/STAGE/STAGE.odb``, with its log and reports beside it. A stage
is rebuilt when its input database or its own scripts change, so you can
rerun a later stage alone.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Result
   * - ``make synth``
     - ``flow/synth.tcl``
     - ``build/flow/synth/chindwin_pbch.v``, cell count and area per unit in ``units.rpt``
   * - ``make scan``
     - ``flow/scan.tcl``
     - every flip-flop replaced by its scan equivalent
   * - ``make floorplan``
     - ``flow/floorplan.tcl``
     - die and core, memories, pins, blockages and the ACS fence
   * - ``make pdn``
     - ``flow/pdn.tcl``
     - block power grid and memory grids
   * - ``make place`` (or ``make flow-place``)
     - ``flow/place.tcl``
     - placed and repaired design, timing and congestion reports, ``place.png``
   * - ``make stitch``
     - ``flow/stitch.tcl``
     - eight scan chains, listed in ``chains.rpt``
   * - ``make cts``
     - ``flow/cts.tcl``
     - clock gates split by location, reset tree, clock trees
   * - ``make repair``
     - ``flow/repair.tcl``
     - design, setup and hold repair after the tree; rebuffer chains removed and
       setup repaired again
   * - ``make grt``
     - ``flow/grt.tcl``
     - global routes, design, setup and hold repair on them
   * - ``make antenna``
     - ``flow/antenna.tcl``
     - a fresh global route, antenna diodes and fill cells
   * - ``make route``
     - ``flow/route.tcl``
     - detailed routes
   * - ``make eco``
     - ``flow/eco.tcl``, ``flow/extract.tcl``
     - design, setup and hold repair on extracted parasitics of the detailed routes, incremental routing
   * - ``make eco2``
     - ``flow/eco.tcl``, a second round on the first round's result
     - ``build/flow/eco2/eco2.odb``
   * - ``make final`` and ``make gds`` (or ``make flow-final``)
     - ``flow/final.tcl``, ``flow/gds.sh``
     - ``build/flow/final/chindwin_pbch.odb``, ``.def``, ``.v`` and ``.gds``, reports with extracted parasitics

``flow/settings.tcl`` holds what the OpenROAD stages share: the kit's views,
the slow, typical and fast corners, and the procedures that find memories and
units by name. The typical corner is loaded because sign-off judges slew and
capacitance there, where the SRAM pins' limits are tightest. Set
``NUM_THREADS`` (default 4) to change the thread count of every stage.

Wires are estimated with ``flow/layer_rc.tcl``, the resistance and capacitance
of each routing layer and via fitted to an extraction of a routed run by
``flow/fit_layer_rc.py`` (``runs/2026-12-25-routing3.rst``). To fit them again
to the current routed design, run::

   python3 flow/fit_layer_rc.py build/flow/final/chindwin_pbch.def \
     build/flow/final/chindwin_pbch.spef --source "routing N"

Each stage depends on checksum files of its sources under
``build/flow/stamps/``, which change only when a source's content changes, so
a build folder kept from an earlier checkout restarts at the first stage whose
script, constraints or inputs differ.

Synthesis
---------

Synthesis reads the sources that ``design.json`` lists with ``read_slang``
and keeps the hierarchy until technology mapping is done. Each cell therefore
keeps its unit's instance path when the design is flattened, which the
floorplan needs to fence the ACS array and the per-unit report needs to count
cells. Registers are named after the RTL signal they hold, with a ``_reg``
suffix. Logic is mapped at the slow corner with ABC's area script, which maps
for delay and gives faster logic on this kit than the speed script.

Scan
----

The scan stage replaces every flip-flop by its scan equivalent before the
power grid is built, since ``scan_replace`` fails on this kit once the grid
exists. Until the chains are stitched, each scan flip-flop takes ``scan_en``
on its scan enable and its own output on its scan input, so the scan enable
tree and the output loads are already present in placement. The chains will
be stitched after global placement: chain 0 holds the ``ring_clk``
flip-flops, chains 1 to 7 the ``clk_core`` flip-flops.

Floorplan
---------

The floorplan stage first removes the synthesis buffers and gives every tied
pin its own tie cell, since the resizer does not buffer tie nets. The die, the
core, the memory places and the pin spans are figures in ``flow/outline.tcl``:
release 1.0's outline, derived once from all instance area, memories included,
at 47% utilization in a die with an aspect ratio of 3.5 (doc/plan.rst, section
"Floorplan"). The stage prints the utilization that the netlist gives in that
core, and the floorplan check holds it to 47% +- 3. The memories stand as
follows:

* The north row (R0, pins facing south) holds ``u_softbuf0`` at the west
  edge, ``u_decision1`` in the middle and ``u_decision4`` against the north
  edge, with ``u_decision0`` 60 um below it.
* The south row (MX, pins facing north) holds ``u_softbuf1`` at the west
  edge, ``u_decision2`` after a 140 um channel for the symbol stream pins,
  and ``u_decision3``.
* The spare width east of the rows is split between the ``clk_core``
  channel and the free east corners.

Rows are cut 10 um around each memory, and soft placement blockages cover the
channels between neighbours in a row. A partial blockage lets global placement
fill at most half of the sites in the channel between ``u_decision4`` and
``u_decision0``, which every route of ``u_decision4``'s pins crosses; the
placement stage removes it after global placement, because the detailed
placer and the tree builder read any blockage that is not soft as a full one. The recursion's loop has an inclusive
region in the middle of the band: the ACS array, the metric and tag registers,
the shared store's staging registers and the units' predecessor selects
(0.32 mm2 of cells). The region is 1,000 um wide, the plan's width, and as tall
as it takes for the members to fill at most half of it, at least the plan's
560 um (631 um in placement 8). A region of twice the array's cell area was
tried and placed the recursion slower, because it packed the array's long
butterfly nets too tightly. With only the array in the region (placements 6
and 7) the metric registers were placed east of it, and their nets overflowed
the horizontal layers at its east edge (``runs/2026-12-24-place8.rst``). A Metal5 routing
blockage of 75 tracks lies over the middle of each south-row memory, reserved
for the east-edge revision. Pins are placed on the edges that the
specification gives, with buses in bit order, on Metal3 (west edge) and
Metal4 (north and south edges).

Power grid
----------

The block grid has Metal1 rails, horizontal Metal5 stripes and vertical
TopMetal1 stripes, which are the block's supply pins. TopMetal2 is left to the
chip grid. Each memory has its own grid of Metal5 stripes across its Metal4
supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``). On the south-row memories
these stripes come in two sets, below and above the reserved band.

Placement
---------

The placement stage first checks that every memory is fixed, lies inside the
die and overlaps no other, and that ``check_setup`` finds no unconstrained
endpoint or unclocked register. It then places the cells with timing- and
routability-driven global placement at a target density of 0.60 (since
placement 7, ``runs/2026-12-24-place7.rst``), moves each flip-flop that alone
takes a macro output into the rows beside that macro's pin edge, in pin order,
buffers the ports, repairs slew, capacitance and fanout, legalizes, and repairs
setup with ideal clocks. The setup repair covers every
violating endpoint in at most 200 passes, which took about six minutes on
placement run 4. Before each legalization, the cells that the repairs inserted
inside the ACS region join its group, since the legalizer otherwise moves every
non-member out of the region. The stage fails on a ``check_placement`` error, on a
supply pin that is left unconnected, and on a ``check_power_grid`` error.

Note that nets with more than 200 loads (the resets and ``scan_en``) are held
unchanged during global placement, because the resizer inside timing-driven
placement stops with RSZ-2008 on the synchronized reset net. They are
buffered by ``repair_design`` afterwards.

Reports go to ``build/flow/place/``: the worst setup paths at the slow corner
with ideal clocks (``setup.rpt``), hold at the fast corner (``hold.rpt``),
electrical violations, a congestion estimate from a short global route of
five congestion iterations (``congestion.rpt``, summary in ``place.log``), and
a picture of the placement without the grid (``place.png``). The global route
is for the report only, so ``place.odb`` holds no route guides.

Scan stitching
--------------

The stitch stage sorts the scan flip-flops by the clock port that their clock
pin comes from, through clock gates and buffers. Chain 0 takes the 142
``ring_clk`` flip-flops. The ``clk_core`` flip-flops are split by height into
seven bands of equal count, chains 1 to 7. Each chain runs through its band in
four lanes, east in the first and third and west in the second and fourth, so
that both of its ends lie towards the west edge, where the scan ports are. If a
chain would end on the first stage of a synchronizer, the last other flip-flop
moves to its end. Each ``scan_in`` and ``scan_out`` port gets a buffer beside
it, and the tie cells that held ``scan_out`` low are removed. The stage walks
every chain from its port before it writes the database, and it fails if a
chain breaks, changes clock or ends elsewhere.

Clock tree
----------

``clk_core`` enters on the south edge between ``u_decision2`` and
``u_decision3``. Before the tree is built, the stage prepares two kinds of
net:

* Each unit's clock gate is split into copies that clock at most 48 nearby
  sinks, grouped by k-means on their positions, each with the gate's enable,
  test enable and clock. With one gate for a unit, the stock tree put a second
  full tree behind each gate, and the Viterbi registers were clocked 3.6 ns
  after the port.
* The synchronized core reset is rebuilt as a balanced tree of sg13g2_buf_8,
  by halving its 3,492 loads along the longer side three times a level. The
  resizer's fanout repair had chained sg13g2_buf_1 cells of about 1 ns each,
  and recovery at the far registers then missed by up to 0.5 ns.

The tree builder then clusters at most eight sinks within 60 um, puts a
repeater every 250 um, and balances the levels. Nets that drive only other
clock buffers (the trunk and its branches) get a rule of double width and
double spacing and route on Metal4 and Metal5. Clock wires are estimated with
Metal4's resistance, since the platform's default is a lower-metal figure.
The stage then reads the constraints again with the tree built, so that port
budgets count from the tree's mean arrival, repairs setup, and repairs hold at
both corners with ``scan_en`` free, so that the chains' short paths between
neighbouring flip-flops get their delay too. ``tree.odb`` holds the database
before the repairs.

Routing
-------

Global routing uses the layer adjustments of 0.5 on Metal2, 0.35 on Metal3 and
0.1 on Metal4 and Metal5, with at most 100 congestion iterations (with 0.65,
0.5 and 0.15 and 100 iterations the first full trial was still iterating after
half an hour; with the present adjustments an iteration takes about 10 s, and
a budget of 30 left two gcells one track over in one of three builds of
commit 8a4d259). Every global route of the flow, full or incremental, in the
grt, antenna, eco and east stages, goes through ``route_globally`` or
``check_global_route`` (``flow/settings.tcl``): the router runs with
``-allow_congestion`` so that it finishes and writes its congestion report,
and the stage then stops, with the router's total and the extent of the
gcells in its report, if the router warned GRT-0115, if its final table
counts any overflow, or if any guide carries the congestion mark that the
detailed router refuses (DRT-0352). The report file can list gcells one
track over where the router counts none (two builds at 4 threads, after 30
and after 16 iterations, with a table of zeros, no warning and no guide
marked); those are printed and do not stop the stage. The
antenna repair's reroutes are checked the same way. The placement stage's
congestion estimate (five iterations at stricter adjustments, no guides kept)
is for its report only and is not checked. The stage then
repairs design rules, setup and hold on the global routes' parasitics, since
they read setup about 0.45 ns and hold about 0.35 ns worse than placement
parasitics did, and routes the changed nets incrementally. Antennas are
repaired in a stage of their own (``make antenna``), because in the session
that routed incrementally the parasitic estimate failed after an antenna
repair (EST-0005, EST-0104), and so did a diode repair after a jumper-only one
(GRT-0045). That stage routes the repaired database globally again with the
same settings and repairs antennas with sg13g2_antennanp diodes in up to five
rounds. A diode is one more load on its net, so it lists every diode net over
eight loads. The rows are then filled with sg13g2_fill cells only, since the decap cells
break the kit's rule M1.b. Detailed routing stops after 20 iterations and
leaves its markers in ``build/flow/route/route_drc.rpt``.
Detailed routing runs on Metal2 to Metal5.

Every repair before the detailed routes works on estimated wires, and on
routing 1 those put the worst output load at a fraction of its extracted
value. The eco stage (``flow/eco.tcl``) therefore extracts the routed
database and repairs on what it extracts. ``flow/extract.tcl`` takes each
cut layer's resistance from the kit's technology LEF (20 ohm for Via1 to
Via4, where the platform's RC script sets 2), extracts with the platform's
rules, and reads the result at the slow corner with 12% more capacitance and
at the fast corner with 12% less, which are the RC corners of the sign-off
timing. Before the repair, the extraction is read again over an estimate from
the incremental global route, so that a net keeps its extracted parasitics
until an edit changes its pins and is then estimated again; without it, the
first eco round of routing 3 saw the nets that its own repair made with pin
capacitance only, and drove a 0.39 pF gate-enable net with a sg13g2_buf_1. A
placement estimate there ran straight across a decision memory: in build H's
first round two fanout buffers north of ``u_decision0`` were sized for 0.12
and 0.07 pF and routed round the memory at 0.24 and 0.17 pF
(``runs/2026-12-27-eco-buffers-probe.rst``). With the fill removed and the global router following the edits, the
stage moves a clock leaf buffer whose sinks see more than 0.17 ns of slew at
the slow corner to the middle of its sinks, repairs design rules with 10% of
slew and capacitance margin, setup with 0.05 ns and hold with 0.05 ns of
margin, and legalizes only the new, resized and moved cells, all others being
locked in place. It removes the wires of every net whose pins changed or
moved, of the nets at cells within 2 um of a changed cell (the router
otherwise stopped with DRT-1231 on a neighbour's pin), and of the nets whose
wires this router release misreads (a turn into a point with a wire
extension, which it reads as a diagonal segment and stops with DRT-1010).
The detailed router then lays those nets again, and the changed nets are
routed again in up to three rounds, and the rows are filled again. The first
round's antenna repair adds diodes. After it, a net that its diodes take over
the fanout limit of 8 is split: its eastern loads other than the diodes move
behind a new buffer beside the net's driver until it is within the limit, and
the new nets are routed globally at once. A net with more diodes than its
gates can shed moves its eastern loads with the diodes among them (in the
second clean run, net25379 had 9 diodes among 16 loads). The diodes and split
buffers of each diode round are then legalized with every other cell locked,
since repair_antennas places its diodes without regard to the ACS region;
before commit 98d3a5d they were legalized only where a net was split, and
that run stopped at the placement check after the fill (DPL-0033). The check
writes ``placement_check.rpt`` and ``eco_illegal.odb`` when it fails. Later rounds add no diode: each gate
still over a rule gets a buffer beside it that drives it alone, the smallest
of sg13g2_buf_4, _8 and _16 whose input gate area brings the pin's worst
ratio 20% under the rule (``flow/antenna_buffers.tcl``). Buffers and split
buffers inside the ACS region join its group before they are legalized. In
the clean run of 2026-12-25 the second eco round ended with two antenna
violations: five diodes beside one gate left its ratio unchanged (the router
joined them above the violating layer), and each split moved the newest diode
and a buffer 650 um east of the net's driver (``runs/2026-12-25-clean-run.rst``). The stage writes ``eco_placed.odb`` before its detailed routing and
``eco.odb`` after it, and stops if any net is left without a wire.

A second round (``make eco2``) runs the same script on the first round's
result, with ``ECO_FROM=eco`` and ``ECO_STAGE=eco2``, and repairs what the first
round's own buffers and diodes left; after its design repair it replaces each
driver still over its capacitance limit by the next size of its function
(repair_design reported eight sg13g2_buf_1 repeaters on the decision memories'
write data at up to 0.35 pF against 0.30 pF and changed nothing). It finds each
driver by the name that OpenSTA prints, and by the same name with its bus-bit
brackets escaped, as the database keeps them (commit 954a473; before it, the
second round of a build of commit 8a4d259 stopped on ``u_list.read_word[309]_reg``). In both rounds, each input pin still over
its slew limit after the design repair then gets a sg13g2_buf_4 beside it,
driving that pin alone (``buffer_slow_loads``, commit ccdd813): in the
continuation of build E a hold delay cell, which has no larger size, drove a
memory input over 383 um at 0.64 ns against 0.60 ns, and repair_design left
it (``runs/2026-12-26-slew-probe.rst``). Where the first round left no setup,
hold, slew, capacitance, antenna or open-net miss, it writes that database
unchanged. The final stage reads ``eco2.odb``.

The final stage renames the cells that share a net's name (the reset tree's
buffers), since a Verilog netlist cannot hold both, and writes the database, DEF
and netlist before extracting parasitics as the eco stage does, and ``flow/gds.sh`` streams the DEF with KLayout, merging the cell and
SRAM layouts from the kit.

Constraints
-----------

``constraints/func.sdc`` and ``constraints/shift.sdc`` set the mode's
``clk_core`` period and case analysis, and then read
``constraints/common.tcl`` for clocks, derates, drivers, loads, port budgets
and exceptions. Every stage reads the functional constraints and stops on any
warning while reading them, so that a constraint that names nothing fails the
stage.

Checks
------

``make check-floorplan`` runs ``flow/check_floorplan.tcl`` on the floorplan
and placed databases. It prints each check and exits with an error if one
fails. It checks the utilization at the floorplan, the die aspect ratio, the
memory orientations, their edges and channels, the pin edges, the signal and
grid layers, and the reserved Metal5 band over the south row.
It also walks every scan chain of the stitched database from its ``scan_in``
port, through any buffer or delay cell, to a ``scan_out`` port, and checks
each chain's clock, that none ends on a synchronizer's first stage, that the
``clk_core`` chains differ by at most one flip-flop, and that every scan
flip-flop is on a chain. With the scan input of one flip-flop of chain 3
disconnected, it failed chain 3, the balance and the coverage check.
``make check-final`` runs the same checks on the final database.
