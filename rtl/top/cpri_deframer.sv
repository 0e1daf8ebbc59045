// Hyperframe lock, control word capture and IQ unpacking for one CPRI link.
module cpri_deframer (
    input  logic        clk,
    input  logic        rst_n,

    // PCS WORDS
    input  logic [63:0] cpri_data,
    input  logic        cpri_valid,
    input  logic        cpri_hfs,

    // LINK STATE
    output logic        locked,
    output logic        alarmed,
    output logic        lock,
    output logic        alarm,

    // FRAME MARKS
    output logic        hyperframe_start,
    output logic [7:0]  hyperframe_number,
    output logic [7:0]  frame_number,
    output logic        basic_frame_start,
    output logic [6:0]  word_index,

    // SAMPLES
    output logic        sample_valid,
    output logic        sample_locked,
    output logic [1:0]  sample_carrier,
    output logic [4:0]  sample_index,
    output logic [29:0] sample_iq
);

    localparam logic [6:0] LAST_WORD = 7'd95;
    localparam logic [6:0] FIRST_IQ_WORD = 7'd6;
    localparam logic [6:0] LAST_IQ_WORD = 7'd65;

    // INPUT REGISTERS
    // Only 316 ps of the period remain after the input delay, so the pins go straight into flops.
    logic [63:0] word_data;
    logic        word_valid;
    logic        word_hfs;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            word_data  <= 64'd0;
            word_valid <= 1'b0;
            word_hfs   <= 1'b0;
        end else begin
            word_data  <= cpri_data;
            word_valid <= cpri_valid;
            word_hfs   <= cpri_hfs;
        end
    end

    // HYPERFRAME LOCK
    logic [7:0] next_frame;   // position of the next word
    logic [6:0] next_word;
    logic       frame_end;    // next word ends a basic frame
    logic       expect_hfs;
    logic       gain;
    logic       drop;
    logic       accept;
    logic [7:0] frame_here;
    logic [6:0] word_here;

    assign gain       = word_valid & ~locked & word_hfs;
    assign drop       = word_valid & locked & (word_hfs != expect_hfs);
    assign accept     = gain | (word_valid & locked & ~drop);
    assign frame_here = gain ? 8'd0 : next_frame;
    assign word_here  = gain ? 7'd0 : next_word;

    // The pins get their own copies of lock and alarm, because only 316 ps are left for them too.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            locked  <= 1'b0;
            alarmed <= 1'b0;
            lock    <= 1'b0;
            alarm   <= 1'b0;
        end else if (gain) begin
            locked  <= 1'b1;
            alarmed <= 1'b0;
            lock    <= 1'b1;
            alarm   <= 1'b0;
        end else if (drop) begin
            locked  <= 1'b0;
            alarmed <= 1'b1;
            lock    <= 1'b0;
            alarm   <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            next_frame <= 8'd0;
            next_word  <= 7'd0;
            frame_end  <= 1'b0;
            expect_hfs <= 1'b0;
        end else if (gain) begin
            next_frame <= 8'd0;
            next_word  <= 7'd1;
            frame_end  <= 1'b0;
            expect_hfs <= 1'b0;
        end else if (accept & frame_end) begin
            next_frame <= next_frame + 8'd1;
            next_word  <= 7'd0;
            frame_end  <= 1'b0;
            expect_hfs <= next_frame == 8'd255;
        end else if (accept) begin
            next_word  <= next_word + 7'd1;
            frame_end  <= next_word == LAST_WORD - 7'd1;
            expect_hfs <= 1'b0;
        end
    end

    // CONTROL WORD
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hyperframe_start  <= 1'b0;
            hyperframe_number <= 8'd0;
            frame_number      <= 8'd0;
            basic_frame_start <= 1'b0;
            word_index        <= 7'd0;
        end else begin
            hyperframe_start  <= accept & (frame_here == 8'd0) & (word_here == 7'd0);
            basic_frame_start <= accept & (word_here == 7'd0);
            if (accept) begin
                word_index <= word_here;
            end
            if (accept & (frame_here == 8'd0) & (word_here == 7'd0)) begin
                hyperframe_number <= word_data[7:0];
                frame_number      <= word_data[15:8];
            end
        end
    end

    // IQ UNPACKING
    // The 60 IQ words of a basic frame form one stream of 128 samples, read through a window of the
    // last two words. A sample is cut out in two cycles to keep the shifter off the critical path.
    logic [127:32] window;   // bits below 34 never start a sample
    logic [7:0]   position;
    logic [6:0]   count;
    logic         load;
    logic         emit;
    logic [7:0]   position_after;
    logic [45:0]  coarse_shift;
    logic         cut_valid;
    logic [45:0]  cut_bits;
    logic [2:0]   cut_offset;
    logic [6:0]   cut_count;
    logic         cut_locked;
    logic [45:0]  fine_shift;

    assign load           = accept & (word_here >= FIRST_IQ_WORD) & (word_here <= LAST_IQ_WORD);
    assign emit           = position <= 8'd98;
    assign position_after = emit ? position + 8'd30 : position;
    assign fine_shift     = cut_bits >> {cut_offset, 1'b0};

    // Even start bits 34 to 98
    always_comb begin
        unique case (position[7:4])
            4'd2: coarse_shift = window[77:32];
            4'd3: coarse_shift = window[93:48];
            4'd4: coarse_shift = window[109:64];
            4'd5: coarse_shift = window[125:80];
            default: coarse_shift = {14'd0, window[127:96]};
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            window   <= '0;
            position <= 8'd128;
            count    <= 7'd0;
        end else begin
            if (drop) begin
                position <= 8'd128;
            end else if (load & (word_here == FIRST_IQ_WORD)) begin
                position <= 8'd64;
            end else if (load) begin
                position <= position_after - 8'd64;
            end else begin
                position <= position_after;
            end
            if (load) begin
                window <= {word_data, window[127:96]};
            end
            if (load & (word_here == FIRST_IQ_WORD)) begin
                count <= 7'd0;
            end else if (emit) begin
                count <= count + 7'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cut_valid      <= 1'b0;
            cut_bits       <= 46'd0;
            cut_offset     <= 3'd0;
            cut_count      <= 7'd0;
            cut_locked     <= 1'b0;
            sample_valid   <= 1'b0;
            sample_locked  <= 1'b0;
            sample_carrier <= 2'd0;
            sample_index   <= 5'd0;
            sample_iq      <= 30'd0;
        end else begin
            cut_valid     <= emit;
            cut_locked    <= locked;
            sample_valid  <= cut_valid;
            sample_locked <= cut_locked;
            if (emit) begin
                cut_bits   <= coarse_shift;
                cut_offset <= position[3:1];
                cut_count  <= count;
            end
            if (cut_valid) begin
                sample_carrier <= cut_count[6:5];
                sample_index   <= cut_count[4:0];
                sample_iq      <= fine_shift[29:0];
            end
        end
    end

    // A new word must not arrive while the previous one still holds a whole sample, which the
    // one-word-in-three pace of the PCS guarantees.
    // Random power-up can show a clock edge at time zero, before the reset has acted.
    property no_lost_sample;
        @(posedge clk) disable iff (rst_n !== 1'b1 || $time == 0) load & (word_here != FIRST_IQ_WORD) |-> position_after > 8'd98;
    endproperty
    assert property (no_lost_sample);

endmodule
