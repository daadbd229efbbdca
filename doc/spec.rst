Chengdu-HDRF specification
==========================

Chengdu-HDRF sits on the logic die of a stacked event-frame sensor. It fuses the
short and long exposures of each image row into 20-bit linear HDR pixels, and it
uses the sensor's events to find moving 2x2-pixel cells, so that the blend takes
less of the long exposure where the scene moves. The pixel die sends each
960-column quadrant of the image over its own double-data-rate port. Each
quadrant is handled by one hardened partition (``hdrf_quad``), placed four
times. The top (``hdrf_top``) holds the per-tile threshold estimator, the
AHB-Lite register block and the four AXI4-Stream outputs.

The design is built in ASAP7. Setup is signed off at SS (0.63 V, 100 C) with
5% OCV, and hold at SS and FF.

Levels and sizes
----------------

=========  =============  =======================  ================================================
Level      Module         Instances                Macros
=========  =============  =======================  ================================================
partition  ``hdrf_quad``  ``u_quad0``-``u_quad3``  8 x ``fakeram7_256x32``, 3 x ``fakeram_256x128``
top        ``hdrf_top``                            4 x ``fakeram7_2048x39``
=========  =============  =======================  ================================================

``hdrf_quad`` has one parameter, ``LANES`` (L), which is 4. The motion band
layout below is written for L = 4, the only value that gives 11 macros a
partition and 48 in all, and the RTL stops at elaboration for any other value.
The planned sizes were 68,000 cells a partition and 26,000 for the top's own
logic. The measured counts are recorded in ``runs/`` and in the README.

Clocks, modes and resets
------------------------

=============  =========  =====================  ========  =====
Clock          Level      Source                 func      shift
=============  =========  =====================  ========  =====
``core_clk``   both       SoC PLL                709.2 ps  10 ns
                                                 666.7 ps
``rx_clk0-3``  top        pixel die, one a port  1.25 ns   10 ns
``rx_clk``     partition  its port's ``rx_clk``  1.25 ns   10 ns
``hclk``       top        fabric                 4 ns      10 ns
=============  =========  =====================  ========  =====

``core_clk`` runs at 709.2 ps (1.41 GHz) in the base grade and at 666.7 ps
(1.50 GHz) in the 1.5 GHz grade, which `Speed grades`_ describes. All clocks
are asynchronous to each other in both modes. The sensor port uses
both edges of ``rx_clk``. In ``func`` both ``scan_en`` and ``test_mode`` are
0. In ``shift`` both are 1, every clock runs at 100 MHz and the chains shift.

Resets are active low and every flop takes its reset synchronously, because the
ASAP7 scan flop has no asynchronous reset. Each reset input is brought into
each domain that it clears through its own two-flop synchronizer, so that both
its assertion and its release are synchronous in that domain. In
``test_mode`` the synchronizers are bypassed and the reset input drives the
domain directly. ``hresetn`` is already synchronous to ``hclk`` (AHB requires
it) and is used directly, so an AHB transfer in the first cycle after its
release is served.

===============  ==================================  =======================
Reset            Clears                              Minimum assertion
===============  ==================================  =======================
``rx_rst_n<N>``  port N's capture row and FIFO,      64 ``rx_clk`` cycles
                 both sides of its FIFO               (80 ns)
``core_rst_n``   all ``core_clk`` logic, both sides   200 ``core_clk`` cycles
                 of every FIFO and handshake          (141.8 ns)
``hresetn``      the register block and the hclk      32 ``hclk`` cycles
                 side of every handshake              (128 ns)
===============  ==================================  =======================

Every clock runs during every reset. The minimum lengths cover the two-flop
synchronizers, the stop-then-clear sequence of the FIFOs below, and the
handshakes in both directions, with margin for the slowest clock involved.

Crossings
~~~~~~~~~

Each sensor port's capture FIFO and each handshake between ``hclk`` and
``core_clk`` is reset on both sides when either side's reset is asserted. A
side that sees the other side's reset (through a synchronizer) first stops:
the FIFO's write side accepts nothing, the read side reads nothing, and a
handshake side drops its request. It then waits a fixed time before it clears
its own pointers, so that the other side has stopped too and never sees a
pointer move by more than one Gray step while it is running. The write side of
a capture FIFO waits 8 ``rx_clk`` cycles and the read side 16 ``core_clk``
cycles. Both wait times exceed three cycles of the other side's clock.

Effect of each reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

``rx_rst_n<N>`` alone
   Port N's FIFO and its drop counters (counters 0 to 2 in the interface
   document) are cleared, and words that arrive during the reset are neither
   stored nor counted. The capture flops have no reset, since they are
   overwritten on every edge and the FIFO ignores them while it is stopped. The other ports and the core carry on. After the release the
   pixel die sends idle words for at least 64 ``rx_clk`` cycles (the quiet
   time), and dispatch of port N discards every word until the next start of
   frame. A row that was in flight is cut short: it is padded and flagged as
   in `Dispatch`_, and the frame is counted as broken.

