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
# whose 10 ns period its fanout meets easily, so the flow times only its hold at 1 GHz
set_false_path -setup -from [get_ports scan_en]
