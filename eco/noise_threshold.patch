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
@@ -356,6 +360,8 @@
     logic            corr_prepare;
     logic            peak_clear;
     logic            peak_busy;
+    logic            gate_start;
+    logic            gate_done;
     logic            grant_request;
     logic            grant;
     logic            pass_active;
@@ -384,6 +390,7 @@
             corr_start     <= 1'b0;
             corr_prepare   <= 1'b0;
             peak_clear     <= 1'b0;
+            gate_start     <= 1'b0;
             delay_update   <= 1'b0;
             pilot_busy     <= 1'b0;
             token_push     <= 1'b0;
@@ -395,6 +402,7 @@
             corr_start   <= 1'b0;
             corr_prepare <= 1'b0;
             peak_clear   <= 1'b0;
+            gate_start   <= 1'b0;
             delay_update <= 1'b0;
             token_push   <= 1'b0;
             if (release_valid && release_pilot) begin
@@ -460,8 +468,18 @@
                 end
                 JOB_PEAK: begin
                     if (!peak_busy) begin
-                        job          <= JOB_DIT_WAIT;
                         delay_update <= 1'b1;
+                        if (pilot_symbol.threshold != 8'd0) begin
+                            job        <= JOB_GATE;
+                            gate_start <= 1'b1;
+                        end else begin
+                            job <= JOB_DIT_WAIT;
+                        end
+                    end
+                end
+                JOB_GATE: begin
+                    if (gate_done) begin
+                        job <= JOB_DIT_WAIT;
                     end
                 end
                 JOB_DIT_WAIT: begin
@@ -502,12 +520,13 @@
         if (!reset_n) begin
             pilot_context <= '0;
         end else begin
-            pilot_context <= job_context[$bits(symbol_context_t)-2:0];
+            pilot_context <= {job_context.threshold, job_context[$bits(symbol_context_t)-10:0]};
         end
     end
 
-    // Pilot sections are never rotated, so the copy leaves out rotate, the record's top bit.
-    assign pilot_symbol = {1'b0, pilot_context};
+    // Pilot sections are never rotated, so the copy leaves out rotate. The threshold sits on top of the record,
+    // so every other bit keeps its place and only the threshold's registers are new.
+    assign pilot_symbol = {pilot_context[$bits(symbol_context_t)-2 -: 8], 1'b0, pilot_context[$bits(symbol_context_t)-10:0]};
 
     // ENGINE
     logic         engine_read;
@@ -598,8 +617,10 @@
     );
 
     // PEAK SEARCH AND WINDOW
-    logic [5:0] window_pre [2];
-    logic [5:0] window_post [2];
+    logic [5:0]  window_pre [2];
+    logic [5:0]  window_post [2];
+    logic        power_valid;
+    logic [31:0] point_power [4];
 
     peak_search u_peak (
         .clk           (clk),
@@ -609,7 +630,9 @@
         .profile_word  (profile_word),
         .profile_data  (profile_data),
         .busy          (peak_busy),
-        .peak          (peak)
+        .peak          (peak),
+        .power_valid   (power_valid),
+        .point_power   (point_power)
     );
 
     assign window_pre[0]  = pilot_symbol.user0.pre;
@@ -775,6 +798,71 @@
         .write_data    (data_write_data)
     );
 
+    // NOISE THRESHOLD
+    // The unit sits in the reserved area. Its requests reach each pilot macro through a register beside that
+    // macro's port registers, and its read data leaves the store's first read port through a register.
+    logic         noise_request_write;
+    logic [1:0]   noise_request_enable;
+    logic [7:0]   noise_request_address;
+    logic [127:0] noise_request_data;
+    logic [1:0]   noise_bank_enable;
+    logic [1:0]   noise_bank_write;
+    logic [7:0]   noise_bank_address [2];
+    logic [127:0] noise_bank_data [2];
+    logic [127:0] noise_read_data;
+
+    noise_gate u_noise (
+        .clk             (clk),
+        .rst_n           (reset_n),
+        .clear           (peak_clear),
+        .power_valid     (power_valid),
+        .power           (point_power),
+        .start           (gate_start),
+        .multiple        (pilot_symbol.threshold),
+        .user_valid      ({pilot_symbol.user1.valid, pilot_symbol.user0.valid}),
+        .peak            (peak),
+        .pre             (window_pre),
+        .post            (window_post),
+        .done            (gate_done),
+        .request_enable  (noise_request_enable),
+        .request_write   (noise_request_write),
+        .request_address (noise_request_address),
+        .request_data    (noise_request_data),
+        .read_data       (noise_read_data)
+    );
+
+    noise_port u_noise_port_west (
+        .clk        (clk),
+        .rst_n      (reset_n),
+        .enable_in  (noise_request_enable[0]),
+        .write_in   (noise_request_write),
+        .address_in (noise_request_address),
+        .data_in    (noise_request_data),
+        .enable     (noise_bank_enable[0]),
+        .write      (noise_bank_write[0]),
+        .address    (noise_bank_address[0]),
+        .data       (noise_bank_data[0])
+    );
+
+    noise_port u_noise_port_east (
+        .clk        (clk),
+        .rst_n      (reset_n),
+        .enable_in  (noise_request_enable[1]),
+        .write_in   (noise_request_write),
+        .address_in (noise_request_address),
+        .data_in    (noise_request_data),
+        .enable     (noise_bank_enable[1]),
+        .write      (noise_bank_write[1]),
+        .address    (noise_bank_address[1]),
+        .data       (noise_bank_data[1])
+    );
+
+    noise_capture u_noise_capture (
+        .clk       (clk),
+        .read_data (pilot_read_data[0]),
+        .captured  (noise_read_data)
+    );
+
     // PILOT STORE
     logic [1:0]   pilot_read_enable;
     logic [8:0]   pilot_read_address [2];
@@ -804,15 +892,52 @@
         end
     end
 
+    // Each pilot macro has a single port. A second access to it in one cycle would be lost in the store's bank
+    // routing without a trace, so it is caught here. Two reads of one word are one access.
+    logic [1:0] pilot_read_bank;
+    logic [1:0] pilot_write_bank;
+    logic [1:0] pilot_port_access;
+    logic       pilot_collision;
+
+    assign pilot_read_bank[0]  = ^pilot_read_address[0];
+    assign pilot_read_bank[1]  = ^pilot_read_address[1];
+    assign pilot_write_bank[0] = ^pilot_write_address[0];
+    assign pilot_write_bank[1] = ^pilot_write_address[1];
+
+    always_comb begin
+        for (int bank = 0; bank < 2; bank++) begin
+            pilot_port_access[bank] = (pilot_read_enable[0] && pilot_read_bank[0] == bank[0])
+                                   || (pilot_read_enable[1] && pilot_read_bank[1] == bank[0])
+                                   || (pilot_write_enable[0] && pilot_write_bank[0] == bank[0])
+                                   || (pilot_write_enable[1] && pilot_write_bank[1] == bank[0]);
+        end
+    end
+
+    assign pilot_collision = (pilot_read_enable[0] && pilot_read_enable[1] && pilot_read_bank[0] == pilot_read_bank[1]
+                              && pilot_read_address[0] != pilot_read_address[1])
+                          || (pilot_write_enable[0] && pilot_write_enable[1] && pilot_write_bank[0] == pilot_write_bank[1])
+                          || (pilot_read_enable[0] && pilot_write_enable[0] && pilot_read_bank[0] == pilot_write_bank[0])
+                          || (pilot_read_enable[0] && pilot_write_enable[1] && pilot_read_bank[0] == pilot_write_bank[1])
+                          || (pilot_read_enable[1] && pilot_write_enable[0] && pilot_read_bank[1] == pilot_write_bank[0])
+                          || (pilot_read_enable[1] && pilot_write_enable[1] && pilot_read_bank[1] == pilot_write_bank[1])
+                          || |(noise_bank_enable & pilot_port_access);
+
+    // Random power-up can show a clock edge at time zero, before the reset has acted.
+    assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || $time == 0) !pilot_collision);
+
     two_bank_store #(.WIDTH(128)) u_pilot_store (
