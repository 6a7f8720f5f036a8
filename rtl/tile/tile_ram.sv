// Simple dual-port RAM with a registered read, mapped to block RAM.
module tile_ram #(
    parameter int DEPTH  = 512,
    parameter int WIDTH  = 32,
    parameter int OUTPUT = 0              // 1 adds the output register, two cycles of read latency
) (
    input  logic                     clk,
    input  logic                     write_enable,
    input  logic [$clog2(DEPTH)-1:0] write_address,
    input  logic [WIDTH-1:0]         write_data,
    input  logic [$clog2(DEPTH)-1:0] read_address,
    output logic [WIDTH-1:0]         read_data
);

    // A read that meets a write of the same address is never used, so no read-during-write logic is built.
    (* no_rw_check *)
    logic [WIDTH-1:0] storage [DEPTH];

    always_ff @(posedge clk) begin
        if (write_enable)
            storage[write_address] <= write_data;
    end

    logic [WIDTH-1:0] read_word;

    always_ff @(posedge clk)
        read_word <= storage[read_address];

    if (OUTPUT != 0) begin : gen_output
        always_ff @(posedge clk)
            read_data <= read_word;
    end else begin : gen_direct
        assign read_data = read_word;
    end

endmodule
