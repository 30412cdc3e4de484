module synchronizer #(
    parameter int WIDTH = 1
) (
    input  logic             clock,
    input  logic             reset_n,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    logic [WIDTH-1:0] stage_1;
    logic [WIDTH-1:0] stage_2;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            stage_1 <= '0;
            stage_2 <= '0;
        end else begin
            stage_1 <= data_in;
            stage_2 <= stage_1;
        end
    end

    assign data_out = stage_2;

endmodule
