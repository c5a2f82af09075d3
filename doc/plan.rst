Chindwin-PBCH design specification
==================================

Chindwin-PBCH is the broadcast-channel blind decoder of a 130 nm modem SoC for
meters and trackers. It takes equalized PBCH resource elements (REs) for LTE-M or
NB-IoT from the demodulator, accumulates their repetitions coherently, tries every
frame-offset hypothesis, decodes each hypothesis with a tail-biting Viterbi decoder
for the K=7, rate-1/3 code and a four-path list traceback, and reports one result
per hypothesis. It is one flat block on IHP SG13G2 with seven single-port SRAMs,
timed at 137 MHz (7.30 ns). The ports, registers and result fields are in the
interface specification. This page defines the function bit by bit, the units and
their pipeline, the clocks and resets, and the floorplan.

The reference model in ``model/`` implements this page exactly, and the testbench
compares the block against it.

Standards and their terms
-------------------------

The block follows the convolutional coding chain of 3GPP TS 36.212, "Multiplexing
and channel coding", sections 5.1.1 (CRC), 5.1.3.1 (tail-biting convolutional
coding), 5.1.4.2 (rate matching for convolutionally coded channels) and 5.3.1
(broadcast channel), and the Gold sequence of 3GPP TS 36.211, "Physical channels
and modulation", section 7.2. The NB-IoT broadcast channel uses the same chain
with a 34-bit payload (TS 36.212, section 6.4.1).

.. list-table:: Standard-dependent sizes
   :header-rows: 1

   * - quantity
     - LTE-M (mode 0)
     - NB-IoT (mode 1)
   * - payload bits A
     - 24
     - 34
   * - code block length K = A + 16
     - 40
     - 50
   * - coded bits 3K (soft-bit entries used)
     - 120
     - 150
   * - rate-matched bits E per TTI
     - 1,920
     - 1,600
   * - segments S per TTI (hypotheses)
     - 4 frames
     - 8 blocks
   * - REs per segment
     - 240
     - 100
   * - rate-matched bits per segment
     - 480
     - 200
   * - antenna-port masks
     - 3 (one, two, four ports)
     - 2 (one, two ports)

Symbol unit
-----------

The symbol stream carries two kinds of beat. A subframe-start beat sets the phase
for the REs that follow, and an RE beat carries one equalized RE with its index in
the accumulation window.

Phase
~~~~~

The phase accumulator ``theta`` has 16 bits, in units of 2*pi/65536, and is 0 after
a core reset. A subframe-start beat carries the step ``delta`` in ``sym_iq[15:0]``.
If its restart flag is set, ``theta`` becomes ``delta``, otherwise ``theta`` becomes
``theta + delta`` modulo 2^16. Every RE after that beat is rotated by ``theta``.

Sine and cosine come from a quarter-wave table of 65 entries,
``SINE[i] = round(2047 * sin(pi * i / 128))`` for i = 0 to 64. The angle index is
``p = theta[15:8]``, with quadrant ``q = p[7:6]`` and ``r = p[5:0]``.

.. list-table:: Sine by quadrant
   :header-rows: 1

   * - q
     - sin(p)
   * - 0
     - SINE[r]
   * - 1
     - SINE[64 - r]
   * - 2
     - -SINE[r]
   * - 3
     - -SINE[64 - r]

The cosine is ``cos(p) = sin((p + 64) mod 256)``. Both lie in [-2047, 2047].

Rotation and rounding
~~~~~~~~~~~~~~~~~~~~~

An RE beat carries I in ``sym_iq[31:16]`` and Q in ``sym_iq[15:0]``, both signed
16-bit. With ``c = cos(p)`` and ``s = sin(p)`` the rotated RE is

- ``yI = I*c - Q*s``
- ``yQ = I*s + Q*c``

computed exactly. Each is rounded to 12 signed bits as
``z = saturate((y + 16384) >> 15)`` with an arithmetic shift and saturation to
[-2048, 2047]. A full-scale RE rotated by 45 degrees therefore saturates at 2047
instead of wrapping.

Pairing and accumulation
~~~~~~~~~~~~~~~~~~~~~~~~

The soft buffers hold 1,024 REs as two 256-word SRAMs of 64 bits, two REs a word.
RE index ``n`` (0 to 1,023) lies in word ``w = n >> 1``, in macro ``u_softbuf0`` for
``w < 256`` and ``u_softbuf1`` otherwise, at address ``w[7:0]``.

.. list-table:: Soft-buffer word
   :header-rows: 1

   * - bits
     - field
   * - [63:48]
     - I sum of the even RE (index 2w)
   * - [47:32]
     - Q sum of the even RE
   * - [31:16]
     - I sum of the odd RE (index 2w+1)
   * - [15:0]
     - Q sum of the odd RE

