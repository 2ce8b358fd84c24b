# Refusal logic synthesis

set platform $::env(PLATFORM_DIR)
set liberty_files {}
foreach group {AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120} {
  lappend liberty_files $platform/lib/NLDM/asap7sc7p5t_$group.lib.gz
}
lappend liberty_files $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Read the cells as black boxes
foreach file $liberty_files {
  yosys read_liberty -lib $file
}
yosys read_verilog $::env(ECO_DIR)/lane_refusal.v

# Map to the lane's cell set
yosys synth -top lane_refusal -flatten
set abc_args {}
foreach file $liberty_files {
  lappend abc_args -liberty $file
}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend abc_args -dont_use $pattern
}
yosys abc {*}$abc_args -D 1120
yosys hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
yosys opt_clean -purge
yosys stat
yosys write_verilog -noattr -noexpr $::env(ECO_NETLIST)
