Functional ECOs
===============

A functional ECO changes the routed top without laying it out again. The
change is written as patches to the sources in a folder of its own,
``eco/NAME/`` (any of ``rtl.patch``, ``model.patch``, ``tb.patch`` and
``constraints.patch``, made with ``git diff`` against the main sources). ``make
eco ECO=NAME`` applies them to a copy in ``build/eco/NAME/src``, synthesizes the
copy with the project's synthesis script and settings, compares the new
netlist with the top's by function (``eco/netlist_diff.py``), and lays the
difference into ``build/top/route.odb`` with ``eco/eco_stage.tcl``. Every cell
of the routed top keeps its place, each old net that the new logic reads
gets an isolation buffer beside its driver, gates that drive nothing any more
are removed, and only the new cells are placed, repaired and routed. The new
cells and nets take the prefix ``NAME_``, and the stage stops if the routed top
already has a name with it. A patch may change files but must not add or
remove one, and ``constraints.patch`` must carry the 1.5 GHz grade's files as
``scripts/grade_files.py`` writes them; make checks both on the copy. The
partitions keep their layout, views and GDS. With release 1.1's four patches
in ``eco/eco1/``, this flow rebuilt the ECO'd top GDS of release 1.1 byte for
byte from a clean checkout of 8d018ab.

Each change gets its own sign-off configuration, ``signoff/hdrf_top_NAME.toml``,
written after the first ``make eco``. It includes the grade's locked limits,
names ``build/eco/NAME/design.json`` (or the grade's design file in
``build/eco/NAME/designs/``), the change's netlist, DEF and GDS, and both modes'
constraints from ``build/eco/NAME/src/constraints/``. Its ``[frozen]`` table
starts from ``build/top/final.def``, keeps ports, pins, outline, placement and
clock tree, and lists under ``except`` the swept gates
(``reports/eco_cells.rpt``) and the added registers (``reports/patch.rpt``). Its
goals bound what the change may move: no cell moved or resized, the swept
gates removed, the patch's cells plus room for repair added, and the nets
that gain or lose a pin rerouted, with a fifth more for neighbours (release
1.1 allowed 147 added cells and 230 rerouted nets, run record 19).

Before the sign-off run, read ``reports/patch.rpt`` (the changed inputs and the
added registers are the ones the change means), ``reports/eco_summary.rpt``
(the stage fails on routing and antenna violations but not on slack) and
``reports/eco_cells.rpt``. The added flops are on no scan chain. Then run ``make
eco-handoff eco-netlist-checks eco-flat-checks ECO=NAME`` on the sign-off
run. ``make eco-bad-inputs`` shows the netlist comparison refusing a netlist
that lacks a register. Once a release takes the change in, its patches are
folded into the main sources and ``eco/NAME/`` is removed, as release 1.1's
were. The spare cells of the 2.0 layout (integration notes, spare cells)
are not yet used by the stage, which places new cells.
