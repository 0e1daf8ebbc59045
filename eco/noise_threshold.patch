diff -ruN a/rtl/lane/fhgw_lane.sv b/rtl/lane/fhgw_lane.sv
--- a/rtl/lane/fhgw_lane.sv
+++ b/rtl/lane/fhgw_lane.sv
@@ -112,6 +112,7 @@
     logic [11:0] active_scale_fft;
     logic [21:0] active_scale_cir;
     logic [1:0]  active_lane;
+    logic [7:0]  active_threshold;
     logic        promote;
 
     lane_cfg u_cfg (
@@ -129,6 +130,7 @@
         .active_scale_fft (active_scale_fft),
         .active_scale_cir (active_scale_cir),
         .active_lane      (active_lane),
+        .active_threshold (active_threshold),
         .promote          (promote)
     );
 
@@ -175,6 +177,7 @@
         .active_scale_fft (active_scale_fft),
         .active_scale_cir (active_scale_cir),
         .active_lane      (active_lane),
+        .active_threshold (active_threshold),
         .promote          (promote),
         .ready            (status_ready),
         .half_free        ({half_free[1], half_free[0]}),
@@ -332,7 +335,8 @@
         JOB_IFFT,
         JOB_PEAK,
         JOB_DIT_WAIT,
-        JOB_DIT
+        JOB_DIT,
+        JOB_GATE
     } job_state_t;
 
     job_state_t      job;
@@ -356,6 +360,9 @@
     logic            corr_prepare;
     logic            peak_clear;
     logic            peak_busy;
+    logic            gate_start;
+    logic            gate_done;
+    logic [1:0]      gate_job;  // job is JOB_GATE, one copy for the pilot store and one for the window
     logic            grant_request;
     logic            grant;
     logic            pass_active;
@@ -384,6 +391,8 @@
             corr_start     <= 1'b0;
             corr_prepare   <= 1'b0;
             peak_clear     <= 1'b0;
+            gate_start     <= 1'b0;
+            gate_job       <= '0;
             delay_update   <= 1'b0;
             pilot_busy     <= 1'b0;
             token_push     <= 1'b0;
@@ -395,6 +404,7 @@
             corr_start   <= 1'b0;
             corr_prepare <= 1'b0;
             peak_clear   <= 1'b0;
+            gate_start   <= 1'b0;
             delay_update <= 1'b0;
             token_push   <= 1'b0;
             if (release_valid && release_pilot) begin
@@ -460,8 +470,20 @@
                 end
                 JOB_PEAK: begin
                     if (!peak_busy) begin
-                        job          <= JOB_DIT_WAIT;
                         delay_update <= 1'b1;
+                        if (pilot_symbol.threshold != 8'd0) begin
+                            job        <= JOB_GATE;
+                            gate_job   <= '1;
+                            gate_start <= 1'b1;
+                        end else begin
+                            job <= JOB_DIT_WAIT;
+                        end
+                    end
+                end
+                JOB_GATE: begin
+                    if (gate_done) begin
+                        job      <= JOB_DIT_WAIT;
+                        gate_job <= '0;
                     end
                 end
                 JOB_DIT_WAIT: begin
@@ -598,18 +620,26 @@
     );
 
     // PEAK SEARCH AND WINDOW
-    logic [5:0] window_pre [2];
-    logic [5:0] window_post [2];
+    logic [5:0]   window_pre [2];
+    logic [5:0]   window_post [2];
+    logic         measure_next;
+    logic [127:0] measure_data;
+    logic         power_valid;
+    logic [31:0]  point_power [4];
 
     peak_search u_peak (
-        .clk           (clk),
-        .rst_n         (reset_n),
-        .clear         (peak_clear),
-        .profile_valid (profile_valid),
-        .profile_word  (profile_word),
-        .profile_data  (profile_data),
-        .busy          (peak_busy),
-        .peak          (peak)
+        .clk            (clk),
+        .rst_n          (reset_n),
+        .clear          (peak_clear),
+        .profile_valid  (profile_valid),
+        .profile_word   (profile_word),
+        .profile_data   (profile_data),
+        .measure_next   (measure_next),
+        .measure_data   (measure_data),
+        .busy           (peak_busy),
+        .peak           (peak),
+        .power_valid    (power_valid),
+        .point_power    (point_power)
     );
 
     assign window_pre[0]  = pilot_symbol.user0.pre;