``core_rst_n`` alone
   Every core-side unit is cleared, the motion band included, and every
   partition waits for a start of frame. Each estimator RAM is written to
   zero (2,048 cycles), so that every tile starts as not valid. Threshold
   requests and sums wait in their queues meanwhile. The register block keeps its values.
   When the reset ends the core asks the register block for the whole
   configuration, which is sent again and applied at each partition's next
   start of frame, whatever frame number it carries. ``STATUS.CORE_RESET`` is
   set. Outputs that were in flight are lost. An AXI beat that was presented
   is withdrawn with ``tvalid`` low, so a row can end without ``tlast``.
   Words that reach a sensor port in the first 8 ``rx_clk`` cycles after
   ``core_rst_n`` rises may be dropped, and are not counted. An access to
   RAM_DATA also waits until the estimator RAMs have been cleared.

``hresetn`` alone
   The register block returns to its defaults. The core is not reset. When the
   reset ends the register block sends its (default) configuration, which is
   applied at each partition's next start of frame. A transfer in the first
   cycle after release is served.

While the logic behind a port is in reset, that port accepts nothing: the
sensor port drops every word, the AXI outputs hold ``tvalid`` low, and the AHB
port answers with ``hreadyout`` high and no effect only while ``hresetn`` is
low (as AHB defines). An AHB access that needs the core (a counter, the
estimator RAM, a commit) while ``core_rst_n`` is asserted waits until the core
is out of reset and its handshake is running again.

Sensor port
-----------

Each port carries 32 data bits (``rx_data``) and 2 tag bits (``rx_tag``) on
both edges of ``rx_clk``, center-aligned: data is valid from 180 ps before to
180 ps after each edge at the block pins. One 34-bit word arrives on each
edge. The word on the rising edge comes first.

======  =======  =====================================================
Tag     Kind     Data
======  =======  =====================================================
0       idle     ignored
1       event    [31:22] x (0-959), [21:10] y, [9] polarity (1 = on),
                 [8:0] timestamp in row times, modulo 512
2       pixels   [11:0] pixel of the even column, [23:12] pixel of the
                 odd column, [31:24] zero
3       control  [31:28] opcode, the rest by opcode
======  =======  =====================================================

======  ========================  ====================================
Opcode  Meaning                   Fields
======  ========================  ====================================
1       start of frame            [15:0] frame number
2       start of short row        [11:0] row index y, [20:12] row time
3       start of long row         [11:0] row index y, [20:12] row time
4       end of frame              none
other   no action, but it ends    none
        the row in progress like
        every control word
======  ========================  ====================================

A row is 480 pixel words (960 pixels) and follows its start-of-row word. A
frame has ``FRAME.ROWS`` rows, a multiple of 64 from 64 to 2176. Row y's short
row is sent one to eight row times before its long row. Within one row time
the long row is sent before the short row. Idle and event words may come
between any two words. The pixel die sends the frame number of each frame in
its start-of-frame word, and the four ports' frames start at unrelated times.

Quadrant pipeline
-----------------

Capture
~~~~~~~

Every data and tag bit passes an input buffer and a short matched delay (see
the timing budgets) and is captured by a rising-edge flop and a falling-edge
flop in the capture row behind the pins.
The falling-edge word is retimed to the next rising edge, and each rising
edge writes one entry (two words, earlier word in the low half) into a 16-entry
asynchronous FIFO with Gray pointers, read in ``core_clk``.

An entry holds 69 bits: the two words and a ``lost`` bit. Words are admitted by
kind against the fill level that the write side sees:

==============  =============================================
Fill (entries)  Admitted
==============  =============================================
0 to 11         every word
12 and 13       pixel and control words; events are dropped
14 and 15       control words only; events and pixels dropped
16 (full)       nothing
==============  =============================================

A dropped word becomes idle within its entry, and an entry with no word left
is not written. Idle words are never written. Each dropped event, pixel and
control word increments its own counter (counters 0, 1 and 2), which is
Gray-coded and read in ``core_clk`` through a synchronizer. When a control word
is dropped the next written entry carries ``lost`` = 1. Dispatch takes
``lost`` before the entry's own words, so a start of frame in that entry is
taken.

Dispatch
~~~~~~~~

Dispatch reads one FIFO entry a cycle and decodes both of its words in that
cycle, earlier word first. It stalls only when a lane or the aligner cannot
take a word. That happens when the output is held by ``tready``, and for about
11 cycles at most while the aligner sends the last 16 words of a padding (see
`Rows cut short`_). Events never stall it.

After any reset, and after an entry with ``lost`` set, dispatch discards every
word until a start-of-frame word. A frame during which ``lost`` was seen, or
that ``rx_rst_n`` cuts between its start and its end of frame, is counted as
broken (counter 10). A port reset between an end of frame and the next start
of frame breaks no frame. A ``lost`` bit there counts as a broken frame,
since the lost word most likely belonged to the next frame.

Control words:

* Start of frame records the frame number, applies a pending configuration
  whose frame has come (see `Configuration`_), and clears the motion band if a
  reset or a broken frame came since the last start of frame, or if the
  frame height (``FRAME.ROWS``) changes with the configuration applied there.
