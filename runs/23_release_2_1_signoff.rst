Release 2.1: the partition's mutants and drop, and the whole sign-off runs
==========================================================================

The 2.1 layout of record 22 (commit 3812428) stays as it is. This record
adds the bench test that the partition's mutant draw needed, a layout trial
on the partition's static drop at the 1.5 GHz grade that was not taken, and
the whole sign-off runs of the layout.

Partition mutants
-----------------

The partition's draw on the 2.1 RTL caught 21 of 30 mutants, and five of the
survivors lay in the new dispatch and aligner logic. The bench's
``entry_pairs`` test (in the ``rx_reset`` run, since sign-off takes at most
twelve) sends one short frame on each port with row starts and cuts that
share a capture FIFO entry with the word before or after them. Each mutant,
built alone into the partition, failed the test at both periods and six
seeds, and the partition without a mutant passed it:

======  ====  ======================================================  ===========================
Mutant  Port  Case                                                    Seen with the mutant
======  ====  ======================================================  ===========================
0       1     long row 1 cut 10 words short by long row 2, which a    row 1's beats wrong, no
              short row start cuts after no word during row 1's       ``tlast``
              padding
7       3     short row 4 cut after 20 words, long row 3's start in   long row 4's pixels wrong
              the entry of its last word
27      2     the frame's first long row cut after no word by short   padded row 0 without
              row 1, which a control word ends in the same entry      ``tuser``
28      1     an event for cell row 0 in the entry of long row 1's    event applied, not
              start                                                   discarded
29      0     long row 31 cut 10 words short by long row 32, whose    estimator word 29 never
              first word shares the entry                             updated
======  ====  ======================================================  ===========================

The reference model needed no change. ``signoff run --only
lock,design,bench,mutants,coverage`` on the bench of commit 894d697 gave:

==============  ===============  ==========  ===========================
Configuration   Mutants caught   Control     Bench time (12 runs)
==============  ===============  ==========  ===========================
hdrf_quad       26 of 30         17 of 20    53 s
hdrf_top        27 of 30         16 of 20    50 s
hdrf_quad_1500  26 of 30         18 of 20    49 s (coverage not run)
hdrf_top_1500   not run          not run     54 s (bench only)
==============  ===============  ==========  ===========================

The survivors 4, 19, 21 and 22 are of the kinds argued for release 2.0. At a
release only the top's bench counts, and the partition's draw is then 25 of
30, since mutant 9 (``tlast`` with no beat presented) shows only at the
partition's own ports. The bench took 57 s on the same machine before the
test, which adds 5 us of simulated time (about 0.5 s); the figures move by a
few seconds with the machine's load.
Partition drop at the 1.5 GHz grade
-----------------------------------

Run 55 read 0.814% of static drop on VDD and 0.803% on VSS against 0.8%, at
the clock buffer of aligner RAM 0 (a BUFx10, 26 uW). Release 2.0 read 0.60%
on the same grid. The current map shows why. The core rows stop 2 um short of
each macro (the halo), and the M5 strap pair that falls in that gap, at
19.3 um, meets no rail, so it carries no current. The buffer sits at the
row's end, 3.5 um from the next strap at 23.8 um, and draws its current
along the 18 nm M1 and M2 rails alone::

      M2 rail, 20.5 to 23.7 um at y 154.71     22 to 28 uA
      M2 to M5 stack at 23.87 um               69 uA
      M5 strap at 19.55 um                     0 A

With the M5 pitch halved to 2.16 um, no row end lies more than 2.2 um from a
strap. The partition then routed at +6.4 ps of setup and +9.9 ps of hold in
the flow's view once the repair on the extracted wires aimed 5 ps above zero
(at 0 ps the route gate stopped it at -0.1 ps, run 57), and sign-off read
+8.6 and +9.2 ps and 0.38% and 0.35% of drop (run 59, partial). The top laid
out against that partition did not close: its global routing left -12.1 ps
of hold behind the ``tready`` pins (run 58), and with that stage's hold gate at
-15 ps its routed stage ended at -15.6 ps of setup behind ``axis0_tready``
(run 60), where padding for hold had put a buffer on each register's
long branch::

      axis0_tready_port_buffer/Y         27.5 ps at SS
      u_axis0.u_load._3_ (OR2)           26.3
      u_axis0._1980_ (INV), rebuffer3059 (BUFx10, 44 loads)   49.6
      u_axis0._2498_ (OA332)             70.9
      u_axis0._2499_ (OAI21)             20.6
      tready_hold10818 (BUFx2, R)        39.3   setup -15.6 ps

Synthesis merges each output register's hold multiplexer with the choice
between the skid and the FIFO head, so the load reaches the register through
one gate on its short branch and three on its long one. The release keeps
the 4.32 um grid and the partition's drop stays open in ``signoff/pending``.

