Top clock tree runs
===================

The top's clock tree was built on the placed top with views of the lane
taken after its clock tree (``4_cts.odb``), whose Liberty gives the lane's
own insertion delay at its clock pin as 265 ps early and 351 ps late at the
slow corner. The tree builder balances the top's 7,823 ``core_clk``
registers to that delay, so they sit near 750 ps.

Lanes on the macro tree
-----------------------

The tree builder put the eight lanes on a macro tree and its clock net
repair strung long wires to their pins. A trial session on the placed top
measured the lane clock pins at 298 to 484 ps with 102 to 553 ps of slew
(lane 0: 459 ps, 552 ps). Setting ``-macro_clustering_size 1``,
``-distance_between_buffers 60`` or a buffer list of ``BUFx12f`` and
``BUFx24`` moved the pins by tens of ps, and lane 4 still saw 438 ps of
slew. After the tree the flow now puts a ``BUFx24`` beside each lane's clock
pin and adds more until the pin reaches the registers' median arrival less
the lane's mean insertion delay (``flow/top/lane_clock.tcl``). In the same
trial this gave every pin 23 ps of slew and arrivals of 440 to 459 ps
against a target of 447 ps, with 36 buffers; in the flow run, 463 to 484 ps
against 474 ps, with 33 buffers.

Nets driven by the lanes
------------------------

The first flow run after the tree stopped making progress on the scan
outputs::

    1070* | 44 | 112 | 44 | 7 | 29 | +0.0% | -714.549 | -18649.6 | -46290.5 | 1696 | scan_out[3]

The path ran from lane 3's ``scan_out[3]`` pin to the port in the south-west
corner over an unbuffered net of 130 fF with 3.5 ns of slew. The resizer
leaves a net alone when a lane's timing view drives it, and also one that
ends on a port, so neither the placement's repair nor a repair after the
tree buffered it. The flow now puts a buffer beside every lane output pin
(1,264 of them) and every scan port (18) before the placement repair, and
the top's constraints hold every net to 320 ps of slew, the cells' own
limit. A second run failed at once on buffers inserted in the hook after
global placement, where parasitics were already estimated::

    [ERROR EST-0104] inconsistent parasitics state

so the buffers go in before the placement repair's own estimate.

The lane views that this tree was balanced to came from the lane's clock
tree stage, with wires estimated. The routed lane's own sign-off later
measured a mean insertion delay of 334 ps at SS against the 308 ps that the
balance assumed, and the views written from the routed lane with OpenROAD's
extraction gave only 151 to 251 ps (Lane route and sign-off). The next top
run takes its views from the lane's sign-off parasitics and balances to
those.
