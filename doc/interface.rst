=============================================================
Kelpfish-BHS beam-hopping subband switch: ports and registers
=============================================================

1 Top ports
===========

``bhs_top`` takes four sample streams on its north edge, drives four on its
south edge, reaches the sister chip through ``u_phy`` on its east edge, and
has its clocks, resets, APB4 port, hop strobe and scan pins on the west edge.
Every input is driven by ``sg13g2_buf_4`` and every output drives 20 fF. The
sample format and the timing rules are those of the specification. The ports
are listed below.

======================================  ===  ======  =====  =======  ======================================
Port                                    Dir  Width   Edge   Clock    Timing or note
======================================  ===  ======  =====  =======  ======================================
``in0_data`` .. ``in3_data``            in   28      north  clk      input delay 3.2 ns
``out0_data`` .. ``out3_data``          out  28      south  clk      output delay 3.2 ns
``clk``                                 in   1       west            7.14 ns
``rst_n``                               in   1       west            core and receive reset, asserted low
``pclk``                                in   1       west            20 ns
``presetn``                             in   1       west            APB reset, asserted low
``apb_psel``, ``apb_penable``           in   1 each  west   pclk     input delay 10 ns
``apb_pwrite``                          in   1       west   pclk     input delay 10 ns
``apb_paddr``                           in   16      west   pclk     input delay 10 ns
``apb_pwdata``                          in   32      west   pclk     input delay 10 ns
``apb_pstrb``                           in   4       west   pclk     input delay 10 ns
``apb_pprot``                           in   3       west   pclk     ignored
``apb_prdata``                          out  32      west   pclk     output delay 10 ns
``apb_pready``, ``apb_pslverr``         out  1 each  west   pclk     output delay 10 ns
``hop_strobe``                          in   1       west   clk      input delay 3.9 ns
``scan_en``, ``test_mode``              in   1 each  west            high in shift mode
``scan_in``                             in   11      west   shift    10 ns in shift mode
``scan_out``                            out  11      west   shift    10 ns in shift mode
``link_txp``, ``link_txn``              out  1 each  east            from ``u_phy`` to the bumps
``link_rxp``, ``link_rxn``              in   1 each  east            from the bumps to ``u_phy``
======================================  ===  ======  =====  =======  ======================================

Scan chains 0 to 7 belong to the partitions (partition d has chains 2d and
2d + 1), chains 8 and 9 to the top core domain and chain 10 to the APB
domain. ``VDD``, ``VSS`` and ``VDDA`` are the supplies, and ``VDDA`` connects
only to the PHY's east-face pins.

2 Partition pins
================

``bhs_port`` has 184 pins on its north edge, in the gap between its SRAMs on
Metal2 and Metal4, and ``out_data`` on its south edge. Every input is
registered at the pins and every output comes from a register. The budgets
count from the mean clock arrival at the port registers. The pins are listed
below.

=====================  ===  =====  ===========================================================
Pin                    Dir  Width  Function and budget inside the partition
=====================  ===  =====  ===========================================================
``clk``                in   1      core clock
``rst_n``              in   1      synchronized core reset from the top, used directly
``scan_en``            in   1      scan shift enable
``test_mode``          in   1      test mode
``scan_in``            in   2      chains 2d and 2d + 1
``scan_out``           out  2      tied to zero in the RTL, stitched after placement
``bus_data``           in   120    I and Q of ports 0 to 4, 1.6 ns from pin to register setup
``bus_sb``             in   3      bus subband, 1.6 ns
``bus_sos``            in   1      bus slot start, 1.6 ns
``bus_hop``            in   1      hop marker with count 0 of a target slot, 1.6 ns
``map_load``           in   1      pending map write strobe, 1.6 ns
``map_index``          in   3      pending map entry index, 1.6 ns
``map_entry``          in   6      pending map entry value, 1.6 ns
``cfg_sel``            in   1      configuration access, one cycle high, 1.6 ns
``cfg_write``          in   1      write when high, 1.6 ns
``cfg_addr``           in   7      register x, 1.6 ns
``cfg_wdata``          in   16     write data, 1.6 ns
``cfg_rdata``          out  16     read data, 1.0 ns from clock to pin
``out_data``           out  28     output samples, south edge, 0.8 ns from clock to pin
=====================  ===  =====  ===========================================================

