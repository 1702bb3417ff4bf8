# SCAN MODE FOR THE FLOW
# The flow's timer passes no clock edge through an ICG whose test enable is
# held at 1, so with scan_en tied the registers behind the clock gates go
# untimed here while sign-off times them. The flow therefore holds the scan
# flops' SE pins at 1 and leaves scan_en itself free, which keeps the shift
# paths of s.sdc and clocks every gated register.
source constraints/s.sdc
unset_case_analysis [get_ports scan_en]
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
