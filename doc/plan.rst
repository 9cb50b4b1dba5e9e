.. ===========================================================================
.. plan.rst : specification of the attention array
.. ===========================================================================

===========================================
Online-Softmax Attention Array (attn_array)
===========================================

1 Design
========

The attention array computes one online-softmax attention pass for a group
of four queries against a stream of keys and values. It is one block of an
FP8 training core, runs at 1 GHz (1.0 ns) on ASAP7 and is delivered as a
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
shift writes nothing, and while the ``rst_n`` pin is low, so that the shifted
contents of the registers cannot write a slot in the edges before the
internal reset reaches them. The first whole sign-off of the routed top
(run A12) showed that write in gate-level simulation, where the chains
scramble every register.

The query SRAM makes one exception, so that a query beat accepted with the
pin high is written in full although the pin falls during its four writes.
The query buffer keeps the pin as sampled at the last four edges
(``pin_history``), and word w of a beat is written while the pin is low if
the pin was high w + 1 edges before, at the edge that accepted the beat. The
internal reset stops these writes only once the pin has been low for four
edges. After a scan shift ``pin_history`` holds shifted data. ``shift_seen``
is therefore a plain flip-flop on no scan chain, which takes ``scan_en``
during the shift itself, and with the three registers after it
(``shift_recent``) it bars these writes for the four cycles after ``scan_en``
falls, until ``pin_history`` holds the pin's low. A reset from the cycle in
which ``scan_en`` falls therefore keeps every query slot.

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
clk          clk       1.0 ns       10 ns        array, spine, both SRAMs
ring_clk     ring_clk  10 ns        10 ns        ring slice
============ ========= ============ ============ ===============================

The two clocks are asynchronous. Every crossing is a four-phase handshake
whose request and acknowledge pass through ``attn_sync`` (two flip-flops),
with the data register held stable, and not reset, from request to
acknowledge. The ring slice's reset also reaches clk, through ``attn_sync``
alone. Each crossing carries set_max_delay of one core period with the hold
check removed.

Both resets are synchronous and active low. rst_n is registered at the pin
and pipelined into the spine and the tiles; ring_rst_n is registered at the
pin in the ring slice. The clk side of the CONTROL handshake belongs to the
ring slice and takes ring_rst_n through a two-flop synchronizer
(``u_ring.u_ring_rst_sync``), not rst_n, so control transfers go on while
rst_n alone is low. The clk-domain copy of HOLD clears only while both
resets are active, which gives it a defined value after power-up and after a
scan shift, and rst_n alone keeps it. rst_n forces every clock gate open, so
the reset reaches every gated register. The modes are ``func`` and
``shift``. Every flip-flop but ``shift_seen`` (section 4) is a scan
flip-flop; ``scan_en`` drives every scan enable and the test enable of every
clock gate.

6 Size
======

The tile synthesizes to 18,211 cells with ``ROWS`` = 2, the top of its range,
and places as 20,741 cells once its clock tree and repair buffers are in (run
T6). The top level's own logic synthesizes to 33,508 cells and places as
51,223 (run A15). Placed counts leave out taps, fillers and macros. The block
therefore holds 16 x 20,741 + 51,223 = 383,079 placed cells, against the
specification's estimate of about 433,000 (sixteen tiles of 26,000 and 17,000
of the spine's own). Every function of sections 2 and 3 is in these counts,
and no cell was added to reach a size. The cells of each level are given in
the following table, with the synthesized counts from each level's synthesis
report and the placed counts from its sign-off run.

================ ================ ============= ========== =================
Level            Planned          Synthesized   Placed     Run
================ ================ ============= ========== =================
Tile             26,000           18,211        20,741     T6
Top, own cells   about 19,700     33,508        51,223     A15
Block            about 435,700    324,884       383,079    T6 with A15
================ ================ ============= ========== =================

The planned size of the tile is the measured 18,211 cells. The tile came in
below its estimate, so ``ROWS`` stays at 2 and the group keeps four queries.
The top came in at about 1.7 times its estimate (section 6.1), which widened
the spine (section 7.6).

The estimate of each unit is listed in the following table. The estimates of
the top's units stand as planned, and section 6.1 gives their first synthesis.

