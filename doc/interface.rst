Chindwin-PBCH interface specification
=====================================

This page gives what you see at the ports and registers of ``chindwin_pbch``,
completely enough to verify the block from. The function behind it is in the design
specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - clk_core
     - in
     - 1
     -
     - core clock, 7.30 ns
   * - rst_core_n
     - in
     - 1
     - async
     - core reset, active low
   * - ring_clk
     - in
     - 1
     -
     - ring clock, 40 ns, asynchronous to clk_core
   * - rst_ring_n
     - in
     - 1
     - async
     - ring reset, active low
   * - sym_valid
     - in
     - 1
     - clk_core
     - symbol beat valid
   * - sym_iq
     - in
     - 32
     - clk_core
     - I in [31:16], Q in [15:0], or the phase step in [15:0]
   * - sym_side
     - in
     - 16
     - clk_core
     - sideband, see below
   * - sym_ready
     - out
     - 1
     - clk_core
     - the block takes the beat
   * - res_valid
     - out
     - 1
     - clk_core
     - result valid
   * - res_data
     - out
     - 48
     - clk_core
     - result word, see below
   * - res_ready
     - in
     - 1
     - clk_core
     - the receiver takes the result
   * - ring_in_valid
     - in
     - 1
     - ring_clk
     - ring beat valid
   * - ring_in_data
     - in
     - 8
     - ring_clk
     - ring beat
   * - ring_out_valid
     - out
     - 1
     - ring_clk
     - forwarded beat valid
   * - ring_out_data
     - out
     - 8
     - ring_clk
     - forwarded beat
   * - scan_en
     - in
     - 1
     -
     - scan shift enable, 0 in function
   * - test_mode
     - in
     - 1
     -
     - reset bypass and test, 0 in function
   * - scan_in
     - in
     - 8
     - ring_clk (0), clk_core (1 to 7)
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - as scan_in
     - scan chain outputs, low until scan insertion

The symbol and ring inputs are registered at the port, ``res_ready`` drives only
the load of the result port register, and every output comes from a register.

Symbol stream
-------------

A beat is transferred at a rising edge of ``clk_core`` where ``sym_valid`` and
``sym_ready`` are both high. ``sym_ready`` may fall or rise in any cycle, whether or
not a beat is offered, and the source must hold a beat until it is taken.

.. list-table:: Sideband
   :header-rows: 1

   * - bits
     - RE beat
     - subframe-start beat
   * - [15:14]
     - 00
     - 01
   * - [13]
     - ignored
     - restart: theta becomes the step
   * - [12]
     - ignored
     - overwrite: the REs that follow replace the buffer words
   * - [11:10]
     - ignored
     - ignored
   * - [9:0]
     - RE index, 0 to 1,023
     - ignored

A subframe-start beat carries the phase step in ``sym_iq[15:0]``. Beats of kind 10
and 11 are taken and ignored. REs must come in pairs, even index first, and an RE
beat is rotated by the phase of the last subframe-start beat before it.

``sym_ready`` is low

- while ``rst_core_n`` or its internal release is asserted,
- in every cycle of a dematch phase, from the cycle the dematcher asks for the soft
  buffers to the cycle after its last read,
- when the skid buffer fills during a stall of an odd beat, which waits while
  its word is still being written, or while the soft buffer's port is taken by
  the write of another word.

An RE stream without gaps runs at one beat a cycle. An idle cycle inside a pair,
or an ignored or subframe-start beat, can move the odd beats onto the write
cycles of the words before them, and ``sym_ready`` then falls for up to two
cycles. With an ignored or subframe-start beat between every pair, the stream
runs at three beats in four cycles.

The first soft-buffer read of a dematch phase happens in the first cycle in which
``sym_ready`` is low for it, or up to three cycles later while earlier beats drain.

Result
------

A result is transferred at a rising edge of ``clk_core`` where ``res_valid`` and
``res_ready`` are both high. ``res_valid`` stays high with ``res_data`` unchanged
until the result is taken. The block emits exactly one result per hypothesis, in
the order h = 0 to S-1.

.. list-table:: Result word
   :header-rows: 1

   * - bits
     - field
     - values
   * - [33:0]
     - payload
     - ``a(0)`` in bit A-1 down to ``a(A-1)`` in bit 0; bits above A-1 are 0
   * - [36:34]
     - hypothesis
     - 0 to S-1
   * - [38:37]
     - mask
     - 0 one port, 1 two ports, 2 four ports
   * - [40:39]
     - rank
     - path rank of the candidate, 0 to 3
   * - [41]
     - match
     - 1 when the CRC matched a mask and the hypothesis has signal
   * - [42]
     - no signal
     - 1 when every soft bit of the hypothesis was 0
   * - [43]
     - TTI
     - 0 older group of the window, 1 newer group
   * - [44]
     - mode
     - 0 LTE-M, 1 NB-IoT
   * - [45]
     - last
     - 1 on the last result of a search
   * - [47:46]
     - reserved
     - 0

When ``res_ready`` stays low, the list unit holds the next result, the Viterbi
decoder then waits for the list unit, and the search stalls without loss.

Control ring
------------

The ring is a daisy chain of stations on ``ring_clk``, with valid and data and no
back-pressure. A packet is exactly four beats on consecutive cycles, followed by at
least one idle cycle (``ring_in_valid`` low).

