Flat setup at the tready inputs
===============================

``make flat-checks`` on the layouts of runs 25 and 26 (commit ac74c99, read from
both sign-off runs' netlists and extraction) passed every check but one::

   FAIL func setup at SS     WNS -3.5 ps, TNS -8.5 ps, 4 failing (at least 0 ps)
   PASS func hold at SS      WNS 22.0 ps
   PASS func hold at FF      WNS 8.1 ps
   PASS flat_timing_shift    setup +1629.3 ps, hold +8.1 ps
   PASS port_capture         worst setup 90.6 ps, hold 74.1 ps, spread 1.5 ps at most
   PASS clock_tree           core_clk 593.4 ps, skew 46.2 ps; rx_clk 274.2 ps, skew 16.1 ps
   PASS slvt                 8.3% a partition, 1.3% top, 7.6% chip
   PASS ir_sum               1.959% VDD, 1.802% VSS

The four failing ends are all behind ``tready``: the FIFO count of ``u_axis3``
(-3.5 ps) and ``u_axis0`` (-1.6 ps), and ``tdata`` of ``u_axis3`` (-2.1 ps) and
``u_axis1`` (-1.2 ps). The top's own run 26 meets the same paths by 2.8 ps. The
ISP's 330 ps budget counts from the mean ``core_clk`` arrival, and the two
checks take that mean over different registers. The top's sign-off sees only
its own 11,369 registers, which the flat clock check puts at 561.9 ps. The flat
check takes every register of the chip, 567.8 ps, because the partitions'
registers came out 2.6 to 9.9 ps later than the top's on the sign-off's
extraction (564.5 to 571.8 ps), although the flow's routed stage had set their
clock pins within 2 ps of the arrival that puts them on the top's mean. So
every port path reads 5.9 ps worse flat.

The paths themselves are long for their budget. From the port the ``tready``
of ``u_axis3`` passes its port buffer, a hold buffer, the FIFO's pop gate and
a buffer with 41 loads before the data multiplexer, about 260 ps, and its
capture flops sit 85 ps ahead of the mean on an early branch of the top's tree.
Two hold buffers on this path (47 ps at SS) were put in at the clock tree stage
and keep 26.6 ps of hold at FF after routing.

First we tried to bring the partitions' registers onto the top's by a lead of
45 ps instead of 38 on their clock pins. The routed stage sizes the pins'
buffers again against the top's mean with the partition's own latency, so the
pins moved 2 to 3 ps only, and flat setup on the flow's extraction still missed
(-2.6 ps). A setup margin of 10 ps at the clock tree and global routing stages
made the global router's repair resize the whole top and left 74 hold misses
at -16.6 ps, which the route gate refused. A margin of 10 ps in the routed
stage alone, whose repair works on the failing paths only, took the tready
paths to +10.5 ps and kept hold at +8.8 ps.

================================  ===========  ===========  ===========
On the flow's extraction          ac74c99      lead 45      d07f9e8
================================  ===========  ===========  ===========
top routed setup / hold (ps)      -0.8 / 8.8   +1.9 / 8.7   +10.5 / 8.8
flat func setup at SS (ps)        --           -2.6         +2.2
flat func hold at FF (ps)         --           +8.7         +6.5
top design area (um2)             162,244      --           162,259
================================  ===========  ===========  ===========

The partition's GDS is the same in all three. The reference itself still
differs between the two checks by the partitions' lateness on the sign-off's
extraction, which the margin covers and does not remove. The sign-off's
figures for d07f9e8 are those of the release runs (record 18).
