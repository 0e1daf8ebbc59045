// Shared record types of the lane.
package lane_types;

    // Allocation and window of one user, laid out as the user table word.
    typedef struct packed {
        logic [5:0] post;
        logic [5:0] pre;
        logic       continuing;
        logic       valid;
        logic [8:0] count;
        logic [8:0] start;
    } user_t;

    // Everything that a symbol carries from its start to its last beat.
    typedef struct packed {
        logic        rotate;
        logic [21:0] scale_cir;
        logic [11:0] scale_fft;
        user_t       user1;
        user_t       user0;
        logic        comb;
        logic        n_scid;
        logic [15:0] n_id;
        logic        first_after_promotion;
        logic        dmrs;
        logic [3:0]  symbol;
        logic [4:0]  slot;
        logic [7:0]  frame;
    } symbol_context_t;

endpackage
