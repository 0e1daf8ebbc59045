// Slot and symbol position of one link's samples in the radio frame.
module symbol_timer (
    input  logic        clk,
    input  logic        rst_n,

    // FROM THE DEFRAMER
    input  logic        sample_locked,
    input  logic        hyperframe_start,
    input  logic [7:0]  hyperframe_number,
    input  logic [7:0]  frame_number,
    input  logic        basic_frame_start,
    input  logic [6:0]  word_index,
    input  logic        sample_valid,
    input  logic [1:0]  sample_carrier,
    input  logic [4:0]  sample_index,
    input  logic [29:0] sample_iq,

    // MARKED SAMPLES
    output logic [3:0]  out_valid,        // one bit per antenna-carrier
    output logic [29:0] out_iq,
    output logic        out_symbol_start,
    output logic [3:0]  out_symbol,
    output logic [4:0]  out_slot,
    output logic [7:0]  out_frame,
    output logic        out_long_cp,
    output logic        out_lock,

    // SLOT POSITION
    output logic [4:0]  slot,
    output logic        slot_ending       // fewer than 512 samples of the slot remain
);

    localparam logic [10:0] FRAMES_PER_SLOT = 11'd1920;   // basic frames of 32 samples
    localparam logic [10:0] ENDING_FRAME = 11'd1904;      // 61,440 - 512 = 32 x 1904

    // HYPERFRAME NUMBER TO SLOT
    // Hyperframe h starts at sample 8192 h, which is slot 2h / 15 at basic frame 128 (2h mod 15).
    // The quotient uses 2185 / 32768 in place of 1 / 15, exact for 2h below 300.
    logic [8:0]  twice;
    logic [20:0] product;
    logic        load_quotient;
    logic        load_slot;
    logic [4:0]  quotient;
    logic [8:0]  twice_held;
    logic [3:0]  remainder;

    assign twice     = {hyperframe_number, 1'b0};
    assign product   = 21'(twice) * 21'd2185;
    assign remainder = 4'(twice_held - 9'(quotient) * 9'd15);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            load_quotient <= 1'b0;
            load_slot     <= 1'b0;
            quotient      <= 5'd0;
            twice_held    <= 9'd0;
        end else begin
            load_quotient <= hyperframe_start;
            load_slot     <= load_quotient;
            if (load_quotient) begin
                quotient   <= product[19:15];
                twice_held <= twice;
            end
        end
    end

    // POSITION
    // The first basic frame of a hyperframe is loaded two cycles late, long before its first IQ word.
    // Every even slot boundary, the end of slot 19 among them, falls on a hyperframe start and is
    // taken from the HFN, so the count itself never wraps. A link without its hfs is not locked and
    // gives no basic frames.
    logic [10:0] frame_offset;   // basic frame within the slot
    logic [7:0]  frame;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot         <= 5'd0;
            frame_offset <= 11'd0;
            frame        <= 8'd0;
        end else if (load_slot) begin
            slot         <= quotient;
            frame_offset <= {remainder, 7'd0};
            frame        <= frame_number;
        end else if (basic_frame_start & ~hyperframe_start) begin
            if (frame_offset == FRAMES_PER_SLOT - 11'd1) begin
                frame_offset <= 11'd0;
                slot         <= slot + 5'd1;
            end else begin
                frame_offset <= frame_offset + 11'd1;
            end
        end
    end

    // SYMBOL BOUNDARY
    // Symbols start on basic frame boundaries, symbol 0 at frame 0 and symbol l at 139 + 137 (l - 1).
    logic       boundary;
    logic [3:0] boundary_symbol;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            boundary        <= 1'b0;
            boundary_symbol <= 4'd0;
            slot_ending     <= 1'b0;
        end else begin
            boundary        <= 1'b0;
            boundary_symbol <= 4'd0;
            if (frame_offset == 11'd0) begin
                boundary <= 1'b1;
            end
            for (int l = 1; l < 14; l++) begin
                if (frame_offset == 11'(139 + 137 * (l - 1))) begin
                    boundary        <= 1'b1;
                    boundary_symbol <= 4'(l);
                end
            end
            slot_ending <= (frame_offset > ENDING_FRAME) | ((frame_offset == ENDING_FRAME) & (word_index >= 7'd3));
        end
    end

    // MARKED SAMPLES
    logic symbol_first;

    assign symbol_first = sample_valid & boundary & (sample_index == 5'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid         <= 4'd0;
            out_iq            <= 30'd0;
            out_symbol_start  <= 1'b0;
            out_symbol        <= 4'd0;
            out_slot          <= 5'd0;
            out_frame         <= 8'd0;
            out_long_cp       <= 1'b0;
            out_lock          <= 1'b0;
        end else begin
            out_valid    <= {4{sample_valid}} & (4'd1 << sample_carrier);
            out_lock     <= sample_locked;
            if (sample_valid) begin
                out_iq           <= sample_iq;
                out_symbol_start <= symbol_first;
                out_symbol       <= boundary_symbol;
                out_slot         <= slot;
                out_frame        <= frame;
                out_long_cp      <= boundary_symbol == 4'd0;
            end
        end
    end

endmodule