@@ -617,6 +647,13 @@
     assign window_post[0] = pilot_symbol.user0.post;
     assign window_post[1] = pilot_symbol.user1.post;
 
+    // The noise passes borrow the window's mask of the first word of a pair.
+    logic [9:0] mask_word [2];
+    logic [9:0] gate_word;
+
+    assign mask_word[0] = gate_job[1] ? gate_word : window_word[0];
+    assign mask_word[1] = window_word[1];
+
     cir_window u_window (
         .clk        (clk),
         .rst_n      (reset_n),
@@ -624,10 +661,43 @@
         .peak       (peak),
         .pre        (window_pre),
         .post       (window_post),
-        .word       (window_word),
+        .word       (mask_word),
         .keep       (window_keep)
     );
 
+    // NOISE THRESHOLD
+    logic         gate_read;
+    logic [8:0]   gate_read_address;
+    logic         gate_write;
+    logic [8:0]   gate_write_address;
+    logic [127:0] gate_write_data;
+    logic [127:0] pilot_read_data [2];
+
+    noise_gate u_noise (
+        .clk            (clk),
+        .rst_n          (reset_n),
+        .clear          (peak_clear),
+        .power_valid    (power_valid),
+        .power          (point_power),
+        .start          (gate_start),
+        .multiple       (pilot_symbol.threshold),
+        .user_valid     ({pilot_symbol.user1.valid, pilot_symbol.user0.valid}),
+        .peak           (peak),
+        .pre            (window_pre),
+        .post           (window_post),
+        .done           (gate_done),
+        .read_enable    (gate_read),
+        .read_address   (gate_read_address),
+        .read_data      (pilot_read_data[0]),
+        .write_enable   (gate_write),
+        .write_address  (gate_write_address),
+        .write_data     (gate_write_data),
+        .window_word    (gate_word),
+        .window_keep    (window_keep[3:0]),
+        .measure_next   (measure_next),
+        .measure_data   (measure_data)
+    );
+
     // READOUT
     logic         out_read;
     logic         out_read_half;
@@ -650,7 +720,6 @@
     logic         beat_valid;
     logic [63:0]  beat_data;
     logic [2:0]   beat_tag;
-    logic [127:0] pilot_read_data [2];
 
     lane_out u_out (
         .clk                  (clk),
@@ -801,9 +870,41 @@
             pilot_write_address[1] = corr_write_address;
             pilot_write_data[0]    = corr_write_data;
             pilot_write_data[1]    = corr_write_data;
+
+            // The gate pass takes port 0 alone. Port 1 keeps the readout's and the correlation's address and
+            // data, which its low enables leave unused.
+            if (gate_job[0]) begin
+                pilot_read_enable[0]   = gate_read;
+                pilot_read_address[0]  = gate_read_address;
+                pilot_write_enable[0]  = gate_write;
+                pilot_write_address[0] = gate_write_address;
+                pilot_write_data[0]    = gate_write_data;
+            end
         end
     end
 
+    // Each pilot macro has a single port. A second access to it in one cycle would be lost in the store's bank
+    // routing without a trace, so it is caught here. Two reads of one word are one access.
+    logic [1:0] pilot_read_bank;
+    logic [1:0] pilot_write_bank;
+    logic       pilot_collision;
+
+    assign pilot_read_bank[0]  = ^pilot_read_address[0];
+    assign pilot_read_bank[1]  = ^pilot_read_address[1];
+    assign pilot_write_bank[0] = ^pilot_write_address[0];
+    assign pilot_write_bank[1] = ^pilot_write_address[1];
+
+    assign pilot_collision = (pilot_read_enable[0] && pilot_read_enable[1] && pilot_read_bank[0] == pilot_read_bank[1]
+                              && pilot_read_address[0] != pilot_read_address[1])
+                          || (pilot_write_enable[0] && pilot_write_enable[1] && pilot_write_bank[0] == pilot_write_bank[1])
+                          || (pilot_read_enable[0] && pilot_write_enable[0] && pilot_read_bank[0] == pilot_write_bank[0])
+                          || (pilot_read_enable[0] && pilot_write_enable[1] && pilot_read_bank[0] == pilot_write_bank[1])
+                          || (pilot_read_enable[1] && pilot_write_enable[0] && pilot_read_bank[1] == pilot_write_bank[0])
+                          || (pilot_read_enable[1] && pilot_write_enable[1] && pilot_read_bank[1] == pilot_write_bank[1]);
+
+    // Random power-up can show a clock edge at time zero, before the reset has acted.
+    assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || $time == 0) !pilot_collision);
+
     two_bank_store #(.WIDTH(128)) u_pilot_store (
         .clk           (clk),
         .rst_n         (reset_n),
