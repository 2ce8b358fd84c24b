# Top power grid

# Connect every VDD and VSS pin, lanes included
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M9, supply pins on M9
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Straps every 10 um for each net. With 20 um the top's first whole sign-off
# run read 3.0% (VDD) and 3.6% (VSS) of static drop against 2%; PSM on top
# run 9's placement, with bumps on a 50 um grid, read 2.00% for that grid and
# 1.41% with the straps and via arrays below.
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 10.0 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}

# Spread the via cuts of the stacks, because pdngen's default arrays break the V6 and V8 spacing rules.
# Four columns at most: a stack under a 1.6 um M9 strap otherwise leaves M7 pads 1.6 um wide, where
# M7 may be at most 0.64 um wide across its direction (M7.W.2, 6,916 markers in top run 9), and V8 cuts
# 0.08 um apart broke their 57 nm spacing (V8.S.1-2, 1,062 markers); 0.114 um clears it. Five
# columns leave 1,204 M7 pads too wide; two columns at a 0.34 um cut pitch under 20 um straps read 3.54% in PSM.
# scripts/grid_check.tcl measures both rules on a grid.
add_pdn_connect -grid top -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 4

# Put the M8 straps in the lane grid, because M8 in the core grid sits parallel to the M2 rails and pdngen
# then fails to repair the channels between them (PDN-0179)
define_pdn_grid -name lanes -macro -cells sav_lane -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid lanes -layer M8 -width 1.6 -spacing 2.4 -pitch 10.0 -offset 5.0
# Join each lane's M6 pins to M8 on its centre line
# The sign-off's drop analysis feeds a lane's current into the middle of
# each M6 pin, and in top run 10 its worst points were those middles, up to
# 4.3 um along a 0.288 um pin from the nearest M9 stack (3.5% on VDD, 4.0%
# on VSS). A VDD strap on M7 over the centre line and a VSS strap 1 um to
# either side take that current to the M8 straps.
add_pdn_stripe -grid lanes -layer M7 -nets VDD -width 0.544 -pitch 103.248 -offset 51.624 -number_of_straps 1
add_pdn_stripe -grid lanes -layer M7 -nets VSS -width 0.288 -pitch 2.0 -offset 50.624 -number_of_straps 2
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.114 0.114}
add_pdn_connect -grid lanes -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid lanes -layers {M6 M9} -cut_pitch {0.114 0.114} -max_columns 4
add_pdn_connect -grid lanes -layers {M8 M9} -cut_pitch {0.114 0.114}
