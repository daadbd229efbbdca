Runs
====

Every run below is ``make ci-flow NUM_THREADS=8`` (or one level of it) on the
full design, with the scan flops in, 5% OCV and the clock uncertainty. Setup is
read at SS, and hold from the clock tree on with SS and FF loaded together,
from the flow's own reports (``build/LEVEL/reports/STAGE_timing.rpt``). Until
the tree is built the clocks are ideal and the wires are estimated from the
placement. Routed figures come from extracted wires. Rows whose stage is ``signoff`` or
``partial`` are sign-off's own figures from a whole or a partial run (record
09); the top's partial hold is shift mode against the partition's view, and the
DRC column of a sign-off row counts failed deck items. A ``release`` row is a
whole run under the release bars. An ``eco1`` row is the ECO'd top of release
1.1: its ``route`` row is the stage on the 1.0 routed top (record 19), and run
34's partial row was a whole run stopped after its first failures. From run
36 on, the flow runs against the 1.5 GHz constraints (``core_clk`` at 666.7
ps). Sign-off rows 40, 41 and 43 are the 1.5 GHz grade's configurations and
42 and 44 the base grade's (record 21), and of 2.1 rows 53 to 55 are the
1.5 GHz grade's and 56 the base grade's (record 22); run 53 was stopped
after its timing checks. Rows 59 and 61 are the 1.5 GHz grade's and 62
and 65 the base grade's (record 23); runs 57 to 60 are a trial of a denser
partition grid that was not merged, and the partial runs 63 and 64 read
only power and drop. Run 66 was stopped before it judged an item, and runs
67 to 70 are the 2.2 layout (record 24): sign-off rows 67 and 68 are the 1.5 GHz
grade's and 69 and 70 the base grade's. Runs 71 and 72 are the 2.3 layout, the
2.2 partition with the top laid out again (record 25): sign-off row 71 is the
1.5 GHz grade's and 72 the base grade's. Runs 38 and 39 took
run 37's placement (38) or its synthesis (39) through the later stages with
the change of their record, and their state is the commit they started
from.

Run 00 is the flow as it was found, with nine chains a partition and the scan
outputs ungated. In run 01 the top's placement stopped at the flow's check on
60 unconstrained endpoints. The state column names the commit that a run
started from, and every run also carried the flow edits of its record, which
were not committed yet. Area is the design area of the level, the top's with
its four partitions and four RAMs. Cells are standard cells without taps. A
dash marks a figure that the run did not reach or that was not kept.

