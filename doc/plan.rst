.. ===========================================================================
.. plan.rst : specification of the attention array
.. ===========================================================================

==========================================
Online-Softmax Attention Array (attn_array)
==========================================

1 Design
========

The attention array computes one online-softmax attention pass for a group
of four queries against a stream of keys and values. It is one block of an
FP8 training core, runs at 850 MHz (1.176 ns) on ASAP7 and is delivered as a
hard macro. It holds 256 processing elements (PEs) in sixteen instances of one
hardened tile (``attn_tile``), with a control spine and two 256 x 64 SRAMs at
the top level (``attn_array``).

The four queries stand in the array, one element per PE (4 rows of 64). Each
cycle one key row and one value row enter along the north edge. Each PE forms
the exact product of its query element and key element, the tiles add the
products of each row toward the spine, and the spine's edge unit for that row
turns the score into a probability p and a rescale shift d. p and d travel
back out to the PEs, which add the exact product p.v into a 44-bit
accumulator whose binary point follows the row's running maximum. After the
last key the accumulators shift into the spine, where the normalizer divides
them by the row sums into FP32.

The two levels are listed in the following table.

========== =========== ========= ======================================
Level      Module      Instances Contents
========== =========== ========= ======================================
Tile       attn_tile   16        2 x 8 PEs and the tile network
Top        attn_array  1         spine, north entry, two SRAMs, tiles
========== =========== ========= ======================================

The query rows per tile are the parameter ``ROWS`` of ``attn_tile``, set to 2.

2 Number Formats
================

2.1 Operands
------------

Queries, keys and values are FP8 E4M3: one sign bit, a 4-bit exponent ``e``
with bias 7 and a 3-bit mantissa ``f``. There is no infinity, and the codes
``S.1111.111`` (0x7F and 0xFF) are NaN. Every code has an integer magnitude
``n`` in units of 2^-9, which the datapath uses.

=============== ========================== ===================
Exponent field  Magnitude n (units 2^-9)   Value
=============== ========================== ===================
e = 0           f                          f x 2^-9
e = 1 to 15     (8 + f) x 2^(e-1)          (1 + f/8) x 2^(e-7)
=============== ========================== ===================

The largest finite magnitude is 448 (0x7E). A NaN code has the magnitude of
its bit pattern (480) in the datapath and is flagged separately (section 2.8).
Negative zero equals zero.

Each tensor has a power-of-two scale, a 6-bit two's-complement exponent
(``key_scale``, ``value_scale``, ``query_scale``). Every code from -32 to +31
is in range. The queries arrive pre-scaled by log2(e)/8, so the scaled score
is already in log2 units.

====================== =============================================
Scale                  Taken from
====================== =============================================
query scale sq         the last beat loaded into the group's slot
key scale sk           the first key row accepted for the group
value scale sv         the first value row accepted for the group
====================== =============================================

The scale fields of the other key and value rows are not used.

2.2 Formats in the datapath
---------------------------

Every quantity of the datapath has a fixed format, listed in the following
table. The model and the RTL agree bit for bit.

==================== =========== ==============================================
Quantity             Where       Format
==================== =========== ==============================================
q.k product          PE          exact, 36-bit magnitude and sign, LSB 2^-18
half-row score       tile chain  44-bit two's complement, LSB 2^-18
row score S          spine       sum of both halves, exact, LSB 2^-18
scaled score sigma   edge unit   28-bit two's complement, LSB 2^-12, saturating
running maximum m    edge unit   16-bit two's complement integer (log2 units)
rescale shift d      edge to PE  6 bits, 0 to 44, code 63 clears
p                    edge to PE  E4M3, positive
p.v product          PE          exact, 29-bit two's complement, LSB 2^-18
accumulator A        PE          44-bit two's complement, LSB 2^-18 relative to m
running sum l        edge unit   26-bit unsigned, LSB 2^-9
output               normalizer  FP32
==================== =========== ==============================================

2.3 Score and scaling
---------------------

The row score is ``S = sum(sign(q_e) sign(k_e) n(q_e) n(k_e))`` over the 64
elements, in units of 2^-18. With ``c = sq + sk``, the scaled score is::

    sigma = floor(S x 2^(c - 6))          (units of 2^-12)

saturated to the range -2^27 to 2^27 - 1 (scores of -32768 to just under
+32768). Right shifts truncate toward minus infinity.

2.4 Running maximum and shift
-----------------------------

m is rounded down. For each key of a group, in order::

    M = floor(sigma / 4096)
    first key:  m = M,              d = 63 (clear)
    otherwise:  m' = max(m, M),     d = min(m' - m, 44),  m = m'

2.5 Probability p
-----------------

With ``delta = sigma - 4096 m`` (after the update of m above), p is
2^(delta/4096) rounded to E4M3, nearest even. ``delta`` is below 4096, so p is
at most 2.0. The rounding is exact and uses the following integer thresholds,
which are the ceilings of 4096 log2 of the rounding boundaries. Write
``delta = 4096 I + F`` with ``0 <= F < 4096``.

