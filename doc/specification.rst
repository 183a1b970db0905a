=======================================================
Kelpfish-BHS beam-hopping subband switch: specification
=======================================================

1 Design
========

Kelpfish-BHS switches subband samples between five input and five output
ports of a small-satellite payload processor. Four inputs come from the
channelizer on the north edge and four outputs go to the combiner on the south
edge. The fifth port of each kind runs to the sister chip through the link PHY
macro on the east edge. Every port carries one complex sample per cycle at
140 MHz, time-multiplexed over eight subbands, in step on all ports and
without backpressure.

Each output port picks, for each output subband, any input port and subband
from a broadcast bus, buffers one frame slot in a ping-pong SRAM pair, reads
it back in output order and equalizes it with a symmetric FIR (the PHY output
is not filtered). At a beam hop a new route map from the dwell schedule takes
effect on all five outputs in the same slot, and rerouted subbands start a new
filter history and are muted for the guard time.

The block is built in IHP SG13G2 in two levels, which are listed below.

=========  ==============  ==========================  =================================================
Level      Module          Instances                   Contents
=========  ==============  ==========================  =================================================
Partition  ``bhs_port``    ``u_port0`` .. ``u_port3``  bus capture, route, slot buffer (2 x 256x32), FIR
Top        ``bhs_top``     1                           input stage, bus, PHY paths and PHY slot buffer
                                                       (2 x 256x32), hop sequencer and dwell schedule
                                                       (2 x 256x64), APB4 registers, PHY ``u_phy``
=========  ==============  ==========================  =================================================

The four partitions share one netlist, one layout and one set of views. The
twelve SRAMs are ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (eight in the partitions,
two in the PHY slot buffer) and ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (the dwell
schedule). The FIR tap count ``TAPS`` (odd, 3 or 5, default 5) is a parameter
of ``bhs_port`` and ``bhs_fir``. The partitions are numbered from west to
east. Ports, pins and registers are given in the interface document.

The requirements estimate about 17,000 cells for each partition and 13,000
for the top, about 81,000 in all. The measured size is smaller, as the table
below gives for the layouts with scan flops, clock trees and repair buffers,
fill and tap cells apart.

=========  ===========  ===============
Level      Estimate     Placed cells
=========  ===========  ===============
Partition  17,000       about 11,300
Top        13,000       about 15,700
Block      81,000       about 61,000
=========  ===========  ===============

The FIR tap count moves the size most, but ``TAPS`` stays at 5, because the
route latency is L = 271 + 8 x (TAPS - 1)/2 cycles (section 3), and TAPS = 7
gives 295 cycles against the limit of 288. No cell is added to reach the
estimate.

2 Sample format
===============

Every 28-bit sample port and bits [27:0] of every link word carry the fields
below.

=======  ===========================================================
Bits     Field
=======  ===========================================================
[11:0]   I, two's complement
[23:12]  Q, two's complement
[26:24]  subband index, 0 to 7
[27]     slot start, high on subband 0 of sample 0 of a slot
=======  ===========================================================

A slot is 32 samples of each of the 8 subbands, that is 256 cycles, and the
subband of a word is its cycle number mod 8. A link word adds a check in bits
[31:28], computed from the sample bits d[27:0] as
d[3:0] ^ d[7:4] ^ d[11:8] ^ d[15:12] ^ d[19:16] ^ d[23:20] ^ d[27:24] ^ 4'hA.

Cycle n at an input pin means the word launched by the upstream register at
clock edge n. A register at n + k loads that word at edge n + k, and an output
word at cycle m is launched by the output register at edge m. Latency is m - n.

3 Pipeline and latency
======================

Every route, on chip or through the PHY, passes the same stages, so the
latency L is the same on every route. The north ports are delayed to meet the
PHY receive path, whose phase p (0 <= p < 1) is unknown, at the bus launch
register, as shown below.

=======  ==================================  ===============================================
Edge     North port (``bhs_in_stage``)       PHY receive (``bhs_phy_rx``)
=======  ==================================  ===============================================
n + 1    pin register                        capture register, ``rx_clk`` edge n + 1 + p
n + 2    delay 1                             FIFO entry and Gray write pointer, edge n + 2 + p
n + 3    delay 2                             write pointer synchronizer stage 1 (``clk``)
n + 4    delay 3                             write pointer synchronizer stage 2 (``clk``)
=======  ==================================  ===============================================

From the bus launch register on, every route has the stages listed below.

=========  =================================================================
Edge       Stage
=========  =================================================================
n + 5      bus launch register (``bhs_bus``)
n + 6      bus capture register at the destination
n + 7      route stage 1, lookup and 5:1 select
n + 8      route stage 2, SRAM write pin registers
n + 9      SRAM write
n + 264    read pin registers for the same slot position one slot later
n + 265    SRAM read
n + 266    read data register at the SRAM pins, mute applied after it
n + 267    FIR delay-line input x0
n + 283    sample at the centre tap, x0 + 8 x (TAPS - 1)/2 = 16 cycles later
n + 284    pre-add and tag register
n + 285    multiply stage 1
n + 286    multiply stage 2
n + 287    round, saturate and guard mute into the output register
=========  =================================================================

The budget is therefore D_in 5 + capture 1 + route 2 + slot 256 + read 2 +
FIR 5 + centre tap 16 = 287 cycles, against the limit of 288. In general
L = 271 + 8 x (TAPS - 1)/2, which gives 279 cycles for TAPS = 3. TAPS = 7 puts
the centre tap 24 cycles down the delay line and gives L = 295, so it cannot
meet the limit although the requirements accept it.

D_in cannot be 4. A receive word is written into the FIFO at n + 2 + p, and
its write pointer needs two ``clk`` synchronizer stages before the read side
may trust it, so edge n + 5 is the first at which the word can be launched.
The FIFO entry read at n + 5 was written at least two full cycles earlier.

From release 3.0 the three north delays are a ring of three words for each
port behind the ungated pin register. A 2-bit index counts 0, 1, 2 from a core
reset. In every cycle the word under the index is read through the select,
since it holds the pin word of three cycles before, and takes the current pin
word at the next edge. Each index has one clock gate for its words of the four
ports, opened when the index points at it. The output equals delay 3 of the
table in every cycle.

The PHY transmit path (``bhs_phy_tx``) delays the slot buffer output by 21
cycles in all, the same as the FIR, and its last register drives the
``u_phy`` ``tx_data`` pins at n + 287. The PHY routes are measured at the
macro pins. A sample of input subband s that enters at cycle n and goes to
output subband o leaves at cycle n + L + o - s.

4 Broadcast bus and slot timing
===============================

``bhs_bus`` launches the bus to every destination from one register. Its 125
bits are ``bus_data[119:0]`` (I and Q of port p in bits [24p+23:24p], the PHY
as port 4), ``bus_sb[2:0]``, ``bus_sos`` and ``bus_hop``.

The slot timing comes from an 8-bit slot counter. When the reference port's
word reaching the launch register has slot start set, the launched count is 0,
otherwise it is the previous count plus 1 mod 256. ``bus_sb`` is count[2:0] and
``bus_sos`` is high where the count is 0. ``SLOT_REF`` names the reference
port (port 0 after reset, values 5 to 7 act as 0). The counter resets to 0 and
runs freely from the core reset until the reference port's first slot start.

Each port's own flags (slot start and subband index) are compared with the
launched count from the first reference slot start after the core reset on.
A mismatch sets that port's sticky bit in ``PORT_STATUS``. For port 4 only
words that reach the bus are compared. ``bus_hop`` is high exactly with the
bus word that has count 0 of a hop's target slot. While the core is in reset
the bus is all zero.

5 PHY receive and transmit paths
================================