=====  ========  =========  =======  ================  ============  ===========  ========  ===  =========  ===============
Run    State     Level      Stage    Setup WNS (ps)    TNS (ps)      Hold (ps)    Overflow  DRC  Area um2   Cells
=====  ========  =========  =======  ================  ============  ===========  ========  ===  =========  ===============
00     0807385   partition  place    -115.5            -115.5        --           --        --   --         118,361
00     0807385   top        place    -503.5            -9590.4       --           --        --   --         44,258
01     0807385   partition  place    -69.3             -2167.3       --           --        --   24,544     109,191
01     0807385   top        place    --                --            --           --        --   --         --
02     0807385   top        place    -317.1            -9970.1       --           --        --   --         42,897
03     0807385   top        place    63.2              0             --           --        --   161,670    42,883
04     0807385   partition  place    28.6              0             --           --        --   24,575     109,193
04     0807385   top        place    51.8              0             --           --        --   161,681    42,778
05     0807385   partition  route    10.3              0             2.5          0         0    --         --
06     0807385   top        grt      13.8              0             -90.8        0         --   --         --
07     14b7b29   partition  route    7.1               0             0.9          0         0    25,069     --
07     14b7b29   top        place    -181.5            -23719.6      --           --        --   161,611    43,953
07     14b7b29   top        route    23.6              0             7.6          0         0    162,043    --
08     14b7b29   top        route    -5.5              -5.6          6.7          0         0    --         --
09     01d5324   partition  route    7.1               0             10.0         0         0    25,114     112,169
09     01d5324   top        route    2.8               0             10.1         0         0    161,965    47,532
10     f972fc2   partition  place    14.3              0             --           --        --   24,627     107,952
10     f972fc2   partition  route    7.1               0             10.0         0         0    25,114     112,164
10     f972fc2   top        place    55.5              0             --           --        --   161,591    43,908
10     f972fc2   top        route    11.6              0             10.0         0         0    162,063    48,921
11     f972fc2   partition  place    13.1              0             --           --        --   24,623     108,006
11     f972fc2   partition  route    0.3               0             9.7          0         0    25,097     112,171
11     f972fc2   top        place    31.0              0             --           --        --   161,543    43,386
11     f972fc2   top        route    16.8              0             9.9          0         0    161,919    47,073
12     f972fc2   partition  place    16.4              0             --           --        --   24,669     108,480
12     f972fc2   partition  route    8.9               0             10.1         0         0    25,109     112,209
12     f972fc2   top        place    39.2              0             --           --        --   161,564    43,552
12     f972fc2   top        route    1.4               0             7.8          0         0    162,038    48,455
13     96dd90f   partition  place    11.6              0             --           --        --   24,678     108,410
13     96dd90f   partition  route    8.7               0             9.9          0         0    25,201     --
13     96dd90f   top        place    37.4              0             --           --        --   161,561    43,538
13     96dd90f   top        grt      3.5               0             -10.0        0         --   162,019    --
14     ef736b3   partition  place    11.6              0             --           --        --   24,678     108,410
14     ef736b3   partition  route    4.4               0             9.8          0         0    25,245     --
14     ef736b3   top        place    36.7              0             --           --        --   161,559    43,393
14     ef736b3   top        grt      21.2              0             2.3          0         --   162,059    --
14     ef736b3   top        route    20.5              0             10.0         0         0    162,091    --
15     9bb4d9a   partition  signoff  12.2              0             9.6          0         0    --         114,026
16     4af5410   top        signoff  12.2              0             9.5          0         61   --         --
16     8f0a241   top        partial  17.0              0             -39.0        0         --   --         --
17     2f4c80c   top        partial  17.0              0             -39.0        0         --   --         --
17     2f4c80c   top        partial  4.4               0             9.9          0         --   --         --
17     2f4c80c   top        partial  11.5              0             8.9          0         --   --         --
18     cab5830   partition  route    4.4               0             9.8          0         0    25,245     --
18     cab5830   top        route    10.4              0             9.1          0         0    162,165    --
19     cab5830   top        signoff  11.5              0             8.9          0         0    --         49,184
20     e503624   partition  signoff  12.2              0             9.6          0         0    --         114,026
21     16a4689   partition  grt      4.6               0             6.3          0         --   --         --
21     16a4689   partition  grt      -28.3             -1600.9       4.8          0         --   --         --
21     16a4689   partition  grt      8.9               0             5.1          0         --   --         --
21     16a4689   partition  route    9.8               0             9.9          0         0    25,131     --
21     16a4689   top        route    9.6               0             10.0         0         0    161,938    --
22     c7cac92   partition  route    22.5              0             9.9          0         0    --         --
22     c7cac92   top        route    7.9               0             9.9          0         0    --         --
23     f21d1a5   partition  signoff  27.6              0             9.5          0         0    --         111,371
24     f21d1a5   top        signoff  12.9              0             9.8          0         0    --         46,622
25     3773ad2   partition  signoff  34.7              0             9.7          0         0    --         113,120
26     ac74c99   partition  route    31.3              0             9.8          0         0    --         --
26     ac74c99   top        route    -0.8              --            8.8          0         0    --         --
26     ac74c99   top        signoff  2.8               0             8.5          0         0    --         49,170
27     ac74c99   top        route    1.9               0             8.7          0         0    --         --
28     ac74c99   top        grt      4.2               0             -16.6        0         --   --         --
29     d07f9e8   top        route    10.5              0             8.8          0         0    162,259    --
30     00361ae   partition  signoff  34.7              0             9.7          0         0    --         113,120
31     00361ae   top        route    10.5              0             8.8          0         0    162,259    --
31     00361ae   top        signoff  13.0              0             8.5          0         0    --         49,302
32     b8f7497   partition  release  34.7              0             9.7          0         0    --         113,120
33     b8f7497   top        release  13.0              0             8.5          0         0    --         49,302
34     8b14edc   eco1       route    10.3              0             8.8          0         0    --         --
34     8b14edc   eco1       partial  --                --            --           0         --   --         --
35     571a0e5   eco1       route    10.5              0             8.8          0         0    --         --
35     571a0e5   eco1       signoff  14.0              0             8.5          0         0    --         49,430
36     165984f   partition  route    21.4              0             10.0         0         0    25,376     --
36     165984f   top        grt      -14.2             -125.1        -3.3         0         --   162,100    --
36     165984f   top        route    -2.3              -2.4          2.3          0         0    162,154    --
37     6960c89   partition  route    15.4              0             9.9          0         0    25,592     117,612
37     6960c89   top        grt      0.3               0             -10.9        0         --   162,570    53,043
38     6960c89   top        grt      -5.9              -19.7         -1.4         0         --   162,445    51,247
38     6960c89   top        route    10.1              0             5.1          0         0    162,462    51,481
39     6960c89   top        grt      0.5               0             -30.4        0         --   162,408    50,776
40     92c5046   partition  signoff  21.3              0             9.7          0         0    --         117,612
41     50b13d4   top        signoff  11.8              0             4.5          0         0    --         51,481
42     50b13d4   partition  signoff  63.8              0             9.7          0         0    --         117,612
43     880bb92   top        route    9.9               0             9.9          0         0    162,358    50,462
43     880bb92   top        signoff  11.6              0             10.0         0         0    --         50,462
44     880bb92   top        partial  54.1              0             10.0         0         --   --         --
45     8534582   partition  route    1.0               0             9.9          0         0    --         --
45     8534582   top        grt      4.0               0             -22.9        0         --   --         --
46     d017c26   partition  route    5.5               0             9.8          0         0    25,752     --
46     d017c26   top        grt      -4.7              -8.3          -28.1        0         --   --         --
47     d017c26   top        grt      6.5               0             -31.7        0         --   --         --
48     d017c26   top        grt      -5.8              -13.3         -11.4        0         --   --         --
49     d017c26   top        grt      5.3               0             -10.8        0         --   --         --
50     d017c26   top        route    -5.2              --            4.4          0         0    --         --
50     d017c26   top        partial  --                --            -0.6         --        --   --         --
51     d017c26   top        route    11.2              0             4.8          0         0    --         --
51     d017c26   top        partial  16.4              0             -0.3         --        --   --         --
52     46377db   top        route    9.1               0             5.3          0         0    163,145    55,030
53     46377db   top        partial  --                --            -0.3         --        --   --         --
54     3812428   top        route    7.0               0             8.0          0         0    163,145    55,030
54     3812428   top        signoff  16.5              0             2.4          --        --   --         55,030
55     3812428   partition  partial  6.6               0             9.7          --        --   --         118,724
56     3812428   top        partial  59.0              0             2.4          --        --   --         --
57     243a777   partition  route    -0.1              -0.1          9.9          0         0    --         --
58     243a777   partition  route    6.4               0             9.9          0         0    --         --
58     243a777   top        grt      -16.5             -96.5         -12.1        0         --   --         --
59     243a777   partition  partial  8.6               0             9.2          --        --   --         --
60     243a777   top        route    -15.6             -163.7        0.5          0         0    --         --
61     243a777   partition  signoff  6.6               0             9.7          --        0    --         118,724
62     0e9f976   partition  signoff  49.1              0             9.7          --        0    --         118,724
65     0bc0963   top        signoff  59.0              0             2.4          --        0    --         55,030
66     8fd65f1   top        signoff  --                --            --           --        --   --         --
67     264b4d3   partition  grt      1.7               0             4.9          0         --   25,782     --
67     264b4d3   partition  route    6.4               0             9.9          0         0    25,823     119,450
67     264b4d3   top        grt      -12.5             -74.5         -1.4         0         --   163,088    --
67     264b4d3   top        route    6.5               0             8.2          0         0    163,110    54,713
67     264b4d3   partition  signoff  8.6               0             9.2          --        0    --         119,450
68     264b4d3   top        signoff  11.9              0             5.8          --        0    --         54,713
69     264b4d3   partition  signoff  51.1              0             9.2          --        0    --         119,450
70     264b4d3   top        signoff  54.4              0             5.8          --        0    --         54,713
71     95f31e4   top        grt      -2.2              -11.0         3.6          0         --   163,094    54,513
71     95f31e4   top        route    6.0               0             9.9          0         0    163,114    54,776
71     95f31e4   top        signoff  6.0               0             9.8          --        0    --         54,776
72     95f31e4   top        signoff  48.5              0             9.8          --        0    --         54,776
=====  ========  =========  =======  ================  ============  ===========  ========  ===  =========  ===============

