# scan enable held for shifting
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] test.sdc]
