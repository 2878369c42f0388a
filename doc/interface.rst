.. ===========================================================================
.. interface.rst  Ports and registers of the decoder macro
.. ===========================================================================

===============================
Tagus-BFD Ports and Registers
===============================

1 Ports
=======

Every port is synchronous to the clock named in the table, except
``rst_n``. The table below lists the ports of ``bfd_top``.

=================== ===== ====== ======= =========================================
Port                Dir   Width  Clock   Description
=================== ===== ====== ======= =========================================
``clk``             in    1      --      core clock, 1.125 GHz
``rst_n``           in    1      async   core reset, active low
``hclk``            in    1      --      fabric clock, 250 MHz
``ahb_hresetn``     in    1      hclk    fabric reset, active low
``hr_valid``        in    1      clk     hard-read beat valid
``hr_ready``        out   1      clk     hard-read beat accepted when both 1
``hr_data``         in    128    clk     block column of hard reads
``hr_last``         in    1      clk     last beat of a codeword (beat 71)
``host_valid``      out   1      clk     host beat valid
``host_ready``      in    1      clk     host beat taken when both 1
``host_data``       out   128    clk     decisions of one block column
``host_last``       out   1      clk     beat 67 of the transfer
``host_status``     out   32     clk     status word, constant over the transfer
``fb_valid``        out   1      clk     fallback beat valid
``fb_ready``        in    1      clk     fallback beat taken when both 1
``fb_data``         out   128    clk     decisions (beats 0-71), history (72-143)
``fb_last``         out   1      clk     beat 143 of the transfer
``fb_status``       out   32     clk     status word, constant over the transfer
``ahb_hsel``        in    1      hclk    AHB-Lite slave select
``ahb_haddr``       in    12     hclk    byte address
``ahb_htrans``      in    2      hclk    transfer type
``ahb_hwrite``      in    1      hclk    write
``ahb_hsize``       in    3      hclk    transfer size
``ahb_hwdata``      in    32     hclk    write data
``ahb_hready``      in    1      hclk    previous transfer complete
``ahb_hreadyout``   out   1      hclk    slave ready
``ahb_hrdata``      out   32     hclk    read data
``ahb_hresp``       out   1      hclk    0 OKAY, 1 ERROR
``scan_en``         in    1      --      scan shift enable
``scan_mode``       in    1      --      scan mode, holds the core reset inactive
``scan_in``         in    8      --      chains 0-6 on core_clk, 7 on ahb_clk
``scan_out``        out   8      --      chain outputs, see section 1.2
=================== ===== ====== ======= =========================================

1.1 Streams
-----------

The three streams follow the usual valid/ready rules. A beat transfers in a
cycle in which valid and ready are both 1. Once ``host_valid`` or
``fb_valid`` is 1 it stays 1, with data, last and status unchanged, until
the beat transfers, except at a core reset. ``hr_valid`` may be raised and
lowered freely by the source. ``host_status`` and ``fb_status`` are 0 when
their valid is 0.

1.2 Test Ports
--------------

``scan_en`` selects the shift path of every scan flop and opens every clock
gate. ``scan_mode`` holds the core reset inactive, so that scan shift and
capture reach the reset flops. Both are 0 in functional mode. Each
``scan_out`` bit is driven by the last flop of its chain, which is a reset
flop. In functional mode it is known after the reset of its clock domain,
but its value has no meaning and it must not be used outside scan test.

2 AHB-Lite Slave
================

The slave has no wait states for a valid access. It samples an address phase
when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are 1. A write takes
its data in the following cycle (the data phase) and updates the register
at the end of it. A read returns the register's value in its data phase, so
a read that directly follows a write to the same register returns the new
value. An access to an address that is not in the map, or with
``ahb_hsize`` other than 2 (32 bits), gets a two-cycle ERROR response
(``ahb_hreadyout`` 0 and ``ahb_hresp`` 1 in the first cycle, both 1 in the
second), and a write with it changes nothing. Bits 1:0 of ``ahb_haddr`` are
ignored. No access waits for the core clock, and every access is answered
during a core reset.

3 Register Map
==============

