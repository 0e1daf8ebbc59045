// Facing pair of memory macros with the strip registers between them.
module store_pair #(
    parameter int WIDTH  = 128,
    parameter bit SHARED = 1'b1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [1:0]       enable,
    input  logic [1:0]       write,
    input  logic [7:0]       address0,
    input  logic [7:0]       address1,
    input  logic [WIDTH-1:0] write_data0,
    input  logic [WIDTH-1:0] write_data1,
    output logic [WIDTH-1:0] read_data0,
    output logic [WIDTH-1:0] read_data1
);

    // MACRO PIN REGISTERS
    logic [1:0]       enable_q;
    logic [1:0]       write_q;
    logic [7:0]       address_q [2];
    logic [WIDTH-1:0] write_data_q [2];
    logic [WIDTH-1:0] macro_data [2];
    logic [1:0]       reading;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            enable_q <= '0;
            write_q  <= '0;
        end else begin
            enable_q <= enable;
            write_q  <= write;
        end
    end

    always_ff @(posedge clk) begin
        address_q[0] <= address0;
        address_q[1] <= address1;
    end

    // A shared strip has one write register, loaded from whichever macro writes.
    if (SHARED) begin : g_shared_write
        logic [WIDTH-1:0] shared_data;

        always_ff @(posedge clk) begin
            if (write[1]) begin
                shared_data <= write_data1;
            end else if (write[0]) begin
                shared_data <= write_data0;
            end
        end
        assign write_data_q[0] = shared_data;
        assign write_data_q[1] = shared_data;
    end else begin : g_own_write
        always_ff @(posedge clk) begin
            if (write[0]) begin
                write_data_q[0] <= write_data0;
            end
            if (write[1]) begin
                write_data_q[1] <= write_data1;
            end
        end
    end

    // MACROS
    sram_sp #(.WIDTH(WIDTH)) u_sram0 (
        .clk        (clk),
        .enable     (enable_q[0]),
        .write      (write_q[0]),
        .address    (address_q[0]),
        .write_data (write_data_q[0]),
        .read_data  (macro_data[0])
    );

    sram_sp #(.WIDTH(WIDTH)) u_sram1 (
        .clk        (clk),
        .enable     (enable_q[1]),
        .write      (write_q[1]),
        .address    (address_q[1]),
        .write_data (write_data_q[1]),
        .read_data  (macro_data[1])
    );

    // READ REGISTERS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reading <= '0;
        end else begin
            reading <= enable_q & ~write_q;
        end
    end

    // Read data is taken only after an enabled read, because the macro output is unknown otherwise.
    if (SHARED) begin : g_shared_read
        always_ff @(posedge clk) begin
            if (reading[1]) begin
                read_data0 <= macro_data[1];
            end else if (reading[0]) begin
                read_data0 <= macro_data[0];
            end
        end
        assign read_data1 = read_data0;
    end else begin : g_own_read
        always_ff @(posedge clk) begin
            if (reading[0]) begin
                read_data0 <= macro_data[0];
            end
            if (reading[1]) begin
                read_data1 <= macro_data[1];
            end
        end
    end

endmodule
