// Register FIFO with a count, for beats and section descriptors.
module sync_fifo #(
    parameter int WIDTH = 64,
    parameter int DEPTH = 12,
    parameter int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   push,
    input  logic [WIDTH-1:0]       push_data,
    input  logic                   pop,
    output logic [WIDTH-1:0]       head,
    output logic                   empty,
    output logic [COUNT_WIDTH-1:0] count
);

    localparam int POINTER_WIDTH = $clog2(DEPTH);

    logic [WIDTH-1:0]         entries [DEPTH];
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [POINTER_WIDTH-1:0] write_pointer;

    function automatic logic [POINTER_WIDTH-1:0] advance(input logic [POINTER_WIDTH-1:0] pointer);
        if (pointer == POINTER_WIDTH'(DEPTH - 1)) begin
            advance = '0;
        end else begin
            advance = pointer + 1'b1;
        end
    endfunction

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pointer  <= '0;
            write_pointer <= '0;
            count         <= '0;
        end else begin
            if (push) begin
                write_pointer <= advance(write_pointer);
            end
            if (pop) begin
                read_pointer <= advance(read_pointer);
            end
            count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            entries[write_pointer] <= push_data;
        end
    end

    assign head  = entries[read_pointer];
    assign empty = count == '0;

endmodule
