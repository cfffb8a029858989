# Before repair_design
# scan_en and test_mode are constant in the functional constraints, and the resizer leaves a constant
# net alone. They are freed here so that their loads (19,500 scan flops on scan_en, the three test
# clock muxes across the die on test_mode) get buffers and meet the slew limit.
unset_case_analysis [get_ports {scan_en test_mode}]
