..
   ==========================================================================
   interface.rst
   Ports and registers of the HCCC decoder macro
   ==========================================================================

===========================================
HCCC Decoder Macro: Interface Specification
===========================================

1 Ports
=======

1.1 Port list
-------------

Every port of ``hccc_decoder`` is listed below. Chain ports are on the core
clock ``clk``, AXI4-Lite ports on ``s_axi_aclk``.

=====================  =====  =====  ======  ===========================================
Port                   Dir    Width  Edge    Function
=====================  =====  =====  ======  ===========================================
clk                    in     1      South   Core clock, 120 MHz
rst_n                  in     1      South   Core reset, active low
s_axi_aclk             in     1      South   AXI clock, clk / 2, rising edges aligned
s_axi_aresetn          in     1      South   AXI reset, active low
s_axi_awvalid          in     1      South   Write address valid
s_axi_awready          out    1      South   Write address ready
s_axi_awaddr           in     8      South   Write byte address
s_axi_wvalid           in     1      South   Write data valid
s_axi_wready           out    1      South   Write data ready
s_axi_wdata            in     32     South   Write data
s_axi_wstrb            in     4      South   Write strobes
s_axi_bvalid           out    1      South   Write response valid
s_axi_bready           in     1      South   Write response ready
s_axi_bresp            out    2      South   Write response (OKAY 0, SLVERR 2)
s_axi_arvalid          in     1      South   Read address valid
s_axi_arready          out    1      South   Read address ready
s_axi_araddr           in     8      South   Read byte address
s_axi_rvalid           out    1      South   Read data valid
s_axi_rready           in     1      South   Read data ready
s_axi_rdata            out    32     South   Read data
s_axi_rresp            out    2      South   Read response (OKAY 0, SLVERR 2)
llr_in_valid           in     1      West    LLR transfer valid
llr_in_ready           out    1      West    LLR transfer ready
llr_in_data            in     24     West    Four channel LLRs
llr_in_first           in     1      West    First transfer of a frame
llr_in_tag             in     2      West    Instance tag of the frame
llr_out_valid          out    1      East    As llr_in, to the east neighbour
llr_out_ready          in     1      East
llr_out_data           out    24     East
llr_out_first          out    1      East
llr_out_tag            out    2      East
dec_in_valid           in     1      West    Decoded byte valid
dec_in_ready           out    1      West    Decoded byte ready
dec_in_data            in     8      West    Eight decoded bits
dec_in_first           in     1      West    First byte of a frame
dec_in_last            in     1      West    Last byte of a frame
dec_in_tag             in     2      West    Tag of the frame
dec_out_valid          out    1      East    As dec_in, to the east neighbour
dec_out_ready          in     1      East
dec_out_data           out    8      East
dec_out_first          out    1      East
dec_out_last           out    1      East
dec_out_tag            out    2      East
test_mode              in     1      South   Test mode, bypasses the reset synchronizers
scan_en                in     1      South   Scan enable
scan_in                in     8      South   Scan chain inputs
scan_out               out    8      South   Scan chain outputs
=====================  =====  =====  ======  ===========================================

Every data, valid and ready output of both chains comes from a register, and
every data and valid input of both chains goes straight to a register. The
data outputs of the chains and of the AXI4-Lite B and R channels
(``llr_out_data``, ``llr_out_first``, ``llr_out_tag``, ``dec_out_data``,
``dec_out_first``, ``dec_out_last``, ``dec_out_tag``, ``s_axi_bresp``,
``s_axi_rdata`` and ``s_axi_rresp``) hold their last value while their valid
is 0, and are 0 after reset until the first transfer. The ready inputs drive
the load enable of the east register while it holds a transfer. An empty east
register loads whatever ready is. ``dec_out_ready`` also decides in the same
cycle whether an own decoded byte is taken (section 1.3). In the RTL
``scan_out`` is 0, and the chains are stitched in the layout.

1.2 Chain transfers
-------------------

A transfer moves on a rising edge of ``clk`` where valid and ready are both
1. Valid, once raised, is held with its data until the transfer. Ready may
change at any edge.

An LLR transfer carries four channel LLRs, each 6-bit two's complement.

==========  =================
Bits        Field
==========  =================
5 to 0      u[x]
11 to 6     pA[x]
17 to 12    y[2x]
23 to 18    y[2x + 1]
==========  =================

