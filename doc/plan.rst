========================
Vortex-ATB specification
========================

Vortex-ATB computes the backward pass of pointwise SiLU attention over jagged
batches. Sequences of different lengths are concatenated along the row axis
and described by a table of cumulative offsets. A query row attends only to
keys of its own sequence at or before its own position, so tile pairs that
cross a sequence boundary or lie above the causal diagonal are skipped and
partial tiles are masked.

The cluster ``vortex_atb`` holds four copies of one hardened partition,
``atb_part``, on either side of a vertical spine that carries the top logic.
A pass of the cluster keeps one block of 128 keys resident, 32 keys in each
partition, with its K, V and FP32 dK and dV. Query tiles of 16 rows (Q and
dO) are streamed past the block. Every partition sees every tile by
broadcast, forms its share of the tile's work, and returns a partial dQ that
the top sums. After the last tile the block's dK and dV are drained.

Function
========

The head dimension is 64. For a query row i and a key j the pair (i, j) is
valid when ``seqstart(i) <= j <= i`` and ``i < L``, where ``seqstart(i)`` is
the first row of the sequence that holds row i and L is the total length of
the batch. For the valid pairs of a tile the cluster computes

.. math::

   S = Q K^T, \quad P = \mathrm{SiLU}(S) / N, \quad dV \leftarrow dV + P^T dO,

   dP = dO\, V^T, \quad dS = dP \odot \mathrm{SiLU}'(S) / N,

   dK \leftarrow dK + dS^T Q, \quad dQ = dS\, K.

Invalid pairs contribute nothing, because P, SiLU'(S)/N and dS are written as
+0.0 for them. N is a software constant that is given as its reciprocal
``inv_n`` in FP32. dK and dV accumulate over every tile of a pass. dQ is
returned per tile and holds the contribution of the resident key block only.
The contributions of several key blocks to one row of dQ are summed outside
the cluster.

The offsets table ``SEQ_END[k]`` (k = 0 to 63) holds the cumulative end of
each sequence. Sequence k covers rows ``SEQ_END[k-1]`` to ``SEQ_END[k] - 1``,
with ``SEQ_END[-1] = 0``. ``SEQ_COUNT`` sequences are used, and
``L = SEQ_END[SEQ_COUNT - 1]``. Entries 0 to ``SEQ_COUNT`` - 1 must be
nondecreasing, and the behaviour is unspecified otherwise. Later entries are
not read. Empty sequences are allowed.

A pass is set up by the key block base KB (a multiple of 128), the first
tile ``TILE_FIRST`` and the tile count ``TILE_COUNT``. Partition p holds
keys ``KB + 32p`` to ``KB + 32p + 31``. Tile t covers rows ``16t`` to
``16t + 15``. Rows at or beyond L are stored as zero in K, V, Q and dO
whatever the stream carries, so padding never reaches a product. The stream
formats and the registers are specified in the interface document
(Vortex-ATB interface specification).

Levels and instances
====================

==========  ==============  ======================================  ==================  ==================  ========
level       module          instances                               cells, planned      cells, synthesis    SRAMs
==========  ==============  ======================================  ==================  ==================  ========
partition   ``atb_part``    ``u_part_nw``, ``u_part_sw`` (R0),      27,000 each         51,045 each         13 each
                            ``u_part_ne``, ``u_part_se`` (MY)
top         ``vortex_atb``  one                                     17,000 of its own   29,400 of its own   none
==========  ==============  ======================================  ==================  ==================  ========

Both cell counts are estimates. The planned figures are the
specification's. The partition's synthesis figure is that of the complete
partition at LANES = 8 (see Floorplan), and the top's is the sum of its unit
syntheses (see Sizes). The partition index p is 0 for nw, 1 for sw, 2 for ne and
3 for se. It reaches each copy on ``ctl_index``, so the four copies share one
master. The partition parameter ``LANES`` takes the values 8 and 16. The
built value, and the default, is 8 (see Sizes). The top instantiates the
partition without parameter overrides.

Clocks and modes
================

=============  ===========  ==========  ===============================================
clock          port         period      domain
=============  ===========  ==========  ===============================================
``clk_core``   clk_core     1.111 ns    everything except the AHB-Lite bridge
``hclk``       hclk         2.222 ns    AHB-Lite bridge, asynchronous to ``clk_core``
=============  ===========  ==========  ===============================================

The modes are ``func`` and ``shift``. In ``shift`` both clock ports carry one
tester clock at 100 MHz (10 ns), and the shift constraints time ``clk_core``
and ``hclk`` as one clock so that the lockup latches between them are timed.
Setup is signed off at the slow corner (SS, 0.63 V, 100 C) and hold at the
slow and fast corners, with a 5% on-chip variation derate, 33 ps of setup
uncertainty and 8 ps of hold uncertainty.

``core_rst_n`` and ``hresetn`` are asynchronous and active low. Each has its
own synchronizer in the top, which asserts at once and deasserts after two
edges of its clock. Every other flop that has a reset takes it synchronously
from a register after a synchronizer, because no scan flop of the kit has an
asynchronous reset and the synchronizer output falls between clock edges.
The partition's ``core_rst_n`` input is the core reset after such a
register.
The visible behaviour of each reset is specified in the interface document.

Arithmetic
==========

The arithmetic is defined bit for bit, and the reference model and the RTL
implement exactly the rules of this section. Operands are BF16 (1 sign bit,
8 exponent bits with a bias of 127, 7 fraction bits). Sums are IEEE single
precision (FP32).

Special values
--------------

- Subnormal inputs (exponent field 0, fraction nonzero) are read as a zero of
  the same sign.
- A finite nonzero result whose exact value, before rounding, has a
  magnitude below 2^-126 is returned as a zero with the sign of that value.
  Rounding never lifts such a value to 2^-126. The bound is the smallest
  normal of both formats.
- Any NaN input, inf - inf and 0 x inf give the canonical NaN, 0x7FC00000 in
  FP32 and 0x7FC0 in BF16.
- Rounding is to nearest, ties to even, at every rounding point. A result
  that overflows after rounding becomes an infinity of its sign.
- x + (-x) = +0, (-0) + (-0) = -0 and (+0) + (-0) = +0. The sign of a
  product is the exclusive OR of the operand signs, also when the product is
  zero or flushed to zero.

Operations
----------

================================  ================================================================
operation                         definition
================================  ================================================================
``bf16_mul(a, b)``                BF16 x BF16 to FP32. The 8-bit by 8-bit significand product is
                                  exact in FP32, so only the ends of the exponent range matter. An
                                  exponent above the FP32 range gives infinity, and an exact value
                                  below 2^-126 gives a signed zero.
``fp32_add(a, b)``                FP32 + FP32, rounded once.
``bf16_of(x)``                    FP32 to BF16, rounded once.
``mul_round_bf16(a, b)``          FP32 x FP32, the exact product rounded once to BF16.
================================  ================================================================

The significand multipliers use radix-4 Booth recoding, in which the
multiplier is split into overlapping groups of three bits that select a
multiple of the multiplicand (Built in Self Test (BIST) Implementation for
Booth Multiplier, section I). The FP32 adder is pipelined in two stages.

SiLU and SiLU'
--------------

The SiLU unit takes one value every four cycles. For an FP32 dot product S
of a pair it forms P and D = SiLU'(S)/N as follows.

