# Raise CORE_READY at the first edge after a core reset instead of at the end of the tag sweep, seed-13 survivor 3
/^        core_ready <= 1'b1;$/d
/^      if (sweep_active_q) begin$/i\
      core_ready <= 1'b1;
