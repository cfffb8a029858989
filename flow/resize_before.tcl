# Before repair_design
# scan_en is constant in the functional constraints, and the resizer leaves a constant net alone. It
# is freed here so that its 19,500 loads get a buffer tree.
unset_case_analysis [get_ports scan_en]