.. list-table:: Packet
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - [7:6]
     - type: 01 write, 10 read, 11 response, 00 other
   * - 0
     - [5:0]
     - station address
   * - 1
     - [7:0]
     - register address
   * - 2
     - [7:0]
     - data [15:8]
   * - 3
     - [7:0]
     - data [7:0]

The station address of this block is 0x11. The station acts only on a complete
packet. A run of valid beats that is shorter or longer than four is discarded whole,
without effect and without being forwarded.

A complete packet is forwarded on ``ring_out`` as four consecutive beats. Its first
beat appears in the second cycle after the idle cycle that ended it (input beats at
cycles t to t+3, idle at t+4, output beats at t+6 to t+9), and at least one idle cycle
separates forwarded packets.

- A write or a read addressed to this station is forwarded as a response (type 11),
  with the same station and register address, and with data beats holding the
  register's value after the write.
- Every other packet is forwarded unchanged.

A write takes effect at the idle cycle that ends its packet. After a reset of the
ring the station discards beats until it has seen an idle cycle, so a packet that was
cut by the reset is dropped whole. While the station is in reset it forwards
nothing. If ``rst_ring_n`` falls while a packet is being forwarded, the next station
sees a short packet and discards it.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - read
     - 0x5042
     - block identifier
   * - 0x01
     - CTRL
     - read, write
     - 0
     - [0] START: writing 1 requests a search; reads 1 while the start is pending
   * - 0x02
     - CONFIG
     - read, write
     - 0
     - [0] mode (0 LTE-M, 1 NB-IoT); [3:1] oldest slot; [7:4] LLR shift
   * - 0x03
     - CELL_ID
     - read, write
     - 0
     - [8:0] cell identity, c_init of the scrambling sequence
   * - 0x04
     - STATUS
     - read, write 1 to clear [1]
     - 0
     - [0] busy; [1] error; [2] core in reset; [3] start pending
   * - 0x05
     - SCRATCH
     - read, write
     - 0
     - [15:0] free for software

Reads of other addresses return 0, and writes to them or to read-only fields have no
effect. Bits that the table does not list read 0. An oldest slot of S or
more in LTE-M is taken modulo 4.

Refused writes
~~~~~~~~~~~~~~

A write of CTRL with START set, of CONFIG or of CELL_ID is refused while the core is
in reset or a start is pending. A refused write changes nothing but STATUS[1], which
is set, and its response carries the unchanged register value. STATUS[1] stays set
until you write 1 to it.

Busy and pending
~~~~~~~~~~~~~~~~

STATUS[3] (and CTRL[0]) is set by an accepted START and clears when the station sees
the core's acknowledge fall. STATUS[0] is STATUS[3] or the core's busy level, which
is high from the captured start to the cycle the last result of the search enters the
result port register. STATUS[2] is high while the core reset, seen through its
synchronizer in the ring domain, is asserted.

Order where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - accumulate and dematch on a soft buffer
     - the dematcher has priority; the accumulator finishes the buffer accesses it
       has started, and beats still in the rotation pipeline are written after the
       dematch phase; each dematch phase reads every word as it stands at its
       read, so a beat taken between the dematch phases of a search, or still in
       the rotation pipeline when one begins, reaches only the later hypotheses
   * - START during a search
     - accepted and pending; the core captures it when the search ends, with the
       shadow configuration copied at the accepted write
   * - CONFIG or CELL_ID write during a search
     - accepted if no start is pending, and used by the next search only
   * - START, CONFIG or CELL_ID write while the core is in reset or a start is
       pending
     - refused with STATUS[1]
   * - Viterbi of h+1 and list traceback of h on the decision macros
     - never in one cycle; the Viterbi of h+1 waits until the traceback of h has
       read its last word
   * - dematch of h+1 and Viterbi of h on the soft-bit array
     - never in one cycle; the dematch of h+1 clears the array only after the
       Viterbi of h has read its last step
   * - result of h+1 while the result of h waits for res_ready
     - the list unit holds h+1, and results leave in order
   * - rst_core_n during a search
     - the search ends without further results; a pending start is dropped
   * - rst_ring_n during a search
     - the search continues; results still leave on the result port

Minimum reset length
--------------------

Each reset must be held low for at least 4 ``ring_clk`` periods (160 ns). Both may be
asserted together or alone, at any time. Inside the block the release is
synchronized to each domain's clock, and the ring master must wait 4 ``ring_clk``
cycles after releasing ``rst_ring_n`` before it sends a packet.

Throughput figures
------------------

Both figures are measured at the ports in ``clk_core`` cycles. The limits on them,
in the design specification (section "Throughput"), apply with ``res_ready`` held
high.

- ``search_cycles`` counts from the first cycle of the search in which ``sym_ready``
  is low for the first dematch phase to the first cycle in which ``res_valid`` is high
  with the last flag.
- ``hypothesis_cycles`` is the longest, over the hypotheses of the search, of the
  count from the first cycle of the hypothesis' own dematch phase (its own low period
  of ``sym_ready``) to the first cycle in which its result is valid.

Each dematch phase gives its own low period of ``sym_ready``, since the Viterbi phase
of the same hypothesis separates them.
