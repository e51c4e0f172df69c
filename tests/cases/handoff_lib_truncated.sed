# Cut the timing model short in the middle of its pins
/pin("rw_valid")/,$d
