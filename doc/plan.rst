Purus-CSID plan
===============

Purus-CSID decodes the CSI reports of one carrier in an FDD massive-MIMO
baseband. A report's 64 codeword indices are dequantized into a latent matrix,
the loaded group's convolution-and-attention network runs on an 8-row int8
systolic array, and one rank-1 eigenvector per subband (13 subbands of 32
ports, complex int16) goes to the precoder. The block is closed flat on ASAP7
at 889 ps (SS, 0.63 V, 100 C) with eight fakeram_256x64 SRAMs, and is then
leakage-recovered by an ECO to at least 30% RVT cells. The ports, frames,
registers and resets are specified in the interface document.

Layers
------

The network is a list of layers, each described by one descriptor. Every layer
but softmax is a product on the array,

    O[m][n] = sum over k = 0 .. K-1 of A[m][k] x B[k][n]

for 0 <= m < M and 0 <= n < N. The row operand A and the column operand B each
come from an activation tensor or from the weight banks:

========================= ===========================================================
Operand                   Element
========================= ===========================================================
A from activations        row tensor word (line k, block m/8), lane m%8
A from weights            weight byte 8 x wbase + k x M + m
A of a conv1d layer       row tensor word (line ci, block (m+t-1)/8), lane (m+t-1)%8,
                          with k = t x Cin + ci, and zero where m+t-1 is outside 0 to M-1
B from weights            weight byte 8 x wbase + k x N + n
B from activations        column tensor word (line k, block n/8), lane n%8
========================= ===========================================================

The result goes to the destination tensor word (line n, block m/8), lane
m%8. The scale of O[m][n] is entry sbase + n, or sbase + m when the
descriptor selects scales by row. A conv1d layer has M = 16.

Activation tensors
~~~~~~~~~~~~~~~~~~

An activation word is 64 bits, eight lanes of one byte. A tensor of a layer
lies in one activation pair and has NB blocks: M/8 for the row and destination
tensors, ceil(N/8) for the column tensor. Its mode places word (line, block):

=============== ============================ ===============================
Mode            Bank of the pair             Address
=============== ============================ ===============================
0, interleaved  (block mod 2) xor phase      base + line (NB at most 2)
1, single bank  phase                        base + line x NB + block
=============== ============================ ===============================

Pair 0 holds banks A0 and A1, pair 1 banks A2 and A3. An interleaved tensor
puts the two blocks of a line in different banks, so a conv1d window that
needs two neighbouring blocks reads both in one cycle. Two tensors read in the
same cycle (scores and P x V) are single-bank tensors of opposite phase.

An int16 result needs a single-bank destination. Its low bytes go to the bank
of the tensor's phase and its high bytes to the other bank of the pair, at the
same address, so both halves of a word are written and read in one cycle.

The dequantizer writes the latent as an interleaved tensor of 16 positions by
4 channels at base 0, phase 0, in pair 0: channel ch of positions 8b to 8b+7
is word (line ch, block b) in bank A(b) at address ch.

Arithmetic
~~~~~~~~~~

All arithmetic is exact integer arithmetic, bit for bit as the reference
model.

* Product: a 9 x 8 signed multiply. A row operand marked unsigned is taken
  as 0 to 255.
* Accumulate: the accumulator starts each tile at zero and adds the products
  in order of k, saturating to 24 bits (-2^23 to 2^23-1) after every add.
* Requantize: y = acc x mult, with mult unsigned 16-bit, gives a signed
  40-bit product. A shift sh of 0 keeps it. Otherwise y is shifted right by sh
  with rounding to nearest and ties to even: q = floor(y / 2^sh), the
  remainder r = y - q x 2^sh is compared with 2^(sh-1), and q is incremented
  when r is greater, or equal with q odd. The result saturates to int8, or to
  int16 for an int16 layer, and ReLU then sets negative values to zero.
* Softmax: see below.

Softmax
~~~~~~~

A softmax layer reads a tensor S of int8 scores (line j for key j, block q/8,
lane q%8 for query q) and writes P of the same shape as uint8. It has M
queries (a multiple of 8), N keys (1 to 64) and a 16-bit exponent multiplier c
(descriptor bits [63:48] of the low word). For each query:

#. mx is the largest score of the row, and d_j = mx - s_j (0 to 255).
#. a_j = d_j x c has 12 fraction bits. Its integer part is ip = a_j >> 12,
   its fraction f = a_j mod 4096.
#. With i = f >> 7 and r = f mod 128, the exponent of the fraction is
   v = T[i] - (((T[i] - T[i+1]) x r) >> 7). T is a 32-entry table,
   T[i] = floor(32768 x 2^(-i/32) + 0.5), and T[32] = 16384.
#. e_j = v >> ip, and e_j = 0 when ip >= 16. The row maximum gives
   e = 32768.
#. sum = sum of e_j. The reciprocal is R = floor((2^31 - 1) / sum), which fits
   16 bits because sum >= 32768.
#. p_j = min(255, (e_j x R + 2^22) >> 23).

The multiplier c scales the scores into base-2 exponents. For scores with
three fraction bits and a natural-exponent softmax, c = round(4096 x log2(e) / 8).

Reference network
~~~~~~~~~~~~~~~~~

================= ========== =========== ========= =========
Layer             M x N x K  Rows        Columns   Result
================= ========== =========== ========= =========
conv1d 4 to 32    16x32x12   latent      weights   X1, ReLU
conv1d 32 to 32   16x32x96   X1          weights   X2, ReLU
Q projection      16x32x32   X2          weights   Q
K projection      16x32x32   X2          weights   K
V projection      32x16x32   weights     X2        Vt
scores            16x16x32   Q           K         S
softmax           16x16      S                     P
P x V             16x32x16   P (uint8)   Vt        Y
output head       16x52x32   Y           weights   H, int16
================= ========== =========== ========= =========

The latent sits in pair 0, and the layers alternate pairs so that H ends in
pair 1 (low bytes in A2, high bytes in A3). Q, K, Vt and P are single-bank
tensors in pair 1, Q and P in A2, K and Vt in A3, so that each product of two
activation tensors reads two different banks.

Tiles and sequencing
--------------------

A product layer runs in tiles of 8 rows by COLUMNS columns, m-tile outermost,
then n-tile, then k. Row tile mt covers m = 8mt to 8mt+7. Column tiles with
weights as B are dense, n0 = 0, COLUMNS, 2 COLUMNS, and so on below N. Column
tiles with activations as B are aligned to words: within each word of eight
lanes, n0 = 8w, 8w + COLUMNS, and so on while the start lies in the word, so
that a tile never needs two words of one tensor. Columns of a tile that lie
beyond N, or beyond the word, carry a zero flag and are not written.

Each cycle of a tile presents one step k to the array: eight row bytes, COLUMNS
column bytes, and a zero flag for each. A weight operand of COLUMNS bytes is
taken from a 16-byte window over two consecutive weight words, which lie in
consecutive weight banks and are read together. A row operand from weights is
always one whole word.

Layers run one after another. The next layer's first read is issued no earlier
than the cycle after the previous layer's last write. Within a layer the reads
go to the source pair and the writes to the other pair, so no bank sees two
accesses in a cycle. A layer whose destination pair is still being read by the
output formatter waits until the formatter has read its last word. So does the
dequantizer before it writes a new latent into pair 0.

Array
~~~~~

The array is output stationary. PE (r, c) accumulates O[8mt + r][n0 + c].
Row operands enter column 0 together and move right one PE a cycle. Column c's
operand is delayed c cycles and loaded into the eight PEs of the column in the
same cycle, so all rows of a column finish a tile together, one cycle after
the column to their left. Each PE has its own copy of the column operand
register, so that no operand net spans the column. A tile's first and last flags travel with the row operand.

A PE holds an operand register, a product register and a 24-bit accumulator.
The multiply is registered. The accumulate and its saturation are a
single-cycle loop. On a tile's last step the accumulator takes the saturated
final sum, and in the next cycle the array's drain register (one 24-bit
register for each row, shared by the columns) takes the accumulators of that
column. A carry flag in each PE is cleared on a tile's last step and set by
any other live step. While it is clear, the accumulator is masked out of the
adder, so the next tile starts from zero, even in the cycle after the last
step. The mask is a single AND gate driven by the flag and is the only tile
logic in the loop. Reset clears the flag, so the accumulator needs no reset of
its own. Columns finish one cycle apart, so the drain register
takes one column a cycle and the requantizer reads it with no multiplexer
between.