============== ==================== ======= ==============
Unit           Module               Level   Planned cells
============== ==================== ======= ==============
PE             attn_pe              tile    1,400
Tile network   attn_tile            tile    3,600
Tile           attn_tile            tile    26,000
Edge unit      attn_edge            top     900 each
Normalizer     attn_norm, attn_div  top     6,500
North entry    attn_entry           top     3,000
Query buffer   attn_query_buf       top     800
Output buffer  attn_out_buf         top     1,200
Sequencer      attn_seq             top     800
p FIFO         attn_pfifo           top     2,700
Ring slice     attn_ring            top     700
Top level      attn_array           top     about 19,700
============== ==================== ======= ==============

The estimate gave a tile as sixteen PEs and the tile network
(16 x 1,400 + 3,600 = 26,000). The units of the top level add up to 19,300
with four edge units, and about 400 more were planned for the reset pipeline,
the port enables and the other logic between units.

6.1 First synthesis
-------------------

The first synthesis of each level at the slow corner gave the cells in the
following table. The tile figures are those of the netlist that runs T1 to T3
placed, and the top figures those of run A7 (Layout Runs, section 2). The
split by module comes from trial runs with the units kept as modules, which
flat synthesis then merges.

============== ============== ================ ====================================
Level or unit  Planned        First synthesis   Note
============== ============== ================ ====================================
Tile           26,000         18,201           2,457 registers, 16 clock gates
PE             1,400          1,080 to 1,140   each register costs a flip-flop and an
                                               inverter, since the scan flip-flop
                                               has only an inverted output
Tile network   3,600          about 2,100
Top, own cells 19,700         34,795           10,776 registers
Divider        3,250 each     about 5,070      radix-2 SRT, three digits a stage
North entry    3,000          5,450            capture and skew registers
p FIFO         2,700          4,824            before the FIFO became a circular
                                               buffer
Edge unit      900 each       about 1,460
============== ============== ================ ====================================

The tile came in well below 26,000 cells, so ``ROWS`` stays at 2 and the group
keeps four queries. The top's own cells are about 1.8 times the plan, mainly
from the dividers, the north entry and the p FIFO. They stay under the
1.5-times margin that sign-off allows on its planned 34,000, and they widen the
spine (section 7).

6.2 Tile against its estimate
-----------------------------

The estimate sized the tile unit by unit. The same RTL synthesized with each
PE kept as a module of its own (``make synth-attn_tile TILE_KEEP=attn_pe`` in
a separate build folder) gives the split in the following table, beside the
flat synthesis of run T6 from which the tile is built. Registers are counted
from the register list of each synthesis, and inverters from its cell report.

================== ========== =================== =========== ===========
Part               Planned    Kept as modules     Registers   Inverters
================== ========== =================== =========== ===========
PE                 1,400      1,116 to 1,134      131         233 (mean)
Tile network       3,600      2,137               361         745
Tile, summed       26,000     20,138              2,457       4,479
Tile, flat (T6)               18,211              2,457       2,882
================== ========== =================== =========== ===========

What the estimate assumed and the design does not need is a boundary around
each PE. Summed unit by unit, as the estimate sums them, the tile takes 20,138
cells. Synthesized flat, it takes 1,927 fewer with the same 2,457 registers.
Of these, 1,597 are inverters: the scan flip-flop has only an inverted output,
so a kept boundary must restore the polarity of every register signal that
crosses it, while flat synthesis folds that inversion into the logic on either
side. The other 330 are logic that flat synthesis merges across the
boundaries.

The rest of the difference lies inside the units. Each PE came in 266 to 284
cells below 1,400 and the tile network 1,463 below 3,600, with every register
and function of section 3.2 in place. The plan recorded no basis for either
estimate, so no further cause is named here.

7 Floorplan
===========

7.1 Tile
--------

The tile is a square of about 73 x 73 um. Its 26,000 cells at an average of
about 0.119 um2 each take about 3,090 um2, and at the starting utilization of
58% they need about 5,330 um2 of core, which is 73.0 um on a side. The average
cell area is a planning estimate.

7.2 Top
-------

The top is a rectangle of about 4:1. The spine runs down the center, and each
side holds two rows of four tiles. The core is built up as the following table
shows.

============== ============== ============================================
Dimension      Size           Made of
============== ============== ============================================
Core width     646 um         2 x (4 tiles of 73 um + 3 channels of 4 um)
                              and the 38 um spine
Core height    160 um         north strip 6 um, tile row 73 um, mid
                              channel 8 um, tile row 73 um
