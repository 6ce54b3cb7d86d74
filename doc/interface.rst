.. ============================================================================
.. interface.rst -- ports and registers of both levels
.. ============================================================================

======================================
Trigger Interface: Ports and Registers
======================================

The trigger is seen from outside through the ports of ``trigger_top``: eight
sample buses, the trigger record, the register port, clocks, resets and scan.
The channel tile, ``channel_tile``, is a hardened block whose ports are listed in
section 2 for chip integration. Every number that a testbench needs is given
here or in the specification's sections on the units.

1. Top ports
============

1.1 Port list
-------------

The table below lists every port of ``trigger_top``. Times are for mode ``func``.

============================= === ===== ==================== ===========================================
Port                          Dir Width Clock                Budget and notes
============================= === ===== ==================== ===========================================
``adc0_data`` … ``adc7_data`` in  120   ``clk``              400 ps input delay
``trig_valid``                out 1     ``clk``              500 ps output delay
``trig_record``               out 64    ``clk``              500 ps output delay
``reg_req``                   in  1     ``reg_clk``          4.5 ns input delay
``reg_we``                    in  1     ``reg_clk``          4.5 ns input delay
``reg_addr``                  in  16    ``reg_clk``          4.5 ns input delay
``reg_wdata``                 in  32    ``reg_clk``          4.5 ns input delay
``reg_ack``                   out 1     ``reg_clk``          4.5 ns output delay
``reg_rdata``                 out 32    ``reg_clk``          4.5 ns output delay
``clk``                       in  1     --                   sample clock, 1.0 GHz
``reg_clk``                   in  1     --                   register clock, 100 MHz
``rst_n``                     in  1     async                reset of the ``clk`` domain, low active
``reg_rst_n``                 in  1     async                reset of the ``reg_clk`` domain, low active
``scan_en``                   in  1     --                   0 in ``func``, 1 in ``shift``
``test_mode``                 in  1     --                   0 in ``func``, 1 in ``shift``
``scan_in``                   in  10    ``clk``, ``reg_clk`` chain inputs
``scan_out``                  out 10    ``clk``, ``reg_clk`` chain outputs
============================= === ===== ==================== ===========================================

1.2 Sample buses
----------------

Each ``adcK_data`` carries ten 12-bit samples of channel K per ``clk`` cycle,
lane-major: lane L occupies bits ``12*L+11`` to ``12*L``, and lane 0 is the
oldest sample of the cycle. Samples are two's complement, as the ADC interface
delivers them. The input stage converts each to an unsigned code from 0 to
4095 by inverting bit 11, and every code in this document is such an unsigned
code. There is no valid or stall signal: every cycle carries ten samples.

1.3 Trigger record
------------------

``trig_valid`` is high for one cycle per record, and ``trig_record`` is valid in
that cycle. ``trig_record`` is 0 in every cycle without a record. The fields are
given in the following table.

========= ============= ==========================================================
Bits      Field         Meaning
========= ============= ==========================================================
63:61     channel       lowest qualifying channel in the reported lane
60:57     lane          first qualifying lane of the cycle, 0 to 9
56:54     type          event type of that channel and lane (section 2.4)
53:0      timestamp     ``clk`` cycle of the triggering sample at the top's input
========= ============= ==========================================================

The timestamp counts ``clk`` cycles. It is 0 for the first input cycle whose
samples are accepted after the ``clk`` domain leaves reset, and it wraps
modulo 2\ :sup:`54`. The record of a sample presented in input cycle n appears
in cycle n + 11.

1.4 Register port
-----------------

The register port is a four-phase handshake on ``reg_clk``:

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
   stable.
2. The block raises ``reg_ack``. For a read, ``reg_rdata`` is valid while
   ``reg_ack`` is high. For a write, ``reg_rdata`` is 0.
3. The host drops ``reg_req``. Address, direction and data may change from the
   next ``reg_clk`` cycle.
4. The block drops ``reg_ack``, and a new request may be raised in the cycle after
   ``reg_ack`` is seen low.

``reg_rdata`` is 0 whenever ``reg_ack`` is low. Every address answers. An
address that holds no register reads 0 and ignores writes. A request raised
while the ``clk`` domain is in reset waits without an acknowledge and is served
after that reset ends. A request that is still raised when a reset of the
``reg_clk`` domain ends, whether raised before or during it, is served after
that reset, and a request dropped during it is not (section 4).