In the top the inputs get 3.6 ns from the launch clock to the pin,
``cfg_rdata`` 4.5 ns from the pin to its register, and ``out_data`` 1.0 ns
from the partition pin to the south pin ahead of the 3.2 ns output delay.

Where the FIR sum lies exactly half an LSB between two 12-bit values, the I
and Q fields of ``out_data`` carry the even one (2.5 LSB gives 2 and -3.5 LSB
gives -4), with saturation and the guard mute unchanged. Release 1.0 gave the
upper one (3 and -3).

3 PHY macro
===========

``u_phy`` (``bhs_phy``, 320 x 240 um) is a black box from the mixed-signal
team. Its signal pins are on its west face, its link and ``VDDA`` pins on its
east face at the die edge. The figures below are the mixed-signal team's
figures, and every result that rests on them is an estimate.

====================  ===  =====  =====  ===================================================
Pin                   Dir  Width  Face   Figure
====================  ===  =====  =====  ===================================================
``tx_clk``            in   1      west   driven by ``clk``
``tx_data``           in   32     west   setup 1.4 ns, hold 0.35 ns to ``tx_clk`` rise
``rx_clk``            out  1      west   7.14 ns, frequency-locked to ``clk``, any phase
``rx_data``           out  32     west   changes 0.6 to 2.1 ns after ``rx_clk`` rise
``link_txp/txn``      out  1      east   to the link bumps
``link_rxp/rxn``      in   1      east   from the link bumps
``VDDA``              pwr  2      east   40 mA, two 10 um TopMetal2 pins
``VDD``, ``VSS``      pwr         top    12 mA on ``VDD``, TopMetal2 straps across the macro
====================  ===  =====  =====  ===================================================

A link word carries a sample in [27:0] and its check in [31:28], as the
specification gives it. ``tx_data`` is zero during a core reset.

4 APB access
============

The APB4 slave runs on ``pclk``. ``apb_paddr`` is a byte address of 32-bit
words, ``apb_pprot`` is ignored, and ``apb_pstrb`` is used only on writes.
``ID`` and ``CORE_STATE`` sit in the APB domain. Every other register sits in
the core domain and is reached through the register access handshake, so its
access has wait states whose number is not specified. The accesses below are
refused with ``apb_pslverr`` high, read data 0 and no change. The first four
complete with no wait state, like ``ID`` and ``CORE_STATE``, except in the
first cycles after an APB reset of section 8, and the last two after the
handshake. An access that falls under one of the first four and one of the
last two is refused at once, for example a write with a partial
``apb_pstrb`` to ``DWELL_INDEX``, ``PHY_MAP`` or a partition ``MAP``.

* an unmapped address, or a write to ``ID`` or ``CORE_STATE``
* an address with ``apb_paddr[1:0]`` other than 0, read or write
* a register write with ``apb_pstrb`` other than 4'hF
* any core-domain access while ``CORE_STATE[0]`` reads 1
* a write to ``DWELL_INDEX``, ``PHY_MAP`` or a partition ``MAP``
* a write to the active dwell bank

The dwell windows take ``apb_pstrb`` as a byte mask, so a write with a partial
or zero mask is legal there. Only writes with ``apb_pstrb`` 4'hF to the
undefined partition registers of section 6 are ignored without error.

5 APB register map
==================

The registers are listed below with every field, its access and its reset
value. Bits not listed read 0 and are ignored on writes. W1C bits are cleared
by writing 1. A sticky bit that is set and cleared in the same cycle stays
set. Fields marked "from release 2.1", here and in section 6, read 0 and
ignore writes in releases 1.0, 1.1 and 2.0. Their behaviour at a meeting of
set and clear and around the resets is given in section 9.

