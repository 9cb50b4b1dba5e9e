.. ===========================================================================
.. interface.rst : ports, transfers and registers of attn_array
.. ===========================================================================

==========================
Attention Array Interface
==========================

1 Ports
=======

Every port of ``attn_array`` is listed in the following table. All ports but
the ring's are timed on clk. Multi-bit elements are little-endian: element e
of a key or value row is ``key_data[8e+7:8e]``.

============== ===== ======= ======== ==================================================
Port           Dir   Width   Clock    Function
============== ===== ======= ======== ==================================================
clk            in    1                core clock, 1 GHz
rst_n          in    1       clk      synchronous reset, active low
key_valid      in    1       clk      key row offered
key_data       in    512     clk      64 E4M3 key elements
key_scale      in    6       clk      key scale exponent, two's complement
key_ready      out   1       clk      key row accepted when valid and ready
value_valid    in    1       clk      value row offered
value_data     in    512     clk      64 E4M3 value elements
value_scale    in    6       clk      value scale exponent
value_ready    out   1       clk      value row accepted when valid and ready
query_valid    in    1       clk      query beat offered
query_slot     in    3       clk      slot written by the beat
query_data     in    256     clk      four query words
query_scale    in    6       clk      query scale exponent of the slot
query_ready    out   1       clk      query beat accepted when valid and ready
out_valid      out   1       clk      output beat offered
out_data       out   256     clk      eight FP32 outputs, or the statistics
out_last       out   1       clk      statistics beat, last of the group
out_ready      in    1       clk      output beat taken when valid and ready
seq_start      in    1       clk      start a group
seq_slot       in    3       clk      query slot of the group
seq_keys       in    15      clk      number of keys of the group, minus one
seq_ready      out   1       clk      start accepted when seq_start and seq_ready
seq_done       out   1       clk      one-cycle pulse, the group's outputs are buffered
ring_clk       in    1                register ring clock, 100 MHz, asynchronous
ring_rst_n     in    1       ring_clk synchronous reset of the ring slice, active low
ring_id        in    7       ring_clk this core's ring address, static
ring_in_valid  in    1       ring_clk message from the previous slice
ring_in_write  in    1       ring_clk write (1) or read (0)
ring_in_resp   in    1       ring_clk message already answered
ring_in_id     in    7       ring_clk target slice
ring_in_addr   in    4       ring_clk register address
ring_in_data   in    32      ring_clk write data or read data
ring_out_*     out           ring_clk the same seven fields toward the next slice
scan_en        in    1       both     scan shift enable
scan_in        in    37      both     scan chain inputs
scan_out       out   37      both     scan chain outputs
============== ===== ======= ======== ==================================================

2 Transfers
===========

2.1 Handshake
-------------

Every stream transfers a beat in a cycle in which valid and ready are both
high at the rising edge of clk. The array's ready outputs come straight from
flip-flops, and ``out_valid`` is a flip-flop gated with the registered port
enable of section 5. ``out_valid`` stays high, with ``out_data`` and
``out_last`` unchanged, until the beat is taken. A source may raise or
drop valid in any cycle, and its data needs to be valid only in a cycle of
transfer.

2.2 Start and done
------------------

A group starts when ``seq_start`` and ``seq_ready`` are both high. The group
takes its queries from slot ``seq_slot`` and consumes exactly
``seq_keys + 1`` key rows and as many value rows. ``seq_ready`` is low from
the cycle after an accepted start and rises again in the cycle of the group's
``seq_done`` pulse. It is also low while the ring register CONTROL.HOLD is
in effect in the clk domain (section 4), and during and after reset as
section 5 gives. In every other cycle ``seq_ready`` is high. A ``seq_start`` that is
not accepted has no effect, and a source keeps it high until accepted.

2.3 Query load
--------------

A slot is loaded by eight beats in order. Beat b of a slot carries words
4b to 4b + 3 of the slot, word ``4b + i`` in ``query_data[64i+63:64i]``.
Each slot keeps its own beat counter, which advances with each accepted beat
and restarts after the eighth beat and on rst_n. Within word w, byte lane
``2r`` (bits ``16r+7:16r``) holds element w of query row r and lane
``2r + 1`` (bits ``16r+15:16r+8``) holds element ``63 - w``.