2. Tile ports
=============

2.1 Port list
-------------

The tile has one clock. Its register port is synchronous to ``clk``, and all 256
pins lie on the south edge of the tile on M5.

======================= ===== ====== ================================================
Port                    Dir   Width  Function
======================= ===== ====== ================================================
``sample_data``         in    120    ten 12-bit samples, lane-major, as in 1.2
``event_valid``         out   10     one qualified event per lane
``event_type``          out   30     3-bit type per lane, lane L at bits 3L+2 to 3L
``event_level``         out   10     mid-side bit of each lane
``cfg_req``             in    1      one-cycle request
``cfg_we``              in    1      write when 1, read when 0
``cfg_addr``            in    8      register address (section 3.2)
``cfg_wdata``           in    32     write data
``cfg_ack``             out   1      one-cycle acknowledge
``cfg_rdata``           out   32     read data, 0 when ``cfg_ack`` is low
``clk``                 in    1      sample clock
``rst_n``               in    1      synchronous reset, low active
``scan_en``             in    1      scan shift enable
``scan_in``             in    4      chain inputs
``scan_out``            out   4      chain outputs
======================= ===== ====== ================================================

2.2 Tile timing
---------------

A sample word on ``sample_data`` in cycle n produces its lane's
``event_valid``, ``event_type`` and ``event_level`` in cycle n + 7. When
``event_valid`` of a lane is 0, its ``event_type`` is 0. ``event_level`` is
driven in every cycle.

A request with ``cfg_req`` high in cycle m is acknowledged by ``cfg_ack`` high in
cycle m + 3, with ``cfg_rdata`` valid for a read and 0 for a write. A write
takes effect from cycle m + 2. A read returns the register as it is in cycle
m + 1. Requests may be issued in consecutive cycles.

2.3 Reset
---------

The tile's ``rst_n`` is sampled at every edge. With ``rst_n`` low in cycles a to
r - 1 and high from cycle r, the tile's units are in reset in cycles a + 1 to r,
one cycle after the pin, while the valid bit of the samples follows the pin
itself (specification, section 4.1). The reset lasts at least one cycle. The
ports behave as the following table gives.

=============================== =========================================================
Port                            Behaviour
=============================== =========================================================
``sample_data``                 samples of input cycles a to r - 1 are ignored, and those
                                of input cycle r are the first counted and classified
``event_valid``, ``event_type`` 0 in cycles a + 2 to r + 6. Events of input cycle a - 6
                                and earlier appear as usual, those of input cycles a - 5
                                to a - 1 never
``event_level``                 0 in cycle a + 2 and undefined from a + 3 to r + 6
``cfg_req``                     a request in cycles a - 1 to r is dropped and never
                                acknowledged
``cfg_ack``, ``cfg_rdata``      0 in cycles a + 2 to r + 3. A request in cycle a - 2 or
                                earlier is acknowledged as usual, in cycle a + 1 at the
                                latest
=============================== =========================================================

Every register holds its reset value from cycle a + 2, so a write acknowledged
just before the reset is undone by it. The first request taken after a reset is
one in cycle r + 1, the second cycle with ``rst_n`` high. It is acknowledged in
cycle r + 4, and a read then returns the register's reset value.

The threshold sets in flight are reset too, so the samples of input cycles r to
r + 4 are classified with events disabled and sorted into the histograms by mid
2048. After a reset the tile is in automatic mode, and no event is marked until
the tracker locks, or until an apply with ``CONTROL.manual`` set.

2.4 Event types
---------------

Event types are coded as in the following table. Section 4.4 of the
specification defines each event.

===== ================= ======================================================
Code  Name              Zone sequence
===== ================= ======================================================
0     none              --
1     rise              low to high, directly or through the band
2     fall              high to low, directly or through the band
3     runt_high         low, into the band, back to low
4     runt_low          high, into the band, back to high
5     dwell             inside the band for the dwell limit in samples
===== ================= ======================================================

3. Registers
============

3.1 Address map
---------------

The register port addresses 32-bit registers by word. The address space is
divided as shown below.

