Interface of csid
=================

The block ``csid`` decodes the CSI reports of one carrier. Reports arrive on
the ``rpt_`` stream, the group's model arrives on the ``wld_`` stream, and one
eigenvector frame leaves on the ``eig_`` stream for every report. A byte-wide
configuration ring on its own clock reads and writes a few control and status
registers. Every figure that a testbench needs is given here.

Ports
-----

All streams are valid/ready. A beat moves on a rising edge of ``clk`` at which
both valid and ready are high. A source that raises valid holds it, with data
and last, until the beat moves. Data and last are only meaningful with valid.

============== ===== ===== ========== ==================================================
Port           Dir   Width Clock      Function
============== ===== ===== ========== ==================================================
clk            in    1                core clock, 889 ps (1.125 GHz grade) or 800 ps (1.25 GHz grade)
rst_n          in    1     async      core reset, active low
rpt_valid      in    1     clk        report beat valid
rpt_data       in    64    clk        report beat
rpt_last       in    1     clk        last beat of a report frame
rpt_ready      out   1     clk        report beat accepted
wld_valid      in    1     clk        model beat valid
wld_data       in    64    clk        model beat
wld_last       in    1     clk        last beat of a model frame
wld_ready      out   1     clk        model beat accepted
eig_valid      out   1     clk        eigenvector beat valid
eig_data       out   64    clk        eigenvector beat
eig_last       out   1     clk        last beat of an eigenvector frame
eig_ready      in    1     clk        eigenvector beat taken by the precoder
ring_clk       in    1                ring clock, 4 ns, asynchronous to clk
ring_rst_n     in    1     async      ring reset, active low
ring_in_valid  in    1     ring_clk   ring byte valid
ring_in_data   in    8     ring_clk   ring byte
ring_out_valid out   1     ring_clk   ring byte valid, to the next instance
ring_out_data  out   8     ring_clk   ring byte, to the next instance
scan_en        in    1                scan shift enable
test_mode      in    1                test mode: reset synchronizers bypassed, SRAMs disabled
scan_in        in    9                scan chain inputs (chains 0 to 7 on clk, chain 8 on ring_clk)
scan_out       out   9                scan chain outputs
============== ===== ===== ========== ==================================================

In functional operation ``scan_en`` and ``test_mode`` are held low.

Report frame
------------

A report is five beats. Bit fields not listed are ignored.

==== ============ ==============================================================
Beat Bits         Content
==== ============ ==============================================================
0    [7:0]        UE group
0    [23:8]       report tag
1-4  [4j+3:4j]    codeword index j of the beat (j = 0 to 15)
==== ============ ==============================================================

Index j of beat b is latent element e = 16(b-1) + j. The latent is a matrix of
16 positions by 4 channels, and element e is position e/4, channel e%4. Each
index selects one int8 entry of the loaded group's 16-entry codebook.

A frame ends at the first beat with ``rpt_last`` high. A frame of exactly five
beats is well framed. A frame that ends early, or that runs past five beats,
is consumed up to its ``rpt_last`` and answered with a framing error.

Eigenvector frame
-----------------

Every report is answered by exactly one frame, in the order in which the
reports were accepted. The first beat is a header.

======== ============================================================
Bits     Header content
======== ============================================================
[7:0]    UE group of the report
[23:8]   report tag of the report
[31:24]  status
[63:32]  zero
======== ============================================================

====== ============== =========================================================
Status Name           Meaning
====== ============== =========================================================
0x00   ok             208 payload beats follow
0x01   no model       no valid model was loaded when the frame ended
0x02   wrong group    the report's group is not the loaded model's group
0x03   framing        the report frame was not five beats long
====== ============== =========================================================

The checks are made in this order when the report frame ends, and the first
that applies gives the status. An error answer is the header alone, with
``eig_last`` high. An ok answer carries ``eig_last`` on its 208th payload beat.

Payload beat i (i = 0 to 207) holds subband s = i/16 and position p = i%16.
With H the int16 result matrix of the last layer (16 positions by 52
channels), channel n = 4s + 2q + c carries port 2p + q of subband s, real part
for c = 0 and imaginary part for c = 1. The beat holds four int16 values:

======== ==========================================
Bits     Content
======== ==========================================
[15:0]   H[p][4s], port 2p, real
[31:16]  H[p][4s+1], port 2p, imaginary
[47:32]  H[p][4s+2], port 2p+1, real
[63:48]  H[p][4s+3], port 2p+1, imaginary
======== ==========================================

``eig_valid`` never falls while a beat waits for ``eig_ready``, and the data
and last of a waiting beat do not change.