1. A masked (invalid) pair gives P = D = +0 (0x0000) whatever S is. The
   remaining steps apply to valid pairs.
2. ``s = bf16_of(S)``. A NaN s gives P = D = 0x7FC0.
3. For s < -8, including -inf, P = D = +0. For s >= 8, including +inf,
   ``sig = 1.0`` and ``dsl = 1.0``.
4. Otherwise ``x = floor(s * 4096)`` is a signed integer in [-32768, 32767]
   (s in Q4.12), ``u = x + 32768``, ``idx = u >> 10`` (0 to 63) and
   ``frac = u & 1023``. Then

   .. code-block:: text

      sig_fx = SIG_BASE[idx] + floor(SIG_SLOPE[idx] * frac / 1024)
      dsl_fx = DSL_BASE[idx] + floor(DSL_SLOPE[idx] * frac / 1024)
      sig    = sig_fx * 2^-16
      dsl    = dsl_fx * 2^-16

   The floor rounds toward minus infinity, also for a negative slope. Both
   ``sig`` and ``dsl`` are exact in FP32.
5. ``silu = s * sig``. The product of an 8-bit and a 16-bit significand is
   exact in FP32, so only the zero rules apply to it (a zero ``sig_fx`` or a
   product below 2^-126 gives a zero with the product's sign).
6. ``P = mul_round_bf16(silu, inv_n)`` and ``D = mul_round_bf16(dsl, inv_n)``.

The tables hold 64 linear segments between 65 knots at ``t_i = -8 + i/4``
(i = 0 to 64):

.. code-block:: text

   SIG_BASE[i]  = round_half_even(65536 * sigmoid(t_i))
   DSL_BASE[i]  = round_half_even(65536 * silu'(t_i)),  silu'(t) = sigmoid(t) * (1 + t * (1 - sigmoid(t)))
   SIG_SLOPE[i] = SIG_BASE[i+1] - SIG_BASE[i]           for i = 0 to 63
   DSL_SLOPE[i] = DSL_BASE[i+1] - DSL_BASE[i]           for i = 0 to 63

The knots are evaluated in decimal arithmetic of 60 digits, so the tables do
not depend on the host's mathematics library. ``model/gen_tables.py`` writes
them into ``rtl/arith/atb_silu_table.v`` and the model imports the same
generator. The table ranges set the field widths:

==============  ===================  ======================
table           range                field
==============  ===================  ======================
``SIG_BASE``    22 to 65,508         16 bits, unsigned
``SIG_SLOPE``   6 to 4,075           13 bits, unsigned
``DSL_BASE``    -6,514 to 72,050     18 bits, signed
``DSL_SLOPE``   -602 to 8,107        15 bits, signed
==============  ===================  ======================

Over [-8, 8) the interpolation stays within 7.7e-4 of the sigmoid and within
2.4e-3 of SiLU'. At s = 8, where ``dsl`` changes from the last segment to
exactly 1.0, it steps by about 2.3e-3.

dS
--

``dS = mul_round_bf16(dP, D)``, where dP is the FP32 dot product of the dP
phase and D the stored BF16 value. A masked pair gives dS = +0.

Summation orders
----------------

Every product is a ``bf16_mul`` and every sum an ``fp32_add``. Each sum has
one fixed order, and LANES = 16 and LANES = 8 give the same bits. At
LANES = 8 the group and key modes cover two d values per cycle instead of
four, with the same order for each element.

Dot (S and dP)
   A balanced binary tree over the 64 products in the order of d. The first
   level adds (d0 + d1), (d2 + d3) and so on, and the last adds
   (sum of d0 to d31) + (sum of d32 to d63). At LANES = 16 each chunk
   c of 16 products (d = 16c to 16c + 15) is a 16-lane tree and the chunks
   are added as (c0 + c1) + (c2 + c3). At LANES = 8 the chunks of 8 are added
   as ((c0 + c1) + (c2 + c3)) + ((c4 + c5) + (c6 + c7)).

Group (dV += P^T dO and dK += dS^T Q)
   For word (j, q) and row group g (rows 4g to 4g + 3 of the tile) the update
   is ``u[e] = (p0*x0 + p1*x1) + (p2*x2 + p3*x3)`` for e = 0 to 3 and
   d = 4q + e, with the rows in order. Here pk is P (or dS) of row 4g + k and
   key j, and xk is dO (or Q) of row 4g + k at d. The word becomes
   ``fp32_add(acc_old, u)`` element by element. Updates to a word apply in
   increasing g within a tile, and tiles apply in stream order. Every word
   starts at +0.0, after the clear that follows a core reset and after each
   drain.

Key (dQ = dS K)
   For row i and element d, each key quad kq (keys 4kq to 4kq + 3 of the
   partition) gives ``v = (m0 + m1) + (m2 + m3)``, where mk is dS of row i
   and key 4kq + k times K of the same key at d. The
   partial dQ is a left fold from +0.0 over the visited key quads in
   increasing kq, ``((+0 + v_a) + v_b) + ...``. A key quad is visited when it
   holds a valid key for the row. A row with no visited quad gives +0.0.

Reduction (top)
   ``dQ = (p0 + p1) + (p2 + p3)`` with p0 from nw, p1 from sw, p2 from ne and
   p3 from se. A partition that is not active for the tile contributes +0.0.

A word is -0.0 only where a sum was flushed to a negative zero (Special
values). A masked pair still enters the group and key sums as a
+0.0 factor. An infinite or NaN operand of a valid row or key therefore makes
the sum NaN even where the pair itself is masked, as 0 x inf does.

Memories and word layouts
=========================

===========  =====================  =====  =====================================================
memory       macro                  banks  contents
===========  =====================  =====  =====================================================
K/V          ``fakeram_256x64``     4      K then V, one word per quad (4 BF16) of one key row
Q/dO         ``fakeram7_128x64``    4      Q then dO, one word per quad of one query row
dK/dV        ``fakeram_256x128``    4      dK then dV, one word per quad (4 FP32) of one key row
P/dS         ``fakeram_256x64``     1      128 column words and 128 row words, see below
===========  =====================  =====  =====================================================

Every macro is single ported and is wrapped (``atb_sram_256x64``,
``atb_sram_128x64``, ``atb_sram_256x128``). Read data is valid in the cycle
after the read. In ``scan_mode`` the wrappers hold chip enable and write
enable low, so scan patterns never disturb the contents.

Bank mapping
------------

========================  ===================  ===================================
word                      bank                 why
========================  ===================  ===================================
K, V, Q, dO (row r, q)    ``(r + q) mod 4``    four quads of one row, and one quad
                                               of four rows, lie in four banks
dK, dV (key j, quad q)    ``(2j + q) mod 4``   consecutive updates never share a
                                               bank (see the accumulator section)
========================  ===================  ===================================

Here r is the row within the partition's block (0 to 31) or within the tile
(0 to 15), j the key within the partition (0 to 31) and q the quad (0 to 15),
which holds d = 4q to 4q + 3 with element e at bits ``[16e+15:16e]`` (BF16)
or ``[32e+31:32e]`` (FP32).

The P/dS macro holds 128 column words (key j, row group g), each with P of
rows 4g to 4g + 3 for key j and later dS in the same layout, and 128 row words
(row i, key quad kq), each with D of keys 4kq to 4kq + 3 for row i and later dS
in that layout. The dP phase writes dS in both layouts.

Each macro has exactly the capacity that its contents need, so nothing is
double buffered:

=========  ==============================================  ==================
memory     words needed                                    words available
=========  ==============================================  ==================
K/V        32 keys x 16 quads x 2 = 1,024                  4 x 256
Q/dO       16 rows x 16 quads x 2 = 512                    4 x 128
dK/dV      32 keys x 16 quads x 2 = 1,024                  4 x 256
P/dS       32 keys x 4 groups + 16 rows x 8 quads = 256    1 x 256
=========  ==============================================  ==================

Both mappings spread each kind evenly, so every K/V bank holds 128 K words and
128 V words, every Q/dO bank 64 Q and 64 dO words, and every dK/dV bank 128 dK
and 128 dV words.

After a core reset the partition clears the four dK/dV banks in 256 cycles,
writing +0.0 to one address of every bank in each cycle. The drain reads each
dK and dV word and writes +0.0 into it in the following cycle.

Address map inside a bank
-------------------------

Inside a bank the first kind fills the lower half and the second the upper
half. The four quads that one beat of a row carries (q = 4b to 4b + 3) lie
in the four banks at the same address.

=========================  =======================  ======================================
word                       bank address             bits
=========================  =======================  ======================================
K or V (row r, quad q)     128s + 4r + (q >> 2)     ``{s, r[4:0], q[3:2]}``, s = 0 K, 1 V
Q or dO (row r, quad q)    64s + 4r + (q >> 2)      ``{s, r[3:0], q[3:2]}``, s = 0 Q, 1 dO
dK or dV (key j, quad q)   128s + 4j + (q >> 2)     ``{s, j[4:0], q[3:2]}``, s = 0 dK, 1 dV
P/dS column (key j, g)     32g + j                  ``{0, g[1:0], j[4:0]}``
P/dS row (row i, kq)       128 + 8i + kq            ``{1, i[3:0], kq[2:0]}``
=========================  =======================  ======================================

Partition units
===============

========================  ======================  ==============================================================
unit                      module                  function
========================  ======================  ==============================================================
sequencer                 ``atb_part_seq``        loads, phase walk of each tile, drain and clear, credits,
                                                  hazard check, ``sts_*`` outputs
operand stage             ``atb_operand_banks``   K/V and Q/dO banks, read data registered, bank rotation
                                                  undone, lanes arranged for the mode
dot-product array         ``atb_dot_array``       LANES multipliers and the adder tree, free running, with a
                                                  16-bit tag beside every slot
accumulator               ``atb_acc_rmw``         dK/dV banks and four FP32 adders, used for the chunk combine
                                                  (dot), the read-modify-write (group) and the dQ sums (key)
SiLU unit                 ``atb_silu``            P and SiLU'(S)/N of each S
dS multiply               ``atb_ds_mul``          dS of each dP
P/dS store                ``atb_psds_store``      P/dS bank behind a 4 x 4 transpose register
result buffer             ``atb_result_out``      four words towards ``rso_data``
return-bus station        ``atb_ft_station``      265 flops without reset, data clock-gated by the valid
========================  ======================  ==============================================================

Every spine-edge port except ``core_rst_n`` has its flop next to the pin.
The reset arrives from a register in the top (see Top units).

The dot values go to the SiLU unit (S phase) or to the dS multiply (dP
phase). Their results reach the P/dS bank through the transpose register.
Values arrive row by row within each 4 x 4 block of one row group and one key
quad, so a row word is complete every 16 cycles and the four column words at
the end of the block. The single port serves, in order of priority, the
reads, the pending row word and column words 0 to 3. A row word has four
cycles before the next row overwrites it, and column word k has 4(k + 1).

The SiLU'(S)/N row word that dS needs is read when chunk 4 of the row's
first value leaves the array (chunk 2 at LANES = 16). It is then registered
before the value reaches the multiply and after the previous row's last use.

Words for ``rso_data`` are reserved in the result buffer when they are
issued (one per dQ run or drained word at LANES = 8, two per dQ run at
LANES = 16), so a low ``rso_ready`` stops issue and no word is lost.

Schedule of a query tile
========================

The table gives one full tile (all 512 pairs valid). The reads are those of
LANES = 16. At LANES = 8 a dot value takes eight chunk cycles, a group update
takes two cycles (one for each half of the update vector), and a dQ word
takes 16 cycles, with the two halves alternating.

=======  ===========================  =====  ========================================  =========  =========
phase    work                         mode   reads per cycle at LANES = 16             LANES = 8  LANES = 16
=======  ===========================  =====  ========================================  =========  =========
load     descriptor, then Q and dO    none   one 256-bit beat                          129        129
S        S = QK^T, P and D            dot    4 Q and 4 K words                         4,096      2,048
dV       dV += P^T dO                 group  4 dO words, one P word per 2 cycles       4,096      2,048
dP       dP = dO V^T, dS              dot    4 dO and 4 V words                        4,096      2,048
dK       dK += dS^T Q                 group  4 Q words, one dS word per 2 cycles       4,096      2,048
dQ       partial dQ = dS K            key    4 K words, one dS row word per 2 cycles   4,096      2,048
=======  ===========================  =====  ========================================  =========  =========

The dot-product array has LANES BF16 multipliers and an FP32 adder tree
(8 to 4 to 2 to 1 at LANES = 8). Its second level is reached after
``MID_LATENCY`` = 5 cycles and its last after ``TOP_LATENCY`` = 7 cycles at
LANES = 8 (9 at LANES = 16). The group and key modes tap the tree after its
second level.

- Dot mode forms one S (or dP) from 64 / LANES chunks, one chunk per cycle.
  The accumulator's adders combine the chunks in the order given under
  Summation orders. Results come in 4 x 4 blocks (one row group, one key
  quad), so the P column words and the D row words of a block complete
  together in the transpose register.
- Group mode multiplies P (or dS) of the four rows of group g by dO (or Q)
  of the same rows, and the tree's second level yields the update of one dV
  (or dK) word. The loop runs over the quad pairs (q, q + 1), then the
  groups, then the valid keys of the group, with quad q before q + 1.
- Key mode multiplies dS of row i for the four keys of a quad by K, sums
  over the keys, and folds over the visited key quads in the accumulator's
  adders. Each adder loops on its own output every other cycle, and the two
  words (or halves) that share it alternate, so the loop never waits.

The valid key range of each row and group comes from a 16-entry table that
is filled in 16 cycles after the DESC beat from a running sequence start.
The dQ phase works from a copy of the key-quad ranges made on entry, because
the next tile's DESC may overwrite the table during the dQ phase.

Throughput
----------

A full tile needs 16 x 32 pairs x 64 products = 32,768 products in each of
its five compute phases, 163,840 in all. At LANES products per cycle that is
163,840 / LANES cycles, or 20,480 at LANES = 8 and 10,240 at LANES = 16. The
load of the next tile overlaps the dQ phase, which reads neither Q nor dO,
so the 129 beats of the load never add to the tile time. The seams between
phases must total at most 128 cycles per full tile, which gives the
throughput target

.. code-block:: text

   tile_cycles <= 163,840 / LANES + 128

or 20,608 cycles at the built LANES = 8. The testbench measures
``tile_cycles`` as the interval between the ``res_tlast`` of consecutive dQ
packets in steady state. Its ``workload`` run measured 20,553 cycles per
tile in the top's sign-off bench run of RTL commit cab10f1.

The operand stream is lightly loaded during tiles (129 beats in about 20,600
cycles). The block load (1,024 beats) and the drain (4,096 result beats)
bound a pass from below at about 5,100 cycles plus the tiles.

A tile that is not full takes fewer cycles, because group mode visits only
the valid keys of each group and key mode only the visited key quads. A
partition with no valid pair in a tile is not active for it and never sees
the tile.

Phase seams
-----------

A tile has four seams, after the S, dV, dP and dK phases. A phase whose
groups have no valid key is passed over.

===========  ====================================================================
seam         rule
===========  ====================================================================
S to dV      wait until the operand stage, the array, the SiLU unit and the P/dS
             store are empty, so that every P word is written
dV to dP     none, because dP reads neither dK/dV nor the P words, and its first
             add comes later than the last accumulator add of dV
dP to dK     wait as after S, until every dS word is written
dK to dQ     none, as dV to dP. The tile credit is pulsed on entry to dQ.
dQ to S      none when the next tile is loaded
===========  ====================================================================

The two waits last about the depth of those pipelines (``TOP_LATENCY``, the
chunk combine, 11 cycles of the SiLU unit or 2 of the dS multiply, and the
transpose register). In the ``workload`` run above the seams took
20,553 - 20,480 = 73 cycles per full tile, within the 128 allowed.

Pipelines
---------

===============  ==========================================================================
path             stages
===============  ==========================================================================
operand issue    I0 address into the macro input flops, I1 macro read, I2 read data out,
                 I3 data registered, rotated and arranged into the array inputs
dot value        array output per chunk, then chunk pairs, pairs of pairs and (at
                 LANES = 8) the last level in the accumulator's adders, then the SiLU
                 unit or the dS multiply
group update     issue at I0, read request ``MID_LATENCY`` cycles later (one more at
                 LANES = 8), then R, D, A1, A2, H and W as below
key run          level-2 sums into the adders, a finished word into the result buffer
drain            read, data out, data registered, result buffer. The word is written
                 with +0.0 in the cycle after its read.
===============  ==========================================================================

Accumulator read-modify-write
=============================

Each dK or dV update passes six stages:

=====  =======  ============================================
stage  cycle    action
=====  =======  ============================================
R      t        read of the word's bank
D      t + 1    read data registered
A1     t + 2    FP32 add, first stage
A2     t + 3    FP32 add, second stage
H      t + 4    sum held
W      t + 5    write, or t + 6 when the bank is read at t + 5
=====  =======  ============================================

Reads have priority over writes. Consecutive updates alternate between an
even and an odd quad, and the parity of the bank ``(2j + q) mod 4`` is that of
the quad, so two consecutive updates never use one bank. Within a run of keys
the bank advances by one per update. A write that yields to a read finds its
bank free in the next cycle, and the bound of six cycles from read to
write-back holds. The dK/dV macros take their inputs from flops, so the
choice is made in the cycle before the macro cycle. A yielded write keeps
its address in a register of its bank and its data in that bank's write-data
register.

Update order
------------

Per phase (dV, then dK), for quad pair qp = 0 to 7 (quads q = 2qp and
2qp + 1), for group g = 0 to 3, for each valid key j of the group in
increasing order, the partition sends (j, q) and then (j, q + 1). The valid
keys of a group are those valid for at least one valid row of the group.
They form one contiguous range, and a group with none sends nothing. One
update starts per cycle at LANES = 16 and one every two cycles at LANES = 8.

Hazard rule (frozen design)
---------------------------

When the next update's word has an earlier update whose write cycle is at or
after the candidate read cycle, the lanes stall and the read is made in the
cycle after that write. ``sts_stall`` is high in every stall cycle, and the
top counts them per partition and pass in ``STALL0`` to ``STALL3``.

Because the two quads of a pair alternate, a word comes back after an even
number of update slots. It comes back within the write window only where the
key ranges of two consecutive groups share one or two keys. This happens
where a sequence starts in the last two rows of a group (rows 2 and 3 mod 4)
or in the last two keys of the partition's range (for example KB + 30 and
KB + 31). The stall counts follow from the rule:

=================================  ===============  ==============
revisit after                      LANES = 16       LANES = 8
=================================  ===============  ==============
2 update slots (one shared key)    4 stall cycles   2 stall cycles
4 update slots (two shared keys)   2 stall cycles   none
=================================  ===============  ==============

For example, when every row of a tile lies in a sequence that starts at the
last key of a partition, every group has that single key. In each quad pair
the first update of groups 1 to 3 then waits four cycles, which makes 12
stall cycles per quad pair and 96 per phase at LANES = 16. The reference
model counts stalls with exactly this rule, and the testbench compares
``STALL0`` to ``STALL3`` with it. The ``ragged`` run measured 96 stall
cycles (``FIGURE acc_stalls``, the sum over the four partitions at
LANES = 8) in the top's sign-off bench run of the current RTL.

The check is made at issue, where every later stage is a fixed number of
cycles away, so the issue cycle stands for R. A window of six entries holds
the word, the bank and a late flag of the updates issued in the last six
cycles. The late flag is set when an entry reaches age 5 in a cycle whose
update reads the same bank, because its write then yields. A candidate
stalls while an entry of age 1 to 5 holds its word, or an entry of age 6
with the late flag. It is retried every cycle, so it issues in the cycle
after the blocking write. ``sts_stall`` is registered and follows the stall
cycles one cycle later.

Forwarding change
-----------------

The forwarding change is kept as patches beside the frozen design, so that
``rtl/`` and ``tb/`` still build the frozen database. ``eco/forwarding.patch``
changes the RTL and ``eco/forwarding_tb.patch`` the testbench. ``make
change-copy`` copies ``rtl/`` and ``tb/`` to ``build/change/`` and applies
both with ``patch -p1 --fuzz=0``, and it stops when a hunk does not apply
exactly. The sign-off configurations ``signoff/atb_part_eco.toml`` and
``signoff/vortex_atb_eco.toml`` include the frozen levels' limit files and
read the patched copy through ``eco/atb_part_eco.json`` and
``eco/vortex_atb_eco.json``.

Design
~~~~~~

The accumulator compares the word of each update at its read request with
the words of the updates two and four cycles ahead of it in the pipeline
(stages D and A2). The comparison takes the whole word: the bank and the
bank address, which together give the selector, the key and the quad.

===============  ==============================  ===================================================
distance         source of the old word          how
===============  ==============================  ===================================================
2 cycles         H, the adder's own output       the A1 operand of each adder is the sum word,
                                                 selected by a register per adder (``hold_select``)
4 cycles         W, a copy of the write word     the D register ``old_word`` loads ``write_word``,
                                                 which holds the sum that W writes, instead of the
                                                 macro output
any other        the bank                        the macro read, as in the frozen design
===============  ==============================  ===================================================

A forwarded update drops its read. When both comparisons match, the update
two cycles ahead is the younger and its sum is taken from H. Every update
still writes its own sum, so a chain of revisits writes each intermediate
sum in order, and each update adds its own vector to the word it is given.
The order of additions is therefore that of the frozen design, and the
results are bit-identical.

The distances are in cycles. At LANES = 16 an update starts every cycle, so
a revisit two update slots later takes the H path and one four slots later
the W path. At LANES = 8 an update starts every two cycles, so a revisit two
slots later is four cycles later and takes the W path, and one four slots
later is read after the earlier write. The H path is built only at
LANES = 16, because at LANES = 8 the update two cycles ahead is always the
previous one, which has the other quad.

The sequencer's hazard window is removed and the walk never waits, so
``sts_stall`` is held low and ``STALL0`` to ``STALL3`` stay zero. Without
stalls the updates of a phase start without gaps, so a word comes back
after an even number of slots, and a write never yields to a read of its
bank. Every update is then written exactly five cycles after its read slot.
The yield logic of the bank arbiter is kept as it is, but no update reaches
it in the forwarding design.

========================  =====================================================================
register                  function
========================  =====================================================================
``r_forward_write``       the update at R takes its old word from W
``d_forward_write``       the same at D, selecting ``write_word`` for ``old_word``
``write_word[127:0]``     the sum at H, loaded with the banks' write-data registers, for the W path
``r_forward_hold``        the update at R takes its old word from H (LANES = 16 only)
``d_forward_hold``        the same at D (LANES = 16 only)
``hold_select[3:0]``      one copy per adder of the H select at A1 (LANES = 16 only)
========================  =====================================================================

``write_word`` is loaded from the same sum in the same cycle as the write-data
register of the bank that H writes, so it holds the word that a W forward
needs. It is a copy of its own because the write-data registers sit at their
SRAMs' pins and reading them at D stretched their 512 nets across the banks
(the layout ECO, run change-t2). The read word ``read_word`` is kept as a net
of its own, so that synthesis leaves the frozen read mux in place and the
layout ECO adds only the forwarding mux after it.

The other registers of ``atb_acc_rmw`` keep their names. In ``atb_part_seq``
the registers ``history_valid``, ``history_word``, ``history_bank``,
``history_late`` and ``stall`` are removed. The ports of both modules and
of the partition are unchanged.

Assertions
~~~~~~~~~~

The patched ``atb_acc_rmw`` checks at the macro inputs that every update
with a read slot in cycle R is written to its bank and address at R + 5 or
R + 6. It also checks that a forwarded sum belongs to the same word, and
that no update revisits a word in flight at a distance that no path serves
(one, three or five cycles, or two cycles at LANES = 8). The assertions
stay in the RTL, as the frozen design's do, because the testbench does not
reach inside the design and the netlist runs have no ``atb_acc_rmw``.

Testbench
~~~~~~~~~

The patched testbench compares ``STALL0`` to ``STALL3`` with the counts of
the model's forwarding mode, which ``eco/forwarding_cases.py`` writes to
``stall_forwarding.hex`` in every case folder. The frozen cases are rebuilt
from their seeds for this, and each must reproduce its committed
``cfg.hex``. Result beats are compared with the same ``res.hex`` as in the
frozen design. The run ``forwarding`` is added:

=========  ================================================================================
pass       contents
=========  ================================================================================
0          key block 0, a sequence from row 3 in tile 0 (one key shared by groups 0 and 1)
           and from row 22 in tile 1 (two keys shared by groups 2 and 3). Row 5 of tile 0
           has dO all zero, so its dQ words are +0.0 exactly.
1          key block 128, tile 8 with both at once (rows 131 and 138), and tile 9 with
           sequences from rows 147, 150 and 153, which give revisits 2, 4 and 6 slots later
2          key block 384, every row of tile 26 in a sequence from key 415, the last key of
           partition 0, so every second update of partition 0 is forwarded
3          the same block without a tile, so that its drain returns what the clear left
=========  ================================================================================

After the first two passes, a core reset is cut 17 times into the group
phases of pass 2, each time followed by the clear, the register checks and
an access in the first cycle after the reset. Partition 0 reads its dV words
4,150 to 4,276 cycles after the tile's last operand beat and its dK words
8,406 to 8,532 cycles after it, and the reset reaches the partition about
two cycles after the cut. Eight cuts in consecutive cycles of dV's second
quad pair (banks 0 and 1) and eight in dK's first (banks 2 and 3) put the
reset at every stage of an update of each bank, and one cut follows the
last dK read. Pass 3 runs after each cut, so every clear is checked word by
word. Pass 2 then runs whole, and its drain follows a dK phase that ends on
forwarded updates. The delays were
set from a simulation of the patched RTL that printed the partition's
accumulator reads, and they hold at LANES = 8 only.

Partition 0 of pass 2 makes every revisit of the ``ragged`` case, every
group holding that one key. The drain of a pass cannot start while an
update is in flight, because the sequencer waits for the accumulator to be
idle, so the run shows a drain that follows forwarded updates rather than
one that meets them.

The partition also has a bench of its own, ``atb_part_tb``, which
``eco/forwarding_tb.patch`` adds as ``tb/atb_part_tb.sv`` in the patched
copy. It is needed because the top counts the dQ words of a tile itself and
never reads ``rso_last`` on them, so the cluster bench cannot see that flag.
The bench drives one partition as the top does: the clear, a block of 60
keys from key block 0 with sequences from rows 0, 5, 19, 37 and 50, the
tiles for which the partition is active, each sent on a tile credit, then
the dK and dV drains and a second block without tiles. Operand beats have
random gaps and ``rso_ready`` is raised at random. The bench checks the
following:

* ``rso_valid`` only two cycles after ``rso_ready``
* exactly 256 dQ words per tile, with ``rso_last`` on the 256th alone, and
  +0.0 in every word of a row that has no key in the partition
* exactly 512 words per drain, with ``rso_last`` on the 512th alone, and
  +0.0 in every word of the second block's drains
* one ``sts_tile_ready`` pulse after the clear and one per tile,
  ``sts_stall`` never high, ``sts_busy`` high in reset and low at the end

============================================  =============================================
run                                           contents
============================================  =============================================
``+test=tiles +part=0``                       partition 0, tiles 0 to 2, ``rso_ready`` 70%
``+test=tiles +part=1 +seed=2 +ready=100``    partition 1, tiles 2 and 3, ``rso_ready`` high
``+test=tiles +part=0 +seed=3 +ready=30``     partition 0, tiles 0 to 2, ``rso_ready`` 30%
============================================  =============================================

``signoff/atb_part_eco.toml`` lists it as an extra bench. The command then
runs it for coverage and mutants but not in the bench check, and a release
judges the mutants by the cluster bench alone.

Results
~~~~~~~

The first four runs below were made on the working tree on top of commit
21e3867, each with its own ``--out`` folder under ``build/change/``: ``signoff
run signoff/atb_part_eco.toml --only mutants -j 3`` before and after the
partition bench was added, and ``make change-check-bench``, which runs
``--only design,bench`` of ``signoff/vortex_atb_eco.toml`` and
``signoff/atb_part_eco.toml``. The other runs were made on the patched copy
of the RTL at commit 75df294. ``rtl/`` and ``eco/forwarding.patch`` are the
same in all of them.

======================================  ===========================================================
run                                     result
======================================  ===========================================================
partition mutants, cluster bench        25 of 30 caught over all drawn mutants, below the 26
                                        required, and 18 of 20 in control logic
cluster design and bench                pass, 12 of 12 runs, ``acc_stalls`` 0, ``tile_cycles``
                                        20,553, ``lanes`` 8
partition design and bench              pass, 12 of 12 runs, ``acc_stalls`` 0
partition mutants, both benches         pass, 26 of 30 caught over all drawn mutants and 18 of 20
                                        in control logic. The three partition bench runs pass
                                        unmutated. By the cluster bench alone, which binds at a
                                        release, the figure is still 25 of 30.
frozen RTL on the ``forwarding`` cases  the ``revisit`` run passes, with 32, 64 and 96 stall cycles
                                        in partition 0 for passes 0 to 2, as the model's frozen
                                        rule gives
16-lane build of the patched RTL        ``forwarding``, ``revisit``, ``ragged`` and ``twoblocks``
                                        pass with no stall and no assertion (outside sign-off)
writes two cycles late (patched copy)   the write-bound assertion fails in the ``forwarding`` run
======================================  ===========================================================

The patch took ``write_word`` and ``read_word`` after these runs. ``make
change-check-bench`` passed on it (cluster: 16 of 16 bench items; partition:
15 of 15). On the same patch (commit 097f6e3, run from commit ad0672d),
``make change-check-mutants CHANGE_JOBS=4`` and ``make change-check-coverage
CHANGE_JOBS=4`` gave:

======================================  ===========================================================
run                                     result
======================================  ===========================================================
cluster mutants                         pass, 2 of 2 items (1,236 s)
partition mutants, both benches         pass, 26 of 30 caught over all drawn mutants (86.7%) and
                                        18 of 20 in control logic (90%); 25 of 30 (83.3%) by the
                                        cluster bench alone, which binds at a release (730 s)
cluster coverage                        pass, lines 99.5% (1,573 of 1,581), branches 98.7% (815 of
                                        826)
partition coverage                      pass, lines 99.7% (1,167 of 1,171), branches 99.0% (590 of
                                        596); 99.7% and 99.0% by the cluster bench alone
======================================  ===========================================================

The survivors are those of before the patch changed (below): four of the
overall draw and two of the control draw with both benches, and the tile-last
flag of the dQ words, which only the partition bench catches (mutant 22,
``test=tiles,part=1,seed=2,ready=100``), as a fifth by the cluster bench
alone. The frozen RTL's run on the ``forwarding`` cases, the 16-lane build
and the late-write check were not run again on this patch.

The mutants are drawn only from ``atb_acc_rmw``, ``atb_part_seq`` and the
partition's top module, because the configuration keeps the unchanged
modules. The five survivors of the cluster bench are in logic that the
change did not touch. The partition bench catches one of them, the
tile-last flag of the dQ words (``key_row == 4'd15 && key_run_end`` stuck
at 1 in ``key_tile_last``), which sets ``rso_last`` on every dQ word at
eight lanes. The cluster bench cannot check the flag at the partition's
ports instead, because the sign-off fails a bench that reaches inside the
design, so this survivor stays at a release. The other four cannot change an
output in any sequence that the top sends:

======================================  ===========================================================
mutant                                  why no input reaches it
======================================  ===========================================================
zero byte of ``add_a``, bit 4 inverted  The byte is byte 1 of adder 0, so the first fold of a dQ
                                        word adds 0x00001000, a subnormal. The FP32 adder reads a
                                        subnormal operand as zero and takes the sign of a zero sum
                                        from the sign bits, which are unchanged, so every sum is the
                                        same. The proof cuts the adder out and sees only its input.
hold of ``row_lo[49]`` inverted         Bit 4 of row 9's first key flips in each fill cycle that
                                        does not write row 9, six times after row 9 is written, so
                                        a whole fill leaves the written value. A read during a fill
                                        needs a DESC while a tile is in its S or DP phase, which the
                                        single tile credit rules out, and a reset that cuts a fill
                                        is followed by a new DESC.
``row_valid[4]`` cleared at a DESC      Row 4 is refilled four cycles later, and for the same
                                        reason no read falls between the two.
``key_b_go`` without its valid bit      Its sums come only in cycles without a valid key update,
                                        and no key fold, result word or tree level takes them.
======================================  ===========================================================

Neither survivor of the control draw changes a result word.
``drain_start`` without its ``tile_loaded`` term differs only when a DRAIN
arrives while a tile is loaded, and the top sends DRAIN only after every dQ
word of the pass has left the cluster. With ``group_hi`` written for every
group at each valid row, every group takes the upper key of the last one, so
group mode also visits keys above the causal diagonal, whose P and dS are
+0.0. Those updates add a zero and leave every word as it was. Only the dV
and dK phases of a tile that crosses the diagonal grow longer, and no bench
run times such a tile.

Top units
=========

============================  ================================================================
module                        function
============================  ================================================================
``atb_rst_sync`` (two)        reset synchronizers of ``core_rst_n`` and ``hresetn``
``atb_ahb_bridge``            AHB-Lite slave on ``hclk`` and the ``hclk`` side of the handshake
``atb_regfile``               registers, offsets table and the ``clk_core`` side of the handshake
``atb_desc_builder``          walk of the offsets table, one descriptor per tile
``atb_tile_scheduler``        pass sequence, credits, operand routing, drain requests
``atb_operand_spine``         port station and the two partition-pair stations
``atb_tile_fifo``             active sets of the accepted tiles, eight entries
``atb_partial_fifo`` (four)   partial words of one partition, four entries
``atb_dq_reduce``             four-way dQ reduction (12 FP32 adders) and drain order
``atb_result_port``           result stream, four entries
============================  ================================================================

Every ``clk_core`` register of the top and the partitions takes the core
reset from one flop without reset after the synchronizer, and the bridge
takes ``hresetn`` from one such flop on ``hclk``. Every register therefore sees a reset's assertion at one
clock edge. Only ``op_tready`` and ``res_tvalid`` are gated by the core
synchronizer's output itself, so that no stream beat moves at the first edge
of a core reset. The partitions' status outputs are registered once more in
the top.

Bridge and register file
------------------------

The AHB-Lite bridge moves each word transfer to the register file by a
four-phase request and acknowledge handshake, each side waiting for the
other's return to zero. The core's reset state is a ``clk_core`` register
loaded from the spine's core reset, and it reaches the bridge through
two ``hclk`` flops before any bridge logic, on both of its edges. The
synchronizers of the request, the acknowledge and the core state take no
reset, so that after either reset they show the true state of the other
side. When the bridge sees the acknowledge and the core's reset in the same
cycle, the transfer ends with ERROR.

The payload registers take no reset and load only while request and
acknowledge are both low. The address-phase register takes no reset either,
so a transfer sampled while the bridge is held in reset is kept and served
after it. While the bridge is in reset, a data phase that began before the
reset ends with ERROR, and a captured transfer is dropped with ERROR at the
third consecutive ``hclk`` edge without a transfer on the bus, which also
clears a random state after power-up that would otherwise hold
``ahb_readyout`` low. The responses are decoded from the bridge's state
alone, so they change only at ``hclk`` edges.

The offsets table is 64 rows of 16 flops without reset, each row behind its
own clock gate. Its read port is shared by AHB-Lite reads and the
descriptor builder, and an AHB-Lite read of ``SEQ_END`` takes it for one
cycle while the builder waits. ``SEQ_COUNT`` reads back as written, and the
scheduler uses 1 for a value of 0 and 64 for a value above 64.

Scheduler and spine
-------------------

At START the descriptor builder reads L from ``SEQ_END[SEQ_COUNT - 1]``.
The scheduler waits for L and for every partition's ``sts_busy`` to be low,
sends the CFG beat to all four partitions, and raises ``op_tready`` for the
1,024 beats of the block load. K and V beats go to partition p for rows
``KB + 32p`` to ``KB + 32p + 31``.

The descriptor builder walks the offsets table with a running pointer and
builds one descriptor per tile (first row, its sequence start, a mask of the
rows that start a sequence, the valid-row count and the active set). A mask
bit is set only for rows below L. The scheduler keeps a credit per
partition and sends a tile's DESC, to the active partitions only, when every
active partition holds a credit and the tile queue has room. It then raises
``op_tready`` for the tile's 128 beats and lowers it after the last one. A
tile with no active partition takes its beats, sends them nowhere and
returns 256 words of +0.0.

The operand spine carries each beat through a port station and then a
station for each partition pair (nw and ne, sw and se), so all four
partitions take it in the same cycle.

Reduction, drain and result port
--------------------------------

The dQ partials arrive in a four-word buffer per partition. Its
``rso_ready`` is a grant with two cycles of latency, raised only while the
words of the last two grants still fit. The head of the tile queue gives the
active set of the oldest tile, and a dQ word is issued when every active
partition has its word and the result port has room. An inactive partition
enters the sum as +0.0. The masked partials are registered, and the two
adder levels of three-stage adders take six cycles more. dQ leaves
strictly in tile order, and later partials wait in their buffers.

The drain starts once every dQ word of the pass has left the result port.
The DRAIN dK beat goes to all four partitions, and the reduction forwards
their words in the order of partitions 0 to 3, while the others wait on
``rso_ready``. The DRAIN dV beat follows once partition 3's last dK word has
been issued. The pass ends when the reduction is idle and every partition's
``sts_busy`` is low.

The result port registers ``res_tready`` and keeps four words. It shows
the head word and learns of a transfer one cycle later, when it moves on to
the next word, so no output depends on ``res_tready`` in the same cycle.

Sizes
=====

The plan's unit sizes were set before any synthesis. The arithmetic units
synthesize larger, because a pipelined FP32 adder maps to 1,100 to 1,650
cells in this kit against the 700 assumed. The figures below are estimates
from synthesis of each unit on its own, mapped to the kit's LVT cells
(generic cells for the top), before placement, buffering and scan.

=========  ==================================================  ===============  ===================
level      unit                                                cells, planned   cells, synthesis
=========  ==================================================  ===============  ===================
partition  dot-product array (multipliers and adder tree)      15,500           15,300 at 8 lanes
partition  SiLU/SiLU' unit                                     2,500 together   5,900
partition  dS multiply                                                          1,500
partition  sequencer, operand stage, accumulator with its      9,000            19,855
           four FP32 adders, P/dS store, result buffer,
           return-bus station and boundary registers
partition  sum of the units                                     27,000           42,600
top        bridge, registers, scheduler, spine, reduction      17,000           29,400
           (12 FP32 adders), result port, synchronizers
=========  ==================================================  ===============  ===================

The planned array of 15,500 cells was for 16 lanes. LANES moves the size
most, and the partition's first synthesis at both lane counts gave 53,468
logic cells at LANES = 16 and 39,212 at LANES = 8, both without the SiLU
unit and the dS multiply. LANES is therefore 8, the value nearest the
specification's 27,000, and a full tile takes at most 20,608 cycles. The
accumulator's four FP32 adders take about 1,140 cells each. Synthesis of
the complete partition at LANES = 8 gave 51,045 cells, more than the sum of
the units (see Floorplan).

Floorplan
=========

Partition
---------

The partition is four macro columns whose pins face two logic channels. The
macro sizes are:

=====================  ================  ==========
macro                  size (um)         area (um2)
=====================  ================  ==========
``fakeram_256x64``     16.72 x 42.0      702.2
``fakeram_256x128``    16.72 x 84.0      1,404.5
``fakeram7_128x64``    16.72 x 21.6      361.2
=====================  ================  ==========

The columns, from the outer edge to the spine edge, in the R0 copy (spine
on the east):

===============  =======================================================================
x (um)           contents
===============  =======================================================================
0 to 0.54        outer edge, no rows (rails that reach the die's edge would become pins)
0.54 to 17.26    dK/dV banks 0 and 1, stacked, MY (pins east)
17.26 to 37.78   accumulator channel: last two tree levels, accumulate adders, RMW
                 datapath, SiLU unit, drain path, feedthrough station at mid-height
37.78 to 54.50   dK/dV banks 2 and 3, stacked, R0 (pins west)
54.50 to 56.78   gap between back-to-back columns (taps only)
56.78 to 73.50   K/V banks 0 to 3, stacked, MY (pins east)
73.50 to 111.68  lane channel: multipliers, first two tree levels, operand registers,
                 address and mask generation, sequencer
111.68 to 128.4  Q/dO bank 0 with P/dS above it, Q/dO banks 1 to 3 below, R0 (pins west),
                 with a window at mid-height
128.4 to 130.68  spine edge: boundary registers behind the mid-height pin block
===============  =======================================================================

The column heights set the outline height:

===========================  ================================  ==========
column                       stack                             height (um)
===========================  ================================  ==========
dK/dV                        2 x 84.0                          168.0
K/V                          4 x 42.0                          168.0
Q/dO, above the window       21.6 + 42.0 (bank 0 and P/dS)     63.6
Q/dO, below the window       3 x 21.6                          64.8
===========================  ================================  ==========

The columns are 168 um tall and centred on the core of a 193.32 um outline,
from y = 12.42 to 180.42. Rows of standard cells run the full width above and
below them, 2.16 um clear of the memories (9.18 um of rows below and 9.66 um
above). The Q/dO column leaves a window of 168 - 63.6 - 64.8 = 39.6 um from
y = 77.22 to 116.82, centred at 97.02 um, which is 0.36 um above mid-height.
The spine-edge pins and the wires from them to the lane channel pass through
it.

The outline follows from the starting utilization of 52%, defined as
standard-cell area (taps included, fill excluded) over the core area less the
macros, and from the cluster's aspect. The 13 macros take 10,573.7 um2
(5,617.9 for dK/dV, 3,511.2 for K/V and P/dS, 1,444.6 for Q/dO). The first
synthesis of the complete RTL at LANES = 8 gave 51,045 cells and 6,158.5 um2.
Scan flops (436.6 um2), placement repair (11.1% of the synthesized area, as
seen on the first-cut placement) and taps (124 um2) bring the estimate at
placement to 7,402.7 um2, which needs 14,236 um2 of free core at 52%. With the
cluster's channels (below), an aspect of 1.3 needs a partition height of
1.3 W + 23.5 um for a width W, and the core area then sets W. The outline is
130.68 x 193.32 um, with a core of 129.6 x 191.16 um at 52.1% (estimate).
These figures come from the outline record in runs/, and the outline is fixed
at RTL freeze.

The two channels share 58.7 um of width in about the ratio of the first cut, whose
placement put both near the partition's utilization (accumulator channel
56.5%, lane channel 59.1% at 51.0% overall). The rows above and below the
stacks add room beside both channels. Both widths include the room for the
hold buffers that the SRAM inputs need (about 50 ps at every corner).
Utilization per channel is measured by ``scripts/utilization``.

Return-bus corridor
~~~~~~~~~~~~~~~~~~~

The return bus enters on the north edge and leaves on the south edge, on M5
over both dK/dV columns and the accumulator channel between them (x = 0 to
54.5). The macros block M1 to M4, so M5 is the only free vertical layer over
them. The two dK/dV columns alone offer 2 x 16.72 / 0.048 = 696 M5 tracks.
With about a fifth taken by the partition's power straps (estimate, set by the
early IR run) about 550 remain. Any horizontal cut of the corridor carries 265
return-bus wires (the inputs north of the station, the outputs south of it),
which is 48% of those tracks, and the accumulator channel keeps its own 368
M5 tracks for local routing. The 265 pins on each edge, one per three M5
tracks (0.144 um), span 38.2 um of the corridor. The station sits at
mid-height in the accumulator channel, 97 um of wire from either edge.