REs must arrive in pairs, the even index first. The unit holds the rotated even
RE, and the odd RE completes the word. The word address comes from the odd beat,
and the even half is the one held from the last even beat, whatever its index. An
even beat that follows an even beat replaces the held half.

Each completed word is either written over or added to what the buffer holds. The
overwrite flag of the last subframe-start beat decides, so the first copy of a
segment written into a reused slot clears it. An add saturates each 16-bit field to
[-32768, 32767]. An overwrite writes each 12-bit value sign-extended. Buffer
contents are not initialized by any reset, so every slot must be written over once
before it is added to.

The add is a read, a saturating add and a write of one word. The unit reads at most
one word every second cycle, so the stream can deliver one RE a cycle. A word that
is still on its way to the buffer is not read again: if an odd beat addresses the
word of the write in flight, the unit stalls ``sym_ready`` until that write is done.

Window, segments and hypotheses
-------------------------------

A window holds one coherent sum per segment, in S slots. Slot ``k`` holds REs
``k*R .. k*R + R - 1`` of the buffer, where R is 240 (LTE-M) or 100 (NB-IoT). RE
``j`` of a segment carries the rate-matched bits ``2j`` (from I) and ``2j+1`` (from
Q) of that segment.

The MIB changes every TTI, so a window that does not start on a TTI boundary holds
segments of two codewords. The start of a search gives the slot of the oldest
segment, ``oldest`` (0 to S-1). The slots in order of age are ``(oldest + i) mod S``
for i = 0 to S-1.

Hypothesis ``h`` (0 to S-1) states that slot ``k`` holds segment ``b = (k + h) mod S``
of its TTI. The oldest segment is then segment ``b0 = (oldest + h) mod S`` of its
TTI. The S - b0 oldest slots belong to the older TTI and the b0 newest to the next
one. The dematcher combines one of the two groups and leaves the other out:

- the older group when ``b0 < S/2`` (this includes ``b0 = 0``, where the window is
  one whole TTI),
- the newer group when ``b0 >= S/2``, so the newer group is taken when the two are
  equal.

The result reports which group was taken (the TTI field), so the MCU can tell which
TTI the MIB belongs to. When the groups are equal, the newer codeword is decoded and
the older one is not, since the previous window already held it in its larger
group. The two MIBs differ in the system frame number, so the TTI field matters.

Dematcher
---------

For each hypothesis the dematcher clears the soft-bit array and then walks the
rate-matched positions ``e = 0 .. E-1`` of one TTI in order, four a cycle. Position
``e`` lies in segment ``b = e div (E/S)`` at offset ``o = e mod (E/S)``, which is RE
``o >> 1`` of slot ``k = (b - h) mod S``, component I when ``o`` is even and Q when
odd. Four consecutive positions are exactly the four fields of one soft-buffer word,
so the dematcher reads one word a cycle. For a slot outside the chosen group it
reads nothing and its LLRs are 0.

LLR
~~~

For a 16-bit sum ``v`` and the configured shift ``shift`` (0 to 15),
``m = min(7, |v| >> shift)`` and the LLR is ``m`` when ``v >= 0`` and ``-m`` when
``v < 0``, so a sum of 0 or one weaker than ``2^shift`` gives 0. ``|-32768|`` is
32768. A positive LLR favours bit 0.

Descrambling
~~~~~~~~~~~~

The scrambling sequence is the Gold sequence of TS 36.211, section 7.2, with
``Nc = 1600`` and ``c_init`` equal to CELL_ID as written (0 to 511):

- ``x1(0) = 1``, ``x1(n) = 0`` for n = 1 to 30, ``x1(n+31) = x1(n+3) xor x1(n)``
- ``x2(n) = bit n of c_init`` for n = 0 to 30,
  ``x2(n+31) = x2(n+3) xor x2(n+2) xor x2(n+1) xor x2(n)``
- ``c(e) = x1(e + 1600) xor x2(e + 1600)``

Position ``e`` of the TTI is descrambled with ``c(e)``: the LLR is negated when
``c(e) = 1``. The sequence starts at position 0 for every hypothesis, since every
hypothesis walks the TTI from its first position.

Circular buffer and sub-block deinterleaver
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rate matching repeats the 3K coded bits cyclically, so position ``e`` carries rank
``n = e mod 3K`` of the circular buffer. The dematcher maps the rank to the
trellis-order index of the soft-bit array as TS 36.212, section 5.1.4.2, defines the
buffer:

- each stream ``s`` (0, 1, 2) is written into a matrix of 32 columns and
  ``rows = 2`` rows, row by row, after ``nd = 64 - K`` dummy entries (24 for LTE-M,
  14 for NB-IoT);
- the columns are read in the order ``P(c) = bitreverse5(c) xor 1``, which is the
  standard's permutation 1, 17, 9, 25, 5, 21, ... 30;