Model frame
-----------

A model frame carries the whole model of one UE group. Bit fields not listed
are ignored.

=================================== =============================================
Beats                               Content
=================================== =============================================
0                                   header: group [7:0], layer count L [12:8],
                                    scale count S [24:16], weight words W [42:32]
1, 2                                codebook entries 0 to 7, then 8 to 15;
                                    entry i in bits [8(i%8)+7 : 8(i%8)]
3 to 2+2L                           layer descriptors, low word then high word
next ceil(S/2)                      scales 2j in [31:0] and 2j+1 in [63:32]
next W                              weight words, weight 8w+i in bits [8i+7:8i]
=================================== =============================================

A scale entry holds a 16-bit unsigned multiplier in bits [15:0] and a 5-bit
right shift in bits [20:16]. When S is odd, the upper half of the last scale
beat is ignored. Weight word w is kept in weight bank w%4 at address w/4.

The limits are 1 <= L <= 16, S <= 288 and W <= 1024. The frame ends at the
first beat with ``wld_last``. The model becomes valid only when every count is
within its limit and ``wld_last`` arrives on beat 2 + 2L + ceil(S/2) + W.
Beats past the announced length are consumed and ignored, and the model stays
invalid. The header clears the valid flag, so a report is never decoded with a
partly written model.

Layer descriptor
----------------

Each layer is one 128-bit descriptor. Layers run in order from 0 to L-1.

======== ============ =================================================================
Word     Bits         Field
======== ============ =================================================================
low      [1:0]        operation: 0 matrix product, 1 conv1d with kernel 3, 2 softmax
low      [2]          row operand from the weight banks (else from activations)
low      [3]          column operand from activations (else from the weight banks)
low      [4]          row operand is unsigned (uint8)
low      [5]          ReLU on the result
low      [6]          int16 result (else int8)
low      [7]          scale selected by row index m (else by column index n)
low      [8]          source activation pair; the result goes to the other pair
low      [22:16]      M, rows (8 to 64, a multiple of 8)
low      [30:24]      N, columns (1 to 64)
low      [39:32]      K, reduction length (1 to 255; 3 x Cin for conv1d)
low      [47:40]      Cin, input channels of a conv1d layer
low      [56:48]      scale base (products); for softmax [63:48] is the exponent multiplier
high     [9:0]        weight base, in weight words
high     [23:16]      row tensor base address
high     [24]         row tensor mode: 0 interleaved, 1 single bank
high     [25]         row tensor phase
high     [39:32]      column tensor base address
high     [40]         column tensor mode
high     [41]         column tensor phase
high     [55:48]      destination tensor base address
high     [56]         destination tensor mode
high     [57]         destination tensor phase
======== ============ =================================================================

A product ignores the tensor fields of an operand taken from the weight
banks, the weight base when both operands are activations, and Cin unless the
layer is a conv1d. A softmax layer reads its scores through the row tensor
fields and writes its probabilities through the destination tensor fields,
with M queries and N keys. It ignores K, Cin, the weight base, the column
tensor fields and bits [7:2] of the low word. The
arithmetic and the placement of tensors in the activation banks are given in
the plan, section Layers. The last layer must produce the 16 by 52 int16
matrix H in a single-bank destination tensor.

Behaviour
---------

Model and report order
~~~~~~~~~~~~~~~~~~~~~~

A report is accepted when its header beat is transferred. A report computes
from the transfer of its header until its answer waits. An accepted report
is always decoded with the model that was valid at its acceptance. The rules
below apply when the block is idle, which means that no accepted report is
still computing and no model frame is open.

#. While a model frame is open, no report header is accepted.
#. While a report is computing, no model beat is accepted.
#. At an idle point with ``wld_valid`` high in the cycle before, the model
   frame goes first, even when ``rpt_valid`` is also high. A waiting model therefore waits for one
   report at most.
#. A new report header is accepted at an idle point only while decode enable
   is set, no answer waits, and ``wld_valid`` was low in the cycle before.
   An answer waits from the end of its report until its header transfers on
   ``eig_``.

At an idle point, a waiting model header or report header is accepted within
4 ``clk`` cycles. A report whose header is accepted is consumed to its
``rpt_last`` in any case.
A model frame may load while the eigenvector frame of the previous report is
still leaving, because the output does not read the model.

Output order
~~~~~~~~~~~~

Answers leave in report order. At most one answer waits behind a frame that
is leaving, and no report header is accepted while one waits or in the cycle
in which its header transfers.

Configuration ring
------------------

