Release 2.2: the partition's grid and the AXI output's hold multiplexer
=======================================================================

Release 2.1 missed the partition's static drop limit at the 1.5 GHz grade
(0.814% on VDD against 0.8%, run 61), and a partition with the denser M5
grid that mends it left the top short behind ``tready`` (record 23). Release
2.2 makes two changes and lays both levels out again:

* The partition's M5 straps stand at 2.16 um, half the M6 pitch, so that no
  row end lies more than 2.2 um from a strap that meets the rails. Its repair
  on the extracted wires aims 5 ps above zero, since the detailed route and
  fill after it took a repair to 0 ps down to -0.1 ps (run 57).
* Each AXI output register's load-or-hold multiplexer is a module of its own
  that keeps its borders in synthesis (``hdrf_axis_hold``). Merged with the
  choice between the skid and the FIFO head, as in 2.1, the load net reached
  a register through one gate on one branch (OAI21) and three on the other
  (OA332, OAI21), and a hold buffer for the short branch cost setup on the
  long one. The load net now reaches each register's D pin through one
  multiplexer, and the three framing bits through an AND with the reset
  after it. The function is unchanged: the top's bench passes, and the
  routed netlists are equivalent to the RTL.

Flow runs
---------

Run 67 is ``make gds NUM_THREADS=8`` on commit 264b4d3. The partition came
out byte for byte as trial run 58, which had the same grid and margin. The
top, laid out against it, passed global routing with -1.4 ps of hold (the
2.1 RTL against the same partition: -12.1 ps, run 58) and routed at +6.5 ps of setup and +8.2 ps of hold
in the flow's view, against +7.0 and +8.0 ps for the 2.1 top. The hold step
behind ``tready`` swapped 46 drivers to RVT and added one buffer at global
routing, and 4 and one on the routed wires (2.1: 86 and 54, then 16 and 0).
No branch needed joining. The ``tready`` paths are still the top's worst for
setup in the flow, two logic levels deep (the load gate and the
multiplexer)::

      axis0_tready -> u_axis0.tdata[8]     +6.5 ps, 2 levels, 7 buffers
      axis0_tready -> u_axis0.tready_q     +10.3 ps
      axis2_tready -> u_axis2.tdata[59]    +10.4 ps

A first run of the same sources with the top's global-route hold gate at
-15 ps, before that edit was taken back, gave the same figures.

=====  ========  =========  =======  ==========  =========  ===========================================
Run    State     Level      Stage    Setup (ps)  Hold (ps)  Note
=====  ========  =========  =======  ==========  =========  ===========================================
67     264b4d3   partition  grt      +1.7        +4.9       no overflow
67     264b4d3   partition  route    +6.4        +9.9       119,450 cells, SLVT 7.9%
67     264b4d3   top        grt      -12.5       -1.4       no overflow
67     264b4d3   top        route    +6.5        +8.2       54,713 cells, SLVT 3.4%
=====  ========  =========  =======  ==========  =========  ===========================================

The partition's GDS (``build/quad/final.gds``) has sha256
``0fec60e36ebfdf1d...`` and the block's (partitions merged)
``df4589f7150e95f1...``; the README gives them in full.

Checks on the sources and netlists
----------------------------------

* ``signoff run signoff/hdrf_top.toml --only lock,design,bench,mutants,coverage``
  on the new RTL: bench 20 of 20, mutants 27 of 30 and 16 of 20 in control,
  lines 99.2% and branches 98.2%, the figures of run 65 on the 2.1 RTL. The
  bench took 55 s beside the flow.
* ``make netlist-checks`` on run 67: both routed netlists equivalent to the
  RTL (934 and 1,235 compare points), every scan chain shifts (15 and 68),
  and the reset simulations pass.

Sign-off runs
-------------

* Run 66, ``hdrf_top_1500`` whole on 8fd65f1 (the 2.1 layout), was stopped
  after 20 minutes, once run 67's top had routed, so that the one whole run
  at a time went to the new layout. It judged nothing.
