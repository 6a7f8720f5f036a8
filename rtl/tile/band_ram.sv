// One 512 x 72 bank of the band slice, two block RAMs in 512 x 36 mode.
module band_ram (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [71:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [71:0] read_data
);

  // The ring protocol never reads an address in the cycle it is written, so no bypass
  // logic is built for that case. Simulation flags it because the RAM result is undefined.
  (* no_rw_check *)
  logic [71:0] storage [0:511];

  always_ff @(posedge clk) begin
    if (write_enable)
      storage[write_address] <= write_data;
  end

  always_ff @(posedge clk) begin
    if (read_enable)
      read_data <= storage[read_address];
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (read_enable && write_enable && read_address == write_address)
      $error("band_ram: read and write of address %0d in one cycle", write_address);
  end
`endif

endmodule