The plan's shadow register in every PE was replaced by this drain register
after placement showed the column multiplexer in front of the requantizer as
the block's worst path. That drain register first took the adder's output in
the cycle of the last step, and the path through the adder, the saturation
and the column select failed by 110 ps after placement at a routable
density. The drain was moved one cycle later to start from the accumulator.

A zero flag and a bubble move as a flag alone. The operand's data register
keeps its old value, and the product and accumulator registers are not
clocked, as in the guarded evaluation of frequent operands (Frequent-operand
power techniques, section 2.2). The gate enables come from registered flags.

Requantizer and writer
~~~~~~~~~~~~~~~~~~~~~~

The requantizer has eight lanes and three stages: a 24 x 16 multiply in two
stages, then shift, rounding and saturation. A tile's scales are read into a
set of registers during the tile and copied to the drain set when its first
column drains: one scale per column, or one per lane when the layer selects
scales by row. Each lane's multiplier and shift come from a register of that
lane. The scale table is read in two cycles, sixteen entries of a group and
then the group, so a tile takes at least COLUMNS + 4 cycles, or 12 when its
scales follow the row. The writer turns each requantized word into one bank write, or
two writes in one cycle for int16 results.

Softmax
~~~~~~~

Softmax runs eight queries at a time over one block of S. Every query keeps
its own row maximum, exponent sum and score byte, and two exponent lanes, each
with an exponent unit, a normalizer and a restoring divider, serve four queries
each in turn. A pass over the N keys finds the row maxima, a second pass sums
the exponents, the dividers form the 16-bit reciprocals in 16 cycles per
query, and a third pass recomputes each exponent, normalizes it and writes P.
The second and third passes read one word of S every four cycles. The layer
is a small share of a report's cycles, so the arithmetic is shared to save
area.

Layer turnaround
~~~~~~~~~~~~~~~~

An output reaches its first use as an operand through these stages:

== ====================================================================
1  accumulator (last accumulate of the tile)
2  drain register
3  requantizer, multiply low half
4  requantizer, multiply sum
5  requantizer, round and saturate
6  SRAM input registers (write)
7  SRAM write; the next layer's read address enters the SRAM input registers
8  SRAM read
9  SRAM read register
10 operand router register
11 array operand register
== ====================================================================

The output leaves its accumulator when the drain register takes it, so the
turnaround limit of 10 cycles covers stages 2 to 11. The drain stage adds one
cycle to every product layer boundary. The testbench checks with an assertion
that at every layer boundary the next layer's first operand enters the array
at most 10 cycles after the previous layer's last drain capture.

Memories
--------

Every SRAM sits behind ``csid_sram_256x64``, which registers the enable,
write enable, address and write data next to the macro and registers the read
data. A read issued in cycle t returns its word from the read register in
cycle t+3, and a write issued in cycle t is in the array after the edge that
ends cycle t+1. ``test_mode`` holds the macro's enable low.

In release 1.3 (the RTL patch ``eco/lp_power.patch``), each macro's clock
passes through a clock gate of its own, opened by the registered enable, so
that the macro is clocked only on a cycle with an access. The gate's enable
is a register output, settled a cycle ahead of the edge that it passes. The
flow keeps the gate out of the tree builder's reach with the macro, and hangs
it on the register tree beside the macro's clock pin in place of the tap
buffer, sized to ICGx8DC (Timing budgets).

=============== ============================== ===========================
Bank            Contents                       Access
=============== ============================== ===========================
W0 to W3        weights, word w in bank w%4    one read a cycle each;
                at address w/4                 written by the model loader
A0, A1 (pair 0) activations                    one read or write a cycle
A2, A3 (pair 1) activations                    one read or write a cycle
=============== ============================== ===========================

Size and cycle budget
---------------------

COLUMNS is set from the first synthesis, within the range of 3 to 6 that the
requirements allow, to bring the block nearest 50,000 cells. The cycle bound
of a report scales with it, 8,000 x 4 / COLUMNS. The reference model's cycle
estimate, with tiles back to back and every layer boundary at the full
turnaround, is given in the model's documentation for each COLUMNS, and the
testbench's workload run measures the figure ``report_cycles`` on the RTL.

Timing budgets
--------------

