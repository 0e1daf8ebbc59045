// Next and active copies of the lane's slot table.
module lane_cfg (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Table writes
    input  logic        cfg_valid,
    input  logic [2:0]  cfg_addr,
    input  logic [31:0] cfg_data,

    // Symbol starts
    input  logic        symbol_start,
    input  logic [4:0]  symbol_slot,

    // Active table
    output logic [31:0] active_slot,
    output logic [31:0] active_user0,
    output logic [31:0] active_user1,
    output logic [11:0] active_scale_fft,
    output logic [21:0] active_scale_cir,
    output logic [1:0]  active_lane,
    output logic        promote
);

    localparam logic [2:0] WORD_COMMIT = 3'd6;

    logic [31:0] next_slot;
    logic [31:0] next_user0;
    logic [31:0] next_user1;
    logic [11:0] next_scale_fft;
    logic [21:0] next_scale_cir;
    logic [1:0]  next_lane;
    logic        pending;
    logic [4:0]  target;
    logic [5:0]  word_write;
    logic [5:0]  next_clock;
    logic        active_clock;
    logic        commit_write;

    // PROMOTION
    assign commit_write = cfg_valid && cfg_addr == WORD_COMMIT;
    assign promote = (commit_write && cfg_data[5]) || (symbol_start && pending && symbol_slot == target);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending <= 1'b0;
            target  <= '0;
        end else if (commit_write) begin
            pending <= !cfg_data[5];
            target  <= cfg_data[4:0];
        end else if (promote) begin
            pending <= 1'b0;
        end
    end

    // NEXT COPY
    for (genvar word = 0; word < 6; word++) begin : g_next_gate
        assign word_write[word] = cfg_valid && cfg_addr == word;
        clock_gate u_gate (
            .clk     (clk),
            .enable  (word_write[word]),
            .rst_n   (rst_n),
            .scan_en (scan_en),
            .gclk    (next_clock[word])
        );
    end

    always_ff @(posedge next_clock[0]) begin
        if (!rst_n) begin
            next_slot <= '0;
        end else begin
            next_slot <= cfg_data;
        end
    end

    always_ff @(posedge next_clock[1]) begin
        if (!rst_n) begin
            next_user0 <= '0;
        end else begin
            next_user0 <= cfg_data;
        end
    end

    always_ff @(posedge next_clock[2]) begin
        if (!rst_n) begin
            next_user1 <= '0;
        end else begin
            next_user1 <= cfg_data;
        end
    end

    always_ff @(posedge next_clock[3]) begin
        if (!rst_n) begin
            next_scale_fft <= '0;
        end else begin
            next_scale_fft <= cfg_data[11:0];
        end
    end

    always_ff @(posedge next_clock[4]) begin
        if (!rst_n) begin
            next_scale_cir <= '0;
        end else begin
            next_scale_cir <= cfg_data[21:0];
        end
    end

    always_ff @(posedge next_clock[5]) begin
        if (!rst_n) begin
            next_lane <= '0;
        end else begin
            next_lane <= cfg_data[1:0];
        end
    end

    // ACTIVE COPY
    clock_gate u_active_gate (
        .clk     (clk),
        .enable  (promote),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (active_clock)
    );

    always_ff @(posedge active_clock) begin
        if (!rst_n) begin
            active_slot      <= '0;
            active_user0     <= '0;
            active_user1     <= '0;
            active_scale_fft <= '0;
            active_scale_cir <= '0;
            active_lane      <= '0;
        end else begin
            active_slot      <= next_slot;
            active_user0     <= next_user0;
            active_user1     <= next_user1;
            active_scale_fft <= next_scale_fft;
            active_scale_cir <= next_scale_cir;
            active_lane      <= next_lane;
        end
    end

endmodule