===============  ===============  ======  ======  ===========  ================================================
Address          Name             Bits    Access  Reset        Field
===============  ===============  ======  ======  ===========  ================================================
0x0000           ``ID``           [31:0]  RO      0x4B480002   identification, 0x4B480001 before release 2.1
0x0004           ``CORE_STATE``   [0]     RO      live         1 while the core is in reset, seen on ``pclk``
0x0010           ``SLOT_REF``     [2:0]   RW      0            reference port, 5 to 7 act as 0
0x0014           ``DWELL_COUNT``  [6:0]   RW      64           dwells in the schedule, used clamped to 1 .. 64
0x0018           ``BANK``         [0]     RO      0            active dwell bank
\                                 [1]     RW      0            write 1 requests a swap, reads 1 until taken
0x001C           ``DWELL_INDEX``  [5:0]   RO      0            next dwell to read
0x0020           ``HOP_STATUS``   [15:0]  RO/W1C  0            ``IGNORED_COUNT``, any write clears it
\                                 [16]    RO      0            hop pending
\                                 [17]    RO      0            hop held
0x0024           ``PORT_STATUS``  [4:0]   W1C     0            port p flags differ from the bus count, sticky
\                                 [5]     W1C     0            PHY receive out of step, sticky
\                                 [6]     W1C     0            PHY receive check error, sticky
\                                 [8]     RO      0            PHY receive locked, live
\                                 [9]     W1C     0            PHY receive lock lost, sticky, from release 2.1
0x0028           ``PHY_GUARD``    [5:0]   RW      0            guard of the PHY destination, above 32 act as 32
0x002C           ``PHY_STATUS``   [0]     W1C     0            collision in the PHY destination map, sticky
0x0040 + 4o      ``PHY_MAP[o]``   [5:0]   RO      0x38 + o     active map entry o of the PHY destination
0x1000 + 8a      ``DWELL0[a]``    [31:0]  RW      none         bank 0 word a (0 .. 255), bits [31:0]
0x1004 + 8a      ``DWELL0[a]``    [31:0]  RW      none         bank 0 word a, bits [63:32]
0x1800 + 8a      ``DWELL1[a]``    [31:0]  RW      none         bank 1 word a, same layout
0x2000 + 0x200d  ``PORTd`` cfg    [15:0]  per x   per x        partition d register x at + 4x (section 6)
===============  ===============  ======  ======  ===========  ================================================

Dwell j of a bank occupies words 4j to 4j + 3, and its map entry i (0 to 39)
sits in word 4j + i div 10 at bits [6(i mod 10) + 5 : 6(i mod 10)]. Entries
8d to 8d + 7 go to destination d, and d = 4 is the PHY. The SRAM contents
have no reset and are kept through every reset. The core-domain counters and
status bits of the map return to their reset values at a core reset.

6 Partition configuration port
==============================

The top reaches each partition's registers through its ``cfg_*`` pins, one
access at a time. The timing of an access, counted from the edge at which the
top launches ``cfg_sel``, is given below.

======  =======================================================================
Edge    Event
======  =======================================================================
t       top launches ``cfg_sel`` high for one cycle with ``cfg_write``,
        ``cfg_addr`` and ``cfg_wdata``
t + 1   partition captures the access at its pins
t + 2   a write takes effect, a read loads ``cfg_rdata``
t + 3   top samples ``cfg_rdata``, which holds the last read value until the next read
======  =======================================================================

Accesses may follow each other in consecutive cycles, each with this timing.

The partition registers are 16 bits wide and are listed below. The APB
address of register x of partition d is 0x2000 + 0x200d + 4x, and APB bits
[15:0] carry it. Addresses not listed read 0 and ignore writes.

