source constraints/func.sdc

# synthesis and layout leave scan_en free, so that repair covers the shift paths as well
unset_case_analysis [get_ports scan_en]
