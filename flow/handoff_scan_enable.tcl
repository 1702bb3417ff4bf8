# The installed timer passes no clock edge through a clock gate whose test
# enable is held at 1, so with scan_en tied in S every register behind a
# gate would go unclocked, while sign-off clocks them. While the SDC is read,
# scan_en at 1 is therefore applied to the scan flops' SE pins, as the flow
# does in constraints/s_flow.sdc, and scan_en itself stays free.
rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {value objects} {
  if {$value eq "1" && [llength $objects] == 1 && [get_full_name $objects] eq "scan_en"} {
    set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
    sdc_set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
    puts "handoff: scan_en at 1 held on the SE pins of [llength $scan_flops] scan flops"
    return
  }
  sdc_set_case_analysis $value $objects
}
