..
   ==========================================================================
   spec.rst
   Specification of the HCCC decoder macro
   ==========================================================================

=====================================
HCCC Decoder Macro: Specification
=====================================

1 Design
========

The macro ``hccc_decoder`` decodes the rate-1/4 hybrid concatenated
convolutional code (HCCC) at 125 MHz on IHP SG13G2, and the same layout
serves the 120 MHz grade (section 6.4). It is hardened as one flat hard macro with six SRAM macros, and four identical instances are
abutted in a row in the receiver. Each instance decodes the frames whose tag
matches its own, passes every other LLR transfer east, and merges its decoded
bytes into the decoded-bit chain, which also runs west to east.

Configuration and status are reached over AXI4-Lite on ``s_axi_aclk``, which
the top divides from the core clock ``clk`` by two. Ports, registers and the
outcome of every conflict at the ports are given in the Interface
Specification. This document gives the code, the decoding arithmetic that
the reference model and the RTL share bit for bit, the units, the memory
maps, clocks and resets, and the floorplan.

Positive LLRs favour bit 0 everywhere in the design.

2 Code
======

2.1 Constituent codes
---------------------

All three constituent codes use the 4-state recursive encoder with feedback
1 + D + D^2 (octal 7). The state is the pair (r1, r2) of the last two
feedback bits, numbered s = 2 r1 + r2. For input bit b the encoder computes
the table below.

===================  ======================================
Quantity             Value
===================  ======================================
Feedback bit a       b XOR r1 XOR r2
Parity p (octal 5)   a XOR r2
Next state           (a, r1), that is 2 a + r1
===================  ======================================

Outer codes A and B are systematic and send (b, p) for each input bit. The
inner code sends only p, so it has rate 1. Every trellis starts in state 0
and is left unterminated.

2.2 Interleavers
----------------

An interleaver of length N with coefficients (f1, f2) is the quadratic
permutation polynomial pi(x) = (f1 x + f2 x^2) mod N, and its output at x is
its input at pi(x). pi1 has N = K and pi2 has N = 2K. The hardware computes
the sequence by pi(x + 1) = pi(x) + d(x) and d(x + 1) = d(x) + 2 f2, both
mod N, with pi(0) = 0 and d(0) = f1 + f2 mod N.

A pair (f1, f2) is a permutation of N = 64 B (B = K/64 from 4 to 16) exactly
when f1 is odd and shares no odd prime with B, f2 is even and divisible by
every odd prime of B, and both are below N. The same holds for N = 128 B.

2.3 Encoding
------------

For information bits u[0..K-1], code A encodes u in natural order and gives
parity pA. Code B encodes u[pi1(j)] at step j and gives parity pB. Its
output sequence c is in block order, with c[j] = u[pi1(j)] and c[K + j] =
pB[j]. The inner encoder takes c[pi2(i)] at step i and gives y[i], for i
from 0 to 2K - 1. The channel carries u, pA and y, which is four values per
information bit.

Block order is needed because every QPP of even length keeps the parity of
its index. With B's bits interleaved in c, the inner code would see B's
systematic bits only at even steps and its parity bits only at odd steps.
The model shows that such a code fails to converge on about a third of
K = 1,024 frames at 4 dB, where block order decodes every frame tried.

3 Decoding
==========

3.1 Schedule
------------

An iteration is phase 1, in which SISO A (K steps) and the inner SISO (2K
steps) run together, followed by phase 2, in which SISO B runs (K steps). A
frame with ITERATIONS = I runs I phases 1 and I - 1 phases 2, because the
last iteration ends after its phase 1. In the first phase 1 every a priori
input is 0. Hard decisions come from SISO A in the last phase 1.

3.2 Formats
-----------

=====================  ========  =====================================
Quantity               Bits      Range
=====================  ========  =====================================
Channel LLR            6         -32 to +31, two's complement
Extrinsic              7         -64 to +63, saturating
State metric           10        modulo 1024, two's complement
=====================  ========  =====================================

sat7(x) clamps x to -64 to +63. scale(x) = x - (x >>> 2), where >>> is the
arithmetic shift, so scale(-5) = -5 - (-2) = -3 and scale(5) = 5 - 1 = 4.

3.3 Branch metrics
------------------

Each SISO step has one LLR for each bit of the trellis branch: L_b for the
input bit and L_p for the output bit. A branch with input bit b and output
bit p has the metric below, so only bits of value 0 contribute.

    gamma(b, p) = (b == 0 ? L_b : 0) + (p == 0 ? L_p : 0)

=========  ==========================================  ===========================
SISO       L_b                                          L_p
=========  ==========================================  ===========================
A          Lsys[x] + BA[x] (8 bits, -96 to +94)         LpA[x]
Inner      BI[pi2(i)]                                   Ly[i]
B          AB[pi1(j)] + IB[j] (8 bits, -128 to +126)    IB[K + j]
=========  ==========================================  ===========================

Lsys, LpA and Ly are channel LLRs. AB, BA, BI and IB are the stored
extrinsic regions of section 5.3, each indexed as the region is ordered.

3.4 Recursions
--------------

State metrics are 10-bit values modulo 1024. The modulo maximum of two
metrics m1 and m2 is m1 when (m1 - m2) mod 1024, read as a signed 10-bit
number, is zero or more, and m2 otherwise. Every compare in the design takes
a pair whose true difference is below 512 in magnitude, which the reference
model checks (section 3.7), so the modulo maximum equals the true maximum.

