Design review
=============

The plan was reviewed against the requirements before design work began, and a
second review added four cases later. Each row gives the failing case, its
severity, the fix that the specification now carries, and the test or run that
covers it. The bench runs are named by their plusargs (see ``tb/README.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - A window that does not start on a TTI boundary holds segments of two
       codewords. Combining all of them under the right hypothesis cancels the
       LLRs wherever the codewords differ, so the CRC fails.
     - serious
     - Under hypothesis h the dematcher combines only the larger group of
       segments that h places in one TTI. The window slides by one segment, and
       the first copy into a reused slot overwrites it.
     - bench runs ``test=nbiot_offsets`` and ``test=ltem_offsets``, a window at
       every segment offset of each standard
   * - DR2
     - A full-scale RE rotated by 45 degrees exceeds 16 bits, repeated sums wrap,
       and many 4-bit LLRs wrap an 8-bit soft bit.
     - moderate
     - Rotated REs are rounded and saturated to 12 bits, both accumulations
       saturate, and LLRs are limited to magnitude 7.
     - bench run ``test=fullscale``; model tests of the widths
   * - DR3
     - Alternatives that branch off the best path share its end state, so all
       four candidates fail together when that end state is wrong. A branch below
       step 6 repeats the best candidate.
     - moderate
     - Rank 1 is traced from the second-best end state, and branch steps below 6
       are excluded.
     - bench run ``test=second_best``; model test with the match at rank 1
   * - DR4
     - A start toggle left set by a core reset is seen again after release, a
       ring reset during a search looks like a start, and a start written during
       core reset is accepted.
     - serious
     - Every crossing is a request and acknowledge pair whose ends are cleared
       together by both resets. The configuration is captured with the start.
       Start and configuration writes are refused with a sticky error bit while
       the core is in reset or a start is pending.
     - bench runs ``test=reset_core``, ``test=reset_ring`` and
       ``test=reset_both``
   * - DR5
     - If ``scan_en`` and ``test_mode`` are tied off in the RTL, synthesis removes
       the clock gates' test enable and the reset bypass, and scan then shifts
       nothing through a gated unit.
     - moderate
     - ``scan_en`` and ``test_mode`` drive the clock gates and reset synchronizers
       in the RTL from the first synthesis.
     - ``make scan-shift`` (``tests/scan_shift/``): a shift through all eight
       chains with every clock gate's functional enable forced low
   * - DR6
     - The ring has no ready and no frame marker. A packet in the first cycle after
       reset is misread, and a reset mid-packet truncates it for the next station.
     - moderate
     - Packets are four beats, separated by an idle cycle. After reset the station
       discards beats until an idle cycle, and a short or long run is discarded
       whole.
     - bench runs ``test=registers`` and ``test=reset_ring``
   * - DR7
     - A shared gate cannot clock both domains, and a crossing receiver or port
       slice behind a gate that waits on its own output never wakes.
     - moderate
     - Port slices, crossing receivers, reset synchronizers and the sequencer are
       on ungated clocks, and the ring station has its own gate.
     - bench run ``test=backpressure`` (start from idle after reset); clock gate
       enables listed in the specification
   * - DR8
     - The soft-bit array was under-estimated, the west band overfilled and the
       die started near 49% utilization.
     - serious
     - Array re-estimated at 8,000 cells, the seventh macro stacked behind
       ``u_decision0``, the core derived from the synthesized area.
     - first synthesis cell count per unit in ``runs/``; floorplan script derives
       the die from the synthesized area
   * - DR9
     - ``clk_core`` cannot enter under ``u_decision2``; the real entry puts the
       farthest register about 2.5 mm away, near the 2.7 ns insertion limit.
     - moderate
     - Entry point stated; a buffered trunk along the band at double width and
       spacing.
     - ``make clock-tree`` (``flow/clock_tree.sh``): insertion delay and skew of
       each clock at each corner and mode; clock tree trials in
       ``runs/2026-12-24-cts.rst``
   * - DR10
     - A Metal5 corridor through the band for the east revision leaves too few
       straight tracks for 50 nets.
     - moderate
     - The east-revision stream runs on Metal5 over the south-row macros, in a
       band with no stripe and no base routing.
     - floorplan check script on the reserved band
   * - R2-1
     - A window with no signal gives all-zero soft bits, the traceback returns
       zeros, and the all-zero word passes its CRC under the one-port mask, so an
       absent cell is reported.
     - serious
     - The dematcher flags a hypothesis whose soft bits are all 0, and the list
       unit then reports no match.
     - bench run ``test=masks`` with the ``nosignal`` case; model test
   * - R2-2
     - When the window splits into two equal groups, the larger group is
       undefined, and the MIB of either TTI may be reported.
     - moderate
     - The newer group is taken when the groups are equal, and the result's TTI
       bit says which group was decoded.
     - bench run ``test=masks`` with the ``equal_split`` case; model test
   * - R2-3
     - A ring reset during a start clears the configuration registers while the
       core samples them, so a search can run with a mixed configuration.
     - serious
     - The configuration is copied at the START write into shadow registers
       without reset, which the core samples only on the synchronized request.
       Each domain's reset enters the other domain through ``sync_2ff`` as a
       synchronous clear.
     - bench run ``test=reset_ring`` with the reset placed in each cycle of the
       handshake; crossing check of the sign-off run
   * - R2-4
     - A reset in mid-packet leaves a truncated packet that a receiver counting
       beats completes with the next packet's header.
     - moderate
     - Packets are exactly four consecutive beats, an idle cycle ends a packet, and
       a station acts only on a complete packet.
     - bench run ``test=registers`` (short and long runs) and
       ``test=reset_ring``

Release 1.1 change
------------------

Release 1.1 shares the soft-bit array's accumulate paths between four lanes, gives
each entry its own clock gate and drops the saturation (specification, section
"Soft-bit array"), and derives the outline again. R11-1 to R11-3 were found in the
plan of the change, before design work began. The changed specification was then
reviewed again from the requirements and the specification alone, by reading and
arithmetic, which gave R11-4 to R11-13. The assertion runs are ``make assertions``
(``tests/assertions/run.py``), which runs the locked bench on the RTL and on four
mutants and passes only if each mutant stops on its assertion.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R11-1
     - With a stage added to the read-modify-write, the last word of an NB-IoT
       group (ranks 46 to 49, 96 to 99 or 146 to 149) has lane 0 write entry 0,
       1 or 2 one cycle after done. Trellis step 0 reads those entries first, so
       every NB-IoT hypothesis decodes from a stale entry, and the CRC usually
       still passes. Forwarding within a lane does not help, since 150 is 2
       modulo 4 and a revisit falls to another lane.
     - moderate
     - The read-modify-write stays in one cycle. The specification gives the
       order of the last request, the flag, done, step 0 and the next clear, and
       requires any added stage to move done, the flag and the clear to the
       write stage.
     - assertions in ``pbch_softbits`` (each request reads its entry, which holds
       the sum in the next cycle) and ``pbch_dematch`` (no request from two
       cycles before the flag to the next start), in every bench run;
       ``make assertions``: the mutant that writes each entry one cycle late with
       done unmoved, and the one that takes the flag a cycle early, each stop on
       their assertion in ``test=nbiot_offsets``
   * - R11-2
     - Frozen at release 1.0's die, the block starts at about 42% utilization
       against the required 47%, so the utilization check fails or the target is
       dropped.
     - moderate
     - The outline is derived again at release 1.1's RTL freeze at 47% and
       3.5:1 and stated as figures (``flow/outline.tcl``).
     - floorplan check of utilization, outline figures and pin sides on the
       placed design (``make check-floorplan``, in CI); the outline goal at
       sign-off, once the limits carry the new figures
   * - R11-3
     - No entry can pass 112 in magnitude, so the lanes' saturation never acts,
       its mutants survive, and it adds about 0.6 ns to the one-cycle loop.
     - minor
     - A plain 8-bit add, the bound in the specification, and an assertion on
       every lane's sum.
     - the bound assertion in every bench run; ``make assertions``: the mutant
       whose dematcher never clears the array stops on it in ``test=masks``;
       model test of the bound
   * - R11-4
     - The specification kept the no-signal flag in the dematcher only. If the
       result port stalls long enough for the dematch of h+2 to finish before
       the list unit starts h+1, h+1 would report h+2's flag.
     - major in the text; the RTL already stages the flag
     - The specification now states that the flag and the TTI bit travel with
       their hypothesis through the sequencer.
     - bench run ``test=backpressure`` compares every result under result-port
       stalls; ``make result-stall`` holds results for 2,000 cycles in searches
       with one empty hypothesis between two with signal, and stops four
       staging mutants in ``pbch_seq``, three of which pass every bench run
   * - R11-5
     - "The last read in cycle c" is undefined when words outside the group
       follow it, since the walk steps through every word of the TTI.
     - moderate
     - ``c`` is the cycle of the TTI's last word; words outside the group send
       no request; the last request comes by ``c+3``.
     - the dematcher's assertion in every run, bench runs ``test=nbiot_offsets``
       and ``test=ltem_offsets`` (a window at every segment offset)
   * - R11-6
     - The clock of the all-zero test registers was not stated. Behind a gate
       opened only by writes, they would sample the entries before the last
       write and freeze.
     - moderate
     - The 15 group registers and the flag were put on the free-running clock.
       The power change moved them behind the array gate, which stays open for
       two drain cycles after the last write or clear (P11-3).
     - bench run ``test=masks`` (``nosignal`` case); the dematcher's assertion
       on the flag's timing; the array's assertion that the flag matches the
       entries while its gate is closed
   * - R11-7
     - A core reset's effect on the entries, the zero test and the request
       registers was not stated.
     - moderate
     - A core reset sets every entry to 0 and the flag to 1; the reset table
       says so.
     - bench runs ``test=reset_core`` (two seeds) and ``test=reset_both``;
       ``make reset-check`` (four-state)
   * - R11-8
     - How a clear makes every entry 0 was not given; a clear that left entries
       120 to 149 alone in LTE-M would keep an NB-IoT search's sums and the flag
       would never rise.
     - minor
     - A clear opens all 150 gates in either mode and forces every lane's sum
       to 0.
     - assertion that every entry is 0 after a clear, in every run;
       ``make assertions``: the mutant whose entries ignore the clear stops on
       it in ``test=masks``
   * - R11-9
     - The read port's latency and the clear's place against the Viterbi
       decoder's last read were not defined, and the order assertions did not
       cover the start and clear cycles.
     - minor
     - The read port registers the step's entries, valid one cycle later; an
       assertion forbids a clear and a request in one cycle.
     - that assertion in every run; the bench's comparison of every result
   * - R11-10
     - One bound of 112 lets a missed clear pass in NB-IoT, whose entries stay
       within 77.
     - minor
     - The bound assertion uses 77 in NB-IoT and 112 in LTE-M.
     - the bound assertion in every run
   * - R11-11
     - The specification left out the lanes' mode select, the three-input write
       selects of 60 entries, the 150 gates and the zero-test registers.
     - minor
     - The counts are in section "Accumulate lanes".
     - synthesis report per unit (``build/flow/synth/units.rpt``)
   * - R11-12
     - The path from ``scan_en`` to the test enables of the 150 new gates, and
       its fall before a capture edge, is timed in no mode, as for every other
       gate of the block.
     - minor
     - No change.
     - scan shift and scan capture simulations on the final netlist
       (``make scan-shift``, ``make scan-capture``; a gate whose test enable is
       tied high stops the capture test); the fall of ``scan_en`` is not timed
   * - R11-13
     - The flag catches only a hypothesis whose entries are all exactly 0; one
       weak LLR can still give the all-zero word and a match.
     - minor
     - The specification states the limit; the function is unchanged.
     - none; a directed case is not in the locked bench

The second review also checked and found to hold: no two lanes of one cycle
address one entry in either standard, at the wrap of the circular buffer or
across skipped segments; the last NB-IoT word's entries and the cycle count to
step 0 (four cycles after the entries are final); the clear two cycles before the
first request; scan shift through the entry gates; the count of LLRs per entry in
every group size (16 in LTE-M, 11 or 10 in NB-IoT); each lane's 30 and 75 ranks,
and a writer for every entry in NB-IoT; the gate enables coming from registers of
other gates; the cycle budgets. An off-by-one of done or the flag would show only
in NB-IoT, where the last word writes step 0's entries, so the order mutants run
in ``test=nbiot_offsets``.

Release 1.1 power change
------------------------

Release 1.1's first part met the area budgets but read 51.73 mW on the global routes
against release 1.0.1's 49.65 mW by the same estimate. The plan of the power work
was reviewed before the RTL changed (P11-1 to P11-4). The changed specification and
RTL were then reviewed again by reading and arithmetic, which gave F11-1 to F11-7.
The power figures of each round are in the run record of the power rounds.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P11-1
     - The array had lost its unit gate, so the 150 entry gates' clock pins and
       72 flip-flops (lane reads, step read, zero test) were clocked on every
       cycle, by tree buffers named after ``clk_core`` that the array's figure
       left out.
     - serious
     - Two unit gates: ``u_array_gate`` for the entry gates, lane registers and
       zero test, and ``u_step_gate`` for the step read. The power estimate
       charges each clock tree buffer to the units whose sinks it clocks.
     - ``make power-estimate`` per unit with the tree charged by sinks, before
       and after (run 5 charged the array 3.49 mW of tree buffers); the bench,
       ``make assertions`` and ``make softbits``; scan shift and capture
       through the nested gates (``make scan-shift``, ``make scan-capture``) at
       the full run
   * - P11-2
     - The gauge of about 48.4 mW on the global routes is 46.76 mW plus one
       build pair's offset, part of it unexplained, so an estimate at the gauge
       misses as often as it meets.
     - moderate
     - The rounds aim at 47.2 mW on the global routes.
     - the deciding run's signed-off figure beside the last round's estimate
   * - P11-3
     - An array enable made from the requests or from ``clear | write`` is one
       cycle late for the early read and closes before the zero test has seen
       the last writes.
     - serious
     - The array gate opens on ``request_next`` (the dematcher's read stage), a
       request, the clear and two drain cycles after the last write or clear.
     - ``make softbits``: gaps of 1, 2 and 3 idle cycles before a request and
       non-zero LLRs only in the last request, in both modes, stop the mutants
       ``enable_from_requests``, ``no_drain`` and ``no_request_next``;
       ``make assertions`` stops the first two in the block through the zero
       test assertion; ``no_request_next`` changes nothing in the block, whose
       first reads of a hypothesis see cleared entries either way
   * - P11-4
     - The rebuffer-chain removal also took out fanout splits and was followed
       by no design repair, so the design repair on the global routes cost
       0.47 ns over 396 endpoints.
     - moderate
     - Only single-load rebuffers in chains are removed, and a design repair
       follows each removal; the repair and global-routing stages repair slew
       and capacitance again at their ends.
     - each stage's electrical report; the design repair's slack before and
       after on the global routes (power rounds record)
   * - F11-1
     - No test covered the ``request_next`` term, since the block never leaves
       a gap of three or more cycles within a run of requests.
     - moderate
     - The array's directed bench (``tests/softbits``).
     - ``make softbits``, in CI
   * - F11-2
     - Nothing checked the gated step read or the ACS units' flag copies; a
       step read one cycle late spoils only pass 0 and every result stays
       right.
     - minor
     - Assertions: the step read holds the step of the last ``step_en`` cycle,
       the bit stage takes only a registered step, and every unit's copies
       match the ACS stage.
     - ``make assertions``: the mutant ``late_step_en`` stops in
       ``test=nbiot_offsets``
   * - F11-3
     - The specification's clock gating section listed neither the array's
       gates nor the skid gates, nor the nesting.
     - minor
     - Section "Clock gating" lists every gate with its enable and what it
       clocks; section "Array clocks" gives the nesting.
     - reading the section against every ``clock_gate`` in the RTL
   * - F11-4
     - The records still described the array as clocked every cycle.
     - minor
     - This table and the README.
     - reading at each landing
   * - F11-5
     - The entry flip-flops sit two gate levels below ``clk_core``, which the
       insertion limit of 2.7 ns must allow.
     - minor
     - The specification states it. After the tree of round 1 the entries
       were the earliest sinks (0.80 ns) and the latest were the ungated
       registers (2.50 ns), behind eleven delay buffers that balance them
       against the gated branches.
     - ``make clock-tree`` and the sign-off clock check at the full run
   * - F11-6
     - Each skid entry opened on every port beat, and the step read loaded each
       step twice with 32 ACS units.
     - minor
     - Power round 2 made both changes (a skid entry opening on a push only,
       the step gate in the first phase only). Release 1.1 keeps round 1's
       RTL, whose placement closed timing, so neither is in it; together they
       are worth tens of microwatts.
     - the power rounds record
   * - F11-7
     - The skid buffer had no assertion, so an entry whose gate never opens
       would show only in a run that fills the third entry.
     - minor
     - A shadow of the skid buffer checks that every pop reads the beat pushed
       into that entry.
     - ``make assertions``: the mutant ``skid_entry_closed`` stops in
       ``test=backpressure``

The second review also checked and found to hold: the early read and the order of
the last writes with the new gates, the zero test's drain, the clear writing 0
through the qualified write legs in both modes, the nested latch-based gates
(no glitch with the array gate closed, every enable from a register), the step gate
against the Viterbi decoder's reads, the flag copies at start and done, the skid
buffer's equivalence, the resets and scan shift through both gate levels.
