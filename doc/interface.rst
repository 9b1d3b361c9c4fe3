==================================
Vortex-ATB interface specification
==================================

Vortex-ATB is controlled over an AHB-Lite slave and moves its data on two
AXI4-Stream ports. Software writes the offsets table and the pass registers,
then starts a pass. The operand source sends the key block and the query
tiles on the operand stream, and the cluster returns one dQ packet per tile
and then dK and dV on the result stream. The return bus of the neighbouring
embedding engine passes through the cluster from the north edge to the south
edge and is not touched by it. The arithmetic and the validity rules that
define the results are given in the specification (Vortex-ATB specification,
sections Function and Arithmetic).

Ports of vortex_atb
===================

Budgets are the external input or output delay of the port against its clock
at the cluster port, with a minimum of 0. Each applies to both directions of
its interface. Every input is driven by ``BUFx4_ASAP7_75t_L`` and every
output carries 15 fF. The return-bus inputs are on the north edge, in line
with the partition pins. All other ports are on the south edge, the
return-bus outputs under the outer columns and the rest at the spine.

=====================  =====  =====  ============  ===========  ==================================================
port                   dir    width  clock         budget       meaning
=====================  =====  =====  ============  ===========  ==================================================
``op_tdata``           in     256    clk_core      0.555 ns     operand beat
``op_tvalid``          in     1      clk_core      0.555 ns     operand beat valid
``op_tready``          out    1      clk_core      0.555 ns     the cluster takes the beat
``op_tlast``           in     1      clk_core      0.555 ns     last beat of the block load or of a tile
``res_tdata``          out    128    clk_core      0.500 ns     four FP32 values
``res_tvalid``         out    1      clk_core      0.500 ns     result beat valid
``res_tready``         in     1      clk_core      0.500 ns     the sink takes the beat
``res_tlast``          out    1      clk_core      0.500 ns     last beat of a packet
``res_tuser``          out    2      clk_core      0.500 ns     packet kind: 0 dQ, 1 dK, 2 dV
``ahb_sel``            in     1      hclk          1.1 ns       HSEL
``ahb_addr``           in     32     hclk          1.1 ns       HADDR, bits 11:0 decoded
``ahb_trans``          in     2      hclk          1.1 ns       HTRANS
``ahb_write``          in     1      hclk          1.1 ns       HWRITE
``ahb_size``           in     3      hclk          1.1 ns       HSIZE
``ahb_burst``          in     3      hclk          1.1 ns       HBURST, ignored
``ahb_prot``           in     4      hclk          1.1 ns       HPROT, ignored
``ahb_wdata``          in     32     hclk          1.1 ns       HWDATA
``ahb_ready``          in     1      hclk          1.1 ns       HREADY
``ahb_readyout``       out    1      hclk          1.1 ns       HREADYOUT
``ahb_resp``           out    1      hclk          1.1 ns       HRESP: 0 OKAY, 1 ERROR
``ahb_rdata``          out    32     hclk          1.1 ns       HRDATA
``emb_w_in_valid``     in     1      clk_core      0.445 ns     west return bus, valid
``emb_w_in_data``      in     264    clk_core      0.445 ns     west return bus, data
``emb_e_in_valid``     in     1      clk_core      0.445 ns     east return bus, valid
``emb_e_in_data``      in     264    clk_core      0.445 ns     east return bus, data
``emb_w_out_valid``    out    1      clk_core      0.445 ns     west return bus, valid
``emb_w_out_data``     out    264    clk_core      0.445 ns     west return bus, data
``emb_e_out_valid``    out    1      clk_core      0.445 ns     east return bus, valid
``emb_e_out_data``     out    264    clk_core      0.445 ns     east return bus, data
``clk_core``           in     1      none          none         core clock, 900 MHz
``hclk``               in     1      none          none         AHB-Lite clock, 450 MHz, asynchronous
``core_rst_n``         in     1      asynchronous  1.111 ns     core reset, active low
``hresetn``            in     1      asynchronous  1.111 ns     AHB-Lite reset, active low
``scan_en``            in     1      shift clock   40%          scan shift enable, also the ICG test enable
``scan_mode``          in     1      shift clock   40%          test mode, 0 in functional use
``scan_in``            in     8      shift clock   40%          scan chain inputs
``scan_out``           out    8      shift clock   40%          scan chain outputs
=====================  =====  =====  ============  ===========  ==================================================