-        .clk           (clk),
-        .rst_n         (reset_n),
-        .read_enable   (pilot_read_enable),
-        .read_address  (pilot_read_address),
-        .read_data     (pilot_read_data),
-        .write_enable  (pilot_write_enable),
-        .write_address (pilot_write_address),
-        .write_data    (pilot_write_data)
+        .clk                  (clk),
+        .rst_n                (reset_n),
+        .read_enable          (pilot_read_enable),
+        .read_address         (pilot_read_address),
+        .read_data            (pilot_read_data),
+        .write_enable         (pilot_write_enable),
+        .write_address        (pilot_write_address),
+        .write_data           (pilot_write_data),
+        .bank_request         (noise_bank_enable),
+        .bank_request_write   (noise_bank_write),
+        .bank_request_address (noise_bank_address),
+        .bank_request_data    (noise_bank_data)
     );
 
     assign engine_read_data[0] = engine_on_pilot ? pilot_read_data[0] : data_read_data[0];
@@ -842,15 +967,28 @@
         twiddle_write_data[1]    = table_write_data;
     end
 
+    // The twiddle store takes no bank requests.
+    logic [7:0]  twiddle_bank_address [2];
+    logic [63:0] twiddle_bank_data [2];
+
+    assign twiddle_bank_address[0] = '0;
+    assign twiddle_bank_address[1] = '0;
+    assign twiddle_bank_data[0]    = '0;
+    assign twiddle_bank_data[1]    = '0;
+
     two_bank_store #(.WIDTH(64)) u_twiddle_store (
