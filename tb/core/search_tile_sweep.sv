// Stand-in for the search tile that sends a zero result for every pixel of its stripe in raster order.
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

    // One result every fourth cycle, so that the flow writer's groups stay apart.
    logic [1:0] phase;
    logic [8:0] last_col;
    logic [9:0] last_row;

    always_ff @(posedge core_clk) begin
        res_valid <= 1'b0;
        if (core_rst) begin
            busy  <= 1'b0;
            phase <= '0;
        end else if (start) begin
            busy     <= 1'b1;
            phase    <= '0;
            res_row  <= '0;
            res_col  <= '1;
            last_col <= 9'((320 >> level) - 1);
            last_row <= 10'((HEIGHT0 >> level) - 1);
        end else if (busy) begin
            phase <= phase + 1'b1;
            if (phase == 2'd3) begin
                res_valid <= 1'b1;
                res_col   <= res_col == last_col ? '0 : res_col + 1'b1;
                if (res_col == last_col)
                    res_row <= res_row + 1'b1;
                if (res_col == last_col - 9'd1 && res_row == last_row)
                    busy <= 1'b0;
            end
        end
    end

    assign res_entry  = '0;
    assign res_stored = '0;

    assign ref_ready = 1'b1;
    assign cur_ready = 1'b1;
    assign tmp_ready = 1'b1;
    assign crs_ready = 1'b1;

    assign left_out_valid = 1'b0;
    assign left_out_row   = '0;
    assign left_out_vec   = '0;

    assign trace_valid  = 1'b0;
    assign trace_row    = '0;
    assign trace_col    = '0;
    assign trace_slot   = '0;
    assign trace_center = '0;
    assign trace_costs  = '0;

endmodule