The table below lists the registers. RO registers ignore writes.

======= =================== ==== ============================================
Offset  Name                Type Contents
======= =================== ==== ============================================
0x000   ID                  RO   0x4246_4401
0x004   CONTROL             WO   bit 0 SNAPSHOT: 1 requests a counter snapshot
0x008   STATUS              RO   bit 0 CONFIG_BUSY, bit 1 SNAPSHOT_BUSY,
                                 bit 2 SNAPSHOT_VALID, bit 3 CORE_CONFIGURED,
                                 bit 4 CORE_IDLE
0x010   THRESHOLD_LO        RW   T(k+1) in bits 3k+2:3k, k = 0 to 9
0x014   THRESHOLD_HI        RW   T(k+11) in bits 3k+2:3k, k = 0 to 9
0x018   TREND               RW   2:0 STALL_SHIFT, 6:4 STALL_LIMIT,
                                 10:8 HEAVY_SHIFT, 16:12 HEAVY_ITER,
                                 24:20 MAX_ITER (from Release 1.3)
0x020   SNAP_ACCEPTED       RO   codewords accepted
0x024   SNAP_CONVERGED      RO   decodes with outcome converged
0x028   SNAP_STALLED        RO   decodes with outcome stalled
0x02C   SNAP_HEAVY          RO   decodes with outcome heavy
0x030   SNAP_LIMIT          RO   decodes with outcome limit
0x034   SNAP_FRAMING        RO   framing errors
0x038   SNAP_ITERATIONS     RO   sum of the status iteration counts
======= =================== ==== ============================================

Unused bits read 0 and are ignored on write. CONTROL reads 0. The reset
value of TREND is 0x0000_3232 and its writable bits are 0x01F1_F777
(0x0001_F777 in Release 1.2, which has no MAX_ITER field). MAX_ITER reads
back as written, 21 to 31 included, and the core takes 0 and 21 to 31 as an
iteration limit of 20 (specification, section 3.8).

3.1 Status bits
---------------

CONFIG_BUSY is 1 from a configuration write or a fabric reset until the core
has captured the configuration, and while the configuration is sent again
after a core reset, from at most four ``hclk`` cycles after the core takes
its reset (specification, section 7.1). CORE_CONFIGURED gives the core's own
state. SNAPSHOT_BUSY is 1 from a SNAPSHOT write until the snapshot registers
are loaded. SNAPSHOT_VALID is 1 once a snapshot has completed since the
fabric reset. CORE_CONFIGURED and CORE_IDLE are the core's
configuration-valid flag and its idle state (no codeword loading, waiting,
decoding, copied or draining, or being discarded after a framing error),
through two-flop synchronizers.

3.2 Counters
------------

The seven counters are 32-bit core registers that wrap. A core reset clears
them. A decode is counted in its outcome counter and in SNAP_ITERATIONS
when it ends, not when its codeword leaves. The snapshot registers hold the
values captured by the last snapshot and are cleared by a fabric reset.

4 Requests That Meet
====================

The table below states the outcome wherever two requests can meet on one
address or resource.

=============================================== ===========================================================
Case                                            Outcome
=============================================== ===========================================================
configuration write during a decode             applies from the next decode start after the transfer
MAX_ITER write during a decode                  the decode ends under the limit that it started with
configuration write while a transfer is in      the new values are sent by the next transfer, and
flight                                          CONFIG_BUSY stays 1 until then
SNAPSHOT write while a snapshot is busy         merged with the open request, whose counters
                                                may have been captured before that write
snapshot during a core reset                    completes after the reset with counters captured then
core reset during a configuration transfer      the core takes the configuration again after the reset
fabric reset during a decode                    decode continues, defaults are sent to the core
both output ports ready                         only the port whose valid is 1 transfers
framing error while both banks are in use       cannot occur: ``hr_ready`` is 0, so no beat is taken
``hr_last`` early or late                       fragment discarded and counted (specification 4.1)
copy and drain of the handoff buffer            never in the same cycle, the copy goes first
copy and iteration-1 decode, working memory     the copy reads only in iteration 1's free read slots
=============================================== ===========================================================
