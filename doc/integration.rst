Integration notes
=================

These notes tell you how to connect Chindwin-PBCH at chip level and how the
protocol MCU runs a search. The port and register details are in the interface
specification.

Connecting the block
--------------------

The block sits between the demodulator (south) and the protocol MCU (north). The
symbol stream enters on the south edge in the western third, the result leaves on
the north edge at the east end, and the control ring, its clock and reset and the
scan controls enter on the west edge. ``clk_core`` and ``rst_core_n`` enter on the
south edge in the channel east of the middle macro.

The supplies ``VDD`` and ``VSS`` are block pins on TopMetal1 stripes. Connect them
from your TopMetal2 grid where its stripes cross the block's stripes. The block's
own static drop is budgeted at part of the 3% limit, and the chip level owns the
rest.

Every input is timed against the budget of the specification: the symbol inputs
arrive within 40% of the ``clk_core`` period, the result outputs are ready at 35%,
and the ring ports use 40% of the ring period. Drive the inputs with a buffer of at
least the strength of sg13g2_buf_2.

Resets and the ring
-------------------

Hold ``rst_core_n`` and ``rst_ring_n`` low for at least 160 ns (4 ``ring_clk``
periods). You can assert them together or alone at any time. After you release
``rst_ring_n``, keep ``ring_in_valid`` low for at least 4 ``ring_clk`` cycles
before the first packet. The station discards beats until it has seen an idle
cycle, so a packet sent earlier is lost, not misread.

Every packet is four beats on consecutive cycles, followed by at least one idle
cycle. A station acts only on a complete packet. If a reset cuts a packet, the
packet is discarded whole by this station and by the next, and you must send it
again. Responses return on ``ring_out`` with the register value after the access.

Running a search
----------------

1. Stream the REs of each segment into its slot, with a subframe-start beat before
   each subframe that sets the phase step. Set the overwrite flag on the subframe
   that brings the first copy of a segment into a reused slot.
2. Write CONFIG (mode, oldest slot, LLR shift) and CELL_ID, then write 1 to CTRL.
3. Read one result per hypothesis from the result port. The last result of the
   search carries the last flag.

A START or configuration write is refused, and STATUS[1] is set, while the core is
in reset or a start is pending. Check STATUS[1] after each write sequence and
clear it by writing 1.

The LLR shift should make the typical accumulated sum of one segment about 8 to
16 times 2^shift, so that LLRs use their range without clipping most of them. With
N repetitions of REs of amplitude a after rotation and rounding (a is about one
sixteenth of the input amplitude), a shift near log2(N * a / 8) serves.

While the dematcher reads the soft buffers, ``sym_ready`` is low, so the stream
pauses for about 400 to 480 cycles per hypothesis. Start a search after the last RE
of the window has been taken.

Reading the result
------------------

A result with the match bit set carries the payload that passed its CRC, the mask
that names the number of antenna ports, and the TTI bit that tells whether the
payload belongs to the older or the newer TTI of the window. A result with the
no-signal bit set means that the window gave no soft information under that
hypothesis, and you should not use its payload.
