==========================================
Stromatolite-VXU Interface Specification
==========================================

.. contents::
   :local:
   :depth: 2

1. Overview
===========

The VXU is a vector execution block with 16 lanes in eight tiles of two
lanes. Lane ``L`` lives in tile ``L / 2`` as its local lane ``L % 2``. Each
lane takes its own 64-bit eastward and westward stream words, computes one
32-bit result per instruction and writes it into one 32-bit half of its
eastward or westward departing word. Everything is timed by the compiler,
so every result appears on a fixed core clock edge after its instruction.
No port has back-pressure on the core side.

Time is counted in rising edges of ``clk`` (the core clock, 909 ps). An
input is *sampled at edge n* when it is captured by the rising edge ``n``.
An output *changes at edge n* when it takes its new value just after edge
``n`` and holds it until the next change. ``axi_clk`` rises on every second
``clk`` edge, so every ``axi_clk`` edge is also a ``clk`` edge.

The block is built with ``ALUS_PER_LANE = 2``. Edges are given for one ALU
first, and the figures for two ALUs, which apply to this build, follow in
brackets or in their own column.

2. Ports
========

The block ports are listed below. Lane ``L`` of a stream occupies bits
``64L+63`` to ``64L``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 1.1 GHz
   * - ``axi_clk``
     - in
     - 1
     - AXI4-Lite clock, 550 MHz, rising with every second ``clk`` edge
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, synchronous to ``clk``
   * - ``axi_rst_n``
     - in
     - 1
     - AXI reset, active low, synchronous to ``axi_clk``
   * - ``stream_e_in``
     - in
     - 1024
     - Eastward words arriving on the west edge
   * - ``stream_e_out``
     - out
     - 1024
     - Eastward words departing on the east edge
   * - ``stream_w_in``
     - in
     - 1024
     - Westward words arriving on the east edge
   * - ``stream_w_out``
     - out
     - 1024
     - Westward words departing on the west edge
   * - ``instr_valid``
     - in
     - 1
     - Instruction present this cycle
   * - ``instr_data``
     - in
     - 64
     - Instruction word (section 4)
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - AXI4-Lite write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - AXI4-Lite write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - AXI4-Lite write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 12
     - AXI4-Lite read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - AXI4-Lite read data
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 41, 41
     - Scan chains (section 10)

3. Streams
==========

3.1 Passing words
-----------------

A word sampled on ``stream_e_in`` lane ``L`` at edge ``m`` appears on
``stream_e_out`` lane ``L`` at edge ``m+1``, unless a result replaces one of
its halves. Westward words pass from ``stream_w_in`` to ``stream_w_out`` in
the same way. Streams are never reset and keep passing through either reset.
Counting the first ``clk`` edge after power-up as edge 0, the departing
words follow these rules from edge 14 (19) on, whatever ``rst_n`` does from
the first edge, and are unknown before it.

3.2 Results
-----------

A result is written into half ``h`` (``h = 0`` is bits 31 to 0 of the lane
word) of lane ``L`` of the departing stream chosen by the instruction. It
replaces that half of the word that passes at the same edge, and the other
half passes unchanged. Every other lane and half passes unchanged.

4. Instruction word
===================

4.1 Fields
----------

The instruction word is sampled with ``instr_valid`` at any edge. Its fields
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``op0``
     - Operation of ALU 0 (section 6)
   * - 7:4
     - ``op1``
     - Operation of ALU 1. Ignored with one ALU
   * - 15:8
     - ``tile_mask``
     - Bit ``t`` selects tile ``t`` (lanes ``2t`` and ``2t+1``)
   * - 16
     - ``a_dir``
     - Source word of operand A: 0 eastward, 1 westward
   * - 19:17
     - ``a_offset``
     - Byte offset of operand A in its word
   * - 22:20
     - ``a_fmt``
     - Format of operand A (section 5)
   * - 23
     - ``b_dir``
     - Source word of operand B
   * - 26:24
     - ``b_offset``
     - Byte offset of operand B
   * - 29:27
     - ``b_fmt``
     - Format of operand B
   * - 30
     - ``c_dir``
     - Source word of operand C
   * - 31
     - ``c_half``
     - 32-bit half of the source word that holds operand C
   * - 32
     - ``act_en``
     - Apply the activation (section 7)
   * - 35:33
     - ``out_fmt``
     - Result format (section 8)
   * - 36
     - ``dst_dir``
     - Departing stream of the result: 0 eastward (``stream_e_out``), 1
       westward (``stream_w_out``)
   * - 37
     - ``dst_half``
     - Half of the lane word that receives the result
   * - 39:38
     - ``class``
     - 0 compute, 1 coefficient load, 2 and 3 ignored
   * - 63:40
     - reserved
     - Ignored

