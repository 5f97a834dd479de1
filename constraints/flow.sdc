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

# scan_en is held low by case analysis in the functional mode and only switches in shift mode,
# whose 10 ns period less its 4.0 ns input delay there leaves 6 ns; this SDC adds the functional
# 400 ps input delay, hence 5.6 ns instead of the 1 ns core clock
set_max_delay 5600 -from [get_ports scan_en]
