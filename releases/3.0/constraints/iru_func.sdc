# Functional mode
create_clock -name clk -period 7.042 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# Scan is off in this mode, so the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Scan is off in this mode, so the scan mode input is held low.
set_case_analysis 0 [get_ports scan_mode]

source releases/3.0/constraints/iru_margins.sdc
source releases/3.0/constraints/iru_boundary.sdc

source /opt/signoff/sdc.tcl
source releases/3.0/constraints/iru_core_ports.sdc
source releases/3.0/constraints/iru_ring_ports.sdc
set scan_port_delay 2.8
source releases/3.0/constraints/iru_scan_ports.sdc

source releases/3.0/constraints/iru_crossings.sdc