* Start of row sets the row kind, index and row time. The row time is the
  current time for the event age check.
* Every control word ends the row in progress. If that row had fewer than 480
  pixel words, it is padded with zero pixels to 480 words (counter 8), as
  described under `Rows cut short`_. Pixel words beyond the 480th, and pixel
  words outside a row, are discarded.

Pixel words of a short row go to the aligner. Pixel words of a long row go to
the lanes, word w of the row to lane w mod 4, each with the short pixels that
the aligner holds for it.

Event words are checked in this order, and the first failing check discards
the event by rule (counter 6):

1. polarity: an event whose polarity bit is not set in ``EVENT.POL_MASK``
   (bit 0 for polarity 0, bit 1 for polarity 1);
2. age: (row time - timestamp) mod 512 > ``EVENT.MAX_AGE``;
3. range: x > 959 or y >= ``FRAME.ROWS``;
4. band: the event's cell row is not in the motion band, or is the row being
   cleared.

Every event that reaches these checks counts as accepted (counter 4). An event
that passes is queued at its bank (see below). If that bank's queue is full the
event is dropped (counter 3) and nothing stalls.

Rows cut short
~~~~~~~~~~~~~~

A short row cut short keeps its length in the aligner, and its long row reads
zero short pixels beyond that length. A long row cut short after K pixel words
lacks R = 480 - K words. The aligner pads it behind the words already sent, two
words a cycle while the lane buffers have room, and every padding word takes
its place on the output. With ``tready`` high the lanes drain at the output's
1.5 words a cycle, so the padding keeps them busy for about R / 1.5 cycles, 320
cycles for R = 480. With ``tready`` low it stops once the lanes and the output
path are full (about 140 words). The next long row can meanwhile arrive at the
port's full rate of 1.135 words a cycle, and only 28 of its pixel words fit
below the control reserve of the capture FIFO.

Dispatch therefore decides at each long row's start-of-row word by the padding
words that the aligner has still to send, counting a cut made in the cycle
before:

* at most 16 (always so for R <= 16): the row is output. Dispatch holds its
  pixel words until the padding has been sent. With ``tready`` high that takes
  about 11 cycles at most (16 words at 1.5 words a cycle), which the capture
  FIFO absorbs, and it takes longer only while the output is held;
* more than 16: the row is skipped. Dispatch discards its pixel words and
  counts the row with the padded rows (counter 8), and the row is not output.

So dispatch waits for a padding only while it sends its last 16 words, and a
long row is never held behind a padding that ``tready`` slowed down. Short rows
are never skipped. The rule applies to every padding, also to that of a row
cut by ``rx_rst_n`` or a lost control word, although the quiet time and the
next frame's first short row normally outlast it.

With ``tready`` high the aligner has sent about min(2 (t - 1), 1.5 t + 35)
padding words t cycles after the cut. That gives these limits for a long row
that starts t cycles after the cut (the stream carries 1.135 words a cycle):

===  =============  ================================================
R    Skipped while  Long rows skipped at full rate
===  =============  ================================================
17   t <= 1         one that follows the cut word at once
40   t < about 13   one that starts within about 14 words of the cut
240  t < about 125  one that starts within about 140 words
480  t < about 285  one that starts within about 320 words
===  =============  ================================================

A whole row takes at least 423 cycles at full rate, so with ``tready`` high only
a long row right behind the cut row, or behind rows that were themselves
skipped, can be skipped. Suppose row y is cut after no word, ``tready`` is low
for the 350 cycles after the cut, and long row y + 1 starts after short row
y + 1, 423 cycles after the cut. The aligner then still has about 230 padding
words to send, and row y + 1 is skipped. Holding it instead would keep
dispatch waiting for about 150 cycles with ``tready`` high, and the capture
FIFO would drop about 156 of its pixel words.

The outcome depends on time and on ``tready``, not on the stream alone, so the
reference model works with bounds. A long row whose start-of-row word is itself
the cut word is decided exactly: it is skipped when R > 16. For any other long
row the model counts the core cycles since the bench sent the cut word, and the
bench tells it in every cycle whether ``tready`` is high. For the most padding
words sent it takes 2 words a cycle, and at most 200 words plus 1.5 words for
each cycle with ``tready`` high, allowing 12 cycles more for the time of the
words. For the fewest it takes 1.5 words for each cycle with ``tready`` high,
less 12 cycles and less the time that the cut word may have waited in the
capture FIFO (20 cycles, or 60 when ``tready`` was low within 400 cycles before
the cut). A row cut by ``rx_rst_n`` lacks at least the words not yet sent and
at most a whole row, and a lost control word may leave a padding of a whole
row, timed from the point where the bench follows the stream again.

The model answers skip when even the most leaves more than 16 words, and output
when even the fewest leaves at most 16. Otherwise it expects either, and the
first beat of the next row that is output shows which. From then on counters
7 to 9 and ``tuser`` are exact again, while the band's counts and the event
counters stay bounds until the next second long row, and the estimator words
of that tile row are taken as unknown. With ``tready`` high throughout and
R = 480 that zone runs from about 221 to 341 cycles.

