backend-22: the APB clock's tree left out of the spread-leaf cut (trial)
=======================================================================

A trial of ``CTS_SPREAD_SKIP_PCLK=1`` (flow/cts_repair.tcl, off by default;
it leaves the nets of the pclk tree as the tree builder made them, where the
spread-leaf cut otherwise splits them) on signoff-12's placement. The
setting was added after signoff-07, whose pclk skew had grown to 0.758 ns
from signoff-06's 0.586 ns when the cut was first applied to that tree,
and had not been run since.

Run: a clean clone of main at ``75a695f`` (clone ``t-pclk``) with
signoff-12's build folder copied up to placement and made newer than the
sources, then ``make cts NUM_CORES=11 CTS_SPREAD_SKIP_PCLK=1`` (19:12 to
19:19 UTC). The clock tree report of ``make check-clock``
(scripts/clock_tree_report.tcl, slow corner, ``constraints/func.sdc``,
parasitics estimated from placement, since there is no route) was run on
this tree stage's database and, for the baseline, on signoff-12's own tree
stage database (``build/flow/base/cts.odb``).

=============================  ====================  ====================
Slow corner, placement         signoff-12 tree       trial tree
estimate                       (baseline)            (CTS_SPREAD_SKIP_PCLK=1)
=============================  ====================  ====================
pclk registers (ns)            1.141 to 1.913        1.142 to 1.789
pclk skew (ns)                 0.771 (fail)          0.648 (fail)
clk skew (ns)                  1.310 (fail)          1.310 (fail)
setup after the tree stage     -0.720 ns             -0.720 ns
=============================  ====================  ====================

The setting takes 0.12 ns off the pclk skew on the estimate and changes
neither clk nor setup; it does not bring pclk under 0.6 ns on the estimate.
On signoff-12 the routed pclk skew (0.705 ns) came 0.07 ns under its
estimate, so a routed figure near 0.58 ns is possible but was not measured:
no global or detailed route was run on this tree. The earliest pclk
registers are still the 12 ungated APB bridge registers, and the rest of
the spread is the 0.5 ns that the bridge's answer and hold gates add below
the depth at which the tree enters them (runs/signoff-12.rst). The setting
stays off by default; a full build with it, together with a fix for the
gates' entry depth, is the next step for the pclk half of the skew.