Die            660 x 162 um   the core and a margin of a few micrometres
============== ============== ============================================

The ratio is about 4.1 to 1, and every size here follows from the estimates.
The channels between tile columns are planned at 4 um (at most 10 um). They
hold no cells and carry only the wires that cross them. The north strip holds
the registers of the north entry directly under the key and value pins of each
tile column. The mid channel carries the clock trunk of the south row and the
key and value hops from the north row to the south row.

Tile instance t (0 to 15) stands on side t / 8 (0 west, 1 east), in tile row
(t / 4) mod 2 (0 north, with query rows 0 and 1) and at rank t mod 4 + 1 from
the spine. Reports that list tiles use this number.

7.3 Utilization
---------------

Utilization at the top is the area of the top-level standard cells over the
top-level placement area. That area is the core less the tile footprints, the
SRAMs with their halos and the channels. The north strip and the mid channel
count as channels, because their widths are set by the pins and the clock
trunk and not by cells. What remains is the spine less its SRAMs. The cells of
the north entry placed in the strip still count toward the top.

The 19,700 cells of the top take about 2,340 um2, which at the starting 54%
needs about 4,340 um2. The two SRAMs (16.72 x 42.0 um each) with a halo of
about 1 um take about 1,650 um2 more. Over the core height of 160 um that
gives 37.4 um, which is rounded up to a spine of 38 um.

Counted flat, the cells of the tiles and the top and both SRAMs take about
53,200 um2, which is about 51% of the core and 50% of the die. This figure is
derived only and binds nothing.

7.4 Macros
----------

The tiles and the SRAMs are placed as the following table gives. Each SRAM
stands against one side of the spine with a halo of about 1 um, turned so that
its pin edge (west in R0) faces the logic of the spine.

============== ================================ ==============================
Macro          Place                            Orientation
============== ================================ ==============================
East tiles     two rows of four, east of spine  R0
West tiles     two rows of four, west of spine  MY, so the inner edge faces
                                                the spine
Query SRAM     north end of the spine           R0 on the east side of the
                                                spine, MY on the west side
Output SRAM    south end of the spine           as the query SRAM
============== ================================ ==============================

7.5 Pins
--------

The pins of the top are placed as follows, all of them on M5.

========================================== ====== ====================================
Pins                                       Edge   Place
========================================== ====== ====================================
key_data, value_data                       north  above the tile column that each
                                                  element feeds, element e above
                                                  column e / 8 from the west
key_valid, key_scale, key_ready            north  center, over the spine
value_valid, value_scale, value_ready      north  center, over the spine
clk, rst_n, query_*, seq_*                 north  center, over the spine
out_*, ring_*                              south  center, under the spine
scan_en, scan_in, scan_out                 south  spread along the edge
========================================== ====== ====================================

The pins of the tile are placed as follows, with edges named in the frame of
the tile (R0, inner edge west). Each output lies at the same offset as the
matching input on the opposite edge, so that abutting pins line up straight
across a channel. The pins of a row on the inner and outer edges lie at the
height of that row's PEs.

============== =============================================== =========
Edge           Pins                                            Layer
============== =============================================== =========
North          clk (middle of the edge), key_in,               M5
               key_in_valid, value_in, value_in_valid
South          key_out, key_out_valid, value_out,              M5
               value_out_valid below their inputs, and
               rst_n, scan_en, scan_in, scan_out spread
Inner (west)   score_out, score_out_valid, bcast_in            M4
Outer (east)   score_in, bcast_out                             M4
Supply         VDD, VSS                                        M6
============== =============================================== =========

7.6 Measured outline
--------------------

Sections 7.1 to 7.3 derive the outline from the planning estimates. The
layout took its outline from the synthesized netlists instead, as the
following table gives for the runs that were signed off (tile T6, top A15).
The measured spine is twice the planned one, because the top's own logic came
out at about 1.7 times the planned cells (section 6.1), and the tile is
smaller, because its cells came out at 0.70 of the plan.