A skipped row reaches neither the aligner nor the band nor the lanes:

* it counts in neither counter 7 nor counter 9, and its short row's slot stays
  valid. If it was the first long row of its frame, the next row that is
  output carries ``tuser``;
* as the second long row of a cell row (y odd) it leaves its cell row in the
  band, so the next second long row resets the band (counter 12);
* as the first row of a tile row (y mod 32 = 0) it asks for no thresholds. The
  next row of that tile row that is output asks for them instead (see
  `Estimator`_);
* as the last row of a tile row (y mod 32 = 31, or the frame's last row) it
  sends no sums, and the estimator keeps that tile row's words. The next tile
  row's first row that is output starts the partial sums anew (see
  `Contrast`_).

Motion band
~~~~~~~~~~~

The image is divided into 2x2-pixel cells: cell column c = x / 2 (0-479) and
cell row r = y / 2. Each cell has a 4-bit motion count, which saturates at 15.
The band holds 32 consecutive cell rows (64 pixel rows), counted cyclically
through the frame's ``FRAME.ROWS / 2`` cell rows and on into the next frame.
Its oldest row is the head, h. A cell row r lives in slot r mod 32.

Lane k owns the cells with c mod 4 = k. With j = c / 4 (0-119), the count of
cell (c, r) is nibble j mod 8 of lane word m = (r mod 32) x 15 + j / 8 (0-479).
Lane word m is in bank m mod 2 of the lane, at address m / 2 (0-239). Each
bank is one ``fakeram7_256x32``. Besides the RAM, every bank word has two
flags in flops: ``live`` and ``gen``. A word whose ``live`` flag is 0 reads as
zero whatever the RAM holds.

An event for cell row r is in band when (r - h) mod (ROWS/2) < 32 and r is not
the row being cleared. It carries the generation bit of its slot, which
dispatch toggles each time the slot's row leaves the band.

A cell row leaves the band when its second long row (y odd) starts. From then
on events for it are discarded, and the lanes read its words with clearing
reads, which return the count, set ``live`` to 0 and toggle ``gen``. When every
lane has made its last clearing read of the row, the head advances by one row,
and the row 32 ahead of the old head enters the band in the freed slot. If
the second long row that starts is not the head's, the band is reset: every
queue is flushed (counter 6 counts the flushed events), every ``live`` and
``gen`` flag is cleared, and the head is set to that row (counter 12).

Rows are counted on across the end of a frame, so the first 32 cell rows of
the next frame collect their events while the last 32 of this frame are
merged. Start of frame clears the band (all flags at once, in one cycle, after
the bank pipelines drain) only after a reset or a broken frame, or when the
frame height changes there, and then sets the head to 0. Such a clear is not a
band reset and is not counted in counter 12. Dispatch stalls for at most a few
cycles for it. A first long row whose cell row is not in the band reads its
slot as it stands, so its motion flags are free until the next band reset.

Bank pipeline
~~~~~~~~~~~~~

Each bank runs a fixed four-cycle schedule of two read slots followed by two
write slots. An operation issued into read slot i (i = 0, 1) drives the macro
pins from the issue register at edge E0, is read at E1, has its read data
registered at E2, and writes at E3 in write slot i: issue to write is three
cycles. The read slots go first to the lane's motion reads and then to the
head of the event queue (eight entries, two pushes and one pop a cycle).

An event operation reads its word, adds 1 to its nibble with saturation at 15
(a word with ``live`` = 0 counts as zero), and writes the word back with
``live`` = 1. If the word's ``gen`` flag differs from the event's, the row the
event was meant for has been cleared: nothing is written and the event is
discarded by rule (counter 6). Otherwise it is applied (counter 5).

A read of a word that the other operation of the same four-cycle frame writes
later sees the new value: the data, ``live`` and ``gen`` all come through the
bypass mux from the write register. Reads in later frames find the write done.
An assertion in the RTL checks that every read returns the last value
written to its word.

Aligner
~~~~~~~

Three ``fakeram_256x128`` banks, taken as one store of 768 words, hold eight
short rows. Each word holds 10 pixels (pixel i in bits 12i+11:12i), so a row
is 96 words, and slot s (s = y mod 8) is words 96s to 96s+95. Each slot has a
12-bit row tag and a valid bit in flops.

When a short row starts, its slot's valid bit is cleared and its tag set to
the row index. The row's pixels are written as they come, and the valid bit is
set when the row ends. A long row y reads slot y mod 8. If the slot is valid
and its tag is y, every long pixel is merged with its short pixel. Otherwise
the whole long row is output from its long pixels alone (counter 9, and bit 61
of its beats). The long row clears the slot's valid bit when it ends.

Merge lanes
~~~~~~~~~~~

Each lane takes one pixel pair (two adjacent columns of one cell) a cycle, and
for each pixel computes, with l the long pixel and s the short pixel:

=============  ======================================================
Quantity       Definition
=============  ======================================================
s_g            (s x ``GAIN``) >> 4, with ``GAIN`` in 8.4 fixed point
               (20 bits, at most 1,048,065)
drop           ((l - ``KNEE.LO``) x ``KNEE.SLOPE``) >> 8 when l >
               ``KNEE.LO``, else 0