The ring passes a frame from instance to instance. A byte sampled at a
``ring_clk`` edge is on ``ring_out_valid`` and ``ring_out_data`` for the 16th
edge after it. A frame
is eight bytes, and frames are separated by at least one cycle with
``ring_in_valid`` low.

==== ==================================================================
Byte Content
==== ==================================================================
0    hop count
1    command: 0x01 read, 0x02 write
2    register address
3-6  data, least significant byte first
7    status
==== ==================================================================

A frame is recognized when exactly eight valid bytes follow an idle cycle and
are followed by one. A recognized frame leaves with its hop count decremented
by one (modulo 256). A recognized frame that arrives with hop count 0 belongs
to this instance. It is executed, and it leaves with its status filled in and,
for a read, the register value in bytes 3 to 6. A frame that is not recognized
(too short, too long, or begun before the first idle cycle after a ring
reset) leaves unchanged and is not executed.

====== ============= ===================================================================
Status Name          Meaning
====== ============= ===================================================================
0x00   done          executed
0x01   bad command   command not 0x01 or 0x02, nothing done
0x02   bad address   no register at the address, nothing done
0x03   no answer     the core was in reset or did not answer in time; data left unchanged
====== ============= ===================================================================

A frame for another instance leaves with bytes 1 to 7 unchanged. The data
bytes of a write, and of any frame answered with status 0x01, 0x02 or 0x03,
leave unchanged. A bad command is answered with 0x01 even while the core is in
reset.

Registers
~~~~~~~~~

All registers are 32 bits wide and belong to the core. A core reset sets them
to their reset values. Reserved bits read as zero and ignore writes.

======= ========= ====== ======================================================= ========
Address Name      Access Content                                                 Reset
======= ========= ====== ======================================================= ========
0x00    IDENT     R      0x43534944                                              constant
0x01    CONTROL   RW     bit 0: decode enable                                    0x1
0x02    STATUS    R      bit 0: model valid, [15:8]: group of the last valid     0x0
                         model, bit 16: busy
0x03    REPORTS   RW     ok answers sent; a write clears it                      0x0
0x04    ERRORS    RW     error answers sent; a write clears it                   0x0
======= ========= ====== ======================================================= ========

Busy is set while a report is computing or a model frame is open. The
counters count a frame when its header beat is transferred on ``eig_``, and
wrap at 2^32. A frame counted in the cycle of a clearing write is kept, so the
counter then reads 1. Writes to IDENT and STATUS are ignored and answered with
status 0x00.

Clearing decode enable stops new report headers at the port (``rpt_ready``
stays low for them) and lets every accepted report finish and answer. A header
may still be accepted in the two cycles after the write takes effect. Model
frames still load while it is clear.

Resets
------

Each reset is asserted and released through a two-stage synchronizer in its
own clock domain, and every register resets synchronously, so both clocks must
run during a reset.

=========== ============================================================== ==========================
Reset       Effect                                                         Minimum length
=========== ============================================================== ==========================
rst_n       core registers, model valid flag, the registers above, open    18 ``clk`` cycles and
            frames on all three streams, both sides of the ring FIFOs;     4 ``ring_clk`` cycles
            requests in flight are dropped
ring_rst_n  ring framing and delay line, both sides of the ring FIFOs;     4 ``ring_clk`` cycles
            the core keeps running
=========== ============================================================== ==========================

The minimum length covers two synchronizer stages and one port stage in the
core, and the copy of the reset that is synchronized into the other clock
domain. The codebook, descriptors, scales and weights are not reset. They are
only used while the model valid flag is set, which reset clears.

``rpt_ready`` and ``wld_ready`` fall one ``clk`` cycle before the logic behind
them enters reset and rise no earlier than one cycle after it leaves reset.
``eig_valid`` is low from the cycle in which the core enters reset.

A core reset abandons every open frame on ``rpt_``, ``wld_`` and ``eig_``. The
uplink decoder, the model store and the precoder must each drop their open
frame as well, and restart with a header beat. An eigenvector frame cut short
by a reset never carries ``eig_last``, so the precoder must reset its frame
state on the same reset.

While the core is in reset, a frame claimed by this instance leaves with
status 0x03. A ring reset drops the frames in the delay line (``ring_out_valid``
is low during the reset), and bytes are ignored up to the first idle cycle
after it. The ring logic leaves reset two to three ``ring_clk`` edges after
``ring_rst_n`` rises, so a frame that must be recognized starts after at
least three idle cycles.

Throughput
----------

A report of the reference network completes, from its first accepted beat to
its last eigenvector beat with ``eig_ready`` held high, within 8,000 x 4 /
COLUMNS cycles of ``clk``.