The reset budgets are the maximum delay from the port to the first flop of
its synchronizer. The scan budgets are a share of the shift period (10 ns).

A pass
======

A pass runs one key block of 128 keys against a run of query tiles.

1. While ``STATUS.busy`` is 0, software writes ``SEQ_END[0]`` to
   ``SEQ_END[SEQ_COUNT - 1]``, ``SEQ_COUNT``, ``KB``, ``INV_N``,
   ``TILE_FIRST`` and ``TILE_COUNT``.
2. Software writes 1 to ``CTRL`` bit 0 (START) while ``STATUS.ready`` is 1.
   ``STATUS.busy`` rises, and ``STATUS.frame_error`` and ``STALL0`` to
   ``STALL3`` are cleared.
3. The cluster takes exactly 1,024 + 128 x ``TILE_COUNT`` beats on the
   operand stream, the block load and then the tiles.
4. The cluster sends one dQ packet per tile, in tile order, then the dK
   packet and then the dV packet.
5. ``STATUS.busy`` falls once the last dV beat has been transferred and every
   partition has finished its drain. The pass registers may then be written
   and a new pass started.

A pass with ``TILE_COUNT`` = 0 takes the block load and returns only the dK
and dV packets, all +0.0.

Operand stream
==============

Beat b of a row (b = 0 to 3) carries d = 16b to 16b + 15, with element d at
bits ``[16(d-16b)+15 : 16(d-16b)]`` as BF16.

=====================================  ==========================================================
beats of the pass                      contents
=====================================  ==========================================================
0 to 511                               K rows KB to KB + 127, four beats per row
512 to 1,023                           V rows KB to KB + 127, four beats per row
1,024 + 128n + (0 to 63)               Q rows 16t to 16t + 15 of tile t = TILE_FIRST + n
1,024 + 128n + (64 to 127)             dO rows 16t to 16t + 15 of the same tile
=====================================  ==========================================================

``op_tlast`` is expected on beat 1,023 and on the last beat of each tile.
Data is taken by count. An accepted beat whose ``op_tlast`` differs from the
expected value (high on another beat, or low on an expected one) sets
``STATUS.frame_error``, which stays set until the next START or core reset,
and the pass goes on unchanged.

Rows at or beyond L are stored as zero whatever their beats carry, in K and
V as in Q and dO. A tile whose rows all lie at or beyond L, or whose pairs
are all invalid for the resident block, still takes its 128 beats.

``op_tready`` is low outside a pass, during a reset and the clear that
follows a core reset, and after the last beat of a pass. During a pass it is
low while the scheduler waits for a partition to free its tile memory or for
room to queue the tile. The cycles in which it is high are not otherwise
specified.

Result stream
=============

Element e of a beat is at bits ``[32e+31:32e]`` as FP32.

==========  ========  ======  ====================================================  =============
packet      tuser     beats   beat n carries                                        tlast
==========  ========  ======  ====================================================  =============
dQ, tile t  0         256     dQ row 16t + r, d = 4q to 4q + 3, for n = 16r + q     beat 255
dK          1         2,048   dK key KB + k, d = 4q to 4q + 3, for n = 16k + q      beat 2,047
dV          2         2,048   dV key KB + k, d = 4q to 4q + 3, for n = 16k + q      beat 2,047
==========  ========  ======  ====================================================  =============

The stream carries nothing else, and ``res_tuser`` = 3 is never sent. The dQ
packets come in tile order (t = TILE_FIRST upwards), one for every tile of
the pass, then dK, then dV. A tile with no active partition gives 256 beats
of +0.0. dQ holds the resident block's contribution only. dK and dV hold the
sums over every tile of the pass and are +0.0 where no valid pair reached a
key.

Registers
=========

The registers are 32-bit words at offsets within the block's 4 KB window.
Bits that a register does not define read 0 and ignore writes.