=========================== ================== ======================================
Figure                      Planned            Measured
=========================== ================== ======================================
Tile die                    about 73 x 73 um   66.96 x 66.96 um
Tile core                   73 x 73 um         65.88 x 65.88 um, margin 0.54 um
Tile starting utilization   58%                57.4% (18,211 cells, 2,491.3 um2)
Top die                     660 x 162 um       644.22 x 151.74 um
Top core                    646 x 160 um       642.06 x 149.58 um, margin 1.08 um
Spine                       38 um              78.30 um
Channels between tiles      4 um               4.32 um, all twelve
North strip, mid channel    6 um, 8 um         7.56 um, 8.10 um
Top starting utilization    54%                53.6% (33,508 cells, 5,390.7 um2)
Top placed utilization      not planned        66.7%
Top final cell area         not planned        7,743.4 um2 (51,223 cells, 77.1%)
=========================== ================== ======================================

The starting utilizations are those of the floorplan checks, the placed one
that of the top's floorplan check on the placed layout, and the final cell
area counts the top's own cells after routing, taps and fill excluded, over
the same placement area of 10,048.2 um2. The tile's figures are those of run
T6 (runs/tile_outline.rst).

8 Tile Port Budgets
===================

The tile is timed alone, so each hop between tiles is split between the tile
that launches it and the tile that captures it. A hop has one core period less
the setup uncertainty (1,000 - 35 = 965 ps). Budgets count from the mean
clock arrival at the registers of the tile, and the offset of a port register
from that mean therefore lies inside the share of its tile. The budgets of the
functional mode are listed in the following table.

==================================================== ========= ======== ================
Ports                                                Direction Delay    Left in the tile
==================================================== ========= ======== ================
key_in, key_in_valid, value_in, value_in_valid       in        500 ps   465 ps
bcast_in, rst_n, scan_en, scan_in                    in        500 ps   465 ps
key_out, key_out_valid, value_out, value_out_valid   out       500 ps   465 ps
bcast_out, scan_out                                  out       500 ps   465 ps
score_in                                             in        200 ps   765 ps
score_out, score_out_valid                           out       800 ps   165 ps
==================================================== ========= ======== ================

A key, value or broadcast hop runs from a register at one edge, across the tile
(about 73 um) and a channel, into the register at the neighbour's pin. The
launching tile keeps 465 ps for the clock-to-output time and the wire across
the tile, and the capturing tile needs only the setup of its pin register.
The two shares add up to 930 ps and leave 35 ps for the channel, which is
4 um on the broadcast path and 8 um on the hop from the north row to the
south row.

The score hop carries its logic on the capturing side. Because score_out
leaves a register at the pin, 165 ps covers its clock-to-output time and the
output buffer, and the neighbour gets 765 ps from score_in through its row adder into
its score_out register. The shares add up to 930 ps and leave 35 ps for the
4 um channel. The drain uses the same ports and budgets.

rst_n reaches all sixteen tiles from the register at the pin. At the top that
wire runs up to about 300 um to the outer tiles, within the 500 ps that the
tile leaves outside. In the shift mode each tile port has 4.0 ns in and out.

Hold across a hop depends on the clock of the neighbour, which a run of the
tile alone cannot see. It is checked in flat timing at the fast corner,
together with these budgets.

9 Clock Tree
============

The clock enters at the clk pin at north center and runs down the spine to a
branch point, which drives two trunks with equal delay. One trunk runs along
the north strip to the clock pins of the north tile row, and the other along
the mid channel to those of the south row. With the clock pin of each tile at
the middle of its north edge, the taps lie about 56, 133, 210 and 287 um from
the center on each side, and the far tiles of the south row stand about
370 um from the clk pin along the route.

Each trunk is a balanced tree that reaches its eight tile pins with equal wire
and buffer delay, so the near tiles are padded to the far ones. The trunks are
routed on M6 and M7, and their buffers stand in the north strip, the mid
channel and the spine, since the plain channels hold no cells. The registers
of the north strip and the spine and both SRAMs get local trees below the same
taps, balanced to the tile insertion. The registers that feed the tiles and
those on the port paths of the top are then clocked with the tile flops.

Insertion delay must be at most 595 ps and skew within 100 ps at the slow and
fast corners, measured flat from the clk pin to each flip-flop and SRAM clock
pin. At both levels the registers on port paths must lie within 50 ps (5% of
the period) of the mean arrival. The budget at the slow corner is split as
follows.

=========================================== ================== ========
Part                                        Insertion          Skew
=========================================== ================== ========
Top trunk, clk pin to the tile clock pins   300 ps             20 ps
Tile tree, clock pin to the slowest flop    250 ps             40 ps
Local trees of the strip, spine and SRAMs   balanced to tiles  30 ps
Margin                                      45 ps              10 ps
Total                                       595 ps             100 ps
=========================================== ================== ========