================= ========== ===============================
Word w of a slot  Byte lane  Element
================= ========== ===============================
0 to 31           2r         row r, element w
0 to 31           2r + 1     row r, element 63 - w
================= ========== ===============================

Every beat also writes ``query_scale`` as the slot's scale. A beat takes four
cycles to write, so ``query_ready`` is low for at least three cycles after
each accepted beat. ``query_ready`` is also low from the cycle after an
accepted start until the fill has read all 32 words.

2.4 Key and value streams
-------------------------

Key rows are accepted only while a group is in its streaming phase, after its
fill has reached every PE, until ``seq_keys + 1`` rows have been taken, and
only while the p FIFO can take every key in flight. Value rows are accepted
while the p FIFO holds an entry and until ``seq_keys + 1`` rows have been
taken. Key row i and value row i of a group belong together. ``key_ready``
stays low while 24 keys lead their values, so a source must not hold back
value row i until key rows beyond i + 23 are taken. Rows offered outside
these windows wait.

2.5 Output stream
-----------------

Each group sends 33 beats, in group order. Beats 0 to 31 carry the outputs:
beat k holds row ``k / 8``, elements ``8 (k mod 8)`` to ``8 (k mod 8) + 7``,
element ``8 (k mod 8) + i`` in ``out_data[32i+31:32i]``. Beat 32 carries the
statistics with ``out_last`` high. Its 64-bit lane r holds the statistics of
row r as follows.

============ =================================================
Bits of lane Field
============ =================================================
31:0         m, sign-extended to 32 bits
57:32        l, 26-bit unsigned, LSB 2^-9
62:58        zero
63           NaN flag of the row (section 2.8 of the plan)
============ =================================================

With ``out_ready`` high, the data beats of a group follow each other seven
cycles apart at best, and the statistics beat follows the last data beat two
cycles later. The drain of the next group writes the output SRAM for 128
cycles, in which the reads of a beat wait (section 3), so ``out_valid`` can
stay low for up to 134 cycles between two beats of a group.

3 Shared Resources
==================

Wherever requests can meet on one address or resource, the outcome is as
follows.

===================================== =================================================================
Requests                              Outcome
===================================== =================================================================
query load against the fill           the fill wins; a beat accepted in or before the cycle of the
                                      accepted start belongs to that group, and the fill starts once
                                      its words have landed; query_ready is low during the fill
load into the slot of a running group allowed once the fill has read the slot; the running group
                                      keeps the queries that it filled
load into a slot being filled         cannot occur, as query_ready is low during the fill
drain write against output read       the write wins, the read waits; the beat order is unchanged
drain of a group against a full half  the drain waits until the half's previous group has been sent
seq_start while a group runs          not accepted; seq_ready is low
seq_start in the first cycle after    not accepted; seq_ready is low until section 5 allows it
reset
ring write against its own read       messages are handled in ring order, one per ring_clk cycle
===================================== =================================================================

4 Register Ring
===============

The ring carries one message per ring_clk cycle with no flow control. The
slice registers every message and forwards it on ``ring_out_*`` one cycle
later. A message with ``valid`` high, ``resp`` low and ``id`` equal to
``ring_id`` is answered: a write updates the register and a read replaces
``data`` with the register's value, and both leave with ``resp`` high. A read
of an unused address returns zero, and a write to it or to a read-only
register changes nothing. Every other message passes unchanged.

============ ======== ======== ======= ====================================================
Address      Name     Access   Reset   Function
============ ======== ======== ======= ====================================================
0            CONTROL  RW       0       bit 0 HOLD: seq_ready is held low while set, bits
                                       31:1 read zero
1            STATUS   RO       0       bit 0 BUSY, from the cycle after an accepted start
                                       to the cycle before its seq_done, bit 1
                                       OUT_PENDING, bit 2 HELD (from release 1.1, section
                                       4.1), bit 3 STALL (from release 1.4, section 4.2),
                                       bit 4 + r NaN flag of row r of the last group done,
                                       bits 31:8 read zero