==============  ==============  ======  ============  ===============================================
offset          name            access  reset         contents
==============  ==============  ======  ============  ===============================================
0x000           ``ID``          RO      0x41544201    block identifier
0x004           ``CTRL``        WO      none          bit 0 START, reads 0
0x008           ``STATUS``      RO      0x00000000    bit 0 busy, bit 1 ready, bit 2 frame_error
0x00C           ``KB``          RW      0             bits 15:7 of the key block base, bits 6:0 read 0
0x010           ``SEQ_COUNT``   RW      1             bits 6:0, number of sequences used
0x014           ``INV_N``       RW      0x3F800000    1/N in FP32
0x018           ``TILE_FIRST``  RW      0             bits 11:0, first tile of the pass
0x01C           ``TILE_COUNT``  RW      0             bits 12:0, number of tiles
0x020 + 4p      ``STALLp``      RO      0             stall cycles of partition p in this pass
0x100 + 4k      ``SEQ_END[k]``  RW      not reset     bits 15:0, cumulative end of sequence k
==============  ==============  ======  ============  ===============================================

Here p = 0 to 3 and k = 0 to 63. The STATUS bits are:

=====  ===============  ==================================================================
bit    name             meaning
=====  ===============  ==================================================================
0      ``busy``         a pass is running, from an accepted START to the end of its drain
1      ``ready``        the clear after a core reset has finished
2      ``frame_error``  an ``op_tlast`` was misplaced in this pass, sticky until START
=====  ===============  ==================================================================

- START (a write of 1 to ``CTRL`` bit 0) is accepted only while busy is 0 and
  ready is 1. It is ignored otherwise, and a write of 0 does nothing.
- Writes to ``KB``, ``SEQ_COUNT``, ``INV_N``, ``TILE_FIRST``, ``TILE_COUNT``
  and ``SEQ_END`` while busy is 1 are ignored and answered OKAY.
- ``SEQ_COUNT`` reads back as written. A value of 0 behaves as 1, and a
  value above 64 behaves as 64.
- ``TILE_FIRST + TILE_COUNT`` must not exceed 4,096, so that every row index
  fits in 16 bits. The behaviour is unspecified otherwise.
- ``STALLp`` counts the cycles in which partition p stalled on an
  accumulator hazard in the current pass, saturating at 0xFFFFFFFF. It is
  final once busy is 0.
- ``SEQ_END`` has no reset and keeps its contents through every reset. Its
  value after power-up is unknown until written.
- Unmapped offsets read 0 and ignore writes, with OKAY.

AHB-Lite behaviour
==================

The slave decodes ``ahb_addr[11:0]``. A transfer is sampled at an ``hclk``
edge with ``ahb_sel`` = 1, ``ahb_ready`` = 1 and ``ahb_trans`` NONSEQ or
SEQ. SEQ is treated as NONSEQ, and ``ahb_burst`` and ``ahb_prot`` are
ignored.

======================================================  ==================================================
transfer                                                response
======================================================  ==================================================
IDLE or BUSY                                            OKAY, no wait state
word (``ahb_size`` = 2, ``ahb_addr[1:0]`` = 0)          OKAY after wait states, see below
any other size or alignment                             ERROR, no effect
word while the core is in reset                         ERROR, no effect, see Resets
======================================================  ==================================================

Every word transfer, to a register or to an unmapped offset, crosses to
``clk_core`` by a four-phase request and acknowledge handshake, and
``ahb_readyout`` is low in its data phase until the acknowledge has
returned. The request and the acknowledge each pass a two-flop synchronizer
without reset, and a transfer that follows another also waits for the
previous acknowledge to return to zero. The number of wait states therefore
depends on the phase between the clocks and is not fixed.

A write is answered OKAY only after the core has performed it, so a later
read sees its effect (for example ``STATUS.busy`` = 1 after an accepted
START). ``ahb_rdata`` is valid in the last cycle of an OKAY read. At other
times its value is not specified, because its register takes no reset.

An ERROR takes two cycles, the first with ``ahb_readyout`` low and the
second with it high, with ``ahb_resp`` = 1 in both. It follows one or more
wait states with ``ahb_resp`` = 0.

Return bus
==========

``emb_w_out_valid`` and ``emb_w_out_data`` repeat ``emb_w_in_valid`` and
``emb_w_in_data`` two ``clk_core`` cycles later, and the east bus does the
same. The data outputs change only after a cycle with valid high and hold
their value otherwise. The bus has no reset, so an output valid is known two
cycles after its input valid is known. Neither reset disturbs it, and no beat
is lost, repeated or reordered at any time in functional mode. In
``scan_mode`` its registers are on the scan chains and it does not pass data.

Resets
======

Both clocks must run while either reset is low. Either clock may stop while
both resets are high. A pass or a transfer that needs it then waits until it
runs again.

