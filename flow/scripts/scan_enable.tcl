# Scan enable repair

# Free scan_en for electrical repair
# Functional mode holds scan_en at 0 by case analysis, and repair_design leaves a constant net
# alone, so the net from the pin to the SE buffers would stay unbuffered. The change lasts for
# this step only.
unset_case_analysis [get_ports scan_en]
puts "scan_en freed from case analysis for repair_design"
