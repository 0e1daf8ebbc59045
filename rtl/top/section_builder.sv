// Packs section headers and compressed PRBs into 64-bit stream beats.
module section_builder (
    input  logic         clk,
    input  logic         rst_n,

    // PRB RECORDS
    input  logic         record_valid,
    output logic         record_done,
    input  logic [223:0] record_bytes,
    input  logic         record_first,
    input  logic         record_last,
    input  logic [2:0]   record_lane,
    input  logic [7:0]   record_frame,
    input  logic [4:0]   record_slot,
    input  logic [3:0]   record_symbol,
    input  logic         record_response,
    input  logic         record_user,
    input  logic [9:0]   record_delay,
    input  logic [8:0]   record_start,
    input  logic [8:0]   record_count,
    input  logic [12:0]  record_payload,

    // BEATS
    output logic         beat_valid,
    input  logic         beat_ready,
    output logic [63:0]  beat_data,
    output logic [7:0]   beat_keep,
    output logic         beat_last
);

    // Every other PRB of a section starts half way into a beat, so four bytes wait in a residue.
    logic [2:0]      step;
    logic            odd;
    logic [31:0]     residue;
    logic [7:0][7:0] packet_count;   // sequence number per lane
    logic [2:0]      header_beats;
    logic [2:0]      data_beats;
    logic [2:0]      total_beats;
    logic [2:0]      data_step;
    logic            move;
    logic            final_beat;

    assign header_beats = record_first ? 3'd2 : 3'd0;
    assign data_beats   = (odd | record_last) ? 3'd4 : 3'd3;
    assign total_beats  = header_beats + data_beats;
    assign data_step    = step - header_beats;
    assign move         = record_valid & beat_ready;
    assign final_beat   = step == total_beats - 3'd1;
    assign record_done  = move & final_beat;

    // HEADER
    logic [63:0] header_first;
    logic [63:0] header_second;
    logic [15:0] timing;
    logic [11:0] section_id;
    logic [7:0]  prb_count;

    assign timing     = {record_slot[4:1], 5'd0, record_slot[0], 2'd0, record_symbol};
    assign section_id = {record_delay, record_response, record_user};
    assign prb_count  = record_count[8] ? 8'd0 : record_count[7:0];

    assign header_first  = {8'h80, packet_count[record_lane], 5'd0, record_lane, 8'h00,
                            record_payload[7:0], 3'd0, record_payload[12:8], 8'h00, 8'h10};
    assign header_second = {prb_count, record_start[7:0], section_id[3:0], 3'd0, record_start[8],
                            section_id[11:4], timing[7:0], timing[15:8], record_frame, 8'h10};

    // DATA BEATS
    logic [63:0] data_beat;
    logic [7:0]  data_keep;

    always_comb begin
        data_keep = 8'hFF;
        if (odd) begin
            unique case (data_step)
                3'd0: data_beat = {record_bytes[31:0], residue};
                3'd1: data_beat = record_bytes[95:32];
                3'd2: data_beat = record_bytes[159:96];
                default: data_beat = record_bytes[223:160];
            endcase
        end else begin
            unique case (data_step)
                3'd0: data_beat = record_bytes[63:0];
                3'd1: data_beat = record_bytes[127:64];
                3'd2: data_beat = record_bytes[191:128];
                default: begin
                    data_beat = {32'd0, record_bytes[223:192]};
                    data_keep = 8'h0F;
                end
            endcase
        end
    end

    assign beat_valid = record_valid;
    assign beat_last  = record_last & final_beat;

    always_comb begin
        if (record_first & (step == 3'd0)) begin
            beat_data = header_first;
            beat_keep = 8'hFF;
        end else if (record_first & (step == 3'd1)) begin
            beat_data = header_second;
            beat_keep = 8'hFF;
        end else begin
            beat_data = data_beat;
            beat_keep = data_keep;
        end
    end

    // STATE
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            step     <= 3'd0;
            odd      <= 1'b0;
            residue  <= 32'd0;
            packet_count <= '0;
        end else if (move) begin
            if (final_beat) begin
                step <= 3'd0;
                odd  <= ~odd & ~record_last;
                if (~odd) begin
                    residue <= record_bytes[223:192];
                end
            end else begin
                step <= step + 3'd1;
            end
            if (record_first & (step == 3'd0)) begin
                packet_count[record_lane] <= packet_count[record_lane] + 8'd1;
            end
        end
    end

endmodule
