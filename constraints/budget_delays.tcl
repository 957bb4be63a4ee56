# Port budget delays at the slow corner

set platform $::env(FLOW_HOME)/platforms/asap7
set work [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] budget_delays.[pid]]
file mkdir $work

# Read the SS libraries of the flops and buffers
foreach name {asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz} {
    set path $platform/lib/NLDM/$name
    if {[string match *.gz $name]} {
        set plain $work/[file rootname $name]
        exec gzip -dc $path > $plain
        set path $plain
    }
    read_liberty $path
}

# Build a register, two repeated 100 um stages and a capturing register
set netlist $work/stage.v
set handle [open $netlist w]
puts $handle {module stage (input clk, input d, output q);
    wire launch, driven, repeated;
    SDFHx1_ASAP7_75t_L first (.CLK(clk), .D(d), .SI(1'b0), .SE(1'b0), .QN(launch));
    BUFx4_ASAP7_75t_L repeater (.A(launch), .Y(driven));
    BUFx4_ASAP7_75t_L again (.A(driven), .Y(repeated));
    SDFHx1_ASAP7_75t_L second (.CLK(clk), .D(repeated), .SI(1'b0), .SE(1'b0), .QN(q));
endmodule}
close $handle
read_verilog $netlist
link_design stage

# Load each repeater with 100 um of M4, whose resistance and capacitance the platform gives per micron
set m4_ohm_per_um 20.3
set m4_ff_per_um 0.189
set length 100
set wire_ff [expr {$m4_ff_per_um * $length}]
set wire_ohm [expr {$m4_ohm_per_um * $length}]
create_clock -name clk -period 666 [get_ports clk]
set_load 0.6 [get_nets launch]
set_load $wire_ff [get_nets {driven repeated}]

# Report the parts of a boundary path
report_checks -from [get_pins first/CLK] -to [get_pins second/D] -fields {slew cap} -digits 1
set elmore [expr {0.38 * $wire_ohm * $wire_ff * 1e-3}]
puts [format "budget: %d um of M4 is %.0f ohm and %.1f fF, %.1f ps of distributed RC" $length $wire_ohm $wire_ff $elmore]
file delete -force $work
