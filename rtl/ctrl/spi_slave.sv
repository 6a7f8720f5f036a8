// SPI mode 0 register slave, oversampled on the ctrl clock.
module spi_slave (
  input  logic        clk,
  input  logic        rst,

  // PINS, REGISTERED IN THE I/O CELLS
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  // REGISTER BUS
  output logic [6:0]  address,
  output logic        write_strobe,
  output logic [31:0] write_data,
  input  logic [31:0] read_data
);

  localparam int COMMAND_BITS = 8;
  localparam int DATA_FIRST   = 16;   // read data follows 8 turnaround bits
  localparam int WRITE_BITS   = 40;
  localparam int READ_BITS    = 48;

  // The I/O cell register is the first synchronizer stage, this is the second.
  (* async_reg = "true" *) logic sclk, cs_n, mosi;
  logic sclk_last;

  always_ff @(posedge clk) begin
    if (rst)
      {sclk, cs_n, mosi} <= 3'b010;
    else
      {sclk, cs_n, mosi} <= {spi_sclk, spi_cs_n, spi_mosi};
  end

  wire rise = sclk && !sclk_last;
  wire fall = !sclk && sclk_last;

  // A frame counts only after SPI_CS_N has been seen high out of reset. The rest of a
  // frame that began during the reset would otherwise be taken for a frame of its own,
  // shifted by the edges lost in the reset (a read can turn into a write).
  logic cs_n_loaded, armed;

  always_ff @(posedge clk) begin
    if (rst) begin
      cs_n_loaded <= 1'b0;
      armed       <= 1'b0;
    end else begin
      cs_n_loaded <= 1'b1;
      if (cs_n && cs_n_loaded)
        armed <= 1'b1;
    end
  end

  logic [5:0]  bit_count;
  logic [30:0] shift;
  logic        reading, read_start, read_load;
  logic [31:0] read_shift;

  wire [5:0] bit_next = bit_count + 6'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      sclk_last    <= 1'b0;
      bit_count    <= '0;
      reading      <= 1'b0;
      read_start   <= 1'b0;
      read_load    <= 1'b0;
      write_strobe <= 1'b0;
      spi_miso     <= 1'b0;
      address      <= '0;
    end else begin
      sclk_last    <= sclk;
      write_strobe <= 1'b0;
      read_start   <= 1'b0;

      // Read data is loaded two cycles after the address, because the statistics
      // window comes from a block RAM with a registered output.
      read_load    <= read_start;

      if (read_load)
        read_shift <= read_data;

      if (cs_n || !armed) begin
        bit_count <= '0;
        reading   <= 1'b0;
        spi_miso  <= 1'b0;
      end else begin
        if (rise) begin
          shift <= {shift[29:0], mosi};
          if (bit_count != 6'd63)
            bit_count <= bit_next;

          // command byte
          if (bit_next == 6'(COMMAND_BITS)) begin
            address   <= {shift[5:0], mosi};
            reading   <= shift[6];
            read_start <= shift[6];
          end

          if (bit_next == 6'(WRITE_BITS) && !reading) begin
            write_strobe <= 1'b1;
            write_data   <= {shift[30:0], mosi};
          end
        end

        // MISO changes on the falling edge, half a period before the host samples it.
        if (fall) begin
          if (reading && bit_count >= 6'(DATA_FIRST) && bit_count < 6'(READ_BITS))
            {spi_miso, read_shift} <= {read_shift, 1'b0};
          else
            spi_miso <= 1'b0;
        end
      end
    end
  end

endmodule