ring_clk drives only the ring slice at south center, and its small tree is
held to the same insertion and skew limits. The measured insertion delay of
clk is handed to core integration as the clock latency of the block, since the
shared buffer and the writeback unit of the core balance to it.

10 Power Grid and IR Drop
=========================

The grid of each level uses the layers in the following table.

====== ============= ==========================================================
Level  Layers        Use
====== ============= ==========================================================
Tile   M1, M2        rails of the cell rows
Tile   M5, M6        straps, with the supply pins on M6
Top    M1, M2        rails of the spine, the north strip and the mid channel
Top    M5, M6        straps over the same areas, with M5 crossing the M4
                     supply pins of the SRAMs
Top    M7            straps over the tiles and the spine, joined to the M6
                     supply pins of the tiles
Top    M8, M9        mesh
====== ============= ==========================================================

The supply enters from bumps on M9. The bumps of each rail are 50 um apart,
about 13 by 3 of each rail over the die, and each is modelled by source points
on the M9 straps under a 16 um pad.

No signal routes above M7 at the top, so the M8 and M9 mesh covers most of
both layers: M8 straps of 1.7 um and M9 straps of 2.0 um, with a VDD and a
VSS strap every 5.4 um on M8 and every 6.25 um on M9. A first mesh of 1.6 um
straps at 21.6 and 25 um dropped 2.32% on VDD and 2.87% on VSS at the SRAMs
under the bump model (run A14). The dense mesh drops 0.96% and 0.73% (run
A15, sign-off from a clean checkout).

The static drop of each rail is shared between the levels as the following
table gives, and the two limits add up to the required 2%.

====== ======= ===================================================== ===========================
Level  Limit   Load                                                  Sources
====== ======= ===================================================== ===========================
Tile   0.5%    the power of the tile in the workload run             the M6 supply pins of the
                                                                     tile
Top    1.5%    the top-level cells, each SRAM at 4 mW, and the       the bump model above
               power of each tile in the workload run, applied at
               its M6 supply pins
====== ======= ===================================================== ===========================

The drop run of the top must load the grid with the power of each of the
sixteen tiles, and it fails if any tile has none. A tile enters the top as an
extracted timing view, which carries no power, and without this load the main
current through M7 to M9 would go uncounted while both levels pass. The power
of the tile and of the top comes from the workload run (section 12) and will
be recorded here after the first routed run of each level.

11 Scan and Test
================

The design has full scan, with the scan flip-flops, the scan enable and the
SRAM guard that sections 4 and 5 give. The chains are listed in the following
table.

========= ================================ ========= ==========================================
Chains    Ports                            Clock     Contents
========= ================================ ========= ==========================================
0 to 31   scan_in[31:0], scan_out[31:0]    clk       two for each tile, tile t on 2t and 2t + 1
32 to 35  scan_in[35:32], scan_out[35:32]  clk       the top-level registers on clk but
                                                     ``shift_seen`` (section 4)
36        scan_in[36], scan_out[36]        ring_clk  the ring slice
========= ================================ ========= ==========================================

Each chain has a port pair of its own, 37 in all, and no chain mixes clocks.
The chains are stitched by location after the first global placement, the two
of the tile inside the tile and the five of the top at the top. No chain ends
on the first stage of a synchronizer, so that the first stage drives only the
second. scan_en reaches each scan enable and clock gate through a buffer tree.

12 Verification
===============

The reference model implements the formats and rules of section 2 exactly, and
the testbench checks each output beat and statistics beat against it bit for
bit. The testbench is written from this specification and the Attention Array
Interface, and it checks the handshake and ready rules of each port as that
document states them. Its runs are selected by ``+test=NAME`` and are listed
in the following table.

=========== ==================================================================
Run         What it shows
=========== ==================================================================
workload    Sustained groups of 1,024 keys with all streams at full rate. It
            prints the group cycles against the bound of section 3.7 and
            gives the activity for power and for the drop runs.
random      Random operands, scales, slots, group sizes and valid and ready
            gaps on each stream, checked bit-exact.
reset_core  rst_n alone at its minimum length, from a random start state and
            in mid-traffic (in the fill, at key 500, in the drain and in the
            output stream), then an access in the first cycle after it ends
            and a full group checked bit-exact.