A frame is K transfers, x = 0 to K - 1, with ``first`` on x = 0 and the tag
of the instance that must decode it. A decoded byte m carries u[8m + b] in
bit b, with ``first`` on byte 0, ``last`` on byte K/8 - 1 and the frame's
tag.

1.3 Pass-through
----------------

An LLR transfer that is not for this instance, and every decoded byte that
arrives from the west, leave the east edge in the same order and unchanged,
never earlier than 2 cycles after they are accepted at the west edge. A
transfer leaves exactly 2 cycles after its acceptance when the east side was
ready in both of the cycles that follow it and every transfer accepted
before it had left by the first edge after its acceptance. The figure is the
same in every instance. The decoded chain gives a passing byte priority over
a byte of its own in the same cycle, with one exception: when the east port
held an own byte (``dec_out_valid`` 1 and ``dec_out_ready`` 0) in the cycle
in which a passing byte was accepted, that own byte leaves first, and the
passing byte follows it. An own byte is taken only into a free east
register, one that is empty or whose byte leaves in that cycle. It does not
wait in the skid register behind the east register, and therefore cannot
hold up a passing byte accepted while the east port is stalled. Own bytes of
one frame leave in order, and they may be interleaved with passing bytes.

2 Frames
========

2.1 Ownership of a transfer
---------------------------

The tag filter judges the transfer in the west register in every cycle until
it leaves, by the ENABLE and TAG committed in that cycle. It is own when a
frame is open and its tag is the open frame's tag, or when ENABLE is 1 and
its tag is the committed TAG. Every other transfer passes east. A first that
waits for a buffer therefore passes east once ENABLE goes to 0, TAG changes
or the AXI domain is reset. The outcome of an own transfer is given in the
following table.

========================================  ================================================
Own transfer                              Outcome
========================================  ================================================
first, no frame open, a buffer free       The loader opens a frame
first, no frame open, no buffer free      Waits in the west register, which holds the
                                          chain, until a buffer is released. A buffer
                                          released at an edge, by the end of its decode
                                          or by a drop that opens no frame, takes a
                                          first from the second edge after it. A first
                                          that reaches the west register right after
                                          such a drop waits there one cycle, and the
                                          transfer behind it passes in 3 cycles
first, a frame open                       The open frame is dropped, ERRORS records it,
                                          and a new frame opens in its buffer when
                                          ENABLE is 1 and the tag is the committed TAG
first, a frame open, ENABLE 0 or another  The open frame is dropped with ERRORS.RESTART,
TAG committed                             no frame opens, the first is consumed, and the
                                          rest of its frame passes east without it
not first, its frame open                 Written into the frame
not first, its frame not open             Dropped, ERRORS.ORPHAN is set
========================================  ================================================

A first that drops an open frame of the same tag sets ERRORS.RESTART. One that
matches only the committed TAG, while the open frame has another tag, sets
ERRORS.RETAG. Software must therefore change TAG only between frames when the
old frame matters.

2.2 Frame configuration
-----------------------

A frame takes the committed TAG, FRAME, PI1 and PI2 in the cycle in which the
loader opens it, and keeps them to its last decoded byte. That is when the
first transfer leaves the west register for the loader, not when it is
accepted at the port, since a first can wait there for a free buffer.
STATUS.OPENED counts opened frames, so software can tell when the frame it
configured for has opened and the next set may be committed. A commit in the
same cycle as an opening applies to the next frame.

A frame closes after its K-th transfer, and is decoded once the decoder is
free, frames in the order in which they closed. While ENABLE is 0 no new frame
opens, an open frame goes on, and a transfer with the instance's tag that
belongs to no open frame passes east.

3 Registers
===========

3.1 Access
----------

The slave accepts a write when ``s_axi_awvalid`` and ``s_axi_wvalid`` are
both 1, asserts ``s_axi_awready`` and ``s_axi_wready`` together for one cycle,
and answers on B in the next cycle. It accepts a read when ``s_axi_arvalid``
is 1 and answers on R in the next cycle. It holds one response of each kind,
and accepts no new request of that kind until the response has been taken.
When nothing holds it back, ready rises at the first edge that sees the
request, and the request is taken at the next edge with the address and data
that the slave registered when ready rose. They must therefore stay stable
while valid is 1, as AXI4-Lite requires.
A read accepted in the same cycle as a write to the same register returns the
value from before the write.