Run 12 is the last run whose every stage was kept. Its stages at both levels:

=========  ======  ==========  ===========  ========  ===  =========  =======
Level      Stage   Setup (ps)  Hold (ps)    Overflow  DRC  Area um2   Cells
=========  ======  ==========  ===========  ========  ===  =========  =======
partition  place   16.4        --           --        --   24,669     108,480
partition  cts     12.9        6.2          --        --   24,962     110,720
partition  grt     33.7        7.2          0         --   25,078     111,793
partition  route   8.9         10.1         0         0    25,109     112,209
top        place   39.2        --           --        --   161,564    43,552
top        cts     0.3         5.4          --        --   161,766    45,257
top        grt     10.8        6.9          0         --   162,009    48,060
top        route   1.4         7.8          0         0    162,038    48,455
=========  ======  ==========  ===========  ========  ===  =========  =======

The records of the runs that decided something:

* ``01_first_placement.rst``: the ungated scan outputs and the chain plan
* ``02_scan_outputs.rst``: the partitions' gated scan outputs at the top
* ``03_scan_inputs.rst``: scan inputs timed against ``core_clk`` at the top
* ``04_placement_repair.rst``: setup repair on the legal placement
* ``05_first_route.rst``: the SRAMs' clock lead and the routed timing
* ``06_sensor_clocks.rst``: the top's sensor clocks, buffered and ideal
* ``07_routed_repair.rst``: repair on the routed top
* ``08_port_reference.rst``: port budgets read before the wires, and the
  well fill