* Run 67, ``hdrf_quad_1500`` whole with ``--record`` on 264b4d3: SIGNOFF
  PASS, 28 items. Setup +8.6 ps at SS, hold +9.2 ps at FF, 133.4 mW at TT,
  drop 0.383% on VDD and 0.349% on VSS against 0.8% (at a ``core_clk`` buffer
  in the centre, no longer at a row's end), DRC (76 windows) and LVS pass,
  mutants 26 of 30 and 18 of 20, lines 99.0% and branches 97.7%, bench
  48 s.

* Run 68, ``hdrf_top_1500`` whole with ``--record`` on 264b4d3: SIGNOFF PASS,
  29 items. Setup +11.9 ps at SS (``axis2_tready`` to ``u_axis2.tdata[59]``),
  hold +5.8 ps at FF (behind ``axis0_tready``), 598.8 mW at TT with each
  partition at run 67's 133.4 mW, drop 1.42% on VDD and 1.23% on VSS against
  1.7%, DRC (448 windows) and LVS pass, mutants 28 of 30 and 17 of 20, lines
  99.2% and branches 98.2%, bench 48 s, and the levels item reads run 67 as
  PASS.
* Run 69, ``hdrf_quad`` whole with ``--record`` on 264b4d3: SIGNOFF PASS,
  28 items. Setup +51.1 ps at SS, hold +9.2 ps at FF, 127.0 mW at TT, drop
  0.361% on VDD and 0.328% on VSS against 1.0%, DRC (76 windows) and LVS
  pass, mutants 26 of 30 and 17 of 20, lines 99.0% and branches 97.7%, bench
  44 s.
* Run 70, ``hdrf_top`` whole with ``--record`` on 264b4d3: SIGNOFF PASS, 29
  items. Setup +54.4 ps at SS (``axis2_tready``), hold +5.8 ps at FF
  (``axis0_tready``), 570.1 mW at TT with each partition at run 69's
  127.0 mW, drop 1.35% on VDD and 1.18% on VSS against 1.5%, DRC (448
  windows) and LVS pass, mutants 27 of 30 and 16 of 20, lines 99.2% and
  branches 98.2%, bench 47 s, and the levels item reads run 69 as PASS.
The verdict lines and the partition's drop at the 1.5 GHz grade::

      SIGNOFF PASS hdrf_quad_1500: 28 passed; not applicable: frozen,
        antenna, rebuilt, levels, faults, record
      SIGNOFF PASS hdrf_top_1500: 29 passed; not applicable: frozen,
        antenna, rebuilt, faults, record
      SIGNOFF PASS hdrf_quad: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
      SIGNOFF PASS hdrf_top: 29 passed; not applicable: frozen, antenna,
        rebuilt, faults, record
      drop/VDD: 0.38329 % (at most 0.8), 2.68 mV at clkbuf_6_10__f_core_clk
        (107.028, 72.63)
      drop/VSS: 0.34886 % (at most 0.8), 2.44 mV at clkbuf_6_10__f_core_clk
        (107.028, 72.36)

``make ci`` on a clean checkout of 264b4d3 with an empty HOME passed in 51 min
52 s beside run 68, and its routed DEF files equal those of run 67.

Flat checks at the 1.5 GHz grade
--------------------------------

``make flat-checks-1500`` on runs 67 and 68 passed six of its eight checks:

=================================  ==========================================
Check                              Figure
=================================  ==========================================
Flat func, SS setup and FF hold    +8.5 ps; -1.85 ps on 7 endpoints: fails
Flat shift, FF hold                -1.8 ps on the same 7 endpoints: fails
Port capture, four ports           setup +69.4 ps, hold +101.4 ps, spread 2.0 ps
core_clk insertion and skew, SS    617.4 ps, 59.1 ps
rx_clk insertion and skew, SS      248.6 ps, 11.3 ps
SLVT share                         7.4% of the chip
Summed static drop                 1.80% VDD, 1.58% VSS (at most 2.5%)
Floorplans                         pass at both levels
=================================  ==========================================

The seven misses are ``axis0_tready`` to ``u_axis0.tdata`` bits 19, 63, 8,
38, 10, 5 and 37. A scratch session of the flat check's own loading, with a
report of the worst hold paths at FF, shows the cause::

      reference register  u_quad1/u_dispatch.entry_word[37]   316.2 ps at FF
      axis0_tready_port_buffer, two hold buffers, the load gate,
        its buffer, u_axis0.u_hold (AO32), one hold buffer    +76.0 ps
      capture clock at u_axis0.tdata[19]                      379.9 ps
      uncertainty 8.0 ps, hold time 6.2 ps                    slack -1.85 ps

The flat check counts the port budgets from the chip's mean ``core_clk``
arrival, which it takes at a partition register, while the top's sign-off
counts them from the mean of the top's own registers, as the integration
notes give the budgets; the top's run 68 meets the same paths by 5.8 ps. On
the 2.1 layout the flat check's worst hold at FF was +0.7 ps, on a path that
was not traced. The miss stands in
``signoff/pending``. Mending it needs more delay behind ``axis0_tready``,
which the top's setup there (+11.9 ps at SS) allows, and new whole runs of
the top; neither was done.

``make flat-checks`` on runs 69 and 70 (base grade) gave the same figures but
flat setup (+51.0 ps at SS) and the summed drop (1.71% VDD, 1.50% VSS): six
checks pass, and flat hold at FF misses on the same seven inputs by 1.85 ps.