=====================================  ====================================================
reset                                  minimum time low
=====================================  ====================================================
``core_rst_n``                         16 ``clk_core`` cycles and 8 ``hclk`` cycles
``hresetn``                            8 ``hclk`` cycles
=====================================  ====================================================

Each reset passes a two-flop synchronizer that asserts its output at once
and releases it on its own clock. The synchronous logic takes the reset from
a register after the synchronizer, so every register sees the assertion at
the same clock edge, the first or second after the reset falls. Only
``op_tready`` and ``res_tvalid`` follow the synchronizer output directly.

The core minimum covers its synchronizer, the register that carries the
reset on to the partitions and the spine, and the core's reset state
reaching the bridge through two ``clk_core`` registers and two ``hclk``
flops, so that an outstanding transfer ends with ERROR and its request
returns to zero. The ``hresetn`` minimum covers its synchronizer, its
register and the handshake's return to zero.

===========================  ============================  ============================  ===========================
item                         ``core_rst_n`` alone          ``hresetn`` alone             both
===========================  ============================  ============================  ===========================
registers except SEQ_END     reset values                  unchanged                     reset values
``SEQ_END``                  kept                          kept                          kept
pass in progress             abandoned                     continues                     abandoned
dK and dV                    cleared in 256 cycles after   unchanged                     cleared
                             the reset, ready = 0 until
                             then, and 1 from the 263rd
                             ``clk_core`` edge after
                             ``core_rst_n`` rises (the
                             264th when the rise meets a
                             clock edge)
``op_tready``                low from the fall of          unchanged                     as core reset alone
                             ``core_rst_n`` until the
                             next START
result stream                ``res_tvalid`` low from the   unchanged                     as core reset alone
                             fall of ``core_rst_n`` to
                             the end of the clear, a
                             packet in flight is cut
                             without ``res_tlast`` and
                             the rest of the pass is lost
AHB-Lite slave               ERROR, see below              held in reset, see below      as after power-up
return bus                   undisturbed                   undisturbed                   undisturbed
===========================  ============================  ============================  ===========================

After both resets the cluster is as after power-up, except that ``SEQ_END``
keeps its contents.

AHB-Lite against a core reset
-----------------------------

The slave learns of a core reset through a ``clk_core`` register and two
``hclk`` flops, and of its end through the core's synchronizer and the same
register and flops. The outcome of a transfer is decided in the ``hclk``
cycle in which the slave sees either the core's acknowledge or the core in
reset.

- A transfer that is waiting for its acknowledge when the slave sees the
  core in reset ends with ERROR. So does a transfer whose acknowledge is
  seen in the same cycle as the reset, although the core has performed it.
- A transfer whose acknowledge was seen earlier ends with OKAY, even when
  ``core_rst_n`` has fallen in the meantime. The reset then undoes its
  effect on a reset register.
- A transfer whose address phase comes while the core is in reset, as seen
  through the two flops, ends with ERROR and has no effect.
- A transfer whose address phase comes within 8 ``hclk`` cycles after
  ``core_rst_n`` rises either ends with ERROR and has no effect, or ends
  with OKAY and takes effect. Which one is not specified. Later transfers
  end with OKAY.
- A write that ends with ERROR has no lasting effect on a reset register. A
  write to ``SEQ_END`` that reached the core before the reset may have
  taken effect, and one that did not has none.
- A transfer captured while the bridge is in reset is judged when it is
  served, not at its address phase.

Transfers during the clear that follows the reset end with OKAY. START is
ignored until ``STATUS.ready`` is 1.

AHB-Lite against hresetn
------------------------

The bridge sees ``hresetn`` through its synchronizer and one more ``hclk``
register. It is in reset at every ``hclk`` edge from the second after
``hresetn`` falls to the third after it rises, and its responses change
only at ``hclk`` edges.

- A transfer whose data phase is open when the bridge enters reset ends
  with ERROR, unless the core's acknowledge has already been seen, in which
  case it ends with OKAY. A read that ends with ERROR returns no data. A
  write that ends with ERROR and had reached the core may have taken
  effect, and one that had not has none.
- A write that had been handed to the core when ``hresetn`` fell either
  completes with its own address and data or has no effect. It never writes
  a mixture of old and new bits or another register.
