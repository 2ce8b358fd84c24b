Lane placement runs
===================

These runs took the full-size lane (``CLASSIFIER_RULES`` = 10) from RTL
through detailed placement at the slow corner, with scan flops, clock gates,
5% derates and 35 ps of setup uncertainty in, and ideal clocks. Each used
8 threads and ``OR_SEED`` = 1.

Run 1: supply pins and a deep stage 2
-------------------------------------

The new check after global placement stopped the first run::

   check_power_grid: 7282 unconnected supply pins

The port buffers and repair buffers that the flow adds had no supply
connection, because ``global_connect`` had not run after they were inserted.
The hook now runs ``global_connect`` before it checks. With that fixed, the
lane placed at -421 ps WNS and -382 ns TNS. The worst path ran from the input
register through the address classes, the learn-address select, the CRC-8
hash and the bucket compare into the bypass data registers (42 logic levels)::

   Startpoint: s1_desc[123]$_DFF_P_
   Endpoint: u_pending.bypass_iid[127]$_DFFE_PP_
   -421.01   slack (VIOLATED)

The bypass data mux had been moved into stage 2 to shorten stage 3. It was
moved back to the plan's scheme, a registered select from stage 2 and the
entry mux in stage 3, where the entries' words are ready long before the
macro's read data. The CRC of both candidate addresses is computed in
parallel and the bucket selected afterwards.

Run 3: ABC script
-----------------

With ABC's area script the same RTL synthesized to 24,152 cells and placed at
-231 ps. With its speed script (``ABC_AREA`` unset) it gave 20,532 cells,
-58.3 ps after detailed placement and -1.9 ps after the post-placement
repair. The speed script was kept.

Final run
---------

The RTL with stage 2 shortened placed with margin. The outline was then
shrunk from 99.036 x 166.32 um to 99.036 x 153.36 um to bring the
utilization at the start of placement back to 53%.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold, ideal clock (ps)
   * - Global placement
     - +49.2
     - 0
     - +0.3
   * - Detailed placement
     - +50.8
     - 0
     - +0.3
   * - Post-placement repair
     - +46.9
     - 0
     - +0.9

The netlist had 19,528 cells after synthesis (3,923 flops, 51 clock gates,
1,541 buffers, no SLVT) and 21,650 instances after placement, taps and
buffers included. Utilization at the start of placement was 52.97%
(7,988 of 15,081 um2). The worst paths start at the pending buffer's
registered select and end in the entry registers (+50.8 ps, 14 levels), and
at ``evt_ready`` into the event queue (+68.0 ps). The run took 11 minutes.

Not checked in these runs: clock tree, routing and hold with a real clock.
``check_power_grid`` at global placement runs with ``-floorplanning``, so it
checks supply connections by net, not by via.

28 rules
--------

After the classifier was set to 28 rules (see the record of the classifier
size), the outline was derived again at 103.248 x 162 um, and the project's
floorplan check read 52.935% at the start of placement (8,794.9 of
16,614.7 um2). The run kept every other setting.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
   * - Global placement
     - 0 or better
     - 0
   * - Resizing
     - +31.2
     - 0
   * - Detailed placement
     - +23.0
     - 0
   * - Post-placement repair
     - +20.4
     - 0

The worst path is unchanged in kind::

   Startpoint: u_pending.select_q[1]$_SDFF_PP0_
   Endpoint: u_pending.entry_meta[239]$_DFF_P_
             22.98   slack (MET)

After the repair the lane holds 23,989 standard cells besides 2,078 taps
(2,128 of them buffers), 3,858 um2 by LEF size, and no SLVT cell. The worst
hold slack with ideal clocks is -0.09 ps, at a write-back data pin of an
interface-ID macro, which the hold repair after the clock tree must fix along
with the macro's 50 ps hold.
