Release 2.3: hold behind ``tready`` at the flat check's reference
=================================================================

On the 2.2 layout the project's flat timing check missed hold at FF by
1.85 ps on seven ``axis0_tready`` inputs at both grades, paths that the top's
own sign-off met by 5.8 ps (record 24). Release 2.3 changes the top's flow
alone and lays the top out again. The RTL, the constraints and the partition
are release 2.2's.

The miss
--------

The flat check counts the port budgets from the chip's mean ``core_clk``
arrival, and the top's sign-off and the flow from the mean of the top's own
registers. The flat clock check of runs 67 and 68 gives both: late arrival
at FF 362.7 ps for the chip and 367.1 ps for the top's own registers (at SS
573.1 and 575.4 ps). For ``axis0_tready`` to ``u_axis0.tdata[19]`` the three
readings were::

      route stage, flow's extraction, top's registers     +8.1 ps
      top's sign-off (run 68)                               +5.8 ps
      flat check on runs 67 and 68, chip's mean             -1.85 ps

The route stage's hold step behind the ``tready`` pins aimed 8 ps above zero
and stopped there, because each further ps at the D pin cost about two of
setup. A scratch session on the routed 2.2 top shows why the window is
narrow. The output register's load-or-hold multiplexer (an AO32) reads the
load net on one pin and its inverse on another. At FF the short path runs
through the plain branch, at SS the long one through the inverter and its
two buffers::

      hold, FF:  port buffer, 2 hold buffers, load gate (OR2),
                 rebuffer8103 (7 loads), AO32, hold buffer       +8.2 ps
      setup, SS: port buffer, 2 hold buffers, load gate (OR2),
                 inverter, rebuffer8280, rebuffer3121 (44 loads),
                 AO32, hold buffer                                +6.5 ps

A buffer at the D pin delays both. A buffer on the plain branch at the
multiplexer's own pin delays only the paths through that pin, which pass by
the inverter and its two buffers (62.8 ps at SS on this path).

The change (commit 95f31e4)
---------------------------

* ``port_hold_margin`` goes from 8 to 16 ps (``flow/top/settings.tcl``, with
  the figures above as its reason), at global routing and on the routed
  wires.
* ``pad_tready_hold`` (``flow/top/port_registers.tcl``) times each change at
  once and undoes it where a path through it falls below the 3 ps setup
  floor. The D pin's driver goes one threshold flavour slower (SLVT to LVT
  to RVT), then a buffer goes at the D pin (RVT, then LVT), and where the
  register's setup is short, the buffer goes at the input pin nearest the
  register on the short path whose paths all keep the floor, passing by the
  load gates that the flow keeps and the port itself.
* ``port_registers.tcl`` is declared an input of the top's grt and route
  stages, which source it.

Scratch sessions on the routed 2.2 top, with the step at 16 ps, found two
faults before the flow ran: an SLVT multiplexer swapped straight to RVT lost
33 ps of setup where the step had allowed twice the hold it mended, and a
D-pin buffer behind a slow multiplexer output cost 36 ps against the 20 ps
that the step assumed; the worst setup of the top fell to -6.1 ps. With each
change timed and undone where it misses the floor, the worst setup stayed at
+2.9 ps and one register was left below 16 ps. In the first flow runs the
short-path search stopped on the kept load gate (``RSZ-3017``) and on the
port at the path's start, which belongs to no cell; both are passed by now.

Flow run
--------

Run 71 is ``make gds NUM_THREADS=8`` with the sources of commit 95f31e4.
The partition came out byte for byte as release 2.2's (route DEF, views and
GDS). The top:

=====  ========  =========  =======  ==========  =========  ===========================================
Run    State     Level      Stage    Setup (ps)  Hold (ps)  Note
=====  ========  =========  =======  ==========  =========  ===========================================
67     264b4d3   top        grt      -12.5       -1.4       release 2.2, no overflow
67     264b4d3   top        route    +6.5        +8.2       release 2.2, 54,713 cells, SLVT 3.4%
71     95f31e4   top        grt      -2.2        +3.6       TNS -11.0 ps, no overflow
71     95f31e4   top        route    +6.0        +9.9       54,776 cells, SLVT 3.2%
=====  ========  =========  =======  ==========  =========  ===========================================

The hold step behind ``tready`` made 158 drivers one flavour slower, added 43
buffers at D pins and 47 on short paths at global routing, with 81 registers
left below 16 ps there, and 64, 25 and none on the routed wires, with one
register left: ``u_axis0.tdata[63]`` at 15.4 ps, whose setup (12.5 ps) left
no room. The block's GDS (partitions merged) has sha256
``94693c4f19afb518...``; the README gives it in full.