2            GROUPS   RO       0       groups done since rst_n, wraps at 2^32
3            CYCLES   RO       0       the cycle of seq_done less the cycle of the
                                       accepted start, for the last group done
4            SCRATCH  RW       0       no effect on the array
============ ======== ======== ======= ====================================================

STATUS, GROUPS and CYCLES live in the clk domain and reach the ring slice as a
snapshot through a four-phase handshake, renewed at least every 6 ring_clk
cycles plus 6 clk cycles. Outside the resets, a read returns the values that
the registers held at a clk edge at most 9 ring_clk cycles plus 6 clk cycles
before the ring_clk edge that answers it, which is 96 ns with the clocks of
section 1. The three registers of one snapshot are copied together, so reads
of them in any order return values of one snapshot or of later ones, and a
read never returns an older snapshot than an earlier read did. At the end of
a group OUT_PENDING rises one cycle before BUSY falls, so one snapshot may
show both bits set. CONTROL crosses the other way in the same manner. A write takes effect in the
clk domain at most 6 ring_clk cycles plus 9 clk cycles after the ring_clk edge
that answers it, and ``seq_ready`` follows one clk cycle later.

4.1 STATUS.HELD
---------------

HELD is STATUS bit 2, read-only, from release 1.1. Release 1.0 reads bit 2 as
zero. HELD tells firmware when a hold has taken effect: after it writes
CONTROL.HOLD = 1 it polls STATUS until HELD reads 1, and then knows that no
group runs and that none will start until a write that clears HOLD, or a
ring_rst_n, takes effect. OUT_PENDING stays a bit of its own: output beats of
the last group may still wait while HELD reads 1.

Definition. In the clk domain the snapshot of STATUS takes, beside BUSY, the
condition ``hold & hold_after_reset & ~busy & ~seq_ready``: HOLD has reached
the sequencer, no group runs, and ``seq_ready`` is low. ``hold_after_reset``
is ``hold`` one cycle later and is 0 in the first cycle after the spine's
reset, so the first snapshot after rst_n shows the reset value of STATUS.
``seq_ready`` is a flip-flop whose next value is low while HOLD is in effect,
so once it reads low under HOLD no start can be accepted until HOLD clears in
the clk domain. A read of STATUS returns HELD = 1 only when all of the
following hold at the ring slice:

* CONTROL.HOLD reads 1;
* the STATUS copy has the condition above at 1;
* that copy comes from a snapshot that the clk domain loaded after it had
  taken the present value of CONTROL.HOLD.

The last point is tracked in the ring slice by three flags that only a write
to CONTROL and ring_rst_n clear, together with the copy of HELD, and that
rst_n leaves as they are: the next control transfer loads the present HOLD,
the clk side takes it and acknowledges, and then two snapshots are copied.
The first may have been loaded before the acknowledge, so it copies HELD as
0. The second, and every later one, was loaded after the clk side saw the
first one's acknowledge, so after HOLD had reached the sequencer, and copies
HELD as loaded. A STATUS copy from before a write is never read as HELD = 1
after it, also when HOLD is cleared and set again before the copy is
renewed. In the same read HELD = 1 comes with BUSY = 0.

Latency. Counted from the ring_clk edge at which the write of
CONTROL.HOLD = 1 is answered, with the clocks of section 1 and while HOLD
stays set:

===================================== =============================================
Case                                  HELD reads 1 from
===================================== =============================================
no group running                      at most 22 ring_clk cycles plus 22 clk cycles
                                      after the write (242 ns)
a group running when HOLD reaches     at most the later of the bound above and 10
the sequencer, also one accepted      ring_clk cycles plus 7 clk cycles after that
after the write or in the race below  group's ``seq_done``
===================================== =============================================