For a block of N steps numbered 0 to N - 1, with branch metric
gamma_k(s, s') for the branch from state s at step k to state s':

- Forward: alpha_0 = (0, -128, -128, -128), and alpha_{k+1}(s') is the
  modulo maximum over the two branches into s' of alpha_k(s) +
  gamma_k(s, s').
- Backward: beta_k(s) is the modulo maximum over the two branches out of s
  of beta_{k+1}(s') + gamma_k(s, s').

The window length W is the parameter ``WINDOW``. The block is cut into
windows of W steps, window n holding steps nW to nW + W - 1, and the last
window may be shorter. The backward metrics used for window n start from a
training recursion. It begins with beta = (0, 0, 0, 0) at step
min((n + 2) W, N), runs backward over window n + 1, and gives beta at step
(n + 1) W. When (n + 1) W is N or more, beta at step N is (0, 0, 0, 0). The
recursion then continues backward through window n from that value. Every
beta at a step of N or more is (0, 0, 0, 0).

3.5 Outputs
-----------

At step k the output stage first makes the metrics relative to state 0, as
signed integers:

    a(s) = signed10(alpha_k(s) - alpha_k(0)),
    b(s') = signed10(beta_{k+1}(s') - beta_{k+1}(0))

For a set S of branches with a chosen partial branch metric g,
M(S, g) = max over (s, s') in S of a(s) + g(s, s') + b(s'). The arithmetic
from here on is exact, 14 bits wide. The differences used are:

- Delta_b = M(b = 0, gamma_p) - M(b = 1, gamma_p), with gamma_p = (p == 0 ?
  L_p : 0), for the input bit.
- Delta_p = M(p = 0, gamma_b) - M(p = 1, gamma_b), with gamma_b = (b == 0 ?
  L_b : 0), for the output bit (SISO B only).

The a posteriori LLR of the input bit is L_b + Delta_b, and that of B's
parity bit is IB[K + j] + Delta_p. Each output removes only what its reader
already holds, before scaling and saturation:

=========  ===============  ==============================  ===================================
SISO       Output           Value before scaling            Stored
=========  ===============  ==============================  ===================================
A          AB[x]            Lsys[x] + Delta_b               sat7(scale(.))
A          hard bit u[x]    1 when Lsys + BA + Delta_b < 0  bit
Inner      IB[pi2(i)]       Delta_b                         sat7(.)
B          BA[pi1(j)]       IB[j] + Delta_b                 sat7(scale(.))
B          BI[j]            AB[pi1(j)] + Delta_b            sat7(scale(.))
B          BI[K + j]        Delta_p                         sat7(scale(.))
=========  ===============  ==============================  ===================================

So A sends its a posteriori value less BA, B sends its a posteriori value
less AB to A and less the matching IB value to the inner SISO, and the inner
SISO sends its a posteriori value less BI.

3.6 Reference model
-------------------

The model in ``model/`` implements sections 2 and 3 in Python, with W as a
parameter, and writes the bench's frames and expected bytes into
``tests/cases/``. Its channel is seeded AWGN on BPSK (bit 0 sent as +1),
quantised to 6 bits as given in the model.

3.7 Metric bounds
-----------------

The model records the largest true difference that any modulo compare takes,
and the largest spread of alpha and beta, over random and corner inputs
(every LLR at its extreme, alternating and constant sequences) for all three
SISOs. The design needs both below 512. The check over 400,000 steps for
each SISO, and an exhaustive search of every metric vector reachable with
extreme inputs, gave the figures below.

=========  ===================  ==============  ==============
SISO       Largest compare      Alpha spread    Beta spread
=========  ===================  ==============  ==============
A          320                  192             192
Inner      256                  160             159
B          511                  319             319
=========  ===================  ==============  ==============

B reaches 511 with no margin, so any widening of B's branch metric inputs
would break the modulo compare. The output arithmetic never exceeds 762 in
magnitude.

4 Units
=======

4.1 Units and estimated size
----------------------------

Each unit is one module in its own file. The estimates were made at
WINDOW = 16, before synthesis.

=====================  =======================================================  =========
Module                 Function                                                 Est. cells
=====================  =======================================================  =========
hccc_llr_chain         West skid buffer, tag filter, east skid buffer           400
hccc_dec_chain         West skid buffer, merge of own bytes, east skid buffer   250
hccc_llr_loader        Frame opening, descriptor, packing of 60-bit words       700
hccc_channel_store     Two 1P SRAMs, reads and unpacking for A and inner        1,200
hccc_siso_a            Outer max-log-MAP, extrinsic and hard decision           6,600
hccc_siso_inner        Inner max-log-MAP over 2K steps                          5,500
hccc_siso_b            Outer max-log-MAP with three extrinsic outputs           7,500
hccc_ext_access        QPP and natural address generators, bank routing, FIFOs  3,000
hccc_ext_bank (x4)     2P SRAM wrapper with pin-side registers                  600
hccc_scheduler         Buffers, frame descriptors, phases, iteration count      500
hccc_hard_out          Byte packing and a 16-byte FIFO                          600
hccc_axi_regs          AXI4-Lite slave, registers, core-domain status           1,200
Wrappers               hccc_sram_1p, hccc_sram_2p, hccc_clock_gate,             100
                       hccc_reset_sync
=====================  =======================================================  =========

4.2 SISOs
---------

Each SISO takes one trellis step per advancing cycle in natural step order,
keeps its window inputs in flip-flops, and emits its outputs in natural step
order after a fixed number of advancing cycles L = 4W + 7, within the limit
of 4W + 16.

WINDOW is 12. Synthesis of the whole macro gave 29,355 cells at WINDOW = 12,
31,938 at 16 and 41,121 at 24, and placement at 12 and 16 held 32,319 and
35,463 instances, so 12 comes nearest the planned 32,000 placed cells. The
model fails 8 of 12 frames at 2.5 dB with W = 12 against 6 of 12 with
W = 16, and none of either at 3 dB. The
add-compare-select recursion closes in one cycle. Branch metrics and the
output stage are pipelined around it.

A SISO advances as a whole. Its pipeline is a chain of registers behind its
own clock gate, enabled in a cycle only when it can take an input step (or is
flushing after the last one) and every output stream has room for one entry:

    advance = busy & (in_valid | flushing) & out_ready

In an advancing cycle it pops one step from every input stream (``in_take``,
not while flushing) and, once the pipeline is full, pushes one entry into
every output stream (``out_valid``). A frozen SISO loses nothing, and every
output is bound to its step by position, not by time. After ``start`` it
takes exactly N steps and emits exactly N outputs, then drops ``busy``.

The SISO interfaces are listed below. All are in the core domain, with the
synchronous active-high ``reset``.

===============  =====  =====================================================
Signal           Dir    Meaning
===============  =====  =====================================================
start            in     One-cycle pulse while idle: begin a block
length[11:0]     in     N, sampled at ``start``
busy             out    From ``start`` until the last output is pushed
in_valid         in     Every input stream holds a step
in_take          out    Pop one step from every input stream
out_ready        in     Every output stream can take one entry this cycle
out_valid        out    Push one entry into every output stream
scan_en          in     Test enable of the SISO's clock gate
===============  =====  =====================================================

========================  ==================================================
SISO                      Step inputs and outputs
========================  ==================================================
hccc_siso_a               in: sys_llr[5:0], par_llr[5:0], apriori[6:0];
                          out: ext[6:0], hard
hccc_siso_inner           in: chan_llr[5:0], apriori[6:0]; out: ext[6:0]
hccc_siso_b               in: apriori_u[6:0] (AB), apriori_cs[6:0] (IB[j]),
                          apriori_cp[6:0] (IB[K+j]); out: ext_a[6:0] (BA),
                          ext_cs[6:0] (BI[j]), ext_cp[6:0] (BI[K+j])
========================  ==================================================

4.3 Extrinsic access
--------------------

``hccc_ext_access`` holds the address generators, routes each bank port to
the stream that owns it in the running phase, and turns word accesses into
the SISOs' entry streams. It is started by the scheduler for each phase with
the phase, K, the frame's coefficients and ``zero_apriori``. In a phase with
``zero_apriori`` it serves A's and the inner SISO's a priori streams as
zeros without reading the banks. It reports ``idle`` when no read or write is
pending and every post FIFO and bank write register is empty.

==============================  ===============================================
Stream                          Source and order
==============================  ===============================================
A a priori (phase 1)            BA, natural, 4-word prefetch FIFO
A extrinsic (phase 1)           AB, natural, whole words through a post FIFO
Inner a priori (phase 1)        BI at pi2(i), one entry a cycle, return FIFO
Inner extrinsic (phase 1)       IB at pi2(i), masked lane write
B a priori AB (phase 2)         AB at pi1(j), one entry a cycle, return FIFO
B a priori IB (phase 2)         IB[j] and IB[K+j], natural, two prefetch FIFOs
B extrinsic to A (phase 2)      BA at pi1(j), masked lane write
B extrinsic to inner (phase 2)  BI[j] and BI[K+j], natural, two post FIFOs
==============================  ===============================================

Each stream's interface is a FIFO head: ``*_valid`` with data and a
``*_take`` pop for a priori streams, and ``*_ready`` with a ``*_push`` for
extrinsic streams. The read side of each interleaved stream issues a read
only when its return FIFO has room for it and every read in flight, so a
frozen SISO loses nothing.

The write address of an interleaved extrinsic comes from a second generator
of the same permutation, which advances once for each entry pushed, so it is
bound to the data and not to time.

The interleaved read address is not registered between the generator and the
SRAM. It goes from the generator register through the bank multiplexer to
the SRAM pins in one cycle. The SRAM samples it at edge 1, the DOUT register
in ``hccc_ext_bank`` takes the word at edge 2, the lane select in the return
path registers it at edge 3, and the return FIFO holds it at edge 4. An
assertion in ``hccc_ext_access`` checks that every interleaved read returns
exactly 4 cycles after it is issued.

4.4 Channel store, loader and chains
------------------------------------

``hccc_llr_chain`` has a west stage and an east stage. The west stage holds
the west register with its skid register and the tag filter, and the east
stage holds the east register with a skid register of its own. A transfer
moves from the west register to the east register only while the east skid
register is empty, so that register is also the room indication for the west
stage. The west ports and the west-stage registers therefore depend on no
east port, and the ready input drives only east-stage registers. Each stage
can be placed at its own edge, and the crossing between them is register to
register. The pass-through is 2 cycles, because the east skid register
fills only after the east side has stalled.

``hccc_llr_loader`` opens frames, takes the frame's configuration, and packs
transfers into 60-bit words for ``hccc_channel_store``, which owns the two
single-port SRAMs and serves SISO A's (u, pA) stream and the inner SISO's y
stream from the buffer being decoded. ``hccc_dec_chain`` has the same two
stages, and a passing byte enters its east stage by the same rule. The chain
merges the own bytes of ``hccc_hard_out`` into its east stage and gives
passing bytes priority. An own byte is taken from the hard-output FIFO only
while the west register and the east skid register are empty and the east
register is free, that is empty or with its byte leaving in that cycle. It
therefore does not enter the skid register, where it could hold up a passing
byte accepted while the east port is stalled. Because the take depends on
``dec_out_ready`` in the same cycle, that ready input also drives the read
side of the FIFO.

4.5 Scheduler
-------------

``hccc_scheduler`` keeps the state of both channel buffers (free, loading,
full, decoding), a frame descriptor for each (K, ITERATIONS, pi1, pi2, tag),
and the order in which full buffers are decoded. For a full buffer it runs
the phases of section 3.1. A phase starts once the previous one has ended,
which means that every SISO of that phase has dropped ``busy`` and the
extrinsic access unit is idle, so the next phase never reads an entry that
is still on its way to a bank. The buffer is released when its last phase 1
has ended.

STATUS.DECODING is 1 while either buffer is in its decoding state, from the
decoding start until the buffer is released. STATUS.FULL_BUFFERS counts the
buffers that are full or decoding, so FRAME_OPEN + FULL_BUFFERS never
exceeds 2. Neither waits for the decoded bytes to leave the east edge.
``hccc_axi_regs`` registers both, and counts FRAMES when the last byte of an
own frame has left.

4.6 Registers
-------------

``hccc_axi_regs`` holds the AXI4-Lite slave, the staged and committed sets
and the core-domain status. Every address, data and strobe input is
registered, and the address decode, the field checks, the odd factors of the
coefficients and the staging work from those registers. Only the ready and
response-valid registers take logic from the ports. A ready register sees
its valids and a decode of whether the address names a core-domain register,
which must wait out a core reset, and ``s_axi_bready`` and ``s_axi_rready``
are the load enables of the response registers.

A request is taken at the edge after its ready rises, with the address and
data registered at the edge that raised ready. AXI4-Lite holds them stable
until the handshake, so the registered copy is the request, and the response
follows in the cycle after acceptance. The APPLY check is a register that
follows the staged set one cycle after each staged write.

5 Memories
==========

5.1 Macros
----------

The six SRAMs are the kit's macros, each behind a wrapper that ties the BIST
inputs to 0 and ``A_DLY``/``B_DLY`` to 1.

=========  ===============================  ===================  ==========================
Instance   Macro                            Size (um)            Use
=========  ===============================  ===================  ==========================
C0, C1     RM_IHPSG13_1P_512x64_c2_bm_bist  784.48 x 191.34      Channel LLRs, ping-pong
E0 to E3   RM_IHPSG13_2P_512x32_c2_bm_bist  685.49 x 219.77      Extrinsics, banks 0 to 3
=========  ===============================  ===================  ==========================

5.2 Channel buffers
-------------------

A channel buffer holds one frame. Transfer x carries u[x], pA[x], y[2x] and
y[2x+1]. Word w (0 to 204) holds the pairs of x = 5w to 5w + 4, and word
256 + w holds y[10w] to y[10w + 9].

==============  ====================  ==========================================
Words           Field                 Bits
==============  ====================  ==========================================
0 to 204        u[5w + q]             12q + 5 to 12q, for q = 0 to 4
0 to 204        pA[5w + q]            12q + 11 to 12q + 6
256 to 460      y[10w + q]            6q + 5 to 6q, for q = 0 to 9
both            unused                63 to 60, written 0
==============  ====================  ==========================================

The loader writes both words of a group once its fifth transfer (or the
frame's last) has arrived. The decoder reads about 0.3 words a cycle from the
other buffer.

5.3 Extrinsic store
-------------------

The store holds four regions of 7-bit entries, four to a 32-bit word, in two
bank pairs. Entry e of a region is in word base + (e >> 2), lane e & 3, and
lane l occupies bits 8l + 6 to 8l (bit 8l + 7 is written 0). Within a pair,
bank = pair x 2 + (word bit 0) and row = word >> 1.

==============================  ==============  ==========  ===================  ==================
Region                          Pair (banks)    Base word   Written by           Read by
==============================  ==============  ==========  ===================  ==================
AB (A to B, u order)            0 (0, 1)        0           A, natural, words    B, at pi1(j)
BI (B to inner, c order)        0 (0, 1)        256         B, natural, words    Inner, at pi2(i)
BA (B to A, u order)            1 (2, 3)        0           B, at pi1(j), lane   A, natural
IB (inner to B, c order)        1 (2, 3)        256         Inner, at pi2(i),    B, natural
                                                            lane
==============================  ==============  ==========  ===================  ==================

Port A of every bank only reads and port B only writes. In phase 1 the read
ports carry BI (interleaved, pair 0) and BA (natural, pair 1), and the write
ports AB (pair 0) and IB (pair 1). In phase 2 the read ports carry AB
(interleaved, pair 0) and B's two natural IB streams (pair 1), and the write
ports B's two natural BI streams (pair 0) and BA (pair 1). An interleaved
stream always has its pair's port to itself, so it never waits.

The two natural streams of phase 2 always meet on one bank, because entries
j and K + j are K/4 words apart and K/4 is even. They take turns with a fixed
order: a read of the IB[j] word is followed by a read of the IB[K + j] word,
and a write of the BI[j] word by a write of the BI[K + j] word in the next
cycle. Each stream needs 0.25 words a cycle and the port gives one, so the
turns cost only one cycle at the start and one at the end of the phase. The
IB[j] prefetch FIFO holds 4 words and the IB[K + j] FIFO 2, which the strict
turns keep full, and each BI post FIFO holds 2 words.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

``clk`` runs at 8.0 ns. ``s_axi_aclk`` runs at 16.0 ns, divided from
``clk`` at the top with its rising edges on rising edges of ``clk``. The two
are timed as synchronous clocks, so no path between them has a synchronizer.
The top delivers each AXI edge within 0.5 ns of the coincident core edge at
the pins, and the constraints give ``s_axi_aclk`` that window as source
latency. Both trees are balanced to one insertion delay of at most 2.7 ns.

An event that the AXI domain signals to the core domain (an ERRORS clear) is
a toggle, and the core acts when the toggle differs from its own copy, so it
acts exactly once although it sees every AXI-domain value for two core
cycles. Status that the core domain signals to the AXI domain is a level, and
counters live in the core domain, so no one-cycle event is missed.

6.2 Resets
----------

Each domain has an active-low reset, ``rst_n`` and ``s_axi_aresetn``, and its
clock must run while it is asserted. A two-stage synchronizer
(``hccc_reset_sync``) on the domain's own clock asserts and releases the
internal reset, so it takes effect 2 to 3 cycles after the pin falls and ends
2 to 3 cycles after the pin rises. Every register reset is synchronous to that
internal reset, so no register changes between clock edges. While a domain's
reset is active, every clock gate in that domain is forced open, so that
registers behind a closed gate are reset too. ``test_mode`` bypasses both
synchronizers.

Each reset must last at least 8 core cycles (4 AXI cycles). That covers the
3 cycles of the synchronizer, the forced-open clock gates, and the AXI
domain's view of the core reset.

A core reset alone empties both chains, the loader, the scheduler, the SISOs,
the extrinsic access unit, the output FIFO, the counters and ERRORS, holds
``llr_in_ready``, ``dec_in_ready``, ``llr_out_valid`` and ``dec_out_valid``
low, and keeps the configuration. An AXI reset alone returns the registers of
the AXI domain to their reset values, leaves the counters and ERRORS, and
holds the AXI ready and valid outputs low, while a frame already open in the
core finishes with the configuration that it took. Both together do both.

6.3 Modes
---------

=======  ===========  =========  ===============================================
Mode     test_mode    scan_en    Use
=======  ===========  =========  ===============================================
func     0            0          Decoding
shift    1            switches   Scan shift (1) and capture (0) at 50 ns on
                                 both clocks
=======  ===========  =========  ===============================================

Every flip-flop is in one of 8 scan chains. Chains 0 to 6 hold the core
domain and chain 7 the AXI domain, so no chain crosses clocks. Clock gates are
``sg13g2_slgcp_1`` behind ``hccc_clock_gate``, with the test enable on
``scan_en``. The tester switches ``scan_en`` between shift and capture at the
test period, so the shift mode's constraints leave it free. Its paths to every
scan multiplexer and clock-gate test enable are then timed at 50 ns, with
20 ns outside the macro, for setup and hold, and the capture paths with them.

6.4 Speed grades
----------------

The core clock is half the receiver's ADC sample clock. Receivers with a
240 MS/s ADC run the core at 120 MHz, and those with a 250 MS/s ADC at
125 MHz. One layout serves both, since it is signed off at the shorter
period and a longer period only adds setup slack. Hold does not depend on
the period. The constraints, the bench and
sign-off use the 125 MHz periods, and the 120 MHz grade is timed on the same
layout at its own periods. Release 1.0 was judged at 120 MHz, and releases
1.1 and 1.2 at 125 MHz, with the same RTL, function, registers, interface,
outline, notch, pins and supply straps. Release 1.2 has lighter clock trees
and draws 53.5 mW on the workload at 125 MHz, against 64.4 mW for
release 1.1.

=======  ==========  ===============  ================  ===========================
Grade    ADC clock   ``clk`` period   AXI clock period  K = 1,024 at 8 iterations
=======  ==========  ===============  ================  ===========================
125 MHz  250 MS/s    8.0 ns           16.0 ns           4.3 Mb/s at 30,000 cycles
120 MHz  240 MS/s    8.333 ns         16.666 ns         4.1 Mb/s at 30,000 cycles
=======  ==========  ===============  ================  ===========================

The port budgets are the same in both grades: 3.3 ns outside the macro on the
chains, 9.0 ns outside on AXI4-Lite, and 50 ns on both clocks in shift mode.

7 Throughput
============

A frame of K bits at I iterations occupies the decoder for about
I (2K + L + 11) + (I - 1)(K + L + 11) cycles, since loading overlaps
decoding. The 11 cycles are the extrinsic access unit's start and drain. At
K = 1,024, I = 8 and W = 12 (L = 55) that is 8 x 2,114 + 7 x 1,090 = 24,542
cycles, against the 30,000 of the requirements. The bench's workload run
measures 24,549 cycles between the last bytes of two frames, which is
5.2 Mb/s at 125 MHz.

8 Timing budget
===============

The critical paths are budgeted at the slow corner with 5% derate and
0.25 ns uncertainty, at the 8.0 ns period of the 125 MHz grade.

=====================================  ========================  ==========================================
Path                                   Budget                    Means
=====================================  ========================  ==========================================
Add-compare-select, 10 bits            6.2 ns of logic           Compare by the sign of the modulo difference
SRAM DOUT to capture register          0.8 ns after 7.1 ns       Register at the pin, SRAM clock early
Interleaved read address to SRAM       6.7 ns for 1.0 mm         No register between generator and pins
SRAM input hold                        0.85 to 1.1 ns at slow    SRAM clock 0.8 to 1.2 ns early
West to east chain crossing            7.7 ns for 2.1 mm         Registered at both edges
Chain ports                            3.3 ns outside            About 1 ns inside
AXI4-Lite ports                        9.0 ns of 16.0            Inputs registered, readies from the valids
Core to AXI and back                   8.0 ns                    Across the 0.5 ns clock window
=====================================  ========================  ==========================================

The SRAM clock window is set at the slow corner, where the SRAMs' input hold
is longest. The advance comes from the difference in buffer delay between
the SRAM clock branch and the register tree, so it shrinks with every delay
at the faster corners (0.31 to 0.42 ns at fast in release 1.2), where the
SRAMs need less hold. Sign-off's hold at fast judges the SRAM inputs there, and the clock
check reports the advance at every corner.

Every stage that extracts parasitics (routing, ECO and the hand-off views)
describes the corners as the sign-off extraction does. One extraction with
the kit's nominal rules and the technology LEF's cut resistances is scaled
per corner, as the table gives. Via3 has no resistance in that LEF and takes
the 20 ohm of the other metal vias. Resistance is not scaled.

=========  ======================  ===================
Corner     Capacitance scale       Liberty
=========  ======================  ===================
slow       1.12                    1.08 V, 125 C
typ        1.00                    1.20 V, 25 C
fast       0.88                    1.32 V, -40 C
=========  ======================  ===================

Because the flow's extraction then equals sign-off's, the ECO's margins
cover only the nets that the ECO itself changes, which it routes before its
next round. The stage runs three rounds, since a round sizes its new cells
on wire load models before their nets are routed. Setup keeps 0.1 ns and
hold 0.05 ns.

9 Floorplan
===========

Utilization is the standard-cell area of the scan-replaced netlist at the
start of placement plus the macro area, over the core area with the notch
left out. It starts at 52%. The outline is a rectangle of about 1.3:1 with a
north-east notch of 30% of the width by 35% of the height, which holds the
top's frame-buffer SRAM. The notch holds no cell, wire or pin.

The RTL is frozen with WINDOW = 12, and the outline is fixed with it. The
frozen outline is given in the following table. Its cell area is that of the
scan-replaced netlist at the start of placement.

=================================  =========================
Figure                             Value
=================================  =========================
Die                                2,138.88 x 1,644.30 um
Bounding-box area                  3,516,960 um2
Core inset (x, y)                  10.08 um, 11.34 um
Notch (x from, y from)             1,496.16 um, 1,065.96 um
Notch size                         642.72 x 578.34 um
Standard-cell area                 699,413 um2
Macro area                         902,805 um2
Free core area, notch left out     3,077,052 um2
Utilization at start of placement  52.07%
=================================  =========================

Every macro is flush with the core edge and has 40 um halos. The bank pairs
take the south and north edges with their pin edges facing the core, so
that no route needs to cross a macro. The channel buffers face each other
across a 160 um channel on the east edge, right under the notch. The channel
holds their pin-side registers and, by a soft placement blockage, little
else, because its only way out is the mouth to the west.

The macros are placed as follows.

=====  ====================================  ===========  ===========
Macro  Place                                 Orientation  Pin edge
=====  ====================================  ===========  ===========
E2     South-west corner                     MX           North
E3     South-east corner                     MX           North
E0     North-west corner                     R0           South
E1     North edge, one halo from the notch   R0           South
C1     East edge, below the channel          MX           North
C0     East edge, under the notch            R0           South
=====  ====================================  ===========  ===========

Chain pins are on Metal3 at identical offsets on the west and east edges,
below the notch. The AXI4-Lite, clock, reset and test pins are on Metal2 on
the south edge between E2 and E3, with the clock pins near the middle.
Signals route on Metal2 to TopMetal1.
The grid has Metal1 rails joined by via stacks to TopMetal1 vertical straps,
which are the block's VDD and VSS pins, and Metal5 horizontal straps over each
SRAM that join its Metal4 supply pins to the TopMetal1 straps. Nothing is
drawn on TopMetal2 or in the notch.

10 Spare cells
==============

The macro carries spare cells so that a fix or a small feature can be made
after the chip's base layers are fixed, by changing metal and via masks
alone. The spares add no function. Their inputs are tied, their outputs are
open, and the spare flip-flops are links of the scan chains.

10.1 Changes served
-------------------

Each class of change that the spares serve needs the cells in the
following table.

=====  ================================================  ==============================================
Class  Change                                            Cells
=====  ================================================  ==============================================
a      A constant or a polarity (a reset value, an ID    Tie cells, inverters
       field, an inverted bit)
b      A gate added into a cone, or a multiplexer        NAND, NOR, AND-OR-invert, OR-AND-invert,
       select changed                                    XOR, XNOR and multiplexer gates
c      A status field or counter of up to 8 bits in      Flip-flops of the domain, an incrementer
       either domain, read over AXI4-Lite                (XOR and AND), read-data multiplexer bits
                                                         (AND-OR-invert, NAND), a buffer for the reset
d      A timing fix                                      Buffers, inverters, strong drivers, hold delay
=====  ================================================  ==============================================

A metal-only change can neither size a cell nor add one, so every cell that
the flow's repairs insert is needed among the spares too. The mix is
therefore counted from release 1.2's routed netlist (38,541 instances), not
from the synthesized one, which holds no delay cells and few buffers. Of its
instances, 12.8% are buffers outside the clock trees (4,937), 1.6% are hold
delay cells (631), 8.1% are inverters (3,109) and 1.2% are antenna diodes
(461).

Each cluster holds buffers and delay cells at no less than those rates,
plus a buffer for a new load on a net whose driver is already at Liberty's
fanout limit of 8, such as a leaf of the planned reset tree. A new
``clk`` to ``s_axi_aclk`` path needs about 0.5 ns of data delay at the fast
corner against the AXI clock's source latency. One
``sg13g2_dlygate4sd3_1`` gives 0.24 to 0.32 ns there, so each cluster
holds three. A metal-only change cannot add the antenna diodes that the
flow's repair inserts either, so each cluster holds two.

10.2 Clusters
-------------

Every cluster holds the cells in the following table, placed in three rows.
The three clusters between the south bank pairs, next to the register file,
also hold three flip-flops on ``s_axi_aclk``.

===============  ========================  =====  ==========
Kind             Cell                      Count  Class
===============  ========================  =====  ==========
flop             ``sg13g2_sdfrbpq_1``      3      c
inverter         ``sg13g2_inv_1``          2      a, b, d
strong_inverter  ``sg13g2_inv_4``          1      d
buffer           ``sg13g2_buf_4``          4      c, d
strong_buffer    ``sg13g2_buf_8``          1      d
delay            ``sg13g2_dlygate4sd3_1``  3      d
nand2            ``sg13g2_nand2_1``        2      b, c
nor2             ``sg13g2_nor2_1``         2      b
and2             ``sg13g2_and2_1``         1      b, c
nand3            ``sg13g2_nand3_1``        1      b
a21oi            ``sg13g2_a21oi_1``        1      b
o21ai            ``sg13g2_o21ai_1``        1      b
a22oi            ``sg13g2_a22oi_1``        1      b, c
xor2             ``sg13g2_xor2_1``         1      b, c
xnor2            ``sg13g2_xnor2_1``        1      b, c
mux2             ``sg13g2_mux2_1``         1      b
diode            ``sg13g2_antennanp``      2      d
tie_low          ``sg13g2_tielo``          6      a, 7 in the south clusters
tie_high         ``sg13g2_tiehi``          1      a
axi_flop         ``sg13g2_sdfrbpq_1``      3      c, south clusters only
===============  ========================  =====  ==========

Every spare is named ``spare_KIND_CLUSTER_INDEX`` (``spare_nand2_07_1``).
Every input is tied low by a tie cell of its own cluster, eight inputs to a
tie cell, except the flip-flops' ``RESET_B``, which is tied high. A spare
flip-flop's ``D`` is tied low, its ``Q`` feeds only the next link of its
chain, and its clock is the ungated root of its domain's tree, so that a
change that uses one alters neither the trees nor the order of the chains.

The clusters stand at planned sites. A grid of 7 by 6 sites covers the
core, and a site whose cluster would meet a macro's halo or the notch moves
by the least distance within its grid cell that keeps two rows clear of
them, or is dropped where no such place exists. Of the 42 sites, 27 hold a
cluster, three of them in the channel between the channel buffers. The
sites are fixed before global placement, so that the placer works round
them.

A change wires each spare to the registers and nets that it serves. Two
bounds limit that distance. For timing, a spare within 300 um adds at most
about 0.6 ns at the slow corner on a minimum-size driver, which the strong
buffer takes back on a long net. For antennas, a Metal2 or Metal3 run of
0.2 um width into a 0.24 um2 gate input without the driver's diffusion
reaches the kit's cumulative ratio of 200 at about 240 um. Every register
of each domain therefore has a cluster holding every gate kind and a
flip-flop of its domain within 300 um, and within 200 um along either axis.
The own spare check measures both on the final database.

10.3 Cost
---------

The following table gives the estimates made for the plan against the
figures of run release-1.3.

========================  ===========  ======================================  ==============
Figure                    Release 1.2  Plan's estimate                         Release 1.3
========================  ===========  ======================================  ==============
Spare cells               0            957 (90 flip-flops)                     957
Spare area                0            14,849 um2                              14,849 um2
Utilization at start      52.07%       52.55%                                  52.55%
Power on the workload     53.524 mW    about 54.0 mW                           55.250 mW
Longest scan chain        1,108        1,120                                   1,119
Insertion delay, slow     2.539 ns     within 2.7 ns                           2.560 ns
========================  ===========  ======================================  ==============

The power estimate of 0.5 mW counted the spare flip-flops' clock pins,
their leaves and stronger trunk buffers as one sum and left out the
buffers that the tree builder adds for new sinks. The measured rise of
1.726 mW splits by kind as in the following table, from
``scripts/power_split.py`` on the sign-off power report of run
release-1.3. Each row is rounded to the microwatt, so the rows add up to
1.728 mW.

=====================================  =========  ==========
Kind                                   Change     Share
=====================================  =========  ==========
Clock tree, 44 more buffers for the    +0.835 mW  48%
90 spare sinks
Spare flip-flops and gates             +0.464 mW  27%
Flip-flops and latches of the design   +0.207 mW  12%
Timing and hold repair                 +0.174 mW  10%
Planned trees, logic and clock gates   +0.048 mW  3%
=====================================  =========  ==========

An estimate of a later change's power is made the same way, by kind, and
held to the measured split of its run.

10.4 Flow
---------

The spares are kept out of every later step that could use, size, move or
remove them. They are fixed in place, so that legalization and filler
insertion work round them. The spare gates, their tie cells and the tie
nets are ``dont_touch``, so that repair neither uses nor sizes them. The
spare flip-flops are not, because the tree builder stops on a
``dont_touch`` sink (ODB-0370) and their chain inputs take hold buffers
like any other. Repair may still size a spare flip-flop, and every stage
gives each spare its planned cell back after its repair. The ECO stage never
sizes a spare, and buffers the output of a spare flip-flop whose scan link
is over its capacitance limit once the spares have their cells back. The
flow's tie passes
(``share_ties`` at placement and ``regroup_ties`` at the clock-tree stage)
skip the spares' ties, since they rewire every tie load.

The spare map (``views/hccc_decoder_spares.csv``) gives each spare's name,
cell, place, clock domain, tie cells and state. It is written from the
final database by ``scripts/spare_map.tcl``.

11 Metal-only ECO
=================

A metal-only ECO follows the specification's rule for changes. The frozen
design's RTL and scripts stay as they are, and the change is a patch in
``eco/`` that make applies to copies of the RTL and the testbench. The
RTL copy is synthesized as the design is.

The new logic is written against the release's final database as a change
netlist. Each of its ports names a net of that database by what drives it:
a register's output, the present ``D`` net of a changed register, or a cell
output such as a reset-tree leaf. The base's logic is therefore kept, and
only new terms are added to it. ABC maps the change netlist as one netlist
with shared cells on the spare gate kinds. Both ABC mappers run, and the
mapping that needs the fewest gates beyond those of the clusters within
reach, then the fewest gates, is kept. Each changed register's new ``D``,
with the base's cones of the nets that the change reads, is then proved
equal to its ``D`` in the patched synthesis, over the registers and ports
that both reach (``scripts/eco_cones.py``). A change may instead name its
changed registers, whose whole cones, up to registers, ports, macros and
clock gates, are mapped and proved the same way. The trial patch of the
rehearsals is made so.

The stage then works on the release's final database.

A spare gate is taken only where the base's wires leave a Via1 place on its
output: the base's router runs other nets over the open outputs, and the
change holds those wires. ``scripts/spare_access.py`` counts the free places
on each spare gate's output in the start database, by the kit's Via1
enclosure and the Metal2 and cut spacing rules.

1. A new register takes the free spare flip-flop of its domain nearest to
   the register that it copies or stands beside.
2. Each mapped cell takes the free spare of its kind nearest to the median
   place, along each axis, of its sources and the registers that it
   serves, leaves its ties and is wired. A cell shared by several
   registers is placed once.
3. A changed register's ``D`` moves to its new net. An old net that is left
   without loads loses its driver too.
4. A net that the change takes past Liberty's fanout limit of 8 keeps its
   loads of the base, and its new loads go behind a spare buffer near them.
   New loads that lie beyond the reach of 300 um from their driver are
   driven by a spare buffer near the driver, a strong one unless a plain
   one lies over 50 um nearer, where one lies within 150 um. Several such
   loads go behind a further spare buffer near them, with a spare diode
   beside its input, so that the long wire ends at one protected gate.
5. Spare delay cells go ahead of each changed register until hold at fast
   is 0.05 ns on placement estimates.
6. Only nets whose pins changed lose their wires. Every other net becomes a
   special net in a scratch session, with its router patches, and the
   routers take it as fixed. The changed nets are routed there on Metal2 to
   Metal4, with at least 8 access points a pin, and their global routes
   take jumpers to a higher layer where a gate's antenna ratio needs one
   (``repair_antennas -jumper_only``), since no diode can be added.
7. The change is made and routed in up to four passes. A routing marker
   at the output of a spare in use leaves that spare out of the next pass.
   A marker between a routed net and a held signal net at a pin of the base
   releases the held net, which the next pass routes with the change: the
   router picks its access points anew, and at a few pins of the base it
   picks one beside a held wire that left room only for the base's. No
   clock net is released. The record names the spares left out and the
   nets released.
8. The routes of the changed and released nets are spliced into the
   patched DEF, and the splice fails if any other net or any cell differs
   from the start or a clock net is among the routed ones.
9. Each gate that the antenna check then names takes the nearest free spare
   diode within 50 um, where one is left, and its net is routed again on
   Metal2 and Metal3 alone, every other wire held, in up to four passes.
   Such a net is whole, with its driver's diffusion, once Metal3 is made,
   so that its gates meet the ratio with or without a diode. Every signal
   net at a marker of such a pass's router is routed again in the next
   pass, a held one too, since a spare can no longer be left out there.

No cell is inserted, so the base's antenna repair is not part of the stage.
The ECO is signed off by the whole sign-off with the same limits, under
``signoff/hccc_decoder_eco.toml``, whose ``[frozen]`` table holds the
base layers, clock trees, pins and outline of the start database, and by
the own checks on the ECO's database and views.

11.1 Dropped-frame count
------------------------

Release 1.4 adds STATUS.DROPPED and reads ID.VERSION as 0x02 (interface
document, section 3), by a metal-only change on release 1.3's final
database. The RTL patch is ``eco/dropped_rtl.patch``, and the change
netlist ``eco/dropped_change.v``. The plan below was made from release
1.3's final database and the cone step, before the change was wired, and
the trial's record gives how it was reached. Release 1.5 is a new layout
of the patched RTL, so it holds the change as synthesized logic, and the
change netlist serves only the rebuild of release 1.4.

The patched synthesis changes the next state of the following registers.

=============================  ========================================  =======================================
Register                       Change                                    Nets of the base read
=============================  ========================================  =======================================
``u_axi_regs.status_drop``     New, the drop event of the cycle before   First take (``hold5065/X``),
                                                                         ``frame_open``, core reset leaf
                                                                         ``reset_tree_139``
``u_axi_regs.dropped[7:0]``    New, counts the registered drop events,   The same reset leaf
                               cleared by the core reset
``s_axi_rdata[23:16]``         Take DROPPED on a STATUS read             Present D, ``s_axi_arready``,
                                                                         the STATUS decode (``_39087_/Y``),
                                                                         AXI reset leaf ``net_tree_1604``
``s_axi_rdata[9:8]``           Read 1 and 0 on an ID read                Present D, ``s_axi_arready``,
                                                                         ``read_index[2:0]``, the high-index
                                                                         decode (``_38967_/Y``), the AXI
                                                                         reset leaf
=============================  ========================================  =======================================

The drop event is the loader's first take with a frame open, the term
from which the base forms both ERRORS events after the tag compare, so no
configuration register of ``s_axi_aclk`` gains a load. The first take is
driven by ``_50563_`` (``sg13g2_nor2_1``, five loads), which lies on the
base's worst setup path (H1 of the design review) and arrives there at
6.185 ns at the slow corner. The change reads it at the output of
``hold5065``, a hold delay cell that carries it on to the loader with
2.630 ns of setup slack, so that the worst path gains no load. It then
arrives at about 7.0 ns, too late to cross a count spread over several
clusters in the same cycle, so it is registered in ``status_drop`` first,
as the other STATUS fields are registered copies of the core's state.
DROPPED therefore changes one cycle after the drop.

ABC maps the count and the reads as 50 gates, but 6 of them
multiplexers, 6 AOI and 6 three-input NAND gates, and each cluster holds
one gate of each such kind, so its mapping spreads over nine clusters,
and no choice of the kinds that it may use fits fewer. The change netlist
therefore instantiates the spare kinds and pins each gate to a cluster,
as the following table gives. The cone step takes such a netlist as it is
and proves it as any other.

=======  ==============================  ===========================================
Cluster  Place, um                       Gates
=======  ==============================  ===========================================
01       773 by 144                      STATUS bits 16 to 18 (5)
02       1,056 by 144                    STATUS select and bits 19 to 21, count
                                         bits 4 and 5 (14)
03       1,339 by 144                    STATUS bits 22 and 23, ID select and
                                         VERSION, count bit 6 (12)
07       1,056 by 416                    Drop event, count bits 0, 1 and 7 (12)
08       1,358 by 416                    Count bits 2 and 3 and the terms of the
                                         bits below bit 4 (12)
=======  ==============================  ===========================================

Every kind stays within the cluster's count. The count's carry into each
bit is the registered drop ANDed with the bits below, so that the drop
reaches every bit in at most four gates. Bit 7 uses a multiplexer for its
XOR, and eight AOI and OAI gates have tied inputs, six of them standing in
for NOR gates and two ``sg13g2_a22oi_1`` for ``sg13g2_a21oi_1``. The STATUS bits OR the count's bit into the present D, which is
0 on a STATUS read, so that no select is inverted.

The new paths and their estimates on the base's timing are:

- The drop event into ``status_drop``, ``clk`` to ``clk``: about +1.5 ns
  at slow, after 250 um of wire and two gates.
- The count, ``clk`` to ``clk`` from its own registers: about +3 ns.
- DROPPED to ``s_axi_rdata[23:16]``, ``clk`` to ``s_axi_aclk``, with 8.0
  ns from a core edge to the next AXI edge: about +1 ns after up to 450 um
  of wire. At fast, the AXI clock's source latency needs about 0.5 ns of
  data delay, one or two spare delay cells on each of the eight paths
  (8 to 16, against 12 in clusters 01 to 03 and 07).
- The read selects to ``s_axi_rdata[23:16]`` and ``s_axi_rdata[9:8]``,
  ``s_axi_aclk`` to ``s_axi_aclk``, with 16.0 ns.

The core reset leaf ``reset_tree_139`` drives four loads, so its nine new
loads go behind spare buffers. The spares used are estimated at about 90
to 110: the 55 gates, 9 flip-flops, the delay cells, and buffers and
diodes for the long nets, most of them the count's outputs to the STATUS
bits in clusters 01 to 03. The spare flip-flops are sinks of the clock
tree from the start, so the change adds no clock load. The workload drops
no frame, so the count does not toggle there, and the change's power is
estimated at under 0.05 mW, the wires of the STATUS and ID reads. The
gates exposed to the antenna rule are those on the long nets, each with
its driver's diffusion once Metal3 or Metal4 is made. The spares used,
the longest new connection, the new paths' slack, the power and the gates
over the antenna ratio after each pass are measured in the trial's
record, and run release-1.4 made the same change byte for byte from a
fresh clone.

12 Compact derivative
=====================

The compact derivative serves a receiver that keeps its frame buffers
outside the macro row and has no use for the notch. It has the notched
macro's function, ports, registers and timing, and keeps the cell name
``hccc_decoder``. Its sources are those of the notched macro, the RTL and
the testbench with the patches of ``eco/`` applied to copies, and it is
hardened again from that RTL as a plain rectangle, with a floorplan, pins,
grid, clock trees, scan chains and spares of its own. The derivative is
built by the same scripts
with ``flow/compact_settings.tcl`` in ``build/compact`` (``make
compact-TARGET``), at 6 threads, so that both builds run side by side.

12.1 Outline
------------

Utilization is defined as in section 9, over the whole core, and starts at
58%. The outline is sized from the scan-replaced cell area that the
floorplan stage prints for the patched netlist, 700,549 um2, since the
synthesized netlist lacks about 114,000 um2 of scan flip-flops. With the
902,805 um2 of macros, 58% needs a core of 2,764,403 um2. At an aspect of
1.3 and on the site and row grid this is 3,948 sites by 386 rows. The
following table compares it with release 1.3.

=================================  =========================  =========================
Figure                             Release 1.3                Compact derivative
=================================  =========================  =========================
Die                                2,138.88 x 1,644.30 um     1,915.20 x 1,481.76 um
Bounding-box area                  3,516,960 um2              2,837,868 um2
Core inset (x, y)                  10.08 um, 11.34 um         10.08 um, 11.34 um
Core                               2,118.72 x 1,621.62 um     1,895.04 x 1,459.08 um
Notch                              642.72 x 578.34 um         none
Standard-cell area at start        699,413 um2                700,549 um2
Macro area                         902,805 um2                902,805 um2
Free core area                     3,077,052 um2              2,765,015 um2
Utilization at start               52.07%                     57.99%
Macros, halos and channels         1,249,279 um2              1,276,845 um2
Spare clusters outside halos       13,261 um2                 16,877 um2
Open core                          1,815,771 um2              1,474,438 um2
Start cells over open core         38.5%                      47.5%
=================================  =========================  =========================

The die area is below the specification's ceiling of 2,870,000 um2. The
open core is the core less the notch, the macros, their 40 um halos, the
channel between the channel buffers and the spare clusters outside the
halos, measured on the placed trial of run compact-probe-c with a 1 um
raster.

12.2 Floorplan
--------------

The derivative keeps the notched macro's arrangement, which routed, and
only the notch goes. The banks take the south corners and the north edge
with their pin edges facing the core. The channel buffers face each other
across a 160 um channel on the east edge, with the channel's mouth to the
west and a soft blockage over it during global placement. Without the
notch the pair stands midway between the south and north banks, so that E3
and E1 keep about the same room in front of their pins (239 and 238 um), and the
north-east corner above C0 becomes open core.

=====  ==========================================  ===========  ========
Macro  Place                                       Orientation  Pin edge
=====  ==========================================  ===========  ========
E2     South-west corner                           MX           North
E3     South-east corner                           MX           North
E0     North-west corner                           R0           South
E1     North edge, two halos east of E0            R0           South
C1     East edge, below the channel                MX           North
C0     East edge, midway between the bank rows     R0           South
=====  ==========================================  ===========  ========

The plan first put C0 in the north-east corner, as the notched macro's
C0 hung from the notch, and the bank that this displaced on the west edge.
The global-route probes of ``runs/compact_probes.rst`` rejected both
places of that bank. On the middle of the west edge, E1 and C1 stood at
one height on both side edges and left 345 um between their halos for
every route between the south and the north of the block: 13,500
overflowing edges, 11,998 of them vertical, all at that height. Facing E2
across a channel in the south-west corner, E1 left 20, but the channel's
mouth drew the extrinsic access logic into one column beside the pair, and
its nets took detours of up to 3 mm (-5.3 ns before repair).

The arrangement taken left 148 overflowing edges at the channel's mouth,
and its global routes ran 1.86 times the placed wire length, against 1.48
in release 1.3, because Metal2 and Metal3 carried 60% and 65% of the
tracks that the global router's adjustments leave. The derivative's
global routing therefore keeps 30% of Metal2 and 25% of Metal3 for the
detailed router, in place of 45% and 40%, which removed the overflow and
gained 2 ns of slack before repair (run compact-probe-d).

The cells at the start of placement fill 47.5% of the open core, against
38.5% in release 1.3. The following table gives the standard-cell density
of each region, the placed cells (spares, buffers and repairs included)
over the region's area outside the macros' halos, on the placed trial of
run compact-probe-c.

=========================================  ========================  =======
Region                                     Extent (um)               Density
=========================================  ========================  =======
South middle, between E2 and E3            x 696-1,220, y < 271      0.53
West and middle, from E2 and E3 to E0, E1  x < 1,081, y 271-1,211    0.53
East, between E3 and C1                    x > 1,081, y 271-470      0.52
Channel between the channel buffers        y 662-822                 0.23
North-east, above C0                       x > 1,081, y > 1,013      0.51
=========================================  ========================  =======

The placer spreads the cells evenly at about the placement density, and
the soft blockage keeps the channel to the pin-side registers. The routing demand at the
macros' pin edges was estimated from release 1.3's routed database (run
release-1.4's base). Each bank's 114 signal nets crossed its halo's outer
edge 106 to 133 times, nearly all on Metal2, which is below 9% of the
Metal2 tracks along the 765 um edge. The channel buffers' 320 signal nets
left their channel in 290 wires across its 160 um mouth, 159 on Metal3 and
131 on Metal5, about half of the 571 horizontal tracks that the global
router's adjustments leave there, and the mouth is where the probes found
the remaining overflow. The derivative's banks and channel keep the same
nets and edges, so the same demand is expected there.

12.3 Placement bounds
---------------------

Global placement runs at a density of 0.50, as in release 1.3, which the
start cells reach at 47.5% of the open core. Placement adds the spares,
buffers and repairs, and the placed trial came to 61.47% of the core.
Release 1.3 grew by 61,532 um2 from placement to routing (789,821 to
851,353 um2), 2.2 points of the derivative's core. The routed block must
stay below about 68% to route, and the floorplan check holds the placed
derivative to 63.5%, twice that growth below the limit. The routed block
is estimated at 63.6%.

Global routing's repair rounds aim past the ECO's setup margin and the
drift to routing (0.17 ns) by an allowance for the antenna diodes that
follow them. The derivative's first build inserted 363 diodes, against 2 in
release 1.3, since more of its routes stay on Metal2 and Metal3, and they
took the worst slack from +0.450 to +0.045 ns, below the 0.17 ns at which
detailed routing then started. Its allowance is therefore 0.45 ns in place
of 0.2 ns (settings). Detailed routing now starts from -0.5 ns, since the
ECO stage's rounds on the routed extraction recover more than repair at
global routing does.

12.4 Pins
---------

The pins keep the notched macro's order and layers. The chain pins stand
on Metal3 at 7 tracks (2.94 um) at identical offsets on the west and east
edges, in the widest height that no macro on either side edge or its halo
covers, which the floorplan stage finds from the macro places. The south
pins stand on Metal2 at 7 tracks (3.36 um) between E2 and E3. The 120
pins span 399.84 um, centred on ``clk``, which is the 63rd pin, so the row
runs from 747.84 to 1,147.68 um, 209.8 um west and 190.1 um east of the
middle of the bank gap at 957.6 um. The halos leave 222.0 um on each
side, and the stage stops where the row does not fit. The chain pins
stand from 288.96 to 412.44 um on both side edges, between E2's and E3's
halos and C1's. No pin stands on the north edge.

12.5 Grid
---------

The grid is the notched macro's: Metal1 rails, TopMetal1 straps of 2.2 um
at a pitch of 75.6 um, which are the VDD and VSS pins, and Metal5 straps
over each SRAM. The derivative has 25 strap pairs against 28. Release 1.4
dropped 0.112% on the worst rail at 55.3 mW, and the derivative's shorter
rails and lower power put it at about 0.1% (estimate).

12.6 Clock trees
----------------

The trees follow section 6 and the notched macro's clock-tree stage: leaf
clusters of 8, repeaters 400 um apart, a latency trim to 2.2 ns at slow,
SRAM branches 0.8 to 1.2 ns ahead of the registers' mean, and
``s_axi_aclk`` balanced to the core tree at its port. The placed trial
reached a mean of 2.099 ns at slow with 0.94 to 1.03 ns of SRAM advance,
and the routed insertion delay is estimated at 2.45 ns, against 2.7 ns.

Release 1.4's worst path (design review, K3) was launched by ``cfg_tag[1]``
at 2.753 ns, late by the AXI clock's 0.5 ns window and the balance
buffers, and captured by a loader clock gate whose clock pin sat at
1.741 ns, since a gate's pin is early by the delay of the subtree behind
it. Hold repair for the loader's registers, which share the path, put
2.096 ns of delay cells on it, and 1.3 ns went in wire and buffers across
the block. The trees keep that structure, since the gates must lead their
registers. In the derivative the register file stands between the south
banks, as before, and the loader in the east band above E3, about 550 um
away, so the path keeps its length. No change to the trees or the gates'
places is made for it yet. After the clock trees of probe c the worst
path into a loader clock gate read +0.075 ns on placement estimates,
launched in the core domain by ``own_llr_tag[1]``, and the record of the
signed-off build
will give the worst path from an AXI register into a core clock gate,
with its slack and class.

12.7 Spares
-----------

The spare plan of section 10 is spread over the new outline: the 7 by 6
grid of sites, the same kinds per cluster, and every register within
300 um of each kind of its domain and 200 um along either axis. The
placed trial holds 33 clusters (9 sites dropped), 1,238 cells and
20,728 um2. The register file is placed between the south banks, as in
release 1.3, but the narrower core leaves one grid site there, so the
clusters of the two lowest grid rows hold the three AXI flip-flops each
(10 clusters), which keeps every AXI register within 192 um of one on the
placed trial.

Each cluster's spare flip-flops of a domain take their clock through a
``sg13g2_slgcp_1`` of their own (``spare_clock_gate_NN_1``,
``spare_axi_clock_gate_NN_1``) whose GATE and SCE pins both take
``scan_en``. The clock passes in shift and under the flow's constraints,
where ``scan_en`` is free, so the trees, hold repair and the chains treat
the spare flip-flops as before. Each gate drives its flip-flops directly,
so the tree builder is to build no tree below a spare gate; run compact-2
found two buffers below each (``runs/compact_build.rst``). In the functional mode ``scan_en`` is 0,
the gates stay closed, and the spare flip-flops draw no clock power. An
early sign-off run on a placed trial with the gates (``signoff run
signoff/hccc_decoder_compact.toml --early``) found every register clock
pin clocked and no endpoint unconstrained in either mode, so the gates
stand. A metal-only change that uses a spare flip-flop moves its gate's
GATE pin from ``scan_en`` to the cluster's tie-high cell, which the ECO
stage does for every spare flip-flop that it takes, and the spare check
takes a gate on its tie-high as in use.

12.8 Scripts
------------

The scripts read the outline kind (``outline_kind``: ``notched`` or
``rectangle``), the macro places and the bounds from the settings file
that the make variable ``SETTINGS`` names. The floorplan stage cuts no
notch for a rectangle, centres the channel buffers and finds the chain
band from the macro places. The LEF abstract's outline is then a rectangle
equal to its SIZE, and the layout, abutment, utilization and floorplan
checks judge a plain rectangle: the outline equals the SIZE, no placement
blockage, no pin on the north edge. The notched branch is unchanged, which
the byte-equal rebuild of releases 1.3 and 1.4 shows.

12.9 Estimates
--------------

The plan's estimates are given in the following table beside release
1.4's figures. Each is measured in the derivative's run records.

=====================================  ==================  =====================
Figure                                 Release 1.4         Compact estimate
=====================================  ==================  =====================
Routed instances                       39,828              about 40,500
Die area                               3,516,960 um2       2,837,868 um2
Utilization, start, placed, routed     52.07, 55.0, 57.0%  57.99, 61.5, 63.6%
Routed wire length                     5.8 m               6.5 to 7 m
Power, workload at 125 MHz             55.263 mW           about 54 mW
Spare power                            1.726 mW            about 0.5 mW
Insertion delay, slow                  2.564 ns            about 2.45 ns
IR drop, worst rail                    0.112%              about 0.1%
Run time to views, 6 threads           3,821 s (8)         about 4,500 s
=====================================  ==================  =====================

The spare power of release 1.3 was 0.835 mW in the clock tree for the 90
spare flip-flops, 0.464 mW in the spare cells, whose only switching input
was the flip-flops' clock, and 0.427 mW elsewhere. With the gates closed,
the first two fall to the 43 gates' clock pins and their share of the
tree, about a third of the tree part (estimate), and the derivative's
power gains the shorter clock wires of the smaller core.