diff -ruN a/rtl/lane/lane_cfg.sv b/rtl/lane/lane_cfg.sv
--- a/rtl/lane/lane_cfg.sv
+++ b/rtl/lane/lane_cfg.sv
@@ -20,6 +20,7 @@
     output logic [11:0] active_scale_fft,
     output logic [21:0] active_scale_cir,
     output logic [1:0]  active_lane,
+    output logic [7:0]  active_threshold,
     output logic        promote
 );
 
@@ -31,6 +32,7 @@
     logic [11:0] next_scale_fft;
     logic [21:0] next_scale_cir;
     logic [1:0]  next_lane;
+    logic [7:0]  next_threshold;
     logic        pending;
     logic [4:0]  target;
     logic [5:0]  word_write;
@@ -108,9 +110,11 @@
 
     always_ff @(posedge next_clock[5]) begin
         if (!rst_n) begin
-            next_lane <= '0;
+            next_lane      <= '0;
+            next_threshold <= '0;
         end else begin
-            next_lane <= cfg_data[1:0];
+            next_lane      <= cfg_data[1:0];
+            next_threshold <= cfg_data[31:24];
         end
     end
 
@@ -131,6 +135,7 @@
             active_scale_fft <= '0;
             active_scale_cir <= '0;
             active_lane      <= '0;
+            active_threshold <= '0;
         end else begin
             active_slot      <= next_slot;
             active_user0     <= next_user0;
@@ -138,6 +143,7 @@
             active_scale_fft <= next_scale_fft;
             active_scale_cir <= next_scale_cir;
             active_lane      <= next_lane;
+            active_threshold <= next_threshold;
         end
     end
 
diff -ruN a/rtl/lane/lane_ingest.sv b/rtl/lane/lane_ingest.sv
--- a/rtl/lane/lane_ingest.sv
+++ b/rtl/lane/lane_ingest.sv
@@ -23,6 +23,7 @@
     input  logic [11:0]     active_scale_fft,
     input  logic [21:0]     active_scale_cir,
     input  logic [1:0]      active_lane,
+    input  logic [7:0]      active_threshold,
     input  logic            promote,
     input  logic            ready,
 
@@ -104,6 +105,7 @@
             context_out.scale_fft             <= active_scale_fft;
             context_out.scale_cir             <= active_scale_cir;
             context_out.rotate                <= active_lane[1];
+            context_out.threshold             <= active_threshold;
         end
     end
 
