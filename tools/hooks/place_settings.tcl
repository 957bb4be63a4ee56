# Placement settings hook

# Keep the port buffers, where a level asks for it
if {[info exists ::keep_port_buffers] && $::keep_port_buffers} {
    set_opt_config -keep_port_buffers 1
}
