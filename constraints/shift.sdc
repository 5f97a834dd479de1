source constraints/shift/clocks.sdc

source constraints/common/derates.sdc
source constraints/common/environment.sdc

source /opt/signoff/sdc.tcl
source constraints/shift/symbol_input.sdc
source constraints/shift/payload.sdc
source constraints/common/register_port.sdc
source constraints/shift/scan.sdc

source constraints/common/crossings.sdc