4.2 Dispatch
------------

An instruction sampled at edge ``n`` with ``instr_valid`` high and ``rst_n``
high is dispatched to tile ``t`` when ``tile_mask[t]`` is set and
``TILE_EN[t]`` holds 1 just after edge ``n``. A write to ``TILE_EN`` that
takes effect at edge ``n`` therefore applies to instructions sampled at edge
``n`` and later. An instruction for a disabled tile has no effect on it, and
the tile's departing halves pass unchanged. Clearing a tile enable never
stops instructions already dispatched: they complete with their results.
Classes 2 and 3 are ignored completely. A coefficient load (class 1) uses
only ``tile_mask`` and ignores every other field.

4.3 Timing of a compute instruction
-----------------------------------

For a compute instruction sampled at edge ``n`` and dispatched to the tile of
lane ``L``:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Event
     - One ALU
     - Two ALUs
   * - Lane ``L`` words sampled on ``stream_e_in`` and ``stream_w_in``
     - ``n+2``
     - ``n+2``
   * - Result changes the departing half
     - ``n+14``
     - ``n+19``
   * - That departing word entered the opposite edge at
     - ``n+13``
     - ``n+18``
   * - Latency from arriving register to departing register
     - 12 cycles
     - 17 cycles

Every compute instruction has the same latency whatever its operation,
formats and activation, so the results of two instructions never land at
one edge. Back-to-back instructions to one lane, one per cycle, each produce
their own result.

4.4 Pipeline
------------

The tile pipeline is given below for one ALU, counted in edges after the
instruction is sampled at edge ``n``. It is the reference for the design and
for the reset window in section 9.

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - Edge
     - Register
     - Work before the edge
   * - n
     - Instruction
     - Port to the south-strip instruction register
   * - n+1
     - Dispatch
     - Tile valid bits (mask and enable), broadcast fields
   * - n+2
     - Decode
     - Broadcast to the tile, own valid bit
   * - n+3
     - Operand
     - Lane words from the arriving registers (hop in)
   * - n+4
     - Select
     - Operand select and unpack of A, B and C
   * - n+5 to n+8
     - ALU 0
     - Multiply or integer operation, align, add, normalize and round
   * - n+9
     - Activation 1
     - Segment search, slope and intercept latched
   * - n+10
     - Activation 2
     - Multiply by the slope
   * - n+11 to n+12
     - Activation 3
     - Add of the intercept, normalize and round
   * - n+13
     - Output
     - Conversion to the result format, write enables
   * - n+14
     - Departing
     - Merge select into the departing word (hop out)

A second ALU adds a select edge and four ALU edges after ALU 0, so the
activation search moves to ``n+14`` and the result to ``n+19``.

5. Operand select and unpack
============================

Operands A and B are elements of the lane's eastward (``dir = 0``) or
westward (``dir = 1``) word sampled at ``n+2``. The byte offset ``o`` picks
the element as follows (word bits are numbered from the least significant):

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Format code
     - Format
     - Element bits
   * - 0
     - INT32
     - ``32*o[2]+31`` to ``32*o[2]``
   * - 1
     - FP32
     - ``32*o[2]+31`` to ``32*o[2]``
   * - 2
     - BF16
     - ``16*o[2:1]+15`` to ``16*o[2:1]``
   * - 3
     - FP8 E4M3
     - ``8*o+7`` to ``8*o``
   * - 4
     - FP8 E5M2
     - ``8*o+7`` to ``8*o``
   * - 5
     - INT8
     - ``8*o+7`` to ``8*o``
   * - 6, 7
     - reserved
     - The operand is 0

The element is unpacked to a 32-bit value. Integer formats give a signed
INT32 (INT8 is sign-extended). Floating-point formats give an FP32 bit
pattern under these rules:

* Every finite value of E4M3, E5M2 and BF16 is exact in FP32, subnormals
  of E4M3 and E5M2 included.
* A subnormal BF16 or FP32 element becomes a zero of the same sign.
* Any NaN becomes the canonical NaN ``0x7FC00000``.
* E4M3 has no infinity, and ``S.1111.111`` is its NaN. E5M2 follows IEEE
  754 (exponent 31 with a zero mantissa is infinity).

Operand C is the 32-bit half ``c_half`` of the word chosen by ``c_dir``, as
sampled, without unpacking.

6. ALU
======