The core clock is 889 ps at SS with 27 ps of setup uncertainty and 5% on-chip
variation on cells and wires, so about 820 ps remain for logic and wire on a
register-to-register path.

======================================= =========================================================
Path                                    Budget
======================================= =========================================================
SRAM read                               218 ps access, 240 ps with the 10% derate of a
                                        typical-only view, into the read register with no logic
                                        between, so about 40% of the cycle
SRAM inputs                             from registers next to the macro, 50 ps setup
report and model inputs                 356 ps and 489 ps outside, about 500 ps and 370 ps
                                        inside to the capture register next to the pins
eig_ready                               311 ps outside, about 520 ps inside to the load enable
                                        of 66 output registers
eigenvector outputs                     311 ps outside, driven straight from registers
ring                                    1.8 ns each way of the 4 ns ring clock
ring to core crossings                  bounded at one core period (889 ps), Gray-coded pointers
                                        and two-stage synchronizers
======================================= =========================================================

The SRAM clock pins are taken from the tree about 70 ps ahead of the register
leaves, each through a BUFx12f beside the pin, or in release 1.3 through the
macro's own clock gate there. This gives the macros' 50 ps input hold its margin without buffer
chains, and the read path gains the same time. The offset shrinks to about
40 ps at FF, which leaves only a few picoseconds of hold margin at the macro
inputs, so that hold is reported as its own budget from the clock tree on.

Clocks, resets and test
-----------------------

``clk`` drives the whole datapath through one tree. Clock gates are
instantiated by hand for the PE operand, product and accumulator groups and
the configuration registers during a model load, and synthesis infers gates
for other enabled registers. ``ring_clk`` drives the ring's framing, delay
line and its side of the two asynchronous FIFOs.

Each reset is taken through a ``csid_sync`` in its own domain for assertion
and release, and every register resets synchronously, because the ASAP7 scan
flops have no asynchronous reset. Every clock gate is forced open while reset
is asserted, so gated registers see their reset.

Scan is full, with eight chains on ``clk`` and one on ``ring_clk``, stitched
by placement after the flops are swapped to scan flops. ``test_mode`` bypasses
the reset synchronizers and holds the SRAM enables low, and ``scan_en`` drives
the test enables of the clock gates. In the ``shift`` mode both clocks run at
10 ns.

Floorplan
---------

The die is an L: a 1.6:1 rectangle with its northeast quarter removed, drawn
as a rectilinear die and core. Its size is computed by the floorplan script
from the synthesized netlist, with every flop counted as its scan flop, and
the eight macros, at 54% utilization over the L's core, with a 2.16 um core
margin. The outline was fixed at RTL freeze from the netlist of that commit
(14,394 um2 of cells and 5,618 um2 of macros):

================= ===========================
Die               289.440 x 180.900 um
Notch             144.720 x 90.450 um, northeast
Core margin       2.16 um
Core area         37,257 um2 (53.7% utilized)
================= ===========================

From the freeze on, the floorplan script takes this height and no longer
sizes the die from the netlist.

The eight banks wrap the notch corner in two arms. The activation banks stand
in a row along the south edge of the northwest quarter with their east end at
the notch, and the weight banks in a row along the top of the southeast
quarter, just under the notch, with their west end at the corner. In each arm
the banks form two pairs, the left bank of a pair mirrored, so that the pin
edges of a pair face a shared 24.5 um channel where their input and read
registers sit. Halos keep 5 um of rows clear around each macro.

As built, the units are not held to these bands. The placement that signs
off spreads every unit over the whole L (see Timing closure), so that each
region has about the design's average density. The floorplan check's reading
of the placed database of run 016, the clean-checkout build of release 1.2
(runs/016_clean_checkout_pass.rst):

=================================== ================== ===================
Region                              Cell area of rows  Planned units' share
                                                       of register area
=================================== ================== ===================
southwest quarter                   55.1%              array 4.2%, router
                                                       37.1%, sequencer
                                                       100%
activation arm                      53.4%
band north of the activation arm    52.7%              report input 9.9%,
                                                       softmax 61.6%,
                                                       formatter 0%
weight arm                          52.3%
band south of the weight arm        54.0%              configuration
                                                       24.5%, model loader
                                                       0%, ring 18.6%
=================================== ================== ===================

