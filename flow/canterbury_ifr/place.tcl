# Top placement settings

set place_density 0.55

# Keep the port buffers through repair. Setup repair took out those of
# apb_penable and ack_w_in_slot[5], which then met logic with no buffer
# between (run 43).
set keep_port_buffers 1