The operand reads (K/V and Q/dO into the lanes) stay in the lane channel and
the window, so they never share M5 and M6 with the return bus.

Spine-edge pins
~~~~~~~~~~~~~~~

The spine edge carries 416 pins: 260 operand, 131 result, 5 control and
status, and 20 clock, reset and test. They sit at mid-height on M4 and M6,
208 on each. At one pin per two tracks they span 20.0 um on M4 (pitch
0.048 um) and 26.6 um on M6 (pitch 0.064 um), inside the 39.6 um window.
Mirroring about the vertical axis keeps their order along the edge, so the
MY copies connect to the spine with the same wiring as the R0 copies.

Cluster
-------

The partitions are placed 2 x 2, the west copies R0 and the east copies MY,
about a 40 um spine. Channels between partitions and between partitions and
the die edge are plain, at most 10 um wide, and carry only wires and the port
buffers.

=========  ========================================  ==========
axis       composition (um)                          size (um)
=========  ========================================  ==========
width      5 + 130.68 + 40 + 130.68 + 5              311.36
height     5 + 193.32 + 8 + 193.32 + 5               404.64
=========  ========================================  ==========

The height over the width is 1.30. The spine width of 40 um is set by its
wiring rather than by its logic. The 17,000 top cells take about 3,000 um2
(estimate) of the spine's 16,186 um2, about 19%. The rest carries the operand
bus to four pin blocks, four result buses back to the reduction, and the AHB
and clock trunks. The cluster area is 125,990 um2.

