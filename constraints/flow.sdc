source constraints/func/clocks.sdc

# unlike the functional mode, scan_en is not held low here, so that placement and the tree also repair hold on the shift paths

source constraints/common/derates.sdc
source constraints/common/environment.sdc

source /opt/signoff/sdc.tcl
source constraints/func/symbol_input.sdc
source constraints/func/payload.sdc
source constraints/common/register_port.sdc
source constraints/func/scan.sdc

source constraints/common/crossings.sdc
