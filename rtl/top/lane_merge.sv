// Round-robin merge of the eight lane outputs, one whole section at a time, along the spine.
module lane_merge (
    input  logic             clk,
    input  logic             rst_n,

    // LANE SIDE
    input  logic [7:0]       lane_valid,
    output logic [7:0]       lane_ready,
    input  logic [7:0][63:0] lane_data,
    input  logic [7:0]       lane_first,
    input  logic [7:0]       lane_last,
    input  logic [7:0][47:0] lane_desc,

    // MERGED STREAM
    output logic             merge_valid,
    input  logic             merge_ready,
    output logic [63:0]      merge_data,
    output logic             merge_first,
    output logic             merge_last,
    output logic [47:0]      merge_desc,
    output logic [2:0]       merge_lane
);

    localparam int LANE_BITS = 114;   // desc, last, first, data
    localparam int SPINE_BITS = 117;  // lane number added

    // ONE NODE PER LANE COLUMN
    logic [3:0]                 node_valid;
    logic [3:0]                 node_ready;
    logic [3:0][SPINE_BITS-1:0] node_beat;

    for (genvar k = 0; k < 4; k++) begin : g_column

        // LANE INPUT BUFFERS
        logic [1:0]                head_valid;
        logic [1:0]                head_take;
        logic [1:0][LANE_BITS-1:0] head_beat;

        for (genvar row = 0; row < 2; row++) begin : g_row
            localparam int LANE = k + 4 * row;

            axis_skid #(
                .WIDTH (LANE_BITS)
            ) u_input (
                .clk       (clk),
                .rst_n     (rst_n),
                .in_valid  (lane_valid[LANE]),
                .in_ready  (lane_ready[LANE]),
                .in_data   ({lane_desc[LANE], lane_last[LANE], lane_first[LANE], lane_data[LANE]}),
                .out_valid (head_valid[row]),
                .out_ready (head_take[row]),
                .out_data  (head_beat[row])
            );
        end

        // CANDIDATES
        logic [2:0]                  candidate_valid;   // upstream, upper lane, lower lane
        logic [2:0][SPINE_BITS-1:0]  candidate_beat;

        if (k == 0) begin : g_first_column
            assign candidate_valid[0] = 1'b0;
            assign candidate_beat[0]  = '0;
        end else begin : g_later_column
            assign candidate_valid[0] = node_valid[k-1];
            assign candidate_beat[0]  = node_beat[k-1];
        end
        assign candidate_valid[1] = head_valid[0];
        assign candidate_valid[2] = head_valid[1];
        assign candidate_beat[1]  = {3'(k), head_beat[0]};
        assign candidate_beat[2]  = {3'(k + 4), head_beat[1]};

        // ARBITER
        // The upstream stream carries 2k lanes, so it may send up to 2k sections for every one of
        // each local lane. Under full load every lane then gets an equal share at the east end.
        localparam int UP_SHARE = (k == 0) ? 1 : 2 * k;

        logic [1:0] owner;
        logic       busy;
        logic [1:0] turn;
        logic [2:0] up_sent;
        logic [1:0] pick;
        logic [1:0] grant;
        logic       grant_valid;
        logic       out_ready_in;
        logic       move;
        logic       move_last;
        logic       out_valid_in;

        always_comb begin
            pick = 2'd0;
            unique case (turn)
                2'd0: begin
                    if (candidate_valid[0]) pick = 2'd0;
                    else if (candidate_valid[1]) pick = 2'd1;
                    else pick = 2'd2;
                end
                2'd1: begin
                    if (candidate_valid[1]) pick = 2'd1;
                    else if (candidate_valid[2]) pick = 2'd2;
                    else pick = 2'd0;
                end
                default: begin
                    if (candidate_valid[2]) pick = 2'd2;
                    else if (candidate_valid[0]) pick = 2'd0;
                    else pick = 2'd1;
                end
            endcase
        end

        assign grant        = busy ? owner : pick;
        assign grant_valid  = candidate_valid[grant];
        assign out_valid_in = grant_valid;
        assign move         = grant_valid & out_ready_in;
        assign move_last    = move & candidate_beat[grant][65];

        assign head_take[0] = move & (grant == 2'd1);
        assign head_take[1] = move & (grant == 2'd2);

        if (k > 0) begin : g_upstream_ready
            assign node_ready[k-1] = move & (grant == 2'd0);
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                owner   <= 2'd0;
                busy    <= 1'b0;
                turn    <= (k == 0) ? 2'd1 : 2'd0;
                up_sent <= 3'd0;
            end else if (move) begin
                owner <= grant;
                busy  <= ~move_last;
                if (move_last) begin
                    unique case (grant)
                        2'd0: begin
                            if (up_sent == 3'(UP_SHARE - 1)) begin
                                turn    <= 2'd1;
                                up_sent <= 3'd0;
                            end else begin
                                turn    <= 2'd0;
                                up_sent <= up_sent + 3'd1;
                            end
                        end
                        2'd1: begin
                            turn    <= 2'd2;
                            up_sent <= 3'd0;
                        end
                        default: begin
                            turn    <= (k == 0) ? 2'd1 : 2'd0;
                            up_sent <= 3'd0;
                        end
                    endcase
                end
            end
        end

        // COLUMN REGISTER
        axis_skid #(
            .WIDTH (SPINE_BITS)
        ) u_output (
            .clk       (clk),
            .rst_n     (rst_n),
            .in_valid  (out_valid_in),
            .in_ready  (out_ready_in),
            .in_data   (candidate_beat[grant]),
            .out_valid (node_valid[k]),
            .out_ready (node_ready[k]),
            .out_data  (node_beat[k])
        );

    end

    // EAST END
    assign node_ready[3] = merge_ready;
    assign merge_valid   = node_valid[3];
    assign merge_lane    = node_beat[3][116:114];
    assign merge_desc    = node_beat[3][113:66];
    assign merge_last    = node_beat[3][65];
    assign merge_first   = node_beat[3][64];
    assign merge_data    = node_beat[3][63:0];

endmodule