Region guides that held the units to their bands (run 017,
runs/017_region_guides.rst) acted as fences in the placer: the
configuration registers alone (3,058 um2) took the band south of the weight
arm to 69.1% before the tree, the band north of the activation arm held
25.7%, and the repair after placement crashed. The bands were dropped for the
spread placement.

The report and model ports lie on the west edge (reports above the
activation arm, the model below it), the eigenvector port on the notch's two
inner edges, and the clocks, resets, ring and scan ports on the south edge.
The grid has M1 and M2 rails, M5, M6 and M7 straps, and the chip grid's M8 and
M9 straps, fed at the bump pads described in the integration notes.

Timing closure
--------------

Placement runs at a target density of 0.66 without the placer's
routability mode, with one site of padding on each side of every cell in
global and detailed placement. This spreads the cells over the whole L and
keeps every 10 um bin of the placed block under 70% cell area before repair.
Detailed routing of a placement at 0.88 failed in the bins over 70%, and at
0.80 the routability mode raised any lower target back to about 0.77 and left
the northwest corner and the east end empty. The tree is built with
``-balance_levels``, so that the subtrees behind clock gates have like
numbers of levels.

The tree stage repairs setup at SS and hold at FF with the flow's own
repair, on placement parasitics. A closure stage on the tree's database then
applies the project's own steps, and a timing ECO on the routed database
applies them again with parasitics extracted from the wires. The steps are:

1. Useful skew. A capture register of a failing path whose outgoing paths
   have more slack than its incoming ones is clocked later by RVT BUFx2
   stages on its clock pin, one stage at a time while the worse of the two
   slacks improves. The requantizer's product registers, whose scale operand
   comes from the writer's lane registers, and the array's drain registers
   take most of them. Port registers are left alone.
2. Setup repair by sizing and Vt swap in place, without new buffers, then
   a second round of both.
3. Hold repair at FF with the RVT delay cells HB1xp67 to HB4xp67. They give
   the most delay for their area and the least leakage.

In the ECO, slew and capacitance are repaired first where the routed wires
break a limit. Port registers that the tree clocks more than 20 ps ahead of
the register mean then get up to four BUFx4f stages on their clock pins.
Afterwards only the new and changed cells are legalized.
The wires of every net on them are removed and routed again.

The useful skew widens the spread of register clock arrivals, which has no
limit of its own, while the port registers stay within the port skew bound.

At 800 ps the flow keeps its absolute margins, since hold, the macros' input
hold and the difference between the flow's reading and the sign-off's do
not scale with the period: the tree's 10 ps hold margin, the macros' 70 ps
clock lead (the SRAM read path keeps about 570 ps spare), and the swap
stage's 10 ps of setup and 5 ps of hold. The port-register bound falls from
44.45 to 40 ps, so the swap stage's port step reads both SS and FF, with its
target of 25 ps after the mean at each. That leaves 15 ps for the gap
between the flow's reading and the sign-off's, of which run 018 showed 7.8
ps once. The routed ECO still gives port registers more than 20 ps ahead of
the mean a later clock. The recovery keeps its 10 ps setup and 5 ps hold
margins and its 31% RVT target, and leaves the PE accumulate loop's cells in
their flavour (every cell on a path from a PE's accumulator or carry register
back to an accumulator input), since the loop, like the turnaround chain, has no stage to
spare and holds most of the block's endpoints near the limit.

RTL freeze
----------

The RTL is frozen, and the outline above is fixed with it. It was first
frozen at commit 16a669a. One change followed, after the routed database of
run 010 and the placements of run 011 showed that the array's drain path only
came close to the clock at a placement density that could not be routed: the
drain register now takes the accumulators one cycle after a tile's last step
(see the array section). The function at the ports is unchanged, and a report
takes 8 cycles more. A second change gave each PE its own copy of the column
operand register, after the global route of run 011 showed the PE product
registers behind the single column register, with its load of eight
multipliers, as the largest group of failing endpoints. Every copy is loaded
in the same cycle as the single register was, so the function and the cycle
count are unchanged. ``rtl/`` is frozen as it stands after these changes. A
later change to the function is made as an ECO: a script on the frozen
database, with any RTL or test change kept as a patch in
``eco/``, under its own sign-off configuration with the same limits. Timing
closure goes on in the floorplan, the clock tree and the repair scripts,
which do not change the function.

