backend-06: parasitics, grid, test clock and the ECO stage
=========================================================

signoff-01 left setup at -2.470 ns, 87 capacitance and 128 slew misses,
IR drop at 1.956% and EM over the limit on the Metal1 rails and the SRAM
straps, and the APB registers 2.32 ns late in shift. This record covers the
changes made for them and the trials that decided them. The release build
that followed (``make signoff`` in a clean clone) is recorded in
signoff-03.rst.

Flow parasitics
---------------

With signoff-01's database and sign-off's own parasitics loaded, OpenROAD
reads exactly sign-off's figures (-2.470 ns, hold -0.164 ns). The flow's
estimates on the same layout read far better:

==========================================  ==========  =========
Parasitics on the signoff-01 layout         Setup WNS   Setup TNS
==========================================  ==========  =========
sign-off's extraction (slow)                -2.470      -63.33
platform values, global-route estimate      -0.081      -0.42
fitted values, global-route estimate        -1.759      -128.54
fitted values, placement estimate           -1.288      -47.13
==========================================  ==========  =========

A least-squares fit of sign-off's typical extraction over all 53,695 nets
against their routed length on each layer gave 0.165, 0.181, 0.172, 0.187
and 0.131 fF/um on Metal2 to TopMetal1 (median error 14% a net). The
platform gives Metal5 0.086 fF/um and TopMetal1 nothing, and long nets go
to Metal5 at global route. Sign-off's extraction also sets the kit's via
resistance (20 ohm on Via1 to Via4, 4 ohm on TopVia1), ten times the
platform's, and scales the typical capacitance by 1.12 at the slow corner
and 0.88 at the fast one (the ``*C_UNIT`` of its SPEF files).
flow/parasitics.tcl, the flow's ``LAYER_PARASITICS_FILE``, now sets those
values, scaled to the slow corner.

Power grid
----------

The Metal1 rails ran up to 121 um to a via stack, and 234 um at the west and
east ends, where the drop was worst. Feed pairs of 4 um on TopMetal1 now
stand halfway between the 14 um main pairs and 30 um inside each core edge
(25 pairs a net in all, about 7.5% of TopMetal1 for each net), and the SRAM
Metal5 straps are 4 um wide at a 24 um pitch instead of 3 um at 40 um. A
floorplan-only run placed the ten taps as before.

Test clock of the APB domain
----------------------------

The tree builder took the APB clock mux's test input as a sink of clk and
padded it with 20 delay buffers, so the APB tree came on top of a full
register insertion. flow/cts_test_clock.tcl moves the mux input to the clk
net whose arrival plus the delay from the mux to the APB registers is
nearest the mean register arrival, and removes the buffers left without a
load. On signoff-01's tree it moved the input from 2.682 ns to 0.398 ns
(placement parasitics), and under the shift constraints the APB registers'
mean arrival became 1.370 ns against 1.402 ns for the rest.

Repair at global route
----------------------

With the fitted parasitics the global-route estimate of the release build
read -2.321 ns and a hold of -0.726 ns over 1,835 endpoints, much of it
behind clock leaves with about 0.48 ns of estimated wire at the fast
corner. The repair of slew, load, setup and hold then stopped the
incremental global route on a wrapped edge count::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (317, 104) usage=65535 limit=3400

It stopped again with setup alone (about 900 cells changed). Hold is
therefore left to the ECO stage, and after the repair the whole design is
routed again (flow/route_repair.tcl).

ECO stage
---------

flow/finish_eco.tcl runs in two sessions. The first extracts the routed
database as sign-off does (the kit's rules and via resistances, capacitance
scaled by 1.12 and 0.88) and writes the SPEF files. The second reads them,
repairs slew, load, setup and hold, places the new and resized cells with
every other cell locked, and routes again only the nets that changed.

Three faults were found by trials on signoff-01's routed database:

- ``extract_parasitics`` rewrites every wire as a single path, and the
  router then reads a short jog before a pin as a diagonal. The first trial
  stopped with ``DRT-1010`` on 97 nets and the second on 95 and then 77
  more, each found only when the router reached them. Extraction now runs
  in its own session, and the repair session's check found no such wire.
- ``repair_antennas`` before the route used the routed wires and put
  jumpers in nets. Antennas are repaired after the route instead.
- A pin without an access point (``DRT-1231``) or an unreadable wire stops
  the router. Its net then loses its wire and the route is started again,
  at most three times.

On signoff-01's database the repair took setup from -2.470 to -1.115 ns
(4 endpoints left, all ``u_mbist.macro_fail``, where buffering failed with
``RSZ-0075``) and hold from -0.164 ns to met with 383 buffers; 615 cells
were new, moved or resized and 1,416 nets were routed again.
