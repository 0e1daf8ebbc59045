// In-place radix-2 transform engine with two butterflies, one word pair read and written every two cycles.
module fft_engine #(
    parameter int BUTTERFLIES = 2
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         phase,

    // Pass
    input  logic         start,
    input  logic         long_transform,
    input  logic         dit,
    input  logic         inverse,
    input  logic         window,
    input  logic [11:0]  scale,
    output logic         busy,
    output logic         done,

    // Store requests
    output logic         read_enable,
    output logic [9:0]   read_address [2],
    input  logic [127:0] read_data [2],
    output logic         write_enable,
    output logic [9:0]   write_address [2],
    output logic [127:0] write_data [2],

    // Twiddle store reads
    output logic         twiddle_enable,
    output logic [8:0]   twiddle_address [2],
    input  logic [63:0]  twiddle_data [2],

    // Window mask of the words requested three cycles earlier
    output logic [9:0]   window_word [2],
    input  logic [7:0]   window_keep,

    // Write-back of the last stage, one word a cycle
    output logic         profile_valid,
    output logic [8:0]   profile_word,
    output logic [127:0] profile_data,

    // Butterflies lent to the rotator while a data readout owns the twiddle store
    input  logic         rotate_mode,
    input  logic [31:0]  rotate_a [2],
    input  logic [31:0]  rotate_twiddle [2],
    output logic [31:0]  unit_out0 [2],
    output logic [31:0]  unit_out1 [2]
);

    localparam logic [1:0] SPAN_TWO  = 2'd1;
    localparam logic [1:0] SPAN_WIDE = 2'd2;

    // Read request to write request, in cycles
    localparam int DEPTH = 7;

    // Stage at which the second half of a pair enters the butterflies
    localparam int OPERAND_STAGE = 4;

    typedef enum logic [1:0] {
        IDLE,
        WAIT_PHASE,
        RUN,
        DRAIN
    } pass_state_t;

    pass_state_t state;
    logic [3:0]  drain_count;
    logic        generator_busy;
    logic        generator_start;
    logic        inverse_q;
    logic        window_q;
    logic        dit_pass;
    logic        long_pass;
    logic        engine_clock;

    logic        pair_valid;
    logic [9:0]  word0;
    logic [9:0]  word1;
    logic [1:0]  span;
    logic        shift;
    logic        first_stage;
    logic        last_stage;
    logic        twiddle_valid;
    logic [11:0] exponent0;
    logic [11:0] exponent1;

    // PASS CONTROL
    // Reads go out in even cycles of the phase and writes in odd ones, which leaves the even
    // cycles' write registers to ingest.
    assign generator_start = state == WAIT_PHASE && !phase;
    assign busy = state != IDLE;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state       <= IDLE;
            drain_count <= '0;
            done        <= 1'b0;
            inverse_q   <= 1'b0;
            window_q    <= 1'b0;
            dit_pass    <= 1'b0;
            long_pass   <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        state     <= WAIT_PHASE;
                        inverse_q <= inverse;
                        window_q  <= window;
                        dit_pass  <= dit;
                        long_pass <= long_transform;
                    end
                end
                WAIT_PHASE: begin
                    if (generator_start) begin
                        state <= RUN;
                    end
                end
                RUN: begin
                    if (!generator_busy && !twiddle_valid && !pair_valid) begin
                        state       <= DRAIN;
                        drain_count <= 4'(DEPTH + 1);
                    end
                end
                default: begin
                    drain_count <= drain_count - 4'd1;
                    if (drain_count == 4'd1) begin
                        state <= IDLE;
                        done  <= 1'b1;
                    end
                end
            endcase
        end
    end

    addr_gen u_addr_gen (
        .clk            (clk),
        .rst_n          (rst_n),
        .start          (generator_start),
        .long_transform (long_pass),
        .dit            (dit_pass),
        .scale          (scale),
        .busy           (generator_busy),
        .pair_valid     (pair_valid),
        .word0          (word0),
        .word1          (word1),
        .span           (span),
        .shift          (shift),
        .first_stage    (first_stage),
        .last_stage     (last_stage),
        .twiddle_valid  (twiddle_valid),
        .exponent0      (exponent0),
        .exponent1      (exponent1)
    );

    // PAIRS IN FLIGHT
    logic       flight_valid [1:DEPTH];
    logic [9:0] flight_word0 [1:DEPTH];
    logic [9:0] flight_word1 [1:DEPTH];
    logic [1:0] flight_span [1:DEPTH];
    logic       flight_shift [1:OPERAND_STAGE];
    logic       flight_window [1:OPERAND_STAGE];
    logic       flight_profile [1:DEPTH];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int stage = 1; stage <= DEPTH; stage++) begin
                flight_valid[stage] <= 1'b0;
            end
        end else begin
            flight_valid[1] <= pair_valid;
            for (int stage = 2; stage <= DEPTH; stage++) begin
                flight_valid[stage] <= flight_valid[stage-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        flight_word0[1]   <= word0;
        flight_word1[1]   <= word1;
        flight_span[1]    <= span;
        flight_shift[1]   <= shift;
        flight_window[1]  <= window_q && first_stage;
        flight_profile[1] <= !dit_pass && last_stage && !long_pass;
        for (int stage = 2; stage <= DEPTH; stage++) begin
            flight_word0[stage]   <= flight_word0[stage-1];
            flight_word1[stage]   <= flight_word1[stage-1];
            flight_span[stage]    <= flight_span[stage-1];
            flight_profile[stage] <= flight_profile[stage-1];
        end
        for (int stage = 2; stage <= OPERAND_STAGE; stage++) begin
            flight_shift[stage]  <= flight_shift[stage-1];
            flight_window[stage] <= flight_window[stage-1];
        end
    end

    // Every stage visits its words in ascending order, so no read may meet a write still in flight.
    logic hazard;

    always_comb begin
        hazard = 1'b0;
        for (int stage = 1; stage <= DEPTH; stage++) begin
            if (flight_valid[stage]) begin
                if (word0 == flight_word0[stage] || word0 == flight_word1[stage] || word1 == flight_word0[stage] || word1 == flight_word1[stage]) begin
                    hazard = 1'b1;
                end
            end
        end
    end

    // Random power-up can show a clock edge at time zero, before the reset has acted.
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time == 0) !(pair_valid && hazard));

    // READ REQUESTS
    assign read_enable     = pair_valid;
    assign read_address[0] = word0;
    assign read_address[1] = word1;
    assign window_word[0]  = word0;
    assign window_word[1]  = word1;

    // TWIDDLE REQUESTS
    logic [11:0] exponent_q [2][3];

    assign twiddle_enable     = twiddle_valid;
    assign twiddle_address[0] = exponent0[9:1];
    assign twiddle_address[1] = exponent1[9:1];

    // Two exponents of one cycle never need different words of one macro.
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time == 0)
        !(twiddle_valid && exponent0[9:1] != exponent1[9:1] && (^exponent0[9:1]) == (^exponent1[9:1])));

    always_ff @(posedge clk) begin
        exponent_q[0][0] <= exponent0;
        exponent_q[1][0] <= exponent1;
        for (int port = 0; port < 2; port++) begin
            exponent_q[port][1] <= exponent_q[port][0];
            exponent_q[port][2] <= exponent_q[port][1];
        end
    end

    // Entries hold {sine, cosine} and the second quadrant is (-sine, cosine).
    logic [31:0] entry [2];
    logic [31:0] twiddle [2];

    always_comb begin
        for (int port = 0; port < 2; port++) begin
            entry[port] = exponent_q[port][2][0] ? twiddle_data[port][63:32] : twiddle_data[port][31:0];
            if (exponent_q[port][2][10]) begin
                twiddle[port] = {entry[port][15:0], 16'(-entry[port][31:16])};
            end else begin
                twiddle[port] = entry[port];
            end
        end
    end

    // OPERANDS
    // Three cycles after its request a pair's butterflies 0 and 1 enter the units, and 2 and 3 a cycle later.
    logic        second_half;
    logic [31:0] point0 [4];
    logic [31:0] point1 [4];
    logic [31:0] operand_a [2];
    logic [31:0] operand_b [2];

    assign second_half = flight_valid[4];

    always_comb begin
        for (int point = 0; point < 4; point++) begin
            point0[point] = read_data[0][32*point +: 32];
            point1[point] = read_data[1][32*point +: 32];
            if (flight_window[second_half ? 4 : 3]) begin
                if (!window_keep[point]) begin
                    point0[point] = '0;
                end
                if (!window_keep[4+point]) begin
                    point1[point] = '0;
                end
            end
        end

        for (int unit = 0; unit < 2; unit++) begin
            case (flight_span[second_half ? 4 : 3])
                SPAN_WIDE: begin
                    operand_a[unit] = point0[2*second_half+unit];
                    operand_b[unit] = point1[2*second_half+unit];
                end
                SPAN_TWO: begin
                    operand_a[unit] = second_half ? point1[unit] : point0[unit];
                    operand_b[unit] = second_half ? point1[unit+2] : point0[unit+2];
                end
                default: begin
                    operand_a[unit] = second_half ? point1[2*unit] : point0[2*unit];
                    operand_b[unit] = second_half ? point1[2*unit+1] : point0[2*unit+1];
                end
            endcase
        end
    end

    // BUTTERFLIES
    clock_gate u_engine_gate (
        .clk     (clk),
        .enable  (busy || rotate_mode),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (engine_clock)
    );

    logic [31:0] result0 [2];
    logic [31:0] result1 [2];

    for (genvar unit = 0; unit < BUTTERFLIES; unit++) begin : g_unit
        butterfly u_butterfly (
            .clk     (engine_clock),
            .a       (rotate_mode ? rotate_a[unit] : operand_a[unit]),
            .b       (rotate_mode ? 32'd0 : operand_b[unit]),
            .twiddle (rotate_mode ? rotate_twiddle[unit] : twiddle[unit]),
            .dif     (rotate_mode || !dit_pass),
            .inverse (rotate_mode || inverse_q),
            .shift   (!rotate_mode && flight_shift[second_half ? 4 : 3]),
            .out0    (result0[unit]),
            .out1    (result1[unit])
        );
    end

    assign unit_out0 = result0;
    assign unit_out1 = result1;

    // WRITE ASSEMBLY
    // Butterflies 0 and 1 leave the units one cycle before 2 and 3 and wait in their own register.
    logic [31:0] early0 [2];
    logic [31:0] early1 [2];
    logic [31:0] late0 [2];
    logic [31:0] late1 [2];

    always_ff @(posedge engine_clock) begin
        if (flight_valid[DEPTH-1]) begin
            early0 <= result0;
            early1 <= result1;
        end
    end

    assign late0 = result0;
    assign late1 = result1;

    always_comb begin
        case (flight_span[DEPTH])
            SPAN_WIDE: begin
                write_data[0] = {late0[1], late0[0], early0[1], early0[0]};
                write_data[1] = {late1[1], late1[0], early1[1], early1[0]};
            end
            SPAN_TWO: begin
                write_data[0] = {early1[1], early1[0], early0[1], early0[0]};
                write_data[1] = {late1[1], late1[0], late0[1], late0[0]};
            end
            default: begin
                write_data[0] = {early1[1], early0[1], early1[0], early0[0]};
                write_data[1] = {late1[1], late0[1], late1[0], late0[0]};
            end
        endcase
    end

    assign write_enable     = flight_valid[DEPTH];
    assign write_address[0] = flight_word0[DEPTH];
    assign write_address[1] = flight_word1[DEPTH];

    // PROFILE
    // The inverse transform's last stage pairs points within a word, so each unit cycle holds one word.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            profile_valid <= 1'b0;
        end else begin
            profile_valid <= (flight_valid[DEPTH-1] && flight_profile[DEPTH-1]) || (flight_valid[DEPTH] && flight_profile[DEPTH]);
        end
    end

    always_ff @(posedge clk) begin
        profile_word <= flight_valid[DEPTH-1] ? flight_word0[DEPTH-1][8:0] : flight_word1[DEPTH][8:0];
        profile_data <= {result1[1], result0[1], result1[0], result0[0]};
    end

endmodule
