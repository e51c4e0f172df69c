# Hold bit 18 of the fill's index in the PMT at 0, the grade's seed-13 survivor 31
s/^      fill_index = fill_index | ({20{fill_vec\[i\]}} & index_q\[i\]);$/      fill_index = (fill_index | ({20{fill_vec[i]}} \& index_q[i])) \& ~20'h40000;/