==================== =================================================
Address              Contents
==================== =================================================
0x0000 to 0x00FF     top registers (3.3)
0x0100 to 0x01FF     tile of channel 0, register ``reg_addr[7:0]``
0x0100·(k+1) + a     tile of channel k, register a (k = 0 to 7)
0x0900 to 0xFFFF     none: read 0, writes ignored
==================== =================================================

3.2 Tile registers
------------------

The tile registers are listed in the next table, by ``cfg_addr``. Bits not
listed read 0 and ignore writes. Registers marked *shadow* are written into a
shadow copy, which reads back, and are copied to the active set by
``COMMAND.apply`` (3.4).

======= ================ ====== ======================================== =============
Addr    Name             Access Fields                                   Reset
======= ================ ====== ======================================== =============
0x00    CONTROL          RW     [0] manual, [1] freeze                   0
0x01    COMMAND          W      [0] clear, [1] apply; reads 0            0
0x02    STATUS           RO     [0] top_valid, [1] base_valid,           0
                                [2] events_enabled, [3] manual_applied,
                                [5:4] lock state (specification 4.3)
0x03    WINDOW           RW     [11:0] offset, [19:16] shift. A write    offset 0, shift 7
                                clears the histograms (3.4)
0x04    MIN_COUNT        RW     [15:0] minimum count for a level, at     64
                                least 1
0x05    DECAY            RW     [23:0] decay interval in cycles, 0 off,  65536
                                which also stops re-centring, else at
                                least 7 (specification 4.3)
0x06    MIN_SWING        RW     [11:0] minimum span to re-centre mid     256
0x07    FILTER           RW     [3:0] level filter shift k               4
0x08    DWELL            RW     [11:0] dwell limit in samples, 0 off     0
0x09    QUALIFY          RW     [4:0] type enable, [12:8] width test,    0x1F
                                [20:16] run test; bit t-1 for type t
0x0A    LOCK_WINDOW      RW     [11:0] lock window in cycles, 0 acts     32
                                as 1
0x10    FRACTION         shadow [7:0] low, [15:8] mid, [23:16] high,     26, 128, 230
                                in 1/256 of the swing
0x11    HYSTERESIS       shadow [7:0] low, [15:8] mid, [23:16] high,     8, 8, 8
                                in codes
0x12    MANUAL_LOW       shadow [11:0] code                              1024
0x13    MANUAL_MID       shadow [11:0] code                              2048
0x14    MANUAL_HIGH      shadow [11:0] code                              3072
0x15    UNIT_INTERVAL    shadow [11:0] samples per UI, unsigned 4.8      0x400 (4.0)
0x16    WIDTH_LIMIT      shadow [7:0] minimum UI, [15:8] maximum UI      0, 0
0x17    RUN_LIMIT        shadow [7:0] minimum UI, [15:8] maximum UI      0, 0
0x20    TOP_LEVEL        RO     [11:0] filtered top level                0
0x21    BASE_LEVEL       RO     [11:0] filtered base level               0
0x22    THRESHOLD_LOW    RO     [11:0] low threshold in use              2048
0x23    THRESHOLD_MID    RO     [11:0] mid threshold in use              2048
0x24    THRESHOLD_HIGH   RO     [11:0] high threshold in use             2048
0x25    HALVINGS         RO     [15:0] halving count                     0
0x40+b  ABOVE_BIN        RO     [15:0] count of bin b, [31:16] halvings  0
0x80+b  BELOW_BIN        RO     [15:0] count of bin b, [31:16] halvings  0
======= ================ ====== ======================================== =============

Bins exist for b from 0 to ``BINS`` - 1, and ``BINS`` is 24 (specification,
section 9.1). At the reset value of ``WINDOW`` the bins are 128 codes wide and
span codes 0 to 3071, and the last bin also counts every higher code. Shifts 3
to 9 are usable (specification, section 4.3). ``STATUS.events_enabled`` is the
event enable of the threshold set formed in the cycle that the read returns,
and ``THRESHOLD_LOW`` to ``THRESHOLD_HIGH`` return the set that the comparisons
use in that cycle. Addresses 0x40 + ``BINS`` to 0x7F and
0x80 + ``BINS`` to 0xFF read 0. A limit of 0 UI in ``WIDTH_LIMIT`` or
``RUN_LIMIT`` means that bound is not tested.

3.3 Top registers
-----------------

The top registers are listed below by ``reg_addr``.