A write gets SLVERR and changes nothing when its address is unmapped or
read-only, when ``s_axi_wstrb`` is not 4'b1111, or when a field is out of
range. A read of an unmapped address returns 0 with SLVERR. Bits marked
reserved read 0 and ignore writes. Addresses are byte addresses, and bits 1:0
are ignored.

3.2 Register map
----------------

===========  =========  ======  ======================================================
Address      Name       Access  Function
===========  =========  ======  ======================================================
0x00         ID         RO      Identification
0x04         CTRL       RW      Staged: ENABLE, TAG
0x08         FRAME      RW      Staged: KBLOCKS, ITERATIONS
0x0C         PI1        RW      Staged: interleaver pi1 (N = K)
0x10         PI2        RW      Staged: interleaver pi2 (N = 2K)
0x14         APPLY      WO      Check and commit the staged set; reads 0
0x18         STATUS     RO      Core-domain status
0x1C         FRAMES     RO      Decoded frame count
0x20         ERRORS     RW1C    Malformed frame events
===========  =========  ======  ======================================================

3.3 Fields
----------

==========  ========  ==================  ========  =====================================================
Register    Bits      Field               Reset     Meaning
==========  ========  ==================  ========  =====================================================
ID          31:16     MAGIC               0x4843    Constant
ID          15:8      VERSION             0x02      Constant, 0x01 in releases 1.0 to 1.3
ID          7:0       WINDOW              12        SISO window length
CTRL        0         ENABLE              0         Open new frames
CTRL        5:4       TAG                 0         Instance tag
FRAME       4:0       KBLOCKS             16        K / 64, 4 to 16
FRAME       12:8      ITERATIONS          8         1 to 16
PI1         10:0      F1                  31        Below K at APPLY
PI1         26:16     F2                  64        Below K at APPLY
PI2         10:0      F1                  31        Below 2K at APPLY
PI2         26:16     F2                  64        Below 2K at APPLY
STATUS      0         FRAME_OPEN          0         The loader has an open frame
STATUS      1         DECODING            0         A channel buffer is being decoded
STATUS      3:2       FULL_BUFFERS        0         Closed frames waiting or being decoded
STATUS      15:8      OPENED              0         Frames opened, modulo 256
STATUS      23:16     DROPPED             0         Open frames dropped by an own first, modulo 256
FRAMES      31:0      COUNT               0         Own frames whose last byte has left the
                                                    east edge, modulo 2^32
ERRORS      0         RESTART             0         An own first dropped an open frame of its tag
ERRORS      1         ORPHAN              0         An own transfer that belongs to no open frame
ERRORS      2         RETAG               0         A first of the committed TAG dropped an open frame
                                                    of another tag
==========  ========  ==================  ========  =====================================================

The reset values of the staged and committed sets are the same, so a decoder
that is only enabled decodes K = 1,024 frames at 8 iterations with pi1 =
(31, 64) and pi2 = (31, 64).

KBLOCKS outside 4 to 16 or ITERATIONS outside 1 to 16 makes the write
SLVERR. F1 and F2 are 11-bit fields, and the check against N waits for
APPLY.

A write of ERRORS clears each bit written 1 once. An event in the same core
cycle as the clear wins, and the bit stays 1. A core reset clears ERRORS, and
an AXI reset leaves it unchanged.

A read returns STATUS and FRAMES as they stood before the edge at which the
read is taken. FRAME_OPEN, DECODING and FULL_BUFFERS are registered copies of
the state of the loader and of the two channel buffers. DECODING is 1 while a
channel buffer is being decoded, from the start of its decoding until its
last phase 1 has ended and the buffer is released. FULL_BUFFERS counts the
buffers that hold a closed frame, waiting or being decoded, so FRAME_OPEN +
FULL_BUFFERS never exceeds 2. FRAME_OPEN falls at the edge after the one that
judges the K-th transfer of a frame, and FULL_BUFFERS counts the frame from
two edges later, or from three when K mod 5 is 1 and the K-th transfer is
judged at the edge after the (K-1)-th. A read taken at the second or third
edge after the judgement, and in that case at the fourth, therefore counts
the frame in neither field, and STATUS bits 3:0 read 0 there when the other
buffer is free. With the decoder idle, DECODING rises one edge
after FULL_BUFFERS has counted the frame. Both fields drop the frame at the
edge after its buffer is released.

