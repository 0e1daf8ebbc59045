// Four-phase request and acknowledge between the APB registers and the core.
module apb_bridge (
    // APB SIDE
    input  logic             pclk,
    input  logic             apb_rst_n,
    input  logic             core_running,     // the core is out of reset, as seen on pclk
    input  logic             request_valid,
    input  logic             request_write,
    input  logic [3:0]       request_index,
    input  logic [4:0]       request_target,
    output logic             request_idle,
    output logic             response_valid,
    output logic [31:0]      response_rdata,
    output logic             response_error,
    input  logic [31:0]      shadow_slot,
    input  logic [31:0]      shadow_user0,
    input  logic [31:0]      shadow_user1,
    input  logic [11:0]      shadow_scale_fft,
    input  logic [21:0]      shadow_scale_cir,
    input  logic [7:0][31:0] shadow_lane,

    // CORE SIDE
    input  logic             clk,
    input  logic             core_rst_n,
    input  logic             scan_en,
    input  logic             apb_running,      // the APB side is out of reset, as seen on clk
    output logic             access_valid,
    output logic             access_write,
    output logic [3:0]       access_index,
    output logic [4:0]       access_target,
    input  logic             access_done,
    input  logic [31:0]      access_rdata,
    input  logic             access_error,
    output logic [31:0]      commit_slot,
    output logic [31:0]      commit_user0,
    output logic [31:0]      commit_user1,
    output logic [11:0]      commit_scale_fft,
    output logic [21:0]      commit_scale_cir,
    output logic [7:0][31:0] commit_lane
);

    // REQUEST
    // A request waiting while the core is in reset is dropped and answered with an error.
    logic        request;
    logic        held_write;
    logic [3:0]  held_index;
    logic [4:0]  held_target;
    logic        acknowledge;
    logic        acknowledge_seen;
    logic [31:0] core_rdata;
    logic        core_error;

    sync_bit u_acknowledge_sync (
        .clk   (pclk),
        .rst_n (apb_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_seen)
    );

    assign request_idle = ~request & ~acknowledge_seen;

    always_ff @(posedge pclk) begin
        if (!apb_rst_n) begin
            request        <= 1'b0;
            held_write     <= 1'b0;
            held_index     <= 4'd0;
            held_target    <= 5'd0;
            response_valid <= 1'b0;
            response_rdata <= 32'd0;
            response_error <= 1'b0;
        end else begin
            response_valid <= 1'b0;
            if (request_valid) begin
                request     <= 1'b1;
                held_write  <= request_write;
                held_index  <= request_index;
                held_target <= request_target;
            end else if (request & ~core_running) begin
                request        <= 1'b0;
                response_valid <= 1'b1;
                response_rdata <= 32'd0;
                response_error <= 1'b1;
            end else if (request & acknowledge_seen) begin
                request        <= 1'b0;
                response_valid <= 1'b1;
                response_rdata <= core_rdata;
                response_error <= core_error;
            end
        end
    end

    // ACKNOWLEDGE
    // The core takes a request only after seeing it low since its own reset, so neither reset can
    // start or repeat an access. An APB side in reset counts as a low request.
    logic request_seen;
    logic request_low_seen;
    logic busy;
    logic abandoned;        // the request fell before the core answered
    logic start;

    sync_bit u_request_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (request),
        .q     (request_seen)
    );

    assign start = request_seen & apb_running & request_low_seen & ~busy & ~acknowledge;

    // An access cut by an APB reset is finished but never acknowledged, because the APB side may
    // already be waiting for the answer to its next request.
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            request_low_seen <= 1'b0;
            busy             <= 1'b0;
            abandoned        <= 1'b0;
            acknowledge      <= 1'b0;
            access_valid     <= 1'b0;
            access_write     <= 1'b0;
            access_index     <= 4'd0;
            access_target    <= 5'd0;
        end else begin
            access_valid <= start;
            if (~request_seen | ~apb_running) begin
                request_low_seen <= 1'b1;
            end else if (start) begin
                request_low_seen <= 1'b0;
            end
            if (start) begin
                busy          <= 1'b1;
                abandoned     <= 1'b0;
                access_write  <= held_write;
                access_index  <= held_index;
                access_target <= held_target;
            end else if (busy & (~request_seen | ~apb_running)) begin
                abandoned <= 1'b1;
            end
            if (access_done) begin
                busy        <= 1'b0;
                acknowledge <= ~abandoned;
            end else if (acknowledge & (~request_seen | ~apb_running)) begin
                acknowledge <= 1'b0;
            end
        end
    end

    // The answer has no reset. It is read only under the acknowledge, which a core reset can leave
    // in the APB side's synchronizer for two pclk edges.
    always_ff @(posedge clk) begin
        if (access_done) begin
            core_rdata <= access_rdata;
            core_error <= access_error;
        end
    end

    // COMMIT TABLE
    // The shadow table is taken with the held access at its start, while both stand still. An APB
    // reset can clear the shadows at the next pclk edge while a commit still waits in the core.
    logic commit_clk;

    clock_gate u_commit_gate (
        .clk     (clk),
        .enable  (start),
        .rst_n   (core_rst_n),
        .scan_en (scan_en),
        .gclk    (commit_clk)
    );

    always_ff @(posedge commit_clk) begin
        if (!core_rst_n) begin
            commit_slot      <= 32'd0;
            commit_user0     <= 32'd0;
            commit_user1     <= 32'd0;
            commit_scale_fft <= 12'd0;
            commit_scale_cir <= 22'd0;
            commit_lane      <= '0;
        end else begin
            commit_slot      <= shadow_slot;
            commit_user0     <= shadow_user0;
            commit_user1     <= shadow_user1;
            commit_scale_fft <= shadow_scale_fft;
            commit_scale_cir <= shadow_scale_cir;
            commit_lane      <= shadow_lane;
        end
    end

endmodule