``bhs_phy_rx`` captures ``rx_data`` on ``rx_clk`` into a 16-entry FIFO with a
Gray-coded write pointer. Unlocked, the read pointer follows the synchronized
write pointer one entry behind, which brings the word of pin cycle n to the
launch register at n + 5 for any phase p. The path locks at a launch of count
0 when the word read has slot start and good check bits, and from then on the
read pointer counts by itself.

Every word read sets the receive status, locked or not, from the first
reference slot start after a core reset on, like the port flags. A word with
bad check bits sets the check-error status. A word with good check bits whose
slot-start flag disagrees with the count (high exactly where the count
launches 0) sets the out-of-step status. A locked path drops the lock at
either word, which then reaches the bus as zero I and Q like every word read
while unlocked. The path locks again at the next count-0 launch that meets the
lock rule. Only the phase of ``rx_clk`` is absorbed, so a stream offset by
whole cycles never locks and sets the out-of-step status. Bringing the two
chips' slot timing into step is a system condition of the integration notes.

``bhs_phy_tx`` takes the PHY destination's slot buffer output, sets I and Q to
zero where the guard flag is set, adds the check bits and registers the link
word at ``tx_data``. During a core reset ``tx_data`` is zero.

From release 3.0 the transmit delay is a ring of 20 words with a 5-bit write
index that counts 0 to 19 from a core reset. In every cycle the word under the
index, written 20 cycles before, is read into ``tx_data`` and takes the new
muted word at the same edge. Each word sits behind its own clock gate, opened
when the index points at it. ``tx_data`` stays an ungated register. Each
receive FIFO entry sits behind a clock gate on ``rx_clk`` that opens when the
write pointer points at it, so an entry is clocked once in 16 cycles.

5.1 Lock-lost status
--------------------

From release 2.1 ``PORT_STATUS[9]`` records every loss of lock between core
resets, which the live lock bit ``PORT_STATUS[8]`` (``u_phy_rx.locked``, on
``clk``) does not keep. ``u_regs.lock_seen`` holds the lock bit of the cycle
before, and ``u_regs.lock_lost`` is set at the edge where ``lock_seen`` is 1
and the lock bit is 0. The edges are listed below, counted from the edge f at
which the lock bit falls from 1 to 0.

=======  ==================================================================
Edge     Event
=======  ==================================================================
f        lock bit falls, ``PORT_STATUS[8]`` reads 0 from here on
f + 1    ``u_regs.lock_lost`` set, ``PORT_STATUS[9]`` reads 1 from here on
=======  ==================================================================

A ``PORT_STATUS`` read takes its bits in the core cycle in which the handshake
executes it. A read executed in the cycle from edge f to edge f + 1 returns
bit 8 as 0 and bit 9 still as 0, and a read executed from edge f + 1 on
returns bit 9 as 1. A lock bit that is low for a single cycle is caught as
well.

6 Routing
=========

