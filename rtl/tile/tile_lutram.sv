// Simple dual-port RAM with an asynchronous read, mapped to distributed RAM.
module tile_lutram #(
    parameter int DEPTH = 64,
    parameter int WIDTH = 11
) (
    input  logic                     clk,
    input  logic                     write_enable,
    input  logic [$clog2(DEPTH)-1:0] write_address,
    input  logic [WIDTH-1:0]         write_data,
    input  logic [$clog2(DEPTH)-1:0] read_address,
    output logic [WIDTH-1:0]         read_data
);

    (* ram_style = "distributed" *)
    logic [WIDTH-1:0] storage [DEPTH];

    always_ff @(posedge clk) begin
        if (write_enable)
            storage[write_address] <= write_data;
    end

    assign read_data = storage[read_address];

endmodule