- I from -6 to 0 (normal): the mantissa index ``k`` is the number of
  thresholds 359, 1016, 1607, 2145, 2638, 3093, 3515, 3909 that F reaches
  (F >= threshold). k = 8 means the next power of two. The exponent field is
  ``7 + I`` (``8 + I`` when k = 8) and the mantissa field ``k mod 8``.
- I from -10 to -7 (subnormal range): with ``y = delta + 36864``, the count
  ``c`` is 1 if y > -4096, plus the number of thresholds 2397, 5415, 7403,
  8889, 10074, 11062, 11907 that y reaches. c from 0 to 7 encodes as
  exponent 0, mantissa c; c = 8 encodes as 0x08 (2^-6).
- I below -10: p = 0.

The only exact tie is delta = -40960 (p = 2^-10), which rounds to zero.
The magnitude of p in units of 2^-9 is ``n(p)`` from section 2.1 and lies
between 0 and 1024.

2.6 Running sum and accumulator
-------------------------------

For each key, in order, with the key's d and p::

    first key:  l = n(p)
    otherwise:  l = (l >> d) + n(p)

and in every PE of the row, with v the value element of the PE's column::

    pv = sign(v) n(p) n(v)                       (units of 2^-18)
    first key:  A = pv
    otherwise:  A = (A >>> d) + pv

``>>`` and ``>>>`` truncate (``>>>`` is arithmetic). A shift of 44 leaves
only sign bits. The first key of every group clears both, so no state of an
earlier group or of a reset survives into a new group. A group of 32,768
keys with p = 2.0 throughout gives l = 2^25 (2^16 in value), which the 26-bit
format holds; the accumulator stays below 480 x 2 x 2^15 x 2^18 < 2^43.

2.7 Output and statistics
-------------------------

Each output element is ``A / l x 2^(sv - 9)`` rounded to FP32, nearest even.
l is at least 512 (the key that sets the final maximum adds p >= 1), and
every result lies between 2^-67 and 2^57, so no output is subnormal or
infinite. A = 0 gives +0.0.

The statistics of each row are m and l at the end of the group, as the table
of the output stream gives them (doc/interface.rst, section 4).

2.8 NaN operands
----------------

NaN codes pass through the datapath as their bit patterns (magnitude 480).
Flags set for each group decide which outputs are NaN.

========================================== ======================================
Operand                                    Effect
========================================== ======================================
NaN query element of row r                 every output of row r is NaN, row r flagged
NaN element in any accepted key row        every output of the group is NaN, all rows flagged
NaN element e in any accepted value row    output element e of every row is NaN
========================================== ======================================

A NaN output is 0x7FC00000. m and l are reported as computed, with the row's
NaN flag in the statistics beat.

2.9 Group size
--------------

A group holds 1 to 32,768 keys. ``seq_keys`` carries the count minus one, so
an empty group cannot be requested.

3 Data Flow and Pipeline
========================

3.1 Array geometry
------------------

Element e of a row (0 to 63) lies in tile column ``e / 8``, counted 0 to 7
from the west. Columns 0 to 3 form the west half and columns 4 to 7 the east
half. Within a half, tile column rank h counts 1 to 4 from the spine, and the
distance of an element from the spine is::

    west half:  dist = 31 - e
    east half:  dist = e - 32

PE j of a tile (0 to 7) is the one at distance ``8 (h - 1) + j``, so PE 0
stands at the tile's inner edge. Tile rows: the north tiles hold query rows
0 and 1, the south tiles rows 2 and 3. East tiles stand in R0 and west tiles
in MY, so the inner edge of every tile faces the spine.

3.2 Tile contract
-----------------

Every tile instance behaves identically; all alignment that depends on
position is done by the top. Each hop from tile to tile has exactly one
register. The tile's timing, counted in cycles from the cycle in which an
input is presented at its port, is as follows.

============================ ======================================================
Input                        Result
============================ ======================================================
key_in in cycle n            key_out in n+1; score_out in n+4, which adds score_in
                             as presented in cycle n+3
value_in in cycle n          value_out in n+1
bcast_in in cycle n          bcast_out in n+1
ACC op and value in cycle n  accumulators hold the new value from cycle n+3
drain op in cycle n          score_out in n+3, using score_in of cycle n+2
LOAD op in cycle n           query registers hold the byte from cycle n+3
============================ ======================================================

key_in, value_in and bcast_in are captured into registers at the pins;
key_out, value_out and bcast_out are driven from those registers; score_out
is driven from a register at the pin; score_in feeds the row adder.

The broadcast word of each row is 17 bits: ``op[16:14]``, ``data[13:6]`` and
``arg[5:0]``.

====== ========== =========================================================
op     Name       Action
====== ========== =========================================================
0      NOP        none
1      LOAD       arg[1:0] is the hop count. At 0 the row's query registers
                  shift outward (PE 7 takes PE 6, PE 0 takes data) and
                  bcast_out is NOP; otherwise bcast_out is LOAD with the
                  count less one