w              256 - min(drop, 256)
motion         the cell's count >= the tile's threshold, and
               ``MOTION.EN``
w_m            min(w, ``MOTION.CAP``) if motion, else w
hdr            s_g + floor((l - s_g) x w_m / 256), 20 bits
=============  ======================================================

The product (l - s_g) x w_m is signed, and the division rounds toward minus
infinity (an arithmetic shift). hdr always lies between l and s_g. A long row
without its short row gives hdr = l. A padded word gives hdr = 0.

Each lane reads one bank word per eight pixel pairs. In a cell row's first
long row (y even) the read leaves the word as it is. In its second long row
(y odd) the read is a clearing read.

Contrast
~~~~~~~~

Tiles are 32 x 32 pixels: tile column x / 32 (0-29) and tile row y / 32. For
every long pixel word each lane adds ``|l0 - l1|`` (the difference of the word's
two long pixels) to its partial sum for the word's tile. In each tile row's
last long row (y mod 32 = 31, or the frame's last row) the four lanes'
partial sums of a tile are added, and each tile's sum (21 bits) is sent to the
estimator, in tile order, once the four lanes have added its words of that row. The first row of the next tile row that is output
starts the partial sums anew instead of adding to them, so no clearing pass is
needed. The sums of a tile row whose last row was skipped are dropped in this
way, and a sum never covers more than 32 rows.

Output
~~~~~~

Lane results are put back in column order and packed three pixels to a 64-bit
beat, pixel 3b+i in bits 20i+19:20i of beat b, so a row is 320 beats. Bit 60
is set on a beat that holds padding, bit 61 on every beat of a row output from
its long pixels alone, and bits 63:62 are zero. ``tlast`` marks each row's last
beat, and ``tuser`` the first beat of the first row after a start of frame. A
32-beat FIFO absorbs ``tready`` low. When it is full the lanes stall, then
dispatch, and the capture FIFO fills. Pixel words are then kept by the
reserve until the FIFO is full, and then dropped and counted.

At the top each port has a 16-beat FIFO between the partition's beats and the
port's output register. The output register loads under the ``tready`` pin
itself: it takes the next beat at every edge where ``tvalid`` is low or the pin
is high, and holds its beat otherwise. The FIFO gives up its head as soon as
the head is offered, and a one-beat skid register keeps that beat, so the pin
never reaches the FIFO's pop or fill level. A copy of the pin registered at the
same edge tells in the next cycle whether the output register took the offered
beat or the skid still holds it, and the FIFO does not pop while the skid holds
a beat. With the output register the skid holds the two beats that are in
flight while the registered copy trails the pin. The skid's beat counts with
the FIFO's, so ``axis_tready`` towards the partition falls once eight beats or
more are held, as in release 1.1, and the point at which a held output stalls
the partition does not move. Reset clears the registered copy and the skid with
``tvalid`` and the FIFO. In the first cycle after reset the FIFO and the skid
are empty and ``tvalid`` is low, and while the skid is empty the output
register takes the FIFO's head directly, so a beat reaches the port in the same
cycle as in release 1.1.

Configuration
-------------

Software writes the configuration registers and then ``COMMIT`` with a frame
number F. The register block sends a snapshot of every configuration register
with F to the core through a request and acknowledge handshake. Each partition
holds the latest snapshot as pending, and applies it at its first start of
frame whose number n satisfies (n - F) mod 65536 < 32768. So each port
switches at its own start of frame F, and no frame mixes settings. A second
commit that arrives before the first is applied replaces it. A snapshot sent
after a reset (``NOW`` set) applies at the next start of frame whatever its
number.

Estimator
---------

The top has one estimator engine and one ``fakeram7_2048x39`` for each
partition. A frame has at most 68 tile rows of 30 tiles, and tile (t, i) uses
word 30t + i. A word holds:

=====  ===============================================
Bits   Field
=====  ===============================================
38     valid
37:34  threshold
33:10  contrast average, unsigned with 3 fraction bits
9:0    low bits of the frame number of the last update
=====  ===============================================

At the start of tile row t (the first of its long rows that is output) a
partition asks for tile row t + 1's thresholds, and at start of frame for tile
row 0. The first row of a frame that is output asks for its own tile row t
first and then for t + 1, unless it is in tile row 0 and tile row 0 was
already asked for at start of frame. The engine reads the 30 words and returns
each threshold, or ``EST.BASE`` for a word that is not valid. The partition
keeps two sets of 30 thresholds. Each threshold lookup reads 15 until the
threshold of that tile row's request has arrived. The engine keeps at most the
two newest requests of its partition: a request that arrives while two wait
replaces the older one, since the partition has no set left for it.

The engine serves, in this order of priority, the write of an update, the
read of an update, threshold reads and AHB accesses. An AHB access can still
take the one cycle between two threshold requests. A read waits while its
word has an update in flight, and an AHB access waits until no update is in
flight.

EST travels with the rest of the configuration snapshot, so each request and
each sum carries the EST that applies to its partition's frame, and the
engine uses that one. A commit for frame F thus changes neither the threshold
reads nor the updates of earlier frames, also where a frame's last sums reach
the engine after the next start of frame.

After tile row t the engine updates each word from its new sum S:

* if the word is valid and its frame field equals the previous frame's number
  (mod 1024), avg' = avg + ((8S - avg) >>> ``EST.K``), else avg' = 8S;
* threshold' = min(15, ``EST.BASE`` + (avg' >> ``EST.SHIFT``));
* the word becomes {1, threshold', avg', frame mod 1024}.

