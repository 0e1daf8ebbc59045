// Core copies of the active and pending slot tables, the commit rules and the core registers.
module slot_table (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    // CORE REGISTER ACCESS
    input  logic             access_valid,
    input  logic             access_write,
    input  logic [3:0]       access_index,
    input  logic [4:0]       access_target,
    output logic             access_done,
    output logic [31:0]      access_rdata,
    output logic             access_error,

    // TABLE TAKEN WITH THE COMMIT
    input  logic [31:0]      commit_slot,
    input  logic [31:0]      commit_user0,
    input  logic [31:0]      commit_user1,
    input  logic [11:0]      commit_scale_fft,
    input  logic [21:0]      commit_scale_cir,
    input  logic [7:0][31:0] commit_lane,

    // LINKS
    input  logic [1:0]       link_lock,
    input  logic [1:0]       link_alarm,
    input  logic [1:0][4:0]  link_slot,
    input  logic [1:0]       link_ending,

    // LANES
    input  logic [7:0]       lane_valid,
    input  logic [7:0]       lane_symbol_start,
    input  logic [7:0][4:0]  lane_slot,

    input  logic [7:0]       lane_ready,
    input  logic [7:0]       lane_overrun,
    output logic [7:0]       cfg_valid,
    output logic [1:0][2:0]  cfg_addr,
    output logic [1:0][31:0] cfg_data
);

    localparam logic [3:0] INDEX_STATUS = 4'd1;
    localparam logic [3:0] INDEX_COMMIT = 4'd2;
    localparam logic [3:0] INDEX_REFUSED = 4'd3;

    // INPUT REGISTERS
    // A link's symbol start is taken from its last lane (antenna-carrier 3, farthest column), which
    // sees it last, so a pending bit clears only once every lane of the link has promoted.
    logic [1:0]      lock;
    logic [1:0]      lock_before;
    logic [1:0]      lock_older;
    logic [1:0]      lock_third;
    logic [1:0]      alarm;
    logic [1:0][4:0] slot;
    logic [1:0]      ending;
    logic [1:0]      symbol_event;
    logic [1:0][4:0] symbol_slot;
    logic [7:0]      ready;
    logic [7:0]      overrun;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lock         <= 2'd0;
            lock_before  <= 2'd0;
            lock_older   <= 2'd0;
            lock_third   <= 2'd0;
            alarm        <= 2'd0;
            slot         <= '0;
            ending       <= 2'd0;
            symbol_event <= 2'd0;
            symbol_slot  <= '0;
            ready        <= 8'd0;
            overrun      <= 8'd0;
        end else begin
            lock         <= link_lock;
            lock_before  <= lock;
            lock_older   <= lock_before;
            lock_third   <= lock_older;
            alarm        <= link_alarm;
            slot         <= link_slot;
            ending       <= link_ending;
            symbol_event <= {lane_valid[7] & lane_symbol_start[7], lane_valid[3] & lane_symbol_start[3]};
            symbol_slot  <= {lane_slot[7], lane_slot[3]};
            ready        <= lane_ready;
            overrun      <= lane_overrun;
        end
    end

    // COMMIT DECISION
    // A commit waits until neither link is writing its lanes, and a link counts as locked only once its
    // slot is loaded and its relock rewrite has started. A link whose rewrite has already overtaken the
    // waiting commit once lets the commit go first, so a flapping lock cannot hold a commit back.
    logic [4:0]  target;
    logic        commit_waiting;
    logic        deciding;
    logic        refuse;
    logic        accept;
    logic [1:0]  pending;
    logic [4:0]  last_target;
    logic        table_loaded;
    logic [15:0] refused_count;
    logic [1:0]  writer_idle;
    logic [1:0]  counted;        // locked, settled and not waiting for a rewrite
    logic [1:0]  judged;         // counted when the commit was judged
    logic        judge;
    logic [1:0]  link_bad;
    logic        refuse_now;

    assign judge = commit_waiting & (&writer_idle);

    for (genvar link = 0; link < 2; link++) begin : g_rule
        logic [4:0] distance;

        assign distance = (target >= slot[link]) ? target - slot[link] : target + 5'd20 - slot[link];
        assign link_bad[link] = counted[link] & (pending[link] | (distance == 5'd0) | (distance > 5'd10)
                                              | ((distance == 5'd1) & ending[link]));
    end

    assign refuse_now = (target >= 5'd20) | (|link_bad);
    assign accept     = deciding & ~refuse;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            target         <= 5'd0;
            commit_waiting <= 1'b0;
            deciding       <= 1'b0;
            refuse         <= 1'b0;
            judged         <= 2'd0;
            last_target    <= 5'd0;
            table_loaded   <= 1'b0;
            refused_count  <= 16'd0;
        end else begin
            if (access_valid & access_write) begin
                target         <= access_target;
                commit_waiting <= 1'b1;
            end else if (judge) begin
                commit_waiting <= 1'b0;
            end
            deciding <= judge;
            if (judge) begin
                refuse <= refuse_now;
                judged <= counted;
            end
            if (accept) begin
                last_target  <= target;
                table_loaded <= 1'b1;
            end
            if (deciding & refuse & (refused_count != 16'hFFFF)) begin
                refused_count <= refused_count + 16'd1;
            end
        end
    end

    // PENDING PER LINK
    logic [1:0] reach;
    logic [1:0] relock_start;
    logic [1:0] relock_waits;   // the relocked lanes wait for the target slot

    for (genvar link = 0; link < 2; link++) begin : g_pending
        assign reach[link] = pending[link] & symbol_event[link] & (symbol_slot[link] == last_target);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                pending[link] <= 1'b0;
            end else if (accept) begin
                pending[link] <= judged[link] & lock[link];
            end else if (relock_start[link]) begin
                pending[link] <= relock_waits[link];
            end else if (~lock[link] | reach[link]) begin
                pending[link] <= 1'b0;
            end
        end
    end

    // ACTIVE AND PENDING BANKS
    // A promotion only flips the bank pointer, so a lane write in progress keeps reading the bank it
    // started on. A commit never meets a promotion, because it is judged only when no locked link
    // waits for a target and no relock starts in its accept cycle.
    logic       active_bank;
    logic       table_held;     // the other bank holds a pending table
    logic [1:0] relock_promote;
    logic       promote_held;

    assign promote_held = table_held & ((|reach) | (|relock_promote));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active_bank <= 1'b0;
            table_held  <= 1'b0;
        end else if (accept) begin
            table_held <= 1'b1;
        end else if (promote_held) begin
            active_bank <= ~active_bank;
            table_held  <= 1'b0;
        end
    end

    // CORE COPIES
    logic                  copy_clk;
    logic [1:0][31:0]      copy_slot;
    logic [1:0][31:0]      copy_user0;
    logic [1:0][31:0]      copy_user1;
    logic [1:0][11:0]      copy_scale_fft;
    logic [1:0][21:0]      copy_scale_cir;
    logic [1:0][7:0][31:0] copy_lane;

    clock_gate u_copy_gate (
        .clk     (clk),
        .enable  (accept),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (copy_clk)
    );

    // An accepted commit fills the bank that is not active.
    always_ff @(posedge copy_clk) begin
        if (!rst_n) begin
            copy_slot      <= '0;
            copy_user0     <= '0;
            copy_user1     <= '0;
            copy_scale_fft <= '0;
            copy_scale_cir <= '0;
            copy_lane      <= '0;
        end else begin
            copy_slot[~active_bank]      <= commit_slot;
            copy_user0[~active_bank]     <= commit_user0;
            copy_user1[~active_bank]     <= commit_user1;
            copy_scale_fft[~active_bank] <= commit_scale_fft;
            copy_scale_cir[~active_bank] <= commit_scale_cir;
            copy_lane[~active_bank]      <= commit_lane;
        end
    end

    // LANE WRITERS
    // A relock writes the active table at once and then a held table, with its target while that
    // slot is 1 to 10 slots ahead of the link and at once otherwise. The relock waits three cycles
    // after the lock, until the link's slot has been loaded from its hyperframe number.
    // Lock loss ends any write at once, because the relock rewrite starts with a table promoted at once.
    for (genvar link = 0; link < 2; link++) begin : g_writer
        logic       commit_request;
        logic       relock_edge;
        logic       relock_request;
        logic       settling;       // slot not yet loaded after the lock
        logic       overtaken;      // a rewrite started while the commit waited
        logic       commit_first;
        logic       running;
        logic       at_once;
        logic       bank;           // bank being written
        logic       then_held;      // the held table follows in a second pass
        logic [3:0] step;
        logic [4:0] distance;
        logic       ahead;

        assign distance = (last_target >= slot[link]) ? last_target - slot[link] : last_target + 5'd20 - slot[link];
        assign ahead    = (distance != 5'd0) & (distance <= 5'd10);

        assign settling      = lock[link] & ~lock_third[link];
        assign commit_first  = commit_waiting & overtaken;
        assign counted[link] = lock[link] & ~settling & ~relock_edge & ~relock_request;

        assign relock_start[link]   = lock[link] & ~running & relock_request & ~settling & ~deciding & ~commit_first;
        assign relock_waits[link]   = table_held & ahead;
        assign relock_promote[link] = relock_start[link] & ~ahead;
        assign writer_idle[link]    = ~running & ~commit_request & (commit_first | counted[link] | ~lock[link]);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                commit_request <= 1'b0;
                relock_edge    <= 1'b0;
                relock_request <= 1'b0;
                overtaken      <= 1'b0;
                running        <= 1'b0;
                at_once        <= 1'b0;
                bank           <= 1'b0;
                then_held      <= 1'b0;
                step           <= 4'd0;
            end else begin
                relock_edge <= lock_before[link] & ~lock_older[link] & (table_loaded | accept);
                overtaken   <= commit_waiting & ~judge & (overtaken | relock_start[link]);
                if (accept) begin
                    commit_request <= judged[link] & lock[link];
                end

                // A link locked but not counted at the judgment gets both tables by a rewrite
                if (relock_edge | (accept & ~judged[link])) begin
                    relock_request <= 1'b1;
                end

                if (~lock[link]) begin
                    running        <= 1'b0;
                    at_once        <= 1'b0;
                    then_held      <= 1'b0;
                    step           <= 4'd0;
                    relock_request <= 1'b0;
                    commit_request <= 1'b0;
                end else if (running) begin
                    step <= step + 4'd1;
                    if (step == 4'd9) begin
                        running   <= then_held;
                        at_once   <= 1'b0;
                        bank      <= ~bank;
                        then_held <= 1'b0;
                        step      <= 4'd0;
                    end
                end else if (relock_start[link]) begin
                    running        <= 1'b1;
                    at_once        <= 1'b1;
                    bank           <= active_bank ^ (table_held & ~ahead);
                    then_held      <= relock_waits[link];
                    step           <= 4'd0;
                    relock_request <= 1'b0;
                    commit_request <= 1'b0;
                end else if (commit_request) begin
                    running        <= 1'b1;
                    at_once        <= 1'b0;
                    bank           <= ~active_bank;
                    then_held      <= 1'b0;
                    step           <= 4'd0;
                    commit_request <= 1'b0;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                cfg_valid[4*link+:4] <= 4'd0;
                cfg_addr[link]       <= 3'd0;
                cfg_data[link]       <= 32'd0;
            end else begin
                cfg_valid[4*link+:4] <= 4'd0;
                if (running) begin
                    unique case (step)
                        4'd0: begin
                            cfg_valid[4*link+:4] <= 4'b1111;
                            cfg_addr[link]       <= 3'd0;
                            cfg_data[link]       <= copy_slot[bank];
                        end
                        4'd1: begin
                            cfg_valid[4*link+:4] <= 4'b1111;
                            cfg_addr[link]       <= 3'd1;
                            cfg_data[link]       <= copy_user0[bank];
                        end
                        4'd2: begin
                            cfg_valid[4*link+:4] <= 4'b1111;
                            cfg_addr[link]       <= 3'd2;
                            cfg_data[link]       <= copy_user1[bank];
                        end
                        4'd3: begin
                            cfg_valid[4*link+:4] <= 4'b1111;
                            cfg_addr[link]       <= 3'd3;
                            cfg_data[link]       <= {20'd0, copy_scale_fft[bank]};
                        end
                        4'd4: begin
                            cfg_valid[4*link+:4] <= 4'b1111;
                            cfg_addr[link]       <= 3'd4;
                            cfg_data[link]       <= {10'd0, copy_scale_cir[bank]};
                        end
                        4'd5, 4'd6, 4'd7, 4'd8: begin
                            cfg_valid[4*link+:4] <= 4'd1 << (step - 4'd5);
                            cfg_addr[link]       <= 3'd5;
                            cfg_data[link]       <= copy_lane[bank][4 * link + 32'(step - 4'd5)];
                        end
                        default: begin
                            cfg_valid[4*link+:4] <= 4'b1111;
                            cfg_addr[link]       <= 3'd6;
                            cfg_data[link]       <= {26'd0, at_once, last_target};
                        end
                    endcase
                end
            end
        end
    end

    // COUNTERS
    logic [7:0][15:0] overrun_count;

    for (genvar lane = 0; lane < 8; lane++) begin : g_overrun
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                overrun_count[lane] <= 16'd0;
            end else if (overrun[lane] & (overrun_count[lane] != 16'hFFFF)) begin
                overrun_count[lane] <= overrun_count[lane] + 16'd1;
            end
        end
    end

    // REGISTER READ
    logic        pending_any;
    logic [31:0] read_value;

    assign pending_any = |pending;

    always_comb begin
        unique case (access_index)
            INDEX_STATUS: read_value = {19'd0, pending_any, ready, alarm, lock};
            INDEX_COMMIT: read_value = {23'd0, pending_any, 3'd0, last_target};
            INDEX_REFUSED: read_value = {16'd0, refused_count};
            4'd4, 4'd5, 4'd6, 4'd7, 4'd8, 4'd9, 4'd10, 4'd11: read_value = {16'd0, overrun_count[3'(access_index - 4'd4)]};
            default: read_value = 32'd0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            access_done  <= 1'b0;
            access_rdata <= 32'd0;
            access_error <= 1'b0;
        end else begin
            access_done <= (access_valid & ~access_write) | deciding;
            if (access_valid & ~access_write) begin
                access_rdata <= read_value;
                access_error <= 1'b0;
            end else if (deciding) begin
                access_rdata <= 32'd0;
                access_error <= refuse;
            end
        end
    end

endmodule
