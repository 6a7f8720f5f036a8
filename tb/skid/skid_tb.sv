// Random-handshake testbench of stream_skid: every word passes once and in order.
`timescale 1ns/1ps
module skid_tb;

  localparam int WORDS = 20000;

  logic        clk = 1'b0, rst = 1'b1, flush = 1'b0;
  logic        in_valid, in_ready, out_valid, out_ready;
  logic [15:0] in_data, out_data;

  stream_skid #(.WIDTH(16)) dut (.*);

  always #5 clk = !clk;

  int sent = 0, received = 0, errors = 0, stalls = 0;

  // SOURCE AND SINK
  // The source only changes its word after a transfer, as a stream source must.
  always @(posedge clk) begin
    if (rst) begin
      in_valid  <= 1'b0;
      in_data   <= '0;
      out_ready <= 1'b0;
    end else begin
      if (in_valid && in_ready) begin
        sent    <= sent + 1;
        in_data <= in_data + 1'b1;
      end
      if (!in_valid || in_ready)
        in_valid <= sent + (in_valid && in_ready) < WORDS && ($urandom % 4 != 0);
      out_ready <= $urandom % 3 != 0;
      if (out_valid && out_ready) begin
        if (out_data !== 16'(received)) begin
          errors <= errors + 1;
          if (errors < 5)
            $display("FAIL word %0d arrived as %0d", received, out_data);
        end
        received <= received + 1;
      end
      if (in_valid && !in_ready)
        stalls <= stalls + 1;
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (WORDS * 8) @(posedge clk);
    if (received != WORDS)
      $display("FAIL %0d of %0d words arrived", received, WORDS);
    else if (errors != 0)
      $display("FAIL %0d words out of order", errors);
    else if (stalls == 0)
      $display("FAIL the skid register was never full");
    else
      $display("PASS %0d words in order, input held back in %0d cycles", WORDS, stalls);

    // A reset that starts between edges while a word is offered and the output is held
    force in_valid = 1'b1;
    force out_ready = 1'b0;
    repeat (3) @(posedge clk);
    #2 rst = 1'b1;
    #1 if (in_ready !== 1'b0)
      $display("FAIL in_ready %b at once in reset", in_ready);
    else if (out_valid !== 1'b0)
      $display("FAIL out_valid %b at once in reset", out_valid);
    else begin
      repeat (4) @(posedge clk) #1 if (in_ready !== 1'b0 || out_valid !== 1'b0) errors = errors + 1;
      if (errors != 0)
        $display("FAIL a word was taken or offered in %0d cycles of reset", errors);
      else
        $display("PASS no word taken or offered in reset");
    end
    $finish;
  end

endmodule