-        .clk           (clk),
-        .rst_n         (reset_n),
-        .read_enable   (twiddle_read_enable),
-        .read_address  (twiddle_read_address),
-        .read_data     (twiddle_read_data),
-        .write_enable  (twiddle_write_enable),
-        .write_address (twiddle_write_address),
-        .write_data    (twiddle_write_data)
+        .clk                  (clk),
+        .rst_n                (reset_n),
+        .read_enable          (twiddle_read_enable),
+        .read_address         (twiddle_read_address),
+        .read_data            (twiddle_read_data),
+        .write_enable         (twiddle_write_enable),
+        .write_address        (twiddle_write_address),
+        .write_data           (twiddle_write_data),
+        .bank_request         (2'b00),
+        .bank_request_write   (2'b00),
+        .bank_request_address (twiddle_bank_address),
+        .bank_request_data    (twiddle_bank_data)
     );
 
 endmodule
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
 
@@ -111,6 +112,7 @@
             context_out.scale_fft             <= active_scale_fft;
             context_out.scale_cir             <= active_scale_cir;
             context_out.rotate                <= active_lane[1];
+            context_out.threshold             <= active_threshold;
         end
     end
 
diff -ruN a/rtl/lane/lane_types.sv b/rtl/lane/lane_types.sv
--- a/rtl/lane/lane_types.sv
+++ b/rtl/lane/lane_types.sv
@@ -13,6 +13,7 @@
 
     // Everything that a symbol carries from its start to its last beat.
     typedef struct packed {
+        logic [7:0]  threshold;
         logic        rotate;
         logic [21:0] scale_cir;
         logic [11:0] scale_fft;
diff -ruN a/rtl/lane/noise_capture.sv b/rtl/lane/noise_capture.sv
--- a/rtl/lane/noise_capture.sv
+++ b/rtl/lane/noise_capture.sv
@@ -0,0 +1,12 @@
+// Register at the pilot store's first read port that takes the words read for the noise unit.
+module noise_capture (
+    input  logic         clk,
+    input  logic [127:0] read_data,
+    output logic [127:0] captured
+);
+
+    always_ff @(posedge clk) begin
+        captured <= read_data;
+    end
+
+endmodule
diff -ruN a/rtl/lane/noise_gate.sv b/rtl/lane/noise_gate.sv
--- a/rtl/lane/noise_gate.sv
+++ b/rtl/lane/noise_gate.sv
@@ -0,0 +1,471 @@
+// Noise floor outside both windows and zeroing of the taps below its threshold, on the pilot store.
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
+    // Pilot store requests, with one enable for each macro
+    output logic [1:0]   request_enable,
+    output logic         request_write,
+    output logic [7:0]   request_address,
+    output logic [127:0] request_data,
+
+    // Words read, from the register at the store's first read port
+    input  logic [127:0] read_data
+);
+
+    // A word requested in flight stage 0 reaches read_q at stage ARRIVE, through the port and capture registers
+    // outside the unit, and the powers of its points leave the squarers at stages LAST - 1 and LAST. Its
+    // write-back is in the request registers one stage after LAST, eleven cycles after its read. Reads leave
+    // every second cycle for single-port macros, so that distance must stay odd.
+    localparam int ARRIVE = 6;
+    localparam int LAST   = ARRIVE + 4;
+
+    function automatic logic [8:0] reverse9(input logic [8:0] value);
+        for (int bit_index = 0; bit_index < 9; bit_index++) begin
+            reverse9[bit_index] = value[8-bit_index];
+        end
+    endfunction
+
+    function automatic logic [10:0] reverse11(input logic [10:0] value);
+        for (int bit_index = 0; bit_index < 11; bit_index++) begin
+            reverse11[bit_index] = value[10-bit_index];
+        end
+    endfunction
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
+
+    // INPUT REGISTERS
+    // Every signal from the lane is registered here before any logic of the unit reads it.
+    logic         clear_q;
+    logic         power_valid_q;
+    logic [31:0]  power_q [4];
+    logic         start_q;
+    logic [7:0]   multiple_q;
+    logic [1:0]   user_valid_q;
+    logic [10:0]  peak_q [2];
+    logic [5:0]   pre_q [2];
+    logic [5:0]   post_q [2];
+    logic [127:0] read_q;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            clear_q       <= 1'b0;
+            power_valid_q <= 1'b0;
+            start_q       <= 1'b0;
+        end else begin
+            clear_q       <= clear;
+            power_valid_q <= power_valid;
+            start_q       <= start;
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        power_q      <= power;
+        multiple_q   <= multiple;
+        user_valid_q <= user_valid;
+        peak_q       <= peak;
+        pre_q        <= pre;
+        post_q       <= post;
+        read_q       <= read_data;
+    end
+
+    // WINDOWS
+    // A word holds the points r, r + 512, r + 1024 and r + 1536 of one residue r, so a window is a run of
+    // consecutive residues. Point n is in a window when (n - peak + pre) mod 2048 is at most pre + post.
+    logic [1:0]  users;
+    logic [8:0]  first_residue [2];
+    logic [6:0]  width [2];
+    logic [10:0] offset [2];
+
+    always_ff @(posedge clk) begin
+        if (start_q) begin
+            users <= user_valid_q;
+            for (int user = 0; user < 2; user++) begin
+                first_residue[user] <= peak_q[user][8:0] - {3'd0, pre_q[user]};
+                width[user]         <= {1'b0, pre_q[user]} + {1'b0, post_q[user]};
+                offset[user]        <= {5'd0, pre_q[user]} - peak_q[user];
+            end
+        end
+    end
+
+    // WALKS
+    // Both passes visit user 0's residues and then user 1's. Walk 0 issues the reads and walk 1 follows the
+    // words as they leave the squarers. User 1's residues inside user 0's run are read but neither counted
+    // nor written, so each point counts once.
+    logic       walk_start;
+    logic       walk_step [2];
+    logic       walk_active [2];
+    logic       walk_user [2];
+    logic [6:0] walk_count [2];
+    logic [8:0] walk_residue [2];
+    logic       issue;
+    logic       issued;
+    logic [8:0] issue_word;
+
+    logic       walk_last [2];
+    logic       walk_next_user [2];
+
+    always_comb begin
+        for (int walk = 0; walk < 2; walk++) begin
+            walk_last[walk]      = walk_count[walk] == width[walk_user[walk]];
+            walk_next_user[walk] = !walk_user[walk] && users[1];
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        for (int walk = 0; walk < 2; walk++) begin
+            if (!rst_n) begin
+                walk_active[walk] <= 1'b0;
+            end else if (walk_start) begin
+                walk_active[walk] <= users != 2'b00;
+            end else if (walk_step[walk] && walk_last[walk] && !walk_next_user[walk]) begin
+                walk_active[walk] <= 1'b0;
+            end
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        for (int walk = 0; walk < 2; walk++) begin
+            if (walk_start) begin
+                walk_user[walk]    <= !users[0];
+                walk_count[walk]   <= '0;
+                walk_residue[walk] <= users[0] ? first_residue[0] : first_residue[1];
+            end else if (walk_step[walk]) begin
+                if (!walk_last[walk]) begin
+                    walk_count[walk]   <= walk_count[walk] + 7'd1;
+                    walk_residue[walk] <= walk_residue[walk] + 9'd1;
+                end else if (walk_next_user[walk]) begin
+                    walk_user[walk]    <= 1'b1;
+                    walk_count[walk]   <= '0;
+                    walk_residue[walk] <= first_residue[1];
+                end
+            end
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            issued <= 1'b0;
+        end else begin
+            issued <= issue;
+        end
+    end
+
+    assign issue      = walk_active[0] && !issued;
+    assign issue_word = reverse9(walk_residue[0]);
+
+    // FLIGHT
+    logic [LAST:0] flight;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            flight <= '0;
+        end else begin
+            flight <= {flight[LAST-1:0], issue};
+        end
+    end
+
+    assign walk_step[0] = issue;
+    assign walk_step[1] = flight[LAST];
+
+    // WORDS
+    // The squarers take points 0 and 1 of a word in the cycle after it arrives and points 2 and 3 in the next.
+    // A word is held until its write-back leaves, which is after the next word has arrived.
+    logic [127:0] word_q;
+    logic [127:0] word_hold;
+    logic [63:0]  pair_q;
+
+    always_ff @(posedge clk) begin
+        if (flight[ARRIVE]) begin
+            word_q <= read_q;
+        end
+        if (flight[ARRIVE+2]) begin
+            word_hold <= word_q;
+        end
+        pair_q <= flight[ARRIVE] ? read_q[63:0] : word_q[127:64];
+    end
+
+    // SQUARES
+    logic signed [15:0] part_real [2];
+    logic signed [15:0] part_imag [2];
+    logic [30:0]        square_real [2];
+    logic [30:0]        square_imag [2];
+    logic [31:0]        pair_power [2];
+
+    always_comb begin
+        for (int slot = 0; slot < 2; slot++) begin
+            part_real[slot] = pair_q[32*slot +: 16];
+            part_imag[slot] = pair_q[32*slot+16 +: 16];
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        for (int slot = 0; slot < 2; slot++) begin
+            square_real[slot] <= 31'(part_real[slot] * part_real[slot]);
+            square_imag[slot] <= 31'(part_imag[slot] * part_imag[slot]);
+            pair_power[slot]  <= {1'b0, square_real[slot]} + {1'b0, square_imag[slot]};
+        end
+    end
+
+    // MARKS
+    // Walk 1 names the word whose powers leave the squarers: points 0 and 1 at stage LAST - 1 and points 2 and
+    // 3 at stage LAST.
+    logic [8:0] finish_word;
+    logic [3:0] mark;
+    logic [1:0] pair_mark;
+    logic       skip;
+
+    assign finish_word = reverse9(walk_residue[1]);
+    assign skip        = walk_user[1] && users[0] && 9'(walk_residue[1] - first_residue[0]) <= {2'd0, width[0]};
+    assign pair_mark   = flight[LAST] ? mark[3:2] : mark[1:0];
+
+    always_comb begin
+        for (int slot = 0; slot < 4; slot++) begin
+            logic [10:0] point;
+            logic [10:0] distance;
+            point = reverse11({finish_word, 2'(slot)});
+            mark[slot] = 1'b0;
+            for (int user = 0; user < 2; user++) begin
+                distance = point + offset[user];
+                if (users[user] && distance <= {4'd0, width[user]}) begin
+                    mark[slot] = 1'b1;
+                end
+            end
+        end
+    end
+
+    // SUMS
+    // floor_sum takes the total of every point on the inverse transform's write-back, and the floor pass takes
+    // the window points off it, which leaves the sum outside the windows.
+    logic        total_valid [2];
+    logic [32:0] total_pair [2];
+    logic [33:0] total_word;
+    logic        counted;
+    logic        inside_valid;
+    logic [32:0] inside_sum;
+    logic [11:0] outside_count;
+    logic [42:0] floor_sum;
+
+    assign counted = state == FLOOR && (flight[LAST-1] || flight[LAST]) && !skip;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            total_valid[0] <= 1'b0;
+            total_valid[1] <= 1'b0;
+            inside_valid   <= 1'b0;
+        end else begin
+            total_valid[0] <= power_valid_q;
+            total_valid[1] <= total_valid[0];
+            inside_valid   <= counted;
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        total_pair[0] <= {1'b0, power_q[0]} + {1'b0, power_q[1]};
+        total_pair[1] <= {1'b0, power_q[2]} + {1'b0, power_q[3]};
+        total_word    <= {1'b0, total_pair[0]} + {1'b0, total_pair[1]};
+        inside_sum    <= (pair_mark[0] ? {1'b0, pair_power[0]} : 33'd0) + (pair_mark[1] ? {1'b0, pair_power[1]} : 33'd0);
+    end
+
+    // The sum and the count start afresh with every inverse transform and every floor pass, so a symbol cut by a
+    // reset leaves nothing in them for the next one.
+    always_ff @(posedge clk) begin
+        if (start_q) begin
+            outside_count <= 12'd2048;
+        end else if (counted) begin
+            outside_count <= outside_count - 12'(pair_mark[0]) - 12'(pair_mark[1]);
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (clear_q) begin
+            floor_sum <= '0;
+        end else if (total_valid[1]) begin
+            floor_sum <= floor_sum + {9'd0, total_word};
+        end else if (inside_valid) begin
+            floor_sum <= floor_sum - {10'd0, inside_sum};
+        end
+    end
+
+    // THRESHOLD
+    // T = ceil(M S / 16 C): the product by shift and add, then a restoring division by 16 C. The first 14
+    // bits of the product are below 16 C, because C is at least 1,794, so 37 quotient bits are enough. The
+    // quotient, rounded up, stays in the product's low bits as the threshold.
+    logic [5:0]  step;
+    logic [7:0]  multiplier;
+    logic [50:0] product;
+    logic [15:0] divisor;
+    logic [15:0] remainder;
+    logic [16:0] trial;
+    logic [37:0] threshold;
+
+    assign trial     = {remainder, product[36]};
+    assign divisor   = {outside_count, 4'd0};
+    assign threshold = product[37:0];
+
+    always_ff @(posedge clk) begin
+        case (state)
+            IDLE: begin
+                multiplier <= multiple_q;
+            end
+            FLOOR: begin
+                product <= '0;
+            end
+            PRODUCT: begin
+                product    <= {product[49:0], 1'b0} + (multiplier[7] ? {8'd0, floor_sum} : 51'd0);
+                multiplier <= {multiplier[6:0], 1'b0};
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
+    // Every point of the word below the threshold is zeroed, and the word is written back unless it was
+    // skipped. A zeroed point outside the windows is zeroed by the window in any case.
+    logic [1:0] below;
+    logic [1:0] below_first;
+    logic       write_now;
+
+    assign write_now = state == GATE && flight[LAST] && !skip;
+
+    always_comb begin
+        for (int slot = 0; slot < 2; slot++) begin
+            below[slot] = {6'd0, pair_power[slot]} < threshold;
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        below_first <= below;
+    end
+
+    // REQUESTS
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            request_enable <= '0;
+            request_write  <= 1'b0;
+        end else begin
+            request_enable <= '0;
+            request_write  <= 1'b0;
+            if (issue) begin
+                request_enable[^issue_word] <= 1'b1;
+            end
+            if (write_now) begin
+                request_enable[^finish_word] <= 1'b1;
+                request_write                <= 1'b1;
+            end
+        end
+    end
+
+    // The data register is loaded in every cycle, because the macros take it only with a write.
+    always_ff @(posedge clk) begin
+        if (issue) begin
+            request_address <= issue_word[8:1];
+        end
+        if (write_now) begin
+            request_address <= finish_word[8:1];
+        end
+        for (int slot = 0; slot < 2; slot++) begin
+            request_data[32*slot +: 32]    <= below_first[slot] ? 32'd0 : word_hold[32*slot +: 32];
+            request_data[32*slot+64 +: 32] <= below[slot] ? 32'd0 : word_hold[32*slot+64 +: 32];
+        end
+    end
+
+    // A read and a write-back never leave in one cycle, because reads leave at even distances from the first.
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time == 0) !(issue && write_now));
+
+    // SEQUENCE
+    logic walking;
+
+    assign walking = walk_start || walk_active[0] || walk_active[1];
+
+    always_ff @(posedge clk) begin
+        if ((state == PRODUCT && step == 6'd7) || (state != PRODUCT && state != DIVIDE)) begin
+            step <= '0;
+        end else begin
+            step <= step + 6'd1;
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            state      <= IDLE;
+            walk_start <= 1'b0;
+            done       <= 1'b0;
+        end else begin
+            walk_start <= 1'b0;
+            done       <= 1'b0;
+            case (state)
+                IDLE: begin
+                    if (start_q) begin
+                        state      <= FLOOR;
+                        walk_start <= 1'b1;
+                    end
+                end
+                FLOOR: begin
+                    if (!walking && !inside_valid) begin
+                        state <= PRODUCT;
+                    end
+                end
+                PRODUCT: begin
+                    if (step == 6'd7) begin
+                        state <= DIVIDE;
+                    end
+                end
+                DIVIDE: begin
+                    if (step == 6'd37) begin
+                        state <= ROUND;
+                    end
+                end
+                ROUND: begin
+                    state      <= GATE;
+                    walk_start <= 1'b1;
+                end
+                default: begin
+                    if (!walking) begin
+                        state <= IDLE;
+                        done  <= 1'b1;
+                    end
+                end
+            endcase
+        end
+    end
+
+endmodule
diff -ruN a/rtl/lane/noise_port.sv b/rtl/lane/noise_port.sv
--- a/rtl/lane/noise_port.sv
+++ b/rtl/lane/noise_port.sv
@@ -0,0 +1,34 @@
+// Request register of the noise unit beside the port registers of one pilot-store macro.
+module noise_port (
+    input  logic         clk,
+    input  logic         rst_n,
+
+    // From the noise unit's request registers
+    input  logic         enable_in,
+    input  logic         write_in,
+    input  logic [7:0]   address_in,
+    input  logic [127:0] data_in,
+
+    // To the macro's bank routing
+    output logic         enable,
+    output logic         write,
+    output logic [7:0]   address,
+    output logic [127:0] data
+);
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            enable <= 1'b0;
+            write  <= 1'b0;
+        end else begin
+            enable <= enable_in;
+            write  <= write_in;
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        address <= address_in;
+        data    <= data_in;
+    end
+
+endmodule
diff -ruN a/rtl/lane/peak_search.sv b/rtl/lane/peak_search.sv
--- a/rtl/lane/peak_search.sv
+++ b/rtl/lane/peak_search.sv
@@ -11,7 +11,11 @@
 
     // Peaks
     output logic         busy,
-    output logic [10:0]  peak [2]
+    output logic [10:0]  peak [2],
+
+    // Powers of each profile word, two cycles after it
+    output logic         power_valid,
+    output logic [31:0]  point_power [4]
 );
 
     function automatic logic [10:0] reverse11(input logic [10:0] value);
@@ -106,4 +110,7 @@
 
     assign busy = |valid_q[2:0];
 
+    assign power_valid = valid_q[1];
+    assign point_power = power;
+
 endmodule
diff -ruN a/rtl/lane/two_bank_store.sv b/rtl/lane/two_bank_store.sv
--- a/rtl/lane/two_bank_store.sv
+++ b/rtl/lane/two_bank_store.sv
@@ -13,7 +13,13 @@
     // Write ports
     input  logic [1:0]       write_enable,
     input  logic [8:0]       write_address [2],
-    input  logic [WIDTH-1:0] write_data [2]
+    input  logic [WIDTH-1:0] write_data [2],
+
+    // Requests of port 0 that name their bank, one register for each macro
+    input  logic [1:0]       bank_request,
+    input  logic [1:0]       bank_request_write,
+    input  logic [7:0]       bank_request_address [2],
+    input  logic [WIDTH-1:0] bank_request_data [2]
 );
 
     logic [1:0]       bank_enable;
@@ -46,6 +52,12 @@
                     bank_write_data[bank] = write_data[port];
                 end
             end
+            if (bank_request[bank]) begin
+                bank_enable[bank]     = 1'b1;
+                bank_write[bank]      = bank_request_write[bank];
+                bank_address[bank]    = bank_request_address[bank];
+                bank_write_data[bank] = bank_request_data[bank];
+            end
         end
     end
 
@@ -64,12 +76,20 @@
     );
 
     // RETURN ROUTING
+    // A bank request's read returns on port 0.
+    logic [1:0] bank_request_read;
+
+    assign bank_request_read = bank_request & ~bank_request_write;
+
     always_ff @(posedge clk) begin
         for (int port = 0; port < 2; port++) begin
             read_bank[port][0] <= ^read_address[port];
             read_bank[port][1] <= read_bank[port][0];
             read_bank[port][2] <= read_bank[port][1];
         end
+        if (bank_request_read != 2'b00) begin
+            read_bank[0][0] <= bank_request_read[1];
+        end
     end
 
     always_comb begin
diff -ruN a/tb/lane/fhgw_lane_tb.sv b/tb/lane/fhgw_lane_tb.sv
--- a/tb/lane/fhgw_lane_tb.sv
+++ b/tb/lane/fhgw_lane_tb.sv
@@ -90,6 +90,7 @@
   int    drain_cycles;
   int    seed;
   int    replay;
+  int    dmrs_cycles_expected;
 
   initial begin
     if (!$value$plusargs("case=%s", case_name))
@@ -115,6 +116,8 @@
       drain_cycles = 120000;
     if (!$value$plusargs("replay=%d", replay))
       replay = 0;
+    if (!$value$plusargs("dmrs_cycles=%d", dmrs_cycles_expected))
+      dmrs_cycles_expected = -1;
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     void'($urandom(seed));
@@ -648,6 +651,12 @@
 
     if (ready_always_high() && dmrs_measured > 0)
       $display("FIGURE dmrs_cycles %0d", dmrs_cycles_max);
+
+    // a run that names its DMRS latency must measure exactly that
+    if (dmrs_cycles_expected >= 0 && !(ready_always_high() && dmrs_measured > 0))
+      fail("dmrs_cycles was given, but no DMRS response was timed");
+    else if (dmrs_cycles_expected >= 0 && dmrs_cycles_max != dmrs_cycles_expected)
+      fail($sformatf("dmrs_cycles %0d, expected %0d", dmrs_cycles_max, dmrs_cycles_expected));
   endtask
 
   initial begin
