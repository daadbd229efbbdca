Run 02: the partitions' gated scan outputs at the top
=====================================================

With the gates inside the partition, its timing view wrote every ``scan_out``
pin as a constant (``same_signal : "0"``) with no arc, and the top's placement
stopped on them:

::

   Warning: There are 60 unconstrained endpoints.
     scan_out[0] ... scan_out[59]
   Error: place.tcl, 29 60 unconstrained endpoints

A view without those arcs would also leave the top's ``shift`` mode untimed on
the 60 ports. We now write the views from the ``func`` constraints without the
``scan_en`` case analysis, as well as without the driving cells, so that the
chains keep their arcs. The top's ``func`` constraints then hold the
partitions' ``scan_out`` pins at 0, which is the value their gates give, with
a comment that says so.

The top then placed with every endpoint timed, and the scan inputs became its
worst paths (run 03).

=====================  ===========  ===========
Top, placement         Run 01       Run 02
=====================  ===========  ===========
Unconstrained ends     60           0
WNS                    --           -317.1 ps
=====================  ===========  ===========
