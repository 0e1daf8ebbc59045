// Store of two macros in one facing pair, banked by word parity.
module two_bank_store #(
    parameter int WIDTH = 128
) (
    input  logic             clk,
    input  logic             rst_n,

    // Read ports
    input  logic [1:0]       read_enable,
    input  logic [8:0]       read_address [2],
    output logic [WIDTH-1:0] read_data [2],

    // Write ports
    input  logic [1:0]       write_enable,
    input  logic [8:0]       write_address [2],
    input  logic [WIDTH-1:0] write_data [2]
);

    logic [1:0]       bank_enable;
    logic [1:0]       bank_write;
    logic [7:0]       bank_address [2];
    logic [WIDTH-1:0] bank_write_data [2];
    logic [WIDTH-1:0] bank_read_data [2];
    // The stages are a packed vector, because tools number the bits of an unpacked array of single bits in
    // opposite orders, and the sign-off pairs registers by name.
    logic [2:0]       read_bank [2];

    // BANK ROUTING
    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            bank_enable[bank]     = 1'b0;
            bank_write[bank]      = 1'b0;
            bank_address[bank]    = '0;
            bank_write_data[bank] = '0;
            for (int port = 0; port < 2; port++) begin
                if (read_enable[port] && (^read_address[port]) == bank[0]) begin
                    bank_enable[bank]  = 1'b1;
                    bank_address[bank] = read_address[port][8:1];
                end
            end
            for (int port = 0; port < 2; port++) begin
                if (write_enable[port] && (^write_address[port]) == bank[0]) begin
                    bank_enable[bank]     = 1'b1;
                    bank_write[bank]      = 1'b1;
                    bank_address[bank]    = write_address[port][8:1];
                    bank_write_data[bank] = write_data[port];
                end
            end
        end
    end

    // PAIR
    store_pair #(.WIDTH(WIDTH), .SHARED(1'b0)) u_pair (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (bank_enable),
        .write       (bank_write),
        .address0    (bank_address[0]),
        .address1    (bank_address[1]),
        .write_data0 (bank_write_data[0]),
        .write_data1 (bank_write_data[1]),
        .read_data0  (bank_read_data[0]),
        .read_data1  (bank_read_data[1])
    );

    // RETURN ROUTING
    always_ff @(posedge clk) begin
        for (int port = 0; port < 2; port++) begin
            read_bank[port][0] <= ^read_address[port];
            read_bank[port][1] <= read_bank[port][0];
            read_bank[port][2] <= read_bank[port][1];
        end
    end

    always_comb begin
        for (int port = 0; port < 2; port++) begin
            read_data[port] = bank_read_data[read_bank[port][2]];
        end
    end

endmodule