- buffer entry ``q = 64*s + 2*c + r`` (column ``c``, row ``r``) holds matrix entry
  ``y = 32*r + P(c)``; it is a dummy when ``y < nd``, otherwise it holds coded bit
  ``i = y - nd`` of stream ``s``;
- rank ``n`` is the n-th entry of the buffer that is not a dummy, in order of ``q``.

The soft-bit index of rank ``n`` is ``3*i + s``. Each LLR is added to that entry,
as the next section describes.

Flag for an empty window
~~~~~~~~~~~~~~~~~~~~~~~~

If every soft-bit entry is 0 after the walk, the hypothesis is flagged as having no
signal. All path metrics then stay equal, the traceback returns the all-zero word,
and an all-zero payload with the one-port mask passes its CRC. The list unit
therefore reports no match for a flagged hypothesis, whatever the CRC gives. A real
all-zero MIB is still found, because its soft bits are not 0. The flag and the TTI bit
travel with their hypothesis: the sequencer takes them at the dematcher's done and
copies them when the Viterbi decoder starts that hypothesis and again when the list
unit starts it, so a later dematch never overwrites them, however long the result
port stalls. Only a hypothesis whose entries are all exactly 0 is flagged. A
window whose only signal is one weak LLR can still decode to the all-zero word and
match.

Soft-bit array
--------------

The array holds 150 signed 8-bit entries, one for each coded bit of the longer code
block, in trellis order. The dematcher clears it in the cycle after the start of each
hypothesis and then sends four LLRs a cycle, each with its rank and an enable. The
read port registers the three entries of the trellis step that the Viterbi decoder
addresses in a cycle of ``step_en``, so they are valid one cycle later, and holds
them otherwise. A core reset sets every entry to 0.

Accumulate lanes
~~~~~~~~~~~~~~~~

LLR ``p`` of a cycle (p = 0 to 3) is position ``4w + p`` of the walk and goes to
lane ``p``. The four positions of a cycle are four consecutive ranks, so they always
address four different entries, and no two lanes write one entry in the same cycle.
Because 3K is 120 in LTE-M, lane ``p`` there sees only the ranks ``p, p+4, ...``
(30 ranks). In NB-IoT 3K is 150, which is 2 modulo 4, so lane ``p`` sees the ranks
of the parity of ``p`` (75 ranks). Each lane reads its entry through a select over
its own ranks in the current mode, built from 4:1 select cells, adds its LLR and
writes the sum back in the request's cycle. The map from rank to entry (previous
section) is the wiring of those selects and of the write decoders. A lane's two
selects cover 90 different entries, since 15 of its 30 LTE-M entries are also among
its 75 NB-IoT entries, and a 2:1 select by mode follows them.

The select reads one cycle early: the dematcher gives the ranks of the next cycle's
requests, and each lane registers its entry's value. The request's cycle then holds
only the add, the write select and the write. The early value is the entry's value
in the request's cycle, because one entry is revisited only 3K/4 cycles later (30 in
LTE-M, 37 or 38 in NB-IoT) and the clear lands at least three cycles before the
first request. With the select inside the one-cycle loop, the first placement of the
change missed setup by 1.56 ns on these paths (the rank registers through the
select, the add and the write select, about 7.8 ns of 7.08), so the read moved
ahead. It costs no cycle, and the write still lands where the request is, so done,
the flag and the clear keep their cycles.

An entry is written by the lane that addresses it: one lane in LTE-M and one of two
lanes in NB-IoT. For 60 entries the LTE-M lane is neither of the NB-IoT pair, so
their write select has three legs; the other 90 entries have two. Each leg is the
lane's sum ANDed with the entry's own hit from that lane in the current mode, and
the legs are ORed, so an entry that is not written sees 0 and its data pins stay
still while the lane sums change. The hits already select the sum, so the one-cycle
loop gains no path. Each entry has its own clock gate (the clock-gate wrapper, 150
gates of 8 loads), enabled by a clear or by a write to that entry, so a cycle clocks
only the entries it changes and no entry needs a hold select. A clear opens all 150
gates in either mode, and no lane hits then, so every entry loads 0, the entries
120 to 149 that LTE-M never writes included.

Array clocks
~~~~~~~~~~~~

The array has two unit gates. The array gate clocks the entry gates, the four lane
registers and the all-zero test. It opens in a cycle with ``request_next`` (the
dematcher's read stage, one cycle before each request, when the lanes read their
entries), a request or a clear, and for two drain cycles after the last request or
clear, in which the all-zero test registers the final entries. An enable made from
the requests or from ``clear | write`` alone would come one cycle late for the early
read and would close before the test has seen the last writes. The step gate clocks
the read port's register while the Viterbi decoder reads (``step_en``). Between
hypotheses the array gate passes no clock edge, and the step gate passes edges only
while the Viterbi decoder reads. Scan shift opens both gates and the entry gates
through their test enables. The entry flip-flops sit two gate levels below
``clk_core``, with the array gate's local tree between them, which the clock tree's
insertion limit of 2.7 ns must allow.

