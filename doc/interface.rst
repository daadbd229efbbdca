Chengdu-HDRF interface
======================

This document gives everything that can be seen at the ports of ``hdrf_top``
and of the partition ``hdrf_quad``, the register map, and the outcome wherever
two requests can meet on one address or resource. Behaviour inside the
pipeline is in the specification.

Top ports
---------

N is the sensor port and output number, 0 to 3.

=======================  ====  =====  ======================================
Port                     Dir   Width  Use
=======================  ====  =====  ======================================
``core_clk``             in    1      core clock, 1.41 GHz
``core_rst_n``           in    1      core reset, active low
``hclk``                 in    1      AHB clock, 250 MHz
``hresetn``              in    1      AHB reset, active low, released on an
                                      ``hclk`` edge
``hsel``                 in    1      AHB-Lite slave select
``haddr``                in    12     byte address
``htrans``               in    2      transfer type
``hwrite``               in    1      write
``hsize``                in    3      transfer size; only word (2) is legal
``hburst``               in    3      burst type, not used
``hprot``                in    4      protection, not used
``hwdata``               in    32     write data
``hready``               in    1      previous transfer done, on the bus
``hreadyout``            out   1      this slave's ready
``hrdata``               out   32     read data
``hresp``                out   1      0 OKAY, 1 ERROR
``irq``                  out   1      level interrupt, active high
``rx_clk<N>``            in    1      forwarded DDR clock, 800 MHz
``rx_rst_n<N>``          in    1      sensor port reset, active low
``rx_data<N>``           in    32     sensor data, both edges
``rx_tag<N>``            in    2      sensor word kind, both edges
``axis<N>_tdata``        out   64     three 20-bit pixels, flags in 61:60
``axis<N>_tvalid``       out   1
``axis<N>_tlast``        out   1      last beat of a row
``axis<N>_tuser``        out   1      first beat of a frame
``axis<N>_tready``       in    1
``scan_en``              in    1      scan shift enable
``test_mode``            in    1      test mode: reset bypass, clock gates on
``scan_in``              in    68     chain inputs
``scan_out``             out   68     chain outputs
=======================  ====  =====  ======================================

``hburst`` and ``hprot`` are taken and ignored: each beat of a burst is served
as a single transfer. Only ``htrans[1]`` is read, so IDLE and BUSY start no
transfer and SEQ is served as NONSEQ.

Partition ports
---------------

Every partition port except the sensor port and ``test_mode`` is registered
inside the partition, and the top registers its side too.

=======================  ====  =====  ======================================
Port                     Dir   Width  Use
=======================  ====  =====  ======================================
``core_clk``             in    1
``core_rst_n``           in    1      synchronous to ``core_clk``, from the
                                      top's synchronizer
``rx_clk``               in    1
``rx_rst_n``             in    1      asynchronous, straight from the pin
``rx_data``              in    32     straight to the capture flops
``rx_tag``               in    2      straight to the capture flops
``axis_tdata``           out   64
``axis_tvalid``          out   1
``axis_tlast``           out   1
``axis_tuser``           out   1
``axis_tready``          in    1      room in the top's output FIFO
``cfg_gain``             in    12     configuration snapshot, see below
``cfg_knee_lo``          in    12
``cfg_knee_slope``       in    16
``cfg_motion_en``        in    1
``cfg_motion_cap``       in    9
``cfg_pol_mask``         in    2
``cfg_max_age``          in    9
``cfg_rows``             in    12     rows a frame, a multiple of 64
``cfg_est_base``         in    4      EST fields, applied with the snapshot
``cfg_est_shift``        in    5
``cfg_est_k``            in    3
``cfg_frame``            in    16     frame from which the snapshot applies
``cfg_now``              in    1      apply at the next start of frame
``cfg_seq``              in    1      toggles once for each new snapshot
``sts_sel``              in    4      counter select
``sts_data``             out   32     selected counter
``est_frame``            out   16     number of the frame in progress
``est_req_valid``        out   1      threshold request, one cycle
``est_req_row``          out   7      tile row asked for
``est_req_base``         out   4      EST.BASE of the request's frame
``est_thr_valid``        in    1      one threshold
``est_thr_row``          in    7
``est_thr_tile``         in    5
``est_thr``              in    4
``est_sum_valid``        out   1      one tile's contrast sum
``est_sum_row``          out   7
``est_sum_tile``         out   5
``est_sum``              out   21
``est_sum_base``         out   4      EST of frame ``est_frame``, for its
``est_sum_shift``        out   5      sums
``est_sum_k``            out   3
``scan_en``              in    1
``test_mode``            in    1
``scan_in``              in    15     chains 0-13 ``core_clk``, 14 ``rx_clk``
``scan_out``             out   15
=======================  ====  =====  ======================================

