source constraints/func/clocks.sdc

# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

source constraints/common/derates.sdc
source constraints/common/environment.sdc

source /opt/signoff/sdc.tcl
source constraints/func/symbol_input.sdc
source constraints/func/payload.sdc
source constraints/common/register_port.sdc
source constraints/func/scan.sdc

source constraints/common/crossings.sdc