The return-bus ports sit on the north and south edges in line with the
partition pins, so their wires cross only the plain channels. The spine's own
ports (operand, result, AHB-Lite, clocks, resets and scan) sit on the south
edge at the spine.

Layers
======

=======  ==========================================================================
layer    use
=======  ==========================================================================
M1, M2   rails and local routing
M3, M4   partition signals
M5, M6   partition signals, partition power straps and partition power pins (M6)
M7       top signals and the via stubs of the top grid
M8, M9   top power straps and top power pins (M9), no signals
=======  ==========================================================================

Partitions route M1 to M6 and the top routes up to M7.

Power and IR drop
=================

The static IR budget is 3% per rail, shared between the levels because their
drops add: 1.0% inside a partition and 2.0% in the top grid. At the typical
corner (0.70 V) that is 7 mV and 14 mV.

SRAM power is taken as 10 mW per 256x128, 6 mW per 256x64 and 4 mW per
128x64, the specification's assumed figures. A partition draws
4 x 10 + 5 x 6 + 4 x 4 = 86 mW in its SRAMs, or 123 mA at 0.70 V. The
cluster draws 344 mW in SRAMs alone, 2.7 W/mm2 over its 0.126 mm2.

The top grid is fed at bump points on M9 at the chip's bump pitch, taken as
50 um for each rail until the chip's bump map is known (estimate). That gives
48 VDD and 48 VSS bumps over the cluster, each on the nearest M9 strap of its
rail. A mesh fed from bumps at that
pitch drops more than a partition grid that is fed over its whole area from
the top's straps, which is why the top takes the larger share. Both grids
are sized from the early IR run at this power with the workload's activity,
and then checked by the IR check of both sign-off runs.