reset_ring  ring_rst_n alone at its minimum length, in mid-message and in
            each cycle of a crossing transfer, with groups running on clk.
reset_both  Both resets at their minimum lengths, together and overlapping,
            from a random start state and in each cycle of a crossing.
corners     Edge cases of the formats: NaN operands, extreme scales, score
            saturation, each p threshold and the tie at 2^-10, and a group
            whose scores all lie below -20.
long        Groups of 32,768 keys, among them equal scores that hold p at 2.0
            and take l to its largest value.
review      The cases of the design review: a single nonzero key row and
            value row seen in each PE, a query beat in the cycle before
            seq_start, a value stream stalled at the end of a group, and the
            element order of query words and output beats.
ring        Reads and writes of each ring register, messages for other
            slices, unused addresses, and the effect of CONTROL.HOLD.
=========== ==================================================================

Sign-off covers the testbench on the RTL and the netlists, equivalence,
crossings, timing in both modes at both corners, the layout, the grid and the
drop. The remaining checks are scripts kept in the project, listed in the
following table.

======================= ===================================================== ===================
Script                  Measures                                              Limit
======================= ===================================================== ===================
Scan shift simulation   a pattern through each of the 37 chains in the        each bit out as
                        shift mode, and the query slots afterwards            shifted in, slots
                                                                              unchanged
Four-state simulation   the control outputs after rst_n, from unknown state   none unknown
Flat timing             worst accumulator-loop slack of each tile instance,   slack not negative
                        the loops of the edge units, the hop paths, and hold
                        of the entry-to-tile paths at the fast corner
Insertion and skew      flat, at both corners, from the clk pin to each       595 ps, 100 ps
                        flip-flop and SRAM clock pin
Utilization             tile and top as section 7.3 defines them, and the     58% and 54% at
                        flat figure                                           the floorplan
Channels                width of the plain channels and any cell in them      10 um, no cell
SLVT share              share of SLVT cells in the tile and in the top level  35%
Floorplan check         utilization, keep-outs, pin sides, macro orientation, as sections 7, 10
                        chains and routing layers of the placed design        and 11
======================= ===================================================== ===================

Until the first synthesis and placement, each size, area, delay and drop in
this plan is an estimate.

12.1 RTL freeze
---------------

The RTL is frozen from the revision that adds this section. Every bench run
then passed bit-exact, coverage of lines and branches was above 90% at both
levels, and both levels were routed (runs T6 and A10). A later change to the
RTL needs a reason from a report, a review or a failing test, which its
commit names. Coverage joins the checks of every landing from here on.

One change has been made since. The whole sign-off run of the routed top A12
failed gate-level simulation of the review run after a scan shift, because
the shifted write register of the query buffer could write a slot before the
internal reset reached it. Both SRAMs are now disabled while the rst_n pin is
low as well (section 4). The change touches attn_sram, attn_query_buf,
attn_out_buf and attn_array; the tile's RTL is unchanged.

13 Known Risks
==============

The main risks of the plan and the answer to each are listed in the following
table.

================ ==============================================================
Risk             Description and answer
================ ==============================================================
Accumulator loop The loop repeats 256 times and must close in each instance
                 under the SLVT cap. Each PE is placed as a compact group, the
                 shift is decoded a stage early, the loop is held to about 60%
                 of the period in synthesis, and LVT is used first, with SLVT
                 only on loop cells. No multicycle path or retiming crosses the
                 loop, and flat timing reports its slack for each tile.
Fan-out of p     p and the shift reach 32 PEs a row across four tiles. One
                 register per tile hop and a local copy for each pair of PEs
                 keep each net within one tile.
Clock distance   The far tiles stand over 350 um from the clk pin. Two balanced
                 trunk trees with a balanced branch point pad the near tiles to
                 the far ones, and the tile tree is held to 250 ps.
Accept flag      The accept flag of the north entry spans the die width. The
                 data is captured without an enable, and the flag is registered
                 at the spine and buffered along the strip.
Group budget     The budget of section 3.7 leaves about 40 cycles. The fill and
                 drain rates follow the SRAM width, and the workload run checks
                 the bound on each landing.
SRAM views       Both SRAMs have a typical-only timing view. Their paths carry
                 the derate for such a view, and their figures are marked as
                 estimates.
================ ==============================================================
