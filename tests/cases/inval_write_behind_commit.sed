# End an INVAL write whose address phase is at the edge that ends an earlier INVAL write's data phase without a wait state, as release 1.4 does, so that the second index replaces the first before the core takes it
s/^          hreadyout_d = !(inval_busy || inval_commit);$/          hreadyout_d = !inval_busy;/
s/^          wait_inval_d = inval_busy || inval_commit;$/          wait_inval_d = inval_busy;/
