# Move fib_valid from the west edge to the north edge of the abstract
/^  PIN fib_valid$/,/^  END fib_valid$/ s/RECT .*/RECT  100.000 86.316 100.024 86.400 ;/