Bound without saturation
~~~~~~~~~~~~~~~~~~~~~~~~

An entry takes at most ``ceil(E / 3K)`` LLRs of one hypothesis: 16 in LTE-M
(1,920 / 120) and 11 in NB-IoT (1,600 / 150). Each LLR lies in [-7, 7], so an entry
stays within [-112, 112] in LTE-M and [-77, 77] in NB-IoT, and the plain 8-bit add
never overflows. The array has no saturation logic. An assertion checks every lane's
sum against the bound of the current mode, and the reference model raises an error
on a sum outside [-112, 112].

Order of the last writes
~~~~~~~~~~~~~~~~~~~~~~~~

A request in cycle ``t`` is in its entry in cycle ``t+1``. The walk steps through
every word of the TTI, one a cycle, and words outside the group send no request. Let
``c`` be the cycle of the TTI's last word. A request for a word follows its read by
three cycles (the read latency and the LLR register), so the last request comes in
cycle ``c+3`` at the latest, and the entry holds the sum in cycle ``c+4``. The
all-zero test of the entries is registered twice (15 groups of ten entries, then
the flag), so the flag is valid in cycle ``c+6``, where the dematcher takes it as the
no-signal flag. Done follows in cycle ``c+7``. Trellis step 0 is read only after done,
and the next clear only after the Viterbi decoder has finished reading the array
(section "Search"). No request comes between done and the next start.

Assertions hold this order in every simulation. The array checks that each request's
early read equals the entry of its rank in the request's cycle, that the entry holds
the sum in the next cycle, that each request follows a cycle of ``request_next``,
that a clear and a request never share a cycle, that every entry is 0 after a clear
and that the all-zero flag matches the entries whenever the array gate is closed. The
dematcher checks that no request comes in the two cycles before the flag is taken,
nor from then until the next start.

If a stage is ever added to the read-modify-write, done, the all-zero flag and the
next clear must be taken from the write stage, and each stage may cost one cycle a
hypothesis. Otherwise, in NB-IoT, every group ends with the word of ranks 46 to
49, 96 to 99 or 146 to 149, whose lane 0 writes entry 0, 1 or 2, the entries that
trellis step 0 reads first, and each hypothesis would decode from a stale entry. A
revisit of one entry comes 3K/4 cycles later (30 in LTE-M, 37 or 38 in NB-IoT), so
no forwarding is needed below 30 stages.

Viterbi decoder
---------------

States and branches
~~~~~~~~~~~~~~~~~~~

The state before trellis step ``k`` holds the last six input bits, bit 0 being
``c(k-1)`` and bit 5 being ``c(k-6)``. Input bit ``u = c(k)`` moves state ``o`` to
``j = ((o << 1) | u) mod 64``, so new state ``j`` has the predecessors ``a = j >> 1``
(decision 0) and ``b = (j >> 1) + 32`` (decision 1). The encoder outputs for that
branch are

``d_t = g_t[0]*u xor g_t[1]*o[0] xor ... xor g_t[6]*o[5]``

with ``g_t[l]`` bit ``6-l`` of the generators 133, 171 and 165 (octal) for t = 0, 1,
2. The soft bits of step ``k`` are entries ``3k``, ``3k+1`` and ``3k+2``. The branch
cost is ``lambda = sum over t of (d_t ? r_t : -r_t)``, in [-381, 381], and a lower
cost is better.

Add, compare and select
~~~~~~~~~~~~~~~~~~~~~~~

Path metrics have 14 bits and wrap. For new state ``j``:

- ``cand_a = pm[a] + lambda(a -> j)`` and ``cand_b = pm[b] + lambda(b -> j)``,
  modulo 2^14;
- the decision ``x`` is 1 when ``cand_b - cand_a``, read as a signed 14-bit number,
  is negative, so a tie selects ``a``;
- ``pm'[j]`` and ``tag'[j]`` are those of the selected candidate;
- the metric difference is ``delta = min(15, |cand_a - cand_b|)`` with the
  difference read as a signed 14-bit number.

Metrics of one step never spread by more than 6 * 762 = 4,572, so every difference
of two candidates lies within 2^13 and the wrapped comparison equals the true one.

Passes and tags
~~~~~~~~~~~~~~~

The decoder runs exactly three wrap-around passes of K steps over the same soft bits.
All metrics are 0 before the first pass, and each later pass starts from the
metrics that the previous one ended with. At the start of every pass each state's
start tag is set to its own index, and a selected candidate carries its tag along,
so at the end of the pass ``tag[j]`` is the state from which the survivor of ``j``
started. State ``j`` is tail-biting when ``tag[j] = j``.