2      ACC        accumulate with p = data, d = arg
3      DLOAD      score_out takes the accumulator of PE 0
4      DSHIFT     each accumulator takes its outer neighbour's, PE 7 takes
                  score_in, score_out takes the new value of PE 0
====== ========== =========================================================

In the fill and drain the spine spaces ops of one row at least four cycles
apart (DLOAD, DSHIFT) or sends LOAD ops back to back.

3.3 Keys and scores
-------------------

The north entry captures ``key_data`` every cycle into registers above each
tile column, qualified by a registered accept flag, and delays the key of
rank h by ``4 - h`` cycles, so that each hop of the score chain adds one
cycle. The north tile's key_in register drives key_out, so the south row runs
exactly one cycle behind the north row. The spine adds the two half-row
scores of each row and passes the sum to that row's edge unit.

3.4 Values, p and accumulate
----------------------------

The edge unit of each row produces p and d for every key, in key order, into
the p FIFO (24 entries of p and d for four rows). ``key_ready`` is high only
while the FIFO can take every key in flight. ``value_ready`` is high while
the FIFO holds an entry, and each accepted value row pops one entry. The
value of rank h is delayed by ``h - 1`` cycles at the north entry, and p and
d advance one tile per cycle outward on the broadcast path, so both meet in
every PE in the same cycle. The south rows get their ops one cycle after the
north rows, matching the value's pass through the north tile.

3.5 Fill
--------

After a start is accepted, and once every accepted query write has landed,
the query buffer reads the 32 words of the group's slot in address order.
Word w carries the elements at distance ``31 - w`` from the spine: byte lane
``2r`` holds element ``w`` of row r (west), and lane ``2r + 1`` holds element
``63 - w`` of row r (east). The spine sends each byte as a LOAD op with hop
count ``3 - w / 8`` on the broadcast path of its row half.

3.6 Drain
---------

Once the last value row has been accumulated in the outermost south PE, the
spine sends one DLOAD and 31 DSHIFT ops on every row-half path, four cycles
apart. After op number t (0 to 31), the score_out of the innermost tile of a
row half holds the accumulator at distance t. Zeros enter at the outer end.
The normalizer takes two results a cycle.

3.7 Group timing
----------------

From an accepted ``seq_start`` with both streams valid at full rate, a group
of 1,024 keys runs as budgeted below. ``seq_done`` rises when the group's 256
outputs and its statistics are in the output buffer.

====================================== ========
Phase                                  Cycles
====================================== ========
Start, landing writes, 32 reads, LOAD  44
Key and value stream                   1,024
Last key to last accumulate            30
Drain (32 ops, four cycles apart)      128
Divider, pairing, last write, done     30
Total                                  1,256
====================================== ========

The bound is 1,300 cycles. The testbench prints ``FIGURE group_cycles N``
for a 1,024-key group of its workload run.

4 Memories
==========

Both SRAMs are the kit's fakeram_256x64 (single port, 64-bit word) behind
``attn_sram``. Its Liberty view is typical only, so every SRAM timing figure
is an estimate. ``ce_in`` is held low while ``scan_en`` is high, so a scan
shift writes nothing.

========= =================== ======================================== ===================================
SRAM      Place               Contents                                 Conflict rule
========= =================== ======================================== ===================================
Query     north end of spine  eight slots of 32 words, slot s at 32 s  a fill read wins over a load write
Output    south end of spine  two halves of 128 words                  a drain write wins over a stream read
========= =================== ======================================== ===================================

Each query beat is written as four words over four cycles. Each output half
holds one group: word ``32 r + e / 2`` holds element e (even) of row r in bits
31:0 and element e + 1 in bits 63:32. The normalizer pairs the results of
drain ops 2i and 2i + 1 to form these words. The statistics of each half
stand in flip-flops. A group's drain waits while its half still holds a group
that the output stream has not sent. Groups use the halves alternately,
starting with half 0 after reset.

5 Clocks, Resets and Modes
==========================

============ ========= ============ ============ ===============================
Clock        Port      Functional   Scan shift   Domain
============ ========= ============ ============ ===============================
clk          clk       1.176 ns     10 ns        array, spine, both SRAMs
ring_clk     ring_clk  10 ns        10 ns        ring slice
============ ========= ============ ============ ===============================

The two clocks are asynchronous. Every crossing is a four-phase handshake
whose request and acknowledge pass through ``attn_sync`` (two flip-flops),
with the data register held stable, and not reset, from request to
acknowledge. Each crossing carries set_max_delay of one core period with the
hold check removed.

Both resets are synchronous and active low. rst_n is registered at the pin
and pipelined into the spine and the tiles; ring_rst_n is registered at the
pin in the ring slice. rst_n forces every clock gate open, so the reset
reaches every gated register. The modes are ``func`` and ``shift``. Every
flip-flop is a scan flip-flop; ``scan_en`` drives every scan enable and the
test enable of every clock gate.
