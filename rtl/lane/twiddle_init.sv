// Fills the twiddle store with a quarter-wave cosine and sine table after reset.
module twiddle_init (
    input  logic        clk,
    input  logic        rst_n,
    output logic        write_enable,
    output logic [8:0]  write_address,
    output logic [63:0] write_data,
    output logic        ready
);

    // Arctangents in 2^-24 of a turn
    function automatic logic [24:0] arctangent(input logic [3:0] step);
        case (step)
            4'd0:    arctangent = 25'd2097152;
            4'd1:    arctangent = 25'd1238021;
            4'd2:    arctangent = 25'd654136;
            4'd3:    arctangent = 25'd332050;
            4'd4:    arctangent = 25'd166669;
            4'd5:    arctangent = 25'd83416;
            4'd6:    arctangent = 25'd41718;
            4'd7:    arctangent = 25'd20860;
            4'd8:    arctangent = 25'd10430;
            4'd9:    arctangent = 25'd5215;
            4'd10:   arctangent = 25'd2608;
            4'd11:   arctangent = 25'd1304;
            4'd12:   arctangent = 25'd652;
            4'd13:   arctangent = 25'd326;
            4'd14:   arctangent = 25'd163;
            default: arctangent = 25'd81;
        endcase
    endfunction

    // The start value folds in the inverse of the CORDIC gain.
    localparam logic signed [19:0] START_X = 20'sd159183;

    logic               running;
    logic [9:0]         entry;
    logic [3:0]         step;
    logic signed [19:0] x;
    logic signed [19:0] y;
    logic signed [24:0] z;
    logic signed [19:0] next_x;
    logic signed [19:0] next_y;
    logic signed [24:0] next_z;
    logic signed [19:0] rounded_x;
    logic signed [19:0] rounded_y;
    logic [31:0]        even_entry;
    logic               last_step;

    // ROTATION STEP
    always_comb begin
        if (z >= 0) begin
            next_x = x - (y >>> step);
            next_y = y + (x >>> step);
            next_z = z - $signed(arctangent(step));
        end else begin
            next_x = x + (y >>> step);
            next_y = y - (x >>> step);
            next_z = z + $signed(arctangent(step));
        end
    end

    assign last_step = step == 4'd15;
    assign rounded_x = (next_x + 20'sd4) >>> 3;
    assign rounded_y = (next_y + 20'sd4) >>> 3;

    // SEQUENCE
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            running       <= 1'b1;
            entry         <= '0;
            step          <= '0;
            x             <= START_X;
            y             <= '0;
            z             <= '0;
            write_enable  <= 1'b0;
            ready         <= 1'b0;
        end else begin
            write_enable <= 1'b0;
            if (running) begin
                if (last_step) begin
                    entry <= entry + 10'd1;
                    step  <= '0;
                    x     <= START_X;
                    y     <= '0;
                    z     <= $signed({3'b000, entry + 10'd1, 12'd0});
                    if (entry[0]) begin
                        write_enable <= 1'b1;
                    end
                    if (entry == 10'd1023) begin
                        running <= 1'b0;
                    end
                end else begin
                    step <= step + 4'd1;
                    x    <= next_x;
                    y    <= next_y;
                    z    <= next_z;
                end
            end
            if (write_enable && write_address == 9'd511) begin
                ready <= 1'b1;
            end
        end
    end

    // TABLE WORDS
    always_ff @(posedge clk) begin
        if (running && last_step) begin
            if (entry[0]) begin
                write_data    <= {rounded_y[15:0], rounded_x[15:0], even_entry};
                write_address <= entry[9:1];
            end else begin
                even_entry <= {rounded_y[15:0], rounded_x[15:0]};
            end
        end
    end

endmodule