Each step writes its 64 decisions and 64 four-bit differences into the decision
macros at address ``k``, bit ``j`` of each word for state ``j``. The third pass
overwrites the first two, so the list unit reads the third pass.

End states
~~~~~~~~~~

After the third pass the end states are ordered by the key (not tail-biting, metric,
index), smallest first, where metrics compare as signed 14-bit differences. The best
state is the first in that order and the second-best state the next.

The search takes the 64 end states in eight groups of eight, one group a cycle.
Each selected group is registered before it is ranked, since its metrics come
from across the whole ACS array, and the ranked halves are registered again
before they are merged into the running order. The best and second-best states
are ready about ten cycles after the last step of the third pass.

List unit
---------

Traceback
~~~~~~~~~

A traceback from state ``s`` at step K-1 walks k = K-1 down to 0. At each step the
decoded bit is ``c(k) = s[0]``, and the walk moves to
``s = (s >> 1) | (dec[k][s] << 5)``, where ``dec[k][s]`` is the decision of state
``s`` at step ``k``.

Four candidates
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - rank
     - path
   * - 0
     - traceback from the best end state
   * - 1
     - traceback from the second-best end state
   * - 2
     - rank 0 with the decision inverted at branch step ``k2``
   * - 3
     - rank 0 with the decision inverted at branch step ``k3``

Along the rank-0 path, each step ``k`` from 6 to K-1 has the difference ``delta`` of
the state that the path occupies after step ``k``. ``k2`` is the step with the
smallest difference, ties going to the larger ``k``, and ``k3`` the step with the
smallest difference among the others, by the same rule. A branch below step 6 would
change only bits that the traceback does not decode, so such steps are not
candidates. A branched path follows rank 0 from step K-1 down to its branch step,
takes the other predecessor there, and is traced back normally below it.

CRC and masks
~~~~~~~~~~~~~

The decoded word is ``c(0) .. c(K-1)``. The payload ``a(0) .. a(A-1)`` is its first A
bits, and ``c(A+i)`` is parity bit ``i``. The CRC is the CRC-16 of TS 36.212,
section 5.1.1, with the generator D^16 + D^12 + D^5 + 1, the register starting at 0
and the payload entering from ``a(0)``. Parity bit ``i`` is the coefficient of
D^(15-i) of the remainder.

.. list-table:: Antenna-port masks, parity bit 0 first
   :header-rows: 1

   * - mask
     - ports
     - bits x(0) .. x(15)
   * - 0
     - one
     - all 0
   * - 1
     - two
     - all 1
   * - 2
     - four (LTE-M only)
     - 0, 1, 0, 1, ... 0, 1

A candidate matches mask ``m`` when every received parity bit equals the computed
parity bit xor ``x(i)`` of that mask. The candidates are tried by rank, 0 to 3, and
within a rank by mask, 0 upwards. The first match gives the result. With no match,
or when the hypothesis has no signal, the result carries the rank-0 payload with
rank 0, mask 0 and the match bit clear.

Search
------

A start captures the configuration and runs the S hypotheses h = 0, 1, ... S-1 one
after another. Each hypothesis gives one result, in order, and the last result of
a search carries the last flag. The units overlap as follows.

.. list-table:: Order of unit phases
   :header-rows: 1

   * - phase
     - may begin when
   * - dematch of h
     - the start is captured (h = 0), or the Viterbi decoder has finished reading
       the soft-bit array for h-1
   * - Viterbi of h
     - the dematch of h is done, and the list unit has finished reading the
       decision macros for h-1
   * - list of h
     - the Viterbi of h is done, and the result of h-1 has left the list unit for
       the result port register

Each unit therefore owns its memory during its phase, and no two units access one
soft buffer, the soft-bit array or a decision macro in the same cycle. While the
dematcher reads the soft buffers, the accumulator takes no RE, as the interface
specification states at ``sym_ready``.

Throughput
~~~~~~~~~~

.. list-table:: Cycles of one hypothesis, 64 add-compare-select units
   :header-rows: 1

   * - phase
     - LTE-M
     - NB-IoT
   * - dematch, four positions a cycle
     - 480 + pipeline
     - 400 + pipeline
   * - Viterbi, three passes of K steps, best-state search
     - 120 + pipeline
     - 150 + pipeline
   * - list, two walks of K steps, CRC and result
     - 80 + pipeline
     - 100 + pipeline

With 32 units each trellis step takes two cycles. The limits are 800 cycles a
hypothesis and 6,500 for an eight-hypothesis search with 64 units, and 950 and
7,700 with 32. A search of S hypotheses takes about S times (dematch + Viterbi) plus
one list phase, because the dematch of h+1 runs during the list phase of h.

``search_cycles`` and ``hypothesis_cycles`` are measured at the ports, as the
interface specification defines them.

