// Stand-in for the search tile with its ports, used to time the core units without the tiles.
module search_tile #(
    parameter int TILE    = 0,
    parameter int R       = 2,
    parameter int HEIGHT0 = 800
) (
    input  logic        core_clk,
    input  logic        core_rst,
    input  logic [1:0]  level,
    input  logic        temporal_use,
    input  logic [12:0] texture_threshold,
    input  logic        start,
    output logic        busy,
    input  logic        ref_valid,
    output logic        ref_ready,
    input  logic [9:0]  ref_row,
    input  logic [8:0]  ref_word,
    input  logic [71:0] ref_data,
    input  logic        cur_valid,
    output logic        cur_ready,
    input  logic [9:0]  cur_row,
    input  logic [8:0]  cur_word,
    input  logic [31:0] cur_data,
    input  logic        tmp_valid,
    output logic        tmp_ready,
    input  logic [11:0] tmp_data,
    input  logic        crs_valid,
    output logic        crs_ready,
    input  logic [11:0] crs_data,
    input  logic        left_in_valid,
    input  logic [9:0]  left_in_row,
    input  logic [10:0] left_in_vec,
    output logic        left_out_valid,
    output logic [9:0]  left_out_row,
    output logic [10:0] left_out_vec,
    input  logic [9:0]  row_credit,
    output logic        res_valid,
    output logic [9:0]  res_row,
    output logic [8:0]  res_col,
    output logic [17:0] res_entry,
    output logic [11:0] res_stored,
    output logic        trace_valid,
    output logic [9:0]  trace_row,
    output logic [8:0]  trace_col,
    output logic [2:0]  trace_slot,
    output logic [10:0] trace_center,
    output logic [71:0] trace_costs
);

    // Every input is folded into a register that drives every output, so the
    // synthesis keeps all the logic around the tile.
    logic [63:0] fold;
    logic [15:0] lfsr;

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            fold <= 64'(TILE);
            lfsr <= 16'hACE1 ^ 16'(TILE);
            busy <= 1'b0;
        end else begin
            lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
            fold <= {fold[62:0], ^fold[63:60]}
                  ^ 64'(ref_data) ^ {cur_data, 8'(ref_row), 9'(ref_word), 15'(R)}
                  ^ {tmp_data, crs_data, left_in_vec, left_in_row, row_credit, texture_threshold}
                  ^ {58'd0, ref_valid, cur_valid, tmp_valid, crs_valid, left_in_valid, temporal_use}
                  ^ {62'd0, level};
            if (start)
                busy <= 1'b1;
            else if (fold[5:0] == 6'h2A)
                busy <= 1'b0;
        end
    end

    assign ref_ready = lfsr[0];
    assign cur_ready = lfsr[1];
    assign tmp_ready = lfsr[2];
    assign crs_ready = lfsr[3];

    always_ff @(posedge core_clk) begin
        left_out_valid <= fold[6];
        left_out_row   <= fold[16:7];
        left_out_vec   <= fold[27:17];
        res_valid      <= fold[28] && busy;
        res_row        <= fold[38:29];
        res_col        <= fold[47:39];
        res_entry      <= fold[63:46];
        res_stored     <= fold[11:0] ^ fold[59:48];
    end

    assign trace_valid  = 1'b0;
    assign trace_row    = '0;
    assign trace_col    = '0;
    assign trace_slot   = '0;
    assign trace_center = '0;
    assign trace_costs  = '0;

endmodule