Release 1.3's change, the power patch ``eco/lp_power.patch`` (the skid
registers load only with a word, each macro behind a clock gate of its own),
is made this way: ``flow/scripts/eco_power.tcl`` builds its logic in 16
cells on release 1.2's placed database, and the resynthesized patched RTL
serves the sign-off's equivalence checks. The patched RTL synthesized and
placed afresh came out far slower (run 018).

The report order change, ``eco/report_order.patch``, is applied after the
power patch and is made the same way. The report port's ready register
closes between frames for a model offered on ``wld_valid`` in the current
cycle as well as in the cycle before, so that the model goes first (Interface
of csid, Model and report order). ``flow/scripts/eco_report_order.tcl``
builds it as an inverter and an OA21 ahead of that register, on the database
that ``eco_power.tcl`` wrote. Both patches are in the RTL of release 1.3 and
of release 2.0.

Speed grade 1.25 GHz
--------------------

Release 2.0 is the block's 1.25 GHz grade for the next product: the same
function, reference model, SRAMs, outline, pins, layers and power grid as
the 1.125 GHz grade, closed at 800 ps at SS with the same uncertainty and
derates, and leakage-recovered to at least 30% RVT cells. Its RTL is
release 1.3's with the changes below, kept as a patch
(``grade/speed_1250.patch``) that make applies to a copy of release 1.3's
RTL, so that ``rtl/`` and release 1.3's patch stay as they were built. The
neighbours run on the same core clock, so each port keeps its share of the
period.

======================================= =========================================================
Path at 800 ps                          Budget
======================================= =========================================================
register to register                    about 736 ps for logic and wire, after 27 ps of setup
                                        uncertainty and the 5% derate
SRAM read                               240 ps with the typical view's derate, about 566 ps spare
SRAM inputs                             from registers next to the macro, about 653 ps for
                                        clock-to-output and wire after the 70 ps clock lead
report and model inputs                 320 ps and 440 ps outside (40% and 55%), about 431 ps and
                                        317 ps inside to the capture register next to the pins
``rpt_ready``, ``wld_ready``            320 ps and 440 ps outside, driven from registers, about
                                        431 ps and 317 ps inside
``eig_ready``                           280 ps outside (35%), about 470 ps inside to the load
                                        enable of 66 output registers
eigenvector outputs                     280 ps outside, driven straight from registers, about
                                        470 ps inside for clock insertion, clock-to-output and wire
ring and ring clock                     unchanged: 1.8 ns each way of 4 ns
ring to core crossings                  bounded at one core period, 800 ps
port registers                          within 40 ps (5% of the period) of the register mean
======================================= =========================================================

Baseline
~~~~~~~~

The baseline is release 1.3's RTL synthesized afresh at 800 ps and placed
with the flow of the 1.125 GHz grade and the row pull of run 020
(runs/020_placement_swing.rst). Its placed setup at SS, with scan, clock
gates, derates and uncertainty in, is -229.5 ps. The endpoint classes under
40 ps of slack, worst first:

=========================================== ========= ======== =============================
Endpoint class                              endpoints worst ps start
=========================================== ========= ======== =============================
requantizer partial products                278       -229.5   drain register
softmax exponent front (overflow, table)    62        -218.6   exponent multiplier register
PE accumulator (the accumulate loop)        569       -136.8   PE ``product_live``
PE product                                  103       -87.2    PE operand copies
status counters (``error_count``)           9         -82.9    ring's CSR request address
requantizer 40-bit sum                      77        -68.0    partial products
requantizer result                          125       -62.0    shift register of the sum stage
drain register                              38        -44.0    tile flags
router zero flags, SRAM addresses           16        -39.3    control delay, layer counter
=========================================== ========= ======== =============================

The worst accumulate path has 47 ps of buffering on ``product_live`` and
about 650 ps in 22 levels of adder and saturation, so the loop is set by
its logic depth more than by the flag's load.

Changes
~~~~~~~

Each change is judged at placement at 800 ps against its own class of
endpoints in the baseline, until placed setup is within about 5% of the
period (-40 ps). The model does not change, and the turnaround limit of 10
cycles still binds.

