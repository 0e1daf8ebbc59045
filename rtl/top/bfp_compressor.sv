// Block floating point compression of two REs a cycle into one record per PRB.
module bfp_compressor (
    input  logic         clk,
    input  logic         rst_n,

    // MERGED STREAM
    input  logic         in_valid,
    output logic         in_ready,
    input  logic [63:0]  in_data,
    input  logic         in_first,
    input  logic         in_last,
    input  logic [47:0]  in_desc,
    input  logic [2:0]   in_lane,

    // PRB RECORDS
    output logic         record_valid,
    input  logic         record_done,
    output logic [223:0] record_bytes,    // exponent byte then 27 mantissa bytes, first byte low
    output logic         record_first,
    output logic         record_last,
    output logic [2:0]   record_lane,
    output logic [7:0]   record_frame,
    output logic [4:0]   record_slot,
    output logic [3:0]   record_symbol,
    output logic         record_response,
    output logic         record_user,
    output logic [9:0]   record_delay,
    output logic [8:0]   record_start,
    output logic [8:0]   record_count,
    output logic [12:0]  record_payload
);

    // Bit i set when more than 8 + i magnitude bits
    function automatic logic [6:0] range_bits(input logic [15:8] value);
        range_bits = value[14:8] ^ {7{value[15]}};
    endfunction

    // SECTION DESCRIPTOR
    logic [2:0]  section_lane;
    logic [47:0] section_desc;
    logic [2:0]  lane_now;
    logic [47:0] desc_now;

    assign lane_now = in_first ? in_lane : section_lane;
    assign desc_now = in_first ? in_desc : section_desc;

    // COLLECT STAGE
    logic [2:0]       beat_count;
    logic [4:0][63:0] collect_data;
    logic [6:0]       collect_range;
    logic             collect_first;
    logic [6:0]       beat_range;
    logic             take;
    logic             prb_done;

    // FULL PRB STAGE
    logic             full_valid;
    logic [5:0][63:0] full_data;
    logic [6:0]       full_range;
    logic             full_first;
    logic             full_last;
    logic [2:0]       full_lane;
    logic [47:0]      full_desc;
    logic             full_move;

    assign beat_range = range_bits(in_data[15:8]) | range_bits(in_data[31:24]) | range_bits(in_data[47:40])
                        | range_bits(in_data[63:56]);
    assign in_ready   = (beat_count != 3'd5) | ~full_valid | full_move;
    assign take       = in_valid & in_ready;
    assign prb_done   = take & (beat_count == 3'd5);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            section_lane  <= 3'd0;
            section_desc  <= '0;
            beat_count    <= 3'd0;
            collect_data  <= '0;
            collect_range <= 7'd0;
            collect_first <= 1'b0;
        end else if (take) begin
            section_lane <= lane_now;
            section_desc <= desc_now;
            if (beat_count == 3'd5) begin
                beat_count    <= 3'd0;
                collect_range <= 7'd0;
            end else begin
                beat_count               <= beat_count + 3'd1;
                collect_data[beat_count] <= in_data;
                collect_range            <= collect_range | beat_range;
            end
            if (beat_count == 3'd0) begin
                collect_first <= in_first;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            full_valid <= 1'b0;
            full_data  <= '0;
            full_range <= 7'd0;
            full_first <= 1'b0;
            full_last  <= 1'b0;
            full_lane  <= 3'd0;
            full_desc  <= '0;
        end else begin
            if (prb_done) begin
                full_valid <= 1'b1;
            end else if (full_move) begin
                full_valid <= 1'b0;
            end
            if (prb_done) begin
                full_data  <= {in_data, collect_data};
                full_range <= collect_range | beat_range;
                full_first <= collect_first;
                full_last  <= in_last;
                full_lane  <= lane_now;
                full_desc  <= desc_now;
            end
        end
    end

    // EXPONENT AND MANTISSAS
    logic [2:0]         exponent;
    logic [23:0][8:0]   mantissa;
    logic [215:0]       mantissa_bits;
    logic [12:0]        payload;

    always_comb begin
        if (full_range[6]) exponent = 3'd7;
        else if (full_range[5]) exponent = 3'd6;
        else if (full_range[4]) exponent = 3'd5;
        else if (full_range[3]) exponent = 3'd4;
        else if (full_range[2]) exponent = 3'd3;
        else if (full_range[1]) exponent = 3'd2;
        else if (full_range[0]) exponent = 3'd1;
        else exponent = 3'd0;
    end

    // Value order I0, Q0, I1, Q1
    for (genvar v = 0; v < 24; v++) begin : g_value
        logic signed [15:0] value;
        logic signed [15:0] shifted;

        assign value       = full_data[v / 4][16 * (v % 4) +: 16];
        assign shifted     = value >>> exponent;
        assign mantissa[v] = shifted[8:0];
        assign mantissa_bits[215 - 9 * v -: 9] = mantissa[v];
    end

    assign payload = 13'd12 + {full_desc[37:29], 4'd0} + {1'b0, full_desc[37:29], 3'd0} + {2'd0, full_desc[37:29], 2'd0};

    // RECORD STAGE
    assign full_move = full_valid & (~record_valid | record_done);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            record_valid <= 1'b0;
        end else if (full_move) begin
            record_valid <= 1'b1;
        end else if (record_done) begin
            record_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            record_bytes    <= '0;
            record_first    <= 1'b0;
            record_last     <= 1'b0;
            record_lane     <= 3'd0;
            record_frame    <= 8'd0;
            record_slot     <= 5'd0;
            record_symbol   <= 4'd0;
            record_response <= 1'b0;
            record_user     <= 1'b0;
            record_delay    <= 10'd0;
            record_start    <= 9'd0;
            record_count    <= 9'd0;
            record_payload  <= 13'd0;
        end else if (full_move) begin
            for (int b = 0; b < 27; b++) begin
                record_bytes[8 * (b + 1) +: 8] <= mantissa_bits[215 - 8 * b -: 8];
            end
            record_bytes[7:0] <= {5'd0, exponent};
            record_first      <= full_first;
            record_last       <= full_last;
            record_lane       <= full_lane;
            record_frame      <= full_desc[7:0];
            record_slot       <= full_desc[12:8];
            record_symbol     <= full_desc[16:13];
            record_user       <= full_desc[17];
            record_delay      <= full_desc[47:38];
            record_response   <= full_desc[18];
            record_start      <= full_desc[28:20];
            record_count      <= full_desc[37:29];
            record_payload    <= payload;
        end
    end

endmodule