Clocks, resets and crossings
----------------------------

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - clk_core
     - ring_clk
     - scan_en
     - test_mode
   * - func
     - 7.30 ns
     - 40 ns
     - 0
     - 0
   * - shift
     - 40 ns
     - 40 ns
     - 1
     - 1

The ring station and its registers are on ``ring_clk``, everything else on
``clk_core``. The two clocks are asynchronous.

Resets
~~~~~~

``rst_core_n`` and ``rst_ring_n`` are active low, asserted asynchronously and
released through a two-stage ``reset_sync`` in their own domain. Each reset is also
passed, after its own synchronizer, into the other domain through a ``sync_2ff``
clocked there, and that copy clears the other domain's end of the crossing
synchronously. In ``test_mode``
each reset synchronizer passes its reset input straight through.

.. list-table:: What each reset alone does
   :header-rows: 1

   * - reset
     - its own domain
     - the other domain
   * - rst_core_n
     - aborts the search, empties every pipeline, clears the port slices
       (``sym_ready`` and ``res_valid`` low), the phase and the overwrite flag, and
       sets every soft-bit entry to 0 and the all-zero flag to 1; soft-buffer and
       decision contents are kept but are not valid
     - the ring station drops a pending start, shows the core in reset in STATUS
       and refuses writes of CTRL, CONFIG and CELL_ID with the error bit
   * - rst_ring_n
     - clears every register of the station, drops a pending start that the core
       has not yet captured and forwards nothing; beats after the release are
       discarded until an idle cycle; a start that the core captures before the
       reset reaches it runs in full with the written configuration, and STATUS[0]
       shows it
     - a running search continues with the configuration it captured; the core
       clears its acknowledge and starts nothing new until the station raises a
       new start

Each reset must be held low for at least 4 ``ring_clk`` periods (160 ns), which
covers the two synchronizer stages of the slower clock in both domains with a cycle
to spare. The internal release comes at the second rising edge of the reset's own
clock after the pin rises, or the third when the first stage resolves late. The ring
master must leave ``ring_in_valid`` low for at least 4 ``ring_clk`` cycles after it
releases ``rst_ring_n``, so that the station samples one idle cycle after its
release in either case. A packet that starts
earlier, or that follows no idle cycle after the release, is discarded whole.

Start handshake
~~~~~~~~~~~~~~~

A start is a four-phase request and acknowledge pair through ``sync_2ff`` in each
direction. An accepted START write copies CONFIG and CELL_ID into shadow registers
that have no reset, and raises the request. The core samples the shadow registers
only when it sees the request, and only while it is idle, so the configuration is
stable whenever the core reads it, even if ``rst_ring_n`` falls during the transfer.
The core raises the acknowledge when it captures the start. The station lowers the
request when it sees the acknowledge, and the core lowers the acknowledge when it
sees the request low. A start is pending from the accepted write until the station
sees the acknowledge low again, and START and configuration writes are refused
while it is pending.

The core's busy level crosses to the ring domain through ``sync_2ff`` for the
STATUS register.

Clock gating
~~~~~~~~~~~~

Each unit on ``clk_core`` has its own ``clock_gate`` cells (sg13g2_slgcp_1, test
enable on ``scan_en``), and the ring station has one on ``ring_clk``. No gate is
shared between units. The kit's flip-flops have no enable, so a register that holds
its value would otherwise need a multiplexer on every bit.

.. list-table::
   :header-rows: 1

   * - unit
     - gate
     - enable
     - clocks
   * - u_symbol
     - ``u_gate``
     - a beat, a skid entry, a pipeline stage, a slot or a write in flight, the
       dematcher's hold or read
     - accumulator and soft-buffer access
   * - u_symbol
     - ``u_pipeline_gate``
     - the rotation pipeline moves
     - rotation pipeline
   * - u_symbol
     - ``g_skid[k].u_gate`` (3)
     - a port beat written to entry k
     - skid entry k
   * - u_dematch
     - ``u_gate``
     - start or busy
     - the whole dematcher
   * - u_softbits
     - ``u_array_gate``
     - ``request_next``, a request, the clear, two drain cycles
     - entry gates, lane registers, all-zero test
   * - u_softbits
     - ``g_entry[j].u_gate`` (150), behind ``u_array_gate``
     - a write to entry j or the clear
     - entry j
   * - u_softbits
     - ``u_step_gate``
     - ``step_en`` (the Viterbi decoder reads)
     - step read register
   * - u_viterbi
     - ``u_gate``
     - start or active
     - pipeline, branch metrics, the units' flag copies
   * - u_viterbi
     - metric, tag and write gates
     - an ACS result or a clear of that half
     - metric, tag and decision write registers
   * - u_viterbi
     - ``u_ranking_gate``
     - a merge result
     - best-state search
   * - u_list
     - ``u_gate``
     - start, a decision write or running
     - traceback datapath
   * - u_ring
     - ``u_gate``
     - a ring word or register access
     - ring station registers