======= ================ ====== ============================================ =========
Addr    Name             Access Fields                                       Reset
======= ================ ====== ============================================ =========
0x00    IDENT            RO     [31:0] 0x54524731                            --
0x01    CONTROL          RW     [0] arm                                      0
0x02    SOURCE_MASK      RW     [7:0] channel may trigger, bit k channel k   0xFF
0x03    LEVEL_QUALIFY    RW     bit 2k: channel k must be high,              0
                                bit 2k+1: channel k must be low
0x04    HOLDOFF          RW     [23:0] holdoff in samples                    0
0x05    TRIGGER_COUNT    RO     [31:0] records sent since reset, wrapping    0
======= ================ ====== ============================================ =========

A write to a top register takes effect within 4 ``clk`` cycles of the
acknowledge being raised in the ``clk`` domain, and always before ``reg_ack``
rises.

3.4 Commands
------------

``COMMAND.clear`` in cycle m starts a clear of eight edges, m + 1 to m + 8, at
each of which both histograms of the tile are emptied, the halving count is set
to 0 and both level-valid flags are cleared. In automatic mode it loads the
starting mid with the mid in use, so the levels form again from samples sorted
as before. It returns the lock state to acquiring, except during a re-centring,
which lasts until the restarted clear ends (specification 4.3). A write to
``WINDOW`` acts as ``COMMAND.clear`` in the same cycle. ``COMMAND.apply`` copies
every shadow register to the active set at once. Both may be written in one
access, and both read as 0.

4. Where requests meet
======================

The outcome where two requests meet on one register or resource is given in the
following table. Cycle m is the cycle of ``cfg_req`` at the tile.

============================================ =========================================================
Case                                         Outcome
============================================ =========================================================
bin read during a bin update                 returns the bin as it is in cycle m + 1: the updates of
                                             input cycles up to m - 3 are included, later ones are not
bin read in the cycle of a halving           returns the value before or after the halving, as the
                                             halving falls before or after cycle m + 1; bits 31:16
                                             give the halving count that matches the count returned
bin read during a clear                      returns 0 and halving count 0 if the clear took effect
                                             by cycle m + 1, else the old value
freeze set by a write in cycle m             bins hold the samples of input cycles up to m - 2;
                                             no halving or clear by decay while frozen
clear while frozen                           clears; the histograms stay frozen and empty
clear requested in cycle m                   bins count only samples of input cycles m + 6 and later
``WINDOW`` written in cycle m                acts as a clear in cycle m. Samples of input cycles up
                                             to m are binned with the old window, and every one of
                                             them is dropped
clear during a re-centring                   the clear restarts, and the state stays re-centring
                                             until its eighth edge, then becomes acquiring
bin read after a reset of one cycle          returns only the samples of input cycles after the reset:
                                             the hits in flight at the reset are dropped (section 4.2
                                             of the specification)
apply in cycle m                             all shadow values become active together from cycle m + 2,
                                             and the unit-interval limits converted from them test
                                             events from cycle m + 7, those of input cycle m + 2 on.
                                             Thresholds follow as the specification's section 4.3
                                             gives
shadow write and apply in the same access    impossible: they are different addresses
write to a shadow register after apply       changes only the shadow; the active set holds
top register write while a record is sent    the record in flight is unchanged; the write applies to
                                             samples at S2 or S3 from the cycle after it takes
                                             effect, and a ``HOLDOFF`` write acts from the next record
request while the ``clk`` domain is in reset waits without ``reg_ack``; served after the reset ends
request while the ``reg_clk`` domain resets  ``reg_ack`` and ``reg_rdata`` are as section 6.2 of the
                                             specification gives, and a write already passed to the
                                             ``clk`` side is completed there. A request still raised
                                             when the reset ends is taken again once the synchronized
                                             acknowledge is low and served, so such a write takes
                                             effect twice. A request dropped during the reset is not
                                             served
access when ``rst_n`` rises                  waits until the bridge's ``clk`` side leaves reset, then
                                             is served; registers read their reset values
access when ``reg_rst_n`` rises              waits until the bridge's ``reg_clk`` side leaves reset,
                                             then is served
tile request when its ``rst_n`` rises        dropped without ``cfg_ack``, because the register block
                                             is still in reset; a request one cycle later is served
                                             (section 2.3)
read of a tile while its channel triggers    the read and the record do not interact
============================================ =========================================================