Race. When HOLD reaches the sequencer in the cycle in which ``seq_start`` and
``seq_ready`` are both high, the start is accepted and the group runs: the
condition reads 0 in that cycle, since ``seq_ready`` is high, and then
BUSY is 1. HELD never reads 1 while a group that started after the write is
running; it reads 1 after that group's ``seq_done`` as the table gives.

While HOLD is clear. The write that clears CONTROL.HOLD also clears the
copy of HELD, so HELD reads 0 in every read answered after it, although the
clk domain takes the clear up to 6 ring_clk cycles plus 9 clk cycles later
(section 4).

Resets. With HOLD set:

=========================== ==========================================================
Reset                       HELD
=========================== ==========================================================
rst_n alone                 During the reset, STATUS keeps its last snapshot, or takes
                            one loaded in the first two cycles of rst_n low. A HELD = 1
                            read during the reset is true: no start is accepted while
                            rst_n is low, and rst_n alone keeps HOLD in the clk domain.
                            Control transfers go on during the reset, and a HOLD = 1
                            written at least 6 ring_clk cycles plus 3 clk cycles before
                            rst_n is sampled high keeps ``seq_ready`` low after it. The
                            first snapshot after the reset shows the reset value of
                            STATUS (HELD = 0). HELD then reads 1 at most 10 ring_clk
                            cycles plus 8 clk cycles after rst_n is sampled high. This
                            bound holds for a HOLD written at least 8 ring_clk cycles
                            plus 7 clk cycles before rst_n is sampled high, also while
                            rst_n is low. After a later write, HELD reads 1 within the
                            bounds of the latency table, counted from the write.
ring_rst_n alone            CONTROL.HOLD and the STATUS copy clear, so HELD reads 0 from
                            the first message answered after the reset. The clk domain
                            takes HOLD = 0 after the next transfer and accepts starts
                            again. Firmware sets HOLD again and polls as after any write.
both                        As ring_rst_n alone, and HOLD clears in the clk domain while
                            both resets are active, so the clk domain starts with HOLD
                            clear, also after power-up and after a scan shift.
=========================== ==========================================================

A ring message in the first ring_clk cycle after ring_rst_n rises is dropped
(section 5), and a ``seq_start`` in the first clk cycle after rst_n rises is
not accepted (section 3).

4.2 STATUS.STALL
----------------

STALL is STATUS bit 3, read-only, from release 1.4. Releases up to 1.3 read
bit 3 as zero. STALL tells a group that had to wait for its key or value
stream from one that never did. It is a flag in the clk domain, taken into
the STATUS snapshot like BUSY, so it crosses to the ring slice with the rest
of the snapshot and adds no crossing of its own.

Definition. Cycle n is the clk cycle that ends with rising edge n, and a
signal's value in cycle n is its value sampled at edge n. The flag's value in
cycle n + 1 is given in the following table, first matching row first.

=========================================================== ==============
Condition in cycle n                                        Flag in n + 1
=========================================================== ==============
rst_n low in cycle n - 2 (the sequencer's reset, which      0
reaches it two cycles after the pin)
``seq_start`` and ``seq_ready`` high (an accepted start)    0
``key_ready`` high and ``key_valid`` low, or                1
``value_ready`` high and ``value_valid`` low
otherwise                                                   as in cycle n
=========================================================== ==============

The ready outputs are high only while a group streams, so the flag sets only
in cycles of a group. While a group runs, the flag says whether the group has
waited so far. After the group's ``seq_done`` it keeps the group's result
until the next accepted start, which clears it for the next group. The flag
is 0 after rst_n.

A snapshot loaded at edge n takes the flag's value in cycle n, as it takes
BUSY. A read of STATUS returns STALL and BUSY of one snapshot, with the age
of section 4 (at most 96 ns with the clocks of section 1). No snapshot loads
while the sequencer is in reset, so during rst_n a read returns the last
snapshot before it (section 4.1), and the first copy after ring_rst_n may be
older than that.

Edge cases. The cases at the edges of the definition read as follows.

=================================== ============================================================
Case                                STALL
=================================== ============================================================
start in the cycle after            The flag keeps the finished group's value in the cycles of
``seq_done``                        ``seq_done`` and of the start, and is 0 from the cycle after
                                    the start. ``seq_ready`` is already high in the cycle of
                                    ``seq_done``, so a start may also be accepted there.
