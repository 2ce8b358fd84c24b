# Penang-SAV top, scan shift mode

set core_period 10000
set reg_period 10000
set scan_enable 1

# Read from the project root, because the flow reads a copy of this file elsewhere
source constraints/sav_top.sdc
