Design review
=============

The plan was reviewed against the requirements before design work, apart
from its writing, in two rounds. Each round worked concrete cases through the
plan and reported only the faults that it could show. Every fault
below was accepted and the plan, now the specification, was changed as stated.
No requirement was eased. The last column names the bench run (``+test=...``)
or the flow run that covers the case.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - At a stagger of 8, short row t and long row t-8 share aligner slot
       t mod 8. If short row t is written first, long row t-8 blends with the
       wrong short pixels. A stagger of 9 or a lost short row reads a stale
       slot unnoticed.
     - serious
     - The long row is sent before the short row within a row time. Each slot
       keeps its row tag and a valid bit, and a long row whose slot holds
       another row is output from its long pixels alone and counted.
     - ``stagger``
   * - 2
     - A cell row's words are cleared while the row is still in the band, so
       an event for that row lands in a word that now belongs to the row 32
       ahead.
     - serious
     - A cell row leaves the band when its second long row starts. The row 32
       ahead enters only when the clear has finished. Events in between are
       discarded and counted.
     - ``band``
   * - 3
     - Drops ignore the word's kind. A flood on one word stalls dispatch, the
       FIFO fills and start-of-row words are lost, so rows merge and the
       framing slips. Long ``tready`` low or an rx reset in mid-row does the
       same.
     - serious
     - A full bank queue drops the event and never stalls pixels. The capture
       FIFO keeps a reserve for pixel and control words. Every control word
       re-aligns the stream, and a short row is padded to 480 words and
       flagged. Event and pixel drops are counted apart.
     - ``overload``, ``rx_reset``
   * - 4
     - With ``hresetn`` through a synchronizer, a transfer in the first cycles
       after release is ignored but completes OKAY. The sensor port loses its
       first words after ``rx_rst_n`` the same way.
     - serious
     - ``hresetn`` is used directly. After ``rx_rst_n`` the pixel die sends
       idle for a quiet time, and dispatch waits for a start of frame.
     - ``ahb_reset``, ``rx_reset``
   * - 5
     - ``core_rst_n`` alone returns the core's configuration to its defaults
       while the register block still reads back the programmed values.
     - serious
     - After a core reset the core asks for the whole configuration again and
       applies it at the next start of frame. A sticky status bit records the
       reset.
     - ``core_reset``
   * - 6
     - One configuration copy applied at one start of frame switches the other
       three ports in mid-frame, since their frames start at unrelated times.
     - serious
     - Each commit names the frame from which it applies, and each partition
       applies it at its own start of that frame.
     - ``commit``
   * - 7
     - ``core_clk`` from a west-edge pin to the far registers of P3 is about
       840 um, which needs about 920 ps with the platform's clock wire RC,
       against a 650 ps limit.
     - serious
     - The clock enters at the north end of the west edge and runs as a trunk
       along the north strip on M6 with a double-width rule and repeaters,
       with 300 ps for the trunk and 330 ps inside a partition.
     - clock-tree trial of both levels (open)
   * - 8
     - Counted from the clock pin, an AXI output carries the whole clock
       insertion and misses its budget by about 385 ps.
     - serious
     - Port budgets, inputs and outputs, count from the mean clock arrival.
     - top constraints, ``signoff run --early``
   * - 9
     - At RVT, 20 gate levels take about 740 ps, more than the period.
     - serious
     - LVT is the main threshold flavour, SLVT only where needed (35% at most),
       and the RTL is pipelined for 16 levels.
     - placed timing of both levels, SLVT share
   * - 10
     - The rule that every macro input passes at most two gates contradicts
       the accumulate loop, and the macros' 50 ps hold fails at FF on many
       pins.
     - minor
     - The two-gate rule is a setup budget and ``wd_in`` has its own. Macro
       clock pins arrive 20 to 40 ps early, and hold buffers make up the rest.
     - partition hold at FF after the clock tree (open)
   * - 11
     - Counting only applied events, the flood rate is about 0.06 a rx cycle,
       because most flood addresses fall outside the band.
     - minor
     - The rate counts every event that dispatch accepts, applied or
       discarded by rule, and the flood's addresses lie inside the band.
     - ``workload``
   * - 12
     - The lane count L was loosely stated, and the plan's claim that events
       back up at L = 2 was wrong.
     - minor
     - L = 4, the only value with 11 macros a partition. It moves only for
       the sign-off command's capacity.
     - first synthesis cell count in the run records

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - Clearing the band at start of frame takes 240 cycles a bank, during
       which a flood that follows at once overflows the bank queues.
     - serious
     - Each bank word has a ``live`` flag in flops, and a clear resets every
       flag in one cycle. A word whose flag is clear reads as zero.
     - ``frame_flood``
   * - 14
     - An event queued just before its row's second long row starts can be
       applied after the clearing read, and so land in the row 32 ahead. At
       the other end, with ``tready`` low, events for the entering row can be
       admitted while the clearing reads are still pending, and are then read
       as the old row's motion and cleared.
     - serious
     - Each bank word and each slot carry a generation bit. An event that
       reaches its word after the word's clearing read no longer matches, and
       is discarded and counted, never added to another row. The row 32 ahead
       enters the band only when every lane has made its last clearing read.
     - ``band``, ``forward``
   * - 15
     - With the FIFO full, pixel words can take the whole reserve and a
       control word is lost. Dispatch then takes long pixels as the end of a
       short row, and the long row is never output.
     - serious
     - The last two FIFO entries take control words only. If a control word
       is still lost, the next entry carries a ``lost`` bit, and dispatch
       discards every word until a start of frame and counts the frame as
       broken.
     - ``overload``
   * - 16
     - A reset asserted asynchronously reaches synchronous-reset flops of a
       domain that is still running, so a FIFO's pointers can clear in
       different cycles and the running side reads a stale entry.
     - serious
     - Every reset is synchronized in each domain on assertion and release.
       A side that sees the other side's reset stops first and clears its
       pointers only after a wait longer than three of the other side's clock
       cycles. The minimum reset lengths include this time.
     - ``rx_reset``, ``core_reset``, ``reset_mix``
   * - 17
     - Each partition counts frames from its own reset, so after a core reset
       between the ports' frame starts the partitions disagree on the frame
       number, and commits apply to different frames.
     - serious
     - The start-of-frame word carries the pixel die's frame number, and
       commits are compared with that number.
     - ``commit``
   * - 18
     - The band was cleared at every start of frame, so the first 64 rows of
       every frame lost the motion collected before their long rows.
     - serious
     - The frame height is configured and the band runs on across the end of
       a frame. The band is cleared at start of frame only after a reset or a
       broken frame.
     - ``band``