stall in the last key's cycle       ``key_ready`` high for the last key with ``key_valid`` low sets
                                    the flag. Once the last key is taken, ``key_ready`` is low
                                    and no key-side stall can follow; the value side can still
                                    set the flag until its last row is taken.
stall in the cycle of the accepted  Cannot occur: ``key_ready`` and ``value_ready`` are low in
start                               every cycle in which ``seq_ready`` is high. Should both
                                    terms meet, the clear wins.
rst_n low in mid-group, from        A stall in cycle r still sets the flag, since the ready
cycle r                             outputs may be high in cycle r and are low from cycle r + 1.
                                    The flag is 0 from cycle r + 3, and stays 0 until a stall of a
                                    group started after the reset. A snapshot loaded at edge r or
                                    r + 1 may carry the abandoned group's 1, as section 4.1 gives
                                    for the snapshot during rst_n, and the first snapshot loaded
                                    after the reset reads 0.
ring_rst_n alone                    The STATUS copy clears, so STALL reads 0 from the first
                                    message answered after the reset until the next snapshot is
                                    copied. The flag in the clk domain is unchanged, and the next
                                    copy shows it.
snapshot loaded in the cycle in     The snapshot takes the flag before the set, so it reads the
which the flag sets                 old value, and the next snapshot reads 1 unless rst_n clears
                                    the flag first.
=================================== ============================================================

5 Resets
========

Both resets are synchronous and active low, and either may be asserted alone.

=========== ================= =================================================================
Reset       Minimum length    Effect
=========== ================= =================================================================
rst_n       64 clk cycles and abandons the group in progress and any unsent output, empties the
            6 ring_clk cycles p FIFO, restarts every slot's beat counter and clears its scale;
                              the SRAM contents are kept; the ring slice keeps its registers
                              and HOLD stays in effect in the clk domain, and STATUS, GROUPS
                              and CYCLES show the reset values after the next snapshot
ring_rst_n  8 ring_clk cycles clears CONTROL, SCRATCH and the copies of STATUS, GROUPS and
                              CYCLES, which read 0 until the next snapshot, where the order of
                              snapshots starts again; drops any message in the slice; the clk
                              domain keeps running and sees HOLD clear after the next transfer
=========== ================= =================================================================

rst_n reaches the farthest register through a pipeline of four registers.
It also resets the clk side of the STATUS snapshot handshake, whose request
falls two clk cycles after rst_n is first sampled low. The ring side may still
copy the snapshot at the next two ring_clk edges and drops its acknowledge by
the third. The clk side must stay in reset until then, or it could load a new
snapshot under a copy in flight, or take the old acknowledge for its next
request. The 6 ring_clk cycles cover these three with margin. With the clocks
of section 1, 64 clk cycles (64 ns) cover the 6 ring_clk cycles (60 ns), and
a slower ring_clk needs the longer reset. The CONTROL handshake is not reset
by rst_n. ring_rst_n needs two ring_clk cycles for its own register and one
more for the clk side of the CONTROL handshake, which takes it through a
two-flop synchronizer.

No port accepts a transfer while the logic behind it is in reset. The ready
outputs (key_ready, value_ready, query_ready, seq_ready), out_valid and
seq_done come from flip-flops that sample rst_n at the pin (out_valid
through one gate). They are low from
the second cycle in which rst_n is low until the eighth cycle in which it is
sampled high, inclusive. A transfer made in the first cycle of rst_n low
completes at the port and is then discarded by the reset, which reaches the
logic behind the port one cycle later. A query beat accepted before that
cycle is written in full. ring_rst_n is registered at its pin in the same
way, so a message that arrives in the first ring_clk cycle of ring_rst_n low
is still answered and forwarded as usual. Messages that arrive from the
second cycle of ring_rst_n low through the first cycle after it are dropped,
and ``ring_out_valid`` is low from the third cycle of ring_rst_n low through
the second cycle after it.
