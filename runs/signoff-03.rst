signoff-03: make signoff from a clean clone
===========================================

The release build ran in a fresh clone of the repository with an empty
build folder, started at commit 9c3a79c and brought forward by fast-forward
pulls between stages as fixes landed: synthesis at 9c3a79c, floorplan and
placement at 1fc1d74 (the fitted parasitics restarted the build from the
floorplan), the clock tree and the first global route at 8546b50, the
repair at global route and the detailed route at 0cda464, and the ECO stage
onward at the commit named below. Each pull changed only files of stages
not yet run, except the repair at global route: it stopped twice with
``GRT-0228`` (backend-06-closure.rst) and was run again by hand on the same
global route, with the recipe's steps after its ``do-5_1_grt``, before
``make route`` went on. Figures up to detailed route are the flow's
estimates.

================================  ==========  =========  =========  =========
Stage                             Setup WNS   Setup TNS  Hold WNS   Overflow
================================  ==========  =========  =========  =========
detailed placement                -0.111      -0.364     -0.597
clock tree, after repair          -0.844      -1.533     -0.001
global route, before repair       -2.321      -208.82    -0.726     0
global route, after repair        -2.328      -76.63     -0.739     0
================================  ==========  =========  =========  =========

The clock tree step moved the APB mux's test input from 4.823 ns to
1.162 ns (target 1.213 ns) and removed 24 delay buffers. With the fitted
Metal5 clock estimate the clk registers spread from 2.167 to 3.181 ns, so
the tree already misses the 3.0 ns insertion and 0.6 ns skew targets on
estimates. The repair at global route reached -0.951 ns before the whole
design was routed again, and the new routes put back slew misses of up to
4.4 ns (199 pins), most on BIST address and signature wires; those are left
to the ECO stage.

Detailed route ran its 20 passes to 29 markers; the stock antenna repair
then started a second route, which ended its 20 passes at 45 markers. That
was the state when the session's time ran out: the ECO stage, the final
database, the sign-off run and the own checks of this build have not run,
so signoff-03 has no sign-off figures.