So the thresholds used in frame F come from frame F-1's contrast.

Frame interrupt
~~~~~~~~~~~~~~~

This section is new in release 1.1; release 1.0 has no frame interrupt.

The driver changes GAIN, KNEE, MOTION and EST between frames, so the top
raises ``STATUS.FRAME`` once a frame. It is set by the first beat of each
frame on output port 0, that is the beat with ``axis0_tuser`` high, taken at a
rising edge of ``core_clk`` with ``axis0_tvalid`` and ``axis0_tready`` both
high. The top flips a register in ``core_clk`` on that beat, and the register
block takes the flip through a two-flop synchronizer in ``hclk``. Counting the
first rising edge of ``hclk`` after the beat's edge as edge 1,
``STATUS.FRAME`` reads 1 from edge 3 or 4, and ``irq`` (with ``IRQ_EN[2]``
set) rises at edge 4 or 5. Which of the two depends on where the
synchronizer's first flop resolves. The interface document gives the outcome
of a write-one-to-clear in the cycle of a new set and the effect of each reset.

We took this beat because the top already sees it and it comes early in the
frame. Port 0's first beat leaves one to eight row times after its start of
frame (the stagger, plus the aligner and lane pipeline), and well before the
frame's second tile row. A handler that writes the configuration and then
``COMMIT`` with F = n + 1, where n is the number of the frame that the beat
starts, gets the new settings at frame n + 1 of every port, provided that the
snapshot reaches each partition before that port's start of frame n + 1. A
commit takes about 20 ``hclk`` cycles (80 ns) from the write to the
partitions. With ``NOW`` set instead, a port whose start of frame n comes
after the snapshot would switch one frame early, so the frame number is the
safe form whenever the ports' frames are skewed.

Register block
--------------

The register map, the counters and the outcome of every access that can meet
the core's own use of a resource are in the interface document. Release 1.1
adds bit 2 (FRAME) to STATUS and IRQ_EN.

Floorplan
---------

The outline is a rectangle of about 2.2:1, about 610 x 277 um at first, and was
set at RTL freeze (43d5a5e) from the synthesized area at 62% utilization. The
floorplan scripts now hold it as fixed numbers, because it is a contract with
chip integration: a die of 696.816 x 317.520 um with its core 2.16 um inside,
and a partition die of 131.328 x 267.840 um with its core 1.08 um inside. The
derivation still runs in each floorplan stage and warns when the synthesized
area would need a larger die. A TSV field is
a keep-out on all layers, centered on the south edge: one fifth of the width,
one sixth of the height. The south edge is five columns: P0, P1, the
keep-out, P2 and P3. Each partition is one column wide, and its neighbours are
at most 12 um away. The partitions stand on a band of rows 4.32 um high along
the core's south edge, which holds the top's buffer for every sensor input and
every ``rx_clk``, each straight above its pin. The north strip keeps the
41.04 um left above the partitions. P0 and P1 are
placed R0, P2 and P3 mirrored about the vertical axis (MY), so that each
partition's interface corner faces the center. The estimator and register
block stand in the center column above the keep-out, with the four 2048x39
RAMs upright in facing pairs. A strip of top-level rows along the north edge
carries the top's east-west signals, because M7 is vertical and is the only
top signal layer over the partitions.

==========  ====================================================
Edge        Pins
==========  ====================================================
south       the four sensor ports, each below its partition,
            split by the keep-out
north       the four ISP outputs, each above its partition
west        AHB-Lite, ``core_clk``, ``hclk``, resets, scan
==========  ====================================================

Partition pins are on M5: the sensor port in one group centered on the
partition's south edge with ``rx_clk`` in its middle, every other pin on the
north edge. Inside a partition data flows from south to north: capture row,
FIFO and dispatch along the south edge, the eight event banks above them in
four facing pairs under their lanes, the lanes and contrast sums in the
middle, the aligner banks at the west and east edges with their pins facing
the lanes, and the output packer and interface registers along the north edge.

Clocking and power
------------------

``core_clk`` enters at the north end of the west edge and runs as a balanced
trunk along the middle of the north strip, on M6 and M7 with LVT repeaters
(``BUFx12f``, and ``BUFx16f`` at the splits) no more than 120 um apart. It
splits midway between the two pairs of partitions and again over each pair, so
that every partition's ``core_clk`` pin, in the middle of its north edge, sees
the same cells on the same lengths of wire. The top's own registers and SRAMs
hang on one tap above the centre column, below which the tree builder builds
the top's tree. Each partition builds its own tree from its pin. The budget is
300 ps for the trunk and 330 ps inside a partition, within the 650 ps insertion
and 120 ps skew targets. The kit's M6 and M7 have no double width (the width
table goes from 0.032 um to 0.16 um), so the trunk takes double spacing at the
least width. Run record 14 compares the trunk with the tree builder's own tree.

