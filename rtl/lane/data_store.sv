// Data store of two symbol halves in four facing macro pairs.
module data_store (
    input  logic         clk,
    input  logic         rst_n,

    // Read ports
    input  logic [1:0]   read_enable,
    input  logic [1:0]   read_half,
    input  logic [9:0]   read_address [2],
    output logic [127:0] read_data [2],

    // Write ports, two for the engine and one for ingest
    input  logic [2:0]   write_enable,
    input  logic [2:0]   write_half,
    input  logic [9:0]   write_address [3],
    input  logic [127:0] write_data [3]
);

    // A word sits in bank {a[9], parity(a)} at row a[8:1], so the two words of any butterfly pair
    // and the two bins of any readout beat fall in different banks.
    function automatic logic [1:0] bank_of(input logic [9:0] address);
        bank_of = {address[9], ^address};
    endfunction

    logic [1:0]   pair_enable [4];
    logic [1:0]   pair_write [4];
    logic [7:0]   pair_address [4][2];
    logic [127:0] pair_write_data [4][2];
    logic [127:0] pair_read_data [4];
    logic [1:0]   read_bank [2][3];

    // BANK ROUTING
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            for (int half = 0; half < 2; half++) begin
                pair_enable[bank][half]     = 1'b0;
                pair_write[bank][half]      = 1'b0;
                pair_address[bank][half]    = '0;
                pair_write_data[bank][half] = '0;
                for (int port = 0; port < 2; port++) begin
                    if (read_enable[port] && read_half[port] == half[0] && bank_of(read_address[port]) == bank[1:0]) begin
                        pair_enable[bank][half]  = 1'b1;
                        pair_address[bank][half] = read_address[port][8:1];
                    end
                end
                for (int port = 0; port < 3; port++) begin
                    if (write_enable[port] && write_half[port] == half[0] && bank_of(write_address[port]) == bank[1:0]) begin
                        pair_enable[bank][half]     = 1'b1;
                        pair_write[bank][half]      = 1'b1;
                        pair_address[bank][half]    = write_address[port][8:1];
                        pair_write_data[bank][half] = write_data[port];
                    end
                end
            end
        end
    end

    // A strip has one write register and one read register, so no two writes and no two reads may
    // meet in one strip, and a macro is never read and written at once.
    logic conflict;

    always_comb begin
        conflict = 1'b0;
        for (int first = 0; first < 3; first++) begin
            for (int second = first + 1; second < 3; second++) begin
                if (write_enable[first] && write_enable[second] && bank_of(write_address[first]) == bank_of(write_address[second])) begin
                    conflict = 1'b1;
                end
            end
            for (int port = 0; port < 2; port++) begin
                if (write_enable[first] && read_enable[port] && write_half[first] == read_half[port] && bank_of(write_address[first]) == bank_of(read_address[port])) begin
                    conflict = 1'b1;
                end
            end
        end
        if (read_enable == 2'b11 && bank_of(read_address[0]) == bank_of(read_address[1])) begin
            conflict = 1'b1;
        end
    end

    // Random power-up can show a clock edge at time zero, before the reset has acted.
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time == 0) !conflict);

    // PAIRS
    // Pair n holds bank n of both halves, half 0 in u_sram0 and half 1 in u_sram1.
    store_pair #(.WIDTH(128), .SHARED(1'b1)) u_pair0 (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (pair_enable[0]),
        .write       (pair_write[0]),
        .address0    (pair_address[0][0]),
        .address1    (pair_address[0][1]),
        .write_data0 (pair_write_data[0][0]),
        .write_data1 (pair_write_data[0][1]),
        .read_data0  (pair_read_data[0]),
        .read_data1  ()
    );

    store_pair #(.WIDTH(128), .SHARED(1'b1)) u_pair1 (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (pair_enable[1]),
        .write       (pair_write[1]),
        .address0    (pair_address[1][0]),
        .address1    (pair_address[1][1]),
        .write_data0 (pair_write_data[1][0]),
        .write_data1 (pair_write_data[1][1]),
        .read_data0  (pair_read_data[1]),
        .read_data1  ()
    );

    store_pair #(.WIDTH(128), .SHARED(1'b1)) u_pair2 (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (pair_enable[2]),
        .write       (pair_write[2]),
        .address0    (pair_address[2][0]),
        .address1    (pair_address[2][1]),
        .write_data0 (pair_write_data[2][0]),
        .write_data1 (pair_write_data[2][1]),
        .read_data0  (pair_read_data[2]),
        .read_data1  ()
    );

    store_pair #(.WIDTH(128), .SHARED(1'b1)) u_pair3 (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (pair_enable[3]),
        .write       (pair_write[3]),
        .address0    (pair_address[3][0]),
        .address1    (pair_address[3][1]),
        .write_data0 (pair_write_data[3][0]),
        .write_data1 (pair_write_data[3][1]),
        .read_data0  (pair_read_data[3]),
        .read_data1  ()
    );

    // RETURN ROUTING
    always_ff @(posedge clk) begin
        for (int port = 0; port < 2; port++) begin
            read_bank[port][0] <= bank_of(read_address[port]);
            read_bank[port][1] <= read_bank[port][0];
            read_bank[port][2] <= read_bank[port][1];
        end
    end

    always_comb begin
        for (int port = 0; port < 2; port++) begin
            read_data[port] = pair_read_data[read_bank[port][2]];
        end
    end

endmodule