===========  ===============  ======  ======  ================  =================================
x            Name             Bits    Access  Reset             Field
===========  ===============  ======  ======  ================  =================================
4o + j       ``COEF[o][j]``   [11:0]  RW      0x400 at the      coefficient j of output subband o,
                                              centre, else 0    j < NCOEF, bits above 11 read 0
0x20         ``GUARD``        [5:0]   RW      0                 guard in samples, above 32 act as 32
0x21         ``STATUS``       [0]     W1C     0                 collision in the active map, sticky
\                             [1]     W1C     0                 FIR output saturated, sticky,
                                                                from release 2.1
0x28 + o     ``MAP[o]``       [5:0]   RO      0x38 + o          active map entry o
===========  ===============  ======  ======  ================  =================================

The centre coefficient is j = NCOEF - 1, so it is j = 2 for TAPS = 5 and
j = 1 for TAPS = 3, and ``COEF[o][j]`` for j >= NCOEF reads 0.

7 Requests that meet
====================

Where two requests can meet on one address or resource, the outcome is given
below. Where the order is free, the testbench must accept either outcome.

=====================================  =====================================================================
Case                                   Outcome
=====================================  =====================================================================
APB access and hop sequencer on a      The sequencer reads first and is never delayed. The APB access to
dwell SRAM                             either bank waits with ``apb_pready`` low and then completes.
APB write to the active dwell bank     Refused with ``apb_pslverr``, nothing written. The bank is judged
                                       when the SRAM grants the access, so a write that meets a swap
                                       succeeds exactly when its bank is still the shadow then.
APB read of a dwell bank               Allowed on both banks, waiting as above.
Map collision                          Of the routed entries that share a source subband the lowest o is
                                       written, the others are muted, and the collision bit is set in
                                       every cycle while the active map holds the collision, so a clear
                                       reads back 1 until a hop removes it.
Unrouted entry                         Muted, takes no part in the lookup or the collision check, and
                                       never mutes a routed entry.
Strobe while a hop is pending          Held if its target slot is later than the pending hop's
                                       (``HOP_STATUS[17]``), otherwise ignored and counted.
Third strobe while a hop is pending    Its target equals the pending or the held hop's, so it is ignored
and one is held                        and counted.
Strobe with q = 0 in the cycle of a    Its target is the slot after, and the hop applies there.
``bus_hop`` launch
Ignored strobe and a ``HOP_STATUS``    The count becomes 1, because the ignored strobe is counted after
write in the same cycle                the clear. The count saturates at 0xFFFF.
Swap request and strobe                A request executed before a strobe is accepted is taken by it. A
                                       request in the cycle of the acceptance waits for the next accepted
                                       strobe. ``BANK[1]`` reads 1 until taken, a second request adds
                                       nothing, and writing 0 never cancels it.
``DWELL_COUNT`` write                  Used from the next acceptance. A pointer at or above the new count
                                       is used once more and then returns to 0.
``SLOT_REF`` write                     The count realigns at the next slot start of the new reference. If
                                       the ports are in step, nothing changes.
Count realigned while a hop is         The hop waits for the first count-0 launch at least 64 cycles after
pending or held                        its strobe with its map loaded, and applies its whole map there. A
                                       count 0 that comes sooner is passed over.
``COEF`` write during traffic          Each output word is computed with the coefficients of one cycle.
                                       Which word first uses the new value is free.
``GUARD`` or ``PHY_GUARD`` write       Used from the next write slot's first word.
``MAP``, ``PHY_MAP``, ``DWELL_INDEX``  Returns the value before or after a swap or pointer step in the
read at a hop                          same cycle, the order is free.
Receive stream out of step             A word of good check bits whose slot start disagrees with the count
                                       sets ``PORT_STATUS[5]``, locked or not, so an offset stream that
                                       never locks sets it too. A locked path drops the lock and gives
                                       zero port 4 data on the bus from that word on until it locks again
                                       at a count-0 launch with a slot-start word of good check bits.
