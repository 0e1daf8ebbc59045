// Rotates a beat's two bins by the phase ramp of the user's delay, or passes them through.
module phase_rotate (
    input  logic         clk,
    input  logic         rst_n,

    // Beat issued to the stores, three cycles before its data
    input  logic         issue_valid,
    input  logic         issue_dmrs,
    input  logic         issue_rotate,
    input  logic         issue_user,
    input  logic         issue_comb,
    input  logic [1:0]   issue_point,
    input  logic [11:0]  issue_exponent,
    input  logic [2:0]   issue_tag,

    // Delay twiddle of one user, read in the same way
    input  logic         load_delay,
    input  logic         load_user,
    input  logic [11:0]  load_exponent,

    // Store data
    input  logic [127:0] data [2],
    input  logic [127:0] pilot,
    input  logic [63:0]  twiddle [2],

    // Engine butterflies
    output logic [31:0]  rotate_a [2],
    output logic [31:0]  rotate_twiddle [2],
    input  logic [31:0]  unit_out0 [2],
    input  logic [31:0]  unit_out1 [2],

    // Finished beat
    output logic         beat_valid,
    output logic [63:0]  beat_data,
    output logic [2:0]   beat_tag
);

    localparam int LATENCY = 9;

    // Full-circle fold of the quarter-wave table, as {sine, cosine}.
    function automatic logic [31:0] fold(input logic [63:0] word, input logic [11:0] exponent);
        logic [15:0] cosine;
        logic [15:0] sine;
        cosine = exponent[0] ? word[47:32] : word[15:0];
        sine   = exponent[0] ? word[63:48] : word[31:16];
        case (exponent[11:10])
            2'd0:    fold = {sine, cosine};
            2'd1:    fold = {cosine, 16'(-sine)};
            2'd2:    fold = {16'(-sine), 16'(-cosine)};
            default: fold = {16'(-cosine), sine};
        endcase
    endfunction

    function automatic logic [15:0] saturate(input logic signed [18:0] value);
        if (value > 19'sd32767) begin
            saturate = 16'h7fff;
        end else if (value < -19'sd32768) begin
            saturate = 16'h8000;
        end else begin
            saturate = value[15:0];
        end
    endfunction

    // ISSUE DELAY
    logic        valid_q [1:LATENCY];
    logic        dmrs_q [1:LATENCY];
    logic        rotate_q [1:LATENCY];
    logic        user_q [1:3];
    logic        comb_q [1:3];
    logic [1:0]  point_q [1:3];
    logic [11:0] exponent_q [1:3];
    logic [2:0]  tag_q [1:LATENCY];
    logic        load_q [1:3];
    logic        load_user_q [1:3];
    logic [11:0] load_exponent_q [1:3];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int stage = 1; stage <= LATENCY; stage++) begin
                valid_q[stage] <= 1'b0;
            end
            for (int stage = 1; stage <= 3; stage++) begin
                load_q[stage] <= 1'b0;
            end
        end else begin
            valid_q[1] <= issue_valid;
            load_q[1]  <= load_delay;
            for (int stage = 2; stage <= LATENCY; stage++) begin
                valid_q[stage] <= valid_q[stage-1];
            end
            for (int stage = 2; stage <= 3; stage++) begin
                load_q[stage] <= load_q[stage-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        rotate_q[1]        <= issue_rotate;
        tag_q[1]           <= issue_tag;
        dmrs_q[1]          <= issue_dmrs;
        user_q[1]          <= issue_user;
        comb_q[1]          <= issue_comb;
        point_q[1]         <= issue_point;
        exponent_q[1]      <= issue_exponent;
        load_user_q[1]     <= load_user;
        load_exponent_q[1] <= load_exponent;
        for (int stage = 2; stage <= LATENCY; stage++) begin
            rotate_q[stage] <= rotate_q[stage-1];
            tag_q[stage]    <= tag_q[stage-1];
            dmrs_q[stage]   <= dmrs_q[stage-1];
        end
        for (int stage = 2; stage <= 3; stage++) begin
            user_q[stage]          <= user_q[stage-1];
            comb_q[stage]          <= comb_q[stage-1];
            point_q[stage]         <= point_q[stage-1];
            exponent_q[stage]      <= exponent_q[stage-1];
            load_user_q[stage]     <= load_user_q[stage-1];
            load_exponent_q[stage] <= load_exponent_q[stage-1];
        end
    end

    // BINS AND PHASES
    // The engine's butterflies rotate data beats. A butterfly with b = 0 gives a on its first
    // output and sat16(rnd(a W, 15)) on its second, so a beat that is not rotated takes the first.
    localparam logic [33:0] ROUND = 34'd16384;

    logic [31:0]        bin0;
    logic [31:0]        bin1;
    logic [31:0]        response;
    logic [31:0]        second_bin [3];
    logic [31:0]        phase;
    logic signed [16:0] phase_cos;
    logic signed [16:0] phase_sin;
    logic [31:0]        step [2];
    logic [31:0]        step_now;
    logic [63:0]        response_beat;

    assign response = pilot[32*point_q[3] +: 32];
    assign bin0     = data[0][32*point_q[3] +: 32];
    assign bin1     = data[1][32*point_q[3] +: 32];
    assign phase    = fold(twiddle[0], exponent_q[3]);

    assign rotate_a[0]       = bin0;
    assign rotate_twiddle[0] = phase;

    always_ff @(posedge clk) begin
        second_bin[0] <= bin1;
        second_bin[1] <= second_bin[0];
        second_bin[2] <= second_bin[1];
        step_now      <= step[user_q[3]];
        phase_cos     <= 17'($signed(phase[15:0]));
        phase_sin     <= 17'($signed(phase[31:16]));
        response_beat <= comb_q[3] ? {response, 32'd0} : {32'd0, response};
    end

    always_ff @(posedge clk) begin
        if (load_q[3]) begin
            step[load_user_q[3]] <= fold(twiddle[1], load_exponent_q[3]);
        end
    end

    // NEXT PHASE
    logic signed [25:0] next_real_high;
    logic signed [25:0] next_imag_high;
    logic signed [26:8] next_real_low;
    logic signed [26:8] next_imag_low;
    logic signed [33:0] next_real;
    logic signed [33:0] next_imag;

    complex_product #(.V_WIDTH(17), .W_WIDTH(16)) u_next (
        .clk       (clk),
        .v_real    (phase_cos),
        .v_imag    (phase_sin),
        .w_cos     (step_now[15:0]),
        .w_sin     (step_now[31:16]),
        .inverse   (1'b1),
        .real_high (next_real_high),
        .real_low  (next_real_low),
        .imag_high (next_imag_high),
        .imag_low  (next_imag_low)
    );

    always_ff @(posedge clk) begin
        next_real <= (34'(next_real_high) <<< 8) + (34'(next_real_low) <<< 8) + $signed(ROUND);
        next_imag <= (34'(next_imag_high) <<< 8) + (34'(next_imag_low) <<< 8) + $signed(ROUND);
    end

    assign rotate_a[1]       = second_bin[2];
    assign rotate_twiddle[1] = {saturate(next_imag[33:15]), saturate(next_real[33:15])};

    // FIRST BIN
    logic [31:0] first_rotated [3];

    always_ff @(posedge clk) begin
        first_rotated[0] <= rotate_q[6] ? unit_out1[0] : unit_out0[0];
        first_rotated[1] <= first_rotated[0];
        first_rotated[2] <= first_rotated[1];
    end

    // OUTPUT
    // Responses skip the butterflies, so their beats leave after four cycles and data beats after nine.
    assign beat_valid = (valid_q[4] && dmrs_q[4]) || (valid_q[LATENCY] && !dmrs_q[LATENCY]);
    assign beat_data  = dmrs_q[4] ? response_beat : {rotate_q[LATENCY] ? unit_out1[1] : unit_out0[1], first_rotated[2]};
    assign beat_tag   = dmrs_q[4] ? tag_q[4] : tag_q[LATENCY];

endmodule