1. Placement. The resizer's buffers on nets that run round the notch are
   pulled back into the rows before legalization (run 020). This is a flow
   change and is in the baseline. The global placer then tore PE
   accumulate loops between their operand copies and their drain lane when
   the netlist changed by about a hundred cells (-247.6 ps, run 022), and
   its timing weights had no effect on them. Each PE with its operand
   copies is placed as one cluster first, and a second global placement
   of every cell without the clusters starts from there; the same netlist
   then placed at +13.4 ps.
2. PE accumulate loop. The loop's worst path has 47 ps of buffering on
   ``product_live`` and 22 levels of adder and saturation, as the flat
   mapping left them. Each PE is mapped on its own in synthesis, as the
   softmax lanes are, which took the accumulator class from -136.8 to -12.6
   ps and the PE product class from -87.2 to -20.2 ps at placement, for
   1.7% more cell area. Four kept copies of each flag, tried first, left
   the flat mapping's loop at -227.9 ps and were dropped (run 020). The
   RTL does not change, the carry AND stays the only tile logic in the
   loop, and the loop stays a single cycle.
3. Softmax exponent front. The 8 x 16 product of the score difference and
   the exponent multiplier feeds the overflow test and the table index in
   the same cycle. It is registered as two 8 x 8 partial products, summed
   in the next cycle ahead of the table, so that the exponent pipeline of
   each lane is one cycle longer, and each lane keeps its own copy of the
   multiplier register. The softmax layer takes a few cycles more a pass
   and stays a small share of a report.
4. Requantizer. The first stage's two 24 x 8 products start at the drain
   register and at the writer's scale registers, and all three stages miss
   (stage 1 -229.5, stage 2 -68.0, stage 3 -62.0 ps placed). A fourth stage
   would have to be paid for on the turnaround chain, and the operand
   router's register cannot pay for it, since its zero flags come from the
   read data and drive the array's operand clock-gate enables. The three
   stages are balanced by logic instead. Stage 1 reduces the radix-4 Booth
   rows of the 24 x 16 product to a carry-save pair and registers the shift
   as two one-hot fields. Stage 2 adds the half of the last place that the
   shift keeps, in carry-save form, and resolves the 41-bit sum. Stage 3
   shifts, which now rounds half up by itself, clears the last bit on a
   tie, and decides saturation from the sum and a thermometer of the shift
   beside the shifter. Each lane is mapped on its own in synthesis, since
   the flat mapping slowed the resolved sum (about 370 ps of logic) to
   730 ps. Without wires each stage takes 449 to 478 ps, and placed the
   requantizer's worst class has +22.7 ps (run 020).
5. PE product. The 8 x 9 multiply of the operand copies is left to the
   PE's own mapping (change 2) and the tree stage's repair. A second
   product stage is the fallback, and would cost one cycle a layer, not
   turnaround.
6. Status counters. A clearing write's address decode ran into the 32-bit
   increment of the frame counters. The clear now selects after the
   increment, between the incremented count and the new frame's count,
   which is the same function (a frame counted in the cycle of a clearing
   write is kept), so the decode and the carry chain run side by side.
   The frame flag still ran across the block into the increment (-67.6
   ps placed), so each counter now takes its increment by one from its own
   register and the flag selects it, at the last multiplexer.
7. Drain register. No change. Its class (-44.0 ps) is traded against the
   requantizer's first stage by the useful skew on the drain registers.

Layer turnaround at 800 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~

The requantizer keeps three stages, so the turnaround table of the 1.125
GHz grade stands: stages 2 to 11 take 10 cycles, with none to spare. A
monitor bound into the engine with the locked testbench measures every
boundary of the bench at 10 cycles on both releases, and flags a register
added on the chain, which the RTL's own assertion can miss (``make
turnaround-check``; Verification of csid, Release 2.0 checks).

What stays
~~~~~~~~~~

The floorplan, macro places, pins and grid of the 1.125 GHz grade, the SRAM
wrapper's write latency, the scan chains and clock gates, the ring at 4 ns
and the PE accumulate as a single-cycle loop. The grid is kept if the
sign-off's static IR check passes at 1.78 mW a macro on release 2.0's
database; release 1.3 read 1.37%, under the 1.80% at which the higher
power would reach 2%. The flow's tree, repair, swap and recovery margins
are derived for 800 ps in the timing closure section.