Before the sign-off runs, the flat timing check was run on the flow's routed
files (``FLAT_FROM=flow``, one extraction at both corners) of both layouts:
the worst hold behind ``tready`` at FF was +5.1 ps on 2.2 and +12.8 ps on
2.3, so the flat check on sign-off's extraction, which read -1.85 ps on 2.2,
was expected near +5.8 ps. It read +3.4 ps.

Sign-off runs
-------------

The partition's runs 67 and 69 (record 24) stand for release 2.3: its GDS,
views and RTL are those of the runs, and the top's levels item checks that.

* Run 71, ``hdrf_top_1500`` whole with ``--record`` on 95f31e4: SIGNOFF
  PASS, 29 items. Setup +6.0 ps at SS (``axis3_tready`` to
  ``u_axis3.tready_q``), hold +9.8 ps at FF (a scan path in the register
  block), 598.8 mW at TT with each partition at run 67's 133.4 mW, drop
  1.42% on VDD and 1.23% on VSS against 1.7%, DRC (448 windows) and LVS
  pass, mutants 28 of 30 and 17 of 20, lines 99.2% and branches 98.2%,
  bench 58 s (beside the flat checks), and the levels item reads run 67 as
  PASS.
* Run 72, ``hdrf_top`` whole with ``--record`` on 95f31e4: SIGNOFF PASS, 29
  items. Setup +48.5 ps at SS (``axis3_tready`` to ``u_axis3.tready_q``;
  2.2: +54.4 ps), hold +9.8 ps at FF, 570.1 mW at TT with each partition at
  run 69's 127.0 mW, drop 1.35% on VDD and 1.18% on VSS against 1.5%, DRC
  (448 windows) and LVS pass, mutants 27 of 30 and 16 of 20, lines 99.2% and
  branches 98.2%, bench 47 s, and the levels item reads run 69 as PASS.

The verdict lines and the top's worst paths::

      SIGNOFF PASS hdrf_top_1500: 29 passed; not applicable: frozen,
        antenna, rebuilt, faults, record
      SIGNOFF PASS hdrf_top: 29 passed; not applicable: frozen, antenna,
        rebuilt, faults, record
      setup/func/SS  0.005956 ns, axis3_tready to u_axis3.tready_q$_DFF_P_/D
        (hdrf_top_1500; 0.048456 ns in hdrf_top)
      hold/func/FF   0.009817 ns, u_ahb_regs.access[35]$_SDFFE_PP0P_/QN to
        u_ahb_regs.access[34]$_SDFFE_PP0P_/SI (both grades)

``make ci`` on a clean checkout of 95f31e4 with an empty HOME passed in 40 min
54 s, and its routed DEF files equal those of run 71.

Flat checks
-----------

``make flat-checks-1500`` on runs 67 and 71 and ``make flat-checks`` on runs
69 and 72 pass all eight checks:

=================================  ==========================  ==========================
Check                              1.5 GHz grade               Base grade
=================================  ==========================  ==========================
Flat func, SS setup and FF hold    +7.0 ps, +3.4 ps            +49.5 ps, +3.4 ps
Flat shift, FF hold                +3.4 ps                     +3.4 ps
Port capture, four ports           setup +69.4, hold +101.4,   the same
                                   spread 2.0 ps
core_clk insertion and skew, SS    615.4 ps, 57.8 ps           the same
rx_clk insertion and skew, SS      248.6 ps, 11.3 ps           the same
SLVT share                         7.4% of the chip            the same
Summed static drop                 1.80% VDD, 1.58% VSS        1.71% VDD, 1.50% VSS
Floorplans                         pass at both levels         pass at both levels
=================================  ==========================  ==========================

The worst flat hold is ``axis0_tready`` to ``u_axis0.tdata[63]``, the register
that the flow left at 15.4 ps; the next seven, all behind ``axis0_tready``,
read +5.2 to +5.8 ps. The worst flat setup behind the pins is
``axis3_tready`` to ``u_axis3.tready_q`` (+7.0 ps).

Hand-off and netlists
---------------------

``make handoff`` passed 24 of 24 items at the partition and 22 of 22 at the
top; it read the flow's routed files, since the partition's runs predate the
rebuilt partition files. ``make netlist-checks`` passed: both routed
netlists are equivalent to the RTL (934 and 1,235 compare points), all 15
and 68 scan chains shift, and the reset simulations pass.

Not done
--------

* ``make signoff`` and ``make release`` at one commit, and the release bars.
* A flow that times the partitions' registers at FF in its own session:
  the 16 ps aim is a margin measured on the 2.2 layout.