After RTL freeze
----------------

One more case was found after RTL freeze by working the port and output rates
through a cut row, and a bench case showed it before the fix. A review of that
fix worked further cases through it and found the faults 19.1 to 19.6, three
serious and three minor. A second review of the changed fix found the RTL sound
and four faults in the reference model and the bench, listed as 19.7. Each is
listed with its fix, or with the reason why it was left as it is.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - A long row cut short and followed at once by another long row at full
       rate held dispatch while the aligner padded it, up to about 320 cycles
       for a row cut at its start. Only 28 pixel words fit in the capture
       FIFO, so it dropped pixel words and events (577 pixel words for a row
       cut after no word), and the rows behind lost words.
     - serious
     - A long row whose start-of-row word finds at most 16 padding words still
       to be sent is output, and dispatch waits for them (about 11 cycles with
       ``tready`` high). One that finds more is skipped and counted with the
       padded rows, so dispatch never waits for a long padding.
     - ``stagger`` (port 0 skips a row right behind a cut of 17 words)
   * - 19.1
     - The first fix skipped a long row only within R - floor(R / 4) + 16
       cycles of the cut. With ``tready`` low for the 350 cycles after a cut
       of 480 words, the next long row came after that window with about 230
       padding words still to go, and it was held for about 150 cycles after
       ``tready`` rose. The capture FIFO dropped 156 of its pixel words.
     - serious
     - The window is gone. The skip is decided by the padding words still to
       be sent, as in 19, which a held output keeps high.
     - ``stagger`` (held padding, all four ports, and a 100-cycle hold after
       which the row comes out)
   * - 19.2
     - The model turned the window into stream words at a fixed rate, so near
       the window's edge or after a FIFO backlog its answer depended on the
       phase of ``rx_clk`` against ``core_clk``.
     - serious
     - The model bounds the padding words sent from the times at which the
       bench sent the cut word and the start word, with 12 cycles of spread,
       60 cycles of earlier words and the ``tready`` holds that the bench
       declares. It answers skip, output, or cannot tell, and the last fails
       the run. The bench keeps its long rows clear of that zone.
     - ``stagger`` (four ``rx_clk`` phases), with the model as changed in 19.7
   * - 19.3
     - A skipped last row of a tile row (y mod 32 = 31, or the frame's last
       row) was thought to leave the lanes' partial sums in place, so that the
       next tile row would send the sums of 63 rows, beyond 21 bits.
     - serious
     - No RTL change was needed. The sums are not cleared after they are sent:
       the first row of the next tile row that is output starts them anew, so
       a sum never covers more than 32 rows and the model's clearing matches.
       The specification now says so under Contrast and Rows cut short.
     - ``stagger`` (rows 31 and 63 skipped, estimator RAM compared, and rows 31
       and 32 skipped so that row 33 starts tile row 1)
   * - 19.4
     - A skipped second long row (y odd) leaves its cell row in the band, so
       the next second long row resets the band and the events of about 31
       cell rows are lost.
     - minor
     - Left as it is. The head moves on only when all four lanes have read the
       row out with its own words, and a skipped row has none. Leaving the
       band without them needs a clearing pass of its own in every bank. With
       ``tready`` high only a row right behind a cut row is skipped, and the
       reset is counted (counter 12) as the specification states.
     - ``stagger`` (counter 12 against the model)
   * - 19.5
     - A skipped first row of a tile row (y mod 32 = 0) asked for no
       thresholds, so the whole next tile row read 15 and lost its motion
       gating.
     - minor
     - The first row of a new tile row that is output asks for the next tile
       row, whatever its y, so only the skipped row's own pixels are lost.
       The model follows.
     - ``stagger`` skips row 32 and a frame's first long row, but with motion
       off, so the request itself is not seen. The partition bench checks
       every request of rows that are not skipped.
   * - 19.6
     - Neither the ISP nor software can tell which rows were skipped. The
       beats carry no row index, and counter 8 counts padded rows too.
     - minor
     - Left open. A counter of its own and a marker bit on the next row change
       the register map and the output format that the interface document
       fixes (bits 63:62 read zero). Counter 8 still counts every skipped row.
     - none
   * - 19.7
     - The model failed the run where its bounds could not tell, also on legal
       streams such as a row right behind a cut of 17 words. A declared hold
       had no start, so a hold that began after the cut gave a wrong answer,
       and a padding begun by ``rx_rst_n`` or a lost control word was
       forgotten. No run skipped a row with y mod 32 = 0 or a frame's first
       long row.
     - serious
     - A start word that is the cut word is decided exactly. The bench reports
       ``tready`` to the model in every cycle instead of declaring holds, and
       the larger backlog allowance is charged only after a hold. Reset and
       lost-control paddings are kept. Where the bounds still do not decide,
       the model expects either outcome and learns it from the next row out.
       The model's threshold requests follow 19.5.
     - ``stagger`` (the cases of 19 to 19.5), ``rx_reset`` (a reset two words
       into a long row with ``tready`` low for 600 cycles, so that the next
       frame's first long row is skipped)

The 1.5 GHz grade
-----------------

The plan for release 2.0, one new layout closed at 1.50 GHz and signed off at
both grades, was reviewed in one round against the requirements, the first
plan and the released design, for faults against the budgets and at limits
and mode changes. The findings were checked against the released sources,
flow scripts and the sign-off command's help. No requirement was eased: the
split of the summed 2.5% drop budget moved and the sum did not.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - A registered ``tready`` driving the output flops: with the pin 1 at
       edge n-1 and 0 at edge n, the stage moves from beat A to B at n
       although A was not taken, and with 0 then 1 beat A is taken twice, so
       a row has 321 beats. The bench's random ``tready`` (90% and 72% high)
       hits both in the first row.
     - serious
     - The pin stays the load select of a port's 67 output flops. Only the
       FIFO's pop and count take the registered copy, with a skid between the
       FIFO and the output register, counted within the FIFO's 16 beats; the
       skid and the output register hold the two beats in flight. The output
       flops sit as a cluster under the port's pins. Clocked at the mean
       arrival, as first planned, they missed hold at FF, so they stay on
       the tree builder's tree (run record 20). The frame toggle stays on
       the pin's handshake.
     - The bench's random and swept ``tready`` runs on the RTL and the
       netlists at both grades; flat func setup of the ``tready`` paths at SS
       on the 2.0 layout
   * - 21
     - The top's drop, 1.34% at 564.4 mW, becomes about 1.43% at 1.5 GHz from
       the frequency alone, and its M8 and M9 straps are already 1.96 um on a
       6.25 um pitch a net, so a stronger grid gains about 0.03%.
     - serious
     - The 1.5 GHz grade splits the 2.5% as 0.8% in the partition and 1.7% at
       the top. The block's power is budgeted at 630 mW at TT.
     - IR of both levels at the first placed run of the grade and in every
       whole sign-off run; the summed drop at both grades
   * - 22
     - The fold retires ECO 1's configuration, which alone listed the frame
       toggle's crossing into ``hclk``, so the crossings check would fail at
       both tops.
     - minor
     - The crossing entry moves into the part of the configuration that both
       tops share.
     - Crossings of ``hdrf_top`` and ``hdrf_top_1500`` in their first whole
       runs
   * - 23
     - Without a report path the top's levels item reads the newest partition
       run on the same GDS, so the base top could read the 1.5 GHz run and
       fail for a setup miss that only 1.5 GHz has.
     - minor
     - Each top configuration names its own grade's partition report, and
       each top has its own levels row while the partition is open.
     - The levels item of each top in the clean-checkout ``make signoff``
