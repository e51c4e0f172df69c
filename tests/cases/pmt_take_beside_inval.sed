# Install a fill taken at the edge at which an invalidate of its entry resolves, as release 1.4 does
s/^  wire take_match  = |(fill_vec & match_q & ~inval_vec);$/  wire take_match  = |(fill_vec \& match_q);/
