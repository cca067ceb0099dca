# Scan shift mode, both clocks driven at 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# The tester holds scan enable high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
# The tester holds scan mode high for the whole shift.
set_case_analysis 1 [get_ports scan_mode]

source releases/1.5/constraints_142/iru_margins.sdc
source releases/1.5/constraints_142/iru_boundary.sdc

source /opt/signoff/sdc.tcl
source releases/1.5/constraints_142/iru_core_ports.sdc
source releases/1.5/constraints_142/iru_ring_ports.sdc
set scan_port_delay 10.0
source releases/1.5/constraints_142/iru_scan_ports.sdc

source releases/1.5/constraints_142/iru_crossings.sdc