- A transfer whose address phase is sampled while the bridge is in reset is
  captured, and ``ahb_readyout`` is low in its data phase. It is served once
  the bridge leaves reset, unless it is dropped first. A transfer sampled at
  the first, second or third ``hclk`` edge after ``hresetn`` rises is
  therefore always served.
- While the bridge is in reset, a captured transfer is dropped at the third
  consecutive ``hclk`` edge with no transfer on the bus (``ahb_sel`` = 0, or
  ``ahb_trans`` IDLE or BUSY). Its data phase then ends with ERROR, and it
  has no effect.
- With no data phase open, ``ahb_readyout`` is high and ``ahb_resp`` OKAY
  while ``hresetn`` is low. After power-up they can take any value until the
  fifth ``hclk`` edge of the reset, because the bridge's state and capture
  register start unknown.
- After ``hresetn`` the bridge raises no request until the core's
  acknowledge of an earlier request has returned to zero, which can add wait
  states to the first transfer.

Where requests meet
===================

===================================================  ===============================================================
case                                                 outcome
===================================================  ===============================================================
START while busy is 1 or ready is 0                  ignored, OKAY
write to a pass register or ``SEQ_END`` while busy   ignored, OKAY
read of any register during a pass                   OKAY with the current value (``STALLp`` still counting)
read of ``SEQ_END`` during a pass                    OKAY with the current value. The read takes the table's read
                                                     port for one cycle and the scheduler waits, which delays a
                                                     descriptor but changes no result.
acknowledge and core reset seen in one cycle         ERROR, see Resets
operand beats outside a pass                         not taken, ``op_tready`` low
misplaced ``op_tlast``                               ``frame_error`` set, beats taken by count
``res_tready`` low during a dQ packet                the packet waits, the partitions stall, and ``op_tready``
                                                     falls once their tile memories are full. Nothing is lost
                                                     or reordered.
``res_tready`` low during the dK or dV packet        the drain waits and busy stays 1. Nothing is lost.
tiles with different active partitions               dQ packets leave strictly in tile order. A later tile that
                                                     finishes first waits for every earlier one.
order of descriptors and tiles                       every partition takes its tiles in stream order and
                                                     returns its partials in that order
operand stream ahead of the result stream            free. The source may run ahead as far as ``op_tready``
                                                     allows, and only the order and contents of each stream
                                                     are specified.
return bus during a pass or either reset             unchanged, two cycles from input to output
AHB-Lite against a core reset or ``hresetn``         see Resets
===================================================  ===============================================================

Partition interface
===================

The partition ``atb_part`` has the parameter ``LANES`` (8 by default, 8 or
16 only). The top drives each copy from the spine, except for the return
bus, which enters on its north edge and leaves on its south edge.

==================  =====  =====  ================================================================
port                dir    width  meaning
==================  =====  =====  ================================================================
``clk_core``        in     1      core clock
``core_rst_n``      in     1      synchronous reset, active low, already synchronized in the top
``scan_en``         in     1      scan shift enable
``scan_mode``       in     1      test mode, holds the SRAM enables low
``scan_in``         in     8      chain inputs, unread in the RTL (chains are inserted by the flow)
``scan_out``        out    8      chain outputs, tied to 0 in the RTL
``ft_in_valid``     in     1      return bus from the north
``ft_in_data``      in     264    return bus from the north
``ft_out_valid``    out    1      return bus to the south
``ft_out_data``     out    264    return bus to the south
``opi_valid``       in     1      operand beat for this partition
``opi_kind``        in     3      beat kind, see below
``opi_data``        in     256    beat
``rso_valid``       out    1      result word valid
``rso_ready``       in     1      the top takes the word
``rso_last``        out    1      last word of a tile's partial dQ or of a drain
``rso_data``        out    128    four FP32 values, element e at ``[32e+31:32e]``
``ctl_index``       in     2      partition index p, a constant from the top
``sts_tile_ready``  out    1      one-cycle pulse, one tile credit
``sts_busy``        out    1      high during the clear, from a tile's DESC to its last partial
                                  word, and during a drain, 1 in reset. The block load leaves it
                                  low.
``sts_stall``       out    1      high in each cycle of an accumulator stall
==================  =====  =====  ================================================================