Link rules between the top and a partition:

* ``cfg_*``: the top changes the fields and toggles ``cfg_seq`` in the same
  cycle, then holds them until the next snapshot. The partition takes a
  snapshot when it sees ``cfg_seq`` change.
* ``sts_data`` shows the counter that ``sts_sel`` selects from the third
  ``core_clk`` edge after the top's ``sts_sel`` register changes.
* ``axis_tready`` low means that the top's output FIFO has room for at most
  eight more beats. The partition stops presenting beats within four cycles
  of seeing it low.
* ``est_thr_*`` and ``est_sum_*`` carry one word a cycle while valid. The
  partition never refuses a threshold, and the engine never refuses a sum.

Output port
-----------

Each AXI4-Stream port carries one image row as 320 beats, 960 pixels, three
20-bit pixels a beat in bits 59:0 (the leftmost pixel in bits 19:0). Bit 60 is
set on a beat that holds padding, and bit 61 on every beat of a row output
without its short row. ``tlast`` marks the 320th beat of each row and
``tuser`` the first beat of the first row of a frame. A long row that starts
while more than 16 words of the padding of a long row cut short are still to
be sent is skipped, as the specification states under Rows cut short, so a
frame can carry fewer rows than the sensor sent.
Counter 7 counts the rows output. The port follows the
AXI4-Stream rules: once ``tvalid`` is high, data and sideband hold until the
beat is taken, except that ``core_rst_n`` withdraws it. During and after a
core reset ``tvalid``, ``tlast`` and ``tuser`` are low until the first beat.

Outputs without a valid and in reset
------------------------------------

Every output has a defined value in every cycle, also when no valid qualifies
it. Outputs that carry data next to a valid either drop to zero or keep a
value, as the tables give. No output depends on ``rx_rst_n``.

A core reset reaches the outputs after its synchronizer stages. At the
partition, ``axis_tvalid``, ``axis_tlast``, ``axis_tuser``, ``est_*``,
``sts_data`` and ``axis_tdata`` hold their reset values from the fourth
``core_clk`` edge at which the partition's ``core_rst_n`` is low. At the top,
the AXI outputs hold them from the fourth or fifth edge at which ``core_rst_n``
is low, as the synchronizer's first flop resolves; before it they run as usual.
The register block takes ``hresetn`` on the first ``hclk`` edge. The values
stay until the first valid cycle after the reset ends.

Partition outputs:

================================================ ================== ===================
Output                                           While valid is low In core reset
================================================ ================== ===================
``axis_tdata``                                   0                  0
``axis_tlast``, ``axis_tuser``                   0                  0
``axis_tvalid``                                  -                  0
``est_req_row``                                  next row (note)    0
``est_req_base``                                 next BASE (note)   0
``est_req_valid``                                -                  0
``est_sum_row``, ``est_sum_tile``, ``est_sum``   last value         0
``est_sum_valid``                                -                  0
``est_frame``                                    (no valid)         0
``est_sum_base``, ``est_sum_shift``              (no valid)         0
``est_sum_k``                                    (no valid)         0
``sts_data``                                     (no valid)         0
``scan_out``                                     0                  0
================================================ ================== ===================

Note that ``est_req_row`` and ``est_req_base`` are loaded in every cycle with
the tile row and BASE that the partition's next threshold request will name,
so while ``est_req_valid`` is low they can move on before the request is sent.
They are read only with ``est_req_valid``. The bench checks ``est_req_row``
only then and in reset.

Top outputs:

