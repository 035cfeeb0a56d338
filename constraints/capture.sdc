# scan_en is left free here, so its paths to the scan registers and the clock gate test enables are timed
source [file join [file dirname [info script]] test.sdc]
