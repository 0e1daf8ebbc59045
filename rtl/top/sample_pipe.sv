// Registered sample buses from the two links to their lanes, one stage per lane column.
module sample_pipe (
    input  logic             clk,
    input  logic             rst_n,

    // FROM THE TIMERS
    input  logic [1:0][3:0]  link_valid,
    input  logic [1:0][29:0] link_iq,
    input  logic [1:0]       link_symbol_start,
    input  logic [1:0][3:0]  link_symbol,
    input  logic [1:0][4:0]  link_slot,
    input  logic [1:0][7:0]  link_frame,
    input  logic [1:0]       link_long_cp,
    input  logic [1:0]       link_lock,

    // LANE INPUTS
    output logic [7:0]       lane_valid,
    output logic [7:0][29:0] lane_iq,
    output logic [7:0]       lane_symbol_start,
    output logic [7:0][3:0]  lane_symbol,
    output logic [7:0][4:0]  lane_slot,
    output logic [7:0][7:0]  lane_frame,
    output logic [7:0]       lane_long_cp,
    output logic [7:0]       lane_lock
);

    // ONE STAGE PER LANE COLUMN
    for (genvar link = 0; link < 2; link++) begin : g_link

        logic [3:0][3:0]  stage_valid;
        logic [3:0][29:0] stage_iq;
        logic [3:0]       stage_symbol_start;
        logic [3:0][3:0]  stage_symbol;
        logic [3:0][4:0]  stage_slot;
        logic [3:0][7:0]  stage_frame;
        logic [3:0]       stage_long_cp;
        logic [3:0]       stage_lock;

        for (genvar k = 0; k < 4; k++) begin : g_column
            localparam int LANE = 4 * link + k;

            logic [3:0]  feed_valid;
            logic [29:0] feed_iq;
            logic        feed_symbol_start;
            logic [3:0]  feed_symbol;
            logic [4:0]  feed_slot;
            logic [7:0]  feed_frame;
            logic        feed_long_cp;
            logic        feed_lock;

            if (k == 0) begin : g_west
                assign feed_valid        = link_valid[link];
                assign feed_iq           = link_iq[link];
                assign feed_symbol_start = link_symbol_start[link];
                assign feed_symbol       = link_symbol[link];
                assign feed_slot         = link_slot[link];
                assign feed_frame        = link_frame[link];
                assign feed_long_cp      = link_long_cp[link];
                assign feed_lock         = link_lock[link];
            end else begin : g_east
                assign feed_valid        = stage_valid[k-1];
                assign feed_iq           = stage_iq[k-1];
                assign feed_symbol_start = stage_symbol_start[k-1];
                assign feed_symbol       = stage_symbol[k-1];
                assign feed_slot         = stage_slot[k-1];
                assign feed_frame        = stage_frame[k-1];
                assign feed_long_cp      = stage_long_cp[k-1];
                assign feed_lock         = stage_lock[k-1];
            end

            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    stage_valid[k]        <= 4'd0;
                    stage_iq[k]           <= 30'd0;
                    stage_symbol_start[k] <= 1'b0;
                    stage_symbol[k]       <= 4'd0;
                    stage_slot[k]         <= 5'd0;
                    stage_frame[k]        <= 8'd0;
                    stage_long_cp[k]      <= 1'b0;
                    stage_lock[k]         <= 1'b0;
                end else begin
                    stage_valid[k]        <= feed_valid;
                    stage_iq[k]           <= feed_iq;
                    stage_symbol_start[k] <= feed_symbol_start;
                    stage_symbol[k]       <= feed_symbol;
                    stage_slot[k]         <= feed_slot;
                    stage_frame[k]        <= feed_frame;
                    stage_long_cp[k]      <= feed_long_cp;
                    stage_lock[k]         <= feed_lock;
                end
            end

            assign lane_valid[LANE]        = stage_valid[k][k];
            assign lane_iq[LANE]           = stage_iq[k];
            assign lane_symbol_start[LANE] = stage_symbol_start[k];
            assign lane_symbol[LANE]       = stage_symbol[k];
            assign lane_slot[LANE]         = stage_slot[k];
            assign lane_frame[LANE]        = stage_frame[k];
            assign lane_long_cp[LANE]      = stage_long_cp[k];
            assign lane_lock[LANE]         = stage_lock[k];
        end
    end

endmodule
