// Four search tiles with per-tile stream ports and a selectable left seed chain.
module tile_array #(
    parameter int R_OVERRIDE = 0          // 0 keeps the tile's own R
) (
    input  logic              core_clk,
    input  logic              core_rst,

    // PASS CONTROL
    input  logic [1:0]        level,
    input  logic              temporal_use,
    input  logic [12:0]       texture_threshold,
    input  logic [3:0]        start,
    output logic [3:0]        busy,
    output logic [2:0]        group_rows,

    // REFERENCE BROADCAST
    input  logic [3:0]        ref_valid,
    output logic [3:0]        ref_ready,
    input  logic [9:0]        ref_row,
    input  logic [8:0]        ref_word,
    input  logic [71:0]       ref_data,

    // PER-TILE STREAMS
    input  logic [3:0]        cur_valid,
    output logic [3:0]        cur_ready,
    input  logic [3:0][9:0]   cur_row,
    input  logic [3:0][8:0]   cur_word,
    input  logic [3:0][31:0]  cur_data,
    input  logic [3:0]        tmp_valid,
    output logic [3:0]        tmp_ready,
    input  logic [3:0][11:0]  tmp_data,
    input  logic [3:0]        crs_valid,
    output logic [3:0]        crs_ready,
    input  logic [3:0][11:0]  crs_data,

    // LEFT SEEDS
    input  logic              chain,      // 1 feeds left_out of tile k-1 to tile k
    input  logic [3:0]        seed_valid,
    input  logic [3:0][9:0]   seed_row,
    input  logic [3:0][10:0]  seed_vec,
    output logic [3:0]        left_out_valid,
    output logic [3:0][9:0]   left_out_row,
    output logic [3:0][10:0]  left_out_vec,

    // RESULTS
    input  logic [3:0][9:0]   row_credit,
    output logic [3:0]        res_valid,
    output logic [3:0][9:0]   res_row,
    output logic [3:0][8:0]   res_col,
    output logic [3:0][17:0]  res_entry,
    output logic [3:0][11:0]  res_stored,
    output logic [3:0]        trace_valid,
    output logic [3:0][9:0]   trace_row,
    output logic [3:0][8:0]   trace_col,
    output logic [3:0][2:0]   trace_slot,
    output logic [3:0][10:0]  trace_center,
    output logic [3:0][71:0]  trace_costs
);

    logic [3:0]       left_in_valid;
    logic [3:0][9:0]  left_in_row;
    logic [3:0][10:0] left_in_vec;

    for (genvar k = 0; k < 4; k++) begin : gen_tile

        // LEFT SEED SOURCE
        if (k == 0) begin : gen_first
            assign left_in_valid[k] = seed_valid[k];
            assign left_in_row[k]   = seed_row[k];
            assign left_in_vec[k]   = seed_vec[k];
        end else begin : gen_next
            assign left_in_valid[k] = chain ? left_out_valid[k-1] : seed_valid[k];
            assign left_in_row[k]   = chain ? left_out_row[k-1]   : seed_row[k];
            assign left_in_vec[k]   = chain ? left_out_vec[k-1]   : seed_vec[k];
        end

        // TILE
        if (R_OVERRIDE > 0) begin : gen_inst
            search_tile #(.TILE(k), .R(R_OVERRIDE)) u_tile (
                .core_clk, .core_rst,
                .level, .temporal_use, .texture_threshold,
                .start(start[k]), .busy(busy[k]),
                .ref_valid(ref_valid[k]), .ref_ready(ref_ready[k]), .ref_row, .ref_word, .ref_data,
                .cur_valid(cur_valid[k]), .cur_ready(cur_ready[k]), .cur_row(cur_row[k]),
                .cur_word(cur_word[k]), .cur_data(cur_data[k]),
                .tmp_valid(tmp_valid[k]), .tmp_ready(tmp_ready[k]), .tmp_data(tmp_data[k]),
                .crs_valid(crs_valid[k]), .crs_ready(crs_ready[k]), .crs_data(crs_data[k]),
                .left_in_valid(left_in_valid[k]), .left_in_row(left_in_row[k]), .left_in_vec(left_in_vec[k]),
                .left_out_valid(left_out_valid[k]), .left_out_row(left_out_row[k]),
                .left_out_vec(left_out_vec[k]),
                .row_credit(row_credit[k]),
                .res_valid(res_valid[k]), .res_row(res_row[k]), .res_col(res_col[k]),
                .res_entry(res_entry[k]), .res_stored(res_stored[k]),
                .trace_valid(trace_valid[k]), .trace_row(trace_row[k]), .trace_col(trace_col[k]),
                .trace_slot(trace_slot[k]), .trace_center(trace_center[k]), .trace_costs(trace_costs[k])
            );
        end else begin : gen_inst
            search_tile #(.TILE(k)) u_tile (
                .core_clk, .core_rst,
                .level, .temporal_use, .texture_threshold,
                .start(start[k]), .busy(busy[k]),
                .ref_valid(ref_valid[k]), .ref_ready(ref_ready[k]), .ref_row, .ref_word, .ref_data,
                .cur_valid(cur_valid[k]), .cur_ready(cur_ready[k]), .cur_row(cur_row[k]),
                .cur_word(cur_word[k]), .cur_data(cur_data[k]),
                .tmp_valid(tmp_valid[k]), .tmp_ready(tmp_ready[k]), .tmp_data(tmp_data[k]),
                .crs_valid(crs_valid[k]), .crs_ready(crs_ready[k]), .crs_data(crs_data[k]),
                .left_in_valid(left_in_valid[k]), .left_in_row(left_in_row[k]), .left_in_vec(left_in_vec[k]),
                .left_out_valid(left_out_valid[k]), .left_out_row(left_out_row[k]),
                .left_out_vec(left_out_vec[k]),
                .row_credit(row_credit[k]),
                .res_valid(res_valid[k]), .res_row(res_row[k]), .res_col(res_col[k]),
                .res_entry(res_entry[k]), .res_stored(res_stored[k]),
                .trace_valid(trace_valid[k]), .trace_row(trace_row[k]), .trace_col(trace_col[k]),
                .trace_slot(trace_slot[k]), .trace_center(trace_center[k]), .trace_costs(trace_costs[k])
            );
        end
    end

    // The parameter is read back through the hierarchy so that the testbench knows the R in use.
    assign group_rows = 3'(gen_tile[0].gen_inst.u_tile.R);

endmodule