Every spine-edge input and output except ``core_rst_n`` is registered
inside the partition next to its pin, which adds one cycle each way. The
partition's ``core_rst_n`` comes from a register in the top, one cycle after
the top's own core reset, and is used without a further register. The
return bus passes one register station with no reset, clocked only when
``ft_in_valid`` is high for the data and every cycle for the valid, so
``ft_out`` repeats ``ft_in`` one cycle later.

Operand beats
-------------

=========  ==========  ======================================================================
kind       name        contents
=========  ==========  ======================================================================
0          CFG         configuration, see below
1          K           one quarter of a K row of this partition
2          V           one quarter of a V row of this partition
3          DESC        tile descriptor, see below
4          Q           one quarter of a Q row of the tile
5          dO          one quarter of a dO row of the tile
6          DRAIN       ``opi_data[0]`` = 0 drain dK, 1 drain dV
7          none        never sent
=========  ==========  ======================================================================

At START the top sends one CFG beat to all four partitions, then the block
load. Partition p receives the 128 K beats of keys ``KB + 32p`` to
``KB + 32p + 31`` and then the 128 V beats of the same keys, in row order
with the beat layout of the operand stream. The partition stores rows at or
beyond L as zero. The top sends CFG only when every partition's
``sts_busy`` is low, so CFG, K and V arrive only while the partition is idle
(after the clear or after a drain has finished).

The beats of a tile arrive in order, DESC, 64 Q beats, 64 dO beats, possibly
with gaps. Rows at or beyond the descriptor's valid-row count are stored as
zero. A partition that is not active for a tile receives neither its DESC nor
its Q and dO beats.

=========  ======================================================
CFG bits   field
=========  ======================================================
15:0       KB
31:16      L
63:32      ``inv_n``
255:64     0
=========  ======================================================

============  =================================================================================
DESC bits     field
============  =================================================================================
15:0          ``first_row`` = 16t
31:16         ``first_start`` = seqstart(16t), or 16t if 16t >= L
47:32         ``start_mask``, bit r set when a sequence starts at row 16t + r < L (r = 0 to 15)
52:48         ``valid_rows`` = L - 16t clamped to 0 to 16
56:53         active set, bit p set when partition p is active
255:57        0
============  =================================================================================

A sequence starts at row x when x = 0 or x = ``SEQ_END[k]`` for some
k < ``SEQ_COUNT - 1``. Starts at or beyond L leave no bit in the mask, and
bit 0 is set when a sequence starts at row 16t. The partition derives
``seqstart(16t + r) = 16t + max{r' in 1..r : start_mask[r']}`` when such an
r' exists, and ``first_start`` otherwise. Partition p is active for a tile
when some valid pair (i, j) of the tile has j in its key range.

Tile credits
------------

When the clear after a core reset has finished, the partition pulses
``sts_tile_ready`` once, which gives the top one credit. It pulses once more
for every tile, when the Q and dO memory of that tile is no longer needed
(when the tile enters its dQ phase, and at the latest when the tile has
finished). The top keeps one credit counter per partition (0 or 1), takes
the credit when it sends a DESC, and sends a DESC and its 128 beats only to
a partition that holds a credit. A partition therefore holds at most two
tiles, one in its dQ phase and one loaded or in its earlier phases.

Result words
------------

For every tile that it is active for, the partition sends exactly 256 partial
dQ words in the order r = 0 to 15, q = 0 to 15, with ``rso_last`` on the
256th. The words follow the key order of the specification (Vortex-ATB
specification, Summation orders).

The top sends DRAIN dK to all four partitions once every dQ word of the pass
has left the cluster, and DRAIN dV once partition 3's last dK word has
been taken by the reduction. The partition answers each with 512 words, key
k = 0 to 31 and quad q = 0 to 15 as word 16k + q, with ``rso_last`` on the
512th, and writes +0.0 into each dK or dV word after reading it. The top
takes the drained words of partitions 0 to 3 in that order, so the others
wait on ``rso_ready`` meanwhile.

A DRAIN beat may arrive in any cycle after the last beat of the block load or
of the partition's last tile. The partition starts the drain once that tile
and any earlier drain have finished.

``rso_ready`` is a grant with two cycles of latency. ``rso_valid`` is high
in cycle t only if ``rso_ready`` was high in cycle t - 2, and every word
presented is taken, so the top raises ``rso_ready`` only while it has room
for the words of the last two grants. ``rso_ready`` low stalls the
partition without losing a word, because the partition reserves a place in
its result buffer for every word when it issues the word.
