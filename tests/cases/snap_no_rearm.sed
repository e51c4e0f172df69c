# Copy at the first request after a core reset, with the request seen again through the synchronizer, so that a short reset can take a new copy while the register file still takes the old one
s/^      if (snap_req_s && snap_armed && !snap_ack/      if (snap_req_s \&\& !snap_ack/