6.1 Operations
--------------

Each ALU takes inputs ``x`` and ``y`` and the addend ``c``. ALU 0 takes
``x = A``, ``y = B`` and ``c = C``. ALU 1 takes ``x`` from the result of
ALU 0, ``y = B`` and ``c = C``. The operations are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Code
     - Name
     - Result
   * - 0
     - PASS
     - ``x`` unchanged
   * - 1
     - FMA
     - ``bf16(x) * bf16(y) + c`` in FP32 (section 6.2)
   * - 2
     - ADD
     - ``x + y``, INT32, wrapping
   * - 3
     - SUB
     - ``x - y``, INT32, wrapping
   * - 4
     - MIN
     - Signed minimum
   * - 5
     - MAX
     - Signed maximum
   * - 6
     - SLT
     - 1 if ``x < y`` signed, else 0
   * - 7
     - SEQ
     - 1 if ``x == y``, else 0
   * - 8, 9, 10
     - AND, OR, XOR
     - Bitwise
   * - 11
     - SLL
     - ``x`` shifted left by ``y[4:0]``
   * - 12
     - SRL
     - ``x`` shifted right by ``y[4:0]``, zeros in
   * - 13
     - SRA
     - ``x`` shifted right by ``y[4:0]``, sign in
   * - 14, 15
     - reserved
     - 0

Integer operations read the 32-bit values as they are, whatever the operand
format.

6.2 Floating-point arithmetic
-----------------------------

``bf16(v)`` rounds an FP32 value to BF16 with round to nearest, ties to
even. A subnormal ``v`` gives a zero of its sign. A finite value that rounds
above the BF16 range becomes infinity of its sign. A NaN gives the canonical
NaN (``0x7FC0`` as BF16). Integer results can reach ``bf16()`` as FP32 bit
patterns, so these rules apply to any 32-bit value.

``fma(a, b, c)`` takes BF16 ``a`` and ``b`` and FP32 ``c``. The product is
exact, and the sum is rounded once to FP32 with round to nearest, ties to
even. Further rules:

* Subnormal inputs are read as zeros of their sign.
* The exact sum is rounded to a 24-bit significand as if the exponent
  range were unbounded. A rounded result whose magnitude is below
  ``2^-126`` is then a zero with the sign of the exact result, and one
  above the largest finite FP32 value is infinity of its sign.
* A NaN input, ``0 * inf``, and ``inf - inf`` give the canonical NaN.
* An exact zero sum is ``+0``, except that ``-0`` results when both the
  product and ``c`` are ``-0`` (or the product is ``-0`` and ``c`` is a
  zero read from a subnormal of sign ``-``).

7. Activation
=============

With ``act_en = 0`` the last ALU's result passes to the output stage
unchanged. With ``act_en = 1`` it is read as FP32 ``v`` and mapped through the
tile's 16-entry table:

1. ``x = bf16(v)``.
2. The segment ``s`` is the largest ``i`` in 1 to 15 whose breakpoint
   ``bp[i] <= x`` as real values (``-0 = +0``, and a NaN breakpoint never
   compares, and a subnormal breakpoint is read as a zero), else 0. The
   breakpoint of entry 0 is not used.
3. If ``v`` is a NaN the result is the canonical NaN. Otherwise, if the
   slope of entry ``s`` is a zero of either sign or a subnormal, the result
   is the entry's intercept, with a subnormal read as a zero of its sign
   and a NaN made canonical, even for an infinite ``x``. Otherwise the
   result is ``fma(x, slope[s], intercept[s])``.

Each entry is 64 bits: breakpoint (BF16) in bits 15 to 0, slope (BF16) in
bits 31 to 16, and intercept (FP32) in bits 63 to 32. The search edge
(section 4.4) latches the selected slope and intercept, so one instruction
always uses one consistent entry.

8. Output conversion
====================

The output stage reads its input as FP32 when ``out_fmt`` is 1 to 4, and as
INT32 when it is 0 or 5. The 32-bit result holds the converted value in its
low bits and zeros above.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Code
     - Format
     - Conversion
   * - 0
     - INT32
     - Unchanged
   * - 1
     - FP32
     - Unchanged
   * - 2
     - BF16
     - ``bf16(v)`` in bits 15 to 0 (NaN gives ``0x7FC0``)
   * - 3
     - E4M3
     - Round to nearest even, with E4M3 subnormals. A magnitude above 448
       (infinity included) saturates to 448 of its sign. A zero, or a
       value that rounds to zero, keeps its sign. NaN of either sign gives
       ``0x7F``
   * - 4
     - E5M2
     - Round to nearest even, with E5M2 subnormals. A finite magnitude that
       rounds above 57344 saturates to 57344 of its sign, infinity stays
       infinity, and a zero, or a value that rounds to zero, keeps its
       sign. NaN of either sign gives ``0x7E``
   * - 5
     - INT8
     - Saturated to -128 to 127
   * - 6, 7
     - reserved
     - 0

