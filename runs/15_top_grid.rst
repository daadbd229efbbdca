The top's supply grid under the partitions' current
===================================================

Run 24 read the top's static drop at 4.76% on VDD and 6.14% on VSS against
the 1.5% share, once the sign-off gave each partition its own run's 125.7 mW.
Run 19, with the partitions at no power, had read 1.42% and 1.18% on the same
grid. The pending list blamed the check's model of a partition, which it said
drew all the current at one point in the middle.

What the check does
-------------------

The check was run again alone on the layout of run 24 (``--only power,ir``)
with the sign-off's newer version, and read the same 4.76% and 6.14%. Its
current file shows that the partition is not one point. Each partition's
current leaves every one of its M6 stripes at the stripe's crossing with the
partition's centre line, 1.5 to 2.4 mA a stripe, and reaches them from the top's
M7 straps nearby. So the check draws a partition's 180 mA along one line
instead of over its area. The largest currents in the grid are 13 to 23 mA in
the M9 segments next to the feed points, where each bump fed a single
1.96 um square.

A rough estimate says the model is not the main cause. The top carries about
0.8 A through M8 and M9 at 0.4 ohm a square. With 1.96 um straps every
12.5 um a net, the M8 mesh is about 2.6 ohm a square for each net, and the
line current of a partition (about 0.7 mA per um) crossing 20 to 30 um of it
to the nearest bump column drops some 20 mV, which is 3% on its own.

Trials
------

We rebuilt the grid on the routed top of run 24 in a scratch session (the
same cells, power and partition model as the check, the same solver and
layer resistances) and changed one thing at a time:

===========================================================  ======  ======
Grid and sources                                             VDD     VSS
===========================================================  ======  ======
as run 24 (one 1.96 um feed square a bump)                   4.76%   6.14%
each bump fed over 16 um of its strap                        3.57%
M8 and M9 every 6.25 um a net, 16 um feed                    2.53%
and M7 every 5.4 um                                          1.83%   1.96%
and M7 every 3.6 um                                          1.66%   1.78%
M7 every 5.4 um, each pad on every strap of its net under    1.52%   1.66%
it (three)
M7 every 3.6 um, the same pads                               1.34%   1.49%
M7 every 10.8 um over the top's logic and 3.6 um over the    1.35%   1.16%
partitions (joined to M8), the same pads
===========================================================  ======  ======

The last row is kept. It keeps the M7 tracks outside the partitions as they
were, where the top's own routes need them, and puts the extra straps where
the partitions' current comes down. The feed model is the bump's real contact:
a 16 um pad over straps 6.25 um apart joins three straps of its net, and its
via array spreads along each of them. The sign-off configuration lists each
strap under a pad at five points 4 um apart (``scripts/power_sources.py``
writes the table). The VSS bumps moved to 22 um east of the VDD ones, so that
each VSS pad covers three VSS straps too.

Not run here: the trials used the check's own partition model, so they still
draw each partition's current along its centre line. No own check of the
spread current was written. The trial figures are estimates from a scratch
session; the sign-off run of record 16 judges the built grid.
