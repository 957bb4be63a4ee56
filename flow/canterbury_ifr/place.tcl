# Top placement settings

set place_density 0.55

# Keep the port buffers through repair. Setup repair otherwise takes out
# some, such as those of apb_penable and ack_w_in_slot[5], whose ports then
# meet logic with no buffer between.
set keep_port_buffers 1
