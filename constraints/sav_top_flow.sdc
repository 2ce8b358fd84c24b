# Penang-SAV top, flow constraints

# Capture at the functional period with scan_en free, so that the flow
# repairs setup and hold of the shift paths as well. Sign-off reads the
# func and shift files, which hold scan_en by case analysis.
set core_period 1120
set reg_period 10000
set scan_enable free

# Read from the project root, because the flow reads a copy of this file elsewhere
source constraints/sav_top.sdc

# Margins for timing across the hierarchy, in the flow only
source constraints/sav_top_margins.sdc
