// Each claim of the wrap check, asserted from the first reset edge on.
module timer_wrap_formal (
    input        clk,
    input        rst_n,
    input [63:0] cpri_data,
    input        cpri_valid,
    input        cpri_hfs
);

    wire        reset_seen;
    wire [15:0] holds;

    timer_wrap_check u_check (
        .clk        (clk),
        .rst_n      (rst_n),
        .cpri_data  (cpri_data),
        .cpri_valid (cpri_valid),
        .cpri_hfs   (cpri_hfs),
        .reset_seen (reset_seen),
        .holds      (holds)
    );

    always @* begin
        if (reset_seen) begin
            wrap_never_taken: assert (holds[0]);
            slot_19_ends_in_time: assert (holds[1]);
            word_in_frame: assert (holds[2]);
            frame_end_flag: assert (holds[3]);
            hfs_expected: assert (holds[4]);
            hfs_with_frame_start: assert (holds[5]);
            frame_start_position: assert (holds[6]);
            quotient_load_position: assert (holds[7]);
            slot_load_position: assert (holds[8]);
            quotient_of_hfn: assert (holds[9]);
            timers_load_alike: assert (holds[10]);
            timers_count_alike: assert (holds[11]);
            timers_mark_alike: assert (holds[12]);
            timers_pass_samples_alike: assert (holds[13]);
            timers_mark_symbols_alike: assert (holds[14]);
            timers_mark_slots_alike: assert (holds[15]);
        end
    end

endmodule