9. Resets
=========

9.1 Core reset
--------------

``rst_n`` is sampled at each ``clk`` edge. Holding it low for at least two
consecutive edges is a valid reset. While it is sampled low:

* ``instr_valid`` is ignored.
* Dispatch, the coefficient load sequencer, the tiles' valid bits and
  enable state, and the idle counters are cleared.
* Every tile clock runs, so the tiles' synchronous reset takes effect.

If ``rst_n`` is sampled low at edges ``r`` to ``r+k-1`` and high at ``r+k``,
instructions sampled at edges ``r-11`` to ``r+k-1`` (``r-16`` with two ALUs)
are discarded and write nothing. Those sampled at ``r-12`` (``r-17``) or
earlier complete normally. The first instruction accepted is the one sampled
at edge ``r+k``, and it behaves exactly as in normal operation. A
coefficient load accepted at edge ``q`` that is streaming when reset
arrives stops: entry ``i`` is still written when ``q+2+i <= r``, and no
later entry is. The tile tables keep what they hold. The streams, the coefficient tables and
all AXI-domain state are unaffected.

9.2 AXI reset
-------------

``axi_rst_n`` is sampled at each ``axi_clk`` edge. From the first edge at
which it is sampled low, ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low, and any
half-received write or pending response is dropped. ``TILE_EN`` and ``CTRL``
are cleared. The master coefficient table keeps its contents. The ready
outputs rise at the first edge at which ``axi_rst_n`` is sampled high, so the
first handshake can occur at the next ``axi_clk`` edge. One low edge is a
valid reset. A handshake at the first edge that samples ``axi_rst_n`` low
does not take effect. Core-domain state is unaffected, except that the
cleared tile enables apply to dispatch as section 4.2 states.

10. Scan
========

Scan chain ``4t+j`` (``j`` = 0 to 3) runs through tile ``t``; chains 32 to 39
hold the top's core-domain flops and chain 40 its ``axi_clk`` flops.
``scan_en`` high shifts every chain by one bit at each edge of its clock and
forces every clock gate on. In the register-transfer description the scan
outputs are 0, and the chains exist only in the netlist after layout.

11. Register file
=================

11.1 Map
--------

The AXI4-Lite registers are listed below. Address bits 1 to 0 are ignored.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``VERSION``
     - RO
     - 0x5658_0100
     - Block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``IDLE_COUNT_EN``. Other bits read 0
   * - 0x008
     - ``TILE_EN``
     - RW
     - 0
     - Bit ``t`` enables dispatch to tile ``t``. Other bits read 0
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - Bits 7 to 0: tile clock runs at the next edge. Bit 8: a
       coefficient load is streaming
   * - 0x040 + 4t
     - ``IDLE_COUNT[t]``
     - RO
     - 0 (core reset)
     - Edges at which tile ``t``'s clock was stopped while
       ``IDLE_COUNT_EN`` was set, wrapping at 2^32
   * - 0x100 + 8i
     - ``COEF_LO[i]``
     - RW
     - none
     - Master entry ``i`` bits 31 to 0 (slope, breakpoint)
   * - 0x104 + 8i
     - ``COEF_HI[i]``
     - RW
     - none
     - Master entry ``i`` bits 63 to 32 (intercept)

Any other address is unmapped. A read of it returns 0 with ``RRESP``
SLVERR (2), and a write to it is ignored with ``BRESP`` SLVERR. A write to a
read-only register is ignored with OKAY. Writes honour ``WSTRB`` byte by
byte. The master table has no reset and reads unknown until written.

11.2 Handshakes
---------------

All handshakes occur on ``axi_clk`` edges.

* ``s_axi_awready`` is high while no write address is held and
  ``s_axi_bvalid`` is low. ``s_axi_wready`` is high while no write data is
  held and ``s_axi_bvalid`` is low. Address and data are accepted in either
  order or together.
* A write takes effect at the edge of the later of its two handshakes
  (both, if they coincide), and ``s_axi_bvalid`` rises at that same edge.
  It stays high until ``s_axi_bready`` is sampled high.