================================================ ================== ===================
Output                                           While valid is low In reset
================================================ ================== ===================
``axis<N>_tdata``                                last value         last value; it can change once, at the edge at which the reset reaches the port
``axis<N>_tlast``, ``axis<N>_tuser``             last value         0
``axis<N>_tvalid``                               -                  0
``hrdata``                                       last value         0 (``hresetn``)
``hresp``                                        0                  0 (``hresetn``)
``hreadyout``                                    -                  1 (``hresetn``)
``irq``                                          (no valid)         0 (``hresetn``)
``scan_out``                                     0 in ``func``      0 in ``func``
================================================ ================== ===================

For ``hrdata`` the valid cycle is the one in which ``hreadyout`` rises at the
end of a transfer, so the read data stays on the bus until the next transfer
completes. ``hresp`` is high only in the two cycles of an ERROR response, the
first with ``hreadyout`` low and the second with it high. An ERROR response
leaves ``hrdata`` as it was.

Register map
------------

Every register is 32 bits. Every transfer takes one wait state, so that
each bus output comes from a flop. Transfers other than a 32-bit access at an aligned
address, accesses to an address not listed, and writes to a read-only register
get a two-cycle ERROR response and have no effect. Fields not listed read as
zero. The configuration registers (0x010 to 0x024) take effect only through
``COMMIT``, or through the resend after a reset, which carries the registers
as they stand.

======  =============  ====  =======================================================
Offset  Name           Type  Fields (reset value)
======  =============  ====  =======================================================
0x000   ID             RO    [31:0] 0x48445246
0x004   INFO           RO    [3:0] lanes (4), [7:4] partitions (4)
0x010   GAIN           RW    [11:0] short-pixel gain, 8.4 fixed point (0x100)
0x014   KNEE           RW    [11:0] LO, long level where the weight starts to fall
                             (3072); [31:16] SLOPE (256)
0x018   MOTION         RW    [0] EN (1); [16:8] CAP, long weight in moving cells
                             (0)
0x01C   EVENT          RW    [1:0] POL_MASK (3); [16:8] MAX_AGE in row times (64)
0x020   FRAME          RW    [5:0] ROWS / 64 (34); 0 is stored as 1, and values
                             over 34 as 34
0x024   EST            RW    [3:0] BASE (4); [12:8] SHIFT (12); [18:16] K (2)
0x030   COMMIT         RW    write: [15:0] frame F, [16] NOW; read: [0] BUSY
0x034   STATUS         W1C   [0] CORE_RESET, [1] COMMIT_DONE, [2] FRAME (1.1)
0x038   IRQ_EN         RW    [2:0] (0); bit 2 is new in 1.1
0x040   RAM_ADDR       RW    [10:0] word, [17:16] partition (0)
0x044   RAM_WDATA_HI   RW    [6:0] bits 38:32 of the next RAM write (0)
0x048   RAM_DATA       RW    write: word := {RAM_WDATA_HI, data}; read: bits 31:0,
                             and bits 38:32 into RAM_RDATA_HI
0x04C   RAM_RDATA_HI   RO    [6:0] bits 38:32 of the last RAM read (0)
0x100   COUNT          RO    0x100 + 0x40 q + 4 i: counter i (0 to 12) of
                             partition q (0 to 3); the addresses of i = 13 to 15
                             are not listed
======  =============  ====  =======================================================

``irq`` is high while any bit of STATUS AND IRQ_EN is set. It is registered,
so it follows STATUS one ``hclk`` cycle later.

A write to COMMIT while BUSY is set waits (``hreadyout`` low) until the earlier
commit is acknowledged. BUSY is set from the write until the core acknowledges
the snapshot, and ``STATUS.COMMIT_DONE`` is set then. ``STATUS.CORE_RESET`` is
set at the third or fourth rising edge of ``hclk`` after ``core_rst_n`` rises,
if ``hresetn`` is high there. The snapshot that the register block sends again
after a reset does not set COMMIT_DONE, unless it carries a commit that the
reset cut off. BUSY reads 1
while a commit or a resend is outstanding, so it reads 1 during a core reset.
RAM_ADDR does not advance after an access, and writes return ``hrdata`` = 0.

``STATUS.FRAME`` and ``IRQ_EN[2]`` are new in release 1.1, which changes no
other register, field, reset value or port. FRAME is set once a frame, by the
beat on ``axis0`` that carries ``axis0_tuser``, with the latency given in the
specification (Frame interrupt): STATUS reads it from the third or fourth
rising edge of ``hclk`` after the ``core_clk`` edge that takes the beat, and
``irq`` rises one edge later. A read of STATUS returns the register as it
stands in the transfer's wait state. Two first beats less than four ``hclk``
cycles apart could merge into one set, which rows of 320 beats rule out. Each
reset acts on it as follows.

