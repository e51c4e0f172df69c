# Drive the pulse gates' test enable from scan_en, the fault of the first review
/\\u_occ_\(core\|mem\)\.u_pulse_gate\.u_cell /,/;/ s/\.SE([^)]*)/.SE(scan_en)/