* ``s_axi_arready`` is high while ``s_axi_rvalid`` is low. At the read
  handshake edge the register value just before that edge is captured into
  ``s_axi_rdata``, and ``s_axi_rvalid`` rises. It stays high until
  ``s_axi_rready`` is sampled high.
* A read and a write that take effect at the same edge are free to target
  one address: the read returns the old value. A read whose handshake is at
  a later edge returns the new value.

``STATUS`` and ``IDLE_COUNT`` are read as they are just before the read
handshake edge.

12. Coefficient loads
=====================

12.1 Normal load
----------------

Software writes the master table over AXI4-Lite, and only a coefficient
load instruction (class 1) copies it into the tiles. A load sampled at edge
``q`` is accepted unless another accepted load is still streaming, that is,
unless one was accepted at an edge ``q'`` with ``q - 16 < q' < q``. An
accepted load copies entry ``i`` (``i`` = 0 to 15) into every tile ``t``
with ``tile_mask[t]`` set and ``TILE_EN[t]`` set just after edge ``q``:

* Entry ``i`` is read from the master table as it is just after edge
  ``q+1+i``. An AXI write that takes effect at that edge or earlier is
  included, and a later one is not.
* The tile's entry ``i`` changes at edge ``q+4+i``.

An accepted load with no tile selected still occupies the sequencer for
16 cycles. A load that is not accepted is ignored completely. The tile
tables have no reset and are unknown until their first load.

12.2 Loads and activation in flight
-----------------------------------

An activation reads the table at its search edge, ``p+9`` (``p+14``) for an
instruction sampled at edge ``p``, from the values just before that edge.
It therefore sees the new entry ``i`` when ``p+8 >= q+4+i`` (``p+13``),
and the old one otherwise. An instruction sampled at ``q+11`` (``q+6``) or
later sees the whole new table.

13. Tile clock and idle counters
================================

Each tile has one clock gate at the top. The tile's clock runs at edge
``e`` when any of the following holds:

* ``scan_en`` is high.
* ``rst_n`` was sampled low at edge ``e-1`` or ``e-2``.
* A compute instruction dispatched to the tile was sampled at an edge ``n``
  with ``n+2 <= e <= n+14`` (``n+19``).
* An accepted load that copies into the tile (12.1) was sampled at an edge
  ``q`` with ``q+2 <= e <= q+30`` (``q+35``).

A core reset ends every window: when ``rst_n`` is sampled low at edges
``r`` to ``r+k-1``, windows of instructions and loads sampled before ``r``
give no edge after ``r+1``. A core reset also frees the load sequencer, so a
load sampled at ``r+k`` is accepted, and ``STATUS[8]`` and every
``IDLE_COUNT`` read 0 from handshake edge ``r+1`` until the reset ends.

``IDLE_COUNT[t]`` increases by one at each edge ``e`` at which tile ``t``'s
clock does not run and ``IDLE_COUNT_EN`` holds 1 just before ``e``.
``STATUS[t]`` read at handshake edge ``a`` is 1 when the tile's clock runs
at edge ``a``. ``STATUS[8]`` read at edge ``a`` is 1 when a load accepted at
edge ``q`` has ``q+2 <= a <= q+17``.

14. Cases where requests meet
=============================

The outcomes below follow from the sections above and are listed so that
each can be tested.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - AXI read and write to one address at one edge
     - The read returns the old value (11.2)
   * - AW before W, W before AW, or both together
     - All accepted; the write takes effect at the later handshake (11.2)
   * - ``s_axi_bready`` or ``s_axi_rready`` held low
     - The response is held; no new write, or no new read, is accepted
   * - Unmapped address
     - Read 0 with SLVERR; write ignored with SLVERR
   * - AXI write to a master entry that a load is streaming
     - Included only if it takes effect by edge ``q+1+i`` (12.1)
   * - Load while activation instructions are in flight
     - Each sees old or new entries by its search edge (12.2), one
       consistent entry per instruction
   * - Tile enable cleared mid-burst
     - Instructions already dispatched complete; later ones are not
       dispatched (4.2)
   * - Instruction for a disabled tile
     - No effect; the lanes' words pass unchanged (4.2)
   * - Two loads in a row
     - The second is ignored unless sampled 16 or more edges after the
       first accepted one (12.1)
   * - Instruction sampled during a load for the same tile
     - Both proceed; the tile clock runs until the later window ends (13)
   * - Two instructions writing one departing half
     - Impossible for distinct instructions, since every result lands at a
       fixed edge after its own instruction (4.3)
   * - Core reset during a load
     - The load stops; entries already written stay (9.1)