The symbol unit gates its rotation pipeline apart from its accumulator, because a
stall of either must not hold the other. The entry gates are the block's only gates
behind another gate. The stream and result port registers, the skid buffer's
pointers, the crossing receivers, the reset synchronizers, the sequencer and the
Viterbi decoder's sequencing registers are on ungated clocks. No gate's enable
depends only on registers behind that gate, so every gated unit can be woken from an
ungated register.

Scan
~~~~

Full scan uses eight chains: chain 0 holds the ``ring_clk`` flip-flops and chains 1
to 7 the ``clk_core`` flip-flops, balanced, so no chain changes clock. No chain ends
on a synchronizer's first stage. ``scan_en`` and ``test_mode`` drive the clock gates
and reset synchronizers in the RTL, and ``scan_in`` and ``scan_out`` are connected at
scan insertion.

Units
-----

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - function
   * - u_symbol
     - pbch_symbol
     - port slice and skid buffer, phase, rotation, pairing, soft-buffer access and
       arbitration
   * - u_dematch
     - pbch_dematch, pbch_gold
     - soft-buffer reads, LLRs, descrambling, ranks, no-signal flag
   * - u_softbits
     - pbch_softbits
     - 150 entries of 8 bits, four accumulate lanes with the rank-to-entry map,
       a read port of three entries
   * - u_viterbi
     - pbch_viterbi, pbch_bmu, pbch_acs
     - branch metrics, ACS_UNITS add-compare-select units, passes, decision writes,
       best-state search
   * - u_list
     - pbch_list, pbch_crc16
     - decision macro ports, traceback of four paths, CRC, result port
   * - u_ring
     - pbch_ring
     - ring station and registers
   * - u_cdc
     - pbch_cdc
     - start handshake and crossing of status
   * - u_seq
     - pbch_seq
     - hypothesis sequencer
   * - u_softbuf0, u_softbuf1
     - sram_256x64
     - soft buffers
   * - u_decision0 to u_decision4
     - sram_64x64
     - decisions and metric differences

Every SRAM's read data is registered in the cycle it leaves the macro, so a read
issued at one edge is available from a register after the second edge. The BIST
ports are tied inactive and ``A_DLY`` is tied to 1.

Floorplan
---------

The die is a 3.5:1 rectangle between the demodulator (south) and the protocol
MCU (north). The core is sized for 47% utilization, counting all instance area
with the macros over the core area. The outline is derived once, at an RTL freeze,
from the synthesized netlist after scan replacement, synthesis buffers removed and
tie cells split (the instance area that the floorplan stage prints), and is then
fixed as figures in ``flow/outline.tcl``. The floorplan check holds the placed and
the final design to these figures to the database unit and reports the utilization,
so a change of the netlist's area shows as a utilization outside 47% +- 3, not as a
new outline. Release 1.1's figures come from its frozen netlist. Release 1.0 and
1.0.1 had a die of 3,274.08 um by 933.66 um (3.057 mm2) for 1,393,201 um2 of
instances.

.. list-table:: Derived sizes (release 1.1)
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - instance area
     - 1,298,794 um2
     - 0.860 mm2 of cells and 0.439 mm2 of memories (two of 93,180.5 um2, five
       of 50,489.1 um2)
   * - core area
     - 2.764 mm2
     - 1,298,794 / 0.47
   * - core
     - 3,137.76 um by 880.74 um
     - a die of 3.5:1 with the margins below gives a core 878.8 um high, which
       rounds to 233 rows of 3.78 um; the width for 47% is 3,137.6 um, which
       rounds to 6,537 sites of 0.48 um (47.00%)
   * - die
     - 3,157.92 um by 903.42 um, 2.853 mm2
     - core plus 10.08 um east and west and 11.34 um north and south, aspect 3.496
   * - north and south rows
     - 118.78 um (soft buffers) and 64.36 um (decision memories)
     - memory heights, flush with the core edges
   * - band between the rows
     - 643.2 um (west), 752.0 um (middle), 627.7 um (under the stack)
     - core height less the rows, and the 60 um channel of the stack
   * - east end
     - 160 um past ``u_decision0``, ``u_decision4`` and ``u_decision3``
     - room for the 50 result pins and the stack channel's east mouth
   * - channels between memories
     - north 312.2 um and 312.2 um; south 140.0 um and 484.3 um
     - the rest of each row's width, the south channels holding the symbol
       pins and the clock pins
   * - ACS region
     - 1,000 um by 678.0 um, centred between ``u_decision1`` and ``u_decision2``
     - the ACS units with their metric, tag, end-state and decision write
       registers, grown north and south until they fill at most half of it
       (``flow/floorplan.tcl``)