=====  ========  =========  =======  ==========  =========  ===========================================
Run    State     Level      Stage    Setup (ps)  Hold (ps)  Note
=====  ========  =========  =======  ==========  =========  ===========================================
57     243a777   partition  route    -0.1        +9.9       M5 at 2.16 um; the route gate stops it
58     243a777   partition  route    +6.4        +9.9       and the repair aims 5 ps above zero
58     243a777   top        grt      -16.5       -12.1      stopped at the hold gate (-12 ps)
59     243a777   partition  partial  +8.6        +9.2       sign-off; drop 0.38% VDD, 0.35% VSS
60     243a777   top        route    -15.6       +0.5       hold gate at -15 ps; the route gate stops it
=====  ========  =========  =======  ==========  =========  ===========================================

Runs 57 to 60 carried their flow edits uncommitted, on a branch that was not
merged.

Sign-off runs
-------------

Each run below reads the 2.1 layout as make builds it from commit 3812428 or
any later commit of this record: partition GDS ``c8d48b98...``, top GDS
``0c7f6b79...``. A rebuild of both levels from the stages' inputs gave
both files again byte for byte.

* Run 61, ``hdrf_quad_1500`` whole with ``--record`` on 243a777, before the
  ``entry_pairs`` test: setup +6.6 ps and hold +9.7 ps, 133.3 mW, DRC and LVS
  pass, 26 items pass. Open: IR (0.814% VDD, 0.803% VSS against 0.8%) and
  the mutant draw (21 of 30 on the old bench). Its record item failed only
  on the pending row that waited for the configuration's first row in
  ``runs/signoff.csv``, which the run wrote.
* Run 62, ``hdrf_quad`` whole with ``--record`` on 0e9f976: SIGNOFF PASS,
  28 items. Setup +49.1 ps at SS, hold +9.7 ps at FF, 126.9 mW at TT, drop
  0.766% on VDD and 0.756% on VSS against 1.0%, DRC and LVS pass, mutants 26
  of 30 and 17 of 20 in control, lines 99.0% and branches 97.7%, bench 50 s.
* Run 63, ``hdrf_top_1500`` partial (power and IR) on 0e9f976, made by
  mistake on the top of run 52 (46377db, three cells of another threshold
  flavour than the 2.1 top): 598.3 mW, drop 1.41% on VDD and 1.23% on VSS.
  Run 64 repeats it on the 2.1 top.
* Run 64, the same partial run on the 2.1 top, reading run 61: 598.3 mW at
  TT against 630 mW, drop 1.41% on VDD and 1.23% on VSS against 1.7%. Both
  items failed only on their pending rows, which then went.
* Run 65, ``hdrf_top`` whole with ``--record`` on 0bc0963: SIGNOFF PASS, 29
  items. Setup +59.0 ps at SS, hold +2.4 ps at FF (behind ``tready``, as in
  run 54), 569.7 mW with each partition at run 62's 126.9 mW, drop 1.35% on
  VDD and 1.18% on VSS against 1.5%, DRC (448 windows) and LVS pass, mutants
  27 of 30 and 16 of 20, lines 99.2% and branches 98.2%, bench 45 s, and the
  levels item reads run 62 as PASS.

The verdict lines of the two base-grade runs::

      SIGNOFF PASS hdrf_quad: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
      SIGNOFF PASS hdrf_top: 29 passed; not applicable: frozen, antenna,
        rebuilt, faults, record
      drop/VDD: 0.766 % (at most 1), 5.36 mV at
        u_aligner_g_ram_0__u_ram_u_macro_clock_buffer (20.304, 154.71)
      drop/VDD: 1.3471 % (at most 1.5), 9.43 mV at u_quad1 (206.16, 140.704)
      hdrf_quad: build/signoff/hdrf_quad/report.json says PASS

``make ci`` on a clean checkout of 0bc0963 with an empty HOME, beside run 65,
passed in 46 min 45 s, and its routed DEF files equal those of the build
above.

Flat checks
-----------

``make flat-checks`` on runs 62 and 65 passed every check:

=================================  ==========================================
Check                              Figure
=================================  ==========================================
Flat func, SS setup and FF hold    +49.2 ps, +0.7 ps
Flat shift, FF hold                +0.7 ps
Port capture, four ports           setup +87.2 ps, hold +80.2 ps, spread 1.6 ps
core_clk insertion and skew, SS    577.5 ps, 43.4 ps
rx_clk insertion and skew, SS      269.5 ps, 12.1 ps
SLVT share                         6.8% of the chip
Summed static drop                 2.11% VDD, 1.93% VSS (at most 2.5%)
Floorplans                         pass at both levels
=================================  ==========================================

The flat hold of +0.7 ps at FF is thinner than either level's own reading,
and it is not on a path across the partition boundary (the worst of those
is +32.9 ps); its path was not traced.

``make handoff`` on the same runs passed 24 of 24 items at the partition and
22 of 22 at the top.

Not run: a whole run of ``hdrf_top_1500`` to its end, the flat checks at the
1.5 GHz grade, ``make signoff`` and ``make release`` at one commit, and the
release bars.
