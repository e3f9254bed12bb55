// Replicated select register

(* keep_hierarchy *)
module select_register (
    input  logic clk,
    input  logic select,
    output logic copy
);

    always_ff @(posedge clk) begin
        copy <= select;
    end

endmodule