In release 1.0.1 the east end past the stack held almost no logic over 380 um:
the placer keeps the list unit under ``u_decision0`` and beside the stack, and
only the routes that leave the stack channel eastward and the result pins used the
strip. Release 1.1 gives it no spare width. The stack and ``u_decision3`` stand
160 um from the core's east edge, which holds the result pins and keeps an east
mouth for the channel, whose west mouth carried the worst horizontal gcell edges
in release 1.0.1. The width saved goes to the channels between the memories.

.. list-table:: Outline (release 1.1; um)
   :header-rows: 1

   * - item
     - figures
   * - die
     - 0 0 to 3,157.92 903.42 (aspect 3.496)
   * - core
     - 10.08 11.34 to 3,147.84 892.08 (margins 10.08 um east and west, 11.34 um
       north and south, on the site and row grid)
   * - north row, R0
     - u_softbuf0 at 10.08 773.30; u_decision1 at 1,106.72 827.72;
       u_decision4 at 2,203.36 827.72; u_decision0 at 2,203.36 703.36
   * - south row, MX
     - u_softbuf1 at 10.08 11.34; u_decision2 at 934.56 11.34;
       u_decision3 at 2,203.36 11.34
   * - pins
     - sym_* bottom 804.56 to 924.56; clk_core, rst_core_n bottom 1,729.04 to
       2,089.28; res_* top 2,997.84 to 3,137.76; ring, scan and test ports left
       140.12 to 763.30

The channel of the stack, between ``u_decision4`` and ``u_decision0`` (x 2,203.36
to 2,987.84 um, y 767.72 to 827.72 um in release 1.1), has about 40 um of rows
inside the macros' halos, and every route of ``u_decision4``'s pins leaves through it.
In the run that signed off release 1.0, its whole rows (29,650 um2) were 80%
full after the global routing stage, 15,200 um2 of that with list-unit cells
other than its read selects (its CRC, payload and slot registers), and the
nets of the cells in the channel crossed any vertical cut of it 100 to 165
times (``flow/gcell_usage.tcl`` and a probe of the nets' spans). Its horizontal gcells overflowed
by one track during the global routes, and on another build of the same commit
the antenna stage's route kept the overflow and detailed routing refused the
guides. From release 1.0.1 a partial placement blockage lets global placement
fill at most half of the channel's sites; it is removed after global
placement, since the detailed placer and the tree builder read it as a full
blockage. Every global route of the flow stops its stage when it ends with
overflow.

The macros are 784 um strips with their pins on one long edge, so they form a north
row (orientation R0) and a south row (MX) with the pin edges facing the logic band
between them. ``u_decision4`` stands behind ``u_decision0`` against the north edge,
with a logic channel between them for its write registers.

.. list-table:: Macro rows
   :header-rows: 1

   * - place
     - west
     - middle
     - east
   * - north edge, R0
     - u_softbuf0
     - u_decision1
     - u_decision4, channel, then u_decision0 below it
   * - band
     - ring station, symbol unit, dematcher, soft-bit array, branch metrics
     - ACS array region
     - list unit below u_decision0, next to the result pins
   * - south edge, MX
     - u_softbuf1, then the symbol pins
     - u_decision2
     - u_decision3, then the 160 um east end

.. list-table:: Pins
   :header-rows: 1

   * - pins
     - edge
   * - sym_*
     - south, between u_softbuf1 and u_decision2, in the western third
   * - res_*
     - north, over the 160 um east end past the stack
   * - ring_*, rst_ring_n, ring_clk, scan_*, test_mode
     - west, between the two soft buffers
   * - clk_core, rst_core_n
     - south, in the channel between u_decision2 and u_decision3

``clk_core`` enters on the south edge in the channel east of ``u_decision2``, so the
farthest register is about 2.5 mm away. The tree is a buffered trunk along the
middle of the band on Metal4 and Metal5 at double width and spacing, with at most
eight loads a buffer, within the 2.7 ns insertion-delay limit.

The block grid uses Metal1 followpins, vertical TopMetal1 stripes (the block's
supply pins) and horizontal Metal5 stripes that cross each SRAM's Metal4 supply
pins. TopMetal2 is left to the chip grid. Signals route on Metal2 to Metal5. A band
of about 32 um of Metal5 over the middle of each south-row macro carries no stripe
and no base routing, for the east-pin revision.

The drop analysis assumes a chip grid of horizontal TopMetal2 stripes 2.2 um wide,
in VDD and VSS pairs 4.4 um apart every 75.6 um from y = 13.6 um, the kit's own
chip-grid pitch. The block is fed where each such stripe crosses a TopMetal1 stripe
of its net, which gives 559 feed points on VDD and 516 on VSS. If your chip grid
differs, run ``make power-sources`` with its figures in ``flow/power_sources.tcl``
and repeat the analysis.