The port budgets at the top count from the mean ``core_clk`` arrival at the
top's own registers, and the flat chip is judged against the mean over every
register. The two agree only if the partitions' registers arrive with the
top's. The top's tree is about 250 ps deep, no more than a partition's own
latency, so the top's tap gets a branch of its own with the cells and lengths
of a partition's branch, folded back and forth above the centre column. Each
partition's pin then has a buffer of its own, sized so that the pin arrives at
the top's mean less the partition's own mean latency (253 ps at SS, measured
in the partition's SS view session and written beside its LEF), first on the
placement's estimate and again on the routed wires. On the sign-off's
extraction the partitions' registers still came out 2.6 to 9.9 ps after the
top's own at SS (run 26), which put the chip's mean 5.9 ps after the top's.
The top's routed stage therefore repairs setup to 10 ps, so that the port
paths also meet their budgets against the chip's mean (run record 17). On the
layout of runs 30 and 31 the top's sign-off reads +13.0 ps of setup and the
flat check +5.8 ps, with the chip's mean still 5.9 ps after the top's (run
record 18).

Each ``rx_clk`` feeds one short tree to its capture row and FIFO write side, within 380 ps insertion and 60 ps skew.
Macro clock pins are clocked 20 to 40 ps ahead of their flops, and hold
buffers at their pins make up the rest of the macros' 50 ps hold.

Partitions have M1 and M2 rails and M5 and M6 straps, with their supply pins on
M6. The top adds M7 straps to the partitions' M6 pins and an M8 and M9 mesh,
fed at one VDD and one VSS bump every 50 um each way. The static drop limit of
2.5% is shared as 1.0% inside each partition and 1.5% at the top in the base
grade, and as 0.8% and 1.7% in the 1.5 GHz grade.

The top carries the whole chip's current, about 0.8 A, and each partition
draws a quarter of it through its own M6 pins. The kit's M7 to M9 are thin
(0.4 ohm a square) and no wider than 2 um, so the top's share is won by
density. The M8 and M9 straps are 1.96 um wide and repeat every 6.25 um for
each net, with VDD and VSS straps evenly interleaved at the least spacing for
that width. The M7 straps repeat every 10.8 um over the top's own logic and
every 3.6 um over the partitions, where they join the partitions' M6 pins
below and the M8 mesh above. Each bump is a 16 um pad that joins the three M9
straps of its net under it. Rebuilt on the routed top of the previous sign-off
layout, with the partitions' power from their own run, this grid read 1.35% on
VDD and 1.16% on VSS, where the former grid (M8 and M9 every 12.5 um, M7
every 10.8 um, one feed point a bump) read 4.76% and 6.14%. Run record 15
gives the steps.

Timing budgets
--------------

The period is 709.2 ps. Less 20 ps of uncertainty, the flop's clock-to-output
and setup, and a 5% derate, a stage has about 550 ps, about 18 LVT gate levels
at SS. The RTL is pipelined for 16. LVT is the main threshold flavour, SLVT is
used only where a path needs it (35% of cells at most), and RVT where slack
allows. The SRAM views are typical only, so they take a 10% derate. SRAM read
data (218 ps) goes straight to a flop, and address and control come from a
flop beside the macro. The accumulate loop (read register, nibble select,
saturating add, bypass mux, 50 ps ``wd_in`` setup) fits in one cycle with
about 250 ps to spare.

The sensor data is valid 180 ps either side of each edge, so its input delay
against the opposite edge is 180 ps (min) and 445 ps (max). With a clock
insertion C and a data path D at a capture flop, setup slack is about
180 + C - D - setup - 30 ps and hold slack about 180 + D - C - hold - 8 ps.
The top's stubs from the die pins to the four partitions are identical, each
with one ``BUFx4_ASAP7_75t_L`` beside its pin, on data and clock alike. Inside
the partition every bit has the same path to its capture flops: the port
buffer and five ``BUFx4_ASAP7_75t_R``, which the timing repairs leave alone.
Unpadded, the window would sit far off its centre (about 300 ps of setup at SS
and 15 ps of hold at FF), because C is over 200 ps at SS. A ``BUFx4`` adds
about 20 ps at FF and 40 ps at SS, so five of them bring both near 110 ps. The
kit's delay cells were tried first, but they take about three times as long
at SS as at FF and left setup at -28 ps. The repair itself is kept off these
nets because it reads the capture row's hold about 90 ps worse at FF than a
plain report of the same database does, and padded the data until setup at SS
was down to 13 ps.

Port budgets at the top count from the mean clock arrival at the registers,
except the sensor port, which counts from its own clock pin. AXI4-Stream data
and valid have a 300 ps output delay and ``tready`` a 330 ps input delay. AHB
has 1.8 ns each way. Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs
load 10 fF. In ``shift`` every port has 2.5 ns each way.

The top times each partition by its Liberty view, one for each corner. A view
is written for both modes at once, so a check on a partition input that ends
only on the D pins of scan flops carries the condition ``!scan_en``. In
``shift`` every scan flop takes SI, and the top's case analysis on
``scan_en`` then switches those checks off. Without the condition, a sensor
bit that changes at the ``rx_clk`` pin, as the shift budget allows, missed
the view's capture hold by 39 ps at FF, although no flop samples it.

Speed grades
------------

Release 2.0 is one layout that is signed off at two grades. The base grade
runs ``core_clk`` at 709.2 ps (1.41 GHz) and the 1.5 GHz grade at 666.7 ps.
Everything else is the same at both grades: the ``rx_clk`` and ``hclk``
periods, the uncertainties, the port budgets in ns, the clock tree targets,
the capture window, the SLVT share, the routing layers, the outlines and the
48 macros. The flow is driven by the 1.5 GHz constraints. Nothing changes at
the ports or in the registers, and the bench and the reference model are
those of release 1.1.

================================  =========  ===========
Figure                            Base       1.5 GHz
================================  =========  ===========
``core_clk`` period               709.2 ps   666.7 ps
Register-to-register stage at SS  about 635  about 595 ps
``tready`` to its capture         359.2 ps   316.7 ps
AXI outputs, flop to pin          389.2 ps   346.7 ps
Partition link ports (40%)        283.7 ps   266.7 ps
Crossing bounds (one period)      709.2 ps   666.7 ps
Static drop, partition and top    1.0, 1.5%  0.8, 1.7%
Power budget, block at TT         none       630 mW
================================  =========  ===========

A stage loses 42.5 ps against the base grade. With 20 ps of setup
uncertainty, about 12 ps of flop setup and the 5% derate, a stage has about
595 ps at SS for clock-to-output, logic and wire. That is 14 LVT gate levels,
or 16 with SLVT on the critical stages. SLVT cells have the footprints of the
LVT ones, so the setup repair may swap a failing stage's cells to SLVT at no
cost in area or placement. Each level holds its SLVT share to 25%, which
leaves room for late repair within the 35% limit.

The ``tready`` input arrives 330 ps after the mean clock arrival, which leaves
316.7 ps to its capture. The port's 67 output flops must still load under the
pin itself, because the ISP takes a beat at every edge where the pin is high.
Everything behind the output register works from a registered copy of
``tready`` instead, with a skid register between the top's FIFO and the
output register that keeps the beat the FIFO gave up while the copy trails
the pin (`Output`_). The output flops of each port are placed as a
cluster under the port's pins, so that the pin reaches every load select on
short wires, and they stay on the tree builder's own tree, a little ahead of
the mean arrival. The pin's minimum delay of 0 also counts from the mean
arrival, and no common clock path is credited between the reference register
and a capture flop, so the derate takes about 60 ps of the setup budget at SS
and about 35 ps of hold at FF. Clocked at the mean, the flops missed hold by
about 27 ps at FF (run record 20). The frame toggle stays on the pin's
handshake, since a copy one cycle late would set ``STATUS.FRAME`` an
``hclk`` edge later than the interface allows.

The AXI outputs come straight from flops by the north edge, which leaves
346.7 ps from the mean arrival for clock-to-output, the port buffer and the
wire. The partition's link ports keep 60% of the period inside and leave 40%
to the top at both grades. Every bound that the constraints derive from the
``core_clk`` period follows it, because each one keeps a word or pointer
settled within one period of the faster clock of its crossing: the capture
FIFO's Gray pointers and drop counters, the register link's toggles and held
words, the frame toggle, and the reset pins. The shift mode is the same at
both grades.

Dynamic power scales with the clock, from 564.4 mW for the block at TT in
release 1.1 to about 600 mW before the extra SLVT and sizing, so the block is
budgeted at 630 mW at TT. The top's drop is mostly the partitions' current
crossing its grid, and its M8 and M9 straps are already at full density, so
the 1.5 GHz grade moves the split of the 2.5% to 0.8% in each partition and
1.7% at the top. The summed drop stays within 2.5% on each rail at both
grades, and the base grade keeps the 1.0% and 1.5% split at its lower power.

Test
----

No chain mixes clock domains or edges without a lockup latch, and no chain
holds more than 2,000 flops. The first synthesis gave about 25,000 flops a
partition and 12,000 in the top's own logic, so each partition has fourteen
``core_clk`` chains and one ``rx_clk`` chain (rising-edge flops first, then
the falling-edge ones) on ``scan_in[14:0]`` and ``scan_out[14:0]``, chain 14
being the ``rx_clk`` one. The top brings partition q's chains to
``scan_in[15q+14:15q]`` and ``scan_out[15q+14:15q]``, and its own seven
``core_clk`` chains and one ``hclk`` chain to bits 60 to 67. In ``func`` each
scan output is gated by ``scan_en``, so that no mission path reaches it. The scan ports stand in the RTL
with outputs tied low until the flow stitches the chains. Every flop of the
RTL is on a chain. The spare flops that the layout adds for metal-only ECOs
are on none, since they hold a constant and serve no function until an ECO
wires them in.
