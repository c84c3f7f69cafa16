# scan_en buffering
# Both modes hold scan_en constant, and the resizer leaves a constant net
# alone, so its 10,000 loads would stay on the port's driver. The case
# analysis is lifted for this stage's repair_design. The next stage reads the
# SDC again.
unset_case_analysis [get_ports scan_en]

