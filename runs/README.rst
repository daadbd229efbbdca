Runs
====

Every run below is ``make ci-flow NUM_THREADS=8`` (or one level of it) on the
full design, with the scan flops in, 5% OCV and the clock uncertainty. Setup is
read at SS, and hold from the clock tree on with SS and FF loaded together,
from the flow's own reports (``build/LEVEL/reports/STAGE_timing.rpt``). Until
the tree is built the clocks are ideal and the wires are estimated from the
placement. Routed figures come from extracted wires.

Run 00 is the flow as it was found, with nine chains a partition and the scan
outputs ungated. In run 01 the top's placement stopped at the flow's check on
60 unconstrained endpoints. The state column names the commit that a run
started from, and every run also carried the flow edits of its record, which
were not committed yet. Area is the design area of the level, the top's with
its four partitions and four RAMs. Cells are standard cells without taps. A
dash marks a figure that the run did not reach or that was not kept.

=====  ========  =========  ======  ================  ============  ===========  ========  ===  =========  ===============
Run    State     Level      Stage   Setup WNS (ps)    TNS (ps)      Hold (ps)    Overflow  DRC  Area um2   Cells
=====  ========  =========  ======  ================  ============  ===========  ========  ===  =========  ===============
00     0807385   partition  place   -115.5            -115.5        --           --        --   --         118,361
00     0807385   top        place   -503.5            -9590.4       --           --        --   --         44,258
01     0807385   partition  place   -69.3             -2167.3       --           --        --   24,544     109,191
01     0807385   top        place   --                --            --           --        --   --         --
02     0807385   top        place   -317.1            -9970.1       --           --        --   --         42,897
03     0807385   top        place   63.2              0             --           --        --   161,670    42,883
04     0807385   partition  place   28.6              0             --           --        --   24,575     109,193
04     0807385   top        place   51.8              0             --           --        --   161,681    42,778
05     0807385   partition  route   10.3              0             2.5          0         0    --         --
06     0807385   top        grt     13.8              0             -90.8        0         --   --         --
07     14b7b29   partition  route   7.1               0             0.9          0         0    25,069     --
07     14b7b29   top        place   -181.5            -23719.6      --           --        --   161,611    43,953
07     14b7b29   top        route   23.6              0             7.6          0         0    162,043    --
08     14b7b29   top        route   -5.5              -5.6          6.7          0         0    --         --
09     01d5324   partition  route   7.1               0             10.0         0         0    25,114     112,169
09     01d5324   top        route   2.8               0             10.1         0         0    161,965    47,532
10     f972fc2   partition  place   14.3              0             --           --        --   24,627     107,952
10     f972fc2   partition  route   7.1               0             10.0         0         0    25,114     112,164
10     f972fc2   top        place   55.5              0             --           --        --   161,591    43,908
10     f972fc2   top        route   11.6              0             10.0         0         0    162,063    48,921
=====  ========  =========  ======  ================  ============  ===========  ========  ===  =========  ===============

Run 10 is the flow as it stands. Its stages at both levels:

=========  ======  ==========  ===========  ========  ===  =========  =======
Level      Stage   Setup (ps)  Hold (ps)    Overflow  DRC  Area um2   Cells
=========  ======  ==========  ===========  ========  ===  =========  =======
partition  place   14.3        --           --        --   24,627     107,952
partition  cts     18.8        6.0          --        --   24,984     110,491
partition  grt     14.4        4.8          0         --   25,069     111,564
partition  route   7.1         10.0         0         0    25,114     112,164
top        place   55.5        --           --        --   161,591    43,908
top        cts     0.4         5.6          --        --   161,825    46,308
top        grt     2.3         3.8          0         --   162,038    48,581
top        route   11.6        10.0         0         0    162,063    48,921
=========  ======  ==========  ===========  ========  ===  =========  =======

The records of the runs that decided something:

* ``01_first_placement.rst``: the ungated scan outputs and the chain plan
* ``02_scan_outputs.rst``: the partitions' gated scan outputs at the top
* ``03_scan_inputs.rst``: scan inputs timed against ``core_clk`` at the top
* ``04_placement_repair.rst``: setup repair on the legal placement
* ``05_first_route.rst``: the SRAMs' clock lead and the routed timing
* ``06_sensor_clocks.rst``: the top's sensor clocks, buffered and ideal
* ``07_routed_repair.rst``: repair on the routed top

Run 05 is ``make ci`` on a clean checkout. Its top lost setup between global
and detailed routing, to -5.5 ps; the worst paths after routing were not read
yet.

The cell counts of the first synthesis, by unit, are in ``cells.rst``.