diff -ruN a/rtl/lane/lane_types.sv b/rtl/lane/lane_types.sv
--- a/rtl/lane/lane_types.sv
+++ b/rtl/lane/lane_types.sv
@@ -14,6 +14,7 @@
     // Everything that a symbol carries from its start to its last beat.
     typedef struct packed {
         logic        rotate;
+        logic [7:0]  threshold;
         logic [21:0] scale_cir;
         logic [11:0] scale_fft;
         user_t       user1;
diff -ruN a/rtl/lane/noise_gate.sv b/rtl/lane/noise_gate.sv
--- a/rtl/lane/noise_gate.sv
+++ b/rtl/lane/noise_gate.sv
@@ -0,0 +1,389 @@
+// Noise floor outside both windows and zeroing of the window taps below its threshold, on the pilot store.
+module noise_gate (
+    input  logic         clk,
+    input  logic         rst_n,
+
+    // Powers of the inverse transform's last write-back, for the total
+    input  logic         clear,
+    input  logic         power_valid,
+    input  logic [31:0]  power [4],
+
+    // Passes, run once after the peak search
+    input  logic         start,
+    input  logic [7:0]   multiple,
+    input  logic [1:0]   user_valid,
+    input  logic [10:0]  peak [2],
+    input  logic [5:0]   pre [2],
+    input  logic [5:0]   post [2],
+    output logic         done,
+
+    // Pilot store, first port
+    output logic         read_enable,
+    output logic [8:0]   read_address,
+    input  logic [127:0] read_data,
+    output logic         write_enable,
+    output logic [8:0]   write_address,
+    output logic [127:0] write_data,
+
+    // Window marks of the word requested three cycles earlier
+    output logic [9:0]   window_word,
+    input  logic [3:0]   window_keep,
+
+    // Words lent to the peak search's power unit, which takes them in the cycle after measure_next
+    output logic         measure_next,
+    output logic [127:0] measure_data
+);
+
+    // Read request to the powers of its word, and to its write-back. The gate pass reads every second cycle on
+    // single-port macros, so the write-back distance must stay odd to land between two reads.
+    localparam int POWER_DELAY = 6;
+    localparam int WRITE_DELAY = 7;
+
+    typedef enum logic [2:0] {
+        IDLE,
+        FLOOR,
+        PRODUCT,
+        DIVIDE,
+        ROUND,
+        GATE
+    } gate_state_t;
+
+    gate_state_t state;
+    gate_state_t next_state;
+    logic [5:0]  step;
+    logic [7:0]  multiplier;
+    logic [1:0]  users;
+    logic [8:0]  first_residue [2];
+    logic [6:0]  width [2];
+
+    // SCAN
+    // A word holds the points r, r + 512, r + 1024 and r + 1536 of one residue r, so a window is a run of
+    // consecutive residues. User 1's residues inside user 0's run are read but neither counted nor written.
+    logic        scanning;
+    logic        scan_start;
+    logic        slow;
+    logic        wait_turn;
+    logic        scan_user;
+    logic [6:0]  scan_count;
+    logic [8:0]  residue;
+    logic        issue;
+    logic        issue_skip;
+    logic [8:0]  inside_first;
+
+    function automatic logic [8:0] reverse9(input logic [8:0] value);
+        for (int bit_index = 0; bit_index < 9; bit_index++) begin
+            reverse9[bit_index] = value[8-bit_index];
+        end
+    endfunction
+
+    assign issue        = scanning && !wait_turn;
+    assign inside_first = residue - first_residue[0];
+    assign issue_skip   = scan_user && users[0] && inside_first <= {2'd0, width[0]};
+
+    always_ff @(posedge clk) begin
+        if (start) begin
+            users <= user_valid;
+            for (int user = 0; user < 2; user++) begin
+                first_residue[user] <= peak[user][8:0] - {3'd0, pre[user]};
+                width[user]         <= {1'b0, pre[user]} + {1'b0, post[user]};
+            end
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            scanning   <= 1'b0;
+            wait_turn  <= 1'b0;
+            scan_user  <= 1'b0;
+            scan_count <= '0;
+            residue    <= '0;
+        end else if (scan_start) begin
+            scanning   <= 1'b1;
+            wait_turn  <= 1'b0;
+            scan_user  <= !users[0];
+            scan_count <= '0;
+            residue    <= users[0] ? first_residue[0] : first_residue[1];
+        end else if (scanning) begin
+            wait_turn <= slow && !wait_turn;
+            if (issue) begin
+                if (scan_count != width[scan_user]) begin
+                    scan_count <= scan_count + 7'd1;
+                    residue    <= residue + 9'd1;
+                end else if (!scan_user && users[1]) begin
+                    scan_user  <= 1'b1;
+                    scan_count <= '0;
+                    residue    <= first_residue[1];
+                end else begin
+                    scanning <= 1'b0;
+                end
+            end
+        end
+    end
+
+    // REQUESTS
+    logic       request_valid [0:WRITE_DELAY];
+    logic       request_skip [0:WRITE_DELAY];
+    logic [8:0] request_word [0:WRITE_DELAY];
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            for (int stage = 0; stage <= WRITE_DELAY; stage++) begin
+                request_valid[stage] <= 1'b0;
+            end
+        end else begin
+            request_valid[0] <= issue;
+            for (int stage = 1; stage <= WRITE_DELAY; stage++) begin
+                request_valid[stage] <= request_valid[stage-1];
+            end
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        request_skip[0] <= issue_skip;
+        request_word[0] <= reverse9(residue);
+        for (int stage = 1; stage <= WRITE_DELAY; stage++) begin
+            request_skip[stage] <= request_skip[stage-1];
+            request_word[stage] <= request_word[stage-1];
+        end
+    end
+
+    assign read_enable  = request_valid[0];
+    assign read_address = request_word[0];
+    assign window_word  = {1'b0, request_word[0]};
+
+    // WORDS
+    // Read data and window marks arrive three cycles after the request. The floor pass zeroes the points
+    // outside the windows as it takes a word, so their powers add nothing. The gate pass reads every other
+    // cycle, so a word stays two cycles in each of its registers and is written back in an odd cycle, when
+    // the store takes no read.
+    logic [127:0] word_q;
+    logic [127:0] word_hold;
+    logic [3:0]   keep_q [3];
+
+    always_ff @(posedge clk) begin
+        if (request_valid[3]) begin
+            for (int slot = 0; slot < 4; slot++) begin
+                word_q[32*slot +: 32] <= (state == GATE || window_keep[slot]) ? read_data[32*slot +: 32] : 32'd0;
+            end
+        end
+        if (request_valid[5]) begin
+            word_hold <= word_q;
+        end
+        keep_q[0] <= window_keep;
+        keep_q[1] <= keep_q[0];
+        keep_q[2] <= keep_q[1];
+    end
+
+    // The peak search registers its select from the next state, so no state decode reaches its multiplexers.
+    assign measure_next = next_state == FLOOR || next_state == GATE;
+    assign measure_data = word_q;
+
+    // SUMS
+    // One adder tree serves both sums: the write-back's powers are added into the total, and the window
+    // powers of the floor pass are taken off it, which leaves the sum outside the windows.
+    logic        counted;
+    logic        sum_valid [2];
+    logic        sum_inside [2];
+    logic [32:0] pair_sum [2];
+    logic [33:0] word_sum;
+    logic [2:0]  word_count;
+    logic [42:0] floor_sum;
+    logic [8:0]  inside_count;
+
+    assign counted = state == FLOOR && request_valid[POWER_DELAY] && !request_skip[POWER_DELAY];
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            sum_valid[0] <= 1'b0;
+            sum_valid[1] <= 1'b0;
+        end else begin
+            sum_valid[0] <= power_valid || counted;
+            sum_valid[1] <= sum_valid[0];
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        pair_sum[0]   <= {1'b0, power[0]} + {1'b0, power[1]};
+        pair_sum[1]   <= {1'b0, power[2]} + {1'b0, power[3]};
+        word_count    <= 3'(keep_q[2][0]) + 3'(keep_q[2][1]) + 3'(keep_q[2][2]) + 3'(keep_q[2][3]);
+        sum_inside[0] <= counted;
+        word_sum      <= {1'b0, pair_sum[0]} + {1'b0, pair_sum[1]};
+        sum_inside[1] <= sum_inside[0];
+    end
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            floor_sum    <= '0;
+            inside_count <= '0;
+        end else if (clear) begin
+            floor_sum    <= '0;
+            inside_count <= '0;
+        end else begin
+            if (sum_valid[1]) begin
+                if (sum_inside[1]) begin
+                    floor_sum <= floor_sum - {9'd0, word_sum};
+                end else begin
+                    floor_sum <= floor_sum + {9'd0, word_sum};
+                end
+            end
+            if (sum_inside[0]) begin
+                inside_count <= inside_count + {6'd0, word_count};
+            end
+        end
+    end
+
+    // THRESHOLD
+    // T = ceil(M S / 16 C): the product by shift and add, then a restoring division by 16 C. The first 14
+    // bits of the product are below 16 C, because C is at least 1,794, so 37 quotient bits are enough. The
+    // quotient, rounded up, stays in the product's low bits as the threshold.
+    logic [50:0] product;
+    logic [15:0] divisor;
+    logic [15:0] remainder;
+    logic [16:0] trial;
+    logic [37:0] threshold;
+
+    assign trial     = {remainder, product[36]};
+    assign threshold = product[37:0];
+
+    always_ff @(posedge clk) begin
+        case (state)
+            IDLE: begin
+                multiplier <= multiple;
+            end
+            FLOOR: begin
+                product <= '0;
+            end
+            PRODUCT: begin
+                product    <= {product[49:0], 1'b0} + (multiplier[7] ? {8'd0, floor_sum} : 51'd0);
+                multiplier <= {multiplier[6:0], 1'b0};
+                divisor    <= {12'd2048 - {3'd0, inside_count}, 4'd0};
+            end
+            DIVIDE: begin
+                if (step == 6'd0) begin
+                    remainder <= {2'd0, product[50:37]};
+                end else if (trial >= {1'b0, divisor}) begin
+                    remainder     <= 16'(trial - {1'b0, divisor});
+                    product[36:0] <= {product[35:0], 1'b1};
+                end else begin
+                    remainder     <= trial[15:0];
+                    product[36:0] <= {product[35:0], 1'b0};
+                end
+            end
+            ROUND: begin
+                product[37:0] <= {1'b0, product[36:0]} + {37'd0, remainder != 16'd0};
+            end
+            default: begin
+            end
+        endcase
+    end
+
+    // GATE
+    // Every point of the word below the threshold is zeroed. One outside the windows is zeroed by the
+    // window in any case.
+    logic [3:0] below;
+
+    always_ff @(posedge clk) begin
+        for (int slot = 0; slot < 4; slot++) begin
+            below[slot] <= {6'd0, power[slot]} < threshold;
+        end
+    end
+
+    always_comb begin
+        for (int slot = 0; slot < 4; slot++) begin
+            write_data[32*slot +: 32] = below[slot] ? 32'd0 : word_hold[32*slot +: 32];
+        end
+    end
+
+    assign write_enable  = state == GATE && request_valid[WRITE_DELAY] && !request_skip[WRITE_DELAY];
+    assign write_address = request_word[WRITE_DELAY];
+
+    // SEQUENCE
+    logic pipeline_busy;
+
+    always_comb begin
+        pipeline_busy = scanning || scan_start || sum_valid[0] || sum_valid[1];
+        for (int stage = 0; stage <= WRITE_DELAY; stage++) begin
+            pipeline_busy = pipeline_busy || request_valid[stage];
+        end
+    end
+
+    always_comb begin
+        next_state = state;
+        case (state)
+            IDLE: begin
+                if (start) begin
+                    next_state = FLOOR;
+                end
+            end
+            FLOOR: begin
+                if (!pipeline_busy) begin
+                    next_state = PRODUCT;
+                end
+            end
+            PRODUCT: begin
+                if (step == 6'd7) begin
+                    next_state = DIVIDE;
+                end
+            end
+            DIVIDE: begin
+                if (step == 6'd37) begin
+                    next_state = ROUND;
+                end
+            end
+            ROUND: begin
+                next_state = GATE;
+            end
+            default: begin
+                if (!pipeline_busy) begin
+                    next_state = IDLE;
+                end
+            end
+        endcase
+    end
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            state      <= IDLE;
+            step       <= '0;
+            scan_start <= 1'b0;
+            slow       <= 1'b0;
+            done       <= 1'b0;
+        end else begin
+            state      <= next_state;
+            scan_start <= 1'b0;
+            done       <= 1'b0;
+            case (state)
+                IDLE: begin
+                    if (start) begin
+                        scan_start <= 1'b1;
+                        slow       <= 1'b0;
+                    end
+                end
+                FLOOR: begin
+                    if (!pipeline_busy) begin
+                        step <= '0;
+                    end
+                end
+                PRODUCT: begin
+                    step <= step + 6'd1;
+                    if (step == 6'd7) begin
+                        step <= '0;
+                    end
+                end
+                DIVIDE: begin
+                    step <= step + 6'd1;
+                end
+                ROUND: begin
+                    scan_start <= 1'b1;
+                    slow       <= 1'b1;
+                end
+                default: begin
+                    if (!pipeline_busy) begin
+                        done <= 1'b1;
+                    end
+                end
+            endcase
+        end
+    end
+
+endmodule
diff -ruN a/rtl/lane/peak_search.sv b/rtl/lane/peak_search.sv
--- a/rtl/lane/peak_search.sv
+++ b/rtl/lane/peak_search.sv
@@ -9,9 +9,17 @@
     input  logic [8:0]   profile_word,
     input  logic [127:0] profile_data,
 
+    // Words of the noise passes, taken in the cycle after measure_next, whose powers leave two cycles later
+    input  logic         measure_next,
+    input  logic [127:0] measure_data,
+
     // Peaks
     output logic         busy,
-    output logic [10:0]  peak [2]
+    output logic [10:0]  peak [2],
+
+    // Powers of the word taken two cycles earlier
+    output logic         power_valid,
+    output logic [31:0]  point_power [4]
 );
 
     function automatic logic [10:0] reverse11(input logic [10:0] value);
@@ -37,12 +45,30 @@
     logic [10:0]        pair_point [2];
     logic [31:0]        best_power [2];
     logic [1:0]         best_valid;
+    logic [3:0]         measure_select;  // one copy for each point of the word
+    logic [127:0]       word_data;
+
+    // The select is registered here, next to the squarers, because they hold the lane's closest paths. No state
+    // decode of the noise unit lies in front of the multiplexers.
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            measure_select <= '0;
+        end else begin
+            measure_select <= {4{measure_next}};
+        end
+    end
+
+    always_comb begin
+        for (int slot = 0; slot < 4; slot++) begin
+            word_data[32*slot +: 32] = measure_select[slot] ? measure_data[32*slot +: 32] : profile_data[32*slot +: 32];
+        end
+    end
 
     // Profile point n sits at position bitrev(n), so positions 0 and 3 of a word belong to user 0.
     always_comb begin
         for (int slot = 0; slot < 4; slot++) begin
-            part_real[slot] = profile_data[32*slot +: 16];
-            part_imag[slot] = profile_data[32*slot+16 +: 16];
+            part_real[slot] = word_data[32*slot +: 16];
+            part_imag[slot] = word_data[32*slot+16 +: 16];
         end
     end
 
@@ -106,4 +132,7 @@
 
     assign busy = |valid_q[2:0];
 
+    assign power_valid = valid_q[1];
+    assign point_power = power;
+
 endmodule