=================  =========================================================
Reset              Effect on FRAME
=================  =========================================================
``hresetn``        clears ``STATUS.FRAME`` and ``IRQ_EN[2]``. A beat taken
                   while ``hresetn`` is low is not recorded.
``core_rst_n``     ``STATUS.FRAME`` keeps its value. A beat taken in the
                   three ``hclk`` cycles (12 ns) before ``core_rst_n``
                   falls, or after it falls, may be lost. The first beat
                   after the reset sets it as usual.
``rx_rst_n<N>``    none. Port 0's output simply has no frame start until its
                   sensor sends a new frame.
=================  =========================================================

Reads of COUNT and accesses to RAM_DATA wait with ``hreadyout`` low until the
core has answered. Each counter is read as it was at one core cycle during the
wait.

Counters
--------

Each partition has these 32-bit counters, which wrap. Counters 0 to 2 are
cleared by the port's ``rx_rst_n`` and by ``core_rst_n``, the others by
``core_rst_n``.

==  ================  ========================================================
i   Name              Counts
==  ================  ========================================================
0   FIFO_EVENT_DROP   event words dropped at the capture FIFO
1   FIFO_PIXEL_DROP   pixel words dropped at the capture FIFO
2   FIFO_CTRL_DROP    control words dropped at the capture FIFO (full)
3   QUEUE_DROP        events dropped because their bank queue was full
4   EVENT_ACCEPT      events that dispatch took, applied or discarded by rule
5   EVENT_APPLY       events added to a motion count
6   EVENT_DISCARD     events discarded by rule (polarity, age, range, band,
                      generation, band reset)
7   ROWS_OUT          long rows output
8   ROWS_PADDED       rows cut short and padded, and long rows skipped
                      behind the padding of a long row cut short
9   ALIGN_MISS        long rows output without their short row
10  FRAMES_BROKEN     frames in which a control word was lost, or cut by
                      ``rx_rst_n``
11  FRAMES            start-of-frame words taken
12  BAND_RESET        band resets
==  ================  ========================================================

Every accepted event is applied, discarded or dropped at its queue, so counter
4 equals counters 3 + 5 + 6 once the queues are empty. The flood figures are
counters 0, 1 and 3 (drops) and counter 4 (the accepted rate).

Requests that meet
------------------

Same bank word
   Two operations in one four-cycle bank frame that touch one word act in
   slot order: the second sees the first's result. An event and a clearing
   read of the same word act in the order in which they take their slots, and
   an event that comes after the clearing read is discarded (generation).
   The lanes' reads take their slots before queued events.

Estimator RAM word, AHB against the engine
   Each engine operation is a read, or a read and a write of one word in
   consecutive cycles, and an AHB access is never placed between the two. An
   AHB write therefore lands either before an engine update (which then
   starts from the written word) or after it (and stays); the order between
   the two is free. An AHB read returns the word as it was before or after
   an engine update, never half updated. A threshold read returns the word as
   it was before or after an AHB write of it, and the order between the two
   is free.

Configuration against a running frame
   A snapshot applies only at a start of frame, so no frame mixes settings.
   Which frame of each port is the first to use it is given in the
   specification under Configuration.

Commit against commit
   A second commit waits for the first to be acknowledged. Each partition then
   holds only the newest snapshot that it has not applied.

STATUS write against a new FRAME (1.1)
   A write of 1 to ``STATUS[2]`` clears FRAME in the wait state of the
   transfer. If the synchronized beat sets FRAME at that same ``hclk`` edge,
   the set wins: FRAME reads 1 afterwards and ``irq`` stays high. A set one
   edge earlier is cleared by the write, and one edge later sets FRAME again.
   The other STATUS bits behave the same way against their own sets.

AHB access against a reset
   During ``hresetn`` the register block takes no transfer. An access that
   needs the core waits while ``core_rst_n`` is asserted and completes after
   it, with the counters reset. An access to RAM_DATA also waits until the
   estimator RAMs have been cleared.