Receive word with bad check bits       Sets ``PORT_STATUS[6]``, locked or not, and is never used. A locked
                                       path drops the lock in the same way. A silent link sets the bit.
Port 4 subband index differs           Sets ``PORT_STATUS[4]`` for a word that reaches the bus, without
                                       dropping the lock.
Register write with partial            Refused at once with ``apb_pslverr``, nothing changes. In the dwell
``apb_pstrb``                          windows ``apb_pstrb`` is the byte mask instead.
Unmapped or unaligned address          Refused at once with ``apb_pslverr``, read data 0, nothing changes.
Write to ``ID`` or ``CORE_STATE``      Refused at once with ``apb_pslverr``, nothing changes.
Full-strobe write to ``DWELL_INDEX``,  Refused with ``apb_pslverr`` after the handshake, nothing changes.
``PHY_MAP`` or a partition ``MAP``
=====================================  =====================================================================

8 Resets and accesses
=====================

The outcome of an access during a reset, in the first cycle after it, and of
an access that a reset cuts off is given below. ``CORE_STATE[0]`` shows the
core reset as the APB side sees it, two ``pclk`` edges after the core.

=======================================  =====================================================================
Case                                     Outcome
=======================================  =====================================================================
Core reset alone, asserted               Outputs, bus and ``tx_data`` zero. Every core-domain access
                                         completes at once with ``apb_pslverr``. ``ID`` and ``CORE_STATE``
                                         answer normally. Inputs and ``hop_strobe`` are ignored.
Core reset cuts off a register access    The APB transfer completes with ``apb_pslverr`` when the APB side
                                         sees the reset. A read whose result was already crossing to
                                         ``pclk`` completes instead with the value read before the reset.
                                         The access is never executed after the reset, because the core
                                         flushes the stale request. It may have been executed before the
                                         reset, which only the dwell SRAMs show.
First cycle after a core reset alone     Until ``CORE_STATE[0]`` reads 0 a core access is refused at once.
                                         A core access whose setup phase is sampled at or before the second
                                         ``pclk`` rising edge after the core's first active edge is refused,
                                         and from the third edge on it is accepted. An accepted access waits
                                         while a stale request is flushed, then executes normally. A new
                                         request cannot reach the core within the 4 flush cycles, because
                                         the release needs two ``pclk`` edges to cross and the request two
                                         ``clk`` edges to return. From the core's first active edge,
                                         ``tx_data`` carries link words of a zero sample, and ``out_data``
                                         is zero for 26 cycles. From then on, every output word carries the
                                         subband and slot start of the count that the bus launched 26 cycles
                                         earlier, starting with subband 1 and no slot start.
``hop_strobe`` high across a core reset  Taken as a rise in the first cycle after the release.
APB reset alone, asserted                No transfer is accepted, and ``apb_pready``, ``apb_pslverr`` and
                                         ``apb_prdata`` are low. The core keeps switching with its
                                         configuration. A core access whose request was already set is
                                         executed exactly once with its held address and data.
First cycle after an APB reset alone     A transfer is taken up at the fifth ``pclk`` rising edge after
                                         ``presetn`` rises at the earliest (the third while ``test_mode`` is
                                         high). One whose setup phase is sampled earlier waits with
                                         ``apb_pready`` low and is judged at that edge. From then on ``ID``
                                         and ``CORE_STATE`` answer at once. A core access waits with
                                         ``apb_pready`` low until an old handshake has finished, then
                                         executes normally.
Both resets asserted                     The handshake request is cleared, and the core behaves as in a
                                         core reset. No APB transfer is accepted.
First cycle after both resets            Transfers are taken up as after an APB reset alone. A core access
                                         is then judged by the rules after a core reset alone, with the
                                         edge that takes it up in place of its setup edge, so while
                                         ``CORE_STATE[0]`` reads 1 it is refused at once. Software polls
                                         ``CORE_STATE`` until it reads 0.
