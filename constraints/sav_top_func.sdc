# Penang-SAV top, functional mode

set core_period 1120
set reg_period 10000
set scan_enable 0

# Read from the project root, because the flow reads a copy of this file elsewhere
source constraints/sav_top.sdc