Clocking
========

``clk_core`` enters at the south edge of the spine. The top's tree drives
the four partition clock pins at mid-height of each spine edge and the top's
own registers. The partition's tree drives its registers and its SRAM clock
pins from that pin. The SRAM clock pins hang on the register tree. The top's
tree is balanced to the partitions' insertion delay, so the top registers at
the spine edge and the partition's port registers are clocked at about the
same time. ``hclk`` has a small tree of its own in the spine.

Clock latency budget between levels
-----------------------------------

The partition's clock pin is reached through the top's tree, so it is
clocked later than the cluster's ``clk_core`` port. The partition is timed
with one clock source latency per corner, at the middle of the window that
the top's tree is expected to give. Its internal paths therefore see none of
the window, while the width of the window is added to the maximum delay of
every port and taken from its minimum delay, so that port paths and the hold
repair at the pin registers cover a top branch anywhere inside it. Port
budgets of both levels count from the mean clock arrival at the registers.
The window per corner, the spine and return-bus budgets and their derivation
are given in the budget document (Partition port budgets, Cluster clock
tree). The top's tree must land inside the window, which the flat timing run
and the measurement of skew and insertion delay across the levels are to
check.

Crossings between ``clk_core`` and ``hclk`` and the paths from the
asynchronous reset inputs to their synchronizers are bounded by a maximum
delay of 1.111 ns, each with its written reason.