Request flop powering up high            Flushed by the core without being executed.
Receive reset (with the core reset)      The receive path is unlocked and port 4 is zero on the bus until it
                                         locks again after the release. If ``rx_clk`` does not run, the
                                         receive domain stays in reset and the rest of the block works.
=======================================  =====================================================================

After a core reset every output is muted until the first hop, because both
maps reset to all unrouted and the first partial slot is never valid. The
output subband and slot-start fields are defined from L cycles after the
first slot start that the bus launches after the reset.

9 Status bits from release 2.1
==============================

Release 2.1 adds two sticky W1C bits, ``PORT_STATUS[9]`` (lock lost) at the
top and ``STATUS[1]`` (FIR output saturated) in each partition. Both are
``clk`` registers reset by the core reset alone, and ``presetn`` never
reaches them. The receive domain is reset only together with the core,
because both resets come from ``rst_n``, so a receive reset alone does not
exist. The cycles in which each bit is set are given in specification
sections 5.1 and 8.1, and the edges f and 0 below are those of the
specification.

The outcomes for ``PORT_STATUS[9]`` are listed below.

=====================================  =====================================================================
Case                                   Outcome
=====================================  =====================================================================
Loss of lock and a clear in the        The bit stays set. A write with ``apb_pwdata[9]`` high that the core
same cycle                             executes in the cycle from edge f to edge f + 1 has no effect on it.
                                       A clear executed before edge f is followed by the set at f + 1, and
                                       one executed from edge f + 1 on clears the bit.
Core reset, asserted                   The bit clears, together with the lock bit and ``u_regs.lock_seen``,
                                       so the reset never sets it, even on a locked path.
First cycle after a core reset         A read is refused at once with ``apb_pslverr`` and read data 0, and
                                       a write is refused and changes nothing, because ``CORE_STATE[0]``
                                       still reads 1 (section 8). The bit reads 0 until the receive path
                                       has locked and then lost lock after the release.
Receive reset                          None of its own. It happens only with a core reset, as above.
APB reset alone, asserted              The bit keeps its value and is still set by a loss of lock. A
                                       ``PORT_STATUS`` write whose request was already set is executed once
                                       and clears the bit if its bit 9 is 1.
First cycle after an APB reset alone   A read waits with ``apb_pready`` low until an old handshake has
                                       finished, then returns the bit's current value. A write is taken
                                       after the same wait and clears the bit as in normal operation.
Both resets                            As a core reset.
=====================================  =====================================================================

The outcomes for ``STATUS[1]`` of every partition are listed below.

=====================================  =====================================================================
Case                                   Outcome
=====================================  =====================================================================
Saturation and a clear in the same     The bit stays set. A write with ``cfg_wdata[1]`` high (APB bit 1)
cycle                                  captured at the partition pins at edge 0, which would take effect at
                                       edge 1, has no effect on it. A clear captured before edge 0 is
                                       followed by the set at edge 1. One captured at a later edge clears
                                       the bit, unless the word loaded into ``out_data`` at that edge has
                                       saturated as well.
Core reset, asserted                   The bit clears, together with ``u_fir.out_saturated``.
First cycle after a core reset         An APB read or write of ``STATUS`` is refused at once, as for
                                       ``PORT_STATUS``. No access reaches the partition pins then, because
                                       the top launches ``cfg_sel`` only for an access that the handshake
                                       has executed, and it executes none while it flushes. The bit reads 0
                                       until routed samples reach the FIR after the first hop, since every
                                       sample is muted to zero before then.
APB reset alone, asserted              The bit keeps its value and is still set by a saturated word. A
                                       ``STATUS`` write whose request was already set is executed once at
                                       the partition and clears the bit if its bit 1 is 1.
First cycle after an APB reset alone   A read waits with ``apb_pready`` low until an old handshake has
                                       finished, then returns the bit's current value. A write is taken
                                       after the same wait and clears the bit as in normal operation.
Both resets                            As a core reset.
=====================================  =====================================================================
