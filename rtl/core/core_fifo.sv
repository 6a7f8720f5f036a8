// Synchronous FIFO whose output register is the RAM read register.
module core_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                in_valid,
  output logic                in_ready,
  input  logic [WIDTH-1:0]    in_data,
  output logic                out_valid,
  input  logic                out_ready,
  output logic [WIDTH-1:0]    out_data,
  output logic [DEPTH_LOG2:0] count,       // entries held, output register included
  output logic                out_fresh     // out_data was loaded at the last edge
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0]      storage [DEPTH];
  logic [DEPTH_LOG2-1:0] write_pointer, read_pointer;
  logic [DEPTH_LOG2:0]   stored;         // entries in the RAM
  logic                  push, pop, fetch;

  assign in_ready = stored != (DEPTH_LOG2 + 1)'(DEPTH);
  assign push     = in_valid && in_ready;
  assign pop      = out_valid && out_ready;
  assign fetch    = stored != '0 && (!out_valid || pop);

  always_ff @(posedge clk) begin
    if (push)
      storage[write_pointer] <= in_data;
    if (fetch)
      out_data <= storage[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      count         <= '0;
      out_valid     <= 1'b0;
      out_fresh     <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (fetch)
        read_pointer <= read_pointer + 1'b1;
      stored    <= stored + (DEPTH_LOG2 + 1)'(push) - (DEPTH_LOG2 + 1)'(fetch);
      count     <= count + (DEPTH_LOG2 + 1)'(push) - (DEPTH_LOG2 + 1)'(pop);
      out_valid <= fetch || (out_valid && !pop);
      out_fresh <= fetch;
    end
  end

endmodule