Scan and test
=============

Every ``clk_core`` register of a partition is on one of eight scan chains.
The top stitches each chain through its own segment and the four partitions
between ``scan_in[k]`` and ``scan_out[k]``. A lockup latch separates segments
on different clock branches, including the ``hclk`` flops. The reset
synchronizer flops take an asynchronous clear and are kept off the chains,
and no chain ends on the first stage of a synchronizer. The kit's scan flop
has only an inverted output, so the data polarity alternates along a chain.

In ``scan_mode`` the reset synchronizer outputs are held deasserted and the
SRAM enables are held low. Clock gates are ICG cells whose test enable is
driven by ``scan_en``. After scan both resets must be applied before
functional use.

A scan shift simulation through every chain of both levels covers the
stitching.

Threshold voltages
==================

LVT is the main threshold, and flops and clock buffers are LVT. SLVT is used
only on paths that need it, on at most 25% of the cells of each level. The
SLVT share is counted on the final netlist of each level.

Figures measured by the project
===============================

=============================================  ===============================================  ============
figure                                         measured by                                      status
=============================================  ===============================================  ============
utilization per partition and per channel      ``scripts/utilization`` on the placed partition  in use
floorplan and scan targets                     ``scripts/check_floorplan.tcl``                  in use
tile cycles and lanes                          ``workload`` run (``FIGURE tile_cycles``,        in use
                                               ``FIGURE lanes``)
accumulator stalls on the ragged workload      ``ragged`` run (``FIGURE acc_stalls``)           in use
SLVT share                                     final netlist of each level                      not run yet
clock skew and insertion delay across levels   clock tree of both levels                        not run yet
flat timing with both levels' parasitics       flat timing run                                  not run yet
static IR drop before routing                  early IR run                                     not run yet
scan shift through every chain                 scan shift simulation                            not run yet
no unknown control output after reset          four-state reset simulation                      not run yet
=============================================  ===============================================  ============