Every destination (four partitions and the PHY destination in the top) holds
an active and a pending route map of eight entries. Entry o names the source
of output subband o, with the source port in [5:3] and the source subband in
[2:0]. An entry is routed when its port is 0 to 4 and unrouted for 5 to 7.
A partition has no pin that tells its index, so every destination resets both
maps to all unrouted (entry o = {3'd7, o}), and every output is muted until
the first hop. ``map_load`` high for one cycle writes ``map_entry`` into
pending entry ``map_index``. A load captured by the bus capture register
together with the ``bus_hop`` word, or later, writes the next hop's pending
map, and one captured earlier writes this hop's.

In each cycle the bus brings input subband s. Output subband o is valid when
it is routed and no lower routed o' has the same source subband. When some
valid o has source subband s, the sample of its source port is written to
address 8k + o of the bank being written, where k is the sample index in the
slot. Two routed entries with the same source subband form a collision. The
lowest of them is written, the others are muted, and a sticky collision bit is
set in every cycle in which the active map holds a collision. Unrouted entries
take no part in the lookup or the collision check.

When the captured bus word has both ``bus_sos`` and ``bus_hop`` high, the
active map takes the pending map, and the first word of that slot already
uses the new map. Output subband o is rerouted when its effective source
changes. The effective source is the pair (port, subband) where the entry is
valid and none where it is unrouted or loses a collision, so an entry that
wins or loses a collision at the hop is rerouted although it is unchanged. The
epoch bit of every rerouted o toggles, and the guard applies to it in this
slot.

7 Slot buffer
=============

``bhs_slot_buffer`` holds two ``bhs_sram_256x32`` banks. During each slot one
bank is written and the other is read at address r, the slot position 0 to
255, and the read and write slot boundaries coincide at the SRAM pins. SRAM
word bits [23:0] hold I and Q and bits [31:24] are zero.

For each slot the write side records valid[7:0], epoch[7:0], rerouted[7:0] and
the guard value at the slot's first word. At the slot boundary these records
pass to the read side with the bank. Each word read leaves the buffer with
the fields below.

==============  ==============================================================
Field           Value
==============  ==============================================================
I, Q            from the SRAM, or zero when muted
subband         r mod 8 (o below)
slot start      r = 0
mute            not valid_read[o]
epoch           epoch_read[o]
guard flag      rerouted_read[o] and k < min(guard, 32), k = r div 8
==============  ==============================================================

After a core reset valid_read is zero for the first read slot. The first write
slot after the reset is partial and is never valid, so valid_read stays zero
until a slot has been written whole. The write bank resets to bank 0 and
switches at every slot start, so the first slot that starts after a core reset
is written into bank 1.

8 FIR
=====

``bhs_fir`` (partitions only) shifts a delay line x[0] .. x[8 x (TAPS - 1)] of
{I, Q, epoch, guard flag, subband, slot start} every cycle. The taps are
x[8j], 8 cycles apart, so each tap holds a sample of the same subband, and
x[0] is the newest. The centre is c = x[8 x (TAPS - 1)/2].

From release 3.0 the line behind x[0] is held in eight banks of TAPS - 1
words. A free-running 3-bit phase counter, reset to 0 with the core, opens
the clock gates of bank ph in the cycle in which it reads ph, and that bank
then shifts (word 1 takes x[0], word k takes word k - 1). Tap j >= 1 reads
word j of bank ph through an 8:1 select, which holds x[0] of 8j cycles
before, so every tap, epoch tag and centre flag equals that of the shifted
line in every cycle, and reads zero before it has been written after a
reset. The bank is chosen by the phase and never by the subband field,
because a slot reference change in traffic can make that field skip values.
Each word keeps its epoch tag, and the subband, slot start and guard flag
are kept in words 1 .. NCOEF - 1 only. Each bank sits behind one clock
gate.

A tap whose epoch differs from the centre's reads zero, so a reroute never
mixes samples of the old and new sources, and the old source's last samples
still leave through the filter. Hops are at least 32 samples apart and the
taps span 4, so one epoch bit cannot alias.

The coefficients c[o][j], j = 0 .. NCOEF - 1 with NCOEF = (TAPS + 1)/2, are
12-bit two's complement with 10 fraction bits (unity is 0x400). j = NCOEF - 1
is the centre and j = 0 the outermost pair. After reset the centre is 0x400
and the others are 0, which passes samples through. The set used is that of
the centre's subband. For TAPS = 5, for I and Q alike:

* acc = c0 x (x0 + x32) + c1 x (x8 + x24) + c2 x x16, with 13-bit pre-adds
  and full-precision products and sum
* y = sat12((acc + 511 + acc[10]) >>> 10), rounding to nearest with ties to
  even and saturating to -2048 .. 2047

For TAPS = 3, acc = c0 x (x0 + x16) + c1 x x8. Where the centre's guard flag
is set, the output I and Q are zero. The output subband and slot start are the
centre's.

A tie is a sum whose ten dropped bits acc[9:0] equal 10'h200, exactly half an
LSB above a 12-bit value. It goes to the even one of its two neighbours, and
every other sum rounds to the nearer one. Release 1.0 computed
y = sat12((acc + 512) >>> 10), which sent every tie up and so gave the output
a small positive bias. The accumulator keeps bits 9 and up only, as in
release 1.0, and a flag registered beside it from the sum stage marks
acc[8:0] = 0, which with acc[9] set makes a tie. The table below works ties
and two other sums in output LSBs (acc / 1024).

==========  ======  ===========  ===========================================
acc / 1024  y       Release 1.0  Case
==========  ======  ===========  ===========================================
2.5         2       3            tie, even neighbour below
3.5         4       4            tie, even neighbour above
-2.5        -2      -2           tie, even neighbour above
-3.5        -4      -3           tie, even neighbour below
2046.5      2046    2047         tie below the upper limit
2047.5      2047    2047         tie, 2048 saturates to 2047
-2047.5     -2048   -2047        tie, even neighbour is the lower limit
-2048.5     -2048   -2048        tie, -2049 is odd and out of range
-2049.5     -2048   -2048        tie, -2050 saturates to -2048
2.75        3       3            no tie
-2.25       -2      -2           no tie
==========  ======  ===========  ===========================================

8.1 Saturation status
---------------------

From release 2.1 every partition records a saturated output in
``STATUS[1]``. A word counts when the rounding stage saturates its I or its
Q part, in any subband, and the centre's guard flag is clear. A part
saturates when its value after rounding, before the limit, lies outside
-2048 .. 2047. In the table above the ties at 2047.5 (rounded to 2048) and
-2049.5 (rounded to -2050) count, and those at -2047.5 and -2048.5, which
both round to -2048, do not. Words muted at the slot buffer enter the FIR as
zero, so the guard is the only exclusion.

The decision of both lanes is registered in ``u_fir.out_saturated`` at the
edge that loads the word into ``out_data``, and it sets
``u_cfg.saturated_sticky`` at the next edge. The edges are listed below,
counted from the edge that puts the saturated word on ``out_data`` (edge 0,
which is n + 287 in section 3).

======  ======================================================================
Edge    Event
======  ======================================================================
0       saturated word loaded into ``out_data``, ``u_fir.out_saturated`` set
1       ``u_cfg.saturated_sticky`` set, ``STATUS[1]`` reads 1 from here on
2       ``cfg_rdata`` loaded by the earliest read that returns the bit
3       the top samples that ``cfg_rdata``
======  ======================================================================

The earliest partition read that returns the bit is one captured at the
partition pins at edge 1, which the top launched at edge 0 (t = 0 in the
interface document's access timing). A read captured at edge 0 or before
loads ``cfg_rdata`` from the value ahead of edge 1 and does not see this
word. An APB read of ``STATUS`` returns what the top samples at t + 3.

9 Muting and guard
==================

A muted word carries zero I and Q with valid subband and slot-start fields.
Unrouted subbands, collision losers and the slots around a core reset are
muted at the slot buffer read, which both levels share. The guard mute covers
samples k < min(guard, 32) of a rerouted subband in the hop slot. It is
applied where the sample leaves the FIR or ``bhs_phy_tx``, aligned with the
centre tap, because a mute at the filter input would let the newer taps leak
into the guarded outputs. The guard register of a destination stores 0 to 63,
values above 32 act as 32, and it resets to 0. Each write slot takes the
value held just before edge n + 7 of its first word (route stage 1 in
section 3), so a write that takes effect at that edge applies from the next
slot. Port 4 words are zero on the bus while the receive path is unlocked.

10 Beam hops
============

``hop_strobe`` is registered at its pin. A rise seen at pin cycle T is aligned
by the same four register stages as the north ports, so it meets the word of
pin cycle T at the launch register, and its slot position q is the count
launched with that word. A rise at pin cycle T is accepted at ``clk`` edge
T + 6. The target slot is chosen as below.

===============  ================================  =====================================
q                Target slot                       Target start after the strobe (pins)
===============  ================================  =====================================
1 .. 192         next count-0 launch               256 - q, 64 .. 255 cycles
0, 193 .. 255    the count-0 launch after that     512 - q (256 for q = 0), 256 .. 319
===============  ================================  =====================================

The target slot is thus the first to start at least 64 cycles after the
strobe, 64 to 319 cycles after it at the pins. ``bus_hop`` is launched with
its count-0 word, every destination swaps on that slot, and the new map
appears at all five outputs in the same cycle, L cycles after the target
slot's start.

The table holds while the count runs on. The count realigns at a new
``SLOT_REF`` reference's next slot start and at the reference port's first
slot start after a core reset, and a count 0 can then come sooner than the
table says. The sequencer therefore counts the 64 cycles itself: a hop is
armed once 64 cycles have passed since the launch of its strobe's word and
its map load has ended, and ``bus_hop`` goes with the first count-0 word
launched while it is armed. A count 0 that a realignment brings earlier is
passed over, and the hop applies whole at the next one. For an accepted
strobe the sequencer does the steps below.

1. At the acceptance, if a bank swap is pending, the dwell banks swap and the
   dwell pointer goes to 0. The hop records the active bank and the pointer
   ptr, and ptr becomes ptr + 1, or 0 where ptr + 1 reaches or passes the
   effective dwell count.
2. When its load may start, it reads the four words at address 4 x ptr + w
   (w = 0 .. 3) of the recorded bank.
3. It loads the pending maps over 8 cycles, with ``map_index`` 0 to 7 and
   ``map_load`` high. Destination d (4 for the PHY) receives entry 8d +
   ``map_index``.

Entry i (0 to 39) of a dwell sits in word i div 10, bits
[6(i mod 10) + 5 : 6(i mod 10)], and bits [63:60] are unused. The dwell count
is stored in 7 bits, its effective value is the stored value clamped to 1 ..
64, and it resets to 64. The dwell pointer and the active bank reset to 0.

A hop is pending from its acceptance until its ``bus_hop`` launch. One further
strobe is held while a hop is pending. At the pending hop's ``bus_hop`` launch
the held hop becomes pending, and its dwell read and map load start no earlier
than 4 cycles later, after every destination has swapped. Its map load ends in
time for a count-0 launch 20 or more cycles after that ``bus_hop`` launch, and
a count 0 that a realignment brings 1 to 19 cycles after it is passed over. A
strobe whose target slot, judged from the count at its acceptance, equals that
of the pending or the held hop is ignored and counted in ``IGNORED_COUNT`` (16
bits, saturating). A held hop counts its 64 cycles from its own strobe and is
armed only after its load, so where a realignment brings the two targets into
one slot, the held hop applies at the count 0 after the pending one. A third
target is impossible: a pending hop's target lies at most one slot ahead of a
new strobe, and a held hop takes the slot after it, so a third strobe always
names one of the two and is ignored.

Software writes the shadow dwell bank over APB and requests a swap. The swap
is taken by the next accepted strobe, held or not, whose hop reads dwell 0 of
the new active bank. Sequencer reads have priority on the dwell SRAMs, and an
APB access to either bank waits while they run.

11 Clocking and resets
======================

The clocks are listed below. Setup uncertainty is 210 ps and hold uncertainty
50 ps on every clock.

==========  ======================  =====================================  ==================
Clock       Source                  Functional mode                        Shift mode
==========  ======================  =====================================  ==================
``clk``     west pin                7.14 ns                                40 ns
``pclk``    west pin                20 ns, asynchronous                    40 ns
``rx_clk``  pin ``u_phy/rx_clk``    7.14 ns, frequency-locked, any phase   ``clk`` by the mux
==========  ======================  =====================================  ==================

The receive domain clock is ``bhs_clock_mux`` (``rx_clk``, ``clk``,
``test_mode``), and ``test_mode`` selects ``clk``. ``tx_clk`` is a leaf of
``clk``. The crossings are the receive FIFO, the register access handshake and
the reset synchronizers. Every crossing path is bounded by a maximum delay of
7.14 ns with its hold check removed.

Each clock domain has its own reset, asserted asynchronously and released
through ``bhs_reset_sync``, which passes its reset pin straight through while
``test_mode`` is high. The domains and the effect of a reset of each are given
below.

=======  =========================  =================================================================
Domain   Reset                      Effect of its reset alone
=======  =========================  =================================================================
core     ``rst_n`` through ``clk``  bus, outputs and ``tx_data`` zero, inputs and strobe ignored,
                                    registers, maps, hops and banks at reset values, SRAMs kept
receive  ``rst_n`` through the      FIFO cleared, path unlocked until it locks again
         receive clock
APB      ``presetn`` through        APB interface idle, core switching on with its configuration
         ``pclk``
=======  =========================  =================================================================

The core and receive resets come from one pin and are released by their own
synchronizers. The partitions use the top's synchronized core reset directly.
Where a reset pin rises between two edges of its domain's clock, the domain's
registers first leave their reset values at the third rising edge after the
rise, and at the first while ``test_mode`` is high. A reset asserted with no
clock edge inside it still sets every register of its domain that has a reset
value, those with a synchronous reset at the two edges for which the
synchronizer holds the reset after the pin rises.

The SRAM pins change only at ``clk`` edges. Their registers have no
asynchronous reset: the memory and write enables clear synchronously in a core
reset, and address, data and mask have no reset. The registers that decide the
pins have a synchronous reset or none (the sequencer's dwell read request and
address, the active bank, the dwell request of the register access, the dwell
arbiter's busy flag and each route's write stage). A core reset that falls just
before an edge therefore lets an access launched at that edge go whole or stops
it, and from the next edge the SRAMs are idle. A write launched before the
reset may complete at the first edge after it, and otherwise a core reset
writes nothing into the slot buffer SRAMs, so a slot cut short after a reset
reads, at the positions it did not write, the words written before it. The
read address of the slot buffer bank that is not written keeps its
asynchronous reset, since a read changes no contents.

The register access handshake keeps its held fields, its read data and its
error flag without reset, clears its request only while both resets are
asserted, and flushes after every core reset, so an access cut off by a core
reset is never executed afterwards, and a read whose acknowledge was already
on its way to ``pclk`` returns the value read before the reset. The APB side's
access state and its two synchronizers reset synchronously, so the start of an
access, which loads the held fields, changes only at ``pclk`` edges, and the
request sets only while the APB reset is high. An APB reset that falls just
before an edge then lets that access start whole or not at all. The project's
reset crossing check (section 15) holds the RTL to these rules. This holds
where each low pulse of ``rst_n`` lasts longer than one ``pclk`` period with
``pclk`` running. A shorter pulse can make the handshake acknowledge one
request twice, and the next dwell access then ends with an error but is still
executed (``runs/mutant-proofs.rst`` section 6.1), so the integration notes
ask for the longer pulse. The outcome of every access during or just after a
reset is given in the interface document.

11.1 Core clock trunk
---------------------

The core clock runs from the west ``clk`` pin on a trunk of fixed,
sized buffers, and the tree builder builds only below the trunk's taps.
The trunk is laid before the clock tree stage by
``flow/scripts/top_clock_trunk.tcl``, which finds the partitions by their
master, their clock pins on the clock net, and the other sinks by where
they stand, and takes its lines from the north strip of the floorplan.
The levels of the trunk are listed below.

===============  ======================================================  ==================
Level            Place                                                   Cell
===============  ======================================================  ==================
entry            beside the ``clk`` pin                                  ``sg13g2_buf_16``
feed             east to the column between the west SRAMs and           ``sg13g2_buf_16``
                 ``u_port0``, north to the trunk line, east to the root
root             trunk line, halfway between the two middle clock        ``sg13g2_buf_16``
                 pins: one buffer for each half of the trunk and one
                 for the gate groups east of it (release 3.1)
branch           trunk line, halfway between each outer pair of pins,    ``sg13g2_buf_16``
                 and beside it one buffer for the strip and end
                 groups of that half (release 3.1)
partition tap    trunk line above each partition clock pin, one load     ``sg13g2_buf_16``
                                                                         (``sg13g2_buf_8``
                                                                         until 3.0)
group tap        at the register nearest to its group's centre           ``sg13g2_buf_16``
pad              ahead of a group tap                                    ``sg13g2_buf_4``
===============  ======================================================  ==================

The trunk line lies one tenth of the strip height above the strip's lower
edge, so that each partition tap drops about 15 um to its pin. Repeaters
are added along every trunk path at most 1,200 um apart, and from release
3.1 along the feed from the pin to the root at most 1,600 um apart, which
gives it one repeater. Trunk nets route on Metal5 and TopMetal1 under the
rule ``clock_trunk`` (twice the spacing of each layer; until release 3.0
also twice its width), and their cells and nets are kept
from repair. The sink groups are the west region, the east region, the
strip registers nearest to each partition pin, and the clock gates of each
unit. Gates have their own taps so that their branches start at the trunk
and not at the leaves of another group's tree. From release 3.0 each
unit's gates have a tap of their own, fed ahead of the branches: from the
entry buffer west of the root and from the root east of it. End region
taps are reached down the column beside the outer partition on their side.

After the tree is built, ``flow/scripts/top_clock_balance.tcl`` aims every
group at the partitions' clock arrival. Until release 3.0 that was the pin
arrival plus the ``max_clock_tree_path`` of the partition's timing view,
which is the partition's latest register, a gated one. From release 3.1 it
is the pin arrival plus the mean late arrival of the partition's port
registers from its ``clk`` pin, which the partition flow reads on the
partition's sign-off extraction at the slow corner and writes, over the
transition at the pin, beside its views (``bhs_port_clock.txt``). A group
whose mean register arrival is earlier gets pad buffers ahead of its tap,
one at a time, until the next would not bring it closer. No pad may bring
the group's latest register past a cap of the release's insertion goal
less 0.15 ns, the largest amount by which the balance's placement estimate
read a group's latest register early against the sign-off extraction. From
release 3.2 the goal is 2.40 ns, so the cap is 2.25 ns on the estimate (in
release 3.1 the 2.5 ns limit less 0.15 ns). The cap must stay above the
target, and the balance stops with an error where it is not. The arrival
is taken at the registers, so a gated group counts its gate's delay. Until
release 2.1 the gated groups were later than the partitions and were left
as they were, which put the latest hop table word at 2.562 ns on the
sign-off extraction of the 2.0 layout. Fed ahead of the branches, they now
start early and are padded like any other group.

From release 3.1 every line on the way from the root to a partition pin
drives that way alone: the root has a buffer for each half, and the gate
groups east of the root, the strip groups and the end groups start at
buffers of their own beside the root and branch buffers. The partition
taps are ``sg13g2_buf_16``. The sign-off extraction reads every routed
wire at its layer's default width whatever the net's rule, so the trunk
is drawn at that width, and the flow's own extraction and hold repair
read it as sign-off does.

From release 3.2 the partition's clock tree is laid by level from the
placement (section 11.3), and every register is four cell stages behind
the partition's ``clk`` pin. On the sign-off extraction of the 3.2 layout
the latest register, a bank word, lies 0.850 ns behind the partition pin
and the port registers' mean 0.626 ns (0.872 and 0.634 ns on a second
placement). The trunk reaches the pins at 1.30 to 1.33 ns, and the
insertion delay is 2.259 ns, at a PHY transmit word of the top
(``runs/clock-3.2.rst``). Until release 3.1 the tree builder balanced the
FIR's gated banks against the rest of the partition's tree, so every
register arrived about as late as the banks. In release 3.1 the latest
register, a coefficient word, lay 1.11 ns behind the pin (1.09 ns in 3.0).
The insertion delay was 2.439 ns in 3.1, 2.581 ns in 3.0 and 2.414 ns in
2.0. On the layout of release 1.0 the insertion delay was 2.399 ns,
0.079 ns from the 2.320 ns of a second placement (``runs/f6-outline.rst``).
The trunk's design runs are in ``runs/f6-clock-trunk.rst``.

11.2 Insertion delay
--------------------

The insertion delay is the latest late arrival of the core clock ``clk``
at any register clock pin of either level, spare registers included and
SRAM clock pins left out, in functional mode at the slow corner, on the
sign-off extraction of each level, with the sign-off constraints' 5% OCV
derate. It is at most 2.5 ns. The project's clock check
(``make -f scripts/checks.mk check-clocks``, ``scripts/clock_report.tcl``)
reads it on both levels linked flat, each with the sign-off command's own
extraction at that corner, and gives the port-register skew beside it:
the largest distance of a port register's arrival from the mean over the
port registers of both levels, at most 300 ps. Two placements of one
design gave insertion delays 0.08 ns apart in release 1.0, so a change
counts as a gain only beyond that spread.

11.3 Partition clock structure
------------------------------

The partition's clock tree is laid from the placement before the clock
tree stage by ``flow/scripts/bhs_port_clock_tree.tcl``, which finds the
``clk`` pin, the clock gates and the registers by query. The tree builder
keeps that tree and adds no level of its own. Every register of the
partition, gated or not, is four cell stages behind the ``clk`` pin. The
stages of each kind of register are listed below.

=====  ========================  ============================  ===========================
Stage  Ungated registers         Bank words                    Coefficient words
=====  ========================  ============================  ===========================
1      root row,                 root row, ``sg13g2_buf_16``   root row, ``sg13g2_buf_16``
       ``sg13g2_buf_16``
2      ``sg13g2_buf_16``         bank gate                     ``sg13g2_buf_16``
3      ``sg13g2_buf_16``         ``sg13g2_buf_8`` beside the   coefficient gate
                                 gate
4      ``sg13g2_buf_8`` leaf     ``sg13g2_buf_8`` leaf         ``sg13g2_buf_8`` leaf beside
                                                               the gate
=====  ========================  ============================  ===========================

The root row stands just inside the pin, so that the pin's own net is
short and the row takes the place of a first buffer rather than adding a
stage. Its nets run across the partition, so each root buffer drives four
loads. Below the root every buffer drives at most 8 loads, the fanout
limit. Loads are split in two along the wider span of their positions,
again and again, until each cluster holds at most 8, and each buffer
stands at its cluster's centre. The levels above the leaves route on Metal4 and
Metal5 at twice the spacing, and the leaf nets reach the register pins on
the lower layers. Tree cells and nets are kept from repair.

A clock gate hangs at the stage from which its own levels below reach
stage 4. A bank gate clocks 110 registers (96 sample bits, 4 epoch, 2
guard, 6 subband and 2 slot-start bits). One buffer level at the fanout
limit reaches 64 registers, so it needs two levels below it and hangs on
the root row. A coefficient word's gate clocks 12 registers, needs one
level and hangs one level lower. The level directly under a gate is of
``sg13g2_buf_8`` placed beside the gate, because the single-strength
``sg13g2_slgcp_1`` slows badly on a long net. Each gate stands one third
of the way from its registers' centre towards the pin, which shortens
the root net that reaches it. The gate groups are listed below.

==================================  =====  =========  ===========  =====  ============================
Group                               Gates  Registers  Levels       Stage  Driven by
                                           per gate   below gate
==================================  =====  =========  ===========  =====  ============================
bank (``u_fir.g_bank[*]``)          8      110        2            2      root row
coefficient (``u_fir.g_coef[*]``)   24     12         1            3      stage-2 ``sg13g2_buf_16``
==================================  =====  =========  ===========  =====  ============================

In the release 3.2 layout the ungated sinks, 1,038 registers with the
spares and the two SRAM clock pins, take 130 leaves, 17 stage-3 buffers
and, with the coefficient gates, 6 stage-2 buffers. With the bank gates
that leaves 14 loads for a root row of four buffers. The bank gates add 16
buffers under the gates and 112 leaves, and the coefficient gates 48
leaves, 333 buffers in all. Every clock gate of the RTL stays one cell
behind its wrapper. No gate is split or cloned in the layout, since that
would change the RTL.

The stage budget follows from the partition goal of 1.00 ns for the
latest register. Below a bank gate the gate and its two levels take about
0.51 ns at the slow corner (gate 0.17 ns, a buffer level 0.19 ns, a leaf
0.15 ns), and below a coefficient gate the gate and its leaf about
0.31 ns (``runs/clock-3.2.rst`` section 1). With 0.04 ns kept for the
spread between placements, a bank gate must be reached at most
1.00 - 0.51 - 0.04 = 0.45 ns behind the pin and a coefficient gate at
most 1.00 - 0.31 - 0.04 = 0.65 ns. The budget and the structure's figures
on the release 3.2 layout are given below.

================================  ================  =========  ==============
Item                              Budget            Structure  Release 3.2
================================  ================  =========  ==============
bank gate ``CLK`` arrival         at most 0.45 ns   stage 2    0.144-0.169 ns
coefficient gate ``CLK`` arrival  at most 0.65 ns   stage 3    0.301-0.330 ns
ungated register                  at most 6 stages  4 stages   4 stages
================================  ================  =========  ==============

The release 3.2 goals for the clock are the release's own and are listed
below. The limit of section 11.2 stays the clock check's 2.5 ns.

=====================================================  ================================================
Figure                                                 Release 3.2 goal
=====================================================  ================================================
partition latest register behind its ``clk`` pin       at most 1.00 ns on each of two placements,
                                                       within 0.04 ns of each other
partition port registers' mean behind its ``clk`` pin  at most 0.87 ns
insertion delay, any register of either level          at most 2.40 ns (clock check limit 2.5 ns)
=====================================================  ================================================

The partition's figures are read as section 11.2 defines the insertion
delay: late arrival in functional mode at the slow corner, on the
sign-off extraction, with the 5% OCV derate, spare registers in and SRAM
clock pins out. They are taken as arrival at the register less arrival
at the partition's ``clk`` pin, with the 0.05 ns transition that the top
delivers at the pin, as the partition flow's clock figures read them
(``flow/scripts/bhs_port_clock_figures.tcl``). The second placement is a
build with another global placement seed and every other setting the
same.

12 Modes and scan
=================

The modes are ``func`` and ``shift``. In ``shift`` ``scan_en`` and
``test_mode`` are high by case analysis and every chain shifts at 25 MHz.
Setup is signed off at ``slow_1p08V_125C`` and hold at ``slow_1p08V_125C`` and
``fast_1p32V_m40C``, with 5% OCV and extracted parasitics. The SRAMs' fast
Liberty is characterized at -55 C and is used as the kit provides it.

Full scan replaces every flop except the first stage of each synchronizer.
Clock gates are ``sg13g2_slgcp_1`` behind ``bhs_clock_gate``, with the test
enable on ``scan_en``. The SRAM BIST inputs are tied inactive and ``A_DLY`` is
tied high. There are 11 chains. Partition d has chains 2d and 2d + 1, the top
core and receive domains have chains 8 and 9, and the APB domain chain 10.
The chains are stitched after placement, so the RTL ties ``scan_out`` to zero.

13 Floorplan
============

The die is 4,761.6 x 948.78 um (5.02:1) and is held between the channelizer
on the north edge and the combiner on the south edge. From west to east it
holds the west region, the four partitions in a row with channels of 29.76 um,
and the east region. A north strip runs above the partitions between the two
end regions, and a south channel below them. The regions are listed below.

==============  ==================  ========================================================================
Region          Size (um)           Contents
==============  ==================  ========================================================================
West            823 x 948.78        west pins, APB registers, hop sequencer, dwell SRAMs facing one channel
North strip     3,389.76 x 139.86   north pins, input stage, bus launch near the middle, the bus
Partition       825.12 x 748.44     SRAM stack in the north-west corner, north pins beside it, FIR south
South channel   3,389.76 x 37.80    ``out_data`` from the partitions' south pins to the die's south pins
East            488.88 x 948.78     ``u_phy`` at the east edge in the north, PHY paths at its west pins,
                                    PHY slot buffer SRAMs stacked south of it
==============  ==================  ========================================================================

Each partition holds its ping-pong SRAM pair as a stack in its north-west
corner. The upper SRAM is placed R0 with its pins on its south edge, and the
lower one is mirrored (MX) with its pins on its north edge, so that both pin
edges face one channel of standard-cell rows between them. That channel holds
the SRAM address, write data and read data registers. The 184 north pins stand
on the north edge east of the stack, over the bus capture and route logic, and
the channel opens towards them. The FIR fills the south half, and
``out_data`` leaves from pins centred on the south edge. The 256x32 SRAM is
416.64 x 118.78 um in the kit's LEF, and its 186 signal pins lie along its
south edge on Metal2. The SRAM is not rotated, because its pins would then
face a partition edge.

The routed partition of release 3.1 is shown below, with the SRAM stack in
its north-west corner and the FIR in its south half.

.. image:: images/bhs_port_routed.png

The bus cannot cross the partitions, which own Metal1 to Metal5 while
TopMetal1 is vertical, so it runs in the north strip and drops into each
partition's north pins. The PHY keep-out is a placement blockage 20 um wide on
its west, north and south sides and a routing blockage over the macro on every
signal layer, Metal1 to TopMetal1. TopMetal2 carries only the supply straps,
which cross the macro to reach its VDD pins. Partitions route on Metal1 to
Metal5, and the top routes up to TopMetal1. The top's own straps stop at the
partitions' edges, whose abstracts block every layer up to TopMetal1.

13.1 Outline at RTL freeze
--------------------------

The RTL is frozen at the commit that last changed ``rtl/`` (the register
file's refusal of partition MAP writes). Later RTL changes need a reason from
a report, a review or a failing test. The outline is derived below from the
partition placed with scan flops at that RTL, TAPS = 5. The partition's
utilization is counted as standard-cell and SRAM area over its core area.

=======================  ====================================================  ================
Quantity                 Derivation                                            Result
=======================  ====================================================  ================
placed cell area         10,429 cells with scan flops                          214,527 um2
cell and SRAM area       214,527 + 2 x 416.64 x 118.78                         313,504 um2
partition core area      313,504 / 0.52                                        602,892 um2
partition core width     1,699 sites of 0.48 um                                815.52 um
partition core height    602,892 / 815.52 = 739.3, rounded to 196 rows          740.88 um
partition utilization    313,504 / (815.52 x 740.88)                           51.9%
partition outline        815.52 + 2 x 4.80 by 740.88 + 2 x 3.78                825.12 x 748.44
partition die area       825.12 x 748.44                                       617,554 um2
SRAM stack               upper R0 at y = 623.70, lower MX at y = 438.48        x = 4.80
SRAM channel             623.70 - (438.48 + 118.78), one row kept empty        66.44 um, 16 rows
north pins               184 on 92 positions, Metal2 and Metal4, 0.96 um step  x = 440.64 .. 528.00
pin gap                  stack edge 421.44 to 19.2 um past the last pin        125.76 um
south pins               28 ``out_data`` pins, 4.80 um step, centred           x = 347.52 .. 477.12
die width                823 west + 4 x 825.12 + 5 x 30 + 487 east, 10 sites   4,761.6 um
die height               11.34 + 37.80 + 748.44 + 139.86 + 11.34               948.78 um
die area                 4,761.6 x 948.78                                      4,517,711 um2
aspect ratio             4,761.6 / 948.78                                      5.02:1
=======================  ====================================================  ================

The partition width is chosen for an outline of about 5:1. With the end
regions and strips unchanged, each 10 um of partition width moves the
aspect ratio by 0.042. The core height rounds up to whole rows, so the
utilization lands 0.1% under the 52% target. Cells may stand next to an
SRAM edge that lies on a row boundary. The lower SRAM's north edge lies 1.6
um past one, and the row above it is kept empty, because a flipped cell
there would put its n-well within the kit's 1.8 um p-well width of the
SRAM's (NW.b1). The channel then holds 16 whole rows, with 116 rows
(438.48 um) of logic below the stack and a column 398.88 um wide beside it.
The channel holds the read data registers of both SRAMs (64 scan flops) and
the tie cells of their BIST and delay inputs. Over each SRAM, Metal5 straps 1.8 um wide at a 9 um
pitch join its supply pins on Metal4 to the partition's TopMetal1 straps.

On the layout of record (release 2.0) the placed partition has 52.6%
utilization by the project's own count (``scripts/partition_utilization.py``,
10,801 cells with scan flops, 218,684 um2, and 98,977 um2 of SRAM over the
815.52 x 740.88 um core). Its 216 spare cells add 3,309 um2, which gives
53.1%. Release 1.0 had 52.4% from 10,645 cells. The partitions stand at x = 852.96, 1,707.84, 2,562.72 and 3,417.60 um and
y = 49.14 um, each origin snapped to the site grid from the one before, so
that every channel is 29.76 um. The north strip is 139.86 um tall between the
partitions' north edge at 797.58 um and the core's north edge at 937.44 um,
and the south channel is 37.80 um tall. The die edge keeps 10.08 um (21
sites) clear in x and 11.34 um (three rows) in y for the pins. The die's
``out_data`` pins stand on the south edge under each partition's own pins,
and its ``in`` pins on the north edge above each partition's north pins.

The end regions keep their earlier sizes. The west region is set by the
256x64 dwell SRAM (784.48 um wide) with a column of 28.44 um beside it. The
east region holds the 320 um PHY, its 20 um keep-out and 138.64 um of logic
west of it, and the two PHY slot buffer SRAMs below the keep-out.

The top's TopMetal2 straps run east to west, 8 um wide, with VDD at y = 56.62
+ 80k um and VSS 40 um above each, so that the PHY's TopMetal2 VDD pins lie
under a VDD strap. The bumps stand on every third strap pair (VDD rows at y =
136.62, 376.62, 616.62 and 856.62 um) in the 11 whole 400 um columns of the
die, x = 200 to 4,200 um, the columns alternating between VDD and VSS, which
gives 24 VDD and 20 VSS bumps. The bump pads themselves are drawn at chip
level, where each must stay within its strap's 80 um pitch.
A partition is fed where these straps cross its TopMetal1 straps (2.2 um wide,
75.6 um apart), at x = 18.4 + 75.6i and y = 7.48 + 80k um for VDD and x = 56.2
+ 75.6i and y = 47.48 + 80k um for VSS, in partition coordinates. Both sets of
points are printed by the top's floorplan script and stand in the sign-off
configurations as the power sources. The static IR-drop limit is shared as
section 14 gives, 2.0% for the top to the feed points and 1.0% inside a
partition from them.

13.2 Spare cells
----------------

Both levels hold clusters of spare cells from release 2.0 on, so that a
later change of a few gates and registers can be made in the metal layers
alone. The flow places them after global placement
(``flow/scripts/spare_cells.tcl``), fixes them where they stand, and
stitches their registers into the scan chains with the design's own. Every
cluster of the partition, and every grid and group cluster of the top, holds
the cells below.

==================  =====  ==========================================  ================
Cell                Count  Use                                         Inputs tied
==================  =====  ==========================================  ================
``sdfrbpq_1``       2      register with scan and asynchronous reset   ``D`` low
``nand2_1``         2      two-input NAND                              high
``nor2_1``          2      two-input NOR                               low
``inv_1``           2      inverter                                    low
``mux2_1``          1      2:1 multiplexer                             high
``xor2_1``          1      exclusive OR                                low
``xnor2_1``         1      exclusive NOR                               low
``a21oi_1``         1      AND-OR-invert                               high
``o21ai_1``         1      OR-AND-invert                               high
``buf_4``           1      buffer for a long wire                      high
``tiehi``           2      constant 1, 14 loads                        --
``tielo``           2      constant 0, 12 loads                        --
==================  =====  ==========================================  ================

A cluster is 18 cells in two abutted rows, 38.4 um long. Its 12 gates and 2
registers are half of the change that a later release is planned for
(about 20 gates and 2 registers), so each logic group keeps two clusters on
each of its clocks, with 24 gates and at least 2 registers on that clock.
Each tie cell drives inputs of its own cluster only, and no more than the
Liberty fanout limit of 8, which leaves 2 free loads of constant 1 and 4 of
constant 0 in each cluster. The outputs of the gates are left open.

The clusters are placed by three rules, in this order.

1. Grid. The core is cut into tiles, 272 x 371 um (3 x 2) in the partition
   and 592.7 x 926.1 um (8 x 1) at the top. Each tile that holds registers
   gets one cluster on the clock of most of them, at the free site nearest
   the centroid of those registers.
2. Logic groups. A group is the set of registers under one RTL instance, or
   the register vector that ends a pipeline: the FIR (``u_fir``), its
   output stage (``u_fir.out_data``), slot buffer control (``u_buffer``),
   route (``u_route``), bus capture (``u_capture``) and configuration logic
   (``u_cfg``) in the partition, and the APB registers (``u_regs``), the
   read data (``u_regs.finish_rdata``), hop control (``u_hop_ctrl``), dwell
   schedule (``u_dwell_mem``), PHY framing (``u_phy_tx``) and receive FIFO
   (``u_phy_rx``) at the top. For each clock that drives at least a tenth of
   a group's registers, two clusters with a register on that clock must
   stand within the bounding box of those registers, grown by 100 um. Where
   fewer do, the rest are placed at the free sites nearest the registers'
   centroid.
3. Reach. A register farther than 0.9 times the reach from every cluster
   with a register on its own clock gets a cluster on that clock at the free
   site nearest it. The reach is 280 um in the partition and 450 um at the
   top, measured as the Manhattan distance from a register's origin to the
   mean origin of a cluster's cells. The tenth is kept for legalization,
   which still moves the registers.

A cluster's first register takes the cluster's clock. Where another clock
drives a tenth or more of the registers within the reach of the cluster,
its second register takes that clock, so that a cluster in the north strip
serves both the core and the receive domain. Otherwise both registers share
the cluster's clock. The single register of a reach cluster takes the
cluster's clock.

In the partition half a tile's width and height give 322 um, and the grid
alone leaves registers up to about 300 um from a cluster near the SRAM
stack, which the reach rule covers with three or four clusters. The top's
logic lies in the 140 um north strip and the two end regions. In the strip
a tile's registers lie within half its width and the strip's height of
their centroid, 436 um, which rounds up to the 450 um reach. The end
regions are 948.78 um tall and rely on the reach rule. The reach is
measured straight, across the SRAMs, so a register in the partition's SRAM
channel can be counted near a cluster on the far side of an SRAM. A free
site is a pair of rows with no macro within 10 um, no placement blockage,
and no other cluster within 10 um and one row.

At the top, a cluster that the reach rule alone places holds the smaller
mix below (``SPARE_REACH_MIX``). It still gives a metal-only change a
register, an inversion, a two-input function and a buffer for a long wire.

==================  =====  ==========================================  ================
Cell                Count  Use                                         Inputs tied
==================  =====  ==========================================  ================
``sdfrbpq_1``       1      register with scan and asynchronous reset   ``D`` low
``nand2_1``         1      two-input NAND                              high
``nor2_1``          1      two-input NOR                               low
``inv_1``           1      inverter                                    low
``buf_4``           1      buffer for a long wire                      high
``tiehi``           1      constant 1, 3 loads                         --
``tielo``           1      constant 0, 4 loads                         --
==================  =====  ==========================================  ================

A reach cluster is 7 cells, 21.6 um long, and keeps 5 free loads of
constant 1 and 4 of constant 0. One tie cell of each constant covers its
tied inputs, and a second would drive nothing. The cells are named with a
``reach`` tag after the cluster (``spare_c12_reach_nand2_0``), which the
spare check reads.

The top's spare cells must stay within 1 to 2% of its other standard
cells. On the 3.1 layout the grid and group rules placed 10 clusters and
the reach rule 9 more, against 15,222 other cells. With the full mix in
every cluster that made 342 cells (2.25%), above the 304 that 2% allows.
With the reach mix the top holds 10 x 18 + N x 7 cells for N reach
clusters, 243 cells (1.60%) at N = 9, and stays under 2% up to N = 17.
The partition's reach clusters keep the full mix, which put its share at
2.09% in release 3.2, over the rule (an open item).

A spare register is clocked, reset and scanned from the start, so that a
metal-only change needs to rewire only its ``D`` input and its loads. It
takes the free-running clock of the nearest register of its clock whose
reset comes from logic, traced back through clock gates to ``clk``,
``pclk`` or the receive clock mux, and that register's reset net. Its scan
enable is ``scan_en`` and its ``Q`` drives only the scan input of the next
register in its chain. A change that needs a reset value of 1 puts spare
inverters at ``D`` and ``Q``. A change that needs a gated register holds
its value through a spare multiplexer at ``D``, because the clusters hold
no clock gate.

Gates, tie cells and tie nets are marked don't-touch when they are made, so
that no repair resizes, buffers or removes them. Registers are marked once
the clock tree is built, since the tree builder refuses a don't-touch sink.
All spare cells are fixed in place, so legalization, repair, the tree and
fill leave them where they were placed. A metal-only change clears the
don't-touch mark of each spare cell and tie net that it rewires, lists the
cells it takes in ``flow/bhs_port/spares_used.txt`` or
``flow/bhs_top/spares_used.txt``, and routes only the nets it touched. The
functional ECO stage (``eco/README.rst``) still places new cells and does
not yet map a change onto the spares.

``scripts/check_spares.py`` checks the placed and the final layout of each
level. Every cluster holds its mix and is fixed, the reach mix where its
cells carry the reach tag and the full mix elsewhere. Each input of an
unused spare is tied by its own cluster, and each cluster keeps at least 2
free loads of each constant. Each spare register is on a free-running
clock of the design, with the reset of that clock's registers and
``scan_en``. No output of an unused spare drives a load other than a scan
input, through scan buffers, or ``scan_out``. Every register lies within
the reach of a cluster on its clock, every logic group has its clusters
of the full mix, and no spare cell has moved since placement.

The utilization target of section 13.1 is counted on the function's cells
alone. The spare cells are reported beside it.

14 Power
========

The supplies are ``VDD``, ``VSS`` and the PHY's analog ``VDDA``, all at 1.2 V,
and ``VDDA`` enters only at the PHY's east-face pins. The static IR-drop limits
below are shared between the levels, because their drops add.

===========================  =========  ==========
Net and level                Limit      At 1.2 V
===========================  =========  ==========
``VDD``, top to partition    2.0%       24 mV
``VDD``, inside a partition  1.0%       12 mV
``VDDA``                     2.0%       24 mV
===========================  =========  ==========

Partitions build their grid on Metal5 and TopMetal1, with Metal5 straps over
their SRAMs to reach ``VDD!``, ``VDDARRAY!`` and ``VSS!`` on Metal4, and their
supply pins are TopMetal1 straps. The top uses TopMetal2 for power only and
joins the partitions' TopMetal1 pins from it.

The PHY draws 40 mA on ``VDDA`` and 12 mA on ``VDD``. Both figures are
estimates from the mixed-signal team's figures. The technology LEF gives a DC
current density limit (``DCCURRENTDENSITY AVERAGE``) of 15 mA/um for TopMetal1
and 16 mA/um for TopMetal2. ``VDDA`` runs on TopMetal2 from its two 10 um pins
to the die edge, and each strap is sized to carry the whole 40 mA alone, so
its width must be at least 40 / 16 = 2.5 um (2.67 um on TopMetal1). The straps
are drawn 10 um wide to match the pins, at 25% of the limit. A 10 um TopMetal2
strap (0.0145 ohm per square) carrying 20 mA drops 24 mV only after 828 um,
far more than the distance from the east face to the die edge.

14.1 Workload power
-------------------

The workload power is the sign-off command's power figure on the
testbench's workload run, at the typical corner, from the routed netlist
with its extracted parasitics. The top's figure holds the four partitions
and the PHY's fixed 14.4 mW. Release 3.0 must lower both levels to the
targets below, with the workload, corner and power settings of release 2.1.
The measured figures are those of ``runs/power-3.0.rst``.

=============================  ============  ============  ============
Level                          Release 2.1   Target 3.0    Release 3.0
=============================  ============  ============  ============
``bhs_port``                   26.45 mW      22.5 mW       19.75 mW
``bhs_top``                    160.58 mW     140.0 mW      128.06 mW
``bhs_top`` own cells          40.37 mW      35.6 mW       34.68 mW
=============================  ============  ============  ============

15 Test
=======

The self-checking testbench is written from this specification and checks every
output against a reference model. Its runs are ``test=workload``,
``test=hops``, ``test=maps``, ``test=resets``, ``test=load_reset``,
``test=dwell``, ``test=phy_rx``, ``test=fir``, ``test=vectors`` and
``test=ties``. The workload run drives traffic and hops on all five inputs and
prints the lowest output throughput in samples per thousand cycles (1000
required), the longest route latency (at most 288) and the spread of route
latencies over the 25 routes (0 required). A second bench,
``bhs_reset_hop_tb``, cuts register reads by a core reset (``test=cut_reads``)
and strobes a hop while the count realigns after a ``SLOT_REF`` write and after
a core reset (``test=realign``, ``test=reset_realign``) and in the cycle after
a ``bus_hop`` launch (``test=realign_launch``), where a held hop must apply
whole one slot later and ``bus_hop`` must not be launched twice. A scan shift
simulation passes a pattern through every chain of both levels, the reset
synchronizers included. The reset crossing check reads the RTL flattened and
holds it to three rules: the SRAM pins and the registers that decide them
change only at clock edges, and neither reset alone reaches a register that it
does not clear, synchronizer first stages and the reset nets aside.

16 Change record
================

The releases are listed below.

=========  ===================================================  ======================================
Release    Change                                               Reason
=========  ===================================================  ======================================
1.0        first release
1.1        FIR output rounds ties to even (section 8), applied  the 1.0 rule sent every tie up, a
           as a functional ECO on the routed partition          positive bias of half an LSB on ties
           ``bhs_port``
2.0        new base of both levels from the RTL of 1.1, with    1.0 and 1.1 hold no spare cells, so
           spare cells at both levels (section 13.2)            no change could be made in the metal
                                                                layers alone
2.1        sticky W1C bits ``PORT_STATUS[9]`` (PHY receive      the live lock bit misses a loss of
           lock lost, section 5.1) and partition ``STATUS[1]``  lock that recovers between two reads,
           (FIR output saturated, section 8.1), and ``ID``      and no register showed a saturated
           reads 0x4B480002, applied as a metal-only ECO of     output. The change fits the spare
           both levels on the routed 2.0 databases              cells of 2.0 (section 13.2), so the
                                                                base layers are kept. The new ``ID``
                                                                tells 2.1 from 2.0.
3.0        new base of both levels from the RTL of 2.1 with     workload power of 2.1 was 26.45 mW a
           the FIR delay line, the PHY transmit delay and the   partition and 160.58 mW at the top,
           north delays as rings of gated words and the         mostly in registers that shift in
           receive FIFO entries gated (sections 3, 5 and 8),    every cycle although each word is
           and the top's clock gates fed ahead of the trunk's   read once in several cycles
           branches (section 11.1)
3.1        new layout of both levels from the RTL of 3.0: the   the insertion delay of 3.0 was
           trunk's root per half, group lines from buffers of   2.581 ns against 2.5 ns, so the
           their own, partition taps ``sg13g2_buf_16``, one     design was not signed off by its
           feed repeater; the balance aims at the partition's   own clock check
           port registers; the partition flow times scan shift
           (sections 11.1 and 11.2)
3.2        new layout of both levels from the RTL of 3.0,       the insertion delay of 3.1 was 61 ps
           ``ID`` still 0x4B480002: the partition's clock       under the 2.5 ns limit, set by the
           tree laid by level (section 11.3), the top's         partition's stock tree with its
           balance capped at the 2.40 ns insertion goal less    latest register 1.108 ns behind its
           0.15 ns, the top's reach clusters with the 7-cell    pin, and the top's spares were 2.25%
           spare mix (section 13.2), the top flow's die input   of its cells
           offset 0.13 ns, and ``cfg_rdata`` outputs sized
           for 0.12 pF in the partition flow
3.3        new layout of both levels from a mended RTL, ``ID``  a read cut by a core reset returned 0
           still 0x4B480002: result fields of the handshake     without error, a hop pending at a
           without reset, hops armed 64 cycles after their      realignment swapped early with a
           strobe with their map loaded (section 10), APB       partial or lost map, and an APB or
           access state and SRAM pin registers with             core reset just before an edge could
           synchronous resets (section 11)                      start a mixed access or SRAM write
3.4        new layout of the top from the RTL of 3.3 with one   a count 0 that a realignment brought
           mend, ``ID`` still 0x4B480002: a pending hop is not  in the cycle after a ``bus_hop``
           armed in the cycle after its ``bus_hop`` launch      launch launched ``bus_hop`` again,
           (section 10); the partition is that of 3.3           and a hop pending from the first
                                                                launch was lost
=========  ===================================================  ======================================

Release 1.1 keeps the latency, throughput, register map and ports of 1.0, and
the four partitions still share one netlist. Release 2.0 keeps the function,
ports, register map, latency and throughput of 1.1, and its outline,
floorplan, pins, power grid, clock structure and limits. Both levels are
built again from the RTL, with the spare cells of section 13.2, and the four
partitions still share one netlist. Release 2.1 keeps the ports, latency,
throughput and limits of 2.0, and every cell of both levels in its place.
Only the wiring of the metal and via layers changes, and the four
partitions still share one netlist. Release 3.0 keeps the function, ports,
pins and their order, register map (``ID`` reads 0x4B480002), latency,
throughput, scan structure, outline, floorplan, power grid and limits of
2.1. Both levels are built again from the RTL, the four partitions still
share one netlist, and the partition's abstract is that of 2.1. Release
3.1 keeps the RTL, function, ports, pins, register map (``ID`` reads
0x4B480002), latency, throughput, scan structure, outline, floorplan,
power grid, limits and abstract shapes of 3.0. Only the clock structure
and what follows from it (clock cell placement, hold repair, routing,
spare clusters placed again) change, and the four partitions still share
one netlist. Release 3.3 keeps the ports, pins, register map, latency,
throughput, scan structure, outline, floorplan, power grid, clock structure
and limits of 3.2, and the function of 3.2 wherever the slot count does not
realign while a hop is pending and no reset cuts an access. The four
partitions still share one netlist. Release 3.4 keeps the ports, pins,
register map, latency, throughput, scan structure, outline, floorplan, power
grid, clock structure and limits of 3.3, and its function wherever no count 0
comes in the cycle after a ``bus_hop`` launch. Only the top is laid out again,
and the partition's layout is that of 3.3.
