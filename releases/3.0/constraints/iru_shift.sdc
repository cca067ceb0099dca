# Scan shift mode, both clocks driven at 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# The tester holds scan enable high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
# The tester holds scan mode high for the whole shift.
set_case_analysis 1 [get_ports scan_mode]

source releases/3.0/constraints/iru_margins.sdc
source releases/3.0/constraints/iru_boundary.sdc

source /opt/signoff/sdc.tcl
source releases/3.0/constraints/iru_core_ports.sdc
source releases/3.0/constraints/iru_ring_ports.sdc
set scan_port_delay 10.0
source releases/3.0/constraints/iru_scan_ports.sdc

source releases/3.0/constraints/iru_crossings.sdc
