# Routing settings hook

# Route the port nets that a level names within a length: they go first and
# give way last in global and detailed routing
if {[info exists ::port_max_length]} {
    lassign $::port_max_length length patterns
    set port_nets [get_nets -of_objects [get_ports $patterns]]
    set_net_routing -max_length $length $port_nets
    puts "flow: [llength $port_nets] port nets routed within $length um"
}
