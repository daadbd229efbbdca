Runs
====

Each row is one run of the flow at full size. Slacks are the flow's own
figures at SS with 5% derates and the SDC's uncertainty (hold at SS and FF
both loaded), not sign-off's. Cells are placed cells, n/a where the run's report was not kept. The SRAM views are typical only, so every figure that
times an SRAM path is an estimate.

======================  ===========  ==========  ========  =========  ========  ========  ==========  =========
Run                     Level        Reached     WNS (ps)  TNS (ps)   Hold (ps) Overflow  Router DRC  Cells
======================  ===========  ==========  ========  =========  ========  ========  ==========  =========
01 first placement      hdrf_quad    placement   -115.5    -115.5     n/a       n/a       n/a         118,361
01 first placement      hdrf_top     placement   -503.5    -9,590     n/a       n/a       n/a         44,258
02 gated scan outputs   hdrf_quad    placement   +28.6     0          n/a       n/a       n/a         n/a
02 gated scan outputs   hdrf_top     placement   +51.8     0          n/a       n/a       n/a         n/a
03 first route          hdrf_quad    detailed    +10.3     0          +2.5      0         0           n/a
03 first route          hdrf_top     global      +13.8     0          -90.8     0         n/a         n/a
04 after RTL fixes      hdrf_quad    detailed    +7.1      0          +0.9      0         0           107,952
04 after RTL fixes      hdrf_top     detailed    +23.6     0          +7.6      0         0           44,043
======================  ===========  ==========  ========  =========  ========  ========  ==========  =========

The cell counts of the first synthesis, by unit, are in `cells.rst`.