FRAMES counts an own frame once its last byte has left the east edge. Passing
frames are not counted. The departure is registered before it is counted, so
the count changes at the end of the cycle after the one in which the last
byte leaves. A read taken at the end of that cycle, or at the end of the next
cycle, returns the count without the frame, and the next read includes it.
The buffer of a frame is released without waiting for its last byte to leave
the east edge. FRAMES can therefore count a frame that DECODING and
FULL_BUFFERS still count, and a stalled east port can hold the last byte of a
frame after both fields have dropped it.

STATUS.DROPPED counts one for each open frame that an own first drops, in
every row of the ownership table (section 2.1) that sets ERRORS.RESTART or
ERRORS.RETAG, whether or not a new frame opens in its buffer. An ORPHAN
transfer, a first that waits for a free buffer, a transfer that passes east
and a frame lost to a core reset are not counted. The drop is registered
before it is counted, so the count changes at the end of the cycle after the
one in which the first is judged in the west register. That is one cycle
after OPENED counts a frame that the same first opens. The count wraps from
255 to 0 with no other effect. Only the core reset clears it. The AXI reset
and writes of ERRORS leave it unchanged.

A read taken at the end of the cycle in which the first is judged, or at the
end of the next cycle, returns the count without the drop, and the next read
includes it. A drop in the cycle of an ERRORS clear is counted. A core reset
that takes effect in the cycle of a drop, or in the next cycle while the drop
waits to be counted, wins over it. DROPPED reads 0 once the reset has ended.

3.4 Apply
---------

A write to APPLY checks the staged set. It commits all of CTRL, FRAME, PI1
and PI2 at once with OKAY when both interleavers are permutations of their N
(section 2.2 of the Specification), and otherwise answers SLVERR and commits
nothing. The committed set is what frames take. A write to a staged register
without APPLY changes only the staged value, which reads back.

3.5 Core-domain registers and resets
------------------------------------

STATUS, FRAMES and ERRORS live in the core domain. While the core domain is in
reset, a read or write of them waits with ``s_axi_arready`` or
``s_axi_awready`` and ``s_axi_wready`` low, and completes once the core reset
has ended. The other registers stay accessible during a core reset.

While the AXI domain is in reset, ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are 0, and every
register of the AXI domain returns to its reset value. A frame already open in
the core goes on with the values it took. A response that was pending when the
AXI reset came is lost. A request whose ready has risen is carried out at the
next edge unless the AXI reset is in effect inside the macro at that edge,
even when the master withdraws the request in reset.

A reset ends inside the macro 2 to 3 cycles of its clock after its pin
rises. A request presented in the first cycle after the pin rises waits with
ready low until then, and completes normally. ``llr_in_ready`` and
``dec_in_ready`` rise one cycle after the core reset has ended inside the
macro. A reset is at least 8 core cycles long on its pin.

4 Conflicts
===========

Every case where two requests meet on one address or resource is listed with
its outcome.

================================================  ==================================================
Case                                              Outcome
================================================  ==================================================
Read and write of one register in one cycle       The read returns the value before the write
Write to APPLY while an own first is opened       The opening frame takes the set committed before
                                                  that cycle
ERRORS clear and an event in one core cycle       The event wins, the bit stays 1
Own first with no free buffer                     Waits in the west register and holds the chain
Passing and own decoded byte in one cycle         The passing byte goes first
Own first and open frame of the same tag          Open frame dropped, ERRORS.RESTART
Committed-TAG first and open frame of another     Open frame dropped, ERRORS.RETAG
tag
Drop in the cycle in which a STATUS read is       The read returns the count before the drop, and
taken, or in the cycle before                     the next read includes it
Drop in the cycle of an ERRORS clear              The ERRORS bit stays 1, and DROPPED counts the
                                                  drop at the end of the next cycle
Drop with DROPPED at 255                          DROPPED wraps to 0 at the end of the next cycle
Core reset in the cycle of a drop or in the       The reset wins, and DROPPED reads 0 after the
cycle after it                                    reset
Access to STATUS, FRAMES or ERRORS during a       Waits, ready low, until the core reset ends
core reset
Access to other registers during a core reset     Completes normally
Access during an AXI reset                        Not accepted, ready low
Chain transfer during a core reset                Not accepted, ``*_in_ready`` low, ``*_out_valid`` low
================================================  ==================================================
