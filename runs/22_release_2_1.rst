Release 2.1: EST at each start of frame, dispatch at full rate, one new layout
==============================================================================

Release 2.1 mends two design bugs of 2.0 and lays the design out once more:

* EST took effect in all four estimator engines as soon as the commit was
  acknowledged, not at each partition's start of frame F. EST now travels
  with the partition's snapshot, and each request and sum carries the EST of
  its own frame (specification, Estimator).
* Dispatch spent a cycle of its own on every control word that ended an open
  row, and one more on each start of frame, so runs of short rows overflowed
  the capture FIFO with ``tready`` high. It now decides both words of an entry
  in the entry's cycle.

The bench gained ``est_frame`` and ``dispatch_rate``. Both fail on the 2.0 RTL
at 709.2 and 666.7 ps (90 wrong estimator words; 2 to 56 words dropped behind
16 to 512 start-of-row words, and up to 74 events behind 192 starts of frame)
and pass on 2.1. The route stage now fails on negative slack at SS or FF that
``signoff/pending`` doesn't list, on an unrouted net and on an open supply
pin.

Flow runs
---------

The partition met 666.7 ps in every run, at +1.0 to +5.5 ps in the flow's
view, its worst paths in the lanes' blend as before, the new dispatch path
(``cmd_long`` to the aligner's row length) at +7.6 ps. The top did not: its
global routing missed hold behind ``tready`` on up to 81 registers, where 2.0
had +6.9 ps at the same stage.

The EST change added 3,177 cells to the top's engines, and the top's
synthesis then folded the ``tready`` pin into each output register's
multiplexer. Each register saw the pin twice, on a short branch and on a long
one through the select's buffer tree, and the repair's hold buffers went near
the pin, where they delayed every register's long branch too::

      axis0_tready_port_buffer/Y      15.0 ps at FF
      u_axis0._2720_ (OAI21)          short branch, hold -31.0 ps at FF
      rebuffer3362 (BUFx8, 41 loads)  long branch, setup +27.7 ps at SS

The fix was taken in steps, each read at global routing:

1. The load enable (``tready`` or not ``tvalid``) became a module of its own,
   kept in synthesis (``hdrf_axis_load``). The repair then rebuilt the cone
   from the pin again (``remap`` cells), so its gates are dont_touch from
   placement on.
2. A multiplexer whose two readings of the load net hang on the net's root and
   on its buffer is moved onto the buffer, and a register still short of hold
   gets its D pin's driver swapped to RVT, or a buffer at the pin where setup
   allows. Both run after the repair at global routing and again on the
   routed wires.
3. The first routed top read -5.2 ps of setup in the flow. The new route gate
   stopped it. Sign-off's partial slack run on it (with a scratch pending row
   for that figure) passed setup and missed hold by 0.6 ps on one register,
   so the flow reads these paths about 5 ps better for hold and over 10 ps
   worse for setup than sign-off. The port reference that sign-off takes one
   corner at a time was computed in the flow and differs from the session's
   by 0.1 ps, so the difference is not the reference register. With a 3 ps
   margin, sign-off still read -0.3 ps; with 8 ps the top routed at +9.1 ps
   of setup and +5.3 ps of hold.

=====  ========  =========  ======  ==========  =========  ==========================================
Run    State     Level      Stage   Setup (ps)  Hold (ps)  Note
=====  ========  =========  ======  ==========  =========  ==========================================
45     8534582   partition  route   +1.0        +9.9       EST with the snapshot
45     8534582   top        grt     +4.0        -22.9      81 ends behind ``tready``, stopped
46     d017c26   partition  route   +5.5        +9.8       and dispatch
46     d017c26   top        grt     -4.7        -28.1      77 ends, stopped
47     d017c26   top        grt     +6.5        -31.7      load gate kept in synthesis, remapped
48     d017c26   top        grt     -5.8        -11.4      load gates and the pin's net dont_touch
49     d017c26   top        grt     +5.3        -10.8      load gates alone dont_touch
50     d017c26   top        route   -5.2        +4.4       joined and padded; the route gate stops it
50     d017c26   top        partial --          -0.6       sign-off, setup passes
51     d017c26   top        route   +11.2       +4.8       RVT swaps, 3 ps margin
51     d017c26   top        partial +16.4       -0.3       sign-off
52     46377db   top        route   +9.1        +5.3       8 ps margin: the 2.1 layout
=====  ========  =========  ======  ==========  =========  ==========================================

Runs 47 to 51 carried the flow edits of the next commit before it was made.

Sign-off runs
-------------

Run 53, the whole run of ``hdrf_top_1500`` on the layout of 46377db, failed
slack by 0.3 ps of hold at FF on two registers behind ``axis0_tready``
(``u_axis0.tdata[60]``), which the flow had read at +5.3 ps. It was stopped
after its timing, equivalence, RTL and macro checks had passed, and the
route stage gained the swaps of commit 3812428. Three cells changed
flavour, and a partial run on that layout read setup +16.5 ps and hold
+2.4 ps.

Run 54 is the whole run of ``hdrf_top_1500`` with ``--record`` on the 2.1
layout (commit 3812428; partition GDS ``c8d48b98...``, top GDS
``0c7f6b79...``), and run 55 a partial run of ``hdrf_quad_1500`` on the same
partition GDS, side by side with it. Their verdicts and figures:

* Run 54: slack passed at every mode and corner (setup +16.5 ps at SS in
  ``func``, hold +2.4 ps at FF), and so did lock, design, bench, coverage,
  gate-level simulation, equivalence, RTL match, structure, crossings,
  placement, grid, routing, macros, LVS, clocks, electrical and the
  constraints checks, and the top's mutant draw. Power and IR stopped with an error, since they read
  the partition's power from its whole run at the same grade, and this build
  had none. Its DRC, levels, goals and record items had not finished when
  this record was written.
* Run 55: slack passed (setup +6.6 ps, hold +9.7 ps), and so did placement,
  structure, grid, routing, macros, equivalence, LVS, clocks, electrical,
  the constraints checks and power (133.3 mW at TT, 133.1 in release 2.0).
  IR failed: 0.814% on VDD and 0.803% on VSS against 0.8%, at the clock
  buffer of aligner RAM 0, where release 2.0 read 0.60% and 0.69%.
* Run 56, a partial run of ``hdrf_top`` at the base grade: slack passed,
  setup +59.0 ps and hold +2.4 ps.

On the same layout ``make netlist-checks check-floorplan`` passed (both
netlists equal to their synthesis, 15 and 68 chains shift, every control
output known after reset, both floorplans), and ``make ci-sources`` on the
2.1 RTL passed except the partition's mutant draw, 21 of 30.

Not run: the partition's whole runs, any whole run at the base grade, the
flat checks, the summed IR drop and the hand-off views.
