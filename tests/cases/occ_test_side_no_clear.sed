# Take the reset clear off the controllers' test-side flops, the fault of the second review
/\\u_occ_\(core\|mem\)\.test_\(sync\|enable\)_q/,/;/ s/\.RESETN([^)]*)/.RESETN(1'b1)/
