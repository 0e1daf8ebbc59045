// APB register slave with the shadow slot table.
module apb_slave (
    input  logic             pclk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             core_running,

    // APB
    input  logic [11:0]      apb_paddr,
    input  logic [31:0]      apb_pwdata,
    input  logic             apb_psel,
    input  logic             apb_penable,
    input  logic             apb_pwrite,
    output logic [31:0]      apb_prdata,
    output logic             apb_pready,
    output logic             apb_pslverr,

    // SHADOW REGISTERS
    output logic [31:0]      shadow_slot,
    output logic [31:0]      shadow_user0,
    output logic [31:0]      shadow_user1,
    output logic [11:0]      shadow_scale_fft,
    output logic [21:0]      shadow_scale_cir,
    output logic [7:0][31:0] shadow_lane,

    // CORE REGISTERS
    output logic             request_valid,
    output logic             request_write,
    output logic [3:0]       request_index,
    output logic [4:0]       request_target,
    input  logic             request_idle,
    input  logic             response_valid,
    input  logic [31:0]      response_rdata,
    input  logic             response_error
);

    localparam logic [31:0] IDENTITY = 32'h4648_4757;
    localparam int SHADOWS = 13;

    // ADDRESS DECODE
    logic               is_identity;
    logic               is_core;
    logic               is_commit;
    logic [SHADOWS-1:0] is_shadow;    // SLOT to SCALE_CIR, then LANE0 to LANE7
    logic [3:0]         core_index;   // STATUS 1, COMMIT 2, REFUSED 3, OVERRUN0 4

    assign core_index  = apb_paddr[5:2];
    assign is_identity = apb_paddr == 12'h000;
    assign is_commit   = apb_paddr == 12'h008;
    assign is_core     = (apb_paddr[11:6] == 6'd0) & (apb_paddr[1:0] == 2'd0) & (core_index >= 4'd1)
                         & (core_index <= 4'd11);

    for (genvar n = 0; n < 5; n++) begin : g_table_decode
        assign is_shadow[n] = apb_paddr == 12'(12'h100 + 4 * n);
    end
    for (genvar n = 0; n < 8; n++) begin : g_lane_decode
        assign is_shadow[5+n] = apb_paddr == 12'(12'h120 + 4 * n);
    end

    // TRANSFER CONTROL
    // A transfer is taken when psel is first seen, which is its setup phase except when it began
    // before this side left reset. It is then answered with wait states.
    logic waiting;
    logic begin_transfer;
    logic answer_now;
    logic send_request;

    assign begin_transfer = apb_psel & ~apb_pready & ~waiting;
    assign send_request   = begin_transfer & is_core & core_running & (~apb_pwrite | is_commit) & request_idle;
    assign answer_now     = begin_transfer & ~(is_core & core_running & (~apb_pwrite | is_commit));

    assign request_valid  = send_request;
    assign request_write  = apb_pwrite;
    assign request_index  = core_index;
    assign request_target = apb_pwdata[4:0];

    // SHADOW WRITES
    // The write data is held from the setup phase, so the gated registers never load a bus value
    // that may change on the same edge.
    logic               complete;
    logic [31:0]        write_data;
    logic [SHADOWS-1:0] write_select;
    logic [SHADOWS-1:0] shadow_write;
    logic [SHADOWS-1:0] shadow_clk;

    assign complete = apb_psel & apb_penable & apb_pready;

    always_ff @(posedge pclk) begin
        if (!rst_n) begin
            write_data   <= 32'd0;
            write_select <= '0;
        end else if (answer_now) begin
            write_data   <= apb_pwdata;
            write_select <= is_shadow & {SHADOWS{apb_pwrite}};
        end
    end

    for (genvar n = 0; n < SHADOWS; n++) begin : g_shadow_gate
        assign shadow_write[n] = complete & write_select[n];

        clock_gate u_gate (
            .clk     (pclk),
            .enable  (shadow_write[n]),
            .rst_n   (rst_n),
            .scan_en (scan_en),
            .gclk    (shadow_clk[n])
        );
    end

    always_ff @(posedge shadow_clk[0]) begin
        if (!rst_n) shadow_slot <= 32'd0;
        else shadow_slot <= write_data;
    end

    always_ff @(posedge shadow_clk[1]) begin
        if (!rst_n) shadow_user0 <= 32'd0;
        else shadow_user0 <= write_data;
    end

    always_ff @(posedge shadow_clk[2]) begin
        if (!rst_n) shadow_user1 <= 32'd0;
        else shadow_user1 <= write_data;
    end

    always_ff @(posedge shadow_clk[3]) begin
        if (!rst_n) shadow_scale_fft <= 12'd0;
        else shadow_scale_fft <= write_data[11:0];
    end

    always_ff @(posedge shadow_clk[4]) begin
        if (!rst_n) shadow_scale_cir <= 22'd0;
        else shadow_scale_cir <= write_data[21:0];
    end

    for (genvar n = 0; n < 8; n++) begin : g_lane_word
        logic [31:0] word;

        always_ff @(posedge shadow_clk[5+n]) begin
            if (!rst_n) word <= 32'd0;
            else word <= write_data;
        end

        assign shadow_lane[n] = word;
    end

    // READ DATA
    logic [31:0] read_value;
    logic        read_error;

    always_comb begin
        read_value = 32'd0;
        read_error = 1'b0;
        if (is_identity & ~apb_pwrite) begin
            read_value = IDENTITY;
        end else if (|is_shadow) begin
            read_value = ({32{is_shadow[0]}} & shadow_slot)
                       | ({32{is_shadow[1]}} & shadow_user0)
                       | ({32{is_shadow[2]}} & shadow_user1)
                       | ({32{is_shadow[3]}} & {20'd0, shadow_scale_fft})
                       | ({32{is_shadow[4]}} & {10'd0, shadow_scale_cir});
            for (int n = 0; n < 8; n++) begin
                read_value = read_value | ({32{is_shadow[5+n]}} & shadow_lane[n]);
            end
            if (apb_pwrite) begin
                read_value = 32'd0;
            end
        end else begin
            read_error = 1'b1;
        end
    end

    // RESPONSE
    always_ff @(posedge pclk) begin
        if (!rst_n) begin
            waiting     <= 1'b0;
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata  <= 32'd0;
        end else begin
            if (apb_pready) begin
                apb_pready  <= 1'b0;
                apb_pslverr <= 1'b0;
            end else if (waiting) begin
                if (response_valid) begin
                    waiting     <= 1'b0;
                    apb_pready  <= 1'b1;
                    apb_pslverr <= response_error;
                    apb_prdata  <= response_rdata;
                end
            end else if (send_request) begin
                waiting <= 1'b1;
            end else if (answer_now) begin
                apb_pready  <= 1'b1;
                apb_pslverr <= read_error;
                apb_prdata  <= read_value;
            end
        end
    end

endmodule
