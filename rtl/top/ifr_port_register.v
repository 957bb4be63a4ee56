// Port input register, loaded on every clock
//
// Captures a port's payload on every edge, without a clock gate, so that
// the port's valid does not have to reach a gate enable that the tree
// clocks ahead of the registers. The payload is read only in a cycle in
// which the valid registered beside it is set.

module ifr_port_register #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q
);

    always @(posedge clk) begin
        q <= d;
    end

endmodule