* ``09_first_signoff.rst``: the first whole sign-off runs of both levels, the
  fixes that the top's run called for, and the project's flat checks
* ``10_views_and_mesh.rst``: the partition's views by mode, its clock pins
  at the top, the top's M8/M9 mesh, and the GDS merge of mirrored partitions
* ``11_second_signoff.rst``: the second whole sign-off runs of both levels and
  the flat checks on them
* ``12_capture_window.rst``: the sensor capture window, the top's buffers on
  the sensor ports, and the partitions' clock pins against the top's
  registers (runs 21 and 22)
* ``13_third_signoff.rst``: the third whole sign-off runs of both levels and
  the flat checks on them (runs 23 and 24)
* ``14_core_clk_trunk.rst``: the top's ``core_clk`` trunk along the north
  strip against the tree builder's own tree, in trial runs of the top's clock
  tree and routing stages
* ``15_top_grid.rst``: the top's supply grid under the partitions' current,
  in trials of the static drop on the routed top of run 24
* ``16_fourth_signoff.rst``: the fourth whole sign-off runs (25 and 26), with
  the trunk and the new grid
* ``17_flat_port_setup.rst``: the flat checks on runs 25 and 26, and flat setup
  at the ``tready`` inputs (runs 27 to 29)
* ``18_release.rst``: the fifth whole sign-off runs (30 and 31) from a clean
  checkout, the flat checks and hand-off on them, further DRC draws, and the
  release runs of 1.0 (32 and 33)
* ``20_speed_grade.rst``: the first runs of the 1.5 GHz grade on the folded
  sources, the ``tready`` skid, the output clusters and how the flow's view
  of the ``tready`` paths differs from sign-off's (runs 36 to 39)
* ``21_release_2_0.rst``: the whole sign-off runs of the 2.0 layout at both
  grades (runs 40 to 43) and the project's checks on them
* ``22_release_2_1.rst``: EST at each start of frame, dispatch at full rate,
  and the top's ``tready`` paths on the new layout (runs 45 to 52), then the
  sign-off runs of release 2.1 (53 to 56)
* ``23_release_2_1_signoff.rst``: the partition's mutant test, a trial of a
  denser partition grid for its drop (runs 57 to 60), and the whole sign-off
  runs of the 2.1 layout (61, 62 and 65)
* ``24_release_2_2.rst``: the partition's denser M5 grid and the AXI output's
  hold multiplexer, laid out as release 2.2 (run 67), and its sign-off runs
* ``25_release_2_3.rst``: hold behind ``tready`` mended to the flat check's
  reading, the top laid out again as release 2.3 (run 71), and its sign-off
  runs (71 and 72)
* ``19_eco1_frame_interrupt.rst``: ECO 1 on the routed top (release 1.1), the
  first whole run of the ECO'd top stopped on slew and parasitics (run 34),
  and the whole run, hand-off and flat checks of the ECO'd top (run 35)

Run 05 is ``make ci`` on a clean checkout. Its top lost setup between global
and detailed routing, to -5.5 ps; the worst paths after routing were not read
yet.

The cell counts of the first synthesis, by unit, are in ``cells.rst``, and
the releases before the current one, as the README gave them, in
``earlier_releases.rst``.
